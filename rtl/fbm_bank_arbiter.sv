// Per-bank choice between the frame write and the two read lanes.
module fbm_bank_arbiter (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            write_valid,
    input  logic [1:0]      write_bank,
    input  logic [9:0]      write_address,

    input  logic [1:0]      lane_valid,
    input  logic [1:0][1:0] lane_bank,
    input  logic [1:0][9:0] lane_address,
    output logic [1:0]      lane_grant,

    output logic [3:0]      bank_read,
    output logic [3:0]      bank_write,
    output logic [3:0][9:0] bank_address
);

    logic [3:0] write_hit;
    logic [3:0] lane0_hit;
    logic [3:0] lane1_hit;
    logic [3:0] lane0_wins;
    logic [3:0] lane1_wins;
    logic [3:0] lane1_first;   // lane 1 wins the next conflict on this bank

    // DECISION
    // The requests are registered, and the decision drives the SRAM pins within the same cycle.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            write_hit[bank] = write_valid && (write_bank == bank[1:0]);
            lane0_hit[bank] = lane_valid[0] && (lane_bank[0] == bank[1:0]);
            lane1_hit[bank] = lane_valid[1] && (lane_bank[1] == bank[1:0]);
            lane0_wins[bank] = !write_hit[bank] && lane0_hit[bank] && !(lane1_hit[bank] && lane1_first[bank]);
            lane1_wins[bank] = !write_hit[bank] && lane1_hit[bank] && !(lane0_hit[bank] && !lane1_first[bank]);
            bank_write[bank] = write_hit[bank];
            bank_read[bank] = lane0_wins[bank] || lane1_wins[bank];
            if (write_hit[bank])
                bank_address[bank] = write_address;
            else if (lane1_wins[bank])
                bank_address[bank] = lane_address[1];
            else
                bank_address[bank] = lane_address[0];
        end
    end

    assign lane_grant[0] = |lane0_wins;
    assign lane_grant[1] = |lane1_wins;

    // TURN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane1_first <= 4'b0000;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (!write_hit[bank] && lane0_hit[bank] && lane1_hit[bank])
                    lane1_first[bank] <= lane0_wins[bank];
            end
        end
    end

endmodule
