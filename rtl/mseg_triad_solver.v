// Triad solver. It turns three point pairs into the motion that carries the triad of
// the p points onto that of the q points, on a fixed schedule of 183 cycles. One
// multiply-accumulate unit works through a table of jobs (squares, cross products,
// unit-vector scaling, then R and t), while the square root and the divider turn the
// squared lengths of the scaled u and n of both triples into reciprocals.
module mseg_triad_solver (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         start,
    input  wire [95:0]  point1,
    input  wire [95:0]  point2,
    input  wire [95:0]  point3,
    output wire         ready,
    output reg          done,
    output reg          enable,
    output wire [107:0] rotation,
    output wire [47:0]  translation
);

    localparam [7:0] LAST_STEP = 8'd182;

    localparam [2:0] KIND_LENGTH_U = 3'd0;
    localparam [2:0] KIND_NORMAL = 3'd1;
    localparam [2:0] KIND_LENGTH_N = 3'd2;
    localparam [2:0] KIND_SCALED_LENGTH = 3'd3;
    localparam [2:0] KIND_SCALE = 3'd4;
    localparam [2:0] KIND_SECOND = 3'd5;
    localparam [2:0] KIND_ROTATION = 3'd6;
    localparam [2:0] KIND_TRANSLATION = 3'd7;

    // Vector slots of 3 x 22 bits: 0 to 2 hold e1, e2, e3 of p and 3 to 5 those of q.
    // Slots 0, 3 (u) and 2, 5 (n) first hold the block-normalized vector.
    localparam [2:0] SLOT_UP = 3'd0;
    localparam [2:0] SLOT_NP = 3'd2;
    localparam [2:0] SLOT_UQ = 3'd3;
    localparam [2:0] SLOT_NQ = 3'd5;

    // sequence state
    reg busy;
    reg [7:0] step;
    wire start_accept;
    wire finish;

    assign start_accept = start & ~busy;
    assign finish = busy & (step == LAST_STEP);
    assign ready = ~busy;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            step <= 8'd0;
        end else if (start_accept) begin
            busy <= 1'b1;
            step <= 8'd1;
        end else if (finish) begin
            busy <= 1'b0;
            step <= 8'd0;
        end else if (busy) begin
            step <= step + 8'd1;
        end
    end

    // Every register group below has its own clock gate, open only in the cycles that
    // write it, so no register needs a hold mux and all clocks stop while idle.

    // Sampled points. Points 2 and 3 turn into u and w in place, the low 9 bits of
    // each 17-bit difference in step 1 and the high 8 bits with the borrow in step 2,
    // which keeps the carry chain of one cycle short.
    wire prepare_low;
    wire prepare_high;
    wire first_clk;
    wire low_clk;
    wire high_clk;
    reg [47:0] point_p1;
    reg [47:0] point_q1;
    wire [50:0] difference_up;
    wire [50:0] difference_wp;
    wire [50:0] difference_uq;
    wire [50:0] difference_wq;
    genvar axis;

    assign prepare_low = busy & (step == 8'd1);
    assign prepare_high = busy & (step == 8'd2);

    mseg_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (start_accept),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (first_clk)
    );

    mseg_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (start_accept | prepare_low),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (low_clk)
    );

    mseg_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (start_accept | prepare_high),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (high_clk)
    );

    always @(posedge first_clk) begin
        point_p1 <= point1[47:0];
        point_q1 <= point1[95:48];
    end

    // u and w of p and q, one 17-bit difference for each axis
    wire [50:0] first_p;
    wire [50:0] first_q;
    wire [50:0] loaded_u_p;
    wire [50:0] loaded_w_p;
    wire [50:0] loaded_u_q;
    wire [50:0] loaded_w_q;

    assign loaded_u_p = {point2[47], point2[47:32], point2[31], point2[31:16], point2[15], point2[15:0]};
    assign loaded_w_p = {point3[47], point3[47:32], point3[31], point3[31:16], point3[15], point3[15:0]};
    assign loaded_u_q = {point2[95], point2[95:80], point2[79], point2[79:64], point2[63], point2[63:48]};
    assign loaded_w_q = {point3[95], point3[95:80], point3[79], point3[79:64], point3[63], point3[63:48]};

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
            reg [8:0] up_low;
            reg [8:0] wp_low;
            reg [8:0] uq_low;
            reg [8:0] wq_low;
            reg [7:0] up_high;
            reg [7:0] wp_high;
            reg [7:0] uq_high;
            reg [7:0] wq_high;
            reg up_borrow;
            reg wp_borrow;
            reg uq_borrow;
            reg wq_borrow;
            wire [9:0] up_low_next;
            wire [9:0] wp_low_next;
            wire [9:0] uq_low_next;
            wire [9:0] wq_low_next;
            wire [7:0] up_high_next;
            wire [7:0] wp_high_next;
            wire [7:0] uq_high_next;
            wire [7:0] wq_high_next;

            assign first_p[17*axis +: 17] = {point_p1[16*axis+15], point_p1[16*axis +: 16]};
            assign first_q[17*axis +: 17] = {point_q1[16*axis+15], point_q1[16*axis +: 16]};

            // low halves with their borrow out
            assign up_low_next = {1'b0, up_low} - {1'b0, first_p[17*axis +: 9]};
            assign wp_low_next = {1'b0, wp_low} - {1'b0, first_p[17*axis +: 9]};
            assign uq_low_next = {1'b0, uq_low} - {1'b0, first_q[17*axis +: 9]};
            assign wq_low_next = {1'b0, wq_low} - {1'b0, first_q[17*axis +: 9]};

            // high halves with the borrow in
            assign up_high_next = up_high - first_p[17*axis+9 +: 8] - {7'b0, up_borrow};
            assign wp_high_next = wp_high - first_p[17*axis+9 +: 8] - {7'b0, wp_borrow};
            assign uq_high_next = uq_high - first_q[17*axis+9 +: 8] - {7'b0, uq_borrow};
            assign wq_high_next = wq_high - first_q[17*axis+9 +: 8] - {7'b0, wq_borrow};

            always @(posedge low_clk) begin
                if (start_accept) begin
                    up_low <= loaded_u_p[17*axis +: 9];
                    wp_low <= loaded_w_p[17*axis +: 9];
                    uq_low <= loaded_u_q[17*axis +: 9];
                    wq_low <= loaded_w_q[17*axis +: 9];
                end else begin
                    up_low <= up_low_next[8:0];
                    wp_low <= wp_low_next[8:0];
                    uq_low <= uq_low_next[8:0];
                    wq_low <= wq_low_next[8:0];
                end
            end

            // The borrows are only read in step 2, after step 1 has written them.
            always @(posedge low_clk) begin
                up_borrow <= up_low_next[9];
                wp_borrow <= wp_low_next[9];
                uq_borrow <= uq_low_next[9];
                wq_borrow <= wq_low_next[9];
            end

            always @(posedge high_clk) begin
                if (start_accept) begin
                    up_high <= loaded_u_p[17*axis+9 +: 8];
                    wp_high <= loaded_w_p[17*axis+9 +: 8];
                    uq_high <= loaded_u_q[17*axis+9 +: 8];
                    wq_high <= loaded_w_q[17*axis+9 +: 8];
                end else begin
                    up_high <= up_high_next;
                    wp_high <= wp_high_next;
                    uq_high <= uq_high_next;
                    wq_high <= wq_high_next;
                end
            end

            assign difference_up[17*axis +: 17] = {up_high, up_low};
            assign difference_wp[17*axis +: 17] = {wp_high, wp_low};
            assign difference_uq[17*axis +: 17] = {uq_high, uq_low};
            assign difference_wq[17*axis +: 17] = {wq_high, wq_low};
        end
    endgenerate

    // Job table: issue step, kind, side (0 p, 1 q) and slot. The entry after the last
    // job has a step that is never reached.
    reg [4:0] job_index;
    reg [14:0] job_entry;
    wire [7:0] job_step;
    wire [2:0] job_kind;
    wire job_side;
    wire [2:0] job_slot;

    always @* begin
        case (job_index)
            5'd0: job_entry = {8'd2, KIND_LENGTH_U, 1'b0, 3'd0};
            5'd1: job_entry = {8'd5, KIND_SCALED_LENGTH, 1'b0, SLOT_UP};
            5'd2: job_entry = {8'd8, KIND_NORMAL, 1'b0, 3'd0};
            5'd3: job_entry = {8'd16, KIND_LENGTH_N, 1'b0, 3'd0};
            5'd4: job_entry = {8'd19, KIND_LENGTH_U, 1'b1, 3'd0};
            5'd5: job_entry = {8'd28, KIND_SCALED_LENGTH, 1'b1, SLOT_UQ};
            5'd6: job_entry = {8'd31, KIND_NORMAL, 1'b1, 3'd0};
            5'd7: job_entry = {8'd39, KIND_LENGTH_N, 1'b1, 3'd0};
            5'd8: job_entry = {8'd51, KIND_SCALED_LENGTH, 1'b0, SLOT_NP};
            5'd9: job_entry = {8'd57, KIND_SCALE, 1'b0, SLOT_UP};
            5'd10: job_entry = {8'd74, KIND_SCALED_LENGTH, 1'b1, SLOT_NQ};
            5'd11: job_entry = {8'd80, KIND_SCALE, 1'b1, SLOT_UQ};
            5'd12: job_entry = {8'd103, KIND_SCALE, 1'b0, SLOT_NP};
            5'd13: job_entry = {8'd109, KIND_SECOND, 1'b0, 3'd0};
            5'd14: job_entry = {8'd126, KIND_SCALE, 1'b1, SLOT_NQ};
            5'd15: job_entry = {8'd132, KIND_SECOND, 1'b1, 3'd0};
            5'd16: job_entry = {8'd138, KIND_ROTATION, 1'b0, 3'd0};
            5'd17: job_entry = {8'd165, KIND_TRANSLATION, 1'b0, 3'd0};
            default: job_entry = {8'd255, KIND_LENGTH_U, 1'b0, 3'd0};
        endcase
    end

    assign job_step = job_entry[14:7];
    assign job_kind = job_entry[6:4];
    assign job_side = job_entry[3];
    assign job_slot = job_entry[2:0];

    // Terms of a job run over inner (the products of one sum), then column and row
    // (the results). A job only waits for its step; the table keeps jobs apart.
    reg [1:0] inner;
    reg [1:0] column;
    reg [1:0] row;
    reg [1:0] inner_last;
    reg [1:0] column_last;
    reg [1:0] row_last;
    wire issue;
    wire result_term;
    wire job_end;

    always @* begin
        case (job_kind)
            KIND_NORMAL: {inner_last, column_last, row_last} = {2'd1, 2'd2, 2'd0};
            KIND_SCALE: {inner_last, column_last, row_last} = {2'd0, 2'd2, 2'd0};
            KIND_SECOND: {inner_last, column_last, row_last} = {2'd1, 2'd2, 2'd0};
            KIND_ROTATION: {inner_last, column_last, row_last} = {2'd2, 2'd2, 2'd2};
            KIND_TRANSLATION: {inner_last, column_last, row_last} = {2'd3, 2'd0, 2'd2};
            default: {inner_last, column_last, row_last} = {2'd2, 2'd0, 2'd0};
        endcase
    end

    assign issue = busy & (step >= job_step);
    assign result_term = issue & (inner == inner_last);
    assign job_end = result_term & (column == column_last) & (row == row_last);

    always @(posedge clk) begin
        if (reset || start_accept) begin
            job_index <= 5'd0;
            inner <= 2'd0;
            column <= 2'd0;
            row <= 2'd0;
        end else if (issue) begin
            if (inner != inner_last) begin
                inner <= inner + 2'd1;
            end else begin
                inner <= 2'd0;
                if (column != column_last) begin
                    column <= column + 2'd1;
                end else begin
                    column <= 2'd0;
                    if (row != row_last)
                        row <= row + 2'd1;
                    else
                        row <= 2'd0;
                end
            end
            if (job_end)
                job_index <= job_index + 5'd1;
        end
    end

    // stored vectors
    wire [104:0] normal;
    reg [33:0] length_u;
    wire [395:0] vectors;
    reg [20:0] reciprocal;
    wire [107:0] rotation_work;
    wire [47:0] translation_work;

    // operand addresses
    wire [1:0] column_next;
    wire [1:0] column_previous;
    reg [4:0] read_a;
    reg [4:0] read_b;
    wire [1:0] pick_u;
    wire [1:0] pick_w;
    wire negate;

    assign column_next = (column == 2'd2) ? 2'd0 : column + 2'd1;
    assign column_previous = (column == 2'd0) ? 2'd2 : column - 2'd1;

    // Port a reads every slot but e2 of p, and port b only the triad of p and e1 of q,
    // because squares take both operands from port a.
    always @* begin
        case (job_kind)
            KIND_SCALED_LENGTH: begin
                read_a = {2'b00, job_slot} * 5'd3 + {3'b000, inner};
                read_b = 5'd0;
            end
            KIND_SECOND: begin
                read_a = (job_side ? 5'd15 : 5'd6) + {3'b000, inner[0] ? column_previous : column_next};
                read_b = (job_side ? 5'd9 : 5'd0) + {3'b000, inner[0] ? column_next : column_previous};
            end
            KIND_ROTATION: begin
                read_a = 5'd9 + {3'b000, inner} * 5'd3 + {3'b000, row};
                read_b = {3'b000, inner} * 5'd3 + {3'b000, column};
            end
            default: begin
                read_a = {2'b00, job_slot} * 5'd3 + {3'b000, column};
                read_b = 5'd0;
            end
        endcase
    end

    // u and w components of the cross product n = u x w
    assign pick_u = (job_kind == KIND_NORMAL) ? (inner[0] ? column_previous : column_next) : inner;
    assign pick_w = inner[0] ? column_next : column_previous;

    // The second product of a cross product and the R p1 products of t are subtracted.
    assign negate = ((job_kind == KIND_NORMAL) | (job_kind == KIND_SECOND)) ? inner[0] : ((job_kind == KIND_TRANSLATION) & (inner != 2'd0));

    // Select stage. The decoded addresses are registered, and the operand
    // multiplexers run from them in the next cycle, so a term reads its operands
    // one cycle after it issues.
    wire select_clk;
    reg select_issue;
    reg select_result;
    reg [2:0] select_kind;
    reg select_side;
    reg [2:0] select_slot;
    reg [1:0] select_inner;
    reg [1:0] select_column;
    reg [1:0] select_row;
    reg [4:0] select_a;
    reg [4:0] select_b;
    reg [1:0] select_u;
    reg [1:0] select_w;
    reg select_negate;

    always @(posedge clk) begin
        if (reset) begin
            select_issue <= 1'b0;
            select_result <= 1'b0;
        end else begin
            select_issue <= issue;
            select_result <= result_term;
        end
    end

    mseg_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (issue),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        select_kind <= job_kind;
        select_side <= job_side;
        select_slot <= job_slot;
        select_inner <= inner;
        select_column <= column;
        select_row <= row;
        select_a <= read_a;
        select_b <= read_b;
        select_u <= pick_u;
        select_w <= pick_w;
        select_negate <= negate;
    end

    // operand selection
    wire [1:0] inner_previous;
    wire signed [21:0] vector_a;
    wire signed [21:0] vector_b;
    wire [50:0] difference_u;
    wire [50:0] difference_w;
    wire signed [21:0] selected_u;
    wire signed [21:0] selected_w;
    wire [34:0] selected_normal;
    reg signed [21:0] clipped_normal;
    wire signed [21:0] selected_q1;
    wire signed [21:0] selected_p1;
    wire signed [21:0] selected_rotation;
    reg signed [21:0] operand_a;
    reg signed [21:0] operand_b;

    assign inner_previous = select_inner - 2'd1;
    assign vector_a = vectors[22*select_a +: 22];
    assign vector_b = vectors[22*select_b +: 22];
    assign difference_u = select_side ? difference_uq : difference_up;
    assign difference_w = select_side ? difference_wq : difference_wp;
    assign selected_u = {{5{difference_u[17*select_u+16]}}, difference_u[17*select_u +: 17]};
    assign selected_w = {{5{difference_w[17*select_w+16]}}, difference_w[17*select_w +: 17]};

    // Ln takes n clipped to 22 bits, which leaves the degeneracy test exact.
    assign selected_normal = normal[35*select_inner +: 35];

    always @* begin
        if (selected_normal[34:21] == {14{selected_normal[34]}})
            clipped_normal = selected_normal[21:0];
        else if (selected_normal[34])
            clipped_normal = 22'h200000;
        else
            clipped_normal = 22'h1FFFFF;
    end

    assign selected_q1 = {{6{point_q1[16*select_row+15]}}, point_q1[16*select_row +: 16]};
    assign selected_p1 = {{6{point_p1[16*inner_previous+15]}}, point_p1[16*inner_previous +: 16]};
    assign selected_rotation = {{10{rotation_work[36*select_row+12*inner_previous+11]}}, rotation_work[36*select_row+12*inner_previous +: 12]};

    always @* begin
        case (select_kind)
            KIND_LENGTH_U: begin
                operand_a = selected_u;
                operand_b = selected_u;
            end
            KIND_SCALED_LENGTH: begin
                operand_a = vector_a;
                operand_b = vector_a;
            end
            KIND_NORMAL: begin
                operand_a = selected_u;
                operand_b = selected_w;
            end
            KIND_LENGTH_N: begin
                operand_a = clipped_normal;
                operand_b = clipped_normal;
            end
            KIND_SCALE: begin
                operand_a = vector_a;
                operand_b = {1'b0, reciprocal};
            end
            KIND_TRANSLATION: begin
                operand_a = (select_inner == 2'd0) ? selected_q1 : selected_rotation;
                operand_b = (select_inner == 2'd0) ? 22'sd1024 : selected_p1;
            end
            default: begin
                operand_a = vector_a;
                operand_b = vector_b;
            end
        endcase
    end

    // multiply-accumulate
    wire signed [45:0] sum;

    mseg_multiply_accumulate #(
        .A_WIDTH   (22),
        .B_WIDTH   (22),
        .SUM_WIDTH (46)
    ) u_multiply_accumulate (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .issue       (select_issue),
        .first       (select_inner == 2'd0),
        .subtract    (select_negate),
        .operand_a   (operand_a),
        .operand_b   (operand_b),
        .sum         (sum)
    );

    // result tracking from the select stage, four stages to match the sum
    reg [3:0] track_result;
    reg [11:0] track_kind;
    reg [3:0] track_side;
    reg [11:0] track_slot;
    reg [7:0] track_column;
    reg [7:0] track_row;

    always @(posedge clk) begin
        if (reset)
            track_result <= 4'b0000;
        else
            track_result <= {track_result[2:0], select_result};
    end

    always @(posedge clk) begin
        track_kind <= {track_kind[8:0], select_kind};
        track_side <= {track_side[2:0], select_side};
        track_slot <= {track_slot[8:0], select_slot};
        track_column <= {track_column[5:0], select_column};
        track_row <= {track_row[5:0], select_row};
    end

    // results
    wire post;
    wire [2:0] post_kind;
    wire [1:0] post_column;
    wire [1:0] post_row;
    wire post_side;
    wire [2:0] post_slot;
    reg signed [23:0] field;
    reg round_bit;
    reg sticky;
    wire tie_up;
    wire signed [23:0] rounded;
    reg signed [15:0] clipped_translation;
    wire [4:0] post_entry;

    assign post = track_result[3];
    assign post_kind = track_kind[11:9];
    assign post_column = track_column[7:6];
    assign post_row = track_row[7:6];
    assign post_side = track_side[3];
    assign post_slot = track_slot[11:9];

    // RNE at 10 (t), 20 (unit vectors) or 30 (R) fraction bits
    always @* begin
        case (post_kind)
            KIND_TRANSLATION: begin
                field = sum[33:10];
                round_bit = sum[9];
                sticky = |sum[8:0];
            end
            KIND_ROTATION: begin
                field = {{8{sum[45]}}, sum[45:30]};
                round_bit = sum[29];
                sticky = |sum[28:0];
            end
            default: begin
                field = sum[43:20];
                round_bit = sum[19];
                sticky = |sum[18:0];
            end
        endcase
    end

    // A tie goes to the even result, except for t: its sum holds 1024 q1 as well, and
    // q1 - RNE(R p1) needs the result whose parity is that of q1.
    assign tie_up = (post_kind == KIND_TRANSLATION) ? field[0] ^ point_q1[16*post_row] : field[0];
    assign rounded = field + {23'b0, round_bit & (sticky | tie_up)};

    always @* begin
        if (rounded[23:15] == {9{rounded[15]}})
            clipped_translation = rounded[15:0];
        else if (rounded[23])
            clipped_translation = 16'h8000;
        else
            clipped_translation = 16'h7FFF;
    end

    assign post_entry = (post_kind == KIND_SECOND) ? (post_side ? 5'd12 : 5'd3) + {3'b000, post_column} : {2'b00, post_slot} * 5'd3 + {3'b000, post_column};

    // degeneracy, |u|^2 < 256 or |n|^2 < 256 |u|^2
    wire length_write;
    wire length_clk;
    reg degenerate;

    assign length_write = post & (post_kind == KIND_LENGTH_U);

    mseg_clock_gate u_length_gate (
        .clk         (clk),
        .enable      (length_write),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (length_clk)
    );

    always @(posedge length_clk) begin
        length_u <= sum[33:0];
    end

    // Compare stage. The tests are registered first, the compare of Ln with 256 Lu
    // in two halves split at bit 22, and degenerate takes them a cycle later.
    reg short_length;
    reg compare_normal;
    reg normal_high_less;
    reg normal_high_equal;
    reg normal_low_less;

    always @(posedge clk) begin
        if (reset) begin
            short_length <= 1'b0;
            compare_normal <= 1'b0;
        end else begin
            short_length <= length_write & (sum[45:8] == 38'd0);
            compare_normal <= post & (post_kind == KIND_LENGTH_N);
        end
    end

    always @(posedge clk) begin
        normal_high_less <= sum[44:22] < {3'b000, length_u[33:14]};
        normal_high_equal <= sum[44:22] == {3'b000, length_u[33:14]};
        normal_low_less <= sum[21:0] < {length_u[13:0], 8'b0};
    end

    always @(posedge clk) begin
        if (start_accept)
            degenerate <= 1'b0;
        else if (short_length | (compare_normal & (normal_high_less | (normal_high_equal & normal_low_less))))
            degenerate <= 1'b1;
    end

    // results held for later products: n, R and t
    genvar index;

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_normal
            wire write_clk;

            mseg_clock_gate u_gate (
                .clk         (clk),
                .enable      (post & (post_kind == KIND_NORMAL) & ({2'b00, post_column} == index)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (write_clk)
            );

            reg [34:0] held;

            always @(posedge write_clk) begin
                held <= sum[34:0];
            end

            assign normal[35*index +: 35] = held;
        end

        for (index = 0; index < 9; index = index + 1) begin : g_rotation
            wire write_clk;

            mseg_clock_gate u_gate (
                .clk         (clk),
                .enable      (post & (post_kind == KIND_ROTATION) & ({2'b00, post_row} == index / 3) & ({2'b00, post_column} == index % 3)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (write_clk)
            );

            reg [11:0] held;

            always @(posedge write_clk) begin
                held <= rounded[11:0];
            end

            assign rotation_work[12*index +: 12] = held;
        end

        for (index = 0; index < 3; index = index + 1) begin : g_translation
            wire write_clk;

            mseg_clock_gate u_gate (
                .clk         (clk),
                .enable      (post & (post_kind == KIND_TRANSLATION) & ({2'b00, post_row} == index)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (write_clk)
            );

            reg [15:0] held;

            always @(posedge write_clk) begin
                held <= clipped_translation;
            end

            assign translation_work[16*index +: 16] = held;
        end
    endgenerate

    // normalizer: u of p, u of q, then n of p and n of q from the cross products
    wire normalize_start;
    wire [34:0] source_x;
    wire [34:0] source_y;
    wire [34:0] source_z;
    wire normalize_write;
    wire [1:0] normalize_component;
    wire signed [21:0] normalized;
    wire [2:0] normalize_slot;
    wire [50:0] normalize_u;

    // The source and slot are decoded a cycle ahead, off the path through the
    // normalizer.
    wire [7:0] step_next;
    reg from_uq;
    reg from_normal;
    reg [2:0] slot_held;

    assign step_next = start_accept ? 8'd1 : step + 8'd1;

    always @(posedge clk) begin
        from_uq <= (step_next > 8'd7);
        from_normal <= (step_next > 8'd12);
        slot_held <= (step_next <= 8'd7) ? SLOT_UP : (step_next <= 8'd12) ? SLOT_UQ : (step_next <= 8'd23) ? SLOT_NP : SLOT_NQ;
    end

    assign normalize_start = busy & ((step == 8'd3) | (step == 8'd8) | (step == 8'd19) | (step == 8'd42));
    assign normalize_u = from_uq ? difference_uq : difference_up;
    assign source_x = from_normal ? normal[34:0] : {{18{normalize_u[16]}}, normalize_u[16:0]};
    assign source_y = from_normal ? normal[69:35] : {{18{normalize_u[33]}}, normalize_u[33:17]};
    assign source_z = from_normal ? normal[104:70] : {{18{normalize_u[50]}}, normalize_u[50:34]};
    assign normalize_slot = slot_held;

    mseg_triad_normalizer u_normalizer (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .start       (normalize_start),
        .source_x    (source_x),
        .source_y    (source_y),
        .source_z    (source_z),
        .write       (normalize_write),
        .component   (normalize_component),
        .scaled      (normalized)
    );

    // vector slots, written by the normalizer or by a unit-vector result
    wire [4:0] normalize_entry;
    wire unit_write;
    wire [4:0] vector_entry;
    wire [21:0] vector_data;

    assign normalize_entry = {2'b00, normalize_slot} * 5'd3 + {3'b000, normalize_component};
    assign unit_write = post & ((post_kind == KIND_SCALE) | (post_kind == KIND_SECOND));
    assign vector_entry = normalize_write ? normalize_entry : post_entry;
    assign vector_data = normalize_write ? normalized : rounded[21:0];

    generate
        for (index = 0; index < 18; index = index + 1) begin : g_vector
            wire write_clk;

            mseg_clock_gate u_gate (
                .clk         (clk),
                .enable      ((normalize_write | unit_write) & (vector_entry == index)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (write_clk)
            );

            reg [21:0] held;

            always @(posedge write_clk) begin
                held <= vector_data;
            end

            assign vectors[22*index +: 22] = held;
        end
    endgenerate

    // square root of |v'|^2, then the reciprocal 2^40 / root
    wire root_start;
    wire root_done;
    wire [21:0] root;
    wire divide_done;
    wire [20:0] quotient;

    assign root_start = post & (post_kind == KIND_SCALED_LENGTH);

    mseg_isqrt #(
        .ROOT_WIDTH (22)
    ) u_isqrt (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .start       (root_start),
        .radicand    (sum[43:0]),
        .busy        (),
        .done        (root_done),
        .root        (root)
    );

    mseg_divider #(
        .DIVIDEND_WIDTH (41),
        .DIVISOR_WIDTH  (22),
        .QUOTIENT_WIDTH (21)
    ) u_divider (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .start       (root_done),
        .dividend    (41'h100_0000_0000),
        .divisor     (root),
        .busy        (),
        .done        (divide_done),
        .quotient    (quotient),
        .remainder   ()
    );

    wire reciprocal_clk;

    mseg_clock_gate u_reciprocal_gate (
        .clk         (clk),
        .enable      (divide_done),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (reciprocal_clk)
    );

    always @(posedge reciprocal_clk) begin
        reciprocal <= quotient;
    end

    // The ports read the working copy of R and t. It holds from done until the R job of
    // the next run, and the sequencer takes it in the cycle of done.
    assign rotation = rotation_work;
    assign translation = translation_work;

    always @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            enable <= 1'b0;
        end else begin
            done <= finish;
            if (finish)
                enable <= ~degenerate;
        end
    end

endmodule
