// Unit bench of the SVD unit against the reference model's vectors
`timescale 1ns / 1ps

module mseg_svd_tb;

    localparam CASES = 400;
    localparam WATCHDOG = 6000;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg start = 1'b0;
    reg [11:0] count = 12'd0;
    reg [83:0] sum_p = 84'd0;
    reg [83:0] sum_q = 84'd0;
    reg [395:0] sum_pq = 396'd0;

    wire ready;
    wire done;
    wire [107:0] rotation;
    wire [47:0] translation;

    always #0.5 clk = !clk;

    mseg_svd dut (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .start       (start),
        .count       (count),
        .sum_p       (sum_p),
        .sum_q       (sum_q),
        .sum_pq      (sum_pq),
        .ready       (ready),
        .done        (done),
        .rotation    (rotation),
        .translation (translation)
    );

    reg [731:0] vectors [0:CASES-1];
    reg [731:0] vector;
    integer cases;
    integer failures;
    integer index;
    integer cycles;
    integer run_cycles;
    integer gap;
    string  path;

    // inputs hold garbage outside the start cycle, so the unit must sample them
    task automatic scramble;
        begin
            count = $urandom;
            sum_p = {$urandom, $urandom, $urandom};
            sum_q = {$urandom, $urandom, $urandom};
            sum_pq = {13{$urandom}};
        end
    endtask

    task automatic launch(input [731:0] word);
        begin
            while (!ready)
                @(negedge clk);
            count = word[731:720];
            sum_p = word[719:636];
            sum_q = word[635:552];
            sum_pq = word[551:156];
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            scramble();
        end
    endtask

    task automatic finish_case(input integer number, input [731:0] word);
        begin
            cycles = 1;
            while (!done && cycles < WATCHDOG) begin
                if (ready) begin
                    $display("BENCH FAIL case %0d: ready high while busy", number);
                    failures = failures + 1;
                end
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (!done) begin
                $display("BENCH FAIL case %0d: no done within %0d cycles", number, WATCHDOG);
                $finish;
            end
            if (run_cycles < 0)
                run_cycles = cycles;
            if (cycles != run_cycles) begin
                $display("BENCH FAIL case %0d: %0d cycles, earlier runs took %0d", number, cycles, run_cycles);
                failures = failures + 1;
            end
            if (rotation !== word[155:48] || translation !== word[47:0]) begin
                $display("BENCH FAIL case %0d: rotation %h translation %h, expected %h %h",
                         number, rotation, translation, word[155:48], word[47:0]);
                failures = failures + 1;
            end
            @(negedge clk);
            if (done) begin
                $display("BENCH FAIL case %0d: done longer than one cycle", number);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        failures = 0;
        run_cycles = -1;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/svd/svd_cases.hex";
        if (!$value$plusargs("cases=%d", cases))
            cases = CASES;
        for (index = 0; index < CASES; index = index + 1)
            vectors[index] = {732{1'b1}};
        $readmemh(path, vectors);
        if (vectors[cases-1] === {732{1'b1}}) begin
            $display("BENCH FAIL: %s holds fewer than %0d cases", path, cases);
            $finish;
        end

        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (ready !== 1'b1 || done !== 1'b0) begin
            $display("BENCH FAIL: not ready after reset");
            failures = failures + 1;
        end

        for (index = 0; index < cases; index = index + 1) begin
            gap = $urandom_range(0, 3);
            repeat (gap) @(negedge clk);
            launch(vectors[index]);
            finish_case(index, vectors[index]);
        end

        // a reset in mid-run returns the unit to ready, and the next run is clean
        launch(vectors[cases-1]);
        repeat (777) @(negedge clk);
        reset = 1'b1;
        repeat (2) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (ready !== 1'b1 || done !== 1'b0) begin
            $display("BENCH FAIL: not ready after a reset in mid-run");
            failures = failures + 1;
        end
        launch(vectors[0]);
        finish_case(0, vectors[0]);

        $display("FIGURE svd_cycles %0d", run_cycles);
        if (failures == 0)
            $display("BENCH PASS %0d cases", cases);
        else
            $error("BENCH FAIL %0d mismatches", failures);
        $finish;
    end

endmodule
