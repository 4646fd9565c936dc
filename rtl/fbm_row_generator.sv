// Row command generator of one quarter, with its queue of claimed work and the lane credits.
module fbm_row_generator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push_valid,
    input  logic [4:0]  push_page,
    input  logic [15:0] push_rows,
    input  logic [15:0] push_event,
    input  logic        push_wait,
    output logic        push_space,

    input  logic        frame_end_valid,
    input  logic [4:0]  frame_end_page,
    input  logic        frame_end_error,

    input  logic [1:0]  rd_valid,
    input  logic [9:0]  rd_page,

    output logic [31:0] pages_read,      // pages whose last row has been read this cycle
    output logic [4:0]  cancel_rows,     // rows of a cancelled item, never commanded

    output logic        gc_valid,
    output logic        gc_lane,
    output logic [4:0]  gc_page,
    output logic [3:0]  gc_row,
    output logic [15:0] gc_event
);

    localparam int QUEUE_DEPTH = 4;
    localparam int POINTER_WIDTH = 2;
    localparam int ITEM_WIDTH = 37;

    // QUEUE
    logic [POINTER_WIDTH-1:0]               write_pointer;
    logic [POINTER_WIDTH-1:0]               read_pointer;
    logic [POINTER_WIDTH:0]                 count;
    logic [POINTER_WIDTH:0]                 count_next;
    logic [QUEUE_DEPTH-1:0][ITEM_WIDTH-1:0] slot;
    logic                                   queue_push;
    logic                                   queue_pop;

    // PARKED ITEM
    logic                  park_write;
    logic                  parked_valid;
    logic                  parked_ready;     // its frame has ended
    logic                  parked_ready_next;
    logic                  parked_cancel;    // its frame ended in error
    logic [ITEM_WIDTH-1:0] parked_item;
    logic                  parked_frame_end;

    // CURRENT ITEM
    logic                  current_valid;
    logic [ITEM_WIDTH-1:0] current_item;

    // SOURCE
    logic                  source_valid;
    logic                  source_from_parked;
    logic                  source_from_queue;
    logic                  source_from_push;
    logic [ITEM_WIDTH-1:0] source_item;
    logic                  source_cancel;
    logic [4:0]            source_page;
    logic [15:0]           source_rows;

    // ISSUE
    logic             last_lane;
    logic [1:0]       lane_ready;
    logic             issue;
    logic             issue_lane;
    logic [15:0]      row_onehot;
    logic [3:0]       row_index;
    logic [15:0]      rows_left;
    logic             retire;
    logic [4:0]       rows_count;

    // ROWS IN FLIGHT
    logic [1:0][3:0][4:0] flight_page;
    logic [1:0][3:0]      flight_last;
    logic [1:0][1:0]      flight_write;
    logic [1:0][1:0]      flight_read;
    logic [1:0][2:0]      flight_count;
    logic [1:0]           retire_last;
    logic [1:0][4:0]      retire_page;
    logic [1:0]           retire_read;
    logic [1:0][3:0]      mark_move;
    logic [31:0]          read_vector;

    // Lowest set bit through a log-depth prefix OR, because an increment would ripple.
    function automatic logic [15:0] lowest_row(input logic [15:0] value);
        logic [15:0] prefix;
        prefix = value;
        for (int shift = 1; shift < 16; shift = shift * 2) begin
            prefix = prefix | (prefix << shift);
        end
        return value & ~(prefix << 1);
    endfunction

    // SPACE
    // A parked item whose frame has ended is served before anything else is taken, so no second
    // item can arrive to wait while it is still there. The flag is registered from the next state,
    // because the page table that reads it is placed far from most generators along the band.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_space <= 1'b1;
        end else begin
            push_space <= (count_next <= (POINTER_WIDTH + 1)'(QUEUE_DEPTH - 2)) && !parked_ready_next;
        end
    end

    // PARKED ITEM
    // An item whose frame is still being written waits here, outside the queue, so the items behind
    // it go on. A quarter writes one frame at a time, so at most one item waits.
    assign park_write = push_valid && push_wait;
    assign parked_frame_end = frame_end_valid && (frame_end_page == parked_item[4:0]);

    always_comb begin
        if (park_write || source_from_parked) begin
            parked_ready_next = 1'b0;
        end else if (parked_valid && !parked_ready && parked_frame_end) begin
            parked_ready_next = 1'b1;
        end else begin
            parked_ready_next = parked_ready;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parked_valid <= 1'b0;
            parked_ready <= 1'b0;
            parked_cancel <= 1'b0;
        end else if (park_write) begin
            parked_valid <= 1'b1;
            parked_ready <= 1'b0;
            parked_cancel <= 1'b0;
        end else if (source_from_parked) begin
            parked_valid <= 1'b0;
            parked_ready <= 1'b0;
            parked_cancel <= 1'b0;
        end else if (parked_valid && !parked_ready && parked_frame_end) begin
            parked_ready <= 1'b1;
            parked_cancel <= frame_end_error;
        end
    end

    logic park_clk;

    fbm_clock_gate u_park_gate (
        .clk         (clk),
        .enable      (park_write),
        .test_enable (scan_en),
        .gated_clk   (park_clk)
    );

    always_ff @(posedge park_clk) begin
        parked_item <= {push_event, push_rows, push_page};
    end

    // SOURCE SELECT
    // An item goes straight to issue when nothing is ahead of it, so the first row of a claim
    // reaches the gc_ register in the cycle after the match.
    assign source_from_parked = !current_valid && parked_ready;
    assign source_from_queue = !current_valid && !parked_ready && (count != '0);
    assign source_from_push = !current_valid && !parked_ready && (count == '0) && push_valid && !push_wait;
    assign source_valid = current_valid || source_from_parked || source_from_queue || source_from_push;

    always_comb begin
        if (current_valid) begin
            source_item = current_item;
        end else if (parked_ready) begin
            source_item = parked_item;
        end else if (count != '0) begin
            source_item = slot[read_pointer];
        end else begin
            source_item = {push_event, push_rows, push_page};
        end
    end

    assign source_cancel = source_from_parked && parked_cancel;
    assign source_page = source_item[4:0];
    assign source_rows = source_item[20:5];

    // LANE AND ROW
    // A lane's command credits are the four places of its flight list, free at reset.
    assign lane_ready[0] = (flight_count[0] != 3'd4);
    assign lane_ready[1] = (flight_count[1] != 3'd4);
    assign issue = source_valid && !source_cancel && (lane_ready != 2'b00);
    assign issue_lane = lane_ready[!last_lane] ? !last_lane : last_lane;

    assign row_onehot = lowest_row(source_rows);
    assign rows_left = source_rows & ~row_onehot;

    always_comb begin
        row_index = '0;
        for (int r = 0; r < 16; r++) begin
            row_index = row_index | (4'(r) & {4{row_onehot[r]}});
        end
    end

    always_comb begin
        rows_count = '0;
        for (int r = 0; r < 16; r++) begin
            rows_count = rows_count + {4'd0, source_rows[r]};
        end
    end

    // A cancelled item (its frame ended in error) is dropped, and its page counts as read.
    assign retire = source_valid && (source_cancel || (issue && (rows_left == 16'd0)));

    assign queue_push = push_valid && !push_wait && !source_from_push;
    assign queue_pop = source_from_queue;

    // CURRENT ITEM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else begin
            current_valid <= source_valid && !retire;
        end
    end

    always_ff @(posedge clk) begin
        if (source_valid) begin
            current_item <= {source_item[36:21], issue ? rows_left : source_rows, source_page};
        end
    end

    // QUEUE POINTERS
    assign count_next = count + {{POINTER_WIDTH{1'b0}}, queue_push} - {{POINTER_WIDTH{1'b0}}, queue_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (queue_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count_next;
        end
    end

    // QUEUE SLOTS
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_slot
        logic                  slot_write;
        logic                  slot_clk;
        logic [ITEM_WIDTH-1:0] slot_word;

        assign slot_write = queue_push && (write_pointer == POINTER_WIDTH'(i));

        fbm_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_write),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_word <= {push_event, push_rows, push_page};
        end

        assign slot[i] = slot_word;
    end

    // LANE TURN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_lane <= 1'b1;
        end else if (issue) begin
            last_lane <= issue_lane;
        end
    end

    // COMMAND REGISTER
    logic command_clk;

    fbm_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        gc_lane <= issue_lane;
        gc_page <= source_page;
        gc_row <= row_index;
        gc_event <= source_item[36:21];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gc_valid <= 1'b0;
        end else begin
            gc_valid <= issue;
        end
    end

    // ------------------------------------------------------------------
    // ROWS IN FLIGHT
    // ------------------------------------------------------------------
    // A lane finishes its commands in order, so each lane keeps the pages of its commands in
    // issue order, and rd_valid retires the oldest. The last command of an item carries a mark.
    // When the marked command finishes while the other lane still holds a command of the same
    // page, the mark moves to the youngest of those, and the page is read once the mark retires.

    for (genvar l = 0; l < 2; l++) begin : gen_flight
        localparam int OTHER = 1 - l;

        logic [3:0] other_match;

        assign retire_last[l] = rd_valid[l] && flight_last[l][flight_read[l]];
        assign retire_page[l] = rd_page[5*l+4:5*l];

        // Commands of the other lane that stay in flight after this cycle, by age from its oldest.
        for (genvar k = 0; k < 4; k++) begin : gen_match
            logic [1:0] index;

            assign index = flight_read[OTHER] + 2'(k);
            assign other_match[k] = (3'(k) < flight_count[OTHER]) && !(k == 0 && rd_valid[OTHER])
                                  && (flight_page[OTHER][index] == retire_page[l]);
        end

        assign retire_read[l] = retire_last[l] && (other_match == 4'd0);

        always_comb begin
            mark_move[OTHER] = '0;
            for (int k = 3; k >= 0; k--) begin
                if (retire_last[l] && other_match[k] && (mark_move[OTHER] == 4'd0)) begin
                    mark_move[OTHER][2'(flight_read[OTHER] + 2'(k))] = 1'b1;
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                flight_write[l] <= '0;
                flight_read[l] <= '0;
                flight_count[l] <= '0;
                flight_last[l] <= '0;
            end else begin
                if (issue && (issue_lane == 1'(l))) begin
                    flight_write[l] <= flight_write[l] + 2'd1;
                end
                if (rd_valid[l]) begin
                    flight_read[l] <= flight_read[l] + 2'd1;
                end
                flight_count[l] <= flight_count[l] + {2'd0, issue && (issue_lane == 1'(l))} - {2'd0, rd_valid[l]};
                for (int k = 0; k < 4; k++) begin
                    if (issue && (issue_lane == 1'(l)) && (flight_write[l] == 2'(k))) begin
                        flight_last[l][k] <= (rows_left == 16'd0);
                    end else if (mark_move[l][k]) begin
                        flight_last[l][k] <= 1'b1;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (issue && (issue_lane == 1'(l))) begin
                flight_page[l][flight_write[l]] <= source_page;
            end
        end
    end

    always_comb begin
        read_vector = '0;
        for (int l = 0; l < 2; l++) begin
            if (retire_read[l]) begin
                read_vector[retire_page[l]] = 1'b1;
            end
        end
        if (source_valid && source_cancel) begin
            read_vector[source_page] = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pages_read <= '0;
            cancel_rows <= '0;
        end else begin
            pages_read <= read_vector;
            cancel_rows <= (source_valid && source_cancel) ? rows_count : 5'd0;
        end
    end

endmodule
