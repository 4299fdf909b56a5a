// Eight scoring tiles in a chain, driven and checked from a case folder (tests/cases/tile by default)
`timescale 1ns / 1ps

module mseg_tile_tb;

    localparam integer TILES = 8;
    localparam integer LATENCY = 8 * TILES;
    localparam integer DEPTH = 16384;
    localparam integer QUIET_FROM = 16;

    reg clk;

    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // chain
    wire chain_rst_n [0:TILES];
    wire chain_valid [0:TILES];
    wire [1:0] chain_kind [0:TILES];
    wire [95:0] chain_payload [0:TILES];
    wire [7:0] chain_inlier [0:TILES];
    wire chain_scan_en [0:TILES];
    wire [3:0] chain_scan [0:TILES];

    reg drive_rst_n;
    reg drive_valid;
    reg [1:0] drive_kind;
    reg [95:0] drive_payload;
    reg [7:0] drive_inlier;

    assign chain_rst_n[0] = drive_rst_n;
    assign chain_valid[0] = drive_valid;
    assign chain_kind[0] = drive_kind;
    assign chain_payload[0] = drive_payload;
    assign chain_inlier[0] = drive_inlier;
    assign chain_scan_en[0] = 1'b0;
    assign chain_scan[0] = 4'b1010;

    genvar tile;
    generate
        for (tile = 0; tile < TILES; tile = tile + 1) begin : g_tile
            mseg_tile u_tile (
                .clk           (clk),
                .west_rst_n    (chain_rst_n[tile]),
                .west_valid    (chain_valid[tile]),
                .west_kind     (chain_kind[tile]),
                .west_payload  (chain_payload[tile]),
                .west_inlier   (chain_inlier[tile]),
                .west_scan_en  (chain_scan_en[tile]),
                .west_scan_in  (chain_scan[tile]),
                .east_rst_n    (chain_rst_n[tile + 1]),
                .east_valid    (chain_valid[tile + 1]),
                .east_kind     (chain_kind[tile + 1]),
                .east_payload  (chain_payload[tile + 1]),
                .east_inlier   (chain_inlier[tile + 1]),
                .east_scan_en  (chain_scan_en[tile + 1]),
                .east_scan_out (chain_scan[tile + 1])
            );
        end
    endgenerate

    // vectors
    reg [31:0] length_word [0:0];
    reg [107:0] stimulus [0:DEPTH - 1];
    reg [111:0] expected [0:DEPTH - 1];

    integer cycles;
    integer cycle;
    integer errors;
    integer checked;
    integer reports;
    integer points;
    integer hits;
    string folder;

    task automatic drive(input integer index);
        reg [107:0] word;
        begin
            if (index < cycles)
                word = stimulus[index];
            else
                word = {1'b1, 107'd0};
            drive_rst_n = word[107];
            drive_valid = word[106];
            drive_kind = word[105:104];
            drive_inlier = word[103:96];
            drive_payload = word[95:0];
        end
    endtask

    task automatic mismatch(input integer index, input [8*16-1:0] field);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("MISMATCH beat %0d (cycle %0d) %0s: valid %b kind %0d inlier %02x payload %024x, expected %028x",
                         index, cycle, field, chain_valid[TILES], chain_kind[TILES], chain_inlier[TILES],
                         chain_payload[TILES], expected[index]);
        end
    endtask

    // Beat i enters tile 0 at rising edge i and must be on tile 7's east pins after
    // edge i + 63, which is the falling edge before edge i + 64.
    task automatic check(input integer now);
        reg [111:0] word;
        integer index;
        begin
            index = now - LATENCY;
            if (now >= 8 && now - 8 < cycles && chain_rst_n[TILES] !== stimulus[now - 8][107])
                mismatch(now - 8, "reset delay");
            if (chain_scan_en[TILES] !== 1'b0 || chain_scan[TILES] !== 4'b0000)
                mismatch(index, "scan outputs");
            if (index < 0) begin
                if (now >= QUIET_FROM && chain_valid[TILES] !== 1'b0)
                    mismatch(index, "early valid");
            end
            else if (index < cycles) begin
                word = expected[index];
                if (word[109]) begin
                    checked = checked + 1;
                    if (chain_valid[TILES] !== word[106])
                        mismatch(index, "valid");
                    else if (word[106]) begin
                        if (chain_kind[TILES] !== word[105:104])
                            mismatch(index, "kind");
                        if (chain_inlier[TILES] !== word[103:96])
                            mismatch(index, "inlier");
                        if (word[108] && chain_payload[TILES] !== word[95:0])
                            mismatch(index, "payload");
                        if (word[105:104] == 2'd3)
                            reports = reports + 1;
                        if (word[105:104] == 2'd0) begin
                            points = points + 1;
                            hits = hits + $countones(word[103:96]);
                        end
                    end
                end
            end
        end
    endtask

    initial begin
        errors = 0;
        checked = 0;
        reports = 0;
        points = 0;
        hits = 0;
        length_word[0] = 32'd0;
        if (!$value$plusargs("case=%s", folder))
            folder = "tests/cases/tile";
        $readmemh({folder, "/length.hex"}, length_word);
        $readmemh({folder, "/stimulus.hex"}, stimulus);
        $readmemh({folder, "/expected.hex"}, expected);
        cycles = length_word[0];
        if (cycles <= LATENCY || cycles > DEPTH) begin
            $display("vector length %0d is unusable", cycles);
            $display("BENCH FAIL");
            $finish;
        end
        drive(0);
        for (cycle = 1; cycle <= cycles + LATENCY; cycle = cycle + 1) begin
            @(negedge clk);
            check(cycle);
            drive(cycle);
        end
        $display("checked %0d beats over %0d cycles: %0d points with %0d hits, %0d reports", checked, cycles,
                 points, hits, reports);
        if (errors == 0 && reports > 0)
            $display("BENCH PASS");
        else begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        repeat (DEPTH + 2 * LATENCY) @(posedge clk);
        $display("watchdog: the run did not end");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
