// Reset synchronizer: asserts and releases the top's reset on clock edges
module mseg_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire sync_rst_n
);

    // Plain flops with no reset of their own, kept off the scan chains.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= async_rst_n;
        second_stage <= first_stage;
    end

    assign sync_rst_n = second_stage;

endmodule
