// Block normalization of an integer vector. The start cycle merges the magnitudes
// of the three components, the exponent cycle takes the bit length of that merged
// word, and the next three cycles scale one component each to
// RNE(v * 2^21, exponent), clipped to 22 bits. The source must hold for all five.
module mseg_triad_normalizer (
    input  wire               clk,
    input  wire               reset,
    input  wire               test_enable,
    input  wire               start,
    input  wire signed [34:0] source_x,
    input  wire signed [34:0] source_y,
    input  wire signed [34:0] source_z,
    output wire               write,
    output wire [1:0]         component,
    output reg  signed [21:0] scaled
);

    // phase 0 idle, 1 exponent, 2 to 4 scaling component 0 to 2
    reg [2:0] phase;

    always @(posedge clk) begin
        if (reset)
            phase <= 3'd0;
        else if (start)
            phase <= 3'd1;
        else if (phase == 3'd4)
            phase <= 3'd0;
        else if (phase != 3'd0)
            phase <= phase + 3'd1;
    end

    assign write = (phase >= 3'd2);
    assign component = phase[1:0] - 2'd2;

    // exponent
    wire [34:0] magnitude_x;
    wire [34:0] magnitude_y;
    wire [34:0] magnitude_z;
    reg [34:0] merged;
    reg [5:0] length;
    reg [5:0] exponent;
    integer bit_index;

    assign magnitude_x = source_x ^ {35{source_x[34]}};
    assign magnitude_y = source_y ^ {35{source_y[34]}};
    assign magnitude_z = source_z ^ {35{source_z[34]}};

    // The merged word is registered, which keeps the source multiplexers of the
    // solver and the leading-one search in different cycles.
    wire merge_clk;

    mseg_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (start),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (merge_clk)
    );

    always @(posedge merge_clk) begin
        merged <= magnitude_x | magnitude_y | magnitude_z;
    end

    always @* begin
        length = 6'd0;
        for (bit_index = 0; bit_index < 35; bit_index = bit_index + 1) begin
            if (merged[bit_index])
                length = bit_index[5:0] + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (phase == 3'd1)
            exponent <= length;
    end

    // scaling with one extra bit below the result for rounding
    reg signed [34:0] selected;
    wire signed [56:0] extended;
    wire signed [56:0] shifted;
    wire [5:0] sticky_width;
    wire sticky;
    wire round_up;
    wire signed [22:0] rounded;

    always @* begin
        case (component)
            2'd0: selected = source_x;
            2'd1: selected = source_y;
            default: selected = source_z;
        endcase
    end

    assign extended = {selected, 22'b0};
    assign shifted = extended >>> exponent;
    assign sticky_width = (exponent > 6'd22) ? exponent - 6'd22 : 6'd0;
    assign sticky = |(selected & ~({35{1'b1}} << sticky_width));
    assign round_up = shifted[0] & (sticky | shifted[1]);
    assign rounded = {shifted[22], shifted[22:1]} + {22'b0, round_up};

    // Only a component rounded up to 2^21 reaches the clip.
    always @* begin
        if (rounded[22:21] == 2'b01)
            scaled = 22'h1FFFFF;
        else
            scaled = rounded[21:0];
    end

endmodule
