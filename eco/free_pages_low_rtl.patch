--- a/rtl/fbm_regs.sv
+++ b/rtl/fbm_regs.sv
@@ -39,6 +39,7 @@
     localparam logic [9:0] ADDR_TIMEOUT          = 10'h003;
     localparam logic [9:0] ADDR_STATUS           = 10'h004;
     localparam logic [9:0] ADDR_FREE_PAGES       = 10'h005;
+    localparam logic [9:0] ADDR_FREE_PAGES_LOW   = 10'h006;
     localparam logic [9:0] ADDR_FRAMES           = 10'h008;
     localparam logic [9:0] ADDR_FRAME_ERRORS     = 10'h009;
     localparam logic [9:0] ADDR_DUPLICATE_FRAMES = 10'h00A;
@@ -77,6 +78,7 @@
     logic write_control;
     logic write_prescale;
     logic write_timeout;
+    logic write_free_pages_low;
     logic write_frames;
     logic write_frame_errors;
     logic write_duplicate_frames;
@@ -93,6 +95,7 @@
             write_control <= 1'b0;
             write_prescale <= 1'b0;
             write_timeout <= 1'b0;
+            write_free_pages_low <= 1'b0;
             write_frames <= 1'b0;
             write_frame_errors <= 1'b0;
             write_duplicate_frames <= 1'b0;
@@ -107,6 +110,7 @@
             write_control <= take_write && req_addr == ADDR_CONTROL;
             write_prescale <= take_write && req_addr == ADDR_PRESCALE;
             write_timeout <= take_write && req_addr == ADDR_TIMEOUT;
+            write_free_pages_low <= take_write && req_addr == ADDR_FREE_PAGES_LOW;
             write_frames <= take_write && req_addr == ADDR_FRAMES;
             write_frame_errors <= take_write && req_addr == ADDR_FRAME_ERRORS;
             write_duplicate_frames <= take_write && req_addr == ADDR_DUPLICATE_FRAMES;
@@ -158,6 +162,43 @@
     assign prescale = prescale_value;
     assign timeout = timeout_value;
 
+    // FREE PAGE LOW-WATER MARK
+    // free_pages reads 0 until the free lists load their first count at the first edge after the core reset,
+    // so the mark follows it only from the second edge. A write and a lower count in one cycle give the lower.
+    logic        free_pages_loaded;
+    logic [23:0] free_pages_low;
+    logic [23:0] low_start;
+    logic [23:0] low_next;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            free_pages_loaded <= 1'b0;
+        end else begin
+            free_pages_loaded <= 1'b1;
+        end
+    end
+
+    always_comb begin
+        for (int quarter = 0; quarter < 4; quarter++) begin
+            low_start[6 * quarter +: 6] = free_pages_low[6 * quarter +: 6];
+            if (write_free_pages_low && req_wstrb[quarter]) begin
+                low_start[6 * quarter +: 6] = req_wdata[8 * quarter +: 6];
+            end
+            low_next[6 * quarter +: 6] = low_start[6 * quarter +: 6];
+            if (free_pages_loaded && free_pages[6 * quarter +: 6] < low_start[6 * quarter +: 6]) begin
+                low_next[6 * quarter +: 6] = free_pages[6 * quarter +: 6];
+            end
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            free_pages_low <= {4{6'd32}};
+        end else begin
+            free_pages_low <= low_next;
+        end
+    end
+
     // COUNTERS
     logic [31:0] frames_count;
     logic [31:0] frame_errors_count;
@@ -273,11 +314,14 @@
     // READ MUX
     logic [31:0] status_word;
     logic [31:0] free_pages_word;
+    logic [31:0] free_pages_low_word;
     logic [31:0] read_data;
     logic        unmapped;
 
     assign status_word = {12'd0, rows_outstanding, 2'd0, entries_used};
     assign free_pages_word = {2'd0, free_pages[23:18], 2'd0, free_pages[17:12], 2'd0, free_pages[11:6], 2'd0, free_pages[5:0]};
+    assign free_pages_low_word = {2'd0, free_pages_low[23:18], 2'd0, free_pages_low[17:12], 2'd0, free_pages_low[11:6],
+                                  2'd0, free_pages_low[5:0]};
 
     always_comb begin
         read_data = '0;
@@ -289,6 +333,7 @@
             ADDR_TIMEOUT:          read_data = {26'd0, timeout_value};
             ADDR_STATUS:           read_data = status_word;
             ADDR_FREE_PAGES:       read_data = free_pages_word;
+            ADDR_FREE_PAGES_LOW:   read_data = free_pages_low_word;
             ADDR_FRAMES:           read_data = frames_count;
             ADDR_FRAME_ERRORS:     read_data = frame_errors_count;
             ADDR_DUPLICATE_FRAMES: read_data = duplicate_frames_count;
