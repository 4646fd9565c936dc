// Reads the eight words of each row command around the frame write.
module fbm_read_lane #(
    parameter int LANE         = 0,
    parameter int RETURN_DEPTH = 12
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             command_valid,
    input  logic [4:0]       command_page,
    input  logic [3:0]       command_row,
    input  logic [15:0]      command_event,

    input  logic             write_expected,
    input  logic [1:0]       write_expected_bank,

    output logic             request_valid,
    output logic [1:0]       request_bank,
    output logic [9:0]       request_address,
    input  logic             grant,

    input  logic [3:0][63:0] bank_data,
    input  logic             beat_taken,

    output logic             tag_push,
    output logic [15:0]      tag_event,
    output logic [3:0]       tag_row,

    output logic             word_valid,
    output logic [3:0]       word_slot,
    output logic [63:0]      word_data,

    output logic             done_valid,
    output logic [4:0]       done_page
);

    localparam int QUEUE_DEPTH = 3;   // behind the current row, four commands in all

    logic [QUEUE_DEPTH-1:0]       queue_valid;
    logic [QUEUE_DEPTH-1:0][4:0]  queue_page;
    logic [QUEUE_DEPTH-1:0][3:0]  queue_row;
    logic [QUEUE_DEPTH-1:0][15:0] queue_event;
    logic [QUEUE_DEPTH-1:0]       shifted_valid;
    logic [QUEUE_DEPTH-1:0][4:0]  shifted_page;
    logic [QUEUE_DEPTH-1:0][3:0]  shifted_row;
    logic [QUEUE_DEPTH-1:0][15:0] shifted_event;
    logic [QUEUE_DEPTH-1:0]       queue_fill;
    logic                         queue_pop;
    logic                         queue_push;

    logic        current_valid;
    logic [4:0]  current_page;
    logic [3:0]  current_row;
    logic [7:0]  remaining;      // words of the row not yet read
    logic [4:0]  room;           // free return buffer slots counted from word 0 of the row
    logic [3:0]  base_slot;      // return buffer slot of word 0 of the row

    logic        load;
    logic [4:0]  source_page;
    logic [3:0]  source_row;
    logic [15:0] source_event;
    logic        row_done;
    logic [7:0]  request_mask;
    logic [7:0]  granted_mask;

    logic        current_valid_next;
    logic [4:0]  current_page_next;
    logic [3:0]  current_row_next;
    logic [7:0]  remaining_next;
    logic [4:0]  room_next;
    logic [4:0]  base_sum;
    logic [3:0]  base_slot_next;

    logic [7:0]  window;
    logic [7:0]  available;
    logic [3:0]  bank_available;
    logic        choice_valid;
    logic [1:0]  choice_bank;
    logic        choice_upper;

    logic        request_upper;

    logic        sampled_valid;
    logic [1:0]  sampled_bank;
    logic [3:0]  sampled_slot;
    logic [4:0]  slot_sum;
    logic [3:0]  slot_of_word;
    logic [1:0]  word_bank;

    // GRANT
    always_comb begin
        request_mask = 8'd0;
        request_mask[{request_upper, request_bank}] = 1'b1;
    end

    assign granted_mask = grant ? request_mask : 8'd0;
    assign row_done = grant && ((remaining & ~request_mask) == 8'd0);

    // COMMAND QUEUE
    assign load = (!current_valid || row_done) && (queue_valid[0] || command_valid);
    assign source_page = queue_valid[0] ? queue_page[0] : command_page;
    assign source_row = queue_valid[0] ? queue_row[0] : command_row;
    assign source_event = queue_valid[0] ? queue_event[0] : command_event;

    assign queue_pop = load && queue_valid[0];
    assign queue_push = command_valid && !(load && !queue_valid[0]);

    always_comb begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (queue_pop && entry < QUEUE_DEPTH - 1) begin
                shifted_valid[entry] = queue_valid[entry + 1];
                shifted_page[entry] = queue_page[entry + 1];
                shifted_row[entry] = queue_row[entry + 1];
                shifted_event[entry] = queue_event[entry + 1];
            end else begin
                shifted_valid[entry] = queue_valid[entry] && !queue_pop;
                shifted_page[entry] = queue_page[entry];
                shifted_row[entry] = queue_row[entry];
                shifted_event[entry] = queue_event[entry];
            end
        end
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (entry == 0)
                queue_fill[entry] = queue_push && !shifted_valid[entry];
            else
                queue_fill[entry] = queue_push && !shifted_valid[entry] && shifted_valid[entry - 1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            queue_valid <= '0;
        else
            queue_valid <= shifted_valid | queue_fill;
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (queue_fill[entry]) begin
                queue_page[entry] <= command_page;
                queue_row[entry] <= command_row;
                queue_event[entry] <= command_event;
            end else begin
                queue_page[entry] <= shifted_page[entry];
                queue_row[entry] <= shifted_row[entry];
                queue_event[entry] <= shifted_event[entry];
            end
        end
    end

    // CURRENT ROW
    assign current_valid_next = (current_valid && !row_done) || load;
    assign current_page_next = load ? source_page : current_page;
    assign current_row_next = load ? source_row : current_row;
    assign remaining_next = load ? 8'hFF : (remaining & ~granted_mask);

    // Every word of a row has needed room above its index, so room is at least 8 at row_done.
    assign room_next = room + (beat_taken ? 5'd2 : 5'd0) - (row_done ? 5'd8 : 5'd0);

    assign base_sum = {1'b0, base_slot} + 5'd8;
    assign base_slot_next = !row_done ? base_slot
                          : (base_sum >= 5'(RETURN_DEPTH)) ? 4'(base_sum - 5'(RETURN_DEPTH))
                          : base_sum[3:0];

    assign tag_push = load;
    assign tag_event = source_event;
    assign tag_row = source_row;

    // BANK CHOICE
    // A word is requested only while its index is below room, which reserves its return
    // buffer slot for as long as it is in flight.
    // With a frame being written, lane 0 takes the bank after the write and lane 1 the bank
    // before it. Both then sweep with the write, so they meet neither it nor each other and
    // each reads a row in eight cycles. Without a write the lowest word goes first.
    always_comb begin
        logic [1:0] order_bank;

        for (int word = 0; word < 8; word++)
            window[word] = (room_next > 5'(word));
        available = remaining_next & window;
        for (int bank = 0; bank < 4; bank++)
            bank_available[bank] = available[bank] || available[bank + 4];

        order_bank = 2'd0;
        choice_valid = |available;
        choice_bank = 2'd0;
        choice_upper = 1'b0;
        if (write_expected) begin
            for (int step = 3; step >= 0; step--) begin
                if (LANE == 0)
                    order_bank = write_expected_bank + 2'(step + 1);
                else
                    order_bank = write_expected_bank - 2'(step + 1);
                if (bank_available[order_bank]) begin
                    choice_bank = order_bank;
                    choice_upper = !available[{1'b0, order_bank}];
                end
            end
        end else begin
            for (int word = 7; word >= 0; word--) begin
                if (available[word]) begin
                    choice_bank = 2'(word);
                    choice_upper = (word >= 4);
                end
            end
        end
    end

    // ROW STATE AND REQUEST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            remaining <= 8'd0;
            room <= 5'(RETURN_DEPTH);
            base_slot <= 4'd0;
            request_valid <= 1'b0;
        end else begin
            current_valid <= current_valid_next;
            remaining <= remaining_next;
            room <= room_next;
            base_slot <= base_slot_next;
            request_valid <= choice_valid;
        end
    end

    always_ff @(posedge clk) begin
        current_page <= current_page_next;
        current_row <= current_row_next;
        request_bank <= choice_bank;
        request_upper <= choice_upper;
    end

    // Word w of row r of page p sits at 32p + 2r + w/4 in bank w mod 4.
    assign request_address = {current_page, current_row, request_upper};

    // READ PIPELINE
    assign slot_sum = {1'b0, base_slot} + {1'b0, request_upper, request_bank};
    assign slot_of_word = (slot_sum >= 5'(RETURN_DEPTH)) ? 4'(slot_sum - 5'(RETURN_DEPTH)) : slot_sum[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_valid <= 1'b0;
            word_valid <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            sampled_valid <= grant;
            word_valid <= sampled_valid;
            done_valid <= row_done;
        end
    end

    always_ff @(posedge clk) begin
        sampled_bank <= request_bank;
        sampled_slot <= slot_of_word;
        word_bank <= sampled_bank;
        word_slot <= sampled_slot;
        done_page <= current_page;
    end

    // The bank mux comes after the read registers.
    assign word_data = bank_data[word_bank];

endmodule
