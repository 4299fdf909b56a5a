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

    // one root bit: bring down two radicand bits and try root * 4 + 1
    wire [ROOT_WIDTH+3:0] widened;
    wire [ROOT_WIDTH+4:0] difference;
    wire fits;

    assign widened = {remainder, pending[2*ROOT_WIDTH-1 -: 2]};
    assign difference = {1'b0, widened} - {3'b000, root, 2'b01};
    assign fits = ~difference[ROOT_WIDTH+4];

    always @(posedge work_clk) begin
        if (start) begin
            pending <= radicand;
            remainder <= {(ROOT_WIDTH+2){1'b0}};
            root <= {ROOT_WIDTH{1'b0}};
        end else begin
            pending <= {pending[2*ROOT_WIDTH-3:0], 2'b00};
            remainder <= fits ? difference[ROOT_WIDTH+1:0] : widened[ROOT_WIDTH+1:0];
            root <= {root[ROOT_WIDTH-2:0], fits};
        end
    end

endmodule
