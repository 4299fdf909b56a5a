// West stream input: frame state, packet decode and the frame's settings.
// in_ready is worked out at the port edge from the beat on offer, so that it
// falls in the cycle right after the last point of a frame has been taken.
// Accepted beats are registered and decoded one cycle later.
module mseg_stream_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         async_rst_n,

    input  wire         in_valid,
    input  wire [127:0] in_data,
    output wire         in_ready,

    input  wire         tiles_ready,
    input  wire         frame_done,

    // frame settings
    output reg  [11:0]  point_count,
    output reg  [31:0]  threshold,
    output reg  [7:0]   rounds,
    output reg  [3:0]   objects,
    output reg  [11:0]  minimum_count,
    output reg  [31:0]  seed,
    output reg          seed_load,
    output reg          flip_on,
    output reg  [5:0]   flip_a,
    output reg  [5:0]   flip_b,
    output reg  [1:0]   flip_mem,
    output reg  [3:0]   flip_step,
    output reg  [4:0]   frame_tag,

    // point writes
    output wire         write_valid,
    output reg  [10:0]  write_index,
    output wire [95:0]  write_point,
    output reg          frame_loaded,

    // packet errors
    input  wire         error_clear,
    output reg  [15:0]  packet_errors
);

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_LOAD = 2'd1;
    localparam [1:0] MODE_BUSY = 2'd2;
    localparam [3:0] PACKET_CONFIG = 4'd1;
    localparam [3:0] PACKET_POINT = 4'd2;

    // port side
    reg [1:0] mode;
    reg [11:0] remaining;
    reg last_point;
    reg [1:0] next_mode;
    wire accept;
    wire [3:0] offered_type;
    wire [11:0] offered_count;
    wire count_in_range;
    wire frame_start;
    wire point_taken;

    assign accept = in_valid & in_ready;
    assign offered_type = in_data[127:124];
    assign offered_count = in_data[11:0];
    assign count_in_range = (offered_count != 12'd0) & (~offered_count[11] | (offered_count[10:0] == 11'd0));
    assign frame_start = accept & (mode == MODE_IDLE) & (offered_type == PACKET_CONFIG) & count_in_range;
    assign point_taken = accept & (mode == MODE_LOAD) & (offered_type == PACKET_POINT);

    always @(*) begin
        next_mode = mode;
        case (mode)
            MODE_IDLE: begin
                if (frame_start) begin
                    next_mode = MODE_LOAD;
                end
            end
            MODE_LOAD: begin
                if (point_taken & last_point) begin
                    next_mode = MODE_BUSY;
                end
            end
            default: begin
                if (frame_done) begin
                    next_mode = MODE_IDLE;
                end
            end
        endcase
    end

    // The port closes at the first edge at which the logic behind it is in
    // reset. A synchronizer of its own sits beside the port, because the
    // reset net of the logic is too slow to reach it within the port budget.
    reg ready;
    wire port_open;

    mseg_reset_sync u_port_reset_sync (
        .clk         (clk),
        .async_rst_n (async_rst_n),
        .sync_rst_n  (port_open)
    );

    assign in_ready = ready & port_open;

    always @(posedge clk) begin
        if (reset) begin
            mode <= MODE_IDLE;
            ready <= 1'b0;
        end else begin
            mode <= next_mode;
            ready <= tiles_ready & (next_mode != MODE_BUSY);
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            remaining <= offered_count;
            last_point <= offered_count == 12'd1;
        end else if (point_taken) begin
            remaining <= remaining - 12'd1;
            last_point <= remaining == 12'd2;
        end
    end

    // accepted beat
    reg beat_valid;
    reg beat_start;
    reg beat_point;
    reg beat_last;
    reg [127:0] beat_data;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_start <= 1'b0;
            beat_point <= 1'b0;
        end else begin
            beat_valid <= accept;
            beat_start <= frame_start;
            beat_point <= point_taken;
        end
    end

    always @(posedge clk) begin
        beat_last <= last_point;
        beat_data <= in_data;
    end

    // frame settings
    wire [7:0] beat_rounds;
    wire [3:0] beat_objects;
    wire [11:0] beat_minimum;
    wire [31:0] beat_seed;

    assign beat_rounds = beat_data[51:44];
    assign beat_objects = beat_data[55:52];
    assign beat_minimum = beat_data[67:56];
    assign beat_seed = beat_data[99:68];

    wire settings_clk;

    mseg_clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (beat_start),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk) begin
        point_count <= beat_data[11:0];
        threshold <= beat_data[43:12];
        rounds <= (beat_rounds == 8'd0) ? 8'd1 : beat_rounds;
        objects <= beat_objects[3] ? 4'd8 : beat_objects;
        minimum_count <= (beat_minimum < 12'd3) ? 12'd3 : beat_minimum;
        seed <= (beat_seed == 32'd0) ? 32'h6A09E667 : beat_seed;
        flip_a <= beat_data[105:100];
        flip_b <= beat_data[111:106];
        flip_mem <= beat_data[113:112];
        flip_step <= beat_data[117:114];
        flip_on <= beat_data[118];
        frame_tag <= beat_data[123:119];
    end

    // point writes
    // The accepted beat goes to the memory controller as it is, with the
    // index of the point.
    always @(posedge clk) begin
        if (reset) begin
            seed_load <= 1'b0;
            frame_loaded <= 1'b0;
        end else begin
            seed_load <= beat_start;
            frame_loaded <= beat_point & beat_last;
        end
    end

    always @(posedge clk) begin
        if (beat_start) begin
            write_index <= 11'd0;
        end else if (beat_point) begin
            write_index <= write_index + 11'd1;
        end
    end

    assign write_valid = beat_point;
    assign write_point = beat_data[95:0];

    // packet errors
    wire packet_error;
    wire [16:0] error_sum;

    assign packet_error = beat_valid & ~beat_start & ~beat_point;
    assign error_sum = {1'b0, packet_errors} + {16'd0, packet_error};

    always @(posedge clk) begin
        if (reset | error_clear) begin
            packet_errors <= 16'd0;
        end else begin
            packet_errors <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
        end
    end

endmodule
