// Smoke test of the top level: plays the complete segments of one case folder
// with random input gaps and output stalls, and checks every output beat
`timescale 1ns/1ps

module mseg_smoke_tb;

    localparam IN_LINES = 16384;
    localparam OUT_LINES = 4096;
    localparam FLAG_STATUS1 = 4;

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
    int seed;
    int gap_percent;
    int stall_percent;
    int errors;
    int missing;
    int unknown_outputs = 0;
    int received;
    int expected_count;
    int out_base;
    longint cycle;
    longint limit;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Both handshake outputs are known from the third edge of a reset on.
    bit rst_n_before = 1'b1;
    bit settled = 1'b0;
    int reset_edge = 0;

    always @(posedge clk) begin
        int edge_number;
        edge_number = !rst_n ? (rst_n_before ? 1 : reset_edge + 1) : 0;
        reset_edge <= edge_number;
        rst_n_before <= rst_n;
        if (edge_number == 3) begin
            settled <= 1'b1;
        end
        if ((settled || (edge_number >= 3)) && ($isunknown(in_ready) || $isunknown(out_valid))) begin
            $display("in_ready %b or out_valid %b unknown at cycle %0d", in_ready, out_valid, cycle);
            unknown_outputs <= unknown_outputs + 1;
        end
    end

    // output check
    always @(posedge clk) begin
        if (out_valid & out_ready) begin
            if (received >= expected_count) begin
                $display("BENCH FAIL extra output beat %016x", out_data);
                errors = errors + 1;
            end else begin
                logic [67:0] line;
                logic [63:0] mask;
                line = out_lines[out_base + received];
                mask = (line[67:64] & FLAG_STATUS1) != 0 ? 64'hFFFF_FFFF_FFFF_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
                if ((out_data & mask) !== (line[63:0] & mask)) begin
                    $display("mismatch at output beat %0d: got %016x, expected %016x", received, out_data, line[63:0]);
                    errors = errors + 1;
                end
                if ((line[67:64] & FLAG_STATUS1) != 0) begin
                    $display("FIGURE pass_cycles %0d", out_data[15:0]);
                    $display("FIGURE pass_points %0d", out_data[31:16]);
                    $display("FIGURE scoring_passes %0d", out_data[47:32]);
                end
            end
            received = received + 1;
        end
        out_ready <= ($urandom % 100) >= stall_percent;
    end

    task automatic play_segment(input int first, input int count);
        int index;
        bit taken;
        index = 0;
        while (index < count) begin
            @(negedge clk);
            if (($urandom % 100) >= gap_percent) begin
                in_valid = 1'b1;
                in_data = in_lines[first + index][127:0];
                do begin
                    taken = in_ready;
                    @(posedge clk);
                    if (!taken) begin
                        @(negedge clk);
                    end
                end while (!taken);
                index = index + 1;
            end else begin
                in_valid = 1'b0;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
    endtask

    initial begin
        int segments;
        int frames;
        if (!$value$plusargs("case=%s", folder)) begin
            folder = "tests/cases/back_to_back";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("gap=%d", gap_percent)) begin
            gap_percent = 20;
        end
        if (!$value$plusargs("stall=%d", stall_percent)) begin
            stall_percent = 30;
        end
        void'($urandom(seed));
        $readmemh({folder, "/in.hex"}, in_lines);
        $readmemh({folder, "/out.hex"}, out_lines);
        $readmemh({folder, "/info.hex"}, info);
        errors = 0;
        missing = 0;
        cycle = 0;
        segments = info[0];
        for (int segment = 0; segment < segments; segment++) begin
            int in_first;
            int in_count;
            int out_first;
            int out_count;
            int ending;
            int bound;
            in_first = info[1 + 6 * segment];
            in_count = info[2 + 6 * segment];
            out_first = info[3 + 6 * segment];
            out_count = info[4 + 6 * segment];
            ending = info[5 + 6 * segment];
            bound = info[6 + 6 * segment];
            if (ending != 0) begin
                $display("segment %0d skipped: it ends in a reset", segment);
                continue;
            end
            rst_n = 1'b0;
            repeat (20) @(posedge clk);
            #0.2 rst_n = 1'b1;
            received = 0;
            expected_count = out_count;
            out_base = out_first;
            frames = 0;
            for (int line = out_first; line < out_first + out_count; line++) begin
                if ((out_lines[line][67:64] & FLAG_STATUS1) != 0) begin
                    frames = frames + 1;
                end
            end
            limit = cycle + longint'(bound) * (frames + 1);
            fork
                play_segment(in_first, in_count);
                begin
                    while ((received < expected_count) && (cycle < limit)) begin
                        @(posedge clk);
                    end
                end
            join
            repeat (50) @(posedge clk);
            if (received != expected_count) begin
                $display("segment %0d: %0d of %0d output beats by cycle %0d", segment, received, expected_count, cycle);
                missing = missing + 1;
            end else begin
                $display("segment %0d: %0d output beats checked", segment, received);
            end
        end
        repeat (2) @(posedge clk);
        if ((errors == 0) && (missing == 0) && (unknown_outputs == 0)) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d wrong beats, %0d segments short, %0d cycles with unknown handshakes", errors, missing, unknown_outputs);
        end
        $finish;
    end

endmodule
