// FREE_PAGES_LOW, patched into release 1.2's register file where its next state differs.
module fbm_eco_free_pages_low (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        take,                // next state of response_first
    input  logic        req_write,
    input  logic [9:0]  req_addr,
    input  logic [31:0] req_wdata,
    input  logic [3:0]  req_wstrb,
    input  logic [23:0] free_pages,

    input  logic [23:0] rdata_next,          // release 1.2's next state of the mark's rsp_rdata bits
    input  logic        error_next,          // release 1.2's next state of rsp_error
    output logic [23:0] rdata_next_patched,
    output logic        error_next_patched
);

    localparam logic [9:0] ADDR_FREE_PAGES_LOW = 10'h006;

    // DECODE
    logic access_low;
    logic write_free_pages_low;

    assign access_low = take && req_addr == ADDR_FREE_PAGES_LOW;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_free_pages_low <= 1'b0;
        end else begin
            write_free_pages_low <= access_low && req_write;
        end
    end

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

    // RESPONSE
    // Release 1.2 answers an access to 0x018 with zero data and an error, and its next state stands at every
    // other address, so the mark is ORed into the data and the error is cleared.
    assign rdata_next_patched = rdata_next | ({24{access_low}} & free_pages_low);
    assign error_next_patched = error_next && !access_low;

endmodule
