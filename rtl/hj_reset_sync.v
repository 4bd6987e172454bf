module hj_reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg stage1;
    reg stage2;

    // both stages run free, so an active-low reset leaves them after two edges
    always @(posedge clk) begin
        stage1 <= reset_n;
        stage2 <= stage1;
    end

    assign reset = ~stage2;

endmodule
