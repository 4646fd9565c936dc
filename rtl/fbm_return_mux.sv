// Sends complete beats of both lanes on the return port against the top's credits.
module fbm_return_mux (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [1:0]        beat_ready,
    input  logic [1:0][127:0] beat_data,
    input  logic [1:0][15:0]  beat_event,
    input  logic [1:0][3:0]   beat_row,
    input  logic [1:0][1:0]   beat_index,
    output logic [1:0]        beat_taken,

    output logic              qr_valid,
    output logic [127:0]      qr_data,
    output logic [15:0]       qr_event,
    output logic [3:0]        qr_row,
    output logic [1:0]        qr_beat,
    input  logic              qr_credit
);

    localparam logic [2:0] RETURN_CREDITS = 3'd4;   // capture FIFO slots in the top

    logic       credit_returned;
    logic [2:0] credits;
    logic       send;
    logic       lane;
    logic       lane1_first;
    logic       payload_clk;

    // CREDITS
    // A credit that arrives in this cycle can be spent at once, so the loop through the
    // top takes four edges and four credits keep one beat per cycle going.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit_returned <= 1'b0;
        else
            credit_returned <= qr_credit;
    end

    assign send = (|beat_ready) && ((credits != 3'd0) || credit_returned);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credits <= RETURN_CREDITS;
        else
            credits <= credits - {2'b00, send} + {2'b00, credit_returned};
    end

    // LANE CHOICE
    assign lane = beat_ready[1] && (!beat_ready[0] || lane1_first);
    assign beat_taken[0] = send && !lane;
    assign beat_taken[1] = send && lane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane1_first <= 1'b0;
            qr_valid <= 1'b0;
        end else begin
            if (send)
                lane1_first <= !lane;
            qr_valid <= send;
        end
    end

    // RETURN REGISTER
    fbm_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        qr_data <= beat_data[lane];
        qr_event <= beat_event[lane];
        qr_row <= beat_row[lane];
        qr_beat <= beat_index[lane];
    end

endmodule
