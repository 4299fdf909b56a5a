// West stream input: frame state, packet decode and the frame's settings.
// Accepted beats are registered straight from the port and decoded one cycle
// later, where the frame state steps on them. in_ready looks one beat ahead of
// that state, so that it still falls in the cycle right after the last point
// of a frame has been taken.
module mseg_stream_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         port_open,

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

    // accepted beat
    // The port goes straight into these registers, and the beat is decoded
    // from them in the next cycle.
    reg beat_valid;
    reg [127:0] beat_data;
    wire accept;

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    always @(posedge clk) begin
        beat_data <= in_data;
    end

    // beat decode
    // The frame state steps on the registered beat, so it runs one beat
    // behind the port.
    reg [1:0] mode;
    reg [11:0] remaining;
    reg last_point;
    reg [1:0] next_mode;
    reg next_last_point;
    wire [3:0] beat_type;
    wire [11:0] beat_count;
    wire count_in_range;
    wire beat_start;
    wire beat_point;

    assign beat_type = beat_data[127:124];
    assign beat_count = beat_data[11:0];
    assign count_in_range = (beat_count != 12'd0) & (~beat_count[11] | (beat_count[10:0] == 11'd0));
    assign beat_start = beat_valid & (mode == MODE_IDLE) & (beat_type == PACKET_CONFIG) & count_in_range;
    assign beat_point = beat_valid & (mode == MODE_LOAD) & (beat_type == PACKET_POINT);

    always @(*) begin
        next_mode = mode;
        case (mode)
            MODE_IDLE: begin
                if (beat_start) begin
                    next_mode = MODE_LOAD;
                end
            end
            MODE_LOAD: begin
                if (beat_point & last_point) begin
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

    always @(*) begin
        next_last_point = last_point;
        if (beat_start) begin
            next_last_point = beat_count == 12'd1;
        end else if (beat_point) begin
            next_last_point = remaining == 12'd2;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            mode <= MODE_IDLE;
        end else begin
            mode <= next_mode;
        end
    end

    always @(posedge clk) begin
        last_point <= next_last_point;
        if (beat_start) begin
            remaining <= beat_count;
        end else if (beat_point) begin
            remaining <= remaining - 12'd1;
        end
    end

    // port side
    reg ready;
    wire ready_stays;
    wire closing_point;
    wire offered_point;

    // port_open is the central reset synchronizer's output, which also resets
    // the west bay, so the port is closed at exactly the edges at which the
    // logic behind it is in reset. A synchronizer beside the port could see
    // the asynchronous rst_n a cycle later and let a beat in at the first one.

    // in_ready falls in the cycle right after the last point of a frame has
    // been taken. The state after the registered beat is known early in the
    // cycle, so only the type bits of the beat on offer and in_valid reach
    // the ready register.
    assign in_ready = ready & port_open;
    assign accept = in_valid & in_ready;
    assign ready_stays = tiles_ready & (next_mode != MODE_BUSY);
    assign closing_point = in_ready & (next_mode == MODE_LOAD) & next_last_point;
    assign offered_point = in_valid & (in_data[127:124] == PACKET_POINT);

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_stays & ~(closing_point & offered_point);
        end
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
            frame_loaded <= beat_point & last_point;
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
