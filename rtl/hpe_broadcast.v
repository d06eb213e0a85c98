// Broadcast register at edge 3 that feeds all eight partitions.
module hpe_broadcast (
    input  wire         clk,
    input  wire         reset,
    input  wire         gate_reset,        // reset from its own flop, for clock gate enables
    input  wire         scan_en,
    input  wire         go,            // no stall and not in reset
    input  wire [511:0] in_data,
    input  wire [39:0]  in_radix,
    input  wire [3:0]   in_first,
    input  wire [3:0]   in_second,
    input  wire         in_last,
    output reg  [511:0] bc_row,
    output reg  [39:0]  bc_radix,
    output reg  [3:0]   bc_valid,
    output reg          bc_last,
    output reg          split_hold     // second half waits, the stages behind hold
);

wire issue_beat = go & ~split_hold;
wire split = |in_second;

// ROWS AND RADIX
wire row_clk;

hpe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issue_beat & |in_first),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
);

always @(posedge row_clk) begin
    bc_row <= in_data;
    bc_radix <= in_radix;
end

// SECOND HALF
reg [3:0] second_q;
reg       second_last_q;
wire      second_clk;

hpe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      ((issue_beat & split) | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
);

always @(posedge second_clk) begin
    if (reset) begin
        second_q <= 4'd0;
        second_last_q <= 1'b0;
    end else begin
        second_q <= in_second;
        second_last_q <= in_last;
    end
end

// ISSUE
// Every cycle without go carries bc_valid and bc_last low, so a partition
// never sees a row or a last twice.
always @(posedge clk) begin
    if (reset) begin
        bc_valid <= 4'd0;
        bc_last <= 1'b0;
        split_hold <= 1'b0;
    end else if (!go) begin
        bc_valid <= 4'd0;
        bc_last <= 1'b0;
    end else if (split_hold) begin
        bc_valid <= second_q;
        bc_last <= second_last_q;
        split_hold <= 1'b0;
    end else begin
        bc_valid <= in_first;
        bc_last <= in_last & ~split;
        split_hold <= split;
    end
end

endmodule
