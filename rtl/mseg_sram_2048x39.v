// Point memory, one 2048x39 macro of the kit
module mseg_sram_2048x39 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [10:0] addr_in,
    input  wire [38:0] wd_in,
    output wire [38:0] rd_out
);

    // The macro charges its clock pin on every edge, read or not, so its
    // clock runs only in cycles that access it (and always in scan shift).
    wire ram_clk;

    mseg_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce_in),
        .force_open  (1'b0),
        .test_enable (test_enable),
        .gated_clk   (ram_clk)
    );

    fakeram7_2048x39 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
