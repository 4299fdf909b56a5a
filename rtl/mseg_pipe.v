// One register stage on a long wire
module mseg_pipe #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    // No reset: every stage is flushed with the reset values of its driver
    // well within the minimum reset length.
    always @(posedge clk) begin
        data_out <= data_in;
    end

endmodule
