// East stream output. Beats come from the west bay by credit into an 8-beat
// FIFO, so out_ready can fall at any time without losing a beat that is still
// on the long wires. One credit goes back for every beat that leaves the FIFO.
module mseg_stream_out (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        async_rst_n,

    // beats from the west bay
    input  wire        beat_valid,
    input  wire        beat_last,
    input  wire [63:0] beat_data,

    // back to the west bay
    output reg         credit_return,
    output reg         output_done,

    output wire        out_valid,
    output reg  [63:0] out_data,
    input  wire        out_ready
);

    localparam DEPTH = 8;

    // FIFO state, on the free-running clock
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [3:0] fill;
    reg out_last;
    wire fifo_empty;
    wire pop;

    // Both next fills are ready before out_ready arrives, which only selects.
    wire [3:0] fill_after_write;
    wire [3:0] fill_after_pop;

    assign fill_after_write = fill + {3'd0, beat_valid};
    assign fill_after_pop = fill_after_write - 4'd1;
    assign fifo_empty = fill == 4'd0;

    // The central reset can't reach the east edge within the port budget, so
    // a synchronizer beside the port closes it. Skew on rst_n can delay that
    // by two cycles at most, while the formatter's own reset comes through
    // tile 7 eight cycles after the west bay's.
    reg valid;
    wire port_open;

    mseg_reset_sync u_port_reset_sync (
        .clk         (clk),
        .async_rst_n (async_rst_n),
        .sync_rst_n  (port_open)
    );

    assign out_valid = valid & port_open;
    assign pop = ~fifo_empty & (~out_valid | out_ready);

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fill <= 4'd0;
            valid <= 1'b0;
            credit_return <= 1'b0;
            output_done <= 1'b0;
        end else begin
            if (beat_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            fill <= pop ? fill_after_pop : fill_after_write;
            if (pop) begin
                valid <= 1'b1;
            end else if (out_ready) begin
                valid <= 1'b0;
            end
            credit_return <= pop;
            output_done <= out_valid & out_ready & out_last;
        end
    end

    // storage
    // Each FIFO entry and the output register are written through their own
    // clock gates, so nothing toggles while the formatter is idle.
    wire [64:0] storage [0:DEPTH-1];
    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_storage
            wire entry_clk;
            reg [64:0] value;

            mseg_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (beat_valid & (write_pointer == entry)),
                .force_open  (reset),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {beat_last, beat_data};
            end

            assign storage[entry] = value;
        end
    endgenerate

    wire output_clk;

    mseg_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pop),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        {out_last, out_data} <= storage[read_pointer];
    end

endmodule
