// Four-state checks from an unknown start: no control output may be unknown
// once reset has acted, under random traffic and a reset in mid-traffic

`timescale 1ns/1ps

// The top level, with random frames on the west stream and random
// back-pressure on the east stream
module mseg_xcheck_tb;

    localparam int RESET_CYCLES = 16;
    // in_ready and out_valid are 0 at the third edge with rst_n low, so from
    // the cycle after the second.
    localparam int SETTLE_EDGES = 2;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg in_valid = 1'b0;
    reg [127:0] in_data = '0;
    reg out_ready = 1'b0;
    wire in_ready;
    wire out_valid;
    wire [63:0] out_data;
    wire [3:0] scan_out;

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
        .scan_in   (4'b0000),
        .scan_out  (scan_out)
    );

    always #0.5 clk = ~clk;

    // Edges since rst_n last fell, and the checks on each cycle once the
    // first reset has acted
    int edges_in_reset;
    bit reset_acted;
    int cycle;
    int checked;
    int unknown_cycles;
    int frames;
    int beats_out;
    int unknown_data_beats;
    int objects_found;
    int errors;

    always @(posedge clk) begin
        cycle++;
        if (!rst_n)
            edges_in_reset++;
        if (edges_in_reset >= SETTLE_EDGES)
            reset_acted = 1'b1;
    end

    always @(negedge clk) begin
        if (reset_acted) begin
            checked++;
            if ($isunknown({in_ready, out_valid})) begin
                unknown_cycles++;
                if (errors < 10)
                    $display("xcheck: cycle %0d in_ready %b out_valid %b", cycle, in_ready, out_valid);
                errors++;
            end else if (!rst_n && edges_in_reset >= SETTLE_EDGES && (in_ready || out_valid)) begin
                if (errors < 10)
                    $display("xcheck: cycle %0d in reset, in_ready %b out_valid %b", cycle, in_ready, out_valid);
                errors++;
            end
        end
    end

    // Output beats taken, counted with any unknown data bits
    always @(posedge clk) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            beats_out++;
            if ($isunknown(out_data))
                unknown_data_beats++;
            else if (out_data[63:56] == 8'hA5)
                objects_found += out_data[3:0];
        end
    end

    // East stream: random back-pressure with long stretches low
    initial begin
        forever begin
            @(negedge clk);
            if ($urandom_range(99) == 0)
                out_ready = 1'b0;
            else if ($urandom_range(7) == 0)
                out_ready = $urandom_range(1);
        end
    end

    // West stream: a beat is offered until it is taken, with random gaps
    task automatic send(bit [127:0] packet);
        @(negedge clk);
        while ($urandom_range(3) == 0) begin
            in_valid = 1'b0;
            in_data = {$urandom, $urandom, $urandom, $urandom};
            @(negedge clk);
        end
        in_valid = 1'b1;
        in_data = packet;
        @(posedge clk);
        while (in_ready !== 1'b1)
            @(posedge clk);
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    // A frame of N points, half of them moved by one translation so that the
    // search finds an object, the rest scattered
    task automatic send_frame();
        bit [127:0] configuration;
        int points;
        bit [15:0] offset [3];

        points = $urandom_range(3) == 0 ? $urandom_range(64, 16) : $urandom_range(15, 1);
        configuration = '0;
        configuration[127:124] = 4'd1;
        configuration[11:0] = 12'(points);
        configuration[43:12] = 32'd4096;
        configuration[51:44] = 8'($urandom_range(2));
        configuration[55:52] = 4'($urandom_range(2));
        configuration[67:56] = 12'($urandom_range(4));
        configuration[99:68] = $urandom_range(3) == 0 ? 32'd0 : $urandom;
        configuration[105:100] = 6'($urandom_range(38));
        configuration[111:106] = 6'($urandom_range(63));
        configuration[113:112] = 2'($urandom);
        configuration[117:114] = 4'($urandom_range(3));
        configuration[118] = $urandom_range(3) == 0;
        send(configuration);
        frames++;

        foreach (offset[axis])
            offset[axis] = 16'($urandom_range(2000)) - 16'd1000;
        for (int point = 0; point < points; point++) begin
            bit [127:0] packet;
            bit [15:0] p [3];
            bit [15:0] q [3];
            foreach (p[axis]) begin
                p[axis] = 16'($urandom_range(4000)) - 16'd2000;
                q[axis] = point % 2 ? 16'($urandom) : p[axis] + offset[axis];
            end
            packet = {$urandom, $urandom, $urandom, $urandom};
            packet[127:124] = 4'd2;
            packet[95:0] = {q[2], q[1], q[0], p[2], p[1], p[0]};
            send(packet);
        end
    endtask

    // Packets that the block must count and drop
    task automatic send_error();
        bit [127:0] packet;
        packet = {$urandom, $urandom, $urandom, $urandom};
        packet[127:124] = $urandom_range(1) ? 4'd0 : 4'($urandom_range(15, 3));
        send(packet);
    endtask

    task automatic reset_block();
        @(negedge clk);
        rst_n = 1'b0;
        edges_in_reset = 0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
    endtask

    initial begin
        int seed;
        int cycles;
        int reset_cycle;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 50000;
        void'($urandom(seed));
        reset_cycle = $urandom_range(cycles * 2 / 3, cycles / 3);

        // rst_n is low from power-up, with every register unknown
        @(negedge clk);
        $display("xcheck: after the first edge in_ready %b out_valid %b", in_ready, out_valid);
        repeat (RESET_CYCLES - 1) @(negedge clk);
        rst_n = 1'b1;

        fork
            begin
                forever begin
                    if ($urandom_range(4) == 0)
                        send_error();
                    send_frame();
                end
            end
            begin
                wait (cycle >= reset_cycle);
                reset_block();
                wait (cycle >= cycles);
            end
        join_any
        disable fork;

        $display("xcheck: %0d cycles checked, %0d frames offered, %0d objects found, %0d output beats, reset again at cycle %0d",
                 checked, frames, objects_found, beats_out, reset_cycle);
        $display("xcheck: in_ready or out_valid unknown in %0d cycles", unknown_cycles);
        $display("xcheck: %0d output beats taken with unknown data bits", unknown_data_beats);
        if (errors)
            $fatal(1, "xcheck: FAIL, %0d faults", errors);
        $display("xcheck: PASS");
        $finish;
    end

endmodule

// The scoring tile, with random beats of every kind
module mseg_tile_xcheck_tb;

    localparam int RESET_CYCLES = 16;
    // The tile registers west_rst_n at the first edge and clears its valid
    // bits at the second.
    localparam int SETTLE_EDGES = 2;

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

    int edges_in_reset;
    bit reset_acted;
    int cycle;
    int checked;
    int unknown_cycles;
    int beats_out;
    int idle_unknown_kind;
    int errors;

    always @(posedge clk) begin
        cycle++;
        if (!west_rst_n)
            edges_in_reset++;
        if (edges_in_reset >= SETTLE_EDGES)
            reset_acted = 1'b1;
    end

    // east_kind has a meaning only while east_valid is high, and the datapath
    // registers behind it have no reset, so it is checked on valid beats and
    // counted otherwise.
    always @(negedge clk) begin
        if (reset_acted) begin
            checked++;
            if ($isunknown({east_rst_n, east_valid}) || (east_valid === 1'b1 && $isunknown(east_kind))) begin
                unknown_cycles++;
                if (errors < 10)
                    $display("xcheck: cycle %0d east_rst_n %b east_valid %b east_kind %b", cycle, east_rst_n,
                             east_valid, east_kind);
                errors++;
            end else if (!west_rst_n && edges_in_reset >= SETTLE_EDGES && (east_rst_n || east_valid)) begin
                if (errors < 10)
                    $display("xcheck: cycle %0d in reset, east_rst_n %b east_valid %b", cycle, east_rst_n, east_valid);
                errors++;
            end
            if (east_valid === 1'b1)
                beats_out++;
            else if ($isunknown(east_kind))
                idle_unknown_kind++;
        end
    end

    initial begin
        int seed;
        int cycles;
        int reset_cycle;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 4000;
        void'($urandom(seed));
        reset_cycle = $urandom_range(cycles * 2 / 3, cycles / 3);

        @(negedge clk);
        $display("xcheck: after the first edge east_rst_n %b east_valid %b east_kind %b", east_rst_n, east_valid,
                 east_kind);
        repeat (RESET_CYCLES - 1) @(negedge clk);
        west_rst_n = 1'b1;

        while (cycle < cycles) begin
            @(negedge clk);
            if (cycle == reset_cycle) begin
                west_rst_n = 1'b0;
                edges_in_reset = 0;
            end else if (cycle == reset_cycle + RESET_CYCLES) begin
                west_rst_n = 1'b1;
            end
            west_valid = $urandom_range(3) != 0;
            west_kind = 2'($urandom);
            west_payload = {$urandom, $urandom, $urandom};
            west_inlier = 8'($urandom);
        end

        $display("xcheck: %0d cycles checked, %0d beats out, reset again at cycle %0d", checked, beats_out,
                 reset_cycle);
        $display("xcheck: east_rst_n, east_valid, or east_kind of a valid beat unknown in %0d cycles", unknown_cycles);
        $display("xcheck: east_kind unknown in %0d cycles with east_valid low", idle_unknown_kind);
        if (errors)
            $fatal(1, "xcheck: FAIL, %0d faults", errors);
        $display("xcheck: PASS");
        $finish;
    end

endmodule
