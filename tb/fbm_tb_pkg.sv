package fbm_tb_pkg;

    // RACE WINDOWS

    // A frame start and an ROI for one event that reach the ports closer than this may
    // meet the page table in either order, so the model accepts either outcome.
    localparam int RaceCycles = 16;

    // Timeout window
    localparam int ReportCycles = 20;        // last beat to the table taking the frame end report
    localparam int ReclaimCycles = 16;       // tick to reclaim, with other requests waiting

    // Most beats of one quarter that can be read from the SRAM but not yet taken on go_:
    // two return buffers of up to 14 words, the qr_ register, four capture slots and the
    // go_ register. An entry with more beats than this still to leave is still in the table.
    localparam int BufferBeats = 24;

    // COUNTERS

    localparam int CountFrames = 0;
    localparam int CountFrameErrors = 1;
    localparam int CountDuplicates = 2;
    localparam int CountClaims = 3;
    localparam int CountReleases = 4;
    localparam int CountDropped = 5;
    localparam int CountUnmatched = 6;
    localparam int CountMissed = 7;
    localparam int CountTimeouts = 8;
    localparam int CountRows = 9;
    localparam int CounterTotal = 10;

    function automatic string counter_name(int index);
        case (index)
            CountFrames:      return "FRAMES";
            CountFrameErrors: return "FRAME_ERRORS";
            CountDuplicates:  return "DUPLICATE_FRAMES";
            CountClaims:      return "ROI_CLAIMS";
            CountReleases:    return "ROI_RELEASES";
            CountDropped:     return "ROI_DROPPED";
            CountUnmatched:   return "ROI_UNMATCHED";
            CountMissed:      return "QUARTERS_MISSED";
            CountTimeouts:    return "TIMEOUTS";
            default:          return "ROWS_SENT";
        endcase
    endfunction

    // PIXEL DATA

    function automatic logic [31:0] mix(logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // The upper half names event, quarter, word and frame serial, so a wrong word can be
    // traced from the failure message. The lower half is a hash that differs for every frame.
    function automatic logic [63:0] pixel_word(int event_number, int quarter, int word, int serial);
        logic [31:0] label;
        label = {event_number[15:0], quarter[1:0], word[6:0], serial[6:0]};
        return {label, mix(label ^ (serial * 32'h9e3779b9))};
    endfunction

    function automatic string describe_word(logic [63:0] word);
        string text;
        text = $sformatf("event %0d quarter %0d word %0d serial %0d", word[63:48], word[47:46], word[45:39], word[38:32]);
        if (word[31:0] != mix(word[63:32] ^ (word[38:32] * 32'h9e3779b9)))
            text = {text, " (hash wrong)"};
        return text;
    endfunction

    // BANK ARBITER TURN

    // Filled by the turn check in each bank arbiter, where the build binds one
    class turn_record_c;
        string place;
        int    conflicts [4];   // both lanes on a bank that the write leaves free
        int    judged [4];      // conflicts compared with the one before
        int    write_meetings;
        int    violations;
    endclass

    turn_record_c turn_records [$];

    // TIMELINE NOTES

    localparam int NoteReset = 0;
    localparam int NoteConfig = 1;
    localparam int NoteCounter = 2;
    localparam int NoteStart = 3;
    localparam int NoteEnd = 4;
    localparam int NoteRoi = 5;
    localparam int NoteBeat = 6;

    class note_c;
        int kind;
        int time_stamp;
        int quarter;
        int event_number;
        int serial;
        int row;
        int beat;
        bit error;
        logic [3:0] quarter_mask;
        logic [15:0] row_mask;
        logic [127:0] data;
        int value;
    endclass

    typedef class entry_c;

    localparam int RoleKept = 0;
    localparam int RoleDuplicate = 1;
    localparam int RoleLate = 2;
    localparam int RoleRaced = 3;

    class frame_c;
        int quarter;
        int event_number;
        int serial;
        int start_time;
        int end_time = -1;
        bit error;
        int role;
        entry_c entry;
    endclass

    class group_c;
        entry_c entry;
        int quarter;
        frame_c source;
        logic [15:0] rows;
        bit optional;                        // claim raced with this quarter's frame start
        bit cancelled;                       // its frame ended in a framing error
        int beats_expected;
        int beats_seen;
        int first_beat_time = -1;
        int last_beat_time = -1;
        int beat_times [$];                  // handshake cycle of each beat, in order
        int next_beat [16];
    endclass

    class entry_c;
        int event_number;
        int create_low;
        int create_high;
        int report_low;                      // last frame start or end of the event, age restart
        int report_high;
        frame_c page [4];
        frame_c frames [$];
        bit claimed;
        bit claim_raced;                     // claim raced with the timeout
        int claim_time = -1;
        logic [3:0] quarter_mask;
        logic [15:0] row_mask;
        group_c group [4];
        int missed;
        bit released;
        bit emptied;
        bit gone;
        bit settled;
        int end_low = -1;
        int end_high = -1;
        int last_roi_time = -1000000;
    endclass

    localparam int StateAlive = 0;
    localparam int StateDead = 1;
    localparam int StateUnsure = 2;

    // REFERENCE MODEL

    // Port events are noted with their handshake edge and judged RaceCycles later, once every
    // request that could have overtaken them inside the design is known.
    class fbm_model;
        string run_name;
        int errors;
        int races;
        bit timeout_enable;
        int prescale;
        int timeout;
        note_c timeline [$];
        entry_c live [int];
        entry_c recent [int];
        entry_c entries [$];
        frame_c phantoms [$];                // late frames that may have made an entry of their own
        frame_c current [4];
        group_c pending_rows [int][$];
        longint low [CounterTotal];
        longint high [CounterTotal];
        int either_dropped;
        int either_released;                 // releases that met the timeout of their entry
        int loose_timeouts;
        int raced_taken;                     // claims that met the timeout, by outcome
        int raced_lost;
        int beats_checked;
        int rows_checked;
        int processed_until;

        function new(string name);
            run_name = name;
            clear();
        endfunction

        function void clear();
            timeout_enable = 1;
            prescale = 63;
            timeout = 50;
            live.delete();
            recent.delete();
            entries.delete();
            phantoms.delete();
            pending_rows.delete();
            for (int q = 0; q < 4; q++)
                current[q] = null;
            for (int k = 0; k < CounterTotal; k++) begin
                low[k] = 0;
                high[k] = 0;
            end
            either_dropped = 0;
            either_released = 0;
            loose_timeouts = 0;
        endfunction

        function void fail(string text);
            errors++;
            if (errors <= 25)
                $display("FAIL %0d ns [%s] model: %s", $time, run_name, text);
        endfunction

        // Stimulus that lets two outcomes lead to different page tables is a bench fault.
        function void race(string text);
            races++;
            fail({"cannot order requests (stimulus race): ", text});
        endfunction

        function void count(int index, int amount = 1);
            low[index] += amount;
            high[index] += amount;
        endfunction

        // TIMELINE

        // A core reset is noted at the edge before it acts, ahead of the transfers of that
        // edge, so every note is placed by its time.
        function void push(note_c note);
            int position;
            position = timeline.size();
            while (position > 0 && (timeline[position - 1].time_stamp > note.time_stamp ||
                                    (timeline[position - 1].time_stamp == note.time_stamp &&
                                     timeline[position - 1].kind > note.kind)))
                position--;
            timeline.insert(position, note);
        endfunction

        function void advance(int now);
            while (timeline.size() > 0 && timeline[0].time_stamp + RaceCycles < now) begin
                note_c note;
                note = timeline.pop_front();
                expire(note.time_stamp);
                process(note);
            end
            if (now - RaceCycles - 1 > processed_until) begin
                processed_until = now - RaceCycles - 1;
                expire(processed_until);
            end
        endfunction

        function void flush(int now);
            while (timeline.size() > 0) begin
                note_c note;
                note = timeline.pop_front();
                expire(note.time_stamp);
                process(note);
            end
            processed_until = now;
            expire(now);
        endfunction

        function bit pending_start(int event_number, int quarter, int after, int upto);
            foreach (timeline[i])
                if (timeline[i].kind == NoteStart && timeline[i].event_number == event_number &&
                        (quarter < 0 || timeline[i].quarter == quarter) &&
                        timeline[i].time_stamp > after && timeline[i].time_stamp <= upto)
                    return 1;
            return 0;
        endfunction

        function void process(note_c note);
            case (note.kind)
                NoteReset: clear();
                NoteConfig: begin
                    timeout_enable = note.value[0];
                    prescale = note.row;
                    timeout = note.beat;
                end
                NoteCounter: begin
                    low[note.row] = note.value;
                    high[note.row] = note.value;
                    if (note.row == CountDropped || note.row == CountUnmatched)
                        either_dropped = 0;
                    if (note.row == CountReleases || note.row == CountUnmatched || note.row == CountTimeouts) begin
                        either_released = 0;
                        loose_timeouts = 0;
                    end
                end
                NoteEnd: on_end(note);
                NoteStart: on_start(note);
                NoteRoi: on_roi(note);
                NoteBeat: on_beat(note);
                default: fail("unknown note");
            endcase
        endfunction

        // ENTRY STATE

        function void retire(entry_c entry);
            entry.gone = 1;
            if (live.exists(entry.event_number) && live[entry.event_number] == entry)
                live.delete(entry.event_number);
            recent[entry.event_number] = entry;
        endfunction

        function int claimed_state(entry_c entry, int at);
            bit unsure;
            bit any_beat;
            unsure = 0;
            any_beat = 0;
            foreach (entry.frames[i]) begin
                frame_c frame;
                frame = entry.frames[i];
                if (frame.role == RoleDuplicate) begin
                    if (frame.end_time < 0 || frame.end_time > at - RaceCycles)
                        unsure = 1;
                end else if (frame.end_time < 0 || frame.end_time >= at) begin
                    if (!entry.claim_raced)
                        return StateAlive;
                    unsure = 1;
                end else if (frame.end_time > at - RaceCycles)
                    unsure = 1;
            end
            for (int q = 0; q < 4; q++) begin
                group_c group;
                int remaining;
                group = entry.group[q];
                if (group == null)
                    continue;
                if (group.beats_seen > 0)
                    any_beat = 1;
                if (group.source == null || (group.optional && group.beats_seen == 0)) begin
                    unsure = 1;
                    continue;
                end
                remaining = group.beats_expected - group.beats_seen;
                if (remaining > BufferBeats && (!entry.claim_raced || group.beats_seen > 0))
                    return StateAlive;
                if (remaining > 0 || group.last_beat_time > at - RaceCycles)
                    unsure = 1;
            end
            if (entry.claim_raced && !any_beat)
                unsure = 1;
            return unsure ? StateUnsure : StateDead;
        endfunction

        // Whether a claimed entry still holds its page of one quarter. The page is freed at
        // its last SRAM read, which comes up to BufferBeats beats before the last beat leaves.
        function int page_state(entry_c entry, int quarter, int at);
            group_c group;
            int remaining;
            group = entry.group[quarter];
            if (group == null || group.cancelled || entry.page[quarter] == null)
                return StateDead;
            if (group.source == null)
                return StateUnsure;
            remaining = group.beats_expected - group.beats_seen;
            if (remaining > BufferBeats)
                return StateAlive;
            if (remaining == 0 && group.last_beat_time <= at - RaceCycles)
                return StateDead;
            return StateUnsure;
        endfunction

        // The age of an entry restarts at every frame start and frame end of its event and
        // stays at 0 while a frame of the event is being written. The table takes the end
        // report within ReportCycles of the last beat, and TIMEOUT ticks later the entry is
        // reclaimed within ReclaimCycles of the tick.
        function int earliest_timeout(entry_c entry);
            return entry.report_low + (timeout - 1) * (prescale + 1) + 1;
        endfunction

        function int latest_timeout(entry_c entry);
            return entry.report_high + ReportCycles + timeout * (prescale + 1) + ReclaimCycles;
        endfunction

        // An ROI or release accepted while the age may be one below TIMEOUT can meet the
        // timeout, and either may go first, so this window opens one tick before the earliest
        // reclaim.
        function int earliest_meeting(entry_c entry);
            return earliest_timeout(entry) - (prescale + 1);
        endfunction

        function bit writing(entry_c entry);
            foreach (entry.frames[i])
                if (entry.frames[i].end_time < 0 && entry.frames[i].role != RoleLate)
                    return 1;
            return 0;
        endfunction

        function void restart_age(entry_c entry, int at);
            entry.report_low = at;
            entry.report_high = at;
        endfunction

        function void expire(int now);
            entry_c expired [$];
            if (!timeout_enable)
                return;
            for (int i = phantoms.size() - 1; i >= 0; i--)
                if (phantoms[i].end_time >= 0 &&
                        now > phantoms[i].end_time + RaceCycles + ReportCycles + timeout * (prescale + 1) + ReclaimCycles) begin
                    high[CountTimeouts]++;
                    loose_timeouts++;
                    phantoms.delete(i);
                end
            foreach (live[key]) begin
                entry_c entry;
                entry = live[key];
                if (!entry.claimed && !writing(entry) && now > latest_timeout(entry))
                    expired.push_back(entry);
            end
            foreach (expired[i]) begin
                count(CountTimeouts);
                expired[i].end_low = earliest_timeout(expired[i]);
                expired[i].end_high = latest_timeout(expired[i]);
                retire(expired[i]);
            end
        endfunction

        // FRAME START

        // A start that reaches the table just after its claimed entry has been freed makes a
        // new unclaimed entry, which only the timeout reclaims.
        function void add_phantom(frame_c frame);
            phantoms.push_back(frame);
        endfunction

        function void on_start(note_c note);
            frame_c frame;
            entry_c entry;
            bit unsure_join;
            int at;
            at = note.time_stamp;
            frame = new();
            frame.quarter = note.quarter;
            frame.event_number = note.event_number;
            frame.serial = note.serial;
            frame.start_time = at;
            if (current[note.quarter] != null)
                fail($sformatf("quarter %0d started a frame before the last one ended", note.quarter));
            current[note.quarter] = frame;

            unsure_join = 0;
            entry = live.exists(note.event_number) ? live[note.event_number] : null;
            if (entry != null && entry.claimed) begin
                int state;
                state = claimed_state(entry, at);
                if (state == StateDead) begin
                    retire(entry);
                    entry = null;
                end else if (state == StateUnsure)
                    unsure_join = 1;
            end
            if (entry != null && !entry.claimed && timeout_enable && at >= earliest_timeout(entry) - RaceCycles)
                race($sformatf("frame start of event %0d in quarter %0d meets the timeout of its entry",
                                              note.event_number, note.quarter));

            // An entry emptied by a framing error and a new start of its event give the same
            // table whichever the design takes first.
            if (entry == null && recent.exists(note.event_number)) begin
                entry_c old;
                old = recent[note.event_number];
                if (old.end_high > at - RaceCycles) begin
                    if (old.emptied && !old.claimed) begin
                        old.gone = 0;
                        old.emptied = 0;
                        old.create_high = at;
                        old.report_high = at;
                        live[note.event_number] = old;
                        entry = old;
                    end else if (old.released) begin
                        // The start either joins the entry that the release is freeing, and its
                        // page is freed at its end, or opens a new entry that the timeout reclaims.
                        frame.role = RoleLate;
                        frame.entry = old;
                        old.frames.push_back(frame);
                        add_phantom(frame);
                        return;
                    end else
                        race($sformatf("frame start of event %0d in quarter %0d meets the timeout of its entry",
                                                      note.event_number, note.quarter));
                end
            end

            if (entry == null) begin
                entry = new();
                entry.event_number = note.event_number;
                entry.create_low = at;
                entry.create_high = at;
                restart_age(entry, at);
                live[note.event_number] = entry;
                entries.push_back(entry);
                frame.role = RoleKept;
                entry.page[note.quarter] = frame;
            end else if (!entry.claimed) begin
                restart_age(entry, at);
                if (entry.page[note.quarter] != null) begin
                    frame.role = RoleDuplicate;
                    count(CountDuplicates);
                end else begin
                    frame.role = RoleKept;
                    entry.page[note.quarter] = frame;
                end
            end else begin
                group_c group;
                group = entry.group[note.quarter];
                if (group != null && group.source == null) begin
                    frame.role = RoleRaced;
                    group.source = frame;
                    add_phantom(frame);
                end else if (page_state(entry, note.quarter, at) == StateAlive) begin
                    frame.role = RoleDuplicate;
                    count(CountDuplicates);
                end else if (page_state(entry, note.quarter, at) == StateUnsure) begin
                    frame.role = RoleDuplicate;
                    high[CountDuplicates]++;
                end else begin
                    frame.role = RoleLate;
                    if (unsure_join || entry.claim_time > at - RaceCycles)
                        add_phantom(frame);
                end
            end
            frame.entry = entry;
            entry.frames.push_back(frame);
        endfunction

        // FRAME END

        function void on_end(note_c note);
            frame_c frame;
            entry_c entry;
            bit empty;
            frame = current[note.quarter];
            if (frame == null)
                return;
            current[note.quarter] = null;
            frame.end_time = note.time_stamp;
            frame.error = note.error;
            count(note.error ? CountFrameErrors : CountFrames);

            entry = frame.entry;
            if (entry != null && !entry.claimed && !entry.gone && live.exists(entry.event_number) &&
                    live[entry.event_number] == entry) begin
                if (frame.role == RoleDuplicate && !writing(entry) && timeout_enable &&
                        note.time_stamp >= earliest_timeout(entry))
                    race($sformatf("duplicate frame of event %0d in quarter %0d spans the timeout of its entry",
                                                  frame.event_number, note.quarter));
                restart_age(entry, note.time_stamp);
            end
            if (!note.error)
                return;

            if (frame.role == RoleRaced && entry.group[note.quarter] != null &&
                    entry.group[note.quarter].source == frame)
                cancel_group(entry.group[note.quarter], note.time_stamp);
            if (frame.role != RoleKept)
                return;
            if (entry.claimed) begin
                group_c group;
                group = entry.group[note.quarter];
                if (group != null && group.source == frame)
                    cancel_group(group, note.time_stamp);
                entry.page[note.quarter] = null;
                return;
            end

            entry.page[note.quarter] = null;
            empty = 1;
            for (int q = 0; q < 4; q++)
                if (entry.page[q] != null)
                    empty = 0;
            foreach (entry.frames[i])
                if (entry.frames[i].end_time < 0)
                    empty = 0;
            if (empty) begin
                entry.emptied = 1;
                entry.end_low = note.time_stamp;
                entry.end_high = note.time_stamp;
                retire(entry);
                if (entry.last_roi_time > note.time_stamp - RaceCycles)
                    race($sformatf("ROI for event %0d meets the framing error that empties its entry", entry.event_number));
            end
        endfunction

        // ROI

        function void add_group(entry_c entry, int quarter, frame_c source, bit optional);
            group_c group;
            int key;
            group = new();
            group.entry = entry;
            group.quarter = quarter;
            group.source = source;
            group.rows = entry.row_mask;
            group.optional = optional;
            group.beats_expected = 4 * $countones(entry.row_mask);
            entry.group[quarter] = group;
            for (int r = 0; r < 16; r++)
                if (entry.row_mask[r]) begin
                    key = (entry.event_number << 6) | (quarter << 4) | r;
                    pending_rows[key].push_back(group);
                end
        endfunction

        // A claim that waited for this frame sends nothing for its quarter, and the quarter
        // is not missed. A claim close to the frame's end may also have found the page gone.
        function void cancel_group(group_c group, int at);
            int key;
            group.cancelled = 1;
            group.beats_expected = 0;
            if (group.optional || group.entry.claim_time > at - RaceCycles)
                high[CountMissed]++;
            for (int r = 0; r < 16; r++)
                if (group.rows[r]) begin
                    key = (group.entry.event_number << 6) | (group.quarter << 4) | r;
                    foreach (pending_rows[key][i])
                        if (pending_rows[key][i] == group) begin
                            pending_rows[key].delete(i);
                            break;
                        end
                end
        endfunction

        function void on_roi(note_c note);
            entry_c entry;
            int at;
            int state;
            bit is_release;
            bit raced;
            at = note.time_stamp;
            is_release = (note.quarter_mask == 0) || (note.row_mask == 0);
            entry = live.exists(note.event_number) ? live[note.event_number] : null;
            state = (entry == null) ? StateDead : (entry.claimed ? claimed_state(entry, at) : StateAlive);

            if (state == StateDead) begin
                if (entry != null)
                    retire(entry);
                if (pending_start(note.event_number, -1, at, at + RaceCycles))
                    race($sformatf("ROI for event %0d meets the first frame start of its event", note.event_number));
                count(CountUnmatched);
                return;
            end
            entry.last_roi_time = at;
            if (state == StateUnsure) begin
                high[CountDropped]++;
                high[CountUnmatched]++;
                either_dropped++;
                return;
            end
            if (entry.claimed) begin
                count(CountDropped);
                return;
            end
            if (entry.create_high > at - RaceCycles)
                race($sformatf("ROI for event %0d comes close to the start that made its entry", note.event_number));

            raced = timeout_enable && !writing(entry) && at >= earliest_meeting(entry);

            // A release and the timeout are taken one at a time. Either the release frees the
            // entry (ROI_RELEASES), or the timeout does and the release finds no entry
            // (TIMEOUTS and ROI_UNMATCHED).
            if (is_release) begin
                if (raced) begin
                    high[CountReleases]++;
                    high[CountUnmatched]++;
                    high[CountTimeouts]++;
                    either_released++;
                end else
                    count(CountReleases);
                entry.released = 1;
                entry.end_low = at;
                entry.end_high = at;
                foreach (entry.frames[i])
                    if (entry.frames[i].start_time > at - RaceCycles)
                        add_phantom(entry.frames[i]);
                retire(entry);
                return;
            end

            entry.claimed = 1;
            entry.claim_time = at;
            entry.claim_raced = raced;
            entry.quarter_mask = note.quarter_mask;
            entry.row_mask = note.row_mask;
            if (!raced)
                count(CountClaims);
            for (int q = 0; q < 4; q++) begin
                frame_c frame;
                frame = entry.page[q];
                if (frame != null && frame.start_time > at - RaceCycles)
                    add_phantom(frame);
                if (!note.quarter_mask[q]) begin
                    entry.page[q] = null;
                    continue;
                end
                if (frame != null)
                    add_group(entry, q, frame, frame.start_time > at - RaceCycles);
                else if (pending_start(note.event_number, q, at, at + RaceCycles))
                    add_group(entry, q, null, 1);
                else begin
                    bit just_failed;
                    just_failed = 0;
                    foreach (entry.frames[i])
                        if (entry.frames[i].quarter == q && entry.frames[i].error &&
                                entry.frames[i].end_time > at - RaceCycles)
                            just_failed = 1;
                    entry.missed++;
                    if (just_failed) begin
                        high[CountMissed]++;
                        entry.missed--;
                    end else if (!raced)
                        count(CountMissed);
                end
            end
        endfunction

        // GATHER OUTPUT

        function void on_beat(note_c note);
            int key;
            group_c group;
            logic [127:0] wanted;
            int word;
            beats_checked++;
            if (note.beat == 3)
                count(CountRows);
            key = (note.event_number << 6) | (note.quarter << 4) | note.row;
            if (!pending_rows.exists(key) || pending_rows[key].size() == 0) begin
                fail($sformatf("unexpected beat at cycle %0d: event %0d quarter %0d row %0d beat %0d, low word %s",
                                              note.time_stamp, note.event_number, note.quarter, note.row, note.beat,
                                              describe_word(note.data[63:0])));
                return;
            end
            group = pending_rows[key][0];
            if (group.source == null) begin
                fail($sformatf("beat at cycle %0d for event %0d quarter %0d row %0d before its frame started",
                                              note.time_stamp, note.event_number, note.quarter, note.row));
                return;
            end
            if (group.source.end_time < 0 || group.source.end_time >= note.time_stamp)
                fail($sformatf("beat at cycle %0d for event %0d quarter %0d row %0d before its frame ended",
                                              note.time_stamp, note.event_number, note.quarter, note.row));
            if (note.beat != group.next_beat[note.row]) begin
                fail($sformatf("beat %0d of event %0d quarter %0d row %0d at cycle %0d, beat %0d expected",
                                              note.beat, note.event_number, note.quarter, note.row, note.time_stamp,
                                              group.next_beat[note.row]));
                group.next_beat[note.row] = note.beat;
            end
            // A count of beats passes a design that ships stale data ("Isochronous Transfers",
            // section "Freshness across a producer stall"), so every beat's data is compared.
            word = 8 * note.row + 2 * note.beat;
            wanted = {pixel_word(group.source.event_number, note.quarter, word + 1, group.source.serial),
                                pixel_word(group.source.event_number, note.quarter, word, group.source.serial)};
            if (note.data !== wanted)
                fail($sformatf("data of event %0d quarter %0d row %0d beat %0d at cycle %0d: low word is %s, high word is %s, expected serial %0d",
                                              note.event_number, note.quarter, note.row, note.beat, note.time_stamp,
                                              describe_word(note.data[63:0]), describe_word(note.data[127:64]),
                                              group.source.serial % 128));
            group.next_beat[note.row]++;
            group.beats_seen++;
            if (group.first_beat_time < 0)
                group.first_beat_time = note.time_stamp;
            group.last_beat_time = note.time_stamp;
            group.beat_times.push_back(note.time_stamp);
            if (group.next_beat[note.row] >= 4) begin
                rows_checked++;
                void'(pending_rows[key].pop_front());
            end
        endfunction

        // QUIESCENCE

        // Call after flush, when no beat is on its way.
        function void settle();
            foreach (entries[i]) begin
                entry_c entry;
                bit taken;
                entry = entries[i];
                if (entry.settled)
                    continue;
                if (!entry.claimed) begin
                    if (entry.gone)
                        entry.settled = 1;
                    continue;
                end
                taken = !entry.claim_raced;
                for (int q = 0; q < 4; q++)
                    if (entry.group[q] != null && entry.group[q].beats_seen > 0)
                        taken = 1;
                if (entry.claim_raced) begin
                    if (taken) begin
                        count(CountClaims);
                        count(CountMissed, entry.missed);
                        raced_taken++;
                    end else begin
                        raced_lost++;
                        count(CountUnmatched);
                        count(CountTimeouts);
                    end
                end
                for (int q = 0; q < 4; q++) begin
                    group_c group;
                    group = entry.group[q];
                    if (group == null)
                        continue;
                    if (group.cancelled) begin
                        if (group.beats_seen != 0)
                            fail($sformatf("event %0d quarter %0d: %0d beats sent for a frame that ended in error",
                                                          entry.event_number, q, group.beats_seen));
                        continue;
                    end
                    if (taken && group.optional && group.beats_seen == 0)
                        count(CountMissed);
                    if ((!group.optional && taken) || group.beats_seen > 0)
                        if (group.beats_seen != group.beats_expected)
                            fail($sformatf("event %0d quarter %0d: %0d of %0d beats left (rows %04h, claimed at cycle %0d)",
                                                          entry.event_number, q, group.beats_seen, group.beats_expected,
                                                          group.rows, entry.claim_time));
                end
                entry.settled = 1;
                retire(entry);
            end
            for (int i = phantoms.size() - 1; i >= 0; i--) begin
                group_c group;
                group = phantoms[i].entry.group[phantoms[i].quarter];
                if (group != null && group.source == phantoms[i] && group.beats_seen > 0)
                    phantoms.delete(i);
            end
            foreach (pending_rows[key])
                while (pending_rows[key].size() > 0 && pending_rows[key][0].entry.settled)
                    void'(pending_rows[key].pop_front());
        endfunction

        function int entries_held();
            int total;
            total = 0;
            foreach (live[key])
                if (!live[key].gone)
                    total++;
            return total;
        endfunction

        function int pages_held(int quarter);
            int total;
            total = 0;
            foreach (live[key])
                if (!live[key].gone && !live[key].claimed && live[key].page[quarter] != null)
                    total++;
            return total;
        endfunction

        function int phantom_pages(int quarter);
            int total;
            total = 0;
            foreach (phantoms[i])
                if (phantoms[i].quarter == quarter)
                    total++;
            return total;
        endfunction
    endclass

endpackage
