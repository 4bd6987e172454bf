module hj_ingress (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        s_tuple_tvalid,
    output reg         s_tuple_tready,
    input  wire [63:0] s_tuple_tdata,
    input  wire        s_tuple_tuser,

    input  wire        advance,
    input  wire        accept_enable,

    output reg         tuple_valid,
    output reg         tuple_probe,
    output reg  [63:0] tuple_data,
    output reg         skid_full,
    output reg         skid_probe
);

    reg [63:0] skid_data;

    wire accepted = s_tuple_tvalid & s_tuple_tready;
    wire skid_load = accepted & ~advance;
    wire skid_full_next = skid_full ? ~advance : skid_load;

    // ready and skid level
    always @(posedge clk) begin
        if (core_reset) begin
            s_tuple_tready <= 1'b0;
            skid_full <= 1'b0;
        end else begin
            s_tuple_tready <= accept_enable & ~skid_full_next;
            skid_full <= skid_full_next;
        end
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
        skid_probe <= s_tuple_tuser;
        skid_data <= s_tuple_tdata;
    end

    // stage 0 register at the pins
    wire stage_clock;
    hj_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    always @(posedge stage_clock) begin
        if (core_reset) begin
            tuple_valid <= 1'b0;
        end else begin
            tuple_valid <= skid_full | accepted;
        end
    end

    always @(posedge stage_clock) begin
        tuple_probe <= skid_full ? skid_probe : s_tuple_tuser;
        tuple_data <= skid_full ? skid_data : s_tuple_tdata;
    end

endmodule
