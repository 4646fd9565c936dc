module fbm_link_check #(
    parameter string NAME = "link",
    parameter int WIDTH = 1,
    parameter bit DESIGN_DRIVES = 0      // valid comes from the design, ready from the bench
) (
    input  logic             clk,
    input  logic             armed,          // the power-on reset has acted
    input  logic             quiet,          // the design's side of the link is in reset
    input  logic             source_reset,   // the source may drop its offer
    input  logic             valid,
    input  logic             ready,
    input  logic [WIDTH-1:0] fields,
    output int               violations
);

    logic             waiting = 0;
    logic [WIDTH-1:0] offered;

    initial violations = 0;

    function automatic void report(string text);
        violations++;
        if (violations <= 10)
            $display("FAIL %0d ns link %s: %s", $time, NAME, text);
    endfunction

    // A scoreboard cannot see a beat that is withdrawn and offered again with the same value
    // ("Capstone: the generic link bug hunt", section "Two detectors, two questions"), so
    // every port is also judged from its wires alone.
    always @(posedge clk)
        if (!armed)
            waiting <= 0;
        else begin
            if (waiting && !source_reset) begin
                if (valid !== 1'b1)
                    report("offer withdrawn before it was taken");
                else if (fields !== offered)
                    report($sformatf("fields changed while offered: %h became %h", offered, fields));
            end

            if (DESIGN_DRIVES && quiet && valid !== 1'b0)
                report("valid while the design is in reset");
            if (!DESIGN_DRIVES && quiet && ready !== 1'b0)
                report("ready while the design is in reset");

            if (!quiet && ($isunknown(valid) || $isunknown(ready)))
                report("valid or ready unknown");
            if (valid === 1'b1 && $isunknown(fields))
                report($sformatf("unknown field while valid: %h", fields));

            waiting <= (valid === 1'b1) && (ready !== 1'b1) && !source_reset;
            offered <= fields;
        end

endmodule
