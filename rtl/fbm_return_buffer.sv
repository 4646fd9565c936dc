// Holds one lane's words until they leave in order as 128-bit beats.
module fbm_return_buffer #(
    parameter int RETURN_DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tag_push,
    input  logic [15:0]  tag_event,
    input  logic [3:0]   tag_row,

    input  logic         word_valid,
    input  logic [3:0]   word_slot,
    input  logic [63:0]  word_data,

    output logic         beat_ready,
    output logic [127:0] beat_data,
    output logic [15:0]  beat_event,
    output logic [3:0]   beat_row,
    output logic [1:0]   beat_index,
    input  logic         beat_taken
);

    // Rows that can hold words here at once, counting the row being read.
    localparam int TAG_DEPTH = (RETURN_DEPTH + 7) / 8 + 1;

    logic [RETURN_DEPTH-1:0][63:0] words;
    logic [RETURN_DEPTH-1:0] slot_write;
    logic [RETURN_DEPTH-1:0] filled;
    logic [RETURN_DEPTH-1:0] head;          // one-hot, low word of the next beat
    logic [RETURN_DEPTH-1:0] head_upper;
    logic [RETURN_DEPTH-1:0] filled_next;
    logic [RETURN_DEPTH-1:0] head_next;
    logic [RETURN_DEPTH-1:0] head_upper_next;
    logic                    row_end;

    logic [TAG_DEPTH-1:0]       tag_valid;
    logic [TAG_DEPTH-1:0][15:0] tag_event_queue;
    logic [TAG_DEPTH-1:0][3:0]  tag_row_queue;
    logic [TAG_DEPTH-1:0]       tag_shifted_valid;
    logic [TAG_DEPTH-1:0][15:0] tag_shifted_event;
    logic [TAG_DEPTH-1:0][3:0]  tag_shifted_row;
    logic [TAG_DEPTH-1:0]       tag_fill;

    // WORD SLOTS
    for (genvar slot = 0; slot < RETURN_DEPTH; slot++) begin : g_slot
        logic        slot_clk;
        logic [63:0] word;

        assign slot_write[slot] = word_valid && (word_slot == 4'(slot));

        fbm_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_write[slot]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word <= word_data;
        end

        assign words[slot] = word;
    end

    // BEAT OUTPUT
    // beat_ready is registered from the next state of the slots, because in the return mux
    // it selects all 150 payload bits and would otherwise follow the slot compare.
    assign head_upper = {head[RETURN_DEPTH-2:0], head[RETURN_DEPTH-1]};
    assign filled_next = (filled & ~(beat_taken ? (head | head_upper) : '0)) | slot_write;
    assign head_next = beat_taken ? {head[RETURN_DEPTH-3:0], head[RETURN_DEPTH-1:RETURN_DEPTH-2]} : head;
    assign head_upper_next = {head_next[RETURN_DEPTH-2:0], head_next[RETURN_DEPTH-1]};
    assign row_end = beat_taken && (beat_index == 2'd3);

    always_comb begin
        beat_data = 128'd0;
        for (int slot = 0; slot < RETURN_DEPTH; slot++) begin
            if (head[slot])
                beat_data[63:0] = beat_data[63:0] | words[slot];
            if (head_upper[slot])
                beat_data[127:64] = beat_data[127:64] | words[slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
            head <= RETURN_DEPTH'(1);
            beat_index <= 2'd0;
            beat_ready <= 1'b0;
        end else begin
            filled <= filled_next;
            head <= head_next;
            if (beat_taken)
                beat_index <= beat_index + 2'd1;
            beat_ready <= |(filled_next & head_next) && |(filled_next & head_upper_next);
        end
    end

    // ROW TAGS
    always_comb begin
        for (int entry = 0; entry < TAG_DEPTH; entry++) begin
            if (row_end && entry < TAG_DEPTH - 1) begin
                tag_shifted_valid[entry] = tag_valid[entry + 1];
                tag_shifted_event[entry] = tag_event_queue[entry + 1];
                tag_shifted_row[entry] = tag_row_queue[entry + 1];
            end else begin
                tag_shifted_valid[entry] = tag_valid[entry] && !row_end;
                tag_shifted_event[entry] = tag_event_queue[entry];
                tag_shifted_row[entry] = tag_row_queue[entry];
            end
        end
        for (int entry = 0; entry < TAG_DEPTH; entry++) begin
            if (entry == 0)
                tag_fill[entry] = tag_push && !tag_shifted_valid[entry];
            else
                tag_fill[entry] = tag_push && !tag_shifted_valid[entry] && tag_shifted_valid[entry - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= '0;
        else
            tag_valid <= tag_shifted_valid | tag_fill;
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < TAG_DEPTH; entry++) begin
            if (tag_fill[entry]) begin
                tag_event_queue[entry] <= tag_event;
                tag_row_queue[entry] <= tag_row;
            end else begin
                tag_event_queue[entry] <= tag_shifted_event[entry];
                tag_row_queue[entry] <= tag_shifted_row[entry];
            end
        end
    end

    assign beat_event = tag_event_queue[0];
    assign beat_row = tag_row_queue[0];

endmodule
