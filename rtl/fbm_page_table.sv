// Page table: event entries and their pages, entry credits, the timeout and the page returns.
module fbm_page_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         timeout_enable,
    input  logic [15:0]  prescale,
    input  logic [5:0]   timeout,

    input  logic         roi_valid,
    input  logic [15:0]  roi_event,
    input  logic [3:0]   roi_quarter_mask,
    input  logic [15:0]  roi_row_mask,
    output logic         roi_taken,
    input  logic [3:0]   held_valid,
    input  logic [63:0]  held_event,

    input  logic [3:0]   start_valid,
    input  logic [63:0]  start_event,
    input  logic [19:0]  start_page,
    input  logic [3:0]   done_valid,
    input  logic [19:0]  done_page,
    input  logic [3:0]   done_error,

    input  logic [7:0]   rd_valid,

    output logic [3:0]   pg_credit_valid,
    output logic [127:0] release_pages,

    output logic [3:0]   work_valid,
    output logic [19:0]  work_page,
    output logic [15:0]  work_rows,
    output logic [15:0]  work_event,
    output logic [3:0]   work_wait,
    input  logic [3:0]   work_space,

    output logic [3:0]   frame_end_valid,
    output logic [19:0]  frame_end_page,
    output logic [3:0]   frame_end_error,

    input  logic [127:0] pages_read,
    input  logic [19:0]  cancel_rows,

    output logic [5:0]   entries_used,
    output logic [11:0]  rows_outstanding,
    output logic [2:0]   frames_inc,
    output logic [2:0]   frame_errors_inc,
    output logic [2:0]   duplicate_frames_inc,
    output logic         roi_claims_inc,
    output logic         roi_releases_inc,
    output logic         roi_dropped_inc,
    output logic         roi_unmatched_inc,
    output logic [2:0]   quarters_missed_inc,
    output logic         timeouts_inc
);

    localparam int ENTRIES = 36;

    localparam logic [2:0] EMPTY = 3'd0;
    localparam logic [2:0] WRITING = 3'd1;
    localparam logic [2:0] COMPLETE = 3'd2;
    localparam logic [2:0] READING = 3'd3;
    localparam logic [2:0] WRITE_READ = 3'd4;    // claimed and named, rows follow the frame end

    localparam logic [1:0] KIND_ROI = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_DONE = 2'd2;
    localparam logic [1:0] KIND_RECLAIM = 2'd3;

    // Lowest set bit through a log-depth prefix OR, because an increment would ripple.
    function automatic logic [35:0] lowest_entry(input logic [35:0] value);
        logic [35:0] prefix;
        prefix = value;
        for (int shift = 1; shift < 36; shift = shift * 2) begin
            prefix = prefix | (prefix << shift);
        end
        return value & ~(prefix << 1);
    endfunction

    function automatic logic [4:0] lowest_request(input logic [4:0] value);
        logic [4:0] prefix;
        prefix = value;
        for (int shift = 1; shift < 5; shift = shift * 2) begin
            prefix = prefix | (prefix << shift);
        end
        return value & ~(prefix << 1);
    endfunction

    function automatic logic [31:0] lowest_page(input logic [31:0] value);
        logic [31:0] prefix;
        prefix = value;
        for (int shift = 1; shift < 32; shift = shift * 2) begin
            prefix = prefix | (prefix << shift);
        end
        return value & ~(prefix << 1);
    endfunction

    // ENTRIES
    logic [ENTRIES-1:0][15:0]     entry_event;
    logic [ENTRIES-1:0]           entry_claimed;
    logic [ENTRIES-1:0][5:0]      entry_age;
    logic [ENTRIES-1:0][3:0][2:0] entry_state;
    logic [ENTRIES-1:0][3:0][4:0] entry_page;
    logic [ENTRIES-1:0]           entry_live;
    logic [ENTRIES-1:0]           entry_live_after;

    // FRAME EVENT QUEUES
    logic [3:0]        fe_valid;
    logic [3:0]        fe_start;
    logic [3:0][15:0]  fe_event;
    logic [3:0][4:0]   fe_page;
    logic [3:0]        fe_error;

    // STAGE REGISTERS
    logic                stage_valid;
    logic [1:0]          stage_kind;
    logic [1:0]          stage_quarter;
    logic [15:0]         stage_event;
    logic [4:0]          stage_page;
    logic                stage_error;
    logic [3:0]          stage_quarter_mask;
    logic [15:0]         stage_row_mask;
    logic [4:0]          stage_rows;
    logic [ENTRIES-1:0]  stage_hit;
    logic                stage_hit_any;
    logic                stage_was_claimed;
    logic                stage_alloc;
    logic                stage_alloc_promised;
    logic [5:0]          stage_alloc_index;
    logic                stage_discard;

    // CREDITS AND RECORDS
    logic [3:0]        start_pending;
    logic [3:0]        credit_held;
    logic [3:0]        promise_valid;
    logic [3:0][5:0]   promise_index;
    logic [3:0]        record_discard;
    logic [3:0][5:0]   record_index;

    // TIMEOUT
    logic [15:0]         tick_count;
    logic                tick;
    logic [ENTRIES-1:0]  expired;
    logic [ENTRIES-1:0]  named;
    logic [ENTRIES-1:0]  candidate;
    logic                reclaim_valid;
    logic [ENTRIES-1:0]  reclaim_target;

    // READ PAGES
    logic [3:0][31:0]    read_pending;
    logic [3:0][31:0]    clear_onehot;
    logic [3:0]          clear_valid;
    logic [3:0][4:0]     clear_page;

    // ------------------------------------------------------------------
    // REQUEST SELECT
    // ------------------------------------------------------------------
    logic        issue_ready;
    logic [5:0]  request;
    logic [5:0]  turn_mask;
    logic [4:0]  other_after;
    logic [4:0]  other_grant;
    logic        roi_first;
    logic [5:0]  grant;
    logic [5:0]  grant_above;
    logic        select_roi;
    logic [3:0]  select_frame;
    logic        select_any_frame;
    logic        select_reclaim;
    logic [1:0]  select_quarter;

    // A request is taken only while the second stage is idle, so the match works on registered
    // entry state instead of the decision of the request ahead.
    assign issue_ready = !stage_valid;

    // An ROI waits until every quarter that it names has room for one more work item.
    assign request[0] = roi_valid && ((roi_quarter_mask & ~work_space) == 4'd0);
    assign request[4:1] = fe_valid;
    assign request[5] = reclaim_valid;

    // ROUND ROBIN
    // The requesters take turns, starting after the one taken last, so each waits at most five
    // requests whatever the ROI rate or the other quarters send. The choice among the frame queues
    // and the timeout comes from registered state alone, and the ROI's own request, which runs
    // through the intake queue and the work space, only gates it at the end.
    assign other_after = request[5:1] & turn_mask[5:1];
    assign other_grant = (other_after != 5'd0) ? lowest_request(other_after) : lowest_request(request[5:1]);
    assign roi_first = turn_mask[0] || (other_after == 5'd0);
    assign grant[0] = request[0] && roi_first;
    assign grant[5:1] = grant[0] ? 5'd0 : other_grant;

    always_comb begin
        grant_above = '0;
        for (int r = 1; r < 6; r++) begin
            grant_above[r] = grant_above[r-1] | grant[r-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_mask <= '1;
        end else if (issue_ready && (request != 6'd0)) begin
            turn_mask <= grant_above;
        end
    end

    assign select_roi = issue_ready && grant[0];
    assign select_frame = issue_ready ? grant[4:1] : 4'd0;
    assign select_any_frame = (select_frame != 4'd0);
    assign select_reclaim = issue_ready && grant[5];

    always_comb begin
        select_quarter = 2'd0;
        for (int q = 0; q < 4; q++) begin
            if (other_grant[q]) begin
                select_quarter = 2'(q);
            end
        end
    end

    assign roi_taken = select_roi;

    for (genvar q = 0; q < 4; q++) begin : gen_frame_events
        fbm_frame_event_queue u_events (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .start_valid (start_valid[q]),
            .start_event (start_event[16*q+15:16*q]),
            .start_page  (start_page[5*q+4:5*q]),
            .done_valid  (done_valid[q]),
            .done_page   (done_page[5*q+4:5*q]),
            .done_error  (done_error[q]),
            .head_valid  (fe_valid[q]),
            .head_start  (fe_start[q]),
            .head_event  (fe_event[q]),
            .head_page   (fe_page[q]),
            .head_error  (fe_error[q]),
            .head_taken  (select_frame[q])
        );
    end

    // ------------------------------------------------------------------
    // MATCH
    // ------------------------------------------------------------------
    logic [15:0]         match_event;
    logic                match_start;
    logic                match_done;
    logic [4:0]          match_page;
    logic [ENTRIES-1:0]  event_equal;
    logic [ENTRIES-1:0]  record_hit;
    logic [ENTRIES-1:0]  hit;
    logic                hit_any;
    logic                was_claimed;
    logic                alloc;
    logic [4:0]          roi_rows;

    assign match_start = select_any_frame && fe_start[select_quarter];
    assign match_done = select_any_frame && !fe_start[select_quarter];
    assign match_event = select_roi ? roi_event : fe_event[select_quarter];
    assign match_page = fe_page[select_quarter];

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_match
        assign event_equal[e] = (entry_event[e] == match_event);
        assign record_hit[e] = !record_discard[select_quarter] && (record_index[select_quarter] == 6'(e));
    end

    // An entry whose last page is cleared by a row read in this cycle no longer matches.
    always_comb begin
        hit = '0;
        if (select_roi || match_start) begin
            hit = event_equal & entry_live_after;
        end else if (match_done) begin
            hit = record_hit;
        end else if (select_reclaim && timeout_enable) begin
            hit = reclaim_target & entry_live_after & ~entry_claimed & ~named & expired;
        end
    end

    assign hit_any = (hit != '0);
    assign was_claimed = ((hit & entry_claimed) != '0);
    assign alloc = match_start && !hit_any;

    always_comb begin
        roi_rows = '0;
        for (int r = 0; r < 16; r++) begin
            roi_rows = roi_rows + {4'd0, roi_row_mask[r]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_kind <= KIND_ROI;
            stage_hit <= '0;
            stage_hit_any <= 1'b0;
            stage_was_claimed <= 1'b0;
            stage_alloc <= 1'b0;
            stage_alloc_promised <= 1'b0;
            stage_discard <= 1'b0;
        end else begin
            stage_valid <= select_roi || select_any_frame || select_reclaim;
            if (select_roi) begin
                stage_kind <= KIND_ROI;
            end else if (match_start) begin
                stage_kind <= KIND_START;
            end else if (match_done) begin
                stage_kind <= KIND_DONE;
            end else begin
                stage_kind <= KIND_RECLAIM;
            end
            stage_hit <= hit;
            stage_hit_any <= hit_any;
            stage_was_claimed <= was_claimed;
            stage_alloc <= alloc;
            stage_alloc_promised <= alloc && promise_valid[select_quarter];
            stage_discard <= match_done && record_discard[select_quarter];
        end
    end

    always_ff @(posedge clk) begin
        stage_quarter <= select_quarter;
        stage_event <= match_event;
        stage_page <= match_page;
        stage_error <= fe_error[select_quarter];
        stage_quarter_mask <= roi_quarter_mask;
        stage_row_mask <= roi_row_mask;
        stage_rows <= roi_rows;
        stage_alloc_index <= promise_index[select_quarter];
    end

    // ------------------------------------------------------------------
    // ENTRY READ
    // ------------------------------------------------------------------
    logic [3:0][2:0]  read_state;
    logic [3:0][4:0]  read_page;
    logic             read_claimed;
    logic [5:0]       read_index;

    always_comb begin
        read_state = '0;
        read_page = '0;
        read_claimed = 1'b0;
        read_index = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            read_state = read_state | (entry_state[e] & {12{stage_hit[e]}});
            read_page = read_page | (entry_page[e] & {20{stage_hit[e]}});
            read_claimed = read_claimed | (entry_claimed[e] & stage_hit[e]);
            read_index = read_index | (6'(e) & {6{stage_hit[e]}});
        end
    end

    // ------------------------------------------------------------------
    // DECISION
    // ------------------------------------------------------------------
    logic             is_roi;
    logic             is_start;
    logic             is_done;
    logic             is_reclaim;
    logic             roi_release;
    logic             do_claim;
    logic             do_release;
    logic             join_write;
    logic             join_claimed;
    logic             duplicate;
    logic [3:0]       write_enable;
    logic [3:0][2:0]  write_state;
    logic [3:0]       free_valid;
    logic [3:0][4:0]  free_page;
    logic [3:0][4:0]  end_page;
    logic [3:0]       free_at_end;
    logic [3:0]       load_valid;
    logic [3:0]       missed;
    logic [2:0]       missed_count;

    assign is_roi = stage_valid && (stage_kind == KIND_ROI);
    assign is_start = stage_valid && (stage_kind == KIND_START);
    assign is_done = stage_valid && (stage_kind == KIND_DONE);
    assign is_reclaim = stage_valid && (stage_kind == KIND_RECLAIM);

    assign roi_release = (stage_quarter_mask == 4'd0) || (stage_row_mask == 16'd0);
    assign do_claim = is_roi && stage_hit_any && !stage_was_claimed && !roi_release;
    assign do_release = (is_roi && stage_hit_any && !stage_was_claimed && roi_release) || (is_reclaim && stage_hit_any);

    // A start into a claimed entry is written and freed at its frame end, like a duplicate, but
    // is not counted as one.
    assign join_write = is_start && !stage_alloc && (read_state[stage_quarter] == EMPTY) && !read_claimed;
    assign join_claimed = is_start && !stage_alloc && (read_state[stage_quarter] == EMPTY) && read_claimed;
    assign duplicate = is_start && !stage_alloc && (read_state[stage_quarter] != EMPTY);

    always_comb begin
        write_enable = '0;
        write_state = '0;
        free_valid = '0;
        free_page = '0;
        free_at_end = '0;
        load_valid = '0;
        missed = '0;
        work_valid = '0;
        work_wait = '0;
        frame_end_valid = '0;
        end_page = '0;
        frame_end_error = '0;

        for (int q = 0; q < 4; q++) begin
            if (do_claim && stage_quarter_mask[q]) begin
                if (read_state[q] == COMPLETE) begin
                    write_enable[q] = 1'b1;
                    write_state[q] = READING;
                    load_valid[q] = 1'b1;
                    work_valid[q] = 1'b1;
                end else if (read_state[q] == WRITING) begin
                    write_enable[q] = 1'b1;
                    write_state[q] = WRITE_READ;
                    load_valid[q] = 1'b1;
                    work_valid[q] = 1'b1;
                    work_wait[q] = 1'b1;
                end else begin
                    missed[q] = 1'b1;
                end
            end

            // A page in writing leaves the entry at once, and the quarter's frame record frees it at its end.
            if ((do_claim && !stage_quarter_mask[q]) || do_release) begin
                if (read_state[q] == COMPLETE) begin
                    write_enable[q] = 1'b1;
                    write_state[q] = EMPTY;
                    free_valid[q] = 1'b1;
                    free_page[q] = read_page[q];
                end else if (read_state[q] == WRITING) begin
                    write_enable[q] = 1'b1;
                    write_state[q] = EMPTY;
                    free_at_end[q] = 1'b1;
                end
            end
        end

        if (join_write) begin
            write_enable[stage_quarter] = 1'b1;
            write_state[stage_quarter] = WRITING;
        end

        // The entry's field can already be empty here when a release took the page in the cycle
        // before, so anything other than a frame in writing frees the page.
        if (is_done) begin
            if (stage_discard) begin
                free_valid[stage_quarter] = 1'b1;
                free_page[stage_quarter] = stage_page;
            end else if (read_state[stage_quarter] == WRITE_READ) begin
                write_enable[stage_quarter] = 1'b1;
                write_state[stage_quarter] = READING;
                frame_end_valid[stage_quarter] = 1'b1;
                end_page[stage_quarter] = stage_page;
                frame_end_error[stage_quarter] = stage_error;
            end else if ((read_state[stage_quarter] == WRITING) && !stage_error) begin
                write_enable[stage_quarter] = 1'b1;
                write_state[stage_quarter] = COMPLETE;
            end else begin
                write_enable[stage_quarter] = 1'b1;
                write_state[stage_quarter] = EMPTY;
                free_valid[stage_quarter] = 1'b1;
                free_page[stage_quarter] = stage_page;
            end
        end
    end

    // Keep the frame end page as an array written by element. A part-select with a variable base
    // becomes a select at a negative offset in the Yosys netlist, which Verilator reads wrongly.
    assign frame_end_page = end_page;

    // WORK ITEMS
    for (genvar q = 0; q < 4; q++) begin : gen_work
        assign work_page[5*q+4:5*q] = read_page[q];
    end

    assign work_rows = stage_row_mask;
    assign work_event = stage_event;

    // ------------------------------------------------------------------
    // ENTRY STORAGE
    // ------------------------------------------------------------------
    logic                alloc_write;
    logic [ENTRIES-1:0]  alloc_onehot;

    // A new entry is written by the second stage from registered fields, one edge after its match.
    // Nothing is matched in that cycle, and the entry is kept out of the next promise until it is live.
    assign alloc_write = is_start && stage_alloc_promised;

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_alloc
        assign alloc_onehot[e] = alloc_write && (stage_alloc_index == 6'(e));
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
        logic [3:0][2:0] state_after;
        logic [3:0][2:0] state_next;
        logic [3:0]      field_live;
        logic            writing;
        logic            age_restart;
        logic            age_enable;
        logic            age_clk;
        logic            event_clk;
        logic [15:0]     event_word;

        for (genvar q = 0; q < 4; q++) begin : gen_field
            logic       read_clear;
            logic       page_enable;
            logic       page_clk;
            logic [4:0] page_word;

            assign read_clear = clear_valid[q] && (entry_state[e][q] == READING) && (entry_page[e][q] == clear_page[q]);
            assign field_live[q] = (entry_state[e][q] != EMPTY) && !read_clear;

            always_comb begin
                if (stage_hit[e] && write_enable[q]) begin
                    state_after[q] = write_state[q];
                end else if (read_clear) begin
                    state_after[q] = EMPTY;
                end else begin
                    state_after[q] = entry_state[e][q];
                end
            end

            always_comb begin
                if (alloc_onehot[e]) begin
                    state_next[q] = (stage_quarter == 2'(q)) ? WRITING : EMPTY;
                end else begin
                    state_next[q] = state_after[q];
                end
            end

            // PAGE
            assign page_enable = (alloc_onehot[e] || (stage_hit[e] && join_write)) && (stage_quarter == 2'(q));

            fbm_clock_gate u_page_gate (
                .clk         (clk),
                .enable      (page_enable),
                .test_enable (scan_en),
                .gated_clk   (page_clk)
            );

            always_ff @(posedge page_clk) begin
                page_word <= stage_page;
            end

            assign entry_page[e][q] = page_word;
        end

        assign entry_live[e] = (entry_state[e] != '0);
        assign entry_live_after[e] = (field_live != '0);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_state[e] <= '0;
                entry_claimed[e] <= 1'b0;
            end else begin
                entry_state[e] <= state_next;
                if (alloc_onehot[e]) begin
                    entry_claimed[e] <= 1'b0;
                end else if ((select_roi || select_reclaim) && hit[e]) begin
                    entry_claimed[e] <= 1'b1;
                end
            end
        end

        // AGE
        // The age stays at 0 while a page of the entry is being written, so the timeout counts from the end
        // of the event's last frame. A join restarts it at its own edge too, because the registered state
        // shows the new page only from the next one, where the timeout could already match the old age.
        always_comb begin
            writing = 1'b0;
            for (int q = 0; q < 4; q++) begin
                writing = writing | (entry_state[e][q] == WRITING);
            end
        end

        assign age_restart = alloc_onehot[e] || writing || (stage_hit[e] && join_write);
        assign age_enable = age_restart || (tick && entry_live[e] && (entry_age[e] != 6'd63));

        fbm_clock_gate u_age_gate (
            .clk         (clk),
            .enable      (age_enable),
            .test_enable (scan_en),
            .gated_clk   (age_clk)
        );

        always_ff @(posedge age_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_age[e] <= '0;
            end else begin
                entry_age[e] <= age_restart ? 6'd0 : entry_age[e] + 6'd1;
            end
        end

        // EVENT
        fbm_clock_gate u_event_gate (
            .clk         (clk),
            .enable      (alloc_onehot[e]),
            .test_enable (scan_en),
            .gated_clk   (event_clk)
        );

        always_ff @(posedge event_clk) begin
            event_word <= stage_event;
        end

        assign entry_event[e] = event_word;
    end

    // ------------------------------------------------------------------
    // FRAME RECORDS AND ENTRY CREDITS
    // ------------------------------------------------------------------
    logic [ENTRIES-1:0] promised;
    logic [ENTRIES-1:0] reservable;
    logic [ENTRIES-1:0] reserve_onehot;
    logic [5:0]         reserve_index;
    logic [3:0]         reserve_quarter;

    always_comb begin
        promised = '0;
        for (int q = 0; q < 4; q++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (promise_valid[q] && (promise_index[q] == 6'(e))) begin
                    promised[e] = 1'b1;
                end
            end
        end
    end

    assign reservable = ~entry_live & ~promised & ~alloc_onehot;
    assign reserve_onehot = lowest_entry(reservable);

    always_comb begin
        reserve_index = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            reserve_index = reserve_index | (6'(e) & {6{reserve_onehot[e]}});
        end
    end

    // One promise is made per cycle, to the lowest quarter without one.
    assign reserve_quarter[0] = !promise_valid[0];
    assign reserve_quarter[1] = !promise_valid[1] && promise_valid[0];
    assign reserve_quarter[2] = !promise_valid[2] && (promise_valid[1:0] == 2'b11);
    assign reserve_quarter[3] = !promise_valid[3] && (promise_valid[2:0] == 3'b111);

    for (genvar q = 0; q < 4; q++) begin : gen_credit
        logic start_match;

        assign start_match = select_frame[q] && fe_start[q];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                start_pending[q] <= 1'b0;
                credit_held[q] <= 1'b0;
                promise_valid[q] <= 1'b0;
                pg_credit_valid[q] <= 1'b0;
                record_discard[q] <= 1'b1;
            end else begin
                if (start_valid[q]) begin
                    start_pending[q] <= 1'b1;
                end else if (start_match) begin
                    start_pending[q] <= 1'b0;
                end

                // A start that joins an entry leaves the promise standing, and the credit goes out again.
                pg_credit_valid[q] <= promise_valid[q] && !credit_held[q] && !start_pending[q];
                if (promise_valid[q] && !credit_held[q] && !start_pending[q]) begin
                    credit_held[q] <= 1'b1;
                end else if (start_valid[q]) begin
                    credit_held[q] <= 1'b0;
                end

                if (start_match && alloc) begin
                    promise_valid[q] <= 1'b0;
                end else if (reserve_quarter[q] && (reservable != '0)) begin
                    promise_valid[q] <= 1'b1;
                end

                if (is_start && (stage_quarter == 2'(q))) begin
                    record_discard[q] <= duplicate || join_claimed;
                end else if (free_at_end[q]) begin
                    record_discard[q] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reserve_quarter[q]) begin
                promise_index[q] <= reserve_index;
            end
            if (is_start && (stage_quarter == 2'(q))) begin
                record_index[q] <= stage_alloc ? stage_alloc_index : read_index;
            end
        end
    end

    // ------------------------------------------------------------------
    // AGE AND TIMEOUT
    // ------------------------------------------------------------------
    assign tick = (tick_count >= prescale);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count <= '0;
        end else if (tick) begin
            tick_count <= '0;
        end else begin
            tick_count <= tick_count + 16'd1;
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_expired
        assign expired[e] = (entry_age[e] >= timeout);
    end

    // An entry that an ROI in the intake names is kept, however long that ROI waits for work space, because
    // the ROI was accepted in time and its lookup must still find the entry.
    always_comb begin
        named = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            for (int s = 0; s < 4; s++) begin
                if (held_valid[s] && (entry_event[e] == held_event[16*s+:16])) begin
                    named[e] = 1'b1;
                end
            end
        end
    end

    assign candidate = entry_live & ~entry_claimed & ~named & expired & {ENTRIES{timeout_enable}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reclaim_valid <= 1'b0;
            reclaim_target <= '0;
        end else if (!reclaim_valid || select_reclaim || ((reclaim_target & candidate) == '0)) begin
            reclaim_valid <= (candidate != '0) && !select_reclaim;
            reclaim_target <= lowest_entry(candidate);
        end
    end

    // ------------------------------------------------------------------
    // READ PAGES
    // ------------------------------------------------------------------
    for (genvar q = 0; q < 4; q++) begin : gen_read_pages
        // A page whose rows have all been read is cleared from its entry and freed one per cycle,
        // so each entry compares against a single registered page per quarter.
        logic [31:0] pending_after;
        logic [31:0] select_next;
        logic [4:0]  select_page;

        assign pending_after = read_pending[q] | pages_read[32*q+31:32*q];
        assign select_next = lowest_page(pending_after);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_pending[q] <= '0;
                clear_onehot[q] <= '0;
                clear_valid[q] <= 1'b0;
            end else begin
                read_pending[q] <= pending_after & ~select_next;
                clear_onehot[q] <= select_next;
                clear_valid[q] <= (pending_after != 32'd0);
            end
        end

        always_comb begin
            select_page = '0;
            for (int p = 0; p < 32; p++) begin
                select_page = select_page | (5'(p) & {5{select_next[p]}});
            end
        end

        always_ff @(posedge clk) begin
            clear_page[q] <= select_page;
        end

        assign release_pages[32*q+31:32*q] = clear_onehot[q] | (free_valid[q] ? (32'd1 << free_page[q]) : 32'd0);
    end

    // ------------------------------------------------------------------
    // STATUS AND EVENT COUNTS
    // ------------------------------------------------------------------
    logic [6:0] load_rows;
    logic [3:0] read_rows;
    logic [6:0] cancel_sum;
    logic [5:0] live_count;

    always_comb begin
        load_rows = '0;
        read_rows = '0;
        cancel_sum = '0;
        missed_count = '0;
        for (int q = 0; q < 4; q++) begin
            load_rows = load_rows + (load_valid[q] ? {2'd0, stage_rows} : 7'd0);
            cancel_sum = cancel_sum + {2'd0, cancel_rows[5*q+:5]};
            missed_count = missed_count + {2'd0, missed[q]};
        end
        for (int l = 0; l < 8; l++) begin
            read_rows = read_rows + {3'd0, rd_valid[l]};
        end
        live_count = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            live_count = live_count + {5'd0, entry_live[e]};
        end
    end

    // The row sums are registered before they reach the total, so the 12-bit add is off the path from
    // the match, which was the worst path at placement. The status word lags by one cycle.
    logic [6:0] load_rows_sum;
    logic [3:0] read_rows_sum;
    logic [6:0] cancel_rows_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_rows_sum <= '0;
            read_rows_sum <= '0;
            cancel_rows_sum <= '0;
        end else begin
            load_rows_sum <= load_rows;
            read_rows_sum <= read_rows;
            cancel_rows_sum <= cancel_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entries_used <= '0;
            rows_outstanding <= '0;
            frames_inc <= '0;
            frame_errors_inc <= '0;
            duplicate_frames_inc <= '0;
            roi_claims_inc <= 1'b0;
            roi_releases_inc <= 1'b0;
            roi_dropped_inc <= 1'b0;
            roi_unmatched_inc <= 1'b0;
            quarters_missed_inc <= '0;
            timeouts_inc <= 1'b0;
        end else begin
            entries_used <= live_count;
            rows_outstanding <= rows_outstanding + {5'd0, load_rows_sum} - {8'd0, read_rows_sum} - {5'd0, cancel_rows_sum};
            frames_inc <= {2'd0, is_done && !stage_error};
            frame_errors_inc <= {2'd0, is_done && stage_error};
            duplicate_frames_inc <= {2'd0, duplicate};
            roi_claims_inc <= do_claim;
            roi_releases_inc <= is_roi && stage_hit_any && !stage_was_claimed && roi_release;
            roi_dropped_inc <= is_roi && stage_hit_any && stage_was_claimed;
            roi_unmatched_inc <= is_roi && !stage_hit_any;
            quarters_missed_inc <= missed_count;
            timeouts_inc <= is_reclaim && stage_hit_any;
        end
    end

endmodule
