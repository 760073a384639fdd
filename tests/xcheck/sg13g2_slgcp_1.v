// Behavioural model of the clock gate cell sg13g2_slgcp_1

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  SCE,
    input  CLK
);

    reg enable;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable <= GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
