// Restoring divider for unsigned operands, one quotient bit a cycle. The quotient
// must fit in QUOTIENT_WIDTH bits, that is dividend >> QUOTIENT_WIDTH must be less
// than the divisor; the caller guarantees it. Quotient and remainder are valid in the
// cycle that done is high, QUOTIENT_WIDTH + 1 cycles after start, and hold until the
// next start. A start while busy begins again with the new operands.
module mseg_divider #(
    parameter DIVIDEND_WIDTH = 41,
    parameter DIVISOR_WIDTH = 22,
    parameter QUOTIENT_WIDTH = 21
) (
    input  wire                        clk,
    input  wire                        reset,
    input  wire                        test_enable,
    input  wire                        start,
    input  wire [DIVIDEND_WIDTH-1:0]   dividend,
    input  wire [DIVISOR_WIDTH-1:0]    divisor,
    output wire                        busy,
    output reg                         done,
    output reg  [QUOTIENT_WIDTH-1:0]   quotient,
    output reg  [DIVISOR_WIDTH-1:0]    remainder
);

    function integer bits_for;
        input integer value;
        begin
            bits_for = 1;
            while ((1 << bits_for) <= value)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam COUNT_WIDTH = bits_for(QUOTIENT_WIDTH);
    localparam [COUNT_WIDTH-1:0] STEPS = QUOTIENT_WIDTH;
    localparam HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;

    reg [COUNT_WIDTH-1:0] count;
    reg [DIVISOR_WIDTH-1:0] divisor_held;

    // control
    always @(posedge clk) begin
        if (reset) begin
            count <= {COUNT_WIDTH{1'b0}};
            done <= 1'b0;
        end else if (start) begin
            count <= STEPS;
            done <= 1'b0;
        end else if (busy) begin
            count <= count - 1'b1;
            done <= (count == 1);
        end else begin
            done <= 1'b0;
        end
    end

    assign busy = (count != 0);

    // the working registers are clocked only while loading or busy
    wire work_clk;

    mseg_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (start | busy),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (work_clk)
    );

    // one quotient bit: the low dividend bits shift out of the quotient register
    // into the remainder while the quotient bits shift in behind them
    wire [DIVISOR_WIDTH:0] widened;
    wire [DIVISOR_WIDTH+1:0] difference;
    wire fits;

    assign widened = {remainder, quotient[QUOTIENT_WIDTH-1]};
    assign difference = {1'b0, widened} - {2'b00, divisor_held};
    assign fits = ~difference[DIVISOR_WIDTH+1];

    always @(posedge work_clk) begin
        if (start) begin
            remainder <= {{(DIVISOR_WIDTH-HIGH_WIDTH){1'b0}}, dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]};
            quotient <= dividend[QUOTIENT_WIDTH-1:0];
            divisor_held <= divisor;
        end else begin
            remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : widened[DIVISOR_WIDTH-1:0];
            quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
        end
    end

endmodule
