// One 1024x64 SRAM bank with the read register at its data outputs.
module fbm_sram_1024x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic [63:0] macro_data;
    logic        read_sampled;
    logic        read_clk;

    // MACRO
    // A_DLY is tied to 1 as the datasheet asks. A_BM is all ones because every write is a whole word.
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // READ REGISTER
    // A_DOUT goes straight into the register with no logic in front of it, because the
    // macro's clock-to-output leaves under 2 ns of the cycle at the slow corner.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_sampled <= 1'b0;
        else
            read_sampled <= read;
    end

    fbm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_sampled),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
