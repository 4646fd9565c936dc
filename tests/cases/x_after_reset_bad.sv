// Frame stream port whose ready comes from a flop without a reset.
module x_after_reset_bad (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic scan_en,
    input  logic fs_valid,
    output logic fs_ready,
    output logic fe_start_valid
);

    logic busy;

    always_ff @(posedge clk) begin
        busy <= ~busy;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_start_valid <= 1'b0;
        end else begin
            fe_start_valid <= fs_valid & fs_ready;
        end
    end

    assign fs_ready = ~busy;

endmodule
