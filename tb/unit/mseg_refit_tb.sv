// Unit bench of the refit accumulator at 1, 2 and 3 lanes against the reference model's sums and the bound on busy
`timescale 1ns / 1ps

module mseg_refit_tb;

    localparam MAX_POINTS = 8192;
    localparam MAX_PASSES = 64;
    localparam WATCHDOG = 40;

    reg clk = 1'b0;

    always #0.5 clk = !clk;

    reg [96:0]  points [0:MAX_POINTS-1];
    reg [575:0] expected [0:MAX_PASSES-1];
    integer     passes;
    integer     failures;
    integer     finished;
    string      point_path;
    string      sums_path;

    // a count of 4095 never occurs, so all ones mark the end of the sums
    initial begin
        failures = 0;
        finished = 0;
        if (!$value$plusargs("points=%s", point_path))
            point_path = "tests/cases/svd/refit_points.hex";
        if (!$value$plusargs("sums=%s", sums_path))
            sums_path = "tests/cases/svd/refit_sums.hex";
        for (passes = 0; passes < MAX_PASSES; passes = passes + 1)
            expected[passes] = {576{1'b1}};
        $readmemh(point_path, points);
        $readmemh(sums_path, expected);
        passes = 0;
        while (passes < MAX_PASSES && expected[passes] !== {576{1'b1}})
            passes = passes + 1;
        if (passes == 0) begin
            $display("BENCH FAIL: no sums in %s", sums_path);
            $finish;
        end
    end

    genvar lanes;

    generate
        for (lanes = 1; lanes <= 3; lanes = lanes + 1) begin : g_dut
            localparam SPACING = (9 + lanes - 1) / lanes;
            localparam BUSY_BOUND = SPACING + 4;

            reg         reset = 1'b1;
            reg         clear = 1'b0;
            reg         point_valid = 1'b0;
            reg [95:0]  point = 96'd0;
            wire        busy;
            wire [11:0] count;
            wire [83:0] sum_p;
            wire [83:0] sum_q;
            wire [395:0] sum_pq;

            mseg_refit #(
                .REFIT_LANES (lanes)
            ) dut (
                .clk         (clk),
                .reset       (reset),
                .test_enable (1'b0),
                .clear       (clear),
                .point_valid (point_valid),
                .point       (point),
                .busy        (busy),
                .count       (count),
                .sum_p       (sum_p),
                .sum_q       (sum_q),
                .sum_pq      (sum_pq)
            );

            // busy after the latest point, counting its cycle as 0
            integer edges = 0;
            integer last_point = -1;
            integer slowest = 0;

            always @(posedge clk) begin
                edges = edges + 1;
                if (reset) begin
                    last_point = -1;
                end else if (point_valid) begin
                    last_point = edges;
                end else if (last_point >= 0 && !busy) begin
                    if (edges - last_point > slowest)
                        slowest = edges - last_point;
                    if (edges - last_point > BUSY_BOUND) begin
                        $display("BENCH FAIL lanes %0d: busy low %0d cycles after the last point, bound %0d",
                                 lanes, edges - last_point, BUSY_BOUND);
                        failures = failures + 1;
                    end
                    last_point = -1;
                end
            end

            integer pass;
            integer next;
            integer waited;
            integer junk;
            reg     with_first;
            reg     last;

            task automatic send(input [95:0] value, input reg clear_too);
                begin
                    point = value;
                    point_valid = 1'b1;
                    clear = clear_too;
                    @(negedge clk);
                    point_valid = 1'b0;
                    clear = 1'b0;
                    point = {3{$urandom}};
                    repeat (SPACING - 1) @(negedge clk);
                end
            endtask

            task automatic check(input integer number);
                begin
                    waited = 0;
                    while (busy && waited < WATCHDOG) begin
                        @(negedge clk);
                        waited = waited + 1;
                    end
                    if (busy) begin
                        $display("BENCH FAIL lanes %0d pass %0d: busy stuck", lanes, number);
                        failures = failures + 1;
                    end
                    if ({count, sum_p, sum_q, sum_pq} !== expected[number]) begin
                        $display("BENCH FAIL lanes %0d pass %0d: sums %h, expected %h",
                                 lanes, number, {count, sum_p, sum_q, sum_pq}, expected[number]);
                        failures = failures + 1;
                    end
                end
            endtask

            initial begin
                wait (passes > 0);
                repeat (3) @(negedge clk);
                reset = 1'b0;
                @(negedge clk);
                if (busy !== 1'b0 || count !== 12'd0) begin
                    $display("BENCH FAIL lanes %0d: busy or count after reset", lanes);
                    failures = failures + 1;
                end

                next = 0;
                for (pass = 0; pass < passes; pass = pass + 1) begin
                    // junk points cut short by the clear that opens the pass
                    if ($urandom_range(0, 2) == 0) begin
                        for (junk = $urandom_range(1, 3); junk > 0; junk = junk - 1)
                            send({3{$urandom}}, 1'b0);
                    end
                    with_first = $urandom_range(0, 1);
                    if (!with_first) begin
                        clear = 1'b1;
                        @(negedge clk);
                        clear = 1'b0;
                        repeat ($urandom_range(0, 2)) @(negedge clk);
                    end
                    last = 1'b0;
                    while (!last) begin
                        last = points[next][96];
                        send(points[next][95:0], with_first);
                        with_first = 1'b0;
                        next = next + 1;
                        if ($urandom_range(0, 7) == 0)
                            repeat ($urandom_range(1, 3)) @(negedge clk);
                    end
                    check(pass);
                end

                // a reset in mid-pass empties the unit; the next pass is clean
                send({3{$urandom}}, 1'b1);
                send({3{$urandom}}, 1'b0);
                reset = 1'b1;
                repeat (2) @(negedge clk);
                reset = 1'b0;
                @(negedge clk);
                if (busy !== 1'b0 || count !== 12'd0) begin
                    $display("BENCH FAIL lanes %0d: busy or count after a reset in mid-pass", lanes);
                    failures = failures + 1;
                end
                next = next - 1;
                while (next > 0 && !points[next-1][96])
                    next = next - 1;
                send(points[next][95:0], 1'b1);
                while (!points[next][96]) begin
                    next = next + 1;
                    send(points[next][95:0], 1'b0);
                end
                check(passes - 1);

                if (slowest == 0) begin
                    $display("BENCH FAIL lanes %0d: busy never seen to fall after a point", lanes);
                    failures = failures + 1;
                end
                $display("lanes %0d: busy low at most %0d cycles after the last point, bound %0d",
                         lanes, slowest, BUSY_BOUND);
                finished = finished + 1;
            end
        end
    endgenerate

    initial begin
        fork
            wait (finished == 3);
            begin
                repeat (200000) @(negedge clk);
                $display("BENCH FAIL: watchdog");
                $finish;
            end
        join_any
        @(negedge clk);
        if (failures == 0)
            $display("BENCH PASS %0d passes at 1, 2 and 3 lanes", passes);
        else
            $error("BENCH FAIL %0d mismatches", failures);
        $finish;
    end

endmodule
