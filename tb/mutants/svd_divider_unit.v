// The SVD unit's divider behind the unit's datapath clock gate. The unit opens the gate
// from start to done, so it is open in every cycle of a division; in other cycles its
// enable is free.
module svd_divider_unit (
    input  wire        clk,
    input  wire        reset,
    input  wire        datapath_enable,
    input  wire        start,
    input  wire        long_mode,
    input  wire [39:0] dividend,
    input  wire [21:0] divisor,
    output wire        busy,
    output wire        overflow,
    output wire [17:0] quotient
);

    wire datapath_clk;

    mseg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (datapath_enable | start | busy),
        .force_open  (reset),
        .test_enable (1'b0),
        .gated_clk   (datapath_clk)
    );

    mseg_svd_divider u_divider (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .reset        (reset),
        .start        (start),
        .long_mode    (long_mode),
        .dividend     (dividend),
        .divisor      (divisor),
        .busy         (busy),
        .overflow     (overflow),
        .quotient     (quotient)
    );

endmodule
