// Signed multiply-accumulate in four register stages: operands, four partial
// products, their sum (the exact product, or term), and the running sum. Operand
// B is cut into three unsigned parts and a signed high part, so that each partial
// product is a short tree. A term issued in cycle c is in sum in cycle c + 4,
// added to the previous sum (or taken from it, with subtract), or to zero with
// first set. A stage without a term keeps its clock off and holds.
module mseg_multiply_accumulate #(
    parameter A_WIDTH = 22,
    parameter B_WIDTH = 22,
    parameter B_LOW = 6,
    parameter B_MIDDLE = 6,
    parameter B_UPPER = 5,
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

    localparam B_HIGH = B_WIDTH - B_LOW - B_MIDDLE - B_UPPER;
    localparam SHIFT_MIDDLE = B_LOW;
    localparam SHIFT_UPPER = B_LOW + B_MIDDLE;
    localparam SHIFT_HIGH = B_LOW + B_MIDDLE + B_UPPER;
    localparam LOW_WIDTH = A_WIDTH + B_LOW + 1;
    localparam MIDDLE_WIDTH = A_WIDTH + B_MIDDLE + 1;
    localparam UPPER_WIDTH = A_WIDTH + B_UPPER + 1;
    localparam HIGH_WIDTH = A_WIDTH + B_HIGH;
    localparam TERM_WIDTH = A_WIDTH + B_WIDTH;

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

    // operands
    reg signed [A_WIDTH-1:0] held_a;
    reg signed [B_WIDTH-1:0] held_b;
    reg operand_first;
    reg operand_subtract;

    always @(posedge operand_clk) begin
        held_a <= operand_a;
        held_b <= operand_b;
        operand_first <= first;
        operand_subtract <= subtract;
    end

    // partial products
    wire signed [B_LOW:0] b_low;
    wire signed [B_MIDDLE:0] b_middle;
    wire signed [B_UPPER:0] b_upper;
    wire signed [B_HIGH-1:0] b_high;
    reg signed [LOW_WIDTH-1:0] product_low;
    reg signed [MIDDLE_WIDTH-1:0] product_middle;
    reg signed [UPPER_WIDTH-1:0] product_upper;
    reg signed [HIGH_WIDTH-1:0] product_high;
    reg partial_first;
    reg partial_subtract;

    assign b_low = {1'b0, held_b[B_LOW-1:0]};
    assign b_middle = {1'b0, held_b[SHIFT_UPPER-1:SHIFT_MIDDLE]};
    assign b_upper = {1'b0, held_b[SHIFT_HIGH-1:SHIFT_UPPER]};
    assign b_high = held_b[B_WIDTH-1:SHIFT_HIGH];

    always @(posedge partial_clk) begin
        product_low <= held_a * b_low;
        product_middle <= held_a * b_middle;
        product_upper <= held_a * b_upper;
        product_high <= held_a * b_high;
        partial_first <= operand_first;
        partial_subtract <= operand_subtract;
    end

    // term, the exact product
    wire signed [TERM_WIDTH-1:0] low_extended;
    wire signed [TERM_WIDTH-1:0] middle_shifted;
    wire signed [TERM_WIDTH-1:0] upper_shifted;
    wire signed [TERM_WIDTH-1:0] high_shifted;
    reg signed [TERM_WIDTH-1:0] term;
    reg term_first;
    reg term_subtract;

    assign low_extended = {{(TERM_WIDTH-LOW_WIDTH){product_low[LOW_WIDTH-1]}}, product_low};
    assign middle_shifted = {{(TERM_WIDTH-MIDDLE_WIDTH-SHIFT_MIDDLE){product_middle[MIDDLE_WIDTH-1]}}, product_middle, {SHIFT_MIDDLE{1'b0}}};
    assign upper_shifted = {{(TERM_WIDTH-UPPER_WIDTH-SHIFT_UPPER){product_upper[UPPER_WIDTH-1]}}, product_upper, {SHIFT_UPPER{1'b0}}};
    assign high_shifted = {product_high, {SHIFT_HIGH{1'b0}}};

    always @(posedge term_clk) begin
        term <= low_extended + middle_shifted + upper_shifted + high_shifted;
        term_first <= partial_first;
        term_subtract <= partial_subtract;
    end

    // A subtracted term is inverted and gets its +1 as the carry in.
    wire [SUM_WIDTH-1:0] invert;
    wire signed [SUM_WIDTH-1:0] base;
    wire signed [SUM_WIDTH-1:0] term_extended;

    assign invert = {SUM_WIDTH{term_subtract}};
    assign base = term_first ? {SUM_WIDTH{1'b0}} : sum;
    assign term_extended = {{(SUM_WIDTH-TERM_WIDTH){term[TERM_WIDTH-1]}}, term};

    always @(posedge sum_clk) begin
        sum <= base + (term_extended ^ invert) + {{(SUM_WIDTH-1){1'b0}}, term_subtract};
    end

endmodule
