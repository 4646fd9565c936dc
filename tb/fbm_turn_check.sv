module fbm_turn_check
    import fbm_tb_pkg::*;
(
    input logic            clk,
    input logic            rst_n,
    input logic            write_valid,
    input logic [1:0]      write_bank,
    input logic [1:0]      lane_valid,
    input logic [1:0][1:0] lane_bank,
    input logic [1:0]      lane_grant
);

    turn_record_c record;
    logic [3:0]   turn_known = 4'b0000;
    logic [3:0]   last_served;

    initial begin
        record = new();
        record.place = $sformatf("%m");
        turn_records.push_back(record);
    end

    function automatic void report(string text);
        record.violations++;
        if (record.violations <= 10)
            $display("FAIL %0d ns %s: %s", $time, record.place, text);
    endfunction

    // The specification states no turn after reset, so the first conflict on each bank may
    // go to either lane, and alternation is judged from the second on.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            turn_known <= 4'b0000;
        else
            for (int bank = 0; bank < 4; bank++) begin
                logic       write_here;
                logic [1:0] lanes_here;
                logic       served;
                write_here = write_valid && write_bank == 2'(bank);
                for (int lane = 0; lane < 2; lane++)
                    lanes_here[lane] = lane_valid[lane] && lane_bank[lane] == 2'(bank);

                if (write_here && lanes_here != 2'b00) begin
                    record.write_meetings++;
                    if ((lanes_here & lane_grant) != 2'b00)
                        report($sformatf("bank %0d granted to a lane (grants %b) while the write takes it", bank, lane_grant));
                end

                if (!write_here && lanes_here == 2'b11) begin
                    record.conflicts[bank]++;
                    if (lane_grant == 2'b00 || lane_grant == 2'b11)
                        report($sformatf("both lanes request bank %0d and the grants are %b", bank, lane_grant));
                    else begin
                        served = lane_grant[1];
                        if (turn_known[bank]) begin
                            record.judged[bank]++;
                            if (served == last_served[bank])
                                report($sformatf("lane %0d served at two conflicts on bank %0d in a row", served, bank));
                        end
                        turn_known[bank] <= 1'b1;
                        last_served[bank] <= served;
                    end
                end
            end

endmodule

// Bound by module name, so a flattened design, as in the sign-off mutant builds, holds no
// check. The bench then notes that the turn was not judged.
bind fbm_bank_arbiter fbm_turn_check u_turn_check (.*);
