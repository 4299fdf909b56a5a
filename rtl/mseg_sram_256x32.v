// Label memory, one 256x32 macro of the kit
module mseg_sram_256x32 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output wire [31:0] rd_out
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

    fakeram7_256x32 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
