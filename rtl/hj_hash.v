module hj_hash (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire [287:0] masks,
    input  wire         capture,
    input  wire         advance,

    input  wire         in_valid,
    input  wire         in_probe,
    input  wire [63:0]  in_data,

    output reg          out_valid,
    output reg          out_probe,
    output reg  [63:0]  out_data,
    output reg  [8:0]   out_bucket
);

    reg [287:0] mask;

    // masks are stable from request to acknowledge, so one capture is safe
    wire mask_clock;
    hj_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (mask_clock)
    );

    always @(posedge mask_clock) begin
        mask <= masks;
    end

    // h3 hash
    wire [31:0] key = in_data[31:0];
    wire [8:0]  bucket;
    assign bucket[0] = ^(key & mask[31:0]);
    assign bucket[1] = ^(key & mask[63:32]);
    assign bucket[2] = ^(key & mask[95:64]);
    assign bucket[3] = ^(key & mask[127:96]);
    assign bucket[4] = ^(key & mask[159:128]);
    assign bucket[5] = ^(key & mask[191:160]);
    assign bucket[6] = ^(key & mask[223:192]);
    assign bucket[7] = ^(key & mask[255:224]);
    assign bucket[8] = ^(key & mask[287:256]);

    // stage 1 register
    wire stage_clock;
    hj_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    always @(posedge stage_clock) begin
        if (core_reset) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge stage_clock) begin
        out_probe <= in_probe;
        out_data <= in_data;
        out_bucket <= bucket;
    end

endmodule
