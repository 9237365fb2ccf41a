module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    initial enable_latched = 1'b0;

    // Transparent while CLK is low and closed from the rising edge, so a flop on
    // GCLK and a flop on CLK sample the same old data at that edge. In Verilator
    // a value that an initial block assigns just after @(posedge clk) is already
    // seen by flops on GCLK at that edge, so a bench drives inputs from an always
    // block, at the falling edge or after a delay.
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
