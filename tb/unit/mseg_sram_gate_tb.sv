// Both SRAM wrappers under random accesses and scan enable: clock edges at each macro, and reads
`timescale 1ns / 1ps

package mseg_sram_gate_edges;
    int unsigned count [2];
endpackage

// Counts the rising edges at a macro's clock pin. It is bound to the macro's
// module, so the bench needs no instance name inside the wrappers.
module mseg_sram_clock_probe #(
    parameter int INDEX = 0
) (
    input wire clk
);

    always @(posedge clk)
        mseg_sram_gate_edges::count[INDEX]++;

endmodule

bind fakeram7_2048x39 mseg_sram_clock_probe #(.INDEX(0)) clock_probe (.clk(clk));
bind fakeram7_256x32 mseg_sram_clock_probe #(.INDEX(1)) clock_probe (.clk(clk));

module mseg_sram_gate_tb;

    localparam int CYCLES = 20000;
    localparam int POOL = 8;
    localparam int POINT = 0;
    localparam int LABEL = 1;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg test_enable = 1'b0;

    reg point_ce = 1'b0;
    reg point_we = 1'b0;
    reg [10:0] point_addr = 11'd0;
    reg [38:0] point_wd = 39'd0;
    wire [38:0] point_rd;

    reg label_ce = 1'b0;
    reg label_we = 1'b0;
    reg [7:0] label_addr = 8'd0;
    reg [31:0] label_wd = 32'd0;
    wire [31:0] label_rd;

    mseg_sram_2048x39 point_sram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (point_ce),
        .we_in       (point_we),
        .addr_in     (point_addr),
        .wd_in       (point_wd),
        .rd_out      (point_rd)
    );

    mseg_sram_256x32 label_sram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce_in       (label_ce),
        .we_in       (label_we),
        .addr_in     (label_addr),
        .wd_in       (label_wd),
        .rd_out      (label_rd)
    );

    // reference contents
    logic [38:0] point_words [int];
    logic [31:0] label_words [int];
    int point_pool [POOL];
    int label_pool [POOL];

    int errors = 0;
    int reads [2] = '{0, 0};
    int writes [2] = '{0, 0};
    int gated [2] = '{0, 0};
    int scan_only [2] = '{0, 0};
    int seed;
    int cycle;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Edges seen at a macro since the last check, against the cycle's enables
    task automatic check_edges(input int index, input bit enabled, input bit ce, inout int unsigned last);
        int unsigned edges;
        edges = mseg_sram_gate_edges::count[index] - last;
        last = mseg_sram_gate_edges::count[index];
        if (edges != (enabled ? 1 : 0))
            fail($sformatf("%s macro saw %0d clock edges, ce_in %0b test_enable %0b", index == POINT ? "point" : "label",
                           edges, ce, test_enable));
        if (!enabled)
            gated[index]++;
        else if (!ce)
            scan_only[index]++;
    endtask

    function automatic int pick_address(input int pool [POOL], input int size);
        if ($urandom % 4 != 0)
            return pool[$urandom % POOL];
        return $urandom % size;
    endfunction

    initial begin
        int unsigned point_last;
        int unsigned label_last;
        bit point_expect;
        bit label_expect;
        logic [38:0] point_read;
        logic [31:0] label_read;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int i = 0; i < POOL; i++) begin
            point_pool[i] = $urandom % 2048;
            label_pool[i] = $urandom % 256;
        end

        @(negedge clk);
        point_last = mseg_sram_gate_edges::count[POINT];
        label_last = mseg_sram_gate_edges::count[LABEL];
        point_expect = 1'b0;
        label_expect = 1'b0;

        for (cycle = 0; cycle < CYCLES; cycle++) begin
            // scan enable in runs of a few cycles, high about a fifth of the time
            if ($urandom % 100 < (test_enable ? 20 : 5))
                test_enable = !test_enable;

            point_ce = ($urandom % 100) < 40;
            point_we = $urandom % 2;
            point_addr = pick_address(point_pool, 2048);
            point_wd = {$urandom, $urandom};
            label_ce = ($urandom % 100) < 25;
            label_we = $urandom % 2;
            label_addr = pick_address(label_pool, 256);
            label_wd = $urandom;

            // expected read data, from the contents before this cycle's write
            point_expect = point_ce && !point_we && point_words.exists(point_addr);
            if (point_expect)
                point_read = point_words[point_addr];
            label_expect = label_ce && !label_we && label_words.exists(label_addr);
            if (label_expect)
                label_read = label_words[label_addr];
            if (point_ce && point_we) begin
                point_words[point_addr] = point_wd;
                writes[POINT]++;
            end
            if (label_ce && label_we) begin
                label_words[label_addr] = label_wd;
                writes[LABEL]++;
            end

            @(negedge clk);
            check_edges(POINT, point_ce || test_enable, point_ce, point_last);
            check_edges(LABEL, label_ce || test_enable, label_ce, label_last);
            if (point_expect) begin
                reads[POINT]++;
                if (point_rd !== point_read)
                    fail($sformatf("point read of %0d gave %h, expected %h", point_addr, point_rd, point_read));
            end
            if (label_expect) begin
                reads[LABEL]++;
                if (label_rd !== label_read)
                    fail($sformatf("label read of %0d gave %h, expected %h", label_addr, label_rd, label_read));
            end
        end

        $display("point macro: %0d writes, %0d reads checked, %0d gated cycles, %0d scan edges without access",
                 writes[POINT], reads[POINT], gated[POINT], scan_only[POINT]);
        $display("label macro: %0d writes, %0d reads checked, %0d gated cycles, %0d scan edges without access",
                 writes[LABEL], reads[LABEL], gated[LABEL], scan_only[LABEL]);

        // Every kind of cycle must have come up, or the run proves nothing.
        for (int index = 0; index < 2; index++)
            if (reads[index] < 100 || gated[index] < 100 || scan_only[index] < 100) begin
                $display("ERROR: too few reads, gated cycles or scan edges at macro %0d", index);
                errors++;
            end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $error("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #(2.0 * CYCLES + 100.0);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
