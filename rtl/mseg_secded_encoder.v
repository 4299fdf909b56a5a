// Extended Hamming (39,32) encoder of a point word
module mseg_secded_encoder (
    input  wire [31:0] data,
    output wire [38:0] codeword
);

    // Data bits covered by each check bit. Bit i of CHECK_MASK_j is set when
    // the Hamming position of data bit i has bit j set.
    localparam [31:0] CHECK_MASK_0 = 32'h56AAAD5B;
    localparam [31:0] CHECK_MASK_1 = 32'h9B33366D;
    localparam [31:0] CHECK_MASK_2 = 32'hE3C3C78E;
    localparam [31:0] CHECK_MASK_3 = 32'h03FC07F0;
    localparam [31:0] CHECK_MASK_4 = 32'h03FFF800;
    localparam [31:0] CHECK_MASK_5 = 32'hFC000000;

    // Data bits of the overall parity: those that sit in an even number of
    // check groups, since the others cancel with the check bits. The parity is
    // taken straight from the data so that it is not a tree behind the checks.
    localparam [31:0] PARITY_MASK = 32'h2DA65CB7;

    wire [5:0] checks;
    wire overall_parity;

    assign checks[0] = ^(data & CHECK_MASK_0);
    assign checks[1] = ^(data & CHECK_MASK_1);
    assign checks[2] = ^(data & CHECK_MASK_2);
    assign checks[3] = ^(data & CHECK_MASK_3);
    assign checks[4] = ^(data & CHECK_MASK_4);
    assign checks[5] = ^(data & CHECK_MASK_5);
    assign overall_parity = ^(data & PARITY_MASK);

    assign codeword = {overall_parity, checks, data};

endmodule
