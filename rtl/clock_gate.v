module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    input  wire reset,
    output wire gated_clk
);

    // a gated flop resets only while its gate is open
    wire enable_effective;
    assign enable_effective = enable | reset;

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (enable_effective),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
