// Merge of the four quarters' return beats onto the gather output.
module fbm_output_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [3:0]   qr_valid,
    input  logic [511:0] qr_data,
    input  logic [63:0]  qr_event,
    input  logic [15:0]  qr_row,
    input  logic [7:0]   qr_beat,
    output logic [3:0]   qr_credit,

    output logic         go_valid,
    input  logic         go_ready,
    output logic [127:0] go_data,
    output logic [15:0]  go_event,
    output logic [1:0]   go_quarter,
    output logic [3:0]   go_row,
    output logic [1:0]   go_beat,

    output logic         rows_sent_inc
);

    localparam int BEAT_WIDTH = 150;  // beat, row, event, data
    localparam int OUTPUT_WIDTH = 152;  // quarter index above the beat

    // CAPTURE FIFOS
    logic [3:0]            head_valid;
    logic [BEAT_WIDTH-1:0] head_beat [4];
    logic [3:0]            pop;

    for (genvar q = 0; q < 4; q++) begin : g_capture
        fbm_capture_fifo #(.WIDTH(BEAT_WIDTH)) u_fifo (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .write      (qr_valid[q]),
            .write_beat ({qr_beat[2*q +: 2], qr_row[4*q +: 4], qr_event[16*q +: 16], qr_data[128*q +: 128]}),
            .read       (pop[q]),
            .head_valid (head_valid[q]),
            .head_beat  (head_beat[q])
        );
    end

    // ROUND ROBIN
    // The choice depends only on registered state and never on go_ready, which the skid register absorbs.
    logic       skid_valid;
    logic [3:0] requests;
    logic       pop_any;
    logic [1:0] next_first;
    logic [1:0] grant_index;
    logic       grant_found;

    assign requests = skid_valid ? 4'd0 : head_valid;
    assign pop_any = |requests;

    always_comb begin
        grant_index = next_first;
        grant_found = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (!grant_found && requests[next_first + 2'(k)]) begin
                grant_index = next_first + 2'(k);
                grant_found = 1'b1;
            end
        end
    end

    always_comb begin
        pop = '0;
        pop[grant_index] = pop_any;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_first <= '0;
        end else if (pop_any) begin
            next_first <= grant_index + 2'd1;
        end
    end

    logic [OUTPUT_WIDTH-1:0] merged;

    assign merged = {grant_index, head_beat[grant_index]};

    // CREDITS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qr_credit <= '0;
        end else begin
            qr_credit <= pop;
        end
    end

    // OUTPUT AND SKID REGISTERS
    // A beat popped while the output holds an untaken beat goes to the skid register, so that a low
    // go_ready never costs a cycle when it rises again.
    logic                    output_load;
    logic                    output_data_load;
    logic                    skid_load;
    logic                    output_clk;
    logic                    skid_clk;
    logic [OUTPUT_WIDTH-1:0] output_word;
    logic [OUTPUT_WIDTH-1:0] skid_word;

    assign output_load = !go_valid || go_ready;
    assign output_data_load = output_load && (skid_valid || pop_any);
    assign skid_load = !output_load && pop_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_load) begin
                go_valid <= skid_valid || pop_any;
            end
            skid_valid <= skid_load || (skid_valid && !output_load);
        end
    end

    fbm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_data_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        output_word <= skid_valid ? skid_word : merged;
    end

    fbm_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_word <= merged;
    end

    assign go_data = output_word[127:0];
    assign go_event = output_word[143:128];
    assign go_row = output_word[147:144];
    assign go_beat = output_word[149:148];
    assign go_quarter = output_word[151:150];

    // ROW COUNT
    // Registered, so that go_ready reaches no counter in the register file at the west end.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_sent_inc <= 1'b0;
        end else begin
            rows_sent_inc <= go_valid && go_ready && go_beat == 2'd3;
        end
    end

endmodule
