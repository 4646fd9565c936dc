`timescale 1ns/1ps

module fbm_tb;
    import fbm_tb_pkg::*;

    // SETTINGS AND CLOCKS

    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 10.0;
    int    watchdog_cycles = 40000;

    logic clk = 0;
    logic axi_clk = 0;
    int   cycle = 0;

    // axi_clk is clk divided by two. Both edges are made in this one process so that the
    // two domains see a common edge in the same time step, as they do in the chip.
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1;
            axi_clk = ~axi_clk;
            #(period_ns / 2.0);
            clk = 0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    logic [31:0] random_state;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    int failures = 0;

    function automatic void fail(string text);
        failures++;
        if (failures <= 25)
            $display("FAIL %0d ns [%s] %s", $time, test_name, text);
    endfunction

    // DESIGN

    logic rst_n = 1;
    logic axi_rst_n = 1;

    logic        fs_valid [4];
    logic        fs_ready [4];
    logic [63:0] fs_data [4];
    logic [15:0] fs_event [4];
    logic        fs_last [4];

    logic        roi_valid = 0;
    logic        roi_ready;
    logic [15:0] roi_event = 0;
    logic [3:0]  roi_quarter_mask = 0;
    logic [15:0] roi_row_mask = 0;

    logic         go_valid;
    logic         go_ready = 1;
    logic [127:0] go_data;
    logic [15:0]  go_event;
    logic [1:0]   go_quarter;
    logic [3:0]   go_row;
    logic [1:0]   go_beat;

    logic        aw_offer = 0;
    logic        w_offer = 0;
    logic        ar_offer = 0;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = 0;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = 0;
    logic [3:0]  s_axi_wstrb = 0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = 0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic [7:0] scan_out;

    // The master drops every offer at once while axi_rst_n is low.
    assign s_axi_awvalid = aw_offer && axi_rst_n;
    assign s_axi_wvalid = w_offer && axi_rst_n;
    assign s_axi_arvalid = ar_offer && axi_rst_n;

    initial
        for (int q = 0; q < 4; q++) begin
            fs_valid[q] = 0;
            fs_data[q] = 0;
            fs_event[q] = 0;
            fs_last[q] = 0;
        end

    fbm dut (
        .clk              (clk),
        .axi_clk          (axi_clk),
        .rst_n            (rst_n),
        .axi_rst_n        (axi_rst_n),
        .fs0_valid        (fs_valid[0]),
        .fs0_ready        (fs_ready[0]),
        .fs0_data         (fs_data[0]),
        .fs0_event        (fs_event[0]),
        .fs0_last         (fs_last[0]),
        .fs1_valid        (fs_valid[1]),
        .fs1_ready        (fs_ready[1]),
        .fs1_data         (fs_data[1]),
        .fs1_event        (fs_event[1]),
        .fs1_last         (fs_last[1]),
        .fs2_valid        (fs_valid[2]),
        .fs2_ready        (fs_ready[2]),
        .fs2_data         (fs_data[2]),
        .fs2_event        (fs_event[2]),
        .fs2_last         (fs_last[2]),
        .fs3_valid        (fs_valid[3]),
        .fs3_ready        (fs_ready[3]),
        .fs3_data         (fs_data[3]),
        .fs3_event        (fs_event[3]),
        .fs3_last         (fs_last[3]),
        .roi_valid        (roi_valid),
        .roi_ready        (roi_ready),
        .roi_event        (roi_event),
        .roi_quarter_mask (roi_quarter_mask),
        .roi_row_mask     (roi_row_mask),
        .go_valid         (go_valid),
        .go_ready         (go_ready),
        .go_data          (go_data),
        .go_event         (go_event),
        .go_quarter       (go_quarter),
        .go_row           (go_row),
        .go_beat          (go_beat),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (8'h00),
        .scan_out         (scan_out)
    );

    // RESET WINDOWS

    // Each reset reaches the block through a synchronizer on its own clock, four clk edges
    // or two axi_clk edges after the port changes, both ways. The shift registers hold the
    // port as the block sees it, so the value read at an edge is the block's reset there.
    logic [3:0] core_reset_seen = 4'hf;
    logic [1:0] axi_reset_seen = 2'h3;
    int         core_open_edges = 2;

    always @(posedge clk)
        core_reset_seen <= {core_reset_seen[2:0], rst_n};

    always @(posedge axi_clk)
        axi_reset_seen <= {axi_reset_seen[0], axi_rst_n};

    wire core_quiet = !core_reset_seen[3];
    wire axi_quiet = !axi_reset_seen[1];

    // The slave also refuses accesses through the second axi_clk edge after the core leaves
    // reset.
    always @(posedge axi_clk)
        if (core_quiet)
            core_open_edges <= 0;
        else if (core_open_edges < 2)
            core_open_edges <= core_open_edges + 1;

    wire slave_quiet = axi_quiet || core_quiet || core_open_edges < 2;

    // Both resets start high and fall in power_on, because a reset that is already low at
    // time 0 gives no edge. Nothing is judged before both have reached the block.
    logic armed = 0;

    always @(posedge clk)
        if (core_quiet && axi_quiet)
            armed <= 1;

    // LINK RULES

    int link_violations [11];

    // The port masks BVALID and RVALID while axi_rst_n is low, ahead of the synchronized reset,
    // so a response may vanish there and must not be offered.
    wire response_quiet = axi_quiet || !axi_rst_n;

    localparam string FsNames [4] = '{"fs0", "fs1", "fs2", "fs3"};

    for (genvar q = 0; q < 4; q++) begin : g_fs_check
        fbm_link_check #(.NAME(FsNames[q]), .WIDTH(81)) u_check (
            .clk          (clk),
            .armed        (armed),
            .quiet        (core_quiet),
            .source_reset (core_quiet),
            .valid        (fs_valid[q]),
            .ready        (fs_ready[q]),
            .fields       ({fs_data[q], fs_event[q], fs_last[q]}),
            .violations   (link_violations[q])
        );
    end

    fbm_link_check #(.NAME("roi"), .WIDTH(36)) u_check_roi (
        .clk          (clk),
        .armed        (armed),
        .quiet        (core_quiet),
        .source_reset (core_quiet),
        .valid        (roi_valid),
        .ready        (roi_ready),
        .fields       ({roi_event, roi_quarter_mask, roi_row_mask}),
        .violations   (link_violations[4])
    );

    fbm_link_check #(.NAME("go"), .WIDTH(152), .DESIGN_DRIVES(1)) u_check_go (
        .clk          (clk),
        .armed        (armed),
        .quiet        (core_quiet),
        .source_reset (core_quiet),
        .valid        (go_valid),
        .ready        (go_ready),
        .fields       ({go_data, go_event, go_quarter, go_row, go_beat}),
        .violations   (link_violations[5])
    );

    fbm_link_check #(.NAME("s_axi_aw"), .WIDTH(12)) u_check_aw (
        .clk          (axi_clk),
        .armed        (armed),
        .quiet        (slave_quiet),
        .source_reset (!axi_rst_n),
        .valid        (s_axi_awvalid),
        .ready        (s_axi_awready),
        .fields       (s_axi_awaddr),
        .violations   (link_violations[6])
    );

    fbm_link_check #(.NAME("s_axi_w"), .WIDTH(36)) u_check_w (
        .clk          (axi_clk),
        .armed        (armed),
        .quiet        (slave_quiet),
        .source_reset (!axi_rst_n),
        .valid        (s_axi_wvalid),
        .ready        (s_axi_wready),
        .fields       ({s_axi_wdata, s_axi_wstrb}),
        .violations   (link_violations[7])
    );

    fbm_link_check #(.NAME("s_axi_b"), .WIDTH(2), .DESIGN_DRIVES(1)) u_check_b (
        .clk          (axi_clk),
        .armed        (armed),
        .quiet        (response_quiet),
        .source_reset (response_quiet),
        .valid        (s_axi_bvalid),
        .ready        (s_axi_bready),
        .fields       (s_axi_bresp),
        .violations   (link_violations[8])
    );

    fbm_link_check #(.NAME("s_axi_ar"), .WIDTH(12)) u_check_ar (
        .clk          (axi_clk),
        .armed        (armed),
        .quiet        (slave_quiet),
        .source_reset (!axi_rst_n),
        .valid        (s_axi_arvalid),
        .ready        (s_axi_arready),
        .fields       (s_axi_araddr),
        .violations   (link_violations[9])
    );

    fbm_link_check #(.NAME("s_axi_r"), .WIDTH(34), .DESIGN_DRIVES(1)) u_check_r (
        .clk          (axi_clk),
        .armed        (armed),
        .quiet        (response_quiet),
        .source_reset (response_quiet),
        .valid        (s_axi_rvalid),
        .ready        (s_axi_rready),
        .fields       ({s_axi_rdata, s_axi_rresp}),
        .violations   (link_violations[10])
    );

    // Response mask, judged at both clk edges and not only where axi_clk samples
    always @(posedge clk or negedge clk)
        if (axi_rst_n === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
            fail($sformatf("s_axi_bvalid %b and s_axi_rvalid %b while axi_rst_n is low", s_axi_bvalid, s_axi_rvalid));

    // ARBITER TURN

    // The turn between the read lanes is not seen at the ports, so a check is bound into the
    // bank arbiter of every quarter. The design's bench stays at the ports, as it also runs on
    // the netlists, so the check is compiled only into the separate build of the run
    // +test=turn, which defines FBM_TURN_CHECK.
`ifdef FBM_TURN_CHECK
    localparam bit TurnCheckBuilt = 1;
`else
    localparam bit TurnCheckBuilt = 0;
`endif

    localparam int TurnsWanted = 4;   // per bank and quarter in the turn run

    function automatic string turn_counts(turn_record_c record);
        return $sformatf("%s: conflicts %0d/%0d/%0d/%0d, judged %0d/%0d/%0d/%0d, write meetings %0d", record.place,
                         record.conflicts[0], record.conflicts[1], record.conflicts[2], record.conflicts[3],
                         record.judged[0], record.judged[1], record.judged[2], record.judged[3], record.write_meetings);
    endfunction

    // REFERENCE MODEL

    fbm_model model;

    function automatic note_c new_note(int kind);
        note_c note;
        note = new();
        note.kind = kind;
        note.time_stamp = cycle;
        return note;
    endfunction

    always @(posedge clk)
        if (model != null)
            model.advance(cycle);

    // Register mirror
    logic [31:0] mirror_control = 32'h1;
    logic [31:0] mirror_prescale = 32'h3f;
    logic [31:0] mirror_timeout = 32'h32;
    int          core_resets = 0;

    // The block's core reset asserts after this edge, and transfers up to it still count.
    always @(posedge clk)
        if (!core_quiet && !core_reset_seen[2]) begin
            if (model != null) begin
                note_c note;
                note = new_note(NoteReset);
                note.time_stamp = cycle + 1;
                model.push(note);
            end
            mirror_control = 32'h1;
            mirror_prescale = 32'h3f;
            mirror_timeout = 32'h32;
            core_resets++;
        end

    // Handshakes in edges 1 to 4 of a core reset, where the block still runs
    int early_transfers = 0;

    always @(posedge clk)
        if (armed && !rst_n && !core_quiet) begin
            for (int q = 0; q < 4; q++)
                early_transfers += int'(fs_valid[q] && fs_ready[q]);
            early_transfers += int'(roi_valid && roi_ready);
            early_transfers += int'(go_valid === 1'b1 && go_ready);
        end

    // FRAME SOURCES

    typedef struct {
        int event_number;
        int beats;
        int last_at;
        int not_before;
        int gap_percent;
        int pause_after;                     // beat after which valid is held low, -1 for none
        int pause_cycles;                    // 0 holds it while stream_hold is set
    } frame_plan_t;

    frame_plan_t frame_plan [4][$];
    frame_plan_t frame_now [4];
    bit          frame_loaded [4];
    bit          inside_frame [4];
    int          beat_index [4];
    int          frame_serial [4];
    int          next_serial [4];
    bit          stream_started [4];
    int          ready_gaps [4];
    int          gap_run [4];
    int          widest_ready_gap [4];
    bit          pausing [4];
    int          pause_until [4];
    bit          stream_hold [4];
    int          frames_sent [4];
    int          start_of [int];
    int          end_of [int];
    int          event_frames [int];
    int          event_ends [int];
    int          ready_events [$];
    int          ready_time [int];

    function automatic void plan_frame(int quarter, int event_number, int last_at = 127, int beats = 128,
                                       int not_before = 0, int gap_percent = 0, int pause_after = -1,
                                       int pause_cycles = 0);
        frame_plan_t plan;
        plan.event_number = event_number;
        plan.beats = beats;
        plan.last_at = last_at;
        plan.not_before = not_before;
        plan.gap_percent = gap_percent;
        plan.pause_after = pause_after;
        plan.pause_cycles = pause_cycles;
        frame_plan[quarter].push_back(plan);
        if (event_frames.exists(event_number))
            event_frames[event_number]++;
        else
            event_frames[event_number] = 1;
    endfunction

    function automatic void plan_event(int event_number, logic [3:0] quarters = 4'b1111, int not_before = 0);
        for (int q = 0; q < 4; q++)
            if (quarters[q])
                plan_frame(q, event_number, 127, 128, not_before);
    endfunction

    function automatic void forget_frames();
        for (int q = 0; q < 4; q++) begin
            frame_plan[q].delete();
            frame_loaded[q] = 0;
            inside_frame[q] = 0;
        end
        event_frames.delete();
        event_ends.delete();
        ready_events.delete();
    endfunction

    always @(posedge clk)
        for (int q = 0; q < 4; q++) begin
            if (core_quiet) begin
                fs_valid[q] <= 0;
                frame_loaded[q] = 0;
                inside_frame[q] = 0;
                beat_index[q] = 0;
                pausing[q] = 0;
                gap_run[q] = 0;
                continue;
            end

            if (inside_frame[q] && !core_quiet && fs_ready[q] !== 1'b1)
                fail($sformatf("fs%0d_ready low inside a frame, before beat %0d of event %0d",
                               q, beat_index[q], frame_now[q].event_number));
            if (fs_valid[q] && !fs_ready[q] && !inside_frame[q] && stream_started[q] && !core_quiet) begin
                ready_gaps[q]++;
                gap_run[q]++;
                if (gap_run[q] > widest_ready_gap[q])
                    widest_ready_gap[q] = gap_run[q];
            end else
                gap_run[q] = 0;

            if (fs_valid[q] && fs_ready[q]) begin
                int key;
                int end_beat;
                key = frame_now[q].event_number * 4 + q;
                end_beat = (frame_now[q].last_at < 127) ? frame_now[q].last_at : 127;
                if (beat_index[q] == 0) begin
                    note_c note;
                    note = new_note(NoteStart);
                    note.quarter = q;
                    note.event_number = frame_now[q].event_number;
                    note.serial = frame_serial[q];
                    model.push(note);
                    start_of[key] = cycle;
                    inside_frame[q] = 1;
                    stream_started[q] = 1;
                end
                if (beat_index[q] == end_beat) begin
                    note_c note;
                    int event_number;
                    note = new_note(NoteEnd);
                    note.quarter = q;
                    note.error = frame_now[q].last_at != 127;
                    model.push(note);
                    end_of[key] = cycle;
                    inside_frame[q] = 0;
                    frames_sent[q]++;
                    event_number = frame_now[q].event_number;
                    event_ends[event_number] = event_ends.exists(event_number) ? event_ends[event_number] + 1 : 1;
                    if (event_frames.exists(event_number) && event_ends[event_number] == event_frames[event_number]) begin
                        ready_events.push_back(event_number);
                        ready_time[event_number] = cycle;
                    end
                end
                if (beat_index[q] == frame_now[q].pause_after) begin
                    pausing[q] = 1;
                    pause_until[q] = cycle + frame_now[q].pause_cycles;
                end
                beat_index[q]++;
                if (beat_index[q] == frame_now[q].beats)
                    frame_loaded[q] = 0;
            end

            if (!fs_valid[q] || fs_ready[q]) begin
                if (!frame_loaded[q] && frame_plan[q].size() > 0 && frame_plan[q][0].not_before <= cycle) begin
                    frame_now[q] = frame_plan[q].pop_front();
                    frame_loaded[q] = 1;
                    beat_index[q] = 0;
                    frame_serial[q] = next_serial[q];
                    next_serial[q]++;
                    pausing[q] = 0;
                end
                if (pausing[q] && !((frame_now[q].pause_cycles == 0) ? stream_hold[q] : cycle < pause_until[q]))
                    pausing[q] = 0;
                if (frame_loaded[q] && !pausing[q] && random_range(0, 99) >= frame_now[q].gap_percent) begin
                    fs_valid[q] <= 1;
                    fs_data[q] <= pixel_word(frame_now[q].event_number, q, beat_index[q], frame_serial[q]);
                    fs_event[q] <= (beat_index[q] == 0) ? frame_now[q].event_number[15:0] : random_word();
                    fs_last[q] <= beat_index[q] == frame_now[q].last_at;
                end else begin
                    fs_valid[q] <= 0;
                    fs_data[q] <= {random_word(), random_word()};
                    fs_event[q] <= random_word();
                    fs_last[q] <= random_word() & 1;
                end
            end
        end

    // ROI SOURCE

    typedef struct {
        int         event_number;
        logic [3:0] quarter_mask;
        logic [15:0] row_mask;
        int         not_before;
        int         tag;
    } roi_plan_t;

    roi_plan_t roi_plan [$];
    roi_plan_t roi_now;
    int        roi_time [int];
    int        roi_tags = 0;
    int        roi_sent = 0;

    function automatic int roi_push(int event_number, logic [3:0] quarter_mask, logic [15:0] row_mask,
                                    int not_before = 0);
        roi_plan_t plan;
        int position;
        plan.event_number = event_number;
        plan.quarter_mask = quarter_mask;
        plan.row_mask = row_mask;
        plan.not_before = not_before;
        plan.tag = roi_tags;
        roi_tags++;
        position = roi_plan.size();
        while (position > 0 && roi_plan[position - 1].not_before > not_before)
            position--;
        roi_plan.insert(position, plan);
        return plan.tag;
    endfunction

    always @(posedge clk)
        if (core_quiet)
            roi_valid <= 0;
        else begin
            if (roi_valid && roi_ready) begin
                note_c note;
                note = new_note(NoteRoi);
                note.event_number = roi_now.event_number;
                note.quarter_mask = roi_now.quarter_mask;
                note.row_mask = roi_now.row_mask;
                model.push(note);
                roi_time[roi_now.tag] = cycle;
                roi_sent++;
            end
            if (!roi_valid || roi_ready) begin
                if (roi_plan.size() > 0 && roi_plan[0].not_before <= cycle) begin
                    roi_now = roi_plan.pop_front();
                    roi_valid <= 1;
                    roi_event <= roi_now.event_number[15:0];
                    roi_quarter_mask <= roi_now.quarter_mask;
                    roi_row_mask <= roi_now.row_mask;
                end else begin
                    roi_valid <= 0;
                    roi_event <= random_word();
                    roi_quarter_mask <= random_word();
                    roi_row_mask <= random_word();
                end
            end
        end

    // GATHER SINK

    int go_ready_percent = 100;
    int beats_out = 0;
    int rows_out = 0;
    int row_cycles [$];
    int first_beat_cycle [int];
    int row_first_beat [int];               // by event, quarter and row
    int row_last_beat [int];
    int go_idle_cycles = 0;

    function automatic int row_key(int event_number, int quarter, int row);
        return (event_number << 6) | (quarter << 4) | row;
    endfunction

    // Row timing
    int row_begin [int];
    int row_previous [int];
    int widest_gap = 0;
    int widest_span = 0;

    function automatic void clear_row_timing();
        row_begin.delete();
        row_previous.delete();
        widest_gap = 0;
        widest_span = 0;
    endfunction

    function automatic void track_beat();
        int key;
        key = (int'(go_event) << 6) | (int'(go_quarter) << 4) | int'(go_row);
        if (go_beat == 0)
            row_begin[key] = cycle;
        else if (row_previous.exists(key)) begin
            int gap;
            gap = cycle - row_previous[key];
            if (gap > widest_gap)
                widest_gap = gap;
        end
        row_previous[key] = cycle;
        if (go_beat == 3 && row_begin.exists(key) && cycle - row_begin[key] > widest_span)
            widest_span = cycle - row_begin[key];
    endfunction

    always @(posedge clk) begin
        if (armed && go_valid === 1'b1 && go_ready) begin
            note_c note;
            note = new_note(NoteBeat);
            note.event_number = go_event;
            note.quarter = go_quarter;
            note.row = go_row;
            note.beat = go_beat;
            note.data = go_data;
            model.push(note);
            beats_out++;
            if (go_beat == 3) begin
                rows_out++;
                row_cycles.push_back(cycle);
            end
            if (!first_beat_cycle.exists(go_event))
                first_beat_cycle[go_event] = cycle;
            if (!row_first_beat.exists(row_key(go_event, go_quarter, go_row)))
                row_first_beat[row_key(go_event, go_quarter, go_row)] = cycle;
            if (go_beat == 3)
                row_last_beat[row_key(go_event, go_quarter, go_row)] = cycle;
            track_beat();
        end
        if (go_valid !== 1'b1 || !armed)
            go_idle_cycles++;
        go_ready <= random_range(0, 99) < go_ready_percent;
    end

    // AXI MASTER

    typedef struct {
        logic [1:0]  resp;
        logic [31:0] data;
        bit          aborted;
        int          valid_cycle;
        int          accept_cycle;
        int          response_cycle;
    } axi_result_t;

    int bready_percent = 100;
    int rready_percent = 100;

    always @(posedge axi_clk) begin
        s_axi_bready <= random_range(0, 99) < bready_percent;
        s_axi_rready <= random_range(0, 99) < rready_percent;
    end

    task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, output axi_result_t result);
        bit address_taken;
        bit data_taken;
        int waited;
        result.resp = 0;
        result.data = 0;
        result.aborted = 0;
        result.accept_cycle = -1;
        result.response_cycle = -1;
        address_taken = 0;
        data_taken = !write;
        waited = 0;

        @(posedge axi_clk);
        result.valid_cycle = cycle;
        if (write) begin
            aw_offer <= 1;
            s_axi_awaddr <= address;
            w_offer <= 1;
            s_axi_wdata <= data;
            s_axi_wstrb <= strobes;
        end else begin
            ar_offer <= 1;
            s_axi_araddr <= address;
        end

        while (!(address_taken && data_taken)) begin
            @(posedge axi_clk);
            if (!axi_rst_n || waited > 400) begin
                if (axi_rst_n)
                    fail($sformatf("access to %03h not accepted in 400 axi_clk cycles", address));
                aw_offer <= 0;
                w_offer <= 0;
                ar_offer <= 0;
                result.aborted = 1;
                return;
            end
            waited++;
            if (write) begin
                if (s_axi_awvalid && s_axi_awready) begin
                    address_taken = 1;
                    aw_offer <= 0;
                end
                if (s_axi_wvalid && s_axi_wready) begin
                    data_taken = 1;
                    w_offer <= 0;
                end
            end else if (s_axi_arvalid && s_axi_arready) begin
                address_taken = 1;
                ar_offer <= 0;
            end
        end
        result.accept_cycle = cycle;

        waited = 0;
        forever begin
            @(posedge axi_clk);
            if (!axi_rst_n || waited > 400) begin
                result.aborted = 1;
                return;
            end
            waited++;
            if (write && s_axi_bvalid && s_axi_bready) begin
                result.resp = s_axi_bresp;
                result.response_cycle = cycle;
                return;
            end
            if (!write && s_axi_rvalid && s_axi_rready) begin
                result.resp = s_axi_rresp;
                result.data = s_axi_rdata;
                result.response_cycle = cycle;
                return;
            end
        end
    endtask

    // Every accepted access gets exactly one response unless axi_rst_n falls first. An
    // access accepted before rst_n falls reaches the core ahead of its reset and is answered
    // as it came, which is OKAY for the mapped addresses that the reset runs use.
    int  writes_accepted = 0;
    int  write_data_accepted = 0;
    int  writes_answered = 0;
    int  reads_accepted = 0;
    int  reads_answered = 0;
    int  response_wait = 0;
    bit  write_cut = 0;
    bit  read_cut = 0;
    int  write_cut_cycle = 0;
    int  read_cut_cycle = 0;

    function automatic int writes_open();
        return ((writes_accepted < write_data_accepted) ? writes_accepted : write_data_accepted) - writes_answered;
    endfunction

    always @(posedge axi_clk or negedge axi_rst_n)
        if (!axi_rst_n) begin
            writes_accepted = 0;
            write_data_accepted = 0;
            writes_answered = 0;
            reads_accepted = 0;
            reads_answered = 0;
            response_wait = 0;
            write_cut = 0;
            read_cut = 0;
        end else begin
            if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
                if (writes_open() <= 0)
                    fail("write response with no write outstanding");
                else if (write_cut && s_axi_bresp != 2'd0)
                    fail($sformatf("write accepted before a core reset at cycle %0d answered %0d", write_cut_cycle, s_axi_bresp));
                writes_answered++;
                write_cut = 0;
            end
            if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
                if (reads_accepted - reads_answered <= 0)
                    fail("read response with no read outstanding");
                else if (read_cut && s_axi_rresp != 2'd0)
                    fail($sformatf("read accepted before a core reset at cycle %0d answered %0d", read_cut_cycle, s_axi_rresp));
                reads_answered++;
                read_cut = 0;
            end
            if (s_axi_awvalid && s_axi_awready)
                writes_accepted++;
            if (s_axi_wvalid && s_axi_wready)
                write_data_accepted++;
            if (s_axi_arvalid && s_axi_arready)
                reads_accepted++;
            if (writes_open() > 0 || reads_accepted > reads_answered)
                response_wait++;
            else
                response_wait = 0;
            if (response_wait == 200)
                fail("accepted AXI access has no response after 200 axi_clk cycles");
        end

    always @(negedge rst_n) begin
        if (writes_open() > 0) begin
            write_cut = 1;
            write_cut_cycle = cycle;
        end
        if (reads_accepted > reads_answered) begin
            read_cut = 1;
            read_cut_cycle = cycle;
        end
    end

    // REGISTERS

    localparam logic [11:0] AddrId = 12'h000;
    localparam logic [11:0] AddrControl = 12'h004;
    localparam logic [11:0] AddrPrescale = 12'h008;
    localparam logic [11:0] AddrTimeout = 12'h00c;
    localparam logic [11:0] AddrStatus = 12'h010;
    localparam logic [11:0] AddrFreePages = 12'h014;
    localparam logic [11:0] AddrFreePagesLow = 12'h018;
    localparam logic [11:0] AddrCounters = 12'h020;
    localparam logic [31:0] IdValue = 32'h4642_4d01;

    function automatic bit mapped(logic [11:0] address);
        int word;
        word = address[11:2];
        return word <= 6 || (word >= 8 && word <= 17);
    endfunction

    function automatic logic [31:0] writable_bits(logic [11:0] address);
        int word;
        word = address[11:2];
        case (word)
            1:       return 32'h0000_0001;
            2:       return 32'h0000_ffff;
            3:       return 32'h0000_003f;
            6:       return 32'h3f3f_3f3f;
            default: return (word >= 8 && word <= 17) ? 32'hffff_ffff : 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] byte_mask(logic [3:0] strobes);
        return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    endfunction

    // With no page held FREE_PAGES is 32 in every byte, so a FREE_PAGES_LOW byte written
    // above 32 reads 32.
    function automatic logic [31:0] idle_low_mark(logic [31:0] written);
        logic [31:0] value;
        value = written;
        for (int q = 0; q < 4; q++)
            if (value[8 * q +: 8] > 8'h20)
                value[8 * q +: 8] = 8'h20;
        return value;
    endfunction

    function automatic void push_config();
        note_c note;
        note = new_note(NoteConfig);
        note.value = mirror_control[0];
        note.row = mirror_prescale[15:0];
        note.beat = mirror_timeout[5:0];
        model.push(note);
    endfunction

    // Counters are written only while nothing is counted, so the model's count is exact.
    function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
        logic [31:0] mask;
        int word;
        mask = byte_mask(strobes) & writable_bits(address);
        word = address[11:2];
        case (word)
            1: mirror_control = (mirror_control & ~mask) | (data & mask);
            2: mirror_prescale = (mirror_prescale & ~mask) | (data & mask);
            3: mirror_timeout = (mirror_timeout & ~mask) | (data & mask);
            default: ;
        endcase
        if (word >= 1 && word <= 3)
            push_config();
        if (word >= 8 && word <= 17) begin
            note_c note;
            logic [31:0] old;
            model.flush(cycle);
            old = model.low[word - 8];
            note = new_note(NoteCounter);
            note.row = word - 8;
            note.value = (old & ~mask) | (data & mask);
            model.push(note);
        end
    endfunction

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hf);
        axi_result_t result;
        axi_access(1, address, data, strobes, result);
        if (result.aborted)
            fail($sformatf("write of %03h got no response", address));
        else if (result.resp != (mapped(address) ? 2'd0 : 2'd2))
            fail($sformatf("write of %03h answered %0d", address, result.resp));
        else if (mapped(address))
            apply_write(address, data, strobes);
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        axi_result_t result;
        axi_access(0, address, 0, 0, result);
        data = result.data;
        if (result.aborted)
            fail($sformatf("read of %03h got no response", address));
        else if (result.resp != (mapped(address) ? 2'd0 : 2'd2))
            fail($sformatf("read of %03h answered %0d", address, result.resp));
        else if (!mapped(address) && data != 0)
            fail($sformatf("read of unmapped %03h returned %h", address, data));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] wanted, input string what = "");
        logic [31:0] value;
        reg_read(address, value);
        if (value !== wanted)
            fail($sformatf("register %03h reads %h, expected %h %s", address, value, wanted, what));
    endtask

    task automatic check_settings(input string what = "");
        expect_register(AddrId, IdValue, what);
        expect_register(AddrControl, mirror_control, what);
        expect_register(AddrPrescale, mirror_prescale, what);
        expect_register(AddrTimeout, mirror_timeout, what);
    endtask

    // Counters against the model
    task automatic check_counters(input string what = "");
        logic [31:0] value [CounterTotal];
        for (int k = 0; k < CounterTotal; k++) begin
            reg_read(AddrCounters + 12'(4 * k), value[k]);
            if (value[k] < model.low[k] || value[k] > model.high[k])
                fail($sformatf("%s reads %0d, model gives %0d..%0d %s", counter_name(k), value[k],
                               model.low[k], model.high[k], what));
        end
        if (model.either_dropped > 0 && model.either_released == 0 &&
            (value[CountDropped] - model.low[CountDropped]) + (value[CountUnmatched] - model.low[CountUnmatched])
                != model.either_dropped)
            fail($sformatf("ROI_DROPPED plus ROI_UNMATCHED is %0d, model gives %0d %s",
                           value[CountDropped] + value[CountUnmatched],
                           model.low[CountDropped] + model.low[CountUnmatched] + model.either_dropped, what));
        if (model.either_released > 0) begin
            longint released;
            longint taken_by_timeout;
            longint timed_out;
            released = value[CountReleases] - model.low[CountReleases];
            taken_by_timeout = model.either_released - released;
            timed_out = value[CountTimeouts] - model.low[CountTimeouts];
            if ((value[CountDropped] - model.low[CountDropped]) + (value[CountUnmatched] - model.low[CountUnmatched]) +
                    released != model.either_dropped + model.either_released)
                fail($sformatf("%0d releases met the timeout, and ROI_RELEASES, ROI_DROPPED and ROI_UNMATCHED do not take exactly one outcome each %s",
                               model.either_released, what));
            if (timed_out < taken_by_timeout || timed_out > taken_by_timeout + model.loose_timeouts)
                fail($sformatf("TIMEOUTS reads %0d, and %0d releases lost to the timeout give %0d..%0d %s", value[CountTimeouts],
                               taken_by_timeout, model.low[CountTimeouts] + taken_by_timeout,
                               model.low[CountTimeouts] + taken_by_timeout + model.loose_timeouts, what));
        end
        $display("counters %s: frames %0d errors %0d duplicates %0d claims %0d releases %0d dropped %0d unmatched %0d missed %0d timeouts %0d rows %0d",
                 what, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
    endtask

    task automatic check_table(input string what = "");
        logic [31:0] status;
        logic [31:0] free_pages;
        reg_read(AddrStatus, status);
        reg_read(AddrFreePages, free_pages);
        if (status[5:0] < model.entries_held() || status[5:0] > model.entries_held() + model.phantoms.size() ||
            status[17:8] != 0 || status[7:6] != 0 || status[31:18] != 0)
            fail($sformatf("STATUS reads %h, model holds %0d entries (and %0d that may exist) and no rows %s", status,
                           model.entries_held(), model.phantoms.size(), what));
        for (int q = 0; q < 4; q++)
            if (free_pages[8 * q +: 8] > 32 - model.pages_held(q) ||
                free_pages[8 * q +: 8] < 32 - model.pages_held(q) - model.phantom_pages(q))
                fail($sformatf("FREE_PAGES byte %0d reads %0d, model gives %0d (less up to %0d) %s", q,
                               free_pages[8 * q +: 8], 32 - model.pages_held(q), model.phantom_pages(q), what));
    endtask

    // HELPERS

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_until(int target);
        while (cycle < target)
            @(posedge clk);
    endtask

    function automatic bit traffic_busy();
        if (roi_plan.size() > 0 || roi_valid || go_valid === 1'b1)
            return 1;
        for (int q = 0; q < 4; q++)
            if (frame_plan[q].size() > 0 || frame_loaded[q])
                return 1;
        return 0;
    endfunction

    task automatic wait_frames();
        bit busy;
        do begin
            @(posedge clk);
            busy = 0;
            for (int q = 0; q < 4; q++)
                if (frame_plan[q].size() > 0 || frame_loaded[q])
                    busy = 1;
        end while (busy);
    endtask

    function automatic int last_end(int event_number);
        int latest;
        latest = -1;
        for (int q = 0; q < 4; q++)
            if (end_of.exists(event_number * 4 + q) && end_of[event_number * 4 + q] > latest)
                latest = end_of[event_number * 4 + q];
        return latest;
    endfunction

    // An entry inside its timeout window is waited out, so that the table reads the same
    // at both ends.
    task automatic wait_quiet(int idle_cycles = 48);
        int idle;
        bit pending;
        idle = 0;
        while (idle < idle_cycles) begin
            @(posedge clk);
            idle = traffic_busy() ? 0 : idle + 1;
        end
        do begin
            model.flush(cycle);
            pending = model.timeout_enable && model.phantoms.size() > 0;
            if (model.timeout_enable)
                foreach (model.live[key])
                    if (!model.live[key].claimed && cycle + 400 >= model.earliest_timeout(model.live[key]))
                        pending = 1;
            if (pending)
                wait_cycles(64);
        end while (pending);
        model.settle();
    endtask

    function automatic logic [15:0] rows_with(int count);
        logic [15:0] mask;
        mask = 0;
        while ($countones(mask) < count)
            mask[random_range(0, 15)] = 1;
        return mask;
    endfunction

    task automatic power_on();
        rst_n = 0;
        axi_rst_n = 0;
        wait_cycles(8);
        #1;
        rst_n = 1;
        axi_rst_n = 1;
        wait_cycles(12);
    endtask

    task automatic set_timeout(input int enable, input int prescale, input int timeout);
        reg_write(AddrControl, enable);
        reg_write(AddrPrescale, prescale);
        reg_write(AddrTimeout, timeout);
    endtask

    function automatic int event_base();
        return 256 + (seed * 4099) % 30000;
    endfunction

    // ROI planner
    int   turn = 0;
    int   rows_claimed = 0;

    task automatic serve_rois(input int style, input int until_cycle, input int threshold, input int quarter = 0);
        while (cycle < until_cycle) begin
            @(posedge clk);
            if (rows_claimed - rows_out < threshold && ready_events.size() > 0 && roi_plan.size() == 0) begin
                int event_number;
                logic [3:0] quarters;
                logic [15:0] rows;
                event_number = ready_events.pop_front();
                case (style)
                    0: begin
                        quarters = 4'b1111;
                        rows = 16'hffff;
                        for (int k = random_range(0, 8); k > 0; k--)
                            rows[random_range(0, 15)] = 0;
                    end
                    1: begin
                        quarters = 4'b0001 << (turn % 4);
                        turn++;
                        rows = 16'hffff;
                    end
                    2: begin
                        quarters = 4'b0011;
                        rows = 16'hffff;
                    end
                    default: begin
                        quarters = 4'b0001 << quarter;
                        rows = 16'hffff;
                    end
                endcase
                void'(roi_push(event_number, quarters, rows, cycle));
                rows_claimed += $countones(quarters) * $countones(rows);
            end
        end
    endtask

    task automatic release_ready(input int until_cycle);
        while (cycle < until_cycle) begin
            @(posedge clk);
            while (ready_events.size() > 0)
                void'(roi_push(ready_events.pop_front(), 0, 0, cycle));
        end
    endtask

    function automatic void check_gaps(string what);
        for (int q = 0; q < 4; q++)
            if (ready_gaps[q] != 0)
                fail($sformatf("fs%0d_ready was low for %0d cycles between frames %s", q, ready_gaps[q], what));
    endfunction

    // RUN: WORKLOAD

    task automatic run_workload();
        int base;
        int window_start;
        int window_beats;
        int phase_start;
        int phase_beats;
        int idle_start;
        real figure;
        base = event_base();
        power_on();
        watch_random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
        void'(watch_random());
        restart_marks(cycle - 12);
        start_watch(1);
        for (int k = 0; k < 40; k++)
            plan_event(base + k);

        while (ready_events.size() < 8)
            @(posedge clk);

        serve_rois(0, cycle + 200, 48);
        window_start = cycle;
        window_beats = beats_out;
        idle_start = go_idle_cycles;
        phase_start = cycle;
        phase_beats = beats_out;
        serve_rois(0, cycle + 900, 48);
        $display("phase all quarters: %0.3f cycles per row", 4.0 * (cycle - phase_start) / (beats_out - phase_beats));
        phase_start = cycle;
        phase_beats = beats_out;
        serve_rois(1, cycle + 700, 48);
        $display("phase one quarter in turn: %0.3f cycles per row", 4.0 * (cycle - phase_start) / (beats_out - phase_beats));
        phase_start = cycle;
        phase_beats = beats_out;
        serve_rois(2, cycle + 1000, 48);
        $display("phase quarters 0 and 1: %0.3f cycles per row", 4.0 * (cycle - phase_start) / (beats_out - phase_beats));
        figure = 4.0 * (cycle - window_start) / (beats_out - window_beats);
        $display("window of %0d cycles, %0d beats, go_valid low in %0d cycles, %0d events left waiting",
                 cycle - window_start, beats_out - window_beats, go_idle_cycles - idle_start, ready_events.size());
        if (ready_events.size() == 0)
            fail("the workload ran out of waiting events inside the window");
        $display("FIGURE spread_cycles_per_row %0.3f", figure);

        release_ready(cycle + 1);
        while (frame_plan[0].size() > 0 || frame_loaded[0] || frame_loaded[3] || ready_events.size() > 0)
            release_ready(cycle + 1);
        stop_watch();
        wait_quiet();
        check_gaps("under full load");
        check_counters("after the workload");
        check_table("after the workload");
        low_water_workload();
    endtask

    // RUN: SINGLE QUARTER

    // With no frame written in the quarter, each lane completes a beat every two cycles and
    // the return port alternates between the lanes, so beats of one row leave two cycles
    // apart. The ROIs wait behind go_ready held low, which fills both return buffers first.
    task automatic lanes_compete(input int first, input int quarter);
        for (int k = 0; k < 3; k++)
            plan_frame(quarter, first + k);
        wait_frames();
        wait_quiet(20);
        clear_row_timing();
        go_ready_percent = 0;
        for (int k = 0; k < 3; k++)
            void'(roi_push(first + k, 4'b0001 << quarter, 16'hffff, cycle));
        wait_cycles(40);
        go_ready_percent = 100;
        wait_quiet(20);
        $display("quarter %0d, lanes competing: beats of one row at most %0d cycles apart, a row within %0d cycles",
                 quarter, widest_gap, widest_span);
        if (widest_gap > 2)
            fail($sformatf("quarter %0d: beats of one row %0d cycles apart with both lanes holding beats, 2 at most",
                           quarter, widest_gap));
    endtask

    task automatic run_single();
        int base;
        int quarter;
        int window_start;
        int window_beats;
        real figure;
        base = event_base();
        quarter = seed % 4;
        power_on();
        for (int k = 0; k < 40; k++)
            plan_event(base + k);

        while (ready_events.size() < 15)
            @(posedge clk);
        serve_rois(3, cycle + 150, 32, quarter);
        window_start = cycle;
        window_beats = beats_out;
        while (cycle < window_start + 1400 && ready_events.size() > 1)
            serve_rois(3, cycle + 1, 32, quarter);
        figure = 4.0 * (cycle - window_start) / (beats_out - window_beats);
        $display("quarter %0d: window of %0d cycles, %0d beats, %0d events left waiting", quarter,
                 cycle - window_start, beats_out - window_beats, ready_events.size());
        if (cycle - window_start < 600)
            fail("the single-quarter window is shorter than 600 cycles");
        $display("FIGURE single_cycles_per_row %0.3f", figure);

        while (frame_plan[0].size() > 0 || frame_loaded[0] || ready_events.size() > 0)
            release_ready(cycle + 1);
        wait_quiet();
        check_gaps("under full load");

        // Both lanes of each quarter in turn compete for its return port
        for (int q = 0; q < 4; q++)
            lanes_compete(base + 500 + 8 * q, q);
        check_counters("after the single-quarter run");
        check_table("after the single-quarter run");
    endtask

    // RUN: LANES MEETING ON ONE BANK

    // The lanes follow the write around the banks and rarely meet. With go_ready at 60% the
    // return buffers stay nearly full, so each lane can request only a few words of its row
    // and both often want one bank. Gaps in the frame streams move the write's phase, which
    // spreads the meetings over all four banks.
    task automatic run_turn();
        int base;
        int judged;
        if (!TurnCheckBuilt) begin
            fail("the turn run needs the bank arbiter turn check (tb/fbm_turn_check.sv and FBM_TURN_CHECK)");
            return;
        end
        base = event_base();
        power_on();

        for (int k = 0; k < 56; k++)
            for (int q = 0; q < 4; q++)
                plan_frame(q, base + k, 127, 128, 0, 10);
        while (ready_events.size() < 4)
            @(posedge clk);
        go_ready_percent = 60;
        for (int q = 0; q < 4; q++) begin
            serve_rois(3, cycle + 1500, 24, q);
            $display("quarter %0d served alone up to cycle %0d", q, cycle);
        end
        go_ready_percent = 100;
        while (frame_plan[0].size() > 0 || frame_loaded[0] || ready_events.size() > 0)
            release_ready(cycle + 1);
        wait_quiet();
        check_counters("after the turn run");
        check_table("after the turn run");

        // Mutant builds flatten the design, which leaves no arbiter to bind the check to
        if (turn_records.size() == 0)
            return;
        if (turn_records.size() != 4)
            fail($sformatf("%0d bank arbiters hold the turn check, 4 expected", turn_records.size()));

        // Too few meetings would leave the turn unjudged
        judged = 0;
        foreach (turn_records[k])
            for (int bank = 0; bank < 4; bank++) begin
                judged += turn_records[k].judged[bank];
                if (turn_records[k].judged[bank] < TurnsWanted)
                    fail($sformatf("%s bank %0d: %0d turns judged, at least %0d wanted",
                                   turn_records[k].place, bank, turn_records[k].judged[bank], TurnsWanted));
            end
        $display("bank arbiter turn judged %0d times", judged);
    endtask

    // RUN: LATENCY AND SIMULTANEOUS ROW REPORTS

    task automatic run_latency();
        int base;
        int worst;
        int rows [3];
        logic [31:0] status;
        base = event_base();
        rows = '{0, 7, 15};
        power_on();

        for (int q = 0; q < 4; q++)
            for (int k = 0; k < 3; k++)
                plan_frame(q, base + 4 * k + q);
        wait_frames();
        wait_cycles(40);

        worst = 0;
        for (int k = 0; k < 3; k++)
            for (int q = 0; q < 4; q++) begin
                int event_number;
                int tag;
                int latency;
                event_number = base + 4 * k + q;
                tag = roi_push(event_number, 4'b0001 << q, 16'h0001 << rows[k], cycle);
                while (!roi_time.exists(tag))
                    @(posedge clk);
                while (!first_beat_cycle.exists(event_number) && cycle < roi_time[tag] + 100)
                    @(posedge clk);
                if (!first_beat_cycle.exists(event_number))
                    fail($sformatf("no beat for event %0d within 100 cycles", event_number));
                else begin
                    latency = first_beat_cycle[event_number] - roi_time[tag];
                    $display("quarter %0d row %0d: first word %0d cycles after the ROI", q, rows[k], latency);
                    if (latency > worst)
                        worst = latency;
                end
                wait_quiet(24);
            end
        $display("FIGURE first_word_cycles %0d", worst);

        // Four quarters report rd_ for one entry in one cycle
        for (int k = 0; k < 4; k++)
            plan_event(base + 100 + k);
        wait_frames();
        wait_cycles(40);
        for (int k = 0; k < 4; k++) begin
            void'(roi_push(base + 100 + k, 4'b1111, 16'h000f, cycle));
            wait_quiet(24);
            reg_read(AddrStatus, status);
            if (status[17:8] != 0)
                fail($sformatf("STATUS shows %0d rows outstanding after ROI %0d with rows 000f", status[17:8], k));
        end

        // lost_read_report: quarters start one event in one cycle, and a one-row ROI makes
        // their last row reads coincide
        for (int k = 0; k < 4; k++) begin
            int event_number;
            int start;
            event_number = base + 120 + k;
            start = cycle + 10;
            for (int q = 0; q < ((k < 2) ? 2 : 4); q++)
                plan_frame(q, event_number, 127, 128, start);
            wait_frames();
            if (start_of[event_number * 4] != start_of[event_number * 4 + 1])
                fail($sformatf("event %0d started %0d cycles apart in quarters 0 and 1, together wanted", event_number,
                               start_of[event_number * 4 + 1] - start_of[event_number * 4]));
            wait_cycles(40);
            void'(roi_push(event_number, (k < 2) ? 4'b0011 : 4'b1111, 16'h0001 << (5 * k), cycle));
            wait_quiet(24);
            expect_register(AddrStatus, 0, $sformatf("after the one-row ROI for event %0d", event_number));
            expect_register(AddrFreePages, 32'h2020_2020, $sformatf("after the one-row ROI for event %0d", event_number));
        end

        // Rows held back by go_ready
        plan_event(base + 110);
        wait_frames();
        wait_cycles(40);
        go_ready_percent = 0;
        void'(roi_push(base + 110, 4'b1111, 16'hffff, cycle));
        wait_cycles(300);
        reg_read(AddrStatus, status);
        if (status[17:8] < 64 - BufferBeats || status[17:8] > 64 || status[5:0] != 1)
            fail($sformatf("STATUS reads %h with go_ready held low, %0d to 64 rows and 1 entry expected",
                           status, 64 - BufferBeats));
        go_ready_percent = 100;
        wait_quiet();
        check_counters("after the latency run");
        check_table("after the latency run");
    endtask

    // RUN: ONE-QUARTER ROIS FOR 100 US

    task automatic run_leak();
        int base;
        int events;
        int next;
        base = event_base();
        events = 78;
        power_on();
        set_timeout(1, 15, 50);
        for (int k = 0; k < events; k++)
            plan_event(base + k);

        next = 0;
        while (next < events) begin
            @(posedge clk);
            while (ready_events.size() > 0) begin
                int event_number;
                event_number = ready_events.pop_front();
                if (next % 7 != 6)
                    void'(roi_push(event_number, 4'b0001 << random_range(0, 3), rows_with(random_range(1, 16)),
                                   cycle + random_range(0, 300)));
                next++;
            end
        end
        wait_quiet();
        check_gaps("with one-quarter ROIs");
        check_counters("after 100 us of one-quarter ROIs");
        check_table("after 100 us of one-quarter ROIs");
        expect_register(AddrFreePages, 32'h2020_2020, "after 100 us of one-quarter ROIs");
        expect_register(AddrStatus, 0, "after 100 us of one-quarter ROIs");
    endtask

    // RUN: LAGGING QUARTER

    task automatic run_lag();
        int base;
        int events;
        int waiting [$];
        int early;
        logic [3:0] quarters;
        base = event_base();
        events = 28;
        power_on();
        set_timeout(1, 31, 40);
        for (int k = 0; k < events; k++) begin
            plan_event(base + k, 4'b0111);
            plan_frame(3, base + k, 127, 128, (k == 0) ? cycle + 300 : 0);
        end

        // Early, in-progress and late ROIs
        for (int k = 0; k < events; k++)
            waiting.push_back(base + k);
        early = 0;
        while (waiting.size() > 0) begin
            @(posedge clk);
            for (int k = 0; k < waiting.size(); k++) begin
                int event_number;
                int kind;
                int at;
                event_number = waiting[k];
                kind = (event_number - base) % 3;
                at = -1;
                if (kind == 0 && start_of.exists(event_number * 4 + 2)) begin
                    at = start_of[event_number * 4] + random_range(40, 100);
                    quarters = random_word();
                    quarters[random_range(0, 3)] = 1;
                    early++;
                end else if (kind == 1 && start_of.exists(event_number * 4 + 3)) begin
                    at = start_of[event_number * 4 + 3] + random_range(30, 90);
                    quarters = 4'b1000 | 4'(random_word());
                end else if (kind == 2 && end_of.exists(event_number * 4 + 3)) begin
                    at = end_of[event_number * 4 + 3] + random_range(20, 200);
                    quarters = 4'b0001 | 4'(random_word());
                end
                if (at >= 0) begin
                    void'(roi_push(event_number, quarters, rows_with(random_range(1, 4)), at));
                    waiting.delete(k);
                    break;
                end
            end
        end
        $display("%0d ROIs came before quarter 3 started their event", early);
        wait_quiet();
        check_counters("after the lagging quarter");
        check_table("after the lagging quarter");
        expect_register(AddrFreePages, 32'h2020_2020, "after the lagging quarter");
        expect_register(AddrStatus, 0, "after the lagging quarter");

        // Claims that wait for a held frame
        set_timeout(1, 63, 50);
        wait_in_one_quarter();
        wait_quiet();
        wait_across_quarters(base + 100);
        wait_quiet();
        claims_behind_backlog(base + 200);
        held_claim_behind_backlog(base + 210);
        check_counters("after claims that waited for a held frame");
        check_table("after claims that waited for a held frame");
        expect_register(AddrFreePages, 32'h2020_2020, "after claims that waited for a held frame");
        expect_register(AddrStatus, 0, "after claims that waited for a held frame");
    endtask

    // CLAIMS THAT WAIT FOR A HELD FRAME

    // The source of quarter 0 holds fs0_valid low after beat 49 of a frame, for as long as the
    // test keeps stream_hold set. A claim that names the frame's quarter waits for its end,
    // and nothing else may wait with it.
    localparam int HeldBeat = 49;
    localparam int WaitAfterFrame = 200;     // watchdog for the waiting row, which has no bound of its own

    task automatic hold_quarter_zero(input int event_number);
        stream_hold[0] = 1;
        plan_frame(0, event_number, 127, 128, 0, 0, HeldBeat);
        while (!(pausing[0] && inside_frame[0] && frame_now[0].event_number == event_number))
            @(posedge clk);
    endtask

    // Resume the held frame, then its row must leave once the frame has ended
    task automatic release_quarter_zero(input int event_number);
        int key;
        int ended;
        key = row_key(event_number, 0, 0);
        if (row_first_beat.exists(key))
            fail($sformatf("row 0 of event %0d quarter 0 left at cycle %0d, before its held frame ended", event_number,
                           row_first_beat[key]));
        stream_hold[0] = 0;
        while (!end_of.exists(event_number * 4))
            @(posedge clk);
        ended = end_of[event_number * 4];
        while (!row_last_beat.exists(key) && cycle < ended + WaitAfterFrame)
            @(posedge clk);
        if (!row_last_beat.exists(key))
            fail($sformatf("row 0 of event %0d quarter 0 had not left %0d cycles after its frame ended", event_number,
                           WaitAfterFrame));
        else
            $display("event %0d: frame resumed and ended at cycle %0d, its waiting row left %0d cycles later",
                     event_number, ended, row_last_beat[key] - ended);
    endtask

    // Quarter 0 holds six complete events and is writing 5a00 when ROIs for all seven arrive
    // back to back. The claim of 5a00 waits and the six rows behind it must leave at once.
    task automatic wait_in_one_quarter();
        int tags [7];
        int first;
        int deadline [7];
        string leave_times;
        for (int k = 1; k <= 6; k++)
            plan_frame(0, 16'h5a00 + k);
        hold_quarter_zero(16'h5a00);
        wait_cycles(20);
        for (int k = 0; k < 7; k++)
            tags[k] = roi_push(16'h5a00 + k, 4'b0001, 16'h0001, cycle);
        while (!roi_time.exists(tags[0]))
            @(posedge clk);
        first = roi_time[tags[0]];

        // The row of ROI k (1 to 6) has the first-word bound of 14 cycles and one row time of
        // 6 cycles in one quarter for itself and each row ahead of it, the held claim's slot
        // counted as one. 6 more cycles cover the handshakes of the ROIs ahead.
        for (int k = 1; k < 7; k++)
            deadline[k] = first + 14 + 6 * k + 6;
        wait_until(deadline[6] + 1);
        for (int k = 1; k < 7; k++)
            if (!roi_time.exists(tags[k]) || roi_time[tags[k]] != first + k)
                fail($sformatf("ROI %0d of 7 behind the claim of held event 5a00 not accepted in cycle %0d, %s", k + 1,
                               first + k, roi_time.exists(tags[k]) ? $sformatf("accepted %0d cycles after the first",
                               roi_time[tags[k]] - first) : "still waiting"));
        for (int k = 1; k < 7; k++) begin
            int key;
            key = row_key(16'h5a00 + k, 0, 0);
            if (!row_last_beat.exists(key) || row_last_beat[key] > deadline[k])
                fail($sformatf("row of event %0h behind held event 5a00 in quarter 0 %s, by %0d cycles after the first ROI expected",
                               16'h5a00 + k, row_last_beat.exists(key) ? $sformatf("left %0d cycles after the first ROI",
                               row_last_beat[key] - first) : "had not left", deadline[k] - first));
        end
        if (!pausing[0] || !inside_frame[0])
            fail("the frame of event 5a00 in quarter 0 was not held while the rows behind it were judged");

        wait_until(first + 150);
        release_quarter_zero(16'h5a00);
        wait_quiet(24);
        leave_times = "";
        for (int k = 1; k < 7; k++) begin
            int key;
            key = row_key(16'h5a00 + k, 0, 0);
            leave_times = {leave_times, row_last_beat.exists(key) ? $sformatf(" %0d", row_last_beat[key] - first) : " -"};
        end
        $display("held event 5a00: rows of 5a01 to 5a06 left%s cycles after the first ROI", leave_times);
    endtask

    // Sixteen complete events in every quarter, and one more event, held in quarter 0 while
    // quarters 1 to 3 complete it. The claim of the held event names all four quarters.
    task automatic wait_across_quarters(input int base);
        int held;
        int tags [17];
        int first;
        int deadline;
        int keys [$];
        int accepted;
        int left;
        held = base + 16;
        for (int k = 0; k < 16; k++)
            plan_event(base + k);
        plan_event(held, 4'b1110);
        hold_quarter_zero(held);
        while (!end_of.exists(held * 4 + 1) || !end_of.exists(held * 4 + 2) || !end_of.exists(held * 4 + 3))
            @(posedge clk);
        wait_cycles(20);

        tags[0] = roi_push(held, 4'b1111, 16'h0001, cycle);
        for (int q = 1; q < 4; q++)
            keys.push_back(row_key(held, q, 0));
        for (int k = 0; k < 16; k++) begin
            tags[k + 1] = roi_push(base + k, (k < 8) ? 4'b0001 : 4'b1110, 16'h0001, cycle);
            for (int q = (k < 8) ? 0 : 1; q < ((k < 8) ? 1 : 4); q++)
                keys.push_back(row_key(base + k, q, 0));
        end
        while (!roi_time.exists(tags[0]))
            @(posedge clk);
        first = roi_time[tags[0]];

        // 35 rows can leave while quarter 0 is held. Giving each the single-quarter row time
        // of 6 cycles after the first-word bound of 14, from the last of 17 ROIs offered back
        // to back, bounds both the intake and the rows: 16 + 14 + 6 * 35 = 240 cycles.
        deadline = first + 16 + 14 + 6 * 35;
        wait_until(deadline + 1);
        accepted = 0;
        foreach (tags[k])
            if (roi_time.exists(tags[k]) && roi_time[tags[k]] <= deadline)
                accepted++;
        left = 0;
        foreach (keys[i])
            if (row_last_beat.exists(keys[i]) && row_last_beat[keys[i]] <= deadline)
                left++;
        $display("held event %0d in quarter 0: %0d of 17 ROIs accepted and %0d of %0d rows left within %0d cycles",
                 held, accepted, left, keys.size(), deadline - first);
        if (accepted != 17)
            fail($sformatf("%0d of 17 ROIs accepted within %0d cycles while quarter 0 held the frame of event %0d",
                           accepted, deadline - first, held));
        if (left != keys.size())
            fail($sformatf("%0d of %0d rows that did not wait for quarter 0 left within %0d cycles while it held event %0d",
                           left, keys.size(), deadline - first, held));
        if (!pausing[0] || !inside_frame[0])
            fail($sformatf("the frame of event %0d in quarter 0 was not held while the other rows were judged", held));

        wait_until(first + 300);
        release_quarter_zero(held);
    endtask

    // CLAIMS THAT WAIT BEHIND A BACKLOG

    // Every row of the listed events of quarter 0 must have left, and the quarter's pages and
    // rows must all be back.
    task automatic expect_quarter_drained(input int events [$], input string what);
        logic [31:0] status;
        logic [31:0] pages;
        int missing;
        missing = 0;
        foreach (events[i])
            for (int r = 0; r < 16; r++)
                if (!row_last_beat.exists(row_key(events[i], 0, r)))
                    missing++;
        if (missing != 0)
            fail($sformatf("%0d of %0d rows of quarter 0 never left %s", missing, 16 * events.size(), what));
        reg_read(AddrStatus, status);
        reg_read(AddrFreePages, pages);
        if (status[19:8] != 0)
            fail($sformatf("STATUS shows %0d rows outstanding %s", status[19:8], what));
        if (pages[7:0] != 8'h20)
            fail($sformatf("FREE_PAGES byte 0 reads %02h %s, 20 expected", pages[7:0], what));
    endtask

    // With go_ready held low, claim A of a complete page of quarter 0 is being served when
    // the claim of E1 arrives during E1's frame. E2's frame follows at once, and its claim
    // arrives while E1's claim is waiting to be served. The quarter keeps one waiting claim,
    // so the claim of E2 must stay in the intake until E1's rows are under way.
    task automatic claims_behind_backlog(input int base);
        int served;
        int first;
        int second;
        int first_tag;
        int second_tag;
        int events [$];
        served = base;
        first = base + 1;
        second = base + 2;
        plan_frame(0, served);
        wait_frames();
        wait_cycles(20);

        go_ready_percent = 0;
        void'(roi_push(served, 4'b0001, 16'hffff, cycle));
        plan_frame(0, first, 127, 128, cycle + 20);
        plan_frame(0, second);
        while (!start_of.exists(first * 4))
            @(posedge clk);
        first_tag = roi_push(first, 4'b0001, 16'hffff, start_of[first * 4] + 40);
        while (!start_of.exists(second * 4))
            @(posedge clk);
        second_tag = roi_push(second, 4'b0001, 16'hffff, start_of[second * 4] + 40);
        wait_frames();
        wait_cycles(100);
        if (roi_time.exists(first_tag) && roi_time.exists(second_tag))
            $display("backlog in quarter 0: E1 claimed %0d cycles after its start, E2 started %0d cycles after E1 ended and claimed %0d cycles after its start",
                     roi_time[first_tag] - start_of[first * 4], start_of[second * 4] - end_of[first * 4],
                     roi_time[second_tag] - start_of[second * 4]);

        go_ready_percent = 100;
        wait_quiet();
        events = '{served, first, second};
        expect_quarter_drained(events, "after two claims that waited behind a backlog");
    endtask

    // The same backlog, with E1's frame held in mid-frame. Later claims of quarter 0 and
    // claims of the other quarters must be served while it is held.
    task automatic held_claim_behind_backlog(input int base);
        int served;
        int held;
        int later;
        int released;
        int deadline;
        int keys [$];
        int left;
        int events [$];
        served = base;
        held = base + 1;
        later = base + 2;
        plan_frame(0, served);
        plan_frame(0, later);
        for (int q = 1; q < 4; q++)
            plan_frame(q, base + 2 + q);
        wait_frames();
        wait_cycles(20);

        go_ready_percent = 0;
        void'(roi_push(served, 4'b0001, 16'hffff, cycle));
        hold_quarter_zero(held);
        wait_cycles(20);
        void'(roi_push(held, 4'b0001, 16'hffff, cycle));
        void'(roi_push(later, 4'b0001, 16'h0f00, cycle));
        for (int r = 8; r < 12; r++)
            keys.push_back(row_key(later, 0, r));
        for (int q = 1; q < 4; q++) begin
            void'(roi_push(base + 2 + q, 4'b0001 << q, 16'h000f, cycle));
            for (int r = 0; r < 4; r++)
                keys.push_back(row_key(base + 2 + q, q, r));
        end
        for (int r = 0; r < 16; r++)
            keys.push_back(row_key(served, 0, r));
        wait_cycles(100);

        // Each row gets the single-quarter row time of 6 cycles after the first-word bound
        go_ready_percent = 100;
        released = cycle;
        deadline = released + 14 + 6 * keys.size();
        wait_until(deadline + 1);
        left = 0;
        foreach (keys[i])
            if (row_last_beat.exists(keys[i]) && row_last_beat[keys[i]] <= deadline)
                left++;
        $display("held event %0d behind a backlog: %0d of %0d other rows left within %0d cycles of go_ready", held, left,
                 keys.size(), deadline - released);
        if (left != keys.size())
            fail($sformatf("%0d of %0d rows that did not wait for held event %0d left within %0d cycles of go_ready", left,
                           keys.size(), held, deadline - released));
        if (!pausing[0] || !inside_frame[0])
            fail($sformatf("the frame of event %0d in quarter 0 was not held while the other rows were judged", held));

        release_quarter_zero(held);
        wait_quiet();
        events = '{served, held};
        expect_quarter_drained(events, "after a held claim behind a backlog");
    endtask

    // RUN: ENTRY CREDITS

    task automatic run_credits();
        int base;
        int accept_cycle;
        int fill [$];
        logic [31:0] status;
        base = event_base();
        power_on();
        set_timeout(0, 63, 50);

        for (int k = 0; k < 31; k++) begin
            plan_frame(2 + k % 2, base + k);
            fill.push_back(base + k);
        end
        wait_frames();
        wait_quiet();
        check_table("with 31 entries in use");

        // Quarter 1 also goes first, so that the last entry goes to its credit and quarter 0
        // must wait.
        for (int trial = 0; trial < 8; trial++) begin
            int first [4];
            int started;
            int start;
            int spacing;
            spacing = (trial < 6) ? trial : (trial == 6) ? -8 : -20;
            for (int k = 0; k < 4; k++)
                first[k] = base + 200 + 10 * trial + k;
            reg_read(AddrStatus, status);
            if (status[5:0] != 31)
                fail($sformatf("STATUS shows %0d entries before spacing %0d, 31 expected", status[5:0], spacing));
            start = cycle + 4;
            plan_frame(0, first[0], 127, 128, (spacing < 0) ? start - spacing : start);
            plan_frame(0, first[2]);
            plan_frame(1, first[1], 127, 128, (spacing < 0) ? start : start + spacing);
            plan_frame(1, first[3]);
            while (!start_of.exists(first[0] * 4) || !start_of.exists(first[1] * 4 + 1))
                @(posedge clk);
            $display("spacing %0d: events %0d and %0d started %0d cycles apart", spacing, first[0], first[1],
                     start_of[first[1] * 4 + 1] - start_of[first[0] * 4]);
            wait_cycles(300);

            // One entry is left for the two writers, so exactly one of the next two starts.
            started = start_of.exists(first[2] * 4) + start_of.exists(first[3] * 4 + 1);
            if (started != 1)
                fail($sformatf("spacing %0d: %0d of the next two new events started with one entry free", spacing, started));

            for (int k = 0; k < 2; k++)
                void'(roi_push(fill.pop_front(), 4'b1111, 16'h00ff, cycle));
            wait_frames();
            for (int k = 0; k < 4; k++)
                void'(roi_push(first[k], 4'b0001 << (k % 2), 16'hffff, cycle + 20));
            plan_frame(2, base + 100 + 2 * trial);
            plan_frame(3, base + 101 + 2 * trial);
            fill.push_back(base + 100 + 2 * trial);
            fill.push_back(base + 101 + 2 * trial);
            wait_frames();
            wait_quiet();
            check_table($sformatf("after spacing %0d", spacing));
        end

        while (fill.size() > 0)
            void'(roi_push(fill.pop_front(), 0, 0, cycle));
        wait_quiet();

        // Every page of every quarter written, held and read
        write_mark(32'h2020_2020, 4'hf, accept_cycle);
        start_watch(0);
        for (int k = 0; k < 31; k++)
            plan_event(base + 400 + k);
        wait_frames();
        wait_cycles(40);
        stop_watch();
        check_table("with 31 events in every quarter");
        expect_register(AddrStatus, 31, "with 31 events in every quarter");
        expect_mark(32'h0101_0101, "with 31 events in every quarter");
        start_watch(0);
        for (int k = 0; k < 31; k++)
            void'(roi_push(base + 400 + k, 4'b1111, 16'h0001 << (k % 16), cycle));
        wait_quiet();
        stop_watch();
        expect_register(AddrFreePages, 32'h2020_2020, "after reading every page");
        expect_register(AddrStatus, 0, "after reading every page");
        expect_mark(32'h0101_0101, "after reading every page");
        judge_marks("with every page of every quarter held");
        $display("low-water mark: %0d mark bytes judged, %0d of them exactly, widest bound %0d pages; %0d FREE_PAGES bytes judged",
                 marks_judged, marks_exact, widest_bound, counts_judged);
        reg_write(AddrControl, 1);
        check_counters("after the credit run");
        check_table("after the credit run");

        // Turns of the page table's requesters
        set_timeout(1, 7, 63);
        turns_under_rois(base + 600);
        turns_under_short_frames(base + 700);
        set_timeout(1, 7, 60);
        timeout_turn(base + 800);
        set_timeout(1, 63, 50);
        check_counters("after the requesters' turns");
        check_table("after the requesters' turns");
    endtask

    // PAGE TABLE TURNS

    // Longest fsN_ready gap before a first beat while pages and entries are free. A frame
    // start's report reaches the table in about 4 cycles and waits at most six slots (12
    // cycles) for its turn. Its slot takes 2 cycles and the fresh entry credit crosses back
    // to the writer in about 4, about 22 cycles in all. 40 leaves room for the end report
    // of the previous frame queued ahead of the start.
    localparam int CreditGap = 40;

    bit roi_flood = 0;
    int flood_count = 0;
    bit short_frames = 0;
    int short_count = 0;

    function automatic void clear_gaps();
        for (int q = 0; q < 4; q++) begin
            ready_gaps[q] = 0;
            widest_ready_gap[q] = 0;
        end
    endfunction

    function automatic void judge_gaps(string what);
        for (int q = 0; q < 4; q++)
            if (widest_ready_gap[q] > CreditGap)
                fail($sformatf("fs%0d_ready held low for %0d cycles before a first beat %s, %0d at most with pages and entries free",
                               q, widest_ready_gap[q], what, CreditGap));
        $display("longest fs_ready gaps before a first beat %s: %0d/%0d/%0d/%0d cycles", what,
                 widest_ready_gap[0], widest_ready_gap[1], widest_ready_gap[2], widest_ready_gap[3]);
    endfunction

    // ROIs of events that have no entry, offered in every cycle
    task automatic start_flood();
        roi_flood = 1;
        fork
            while (roi_flood) begin
                while (roi_plan.size() < 4) begin
                    void'(roi_push(16'he000 + flood_count % 4096, 4'(random_word()), 16'(random_word()), cycle));
                    flood_count++;
                end
                @(posedge clk);
            end
        join_none
    endtask

    task automatic stop_flood();
        roi_flood = 0;
        roi_plan.delete();
        while (roi_valid)
            @(posedge clk);
    endtask

    // One-beat frames of new events, back to back on fs0 and fs1. Each is a framing error
    // that takes an entry at its start and frees it at its end.
    task automatic start_short_frames();
        short_frames = 1;
        fork
            while (short_frames) begin
                for (int q = 0; q < 2; q++)
                    while (frame_plan[q].size() < 2) begin
                        plan_frame(q, 16'hc000 + short_count % 8192, 0, 1);
                        short_count++;
                    end
                @(posedge clk);
            end
        join_none
    endtask

    task automatic stop_short_frames();
        short_frames = 0;
        for (int q = 0; q < 2; q++)
            frame_plan[q].delete();
        wait_frames();
    endtask

    function automatic bit frames_pending();
        for (int q = 0; q < 4; q++)
            if (frame_plan[q].size() > 0 || frame_loaded[q])
                return 1;
        return 0;
    endfunction

    // All four streams at full rate while the ROI intake always has a request. Each event
    // spans four frames and is reclaimed 62 to 63 ticks of 8 cycles after its last frame
    // report, so about 5 entries and 5 pages of each quarter are held at a time.
    task automatic turns_under_rois(input int base);
        int events;
        int start;
        int deadline;
        int rois_before;
        int frames_before [4];
        longint expected;
        logic [31:0] timeouts;
        events = 40;
        clear_gaps();
        rois_before = roi_sent;
        for (int q = 0; q < 4; q++)
            frames_before[q] = frames_sent[q];
        start_flood();
        wait_cycles(8);
        start = cycle;
        for (int k = 0; k < events; k++)
            plan_event(base + k);

        // Every frame may lose one credit gap
        deadline = start + events * (128 + CreditGap);
        while (cycle < deadline && frames_pending())
            @(posedge clk);
        for (int q = 0; q < 4; q++)
            if (frames_sent[q] - frames_before[q] != events)
                fail($sformatf("fs%0d wrote %0d of %0d frames in %0d cycles while ROIs were offered in every cycle",
                               q, frames_sent[q] - frames_before[q], events, cycle - start));
        expected = model.low[CountTimeouts];
        reg_read(AddrCounters + 12'(4 * CountTimeouts), timeouts);
        $display("ROIs offered in every cycle: %0d accepted in %0d cycles, frames %0d/%0d/%0d/%0d, TIMEOUTS %0d (model at least %0d)",
                 roi_sent - rois_before, cycle - start, frames_sent[0] - frames_before[0], frames_sent[1] - frames_before[1],
                 frames_sent[2] - frames_before[2], frames_sent[3] - frames_before[3], timeouts, expected);
        if (timeouts < expected)
            fail($sformatf("TIMEOUTS reads %0d while ROIs were offered in every cycle, at least %0d expected", timeouts,
                           expected));
        judge_gaps("while ROIs were offered in every cycle");
        stop_flood();
        wait_frames();
        wait_quiet();
        check_counters("after ROIs offered in every cycle");
        check_table("after ROIs offered in every cycle");
    endtask

    // One-beat frames on fs0 and fs1 beside 30 full frames on fs2 and fs3
    task automatic turns_under_short_frames(input int base);
        int start;
        int deadline;
        int short_before [2];
        clear_gaps();
        for (int q = 0; q < 2; q++)
            short_before[q] = frames_sent[q];
        start_short_frames();
        wait_cycles(40);
        start = cycle;
        for (int k = 0; k < 30; k++) begin
            plan_frame(2, base + k);
            plan_frame(3, base + k);
        end

        deadline = start + 30 * (128 + CreditGap);
        while (cycle < deadline && !(end_of.exists((base + 29) * 4 + 2) && end_of.exists((base + 29) * 4 + 3)))
            @(posedge clk);
        for (int q = 2; q < 4; q++)
            if (!end_of.exists((base + 29) * 4 + q))
                fail($sformatf("fs%0d had not written its 30 frames %0d cycles after they were offered, beside one-beat frames on fs0 and fs1",
                               q, deadline - start));
        judge_gaps("beside one-beat frames on fs0 and fs1");
        $display("%0d and %0d one-beat frames on fs0 and fs1 in %0d cycles", frames_sent[0] - short_before[0],
                 frames_sent[1] - short_before[1], cycle - start);
        stop_short_frames();
        $display("fs2 and fs3 wrote their 30 frames in %0d and %0d cycles", end_of[(base + 29) * 4 + 2] - start,
                 end_of[(base + 29) * 4 + 3] - start);
        wait_quiet();
        check_counters("after one-beat frames beside full frames");
        check_table("after one-beat frames beside full frames");
    endtask

    // An unclaimed entry of quarter 3 must be reclaimed while fs0 and fs1 keep the table busy
    // with one-beat frames. With PRESCALE 7 and TIMEOUT 60 it is reclaimed at most 516 cycles
    // after its last beat (the end report within 20, 60 ticks of 8 and the reclaim within 16),
    // and 64 more cycles leave room for the free map and the register read.
    task automatic timeout_turn(input int event_number);
        int ended;
        int deadline;
        int freed_at;
        logic [31:0] timeouts_before;
        logic [31:0] timeouts_after;
        logic [31:0] pages;
        reg_read(AddrCounters + 12'(4 * CountTimeouts), timeouts_before);
        plan_frame(3, event_number);
        while (!end_of.exists(event_number * 4 + 3))
            @(posedge clk);
        ended = end_of[event_number * 4 + 3];
        start_short_frames();
        deadline = ended + 60 * 8 + 100;
        freed_at = -1;
        while (freed_at < 0 && cycle < ended + 4000) begin
            reg_read(AddrFreePages, pages);
            if (pages[31:24] == 32)
                freed_at = cycle;
        end
        reg_read(AddrCounters + 12'(4 * CountTimeouts), timeouts_after);
        if (freed_at < 0)
            fail($sformatf("quarter 3's page of unclaimed event %0d still held %0d cycles after its frame ended, beside one-beat frames",
                           event_number, cycle - ended));
        else begin
            $display("quarter 3's page of unclaimed event %0d came back %0d cycles after its frame ended, beside one-beat frames",
                     event_number, freed_at - ended);
            if (freed_at > deadline)
                fail($sformatf("quarter 3's page of unclaimed event %0d came back %0d cycles after its frame ended, by %0d expected",
                               event_number, freed_at - ended, deadline - ended));
        end
        if (timeouts_after != timeouts_before + 1)
            fail($sformatf("TIMEOUTS rose by %0d after the unclaimed entry of event %0d expired, 1 expected", timeouts_after - timeouts_before,
                           event_number));
        stop_short_frames();
        wait_quiet();
        check_counters("after a timeout beside one-beat frames");
        check_table("after a timeout beside one-beat frames");
    endtask

    // RUN: AGE, TIMEOUTS AND RELEASES

    task automatic run_age();
        int base;
        int offsets [$];
        int waiting [$];
        int age_of [int];
        bit release_of [int];
        base = event_base();
        power_on();

        // Age restart at every frame report, with the reset values
        age_restart(base + 400);

        // PRESCALE 15 and TIMEOUT 10 reclaim an entry 145 to 196 cycles after the last beat
        // of its event, and an ROI from 129 cycles on may meet the timeout. Claims and
        // releases sweep that window and a little either side.
        set_timeout(1, 15, 10);
        offsets = '{120, 125, 200, 210, 1120, 1210};
        for (int k = 129; k <= 196; k++)
            offsets.push_back(k);
        for (int k = 129; k <= 196; k++)
            offsets.push_back(1000 + k);
        for (int k = offsets.size() - 1; k > 0; k--) begin
            int other;
            int kept;
            other = random_range(0, k);
            kept = offsets[k];
            offsets[k] = offsets[other];
            offsets[other] = kept;
        end
        for (int k = 0; k < offsets.size(); k++) begin
            int event_number;
            event_number = base + k;
            plan_frame(k % 4, event_number, 127, 128, (k < 4) ? cycle + 32 * k + 4 : 0);
            age_of[event_number] = offsets[k] % 1000;
            release_of[event_number] = offsets[k] >= 1000;
            waiting.push_back(event_number);
        end

        fork
            begin
                for (int k = 0; k < 10; k++) begin
                    go_ready_percent = 100;
                    wait_cycles(250);
                    go_ready_percent = 0;
                    wait_cycles(120);
                end
                go_ready_percent = 100;
            end
        join_none

        while (waiting.size() > 0) begin
            @(posedge clk);
            for (int k = 0; k < waiting.size(); k++) begin
                int event_number;
                int quarter;
                event_number = waiting[k];
                quarter = (event_number - base) % 4;
                if (end_of.exists(event_number * 4 + quarter)) begin
                    if (release_of[event_number])
                        void'(roi_push(event_number, 4'b0000, 16'h0000,
                                       end_of[event_number * 4 + quarter] + age_of[event_number]));
                    else
                        void'(roi_push(event_number, 4'b0001 << quarter, rows_with(4),
                                       end_of[event_number * 4 + quarter] + age_of[event_number]));
                    waiting.delete(k);
                    break;
                end
            end
        end
        wait_frames();
        wait_cycles(1500);
        go_ready_percent = 100;
        wait_quiet();
        $display("age sweep: %0d claims met the timeout, %0d took their entry and %0d found it reclaimed",
                 model.raced_taken + model.raced_lost, model.raced_taken, model.raced_lost);
        check_counters("after the age sweep");
        check_table("after the age sweep");

        // Timeouts, releases and repeated ROIs
        for (int k = 0; k < 12; k++)
            plan_event(base + 100 + k);
        for (int k = 0; k < 12; k++) begin
            int event_number;
            event_number = base + 100 + k;
            while (!start_of.exists(event_number * 4 + 3))
                @(posedge clk);
            case (k % 4)
                0: ;
                1: void'(roi_push(event_number, 0, 16'hffff, start_of[event_number * 4] + 60));
                2: void'(roi_push(event_number, 4'b1111, 0, start_of[event_number * 4] + 400));
                default: begin
                    void'(roi_push(event_number, 4'b1111, 16'h0f0f, start_of[event_number * 4] + 60));
                    void'(roi_push(event_number, 4'b0110, 16'h0001, start_of[event_number * 4] + 65));
                    void'(roi_push(event_number, 0, 0, start_of[event_number * 4] + 95));
                end
            endcase
        end
        wait_frames();
        wait_cycles(500);
        wait_quiet();
        check_counters("after timeouts and releases");
        check_table("after timeouts and releases");

        // Timeout disabled. Event 204 is claimed and served, its entry is freed, and a
        // later frame of it in quarter 2 opens a new entry that only a release frees.
        reg_write(AddrControl, 0);
        for (int k = 0; k < 4; k++)
            plan_event(base + 200 + k);
        plan_event(base + 204, 4'b0011);
        wait_frames();
        void'(roi_push(base + 204, 4'b0001, 16'h0101, cycle));
        wait_quiet();
        plan_frame(2, base + 204);
        wait_frames();
        wait_cycles(600);
        wait_quiet();
        check_table("with the timeout disabled");
        expect_register(AddrStatus, 32'h5, "with the timeout disabled");
        expect_register(AddrFreePages, 32'h1c1b_1c1c, "with the timeout disabled");
        for (int k = 0; k <= 4; k++)
            void'(roi_push(base + 200 + k, 4'b0000, 16'hffff, cycle));
        wait_quiet();
        reg_write(AddrControl, 1);
        check_counters("after the disabled timeout");
        check_table("after the disabled timeout");

        // no_match_bypass: a release while quarter 0 writes the event, and quarter 1's start
        // of the same event 0 to 3 cycles later
        for (int spacing = 0; spacing < 4; spacing++) begin
            int event_number;
            int release_at;
            int tag;
            event_number = base + 250 + spacing;
            plan_frame(0, event_number);
            while (!start_of.exists(event_number * 4))
                @(posedge clk);
            release_at = start_of[event_number * 4] + 40;
            tag = roi_push(event_number, 4'b0000, 16'h0000, release_at);
            plan_frame(1, event_number, 127, 128, release_at + spacing);
            wait_frames();
            $display("release and quarter 1 start of event %0d: %0d cycles apart", event_number,
                     start_of[event_number * 4 + 1] - roi_time[tag]);
            wait_cycles(200);
        end
        wait_quiet();
        check_counters("after releases that meet a start");
        check_table("after releases that meet a start");

        // A lagging quarter's frame after a short claim has been served and freed opens a new
        // entry, which the timeout reclaims
        plan_event(base + 260, 4'b0111);
        wait_frames();
        void'(roi_push(base + 260, 4'b0111, 16'h0010, cycle));
        wait_cycles(100);
        plan_frame(3, base + 260);
        wait_frames();
        check_table("with a lagging frame after its claim");
        wait_quiet();
        check_counters("after a lagging frame after its claim");
        check_table("after a lagging frame after its claim");

        // With the reset values an ROI 3,060 cycles after the last frame end still comes before
        // the window in which it may meet the timeout, and the other entry times out.
        set_timeout(1, 63, 50);
        plan_event(base + 300);
        plan_event(base + 301);
        while (!end_of.exists((base + 301) * 4 + 3))
            @(posedge clk);
        void'(roi_push(base + 300, 4'b0101, 16'h1248, last_end(base + 300) + 3060));
        wait_cycles(3400);
        wait_quiet();
        check_counters("with the reset values of PRESCALE and TIMEOUT");
        check_table("with the reset values of PRESCALE and TIMEOUT");

        // Every entry through the timeout, from an empty table after a core reset. The ports do
        // not show which entry an event takes. If entries are handed out lowest first, one to
        // each writer ahead of its frame, the held event takes entry 21 with 20 background
        // events and entry 35 with 32, held in quarter 1 and then in quarter 2. The reset
        // falls 1 ns after an edge, clear of the last read's response.
        wait_cycles(1);
        #1;
        power_on();
        every_entry_times_out(base + 500, 5, 1, 1, 15, 56);
        every_entry_times_out(base + 800, 8, 2, 3, 27, 54);
        set_timeout(1, 63, 50);
    endtask

    // AGE RESTART

    // With the reset values an unclaimed entry is reclaimed 3,137 to 3,236 cycles after the
    // last beat of its event, and an ROI may meet the timeout from 3,073 cycles on. Each case
    // offers its ROI either 3,000 cycles after the event's last frame end, when the entry must
    // still be there, or 3,300 cycles after it, when it must be gone.
    localparam int ClaimAfterEnd = 3000;
    localparam int MissAfterEnd = 3300;
    localparam int LongPause = 4000;         // longer than the timeout, in mid-frame

    task automatic age_restart(input int base);
        int skews [3];
        int lengths [3];
        int cases [$];
        bit late [int];
        logic [3:0] quarters_of [int];
        logic [15:0] rows_of [int];
        int tag_of [int];
        string what [int];
        int at;
        int paused_span;
        int claims;
        int misses;
        logic [31:0] counts_before [CounterTotal];
        logic [31:0] counts_after [CounterTotal];
        skews = '{50, 100, 400};
        lengths = '{128, 171, 190};
        wait_quiet();
        for (int k = 0; k < CounterTotal; k++)
            reg_read(AddrCounters + 12'(4 * k), counts_before[k]);

        // Quarter 1 starts the event 50 to 400 cycles after quarter 0
        at = cycle + 20;
        for (int k = 0; k < 3; k++) begin
            plan_frame(0, base + k, 127, 128, at);
            plan_frame(1, base + k, 127, 128, at + skews[k]);
            cases.push_back(base + k);
            late[base + k] = 0;
            at += skews[k] + 148;
        end

        // Quarter 1 alone, its frame stretched by idle cycles after beat 63
        for (int k = 0; k < 3; k++) begin
            plan_frame(1, base + 10 + k, 127, 128, at, 0, (lengths[k] > 128) ? 63 : -1, lengths[k] - 128);
            cases.push_back(base + 10 + k);
            late[base + 10 + k] = 0;
            at += lengths[k] + 20;
        end

        // Quarter 1 holds its frame for longer than the timeout after quarter 0 has written the
        // event, and the entry must be kept while it waits
        plan_frame(0, base + 30, 127, 128, at);
        plan_frame(1, base + 30, 127, 128, at + 148, 0, 63, LongPause);
        cases.push_back(base + 30);
        late[base + 30] = 0;
        quarters_of[base + 30] = 4'b0011;
        rows_of[base + 30] = 16'h8001;

        // Unclaimed entries on the far side of the window
        plan_frame(2, base + 20);
        plan_frame(2, base + 21, 127, 128, cycle + 200);
        plan_frame(3, base + 21, 127, 128, cycle + 500);
        for (int k = 20; k < 22; k++) begin
            cases.push_back(base + k);
            late[base + k] = 1;
        end
        what[base + 20] = "quarter 2 alone";

        foreach (cases[i])
            if (!quarters_of.exists(cases[i])) begin
                quarters_of[cases[i]] = late[cases[i]] ? 4'b1100 : 4'b0010;
                rows_of[cases[i]] = 16'h0001;
            end
        while (tag_of.size() < cases.size()) begin
            @(posedge clk);
            foreach (cases[i])
                if (!tag_of.exists(cases[i]) && ready_time.exists(cases[i]))
                    tag_of[cases[i]] = roi_push(cases[i], quarters_of[cases[i]], rows_of[cases[i]],
                                                ready_time[cases[i]] + (late[cases[i]] ? MissAfterEnd : ClaimAfterEnd));
        end
        for (int k = 0; k < 3; k++) begin
            int span;
            what[base + k] = $sformatf("quarters 0 and 1 started %0d cycles apart",
                                       start_of[(base + k) * 4 + 1] - start_of[(base + k) * 4]);
            span = end_of[(base + 10 + k) * 4 + 1] - start_of[(base + 10 + k) * 4 + 1] + 1;
            what[base + 10 + k] = $sformatf("quarter 1 alone, frame of %0d cycles", span);
            if (span != lengths[k])
                fail($sformatf("event %0d: the frame of quarter 1 took %0d cycles, %0d planned", base + 10 + k, span,
                               lengths[k]));
        end
        what[base + 21] = $sformatf("quarters 2 and 3 started %0d cycles apart",
                                    start_of[(base + 21) * 4 + 3] - start_of[(base + 21) * 4 + 2]);
        paused_span = end_of[(base + 30) * 4 + 1] - start_of[(base + 30) * 4 + 1] + 1;
        what[base + 30] = $sformatf("quarter 1 after quarter 0, frame of %0d cycles", paused_span);
        if (paused_span != 128 + LongPause)
            fail($sformatf("event %0d: the frame of quarter 1 took %0d cycles, %0d planned", base + 30, paused_span,
                           128 + LongPause));
        foreach (cases[i])
            while (!roi_time.exists(tag_of[cases[i]]))
                @(posedge clk);
        wait_cycles(100);

        claims = 0;
        misses = 0;
        foreach (cases[i]) begin
            int event_number;
            int after_end;
            bit left;
            event_number = cases[i];
            after_end = roi_time[tag_of[event_number]] - ready_time[event_number];
            if (late[event_number]) begin
                misses++;
                left = row_first_beat.exists(row_key(event_number, 2, 0)) || row_first_beat.exists(row_key(event_number, 3, 0));
                if (left)
                    fail($sformatf("event %0d (%s): the ROI %0d cycles after the last frame end still found its entry",
                                   event_number, what[event_number], after_end));
            end else begin
                claims++;
                left = 1;
                for (int q = 0; q < 4; q++)
                    if (quarters_of[event_number][q] && !row_last_beat.exists(row_key(event_number, q, 0)))
                        left = 0;
                if (!left)
                    fail($sformatf("event %0d (%s): the ROI %0d cycles after the last frame end found no entry, so the age did not count from that end",
                                   event_number, what[event_number], after_end));
            end
            if (left)
                $display("event %0d (%s): ROI %0d cycles after the last frame end, row sent", event_number,
                         what[event_number], after_end);
            else
                $display("event %0d (%s): ROI %0d cycles after the last frame end, no row", event_number,
                         what[event_number], after_end);
        end

        wait_quiet();
        for (int k = 0; k < CounterTotal; k++)
            reg_read(AddrCounters + 12'(4 * k), counts_after[k]);
        if (counts_after[CountClaims] - counts_before[CountClaims] != claims || counts_after[CountUnmatched] - counts_before[CountUnmatched] != misses ||
                counts_after[CountTimeouts] - counts_before[CountTimeouts] != misses)
            fail($sformatf("ROI_CLAIMS, ROI_UNMATCHED and TIMEOUTS rose by %0d, %0d and %0d around the age restarts, %0d, %0d and %0d expected",
                           counts_after[CountClaims] - counts_before[CountClaims], counts_after[CountUnmatched] - counts_before[CountUnmatched],
                           counts_after[CountTimeouts] - counts_before[CountTimeouts], claims, misses, misses));
        check_counters("after the age restarts");
        check_table("after the age restarts");
    endtask

    // EVERY ENTRY THROUGH THE TIMEOUT

    localparam int TableEntries = 36;
    localparam int TogetherCycles = 12;      // a second entry that reaches TIMEOUT on the same tick
    localparam int HoldMargin = 600;         // held frame's pause beyond the timeout

    // Reclaim window of an unclaimed entry whose event's last frame ended at `ended`, with the
    // PRESCALE and TIMEOUT in force
    function automatic int reclaim_earliest(int ended);
        return ended + (int'(mirror_timeout[5:0]) - 1) * (int'(mirror_prescale[15:0]) + 1) + 1;
    endfunction

    function automatic int reclaim_latest(int ended);
        return ended + ReportCycles + int'(mirror_timeout[5:0]) * (int'(mirror_prescale[15:0]) + 1) + ReclaimCycles +
               TogetherCycles;
    endfunction

    // Entries of `events` surely reclaimed before `from`, and those that may be by `upto`
    function automatic void reclaim_counts(int events [$], int from, int upto, output int sure, output int may);
        sure = 0;
        may = 0;
        foreach (events[i])
            if (ready_time.exists(events[i])) begin
                if (reclaim_latest(ready_time[events[i]]) < from)
                    sure++;
                if (reclaim_earliest(ready_time[events[i]]) <= upto)
                    may++;
            end
    endfunction

    // Latest reclaim of the entries of `events`, or -1 while one of them still has a frame to end
    function automatic int last_reclaim(int events [$]);
        int last;
        last = 0;
        foreach (events[i]) begin
            if (!ready_time.exists(events[i]))
                return -1;
            if (reclaim_latest(ready_time[events[i]]) > last)
                last = reclaim_latest(ready_time[events[i]]);
        end
        return last;
    endfunction

    // Unclaimed events of one quarter each, `backgrounds` in every quarter, are followed by one
    // event that quarter `holder` opens and holds in mid-frame for longer than the timeout. The
    // other quarters write a frame of it and open one event more each. When that fills the
    // table, another quarter offers one more event, which must wait for a reclaim. TIMEOUTS is
    // polled throughout and must stay between the entries surely reclaimed and those that may
    // be. While the frame is held, every other entry must be gone and the held one kept.
    task automatic every_entry_times_out(input int base, input int backgrounds, input int holder, input int rank,
                                         input int prescale, input int timeout);
        int held;
        int waiting;
        int spare;
        int hold_cycles;
        int opened;
        bit full;
        int events [$];
        int others [$];
        int at;
        int offset [4];
        int deadline;
        int last_latest;
        bit full_checked;
        bit held_checked;
        int sure;
        int may;
        int polls;
        int earliest [$];
        int latest [$];
        int started;
        int last_start;
        logic [31:0] timeouts_start;
        logic [31:0] value;
        logic [31:0] pages;
        axi_result_t result;
        held = base + 100;
        waiting = base + 200;
        spare = (holder == 0) ? 1 : 0;
        hold_cycles = timeout * (prescale + 1) + HoldMargin;
        opened = 4 * backgrounds + 4;
        full = opened == TableEntries;

        wait_quiet();
        set_timeout(1, prescale, timeout);
        reg_read(AddrCounters + 12'(4 * CountTimeouts), timeouts_start);

        // Background events, 32 cycles apart over the quarters, with the holder in place `rank`
        at = 0;
        for (int q = 0; q < 4; q++)
            if (q != holder) begin
                offset[q] = 32 * (at + int'(at >= rank));
                at++;
            end
        offset[holder] = 32 * rank;
        at = cycle + 8;
        for (int k = 0; k < backgrounds; k++)
            for (int q = 0; q < 4; q++) begin
                plan_frame(q, base + 4 * k + q, 127, 128, (k == 0) ? at + offset[q] : 0);
                events.push_back(base + 4 * k + q);
            end
        plan_frame(holder, held, 127, 128, 0, 0, 63, hold_cycles);

        // The other quarters join the held event only once it has its entry, so that none of
        // them opens it.
        while (!start_of.exists(held * 4 + holder))
            @(posedge clk);
        wait_cycles(RaceCycles + 8);
        for (int q = 0; q < 4; q++)
            if (q != holder) begin
                plan_frame(q, held);
                plan_frame(q, base + 4 * backgrounds + q);
                events.push_back(base + 4 * backgrounds + q);
            end
        others = events;
        events.push_back(held);
        if (full) begin
            plan_frame(spare, waiting);
            events.push_back(waiting);
        end
        deadline = cycle + hold_cycles + 2 * timeout * (prescale + 1) + 2000;

        // Poll
        full_checked = 0;
        held_checked = 0;
        polls = 0;
        forever begin
            last_latest = last_reclaim(events);
            if (last_latest >= 0 && cycle > last_latest + AccessSlack)
                break;
            if (cycle > deadline) begin
                fail($sformatf("table of %0d entries: not every event has ended and had its timeout by cycle %0d", opened,
                               deadline));
                break;
            end

            axi_access(0, AddrCounters + 12'(4 * CountTimeouts), 0, 0, result);
            value = result.data - timeouts_start;
            reclaim_counts(events, result.accept_cycle, result.accept_cycle + AccessSlack, sure, may);
            polls++;
            if (result.aborted || result.resp != 0)
                fail($sformatf("read of TIMEOUTS answered %0d", result.resp));
            else if (value < sure || value > may)
                fail($sformatf("table of %0d entries: TIMEOUTS rose by %0d at cycle %0d, the entries' windows give %0d..%0d",
                               opened, value, result.accept_cycle, sure, may));
            read_pages(0, pages);

            // Full count, before any entry can have been reclaimed
            started = int'(start_of.exists(held * 4 + holder));
            last_start = started ? start_of[held * 4 + holder] : 0;
            foreach (others[i])
                if (start_of.exists(others[i] * 4 + (others[i] - base) % 4)) begin
                    started++;
                    if (start_of[others[i] * 4 + (others[i] - base) % 4] > last_start)
                        last_start = start_of[others[i] * 4 + (others[i] - base) % 4];
                end
            if (!full_checked && started == opened && cycle > last_start + 2 * RaceCycles) begin
                axi_access(0, AddrStatus, 0, 0, result);
                reclaim_counts(events, 0, result.accept_cycle + AccessSlack, sure, may);
                if (may > 0)
                    fail($sformatf("table of %0d entries: full count read at cycle %0d, after the earliest reclaim, so it was not checked",
                                   opened, result.accept_cycle));
                else if (result.data !== opened)
                    fail($sformatf("STATUS reads %h with %0d unclaimed events written, %h expected", result.data, opened,
                                   opened));
                $display("table of %0d entries: STATUS %h at cycle %0d", opened, result.data, result.accept_cycle);
                full_checked = 1;
            end

            // Held frame
            if (!held_checked && pausing[holder] && cycle + 60 >= pause_until[holder]) begin
                fail($sformatf("table of %0d entries: the frame of event %0d resumed before the other entries had their timeout, so the held entry was not checked",
                               opened, held));
                held_checked = 1;
            end
            last_latest = last_reclaim(others);
            if (!held_checked && pausing[holder] && last_latest >= 0 && cycle > last_latest + AccessSlack) begin
                bit wait_live;
                logic [31:0] status;
                wait_live = full && start_of.exists(waiting * 4 + spare) &&
                            !(ready_time.exists(waiting) && reclaim_earliest(ready_time[waiting]) <= cycle + 40);
                if (full && !wait_live)
                    fail($sformatf("table of %0d entries: event %0d not surely held at cycle %0d, so the held entry was not checked",
                                   opened, waiting, cycle));
                axi_access(0, AddrCounters + 12'(4 * CountTimeouts), 0, 0, result);
                reg_read(AddrStatus, status);
                read_pages(0, pages);
                if (result.data - timeouts_start != others.size() || status != 1 + wait_live)
                    fail($sformatf("event %0d held in mid-frame in quarter %0d for %0d cycles: TIMEOUTS rose by %0d and STATUS reads %h, %0d and %h expected",
                                   held, holder, cycle - start_of[held * 4 + holder], result.data - timeouts_start, status,
                                   others.size(), 1 + wait_live));
                for (int q = 0; q < 4; q++)
                    if (pages[8 * q +: 8] != 31 - (wait_live && q == spare))
                        fail($sformatf("event %0d held in mid-frame in quarter %0d: FREE_PAGES byte %0d reads %0d, %0d expected",
                                       held, holder, q, pages[8 * q +: 8], 31 - (wait_live && q == spare)));
                $display("table of %0d entries: event %0d kept %0d cycles after its frame started in quarter %0d, TIMEOUTS +%0d, STATUS %h, FREE_PAGES %h",
                         opened, held, cycle - start_of[held * 4 + holder], holder, result.data - timeouts_start, status, pages);
                held_checked = 1;
            end
        end
        if (!full_checked)
            fail($sformatf("table of %0d entries: the full count was never read", opened));
        if (!held_checked)
            fail($sformatf("table of %0d entries: the held entry was never checked", opened));

        // The waiting event starts only after a reclaim, and at the latest once four entries are free
        if (full) begin
            foreach (others[i]) begin
                earliest.push_back(reclaim_earliest(ready_time[others[i]]));
                latest.push_back(reclaim_latest(ready_time[others[i]]));
            end
            earliest.sort();
            latest.sort();
            if (!start_of.exists(waiting * 4 + spare))
                fail($sformatf("fs%0d never started event %0d after the table of %0d entries filled", spare, waiting, opened));
            else begin
                $display("table of %0d entries: fs%0d offered event %0d from cycle %0d and started it at cycle %0d, first reclaim possible from cycle %0d",
                         opened, spare, waiting, end_of[(base + 4 * backgrounds + spare) * 4 + spare] + 1,
                         start_of[waiting * 4 + spare], earliest[0]);
                if (start_of[waiting * 4 + spare] < earliest[0])
                    fail($sformatf("fs%0d started event %0d at cycle %0d with %0d entries held, before any could be reclaimed at cycle %0d",
                                   spare, waiting, start_of[waiting * 4 + spare], opened, earliest[0]));
                if (start_of[waiting * 4 + spare] > latest[3] + CreditGap)
                    fail($sformatf("fs%0d started event %0d at cycle %0d, after four entries were free by cycle %0d",
                                   spare, waiting, start_of[waiting * 4 + spare], latest[3]));
            end
        end

        wait_quiet();
        reg_read(AddrCounters + 12'(4 * CountTimeouts), value);
        if (value - timeouts_start != events.size())
            fail($sformatf("TIMEOUTS rose by %0d after a table of %0d entries expired, %0d expected", value - timeouts_start, opened,
                           events.size()));
        expect_register(AddrStatus, 0, $sformatf("after a table of %0d entries expired", opened));
        expect_register(AddrFreePages, 32'h2020_2020, $sformatf("after a table of %0d entries expired", opened));
        judge_marks($sformatf("while a table of %0d entries expired", opened));
        $display("table of %0d entries: %0d TIMEOUTS reads, %0d reclaims", opened, polls, value - timeouts_start);
        check_counters($sformatf("after a table of %0d entries expired", opened));
        check_table($sformatf("after a table of %0d entries expired", opened));
    endtask

    // RUN: LATE ROIS BEHIND A BACKLOG

    // An ROI accepted within 30 us of its event's last beat must find the entry, however long
    // it then waits in the intake. Each case offers the late ROI behind ROIs of later events
    // of the same quarter, so that it is still waiting when the timeout would have reclaimed
    // an entry that no ROI names.
    localparam int LateRoiCycles = 3000;     // ROI handshake after the event's last beat
    localparam int BacklogOffer = 2647;      // not_before of the backlog ROIs, after the last beat
    localparam int PageSlack = 64;           // reclaim to FREE_PAGES, as in timeout_turn
    localparam int HeldBacklog = 6;          // events claimed ahead of the late ROI with go_ready low

    // Latest reclaim of an entry that expires alone
    function automatic int reclaim_alone(int ended);
        return reclaim_latest(ended) - TogetherCycles;
    endfunction

    function automatic int accepted_before(int edge_cycle);
        int total;
        total = 0;
        foreach (roi_time[tag])
            if (roi_time[tag] < edge_cycle)
                total++;
        return total;
    endfunction

    function automatic int rows_missing(int event_number, int quarter, logic [15:0] rows);
        int missing;
        missing = 0;
        for (int r = 0; r < 16; r++)
            if (rows[r] && !row_last_beat.exists(row_key(event_number, quarter, r)))
                missing++;
        return missing;
    endfunction

    task automatic read_counters(output logic [31:0] value [CounterTotal]);
        for (int k = 0; k < CounterTotal; k++)
            reg_read(AddrCounters + 12'(4 * k), value[k]);
    endtask

    // ROIs looked up so far. The four outcome counters are read one after another, so their
    // sum is no less than the lookups made by the edge that performs the first read.
    task automatic read_lookups(output int total, output int accept_cycle);
        int outcomes [4];
        axi_result_t result;
        outcomes = '{CountClaims, CountReleases, CountDropped, CountUnmatched};
        total = 0;
        accept_cycle = -1;
        foreach (outcomes[i]) begin
            axi_access(0, AddrCounters + 12'(4 * outcomes[i]), 0, 0, result);
            if (result.aborted || result.resp != 0)
                fail($sformatf("read of %s answered %0d", counter_name(outcomes[i]), result.resp));
            if (i == 0)
                accept_cycle = result.accept_cycle;
            total += result.data;
        end
    endtask

    // An ROI accepted before `accepted_by` must still be waiting after `read_after`
    task automatic expect_waiting(input int accepted_by, input int read_after, input string what);
        int lookups;
        int accept_cycle;
        int accepted;
        wait_until(read_after + 1);
        read_lookups(lookups, accept_cycle);
        accepted = accepted_before(accepted_by);
        $display("%s: %0d ROIs accepted by cycle %0d, %0d looked up at cycle %0d", what, accepted, accepted_by, lookups,
                 accept_cycle);
        if (lookups >= accepted)
            fail($sformatf("%s: all %0d ROIs accepted by cycle %0d had been looked up at cycle %0d, so none waited in the intake",
                           what, accepted, accepted_by, accept_cycle));
    endtask

    task automatic expect_rises(input logic [31:0] counts_before [CounterTotal], input int claims, input int unmatched,
                                input int timeouts, input string what);
        logic [31:0] counts_after [CounterTotal];
        logic [31:0] rise [CounterTotal];
        read_counters(counts_after);
        for (int k = 0; k < CounterTotal; k++)
            rise[k] = counts_after[k] - counts_before[k];
        $display("counters %s: claims +%0d, unmatched +%0d, timeouts +%0d, rows +%0d", what, rise[CountClaims],
                 rise[CountUnmatched], rise[CountTimeouts], rise[CountRows]);
        if (rise[CountClaims] != claims || rise[CountUnmatched] != unmatched || rise[CountTimeouts] != timeouts)
            fail($sformatf("ROI_CLAIMS, ROI_UNMATCHED and TIMEOUTS rose by %0d, %0d and %0d %s, %0d, %0d and %0d expected",
                           rise[CountClaims], rise[CountUnmatched], rise[CountTimeouts], what, claims, unmatched, timeouts));
    endtask

    task automatic expect_late_accept(input int tag, input int event_number, input int ended);
        while (!roi_time.exists(tag))
            @(posedge clk);
        $display("event %0d: ROI accepted %0d cycles after its last beat", event_number, roi_time[tag] - ended);
        if (roi_time[tag] - ended >= LateRoiCycles)
            fail($sformatf("event %0d: the ROI was accepted %0d cycles after its last beat, so the case does not test an ROI within %0d",
                           event_number, roi_time[tag] - ended, LateRoiCycles));
    endtask

    // Twelve later events of quarter 0 are claimed first, and the ROI of event `base` comes
    // 2,940 cycles after its last beat, while their rows still fill the quarter.
    task automatic late_roi_behind_claims(input int base);
        int ended;
        int tag;
        int missing;
        logic [31:0] counts_before [CounterTotal];
        wait_quiet();
        read_counters(counts_before);

        for (int k = 0; k <= 12; k++)
            plan_frame(0, base + k);
        while (!end_of.exists(base * 4))
            @(posedge clk);
        ended = end_of[base * 4];
        // The source raises roi_valid at the edge after not_before, so the backlog is offered
        // from cycle 2,648 after the last beat and the late ROI from cycle 2,940.
        for (int k = 1; k <= 12; k++)
            void'(roi_push(base + k, 4'b0001, 16'hffff, ended + BacklogOffer));
        tag = roi_push(base, 4'b0001, 16'h0001, ended + 2939);
        wait_frames();
        $display("event %0d and twelve more written in quarter 0 in %0d cycles", base,
                 end_of[(base + 12) * 4] - start_of[base * 4] + 1);

        expect_late_accept(tag, base, ended);
        expect_waiting(roi_time[tag] + 1, reclaim_earliest(ended), $sformatf("event %0d behind twelve claims", base));

        wait_quiet();
        missing = 0;
        for (int k = 1; k <= 12; k++)
            missing += rows_missing(base + k, 0, 16'hffff);
        if (missing != 0)
            fail($sformatf("%0d of 192 rows of events %0d to %0d never left", missing, base + 1, base + 12));
        if (rows_missing(base, 0, 16'h0001) != 0)
            fail($sformatf("row 0 of event %0d in quarter 0 never left, its ROI accepted %0d cycles after the last beat",
                           base, roi_time[tag] - ended));
        else
            $display("event %0d: row 0 left %0d cycles after the last beat", base,
                     row_last_beat[row_key(base, 0, 0)] - ended);
        expect_rises(counts_before, 13, 0, 0, "around a late ROI behind twelve claims");
        check_counters("after a late ROI behind twelve claims");
        check_table("after a late ROI behind twelve claims");
    endtask

    // TIMEOUTS and FREE_PAGES byte `quarter` are read in turn across the reclaim window of an
    // unnamed event, and each reading is judged by the cycle that accepted it.
    task automatic watch_reclaim(input int event_number, input int quarter, input int ended,
                                 input logic [31:0] timeouts_before);
        int earliest;
        int latest;
        int count_clear;
        int count_set;
        int page_clear;
        int page_set;
        axi_result_t result;
        earliest = reclaim_earliest(ended);
        latest = reclaim_alone(ended);
        count_clear = -1;
        count_set = -1;
        page_clear = -1;
        page_set = -1;
        wait_until(earliest - 60);
        while (cycle < latest + PageSlack + 16) begin
            axi_access(0, AddrCounters + 12'(4 * CountTimeouts), 0, 0, result);
            if (result.data - timeouts_before == 0) begin
                if (count_set >= 0)
                    fail($sformatf("TIMEOUTS fell back at cycle %0d", result.accept_cycle));
                count_clear = result.accept_cycle;
            end else if (result.data - timeouts_before == 1) begin
                if (count_set < 0)
                    count_set = result.accept_cycle;
            end else
                fail($sformatf("TIMEOUTS rose by %0d while one unnamed entry expired", result.data - timeouts_before));

            axi_access(0, AddrFreePages, 0, 0, result);
            if (result.data[8 * quarter +: 8] == 31) begin
                if (page_set >= 0)
                    fail($sformatf("FREE_PAGES byte %0d fell back to 31 at cycle %0d", quarter, result.accept_cycle));
                page_clear = result.accept_cycle;
            end else if (result.data[8 * quarter +: 8] == 32) begin
                if (page_set < 0)
                    page_set = result.accept_cycle;
            end else
                fail($sformatf("FREE_PAGES byte %0d reads %0d while only event %0d holds a page of it", quarter,
                               result.data[8 * quarter +: 8], event_number));
        end

        $display("event %0d: TIMEOUTS rose between reads %0d and %0d cycles after its last beat, the page came back between %0d and %0d, reclaim window %0d to %0d",
                 event_number, count_clear - ended, count_set - ended, page_clear - ended, page_set - ended,
                 earliest - ended, latest - ended);
        if (count_clear < 0 || page_clear < 0)
            fail($sformatf("event %0d: reclaimed before the first read %0d cycles after its last beat, window from %0d",
                           event_number, earliest - 60 - ended, earliest - ended));
        if (count_set < 0)
            fail($sformatf("event %0d: TIMEOUTS had not risen %0d cycles after its last beat", event_number, cycle - ended));
        else if (count_set + AccessSlack < earliest)
            fail($sformatf("event %0d: TIMEOUTS had risen at a read accepted %0d cycles after its last beat, before the window from %0d",
                           event_number, count_set - ended, earliest - ended));
        if (count_clear > latest)
            fail($sformatf("event %0d: TIMEOUTS had not risen at a read accepted %0d cycles after its last beat, window up to %0d",
                           event_number, count_clear - ended, latest - ended));
        if (page_set < 0)
            fail($sformatf("event %0d: the page of quarter %0d had not come back %0d cycles after its last beat",
                           event_number, quarter, cycle - ended));
        else if (page_set + AccessSlack < earliest)
            fail($sformatf("event %0d: the page of quarter %0d was back at a read accepted %0d cycles after its last beat, before the window from %0d",
                           event_number, quarter, page_set - ended, earliest - ended));
        if (page_clear > latest + PageSlack)
            fail($sformatf("event %0d: the page of quarter %0d was still held at a read accepted %0d cycles after its last beat, by %0d expected",
                           event_number, quarter, page_clear - ended, latest + PageSlack - ended));
    endtask

    // The same backlog, shorter, with go_ready held low from before the ROIs until 35 us
    // after the late event's last beat. Event `base` + 20 of quarter 1 gets no ROI, and its
    // reclaim window falls while the ROIs wait.
    task automatic late_roi_held_output(input int base);
        int unnamed;
        int start;
        int ended;
        int unnamed_end;
        int tag;
        int released;
        int waiting_rows;
        int deadline;
        int missing;
        logic [31:0] counts_before [CounterTotal];
        unnamed = base + 20;
        wait_quiet();
        read_counters(counts_before);

        start = cycle + 10;
        plan_frame(1, unnamed, 127, 128, start);
        plan_frame(0, base, 127, 128, start + 150);
        for (int k = 1; k <= HeldBacklog; k++)
            plan_frame(0, base + k);
        while (!end_of.exists(base * 4) || !end_of.exists(unnamed * 4 + 1))
            @(posedge clk);
        ended = end_of[base * 4];
        unnamed_end = end_of[unnamed * 4 + 1];
        for (int k = 1; k <= HeldBacklog; k++)
            void'(roi_push(base + k, 4'b0001, 16'hffff, ended + BacklogOffer));
        tag = roi_push(base, 4'b0001, 16'h8001, ended + 2899);

        wait_until(ended + 2600);
        go_ready_percent = 0;
        watch_reclaim(unnamed, 1, unnamed_end, counts_before[CountTimeouts]);
        expect_waiting(reclaim_earliest(unnamed_end), reclaim_alone(unnamed_end) + AccessSlack,
                       $sformatf("reclaim of unnamed event %0d", unnamed));
        expect_late_accept(tag, base, ended);
        expect_waiting(roi_time[tag] + 1, reclaim_alone(ended) + AccessSlack,
                       $sformatf("event %0d with go_ready low", base));

        // Rows left after go_ready returns
        wait_until(ended + 3500);
        go_ready_percent = 100;
        released = cycle;
        waiting_rows = rows_missing(base, 0, 16'h8001);
        for (int k = 1; k <= HeldBacklog; k++)
            waiting_rows += rows_missing(base + k, 0, 16'hffff);
        deadline = released + HeldBacklog + 1 + 14 + 6 * waiting_rows;
        wait_until(deadline + 1);
        missing = rows_missing(base, 0, 16'h8001);
        for (int k = 1; k <= HeldBacklog; k++)
            missing += rows_missing(base + k, 0, 16'hffff);
        $display("go_ready back %0d cycles after the last beat of event %0d with %0d rows waiting, %0d not left within %0d cycles",
                 released - ended, base, waiting_rows, missing, deadline - released);
        if (missing != 0)
            fail($sformatf("%0d of %0d rows waiting behind go_ready had not left %0d cycles after it returned", missing,
                           waiting_rows, deadline - released));
        if (rows_missing(base, 0, 16'h8001) == 0)
            $display("event %0d: rows 0 and 15 left %0d and %0d cycles after the last beat", base,
                     row_last_beat[row_key(base, 0, 0)] - ended, row_last_beat[row_key(base, 0, 15)] - ended);

        wait_quiet();
        expect_rises(counts_before, HeldBacklog + 1, 0, 1, "around a late ROI behind go_ready held low and an unnamed event");
        check_counters("after a late ROI behind go_ready held low");
        check_table("after a late ROI behind go_ready held low");
    endtask

    // Runs ahead of the age sweeps in the same simulation, so its events are kept apart from theirs and the AXI
    // port is left idle before their power-on reset.
    task automatic run_backlog();
        int base;
        base = event_base() + 20000;
        power_on();
        check_settings("after power-on");
        late_roi_behind_claims(base);
        late_roi_held_output(base + 100);
        expect_register(AddrFreePages, 32'h2020_2020, "after the late ROIs");
        expect_register(AddrStatus, 0, "after the late ROIs");
        wait_cycles(20);
    endtask

    // RUN: RELEASE AFTER A CLAIM

    task automatic run_overlap();
        int base;
        int events;
        int done;
        int follow [4];
        base = event_base();
        events = 32;
        follow = '{1, 20, 200, 20};
        power_on();

        // A release for an entry that is still reading quarter 3, sent after the rows of an
        // earlier claim in quarter 3 have been read. Event 200 is the first event after reset.
        plan_frame(0, base + 200);
        plan_frame(3, base + 200, 127, 128, cycle + 20);
        plan_event(base + 201, 4'b1001);
        wait_frames();
        wait_cycles(40);
        void'(roi_push(base + 201, 4'b1000, 16'hffff, cycle));
        void'(roi_push(base + 200, 4'b1000, 16'hffff, cycle));
        void'(roi_push(base + 200, 4'b0000, 16'h0000, cycle + 100));
        wait_quiet();
        check_counters("after a release behind another quarter 3 claim");

        for (int k = 0; k < events; k++)
            plan_event(base + k);
        go_ready_percent = 70;

        done = 0;
        while (done < events) begin
            @(posedge clk);
            if (done == events / 2)
                go_ready_percent = 100;
            while (ready_events.size() > 0) begin
                int event_number;
                int at;
                int tag;
                event_number = ready_events.pop_front();
                at = cycle + random_range(0, 50);
                if (done % 2 == 0) begin
                    int kind;
                    kind = (done / 2) % 4;
                    tag = roi_push(event_number, 4'b1111, 16'hffff, at);
                    if (kind == 3)
                        void'(roi_push(event_number, 4'b1111, 16'h00ff, at + follow[kind]));
                    else
                        void'(roi_push(event_number, (kind == 1) ? 4'b0000 : 4'b1111,
                                       (kind == 1) ? 16'hffff : 16'h0000, at + follow[kind]));
                end else
                    void'(roi_push(event_number, 0, 0, at));
                done++;
            end
        end
        wait_quiet();
        check_counters("after releases that follow claims");
        check_table("after releases that follow claims");

        // claim_after_match: a claim while quarter 0 writes the event, and a release in the
        // next cycle
        for (int k = 0; k < 4; k++) begin
            int event_number;
            int claim_tag;
            int release_tag;
            event_number = base + 100 + k;
            plan_event(event_number, 4'b1110);
            wait_frames();
            plan_frame(0, event_number);
            while (!start_of.exists(event_number * 4))
                @(posedge clk);
            claim_tag = roi_push(event_number, (k % 2) ? 4'b0001 : 4'b1111, rows_with(4), start_of[event_number * 4] + 30);
            release_tag = roi_push(event_number, 4'b0000, 16'h0000, start_of[event_number * 4] + 30);
            while (!roi_time.exists(release_tag))
                @(posedge clk);
            if (roi_time[release_tag] != roi_time[claim_tag] + 1)
                fail($sformatf("release of event %0d taken %0d cycles after its claim, 1 wanted", event_number,
                               roi_time[release_tag] - roi_time[claim_tag]));
            wait_frames();
        end
        wait_quiet();
        check_counters("after releases one cycle after a claim");
        check_table("after releases one cycle after a claim");
    endtask

    // RUN: FRAMING ERRORS AND REPEATED EVENTS

    task automatic run_framing();
        int base;
        int events;
        base = event_base();
        events = 24;
        power_on();

        for (int q = 0; q < 4; q++)
            for (int k = 0; k < events; k++) begin
                int kind;
                int event_number;
                event_number = base + k;
                kind = random_range(0, 9);
                if (kind == 0) begin
                    int last_at;
                    last_at = random_range(0, 126);
                    plan_frame(q, event_number, last_at, last_at + 1);
                    if (random_range(0, 1))
                        plan_frame(q, event_number);
                end else if (kind == 1) begin
                    int extra;
                    extra = random_range(1, 40);
                    plan_frame(q, event_number, 127 + extra, 128 + extra);
                end else if (kind == 2 && k > 0) begin
                    // Restarted numbering
                    plan_frame(q, event_number);
                    plan_frame(q, event_number - 1);
                end else
                    plan_frame(q, event_number);
            end

        for (int k = 0; k < events; k++) begin
            while (ready_events.size() == 0)
                @(posedge clk);
            begin
                int event_number;
                event_number = ready_events.pop_front();
                if (random_range(0, 4) == 0)
                    void'(roi_push(event_number, 0, 0, cycle + 20));
                else
                    void'(roi_push(event_number, 4'(random_word()) | 4'b0001, rows_with(random_range(1, 16)),
                                   cycle + 20));
            end
        end
        wait_quiet();
        check_counters("after framing errors");
        check_table("after framing errors");
        expect_register(AddrFreePages, 32'h2020_2020, "after framing errors");

        // Claims that wait for a frame which then ends in error
        for (int k = 0; k < 8; k++) begin
            int event_number;
            int last_at;
            logic [3:0] quarters;
            logic [15:0] rows;
            event_number = base + 100 + k;
            for (int q = 1; q < 4; q++)
                plan_frame(q, event_number);
            wait_frames();
            if (k % 2 == 0) begin
                last_at = random_range(60, 126);
                plan_frame(0, event_number, last_at, last_at + 1);
            end else
                plan_frame(0, event_number, 127 + 8 * k, 128 + 8 * k);
            while (!start_of.exists(event_number * 4))
                @(posedge clk);
            quarters = (k < 4) ? 4'b0001 : 4'b0001 | 4'(random_word());
            rows = rows_with(random_range(1, 15));
            if (k % 4 < 2)
                rows[8] = 0;
            void'(roi_push(event_number, quarters, rows, start_of[event_number * 4] + 24));
            wait_frames();
            wait_quiet(32);
            if (k < 2)
                void'(roi_push(event_number, 0, 0, cycle));
        end
        wait_quiet();
        check_counters("after claims that met a framing error");
        check_table("after claims that met a framing error");
        claim_meets_early_last(base + 110);

        // A frame into a claimed entry counts as a duplicate only while the page of its
        // quarter is held, here by go_ready held low
        plan_event(base + 120, 4'b0011);
        wait_frames();
        wait_cycles(40);
        go_ready_percent = 0;
        void'(roi_push(base + 120, 4'b0011, 16'hffff, cycle));
        wait_cycles(40);
        plan_frame(0, base + 120);
        wait_frames();
        go_ready_percent = 100;
        wait_quiet();

        // Quarter 1 holds the entry with a frame in progress while quarter 0's rows are read
        // and its page freed. A new frame of the event in quarter 0 is then no duplicate.
        plan_frame(0, base + 121);
        wait_frames();
        plan_frame(1, base + 121, 127, 128, cycle + 20);
        while (!start_of.exists((base + 121) * 4 + 1))
            @(posedge clk);
        void'(roi_push(base + 121, 4'b0011, 16'h0081, start_of[(base + 121) * 4 + 1] + 20));
        plan_frame(0, base + 121, 127, 128, start_of[(base + 121) * 4 + 1] + 80);
        wait_frames();
        wait_quiet();
        check_counters("after frames into claimed entries");
        check_table("after frames into claimed entries");

        // no_start_stall: a frame with last on beat 0 into a new event, and the next frame
        // of the same quarter as soon as it can start
        for (int q = 0; q < 4; q++) begin
            plan_frame(q, base + 130 + 2 * q, 0, 1);
            plan_frame(q, (q % 2) ? base + 130 + 2 * q : base + 131 + 2 * q);
        end
        wait_frames();
        wait_cycles(40);
        for (int q = 0; q < 4; q++) begin
            void'(roi_push(base + 130 + 2 * q + (q % 2 ? 0 : 1), 4'b1111, 16'h8001, cycle));
            if (q % 2 == 0)
                void'(roi_push(base + 130 + 2 * q, 4'b1111, 16'hffff, cycle));
        end
        wait_quiet();
        check_counters("after one-beat frames");
        check_table("after one-beat frames");
        expect_register(AddrFreePages, 32'h2020_2020, "after one-beat frames");
    endtask

    // A claim of every row of quarter 0 waits for its frame, which ends with last on beat 40.
    // The frame counts as an error and not as a missed quarter, no row may leave, and the
    // page must come back.
    task automatic claim_meets_early_last(input int event_number);
        logic [31:0] errors [2];
        logic [31:0] missed [2];
        logic [31:0] status;
        logic [31:0] pages;
        int sent;
        reg_read(AddrCounters + 12'(4 * CountFrameErrors), errors[0]);
        reg_read(AddrCounters + 12'(4 * CountMissed), missed[0]);
        plan_frame(0, event_number, 40, 41);
        while (!start_of.exists(event_number * 4))
            @(posedge clk);
        void'(roi_push(event_number, 4'b0001, 16'hffff, start_of[event_number * 4] + 20));
        wait_frames();
        wait_quiet(32);

        sent = 0;
        for (int r = 0; r < 16; r++)
            if (row_first_beat.exists(row_key(event_number, 0, r)))
                sent++;
        if (sent != 0)
            fail($sformatf("%0d rows of event %0d left quarter 0 after its frame ended with last on beat 40", sent,
                           event_number));
        reg_read(AddrCounters + 12'(4 * CountFrameErrors), errors[1]);
        reg_read(AddrCounters + 12'(4 * CountMissed), missed[1]);
        if (errors[1] - errors[0] != 1 || missed[1] != missed[0])
            fail($sformatf("FRAME_ERRORS and QUARTERS_MISSED rose by %0d and %0d for the claim of event %0d that met last on beat 40, 1 and 0 expected",
                           errors[1] - errors[0], missed[1] - missed[0], event_number));
        reg_read(AddrStatus, status);
        reg_read(AddrFreePages, pages);
        if (status[19:8] != 0 || pages[7:0] != 8'h20)
            fail($sformatf("STATUS reads %h and FREE_PAGES %h after the claim of event %0d met last on beat 40, no rows and byte 0 at 20 expected",
                           status, pages, event_number));
        check_counters("after a claim that met last on beat 40");
        check_table("after a claim that met last on beat 40");
    endtask

    // RUN: RANDOM MIX WITH BACKPRESSURE

    task automatic run_mix();
        int base;
        int events;
        int asked;
        base = event_base();
        events = 40;
        power_on();
        bready_percent = 60;
        rready_percent = 60;
        for (int k = 0; k < events; k++) begin
            logic [3:0] quarters;
            quarters = (random_range(0, 3) == 0) ? 4'(random_word()) | 4'b0100 : 4'b1111;
            for (int q = 0; q < 4; q++)
                if (quarters[q])
                    plan_frame(q, base + k, 127, 128, 0, random_range(0, 30));
        end

        fork
            begin
                int choices [5];
                choices = '{100, 80, 50, 20, 0};
                for (int k = 0; k < 30; k++) begin
                    go_ready_percent = choices[random_range(0, 4)];
                    wait_cycles((go_ready_percent == 0) ? 100 : 400);
                end
                go_ready_percent = 100;
            end
        join_none

        asked = 0;
        while (asked < events) begin
            @(posedge clk);
            if (ready_events.size() > 0) begin
                int event_number;
                int at;
                int kind;
                event_number = ready_events.pop_front();
                at = cycle + random_range(0, 1500);
                kind = random_range(0, 19);
                if (kind == 0)
                    void'(roi_push(event_number, 4'(random_word()), 0, at));
                else if (kind == 1)
                    void'(roi_push(event_number, 0, random_word(), at));
                else begin
                    void'(roi_push(event_number, 4'(random_word()) | 4'b0001, rows_with(random_range(1, 16)), at));
                    if (kind == 2)
                        void'(roi_push(event_number, 4'b1111, 16'hffff, at + random_range(1, 300)));
                end
                if (kind == 3)
                    void'(roi_push(base + 1000 + asked, 4'b1111, 16'hffff, at));
                asked++;
            end
        end
        wait_quiet();
        go_ready_percent = 100;
        check_counters("after the random mix");
        check_table("after the random mix");
        bready_percent = 100;
        rready_percent = 100;
    endtask

    // RUN: REGISTER MAP

    task automatic run_registers();
        logic [11:0] unmapped [8];
        logic [31:0] value;
        logic [31:0] pattern;
        int base;
        power_on();
        unmapped = '{12'h01c, 12'h048, 12'h04c, 12'h050, 12'h100, 12'h7fc, 12'h800, 12'hffc};

        // Reset values
        expect_register(AddrId, IdValue, "after reset");
        expect_register(AddrControl, 32'h1, "after reset");
        expect_register(AddrPrescale, 32'h3f, "after reset");
        expect_register(AddrTimeout, 32'h32, "after reset");
        expect_register(AddrStatus, 32'h0, "after reset");
        expect_register(AddrFreePages, 32'h2020_2020, "after reset");
        expect_register(AddrFreePagesLow, 32'h2020_2020, "after reset");
        for (int k = 0; k < CounterTotal; k++)
            expect_register(AddrCounters + 12'(4 * k), 32'h0, "after reset");

        // Access types, all ones then all zeros
        for (int pass = 0; pass < 2; pass++) begin
            pattern = pass ? 32'h0 : 32'hffff_ffff;
            for (int word = 0; word < 18; word++) begin
                logic [11:0] address;
                address = 12'(4 * word);
                if (mapped(address))
                    reg_write(address, pattern);
            end
            check_settings($sformatf("after writing %h everywhere", pattern));
            expect_register(AddrStatus, 32'h0, "after writes");
            expect_register(AddrFreePages, 32'h2020_2020, "after writes");
            expect_register(AddrFreePagesLow, idle_low_mark(pattern & writable_bits(AddrFreePagesLow)), "after writes");
            for (int k = 0; k < CounterTotal; k++)
                expect_register(AddrCounters + 12'(4 * k), pattern, "after writes");
        end
        model.flush(cycle);

        // Byte strobes on every writable register
        for (int word = 1; word < 18; word++) begin
            logic [11:0] address;
            address = 12'(4 * word);
            if (writable_bits(address) == 0)
                continue;
            for (int strobes = 1; strobes < 16; strobes++) begin
                logic [31:0] wanted;
                reg_write(address, 32'h0);
                pattern = random_word();
                reg_write(address, pattern, 4'(strobes));
                wanted = pattern & byte_mask(4'(strobes)) & writable_bits(address);
                if (address == AddrFreePagesLow)
                    wanted = idle_low_mark(wanted);
                expect_register(address, wanted, $sformatf("after a write with strobes %b", 4'(strobes)));
            end
            reg_write(address, (word == 1) ? 32'h1 : (word == 2) ? 32'h3f : (word == 3) ? 32'h32 :
                               (word == 6) ? 32'h2020_2020 : 32'h0);
        end

        // Unmapped addresses and address bits 1:0
        for (int k = 0; k < 8; k++) begin
            reg_read(unmapped[k], value);
            reg_write(unmapped[k], 32'hdead_beef);
        end
        check_settings("after unmapped writes");
        expect_register(AddrFreePagesLow, 32'h2020_2020, "after unmapped writes");
        for (int k = 0; k < CounterTotal; k++)
            expect_register(AddrCounters + 12'(4 * k), 32'h0, "after unmapped writes");
        for (int k = 1; k < 4; k++)
            expect_register(AddrId | 12'(k), IdValue, "with address bits 1:0 set");
        reg_write(AddrPrescale | 12'h3, 32'h0000_1234);
        check_settings("after a write with address bits 1:0 set");

        // Write and read waiting together
        begin
            axi_result_t write_result;
            axi_result_t read_result;
            @(posedge axi_clk);
            fork
                axi_access(1, AddrPrescale, 32'h0000_0abc, 4'hf, write_result);
                axi_access(0, AddrPrescale, 0, 0, read_result);
            join
            if (write_result.resp != 0 || read_result.resp != 0)
                fail("write and read together were not both answered OKAY");
            if (read_result.data != 32'h0abc)
                fail($sformatf("read waiting with a write returned %h, the written 00000abc expected", read_result.data));
            if (write_result.response_cycle > read_result.response_cycle)
                fail("read waiting with a write was answered before the write");
            apply_write(AddrPrescale, 32'h0000_0abc, 4'hf);
        end
        reg_write(AddrPrescale, 32'h3f);
        bready_percent = 50;
        rready_percent = 50;
        check_settings("with bready and rready random");
        bready_percent = 100;
        rready_percent = 100;

        // A counter write that meets a counted row. Each trial writes ROWS_SENT while rows
        // leave and reads it once they have all left. The write takes effect a fixed number
        // of cycles after it is accepted, so every trial must agree on that number. A row
        // counted in the cycle of the write and then lost shows as a trial that disagrees.
        base = event_base();
        reg_write(AddrControl, 0);
        go_ready_percent = 80;
        begin
            bit feasible [64];
            int coincident [64];
            int agreed;
            for (int offset = 0; offset < 64; offset++) begin
                feasible[offset] = 1;
                coincident[offset] = 0;
            end
            for (int trial = 0; trial < 32; trial++) begin
                axi_result_t result;
                logic [31:0] written;
                logic [31:0] final_value;
                int counted;
                plan_event(base + trial);
                wait_frames();
                row_cycles.delete();
                void'(roi_push(base + trial, 4'b1111, 16'hffff, cycle));
                while (rows_out == 0 || row_cycles.size() < 2)
                    @(posedge clk);
                wait_cycles(random_range(0, 40));
                written = random_word() & 32'h0fff_ffff;
                axi_access(1, AddrCounters + 12'(4 * CountRows), written, 4'hf, result);
                wait_quiet(32);
                reg_read(AddrCounters + 12'(4 * CountRows), final_value);
                counted = final_value - written;
                for (int offset = 0; offset < 64; offset++) begin
                    int later;
                    later = 0;
                    foreach (row_cycles[i]) begin
                        if (row_cycles[i] >= result.accept_cycle + offset - 32)
                            later++;
                        if (row_cycles[i] == result.accept_cycle + offset - 32)
                            coincident[offset]++;
                    end
                    if (later != counted)
                        feasible[offset] = 0;
                end
            end
            agreed = 0;
            for (int offset = 0; offset < 64; offset++)
                if (feasible[offset]) begin
                    agreed++;
                    $display("counter writes take effect %0d cycles after acceptance in every trial, %0d trials with a row in that cycle",
                             offset - 32, coincident[offset]);
                    if (coincident[offset] == 0)
                        fail("no trial had a row counted in the cycle of the write, so the test decided nothing");
                end
            if (agreed == 0)
                fail("no single write delay explains ROWS_SENT in every trial, so a row counted with a write was lost");
        end
        go_ready_percent = 100;
        low_water_registers(base);
        reg_write(AddrControl, 1);
        reg_write(AddrCounters + 12'(4 * CountRows), 0);
        wait_quiet();
        check_counters("after the register run");
        check_table("after the register run");
    endtask

    // RUN: RESETS

    int unused_event = 60000;

    task automatic roi_unmatched();
        void'(roi_push(unused_event, 4'b1111, 16'hffff, cycle));
        unused_event++;
        wait_cycles(30);
    endtask

    localparam int CoreResetCycles = 4;      // clk cycles, the specification's minimum
    localparam int AxiResetCycles = 3;       // axi_clk cycles, the specification's minimum
    localparam int CoreResetEdges = 4;       // clk edges from the port to the block's reset
    localparam logic [31:0] PrescaleReset = 32'h0000_003f;

    // A reset is held low for exactly `length` cycles of its own clock. The port moves away
    // from the edges, and the cycle of edge 1 is kept.
    int core_reset_edge = -1;
    int axi_reset_edge = -1;

    task automatic pulse_core_reset(input int length, input int offset_ps = 1000);
        #(offset_ps * 1ps);
        rst_n = 0;
        core_reset_edge = cycle;
        #(length * period_ns);
        rst_n = 1;
    endtask

    task automatic pulse_axi_reset(input int length, input int offset_ps = 1000);
        #(offset_ps * 1ps);
        axi_rst_n = 0;
        axi_reset_edge = cycle;
        #(length * 2.0 * period_ns);
        axi_rst_n = 1;
    endtask

    // Background traffic
    bit traffic_on = 0;

    task automatic start_traffic(input int base, input int events);
        traffic_on = 1;
        for (int k = 0; k < events; k++)
            plan_event(base + k);
        fork
            begin
                while (traffic_on) begin
                    @(posedge clk);
                    if (rst_n && ready_events.size() > 0)
                        void'(roi_push(ready_events.pop_front(), 4'(random_word()) | 4'b0001,
                                       rows_with(random_range(1, 16)), cycle + random_range(0, 100)));
                end
            end
            begin
                while (traffic_on) begin
                    axi_result_t result;
                    axi_access(random_range(0, 3) == 0, (random_range(0, 1) == 0) ? AddrPrescale : AddrId,
                               mirror_prescale, 4'hf, result);
                    if (!result.aborted && result.resp == 0 && result.data != 0 && result.data != IdValue &&
                        result.data != mirror_prescale)
                        fail($sformatf("read during traffic returned %h", result.data));
                end
            end
        join_none
    endtask

    task automatic stop_traffic();
        traffic_on = 0;
        for (int q = 0; q < 4; q++)
            frame_plan[q].delete();
        wait_frames();
        wait_cycles(200);
        forget_frames();
    endtask

    task automatic check_after_reset(input string what, input int base);
        wait_quiet();
        check_settings(what);
        check_counters(what);
        check_table(what);
        plan_event(base);
        plan_event(base + 1);
        wait_frames();
        void'(roi_push(base, 4'b1111, 16'h8421, cycle + 20));
        void'(roi_push(base + 1, 4'b0000, 16'h0000, cycle + 20));
        wait_quiet();
        check_table({what, ", after new traffic"});
    endtask

    // The reset port falls `offset` clk edges after the access is offered. The outcome
    // follows from the edge of the accept. A core reset answers an access accepted before
    // its edge 4 as it came and clears a write, ends one accepted at edge 4 with SLVERR, and
    // lets later ones through. An AXI reset keeps every accepted write.
    task automatic sweep_one(input bit core, input bit write, input int offset, input int earlier);
        axi_result_t result;
        bit finished;
        int reset_cycle;
        int last_edge;
        logic [31:0] value;
        logic [31:0] written;
        logic [31:0] wanted;
        logic [31:0] counter_value;
        logic [31:0] swept_value;
        string which;
        string access;

        which = "AXI";
        if (core)
            which = "core";
        access = "read";
        if (write)
            access = "write";

        // Settings away from their reset values, an odd or even number of earlier
        // accesses, then a counted event so that a replayed counter write would show.
        reg_write(AddrTimeout, 32'h2a);
        for (int k = 0; k < earlier; k++)
            reg_write(AddrCounters + 12'(4 * CountUnmatched), random_word() & 32'hffff);
        roi_unmatched();
        written = 32'h1000 + offset * 2 + write;
        swept_value = mirror_prescale;

        finished = 0;
        @(posedge axi_clk);
        fork
            begin
                axi_access(write, AddrPrescale, written, 4'hf, result);
                finished = 1;
            end
        join_none
        wait_cycles(1 + offset);
        if (core) begin
            pulse_core_reset(CoreResetCycles);
            reset_cycle = core_reset_edge;
        end else begin
            pulse_axi_reset(AxiResetCycles);
            reset_cycle = axi_reset_edge;
        end
        while (!finished)
            @(posedge clk);

        // Outcome of the swept access
        wanted = swept_value;
        if (core) begin
            last_edge = reset_cycle + CoreResetEdges - 1;
            if (result.aborted)
                fail($sformatf("core reset at offset %0d: the access got no response", offset));
            else if (result.accept_cycle < last_edge) begin
                if (result.resp != 0)
                    fail($sformatf("core reset at offset %0d: access accepted before edge 4 answered %0d", offset,
                                   result.resp));
            end else if (result.accept_cycle == last_edge) begin
                if (result.resp != 2)
                    fail($sformatf("core reset at offset %0d: access accepted at edge 4 answered %0d, SLVERR expected",
                                   offset, result.resp));
            end else begin
                if (result.resp != 0)
                    fail($sformatf("core reset at offset %0d: access accepted after the reset answered %0d", offset,
                                   result.resp));
                wanted = PrescaleReset;
                if (write)
                    apply_write(AddrPrescale, written, 4'hf);
            end
        end else begin
            if (result.accept_cycle >= reset_cycle)
                fail($sformatf("AXI reset at offset %0d: access accepted at cycle %0d with axi_rst_n low", offset,
                               result.accept_cycle));
            if (write && result.accept_cycle >= 0)
                apply_write(AddrPrescale, written, 4'hf);
        end
        if (!write && !result.aborted && result.resp == 0 && result.data != wanted)
            fail($sformatf("%s reset at offset %0d: the swept read returned %h, %h expected", which, offset,
                           result.data, wanted));

        // First access after the reset
        reg_read(AddrPrescale, value);
        if (value != mirror_prescale)
            fail($sformatf("%s reset at offset %0d during a %s: PRESCALE reads %h, %h expected", which,
                           offset, access, value, mirror_prescale));

        // Replay check
        reg_write(AddrPrescale, 32'h0000_0055);
        roi_unmatched();
        wait_cycles(40);
        model.flush(cycle);
        counter_value = model.low[CountUnmatched];
        expect_register(AddrCounters + 12'(4 * CountUnmatched), counter_value,
                        $sformatf("after a %s reset at offset %0d", which, offset));
        check_settings($sformatf("after a %s reset at offset %0d", which, offset));
    endtask

    // With nothing else running, the first word leaves within the latency bound and the
    // rows at the single-quarter rate or better.
    task automatic gather_after_reset(input int event_number, input int offset);
        int tag;
        int rows_before;
        int limit;
        plan_frame(0, event_number);
        wait_frames();
        wait_cycles(20);
        clear_row_timing();
        rows_before = rows_out;
        tag = roi_push(event_number, 4'b0001, 16'hffff, cycle);
        while (!roi_time.exists(tag))
            @(posedge clk);
        limit = roi_time[tag] + 14 + 6 * 16;
        while (rows_out < rows_before + 16 && cycle <= limit)
            @(posedge clk);
        if (!first_beat_cycle.exists(event_number) || first_beat_cycle[event_number] > roi_time[tag] + 14)
            fail($sformatf("gather after a reset at offset %0d: no first word within 14 cycles", offset));
        if (rows_out < rows_before + 16)
            fail($sformatf("gather after a reset at offset %0d: %0d of 16 rows within %0d cycles", offset,
                           rows_out - rows_before, limit - roi_time[tag]));
        if (widest_gap > 2)
            fail($sformatf("gather after a reset at offset %0d: beats of one row %0d cycles apart, 2 at most", offset,
                           widest_gap));
        wait_quiet(24);
        check_table($sformatf("after a gather that followed a reset at offset %0d", offset));
    endtask

    task automatic run_resets();
        int base;
        string reset_names [2];
        string access_names [2];
        axi_result_t result;
        base = event_base();
        power_on();
        reg_write(AddrTimeout, 32'h2a);

        // Core reset alone in traffic
        start_traffic(base, 16);
        wait_cycles(random_range(700, 900));
        pulse_core_reset(CoreResetCycles, random_range(100, 9900));
        forget_frames();
        roi_plan.delete();
        plan_event(base + 50, 4'b1111, 0);
        void'(roi_push(base + 3, 4'b1111, 16'hffff, 0));
        wait_cycles(600);
        stop_traffic();
        check_after_reset("after a core reset in traffic", base + 60);

        // AXI reset alone in traffic
        reg_write(AddrTimeout, 32'h2b);
        start_traffic(base + 100, 16);
        wait_cycles(random_range(700, 900));
        pulse_axi_reset(AxiResetCycles, random_range(100, 9900));
        wait_cycles(600);
        stop_traffic();
        check_after_reset("after an AXI reset in traffic", base + 160);

        // Both resets, either order of release
        for (int order = 0; order < 3; order++) begin
            reg_write(AddrTimeout, 32'h2c);
            start_traffic(base + 200 + 100 * order, 12);
            wait_cycles(random_range(500, 800));
            @(posedge axi_clk);
            fork
                pulse_core_reset((order == 1) ? 12 : CoreResetCycles);
                pulse_axi_reset((order == 2) ? 10 : AxiResetCycles);
            join
            wait_cycles(400);
            stop_traffic();
            check_after_reset($sformatf("after both resets, order %0d", order), base + 260 + 100 * order);
        end

        // Random start states
        for (int trial = 0; trial < 3; trial++) begin
            int which;
            which = random_range(1, 3);
            start_traffic(base + 600 + 100 * trial, 12);
            wait_cycles(random_range(200, 1500));
            fork
                if (which[0])
                    pulse_core_reset(random_range(CoreResetCycles, 12), random_range(100, 9900));
                if (which[1])
                    pulse_axi_reset(random_range(AxiResetCycles, 8), random_range(100, 9900));
            join
            wait_cycles(300);
            stop_traffic();
            check_after_reset($sformatf("after random reset %0d", trial), base + 660 + 100 * trial);
        end

        // Core reset in a gather. The reset steps one cycle at a time through the row reads of
        // quarter 0, and a full gather of that quarter follows each reset.
        for (int offset = 0; offset < 40; offset++) begin
            int event_number;
            int tag;
            event_number = base + 1000 + 2 * offset;
            plan_frame(0, event_number);
            wait_frames();
            wait_cycles(20);
            tag = roi_push(event_number, 4'b0001, 16'hffff, cycle);
            while (!roi_time.exists(tag))
                @(posedge clk);
            wait_cycles(offset);
            pulse_core_reset(CoreResetCycles);
            roi_plan.delete();
            forget_frames();
            wait_cycles(12);
            gather_after_reset(event_number + 1, offset);
        end
        check_settings("after resets in a gather");
        check_counters("after resets in a gather");

        // Reset edge swept across an access
        reset_names = '{"AXI", "core"};
        access_names = '{"read", "write"};
        for (int kind = 0; kind < 4; kind++) begin
            int span;
            axi_access(kind % 2, AddrPrescale, mirror_prescale, 4'hf, result);
            span = result.response_cycle - result.valid_cycle;
            for (int offset = 0; offset <= span + 2; offset++)
                sweep_one(kind >= 2, kind % 2, offset, 1 + offset % 2);
            $display("%s reset swept over %0d cycles of a %s", reset_names[kind / 2], span + 3,
                     access_names[kind % 2]);
        end
        sweep_crossing();
        wait_quiet();
        check_counters("after the resets");
        check_table("after the resets");
    endtask

    // RESETS ACROSS A CROSSING

    localparam int ResponseCycles = 4;       // clk cycles from an accept to its response handshake, bready high

    localparam logic [11:0] AddrRowsSent = AddrCounters + 12'(4 * CountRows);

    typedef struct {
        logic [11:0] address;
        logic [31:0] reset_value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] later_value;
    } crossing_register_t;

    crossing_register_t crossing_registers [2];

    initial begin
        crossing_registers[0] = '{AddrPrescale, 32'h0000_003f, 32'h0000_c3a5, 32'h0000_3c5a, 32'h0000_9966};
        crossing_registers[1] = '{AddrRowsSent, 32'h0000_0000, 32'ha5c3_3c5a, 32'h5a3c_c3a5, 32'h6699_9966};
    end

    // Outcome tallies, per reset
    localparam int OutcomeNotTaken = 0;      // offer withdrawn in the AXI reset
    localparam int OutcomeBefore = 1;        // answered before the reset
    localparam int OutcomeAnswered = 2;      // taken before the reset reached the block, answered as it came
    localparam int OutcomeSlverr = 3;        // taken at edge 4 of the core reset
    localparam int OutcomeAfter = 4;         // taken after the core reset
    localparam int OutcomeDropped = 5;       // performed, response dropped by the AXI reset
    localparam int OutcomeTotal = 6;

    int crossing_cases [2];
    int crossing_outcomes [2][2][OutcomeTotal];
    int first_accepts;
    int axi_parity;

    function automatic string outcome_name(int outcome);
        case (outcome)
            OutcomeNotTaken: return "not taken";
            OutcomeBefore:   return "answered before";
            OutcomeAnswered: return "answered as it came";
            OutcomeSlverr:   return "SLVERR";
            OutcomeAfter:    return "taken after";
            default:         return "dropped";
        endcase
    endfunction

    // First axi_clk edge at or after a clk edge
    function automatic int axi_edge_from(int edge_cycle);
        return (edge_cycle % 2 == axi_parity) ? edge_cycle : edge_cycle + 1;
    endfunction

    // Every response handshake on the port, so that one that no task waits for is seen too
    int b_responses = 0;
    int r_responses = 0;
    int b_last_cycle = -1;
    int r_last_cycle = -1;

    always @(posedge axi_clk) begin
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
            b_responses++;
            b_last_cycle = cycle;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
            r_responses++;
            r_last_cycle = cycle;
        end
    end

    // The first access after a reset is offered on the first axi_clk edge after the release
    // and must be accepted at the earliest edge that the specification allows.
    function automatic void check_first_accept(string what, int accept_cycle, int earliest);
        first_accepts++;
        if (accept_cycle != earliest)
            fail($sformatf("%s: the first access after the reset was accepted at cycle %0d, cycle %0d expected", what,
                           accept_cycle, earliest));
    endfunction

    task automatic crossing_case(input bit core, input bit write, input int which, input int offset,
                                 input real phase, input bit stall);
        crossing_register_t register;
        axi_result_t result;
        axi_result_t first;
        bit finished;
        bit released;
        bit first_done;
        int reset_cycle;
        int release_cycle;
        int last_edge;                       // last clk edge at which the block still runs as before
        int earliest;                        // earliest accept after the release
        int response_cycle;
        int responses_before;
        int requested;
        int outcome;
        logic [31:0] value;
        logic [31:0] wanted;
        string reset_name;
        string access_name;
        string what;

        register = crossing_registers[which];
        reset_name = "AXI";
        if (core)
            reset_name = "core";
        access_name = "read";
        if (write)
            access_name = "write";
        what = $sformatf("%s reset %0d cycles and %0.1f ns after the offer of a %s of %03h", reset_name, offset,
                         phase * period_ns, access_name, register.address);
        if (stall)
            what = {what, " with its response stalled"};

        // Known start
        reg_write(register.address, register.old_value);
        expect_register(register.address, register.old_value, {"before the ", what});
        wait_cycles(4);

        // The access is offered on the second axi_clk edge from here, and the reset port falls
        // `offset` clk cycles and `phase` of a cycle after that edge.
        finished = 0;
        released = 0;
        responses_before = b_responses + r_responses;
        @(posedge axi_clk);
        if (stall) begin
            bready_percent = 0;
            rready_percent = 0;
        end
        fork
            begin
                @(posedge axi_clk);
                axi_access(write, register.address, register.new_value, 4'hf, result);
                finished = 1;
            end
            begin
                #((4 + offset + phase) * period_ns);
                reset_cycle = cycle;
                if (core) begin
                    rst_n = 0;
                    #(CoreResetCycles * period_ns);
                    rst_n = 1;
                end else begin
                    axi_rst_n = 0;
                    #(AxiResetCycles * 2.0 * period_ns);
                    axi_rst_n = 1;
                end
                release_cycle = cycle;
                released = 1;
            end
        join_none
        wait (released);
        bready_percent = 100;
        rready_percent = 100;

        // Edges are counted from the first that samples the port at its new level
        if (core) begin
            last_edge = reset_cycle + 3;
            earliest = axi_edge_from(release_cycle + 4) + 4;
        end else begin
            last_edge = axi_edge_from(reset_cycle) + 2;
            earliest = axi_edge_from(release_cycle) + 6;
        end
        response_cycle = write ? b_last_cycle : r_last_cycle;

        // First access after the reset. A write is checked by reading the register there, and
        // a read is followed by a write. An offer held across a core reset is itself that
        // access.
        first_done = finished;
        if (finished) begin
            axi_access(!write, register.address, register.later_value, 4'hf, first);
            value = first.data;
            if (first.aborted || first.resp != 0)
                fail($sformatf("%s: the first access after the reset answered %0d", what, first.resp));
            check_first_accept(what, first.accept_cycle, earliest);
        end
        while (!finished)
            @(posedge clk);
        if (!first_done && result.accept_cycle > last_edge)
            check_first_accept(what, result.accept_cycle, earliest);
        requested = (result.response_cycle >= 0) + first_done;

        // Outcome of the swept access
        if (result.accept_cycle < 0) begin
            outcome = OutcomeNotTaken;
            if (core)
                fail($sformatf("%s: the access was never accepted", what));
        end else if (result.accept_cycle + ResponseCycles < reset_cycle && !stall) begin
            outcome = OutcomeBefore;
        end else if (!core) begin
            outcome = OutcomeDropped;
            if (result.accept_cycle >= reset_cycle)
                fail($sformatf("%s: accepted at cycle %0d with the AXI reset low", what, result.accept_cycle));
        end else if (result.accept_cycle < last_edge) begin
            outcome = OutcomeAnswered;
        end else if (result.accept_cycle == last_edge) begin
            outcome = OutcomeSlverr;
        end else begin
            outcome = OutcomeAfter;
        end

        // Response of the swept access. The AXI reset drops a response that was not taken
        // before axi_rst_n fell, even in the edges where the slave still runs.
        if (outcome == OutcomeDropped || outcome == OutcomeNotTaken) begin
            if (!result.aborted || response_cycle >= reset_cycle)
                fail($sformatf("%s: a response came after axi_rst_n fell", what));
        end else if (result.aborted)
            fail($sformatf("%s: the access got no response", what));
        else begin
            if (result.resp != ((outcome == OutcomeSlverr) ? 2'd2 : 2'd0))
                fail($sformatf("%s: answered %0d (%s)", what, result.resp, outcome_name(outcome)));
            if (!stall && result.response_cycle != result.accept_cycle + ResponseCycles)
                fail($sformatf("%s: answered at cycle %0d, %0d cycles after the accept, %0d expected", what,
                               result.response_cycle, result.response_cycle - result.accept_cycle, ResponseCycles));
        end

        // Read data, every bit
        if (!write && !result.aborted && result.resp == 0) begin
            wanted = (outcome == OutcomeAfter) ? register.reset_value : register.old_value;
            if (result.data !== wanted)
                fail($sformatf("%s: read %h, %h expected (%s)", what, result.data, wanted, outcome_name(outcome)));
        end

        // Register after the reset, every bit
        if (write) begin
            if (!first_done) begin
                reg_read(register.address, value);
                requested++;
            end
            if (outcome == OutcomeAfter)
                wanted = register.new_value;
            else if (core)
                wanted = register.reset_value;
            else if (outcome == OutcomeNotTaken)
                wanted = register.old_value;
            else
                wanted = register.new_value;
            if (value !== wanted) begin
                string torn;
                torn = "";
                if (value !== register.old_value && value !== register.new_value && value !== register.reset_value)
                    torn = ", a torn word";
                fail($sformatf("%s: register reads %h, %h expected (%s)%s", what, value, wanted, outcome_name(outcome),
                               torn));
            end
        end
        crossing_outcomes[core][write][outcome]++;
        crossing_cases[core]++;

        // Replay check. A later value must stay, and no response may come that was not
        // requested.
        if (write || !first_done) begin
            reg_write(register.address, register.later_value);
            requested++;
        end
        wait_cycles(40);
        expect_register(register.address, register.later_value, {"after the ", what});
        requested++;

        // The monitor counts a handshake after the task that took it has returned.
        wait_cycles(2);
        if (b_responses + r_responses - responses_before != requested)
            fail($sformatf("%s: %0d responses for %0d requested", what, b_responses + r_responses - responses_before,
                           requested));
        if (register.address == AddrPrescale)
            mirror_prescale = register.later_value;
    endtask

    task automatic sweep_crossing();
        string reset_names [2];
        string access_names [2];
        real phases [3];
        axi_result_t result;
        int span [2];
        reset_names = '{"AXI", "core"};
        access_names = '{"read", "write"};
        phases = '{0.1, 0.4, 0.9};
        @(posedge axi_clk);
        axi_parity = cycle % 2;

        // Span of each access, from the offer to the response handshake
        for (int write = 0; write < 2; write++) begin
            @(posedge axi_clk);
            axi_access(write, AddrPrescale, mirror_prescale, 4'hf, result);
            span[write] = result.response_cycle - result.valid_cycle;
            if (result.response_cycle - result.accept_cycle != ResponseCycles)
                fail($sformatf("idle %s answered %0d cycles after the accept, %0d expected", access_names[write],
                               result.response_cycle - result.accept_cycle, ResponseCycles));
        end

        for (int core = 0; core < 2; core++) begin
            first_accepts = 0;
            for (int write = 0; write < 2; write++)
                for (int offset = -4; offset <= span[write] + 4; offset++)
                    for (int k = 0; k < 4; k++)
                        crossing_case(core, write, (offset + 4 + k) % 2, offset, phases[k % 3], k == 3);
            $display("%s reset alone: %0d cases over %0d and %0d clk cycles of a read and a write, %0d first accesses after the release checked",
                     reset_names[core], crossing_cases[core], span[0] + 9, span[1] + 9, first_accepts);
            for (int write = 0; write < 2; write++) begin
                string text;
                text = "";
                for (int outcome = 0; outcome < OutcomeTotal; outcome++)
                    if (crossing_outcomes[core][write][outcome] > 0)
                        text = {text, $sformatf(", %s %0d", outcome_name(outcome), crossing_outcomes[core][write][outcome])};
                $display("%s reset alone, %s outcomes%s", reset_names[core], access_names[write], text);
            end
        end
    endtask

    // FREE PAGE LOW-WATER MARK

    localparam int NeverFreed = 32'h3fff_ffff;
    localparam int AccessSlack = 4;          // clk cycles between an accept and the edge that performs it, with margin

    class page_reading_c;
        int          accept_cycle;
        logic [31:0] value;
        bit          is_mark;                // FREE_PAGES_LOW, else FREE_PAGES
        int          from_cycle [4];         // restart of each byte of the mark
        int          from_value [4];
    endclass

    page_reading_c page_readings [$];
    int            mark_from_cycle [4];
    int            mark_from_value [4];
    bit            low_busy = 0;
    int            marks_judged = 0;
    int            marks_exact = 0;
    int            counts_judged = 0;
    int            widest_bound = 0;
    longint        maybe_steps [4][$];
    longint        sure_steps [4][$];

    function automatic void restart_marks(int at);
        for (int q = 0; q < 4; q++) begin
            mark_from_cycle[q] = at;
            mark_from_value[q] = 32;
        end
    endfunction

    task automatic read_pages(input bit mark, output logic [31:0] value);
        axi_result_t result;
        page_reading_c reading;
        logic [11:0] address;
        address = mark ? AddrFreePagesLow : AddrFreePages;
        axi_access(0, address, 0, 0, result);
        value = result.data;
        if (result.aborted || result.resp != 0) begin
            fail($sformatf("read of %03h answered %0d (aborted %0d)", address, result.resp, result.aborted));
            return;
        end
        if (mark && (value & 32'hc0c0_c0c0) != 0)
            fail($sformatf("FREE_PAGES_LOW reads %h, bits 7:6 of a byte are not 0", value));
        reading = new();
        reading.accept_cycle = result.accept_cycle;
        reading.value = value;
        reading.is_mark = mark;
        reading.from_cycle = mark_from_cycle;
        reading.from_value = mark_from_value;
        page_readings.push_back(reading);
    endtask

    task automatic write_mark(input logic [31:0] data, input logic [3:0] strobes, output int accept_cycle);
        axi_result_t result;
        axi_access(1, AddrFreePagesLow, data, strobes, result);
        accept_cycle = result.accept_cycle;
        if (result.aborted || result.resp != 0) begin
            fail($sformatf("write of FREE_PAGES_LOW answered %0d (aborted %0d)", result.resp, result.aborted));
            return;
        end
        for (int q = 0; q < 4; q++)
            if (strobes[q]) begin
                mark_from_cycle[q] = result.accept_cycle;
                mark_from_value[q] = data[8 * q +: 6];
            end
    endtask

    task automatic expect_mark(input logic [31:0] wanted, input string what);
        logic [31:0] value;
        read_pages(1, value);
        if (value !== wanted)
            fail($sformatf("FREE_PAGES_LOW reads %h, %h expected %s", value, wanted, what));
    endtask

    task automatic poll_pages();
        logic [31:0] value;
        while (low_busy) begin
            read_pages(0, value);
            read_pages(1, value);
        end
    endtask

    // Watch during traffic
    logic [31:0] watch_random_state;
    bit          watching = 0;
    bit          watch_restarts = 0;
    int          watch_writes = 0;
    int          lowest_mark_read = 32;

    // The watch draws from a generator of its own, so that the workload's frames and ROIs
    // stay those of the frozen bench.
    function automatic logic [31:0] watch_random();
        watch_random_state = watch_random_state ^ (watch_random_state << 13);
        watch_random_state = watch_random_state ^ (watch_random_state >> 17);
        watch_random_state = watch_random_state ^ (watch_random_state << 5);
        return watch_random_state;
    endfunction

    // With restarts on, every eighth access restarts random bytes of the mark. A strobed byte
    // gets bit 5 set, so it restarts, and the other bytes carry random data that the mark must
    // ignore.
    task automatic watch_marks();
        int accept_cycle;
        logic [31:0] value;
        logic [31:0] data;
        logic [3:0] strobes;
        watching = 1;
        for (int k = 0; low_busy; k++)
            if (watch_restarts && k % 8 == 7) begin
                data = watch_random();
                strobes = 4'(watch_random() % 15 + 1);
                for (int q = 0; q < 4; q++)
                    if (strobes[q])
                        data[8 * q + 5] = 1;
                write_mark(data, strobes, accept_cycle);
                watch_writes++;
            end else begin
                read_pages(k % 2, value);
                if (k % 2 == 1)
                    for (int q = 0; q < 4; q++)
                        if (value[8 * q +: 8] < lowest_mark_read)
                            lowest_mark_read = value[8 * q +: 8];
            end
        watching = 0;
    endtask

    task automatic start_watch(input bit restarts);
        watch_restarts = restarts;
        low_busy = 1;
        fork
            watch_marks();
        join_none
    endtask

    task automatic stop_watch();
        low_busy = 0;
        while (watching)
            @(posedge clk);
    endtask

    // Claims every ready event with one to four rows in each quarter of the mask, once `hold`
    // events are ready
    task automatic serve_low(input int hold, input int events, input logic [3:0] quarters);
        int served;
        served = 0;
        while (low_busy && ready_events.size() < hold)
            @(posedge clk);
        while (low_busy && served < events) begin
            @(posedge clk);
            while (ready_events.size() > 0) begin
                void'(roi_push(ready_events.pop_front(), quarters, rows_with(random_range(1, 4)), cycle));
                served++;
            end
        end
        low_busy = 0;
    endtask

    task automatic release_all();
        while (ready_events.size() > 0)
            void'(roi_push(ready_events.pop_front(), 0, 0, cycle));
    endtask

    task automatic traffic_with_claims(input int base, input int events);
        for (int k = 0; k < events; k++)
            plan_event(base + k);
        low_busy = 1;
        fork
            serve_low(1, events, 4'b1111);
        join_none
    endtask

    task automatic stop_claims();
        low_busy = 0;
        wait_frames();
        release_all();
        wait_cycles(2);
        release_all();
        wait_quiet(24);
    endtask

    // PAGE SPANS

    function automatic bit maybe_phantom(frame_c frame);
        foreach (model.phantoms[i])
            if (model.phantoms[i] == frame)
                return 1;
        return 0;
    endfunction

    // The page of a frame is taken within RaceCycles of its first beat. It is freed no earlier
    // than the handshake that frees it and no later than RaceCycles after it. A claimed page
    // is freed at its last SRAM read, before its last beat and after the beat that leaves
    // BufferBeats of its beats still to come.
    function automatic void page_span(frame_c frame, output int take_low, output int take_high,
                                      output int free_low, output int free_high);
        entry_c entry;
        group_c group;
        int left_before;
        take_low = frame.start_time;
        take_high = frame.start_time + RaceCycles;
        free_low = NeverFreed;
        free_high = NeverFreed;
        if (frame.end_time < 0)
            return;
        free_low = frame.end_time;
        if (frame.role == RoleRaced || maybe_phantom(frame))
            return;
        if (frame.error || frame.role != RoleKept) begin
            free_high = frame.end_time + RaceCycles;
            return;
        end

        entry = frame.entry;
        if (entry.claimed) begin
            if (entry.claim_raced)
                return;
            if (entry.claim_time > free_low)
                free_low = entry.claim_time;
            group = entry.group[frame.quarter];
            if (group == null) begin
                free_high = free_low + RaceCycles;
                return;
            end
            left_before = group.beats_expected - BufferBeats;
            if (left_before > 0 && group.beat_times.size() >= left_before && group.beat_times[left_before - 1] > free_low)
                free_low = group.beat_times[left_before - 1];
            if (group.beats_expected > 0 && group.beats_seen == group.beats_expected)
                free_high = group.last_beat_time + RaceCycles;
        end else if (entry.gone) begin
            if (entry.end_low > free_low)
                free_low = entry.end_low;
            free_high = ((entry.end_high > frame.end_time) ? entry.end_high : frame.end_time) + RaceCycles;
        end
    endfunction

    // Steps of the pages that may be held and of those that surely are, as cycle * 2 + 1 for a
    // take and cycle * 2 for a free, so that a free sorts first within its cycle
    function automatic void add_step(int quarter, bit sure, int at, bit take);
        if (at >= NeverFreed)
            return;
        if (sure)
            sure_steps[quarter].push_back(longint'(at) * 2 + take);
        else
            maybe_steps[quarter].push_back(longint'(at) * 2 + take);
    endfunction

    function automatic void build_steps();
        for (int q = 0; q < 4; q++) begin
            maybe_steps[q].delete();
            sure_steps[q].delete();
        end
        foreach (model.entries[i])
            foreach (model.entries[i].frames[k]) begin
                frame_c frame;
                int take_low;
                int take_high;
                int free_low;
                int free_high;
                frame = model.entries[i].frames[k];
                page_span(frame, take_low, take_high, free_low, free_high);
                add_step(frame.quarter, 0, take_low, 1);
                add_step(frame.quarter, 0, free_high, 0);
                if (take_high < free_low) begin
                    add_step(frame.quarter, 1, take_high, 1);
                    add_step(frame.quarter, 1, free_low, 0);
                end
            end
        for (int q = 0; q < 4; q++) begin
            maybe_steps[q].sort();
            sure_steps[q].sort();
        end
    endfunction

    function automatic longint step_at(int quarter, bit sure, int position);
        return sure ? sure_steps[quarter][position] : maybe_steps[quarter][position];
    endfunction

    // Most and fewest pages held in [first, last]
    function automatic void held_extremes(int quarter, bit sure, int first, int last, output int most, output int least);
        int held;
        int position;
        int size;
        longint at;
        held = 0;
        position = 0;
        size = sure ? sure_steps[quarter].size() : maybe_steps[quarter].size();
        while (position < size && step_at(quarter, sure, position) / 2 <= first) begin
            held += (step_at(quarter, sure, position) % 2 == 1) ? 1 : -1;
            position++;
        end
        most = held;
        least = held;
        while (position < size && step_at(quarter, sure, position) / 2 <= last) begin
            at = step_at(quarter, sure, position) / 2;
            while (position < size && step_at(quarter, sure, position) / 2 == at) begin
                held += (step_at(quarter, sure, position) % 2 == 1) ? 1 : -1;
                position++;
            end
            if (held > most)
                most = held;
            if (held < least)
                least = held;
        end
    endfunction

    // JUDGING THE READINGS

    // Called after wait_quiet, so that the model knows when every page was freed. A FREE_PAGES
    // byte lies between 32 less the pages that may be held and 32 less those that surely are,
    // which at a quiet point is the bound of check_table. A mark byte lies between the lowest
    // of those bounds since its restart, and never above a FREE_PAGES reading since then.
    task automatic judge_marks(input string what);
        build_steps();
        foreach (page_readings[i]) begin
            page_reading_c reading;
            reading = page_readings[i];
            for (int q = 0; q < 4; q++) begin
                int value;
                int most;
                int least;
                int lowest;
                int highest;
                int first;
                int last;
                value = reading.value[8 * q +: 8];
                if (!reading.is_mark) begin
                    held_extremes(q, 0, reading.accept_cycle - AccessSlack, reading.accept_cycle + AccessSlack, most, least);
                    lowest = 32 - most;
                    held_extremes(q, 1, reading.accept_cycle - AccessSlack, reading.accept_cycle + AccessSlack, most, least);
                    highest = 32 - least;
                    counts_judged++;
                    if (value < lowest || value > highest)
                        fail($sformatf("FREE_PAGES byte %0d read at cycle %0d is %0d, model gives %0d..%0d %s", q,
                                       reading.accept_cycle, value, lowest, highest, what));
                    continue;
                end

                lowest = reading.from_value[q];
                held_extremes(q, 0, reading.from_cycle[q] - AccessSlack, reading.accept_cycle + AccessSlack, most, least);
                if (32 - most < lowest)
                    lowest = 32 - most;
                if (lowest < 0)
                    lowest = 0;
                highest = reading.from_value[q];
                first = reading.from_cycle[q] + AccessSlack;
                last = reading.accept_cycle - AccessSlack;
                if (first <= last) begin
                    held_extremes(q, 1, first, last, most, least);
                    if (32 - most < highest)
                        highest = 32 - most;
                end
                for (int k = 0; k < i; k++)
                    if (!page_readings[k].is_mark && page_readings[k].accept_cycle > reading.from_cycle[q] &&
                            page_readings[k].value[8 * q +: 8] < highest)
                        highest = page_readings[k].value[8 * q +: 8];
                marks_judged++;
                if (lowest == highest)
                    marks_exact++;
                if (highest - lowest > widest_bound)
                    widest_bound = highest - lowest;
                if (value < lowest || value > highest)
                    fail($sformatf("FREE_PAGES_LOW byte %0d read at cycle %0d is %0d, lowest FREE_PAGES since cycle %0d is %0d..%0d %s",
                                   q, reading.accept_cycle, value, reading.from_cycle[q], lowest, highest, what));
            end
        end
        page_readings.delete();
    endtask

    // MEETING OF A WRITE AND A LOWER COUNT

    // A release raises the count of every quarter by one, and a read of FREE_PAGES or a write of
    // 0x20 to every byte of FREE_PAGES_LOW is accepted at a swept distance from its handshake.
    // A read shows the count at the edge that takes it. The mark read after a write shows whether
    // the write kept the lower count or met the raised one.
    //
    // The ports cannot show this meeting cycle-exactly. The specification gives no delay from the
    // accept to the edge that performs a write, and no port shows the one cycle in which a
    // written byte would stand before the count replaced it. A write that let its value win over
    // the lower count of its own cycle therefore reads exactly like a correct write performed one
    // cycle later. The sweep checks what is seen. One fixed delay must explain every write in
    // every byte, so that no low point is lost at random, and that delay must lie between the
    // edge at which a read takes its data and the response.
    localparam int MeetNearest = -40;        // distances that the sweep can reach
    localparam int MeetFarthest = 20;

    int meet_read_rise [int];
    int meet_write_rise [int];

    task automatic meet_trial(input int event_number, input int level, input bit write, input int distance,
                              input int accept_offset, input int roi_lag, output int measured);
        int start;
        int tag;
        int accept_cycle;
        int rise;
        logic [31:0] value;
        @(posedge axi_clk);
        start = cycle;
        tag = roi_push(event_number, 0, 0, start + accept_offset + distance - roi_lag);
        wait_cycles(20);
        if (write)
            write_mark(32'h2020_2020, 4'hf, accept_cycle);
        else begin
            read_pages(0, value);
            accept_cycle = page_readings[page_readings.size() - 1].accept_cycle;
        end
        while (!roi_time.exists(tag))
            @(posedge clk);
        wait_cycles(40);
        if (write)
            read_pages(1, value);
        measured = roi_time[tag] - accept_cycle;
        rise = 0;
        for (int q = 0; q < 4; q++)
            if (value[8 * q +: 8] == level + 1)
                rise[q] = 1;
            else if (value[8 * q +: 8] != level)
                fail($sformatf("%s at distance %0d from a release: byte %0d is %0d, %0d or %0d expected",
                               write ? "FREE_PAGES_LOW after a write" : "FREE_PAGES read", measured, q,
                               value[8 * q +: 8], level, level + 1));
        if (write)
            meet_write_rise[measured] = rise;
        else
            meet_read_rise[measured] = rise;
    endtask

    task automatic sweep_meeting(input int base);
        int events [$];
        int distances [$];
        bit writes [$];
        int level;
        int next;
        int accept_offset;
        int roi_lag;
        int measured;
        int step;
        bit calibrated;
        bit fine;
        int write_delay;
        logic [31:0] value;

        // A coarse pass of reads finds where a read meets the rise, and a fine pass puts a read
        // and a write at every distance around it. Each trial releases one of ten held events.
        accept_offset = 26;
        roi_lag = 1;
        for (int distance = -24; distance <= 4; distance += 2) begin
            distances.push_back(distance);
            writes.push_back(0);
        end
        next = 0;
        calibrated = 0;
        fine = 0;
        while (distances.size() > 0) begin
            int distance;
            bit write;
            if (events.size() == 0) begin
                for (int k = 0; k < 10; k++) begin
                    plan_event(base + next);
                    events.push_back(base + next);
                    next++;
                end
                wait_frames();
                forget_frames();
                wait_quiet(24);
                read_pages(0, value);
                level = value[7:0];
                if (value != {4{value[7:0]}})
                    fail($sformatf("FREE_PAGES reads %h with the same pages held in every quarter", value));
            end
            distance = distances.pop_front();
            write = writes.pop_front();
            meet_trial(events.pop_front(), level, write, distance, accept_offset, roi_lag, measured);
            level++;

            // The first trial corrects the planned timing of the access
            if (!calibrated) begin
                calibrated = 1;
                accept_offset -= measured - distance;
                $display("meeting sweep: first trial at distance %0d, planned %0d", measured, distance);
            end

            if (distances.size() == 0 && !fine) begin
                fine = 1;
                step = -1000;
                foreach (meet_read_rise[d])
                    if (meet_read_rise[d][0] && d > step)
                        step = d;
                if (step == -1000) begin
                    fail("meeting sweep: no read saw the count rise, so the sweep decided nothing");
                    break;
                end
                for (int d = step - 2; d <= step + ResponseCycles + 1; d++) begin
                    if (!meet_read_rise.exists(d)) begin
                        distances.push_back(d);
                        writes.push_back(0);
                    end
                    distances.push_back(d);
                    writes.push_back(1);
                end
            end
        end
        while (events.size() > 0)
            void'(roi_push(events.pop_front(), 0, 0, cycle));
        wait_quiet(24);

        // Each byte's outcomes are one step over the distance, and the write's step follows the
        // read's by the same delay in every byte
        write_delay = 0;
        for (int q = 0; q < 4; q++) begin
            int read_step;
            int write_step;
            bit read_single;
            bit write_single;
            read_single = single_step(meet_read_rise, q, read_step);
            write_single = single_step(meet_write_rise, q, write_step);
            if (!read_single || !write_single) begin
                fail($sformatf("meeting sweep, byte %0d: the %s outcomes are not one step over the distance", q,
                               read_single ? "write" : "read"));
                continue;
            end
            if (q == 0) begin
                write_delay = write_step - read_step;
                $display("meeting sweep: a read meets the raised count up to distance %0d, a write up to %0d",
                         read_step, write_step);
            end
            if (read_step == -1000 || read_step == 1000 || write_step == -1000 || write_step == 1000)
                fail($sformatf("meeting sweep, byte %0d: the %s did not straddle the rise of the count", q,
                               (read_step == -1000 || read_step == 1000) ? "reads" : "writes"));
            else if (write_step - read_step != write_delay)
                fail($sformatf("meeting sweep: byte %0d meets the count %0d cycles after a read, byte 0 %0d cycles",
                               q, write_step - read_step, write_delay));
        end
        if (write_delay < 0 || write_delay > ResponseCycles)
            fail($sformatf("meeting sweep: a write of FREE_PAGES_LOW meets the count %0d cycles after a read at the same distance, 0 to %0d expected",
                           write_delay, ResponseCycles));
        for (int d = MeetNearest; d <= MeetFarthest; d++)
            if (meet_read_rise.exists(d))
                $display("meeting sweep: distance %0d, read saw the rise in bytes %b%s", d, 4'(meet_read_rise[d]),
                         meet_write_rise.exists(d) ? $sformatf(", write took it in bytes %b", 4'(meet_write_rise[d])) : "");
    endtask

    // Whether byte `quarter` saw the rise at every distance up to `step` and at none beyond
    function automatic bit single_step(int outcomes [int], int quarter, output int step);
        bit dropped;
        step = -1000;
        dropped = 0;
        for (int d = MeetNearest; d <= MeetFarthest; d++)
            if (!outcomes.exists(d))
                continue;
            else if (outcomes[d][quarter]) begin
                if (dropped)
                    return 0;
                step = d;
            end else
                dropped = 1;
        if (!dropped)
            step = 1000;
        return 1;
    endfunction

    // Part of the register run. The counter trials before it hold one page of every quarter
    // at a time with the timeout off, which stays off here.
    task automatic low_water_registers(input int base);
        int quarter;
        int accept_cycle;
        int release_cycle;
        logic [31:0] value;
        logic [31:0] wanted;
        axi_result_t result;
        quarter = seed % 4;
        @(posedge axi_clk);
        axi_parity = cycle % 2;

        // Read format and byte strobes
        expect_register(AddrFreePagesLow, 32'h1f1f_1f1f, "after the counter trials");
        write_mark(32'hffff_ffff, 4'hf, accept_cycle);
        expect_mark(32'h2020_2020, "after writing ffffffff");
        write_mark(32'hd5e0_7fc8, 4'hf, accept_cycle);
        expect_mark(32'h1520_2008, "after writing d5e07fc8");
        write_mark(32'h0000_0000, 4'b0110, accept_cycle);
        expect_mark(32'h1500_0008, "after writing 0 to bytes 1 and 2");
        write_mark(32'hffff_ffff, 4'b1001, accept_cycle);
        expect_mark(32'h2000_0020, "after restarting bytes 0 and 3");
        write_mark(32'h2020_2020, 4'b0110, accept_cycle);
        expect_mark(32'h2020_2020, "after restarting bytes 1 and 2");
        judge_marks("in the format checks");

        // Restart with byte strobes while 6 pages of every quarter are held
        write_mark(32'h0811_0811, 4'hf, accept_cycle);
        for (int k = 0; k < 6; k++)
            plan_event(base + 100 + k);
        wait_frames();
        wait_quiet(24);
        expect_register(AddrFreePages, 32'h1a1a_1a1a, "with 6 pages held");
        expect_mark(32'h0811_0811, "with 6 pages held");
        write_mark(32'h2020_2020, 4'b0101, accept_cycle);
        expect_mark(32'h081a_081a, "after restarting bytes 0 and 2 with 6 pages held");
        release_all();
        wait_quiet(24);
        expect_mark(32'h081a_081a, "after the 6 pages have returned");
        write_mark(32'h3f20_1f20, 4'b1010, accept_cycle);
        expect_mark(32'h201a_1f1a, "after writing bytes 1 and 3");
        judge_marks("after restarts with strobes");

        // Load on one quarter, claimed from 12 held events, then with every page taken
        write_mark(32'h2020_2020, 4'hf, accept_cycle);
        for (int k = 0; k < 24; k++)
            plan_frame(quarter, base + 200 + k);
        low_busy = 1;
        fork
            serve_low(12, 24, 4'b0001 << quarter);
        join_none
        poll_pages();
        wait_frames();
        wait_quiet();
        judge_marks($sformatf("under load on quarter %0d", quarter));
        read_pages(1, value);
        $display("load on quarter %0d: FREE_PAGES_LOW %h", quarter, value);
        wanted = 32'h2020_2020;
        wanted[8 * quarter +: 8] = value[8 * quarter +: 8];
        if (value != wanted || value[8 * quarter +: 8] > 32 - 12)
            fail($sformatf("FREE_PAGES_LOW reads %h after load on quarter %0d alone, which held 12 pages", value, quarter));

        for (int k = 0; k < 33; k++)
            plan_frame(quarter, base + 300 + k);
        while (!start_of.exists((base + 331) * 4 + quarter))
            @(posedge clk);
        low_busy = 1;
        fork
            begin
                wait_cycles(400);
                low_busy = 0;
            end
        join_none
        poll_pages();
        wanted = 32'h2020_2020;
        wanted[8 * quarter +: 8] = 0;
        expect_register(AddrFreePages, wanted, $sformatf("with every page of quarter %0d held", quarter));
        expect_mark(wanted, $sformatf("with every page of quarter %0d held", quarter));
        if (start_of.exists((base + 332) * 4 + quarter))
            fail($sformatf("quarter %0d started a frame with every page held", quarter));
        void'(roi_push(ready_events.pop_front(), 0, 0, cycle));
        wait_frames();
        release_all();
        wait_quiet(24);
        expect_register(AddrFreePages, 32'h2020_2020, "after the pages have returned");
        expect_mark(wanted, "after the pages have returned");
        judge_marks($sformatf("with every page of quarter %0d held", quarter));

        // Write and a lower count in one cycle
        sweep_meeting(base + 400);
        judge_marks("in the meeting sweep");

        // AXI reset alone in traffic. The traffic holds fewer pages than the mark shows, so a kept
        // mark reads 14141414.
        write_mark(32'h2020_2020, 4'hf, accept_cycle);
        for (int k = 0; k < 12; k++)
            plan_event(base + 500 + k);
        wait_frames();
        wait_quiet(24);
        release_all();
        wait_quiet(24);
        expect_mark(32'h1414_1414, "after 12 pages of every quarter were held");
        traffic_with_claims(base + 520, 8);
        while (!end_of.exists((base + 522) * 4 + 3))
            @(posedge clk);
        pulse_axi_reset(AxiResetCycles, random_range(100, 9900));
        release_cycle = cycle;
        axi_access(0, AddrFreePagesLow, 0, 0, result);
        check_first_accept("FREE_PAGES_LOW after an AXI reset in traffic", result.accept_cycle, axi_edge_from(release_cycle) + 6);
        if (result.aborted || result.resp != 0 || result.data !== 32'h1414_1414)
            fail($sformatf("FREE_PAGES_LOW at the first access after an AXI reset reads %h (response %0d), 14141414 expected",
                           result.data, result.resp));
        stop_claims();
        expect_mark(32'h1414_1414, "after an AXI reset in traffic");
        judge_marks("after an AXI reset in traffic");

        // Core reset alone in traffic
        traffic_with_claims(base + 540, 8);
        while (!end_of.exists((base + 542) * 4 + 3))
            @(posedge clk);
        wait_cycles(random_range(0, 100));
        pulse_core_reset(CoreResetCycles, random_range(100, 9900));
        release_cycle = cycle;
        low_busy = 0;
        forget_frames();
        roi_plan.delete();
        axi_access(0, AddrFreePagesLow, 0, 0, result);
        check_first_accept("FREE_PAGES_LOW after a core reset in traffic", result.accept_cycle,
                           axi_edge_from(release_cycle + 4) + 4);
        if (result.aborted || result.resp != 0 || result.data !== 32'h2020_2020)
            fail($sformatf("FREE_PAGES_LOW at the first access after a core reset reads %h (response %0d), 20202020 expected",
                           result.data, result.resp));
        restart_marks(release_cycle + 4);
        wait_quiet(24);
        expect_register(AddrFreePages, 32'h2020_2020, "after a core reset in traffic");
        for (int k = 0; k < 5; k++)
            plan_event(base + 560 + k);
        wait_frames();
        wait_quiet(24);
        expect_mark(32'h1b1b_1b1b, "with 5 pages of every quarter held after a core reset");
        release_all();
        wait_quiet(24);
        expect_mark(32'h1b1b_1b1b, "after a core reset and 5 pages held");
        judge_marks("after a core reset in traffic");
        $display("low-water mark: %0d mark bytes judged, %0d of them exactly, widest bound %0d pages; %0d FREE_PAGES bytes judged",
                 marks_judged, marks_exact, widest_bound, counts_judged);
    endtask

    // Part of the workload, after its own checks
    task automatic low_water_workload();
        logic [31:0] value;
        judge_marks("under full load on all quarters");
        read_pages(1, value);
        $display("full load on all quarters: %0d restarts of the mark in traffic, lowest mark byte read %0d, FREE_PAGES_LOW %h at the end",
                 watch_writes, lowest_mark_read, value);
        $display("low-water mark: %0d mark bytes judged, %0d of them exactly, widest bound %0d pages; %0d FREE_PAGES bytes judged",
                 marks_judged, marks_exact, widest_bound, counts_judged);
        if (lowest_mark_read > 24)
            fail($sformatf("the lowest mark byte read under full load is %0d, although claims wait for 8 held events", lowest_mark_read));
        expect_register(AddrFreePages, 32'h2020_2020, "after the workload");
        expect_mark(value, "after the pages have returned");
        judge_marks("after the workload");
    endtask

    // MAIN

    initial begin
        random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
        void'(random_word());
        #1;
        model = new(test_name);
        case (test_name)
            "workload":  watchdog_cycles = 20000;
            "leak":      watchdog_cycles = 20000;
            "resets":    watchdog_cycles = 120000;
            "registers": watchdog_cycles = 60000;
            "credits":   watchdog_cycles = 60000;
            "age":       watchdog_cycles = 50000;
            default:     watchdog_cycles = 40000;
        endcase

        case (test_name)
            "workload":  run_workload();
            "single":    run_single();
            "latency":   run_latency();
            "leak":      run_leak();
            "lag":       run_lag();
            "credits":   run_credits();
            "age": begin
                run_backlog();
                run_age();
            end
            "overlap":   run_overlap();
            "framing":   run_framing();
            "mix":       run_mix();
            "registers": run_registers();
            "resets":    run_resets();
            "turn":      run_turn();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    task automatic finish_run();
        int violations;
        int total;
        model.flush(cycle);
        violations = 0;
        for (int k = 0; k < 11; k++)
            violations += link_violations[k];
        foreach (turn_records[k])
            violations += turn_records[k].violations;
        total = failures + model.errors + violations;
        $display("summary %s seed %0d: %0d cycles, frames %0d/%0d/%0d/%0d, ROIs %0d, beats %0d checked, rows %0d, core resets %0d, %0d handshakes in their first four edges",
                 test_name, seed, cycle, frames_sent[0], frames_sent[1], frames_sent[2], frames_sent[3], roi_sent,
                 model.beats_checked, model.rows_checked, core_resets, early_transfers);
        foreach (turn_records[k])
            $display("summary %s: %s", test_name, turn_counts(turn_records[k]));
        if (turn_records.size() == 0)
            $display("note: no fbm_bank_arbiter holds the turn check in this build, so the lanes' turn was not judged");
        $display("summary %s: %0d bench failures, %0d model failures, %0d link and arbiter rule violations",
                 test_name, failures, model.errors, violations);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    always @(posedge clk)
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
            $display("BENCH FAIL");
            $finish;
        end

endmodule
