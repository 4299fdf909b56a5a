// The SVD unit's divider as the unit reads it. The overflow flag is read only for the
// translation entry, written when a long division is done, so translation_read marks the
// cycles from the end of a long division to the next start. The entry takes the flag only
// through saturate = overflow | quotient > 32767: with a quotient of 32768 a negative entry
// is 16'h8000 whether it saturates or not, and a larger quotient saturates either way.
// The datapath gate is open in every cycle of a division, as in the unit.
module svd_translation_unit (
    input  wire        clk,
    input  wire        reset,
    input  wire        datapath_enable,
    input  wire        start,
    input  wire        long_mode,
    input  wire [39:0] dividend,
    input  wire [21:0] divisor,
    output wire        busy,
    output wire [17:0] quotient,
    output wire        translation_read,
    output wire        saturate
);

    wire datapath_clk;
    wire overflow;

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

    assign saturate = overflow | (quotient > 18'd32767);

    reg long_started;

    always @(posedge clk) begin
        if (reset)
            long_started <= 1'b0;
        else if (start)
            long_started <= long_mode;
    end

    assign translation_read = long_started & ~busy;

endmodule
