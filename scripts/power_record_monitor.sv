// SRAM enables and writes of the top counted by frame phase, beside the testbench
module power_record_monitor;

    localparam int PHASES = 9;
    localparam int MACROS = 4;

    string phase_name [PHASES] = '{
        "reset", "configuration and idle", "point load", "object start",
        "rounds (sampling, solving, scoring)", "refit pass", "SVD", "label pass",
        "output (header, records, labels, status)"
    };
    string macro_name [MACROS] = '{
        "u_point_mem0.u_ram", "u_point_mem1.u_ram", "u_point_mem2.u_ram", "u_label_mem.u_ram"
    };

    longint cycles [PHASES];
    longint enables [MACROS][PHASES];
    longint writes [MACROS][PHASES];
    bit loading;
    int phase;

    wire [MACROS-1:0] ce = {mseg_tb.dut.u_label_mem.u_ram.ce_in, mseg_tb.dut.u_point_mem2.u_ram.ce_in,
                            mseg_tb.dut.u_point_mem1.u_ram.ce_in, mseg_tb.dut.u_point_mem0.u_ram.ce_in};
    wire [MACROS-1:0] we = {mseg_tb.dut.u_label_mem.u_ram.we_in, mseg_tb.dut.u_point_mem2.u_ram.we_in,
                            mseg_tb.dut.u_point_mem1.u_ram.we_in, mseg_tb.dut.u_point_mem0.u_ram.we_in};
    wire [3:0] sequencer_phase = mseg_tb.dut.u_sequencer.phase;

    // Phase of the cycle. Idle cycles after the first point write of a frame
    // count as point load until the sequencer leaves idle.
    always_comb begin
        if (mseg_tb.dut.reset !== 1'b0) phase = 0;
        else case (sequencer_phase)
            4'd0: phase = (loading | (ce[2:0] & we[2:0]) != 0) ? 2 : 1;
            4'd1: phase = 3;
            4'd2: phase = 4;
            4'd3: phase = 5;
            4'd4: phase = 6;
            4'd5: phase = 7;
            default: phase = 8;
        endcase
    end

    always @(posedge mseg_tb.dut.clk) begin
        cycles[phase] <= cycles[phase] + 1;
        for (int m = 0; m < MACROS; m++) begin
            if (ce[m] === 1'b1) enables[m][phase] <= enables[m][phase] + 1;
            if (ce[m] === 1'b1 && we[m] === 1'b1) writes[m][phase] <= writes[m][phase] + 1;
        end
        if (phase == 2) loading <= 1'b1;
        else if (phase != 1) loading <= 1'b0;
    end

    final begin
        for (int p = 0; p < PHASES; p++) begin
            $display("POWER phase\t%s\t%0d", phase_name[p], cycles[p]);
            for (int m = 0; m < MACROS; m++)
                $display("POWER access\t%s\t%s\t%0d\t%0d", phase_name[p], macro_name[m], enables[m][p], writes[m][p]);
        end
    end

endmodule
