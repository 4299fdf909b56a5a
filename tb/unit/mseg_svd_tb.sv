// Unit bench of the SVD unit against the reference model's vectors
`timescale 1ns / 1ps

module mseg_svd_tb;

    localparam CASES = 1201;
    localparam TOLERANCE = (1 << 20) / 100;
    localparam WATCHDOG = 6000;

    reg clk = 1'b0;
    reg reset = 1'b1;
    reg start = 1'b0;
    reg load = 1'b0;
    reg [3:0] load_index = 4'd0;
    reg [63:0] load_data = 64'd0;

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
        .load        (load),
        .load_index  (load_index),
        .load_data   (load_data),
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
    integer improper;
    string  path;

    // load inputs hold garbage while load is low, so the unit must take only the beats
    task automatic scramble;
        begin
            load_index = $urandom;
            load_data = {$urandom, $urandom};
        end
    endtask

    // The nine sums beats, in a random order and with random gaps, as the return bus
    // would never send them; with a stop above zero, only that many beats are sent.
    task automatic send_sums(input [731:0] word, input integer stop);
        reg [575:0] sums;
        integer order [0:8];
        integer swap;
        integer other;
        integer beat;
        begin
            sums = {word[551:156], word[635:552], word[719:636], word[731:720]};
            for (beat = 0; beat < 9; beat = beat + 1)
                order[beat] = beat;
            if ($urandom_range(0, 1)) begin
                for (beat = 8; beat > 0; beat = beat - 1) begin
                    other = $urandom_range(0, beat);
                    swap = order[beat];
                    order[beat] = order[other];
                    order[other] = swap;
                end
            end
            for (beat = 0; beat < 9 && (stop == 0 || beat < stop); beat = beat + 1) begin
                repeat ($urandom_range(0, 1)) @(negedge clk);
                load = 1'b1;
                load_index = order[beat];
                load_data = sums[64*order[beat] +: 64];
                @(negedge clk);
                load = 1'b0;
                scramble();
            end
        end
    endtask

    task automatic launch(input [731:0] word);
        begin
            while (!ready)
                @(negedge clk);
            send_sums(word, 0);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    // R^T R within 1% of I and det R within 1% of 1, in units of 1024^2
    task automatic check_rotation(input integer number);
        longint entry [0:2][0:2];
        longint product;
        longint determinant;
        longint worst;
        integer row;
        integer column;
        integer other;
        begin
            for (row = 0; row < 3; row = row + 1)
                for (column = 0; column < 3; column = column + 1)
                    entry[row][column] = $signed(rotation[12*(3*row+column) +: 12]);
            worst = 0;
            for (column = 0; column < 3; column = column + 1) begin
                for (other = 0; other < 3; other = other + 1) begin
                    product = entry[0][column] * entry[0][other] + entry[1][column] * entry[1][other]
                              + entry[2][column] * entry[2][other];
                    if (column == other)
                        product = product - (64'sd1 << 20);
                    if (product < 0)
                        product = -product;
                    if (product > worst)
                        worst = product;
                end
            end
            determinant = entry[0][0] * (entry[1][1] * entry[2][2] - entry[1][2] * entry[2][1])
                          - entry[0][1] * (entry[1][0] * entry[2][2] - entry[1][2] * entry[2][0])
                          + entry[0][2] * (entry[1][0] * entry[2][1] - entry[1][1] * entry[2][0]);
            determinant = determinant - (64'sd1 << 30);
            if (determinant < 0)
                determinant = -determinant;
            if (worst > TOLERANCE || (determinant >>> 10) > TOLERANCE) begin
                $display("BENCH FAIL case %0d: R^T R - I up to %0d, det R - 1 %0d, in units of 1024^2",
                         number, worst, determinant >>> 10);
                improper = improper + 1;
            end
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
            check_rotation(number);
            @(negedge clk);
            if (done) begin
                $display("BENCH FAIL case %0d: done longer than one cycle", number);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        failures = 0;
        improper = 0;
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

        // a reset after some beats of one case, then all nine beats of another
        send_sums(vectors[1], 5);
        reset = 1'b1;
        repeat (2) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        launch(vectors[2]);
        finish_case(2, vectors[2]);

        $display("FIGURE svd_cycles %0d", run_cycles);
        $display("cases with R not a rotation within 1%%: %0d", improper);
        if (failures == 0 && improper == 0)
            $display("BENCH PASS %0d cases", cases);
        else
            $error("BENCH FAIL %0d mismatches, %0d not rotations", failures, improper);
        $finish;
    end

endmodule
