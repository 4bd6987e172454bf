module hj_desc (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         advance_hash,
    input  wire         advance_read,
    input  wire         advance_desc,
    input  wire         advance_fetch,

    // stage 1
    input  wire         in_valid,
    input  wire         in_probe,
    input  wire [63:0]  in_data,
    input  wire [8:0]   in_bucket,
    input  wire         in_main,
    input  wire         in_late,
    input  wire [10:0]  in_index,

    // stage 2
    output reg          read_valid,
    output reg          read_probe,

    // stage 3, the descriptor register
    output reg          desc_valid,
    output reg          desc_probe,
    output reg  [63:0]  desc_data,
    output reg  [8:0]   desc_bucket,
    output reg          desc_main,
    output reg          desc_late,
    output reg  [10:0]  desc_index,
    output reg  [56:0]  desc_word,
    output wire [56:0]  merged_word,

    // sweep
    input  wire         sweep_start,
    output wire         sweep_done,

    // relinker
    input  wire         relink_read,
    input  wire [8:0]   relink_read_bucket,
    output wire [63:0]  read_word,
    input  wire         relink_write,
    input  wire [8:0]   relink_write_bucket,
    input  wire [56:0]  relink_write_word,

    // descriptor macros
    output wire [3:0]   rf_read_enable,
    output wire [6:0]   rf_read_row,
    input  wire [255:0] rf_read_data,
    output wire [3:0]   rf_write_enable,
    output wire [6:0]   rf_write_row,
    output wire [63:0]  rf_write_data,
    output wire [63:0]  rf_write_mask
);

    reg [63:0] read_data;
    reg [8:0]  read_bucket;
    reg        read_main;
    reg        read_late;
    reg [10:0] read_index;

    reg        far_valid;
    reg [8:0]  far_bucket;
    reg [56:0] far_word;

    reg        sweeping;
    reg [6:0]  sweep_row;

    reg [6:0]  last_row;
    reg [1:0]  last_macro;
    reg        last_read;
    reg [1:0]  word_macro;

    // read port
    // A macro captures its address on every edge, so a held stage has it read the last address again.
    wire       pipe_read = advance_read ? (in_valid & advance_hash) : last_read;
    wire [6:0] pipe_row = advance_read ? in_bucket[8:2] : last_row;
    wire [1:0] pipe_macro = advance_read ? in_bucket[1:0] : last_macro;
    wire [1:0] read_macro = relink_read ? relink_read_bucket[1:0] : pipe_macro;
    wire       read_any = relink_read | pipe_read;

    assign rf_read_row = relink_read ? relink_read_bucket[8:2] : pipe_row;
    assign rf_read_enable[0] = read_any & (read_macro == 2'd0);
    assign rf_read_enable[1] = read_any & (read_macro == 2'd1);
    assign rf_read_enable[2] = read_any & (read_macro == 2'd2);
    assign rf_read_enable[3] = read_any & (read_macro == 2'd3);

    always @(posedge clk) begin
        last_row <= pipe_row;
        last_macro <= pipe_macro;
        last_read <= pipe_read;
        word_macro <= read_macro;
    end

    assign read_word = rf_read_data[64 * word_macro +: 64];

    // update of the build tuple in stage 4
    wire [8:0]  overflow_count = desc_word[52:44] + 9'd1;
    wire [56:0] main_word = {desc_word[56:35], desc_index, 1'b1, desc_word[22:0]};
    wire [56:0] late_word = {desc_word[56:53], overflow_count, desc_index[7:0], 1'b1, desc_word[34:0]};
    wire [56:0] update_word = desc_main ? main_word : late_word;
    wire        update = desc_valid & ~desc_probe & (desc_main | desc_late);
    wire        store = update & advance_fetch;

    // forwarding, nearer tuple first
    // A read that meets a write on its row is undefined, so whole words are forwarded, not fields.
    wire near_hit = update & (desc_bucket == read_bucket);
    wire far_hit = far_valid & (far_bucket == read_bucket);
    assign merged_word = near_hit ? update_word : (far_hit ? far_word : read_word[56:0]);

    // stage 2 register
    wire read_clock;
    hj_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (advance_read),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        if (core_reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= in_valid & advance_hash;
        end
    end

    always @(posedge read_clock) begin
        read_probe <= in_probe;
        read_data <= in_data;
        read_bucket <= in_bucket;
        read_main <= in_main;
        read_late <= in_late;
        read_index <= in_index;
    end

    // stage 3 register
    wire desc_clock;
    hj_clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (advance_desc),
        .test_enable (scan_en),
        .gated_clk   (desc_clock)
    );

    always @(posedge desc_clock) begin
        if (core_reset) begin
            desc_valid <= 1'b0;
        end else begin
            desc_valid <= read_valid;
        end
    end

    always @(posedge desc_clock) begin
        desc_probe <= read_probe;
        desc_data <= read_data;
        desc_bucket <= read_bucket;
        desc_main <= read_main;
        desc_late <= read_late;
        desc_index <= read_index;
        desc_word <= merged_word;
    end

    // word written at the last stage 4 edge
    wire far_clock;
    hj_clock_gate u_far_gate (
        .clk         (clk),
        .enable      (advance_fetch),
        .test_enable (scan_en),
        .gated_clk   (far_clock)
    );

    always @(posedge far_clock) begin
        if (core_reset) begin
            far_valid <= 1'b0;
        end else begin
            far_valid <= update;
        end
    end

    always @(posedge far_clock) begin
        far_bucket <= desc_bucket;
        far_word <= update_word;
    end

    // sweep of all four macros
    always @(posedge clk) begin
        if (core_reset | sweep_start) begin
            sweeping <= 1'b1;
            sweep_row <= 7'd0;
        end else if (sweeping) begin
            sweep_row <= sweep_row + 7'd1;
            if (sweep_row == 7'd127) begin
                sweeping <= 1'b0;
            end
        end
    end

    assign sweep_done = sweeping & (sweep_row == 7'd127);

    // write port
    wire [1:0]  write_macro = relink_write ? relink_write_bucket[1:0] : desc_bucket[1:0];
    wire        write_one = relink_write | store;
    wire [63:0] field_mask = desc_main ? {29'd0, 12'hfff, 23'd0} : {11'd0, 18'h3ffff, 35'd0};

    assign rf_write_enable[0] = sweeping | (write_one & (write_macro == 2'd0));
    assign rf_write_enable[1] = sweeping | (write_one & (write_macro == 2'd1));
    assign rf_write_enable[2] = sweeping | (write_one & (write_macro == 2'd2));
    assign rf_write_enable[3] = sweeping | (write_one & (write_macro == 2'd3));
    assign rf_write_row = sweeping ? sweep_row : (relink_write ? relink_write_bucket[8:2] : desc_bucket[8:2]);
    assign rf_write_data = sweeping ? 64'd0 : {7'd0, relink_write ? relink_write_word : update_word};
    assign rf_write_mask = (sweeping | relink_write) ? {64{1'b1}} : field_mask;

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(relink_read && pipe_read));
            assert (!(relink_write && store));
            assert (!(sweeping && (store || relink_write || read_any)));
        end
    end

endmodule
