// Free-page map of one quarter and the page handed to its frame writer.
module fbm_free_list (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] release_pages,   // any number of frees per cycle
    input  logic        page_taken,      // fe_start of the writer

    output logic        pg_page_valid,
    output logic [4:0]  pg_page,
    output logic [5:0]  free_count
);

    logic [31:0] free_map;
    logic        page_held;
    logic        writer_empty;
    logic        grant;
    logic [31:0] grant_mask;
    logic [4:0]  lowest_page;
    logic [5:0]  map_count;

    // Lowest set bit through a log-depth prefix OR, because an increment would ripple.
    function automatic logic [31:0] lowest_one(input logic [31:0] value);
        logic [31:0] prefix;
        prefix = value;
        for (int shift = 1; shift < 32; shift = shift * 2) begin
            prefix = prefix | (prefix << shift);
        end
        return value & ~(prefix << 1);
    endfunction

    // LOWEST FREE PAGE
    assign grant_mask = lowest_one(free_map);

    always_comb begin
        lowest_page = '0;
        for (int p = 0; p < 32; p++) begin
            lowest_page = lowest_page | (5'(p) & {5{grant_mask[p]}});
        end
    end

    // The writer's page is used up at its fe_start, so a new one can be granted in the same cycle.
    assign writer_empty = !page_held || page_taken;
    assign grant = writer_empty && (free_map != 32'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_map <= '1;
            page_held <= 1'b0;
            pg_page_valid <= 1'b0;
        end else begin
            free_map <= (free_map & ~(grant ? grant_mask : 32'd0)) | release_pages;
            page_held <= grant || !writer_empty;
            pg_page_valid <= grant;
        end
    end

    always_ff @(posedge clk) begin
        if (grant) begin
            pg_page <= lowest_page;
        end
    end

    // FREE PAGE COUNT
    always_comb begin
        map_count = '0;
        for (int p = 0; p < 32; p++) begin
            map_count = map_count + {5'd0, free_map[p]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count <= '0;
        end else begin
            free_count <= map_count + {5'd0, page_held};
        end
    end

endmodule
