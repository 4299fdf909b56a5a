// Refit accumulator. Over the inlier points of a refit pass it counts the points and sums p,
// q and the nine products p_r q_c. A point is held for ceil(9 / REFIT_LANES) cycles while the
// lanes take its products one group a cycle, and each product reaches its sum four cycles
// after its group was chosen. The sums of p and q add their upper 12 bits a cycle after the
// lower 16. A clear drops any point still in progress.
module mseg_refit #(
    parameter REFIT_LANES = 3
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         clear,
    input  wire         point_valid,
    input  wire [95:0]  point,
    output wire         busy,
    output reg  [11:0]  count,
    output reg  [83:0]  sum_p,
    output reg  [83:0]  sum_q,
    output reg  [395:0] sum_pq
);

    localparam LANES = REFIT_LANES;
    localparam GROUPS = (9 + LANES - 1) / LANES;
    localparam integer LAST = GROUPS - 1;
    localparam [3:0] LAST_GROUP = LAST[3:0];
    localparam [3:0] STRIDE = LANES[3:0];

    // group sequencing and stage valid bits
    reg        held_valid;
    reg [3:0]  group;
    reg        select_active;
    reg        carry_pending;
    wire       lanes_busy;
    wire       half_busy;
    wire       operand_busy;
    wire       last_group;

    assign last_group = (group == LAST_GROUP);
    assign busy = held_valid | carry_pending | select_active | operand_busy | half_busy | lanes_busy;

    always @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
            carry_pending <= 1'b0;
            select_active <= 1'b0;
            group <= 4'd0;
        end else begin
            held_valid <= point_valid;
            carry_pending <= held_valid & ~clear;
            if (point_valid) begin
                select_active <= 1'b1;
                group <= 4'd0;
            end else if (clear) begin
                select_active <= 1'b0;
                group <= 4'd0;
            end else if (select_active) begin
                select_active <= !last_group;
                group <= last_group ? 4'd0 : group + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 12'd0;
        end else if (clear) begin
            count <= {11'd0, point_valid};
        end else if (point_valid) begin
            count <= count + 12'd1;
        end
    end

    // datapath clock
    wire datapath_clk;

    mseg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (point_valid | clear | busy),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (datapath_clk)
    );

    // point and first-order sums
    reg [95:0] held_point;

    always @(posedge datapath_clk) begin
        if (point_valid)
            held_point <= point;
    end

    // A coordinate's lower 16 bits are added first. Its carry and sign wait a
    // cycle and are then added into the upper 12 bits, which stand still while
    // both are zero.
    reg [2:0] carry_p;
    reg [2:0] carry_q;
    reg [2:0] sign_p;
    reg [2:0] sign_q;
    wire [50:0] low_p;
    wire [50:0] low_q;
    integer axis;

    genvar coordinate;

    generate
        for (coordinate = 0; coordinate < 3; coordinate = coordinate + 1) begin : g_low
            assign low_p[17*coordinate +: 17] = {1'b0, sum_p[28*coordinate +: 16]} + {1'b0, held_point[16*coordinate +: 16]};
            assign low_q[17*coordinate +: 17] = {1'b0, sum_q[28*coordinate +: 16]} + {1'b0, held_point[16*coordinate+48 +: 16]};
        end
    endgenerate

    always @(posedge datapath_clk) begin
        for (axis = 0; axis < 3; axis = axis + 1) begin
            if (clear) begin
                sum_p[28*axis +: 28] <= 28'd0;
                sum_q[28*axis +: 28] <= 28'd0;
                carry_p[axis] <= 1'b0;
                carry_q[axis] <= 1'b0;
                sign_p[axis] <= 1'b0;
                sign_q[axis] <= 1'b0;
            end else begin
                sum_p[28*axis+16 +: 12] <= sum_p[28*axis+16 +: 12] + {12{sign_p[axis]}} + {11'd0, carry_p[axis]};
                sum_q[28*axis+16 +: 12] <= sum_q[28*axis+16 +: 12] + {12{sign_q[axis]}} + {11'd0, carry_q[axis]};
                if (held_valid) begin
                    sum_p[28*axis +: 16] <= low_p[17*axis +: 16];
                    sum_q[28*axis +: 16] <= low_q[17*axis +: 16];
                end
                carry_p[axis] <= held_valid & low_p[17*axis+16];
                carry_q[axis] <= held_valid & low_q[17*axis+16];
                sign_p[axis] <= held_valid & held_point[16*axis+15];
                sign_q[axis] <= held_valid & held_point[16*axis+63];
            end
        end
    end

    // lanes: operand select, multiply, sum
    wire [LANES-1:0]    lane_operand_valid;
    wire [LANES-1:0]    lane_half_valid;
    wire [LANES-1:0]    lane_valid;
    wire [4*LANES-1:0]  lane_group;
    wire [44*LANES-1:0] lane_sum;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [3:0] OFFSET = lane;

            wire [3:0] index;
            wire [3:0] quotient;
            wire [3:0] residue;
            wire [1:0] row;
            wire [1:0] column;
            wire       index_valid;

            assign index = group * STRIDE + OFFSET;
            assign index_valid = select_active & (index < 4'd9);
            assign quotient = index / 4'd3;
            assign residue = index % 4'd3;
            assign row = (quotient > 4'd2) ? 2'd2 : quotient[1:0];
            assign column = residue[1:0];

            reg        operand_valid;
            reg        half_valid;
            reg        product_valid;
            reg signed [15:0] operand_p;
            reg signed [15:0] operand_p_copy;
            reg signed [15:0] operand_q;
            reg [3:0]  operand_group;
            reg signed [23:0] half_low;
            reg signed [23:0] half_high;
            reg [3:0]  half_group;
            reg signed [31:0] product;
            reg [3:0]  product_group;

            always @(posedge clk) begin
                if (reset | clear) begin
                    operand_valid <= 1'b0;
                    half_valid <= 1'b0;
                    product_valid <= 1'b0;
                end else begin
                    operand_valid <= index_valid;
                    half_valid <= operand_valid;
                    product_valid <= half_valid;
                end
            end

            // p q in two stages: p times each byte of q, then their sum. Each
            // half product has its own copy of p, which halves the load on p.
            always @(posedge datapath_clk) begin
                if (index_valid) begin
                    operand_p <= held_point[16*row +: 16];
                    operand_p_copy <= held_point[16*row +: 16];
                    operand_q <= held_point[48+16*column +: 16];
                    operand_group <= group;
                end
                if (operand_valid) begin
                    half_low <= operand_p * $signed({1'b0, operand_q[7:0]});
                    half_high <= operand_p_copy * $signed(operand_q[15:8]);
                    half_group <= operand_group;
                end
                if (half_valid) begin
                    product <= {half_high, 8'd0} + {{8{half_low[23]}}, half_low};
                    product_group <= half_group;
                end
            end

            // the sum this lane adds to, among its own entries
            reg [43:0] current;
            integer candidate;

            always @(*) begin
                current = 44'd0;
                for (candidate = 0; candidate < GROUPS; candidate = candidate + 1) begin
                    if (product_group == candidate[3:0] && candidate * LANES + lane < 9)
                        current = sum_pq[44*(candidate*LANES+lane) +: 44];
                end
            end

            assign lane_operand_valid[lane] = operand_valid;
            assign lane_half_valid[lane] = half_valid;
            assign lane_valid[lane] = product_valid;
            assign lane_group[4*lane +: 4] = product_group;
            assign lane_sum[44*lane +: 44] = current + {{12{product[31]}}, product};
        end
    endgenerate

    assign operand_busy = |lane_operand_valid;
    assign half_busy = |lane_half_valid;
    assign lanes_busy = |lane_valid;

    integer entry;

    always @(posedge datapath_clk) begin
        for (entry = 0; entry < 9; entry = entry + 1) begin
            if (clear)
                sum_pq[44*entry +: 44] <= 44'd0;
            else if (lane_valid[entry % LANES] && {28'd0, lane_group[4*(entry%LANES) +: 4]} == entry / LANES)
                sum_pq[44*entry +: 44] <= lane_sum[44*(entry%LANES) +: 44];
        end
    end

endmodule
