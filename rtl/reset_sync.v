module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_out
);

    // The pin is sampled like any asynchronous input, so reset is asserted and
    // released two cycles after the pin moves. A metastable first stage only
    // shifts either edge by one cycle.
    reg first_stage_n;
    reg second_stage_n;

    always @(posedge clk) begin
        first_stage_n <= reset_n_in;
        second_stage_n <= first_stage_n;
    end

    // scan bypass
    assign reset_out = scan_mode ? !reset_n_in : !second_stage_n;

endmodule
