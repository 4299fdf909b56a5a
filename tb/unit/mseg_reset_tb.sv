// Resets of the top level placed around the collector's sums beats and in the output phase.
// After each, no return beat, credit or end of output may reach the sequencer from the end
// of the west bay's reset to its next scoring pass, and a last frame must come out whole.
`timescale 1ns/1ps

module mseg_reset_tb;

    localparam IN_LINES = 16384;
    localparam OUT_LINES = 4096;
    localparam FLAG_STATUS1 = 4;
    localparam RETURN_SUMS = 2'd3;
    localparam SUMS_BEFORE = 6;
    localparam SUMS_AFTER = 16;
    localparam OUTPUT_CUTS = 16;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg in_valid = 1'b0;
    reg [127:0] in_data = 128'd0;
    wire in_ready;
    wire out_valid;
    wire [63:0] out_data;
    reg out_ready = 1'b0;
    wire [3:0] scan_out;

    always #0.5 clk = ~clk;

    mseg dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    reg [131:0] in_lines [0:IN_LINES-1];
    reg [67:0] out_lines [0:OUT_LINES-1];
    reg [31:0] info [0:255];
    string folder;
    int segment;
    int reset_length;
    int errors = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // output check against the case's beats, in order from the segment's first
    bit stall_output = 1'b0;
    int received;
    int expected_count;
    int out_base;

    always @(posedge clk) begin
        if (out_valid & out_ready) begin
            if (received >= expected_count) begin
                $display("ERROR: extra output beat %016x at cycle %0d", out_data, cycle);
                errors = errors + 1;
            end else begin
                logic [67:0] line;
                logic [63:0] mask;
                line = out_lines[out_base + received];
                mask = (line[67:64] & FLAG_STATUS1) != 0 ? 64'hFFFF_FFFF_FFFF_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
                if ((out_data & mask) !== (line[63:0] & mask)) begin
                    $display("ERROR: output beat %0d is %016x, expected %016x", received, out_data, line[63:0]);
                    errors = errors + 1;
                end
            end
            received = received + 1;
        end
        out_ready <= !stall_output;
    end

    // first sums beat and first output beat of a run, counted from its first input beat
    longint segment_start = -1;
    longint first_sums = -1;
    longint first_output = -1;

    always @(posedge clk) begin
        if (segment_start >= 0 && first_sums < 0 && dut.collector_valid && dut.collector_type == RETURN_SUMS)
            first_sums = cycle - segment_start;
        if (segment_start >= 0 && first_output < 0 && out_valid)
            first_output = cycle - segment_start;
    end

    // Returns at the west bay. In its reset they are dropped and only counted. From its end
    // to the sequencer's next scoring pass none may arrive.
    bit west_reset_before = 1'b0;
    bit rst_n_before = 1'b1;
    bit watching = 1'b0;
    int since_fall = 0;
    int beats_in_reset = 0;
    int credits_in_reset = 0;
    int latest_beat = 0;
    int latest_credit = 0;
    int release_edge = 1000;
    int windows = 0;
    int stale = 0;

    // edge 1 is the first to sample rst_n low
    always @(posedge clk) begin
        since_fall = (!rst_n && rst_n_before) ? 1 : since_fall + 1;
        rst_n_before = rst_n;
        if (dut.reset) begin
            if (dut.return_valid) begin
                beats_in_reset = beats_in_reset + 1;
                if (since_fall > latest_beat)
                    latest_beat = since_fall;
            end
            if (dut.credit_returned) begin
                credits_in_reset = credits_in_reset + 1;
                if (since_fall > latest_credit)
                    latest_credit = since_fall;
            end
            if (watching) begin
                $display("ERROR: reset at cycle %0d before the scoring pass that closes the last one", cycle);
                errors = errors + 1;
                watching = 1'b0;
            end
        end else begin
            if (west_reset_before) begin
                watching = 1'b1;
                if (since_fall - 1 < release_edge)
                    release_edge = since_fall - 1;
            end
            if (watching && (dut.return_valid || dut.credit_returned || dut.output_done_returned)) begin
                stale = stale + 1;
                if (stale <= 5)
                    $display("ERROR: return beat %b, credit %b or end of output %b at the west bay at cycle %0d, edge %0d after rst_n fell",
                             dut.return_valid, dut.credit_returned, dut.output_done_returned, cycle, since_fall);
            end
            if (watching && dut.u_sequencer.start_score) begin
                watching = 1'b0;
                windows = windows + 1;
            end
        end
        west_reset_before = dut.reset;
    end

    // from a negedge
    task automatic apply_reset(input int length);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #0.2 rst_n = 1'b1;
        @(negedge clk);
    endtask

    // Plays the segment with no gaps, from a negedge. With cut at 0 or above, rst_n falls
    // that many cycles after the first input beat and the run ends there. Otherwise it runs
    // to the last output beat.
    task automatic run(input int first, input int count, input int out_first, input int out_count,
                       input longint limit, input bit stalled, input int cut);
        int index;
        longint waited;
        bit taken;
        received = 0;
        expected_count = out_count;
        out_base = out_first;
        stall_output = stalled;
        segment_start = -1;
        first_sums = -1;
        first_output = -1;
        index = 0;
        waited = 0;
        while ((cut < 0 || segment_start < 0 || cycle < segment_start + cut) && waited < limit
               && (index < count || cut >= 0 || received < expected_count)) begin
            in_valid = index < count;
            in_data = in_lines[first + index][127:0];
            taken = in_ready && index < count;
            @(negedge clk);
            if (taken) begin
                if (segment_start < 0)
                    segment_start = cycle;
                index = index + 1;
            end
            waited = waited + 1;
        end
        in_valid = 1'b0;
        if (cut >= 0) begin
            if (segment_start < 0 || cycle != segment_start + cut) begin
                $display("ERROR: cut at %0d cycles not reached", cut);
                errors = errors + 1;
            end
            apply_reset(reset_length);
        end else begin
            repeat (50) @(negedge clk);
            if (received != expected_count) begin
                $display("ERROR: %0d of %0d output beats", received, expected_count);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        int in_first;
        int in_count;
        int out_first;
        int out_count;
        int bound;
        longint limit;
        int frames;
        int sums_at;
        int output_at;
        int resets;
        if (!$value$plusargs("case=%s", folder))
            folder = "tests/cases/small_objects";
        if (!$value$plusargs("segment=%d", segment))
            segment = 0;
        if (!$value$plusargs("reset_length=%d", reset_length))
            reset_length = 16;
        $readmemh({folder, "/in.hex"}, in_lines);
        $readmemh({folder, "/out.hex"}, out_lines);
        $readmemh({folder, "/info.hex"}, info);
        in_first = info[1 + 6 * segment];
        in_count = info[2 + 6 * segment];
        out_first = info[3 + 6 * segment];
        out_count = info[4 + 6 * segment];
        bound = info[6 + 6 * segment];
        if (segment >= info[0] || info[5 + 6 * segment] != 0) begin
            $display("BENCH FAIL segment %0d of %s is missing or ends in a reset", segment, folder);
            $finish;
        end

        frames = 0;
        for (int line = out_first; line < out_first + out_count; line++)
            if ((out_lines[line][67:64] & FLAG_STATUS1) != 0)
                frames = frames + 1;
        limit = longint'(bound) * (frames + 1);

        // A whole segment for the cut times. The first reset starts from unknown state, and
        // it and the one that follows are kept long, so a short reset_length meets only the cuts.
        apply_reset(20);
        resets = 1;
        run(in_first, in_count, out_first, out_count, limit, 1'b0, -1);
        sums_at = first_sums;
        output_at = first_output;
        $display("first sums beat %0d and first output beat %0d cycles after the first input beat",
                 sums_at, output_at);
        if (sums_at < SUMS_BEFORE || output_at < 0) begin
            $display("BENCH FAIL no sums beat or output beat in segment %0d of %s", segment, folder);
            $finish;
        end
        apply_reset(20);
        resets = resets + 1;

        // cuts around the sums beats, then with the output stalled and the formatter's FIFO filling
        for (int offset = -SUMS_BEFORE; offset <= SUMS_AFTER; offset++) begin
            run(in_first, in_count, out_first, out_count, limit, 1'b0, sums_at + offset);
            resets = resets + 1;
        end
        for (int offset = 0; offset < OUTPUT_CUTS; offset++) begin
            run(in_first, in_count, out_first, out_count, limit, 1'b1, output_at + offset);
            resets = resets + 1;
        end

        // the frame must still come out whole
        run(in_first, in_count, out_first, out_count, limit, 1'b0, -1);
        if (windows != resets) begin
            $display("ERROR: %0d of %0d resets followed by a scoring pass", windows, resets);
            errors = errors + 1;
        end
        if (beats_in_reset == 0 || credits_in_reset == 0) begin
            $display("ERROR: no return beat (%0d) or no credit (%0d) reached the west bay in its reset",
                     beats_in_reset, credits_in_reset);
            errors = errors + 1;
        end

        $display("%0d resets, %0d of them of %0d cycles: %0d return beats and %0d credits dropped in the west bay's reset",
                 resets, resets - 2, reset_length, beats_in_reset, credits_in_reset);
        $display("latest return beat at edge %0d and credit at edge %0d in the west bay's reset, which ends after edge %0d at the earliest",
                 latest_beat, latest_credit, release_edge);
        if (errors == 0 && stale == 0)
            $display("BENCH PASS %0d resets", resets);
        else
            $display("BENCH FAIL %0d errors, %0d returns after a reset", errors, stale);
        $finish;
    end

endmodule
