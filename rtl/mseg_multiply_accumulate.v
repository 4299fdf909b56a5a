// Signed multiply-accumulate in four register stages: operands, four partial
// products, their sum (the exact product, or term), and the running sum. Operand
// B enters as radix-4 Booth digits, with subtract folded into their signs, and
// the digits are taken in four groups of at most three rows. A term issued in
// cycle c is in sum in cycle c + 4, added to the previous sum (or taken from it,
// with subtract), or to zero with first set. A stage without a term keeps its
// clock off and holds.
module mseg_multiply_accumulate #(
    parameter A_WIDTH = 22,
    parameter B_WIDTH = 22,
    parameter SUM_WIDTH = 46
) (
    input  wire                         clk,
    input  wire                         reset,
    input  wire                         test_enable,
    input  wire                         issue,
    input  wire                         first,
    input  wire                         subtract,
    input  wire signed [A_WIDTH-1:0]    operand_a,
    input  wire signed [B_WIDTH-1:0]    operand_b,
    output reg  signed [SUM_WIDTH-1:0]  sum
);

    // B_WIDTH is even and 20 to 24 bits, so that four groups of three digits (six
    // bits of B each) cover it.
    localparam DIGITS = B_WIDTH / 2;
    localparam ROW_WIDTH = A_WIDTH + 1;
    localparam GROUP_WIDTH = A_WIDTH + 6;
    localparam TERM_WIDTH = A_WIDTH + B_WIDTH;
    localparam GROUPS = 4;

    // term valid bits
    reg operand_valid;
    reg partial_valid;
    reg term_valid;

    always @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            term_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
            partial_valid <= operand_valid;
            term_valid <= partial_valid;
        end
    end

    // stage clocks
    wire operand_clk;
    wire partial_clk;
    wire term_clk;
    wire sum_clk;

    mseg_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    mseg_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (partial_clk)
    );

    mseg_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (term_clk)
    );

    mseg_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (term_valid),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    // Booth digits of B: digit i is -2 b[2i+1] + b[2i] + b[2i-1], with b[-1] = 0.
    // Flipping the signs of all digits negates B, which is how subtract is taken.
    wire [B_WIDTH:0] b_extended;
    wire [DIGITS-1:0] negative_next;
    wire [DIGITS-1:0] single_next;
    wire [DIGITS-1:0] double_next;
    genvar digit;

    assign b_extended = {operand_b, 1'b0};

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire [2:0] bits;

            assign bits = b_extended[2*digit +: 3];
            assign negative_next[digit] = bits[2] ^ subtract;
            assign single_next[digit] = bits[1] ^ bits[0];
            assign double_next[digit] = (bits == 3'b100) | (bits == 3'b011);
        end
    endgenerate

    // operands
    reg signed [A_WIDTH-1:0] held_a;
    reg [DIGITS-1:0] held_negative;
    reg [DIGITS-1:0] held_single;
    reg [DIGITS-1:0] held_double;
    reg operand_first;

    always @(posedge operand_clk) begin
        held_a <= operand_a;
        held_negative <= negative_next;
        held_single <= single_next;
        held_double <= double_next;
        operand_first <= first;
    end

    // Partial products. A negative row is the inverted multiple, and its +1 goes in
    // at the row's lowest bit with the group's other corrections.
    wire [ROW_WIDTH*DIGITS-1:0] rows;
    wire [GROUP_WIDTH*GROUPS-1:0] group_sums;
    reg [GROUP_WIDTH*GROUPS-1:0] partials;
    reg partial_first;
    genvar row;
    genvar group;

    generate
        for (row = 0; row < DIGITS; row = row + 1) begin : g_row
            wire [ROW_WIDTH-1:0] multiple;

            assign multiple = held_double[row] ? {held_a, 1'b0} : held_single[row] ? {held_a[A_WIDTH-1], held_a} : {ROW_WIDTH{1'b0}};
            assign rows[ROW_WIDTH*row +: ROW_WIDTH] = multiple ^ {ROW_WIDTH{held_negative[row]}};
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire signed [GROUP_WIDTH-1:0] row_low;
            wire signed [GROUP_WIDTH-1:0] row_middle;
            wire signed [GROUP_WIDTH-1:0] row_high;
            wire [GROUP_WIDTH-1:0] corrections;

            assign row_low = {{(GROUP_WIDTH-ROW_WIDTH){rows[ROW_WIDTH*(3*group+1)-1]}}, rows[ROW_WIDTH*3*group +: ROW_WIDTH]};

            if (3 * group + 1 < DIGITS) begin : g_middle
                assign row_middle = {{(GROUP_WIDTH-ROW_WIDTH-2){rows[ROW_WIDTH*(3*group+2)-1]}}, rows[ROW_WIDTH*(3*group+1) +: ROW_WIDTH], 2'b00};
            end else begin : g_no_middle
                assign row_middle = {GROUP_WIDTH{1'b0}};
            end

            if (3 * group + 2 < DIGITS) begin : g_high
                assign row_high = {{(GROUP_WIDTH-ROW_WIDTH-4){rows[ROW_WIDTH*(3*group+3)-1]}}, rows[ROW_WIDTH*(3*group+2) +: ROW_WIDTH], 4'b0000};
                assign corrections = {{(GROUP_WIDTH-5){1'b0}}, held_negative[3*group+2], 1'b0, held_negative[3*group+1], 1'b0, held_negative[3*group]};
            end else begin : g_no_high
                assign row_high = {GROUP_WIDTH{1'b0}};
                assign corrections = {{(GROUP_WIDTH-3){1'b0}}, held_negative[3*group+1], 1'b0, held_negative[3*group]};
            end

            assign group_sums[GROUP_WIDTH*group +: GROUP_WIDTH] = row_low + row_middle + row_high + corrections;
        end
    endgenerate

    always @(posedge partial_clk) begin
        partials <= group_sums;
        partial_first <= operand_first;
    end

    // term, the exact product, negated for subtract
    wire signed [TERM_WIDTH-1:0] group_0;
    wire signed [TERM_WIDTH-1:0] group_1;
    wire signed [TERM_WIDTH-1:0] group_2;
    wire signed [TERM_WIDTH-1:0] group_3;
    reg signed [TERM_WIDTH-1:0] term;
    reg term_first;

    assign group_0 = {{(TERM_WIDTH-GROUP_WIDTH){partials[GROUP_WIDTH-1]}}, partials[0 +: GROUP_WIDTH]};
    assign group_1 = {{(TERM_WIDTH-GROUP_WIDTH-6){partials[2*GROUP_WIDTH-1]}}, partials[GROUP_WIDTH +: GROUP_WIDTH], 6'b0};
    assign group_2 = {{(TERM_WIDTH-GROUP_WIDTH-12){partials[3*GROUP_WIDTH-1]}}, partials[2*GROUP_WIDTH +: GROUP_WIDTH], 12'b0};
    assign group_3 = {partials[3*GROUP_WIDTH +: TERM_WIDTH-18], 18'b0};

    always @(posedge term_clk) begin
        term <= group_0 + group_1 + group_2 + group_3;
        term_first <= partial_first;
    end

    // running sum
    wire signed [SUM_WIDTH-1:0] base;

    assign base = term_first ? {SUM_WIDTH{1'b0}} : sum;

    always @(posedge sum_clk) begin
        sum <= base + {{(SUM_WIDTH-TERM_WIDTH){term[TERM_WIDTH-1]}}, term};
    end

endmodule
