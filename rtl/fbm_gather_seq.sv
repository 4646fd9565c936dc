// Gather sequencer: one row command generator per quarter.
module fbm_gather_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  work_valid,
    input  logic [19:0] work_page,
    input  logic [15:0] work_rows,
    input  logic [15:0] work_event,
    input  logic [3:0]  work_wait,
    output logic [3:0]  work_space,

    input  logic [3:0]  frame_end_valid,
    input  logic [19:0] frame_end_page,
    input  logic [3:0]  frame_end_error,

    input  logic [7:0]  rd_valid,
    input  logic [39:0] rd_page,

    output logic [127:0] pages_read,
    output logic [19:0]  cancel_rows,

    output logic [3:0]  gc_valid,
    output logic [3:0]  gc_lane,
    output logic [19:0] gc_page,
    output logic [15:0] gc_row,
    output logic [63:0] gc_event
);

    for (genvar q = 0; q < 4; q++) begin : gen_quarter
        fbm_row_generator u_generator (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .push_valid      (work_valid[q]),
            .push_page       (work_page[5*q+4:5*q]),
            .push_rows       (work_rows),
            .push_event      (work_event),
            .push_wait       (work_wait[q]),
            .push_space      (work_space[q]),
            .frame_end_valid (frame_end_valid[q]),
            .frame_end_page  (frame_end_page[5*q+4:5*q]),
            .frame_end_error (frame_end_error[q]),
            .rd_valid        (rd_valid[2*q+1:2*q]),
            .rd_page         (rd_page[10*q+9:10*q]),
            .pages_read      (pages_read[32*q+31:32*q]),
            .cancel_rows     (cancel_rows[5*q+4:5*q]),
            .gc_valid        (gc_valid[q]),
            .gc_lane         (gc_lane[q]),
            .gc_page         (gc_page[5*q+4:5*q]),
            .gc_row          (gc_row[4*q+3:4*q]),
            .gc_event        (gc_event[16*q+15:16*q])
        );
    end

endmodule
