// Edges between the error counts and the header's flags, counted beside the testbench
module error_flag_monitor;

    localparam logic [3:0] PHASE_HEADER = 4'd7;
    localparam logic [3:0] PHASE_STATUS0 = 4'd10;

    wire clk = mseg_tb.dut.clk;
    wire reset = mseg_tb.dut.reset;
    wire [3:0] phase = mseg_tb.dut.u_sequencer.phase;
    wire credit = mseg_tb.dut.u_sequencer.credit_available;
    wire [31:0] counts = {mseg_tb.dut.u_stream_in.packet_errors, mseg_tb.dut.u_point_store.detected_count};

    // Edges are counted as the interface does: a count "at edge n" is the value that edge n
    // samples, so a register that changes at edge n shows its new value at edge n + 1.
    longint edge_number = 0;
    logic [31:0] previous;
    bit counting = 1'b0;
    longint last_change = -1;
    longint last_detected = -1;
    longint clear_edge = -1;
    bit header_seen = 1'b0;
    logic [31:0] header_counts;

    int frames = 0;
    int frames_with_counts = 0;
    longint header_margin_min = -1;
    longint detected_margin_min = -1;
    longint clear_margin_min = -1;
    int faults = 0;

    always @(posedge clk) begin
        edge_number++;
        if (reset !== 1'b0) begin
            counting = 1'b0;
            header_seen = 1'b0;
            last_change = -1;
            last_detected = -1;
            clear_edge = -1;
        end else begin
            if (counting && counts !== previous) begin
                if (edge_number - 1 == clear_edge) begin
                    // the clear that status 0 asked for
                end else begin
                    last_change = edge_number - 1;
                    if (counts[15:0] !== previous[15:0])
                        last_detected = edge_number - 1;
                    if (header_seen) begin
                        faults++;
                        $error("a count changed at edge %0d, after the header and before status 0", edge_number - 1);
                    end
                    if (clear_edge >= 0) begin
                        if (clear_margin_min < 0 || last_change - clear_edge < clear_margin_min)
                            clear_margin_min = last_change - clear_edge;
                        clear_edge = -1;
                    end
                end
            end
            if (phase == PHASE_HEADER && credit === 1'b1) begin
                header_seen = 1'b1;
                header_counts = counts;
                if (last_change >= 0) begin
                    frames_with_counts++;
                    if (header_margin_min < 0 || edge_number - last_change < header_margin_min)
                        header_margin_min = edge_number - last_change;
                end
                if (last_detected >= 0 && (detected_margin_min < 0 || edge_number - last_detected < detected_margin_min))
                    detected_margin_min = edge_number - last_detected;
            end
            if (phase == PHASE_STATUS0 && credit === 1'b1) begin
                if (!header_seen || counts !== header_counts) begin
                    faults++;
                    $error("status 0 at edge %0d reports counts %h, the header read %h", edge_number, counts,
                           header_counts);
                end
                frames++;
                header_seen = 1'b0;
                last_change = -1;
                last_detected = -1;
                clear_edge = edge_number + 1;
            end
            counting = 1'b1;
        end
        previous = counts;
    end

    final begin
        $display("FLAGS frames %0d, with a count change %0d", frames, frames_with_counts);
        $display("FLAGS header after the last count change, at least %0d edges", header_margin_min);
        $display("FLAGS header after the last detected word, at least %0d edges", detected_margin_min);
        $display("FLAGS next count change after a clear, at least %0d edges", clear_margin_min);
        $display("FLAGS faults %0d", faults);
    end

endmodule
