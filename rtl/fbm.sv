// Top level of Fribourg-FBM, the ROI-driven frame buffer manager.
module fbm (
    input  logic         clk,
    input  logic         axi_clk,
    input  logic         rst_n,
    input  logic         axi_rst_n,

    input  logic         fs0_valid,
    output logic         fs0_ready,
    input  logic [63:0]  fs0_data,
    input  logic [15:0]  fs0_event,
    input  logic         fs0_last,

    input  logic         fs1_valid,
    output logic         fs1_ready,
    input  logic [63:0]  fs1_data,
    input  logic [15:0]  fs1_event,
    input  logic         fs1_last,

    input  logic         fs2_valid,
    output logic         fs2_ready,
    input  logic [63:0]  fs2_data,
    input  logic [15:0]  fs2_event,
    input  logic         fs2_last,

    input  logic         fs3_valid,
    output logic         fs3_ready,
    input  logic [63:0]  fs3_data,
    input  logic [15:0]  fs3_event,
    input  logic         fs3_last,

    input  logic         roi_valid,
    output logic         roi_ready,
    input  logic [15:0]  roi_event,
    input  logic [3:0]   roi_quarter_mask,
    input  logic [15:0]  roi_row_mask,

    output logic         go_valid,
    input  logic         go_ready,
    output logic [127:0] go_data,
    output logic [15:0]  go_event,
    output logic [1:0]   go_quarter,
    output logic [3:0]   go_row,
    output logic [1:0]   go_beat,

    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // RESETS
    // Both synchronized resets change only at an edge of their own clock. The core reset clears most core
    // flops asynchronously and is also D-input data to the flops that face the AXI domain and to the
    // slave's view of the core reset.
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic core_rst_early_n;
    logic axi_sync_rst_n;

    // Two stages after the synchronizer, so that the AXI slave's sampled view of the core reset falls
    // no later than core_rst_n.
    fbm_reset_sync #(.DELAY(2)) u_core_reset (
        .clk         (clk),
        .rst_in_n    (rst_n),
        .test_mode   (test_mode),
        .rst_early_n (core_rst_early_n),
        .rst_out_n   (core_rst_n)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    fbm_reset_sync u_axi_reset (
        .clk         (axi_clk),
        .rst_in_n    (axi_rst_n),
        .test_mode   (test_mode),
        .rst_early_n (),
        .rst_out_n   (axi_sync_rst_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // QUARTER LINKS
    logic [3:0]   pg_page_valid;
    logic [19:0]  pg_page;
    logic [3:0]   pg_credit_valid;

    logic [3:0]   quarter_start_valid;
    logic [63:0]  quarter_start_event;
    logic [19:0]  quarter_start_page;
    logic [3:0]   quarter_done_valid;
    logic [19:0]  quarter_done_page;
    logic [3:0]   quarter_done_error;
    logic [7:0]   quarter_rd_valid;
    logic [39:0]  quarter_rd_page;

    logic [3:0]   gc_valid;
    logic [3:0]   gc_lane;
    logic [19:0]  gc_page;
    logic [15:0]  gc_row;
    logic [63:0]  gc_event;

    logic [3:0]   qr_valid;
    logic [511:0] qr_data;
    logic [63:0]  qr_event;
    logic [15:0]  qr_row;
    logic [7:0]   qr_beat;
    logic [3:0]   qr_credit;

    // QUARTER INPUT CAPTURE
    // fe_ and rd_ are registered here before any use, so every path from a quarter pin ends on a flop.
    logic [3:0]   start_valid;
    logic [63:0]  start_event;
    logic [19:0]  start_page;
    logic [3:0]   done_valid;
    logic [19:0]  done_page;
    logic [3:0]   done_error;
    logic [7:0]   rd_valid;
    logic [39:0]  rd_page;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_valid <= '0;
            done_valid <= '0;
            rd_valid <= '0;
        end else begin
            start_valid <= quarter_start_valid;
            done_valid <= quarter_done_valid;
            rd_valid <= quarter_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        start_event <= quarter_start_event;
        start_page <= quarter_start_page;
        done_page <= quarter_done_page;
        done_error <= quarter_done_error;
        rd_page <= quarter_rd_page;
    end

    // REGISTERS
    logic         req_valid;
    logic         req_write;
    logic [9:0]   req_addr;
    logic [31:0]  req_wdata;
    logic [3:0]   req_wstrb;
    logic         rsp_valid;
    logic [31:0]  rsp_rdata;
    logic         rsp_error;

    logic         timeout_enable;
    logic [15:0]  prescale;
    logic [5:0]   timeout;
    logic [5:0]   entries_used;
    logic [11:0]  rows_outstanding;
    logic [23:0]  free_pages;
    logic [2:0]   frames_inc;
    logic [2:0]   frame_errors_inc;
    logic [2:0]   duplicate_frames_inc;
    logic         roi_claims_inc;
    logic         roi_releases_inc;
    logic         roi_dropped_inc;
    logic         roi_unmatched_inc;
    logic [2:0]   quarters_missed_inc;
    logic         timeouts_inc;
    logic         rows_sent_inc;

    fbm_axi_slave u_axi_slave (
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_sync_rst_n),
        .axi_port_rst_n   (axi_rst_n),
        .core_rst_early_n (core_rst_early_n),
        .core_rst_n       (core_rst_n),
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
        .req_valid        (req_valid),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .rsp_valid        (rsp_valid),
        .rsp_rdata        (rsp_rdata),
        .rsp_error        (rsp_error)
    );

    fbm_regs u_regs (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .req_valid            (req_valid),
        .req_write            (req_write),
        .req_addr             (req_addr),
        .req_wdata            (req_wdata),
        .req_wstrb            (req_wstrb),
        .rsp_valid            (rsp_valid),
        .rsp_rdata            (rsp_rdata),
        .rsp_error            (rsp_error),
        .timeout_enable       (timeout_enable),
        .prescale             (prescale),
        .timeout              (timeout),
        .entries_used         (entries_used),
        .rows_outstanding     (rows_outstanding),
        .free_pages           (free_pages),
        .frames_inc           (frames_inc),
        .frame_errors_inc     (frame_errors_inc),
        .duplicate_frames_inc (duplicate_frames_inc),
        .roi_claims_inc       (roi_claims_inc),
        .roi_releases_inc     (roi_releases_inc),
        .roi_dropped_inc      (roi_dropped_inc),
        .roi_unmatched_inc    (roi_unmatched_inc),
        .quarters_missed_inc  (quarters_missed_inc),
        .timeouts_inc         (timeouts_inc),
        .rows_sent_inc        (rows_sent_inc)
    );

    // ROI INTAKE
    logic         head_valid;
    logic [15:0]  head_event;
    logic [3:0]   head_quarter_mask;
    logic [15:0]  head_row_mask;
    logic         head_taken;
    logic [3:0]   held_valid;
    logic [63:0]  held_event;

    fbm_roi_intake u_roi_intake (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .roi_valid         (roi_valid),
        .roi_ready         (roi_ready),
        .roi_event         (roi_event),
        .roi_quarter_mask  (roi_quarter_mask),
        .roi_row_mask      (roi_row_mask),
        .head_valid        (head_valid),
        .head_event        (head_event),
        .head_quarter_mask (head_quarter_mask),
        .head_row_mask     (head_row_mask),
        .head_taken        (head_taken),
        .held_valid        (held_valid),
        .held_event        (held_event)
    );

    // PAGE TABLE
    logic [127:0] release_pages;
    logic [3:0]   work_valid;
    logic [19:0]  work_page;
    logic [15:0]  work_rows;
    logic [15:0]  work_event;
    logic [3:0]   work_wait;
    logic [3:0]   work_space;
    logic [3:0]   frame_end_valid;
    logic [19:0]  frame_end_page;
    logic [3:0]   frame_end_error;
    logic [127:0] pages_read;
    logic [19:0]  cancel_rows;

    fbm_page_table u_page_table (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .timeout_enable       (timeout_enable),
        .prescale             (prescale),
        .timeout              (timeout),
        .roi_valid            (head_valid),
        .roi_event            (head_event),
        .roi_quarter_mask     (head_quarter_mask),
        .roi_row_mask         (head_row_mask),
        .roi_taken            (head_taken),
        .held_valid           (held_valid),
        .held_event           (held_event),
        .start_valid          (start_valid),
        .start_event          (start_event),
        .start_page           (start_page),
        .done_valid           (done_valid),
        .done_page            (done_page),
        .done_error           (done_error),
        .rd_valid             (rd_valid),
        .pg_credit_valid      (pg_credit_valid),
        .release_pages        (release_pages),
        .work_valid           (work_valid),
        .work_page            (work_page),
        .work_rows            (work_rows),
        .work_event           (work_event),
        .work_wait            (work_wait),
        .work_space           (work_space),
        .frame_end_valid      (frame_end_valid),
        .frame_end_page       (frame_end_page),
        .frame_end_error      (frame_end_error),
        .pages_read           (pages_read),
        .cancel_rows          (cancel_rows),
        .entries_used         (entries_used),
        .rows_outstanding     (rows_outstanding),
        .frames_inc           (frames_inc),
        .frame_errors_inc     (frame_errors_inc),
        .duplicate_frames_inc (duplicate_frames_inc),
        .roi_claims_inc       (roi_claims_inc),
        .roi_releases_inc     (roi_releases_inc),
        .roi_dropped_inc      (roi_dropped_inc),
        .roi_unmatched_inc    (roi_unmatched_inc),
        .quarters_missed_inc  (quarters_missed_inc),
        .timeouts_inc         (timeouts_inc)
    );

    // FREE-PAGE LISTS
    fbm_free_list u_free_list0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .release_pages (release_pages[31:0]),
        .page_taken    (start_valid[0]),
        .pg_page_valid (pg_page_valid[0]),
        .pg_page       (pg_page[4:0]),
        .free_count    (free_pages[5:0])
    );

    fbm_free_list u_free_list1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .release_pages (release_pages[63:32]),
        .page_taken    (start_valid[1]),
        .pg_page_valid (pg_page_valid[1]),
        .pg_page       (pg_page[9:5]),
        .free_count    (free_pages[11:6])
    );

    fbm_free_list u_free_list2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .release_pages (release_pages[95:64]),
        .page_taken    (start_valid[2]),
        .pg_page_valid (pg_page_valid[2]),
        .pg_page       (pg_page[14:10]),
        .free_count    (free_pages[17:12])
    );

    fbm_free_list u_free_list3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .release_pages (release_pages[127:96]),
        .page_taken    (start_valid[3]),
        .pg_page_valid (pg_page_valid[3]),
        .pg_page       (pg_page[19:15]),
        .free_count    (free_pages[23:18])
    );

    // GATHER SEQUENCER
    fbm_gather_seq u_gather_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .work_valid      (work_valid),
        .work_page       (work_page),
        .work_rows       (work_rows),
        .work_event      (work_event),
        .work_wait       (work_wait),
        .work_space      (work_space),
        .frame_end_valid (frame_end_valid),
        .frame_end_page  (frame_end_page),
        .frame_end_error (frame_end_error),
        .rd_valid        (rd_valid),
        .rd_page         (rd_page),
        .pages_read      (pages_read),
        .cancel_rows     (cancel_rows),
        .gc_valid        (gc_valid),
        .gc_lane         (gc_lane),
        .gc_page         (gc_page),
        .gc_row          (gc_row),
        .gc_event        (gc_event)
    );

    // OUTPUT MERGE
    fbm_output_merge u_output_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .qr_valid      (qr_valid),
        .qr_data       (qr_data),
        .qr_event      (qr_event),
        .qr_row        (qr_row),
        .qr_beat       (qr_beat),
        .qr_credit     (qr_credit),
        .go_valid      (go_valid),
        .go_ready      (go_ready),
        .go_data       (go_data),
        .go_event      (go_event),
        .go_quarter    (go_quarter),
        .go_row        (go_row),
        .go_beat       (go_beat),
        .rows_sent_inc (rows_sent_inc)
    );

    // QUARTERS
    // Chain 2q+i of the top continues into chain i of quarter q.
    fbm_quarter u_quarter0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fs_valid        (fs0_valid),
        .fs_ready        (fs0_ready),
        .fs_data         (fs0_data),
        .fs_event        (fs0_event),
        .fs_last         (fs0_last),
        .pg_page_valid   (pg_page_valid[0]),
        .pg_page         (pg_page[4:0]),
        .pg_credit_valid (pg_credit_valid[0]),
        .fe_start_valid  (quarter_start_valid[0]),
        .fe_start_event  (quarter_start_event[15:0]),
        .fe_start_page   (quarter_start_page[4:0]),
        .fe_done_valid   (quarter_done_valid[0]),
        .fe_done_page    (quarter_done_page[4:0]),
        .fe_done_error   (quarter_done_error[0]),
        .gc_valid        (gc_valid[0]),
        .gc_lane         (gc_lane[0]),
        .gc_page         (gc_page[4:0]),
        .gc_row          (gc_row[3:0]),
        .gc_event        (gc_event[15:0]),
        .rd_valid        (quarter_rd_valid[1:0]),
        .rd_page         (quarter_rd_page[9:0]),
        .qr_valid        (qr_valid[0]),
        .qr_data         (qr_data[127:0]),
        .qr_event        (qr_event[15:0]),
        .qr_row          (qr_row[3:0]),
        .qr_beat         (qr_beat[1:0]),
        .qr_credit       (qr_credit[0]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0])
    );

    fbm_quarter u_quarter1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fs_valid        (fs1_valid),
        .fs_ready        (fs1_ready),
        .fs_data         (fs1_data),
        .fs_event        (fs1_event),
        .fs_last         (fs1_last),
        .pg_page_valid   (pg_page_valid[1]),
        .pg_page         (pg_page[9:5]),
        .pg_credit_valid (pg_credit_valid[1]),
        .fe_start_valid  (quarter_start_valid[1]),
        .fe_start_event  (quarter_start_event[31:16]),
        .fe_start_page   (quarter_start_page[9:5]),
        .fe_done_valid   (quarter_done_valid[1]),
        .fe_done_page    (quarter_done_page[9:5]),
        .fe_done_error   (quarter_done_error[1]),
        .gc_valid        (gc_valid[1]),
        .gc_lane         (gc_lane[1]),
        .gc_page         (gc_page[9:5]),
        .gc_row          (gc_row[7:4]),
        .gc_event        (gc_event[31:16]),
        .rd_valid        (quarter_rd_valid[3:2]),
        .rd_page         (quarter_rd_page[19:10]),
        .qr_valid        (qr_valid[1]),
        .qr_data         (qr_data[255:128]),
        .qr_event        (qr_event[31:16]),
        .qr_row          (qr_row[7:4]),
        .qr_beat         (qr_beat[3:2]),
        .qr_credit       (qr_credit[1]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2])
    );

    fbm_quarter u_quarter2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fs_valid        (fs2_valid),
        .fs_ready        (fs2_ready),
        .fs_data         (fs2_data),
        .fs_event        (fs2_event),
        .fs_last         (fs2_last),
        .pg_page_valid   (pg_page_valid[2]),
        .pg_page         (pg_page[14:10]),
        .pg_credit_valid (pg_credit_valid[2]),
        .fe_start_valid  (quarter_start_valid[2]),
        .fe_start_event  (quarter_start_event[47:32]),
        .fe_start_page   (quarter_start_page[14:10]),
        .fe_done_valid   (quarter_done_valid[2]),
        .fe_done_page    (quarter_done_page[14:10]),
        .fe_done_error   (quarter_done_error[2]),
        .gc_valid        (gc_valid[2]),
        .gc_lane         (gc_lane[2]),
        .gc_page         (gc_page[14:10]),
        .gc_row          (gc_row[11:8]),
        .gc_event        (gc_event[47:32]),
        .rd_valid        (quarter_rd_valid[5:4]),
        .rd_page         (quarter_rd_page[29:20]),
        .qr_valid        (qr_valid[2]),
        .qr_data         (qr_data[383:256]),
        .qr_event        (qr_event[47:32]),
        .qr_row          (qr_row[11:8]),
        .qr_beat         (qr_beat[5:4]),
        .qr_credit       (qr_credit[2]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4])
    );

    fbm_quarter u_quarter3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .fs_valid        (fs3_valid),
        .fs_ready        (fs3_ready),
        .fs_data         (fs3_data),
        .fs_event        (fs3_event),
        .fs_last         (fs3_last),
        .pg_page_valid   (pg_page_valid[3]),
        .pg_page         (pg_page[19:15]),
        .pg_credit_valid (pg_credit_valid[3]),
        .fe_start_valid  (quarter_start_valid[3]),
        .fe_start_event  (quarter_start_event[63:48]),
        .fe_start_page   (quarter_start_page[19:15]),
        .fe_done_valid   (quarter_done_valid[3]),
        .fe_done_page    (quarter_done_page[19:15]),
        .fe_done_error   (quarter_done_error[3]),
        .gc_valid        (gc_valid[3]),
        .gc_lane         (gc_lane[3]),
        .gc_page         (gc_page[19:15]),
        .gc_row          (gc_row[15:12]),
        .gc_event        (gc_event[63:48]),
        .rd_valid        (quarter_rd_valid[7:6]),
        .rd_page         (quarter_rd_page[39:30]),
        .qr_valid        (qr_valid[3]),
        .qr_data         (qr_data[511:384]),
        .qr_event        (qr_event[63:48]),
        .qr_row          (qr_row[15:12]),
        .qr_beat         (qr_beat[7:6]),
        .qr_credit       (qr_credit[3]),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6])
    );

endmodule
