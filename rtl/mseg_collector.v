// Collector at the east end of the chain. It keeps the kinds of the passes in
// flight, in the order the sequencer started them, and treats each beat that
// leaves tile 7 by the kind of its pass: the report of a scoring pass gives
// the best of the eight counts, the inliers of a refit pass go to the refit
// accumulator, and a label pass gives one hit mask for every label word.
// Results go back to the west bay on the return bus.
module mseg_collector (
    input  wire         clk,
    input  wire         reset,

    // end of the chain
    input  wire         chain_valid,
    input  wire [1:0]   chain_kind,
    input  wire [95:0]  chain_payload,
    input  wire [7:0]   chain_inlier,

    // pass kinds from the sequencer
    input  wire         forward_valid,
    input  wire [1:0]   forward_kind,
    input  wire         forward_refit,

    // refit accumulator
    output wire         refit_clear,
    output wire         refit_point_valid,
    output wire [95:0]  refit_point,
    input  wire         refit_busy,
    input  wire [11:0]  refit_count,
    input  wire [83:0]  refit_sum_p,
    input  wire [83:0]  refit_sum_q,
    input  wire [395:0] refit_sum_pq,

    // return bus
    output reg          return_valid,
    output reg  [1:0]   return_type,
    output reg  [3:0]   return_index,
    output reg  [63:0]  return_data
);

    localparam [1:0] PASS_SCORE = 2'd0;
    localparam [1:0] PASS_REFIT = 2'd1;
    localparam [1:0] PASS_LABEL = 2'd2;

    localparam [1:0] BEAT_POINT = 2'd0;
    localparam [1:0] BEAT_EXCLUDED = 2'd1;
    localparam [1:0] BEAT_REPORT = 2'd3;

    localparam [1:0] RETURN_SCORE = 2'd0;
    localparam [1:0] RETURN_MASK = 2'd1;
    localparam [1:0] RETURN_LABEL_END = 2'd2;
    localparam [1:0] RETURN_SUMS = 2'd3;

    // The tile's east pins come straight from its output registers, and the
    // collector sits beside them, so beats are used as they arrive.
    wire beat_valid;
    wire [1:0] beat_kind;
    wire [95:0] beat_payload;
    wire beat_hit;

    assign beat_valid = chain_valid;
    assign beat_kind = chain_kind;
    assign beat_payload = chain_payload;
    assign beat_hit = chain_inlier[7];

    wire beat_is_point;
    wire beat_is_report;

    assign beat_is_point = beat_valid & ((beat_kind == BEAT_POINT) | (beat_kind == BEAT_EXCLUDED));
    assign beat_is_report = beat_valid & (beat_kind == BEAT_REPORT);

    // pass kind queue
    // Two passes at most are in the chain at once, because a scoring pass
    // waits for the best of the pass two before it.
    reg [1:0] pass_kind [0:1];
    reg pass_read_pointer;
    reg pass_write_pointer;
    wire [1:0] head_kind;

    always @(posedge clk) begin
        if (forward_valid) begin
            pass_kind[pass_write_pointer] <= forward_kind;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pass_read_pointer <= 1'b0;
            pass_write_pointer <= 1'b0;
        end else begin
            if (forward_valid) begin
                pass_write_pointer <= ~pass_write_pointer;
            end
            if (beat_is_report) begin
                pass_read_pointer <= ~pass_read_pointer;
            end
        end
    end

    assign head_kind = pass_kind[pass_read_pointer];

    // best of eight, first level
    // Tile h's count is at bits 95-12h : 84-12h; on equal counts the lower
    // tile wins.
    reg score_pairs_valid;
    reg [11:0] pair_count [0:3];
    reg [2:0] pair_tile [0:3];
    integer pair;

    always @(posedge clk) begin
        if (reset) begin
            score_pairs_valid <= 1'b0;
        end else begin
            score_pairs_valid <= beat_is_report & (head_kind == PASS_SCORE);
        end
    end

    always @(posedge clk) begin
        for (pair = 0; pair < 4; pair = pair + 1) begin
            if (beat_payload[95-24*pair -: 12] >= beat_payload[83-24*pair -: 12]) begin
                pair_count[pair] <= beat_payload[95-24*pair -: 12];
                pair_tile[pair] <= {pair[1:0], 1'b0};
            end else begin
                pair_count[pair] <= beat_payload[83-24*pair -: 12];
                pair_tile[pair] <= {pair[1:0], 1'b1};
            end
        end
    end

    // best of eight, second level
    reg score_halves_valid;
    reg [11:0] half_count0;
    reg [11:0] half_count1;
    reg [2:0] half_tile0;
    reg [2:0] half_tile1;

    always @(posedge clk) begin
        if (reset) begin
            score_halves_valid <= 1'b0;
        end else begin
            score_halves_valid <= score_pairs_valid;
        end
    end

    always @(posedge clk) begin
        half_count0 <= (pair_count[0] >= pair_count[1]) ? pair_count[0] : pair_count[1];
        half_tile0 <= (pair_count[0] >= pair_count[1]) ? pair_tile[0] : pair_tile[1];
        half_count1 <= (pair_count[2] >= pair_count[3]) ? pair_count[2] : pair_count[3];
        half_tile1 <= (pair_count[2] >= pair_count[3]) ? pair_tile[2] : pair_tile[3];
    end

    // best of eight, third level
    wire [11:0] best_count;
    wire [2:0] best_tile;

    assign best_count = (half_count0 >= half_count1) ? half_count0 : half_count1;
    assign best_tile = (half_count0 >= half_count1) ? half_tile0 : half_tile1;

    // refit feed
    // The start of a refit pass comes decoded from the last forward stage,
    // because the clear fans out to every sum register.
    assign refit_clear = forward_refit;
    assign refit_point_valid = beat_valid & (beat_kind == BEAT_POINT) & beat_hit & (head_kind == PASS_REFIT);
    assign refit_point = beat_payload;

    // label masks
    reg [2:0] mask_bit;
    reg [7:0] mask_word;
    reg [6:0] mask_bits;
    wire label_point;
    wire label_report;
    wire [7:0] mask_full;

    assign label_point = beat_is_point & (head_kind == PASS_LABEL);
    assign label_report = beat_is_report & (head_kind == PASS_LABEL);
    assign mask_full = {beat_hit, mask_bits};

    always @(posedge clk) begin
        if (reset | beat_is_report) begin
            mask_bit <= 3'd0;
            mask_word <= 8'd0;
        end else if (label_point) begin
            mask_bit <= mask_bit + 3'd1;
            if (mask_bit == 3'd7) begin
                mask_word <= mask_word + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_is_report | (label_point & (mask_bit == 3'd7))) begin
            mask_bits <= 7'd0;
        end else if (label_point) begin
            mask_bits[mask_bit] <= beat_hit;
        end
    end

    // refit sums, nine beats after the refit pass has ended
    localparam [1:0] SUMS_IDLE = 2'd0;
    localparam [1:0] SUMS_SETTLE = 2'd1;
    localparam [1:0] SUMS_WAIT = 2'd2;
    localparam [1:0] SUMS_SEND = 2'd3;

    reg [1:0] sums_state;
    reg [3:0] sums_beat;
    wire [575:0] sums;
    reg [63:0] sums_chunk;
    wire sums_send;

    assign sums = {refit_sum_pq, refit_sum_q, refit_sum_p, refit_count};

    always @(*) begin
        case (sums_beat)
            4'd0: sums_chunk = sums[63:0];
            4'd1: sums_chunk = sums[127:64];
            4'd2: sums_chunk = sums[191:128];
            4'd3: sums_chunk = sums[255:192];
            4'd4: sums_chunk = sums[319:256];
            4'd5: sums_chunk = sums[383:320];
            4'd6: sums_chunk = sums[447:384];
            4'd7: sums_chunk = sums[511:448];
            default: sums_chunk = sums[575:512];
        endcase
    end
    assign sums_send = sums_state == SUMS_SEND;

    always @(posedge clk) begin
        if (reset) begin
            sums_state <= SUMS_IDLE;
            sums_beat <= 4'd0;
        end else begin
            case (sums_state)
                SUMS_IDLE: begin
                    sums_beat <= 4'd0;
                    if (beat_is_report & (head_kind == PASS_REFIT)) begin
                        sums_state <= SUMS_SETTLE;
                    end
                end
                SUMS_SETTLE: begin
                    sums_state <= SUMS_WAIT;
                end
                SUMS_WAIT: begin
                    if (~refit_busy) begin
                        sums_state <= SUMS_SEND;
                    end
                end
                default: begin
                    sums_beat <= sums_beat + 4'd1;
                    if (sums_beat == 4'd8) begin
                        sums_state <= SUMS_IDLE;
                    end
                end
            endcase
        end
    end

    // return bus
    // Only one pass of each kind is in the chain at a time and a scoring
    // report never meets a label or refit message, so at most one source
    // is active in a cycle.
    wire mask_send;

    assign mask_send = label_point & (mask_bit == 3'd7);

    always @(posedge clk) begin
        if (reset) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= score_halves_valid | mask_send | label_report | sums_send;
        end
    end

    always @(posedge clk) begin
        return_index <= sums_beat;
        if (score_halves_valid) begin
            return_type <= RETURN_SCORE;
            return_data <= {49'd0, best_tile, best_count};
        end else if (label_report) begin
            return_type <= RETURN_LABEL_END;
            return_data <= {36'd0, beat_payload[95:84], mask_word, 1'b0, mask_bits};
        end else if (mask_send) begin
            return_type <= RETURN_MASK;
            return_data <= {48'd0, mask_word, mask_full};
        end else begin
            return_type <= RETURN_SUMS;
            return_data <= sums_chunk;
        end
    end

endmodule
