// Latency of the scoring tile from its west pins to its east pins, for every
// beat kind and for bubbles, on the RTL or on a netlist

`timescale 1ns/1ps

module check_latency_tb;

    localparam int SPEC_LATENCY = 8;
    localparam int LATENCY_LIMIT = 10;
    localparam int RESET_CYCLES = 16;

    reg clk = 1'b0;
    reg west_rst_n = 1'b0;
    reg west_valid = 1'b0;
    reg [1:0] west_kind = 2'd0;
    reg [95:0] west_payload = '0;
    reg [7:0] west_inlier = '0;
    wire east_rst_n;
    wire east_valid;
    wire [1:0] east_kind;
    wire [95:0] east_payload;
    wire [7:0] east_inlier;
    wire east_scan_en;
    wire [3:0] east_scan_out;

    mseg_tile dut (
        .clk           (clk),
        .west_rst_n    (west_rst_n),
        .west_valid    (west_valid),
        .west_kind     (west_kind),
        .west_payload  (west_payload),
        .west_inlier   (west_inlier),
        .west_scan_en  (1'b0),
        .west_scan_in  (4'b0000),
        .east_rst_n    (east_rst_n),
        .east_valid    (east_valid),
        .east_kind     (east_kind),
        .east_payload  (east_payload),
        .east_inlier   (east_inlier),
        .east_scan_en  (east_scan_en),
        .east_scan_out (east_scan_out)
    );

    always #0.5 clk = ~clk;

    string sdf;
    initial begin
        if ($value$plusargs("sdf=%s", sdf))
            $sdf_annotate(sdf, dut);
    end

    typedef struct {
        int edge_index;
        bit [1:0] kind;
        bit [95:0] expected;
        bit [7:0] inlier;
        bit check_payload;
    } beat_t;

    beat_t sent [$];
    bit west_valid_at [int];
    bit east_valid_after [int];
    int edge_index;
    int errors;
    int latency = -1;
    int beats [4];
    int bubbles;
    int latency_low [5];
    int latency_high [5];
    string kind_name [5] = '{"kind 0 point", "kind 1 excluded point", "kind 2 load", "kind 3 report", "bubble"};

    always @(posedge clk)
        edge_index++;

    task automatic note_latency(int slot, int cycles);
        if (latency < 0)
            latency = cycles;
        if (cycles < latency_low[slot])
            latency_low[slot] = cycles;
        if (cycles > latency_high[slot])
            latency_high[slot] = cycles;
    endtask

    task automatic fault(string text);
        if (errors < 10)
            $display("check_latency: %s", text);
        errors++;
    endtask

    // East side, read at the falling edge after each rising edge. The i-th
    // valid beat out is the i-th valid beat in, since beats keep their order.
    always @(negedge clk) begin
        if (west_rst_n && east_rst_n === 1'b1) begin
            if ($isunknown(east_valid))
                fault($sformatf("east_valid is %b after edge %0d", east_valid, edge_index));
            east_valid_after[edge_index] = east_valid;
            if (east_valid === 1'b1) begin
                beat_t beat;
                if (!sent.size()) begin
                    fault($sformatf("a beat leaves after edge %0d with none sent", edge_index));
                end else begin
                    beat = sent.pop_front();
                    note_latency(beat.kind, edge_index - beat.edge_index + 1);
                    if (edge_index - beat.edge_index + 1 != latency)
                        fault($sformatf("%s taken at edge %0d left after edge %0d", kind_name[beat.kind],
                                        beat.edge_index, edge_index));
                    if (east_kind !== beat.kind)
                        fault($sformatf("beat of kind %0d left as kind %b", beat.kind, east_kind));
                    if (east_inlier[7:1] !== beat.inlier[6:0])
                        fault($sformatf("beat of kind %0d left with inlier bits %b, sent %b", beat.kind,
                                        east_inlier, beat.inlier));
                    if (beat.check_payload && (beat.kind == 2'd3 ? east_payload[95:12] !== beat.expected[95:12]
                                                                 : east_payload !== beat.expected))
                        fault($sformatf("beat of kind %0d taken at edge %0d left with payload %h, expected %h",
                                        beat.kind, beat.edge_index, east_payload, beat.expected));
                end
            end
        end
    end

    // West side: each beat is set up at a falling edge and taken at the next
    // rising edge.
    bit [95:0] loads [$];

    task automatic drive(bit valid, bit [1:0] kind);
        beat_t beat;
        @(negedge clk);
        west_valid = valid;
        west_kind = valid ? kind : 2'($urandom);
        west_payload = {$urandom, $urandom, $urandom};
        west_inlier = 8'($urandom);
        west_valid_at[edge_index + 1] = valid;
        if (!valid) begin
            bubbles++;
            return;
        end
        beats[kind]++;
        beat.edge_index = edge_index + 1;
        beat.kind = kind;
        beat.inlier = west_inlier;
        beat.check_payload = 1'b1;
        case (kind)
            2'd2: begin
                // A load leaves with the half loaded two loads before it, so
                // the first two loads after reset carry what the shadow held.
                loads.push_back(west_payload);
                beat.check_payload = loads.size() > 2;
                if (beat.check_payload)
                    beat.expected = loads[loads.size() - 3];
            end
            2'd3: beat.expected = {west_payload[83:0], 12'd0};
            default: beat.expected = west_payload;
        endcase
        sent.push_back(beat);
    endtask

    initial begin
        int seed;
        int cycles;
        int kind;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 4000;
        void'($urandom(seed));
        for (int slot = 0; slot < 5; slot++) begin
            latency_low[slot] = 1 << 30;
            latency_high[slot] = -1;
        end

        // Reset for the specification's minimum, then one idle cycle, in
        // which the tile drops a beat
        repeat (RESET_CYCLES) @(negedge clk);
        west_rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // A hypothesis, runs of each kind, a run of bubbles, then random
        // traffic
        drive(1, 2'd2);
        drive(1, 2'd2);
        for (kind = 0; kind < 4; kind++)
            repeat (8) drive(1, 2'(kind));
        repeat (12) drive(0, 2'd0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if ($urandom_range(3) == 0)
                drive(0, 2'd0);
            else
                drive(1, 2'($urandom_range(3)));
        end
        repeat (LATENCY_LIMIT + 4) drive(0, 2'd0);
        repeat (LATENCY_LIMIT + 2) @(negedge clk);

        // Bubbles: the east side is empty exactly the latency after each one
        foreach (west_valid_at[index]) begin
            if (west_valid_at[index] || latency < 0)
                continue;
            if (!east_valid_after.exists(index + latency - 1))
                fault($sformatf("no east sample after edge %0d", index + latency - 1));
            else if (east_valid_after[index + latency - 1] !== 1'b0)
                fault($sformatf("bubble taken at edge %0d is not a bubble after edge %0d", index, index + latency - 1));
            else
                note_latency(4, latency);
        end
        if (sent.size())
            fault($sformatf("%0d beats never left", sent.size()));

        for (int slot = 0; slot < 5; slot++) begin
            int count;
            count = slot < 4 ? beats[slot] : bubbles;
            if (latency_high[slot] < 0)
                fault($sformatf("no %s measured", kind_name[slot]));
            else
                $display("check_latency: %s, %0d sent, latency %0d to %0d cycles", kind_name[slot], count,
                         latency_low[slot], latency_high[slot]);
        end
        if (latency > LATENCY_LIMIT)
            fault($sformatf("latency %0d is over the limit of %0d", latency, LATENCY_LIMIT));
        if (latency != SPEC_LATENCY)
            fault($sformatf("latency %0d differs from the specification's %0d", latency, SPEC_LATENCY));
        if (errors)
            $fatal(1, "check_latency: FAIL, %0d faults", errors);
        $display("check_latency: PASS, %0d cycles for every kind and bubble (limit %0d, specification %0d)",
                 latency, LATENCY_LIMIT, SPEC_LATENCY);
        $finish;
    end

endmodule
