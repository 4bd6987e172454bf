module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    always_latch begin
        if (!CLK) open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
