// Unsigned division rounded to nearest, ties to even, one quotient bit a cycle. Short mode
// takes 17 quotient bits of a 33-bit dividend, long mode 16 bits of a 40-bit dividend and
// flags an overflow when the quotient would need more.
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

    assign busy = (steps_left != 5'd0);

    always @(posedge clk) begin
        if (reset)
            steps_left <= 5'd0;
        else if (start)
            steps_left <= long_mode ? 5'd16 : 5'd17;
        else if (busy)
            steps_left <= steps_left - 5'd1;
    end

    // first partial remainder is the dividend above the quotient bits
    wire [23:0] leading;

    assign leading = long_mode ? dividend[39:16] : {8'd0, dividend[32:17]};

    reg [16:0] pending;
    reg [21:0] remainder;
    reg [21:0] held_divisor;
    reg [16:0] partial;
    reg        too_wide;

    wire [22:0] shifted;
    wire        fits;

    assign shifted = {remainder, pending[16]};
    assign fits = (shifted >= {1'b0, held_divisor});

    always @(posedge datapath_clk) begin
        if (start) begin
            pending <= long_mode ? {dividend[15:0], 1'b0} : dividend[16:0];
            remainder <= leading[21:0];
            held_divisor <= divisor;
            partial <= 17'd0;
            too_wide <= (leading >= {2'd0, divisor});
        end else if (busy) begin
            pending <= {pending[15:0], 1'b0};
            remainder <= fits ? shifted[21:0] - held_divisor : shifted[21:0];
            partial <= {partial[15:0], fits};
        end
    end

    // round with the final remainder
    wire [22:0] twice_remainder;
    wire        round_up;

    assign twice_remainder = {remainder, 1'b0};
    assign round_up = (twice_remainder > {1'b0, held_divisor}) | ((twice_remainder == {1'b0, held_divisor}) & partial[0]);
    assign quotient = {1'b0, partial} + {17'd0, round_up};
    assign overflow = too_wide;

endmodule
