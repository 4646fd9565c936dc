// Writes each frame of the quarter's stream into its page, one word per cycle.
module fbm_frame_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fs_valid,
    output logic        fs_ready,
    input  logic [63:0] fs_data,
    input  logic [15:0] fs_event,
    input  logic        fs_last,

    input  logic        pg_page_valid,
    input  logic [4:0]  pg_page,
    input  logic        pg_credit_valid,

    output logic        fe_start_valid,
    output logic [15:0] fe_start_event,
    output logic [4:0]  fe_start_page,
    output logic        fe_done_valid,
    output logic [4:0]  fe_done_page,
    output logic        fe_done_error,

    output logic        write_valid,
    output logic [1:0]  write_bank,
    output logic [9:0]  write_address,
    output logic [63:0] write_data,

    output logic        write_expected,
    output logic [1:0]  write_expected_bank
);

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        FRAME = 2'd1,
        DROP  = 2'd2
    } frame_state_t;

    frame_state_t state;
    frame_state_t state_next;

    logic       page_offer_valid;
    logic [4:0] page_offer;
    logic       credit_offer;

    logic       page_held;
    logic [4:0] held_page;
    logic       credit_held;
    logic       page_held_next;
    logic       credit_held_next;
    logic [4:0] active_page;
    logic [4:0] frame_page;

    logic [6:0] word_count;     // index of the next beat in the frame
    logic       accept;
    logic       start;
    logic       beat_written;
    logic       at_last_word;
    logic       frame_end;
    logic       framing_error;

    logic       write_end;
    logic       write_error;

    // PAGE AND CREDIT PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_offer_valid <= 1'b0;
            credit_offer <= 1'b0;
        end else begin
            page_offer_valid <= pg_page_valid;
            credit_offer <= pg_credit_valid;
        end
    end

    always_ff @(posedge clk) begin
        page_offer <= pg_page;
    end

    // HANDSHAKE
    // fs_valid and fs_last reach the fs_ready register through a few gates. Ready must fall
    // right after the last beat of a frame when no page or credit is held, and must stay high
    // inside a frame, so it depends on whether that beat is taken at this edge.
    assign accept = fs_valid && fs_ready;
    assign start = accept && (state == IDLE);
    assign beat_written = accept && (state != DROP);
    assign at_last_word = (word_count == 7'd127);
    assign frame_end = beat_written && (fs_last || at_last_word);
    assign framing_error = frame_end && (fs_last != at_last_word);

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start && !frame_end)
                    state_next = FRAME;
            end
            FRAME: begin
                if (frame_end && fs_last)
                    state_next = IDLE;
                else if (frame_end)
                    state_next = DROP;
            end
            DROP: begin
                if (accept && fs_last)
                    state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign page_held_next = (page_held && !start) || page_offer_valid;
    assign credit_held_next = (credit_held && !start) || credit_offer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            word_count <= 7'd0;
            page_held <= 1'b0;
            credit_held <= 1'b0;
            fs_ready <= 1'b0;
        end else begin
            state <= state_next;
            if (frame_end)
                word_count <= 7'd0;
            else if (beat_written)
                word_count <= word_count + 7'd1;
            page_held <= page_held_next;
            credit_held <= credit_held_next;
            fs_ready <= (state_next != IDLE) || (page_held_next && credit_held_next);
        end
    end

    // PAGES
    always_ff @(posedge clk) begin
        if (page_offer_valid)
            held_page <= page_offer;
        if (start)
            active_page <= held_page;
    end

    assign frame_page = (state == IDLE) ? held_page : active_page;

    // WRITE REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_end <= 1'b0;
        end else begin
            write_valid <= beat_written;
            write_end <= frame_end;
        end
    end

    always_ff @(posedge clk) begin
        write_bank <= word_count[1:0];
        write_address <= {frame_page, word_count[6:2]};
        write_data <= fs_data;
        write_error <= framing_error;
    end

    // The lanes are told of a write only inside a frame. Announcing the first beat would make
    // an idle writer that holds a page push bank 0 to the end of every row and delay its first
    // beat. A lane that asks for bank 0 in the cycle of a first beat loses one cycle instead.
    assign write_expected = (state == FRAME);
    assign write_expected_bank = word_count[1:0];

    // FRAME EVENTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_start_valid <= 1'b0;
            fe_done_valid <= 1'b0;
        end else begin
            fe_start_valid <= start;
            fe_done_valid <= write_end;
        end
    end

    // The done report leaves one cycle after the write register, when the SRAM holds the word.
    always_ff @(posedge clk) begin
        fe_start_event <= fs_event;
        fe_start_page <= held_page;
        fe_done_page <= write_address[9:5];
        fe_done_error <= write_error;
    end

endmodule
