module tag_ram (
    input  wire        clk,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    output wire [38:0] read_data
);

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
