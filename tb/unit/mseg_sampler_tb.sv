// Unit bench of the sampler: every label check, point read and solver start against the draws of the specification
`timescale 1ns / 1ps

module mseg_sampler_tb;

    localparam FRAMES = 24;
    localparam ROUNDS = 3;
    localparam WATCHDOG = 20000;

    reg clk = 1'b0;

    always #0.5 clk = !clk;

    reg         reset = 1'b1;
    reg         seed_load = 1'b0;
    reg [31:0]  seed = 32'd1;
    reg [11:0]  point_count = 12'd1;
    reg         round_start = 1'b0;
    wire        round_done;
    wire        label_request;
    wire [10:0] label_index;
    wire        label_grant;
    wire        label_valid;
    wire        label_assigned;
    wire        point_request;
    wire [10:0] point_index;
    wire        point_grant;
    wire        point_valid;
    wire        point_double;
    wire [95:0] read_point;
    reg         solver_ready = 1'b1;
    wire        solver_start;
    wire [2:0]  solve_hypothesis;
    wire [95:0] point1;
    wire [95:0] point2;
    wire [95:0] point3;

    mseg_sampler dut (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (1'b0),
        .seed_load        (seed_load),
        .seed             (seed),
        .point_count      (point_count),
        .round_start      (round_start),
        .round_done       (round_done),
        .label_request    (label_request),
        .label_index      (label_index),
        .label_grant      (label_grant),
        .label_valid      (label_valid),
        .label_assigned   (label_assigned),
        .point_request    (point_request),
        .point_index      (point_index),
        .point_grant      (point_grant),
        .point_valid      (point_valid),
        .point_double     (point_double),
        .read_point       (read_point),
        .solver_ready     (solver_ready),
        .solver_start     (solver_start),
        .solve_hypothesis (solve_hypothesis),
        .point1           (point1),
        .point2           (point2),
        .point3           (point3)
    );

    // memory controller stand-in: labels answer after three cycles, points
    // after four, as the point store does, and either port may be busy
    reg        assigned [0:2047];
    reg        double [0:2047];
    reg        label_busy = 1'b0;
    reg        point_busy = 1'b0;
    reg [3:1]  label_pipe = 3'd0;
    reg [3:1]  label_answer = 3'd0;
    reg [4:1]  point_pipe = 4'd0;
    reg [4:1]  point_answer = 4'd0;
    reg [10:0] point_pipe_index [1:4];

    assign label_grant = label_request & ~label_busy;
    assign point_grant = point_request & ~point_busy;
    assign label_valid = label_pipe[3];
    assign label_assigned = label_answer[3];
    assign point_valid = point_pipe[4];
    assign point_double = point_answer[4];
    assign read_point = word_of(point_pipe_index[4]);

    function automatic [95:0] word_of(input [10:0] index);
        word_of = {8{1'b1, index}};
    endfunction

    always @(posedge clk) begin
        label_pipe <= {label_pipe[2:1], label_grant};
        label_answer <= {label_answer[2:1], assigned[label_index]};
        point_pipe <= {point_pipe[3:1], point_grant};
        point_answer <= {point_answer[3:1], double[point_index]};
        point_pipe_index[1] <= point_index;
        point_pipe_index[2] <= point_pipe_index[1];
        point_pipe_index[3] <= point_pipe_index[2];
        point_pipe_index[4] <= point_pipe_index[3];
    end

    always @(negedge clk) begin
        label_busy <= $urandom_range(0, 3) == 0;
        point_busy <= $urandom_range(0, 3) == 0;
        solver_ready <= $urandom_range(0, 2) != 0;
    end

    // reference draws
    localparam [31:0] LFSR_TAPS = 32'h80200003;

    function automatic [31:0] advance(input [31:0] state);
        integer step;
        begin
            advance = state;
            for (step = 0; step < 16; step = step + 1)
                advance = (advance >> 1) ^ (LFSR_TAPS & {32{advance[0]}});
        end
    endfunction

    // Expected events in order, each {kind, four 12-bit values}: kind 0 is a
    // label check and kind 1 a point read of the first value, kind 2 a solver
    // start of hypothesis first value with the other three as points.
    reg [49:0] expected [$];
    reg [31:0] model_lfsr;

    function automatic [49:0] event_of(input integer kind, input integer first, input integer second,
                                       input integer third, input integer fourth);
        event_of = {2'(kind), 12'(first), 12'(second), 12'(third), 12'(fourth)};
    endfunction
    integer    failures = 0;
    integer    checked = 0;

    task automatic model_round(input integer count);
        integer hypothesis;
        integer reads;
        integer draws;
        integer taken;
        integer index;
        integer points [0:2];
        begin
            reads = 0;
            for (hypothesis = 0; hypothesis < 8; hypothesis = hypothesis + 1) begin
                taken = 0;
                draws = 0;
                while (taken < 3 && draws < 64 && reads < 24) begin
                    model_lfsr = advance(model_lfsr);
                    draws = draws + 1;
                    index = (model_lfsr[15:0] * count) >> 16;
                    if ((taken > 0 && index == points[0]) || (taken > 1 && index == points[1]))
                        continue;
                    expected.push_back(event_of(0, index, 0, 0, 0));
                    if (assigned[index])
                        continue;
                    reads = reads + 1;
                    expected.push_back(event_of(1, index, 0, 0, 0));
                    if (double[index])
                        continue;
                    points[taken] = index;
                    taken = taken + 1;
                end
                if (taken == 3)
                    expected.push_back(event_of(2, hypothesis, points[0], points[1], points[2]));
            end
        end
    endtask

    task automatic expect_event(input [49:0] seen, input string what);
        begin
            checked = checked + 1;
            if (expected.size() == 0) begin
                $display("BENCH FAIL: unexpected %s %h", what, seen);
                failures = failures + 1;
            end else begin
                if (expected[0] !== seen) begin
                    $display("BENCH FAIL: %s %h, expected %h", what, seen, expected[0]);
                    failures = failures + 1;
                end
                void'(expected.pop_front());
            end
        end
    endtask

    // observed events
    always @(posedge clk) begin
        if (!reset) begin
            if (label_grant)
                expect_event(event_of(0, label_index, 0, 0, 0), "label check");
            if (point_grant)
                expect_event(event_of(1, point_index, 0, 0, 0), "point read");
        end
    end

    // the solver takes the points with its start
    always @(posedge clk) begin
        if (!reset && solver_start) begin
            if (point1 !== word_of(point1[10:0]) || point2 !== word_of(point2[10:0]) || point3 !== word_of(point3[10:0])) begin
                $display("BENCH FAIL: points %h %h %h are not point words", point1, point2, point3);
                failures = failures + 1;
            end
            expect_event(event_of(2, solve_hypothesis, point1[10:0], point2[10:0], point3[10:0]), "solver start");
        end
    end

    integer frame;
    integer round;
    integer index;
    integer waited;
    integer assigned_share;
    integer double_share;

    integer bench_seed;

    initial begin
        if ($value$plusargs("seed=%d", bench_seed))
            void'($urandom(bench_seed));
        repeat (3) @(negedge clk);
        reset = 1'b0;
        for (frame = 0; frame < FRAMES; frame = frame + 1) begin
            // small counts, a count of one, two or three, and full frames
            case (frame % 4)
                0: point_count = 12'($urandom_range(1, 3));
                1: point_count = 12'($urandom_range(4, 64));
                2: point_count = 12'($urandom_range(65, 2047));
                default: point_count = 12'd2048;
            endcase
            assigned_share = $urandom_range(0, 9);
            double_share = $urandom_range(0, 2);
            for (index = 0; index < 2048; index = index + 1) begin
                assigned[index] = $urandom_range(0, 9) < assigned_share;
                double[index] = $urandom_range(0, 9) < double_share;
            end
            seed = $urandom | 32'd1;
            seed_load = 1'b1;
            @(negedge clk);
            seed_load = 1'b0;
            model_lfsr = seed;
            for (round = 0; round < ROUNDS; round = round + 1) begin
                model_round(point_count);
                round_start = 1'b1;
                @(negedge clk);
                round_start = 1'b0;
                waited = 0;
                while (!round_done && waited < WATCHDOG) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (!round_done) begin
                    $display("BENCH FAIL: frame %0d round %0d never ended", frame, round);
                    failures = failures + 1;
                end
                if (expected.size() != 0) begin
                    $display("BENCH FAIL: frame %0d round %0d ended %0d events short", frame, round, expected.size());
                    failures = failures + 1;
                    expected.delete();
                end
                repeat ($urandom_range(1, 4)) @(negedge clk);
            end
        end
        if (failures == 0)
            $display("BENCH PASS %0d events in %0d frames", checked, FRAMES);
        else
            $error("BENCH FAIL %0d mismatches", failures);
        $finish;
    end

endmodule
