// Register file of the AXI4-Lite port, in the core clock domain.
module fbm_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req_valid,
    input  logic        req_write,
    input  logic [9:0]  req_addr,
    input  logic [31:0] req_wdata,
    input  logic [3:0]  req_wstrb,
    output logic        rsp_valid,
    output logic [31:0] rsp_rdata,
    output logic        rsp_error,

    output logic        timeout_enable,
    output logic [15:0] prescale,
    output logic [5:0]  timeout,

    input  logic [5:0]  entries_used,
    input  logic [11:0] rows_outstanding,
    input  logic [23:0] free_pages,

    input  logic [2:0]  frames_inc,
    input  logic [2:0]  frame_errors_inc,
    input  logic [2:0]  duplicate_frames_inc,
    input  logic        roi_claims_inc,
    input  logic        roi_releases_inc,
    input  logic        roi_dropped_inc,
    input  logic        roi_unmatched_inc,
    input  logic [2:0]  quarters_missed_inc,
    input  logic        timeouts_inc,
    input  logic        rows_sent_inc
);

    // WORD ADDRESSES
    localparam logic [9:0] ADDR_ID               = 10'h000;
    localparam logic [9:0] ADDR_CONTROL          = 10'h001;
    localparam logic [9:0] ADDR_PRESCALE         = 10'h002;
    localparam logic [9:0] ADDR_TIMEOUT          = 10'h003;
    localparam logic [9:0] ADDR_STATUS           = 10'h004;
    localparam logic [9:0] ADDR_FREE_PAGES       = 10'h005;
    localparam logic [9:0] ADDR_FREE_PAGES_LOW   = 10'h006;
    localparam logic [9:0] ADDR_FRAMES           = 10'h008;
    localparam logic [9:0] ADDR_FRAME_ERRORS     = 10'h009;
    localparam logic [9:0] ADDR_DUPLICATE_FRAMES = 10'h00A;
    localparam logic [9:0] ADDR_ROI_CLAIMS       = 10'h00B;
    localparam logic [9:0] ADDR_ROI_RELEASES     = 10'h00C;
    localparam logic [9:0] ADDR_ROI_DROPPED      = 10'h00D;
    localparam logic [9:0] ADDR_ROI_UNMATCHED    = 10'h00E;
    localparam logic [9:0] ADDR_QUARTERS_MISSED  = 10'h00F;
    localparam logic [9:0] ADDR_TIMEOUTS         = 10'h010;
    localparam logic [9:0] ADDR_ROWS_SENT        = 10'h011;

    localparam logic [31:0] BLOCK_ID = 32'h4642_4D01;

    // REQUEST DETECTION
    // The request lasts one axi_clk cycle, which is two clk cycles, so only its first cycle is taken.
    // The follower flop resets to 1, so that a request standing across a core reset is never taken.
    logic request_seen;
    logic take;
    logic take_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b1;
        end else begin
            request_seen <= req_valid;
        end
    end

    assign take = req_valid && !request_seen;
    assign take_write = take && req_write;

    // WRITE DECODE
    // The address is decoded in the cycle of the take and the register is written in the next, which keeps
    // the decode off the path from the AXI clock into the counters. req_wdata and req_wstrb hold until the
    // next access, and the slave accepts that only after this one's response.
    logic write_control;
    logic write_prescale;
    logic write_timeout;
    logic write_free_pages_low;
    logic write_frames;
    logic write_frame_errors;
    logic write_duplicate_frames;
    logic write_roi_claims;
    logic write_roi_releases;
    logic write_roi_dropped;
    logic write_roi_unmatched;
    logic write_quarters_missed;
    logic write_timeouts;
    logic write_rows_sent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_control <= 1'b0;
            write_prescale <= 1'b0;
            write_timeout <= 1'b0;
            write_free_pages_low <= 1'b0;
            write_frames <= 1'b0;
            write_frame_errors <= 1'b0;
            write_duplicate_frames <= 1'b0;
            write_roi_claims <= 1'b0;
            write_roi_releases <= 1'b0;
            write_roi_dropped <= 1'b0;
            write_roi_unmatched <= 1'b0;
            write_quarters_missed <= 1'b0;
            write_timeouts <= 1'b0;
            write_rows_sent <= 1'b0;
        end else begin
            write_control <= take_write && req_addr == ADDR_CONTROL;
            write_prescale <= take_write && req_addr == ADDR_PRESCALE;
            write_timeout <= take_write && req_addr == ADDR_TIMEOUT;
            write_free_pages_low <= take_write && req_addr == ADDR_FREE_PAGES_LOW;
            write_frames <= take_write && req_addr == ADDR_FRAMES;
            write_frame_errors <= take_write && req_addr == ADDR_FRAME_ERRORS;
            write_duplicate_frames <= take_write && req_addr == ADDR_DUPLICATE_FRAMES;
            write_roi_claims <= take_write && req_addr == ADDR_ROI_CLAIMS;
            write_roi_releases <= take_write && req_addr == ADDR_ROI_RELEASES;
            write_roi_dropped <= take_write && req_addr == ADDR_ROI_DROPPED;
            write_roi_unmatched <= take_write && req_addr == ADDR_ROI_UNMATCHED;
            write_quarters_missed <= take_write && req_addr == ADDR_QUARTERS_MISSED;
            write_timeouts <= take_write && req_addr == ADDR_TIMEOUTS;
            write_rows_sent <= take_write && req_addr == ADDR_ROWS_SENT;
        end
    end

    // CONTROL REGISTERS
    logic        control_timeout_enable;
    logic [15:0] prescale_value;
    logic [5:0]  timeout_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_timeout_enable <= 1'b1;
        end else if (write_control && req_wstrb[0]) begin
            control_timeout_enable <= req_wdata[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale_value <= 16'h003F;
        end else if (write_prescale) begin
            if (req_wstrb[0]) begin
                prescale_value[7:0] <= req_wdata[7:0];
            end
            if (req_wstrb[1]) begin
                prescale_value[15:8] <= req_wdata[15:8];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_value <= 6'h32;
        end else if (write_timeout && req_wstrb[0]) begin
            timeout_value <= req_wdata[5:0];
        end
    end

    assign timeout_enable = control_timeout_enable;
    assign prescale = prescale_value;
    assign timeout = timeout_value;

    // FREE PAGE LOW-WATER MARK
    // free_pages reads 0 until the free lists load their first count at the first edge after the core reset,
    // so the mark follows it only from the second edge. A write and a lower count in one cycle give the lower.
    logic        free_pages_loaded;
    logic [23:0] free_pages_low;
    logic [23:0] low_start;
    logic [23:0] low_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_pages_loaded <= 1'b0;
        end else begin
            free_pages_loaded <= 1'b1;
        end
    end

    always_comb begin
        for (int quarter = 0; quarter < 4; quarter++) begin
            low_start[6 * quarter +: 6] = free_pages_low[6 * quarter +: 6];
            if (write_free_pages_low && req_wstrb[quarter]) begin
                low_start[6 * quarter +: 6] = req_wdata[8 * quarter +: 6];
            end
            low_next[6 * quarter +: 6] = low_start[6 * quarter +: 6];
            if (free_pages_loaded && free_pages[6 * quarter +: 6] < low_start[6 * quarter +: 6]) begin
                low_next[6 * quarter +: 6] = free_pages[6 * quarter +: 6];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_pages_low <= {4{6'd32}};
        end else begin
            free_pages_low <= low_next;
        end
    end

    // COUNTERS
    logic [31:0] frames_count;
    logic [31:0] frame_errors_count;
    logic [31:0] duplicate_frames_count;
    logic [31:0] roi_claims_count;
    logic [31:0] roi_releases_count;
    logic [31:0] roi_dropped_count;
    logic [31:0] roi_unmatched_count;
    logic [31:0] quarters_missed_count;
    logic [31:0] timeouts_count;
    logic [31:0] rows_sent_count;

    fbm_regs_counter #(.INCREMENT_WIDTH(3)) u_frames (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_frames),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (frames_inc),
        .value        (frames_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(3)) u_frame_errors (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_frame_errors),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (frame_errors_inc),
        .value        (frame_errors_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(3)) u_duplicate_frames (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_duplicate_frames),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (duplicate_frames_inc),
        .value        (duplicate_frames_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(1)) u_roi_claims (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_roi_claims),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (roi_claims_inc),
        .value        (roi_claims_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(1)) u_roi_releases (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_roi_releases),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (roi_releases_inc),
        .value        (roi_releases_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(1)) u_roi_dropped (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_roi_dropped),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (roi_dropped_inc),
        .value        (roi_dropped_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(1)) u_roi_unmatched (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_roi_unmatched),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (roi_unmatched_inc),
        .value        (roi_unmatched_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(3)) u_quarters_missed (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_quarters_missed),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (quarters_missed_inc),
        .value        (quarters_missed_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(1)) u_timeouts (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_timeouts),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (timeouts_inc),
        .value        (timeouts_count)
    );

    fbm_regs_counter #(.INCREMENT_WIDTH(1)) u_rows_sent (
        .clk          (clk),
        .rst_n        (rst_n),
        .write        (write_rows_sent),
        .write_data   (req_wdata),
        .write_strobe (req_wstrb),
        .increment    (rows_sent_inc),
        .value        (rows_sent_count)
    );

    // READ MUX
    logic [31:0] status_word;
    logic [31:0] free_pages_word;
    logic [31:0] free_pages_low_word;
    logic [31:0] read_data;
    logic        unmapped;

    assign status_word = {12'd0, rows_outstanding, 2'd0, entries_used};
    assign free_pages_word = {2'd0, free_pages[23:18], 2'd0, free_pages[17:12], 2'd0, free_pages[11:6], 2'd0, free_pages[5:0]};
    assign free_pages_low_word = {2'd0, free_pages_low[23:18], 2'd0, free_pages_low[17:12], 2'd0, free_pages_low[11:6],
                                  2'd0, free_pages_low[5:0]};

    always_comb begin
        read_data = '0;
        unmapped = 1'b0;
        case (req_addr)
            ADDR_ID:               read_data = BLOCK_ID;
            ADDR_CONTROL:          read_data = {31'd0, control_timeout_enable};
            ADDR_PRESCALE:         read_data = {16'd0, prescale_value};
            ADDR_TIMEOUT:          read_data = {26'd0, timeout_value};
            ADDR_STATUS:           read_data = status_word;
            ADDR_FREE_PAGES:       read_data = free_pages_word;
            ADDR_FREE_PAGES_LOW:   read_data = free_pages_low_word;
            ADDR_FRAMES:           read_data = frames_count;
            ADDR_FRAME_ERRORS:     read_data = frame_errors_count;
            ADDR_DUPLICATE_FRAMES: read_data = duplicate_frames_count;
            ADDR_ROI_CLAIMS:       read_data = roi_claims_count;
            ADDR_ROI_RELEASES:     read_data = roi_releases_count;
            ADDR_ROI_DROPPED:      read_data = roi_dropped_count;
            ADDR_ROI_UNMATCHED:    read_data = roi_unmatched_count;
            ADDR_QUARTERS_MISSED:  read_data = quarters_missed_count;
            ADDR_TIMEOUTS:         read_data = timeouts_count;
            ADDR_ROWS_SENT:        read_data = rows_sent_count;
            default:               unmapped = 1'b1;
        endcase
    end

    // RESPONSE
    // rsp_valid stays high for two clk cycles, so that the AXI slave samples it at exactly one axi_clk edge.
    // response_valid faces the AXI domain, so the core reset clears it through its D input and it moves only
    // at a clk edge. rsp_error and rsp_rdata are read only with it and have no reset.
    logic response_first;
    logic response_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_first <= 1'b0;
        end else begin
            response_first <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= take || response_first;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            rsp_error <= unmapped;
            rsp_rdata <= read_data;
        end
    end

    assign rsp_valid = response_valid;

endmodule
