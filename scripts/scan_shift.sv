// Scan shift through every chain of the routed tile netlist at 100 MHz

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 4;

    reg clk = 1'b0;
    reg west_scan_en = 1'b1;
    reg [CHAINS-1:0] west_scan_in = '0;
    wire [CHAINS-1:0] east_scan_out;
    wire east_scan_en;

    mseg_tile dut (
        .clk           (clk),
        .west_rst_n    (1'b1),
        .west_valid    (1'b0),
        .west_kind     (2'b00),
        .west_payload  (96'd0),
        .west_inlier   (8'd0),
        .west_scan_en  (west_scan_en),
        .west_scan_in  (west_scan_in),
        .east_rst_n    (),
        .east_valid    (),
        .east_kind     (),
        .east_payload  (),
        .east_inlier   (),
        .east_scan_en  (east_scan_en),
        .east_scan_out (east_scan_out)
    );

    always #5 clk = ~clk;

    string sdf;
    initial begin
        if ($value$plusargs("sdf=%s", sdf))
            $sdf_annotate(sdf, dut);
    end

    // Each chain holds its length in flops, given by the stitch report. SDFH
    // stores SI and drives QN, so a chain of odd length inverts.
    int length [CHAINS];
    bit history [CHAINS][$];
    int checked [CHAINS];
    int errors;

    initial begin
        int longest;
        int seed;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
                $fatal(1, "scan_shift: no length for chain %0d", chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        // Bits go in at the falling edge, and the outputs are read 1 ns before
        // the rising edge, while the lockup latches are open.
        for (int cycle = 0; cycle < 3 * longest + 4; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                west_scan_in[chain] = $urandom_range(1);
                history[chain].push_back(west_scan_in[chain]);
            end
            #4;
            if (east_scan_en !== 1'b1)
                $error("scan_shift: east_scan_en is %b in shift", east_scan_en);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] + 1) begin
                    bit expected;
                    expected = history[chain][cycle - length[chain]] ^ length[chain][0];
                    if (east_scan_out[chain] !== expected) begin
                        if (errors < 10)
                            $display("scan_shift: chain %0d cycle %0d out %b, expected %b", chain, cycle,
                                     east_scan_out[chain], expected);
                        errors++;
                    end
                    checked[chain]++;
                end
            end
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("scan_shift: chain %0d, %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
        if (errors)
            $fatal(1, "scan_shift: FAIL, %0d bits wrong", errors);
        $display("scan_shift: PASS");
        $finish;
    end

endmodule
