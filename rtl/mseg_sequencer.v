// Sequencer of the frame. After the last point is stored it runs the object
// loop: rounds of eight sampled and solved hypotheses, each scored by one pass
// through the chain, then a refit pass with the best hypothesis, the SVD, and a
// label pass with the refit motion. Two banks hold the round being scored and
// the round being solved, so passes follow each other with no gap; a bank is
// refilled only once the best of its pass has come back. When the loop ends
// it sends the output beats to the east bay by credit.
module mseg_sequencer #(
    parameter REFIT_LANES = 3
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          test_enable,

    // frame settings
    input  wire [11:0]   point_count,
    input  wire [31:0]   threshold,
    input  wire [7:0]    rounds,
    input  wire [3:0]    objects,
    input  wire [11:0]   minimum_count,
    input  wire [4:0]    frame_tag,
    input  wire          frame_loaded,
    output reg           frame_done,

    // sampler and triad solver
    output reg           round_start,
    input  wire          round_done,
    input  wire          solver_start,
    input  wire [2:0]    solve_hypothesis,
    input  wire          solver_done,
    input  wire          solver_enable,
    input  wire [107:0]  solver_rotation,
    input  wire [47:0]   solver_translation,

    // pass issue reads
    output reg           issue_valid,
    output reg  [10:0]   issue_index,
    input  wire          issue_result_excluded,
    input  wire [95:0]   read_point,
    input  wire          sample_point_request,
    input  wire          sample_point_grant,

    // label writes
    output wire [3:0]    label_value,
    input  wire          label_done,

    // chain, into tile 0
    output reg           chain_valid,
    output reg  [1:0]    chain_kind,
    output reg  [95:0]   chain_payload,

    // pass kinds, to the collector
    output reg           forward_valid,
    output reg  [1:0]    forward_kind,

    // return bus
    input  wire          return_valid,
    input  wire [1:0]    return_type,
    input  wire [3:0]    return_index,
    input  wire [63:0]   return_data,

    // SVD unit
    output reg           svd_start,
    input  wire          svd_ready,
    input  wire          svd_done,
    input  wire [107:0]  svd_rotation,
    input  wire [47:0]   svd_translation,
    output wire          svd_load,

    // output beats, to the east bay
    output reg           beat_valid,
    output reg           beat_last,
    output reg  [63:0]   beat_data,
    input  wire          credit_return,
    input  wire          output_done,
    output wire          output_label_request,
    output wire [7:0]    output_label_word,
    input  wire          output_label_grant,
    input  wire          output_label_valid,
    input  wire [31:0]   output_label_data,

    // status counts
    input  wire [15:0]   packet_errors,
    input  wire [15:0]   detected_count,
    input  wire [15:0]   corrected_count,
    output reg           count_clear
);

    localparam [3:0] REFIT_SPACING = (9 + REFIT_LANES - 1) / REFIT_LANES;

    // A scoring report leaves tile 7 this many cycles before its message is
    // at the return bus output: three compare levels in the collector, then
    // two return stages.
    localparam [15:0] REPORT_LATENCY = 16'd5;

    localparam [1:0] PASS_SCORE = 2'd0;
    localparam [1:0] PASS_REFIT = 2'd1;
    localparam [1:0] PASS_LABEL = 2'd2;

    localparam [1:0] BEAT_POINT = 2'd0;
    localparam [1:0] BEAT_EXCLUDED = 2'd1;
    localparam [1:0] BEAT_LOAD = 2'd2;
    localparam [1:0] BEAT_REPORT = 2'd3;

    localparam [1:0] RETURN_SCORE = 2'd0;
    localparam [1:0] RETURN_LABEL_END = 2'd2;
    localparam [1:0] RETURN_SUMS = 2'd3;

    localparam [1:0] SOURCE_BEST = 2'd2;
    localparam [1:0] SOURCE_MOTION = 2'd3;

    localparam [1:0] BANK_FREE = 2'd0;
    localparam [1:0] BANK_FILLING = 2'd1;
    localparam [1:0] BANK_READY = 2'd2;
    localparam [1:0] BANK_SCORING = 2'd3;

    localparam [3:0] PHASE_IDLE = 4'd0;
    localparam [3:0] PHASE_OBJECT = 4'd1;
    localparam [3:0] PHASE_ROUNDS = 4'd2;
    localparam [3:0] PHASE_REFIT = 4'd3;
    localparam [3:0] PHASE_SVD = 4'd4;
    localparam [3:0] PHASE_LABEL = 4'd5;
    localparam [3:0] PHASE_ALIGN = 4'd6;
    localparam [3:0] PHASE_HEADER = 4'd7;
    localparam [3:0] PHASE_RECORD = 4'd8;
    localparam [3:0] PHASE_LABELS = 4'd9;
    localparam [3:0] PHASE_STATUS0 = 4'd10;
    localparam [3:0] PHASE_STATUS1 = 4'd11;
    localparam [3:0] PHASE_FINISH = 4'd12;

    localparam [1:0] ISSUE_IDLE = 2'd0;
    localparam [1:0] ISSUE_LOAD = 2'd1;
    localparam [1:0] ISSUE_POINTS = 2'd2;

    reg [3:0] phase;
    reg svd_launched;

    // return bus messages
    wire score_message;
    wire sums_message;
    wire label_end_message;

    assign score_message = return_valid & (return_type == RETURN_SCORE);
    assign sums_message = return_valid & (return_type == RETURN_SUMS);
    assign label_end_message = return_valid & (return_type == RETURN_LABEL_END);

    // cycle count
    reg [15:0] cycle;

    always @(posedge clk) begin
        if (reset) begin
            cycle <= 16'd0;
        end else begin
            cycle <= cycle + 16'd1;
        end
    end

    // object loop state
    reg [3:0] object;
    reg [3:0] found;
    reg [11:0] unassigned;
    reg [11:0] object_count;
    reg [7:0] rounds_started;
    reg [7:0] rounds_returned;
    reg [11:0] best_count;

    assign label_value = object;

    // banks: state of each, and which bank the sampler, the issue and the
    // return bus are working on
    reg [1:0] bank_state [0:1];
    reg [1:0] sampled;
    reg sampling;
    reg fill_bank;
    reg next_fill;
    reg next_score;
    reg return_bank;
    reg solving;
    reg solve_bank;
    reg [2:0] solve_index;

    // pending best of a returned scoring pass
    reg score_pending;
    reg [11:0] score_count;
    reg [2:0] score_tile;

    // issue state
    reg [1:0] issue_state;
    wire issue_free;
    wire start_round;
    wire start_score;
    wire start_refit;
    wire start_label;
    wire start_pass;
    reg refit_pending;
    reg label_pending;
    wire capture_ready;
    wire score_resolve;
    wire rounds_finished;

    assign issue_free = issue_state == ISSUE_IDLE;
    assign start_round = (phase == PHASE_ROUNDS) & ~sampling & (rounds_started != rounds) & (bank_state[next_fill] == BANK_FREE);
    assign start_score = issue_free & (phase == PHASE_ROUNDS) & (bank_state[next_score] == BANK_READY);
    assign start_refit = issue_free & refit_pending;
    assign start_label = issue_free & label_pending;
    assign start_pass = start_score | start_refit | start_label;
    assign score_resolve = score_pending & capture_ready;
    assign rounds_finished = (rounds_returned == rounds) & ~score_pending;

    // bank state
    integer bank;

    always @(posedge clk) begin
        if (reset) begin
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
            sampled <= 2'b00;
        end else if (phase == PHASE_OBJECT) begin
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
            sampled <= 2'b00;
        end else begin
            for (bank = 0; bank < 2; bank = bank + 1) begin
                case (bank_state[bank])
                    BANK_FREE: begin
                        if (start_round & (next_fill == bank[0])) begin
                            bank_state[bank] <= BANK_FILLING;
                            sampled[bank] <= 1'b0;
                        end
                    end
                    BANK_FILLING: begin
                        if (round_done & (fill_bank == bank[0])) begin
                            sampled[bank] <= 1'b1;
                        end
                        if (sampled[bank] & ~(solving & (solve_bank == bank[0]))) begin
                            bank_state[bank] <= BANK_READY;
                        end
                    end
                    BANK_READY: begin
                        if (start_score & (next_score == bank[0])) begin
                            bank_state[bank] <= BANK_SCORING;
                        end
                    end
                    default: begin
                        if (score_resolve & (return_bank == bank[0])) begin
                            bank_state[bank] <= BANK_FREE;
                        end
                    end
                endcase
            end
        end
    end

    // sampler, solver and return order
    always @(posedge clk) begin
        if (reset) begin
            sampling <= 1'b0;
            solving <= 1'b0;
            round_start <= 1'b0;
            fill_bank <= 1'b0;
            next_fill <= 1'b0;
            next_score <= 1'b0;
            return_bank <= 1'b0;
            rounds_started <= 8'd0;
            rounds_returned <= 8'd0;
            score_pending <= 1'b0;
            best_count <= 12'd0;
        end else begin
            round_start <= start_round;
            if (phase == PHASE_OBJECT) begin
                next_fill <= 1'b0;
                next_score <= 1'b0;
                return_bank <= 1'b0;
                rounds_started <= 8'd0;
                rounds_returned <= 8'd0;
                best_count <= 12'd0;
            end else begin
                if (start_round) begin
                    fill_bank <= next_fill;
                    next_fill <= ~next_fill;
                    rounds_started <= rounds_started + 8'd1;
                end
                if (start_score) begin
                    next_score <= ~next_score;
                end
                if (score_resolve) begin
                    return_bank <= ~return_bank;
                    rounds_returned <= rounds_returned + 8'd1;
                    if (score_count > best_count) begin
                        best_count <= score_count;
                    end
                end
            end
            if (start_round) begin
                sampling <= 1'b1;
            end else if (round_done) begin
                sampling <= 1'b0;
            end
            if (solver_start) begin
                solving <= 1'b1;
            end else if (solver_done) begin
                solving <= 1'b0;
            end
            if (score_message) begin
                score_pending <= 1'b1;
            end else if (score_resolve) begin
                score_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (solver_start) begin
            solve_bank <= fill_bank;
            solve_index <= solve_hypothesis;
        end
        if (score_message) begin
            score_count <= return_data[11:0];
            score_tile <= return_data[14:12];
        end
    end

    // hypothesis banks
    // Enables live apart from the data so that a bank can be cleared in one
    // cycle when its round starts; a hypothesis that is never solved stays
    // disabled. The storage registers of the sequencer are written through
    // clock gates, which take the place of an enable multiplexer on each bit.
    wire [155:0] hypothesis [0:15];
    reg [15:0] hypothesis_enable;
    wire [3:0] write_slot;
    genvar entry;

    assign write_slot = {solve_bank, solve_index};

    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_hypothesis
            wire entry_clk;
            reg [155:0] value;

            mseg_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (solver_done & (write_slot == entry)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {solver_translation, solver_rotation};
            end

            assign hypothesis[entry] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            hypothesis_enable <= 16'd0;
        end else begin
            if (start_round & next_fill) begin
                hypothesis_enable[15:8] <= 8'd0;
            end
            if (start_round & ~next_fill) begin
                hypothesis_enable[7:0] <= 8'd0;
            end
            // The solver writes only into the bank that is not being cleared.
            if (solver_done) begin
                hypothesis_enable[write_slot] <= solver_enable;
            end
        end
    end

    // pass issue
    // A command is one beat into the chain: a load beat, a point read or the
    // report. Point reads go to the memory controller at once; the other
    // commands wait four cycles so that all beats reach tile 0 in order.
    reg [3:0] load_count;
    reg [11:0] point_index;
    reg [3:0] spacing;
    reg [1:0] pass_kind;
    reg [1:0] pass_source;
    reg command_valid;
    reg [1:0] command_type;
    reg command_half;
    reg [2:0] command_hypothesis;
    reg [1:0] command_source;
    wire sampler_bubble;
    wire points_issued;

    assign sampler_bubble = (pass_kind == PASS_SCORE) & sample_point_request & ~sample_point_grant;
    assign points_issued = point_index == point_count;

    always @(posedge clk) begin
        if (reset) begin
            issue_state <= ISSUE_IDLE;
            command_valid <= 1'b0;
            issue_valid <= 1'b0;
            refit_pending <= 1'b0;
            label_pending <= 1'b0;
            forward_valid <= 1'b0;
        end else begin
            command_valid <= 1'b0;
            issue_valid <= 1'b0;
            forward_valid <= 1'b0;
            if (phase == PHASE_ROUNDS & rounds_finished & (best_count >= minimum_count)) begin
                refit_pending <= 1'b1;
            end else if (start_refit) begin
                refit_pending <= 1'b0;
            end
            if ((phase == PHASE_SVD) & svd_done & svd_launched) begin
                label_pending <= 1'b1;
            end else if (start_label) begin
                label_pending <= 1'b0;
            end
            case (issue_state)
                ISSUE_IDLE: begin
                    if (start_pass) begin
                        issue_state <= ISSUE_LOAD;
                        command_valid <= 1'b1;
                        forward_valid <= 1'b1;
                    end
                end
                ISSUE_LOAD: begin
                    command_valid <= 1'b1;
                    if (load_count == 4'd15) begin
                        issue_state <= ISSUE_POINTS;
                    end
                end
                default: begin
                    if (spacing != 4'd0) begin
                        command_valid <= 1'b0;
                    end else if (points_issued) begin
                        command_valid <= 1'b1;
                        issue_state <= ISSUE_IDLE;
                    end else if (~sampler_bubble) begin
                        command_valid <= 1'b1;
                        issue_valid <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (issue_state)
            ISSUE_IDLE: begin
                load_count <= 4'd1;
                point_index <= 12'd0;
                spacing <= 4'd0;
                command_type <= BEAT_LOAD;
                command_half <= 1'b0;
                command_hypothesis <= 3'd7;
                if (start_pass) begin
                    if (start_score) begin
                        pass_kind <= PASS_SCORE;
                        pass_source <= {1'b0, next_score};
                        command_source <= {1'b0, next_score};
                        forward_kind <= PASS_SCORE;
                    end else if (start_refit) begin
                        pass_kind <= PASS_REFIT;
                        pass_source <= SOURCE_BEST;
                        command_source <= SOURCE_BEST;
                        forward_kind <= PASS_REFIT;
                    end else begin
                        pass_kind <= PASS_LABEL;
                        pass_source <= SOURCE_MOTION;
                        command_source <= SOURCE_MOTION;
                        forward_kind <= PASS_LABEL;
                    end
                end
            end
            ISSUE_LOAD: begin
                load_count <= load_count + 4'd1;
                command_type <= BEAT_LOAD;
                command_half <= load_count[0];
                command_hypothesis <= ~load_count[3:1];
                command_source <= pass_source;
            end
            default: begin
                if (spacing != 4'd0) begin
                    spacing <= spacing - 4'd1;
                end else if (points_issued) begin
                    command_type <= BEAT_REPORT;
                end else if (~sampler_bubble) begin
                    command_type <= BEAT_POINT;
                    issue_index <= point_index[10:0];
                    point_index <= point_index + 12'd1;
                    if (pass_kind == PASS_REFIT) begin
                        spacing <= REFIT_SPACING - 4'd1;
                    end
                end
            end
        endcase
    end

    // command delay, matching the point read path of the memory controller
    reg [4:1] delay_valid;
    reg [1:0] delay_type [1:4];
    reg delay_half [1:4];
    reg [2:0] delay_hypothesis [1:4];
    reg [1:0] delay_source [1:4];
    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            delay_valid <= 4'd0;
        end else begin
            delay_valid <= {delay_valid[3:1], command_valid};
        end
    end

    always @(posedge clk) begin
        delay_type[1] <= command_type;
        delay_half[1] <= command_half;
        delay_hypothesis[1] <= command_hypothesis;
        delay_source[1] <= command_source;
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            delay_type[stage] <= delay_type[stage-1];
            delay_half[stage] <= delay_half[stage-1];
            delay_hypothesis[stage] <= delay_hypothesis[stage-1];
            delay_source[stage] <= delay_source[stage-1];
        end
    end

    // hypothesis read
    // One read port serves the load beats and, in the cycles they leave
    // free, the capture of a returned best hypothesis.
    reg [156:0] best;
    wire [155:0] motion;
    reg bank_load;
    reg load_best;
    reg load_motion;
    wire [3:0] read_slot;
    wire [155:0] bank_hypothesis;
    wire read_enable;
    reg [156:0] load_hypothesis;
    wire [188:0] load_value;

    // The port's select and the choice of source are registered from the
    // stage before, so the multiplexers into the chain payload start at
    // registers.
    always @(posedge clk) begin
        if (reset) begin
            bank_load <= 1'b0;
        end else begin
            bank_load <= delay_valid[3] & (delay_type[3] == BEAT_LOAD) & ~delay_source[3][1];
        end
    end

    always @(posedge clk) begin
        load_best <= delay_source[3] == SOURCE_BEST;
        load_motion <= delay_source[3] == SOURCE_MOTION;
    end

    assign capture_ready = ~bank_load;
    assign read_slot = bank_load ? {delay_source[4][0], delay_hypothesis[4]} : {return_bank, score_tile};
    assign bank_hypothesis = hypothesis[read_slot];
    assign read_enable = hypothesis_enable[read_slot];

    always @(*) begin
        if (load_best) begin
            load_hypothesis = best;
        end else if (load_motion) begin
            load_hypothesis = {1'b1, motion};
        end else begin
            load_hypothesis = {read_enable, bank_hypothesis};
        end
    end

    // A disabled hypothesis is sent as all zeros, its threshold too.
    assign load_value = {load_hypothesis[156], threshold, load_hypothesis[155:0]} & {189{load_hypothesis[156]}};

    wire best_clk;

    mseg_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (score_resolve & (score_count > best_count)),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (best_clk)
    );

    always @(posedge best_clk) begin
        best <= {read_enable, bank_hypothesis};
    end

    // The SVD unit holds its result from done to its next start, which comes
    // only after the object's record has been written.
    assign motion = {svd_translation, svd_rotation};

    // beat into tile 0
    always @(posedge clk) begin
        if (reset) begin
            chain_valid <= 1'b0;
        end else begin
            chain_valid <= delay_valid[4];
        end
    end

    always @(posedge clk) begin
        case (delay_type[4])
            BEAT_LOAD: begin
                chain_kind <= BEAT_LOAD;
                chain_payload <= delay_half[4] ? load_value[95:0] : {3'b000, load_value[188:96]};
            end
            BEAT_REPORT: begin
                chain_kind <= BEAT_REPORT;
                chain_payload <= 96'd0;
            end
            default: begin
                chain_kind <= issue_result_excluded ? BEAT_EXCLUDED : BEAT_POINT;
                chain_payload <= read_point;
            end
        endcase
    end

    // scoring pass figures
    // Start cycle and point count of each scoring pass in flight, read back
    // when its report returns. The start is kept with the return latency
    // added, so a pass length is a single subtraction.
    reg [15:0] pass_start [0:1];
    reg [11:0] pass_points [0:1];
    reg start_pointer;
    reg end_pointer;
    reg [15:0] scoring_passes;
    reg [15:0] longest_cycles;
    reg [11:0] longest_points;
    reg pass_returned;
    reg [15:0] pass_cycles;
    reg [11:0] returned_points;

    always @(posedge clk) begin
        if (issue_free & start_score) begin
            pass_start[start_pointer] <= cycle + 16'd1 + REPORT_LATENCY;
        end
        if ((issue_state == ISSUE_POINTS) & (pass_kind == PASS_SCORE) & (spacing == 4'd0) & points_issued) begin
            pass_points[start_pointer] <= point_index;
        end
        if (score_message) begin
            pass_cycles <= cycle - pass_start[end_pointer];
            returned_points <= pass_points[end_pointer];
        end
    end

    // The length of a returned pass is compared a cycle after its message.
    always @(posedge clk) begin
        if (reset | (phase == PHASE_IDLE)) begin
            start_pointer <= 1'b0;
            end_pointer <= 1'b0;
            scoring_passes <= 16'd0;
            longest_cycles <= 16'd0;
            longest_points <= 12'd0;
            pass_returned <= 1'b0;
        end else begin
            pass_returned <= score_message;
            if ((issue_state == ISSUE_POINTS) & (pass_kind == PASS_SCORE) & (spacing == 4'd0) & points_issued) begin
                start_pointer <= ~start_pointer;
            end
            if (score_message) begin
                end_pointer <= ~end_pointer;
                scoring_passes <= scoring_passes + 16'd1;
            end
            if (pass_returned & (pass_cycles > longest_cycles)) begin
                longest_cycles <= pass_cycles;
                longest_points <= returned_points;
            end
        end
    end

    // The SVD unit takes the refit sums straight from the return bus, a beat at a
    // time. No pass runs while it works, so no beat reaches it while it is busy.
    // Loads are still taken in the refit phase alone, so that beats left in the
    // return stages by a reset never reach the unit.
    assign svd_load = sums_message & (phase == PHASE_REFIT);

    // object records, {count, t, R}
    // New records enter at the top and move down one place each; the output
    // moves them down until object 1 is at the bottom and then sends from there.
    reg [167:0] record [0:7];
    wire record_append;
    wire record_shift;
    wire record_clk;
    integer slot;

    assign record_append = (phase == PHASE_LABEL) & label_done;

    mseg_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_append | record_shift),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
    );

    always @(posedge record_clk) begin
        for (slot = 0; slot < 7; slot = slot + 1) begin
            record[slot] <= record[slot+1];
        end
        record[7] <= {object_count, motion};
    end

    // output beats
    reg [3:0] credits;
    reg [3:0] align_count;
    reg [1:0] record_beat;
    reg [3:0] records_left;
    reg [8:0] word_read;
    reg [8:0] word_returned;
    wire credit_available;
    wire beat_send;
    reg [7:0] label_pairs;
    wire [8:0] label_words;
    wire [11:0] label_span;
    wire [191:0] record_value;
    wire [63:0] record_chunk;
    wire high_word_used;
    wire reads_left;

    assign credit_available = credits != 4'd0;
    assign label_span = point_count + 12'd15;
    assign beat_send = (credit_available & ((phase == PHASE_HEADER) | (phase == PHASE_RECORD) | (phase == PHASE_STATUS0) | (phase == PHASE_STATUS1))) | (output_label_grant & ~word_read[0]);
    assign label_words = {label_pairs, 1'b0};
    assign record_value = {24'd0, record[0]};
    assign record_chunk = (record_beat == 2'd0) ? record_value[63:0] : ((record_beat == 2'd1) ? record_value[127:64] : record_value[191:128]);
    assign record_shift = ((phase == PHASE_ALIGN) & (align_count != 4'd0)) | ((phase == PHASE_RECORD) & credit_available & (record_beat == 2'd2));
    // Label words are read one a cycle, two to a beat. A beat takes its
    // credit with its first read, and the words come back in order at a fixed
    // delay, so a beat is complete with its second word.
    assign reads_left = word_read != label_words;
    assign output_label_request = (phase == PHASE_LABELS) & reads_left & (word_read[0] | credit_available);
    assign output_label_word = word_read[7:0];
    assign high_word_used = {word_returned, 3'd0} < point_count;

    // The label word count is registered from the frame's point count, so
    // that the read requests of the label phase start at registers.
    always @(posedge clk) begin
        label_pairs <= label_span[11:4];
    end

    // header error flags
    // The counts are read as the header is formed. By then the frame's last
    // point read has been decoded and the input is closed, so they hold until
    // status 0 reports and clears them.
    wire detected_flag;
    wire packet_error_flag;

    assign detected_flag = detected_count != 16'd0;
    assign packet_error_flag = packet_errors != 16'd0;


    // phases
    always @(posedge clk) begin
        if (reset) begin
            phase <= PHASE_IDLE;
            frame_done <= 1'b0;
            svd_start <= 1'b0;
            svd_launched <= 1'b0;
            count_clear <= 1'b0;
            beat_valid <= 1'b0;
            credits <= 4'd8;
            object <= 4'd1;
            found <= 4'd0;
        end else begin
            frame_done <= 1'b0;
            svd_start <= 1'b0;
            count_clear <= 1'b0;
            beat_valid <= 1'b0;
            credits <= credits - {3'd0, beat_send} + {3'd0, credit_return};
            if (output_label_grant) begin
                word_read <= word_read + 9'd1;
            end
            // The two label words of a beat are gathered in the beat register.
            // Words past the last point read as zero.
            if (output_label_valid) begin
                word_returned <= word_returned + 9'd1;
            end
            if (output_label_valid & ~word_returned[0]) begin
                beat_data[31:0] <= output_label_data;
            end
            if (output_label_valid & word_returned[0]) begin
                beat_data[63:32] <= high_word_used ? output_label_data : 32'd0;
                beat_valid <= 1'b1;
                beat_last <= 1'b0;
            end
            case (phase)
                PHASE_IDLE: begin
                    object <= 4'd1;
                    found <= 4'd0;
                    unassigned <= point_count;
                    if (frame_loaded) begin
                        phase <= PHASE_OBJECT;
                    end
                end
                PHASE_OBJECT: begin
                    if ((object > objects) | (unassigned < 12'd3)) begin
                        align_count <= 4'd8 - found;
                        phase <= PHASE_ALIGN;
                    end else begin
                        phase <= PHASE_ROUNDS;
                    end
                end
                PHASE_ROUNDS: begin
                    if (rounds_finished) begin
                        if (best_count >= minimum_count) begin
                            phase <= PHASE_REFIT;
                        end else begin
                            align_count <= 4'd8 - found;
                            phase <= PHASE_ALIGN;
                        end
                    end
                end
                PHASE_REFIT: begin
                    svd_launched <= 1'b0;
                    if (sums_message & (return_index == 4'd8)) begin
                        phase <= PHASE_SVD;
                    end
                end
                PHASE_SVD: begin
                    if (svd_ready & ~svd_launched) begin
                        svd_start <= 1'b1;
                        svd_launched <= 1'b1;
                    end
                    if (svd_done & svd_launched) begin
                        phase <= PHASE_LABEL;
                    end
                end
                PHASE_LABEL: begin
                    if (label_end_message) begin
                        object_count <= return_data[27:16];
                    end
                    if (label_done) begin
                        unassigned <= unassigned - object_count;
                        object <= object + 4'd1;
                        found <= found + 4'd1;
                        phase <= PHASE_OBJECT;
                    end
                end
                PHASE_ALIGN: begin
                    align_count <= align_count - 4'd1;
                    if (align_count == 4'd0) begin
                        phase <= PHASE_HEADER;
                    end
                end
                PHASE_HEADER: begin
                    record_beat <= 2'd0;
                    records_left <= found;
                    word_read <= 9'd0;
                    word_returned <= 9'd0;
                    if (credit_available) begin
                        beat_valid <= 1'b1;
                        beat_last <= 1'b0;
                        beat_data <= {8'hA5, 1'b0, packet_error_flag, detected_flag, frame_tag, 4'd0, point_count, 28'd0, found};
                        phase <= (found == 4'd0) ? PHASE_LABELS : PHASE_RECORD;
                    end
                end
                PHASE_RECORD: begin
                    if (credit_available) begin
                        beat_valid <= 1'b1;
                        beat_last <= 1'b0;
                        beat_data <= record_chunk;
                        if (record_beat == 2'd2) begin
                            record_beat <= 2'd0;
                            records_left <= records_left - 4'd1;
                            if (records_left == 4'd1) begin
                                phase <= PHASE_LABELS;
                            end
                        end else begin
                            record_beat <= record_beat + 2'd1;
                        end
                    end
                end
                PHASE_LABELS: begin
                    if (output_label_valid & (word_returned + 9'd1 == label_words)) begin
                        phase <= PHASE_STATUS0;
                    end
                end
                PHASE_STATUS0: begin
                    if (credit_available) begin
                        beat_valid <= 1'b1;
                        beat_last <= 1'b0;
                        beat_data <= {8'h5A, 8'd0, packet_errors, detected_count, corrected_count};
                        count_clear <= 1'b1;
                        phase <= PHASE_STATUS1;
                    end
                end
                PHASE_STATUS1: begin
                    if (credit_available) begin
                        beat_valid <= 1'b1;
                        beat_last <= 1'b1;
                        beat_data <= {8'hC3, 8'd0, scoring_passes, 4'd0, longest_points, longest_cycles};
                        phase <= PHASE_FINISH;
                    end
                end
                default: begin
                    if (output_done) begin
                        frame_done <= 1'b1;
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end


endmodule
