// Unsigned division rounded to nearest, ties to even, one quotient bit a cycle. Short mode
// takes 17 quotient bits of a 33-bit dividend, long mode 16 bits of a 40-bit dividend and
// flags an overflow when the quotient would need more. A last step registers the rounding.
module mseg_svd_divider (
    input  wire        clk,
    input  wire        datapath_clk,
    input  wire        reset,
    input  wire        start,
    input  wire        long_mode,
    input  wire [39:0] dividend,
    input  wire [21:0] divisor,
    output wire        busy,
    output wire        overflow,
    output wire [17:0] quotient
);

    reg [4:0] steps_left;
    reg       first_step;

    assign busy = (steps_left != 5'd0);

    always @(posedge clk) begin
        if (reset) begin
            steps_left <= 5'd0;
            first_step <= 1'b0;
        end else if (start) begin
            steps_left <= long_mode ? 5'd17 : 5'd18;
            first_step <= 1'b1;
        end else if (busy) begin
            steps_left <= steps_left - 5'd1;
            first_step <= 1'b0;
        end
    end

    wire quotient_step;
    wire round_step;

    assign quotient_step = busy && (steps_left != 5'd1);
    assign round_step = (steps_left == 5'd1);

    // first partial remainder is the dividend above the quotient bits
    wire [23:0] leading;

    assign leading = long_mode ? dividend[39:16] : {8'd0, dividend[32:17]};

    reg [16:0] pending;
    reg [21:0] remainder;
    reg [21:0] held_divisor;
    reg [16:0] partial;
    reg        leading_top;
    reg        too_wide;
    reg        round_up;

    // the borrow of the trial subtraction is the fit test
    wire [22:0] shifted;
    wire [23:0] trial;
    wire        fits;

    assign shifted = {remainder, pending[16]};
    assign trial = {1'b0, shifted} - {2'd0, held_divisor};
    assign fits = !trial[23];

    // round with the final remainder
    wire [22:0] twice_remainder;
    wire        round_next;

    assign twice_remainder = {remainder, 1'b0};
    assign round_next = (twice_remainder > {1'b0, held_divisor}) | ((twice_remainder == {1'b0, held_divisor}) & partial[0]);

    // The overflow compare of the start cycle moves to the first step, on the
    // held remainder and divisor, so it is off the operand selection path.
    always @(posedge datapath_clk) begin
        if (start) begin
            pending <= long_mode ? {dividend[15:0], 1'b0} : dividend[16:0];
            remainder <= leading[21:0];
            held_divisor <= divisor;
            partial <= 17'd0;
            leading_top <= (leading[23:22] != 2'd0);
        end else if (quotient_step) begin
            pending <= {pending[15:0], 1'b0};
            remainder <= fits ? trial[21:0] : shifted[21:0];
            partial <= {partial[15:0], fits};
        end
        if (first_step)
            too_wide <= leading_top | (remainder >= held_divisor);
        if (round_step)
            round_up <= round_next;
    end

    assign quotient = {1'b0, partial} + {17'd0, round_up};
    assign overflow = too_wide;

endmodule
