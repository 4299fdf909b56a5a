// The scoring tile holds one hypothesis and passes every beat through eight
// registers, so each beat leaves exactly eight cycles after it entered. Load beats
// shift through a two-half shadow of the hypothesis, and the first point after them
// carries a commit mark that copies the shadow into three working copies, one stage
// at a time. Each point is rotated, translated and compared with the threshold, and
// the tile adds its hit to the inlier vector and to a count that the next report takes.
module mseg_tile (
    input  wire        clk,
    input  wire        west_rst_n,
    input  wire        west_valid,
    input  wire [1:0]  west_kind,
    input  wire [95:0] west_payload,
    input  wire [7:0]  west_inlier,
    input  wire        west_scan_en,
    input  wire [3:0]  west_scan_in,
    output wire        east_rst_n,
    output wire        east_valid,
    output wire [1:0]  east_kind,
    output wire [95:0] east_payload,
    output wire [7:0]  east_inlier,
    output wire        east_scan_en,
    output wire [3:0]  east_scan_out
);

    localparam [1:0] KIND_POINT = 2'd0;
    localparam [1:0] KIND_LOAD = 2'd2;
    localparam [1:0] KIND_REPORT = 2'd3;

    // reset and scan
    reg reset_n;
    wire reset_active;

    always @(posedge clk) begin
        reset_n <= west_rst_n;
    end

    assign reset_active = ~reset_n;
    assign east_rst_n = reset_n;

    // Chains are stitched after placement, so the scan inputs stay unread here.
    assign east_scan_en = west_scan_en;
    assign east_scan_out = 4'b0000;

    // valid bits and commit marks
    reg [8:1] valid;
    reg [6:2] mark;
    reg load_pending;
    wire stage1_commit;

    always @(posedge clk) begin
        valid <= {valid[7:1], west_valid} & {8{reset_n}};
        mark <= {mark[5:2], stage1_commit} & {5{reset_n}};
    end

    // stage clock gates
    wire [8:1] stage_enable;
    wire [8:1] stage_clk;

    assign stage_enable = {valid[7:1], west_valid};

    genvar stage;
    generate
        for (stage = 1; stage <= 8; stage = stage + 1) begin : g_stage_gate
            mseg_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .force_open  (reset_active),
                .test_enable (west_scan_en),
                .gated_clk   (stage_clk[stage])
            );
        end
    endgenerate

    // stage 1: input register
    reg [1:0] stage1_kind;
    reg [95:0] stage1_payload;
    reg [7:0] stage1_inlier;

    always @(posedge stage_clk[1]) begin
        stage1_kind <= west_kind;
        stage1_payload <= west_payload;
        stage1_inlier <= west_inlier;
    end

    wire stage1_load;
    wire stage1_point;

    assign stage1_load = valid[1] & (stage1_kind == KIND_LOAD);
    assign stage1_point = valid[1] & ~stage1_kind[1];
    assign stage1_commit = stage1_point & load_pending;

    always @(posedge clk) begin
        if (!reset_n)
            load_pending <= 1'b0;
        else if (stage1_load)
            load_pending <= 1'b1;
        else if (stage1_point)
            load_pending <= 1'b0;
    end

    // shadow hypothesis
    // Bit 92 of either half is the enable once the half sits in shadow_high, so
    // both positions are cleared by reset.
    wire shadow_clk;
    reg [95:0] shadow_high;
    reg [95:0] shadow_low;

    mseg_clock_gate u_gate_shadow (
        .clk         (clk),
        .enable      (stage1_load),
        .force_open  (reset_active),
        .test_enable (west_scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow_high <= {shadow_low[95:93], shadow_low[92] & reset_n, shadow_low[91:0]};
        shadow_low <= {stage1_payload[95:93], stage1_payload[92] & reset_n, stage1_payload[91:0]};
    end

    // stage 2: a load leaves with the half shifted out of the shadow
    reg [1:0] stage2_kind;
    reg [95:0] stage2_payload;
    reg [7:0] stage2_inlier;

    always @(posedge stage_clk[2]) begin
        stage2_kind <= stage1_kind;
        stage2_payload <= stage1_load ? shadow_high : stage1_payload;
        stage2_inlier <= stage1_inlier;
    end

    // first working copy, taken as the marked beat enters stage 2
    wire rotate_clk;
    reg [188:0] rotate_hypothesis;

    mseg_clock_gate u_gate_rotate (
        .clk         (clk),
        .enable      (stage1_commit),
        .force_open  (reset_active),
        .test_enable (west_scan_en),
        .gated_clk   (rotate_clk)
    );

    always @(posedge rotate_clk) begin
        rotate_hypothesis <= {shadow_high[92] & reset_n, shadow_high[91:0], shadow_low};
    end

    // second working copy, taken as the mark enters stage 4
    wire translate_clk;
    reg [47:0] translate_offset;
    reg [31:0] translate_threshold;
    reg translate_enable;

    mseg_clock_gate u_gate_translate (
        .clk         (clk),
        .enable      (mark[3]),
        .force_open  (reset_active),
        .test_enable (west_scan_en),
        .gated_clk   (translate_clk)
    );

    always @(posedge translate_clk) begin
        translate_offset <= rotate_hypothesis[155:108];
        translate_threshold <= rotate_hypothesis[187:156];
        translate_enable <= rotate_hypothesis[188] & reset_n;
    end

    // third working copy, taken as the mark enters stage 7
    wire compare_clk;
    reg [31:0] compare_threshold;
    reg compare_enable;

    mseg_clock_gate u_gate_compare (
        .clk         (clk),
        .enable      (mark[6]),
        .force_open  (reset_active),
        .test_enable (west_scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_threshold <= translate_threshold;
        compare_enable <= translate_enable & reset_n;
    end

    // delay line, stages 3 to 7
    reg [1:0] stage3_kind;
    reg [95:0] stage3_payload;
    reg [7:0] stage3_inlier;
    reg [1:0] stage4_kind;
    reg [95:0] stage4_payload;
    reg [7:0] stage4_inlier;
    reg [1:0] stage5_kind;
    reg [95:0] stage5_payload;
    reg [7:0] stage5_inlier;
    reg [1:0] stage6_kind;
    reg [95:0] stage6_payload;
    reg [7:0] stage6_inlier;
    reg [1:0] stage7_kind;
    reg [95:0] stage7_payload;
    reg [7:0] stage7_inlier;

    always @(posedge stage_clk[3]) begin
        stage3_kind <= stage2_kind;
        stage3_payload <= stage2_payload;
        stage3_inlier <= stage2_inlier;
    end

    always @(posedge stage_clk[4]) begin
        stage4_kind <= stage3_kind;
        stage4_payload <= stage3_payload;
        stage4_inlier <= stage3_inlier;
    end

    always @(posedge stage_clk[5]) begin
        stage5_kind <= stage4_kind;
        stage5_payload <= stage4_payload;
        stage5_inlier <= stage4_inlier;
    end

    always @(posedge stage_clk[6]) begin
        stage6_kind <= stage5_kind;
        stage6_payload <= stage5_payload;
        stage6_inlier <= stage5_inlier;
    end

    always @(posedge stage_clk[7]) begin
        stage7_kind <= stage6_kind;
        stage7_payload <= stage6_payload;
        stage7_inlier <= stage6_inlier;
    end

    // rotation, residual and squares, one row each
    // Each 12-bit entry is split into a signed upper and an unsigned lower six bits.
    // Stage 2 forms the six products of a row, and stage 3 adds them.
    genvar row;
    genvar col;
    generate
        for (row = 0; row < 3; row = row + 1) begin : g_row
            for (col = 0; col < 3; col = col + 1) begin : g_col
                wire signed [15:0] coordinate;
                wire signed [5:0] entry_high;
                wire signed [6:0] entry_low;
                wire signed [21:0] product_high;
                wire signed [21:0] product_low;

                assign coordinate = stage2_payload[16 * col +: 16];
                assign entry_high = rotate_hypothesis[12 * (3 * row + col) + 6 +: 6];
                assign entry_low = {1'b0, rotate_hypothesis[12 * (3 * row + col) +: 6]};
                assign product_high = coordinate * entry_high;
                assign product_low = coordinate * entry_low;

                reg [21:0] stage3_high;
                reg [21:0] stage3_low;

                always @(posedge stage_clk[3]) begin
                    stage3_high <= product_high;
                    stage3_low <= product_low;
                end

                wire [29:0] term_high;
                wire [29:0] term_low;

                assign term_high = {{2{stage3_high[21]}}, stage3_high, 6'b000000};
                assign term_low = {{8{stage3_low[21]}}, stage3_low};
            end

            wire [29:0] rotated;

            assign rotated = g_col[0].term_high + g_col[0].term_low
                           + g_col[1].term_high + g_col[1].term_low
                           + g_col[2].term_high + g_col[2].term_low;

            reg [29:0] stage4_rotated;

            always @(posedge stage_clk[4]) begin
                stage4_rotated <= rotated;
            end

            // round to nearest even, add t, subtract q, saturate
            wire [19:0] rotated_floor;
            wire round_up;
            wire [15:0] translation;
            wire [15:0] measured;
            wire [20:0] sum;
            wire above;
            wire below;
            wire [15:0] residual;

            assign rotated_floor = stage4_rotated[29:10];
            assign round_up = stage4_rotated[9] & (stage4_rotated[10] | (|stage4_rotated[8:0]));
            assign translation = translate_offset[16 * row +: 16];
            assign measured = stage4_payload[48 + 16 * row +: 16];
            assign sum = {rotated_floor[19], rotated_floor} + {{5{translation[15]}}, translation}
                       - {{5{measured[15]}}, measured} + {20'd0, round_up};
            assign above = ~sum[20] & (|sum[19:15]);
            assign below = sum[20] & ~(&sum[19:15]);
            assign residual = above ? 16'h7fff : below ? 16'h8000 : sum[15:0];

            reg [15:0] stage5_residual;

            always @(posedge stage_clk[5]) begin
                stage5_residual <= residual;
            end

            // The residual is split into a signed upper byte h and an unsigned lower
            // byte l, and its square is h*h * 2^16 + h*l * 2^9 + l*l.
            wire signed [7:0] upper;
            wire [7:0] lower;
            wire signed [8:0] lower_signed;
            wire [14:0] upper_square;
            wire signed [16:0] mixed;
            wire [15:0] lower_square;

            assign upper = stage5_residual[15:8];
            assign lower = stage5_residual[7:0];
            assign lower_signed = {1'b0, lower};
            assign upper_square = upper * upper;
            assign mixed = upper * lower_signed;
            assign lower_square = lower * lower;

            reg [14:0] stage6_upper_square;
            reg [16:0] stage6_mixed;
            reg [15:0] stage6_lower_square;

            always @(posedge stage_clk[6]) begin
                stage6_upper_square <= upper_square;
                stage6_mixed <= mixed;
                stage6_lower_square <= lower_square;
            end

            wire [31:0] term_upper;
            wire [31:0] term_mixed;
            wire [31:0] term_lower;

            assign term_upper = {1'b0, stage6_upper_square, 16'h0000};
            assign term_mixed = {{6{stage6_mixed[16]}}, stage6_mixed, 9'h000};
            assign term_lower = {16'h0000, stage6_lower_square};
        end
    endgenerate

    // squared distance
    // The sum lies in [0, 3 * 2^30], so 32-bit wrapping arithmetic is exact.
    wire [31:0] distance;

    assign distance = g_row[0].term_upper + g_row[0].term_mixed + g_row[0].term_lower
                    + g_row[1].term_upper + g_row[1].term_mixed + g_row[1].term_lower
                    + g_row[2].term_upper + g_row[2].term_mixed + g_row[2].term_lower;

    reg [31:0] stage7_distance;

    always @(posedge stage_clk[7]) begin
        stage7_distance <= distance;
    end

    // compare, inlier vector and count
    wire hit;
    wire stage7_report;
    reg [11:0] inlier_count;

    assign hit = valid[7] & (stage7_kind == KIND_POINT) & compare_enable
               & (stage7_distance <= compare_threshold);
    assign stage7_report = valid[7] & (stage7_kind == KIND_REPORT);

    always @(posedge clk) begin
        if (!reset_n || stage7_report)
            inlier_count <= 12'd0;
        else
            inlier_count <= inlier_count + {11'd0, hit};
    end

    // stage 8: output register
    reg [1:0] stage8_kind;
    reg [95:0] stage8_payload;
    reg [7:0] stage8_inlier;

    always @(posedge stage_clk[8]) begin
        stage8_kind <= stage7_kind;
        stage8_payload <= stage7_report ? {stage7_payload[83:0], inlier_count} : stage7_payload;
        stage8_inlier <= {stage7_inlier[6:0], hit};
    end

    assign east_valid = valid[8];
    assign east_kind = stage8_kind;
    assign east_payload = stage8_payload;
    assign east_inlier = stage8_inlier;

endmodule
