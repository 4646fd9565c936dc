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

    // INCREMENT
    // The sum is built byte by byte with a carry select, so that a written byte reaches the register through
    // one 8-bit adder. A 32-bit carry chain behind the byte merge took 8 ns on the path from the AXI clock.
    logic [8:0]  low_sum;
    logic [3:1]  carry;
    logic [31:8] base_plus_one;

    assign low_sum = {1'b0, base[7:0]} + 9'(increment);
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] && (base[15:8] == 8'hFF);
    assign carry[3] = carry[2] && (base[23:16] == 8'hFF);
    assign base_plus_one[15:8] = base[15:8] + 8'd1;
    assign base_plus_one[23:16] = base[23:16] + 8'd1;
    assign base_plus_one[31:24] = base[31:24] + 8'd1;

    // An event in the cycle of a write is added to the written value, so that none is lost.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= '0;
        end else begin
            value[7:0] <= low_sum[7:0];
            value[15:8] <= carry[1] ? base_plus_one[15:8] : base[15:8];
            value[23:16] <= carry[2] ? base_plus_one[23:16] : base[23:16];
            value[31:24] <= carry[3] ? base_plus_one[31:24] : base[31:24];
        end
    end

endmodule
