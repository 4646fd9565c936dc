// Frame start and frame done reports of one quarter, kept in arrival order for the page table.
module fbm_frame_event_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start_valid,
    input  logic [15:0] start_event,
    input  logic [4:0]  start_page,
    input  logic        done_valid,
    input  logic [4:0]  done_page,
    input  logic        done_error,

    output logic        head_valid,
    output logic        head_start,    // 1 for a frame start, 0 for a frame done
    output logic [15:0] head_event,
    output logic [4:0]  head_page,
    output logic        head_error,
    input  logic        head_taken
);

    // Four slots are enough because the top sends the next entry credit only after a start has
    // passed the match, so at most a done, a start and the start's own done can wait.
    localparam int DEPTH = 4;
    localparam int WIDTH = 23;

    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic [1:0] push_count;

    logic [WIDTH-1:0] start_item;
    logic [WIDTH-1:0] done_item;

    logic [DEPTH-1:0][WIDTH-1:0] slot;
    logic [WIDTH-1:0]            head_word;

    assign start_item = {1'b0, start_page, start_event, 1'b1};
    assign done_item = {done_error, done_page, 16'd0, 1'b0};
    assign push_count = {1'b0, start_valid} + {1'b0, done_valid};

    // POINTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            write_pointer <= write_pointer + push_count;
            if (head_taken) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {1'b0, push_count} - {2'b00, head_taken};
        end
    end

    // SLOTS
    // A done and the next frame's start can arrive together, and the done is queued first.
    for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
        logic first_write;
        logic second_write;
        logic             slot_clk;
        logic [WIDTH-1:0] slot_word;

        assign first_write = (start_valid || done_valid) && (write_pointer == 2'(i));
        assign second_write = start_valid && done_valid && (write_pointer + 2'd1 == 2'(i));

        fbm_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (first_write || second_write),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_word <= (second_write || !done_valid) ? start_item : done_item;
        end

        assign slot[i] = slot_word;
    end

    // HEAD
    assign head_valid = (count != 3'd0);
    assign head_word = slot[read_pointer];
    assign head_start = head_word[0];
    assign head_event = head_word[16:1];
    assign head_page = head_word[21:17];
    assign head_error = head_word[22];

endmodule
