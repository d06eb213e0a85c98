// Stream input register at edge 0.
module hpe_stream_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         gate_reset,        // reset from its own flop, for clock gate enables
    input  wire         scan_en,
    input  wire         advance,
    input  wire         enable,          // CTRL.ENABLE
    input  wire         hold,            // flush running or FLUSH_DONE still set
    input  wire         flush_request,   // CTRL.FLUSH pending
    input  wire         core_ready,      // low at once when rst_n is asserted
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    output wire         last_taken,
    output wire         flush_inserted,
    output reg  [511:0] beat_data,
    output reg  [3:0]   beat_rows,
    output reg  [3:0]   beat_keep_error,
    output reg          beat_last
);

// HANDSHAKE
// A pending CTRL.FLUSH holds tready low for one advance, and that cycle
// carries the empty last beat.
assign s_axis_tready = advance & enable & ~hold & ~flush_request & core_ready;

wire accept = s_axis_tvalid & s_axis_tready;
wire insert = advance & flush_request & ~hold;

assign last_taken = (accept & s_axis_tlast) | insert;
assign flush_inserted = insert;

// ROW CHECK
wire [3:0] row_full;
wire [3:0] row_partial;

genvar row;
generate
    for (row = 0; row < 4; row = row + 1) begin : gen_row
        assign row_full[row] = &s_axis_tkeep[16*row +: 16];
        assign row_partial[row] = |s_axis_tkeep[16*row +: 16] & ~row_full[row];
    end
endgenerate

// BEAT REGISTER
wire data_clk;
wire control_clk;

hpe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
);

hpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
);

always @(posedge data_clk) begin
    beat_data <= s_axis_tdata;
end

always @(posedge control_clk) begin
    if (reset) begin
        beat_rows <= 4'd0;
        beat_keep_error <= 4'd0;
        beat_last <= 1'b0;
    end else if (accept) begin
        beat_rows <= row_full;
        beat_keep_error <= row_partial;
        beat_last <= s_axis_tlast;
    end else begin
        beat_rows <= 4'd0;
        beat_keep_error <= 4'd0;
        beat_last <= insert;
    end
end

endmodule
