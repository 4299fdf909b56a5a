// Signed multiply-accumulate in three register stages: operands, three partial
// products, sum. Operand B is cut into a low, a middle and a high part, so that each
// partial product is a short tree. A term issued in cycle c is in sum in cycle c + 3,
// added to the previous sum (or taken from it, with subtract), or to zero with first
// set. A stage without a term keeps its clock off and holds.
module mseg_multiply_accumulate #(
    parameter A_WIDTH = 22,
    parameter B_WIDTH = 22,
    parameter B_LOW = 8,
    parameter B_MIDDLE = 7,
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

    localparam B_HIGH = B_WIDTH - B_LOW - B_MIDDLE;
    localparam LOW_PRODUCT_WIDTH = A_WIDTH + B_LOW + 1;
    localparam MIDDLE_PRODUCT_WIDTH = A_WIDTH + B_MIDDLE + 1;
    localparam HIGH_PRODUCT_WIDTH = A_WIDTH + B_HIGH;

    // term valid bits
    reg operand_valid;
    reg partial_valid;

    always @(posedge clk) begin
        if (reset) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
            partial_valid <= operand_valid;
        end
    end

    // stage clocks
    wire operand_clk;
    wire partial_clk;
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

    mseg_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (partial_valid),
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
    wire signed [B_HIGH-1:0] b_high;
    reg signed [LOW_PRODUCT_WIDTH-1:0] product_low;
    reg signed [MIDDLE_PRODUCT_WIDTH-1:0] product_middle;
    reg signed [HIGH_PRODUCT_WIDTH-1:0] product_high;
    reg partial_first;
    reg partial_subtract;

    assign b_low = {1'b0, held_b[B_LOW-1:0]};
    assign b_middle = {1'b0, held_b[B_LOW+B_MIDDLE-1:B_LOW]};
    assign b_high = held_b[B_WIDTH-1:B_LOW+B_MIDDLE];

    always @(posedge partial_clk) begin
        product_low <= held_a * b_low;
        product_middle <= held_a * b_middle;
        product_high <= held_a * b_high;
        partial_first <= operand_first;
        partial_subtract <= operand_subtract;
    end

    // A subtracted term inverts its three words and adds 3, the three +1 of negation.
    wire [SUM_WIDTH-1:0] invert;
    wire signed [SUM_WIDTH-1:0] base;
    wire signed [SUM_WIDTH-1:0] low_extended;
    wire signed [SUM_WIDTH-1:0] middle_shifted;
    wire signed [SUM_WIDTH-1:0] high_shifted;

    assign invert = {SUM_WIDTH{partial_subtract}};
    assign base = partial_first ? {SUM_WIDTH{1'b0}} : sum;
    assign low_extended = {{(SUM_WIDTH-LOW_PRODUCT_WIDTH){product_low[LOW_PRODUCT_WIDTH-1]}}, product_low};
    assign middle_shifted = {{(SUM_WIDTH-MIDDLE_PRODUCT_WIDTH-B_LOW){product_middle[MIDDLE_PRODUCT_WIDTH-1]}}, product_middle, {B_LOW{1'b0}}};
    assign high_shifted = {{(SUM_WIDTH-HIGH_PRODUCT_WIDTH-B_LOW-B_MIDDLE){product_high[HIGH_PRODUCT_WIDTH-1]}}, product_high, {(B_LOW+B_MIDDLE){1'b0}}};

    always @(posedge sum_clk) begin
        sum <= base + (low_extended ^ invert) + (middle_shifted ^ invert) + (high_shifted ^ invert) + {{(SUM_WIDTH-2){1'b0}}, partial_subtract, partial_subtract};
    end

endmodule
