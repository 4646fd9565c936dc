// Event counter of the register file, loaded byte by byte from a register write.
module fbm_regs_counter #(
    parameter int INCREMENT_WIDTH = 1
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       write,
    input  logic [31:0]                write_data,
    input  logic [3:0]                 write_strobe,
    input  logic [INCREMENT_WIDTH-1:0] increment,
    output logic [31:0]                value
);

    logic [31:0] base;

    // BYTE MERGE
    always_comb begin
        base = value;
        for (int i = 0; i < 4; i++) begin
            if (write && write_strobe[i]) begin
                base[8*i +: 8] = write_data[8*i +: 8];
            end
        end
    end

    // An event in the cycle of a write is added to the written value, so that none is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= '0;
        end else begin
            value <= base + 32'(increment);
        end
    end

endmodule
