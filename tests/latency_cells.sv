// Clock cells for RTL simulation

module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
