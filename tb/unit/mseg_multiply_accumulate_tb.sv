// Multiply-accumulate against a 64-bit model, with the operand extremes that the solver's vectors seldom reach
`timescale 1ns / 1ps

module mseg_multiply_accumulate_tb;

    localparam int TERMS = 100000;
    localparam int LATENCY = 4;
    localparam int ERROR_LIMIT = 10;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg reset = 1'b1;
    reg issue = 1'b0;
    reg first = 1'b0;
    reg subtract = 1'b0;
    reg signed [21:0] operand_a = 22'sd0;
    reg signed [21:0] operand_b = 22'sd0;
    wire signed [45:0] sum;

    mseg_multiply_accumulate #(
        .A_WIDTH   (22),
        .B_WIDTH   (22),
        .SUM_WIDTH (46)
    ) dut (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .issue       (issue),
        .first       (first),
        .subtract    (subtract),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .sum         (sum)
    );

    // An operand is one of the extremes or small values a third of the time.
    function automatic logic signed [21:0] draw();
        case ($urandom % 9)
            0: return -22'sd2097152;
            1: return 22'sd2097151;
            2: return -22'sd1;
            3: return 22'sd0;
            4: return 22'sd1;
            5: return 22'sd1024;
            default: return $urandom;
        endcase
    endfunction

    // model: the sum expected after each cycle, LATENCY cycles late
    longint model_sum = 0;
    longint expected [$];
    bit checked [$];
    int errors = 0;
    int terms = 0;
    int seed;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        repeat (3) @(negedge clk);
        reset = 1'b0;

        while (terms < TERMS) begin
            issue = ($urandom % 5) != 0;
            // The sum is unknown after reset, so the first term starts a sum.
            first = (($urandom % 3) == 0) || (terms == 0);
            subtract = $urandom % 2;
            operand_a = ($urandom % 3 == 0) ? draw() : $urandom;
            operand_b = ($urandom % 3 == 0) ? draw() : $urandom;
            if (issue) begin
                longint product;
                product = longint'(operand_a) * longint'(operand_b);
                model_sum = (first ? 0 : model_sum) + (subtract ? -product : product);
                // the sum wraps at 46 bits
                model_sum = (model_sum <<< 18) >>> 18;
                terms++;
            end
            // The sum must also hold while no term comes, once the first has.
            expected.push_back(model_sum);
            checked.push_back(terms > 0);
            @(negedge clk);
            if (expected.size() == LATENCY) begin
                longint value;
                value = expected.pop_front();
                if (checked.pop_front() && longint'(sum) != value) begin
                    errors++;
                    $display("ERROR at %0t: sum %0d, expected %0d", $time, sum, value);
                    if (errors >= ERROR_LIMIT) begin
                        $display("BENCH FAIL");
                        $finish;
                    end
                end
            end
        end

        $display("%0d terms, %0d errors", terms, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
