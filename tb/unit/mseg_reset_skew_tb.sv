// Resets whose rst_n reaches the central synchronizer and the stream ports a few cycles apart
`timescale 1ns/1ps

module mseg_reset_skew_tb;

    localparam IN_LINES = 16384;
    localparam OUT_LINES = 4096;
    localparam FLAG_STATUS1 = 4;
    localparam RESET_LENGTH = 16;
    localparam READY_AFTER_RESET = 24;
    localparam EARLIEST_OFFSET = -2;
    localparam LATEST_OFFSET = 2;
    localparam LOAD_BEATS = 4;
    localparam OUTPUT_BEATS = 3;
    localparam FILL_CYCLES = 16;
    localparam READY_EDGE = 9;
    localparam CYCLE_LIMIT = 2000000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg central_rst_n = 1'b0;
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

    // The central synchronizer's first stage samples an rst_n of its own, so that it can see
    // an edge a cycle or two before or after the port synchronizers that the pin feeds. This
    // stands for the skew of the reset wires and for a first stage that resolves late. The
    // stage itself is forced, since a force on its input port would reach the pin's net.
    reg central_first_stage = 1'b0;

    always @(posedge clk)
        central_first_stage <= central_rst_n;

    initial force dut.u_reset_sync.first_stage = central_first_stage;

    reg [131:0] in_lines [0:IN_LINES-1];
    reg [67:0] out_lines [0:OUT_LINES-1];
    reg [31:0] info [0:255];
    string folder;
    int errors = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    task automatic error(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR: %s", message);
    endtask

    // Edges of a reset. Edge 1 is the first at which the central synchronizer's first stage
    // samples rst_n low, and port_index marks the one at which the output port's does.
    int offset;
    bit measuring = 1'b0;
    int edge_index = 0;
    int central_index = 0;
    int port_index = 0;
    int in_ready_index = 0;
    int out_valid_index = 0;
    bit [63:0] in_taken;
    bit [63:0] out_taken;

    function automatic int edge_number(input int index);
        return central_index == 0 ? 0 : index - central_index + 1;
    endfunction

    // A first stage shows after the edge what it sampled there. In a stalled run out_ready
    // stays low up to the edge before READY_EDGE, so a port that stayed open would still
    // take beats at edge 11, where the east bay is in reset.
    bit stalled = 1'b0;

    always @(negedge clk) begin
        if (measuring) begin
            if (!dut.u_reset_sync.first_stage && central_index == 0)
                central_index = edge_index;
            if (!dut.u_stream_out.u_port_reset_sync.first_stage && port_index == 0)
                port_index = edge_index;
            if (stalled)
                out_ready = central_index != 0 && edge_number(edge_index) + 1 >= READY_EDGE;
        end
    end

    // No beat may be taken at an edge at which the logic behind its port is in reset (the
    // west bay behind the input, the east bay behind the output).
    always @(posedge clk) begin
        if (measuring && edge_index < 63) begin
            edge_index = edge_index + 1;
            if (in_ready)
                in_ready_index = edge_index;
            if (out_valid)
                out_valid_index = edge_index;
            in_taken[edge_index] = in_valid & in_ready;
            out_taken[edge_index] = out_valid & out_ready;
        end
        if (in_valid && in_ready && dut.reset)
            error($sformatf("input beat taken at edge %0d of reset (offset %0d) with the west bay in reset",
                            edge_number(edge_index), offset));
        if (out_valid && out_ready && dut.east_reset)
            error($sformatf("output beat taken at edge %0d of reset (offset %0d) with the east bay in reset",
                            edge_number(edge_index), offset));
    end

    // edges of reset at which a port took a beat
    function automatic string taken_edges(input bit [63:0] taken);
        string edges;
        edges = "";
        for (int index = 1; index < 64; index++)
            if (taken[index] && edge_number(index) >= 1)
                edges = {edges, $sformatf(" %0d", edge_number(index))};
        return edges == "" ? " none" : edges;
    endfunction

    // The pin's rst_n reaches the port synchronizers offset cycles after the central one's
    // first stage sees its own, on both edges. Starts and ends at a negedge.
    task automatic skewed_reset(input int length);
        if (offset >= 0)
            central_rst_n = 1'b0;
        else
            rst_n = 1'b0;
        repeat (offset >= 0 ? offset : -offset) @(negedge clk);
        rst_n = 1'b0;
        central_rst_n = 1'b0;
        repeat (length) @(negedge clk);
        if (offset >= 0)
            central_rst_n = 1'b1;
        else
            rst_n = 1'b1;
        repeat (offset >= 0 ? offset : -offset) @(negedge clk);
        rst_n = 1'b1;
        central_rst_n = 1'b1;
    endtask

    // in_ready must rise within the specification's limit after the pin rises
    task automatic await_ready();
        int waited;
        waited = 0;
        while (!in_ready && waited < READY_AFTER_RESET) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (!in_ready)
            error($sformatf("in_ready still low %0d cycles after rst_n rose (offset %0d)", waited, offset));
    endtask

    // Edges at which each port was last seen open, against the specification: in_ready low
    // from edge 3, and out_valid low from two edges after the port's own first stage has
    // sampled rst_n low.
    task automatic check_edges(input string port);
        bit output_port;
        int port_edge;
        int open_index;
        int open_edge;
        output_port = port != "input";
        port_edge = edge_number(port_index);
        open_index = output_port ? out_valid_index : in_ready_index;
        open_edge = edge_number(open_index);
        if (central_index == 0 || port_index == 0 || port_edge != 1 + offset)
            error($sformatf("the output port's first stage sampled rst_n low at edge %0d, not %0d", port_edge, 1 + offset));
        if (!output_port && (in_ready_index == 0 || open_edge != 2))
            error($sformatf("in_ready last high at edge %0d of reset, not 2 (offset %0d)", open_edge, offset));
        if (output_port && out_valid_index != 0 && open_edge > port_edge + 1)
            error($sformatf("out_valid high at edge %0d of reset, after edge %0d (offset %0d)",
                            open_edge, port_edge + 1, offset));
        $display("offset %0d, %s port: first stages low at edges 1 and %0d, %s last high at edge %s, beats taken at edges%s",
                 offset, port, port_edge,
                 output_port ? "out_valid" : "in_ready",
                 open_index == 0 ? "none" : $sformatf("%0d", open_edge), taken_edges(output_port ? out_taken : in_taken));
    endtask

    task automatic start_measure();
        edge_index = 0;
        central_index = 0;
        port_index = 0;
        in_ready_index = 0;
        out_valid_index = 0;
        in_taken = 64'd0;
        out_taken = 64'd0;
        measuring = 1'b1;
    endtask

    // Input port: a frame in load with a point on offer in every cycle when rst_n falls
    task automatic reset_in_load(input int first);
        int index;
        index = 0;
        while (index < LOAD_BEATS) begin
            in_valid = 1'b1;
            in_data = in_lines[first + index][127:0];
            @(posedge clk);
            if (in_ready)
                index = index + 1;
            @(negedge clk);
        end
        in_data = in_lines[first + index][127:0];
        start_measure();
        skewed_reset(RESET_LENGTH);
        in_valid = 1'b0;
        measuring = 1'b0;
        check_edges("input");
        await_ready();
    endtask

    // Output port: a frame in its output phase when rst_n falls, with out_ready high, or low
    // until the formatter's FIFO is full and on into the reset
    task automatic reset_in_output(input int first, input int count, input longint limit, input bit stall);
        int index;
        int sent;
        longint waited;
        index = 0;
        sent = 0;
        waited = 0;
        out_ready = 1'b1;
        while (sent < OUTPUT_BEATS && waited < limit) begin
            in_valid = index < count;
            in_data = in_lines[first + index][127:0];
            @(posedge clk);
            if (in_valid && in_ready)
                index = index + 1;
            if (out_valid)
                sent = sent + 1;
            @(negedge clk);
            waited = waited + 1;
        end
        in_valid = 1'b0;
        if (stall) begin
            out_ready = 1'b0;
            repeat (FILL_CYCLES) @(negedge clk);
        end
        if (sent < OUTPUT_BEATS)
            error("the frame never reached its output phase");
        if (!out_valid)
            error("no output beat on offer when rst_n falls");
        stalled = stall;
        start_measure();
        skewed_reset(RESET_LENGTH);
        measuring = 1'b0;
        stalled = 1'b0;
        out_ready = 1'b1;
        check_edges(stall ? "stalled output" : "output");
        await_ready();
    endtask

    // A whole segment after the skewed resets, checked beat by beat
    task automatic play_whole(input int first, input int count, input int out_first, input int out_count,
                              input longint limit);
        int index;
        int received;
        longint waited;
        logic [63:0] mask;
        index = 0;
        received = 0;
        waited = 0;
        out_ready = 1'b1;
        while ((index < count || received < out_count) && waited < limit) begin
            in_valid = index < count;
            in_data = in_lines[first + index][127:0];
            @(posedge clk);
            if (in_valid && in_ready)
                index = index + 1;
            if (out_valid && out_ready) begin
                mask = (out_lines[out_first + received][67:64] & FLAG_STATUS1) != 0 ? 64'hFFFF_FFFF_FFFF_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
                if (received >= out_count)
                    error($sformatf("extra output beat %016x", out_data));
                else if ((out_data & mask) !== (out_lines[out_first + received][63:0] & mask))
                    error($sformatf("output beat %0d is %016x, expected %016x", received, out_data,
                                    out_lines[out_first + received][63:0]));
                received = received + 1;
            end
            @(negedge clk);
            waited = waited + 1;
        end
        in_valid = 1'b0;
        if (received != out_count)
            error($sformatf("%0d of %0d output beats after the skewed resets", received, out_count));
    endtask

    initial begin
        int in_first;
        int in_count;
        int out_first;
        int out_count;
        longint limit;
        int frames;
        if (!$value$plusargs("case=%s", folder))
            folder = "tests/cases/small_objects";
        $readmemh({folder, "/in.hex"}, in_lines);
        $readmemh({folder, "/out.hex"}, out_lines);
        $readmemh({folder, "/info.hex"}, info);
        in_first = info[1];
        in_count = info[2];
        out_first = info[3];
        out_count = info[4];
        limit = info[6];
        frames = 0;
        for (int line = out_first; line < out_first + out_count; line++)
            if ((out_lines[line][67:64] & FLAG_STATUS1) != 0)
                frames = frames + 1;
        if (info[0] == 0 || info[5] != 0) begin
            $display("BENCH FAIL the first segment of %s is missing or ends in a reset", folder);
            $finish;
        end

        // first reset from an unknown state, with no skew
        offset = 0;
        @(negedge clk);
        skewed_reset(20);
        await_ready();

        for (offset = EARLIEST_OFFSET; offset <= LATEST_OFFSET; offset++) begin
            reset_in_load(in_first);
            reset_in_output(in_first, in_count, limit, 1'b0);
            reset_in_output(in_first, in_count, limit, 1'b1);
        end

        play_whole(in_first, in_count, out_first, out_count, limit * (frames + 1));

        if (errors == 0)
            $display("BENCH PASS %0d skewed resets", 3 * (LATEST_OFFSET - EARLIEST_OFFSET + 1));
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
