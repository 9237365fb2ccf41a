module fakeram7_2048x39 (
    output reg  [38:0] rd_out,
    input  wire [10:0] addr_in,
    input  wire        we_in,
    input  wire [38:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [38:0] memory [0:2047];

    integer index;

    // start from zeros so that no unknown leaves the macro
    initial begin
        rd_out = 39'd0;
        for (index = 0; index < 2048; index = index + 1)
            memory[index] = 39'd0;
    end

    // A write replaces the word. Read data is registered at the edge and, on a
    // write, returns the word as it was before the write. It holds while ce_in is 0.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
