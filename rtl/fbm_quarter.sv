// One quarter of the frame buffer, the partition that the top places four times.
module fbm_quarter #(
    parameter int RETURN_DEPTH = 14   // words per lane, 8 to 14
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         fs_valid,
    output logic         fs_ready,
    input  logic [63:0]  fs_data,
    input  logic [15:0]  fs_event,
    input  logic         fs_last,

    input  logic         pg_page_valid,
    input  logic [4:0]   pg_page,
    input  logic         pg_credit_valid,

    output logic         fe_start_valid,
    output logic [15:0]  fe_start_event,
    output logic [4:0]   fe_start_page,
    output logic         fe_done_valid,
    output logic [4:0]   fe_done_page,
    output logic         fe_done_error,

    input  logic         gc_valid,
    input  logic         gc_lane,
    input  logic [4:0]   gc_page,
    input  logic [3:0]   gc_row,
    input  logic [15:0]  gc_event,

    output logic [1:0]   rd_valid,
    output logic [9:0]   rd_page,

    output logic         qr_valid,
    output logic [127:0] qr_data,
    output logic [15:0]  qr_event,
    output logic [3:0]   qr_row,
    output logic [1:0]   qr_beat,
    input  logic         qr_credit,

    // Scan chains are stitched by the flow, so test_mode and scan_in have no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out
);

    logic        write_valid;
    logic [1:0]  write_bank;
    logic [9:0]  write_address;
    logic [63:0] write_data;
    logic        write_expected;
    logic [1:0]  write_expected_bank;

    logic        command_valid;
    logic        command_lane;
    logic [4:0]  command_page;
    logic [3:0]  command_row;
    logic [15:0] command_event;

    logic [1:0]       lane_valid;
    logic [1:0][1:0]  lane_bank;
    logic [1:0][9:0]  lane_address;
    logic [1:0]       lane_grant;

    logic [3:0]       bank_read;
    logic [3:0]       bank_write;
    logic [3:0][9:0]  bank_address;
    logic [3:0][63:0] bank_data;

    logic [1:0]        tag_push;
    logic [1:0][15:0]  tag_event;
    logic [1:0][3:0]   tag_row;
    logic [1:0]        word_valid;
    logic [1:0][3:0]   word_slot;
    logic [1:0][63:0]  word_data;
    logic [1:0]        beat_ready;
    logic [1:0][127:0] beat_data;
    logic [1:0][15:0]  beat_event;
    logic [1:0][3:0]   beat_row;
    logic [1:0][1:0]   beat_index;
    logic [1:0]        beat_taken;

    assign scan_out = 2'b00;

    // FRAME WRITER
    fbm_frame_writer u_writer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .fs_valid            (fs_valid),
        .fs_ready            (fs_ready),
        .fs_data             (fs_data),
        .fs_event            (fs_event),
        .fs_last             (fs_last),
        .pg_page_valid       (pg_page_valid),
        .pg_page             (pg_page),
        .pg_credit_valid     (pg_credit_valid),
        .fe_start_valid      (fe_start_valid),
        .fe_start_event      (fe_start_event),
        .fe_start_page       (fe_start_page),
        .fe_done_valid       (fe_done_valid),
        .fe_done_page        (fe_done_page),
        .fe_done_error       (fe_done_error),
        .write_valid         (write_valid),
        .write_bank          (write_bank),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_expected      (write_expected),
        .write_expected_bank (write_expected_bank)
    );

    // COMMAND PORT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            command_valid <= 1'b0;
        else
            command_valid <= gc_valid;
    end

    always_ff @(posedge clk) begin
        command_lane <= gc_lane;
        command_page <= gc_page;
        command_row <= gc_row;
        command_event <= gc_event;
    end

    // BANK ARBITER
    fbm_bank_arbiter u_arbiter (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_valid   (write_valid),
        .write_bank    (write_bank),
        .write_address (write_address),
        .lane_valid    (lane_valid),
        .lane_bank     (lane_bank),
        .lane_address  (lane_address),
        .lane_grant    (lane_grant),
        .bank_read     (bank_read),
        .bank_write    (bank_write),
        .bank_address  (bank_address)
    );

    // BANKS
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        fbm_sram_1024x64 u_sram (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .read       (bank_read[bank]),
            .write      (bank_write[bank]),
            .address    (bank_address[bank]),
            .write_data (write_data),
            .read_data  (bank_data[bank])
        );
    end

    // READ LANES AND RETURN BUFFERS
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        fbm_read_lane #(
            .LANE         (lane),
            .RETURN_DEPTH (RETURN_DEPTH)
        ) u_lane (
            .clk                 (clk),
            .rst_n               (rst_n),
            .command_valid       (command_valid && (command_lane == 1'(lane))),
            .command_page        (command_page),
            .command_row         (command_row),
            .command_event       (command_event),
            .write_expected      (write_expected),
            .write_expected_bank (write_expected_bank),
            .request_valid       (lane_valid[lane]),
            .request_bank        (lane_bank[lane]),
            .request_address     (lane_address[lane]),
            .grant               (lane_grant[lane]),
            .bank_data           (bank_data),
            .beat_taken          (beat_taken[lane]),
            .tag_push            (tag_push[lane]),
            .tag_event           (tag_event[lane]),
            .tag_row             (tag_row[lane]),
            .word_valid          (word_valid[lane]),
            .word_slot           (word_slot[lane]),
            .word_data           (word_data[lane]),
            .done_valid          (rd_valid[lane]),
            .done_page           (rd_page[5 * lane +: 5])
        );

        fbm_return_buffer #(
            .RETURN_DEPTH (RETURN_DEPTH)
        ) u_buffer (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .tag_push    (tag_push[lane]),
            .tag_event   (tag_event[lane]),
            .tag_row     (tag_row[lane]),
            .word_valid  (word_valid[lane]),
            .word_slot   (word_slot[lane]),
            .word_data   (word_data[lane]),
            .beat_ready  (beat_ready[lane]),
            .beat_data   (beat_data[lane]),
            .beat_event  (beat_event[lane]),
            .beat_row    (beat_row[lane]),
            .beat_index  (beat_index[lane]),
            .beat_taken  (beat_taken[lane])
        );
    end

    // RETURN MUX
    fbm_return_mux u_return (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .beat_ready (beat_ready),
        .beat_data  (beat_data),
        .beat_event (beat_event),
        .beat_row   (beat_row),
        .beat_index (beat_index),
        .beat_taken (beat_taken),
        .qr_valid   (qr_valid),
        .qr_data    (qr_data),
        .qr_event   (qr_event),
        .qr_row     (qr_row),
        .qr_beat    (qr_beat),
        .qr_credit  (qr_credit)
    );

endmodule
