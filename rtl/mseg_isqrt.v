// Integer square root, one root bit a cycle. root = floor(sqrt(radicand)) is valid
// in the cycle that done is high, ROOT_WIDTH + 1 cycles after start, and holds until
// the next start. A start while busy begins again with the new radicand.
module mseg_isqrt #(
    parameter ROOT_WIDTH = 22
) (
    input  wire                      clk,
    input  wire                      reset,
    input  wire                      test_enable,
    input  wire                      start,
    input  wire [2*ROOT_WIDTH-1:0]   radicand,
    output wire                      busy,
    output reg                       done,
    output reg  [ROOT_WIDTH-1:0]     root
);

    function integer bits_for;
        input integer value;
        begin
            bits_for = 1;
            while ((1 << bits_for) <= value)
                bits_for = bits_for + 1;
        end
    endfunction

    localparam COUNT_WIDTH = bits_for(ROOT_WIDTH);
    localparam [COUNT_WIDTH-1:0] STEPS = ROOT_WIDTH;

    reg [COUNT_WIDTH-1:0] count;
    reg [2*ROOT_WIDTH-1:0] pending;
    reg [ROOT_WIDTH+1:0] remainder;

    // control
    always @(posedge clk) begin
        if (reset) begin
            count <= {COUNT_WIDTH{1'b0}};
            done <= 1'b0;
        end else if (start) begin
            count <= STEPS;
            done <= 1'b0;
        end else if (busy) begin
            count <= count - 1'b1;
            done <= (count == 1);
        end else begin
            done <= 1'b0;
        end
    end

    assign busy = (count != 0);

    // the working registers are clocked only while loading or busy
    wire work_clk;

    mseg_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (start | busy),
        .force_open  (reset),
        .test_enable (test_enable),
        .gated_clk   (work_clk)
    );

    // One root bit by the non-restoring step: bring down two radicand bits, then
    // subtract root * 4 + 1 from a remainder that is not negative, or add
    // root * 4 + 3 to one that is. The root bit is 1 where the new remainder is not
    // negative. The sign that picks the step comes from the register, not from
    // this cycle's carry chain, and the root is the same as by the restoring step.
    wire negative;
    wire [ROOT_WIDTH+1:0] widened;
    wire [ROOT_WIDTH+1:0] trial;
    wire [ROOT_WIDTH+1:0] stepped;

    assign negative = remainder[ROOT_WIDTH+1];
    assign widened = {remainder[ROOT_WIDTH-1:0], pending[2*ROOT_WIDTH-1 -: 2]};
    assign trial = negative ? {root, 2'b11} : ~{root, 2'b01};
    assign stepped = widened + trial + {{(ROOT_WIDTH+1){1'b0}}, ~negative};

    always @(posedge work_clk) begin
        if (start) begin
            pending <= radicand;
            remainder <= {(ROOT_WIDTH+2){1'b0}};
            root <= {ROOT_WIDTH{1'b0}};
        end else begin
            pending <= {pending[2*ROOT_WIDTH-3:0], 2'b00};
            remainder <= stepped;
            root <= {root[ROOT_WIDTH-2:0], ~stepped[ROOT_WIDTH+1]};
        end
    end

endmodule
