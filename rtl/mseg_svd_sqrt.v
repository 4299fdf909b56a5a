// Square root rounded to nearest, two radicand bits a cycle
module mseg_svd_sqrt (
    input  wire        clk,
    input  wire        datapath_clk,
    input  wire        reset,
    input  wire        start,
    input  wire [33:0] radicand,
    output wire        busy,
    output wire [16:0] root
);

    reg [4:0] steps_left;

    assign busy = (steps_left != 5'd0);

    always @(posedge clk) begin
        if (reset)
            steps_left <= 5'd0;
        else if (start)
            steps_left <= 5'd17;
        else if (busy)
            steps_left <= steps_left - 5'd1;
    end

    // restoring recurrence: remainder is radicand - partial^2 of the bits taken so far
    reg [33:0] pending;
    reg [19:0] remainder;
    reg [16:0] partial;

    // the borrow of the trial subtraction is the fit test
    wire [19:0] shifted;
    wire [20:0] difference;
    wire        fits;

    assign shifted = {remainder[17:0], pending[33:32]};
    assign difference = {1'b0, shifted} - {2'b0, partial, 2'b01};
    assign fits = !difference[20];

    always @(posedge datapath_clk) begin
        if (start) begin
            pending <= radicand;
            remainder <= 20'd0;
            partial <= 17'd0;
        end else if (busy) begin
            pending <= {pending[31:0], 2'b00};
            remainder <= fits ? difference[19:0] : shifted;
            partial <= {partial[15:0], fits};
        end
    end

    // round up when radicand - partial^2 exceeds partial
    assign root = partial + {16'd0, (remainder > {3'd0, partial})};

endmodule
