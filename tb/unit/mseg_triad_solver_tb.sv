// Triad solver against the model's vectors in tests/cases/triad
`timescale 1ns / 1ps

module mseg_triad_solver_tb;

    localparam integer DEPTH = 1024;
    localparam integer LATENCY = 183;
    localparam integer LATENCY_LIMIT = 260;
    // R and t hold through cycle 145 of the next run, counting its start cycle as 0
    localparam integer HOLD_CYCLES = 146;
    localparam integer WATCHDOG_CYCLES = 400000;
    localparam integer ERROR_LIMIT = 10;

    real period_ns;
    reg clk;

    initial begin
        period_ns = 1.0;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clock period %0.3f ns", period_ns);
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // design
    reg reset;
    reg start;
    reg [95:0] point1;
    reg [95:0] point2;
    reg [95:0] point3;
    wire ready;
    wire done;
    wire enable;
    wire [107:0] rotation;
    wire [47:0] translation;

    mseg_triad_solver dut (
        .clk         (clk),
        .reset       (reset),
        .test_enable (1'b0),
        .start       (start),
        .point1      (point1),
        .point2      (point2),
        .point3      (point3),
        .ready       (ready),
        .done        (done),
        .enable      (enable),
        .rotation    (rotation),
        .translation (translation)
    );

    // added clock gates against their enables
    wire [3:0] gate_fault;
    wire [3:0] gate_seen;

    mseg_gate_monitor #(.NAME("u_term_gate")) u_term_monitor (
        .clk       (clk),
        .reset     (reset),
        .enable    (dut.u_multiply_accumulate.partial_valid),
        .gated_clk (dut.u_multiply_accumulate.term_clk),
        .fault     (gate_fault[0]),
        .seen      (gate_seen[0])
    );

    mseg_gate_monitor #(.NAME("u_merge_gate")) u_merge_monitor (
        .clk       (clk),
        .reset     (reset),
        .enable    (dut.u_normalizer.start),
        .gated_clk (dut.u_normalizer.merge_clk),
        .fault     (gate_fault[1]),
        .seen      (gate_seen[1])
    );

    mseg_gate_monitor #(.NAME("u_high_gate")) u_high_monitor (
        .clk       (clk),
        .reset     (reset),
        .enable    (dut.start_accept | dut.prepare_high),
        .gated_clk (dut.high_clk),
        .fault     (gate_fault[2]),
        .seen      (gate_seen[2])
    );

    mseg_gate_monitor #(.NAME("u_select_gate")) u_select_monitor (
        .clk       (clk),
        .reset     (reset),
        .enable    (dut.issue),
        .gated_clk (dut.select_clk),
        .fault     (gate_fault[3]),
        .seen      (gate_seen[3])
    );

    // vectors: tag, point1, point2, point3, enable, rotation, translation
    reg [451:0] vectors [0:DEPTH-1];
    integer vector_count;
    string vector_file;
    string test_name;
    integer seed;

    integer errors;
    integer solved;
    integer degenerate;
    integer resets;
    integer cycles;
    integer longest;
    integer watchdog;

    // outputs as last seen at done, to check that they hold (R and t only while enable is
    // high, and only until the next run's R job writes them)
    reg held_valid;
    reg held_enable;
    reg [107:0] held_rotation;
    reg [47:0] held_translation;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR at %0t: %s", $time, message);
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic check_hold(input integer since_start);
        if (held_valid && (enable !== held_enable))
            fail("enable changed between done pulses");
        if (held_valid && held_enable && since_start < HOLD_CYCLES && ((rotation !== held_rotation) || (translation !== held_translation)))
            fail($sformatf("R or t changed %0d cycles after start", since_start));
        if (done !== 1'b0)
            fail("done high outside the expected cycle");
    endtask

    task automatic scramble_points();
        point1 = {$urandom, $urandom, $urandom};
        point2 = {$urandom, $urandom, $urandom};
        point3 = {$urandom, $urandom, $urandom};
    endtask

    task automatic apply_reset(input integer length);
        reset = 1'b1;
        repeat (length) begin
            // a start during reset must be ignored
            start = ($urandom % 2) == 0;
            scramble_points();
            @(negedge clk);
            if (ready !== 1'b1 || done !== 1'b0 || enable !== 1'b0)
                fail("ready, done or enable wrong during reset");
        end
        reset = 1'b0;
        start = 1'b0;
        held_valid = 1'b0;
        resets = resets + 1;
    endtask

    // Runs one vector from the negedge of its start cycle. With an interrupt time
    // above zero, reset comes that many cycles after start and the vector is not checked.
    task automatic run_vector(input integer index, input integer interrupt, output bit interrupted);
        reg [451:0] entry;
        entry = vectors[index];
        interrupted = 1'b0;
        if (ready !== 1'b1)
            fail("ready low before start");
        start = 1'b1;
        point1 = entry[447:352];
        point2 = entry[351:256];
        point3 = entry[255:160];
        @(negedge clk);
        start = 1'b0;
        scramble_points();
        cycles = 1;
        while (done !== 1'b1) begin
            if (ready !== 1'b0)
                fail("ready high while solving");
            check_hold(cycles);
            // The reset run also pulses start while busy, which must be ignored.
            start = (test_name == "reset") && (($urandom % 16) == 0);
            if (interrupt > 0 && cycles == interrupt) begin
                apply_reset(1 + ($urandom % 2) * 15);
                interrupted = 1'b1;
                return;
            end
            @(negedge clk);
            start = 1'b0;
            cycles = cycles + 1;
            if (cycles > LATENCY_LIMIT) begin
                fail($sformatf("vector %0d: no done within %0d cycles", index, LATENCY_LIMIT));
                return;
            end
        end
        if (cycles > longest)
            longest = cycles;
        if (cycles != LATENCY)
            fail($sformatf("vector %0d: done after %0d cycles, expected %0d", index, cycles, LATENCY));
        if (ready !== 1'b1)
            fail("ready low in the done cycle");
        if (enable !== entry[156] || (entry[156] && (rotation !== entry[155:48] || translation !== entry[47:0]))) begin
            fail($sformatf("vector %0d: got %b %h %h, expected %b %h %h", index,
                           enable, rotation, translation, entry[156], entry[155:48], entry[47:0]));
        end
        if (entry[156])
            solved = solved + 1;
        else
            degenerate = degenerate + 1;
        held_valid = 1'b1;
        held_enable = enable;
        held_rotation = rotation;
        held_translation = translation;
    endtask

    initial begin
        watchdog = 0;
        forever begin
            @(posedge clk);
            watchdog = watchdog + 1;
            if (watchdog > WATCHDOG_CYCLES) begin
                $display("ERROR: watchdog");
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    initial begin : main
        integer index;
        integer gap;
        integer interrupt;
        bit interrupted;
        bit after_reset;

        errors = 0;
        solved = 0;
        degenerate = 0;
        resets = 0;
        longest = 0;
        held_valid = 1'b0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "vectors";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("vectors=%s", vector_file))
            vector_file = "tests/cases/triad/vectors.hex";
        void'($urandom(seed));

        for (index = 0; index < DEPTH; index = index + 1)
            vectors[index] = {452{1'b0}};
        $readmemh(vector_file, vectors);
        vector_count = 0;
        while (vector_count < DEPTH && vectors[vector_count][451:448] === 4'h1)
            vector_count = vector_count + 1;
        if (vector_count == 0) begin
            $display("ERROR: no vectors in %s", vector_file);
            $display("BENCH FAIL");
            $finish;
        end

        reset = 1'b1;
        start = 1'b0;
        scramble_points();
        @(negedge clk);
        apply_reset(16);
        resets = 0;

        index = 0;
        after_reset = 1'b1;
        while (index < vector_count) begin
            // Idle cycles before start: none (start in the done cycle, or in the first
            // cycle after reset) up to three.
            gap = after_reset ? 0 : $urandom % 4;
            repeat (gap) begin
                @(negedge clk);
                check_hold(0);
            end
            interrupt = 0;
            if (test_name == "reset" && ($urandom % 3) == 0)
                interrupt = 1 + ($urandom % LATENCY);
            run_vector(index, interrupt, interrupted);
            after_reset = interrupted;
            if (!interrupted)
                index = index + 1;
        end

        repeat (4) begin
            @(negedge clk);
            check_hold(0);
        end

        $display("%0d vectors: %0d solved, %0d degenerate, %0d resets mid-solve", vector_count, solved, degenerate, resets);
        $display("FIGURE triad_cycles %0d", longest);
        u_term_monitor.summary();
        u_merge_monitor.summary();
        u_high_monitor.summary();
        u_select_monitor.summary();
        if (gate_fault != 4'd0 || gate_seen != 4'hF)
            fail($sformatf("clock gates: faults %b, both states seen %b", gate_fault, gate_seen));
        if (errors == 0 && solved + degenerate == vector_count)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule

// A gate with test_enable low may pass the clock only in a cycle whose enable or reset is high.
// The enable is taken from the signal that the gate should follow, so a copy with the gate's
// own enable pin tied high still fails here.
module mseg_gate_monitor #(
    parameter string NAME = "gate"
) (
    input  wire clk,
    input  wire reset,
    input  wire enable,
    input  wire gated_clk,
    output reg  fault,
    output reg  seen
);

    reg     open = 1'b0;
    integer edges = 0;
    integer open_cycles = 0;
    integer closed_cycles = 0;
    integer stray = 0;
    integer missed = 0;

    initial begin
        fault = 1'b0;
        seen = 1'b0;
    end

    always @(posedge clk)
        open <= enable | reset;

    always @(posedge gated_clk)
        edges = edges + 1;

    always @(negedge clk) begin
        if (open)
            open_cycles = open_cycles + 1;
        else
            closed_cycles = closed_cycles + 1;
        if (edges > 0 && !open) begin
            stray = stray + 1;
            if (stray <= 3)
                $display("ERROR at %0t: %s passed an edge with its enable low", $time, NAME);
        end
        if (edges == 0 && open) begin
            missed = missed + 1;
            if (missed <= 3)
                $display("ERROR at %0t: %s held an edge with its enable high", $time, NAME);
        end
        edges = 0;
        fault = stray > 0 || missed > 0;
        seen = open_cycles > 0 && closed_cycles > 0;
    end

    task summary();
        $display("%s: %0d cycles open, %0d closed, %0d stray edges, %0d held", NAME,
                 open_cycles, closed_cycles, stray, missed);
    endtask

endmodule
