// AXI4-Lite slave that passes one access at a time to the core register file.
module fbm_axi_slave (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        axi_port_rst_n,   // the port, ahead of its synchronizer
    input  logic        core_rst_early_n,
    input  logic        core_rst_n,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        req_valid,
    output logic        req_write,
    output logic [9:0]  req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        rsp_valid,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_error
);

    // ACCESS STATE
    logic write_ready;
    logic read_ready;
    logic waiting;
    logic write_response;
    logic read_response;
    logic access_write;
    logic response_error;

    logic idle;
    logic write_present;
    logic start_write;
    logic start_read;
    logic write_accept;
    logic read_accept;
    logic accept;
    logic finish;

    // CORE RESET VIEW
    // core_rst_early_n falls two clk edges before core_rst_n, so this flop is low at every axi_clk
    // edge after the core reset has asserted, whatever the phase. It rises only once core_rst_n is
    // high again. Both inputs are core_clk flops, so the view is a timed path and has no reset.
    logic core_open;

    always_ff @(posedge axi_clk) begin
        core_open <= core_rst_early_n && core_rst_n;
    end

    assign s_axi_awready = write_ready && core_open;
    assign s_axi_wready = write_ready && core_open;
    assign s_axi_arready = read_ready && core_open;

    assign idle = !(write_ready || read_ready || waiting || write_response || read_response);
    assign write_present = s_axi_awvalid && s_axi_wvalid;
    assign start_write = idle && core_open && write_present;
    assign start_read = idle && core_open && !write_present && s_axi_arvalid;

    assign write_accept = write_present && s_axi_awready;
    assign read_accept = s_axi_arvalid && s_axi_arready;
    assign accept = write_accept || read_accept;

    // A core reset seen while the access waits ends it with SLVERR, because no response will come.
    assign finish = waiting && (rsp_valid || !core_open);

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
            waiting <= 1'b0;
            write_response <= 1'b0;
            read_response <= 1'b0;
        end else begin
            write_ready <= start_write || (write_ready && !write_accept && core_open);
            read_ready <= start_read || (read_ready && !read_accept && core_open);
            waiting <= accept || (waiting && !finish);
            write_response <= (finish && access_write) || (write_response && !s_axi_bready);
            read_response <= (finish && !access_write) || (read_response && !s_axi_rready);
        end
    end

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            access_write <= 1'b0;
        end else if (accept) begin
            access_write <= write_accept;
        end
    end

    always_ff @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            response_error <= 1'b0;
        end else if (finish) begin
            response_error <= !rsp_valid || rsp_error;
        end
    end

    // REQUEST TO THE CORE
    // This flop has no reset, so that an AXI reset never cuts a request short. A request once raised
    // is then always seen by the core and performed exactly once.
    always_ff @(posedge axi_clk) begin
        req_valid <= accept;
    end

    always_ff @(posedge axi_clk) begin
        if (accept) begin
            req_write <= write_accept;
            req_addr <= write_accept ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (write_accept) begin
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end
    end

    // Byte offsets are ignored.
    logic [3:0] unused_byte_offsets;

    assign unused_byte_offsets = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // RESPONSE TO THE MASTER
    logic [31:0] read_data;

    always_ff @(posedge axi_clk) begin
        if (finish) begin
            read_data <= rsp_valid ? rsp_rdata : 32'd0;
        end
    end

    // The protocol wants BVALID and RVALID low while the reset is held, and the synchronized reset lags the
    // port by two edges, so the port itself masks them. Nothing inside reads the masked outputs, so no
    // crossing register and no ready sees the asynchronous edge.
    assign s_axi_bvalid = write_response && axi_port_rst_n;
    assign s_axi_bresp = {response_error, 1'b0};
    assign s_axi_rvalid = read_response && axi_port_rst_n;
    assign s_axi_rresp = {response_error, 1'b0};
    assign s_axi_rdata = read_data;

endmodule
