// Extended Hamming (39,32) decoder: corrects one flipped bit, detects two
module mseg_secded_decoder (
    input  wire [38:0] codeword,
    output reg  [31:0] data,
    output wire        corrected,
    output wire        detected
);

    localparam [31:0] CHECK_MASK_0 = 32'h56AAAD5B;
    localparam [31:0] CHECK_MASK_1 = 32'h9B33366D;
    localparam [31:0] CHECK_MASK_2 = 32'hE3C3C78E;
    localparam [31:0] CHECK_MASK_3 = 32'h03FC07F0;
    localparam [31:0] CHECK_MASK_4 = 32'h03FFF800;
    localparam [31:0] CHECK_MASK_5 = 32'hFC000000;

    wire [31:0] stored_data;
    wire [5:0] syndrome;
    wire parity_error;

    assign stored_data = codeword[31:0];
    assign syndrome[0] = codeword[32] ^ (^(stored_data & CHECK_MASK_0));
    assign syndrome[1] = codeword[33] ^ (^(stored_data & CHECK_MASK_1));
    assign syndrome[2] = codeword[34] ^ (^(stored_data & CHECK_MASK_2));
    assign syndrome[3] = codeword[35] ^ (^(stored_data & CHECK_MASK_3));
    assign syndrome[4] = codeword[36] ^ (^(stored_data & CHECK_MASK_4));
    assign syndrome[5] = codeword[37] ^ (^(stored_data & CHECK_MASK_5));
    assign parity_error = ^codeword;

    // single error
    // A syndrome that names no data position (zero, a check bit or over 38)
    // leaves the data as read.
    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            data[bit_index] = stored_data[bit_index] ^ (parity_error & (syndrome == {CHECK_MASK_5[bit_index], CHECK_MASK_4[bit_index], CHECK_MASK_3[bit_index], CHECK_MASK_2[bit_index], CHECK_MASK_1[bit_index], CHECK_MASK_0[bit_index]}));
        end
    end

    assign corrected = parity_error;
    assign detected = ~parity_error & (syndrome != 6'd0);

endmodule
