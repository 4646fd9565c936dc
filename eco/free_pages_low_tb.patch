--- a/tb/fbm_tb.sv
+++ b/tb/fbm_tb.sv
@@ -817,13 +817,14 @@
     localparam logic [11:0] AddrTimeout = 12'h00c;
     localparam logic [11:0] AddrStatus = 12'h010;
     localparam logic [11:0] AddrFreePages = 12'h014;
+    localparam logic [11:0] AddrFreePagesLow = 12'h018;
     localparam logic [11:0] AddrCounters = 12'h020;
     localparam logic [31:0] IdValue = 32'h4642_4d01;
 
     function automatic bit mapped(logic [11:0] address);
         int word;
         word = address[11:2];
-        return word <= 5 || (word >= 8 && word <= 17);
+        return word <= 6 || (word >= 8 && word <= 17);
     endfunction
 
     function automatic logic [31:0] writable_bits(logic [11:0] address);
@@ -833,6 +834,7 @@
             1:       return 32'h0000_0001;
             2:       return 32'h0000_ffff;
             3:       return 32'h0000_003f;
+            6:       return 32'h3f3f_3f3f;
             default: return (word >= 8 && word <= 17) ? 32'hffff_ffff : 32'h0;
         endcase
     endfunction
@@ -841,6 +843,17 @@
         return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
     endfunction
 
+    // With no page held FREE_PAGES is 32 in every byte, so a FREE_PAGES_LOW byte written
+    // above 32 reads 32.
+    function automatic logic [31:0] idle_low_mark(logic [31:0] written);
+        logic [31:0] value;
+        value = written;
+        for (int q = 0; q < 4; q++)
+            if (value[8 * q +: 8] > 8'h20)
+                value[8 * q +: 8] = 8'h20;
+        return value;
+    endfunction
+
     function automatic void push_config();
         note_c note;
         note = new_note(NoteConfig);
@@ -1111,6 +1124,10 @@
         real figure;
         base = event_base();
         power_on();
+        watch_random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
+        void'(watch_random());
+        restart_marks(cycle - 12);
+        start_watch(1);
         for (int k = 0; k < 40; k++)
             plan_event(base + k);
 
@@ -1143,10 +1160,12 @@
         release_ready(cycle + 1);
         while (frame_plan[0].size() > 0 || frame_loaded[0] || frame_loaded[3] || ready_events.size() > 0)
             release_ready(cycle + 1);
+        stop_watch();
         wait_quiet();
         check_gaps("under full load");
         check_counters("after the workload");
         check_table("after the workload");
+        low_water_workload();
     endtask
 
     // RUN: SINGLE QUARTER
@@ -1447,6 +1466,7 @@
 
     task automatic run_credits();
         int base;
+        int accept_cycle;
         int fill [$];
         logic [31:0] status;
         base = event_base();
@@ -1509,17 +1529,27 @@
         wait_quiet();
 
         // Every page of every quarter written, held and read
+        write_mark(32'h2020_2020, 4'hf, accept_cycle);
+        start_watch(0);
         for (int k = 0; k < 31; k++)
             plan_event(base + 400 + k);
         wait_frames();
         wait_cycles(40);
+        stop_watch();
         check_table("with 31 events in every quarter");
         expect_register(AddrStatus, 31, "with 31 events in every quarter");
+        expect_mark(32'h0101_0101, "with 31 events in every quarter");
+        start_watch(0);
         for (int k = 0; k < 31; k++)
             void'(roi_push(base + 400 + k, 4'b1111, 16'h0001 << (k % 16), cycle));
         wait_quiet();
+        stop_watch();
         expect_register(AddrFreePages, 32'h2020_2020, "after reading every page");
         expect_register(AddrStatus, 0, "after reading every page");
+        expect_mark(32'h0101_0101, "after reading every page");
+        judge_marks("with every page of every quarter held");
+        $display("low-water mark: %0d mark bytes judged, %0d of them exactly, widest bound %0d pages; %0d FREE_PAGES bytes judged",
+                 marks_judged, marks_exact, widest_bound, counts_judged);
         reg_write(AddrControl, 1);
         check_counters("after the credit run");
         check_table("after the credit run");
@@ -1978,7 +2008,7 @@
         logic [31:0] pattern;
         int base;
         power_on();
-        unmapped = '{12'h018, 12'h01c, 12'h048, 12'h04c, 12'h100, 12'h7fc, 12'h800, 12'hffc};
+        unmapped = '{12'h01c, 12'h048, 12'h04c, 12'h050, 12'h100, 12'h7fc, 12'h800, 12'hffc};
 
         // Reset values
         expect_register(AddrId, IdValue, "after reset");
@@ -1987,6 +2017,7 @@
         expect_register(AddrTimeout, 32'h32, "after reset");
         expect_register(AddrStatus, 32'h0, "after reset");
         expect_register(AddrFreePages, 32'h2020_2020, "after reset");
+        expect_register(AddrFreePagesLow, 32'h2020_2020, "after reset");
         for (int k = 0; k < CounterTotal; k++)
             expect_register(AddrCounters + 12'(4 * k), 32'h0, "after reset");
 
@@ -2002,6 +2033,7 @@
             check_settings($sformatf("after writing %h everywhere", pattern));
             expect_register(AddrStatus, 32'h0, "after writes");
             expect_register(AddrFreePages, 32'h2020_2020, "after writes");
+            expect_register(AddrFreePagesLow, idle_low_mark(pattern & writable_bits(AddrFreePagesLow)), "after writes");
             for (int k = 0; k < CounterTotal; k++)
                 expect_register(AddrCounters + 12'(4 * k), pattern, "after writes");
         end
@@ -2014,13 +2046,17 @@
             if (writable_bits(address) == 0)
                 continue;
             for (int strobes = 1; strobes < 16; strobes++) begin
+                logic [31:0] wanted;
                 reg_write(address, 32'h0);
                 pattern = random_word();
                 reg_write(address, pattern, 4'(strobes));
-                expect_register(address, pattern & byte_mask(4'(strobes)) & writable_bits(address),
-                                $sformatf("after a write with strobes %b", 4'(strobes)));
+                wanted = pattern & byte_mask(4'(strobes)) & writable_bits(address);
+                if (address == AddrFreePagesLow)
+                    wanted = idle_low_mark(wanted);
+                expect_register(address, wanted, $sformatf("after a write with strobes %b", 4'(strobes)));
             end
-            reg_write(address, (word == 1) ? 32'h1 : (word == 2) ? 32'h3f : (word == 3) ? 32'h32 : 32'h0);
+            reg_write(address, (word == 1) ? 32'h1 : (word == 2) ? 32'h3f : (word == 3) ? 32'h32 :
+                               (word == 6) ? 32'h2020_2020 : 32'h0);
         end
 
         // Unmapped addresses and address bits 1:0
@@ -2029,6 +2065,7 @@
             reg_write(unmapped[k], 32'hdead_beef);
         end
         check_settings("after unmapped writes");
+        expect_register(AddrFreePagesLow, 32'h2020_2020, "after unmapped writes");
         for (int k = 0; k < CounterTotal; k++)
             expect_register(AddrCounters + 12'(4 * k), 32'h0, "after unmapped writes");
         for (int k = 1; k < 4; k++)
@@ -2118,6 +2155,7 @@
                 fail("no single write delay explains ROWS_SENT in every trial, so a row counted with a write was lost");
         end
         go_ready_percent = 100;
+        low_water_registers(base);
         reg_write(AddrControl, 1);
         reg_write(AddrCounters + 12'(4 * CountRows), 0);
         wait_quiet();
@@ -2752,6 +2790,731 @@
         end
     endtask
 
+    // FREE PAGE LOW-WATER MARK
+
+    localparam int NeverFreed = 32'h3fff_ffff;
+    localparam int AccessSlack = 4;          // clk cycles between an accept and the edge that performs it, with margin
+
+    class page_reading_c;
+        int          accept_cycle;
+        logic [31:0] value;
+        bit          is_mark;                // FREE_PAGES_LOW, else FREE_PAGES
+        int          from_cycle [4];         // restart of each byte of the mark
+        int          from_value [4];
+    endclass
+
+    page_reading_c page_readings [$];
+    int            mark_from_cycle [4];
+    int            mark_from_value [4];
+    bit            low_busy = 0;
+    int            marks_judged = 0;
+    int            marks_exact = 0;
+    int            counts_judged = 0;
+    int            widest_bound = 0;
+    longint        maybe_steps [4][$];
+    longint        sure_steps [4][$];
+
+    function automatic void restart_marks(int at);
+        for (int q = 0; q < 4; q++) begin
+            mark_from_cycle[q] = at;
+            mark_from_value[q] = 32;
+        end
+    endfunction
+
+    task automatic read_pages(input bit mark, output logic [31:0] value);
+        axi_result_t result;
+        page_reading_c reading;
+        logic [11:0] address;
+        address = mark ? AddrFreePagesLow : AddrFreePages;
+        axi_access(0, address, 0, 0, result);
+        value = result.data;
+        if (result.aborted || result.resp != 0) begin
+            fail($sformatf("read of %03h answered %0d (aborted %0d)", address, result.resp, result.aborted));
+            return;
+        end
+        if (mark && (value & 32'hc0c0_c0c0) != 0)
+            fail($sformatf("FREE_PAGES_LOW reads %h, bits 7:6 of a byte are not 0", value));
+        reading = new();
+        reading.accept_cycle = result.accept_cycle;
+        reading.value = value;
+        reading.is_mark = mark;
+        reading.from_cycle = mark_from_cycle;
+        reading.from_value = mark_from_value;
+        page_readings.push_back(reading);
+    endtask
+
+    task automatic write_mark(input logic [31:0] data, input logic [3:0] strobes, output int accept_cycle);
+        axi_result_t result;
+        axi_access(1, AddrFreePagesLow, data, strobes, result);
+        accept_cycle = result.accept_cycle;
+        if (result.aborted || result.resp != 0) begin
+            fail($sformatf("write of FREE_PAGES_LOW answered %0d (aborted %0d)", result.resp, result.aborted));
+            return;
+        end
+        for (int q = 0; q < 4; q++)
+            if (strobes[q]) begin
+                mark_from_cycle[q] = result.accept_cycle;
+                mark_from_value[q] = data[8 * q +: 6];
+            end
+    endtask
+
+    task automatic expect_mark(input logic [31:0] wanted, input string what);
+        logic [31:0] value;
+        read_pages(1, value);
+        if (value !== wanted)
+            fail($sformatf("FREE_PAGES_LOW reads %h, %h expected %s", value, wanted, what));
+    endtask
+
+    task automatic poll_pages();
+        logic [31:0] value;
+        while (low_busy) begin
+            read_pages(0, value);
+            read_pages(1, value);
+        end
+    endtask
+
+    // Watch during traffic
+    logic [31:0] watch_random_state;
+    bit          watching = 0;
+    bit          watch_restarts = 0;
+    int          watch_writes = 0;
+    int          lowest_mark_read = 32;
+
+    // The watch draws from a generator of its own, so that the workload's frames and ROIs
+    // stay those of the frozen bench.
+    function automatic logic [31:0] watch_random();
+        watch_random_state = watch_random_state ^ (watch_random_state << 13);
+        watch_random_state = watch_random_state ^ (watch_random_state >> 17);
+        watch_random_state = watch_random_state ^ (watch_random_state << 5);
+        return watch_random_state;
+    endfunction
+
+    // With restarts on, every eighth access restarts random bytes of the mark. A strobed byte
+    // gets bit 5 set, so it restarts, and the other bytes carry random data that the mark must
+    // ignore.
+    task automatic watch_marks();
+        int accept_cycle;
+        logic [31:0] value;
+        logic [31:0] data;
+        logic [3:0] strobes;
+        watching = 1;
+        for (int k = 0; low_busy; k++)
+            if (watch_restarts && k % 8 == 7) begin
+                data = watch_random();
+                strobes = 4'(watch_random() % 15 + 1);
+                for (int q = 0; q < 4; q++)
+                    if (strobes[q])
+                        data[8 * q + 5] = 1;
+                write_mark(data, strobes, accept_cycle);
+                watch_writes++;
+            end else begin
+                read_pages(k % 2, value);
+                if (k % 2 == 1)
+                    for (int q = 0; q < 4; q++)
+                        if (value[8 * q +: 8] < lowest_mark_read)
+                            lowest_mark_read = value[8 * q +: 8];
+            end
+        watching = 0;
+    endtask
+
+    task automatic start_watch(input bit restarts);
+        watch_restarts = restarts;
+        low_busy = 1;
+        fork
+            watch_marks();
+        join_none
+    endtask
+
+    task automatic stop_watch();
+        low_busy = 0;
+        while (watching)
+            @(posedge clk);
+    endtask
+
+    // Claims every ready event with one to four rows in each quarter of the mask, once `hold`
+    // events are ready
+    task automatic serve_low(input int hold, input int events, input logic [3:0] quarters);
+        int served;
+        served = 0;
+        while (low_busy && ready_events.size() < hold)
+            @(posedge clk);
+        while (low_busy && served < events) begin
+            @(posedge clk);
+            while (ready_events.size() > 0) begin
+                void'(roi_push(ready_events.pop_front(), quarters, rows_with(random_range(1, 4)), cycle));
+                served++;
+            end
+        end
+        low_busy = 0;
+    endtask
+
+    task automatic release_all();
+        while (ready_events.size() > 0)
+            void'(roi_push(ready_events.pop_front(), 0, 0, cycle));
+    endtask
+
+    task automatic traffic_with_claims(input int base, input int events);
+        for (int k = 0; k < events; k++)
+            plan_event(base + k);
+        low_busy = 1;
+        fork
+            serve_low(1, events, 4'b1111);
+        join_none
+    endtask
+
+    task automatic stop_claims();
+        low_busy = 0;
+        wait_frames();
+        release_all();
+        wait_cycles(2);
+        release_all();
+        wait_quiet(24);
+    endtask
+
+    // PAGE SPANS
+
+    function automatic bit maybe_phantom(frame_c frame);
+        foreach (model.phantoms[i])
+            if (model.phantoms[i] == frame)
+                return 1;
+        return 0;
+    endfunction
+
+    // The page of a frame is taken within RaceCycles of its first beat. It is freed no earlier
+    // than the handshake that frees it and no later than RaceCycles after it. A claimed page
+    // is freed at its last SRAM read, before its last beat and after the beat that leaves
+    // BufferBeats of its beats still to come.
+    function automatic void page_span(frame_c frame, output int take_low, output int take_high,
+                                      output int free_low, output int free_high);
+        entry_c entry;
+        group_c group;
+        int left_before;
+        take_low = frame.start_time;
+        take_high = frame.start_time + RaceCycles;
+        free_low = NeverFreed;
+        free_high = NeverFreed;
+        if (frame.end_time < 0)
+            return;
+        free_low = frame.end_time;
+        if (frame.role == RoleRaced || maybe_phantom(frame))
+            return;
+        if (frame.error || frame.role != RoleKept) begin
+            free_high = frame.end_time + RaceCycles;
+            return;
+        end
+
+        entry = frame.entry;
+        if (entry.claimed) begin
+            if (entry.claim_raced)
+                return;
+            if (entry.claim_time > free_low)
+                free_low = entry.claim_time;
+            group = entry.group[frame.quarter];
+            if (group == null) begin
+                free_high = free_low + RaceCycles;
+                return;
+            end
+            left_before = group.beats_expected - BufferBeats;
+            if (left_before > 0 && group.beat_times.size() >= left_before && group.beat_times[left_before - 1] > free_low)
+                free_low = group.beat_times[left_before - 1];
+            if (group.beats_expected > 0 && group.beats_seen == group.beats_expected)
+                free_high = group.last_beat_time + RaceCycles;
+        end else if (entry.gone) begin
+            if (entry.end_low > free_low)
+                free_low = entry.end_low;
+            free_high = ((entry.end_high > frame.end_time) ? entry.end_high : frame.end_time) + RaceCycles;
+        end
+    endfunction
+
+    // Steps of the pages that may be held and of those that surely are, as cycle * 2 + 1 for a
+    // take and cycle * 2 for a free, so that a free sorts first within its cycle
+    function automatic void add_step(int quarter, bit sure, int at, bit take);
+        if (at >= NeverFreed)
+            return;
+        if (sure)
+            sure_steps[quarter].push_back(longint'(at) * 2 + take);
+        else
+            maybe_steps[quarter].push_back(longint'(at) * 2 + take);
+    endfunction
+
+    function automatic void build_steps();
+        for (int q = 0; q < 4; q++) begin
+            maybe_steps[q].delete();
+            sure_steps[q].delete();
+        end
+        foreach (model.entries[i])
+            foreach (model.entries[i].frames[k]) begin
+                frame_c frame;
+                int take_low;
+                int take_high;
+                int free_low;
+                int free_high;
+                frame = model.entries[i].frames[k];
+                page_span(frame, take_low, take_high, free_low, free_high);
+                add_step(frame.quarter, 0, take_low, 1);
+                add_step(frame.quarter, 0, free_high, 0);
+                if (take_high < free_low) begin
+                    add_step(frame.quarter, 1, take_high, 1);
+                    add_step(frame.quarter, 1, free_low, 0);
+                end
+            end
+        for (int q = 0; q < 4; q++) begin
+            maybe_steps[q].sort();
+            sure_steps[q].sort();
+        end
+    endfunction
+
+    function automatic longint step_at(int quarter, bit sure, int position);
+        return sure ? sure_steps[quarter][position] : maybe_steps[quarter][position];
+    endfunction
+
+    // Most and fewest pages held in [first, last]
+    function automatic void held_extremes(int quarter, bit sure, int first, int last, output int most, output int least);
+        int held;
+        int position;
+        int size;
+        longint at;
+        held = 0;
+        position = 0;
+        size = sure ? sure_steps[quarter].size() : maybe_steps[quarter].size();
+        while (position < size && step_at(quarter, sure, position) / 2 <= first) begin
+            held += (step_at(quarter, sure, position) % 2 == 1) ? 1 : -1;
+            position++;
+        end
+        most = held;
+        least = held;
+        while (position < size && step_at(quarter, sure, position) / 2 <= last) begin
+            at = step_at(quarter, sure, position) / 2;
+            while (position < size && step_at(quarter, sure, position) / 2 == at) begin
+                held += (step_at(quarter, sure, position) % 2 == 1) ? 1 : -1;
+                position++;
+            end
+            if (held > most)
+                most = held;
+            if (held < least)
+                least = held;
+        end
+    endfunction
+
+    // JUDGING THE READINGS
+
+    // Called after wait_quiet, so that the model knows when every page was freed. A FREE_PAGES
+    // byte lies between 32 less the pages that may be held and 32 less those that surely are,
+    // which at a quiet point is the bound of check_table. A mark byte lies between the lowest
+    // of those bounds since its restart, and never above a FREE_PAGES reading since then.
+    task automatic judge_marks(input string what);
+        build_steps();
+        foreach (page_readings[i]) begin
+            page_reading_c reading;
+            reading = page_readings[i];
+            for (int q = 0; q < 4; q++) begin
+                int value;
+                int most;
+                int least;
+                int lowest;
+                int highest;
+                int first;
+                int last;
+                value = reading.value[8 * q +: 8];
+                if (!reading.is_mark) begin
+                    held_extremes(q, 0, reading.accept_cycle - AccessSlack, reading.accept_cycle + AccessSlack, most, least);
+                    lowest = 32 - most;
+                    held_extremes(q, 1, reading.accept_cycle - AccessSlack, reading.accept_cycle + AccessSlack, most, least);
+                    highest = 32 - least;
+                    counts_judged++;
+                    if (value < lowest || value > highest)
+                        fail($sformatf("FREE_PAGES byte %0d read at cycle %0d is %0d, model gives %0d..%0d %s", q,
+                                       reading.accept_cycle, value, lowest, highest, what));
+                    continue;
+                end
+
+                lowest = reading.from_value[q];
+                held_extremes(q, 0, reading.from_cycle[q] - AccessSlack, reading.accept_cycle + AccessSlack, most, least);
+                if (32 - most < lowest)
+                    lowest = 32 - most;
+                if (lowest < 0)
+                    lowest = 0;
+                highest = reading.from_value[q];
+                first = reading.from_cycle[q] + AccessSlack;
+                last = reading.accept_cycle - AccessSlack;
+                if (first <= last) begin
+                    held_extremes(q, 1, first, last, most, least);
+                    if (32 - most < highest)
+                        highest = 32 - most;
+                end
+                for (int k = 0; k < i; k++)
+                    if (!page_readings[k].is_mark && page_readings[k].accept_cycle > reading.from_cycle[q] &&
+                            page_readings[k].value[8 * q +: 8] < highest)
+                        highest = page_readings[k].value[8 * q +: 8];
+                marks_judged++;
+                if (lowest == highest)
+                    marks_exact++;
+                if (highest - lowest > widest_bound)
+                    widest_bound = highest - lowest;
+                if (value < lowest || value > highest)
+                    fail($sformatf("FREE_PAGES_LOW byte %0d read at cycle %0d is %0d, lowest FREE_PAGES since cycle %0d is %0d..%0d %s",
+                                   q, reading.accept_cycle, value, reading.from_cycle[q], lowest, highest, what));
+            end
+        end
+        page_readings.delete();
+    endtask
+
+    // MEETING OF A WRITE AND A LOWER COUNT
+
+    // A release raises the count of every quarter by one, and a read of FREE_PAGES or a write of
+    // 0x20 to every byte of FREE_PAGES_LOW is accepted at a swept distance from its handshake.
+    // A read shows the count at the edge that takes it. The mark read after a write shows whether
+    // the write kept the lower count or met the raised one.
+    //
+    // The ports cannot show this meeting cycle-exactly. The specification gives no delay from the
+    // accept to the edge that performs a write, and no port shows the one cycle in which a
+    // written byte would stand before the count replaced it. A write that let its value win over
+    // the lower count of its own cycle therefore reads exactly like a correct write performed one
+    // cycle later. The sweep checks what is seen. One fixed delay must explain every write in
+    // every byte, so that no low point is lost at random, and that delay must lie between the
+    // edge at which a read takes its data and the response.
+    localparam int MeetNearest = -40;        // distances that the sweep can reach
+    localparam int MeetFarthest = 20;
+
+    int meet_read_rise [int];
+    int meet_write_rise [int];
+
+    task automatic meet_trial(input int event_number, input int level, input bit write, input int distance,
+                              input int accept_offset, input int roi_lag, output int measured);
+        int start;
+        int tag;
+        int accept_cycle;
+        int rise;
+        logic [31:0] value;
+        @(posedge axi_clk);
+        start = cycle;
+        tag = roi_push(event_number, 0, 0, start + accept_offset + distance - roi_lag);
+        wait_cycles(20);
+        if (write)
+            write_mark(32'h2020_2020, 4'hf, accept_cycle);
+        else begin
+            read_pages(0, value);
+            accept_cycle = page_readings[page_readings.size() - 1].accept_cycle;
+        end
+        while (!roi_time.exists(tag))
+            @(posedge clk);
+        wait_cycles(40);
+        if (write)
+            read_pages(1, value);
+        measured = roi_time[tag] - accept_cycle;
+        rise = 0;
+        for (int q = 0; q < 4; q++)
+            if (value[8 * q +: 8] == level + 1)
+                rise[q] = 1;
+            else if (value[8 * q +: 8] != level)
+                fail($sformatf("%s at distance %0d from a release: byte %0d is %0d, %0d or %0d expected",
+                               write ? "FREE_PAGES_LOW after a write" : "FREE_PAGES read", measured, q,
+                               value[8 * q +: 8], level, level + 1));
+        if (write)
+            meet_write_rise[measured] = rise;
+        else
+            meet_read_rise[measured] = rise;
+    endtask
+
+    task automatic sweep_meeting(input int base);
+        int events [$];
+        int distances [$];
+        bit writes [$];
+        int level;
+        int next;
+        int accept_offset;
+        int roi_lag;
+        int measured;
+        int step;
+        bit calibrated;
+        bit fine;
+        int write_delay;
+        logic [31:0] value;
+
+        // A coarse pass of reads finds where a read meets the rise, and a fine pass puts a read
+        // and a write at every distance around it. Each trial releases one of ten held events.
+        accept_offset = 26;
+        roi_lag = 1;
+        for (int distance = -24; distance <= 4; distance += 2) begin
+            distances.push_back(distance);
+            writes.push_back(0);
+        end
+        next = 0;
+        calibrated = 0;
+        fine = 0;
+        while (distances.size() > 0) begin
+            int distance;
+            bit write;
+            if (events.size() == 0) begin
+                for (int k = 0; k < 10; k++) begin
+                    plan_event(base + next);
+                    events.push_back(base + next);
+                    next++;
+                end
+                wait_frames();
+                forget_frames();
+                wait_quiet(24);
+                read_pages(0, value);
+                level = value[7:0];
+                if (value != {4{value[7:0]}})
+                    fail($sformatf("FREE_PAGES reads %h with the same pages held in every quarter", value));
+            end
+            distance = distances.pop_front();
+            write = writes.pop_front();
+            meet_trial(events.pop_front(), level, write, distance, accept_offset, roi_lag, measured);
+            level++;
+
+            // The first trial corrects the planned timing of the access
+            if (!calibrated) begin
+                calibrated = 1;
+                accept_offset -= measured - distance;
+                $display("meeting sweep: first trial at distance %0d, planned %0d", measured, distance);
+            end
+
+            if (distances.size() == 0 && !fine) begin
+                fine = 1;
+                step = -1000;
+                foreach (meet_read_rise[d])
+                    if (meet_read_rise[d][0] && d > step)
+                        step = d;
+                if (step == -1000) begin
+                    fail("meeting sweep: no read saw the count rise, so the sweep decided nothing");
+                    break;
+                end
+                for (int d = step - 2; d <= step + ResponseCycles + 1; d++) begin
+                    if (!meet_read_rise.exists(d)) begin
+                        distances.push_back(d);
+                        writes.push_back(0);
+                    end
+                    distances.push_back(d);
+                    writes.push_back(1);
+                end
+            end
+        end
+        while (events.size() > 0)
+            void'(roi_push(events.pop_front(), 0, 0, cycle));
+        wait_quiet(24);
+
+        // Each byte's outcomes are one step over the distance, and the write's step follows the
+        // read's by the same delay in every byte
+        write_delay = 0;
+        for (int q = 0; q < 4; q++) begin
+            int read_step;
+            int write_step;
+            bit read_single;
+            bit write_single;
+            read_single = single_step(meet_read_rise, q, read_step);
+            write_single = single_step(meet_write_rise, q, write_step);
+            if (!read_single || !write_single) begin
+                fail($sformatf("meeting sweep, byte %0d: the %s outcomes are not one step over the distance", q,
+                               read_single ? "write" : "read"));
+                continue;
+            end
+            if (q == 0) begin
+                write_delay = write_step - read_step;
+                $display("meeting sweep: a read meets the raised count up to distance %0d, a write up to %0d",
+                         read_step, write_step);
+            end
+            if (read_step == -1000 || read_step == 1000 || write_step == -1000 || write_step == 1000)
+                fail($sformatf("meeting sweep, byte %0d: the %s did not straddle the rise of the count", q,
+                               (read_step == -1000 || read_step == 1000) ? "reads" : "writes"));
+            else if (write_step - read_step != write_delay)
+                fail($sformatf("meeting sweep: byte %0d meets the count %0d cycles after a read, byte 0 %0d cycles",
+                               q, write_step - read_step, write_delay));
+        end
+        if (write_delay < 0 || write_delay > ResponseCycles)
+            fail($sformatf("meeting sweep: a write of FREE_PAGES_LOW meets the count %0d cycles after a read at the same distance, 0 to %0d expected",
+                           write_delay, ResponseCycles));
+        for (int d = MeetNearest; d <= MeetFarthest; d++)
+            if (meet_read_rise.exists(d))
+                $display("meeting sweep: distance %0d, read saw the rise in bytes %b%s", d, 4'(meet_read_rise[d]),
+                         meet_write_rise.exists(d) ? $sformatf(", write took it in bytes %b", 4'(meet_write_rise[d])) : "");
+    endtask
+
+    // Whether byte `quarter` saw the rise at every distance up to `step` and at none beyond
+    function automatic bit single_step(int outcomes [int], int quarter, output int step);
+        bit dropped;
+        step = -1000;
+        dropped = 0;
+        for (int d = MeetNearest; d <= MeetFarthest; d++)
+            if (!outcomes.exists(d))
+                continue;
+            else if (outcomes[d][quarter]) begin
+                if (dropped)
+                    return 0;
+                step = d;
+            end else
+                dropped = 1;
+        if (!dropped)
+            step = 1000;
+        return 1;
+    endfunction
+
+    // Part of the register run. The counter trials before it hold one page of every quarter
+    // at a time with the timeout off, which stays off here.
+    task automatic low_water_registers(input int base);
+        int quarter;
+        int accept_cycle;
+        int release_cycle;
+        logic [31:0] value;
+        logic [31:0] wanted;
+        axi_result_t result;
+        quarter = seed % 4;
+        @(posedge axi_clk);
+        axi_parity = cycle % 2;
+
+        // Read format and byte strobes
+        expect_register(AddrFreePagesLow, 32'h1f1f_1f1f, "after the counter trials");
+        write_mark(32'hffff_ffff, 4'hf, accept_cycle);
+        expect_mark(32'h2020_2020, "after writing ffffffff");
+        write_mark(32'hd5e0_7fc8, 4'hf, accept_cycle);
+        expect_mark(32'h1520_2008, "after writing d5e07fc8");
+        write_mark(32'h0000_0000, 4'b0110, accept_cycle);
+        expect_mark(32'h1500_0008, "after writing 0 to bytes 1 and 2");
+        write_mark(32'hffff_ffff, 4'b1001, accept_cycle);
+        expect_mark(32'h2000_0020, "after restarting bytes 0 and 3");
+        write_mark(32'h2020_2020, 4'b0110, accept_cycle);
+        expect_mark(32'h2020_2020, "after restarting bytes 1 and 2");
+        judge_marks("in the format checks");
+
+        // Restart with byte strobes while 6 pages of every quarter are held
+        write_mark(32'h0811_0811, 4'hf, accept_cycle);
+        for (int k = 0; k < 6; k++)
+            plan_event(base + 100 + k);
+        wait_frames();
+        wait_quiet(24);
+        expect_register(AddrFreePages, 32'h1a1a_1a1a, "with 6 pages held");
+        expect_mark(32'h0811_0811, "with 6 pages held");
+        write_mark(32'h2020_2020, 4'b0101, accept_cycle);
+        expect_mark(32'h081a_081a, "after restarting bytes 0 and 2 with 6 pages held");
+        release_all();
+        wait_quiet(24);
+        expect_mark(32'h081a_081a, "after the 6 pages have returned");
+        write_mark(32'h3f20_1f20, 4'b1010, accept_cycle);
+        expect_mark(32'h201a_1f1a, "after writing bytes 1 and 3");
+        judge_marks("after restarts with strobes");
+
+        // Load on one quarter, claimed from 12 held events, then with every page taken
+        write_mark(32'h2020_2020, 4'hf, accept_cycle);
+        for (int k = 0; k < 24; k++)
+            plan_frame(quarter, base + 200 + k);
+        low_busy = 1;
+        fork
+            serve_low(12, 24, 4'b0001 << quarter);
+        join_none
+        poll_pages();
+        wait_frames();
+        wait_quiet();
+        judge_marks($sformatf("under load on quarter %0d", quarter));
+        read_pages(1, value);
+        $display("load on quarter %0d: FREE_PAGES_LOW %h", quarter, value);
+        wanted = 32'h2020_2020;
+        wanted[8 * quarter +: 8] = value[8 * quarter +: 8];
+        if (value != wanted || value[8 * quarter +: 8] > 32 - 12)
+            fail($sformatf("FREE_PAGES_LOW reads %h after load on quarter %0d alone, which held 12 pages", value, quarter));
+
+        for (int k = 0; k < 33; k++)
+            plan_frame(quarter, base + 300 + k);
+        while (!start_of.exists((base + 331) * 4 + quarter))
+            @(posedge clk);
+        low_busy = 1;
+        fork
+            begin
+                wait_cycles(400);
+                low_busy = 0;
+            end
+        join_none
+        poll_pages();
+        wanted = 32'h2020_2020;
+        wanted[8 * quarter +: 8] = 0;
+        expect_register(AddrFreePages, wanted, $sformatf("with every page of quarter %0d held", quarter));
+        expect_mark(wanted, $sformatf("with every page of quarter %0d held", quarter));
+        if (start_of.exists((base + 332) * 4 + quarter))
+            fail($sformatf("quarter %0d started a frame with every page held", quarter));
+        void'(roi_push(ready_events.pop_front(), 0, 0, cycle));
+        wait_frames();
+        release_all();
+        wait_quiet(24);
+        expect_register(AddrFreePages, 32'h2020_2020, "after the pages have returned");
+        expect_mark(wanted, "after the pages have returned");
+        judge_marks($sformatf("with every page of quarter %0d held", quarter));
+
+        // Write and a lower count in one cycle
+        sweep_meeting(base + 400);
+        judge_marks("in the meeting sweep");
+
+        // AXI reset alone in traffic. The traffic holds fewer pages than the mark shows, so a kept
+        // mark reads 14141414.
+        write_mark(32'h2020_2020, 4'hf, accept_cycle);
+        for (int k = 0; k < 12; k++)
+            plan_event(base + 500 + k);
+        wait_frames();
+        wait_quiet(24);
+        release_all();
+        wait_quiet(24);
+        expect_mark(32'h1414_1414, "after 12 pages of every quarter were held");
+        traffic_with_claims(base + 520, 8);
+        while (!end_of.exists((base + 522) * 4 + 3))
+            @(posedge clk);
+        pulse_axi_reset(AxiResetCycles, random_range(100, 9900));
+        release_cycle = cycle;
+        axi_access(0, AddrFreePagesLow, 0, 0, result);
+        check_first_accept("FREE_PAGES_LOW after an AXI reset in traffic", result.accept_cycle, axi_edge_from(release_cycle) + 6);
+        if (result.aborted || result.resp != 0 || result.data !== 32'h1414_1414)
+            fail($sformatf("FREE_PAGES_LOW at the first access after an AXI reset reads %h (response %0d), 14141414 expected",
+                           result.data, result.resp));
+        stop_claims();
+        expect_mark(32'h1414_1414, "after an AXI reset in traffic");
+        judge_marks("after an AXI reset in traffic");
+
+        // Core reset alone in traffic
+        traffic_with_claims(base + 540, 8);
+        while (!end_of.exists((base + 542) * 4 + 3))
+            @(posedge clk);
+        wait_cycles(random_range(0, 100));
+        pulse_core_reset(CoreResetCycles, random_range(100, 9900));
+        release_cycle = cycle;
+        low_busy = 0;
+        forget_frames();
+        roi_plan.delete();
+        axi_access(0, AddrFreePagesLow, 0, 0, result);
+        check_first_accept("FREE_PAGES_LOW after a core reset in traffic", result.accept_cycle,
+                           axi_edge_from(release_cycle + 4) + 4);
+        if (result.aborted || result.resp != 0 || result.data !== 32'h2020_2020)
+            fail($sformatf("FREE_PAGES_LOW at the first access after a core reset reads %h (response %0d), 20202020 expected",
+                           result.data, result.resp));
+        restart_marks(release_cycle + 4);
+        wait_quiet(24);
+        expect_register(AddrFreePages, 32'h2020_2020, "after a core reset in traffic");
+        for (int k = 0; k < 5; k++)
+            plan_event(base + 560 + k);
+        wait_frames();
+        wait_quiet(24);
+        expect_mark(32'h1b1b_1b1b, "with 5 pages of every quarter held after a core reset");
+        release_all();
+        wait_quiet(24);
+        expect_mark(32'h1b1b_1b1b, "after a core reset and 5 pages held");
+        judge_marks("after a core reset in traffic");
+        $display("low-water mark: %0d mark bytes judged, %0d of them exactly, widest bound %0d pages; %0d FREE_PAGES bytes judged",
+                 marks_judged, marks_exact, widest_bound, counts_judged);
+    endtask
+
+    // Part of the workload, after its own checks
+    task automatic low_water_workload();
+        logic [31:0] value;
+        judge_marks("under full load on all quarters");
+        read_pages(1, value);
+        $display("full load on all quarters: %0d restarts of the mark in traffic, lowest mark byte read %0d, FREE_PAGES_LOW %h at the end",
+                 watch_writes, lowest_mark_read, value);
+        $display("low-water mark: %0d mark bytes judged, %0d of them exactly, widest bound %0d pages; %0d FREE_PAGES bytes judged",
+                 marks_judged, marks_exact, widest_bound, counts_judged);
+        if (lowest_mark_read > 24)
+            fail($sformatf("the lowest mark byte read under full load is %0d, although claims wait for 8 held events", lowest_mark_read));
+        expect_register(AddrFreePages, 32'h2020_2020, "after the workload");
+        expect_mark(value, "after the pages have returned");
+        judge_marks("after the workload");
+    endtask
+
     // MAIN
 
     initial begin
--- a/tb/fbm_tb_pkg.sv
+++ b/tb/fbm_tb_pkg.sv
@@ -137,6 +137,7 @@
         int beats_seen;
         int first_beat_time = -1;
         int last_beat_time = -1;
+        int beat_times [$];                  // handshake cycle of each beat, in order
         int next_beat [16];
     endclass
 
@@ -737,6 +738,7 @@
             if (group.first_beat_time < 0)
                 group.first_beat_time = note.time_stamp;
             group.last_beat_time = note.time_stamp;
+            group.beat_times.push_back(note.time_stamp);
             if (group.next_beat[note.row] >= 4) begin
                 rows_checked++;
                 void'(pending_rows[key].pop_front());
