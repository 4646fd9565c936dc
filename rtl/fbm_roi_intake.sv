// ROI port register and the short queue in front of the page table.
module fbm_roi_intake (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        roi_valid,
    output logic        roi_ready,
    input  logic [15:0] roi_event,
    input  logic [3:0]  roi_quarter_mask,
    input  logic [15:0] roi_row_mask,

    output logic        head_valid,
    output logic [15:0] head_event,
    output logic [3:0]  head_quarter_mask,
    output logic [15:0] head_row_mask,
    input  logic        head_taken,

    output logic [3:0]  held_valid,
    output logic [63:0] held_event
);

    localparam int DEPTH = 4;
    localparam int WIDTH = 36;

    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic [2:0] count_next;
    logic       push;

    logic [DEPTH-1:0][WIDTH-1:0] slot;
    logic [WIDTH-1:0]            port_word;
    logic [WIDTH-1:0]            stay_word;
    logic [WIDTH-1:0]            next_word;
    logic [WIDTH-1:0]            head_word;

    // QUEUE POINTERS
    assign push = roi_valid && roi_ready;
    assign count_next = count + {2'b00, push} - {2'b00, head_taken};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            roi_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (head_taken) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            roi_ready <= (count_next < 3'(DEPTH));
        end
    end

    // PORT REGISTERS
    // Every slot is loaded straight from the pins, so the slot that a beat lands in is its port register.
    assign port_word = {roi_row_mask, roi_quarter_mask, roi_event};

    for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
        logic             slot_clk;
        logic [WIDTH-1:0] slot_word;

        fbm_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (push && (write_pointer == 2'(i))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_word <= port_word;
        end

        assign slot[i] = slot_word;
    end

    // HELD EVENTS
    // Every accepted ROI still in the queue, the head included, so the page table can keep its entry from the timeout.
    for (genvar i = 0; i < DEPTH; i++) begin : gen_held
        logic [1:0] place;

        assign place = 2'(i) - read_pointer;
        assign held_valid[i] = ({1'b0, place} < count);
        assign held_event[16*i+15:16*i] = slot[i][15:0];
    end

    // HEAD
    // A copy of the head in a register of its own, so that the page table's request and match start
    // from a flop and not from the slot mux behind the read pointer. Both candidates for the next head
    // are ready early, and the late take only picks one of them.
    logic head_clk;

    assign stay_word = (count == 3'd0) ? port_word : slot[read_pointer];
    assign next_word = (count == 3'd1) ? port_word : slot[read_pointer + 2'd1];

    fbm_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (push || head_taken),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_word <= head_taken ? next_word : stay_word;
    end

    assign head_valid = (count != 3'd0);
    assign head_event = head_word[15:0];
    assign head_quarter_mask = head_word[19:16];
    assign head_row_mask = head_word[35:20];

endmodule
