// SVD unit. It forms the centred cross-covariance H of the refit sums, scales it to a 30-bit
// block, orthogonalizes its columns with four sweeps of one-sided Jacobi rotations, finishes
// with a Givens QR of the largest column, and returns the proper rotation and the translation.
// A small microprogram drives one 32 x 18 multiply-accumulate pipeline, a square root and a
// divider over a register file, so every run takes the same number of cycles.
module mseg_svd (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         start,
    input  wire         load,
    input  wire [3:0]   load_index,
    input  wire [63:0]  load_data,
    output wire         ready,
    output reg          done,
    output reg  [107:0] rotation,
    output reg  [47:0]  translation
);

    // microword fields
    localparam [3:0] OP_NOP   = 4'd0;
    localparam [3:0] OP_MUL   = 4'd1;
    localparam [3:0] OP_SCAN  = 4'd2;
    localparam [3:0] OP_NORM  = 4'd3;
    localparam [3:0] OP_SETE  = 4'd4;
    localparam [3:0] OP_SQRT  = 4'd5;
    localparam [3:0] OP_DIV   = 4'd6;
    localparam [3:0] OP_TDIV  = 4'd7;
    localparam [3:0] OP_ORDER = 4'd8;
    localparam [3:0] OP_TAIL  = 4'd9;
    localparam [3:0] OP_SAVE  = 4'd10;
    localparam [3:0] OP_OUT   = 4'd11;
    localparam [3:0] OP_CLEAR = 4'd12;
    localparam [3:0] OP_PLANE = 4'd13;
    localparam [3:0] OP_DONE  = 4'd14;

    localparam [2:0] FLOW_NEXT = 3'd0;
    localparam [2:0] FLOW_LOOP = 3'd1;
    localparam [2:0] FLOW_CALL = 3'd2;
    localparam [2:0] FLOW_RET  = 3'd3;
    localparam [2:0] FLOW_STEP = 3'd4;

    localparam [3:0] SRC_NONE = 4'd0;
    localparam [3:0] SRC_MAT  = 4'd1;
    localparam [3:0] SRC_VEC  = 4'd2;
    localparam [3:0] SRC_SP   = 4'd3;
    localparam [3:0] SRC_SQ   = 4'd4;
    localparam [3:0] SRC_Z    = 4'd5;
    localparam [3:0] SRC_XR   = 4'd6;
    localparam [3:0] SRC_YR   = 4'd7;
    localparam [3:0] SRC_RT   = 4'd8;
    localparam [3:0] SRC_SPQ  = 4'd9;

    localparam [2:0] ROW_0  = 3'd0;
    localparam [2:0] ROW_1  = 3'd1;
    localparam [2:0] ROW_2  = 3'd2;
    localparam [2:0] ROW_K  = 3'd3;
    localparam [2:0] ROW_KD = 3'd4;

    localparam [3:0] COL_0  = 4'd0;
    localparam [3:0] COL_1  = 4'd1;
    localparam [3:0] COL_2  = 4'd2;
    localparam [3:0] COL_I  = 4'd3;
    localparam [3:0] COL_J  = 4'd4;
    localparam [3:0] COL_B  = 4'd5;
    localparam [3:0] COL_M  = 4'd6;
    localparam [3:0] COL_L  = 4'd7;
    localparam [3:0] COL_K  = 4'd8;
    localparam [3:0] COL_KM = 4'd9;
    localparam [3:0] COL_KO = 4'd10;

    localparam [1:0] MODE_RAW   = 2'd0;
    localparam [1:0] MODE_SHIFT = 2'd1;
    localparam [1:0] MODE_HIGH  = 2'd2;
    localparam [1:0] MODE_LOW   = 2'd3;

    localparam [4:0] B_NONE   = 5'd0;
    localparam [4:0] B_COUNT  = 5'd1;
    localparam [4:0] B_SQHIGH = 5'd2;
    localparam [4:0] B_SQLOW  = 5'd3;
    localparam [4:0] B_SAME   = 5'd4;
    localparam [4:0] B_Z      = 5'd5;
    localparam [4:0] B_CR     = 5'd6;
    localparam [4:0] B_SR     = 5'd7;
    localparam [4:0] B_C1     = 5'd8;
    localparam [4:0] B_S1     = 5'd9;
    localparam [4:0] B_C2     = 5'd10;
    localparam [4:0] B_S2     = 5'd11;
    localparam [4:0] B_ONE    = 5'd12;
    localparam [4:0] B_1024   = 5'd13;
    localparam [4:0] B_PARITY = 5'd14;
    localparam [4:0] B_SIGN   = 5'd15;
    localparam [4:0] B_ROT0   = 5'd16;
    localparam [4:0] B_ROT1   = 5'd17;
    localparam [4:0] B_ROT2   = 5'd18;

    localparam [2:0] ACC_LOAD  = 3'd0;
    localparam [2:0] ACC_LOADN = 3'd1;
    localparam [2:0] ACC_ADD   = 3'd2;
    localparam [2:0] ACC_SUB   = 3'd3;
    localparam [2:0] ACC_SHIFT = 3'd4;
    localparam [2:0] ACC_KADD  = 3'd5;

    localparam [2:0] WB_NONE  = 3'd0;
    localparam [2:0] WB_RNE   = 3'd1;
    localparam [2:0] WB_FULL  = 3'd2;
    localparam [2:0] WB_MASK  = 3'd3;
    localparam [2:0] WB_SCALE = 3'd4;

    localparam [2:0] DST_MAT  = 3'd0;
    localparam [2:0] DST_VEC  = 3'd1;
    localparam [2:0] DST_XR   = 3'd2;
    localparam [2:0] DST_YR   = 3'd3;
    localparam [2:0] DST_NRM0 = 3'd4;
    localparam [2:0] DST_NRM1 = 3'd5;
    localparam [2:0] DST_NRM2 = 3'd6;

    localparam [2:0] Z_0 = 3'd0;
    localparam [2:0] Z_1 = 3'd1;
    localparam [2:0] Z_2 = 3'd2;
    localparam [2:0] Z_3 = 3'd3;
    localparam [2:0] Z_K = 3'd4;

    // SETE widths, DIV targets and SAVE slots share the immediate
    localparam [1:0] IMM_WIDTH18 = 2'd0;
    localparam [1:0] IMM_WIDTH17 = 2'd1;
    localparam [1:0] IMM_SCALE   = 2'd2;
    localparam [1:0] IMM_COS     = 2'd0;
    localparam [1:0] IMM_SIN     = 2'd1;
    localparam [1:0] IMM_FIRST   = 2'd1;
    localparam [1:0] IMM_SECOND  = 2'd2;

    // program labels
    localparam [6:0] L_H_MASK  = 7'd1;
    localparam [6:0] L_H_SCALE = 7'd6;
    localparam [6:0] L_SWEEP   = 7'd10;
    localparam [6:0] L_ORDER   = 7'd13;
    localparam [6:0] L_ROW01   = 7'd24;
    localparam [6:0] L_ROW02   = 7'd33;
    localparam [6:0] L_TAIL    = 7'd39;
    localparam [6:0] L_FLIP    = 7'd49;
    localparam [6:0] L_COL_ML  = 7'd51;
    localparam [6:0] L_COL_BL  = 7'd56;
    localparam [6:0] L_COL_BM  = 7'd61;
    localparam [6:0] L_OUT     = 7'd65;
    localparam [6:0] L_TRANS   = 7'd66;
    localparam [6:0] L_JACOBI  = 7'd80;
    localparam [6:0] L_GIVENS  = 7'd112;

    // control state
    reg        running;
    reg [3:0]  k;
    reg [1:0]  k_row;
    reg [1:0]  k_column;
    reg        k_at_2;
    reg        k_at_8;
    reg [1:0]  pair;
    reg [1:0]  sweep;
    reg        tail;
    reg [6:0]  pc_after;
    reg [6:0]  return_inner;
    reg [6:0]  return_outer;
    reg [6:0]  return_target;
    reg        last_sweep;
    reg        nested;
    reg        launched;
    reg [1:0]  order_big;
    reg [1:0]  order_mid;
    reg [1:0]  order_small;

    assign ready = !running && !reset;

    // microword in flight, fetched a cycle ahead so the datapath selects start from registers
    reg [3:0] u_op;
    reg [2:0] u_flow;
    reg [6:0] u_target;
    reg       u_limit8;
    reg [3:0] u_src;
    reg [4:0] u_row_kind;
    reg [10:0] u_col_kind;
    reg [1:0] u_mode;
    reg       u_tail_zero;
    reg [4:0] u_b;
    reg [2:0] u_acc;
    reg [2:0] u_wb;
    reg       u_last_only;
    reg [2:0] u_dst;
    reg [2:0] u_dst_row;
    reg [3:0] u_dst_col;
    reg [2:0] u_z;
    reg [1:0] u_imm;

    // Microprogram, one word an address. The row and column of the A operand are
    // given one-hot, so that their selects are an AND-OR of registered bits.
    function [64:0] microword;
        input [6:0] address;
        reg [3:0] f_op;
        reg [2:0] f_flow;
        reg [6:0] f_target;
        reg       f_limit8;
        reg [3:0] f_src;
        reg [2:0] f_row;
        reg [3:0] f_col;
        reg [1:0] f_mode;
        reg       f_tail_zero;
        reg [4:0] f_b;
        reg [2:0] f_acc;
        reg [2:0] f_wb;
        reg       f_last_only;
        reg [2:0] f_dst;
        reg [2:0] f_dst_row;
        reg [3:0] f_dst_col;
        reg [2:0] f_z;
        reg [1:0] f_imm;
        begin
            f_op = OP_NOP;
            f_flow = FLOW_NEXT;
            f_target = 7'd0;
            f_limit8 = 1'b0;
            f_src = SRC_NONE;
            f_row = ROW_0;
            f_col = COL_0;
            f_mode = MODE_RAW;
            f_tail_zero = 1'b0;
            f_b = B_NONE;
            f_acc = ACC_LOAD;
            f_wb = WB_NONE;
            f_last_only = 1'b0;
            f_dst = DST_MAT;
            f_dst_row = ROW_0;
            f_dst_col = COL_0;
            f_z = Z_0;
            f_imm = 2'd0;
            case (address)
                // H = n Spq - Sp Sq^T from 16-bit halves, first for the widest entry
                7'd0: begin
                    f_op = OP_CLEAR;
                end
                7'd1: begin
                    f_op = OP_MUL;
                    f_src = SRC_SPQ;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_mode = MODE_HIGH;
                    f_b = B_COUNT;
                end
                7'd2: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_b = B_SQHIGH;
                    f_acc = ACC_SUB;
                end
                7'd3: begin
                    f_op = OP_MUL;
                    f_src = SRC_SPQ;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_mode = MODE_LOW;
                    f_b = B_COUNT;
                    f_acc = ACC_SHIFT;
                end
                7'd4: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_b = B_SQLOW;
                    f_acc = ACC_SUB;
                    f_wb = WB_MASK;
                    f_flow = FLOW_LOOP;
                    f_limit8 = 1'b1;
                    f_target = L_H_MASK;
                end
                7'd5: begin
                    f_op = OP_SETE;
                    f_imm = IMM_SCALE;
                end
                // H again, scaled into W
                7'd6: begin
                    f_op = OP_MUL;
                    f_src = SRC_SPQ;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_mode = MODE_HIGH;
                    f_b = B_COUNT;
                end
                7'd7: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_b = B_SQHIGH;
                    f_acc = ACC_SUB;
                end
                7'd8: begin
                    f_op = OP_MUL;
                    f_src = SRC_SPQ;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_mode = MODE_LOW;
                    f_b = B_COUNT;
                    f_acc = ACC_SHIFT;
                end
                7'd9: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_b = B_SQLOW;
                    f_acc = ACC_SUB;
                    f_wb = WB_SCALE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_KD;
                    f_dst_col = COL_KM;
                    f_flow = FLOW_LOOP;
                    f_limit8 = 1'b1;
                    f_target = L_H_SCALE;
                end
                // four sweeps of pairs (0,1), (0,2), (1,2)
                7'd10: begin
                    f_flow = FLOW_CALL;
                    f_target = L_JACOBI;
                end
                7'd11: begin
                    f_flow = FLOW_STEP;
                    f_target = L_SWEEP;
                end
                // column order by length
                7'd12: begin
                    f_op = OP_CLEAR;
                end
                7'd13: begin
                    f_op = OP_SCAN;
                    f_src = SRC_MAT;
                    f_row = ROW_KD;
                    f_col = COL_KM;
                    f_flow = FLOW_LOOP;
                    f_limit8 = 1'b1;
                    f_target = L_ORDER;
                end
                7'd14: begin
                    f_op = OP_SETE;
                    f_imm = IMM_WIDTH18;
                end
                7'd15: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_0;
                    f_mode = MODE_SHIFT;
                    f_b = B_SAME;
                    f_acc = ACC_KADD;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_NRM0;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd15;
                end
                7'd16: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_1;
                    f_mode = MODE_SHIFT;
                    f_b = B_SAME;
                    f_acc = ACC_KADD;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_NRM1;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd16;
                end
                7'd17: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_2;
                    f_mode = MODE_SHIFT;
                    f_b = B_SAME;
                    f_acc = ACC_KADD;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_NRM2;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd17;
                end
                7'd18: begin
                    f_op = OP_ORDER;
                end
                // G1 from rows 0 and 1 of the largest column
                7'd19: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_0;
                    f_col = COL_B;
                    f_b = B_ONE;
                    f_wb = WB_FULL;
                    f_dst = DST_XR;
                end
                7'd20: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_1;
                    f_col = COL_B;
                    f_b = B_ONE;
                    f_wb = WB_FULL;
                    f_dst = DST_YR;
                end
                7'd21: begin
                    f_flow = FLOW_CALL;
                    f_target = L_GIVENS;
                end
                7'd22: begin
                    f_op = OP_SAVE;
                    f_imm = IMM_FIRST;
                end
                7'd23: begin
                    f_op = OP_NOP;
                end
                // rows 0 and 1 of every column by G1
                7'd24: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_0;
                    f_col = COL_K;
                    f_b = B_CR;
                end
                7'd25: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_1;
                    f_col = COL_K;
                    f_b = B_SR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_0;
                    f_dst_col = COL_K;
                end
                7'd26: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_0;
                    f_col = COL_K;
                    f_b = B_SR;
                    f_acc = ACC_LOADN;
                end
                7'd27: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_1;
                    f_col = COL_K;
                    f_b = B_CR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_1;
                    f_dst_col = COL_K;
                    f_flow = FLOW_LOOP;
                    f_target = L_ROW01;
                end
                // G2 from rows 0 and 2 of the largest column
                7'd28: begin
                    f_op = OP_NOP;
                end
                7'd29: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_0;
                    f_col = COL_B;
                    f_b = B_ONE;
                    f_wb = WB_FULL;
                    f_dst = DST_XR;
                end
                7'd30: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_2;
                    f_col = COL_B;
                    f_b = B_ONE;
                    f_wb = WB_FULL;
                    f_dst = DST_YR;
                end
                7'd31: begin
                    f_flow = FLOW_CALL;
                    f_target = L_GIVENS;
                end
                7'd32: begin
                    f_op = OP_SAVE;
                    f_imm = IMM_SECOND;
                end
                // rows 0 and 2 of every column by G2
                7'd33: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_0;
                    f_col = COL_K;
                    f_b = B_CR;
                end
                7'd34: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_2;
                    f_col = COL_K;
                    f_b = B_SR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_0;
                    f_dst_col = COL_K;
                end
                7'd35: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_0;
                    f_col = COL_K;
                    f_b = B_SR;
                    f_acc = ACC_LOADN;
                end
                7'd36: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_2;
                    f_col = COL_K;
                    f_b = B_CR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_2;
                    f_dst_col = COL_K;
                    f_flow = FLOW_LOOP;
                    f_target = L_ROW02;
                end
                // tail: one Jacobi step on (mid, small) over rows 1 and 2
                7'd37: begin
                    f_op = OP_PLANE;
                end
                7'd38: begin
                    f_flow = FLOW_CALL;
                    f_target = L_JACOBI;
                end
                7'd39: begin
                    f_op = OP_SCAN;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_M;
                    f_tail_zero = 1'b1;
                end
                7'd40: begin
                    f_op = OP_SCAN;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_tail_zero = 1'b1;
                    f_flow = FLOW_LOOP;
                    f_target = L_TAIL;
                end
                7'd41: begin
                    f_op = OP_SETE;
                    f_imm = IMM_WIDTH18;
                end
                7'd42: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_M;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_b = B_SAME;
                    f_acc = ACC_KADD;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_NRM0;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd42;
                end
                7'd43: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_b = B_SAME;
                    f_acc = ACC_KADD;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_NRM1;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd43;
                end
                7'd44: begin
                    f_op = OP_TAIL;
                end
                // G3 from rows 1 and 2 of the middle column
                7'd45: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_1;
                    f_col = COL_M;
                    f_b = B_ONE;
                    f_wb = WB_FULL;
                    f_dst = DST_XR;
                end
                7'd46: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_2;
                    f_col = COL_M;
                    f_b = B_ONE;
                    f_wb = WB_FULL;
                    f_dst = DST_YR;
                end
                7'd47: begin
                    f_flow = FLOW_CALL;
                    f_target = L_GIVENS;
                end
                7'd48: begin
                    f_op = OP_NOP;
                end
                // sign fix: column small of V times -1 for an odd order
                7'd49: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_b = B_PARITY;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_L;
                    f_flow = FLOW_LOOP;
                    f_target = L_FLIP;
                end
                7'd50: begin
                    f_op = OP_NOP;
                end
                // V by G3 on (mid, small)
                7'd51: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_M;
                    f_b = B_CR;
                end
                7'd52: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_b = B_SR;
                    f_acc = ACC_SUB;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_M;
                end
                7'd53: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_M;
                    f_b = B_SR;
                end
                7'd54: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_b = B_CR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_L;
                    f_flow = FLOW_LOOP;
                    f_target = L_COL_ML;
                end
                7'd55: begin
                    f_op = OP_NOP;
                end
                // V by G2 on (big, small)
                7'd56: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_B;
                    f_b = B_C2;
                end
                7'd57: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_b = B_S2;
                    f_acc = ACC_SUB;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_B;
                end
                7'd58: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_B;
                    f_b = B_S2;
                end
                7'd59: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_L;
                    f_b = B_C2;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_L;
                    f_flow = FLOW_LOOP;
                    f_target = L_COL_BL;
                end
                7'd60: begin
                    f_op = OP_NOP;
                end
                // V by G1 on (big, mid)
                7'd61: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_B;
                    f_b = B_C1;
                end
                7'd62: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_M;
                    f_b = B_S1;
                    f_acc = ACC_SUB;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_B;
                end
                7'd63: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_B;
                    f_b = B_S1;
                end
                7'd64: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_M;
                    f_b = B_C1;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_M;
                    f_flow = FLOW_LOOP;
                    f_target = L_COL_BM;
                end
                // R, with its columns in the order (big, mid, small)
                7'd65: begin
                    f_op = OP_OUT;
                    f_src = SRC_VEC;
                    f_row = ROW_KD;
                    f_col = COL_KO;
                    f_flow = FLOW_LOOP;
                    f_limit8 = 1'b1;
                    f_target = L_OUT;
                end
                // t = (1024 Sq - R Sp) / (1024 n)
                7'd66: begin
                    f_op = OP_MUL;
                    f_src = SRC_SQ;
                    f_row = ROW_K;
                    f_b = B_1024;
                end
                7'd67: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_0;
                    f_b = B_ROT0;
                    f_acc = ACC_SUB;
                end
                7'd68: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_1;
                    f_b = B_ROT1;
                    f_acc = ACC_SUB;
                end
                7'd69: begin
                    f_op = OP_MUL;
                    f_src = SRC_SP;
                    f_row = ROW_2;
                    f_b = B_ROT2;
                    f_acc = ACC_SUB;
                    f_wb = WB_FULL;
                    f_dst = DST_XR;
                end
                7'd70: begin
                    f_op = OP_TDIV;
                    f_flow = FLOW_LOOP;
                    f_target = L_TRANS;
                end
                7'd71: begin
                    f_op = OP_DONE;
                end
                // Jacobi step on the pair (i, j)
                7'd80: begin
                    f_op = OP_CLEAR;
                end
                7'd81: begin
                    f_op = OP_SCAN;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_tail_zero = 1'b1;
                end
                7'd82: begin
                    f_op = OP_SCAN;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_tail_zero = 1'b1;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd81;
                end
                7'd83: begin
                    f_op = OP_SETE;
                    f_imm = IMM_WIDTH18;
                end
                7'd84: begin
                    f_op = OP_NORM;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_z = Z_K;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd84;
                end
                7'd85: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_b = B_SAME;
                    f_acc = ACC_KADD;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd85;
                end
                7'd86: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_b = B_SAME;
                    f_acc = ACC_SUB;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_XR;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd86;
                end
                7'd87: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_b = B_Z;
                    f_z = Z_K;
                    f_acc = ACC_KADD;
                end
                7'd88: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_mode = MODE_SHIFT;
                    f_tail_zero = 1'b1;
                    f_b = B_Z;
                    f_z = Z_K;
                    f_acc = ACC_ADD;
                    f_wb = WB_FULL;
                    f_last_only = 1'b1;
                    f_dst = DST_YR;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd87;
                end
                7'd89: begin
                    f_op = OP_CLEAR;
                end
                7'd90: begin
                    f_op = OP_SCAN;
                    f_src = SRC_XR;
                end
                7'd91: begin
                    f_op = OP_SCAN;
                    f_src = SRC_YR;
                end
                7'd92: begin
                    f_op = OP_SETE;
                    f_imm = IMM_WIDTH17;
                end
                7'd93: begin
                    f_op = OP_NORM;
                    f_src = SRC_XR;
                    f_mode = MODE_SHIFT;
                    f_z = Z_0;
                end
                7'd94: begin
                    f_op = OP_NORM;
                    f_src = SRC_YR;
                    f_mode = MODE_SHIFT;
                    f_z = Z_1;
                end
                7'd95: begin
                    f_op = OP_MUL;
                    f_src = SRC_Z;
                    f_z = Z_0;
                    f_b = B_SAME;
                end
                7'd96: begin
                    f_op = OP_MUL;
                    f_src = SRC_Z;
                    f_z = Z_1;
                    f_b = B_SAME;
                    f_acc = ACC_ADD;
                end
                7'd97: begin
                    f_op = OP_SQRT;
                end
                7'd98: begin
                    f_op = OP_MUL;
                    f_src = SRC_RT;
                    f_b = B_ONE;
                end
                7'd99: begin
                    f_op = OP_MUL;
                    f_src = SRC_Z;
                    f_z = Z_0;
                    f_b = B_SIGN;
                    f_acc = ACC_ADD;
                    f_wb = WB_FULL;
                    f_dst = DST_XR;
                end
                7'd100: begin
                    f_op = OP_MUL;
                    f_src = SRC_Z;
                    f_z = Z_1;
                    f_b = B_SIGN;
                    f_wb = WB_FULL;
                    f_dst = DST_YR;
                end
                7'd101: begin
                    f_flow = FLOW_CALL;
                    f_target = L_GIVENS;
                end
                7'd102: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_b = B_CR;
                end
                7'd103: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_b = B_SR;
                    f_acc = ACC_SUB;
                    f_wb = WB_RNE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_I;
                end
                7'd104: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_b = B_SR;
                end
                7'd105: begin
                    f_op = OP_MUL;
                    f_src = SRC_MAT;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_b = B_CR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_MAT;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_J;
                end
                7'd106: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_b = B_CR;
                end
                7'd107: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_b = B_SR;
                    f_acc = ACC_SUB;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_I;
                end
                7'd108: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_I;
                    f_b = B_SR;
                end
                7'd109: begin
                    f_op = OP_MUL;
                    f_src = SRC_VEC;
                    f_row = ROW_K;
                    f_col = COL_J;
                    f_b = B_CR;
                    f_acc = ACC_ADD;
                    f_wb = WB_RNE;
                    f_dst = DST_VEC;
                    f_dst_row = ROW_K;
                    f_dst_col = COL_J;
                    f_flow = FLOW_LOOP;
                    f_target = 7'd102;
                end
                7'd110: begin
                    f_flow = FLOW_RET;
                end
                // Givens factors of (xr, yr) into (cr, sr)
                7'd112: begin
                    f_op = OP_CLEAR;
                end
                7'd113: begin
                    f_op = OP_SCAN;
                    f_src = SRC_XR;
                end
                7'd114: begin
                    f_op = OP_SCAN;
                    f_src = SRC_YR;
                end
                7'd115: begin
                    f_op = OP_SETE;
                    f_imm = IMM_WIDTH17;
                end
                7'd116: begin
                    f_op = OP_NORM;
                    f_src = SRC_XR;
                    f_mode = MODE_SHIFT;
                    f_z = Z_2;
                end
                7'd117: begin
                    f_op = OP_NORM;
                    f_src = SRC_YR;
                    f_mode = MODE_SHIFT;
                    f_z = Z_3;
                end
                7'd118: begin
                    f_op = OP_MUL;
                    f_src = SRC_Z;
                    f_z = Z_2;
                    f_b = B_SAME;
                end
                7'd119: begin
                    f_op = OP_MUL;
                    f_src = SRC_Z;
                    f_z = Z_3;
                    f_b = B_SAME;
                    f_acc = ACC_ADD;
                end
                7'd120: begin
                    f_op = OP_SQRT;
                end
                7'd121: begin
                    f_op = OP_DIV;
                    f_z = Z_2;
                    f_imm = IMM_COS;
                end
                7'd122: begin
                    f_op = OP_DIV;
                    f_z = Z_3;
                    f_imm = IMM_SIN;
                    f_flow = FLOW_RET;
                end
                default: begin
                    f_op = OP_DONE;
                end
            endcase
            microword = {f_op, f_flow, f_target, f_limit8, f_src, 5'd1 << f_row, 11'd1 << f_col, f_mode, f_tail_zero, f_b, f_acc, f_wb, f_last_only, f_dst, f_dst_row, f_dst_col, f_z, f_imm};
        end
    endfunction

    // datapath clock
    wire datapath_clk;

    mseg_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running | load),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (datapath_clk)
    );

    // register file
    reg signed [31:0] mat [0:8];
    reg signed [31:0] vec [0:8];
    wire signed [27:0] sp [0:2];
    wire signed [27:0] sq [0:2];
    wire [11:0]       points;
    reg signed [17:0] z [0:3];
    reg signed [43:0] xr;
    reg signed [37:0] yr;
    reg [16:0]        rt;
    reg signed [17:0] cr;
    reg signed [17:0] sr;
    reg signed [17:0] c1;
    reg signed [17:0] s1;
    reg signed [17:0] c2;
    reg signed [17:0] s2;
    reg [37:0]        nrm2;
    reg [57:0]        mask;
    reg [5:0]         shift;
    reg signed [6:0]  scale;

    // index resolution
    wire [1:0] pair_i;
    wire [1:0] pair_j;
    wire [1:0] k_order;

    assign pair_i = tail ? order_mid : (pair == 2'd2) ? 2'd1 : 2'd0;
    assign pair_j = tail ? order_small : (pair == 2'd0) ? 2'd1 : 2'd2;
    assign k_order = (k_column == 2'd0) ? order_big : (k_column == 2'd1) ? order_mid : order_small;

    function [1:0] resolve_row;
        input [2:0] spec;
        input [3:0] loop_index;
        input [1:0] loop_div3;
        begin
            case (spec)
                ROW_1: resolve_row = 2'd1;
                ROW_2: resolve_row = 2'd2;
                ROW_K: resolve_row = loop_index[1:0];
                ROW_KD: resolve_row = loop_div3;
                default: resolve_row = 2'd0;
            endcase
        end
    endfunction

    function [1:0] resolve_col;
        input [3:0] spec;
        input [1:0] i;
        input [1:0] j;
        input [1:0] big_column;
        input [1:0] mid_column;
        input [1:0] small_column;
        input [3:0] loop_index;
        input [1:0] loop_mod3;
        begin
            case (spec)
                COL_I: resolve_col = i;
                COL_J: resolve_col = j;
                COL_B: resolve_col = big_column;
                COL_M: resolve_col = mid_column;
                COL_L: resolve_col = small_column;
                COL_K: resolve_col = loop_index[1:0];
                COL_KM: resolve_col = loop_mod3;
                default: resolve_col = 2'd0;
            endcase
        end
    endfunction

    wire [1:0] d_row;
    wire [1:0] d_col;
    wire [3:0] d_index;
    wire [1:0] z_index;

    assign d_row = resolve_row(u_dst_row, k, k_row);
    assign d_col = resolve_col(u_dst_col, pair_i, pair_j, order_big, order_mid, order_small, k, k_column);
    assign d_index = 4'd3 * {2'd0, d_row} + {2'd0, d_col};
    assign z_index = (u_z == Z_K) ? k[1:0] : u_z[1:0];

    // A path: register-file read, source and tail zero. The register file is read
    // through one-hot row and column selects, as an AND-OR of the nine entries.
    reg signed [31:0] mat_entry;
    reg signed [31:0] vec_entry;
    reg signed [27:0] sp_entry;
    reg signed [27:0] sq_entry;
    reg signed [43:0] a_source;
    reg [2:0]         row_select;
    reg [2:0]         column_select;
    integer           entry;
    integer           line;

    always @(*) begin
        for (line = 0; line < 3; line = line + 1) begin
            row_select[line] = u_row_kind[line] | (u_row_kind[ROW_K] & (k[1:0] == line[1:0])) | (u_row_kind[ROW_KD] & (k_row == line[1:0]));
            column_select[line] = u_col_kind[line]
                | (u_col_kind[COL_I] & (pair_i == line[1:0]))
                | (u_col_kind[COL_J] & (pair_j == line[1:0]))
                | (u_col_kind[COL_B] & (order_big == line[1:0]))
                | (u_col_kind[COL_M] & (order_mid == line[1:0]))
                | (u_col_kind[COL_L] & (order_small == line[1:0]))
                | (u_col_kind[COL_K] & (k[1:0] == line[1:0]))
                | (u_col_kind[COL_KM] & (k_column == line[1:0]))
                | (u_col_kind[COL_KO] & (k_order == line[1:0]));
        end
    end

    always @(*) begin
        mat_entry = 32'sd0;
        vec_entry = 32'sd0;
        for (entry = 0; entry < 9; entry = entry + 1) begin
            mat_entry = mat_entry | ({32{row_select[entry / 3] & column_select[entry % 3]}} & mat[entry]);
            vec_entry = vec_entry | ({32{row_select[entry / 3] & column_select[entry % 3]}} & vec[entry]);
        end
        sp_entry = row_select[0] ? sp[0] : row_select[1] ? sp[1] : sp[2];
        sq_entry = row_select[0] ? sq[0] : row_select[1] ? sq[1] : sq[2];
    end

    always @(*) begin
        case (u_src)
            SRC_MAT: a_source = {{12{mat_entry[31]}}, mat_entry};
            SRC_SPQ: a_source = {vec_entry[11:0], mat_entry};
            SRC_VEC: a_source = {{12{vec_entry[31]}}, vec_entry};
            SRC_SP: a_source = {{16{sp_entry[27]}}, sp_entry};
            SRC_SQ: a_source = {{16{sq_entry[27]}}, sq_entry};
            SRC_Z: a_source = {{26{z[z_index][17]}}, z[z_index]};
            SRC_XR: a_source = xr;
            SRC_YR: a_source = {{6{yr[37]}}, yr};
            SRC_RT: a_source = {27'd0, rt};
            default: a_source = 44'sd0;
        endcase
    end

    wire signed [43:0] a_value;

    assign a_value = (u_tail_zero && tail && row_select[0]) ? 44'sd0 : a_source;

    // Read stage. The A value and the selects that the B path takes from the loop
    // state are registered in the cycle of the read, and the shift, the B path and
    // SCAN, NORM and OUT work from these registers a cycle later.
    reg signed [43:0] read_value;
    reg [1:0]         read_mode;
    reg [4:0]         read_b;
    reg [1:0]         read_z_index;
    reg [1:0]         read_column;
    reg [1:0]         read_row;

    always @(posedge datapath_clk) begin
        read_value <= a_value;
        read_mode <= u_mode;
        read_b <= u_b;
        read_z_index <= z_index;
        read_column <= k_column;
        read_row <= k[1:0];
    end

    // One shifter, its amount from registers alone. The value sits 17 bits up and
    // is shifted right by the normalization's k plus 17, so a normalization can
    // also shift left (k down to -17) without a second shifter.
    wire [5:0]        shift_amount;
    wire signed [60:0] a_placed;
    wire signed [60:0] a_shifted;
    reg signed [43:0] a_moded;

    assign shift_amount = (read_mode == MODE_SHIFT) ? shift : (read_mode == MODE_HIGH) ? 6'd33 : 6'd17;
    assign a_placed = {read_value, 17'd0};
    assign a_shifted = a_placed >>> shift_amount;

    always @(*) begin
        if (read_mode == MODE_LOW)
            a_moded = {28'd0, read_value[15:0]};
        else
            a_moded = a_shifted[43:0];
    end

    // B path
    wire        odd_order;
    reg signed [17:0] b_value;

    wire [35:0] rotation_row;
    wire [27:0] sq_column;

    assign sq_column = (read_column == 2'd0) ? sq[0] : (read_column == 2'd1) ? sq[1] : sq[2];
    assign rotation_row = (read_row == 2'd0) ? rotation[35:0] : (read_row == 2'd1) ? rotation[71:36] : rotation[107:72];
    assign odd_order = (order_big == 2'd0 && order_mid == 2'd2) | (order_big == 2'd1 && order_mid == 2'd0) | (order_big == 2'd2 && order_mid == 2'd1);

    always @(*) begin
        case (read_b)
            B_COUNT: b_value = {6'd0, points};
            B_SQHIGH: b_value = {{6{sq_column[27]}}, sq_column[27:16]};
            B_SQLOW: b_value = {2'd0, sq_column[15:0]};
            B_SAME: b_value = a_moded[17:0];
            B_Z: b_value = z[read_z_index];
            B_CR: b_value = cr;
            B_SR: b_value = sr;
            B_C1: b_value = c1;
            B_S1: b_value = s1;
            B_C2: b_value = c2;
            B_S2: b_value = s2;
            B_ONE: b_value = 18'sd1;
            B_1024: b_value = 18'sd1024;
            B_PARITY: b_value = odd_order ? -18'sd65536 : 18'sd65536;
            B_SIGN: b_value = z[0][17] ? -18'sd1 : 18'sd1;
            B_ROT0: b_value = {{6{rotation_row[11]}}, rotation_row[11:0]};
            B_ROT1: b_value = {{6{rotation_row[23]}}, rotation_row[23:12]};
            B_ROT2: b_value = {{6{rotation_row[35]}}, rotation_row[35:24]};
            default: b_value = 18'sd0;
        endcase
    end

    // sequencing
    wire pipe_busy;
    wire sqrt_busy;
    wire divider_busy;
    wire is_mul;
    wire is_unit;
    wire is_settle;
    wire unit_busy;
    wire loop_end;
    wire advance;
    wire issue;

    // ORDER, TAIL and SETE read compares and a width, and SCAN, NORM and OUT the A
    // value, that are registered a cycle after their inputs settle, so they wait one
    // cycle with the pipeline empty, as units do.
    assign is_mul = (u_op == OP_MUL);
    assign is_unit = (u_op == OP_SQRT) | (u_op == OP_DIV) | (u_op == OP_TDIV);
    assign is_settle = (u_op == OP_ORDER) | (u_op == OP_TAIL) | (u_op == OP_SETE) | (u_op == OP_SCAN) | (u_op == OP_NORM) | (u_op == OP_OUT);
    assign unit_busy = sqrt_busy | divider_busy;
    assign loop_end = u_limit8 ? k_at_8 : k_at_2;
    assign advance = running && !done && (is_mul || (!pipe_busy && (!(is_unit || is_settle) || (launched && !unit_busy))));
    assign issue = running && is_mul;

    // next address, decoded on both arms of the branch before the branch is known
    // Next address. The words at the three possible addresses, each held in a
    // register (pc_after, u_target, return_target), are decoded in parallel, and the
    // branch picks one of them at the end of the cycle. DONE is followed by the
    // default word, which is DONE again.
    wire       returning;
    wire       taken;
    wire [6:0] next_pc;

    assign returning = (u_flow == FLOW_RET);
    assign taken = (u_flow == FLOW_CALL) | returning | ((u_flow == FLOW_LOOP) && !loop_end) | ((u_flow == FLOW_STEP) && !last_sweep);
    assign next_pc = !taken ? pc_after : returning ? return_target : u_target;

    wire launch;
    wire fetch;
    wire [64:0] sequential_word;
    wire [64:0] target_word;
    wire [64:0] return_word;
    wire [64:0] fetched_word;

    assign launch = start && !running;
    assign fetch = launch || advance;
    assign sequential_word = microword(pc_after);
    assign target_word = microword(u_target);
    assign return_word = microword(return_target);
    assign fetched_word = launch ? microword(7'd0) : !taken ? sequential_word : returning ? return_word : target_word;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            done <= 1'b0;
            pc_after <= 7'd1;
            k <= 4'd0;
            k_row <= 2'd0;
            k_column <= 2'd0;
            k_at_2 <= 1'b0;
            k_at_8 <= 1'b0;
            pair <= 2'd0;
            sweep <= 2'd0;
            last_sweep <= 1'b0;
            tail <= 1'b0;
            return_inner <= 7'd0;
            return_outer <= 7'd0;
            return_target <= 7'd0;
            nested <= 1'b0;
            launched <= 1'b0;
        end else if (launch) begin
            running <= 1'b1;
            done <= 1'b0;
            pc_after <= 7'd1;
            k <= 4'd0;
            k_row <= 2'd0;
            k_column <= 2'd0;
            k_at_2 <= 1'b0;
            k_at_8 <= 1'b0;
            pair <= 2'd0;
            sweep <= 2'd0;
            last_sweep <= 1'b0;
            tail <= 1'b0;
            return_inner <= 7'd0;
            nested <= 1'b0;
            launched <= 1'b0;
        end else if (done) begin
            done <= 1'b0;
            running <= 1'b0;
        end else if (running) begin
            if ((is_unit || is_settle) && !pipe_busy && !launched)
                launched <= 1'b1;
            if (advance) begin
                pc_after <= next_pc + 7'd1;
                launched <= 1'b0;
                if (u_op == OP_DONE)
                    done <= 1'b1;
                if (u_op == OP_PLANE)
                    tail <= 1'b1;
                // k counts a loop; its row and column in a 3 x 3 loop and its two
                // loop ends are kept beside it, so that no select decodes k
                if (u_flow == FLOW_LOOP) begin
                    k <= loop_end ? 4'd0 : k + 4'd1;
                    k_row <= loop_end ? 2'd0 : (k_column == 2'd2) ? k_row + 2'd1 : k_row;
                    k_column <= (loop_end || k_column == 2'd2) ? 2'd0 : k_column + 2'd1;
                    k_at_2 <= !loop_end && (k == 4'd1);
                    k_at_8 <= !loop_end && (k == 4'd7);
                end
                // return_target is where the next RET goes: the latest call's
                // successor, or after an inner return the outer one
                if (u_flow == FLOW_CALL) begin
                    nested <= 1'b1;
                    return_target <= pc_after;
                    if (nested)
                        return_inner <= pc_after;
                    else
                        return_outer <= pc_after;
                end
                if (u_flow == FLOW_RET) begin
                    return_inner <= 7'd0;
                    return_target <= return_outer;
                    nested <= (return_inner != 7'd0);
                end
                if (u_flow == FLOW_STEP) begin
                    pair <= (pair == 2'd2) ? 2'd0 : pair + 2'd1;
                    sweep <= (pair == 2'd2) ? sweep + 2'd1 : sweep;
                    last_sweep <= (pair == 2'd1) && (sweep == 2'd3);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset)
            {u_op, u_flow, u_target, u_limit8, u_src, u_row_kind, u_col_kind, u_mode, u_tail_zero,
             u_b, u_acc, u_wb, u_last_only, u_dst, u_dst_row, u_dst_col, u_z, u_imm} <= 65'd0;
        else if (fetch)
            {u_op, u_flow, u_target, u_limit8, u_src, u_row_kind, u_col_kind, u_mode, u_tail_zero,
             u_b, u_acc, u_wb, u_last_only, u_dst, u_dst_row, u_dst_col, u_z, u_imm} <= fetched_word;
    end

    // column order
    wire before_01;
    wire before_02;
    wire before_12;

    wire [37:0] nrm0;
    wire [37:0] nrm1;

    assign nrm0 = xr[37:0];
    assign nrm1 = yr;

    // Each 38-bit compare is registered as two 19-bit halves, since one compare
    // with the order logic behind it does not fit a cycle. ORDER and TAIL wait
    // their settle cycle, so the halves are those of the norms as written.
    reg [2:0] high_greater;
    reg [2:0] high_equal;
    reg [2:0] low_not_less;

    always @(posedge datapath_clk) begin
        high_greater <= {nrm1[37:19] > nrm2[37:19], nrm0[37:19] > nrm2[37:19], nrm0[37:19] > nrm1[37:19]};
        high_equal <= {nrm1[37:19] == nrm2[37:19], nrm0[37:19] == nrm2[37:19], nrm0[37:19] == nrm1[37:19]};
        low_not_less <= {nrm1[18:0] >= nrm2[18:0], nrm0[18:0] >= nrm2[18:0], nrm0[18:0] >= nrm1[18:0]};
    end

    assign before_01 = high_greater[0] | (high_equal[0] & low_not_less[0]);
    assign before_02 = high_greater[1] | (high_equal[1] & low_not_less[1]);
    assign before_12 = high_greater[2] | (high_equal[2] & low_not_less[2]);

    always @(posedge clk) begin
        if (reset) begin
            order_big <= 2'd0;
            order_mid <= 2'd1;
            order_small <= 2'd2;
        end else if (running && advance && u_op == OP_ORDER) begin
            order_big <= (before_01 && before_02) ? 2'd0 : (!before_01 && before_12) ? 2'd1 : 2'd2;
            order_mid <= (before_01 && before_02) ? (before_12 ? 2'd1 : 2'd2) : (!before_01 && before_12) ? (before_02 ? 2'd0 : 2'd2) : (before_01 ? 2'd0 : 2'd1);
            order_small <= (before_01 && before_02) ? (before_12 ? 2'd2 : 2'd1) : (!before_01 && before_12) ? (before_02 ? 2'd2 : 2'd0) : (before_01 ? 2'd1 : 2'd0);
        end else if (running && advance && u_op == OP_TAIL && !before_01) begin
            order_mid <= order_small;
            order_small <= order_mid;
        end
    end

    // multiply-accumulate pipeline: read, operands, partial products, product, sum, write-back
    reg               read_valid;
    reg [2:0]         read_acc;
    reg [2:0]         read_wb;
    reg [2:0]         read_dst;
    reg [3:0]         read_index;
    reg               operand_valid;
    reg               tree_valid;
    reg               product_valid;
    reg               sum_valid;
    reg signed [31:0] operand_a;
    reg signed [17:0] operand_b;
    reg [2:0]         operand_acc;
    reg [2:0]         operand_wb;
    reg [2:0]         operand_dst;
    reg [3:0]         operand_index;
    reg [45:0]        tree_sum0;
    reg [40:5]        tree_carry0;
    reg [48:10]       tree_sum1;
    reg [49:15]       tree_carry1;
    reg               tree_sign;
    reg               tree_negate;
    reg               tree_add;
    reg               tree_add_shifted;
    reg [2:0]         tree_wb;
    reg [2:0]         tree_dst;
    reg [3:0]         tree_index;
    reg [50:0]        product_sum;
    reg [50:8]        product_carry;
    reg               product_negate;
    reg               product_add;
    reg               product_add_shifted;
    reg [2:0]         product_wb;
    reg [2:0]         product_dst;
    reg [3:0]         product_index;
    reg signed [57:0] sum;
    reg [2:0]         sum_wb;
    reg [2:0]         sum_dst;
    reg [3:0]         sum_index;

    wire [2:0] issue_acc;
    wire [2:0] issue_wb;

    assign pipe_busy = read_valid | operand_valid | tree_valid | product_valid | sum_valid;
    assign issue_acc = (u_acc == ACC_KADD) ? ((k == 4'd0) ? ACC_LOAD : ACC_ADD) : u_acc;
    assign issue_wb = (u_last_only && !loop_end) ? WB_NONE : u_wb;

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            operand_valid <= 1'b0;
            tree_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
        end else begin
            read_valid <= issue;
            operand_valid <= read_valid;
            tree_valid <= operand_valid;
            product_valid <= tree_valid;
            sum_valid <= product_valid;
        end
    end

    // The product is kept in carry-save form: 18 partial-product rows reduced by four
    // levels of 3:2 compressors in the partial-product stage, and three more levels in
    // the product stage, which also add the sign correction, so the carry add is done
    // once, in the sum stage. The signs are handled by inverting the top bit of each
    // row (and all of the row of operand_b's sign bit) and adding one constant, all
    // modulo 2^58.
    localparam [57:0] ROW_CONSTANT = 58'h3fe000080020000;

    function [115:0] compress;
        input [57:0] first;
        input [57:0] second;
        input [57:0] third;
        begin
            compress = {(first[56:0] & second[56:0]) | (first[56:0] & third[56:0]) | (second[56:0] & third[56:0]), 1'b0, first ^ second ^ third};
        end
    endfunction

    wire [57:0] row [0:17];
    genvar      row_index;

    generate
        for (row_index = 0; row_index < 17; row_index = row_index + 1) begin : g_rows
            assign row[row_index] = {26'd0, !(operand_b[row_index] & operand_a[31]), operand_a[30:0] & {31{operand_b[row_index]}}} << row_index;
        end
    endgenerate

    assign row[17] = {10'd0, ~(operand_a[30:0] & {31{operand_b[17]}}), 17'd0};

    wire [57:0] level1 [0:11];
    wire [57:0] level2 [0:7];
    wire [57:0] level3 [0:5];
    wire [57:0] level4 [0:3];
    wire [57:0] level5 [0:3];
    wire [57:0] level6 [0:2];
    wire [57:0] level7 [0:1];

    generate
        for (row_index = 0; row_index < 6; row_index = row_index + 1) begin : g_level1
            assign {level1[2*row_index+1], level1[2*row_index]} = compress(row[3*row_index], row[3*row_index+1], row[3*row_index+2]);
        end
        for (row_index = 0; row_index < 4; row_index = row_index + 1) begin : g_level2
            assign {level2[2*row_index+1], level2[2*row_index]} = compress(level1[3*row_index], level1[3*row_index+1], level1[3*row_index+2]);
        end
        for (row_index = 0; row_index < 2; row_index = row_index + 1) begin : g_level3
            assign {level3[2*row_index+1], level3[2*row_index]} = compress(level2[3*row_index], level2[3*row_index+1], level2[3*row_index+2]);
        end
        for (row_index = 0; row_index < 2; row_index = row_index + 1) begin : g_level4
            assign {level4[2*row_index+1], level4[2*row_index]} = compress(level3[3*row_index], level3[3*row_index+1], level3[3*row_index+2]);
        end
    endgenerate

    assign level3[4] = level2[6];
    assign level3[5] = level2[7];
    // Only the bits of the partial products that can change are held: the others are
    // zero, and above bit 50 the product's sum bits all equal bit 50 and its carry
    // bits, like its bits 7 to 0, all equal the subtraction flag.
    assign {level5[1], level5[0]} = compress({12'd0, tree_sum0}, {17'd0, tree_carry0, 5'd0}, {9'd0, tree_sum1, 10'd0});
    assign level5[2] = {8'd0, tree_carry1, 15'd0};
    assign level5[3] = ROW_CONSTANT | {9'd0, tree_sign, 48'd0};
    assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    assign level6[2] = level5[3];
    assign {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);

    // The accumulator meets the carry-save product in one more 3:2 level. A
    // subtraction inverts both halves of the product (in the product stage) and
    // adds 2, one in the free low bit and one as carry-in.
    wire [57:0] base;
    wire [57:0] merge_a;
    wire [57:0] merge_b;
    wire [57:0] merge_sum;
    wire [57:0] merge_carry;
    wire [57:0] sum_next;

    assign base = ({58{product_add}} & sum) | ({58{product_add_shifted}} & {sum[41:0], 16'd0});

    assign merge_a = {{7{product_sum[50]}}, product_sum};
    assign merge_b = {{7{product_negate}}, product_carry, {8{product_negate}}};
    assign merge_sum = base ^ merge_a ^ merge_b;
    assign merge_carry = {(base[56:0] & merge_a[56:0]) | (base[56:0] & merge_b[56:0]) | (merge_a[56:0] & merge_b[56:0]), product_negate};
    assign sum_next = merge_sum + merge_carry + {57'd0, product_negate};

    always @(posedge datapath_clk) begin
        if (issue) begin
            read_acc <= issue_acc;
            read_wb <= issue_wb;
            read_dst <= u_dst;
            read_index <= d_index;
        end
        if (read_valid) begin
            operand_a <= a_moded[31:0];
            operand_b <= b_value;
            operand_acc <= read_acc;
            operand_wb <= read_wb;
            operand_dst <= read_dst;
            operand_index <= read_index;
        end
        if (operand_valid) begin
            tree_sum0 <= level4[0][45:0];
            tree_carry0 <= level4[1][40:5];
            tree_sum1 <= level4[2][48:10];
            tree_carry1 <= level4[3][49:15];
            tree_sign <= operand_b[17] & operand_a[31];
            tree_negate <= (operand_acc == ACC_LOADN) | (operand_acc == ACC_SUB);
            tree_add <= (operand_acc == ACC_ADD) | (operand_acc == ACC_SUB);
            tree_add_shifted <= (operand_acc == ACC_SHIFT);
            tree_wb <= operand_wb;
            tree_dst <= operand_dst;
            tree_index <= operand_index;
        end
        if (tree_valid) begin
            product_sum <= level7[0][50:0] ^ {51{tree_negate}};
            product_carry <= level7[1][50:8] ^ {43{tree_negate}};
            product_negate <= tree_negate;
            product_add <= tree_add;
            product_add_shifted <= tree_add_shifted;
            product_wb <= tree_wb;
            product_dst <= tree_dst;
            product_index <= tree_index;
        end
        if (product_valid) begin
            sum <= sum_next;
            sum_wb <= product_wb;
            sum_dst <= product_dst;
            sum_index <= product_index;
        end
    end

    // write-back values
    wire [15:0]        sum_fraction;
    wire               round_up;
    wire signed [57:0] sum_truncated;
    wire [41:0]        sum_rounded;
    wire [5:0]         scale_right;
    wire [5:0]         scale_left;
    wire signed [57:0] scaled_right;
    wire signed [57:0] scaled_left;
    wire [31:0]        sum_scaled;

    assign sum_fraction = sum[15:0];
    assign round_up = sum_fraction[15] & ((|sum_fraction[14:0]) | sum[16]);
    assign sum_truncated = sum >>> 16;
    assign sum_rounded = sum_truncated[41:0] + {41'd0, round_up};
    assign scale_right = scale[5:0];
    assign scale_left = -scale[5:0];
    assign scaled_right = sum >>> scale_right;
    assign scaled_left = sum <<< scale_left;
    assign sum_scaled = scale[6] ? scaled_left[31:0] : scaled_right[31:0];

    wire write_mat;
    wire write_vec;

    assign write_mat = sum_valid && sum_dst == DST_MAT && (sum_wb == WB_RNE || sum_wb == WB_SCALE);
    assign write_vec = sum_valid && ((sum_dst == DST_VEC && sum_wb == WB_RNE) || sum_wb == WB_SCALE);

    // the scaling pass also starts V at the identity, once the high bits of Spq are read
    wire [31:0] identity;

    assign identity = (sum_index == 4'd0 || sum_index == 4'd4 || sum_index == 4'd8) ? 32'h40000000 : 32'd0;

    // signed width of the scanned values
    wire [57:0] scan_bits;
    wire [57:0] mask_next;
    reg [5:0]   mask_length;
    integer     bit_index;

    // SETE reads the width a cycle late, in its settle cycle
    reg [5:0]   mask_width;

    assign scan_bits = {{14{read_value[43]}}, read_value} ^ {58{read_value[43]}};
    assign mask_next = mask | scan_bits;

    always @(*) begin
        mask_length = 6'd0;
        for (bit_index = 0; bit_index < 58; bit_index = bit_index + 1) begin
            if (mask[bit_index])
                mask_length = bit_index[5:0] + 6'd1;
        end
    end

    always @(posedge datapath_clk) begin
        mask_width <= mask_length;
    end

    // square root and divider
    wire [16:0] sqrt_root;
    wire        divider_overflow;
    wire [17:0] divider_quotient;
    wire        sqrt_start;
    wire        divider_start;
    wire        long_division;
    wire [39:0] dividend;
    wire [21:0] divisor;
    wire signed [17:0] numerator;
    wire [43:0] translation_magnitude;

    assign sqrt_start = running && (u_op == OP_SQRT) && !pipe_busy && !launched;
    assign divider_start = running && (u_op == OP_DIV || u_op == OP_TDIV) && !pipe_busy && !launched;
    assign long_division = (u_op == OP_TDIV);
    assign numerator = z[z_index];
    assign translation_magnitude = xr[43] ? -xr : xr;
    assign dividend = long_division ? translation_magnitude[39:0] : {7'd0, (numerator[17] ? -numerator : numerator), 15'd0} << 1;
    assign divisor = long_division ? {points, 10'd0} : {5'd0, rt};

    mseg_svd_sqrt u_sqrt (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .reset        (reset),
        .start        (sqrt_start),
        .radicand     (sum[33:0]),
        .busy         (sqrt_busy),
        .root         (sqrt_root)
    );

    mseg_svd_divider u_divider (
        .clk          (clk),
        .datapath_clk (datapath_clk),
        .reset        (reset),
        .start        (divider_start),
        .long_mode    (long_division),
        .dividend     (dividend),
        .divisor      (divisor),
        .busy         (divider_busy),
        .overflow     (divider_overflow),
        .quotient     (divider_quotient)
    );

    // rounded factor, or the identity for a zero vector
    wire signed [17:0] factor;
    wire signed [17:0] quotient_positive;
    wire signed [17:0] quotient_signed;

    assign quotient_positive = divider_quotient;
    assign quotient_signed = numerator[17] ? -quotient_positive : quotient_positive;
    assign factor = (rt != 17'd0) ? quotient_signed : (u_imm == IMM_COS) ? 18'sd65536 : 18'sd0;

    // translation: saturate, sign and clip to 16 bits
    wire [15:0] translation_value;
    wire        negative;
    wire        beyond;

    assign negative = xr[43];
    assign beyond = divider_overflow | (negative ? (divider_quotient > 18'd32768) : (divider_quotient > 18'd32767));
    assign translation_value = (points == 12'd0) ? 16'd0 : beyond ? (negative ? 16'h8000 : 16'h7fff) : (negative ? -divider_quotient[15:0] : divider_quotient[15:0]);

    // rotation entry: RNE to 10 fraction bits, saturated to 12 bits
    wire [19:0]        entry_fraction;
    wire               entry_round;
    wire signed [12:0] entry_rounded;
    wire [11:0]        entry_value;

    assign entry_fraction = read_value[19:0];
    assign entry_round = entry_fraction[19] & ((|entry_fraction[18:0]) | read_value[20]);
    assign entry_rounded = read_value[32:20] + {12'd0, entry_round};
    assign entry_value = (entry_rounded > 13'sd2047) ? 12'h7ff : (entry_rounded < -13'sd2048) ? 12'h800 : entry_rounded[11:0];

    // register file writes
    wire finish;
    integer index;

    assign finish = running && advance;

    // The refit sums come in as nine return beats of the word {Spq, Sq, Sp, n}. Beats 0
    // to 2 carry n, Sp and Sq, which nothing else writes, so they are held behind gates
    // of their own. The other beats carry Spq[i] as its low 32 bits in mat and its high
    // 12 in vec, and each such beat replaces its bits of the register file.
    reg [63:0] sums_beat0;
    reg [63:0] sums_beat1;
    reg [51:0] sums_beat2;
    wire [179:0] point_sums;
    wire [2:0] point_sums_clk;
    wire [575:0] stored_sums;
    wire [575:128] loaded_sums;
    genvar element;
    genvar beat;

    generate
        for (beat = 0; beat < 3; beat = beat + 1) begin : g_point_gates
            mseg_clock_gate u_gate (
                .clk         (clk),
                .enable      (load && (load_index == beat)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (point_sums_clk[beat])
            );
        end
    endgenerate

    always @(posedge point_sums_clk[0]) begin
        sums_beat0 <= load_data;
    end

    always @(posedge point_sums_clk[1]) begin
        sums_beat1 <= load_data;
    end

    always @(posedge point_sums_clk[2]) begin
        sums_beat2 <= load_data[51:0];
    end

    assign point_sums = {sums_beat2, sums_beat1, sums_beat0};
    assign points = point_sums[11:0];

    generate
        for (element = 0; element < 3; element = element + 1) begin : g_point_sums
            assign sp[element] = point_sums[12+28*element +: 28];
            assign sq[element] = point_sums[96+28*element +: 28];
        end
        for (element = 0; element < 9; element = element + 1) begin : g_product_sums
            assign stored_sums[180+44*element +: 44] = {vec[element][11:0], mat[element]};
        end
        for (beat = 2; beat < 9; beat = beat + 1) begin : g_beats
            assign loaded_sums[64*beat +: 64] = (load_index == beat) ? load_data : stored_sums[64*beat +: 64];
        end
    endgenerate

    assign stored_sums[179:0] = point_sums;

    always @(posedge datapath_clk) begin
        if (load) begin
            for (index = 0; index < 9; index = index + 1) begin
                mat[index] <= loaded_sums[180+44*index +: 32];
                vec[index] <= {20'd0, loaded_sums[180+44*index+32 +: 12]};
            end
        end else begin
            if (write_mat)
                mat[sum_index] <= (sum_wb == WB_SCALE) ? sum_scaled : sum_rounded[31:0];
            if (write_vec)
                vec[sum_index] <= (sum_wb == WB_SCALE) ? identity : sum_rounded[31:0];
        end

        if (sum_valid && sum_wb == WB_FULL && (sum_dst == DST_XR || sum_dst == DST_NRM0))
            xr <= sum[43:0];
        if (sum_valid && sum_wb == WB_FULL && (sum_dst == DST_YR || sum_dst == DST_NRM1))
            yr <= sum[37:0];
        if (sum_valid && sum_wb == WB_FULL && sum_dst == DST_NRM2)
            nrm2 <= sum[37:0];

        if (finish && u_op == OP_CLEAR)
            mask <= 58'd0;
        else if (finish && u_op == OP_SCAN)
            mask <= mask_next;
        else if (sum_valid && sum_wb == WB_MASK)
            mask <= mask | (sum ^ {58{sum[57]}});

        if (finish && u_op == OP_SETE) begin
            if (u_imm == IMM_SCALE)
                scale <= {1'b0, mask_width} - 7'sd29;
            else if (u_imm == IMM_WIDTH17)
                shift <= mask_width + 6'd1;
            else
                shift <= mask_width;
        end

        if (finish && u_op == OP_NORM)
            z[z_index] <= a_moded[17:0];
        if (finish && u_op == OP_SQRT)
            rt <= sqrt_root;
        if (finish && u_op == OP_DIV && u_imm == IMM_COS)
            cr <= factor;
        if (finish && u_op == OP_DIV && u_imm == IMM_SIN)
            sr <= factor;
        if (finish && u_op == OP_SAVE && u_imm == IMM_FIRST) begin
            c1 <= cr;
            s1 <= sr;
        end
        if (finish && u_op == OP_SAVE && u_imm == IMM_SECOND) begin
            c2 <= cr;
            s2 <= sr;
        end
        // Constant part-selects: a write at a variable offset reads as a shift
        // of undefined bits once the RTL is flattened, and k runs past 8.
        for (index = 0; index < 9; index = index + 1) begin
            if (finish && u_op == OP_OUT && k == index)
                rotation[12*index +: 12] <= entry_value;
        end
        for (index = 0; index < 3; index = index + 1) begin
            if (finish && u_op == OP_TDIV && k[1:0] == index)
                translation[16*index +: 16] <= translation_value;
        end
    end

endmodule
