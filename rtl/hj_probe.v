module hj_probe (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         advance_desc,
    input  wire         advance_fetch,
    input  wire         advance_compare,

    // stage 3
    input  wire         read_valid,
    input  wire         read_probe,
    input  wire [56:0]  merged_word,
    input  wire         desc_valid,
    input  wire         desc_probe,
    input  wire [63:0]  desc_data,
    input  wire [8:0]   desc_bucket,
    input  wire [56:0]  desc_word,
    output wire         rowset_hold_next,
    output wire         walk_hold_next,

    // overflow and bucket store requests
    input  wire         overflow_write,
    input  wire [7:0]   overflow_write_address,
    input  wire [63:0]  overflow_write_entry,
    input  wire [31:0]  overflow_write_next,
    input  wire         relink_overflow_read,
    input  wire [7:0]   relink_overflow_address,
    input  wire         bucket_write,
    input  wire [10:0]  bucket_write_entry,
    input  wire [63:0]  bucket_write_data,

    // stage 4
    output reg          fetch_valid,

    // stage 5
    output wire         compare_valid,
    output wire         compare_last,
    output wire [8:0]   compare_match,
    output wire [8:0]   compare_hits,
    output reg          result_valid,
    output reg          result_last,
    output reg  [31:0]  result_row,
    output reg  [31:0]  result_key,
    output reg  [8:0]   result_bucket,
    output reg  [2:0]   result_rotate,
    output reg  [287:0] result_ids,

    // bucket store
    output wire [7:0]   bank_enable,
    output wire [7:0]   bank_write,
    output wire [63:0]  bank_row,
    output wire [63:0]  bank_data,
    input  wire [511:0] bank_read_data,

    // overflow store
    output wire         overflow_enable,
    output wire         overflow_write_enable,
    output wire [7:0]   overflow_address,
    output wire [63:0]  overflow_entry_data,
    output wire [31:0]  overflow_next_data,
    input  wire [63:0]  overflow_entry_out,
    input  wire [31:0]  overflow_next_out
);

    reg  [7:0]  fetch_row;
    reg  [7:0]  fetch_row_plus;
    reg  [11:0] fetch_left;

    reg  [31:0] fetch_key;
    reg  [31:0] fetch_id;
    reg  [8:0]  fetch_bucket;
    reg  [2:0]  fetch_rotate;
    reg  [7:0]  fetch_banks;
    reg         fetch_last_rowset;

    reg         walk_banks;
    reg         walk_current;
    reg  [8:0]  walk_after;

    reg  [63:0] last_row;
    reg  [7:0]  last_read;
    reg  [7:0]  last_overflow_address;
    reg         last_overflow_read;

    // row set of the probe in stage 4
    wire        fetch = desc_valid & desc_probe;
    wire [2:0]  rotate = desc_word[2:0];
    wire [8:0]  overflow_count = desc_word[52:44];
    wire        last_rowset = ~|fetch_left[11:4] & ~(fetch_left[3] & |fetch_left[2:0]);
    wire        head_read = fetch & last_rowset & |overflow_count;

    wire        full_rowset = |fetch_left[11:3];
    wire [7:0]  position_valid;
    wire [7:0]  new_valid;
    wire [63:0] new_row;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            assign position_valid[bank] = full_rowset | (bank < fetch_left[2:0]);
            assign new_valid[bank] = position_valid[(bank - rotate) & 3'd7];
            assign new_row[8 * bank +: 8] = (bank < rotate) ? fetch_row_plus : fetch_row;
        end
    endgenerate

    // fetch state, stepped once per row set
    wire [11:0] fetch_left_next = advance_fetch ? (advance_desc ? merged_word[22:11] : fetch_left - 12'd8) : fetch_left;
    wire        probe_next = advance_desc ? (read_valid & read_probe) : fetch;
    assign rowset_hold_next = probe_next & (fetch_left_next > 12'd8);

    wire fetch_clock;
    hj_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (advance_fetch),
        .test_enable (scan_en),
        .gated_clk   (fetch_clock)
    );

    always @(posedge fetch_clock) begin
        if (advance_desc) begin
            fetch_row <= merged_word[10:3];
            fetch_row_plus <= merged_word[10:3] + 8'd1;
        end else begin
            fetch_row <= fetch_row_plus;
            fetch_row_plus <= fetch_row_plus + 8'd1;
        end
        fetch_left <= fetch_left_next;
    end

    // stage 4 register
    always @(posedge fetch_clock) begin
        if (core_reset) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= fetch;
        end
    end

    always @(posedge fetch_clock) begin
        fetch_key <= desc_data[31:0];
        fetch_id <= desc_data[63:32];
        fetch_bucket <= desc_bucket;
        fetch_rotate <= rotate;
        fetch_banks <= new_valid;
        fetch_last_rowset <= last_rowset;
    end

    // bucket store port, held rows read again
    wire [63:0] pipe_row = advance_fetch ? new_row : last_row;
    wire [7:0]  pipe_read = advance_fetch ? (new_valid & {8{fetch}}) : last_read;

    always @(posedge clk) begin
        last_row <= pipe_row;
        last_read <= pipe_read;
    end

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_port
            assign bank_write[bank] = bucket_write & (bucket_write_entry[2:0] == bank);
            assign bank_enable[bank] = bank_write[bank] | pipe_read[bank];
            assign bank_row[8 * bank +: 8] = bucket_write ? bucket_write_entry[10:3] : pipe_row[8 * bank +: 8];
        end
    endgenerate

    assign bank_data = bucket_write_data;

    // overflow walk state
    wire       walk_step = advance_compare & ~advance_fetch;
    wire [8:0] walk_after_next = advance_compare ? (advance_fetch ? (head_read ? overflow_count - 9'd1 : 9'd0) : walk_after - 9'd1) : walk_after;
    assign walk_hold_next = |walk_after_next;

    wire compare_clock;
    hj_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (advance_compare),
        .test_enable (scan_en),
        .gated_clk   (compare_clock)
    );

    always @(posedge compare_clock) begin
        if (core_reset) begin
            walk_current <= 1'b0;
            walk_after <= 9'd0;
        end else begin
            walk_current <= advance_fetch ? head_read : 1'b1;
            walk_after <= walk_after_next;
        end
    end

    always @(posedge compare_clock) begin
        walk_banks <= advance_fetch;
    end

    // overflow store port
    // Each further walk address comes straight from the pointer macro output, one entry a cycle.
    wire       pipe_overflow_read = advance_fetch ? head_read : (walk_step | last_overflow_read);
    wire [7:0] pipe_overflow_address = advance_fetch ? desc_word[43:36] : (walk_step ? overflow_next_out[8:1] : last_overflow_address);

    always @(posedge clk) begin
        last_overflow_address <= pipe_overflow_address;
        last_overflow_read <= pipe_overflow_read;
    end

    assign overflow_enable = relink_overflow_read | overflow_write | pipe_overflow_read;
    assign overflow_write_enable = overflow_write;
    assign overflow_address = relink_overflow_read ? relink_overflow_address : (overflow_write ? overflow_write_address : pipe_overflow_address);
    assign overflow_entry_data = overflow_write_entry;
    assign overflow_next_data = overflow_write_next;

    // key compare beside each bank
    wire [7:0] bank_match;
    wire [7:0] position_match;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_compare
            assign bank_match[bank] = walk_banks & fetch_banks[bank] & (bank_read_data[64 * bank +: 32] == fetch_key);
            assign position_match[bank] = bank_match[(bank + fetch_rotate) & 3'd7];
        end
    endgenerate

    wire overflow_match = walk_current & (overflow_entry_out[31:0] == fetch_key);

    assign compare_valid = fetch_valid;
    assign compare_last = fetch_last_rowset & ~|walk_after;
    assign compare_match = {overflow_match, position_match} & {9{fetch_valid}};
    assign compare_hits = {overflow_match, bank_match} & {9{fetch_valid}};

    // stage 5 register
    always @(posedge compare_clock) begin
        if (core_reset) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= compare_valid;
        end
    end

    always @(posedge compare_clock) begin
        result_last <= compare_last;
        result_row <= fetch_id;
        result_key <= fetch_key;
        result_bucket <= fetch_bucket;
        result_rotate <= fetch_rotate;
        result_ids <= {overflow_entry_out[63:32],
                       bank_read_data[511:480], bank_read_data[447:416], bank_read_data[383:352], bank_read_data[319:288],
                       bank_read_data[255:224], bank_read_data[191:160], bank_read_data[127:96], bank_read_data[63:32]};
    end

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(bucket_write && |pipe_read));
            assert (!(relink_overflow_read && (overflow_write || pipe_overflow_read)));
            assert (!(overflow_write && pipe_overflow_read));
            assert (!(overflow_write && !advance_fetch));
        end
    end

endmodule
