// Reset synchronizer: assertion and release both on the clock, with a test-mode bypass.
module fbm_reset_sync #(
    parameter int DELAY = 0                 // stages between rst_early_n and rst_out_n
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_early_n,
    output logic rst_out_n
);

    // SYNCHRONIZER
    // Neither stage has a clear, so that the synchronized reset moves only at a clock edge, in both
    // directions, and every flop that it reaches sees the change as a timed path. The clock must run
    // while the reset is held.
    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        first_stage <= rst_in_n;
        second_stage <= first_stage;
    end

    // DELAY STAGES
    logic delayed;

    if (DELAY > 0) begin : g_delay
        logic [DELAY-1:0] delay_stage;

        always_ff @(posedge clk) begin
            delay_stage[0] <= second_stage;
            for (int k = 1; k < DELAY; k++) begin
                delay_stage[k] <= delay_stage[k-1];
            end
        end

        assign delayed = delay_stage[DELAY-1];
    end else begin : g_no_delay
        assign delayed = second_stage;
    end

    // TEST BYPASS
    assign rst_early_n = test_mode ? rst_in_n : second_stage;
    assign rst_out_n = test_mode ? rst_in_n : delayed;

endmodule
