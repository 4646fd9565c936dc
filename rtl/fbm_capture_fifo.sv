// Four-beat capture FIFO for the return beats of one quarter.
module fbm_capture_fifo #(
    parameter int WIDTH = 150
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] write_beat,
    input  logic             read,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_beat
);

    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic [2:0] count_next;

    // POINTERS
    // The quarter sends only with a credit, one per slot, so a write never finds the FIFO full.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (write) begin
            write_pointer <= write_pointer + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (read) begin
            read_pointer <= read_pointer + 2'd1;
        end
    end

    always_comb begin
        count_next = count;
        if (write && !read) begin
            count_next = count + 3'd1;
        end
        if (read && !write) begin
            count_next = count - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            head_valid <= 1'b0;
        end else begin
            count <= count_next;
            head_valid <= count_next != 3'd0;
        end
    end

    // STORAGE
    logic [WIDTH-1:0] words [4];

    for (genvar i = 0; i < 4; i++) begin : g_word
        logic             word_clk;
        logic [WIDTH-1:0] word;

        fbm_clock_gate u_gate (
            .clk         (clk),
            .enable      (write && write_pointer == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= write_beat;
        end

        assign words[i] = word;
    end

    assign head_beat = words[read_pointer];

endmodule
