// Sampler: draws the three points of each of the eight hypotheses of a round
// with a seeded Galois LFSR. A draw advances the LFSR by 16 steps and scales
// its low half to the point count. Repeats and labelled points are rejected
// from a label read alone; the others cost one point read from the round's
// budget of 24, and a double error rejects them too. Three accepted points go
// to the triad solver; a hypothesis that runs out of draws or budget is left
// disabled.
module mseg_sampler (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    input  wire        seed_load,
    input  wire [31:0] seed,
    input  wire [11:0] point_count,

    input  wire        round_start,
    output reg         round_done,

    // label reads
    output wire        label_request,
    output wire [10:0] label_index,
    input  wire        label_grant,
    input  wire        label_valid,
    input  wire        label_assigned,

    // point reads
    output wire        point_request,
    output wire [10:0] point_index,
    input  wire        point_grant,
    input  wire        point_valid,
    input  wire        point_double,
    input  wire [95:0] read_point,

    // triad solver
    input  wire        solver_ready,
    output reg         solver_start,
    output reg  [2:0]  solve_hypothesis,
    output reg  [95:0] point1,
    output reg  [95:0] point2,
    output reg  [95:0] point3
);

    localparam [31:0] LFSR_TAPS = 32'h80200003;
    localparam [6:0] DRAW_LIMIT = 7'd64;
    localparam [4:0] READ_BUDGET = 5'd24;

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_HYPOTHESIS = 4'd1;
    localparam [3:0] STATE_CHECK = 4'd2;
    localparam [3:0] STATE_PRODUCT = 4'd3;
    localparam [3:0] STATE_SUM = 4'd4;
    localparam [3:0] STATE_INDEX = 4'd5;
    localparam [3:0] STATE_FILTER = 4'd6;
    localparam [3:0] STATE_LABEL = 4'd7;
    localparam [3:0] STATE_LABEL_WAIT = 4'd8;
    localparam [3:0] STATE_POINT = 4'd9;
    localparam [3:0] STATE_POINT_WAIT = 4'd10;
    localparam [3:0] STATE_DISPATCH = 4'd11;
    localparam [3:0] STATE_NEXT = 4'd12;

    // LFSR
    function [31:0] advance;
        input [31:0] state;
        integer step;
        begin
            advance = state;
            for (step = 0; step < 16; step = step + 1) begin
                advance = (advance >> 1) ^ (LFSR_TAPS & {32{advance[0]}});
            end
        end
    endfunction

    reg [3:0] state;
    reg [31:0] lfsr;
    reg [1:0] accepted;
    reg [6:0] draws;
    reg [4:0] reads;
    wire draw;

    // The check that starts a draw steps the LFSR at once.
    assign draw = (state == STATE_CHECK) & (accepted != 2'd3) & (draws != DRAW_LIMIT) & (reads != READ_BUDGET);

    always @(posedge clk) begin
        if (seed_load) begin
            lfsr <= seed;
        end else if (draw) begin
            lfsr <= advance(lfsr);
        end
    end

    // index = (lfsr[15:0] * point_count) >> 16, from four 4 x 12 products
    // summed in pairs, a stage each. A product adds two multiples of the count
    // chosen by two bits each, and three times the count is kept in a register
    // for that, since the count stands still through a frame.
    reg [13:0] triple_count;
    reg [15:0] product [0:3];
    reg [19:0] pair_low;
    reg [19:0] pair_high;
    reg [10:0] index;
    wire [27:0] scaled;
    integer nibble;

    function [13:0] multiple;
        input [1:0] digit;
        input [11:0] count;
        input [13:0] triple;
        begin
            case (digit)
                2'd0: multiple = 14'd0;
                2'd1: multiple = {2'd0, count};
                2'd2: multiple = {1'b0, count, 1'b0};
                default: multiple = triple;
            endcase
        end
    endfunction

    assign scaled = {pair_high, 8'd0} + {8'd0, pair_low};

    always @(posedge clk) begin
        triple_count <= {1'b0, point_count, 1'b0} + {2'd0, point_count};
    end

    always @(posedge clk) begin
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
            product[nibble] <= {multiple(lfsr[4*nibble+2 +: 2], point_count, triple_count), 2'd0}
                + {2'd0, multiple(lfsr[4*nibble +: 2], point_count, triple_count)};
        end
        pair_low <= {product[1], 4'd0} + {4'd0, product[0]};
        pair_high <= {product[3], 4'd0} + {4'd0, product[2]};
        if (state == STATE_INDEX) begin
            index <= scaled[26:16];
        end
    end

    // accepted points
    reg [10:0] accepted_index0;
    reg [10:0] accepted_index1;
    reg [2:0] hypothesis;
    wire repeat_index;
    wire point_accept;

    assign repeat_index = ((accepted != 2'd0) & (index == accepted_index0)) | ((accepted == 2'd2) & (index == accepted_index1));
    assign point_accept = (state == STATE_POINT_WAIT) & point_valid & ~point_double;

    // Each slot is written through its own clock gate.
    wire slot1_clk;
    wire slot2_clk;
    wire slot3_clk;

    mseg_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (point_accept & (accepted == 2'd0)),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (slot1_clk)
    );

    mseg_clock_gate u_slot2_gate (
        .clk         (clk),
        .enable      (point_accept & (accepted == 2'd1)),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (slot2_clk)
    );

    mseg_clock_gate u_slot3_gate (
        .clk         (clk),
        .enable      (point_accept & (accepted == 2'd2)),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (slot3_clk)
    );

    always @(posedge slot1_clk) begin
        point1 <= read_point;
        accepted_index0 <= index;
    end

    always @(posedge slot2_clk) begin
        point2 <= read_point;
        accepted_index1 <= index;
    end

    always @(posedge slot3_clk) begin
        point3 <= read_point;
    end

    // The solver takes point1 to point3 in with its start, so the next
    // hypothesis may overwrite them at once.
    assign label_request = state == STATE_LABEL;
    assign label_index = index;
    assign point_request = state == STATE_POINT;
    assign point_index = index;

    // draw sequence
    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            round_done <= 1'b0;
            solver_start <= 1'b0;
            accepted <= 2'd0;
            draws <= 7'd0;
            reads <= 5'd0;
            hypothesis <= 3'd0;
        end else begin
            round_done <= 1'b0;
            solver_start <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (round_start) begin
                        hypothesis <= 3'd0;
                        reads <= 5'd0;
                        state <= STATE_HYPOTHESIS;
                    end
                end
                STATE_HYPOTHESIS: begin
                    accepted <= 2'd0;
                    draws <= 7'd0;
                    state <= STATE_CHECK;
                end
                STATE_CHECK: begin
                    if (accepted == 2'd3) begin
                        state <= STATE_DISPATCH;
                    end else if ((draws == DRAW_LIMIT) | (reads == READ_BUDGET)) begin
                        state <= STATE_NEXT;
                    end else begin
                        draws <= draws + 7'd1;
                        state <= STATE_PRODUCT;
                    end
                end
                STATE_PRODUCT: begin
                    state <= STATE_SUM;
                end
                STATE_SUM: begin
                    state <= STATE_INDEX;
                end
                STATE_INDEX: begin
                    state <= STATE_FILTER;
                end
                STATE_FILTER: begin
                    state <= repeat_index ? STATE_CHECK : STATE_LABEL;
                end
                STATE_LABEL: begin
                    if (label_grant) begin
                        state <= STATE_LABEL_WAIT;
                    end
                end
                STATE_LABEL_WAIT: begin
                    if (label_valid) begin
                        state <= label_assigned ? STATE_CHECK : STATE_POINT;
                    end
                end
                STATE_POINT: begin
                    if (point_grant) begin
                        reads <= reads + 5'd1;
                        state <= STATE_POINT_WAIT;
                    end
                end
                STATE_POINT_WAIT: begin
                    if (point_valid) begin
                        if (~point_double) begin
                            accepted <= accepted + 2'd1;
                        end
                        state <= STATE_CHECK;
                    end
                end
                STATE_DISPATCH: begin
                    if (solver_ready) begin
                        solver_start <= 1'b1;
                        solve_hypothesis <= hypothesis;
                        state <= STATE_NEXT;
                    end
                end
                default: begin
                    if (hypothesis == 3'd7) begin
                        round_done <= 1'b1;
                        state <= STATE_IDLE;
                    end else begin
                        hypothesis <= hypothesis + 3'd1;
                        state <= STATE_HYPOTHESIS;
                    end
                end
            endcase
        end
    end

endmodule
