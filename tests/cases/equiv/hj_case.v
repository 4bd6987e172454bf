module hj_case (
    input  wire       clk,
    input  wire       pclk,
    input  wire       a,
    input  wire       b,
    input  wire       scan_en,
    input  wire [1:0] scan_in,
    output wire [1:0] scan_out,
    output reg        core_q,
    output reg        apb_q
);

    assign scan_out = 2'd0;

    always @(posedge clk) core_q <= a & b;
    always @(posedge pclk) apb_q <= a | b;

endmodule
