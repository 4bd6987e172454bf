module hj_egress (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [141:0] beat,
    output reg          out_space,

    output reg          m_match_tvalid,
    input  wire         m_match_tready,
    output reg  [255:0] m_match_tdata,
    output reg  [31:0]  m_match_tkeep,
    output reg          m_match_tlast,

    output reg          transfer,
    output reg          transfer_pair,
    output wire         egress_idle
);

    reg         skid_valid;
    reg [141:0] skid_beat;

    wire out_free = ~m_match_tvalid | m_match_tready;
    wire skid_valid_next = skid_valid ? (~out_free | beat_valid) : (~out_free & beat_valid);
    wire skid_load = skid_valid ? out_free : (~out_free & beat_valid);

    // the rest of the core sees ready only through these flops
    always @(posedge clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
            out_space <= 1'b0;
            transfer <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            out_space <= ~skid_valid_next;
            transfer <= m_match_tvalid & m_match_tready & m_match_tkeep[0];
        end
    end

    always @(posedge clk) begin
        transfer_pair <= m_match_tkeep[16];
    end

    // skid entry
    wire skid_clock;
    hj_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_beat <= beat;
    end

    // output register
    wire [141:0] source = skid_valid ? skid_beat : beat;
    wire         source_valid = (skid_valid | beat_valid) & ~core_reset;
    wire         first = source_valid & source[141];
    wire         second = source_valid & source[106];

    wire out_clock;
    hj_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_free | core_reset),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
    );

    always @(posedge out_clock) begin
        m_match_tvalid <= source_valid;
        m_match_tlast <= source_valid & source[140];
        m_match_tkeep <= {{16{second}}, {16{first}}};
        m_match_tdata[31:0] <= source[31:0] & {32{first}};
        m_match_tdata[63:32] <= source[104:73] & {32{first}};
        m_match_tdata[95:64] <= source[63:32] & {32{first}};
        m_match_tdata[104:96] <= source[72:64] & {9{first}};
        m_match_tdata[105] <= source[105] & first;
        m_match_tdata[127:106] <= 22'd0;
        m_match_tdata[159:128] <= source[31:0] & {32{second}};
        m_match_tdata[191:160] <= source[138:107] & {32{second}};
        m_match_tdata[223:192] <= source[63:32] & {32{second}};
        m_match_tdata[232:224] <= source[72:64] & {9{second}};
        m_match_tdata[233] <= source[139] & second;
        m_match_tdata[255:234] <= 22'd0;
    end

    assign egress_idle = ~m_match_tvalid & ~skid_valid;

    // key invariants
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(skid_valid && !out_free && beat_valid));
            assert (!(m_match_tvalid && m_match_tkeep[16] && !m_match_tkeep[0]));
            assert (!(m_match_tvalid && !m_match_tkeep[0] && !m_match_tlast));
        end
    end

endmodule
