// Centre merge and the two-entry AXI write stage.
module hpe_axi_write (
    input  wire         clk,
    input  wire         reset,
    input  wire         gate_reset,        // reset from its own flop, for clock gate enables
    input  wire         scan_en,
    input  wire         output_enable,     // low at once when rst_n is asserted
    input  wire         west_valid,
    input  wire         west_valid_next,
    input  wire [550:0] west_line,
    output wire         west_ready,
    input  wire         east_valid,
    input  wire         east_valid_next,
    input  wire [550:0] east_line,
    output wire         east_ready,
    input  wire [271:0] region_base,       // base bits 39:6, partition h at 34h
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [39:0]  m_axi_awaddr,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [511:0] m_axi_wdata,
    output wire [63:0]  m_axi_wstrb,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [1:0]   m_axi_bresp,
    output wire         stage_empty,
    output wire         writes_done,       // no response outstanding
    output wire         line_written,
    output wire         bresp_error
);

// Inputs are numbered west 0, east 1.
reg [1:0]  source_q;          // chain that drives the merge bus this cycle
reg        target_q;          // entry that the merge bus loads
reg        prefer_east_q;
reg [1:0]  full_q;
reg [1:0]  aw_done_q;
reg [1:0]  w_done_q;
reg        oldest_q;
reg [1:0]  aw_select_q;       // one-hot AW entry
reg [1:0]  w_select_q;        // one-hot W entry
reg [31:0] w_lane_select_q;   // copies of w_select_q[1], one for each 16 data bits
reg        awvalid_q;
reg        wvalid_q;
reg        bready_q;
reg [11:0] outstanding_q;

// HANDSHAKES
wire aw_fire = awvalid_q & m_axi_awready;
wire w_fire = wvalid_q & m_axi_wready;
wire b_fire = m_axi_bvalid & m_axi_bready;

// OCCUPANCY
wire [1:0] in_valid = {east_valid, west_valid};
wire       load = |(source_q & in_valid);
wire       load0 = load & ~target_q;
wire       load1 = load & target_q;

wire [1:0] aw_done_now = aw_done_q | ({2{aw_fire}} & aw_select_q);
wire [1:0] w_done_now = w_done_q | ({2{w_fire}} & w_select_q);
wire [1:0] keep = full_q & ~(aw_done_now & w_done_now);
wire [1:0] full_next = keep | {load1, load0};
wire [1:0] aw_done_next = keep & aw_done_now;
wire [1:0] w_done_next = keep & w_done_now;

reg oldest_next;

always @(*) begin
    if (keep[0] & keep[1])
        oldest_next = oldest_q;
    else if (keep[0])
        oldest_next = 1'b0;
    else if (keep[1])
        oldest_next = 1'b1;
    else
        oldest_next = ~load0 & load1;
end

// AW and W each serve the oldest entry that still lacks its handshake.
wire aw_pointer_next = (full_next[oldest_next] & ~aw_done_next[oldest_next]) ? oldest_next : ~oldest_next;
wire w_pointer_next = (full_next[oldest_next] & ~w_done_next[oldest_next]) ? oldest_next : ~oldest_next;
wire awvalid_next = full_next[aw_pointer_next] & ~aw_done_next[aw_pointer_next];
wire wvalid_next = full_next[w_pointer_next] & ~w_done_next[w_pointer_next];

// MERGE GRANT
// The column nodes report their next valid exactly, so ready goes only to a
// chain that will show a line, and only while an entry is free after this
// edge. The chains alternate when both wait. One line enters per cycle,
// which is the rate of the AXI port. awready and wready reach only these few
// flops through full_next, while the entry enables come from flops alone.
wire [1:0] sure = {east_valid_next, west_valid_next};
wire [1:0] free = ~full_next;
wire       contest = &sure;
wire       room = |free;
wire [1:0] winner = contest ? {prefer_east_q, ~prefer_east_q} : sure;

wire [1:0] source_next = room ? winner : 2'd0;
wire       target_next = ~free[0];
wire       prefer_east_next = (room & contest) ? ~prefer_east_q : prefer_east_q;

always @(posedge clk) begin
    if (reset) begin
        source_q <= 2'd0;
        target_q <= 1'b0;
        prefer_east_q <= 1'b0;
        full_q <= 2'd0;
        aw_done_q <= 2'd0;
        w_done_q <= 2'd0;
        oldest_q <= 1'b0;
        aw_select_q <= 2'b01;
        w_select_q <= 2'b01;
        awvalid_q <= 1'b0;
        wvalid_q <= 1'b0;
        bready_q <= 1'b0;
    end else begin
        source_q <= source_next;
        target_q <= target_next;
        prefer_east_q <= prefer_east_next;
        full_q <= full_next;
        aw_done_q <= aw_done_next;
        w_done_q <= w_done_next;
        oldest_q <= oldest_next;
        aw_select_q <= {aw_pointer_next, ~aw_pointer_next};
        w_select_q <= {w_pointer_next, ~w_pointer_next};
        awvalid_q <= awvalid_next;
        wvalid_q <= wvalid_next;
        bready_q <= 1'b1;
    end
end

// keep stops synthesis from merging the copies back into one flop.
genvar copy;
generate
    for (copy = 0; copy < 32; copy = copy + 1) begin : gen_w_select
        (* keep *)
        always @(posedge clk) begin
            if (reset)
                w_lane_select_q[copy] <= 1'b0;
            else
                w_lane_select_q[copy] <= w_pointer_next;
        end
    end
endgenerate

assign west_ready = source_q[0];
assign east_ready = source_q[1];

// MERGE BUS
// The merge bus select drives 1,102 AND gates. It is kept as 16 flop copies of
// source_q, one for each 35 bits of the bus, instead of one net with a buffer
// tree: sign-off of top-final-10 read 226 endpoints behind source_q failing
// setup by up to 222.4 ps, through ten buffers of fanout 10 (710 ps).
reg [31:0] bus_source_q;       // copy c in bits 2c+1:2c

generate
    for (copy = 0; copy < 16; copy = copy + 1) begin : gen_bus_source
        (* keep *)
        always @(posedge clk) begin
            if (reset)
                bus_source_q[2 * copy +: 2] <= 2'd0;
            else
                bus_source_q[2 * copy +: 2] <= source_next;
        end
    end
endgenerate

wire [550:0] bus_line;

genvar bit_index;
generate
    for (bit_index = 0; bit_index < 551; bit_index = bit_index + 1) begin : gen_bus_bit
        assign bus_line[bit_index] = (bus_source_q[2 * (bit_index / 35)] & west_line[bit_index])
                                   | (bus_source_q[2 * (bit_index / 35) + 1] & east_line[bit_index]);
    end
endgenerate
wire [33:0]  bus_base = region_base[34*bus_line[550:548] +: 34];
wire [33:0]  bus_address = bus_base + {2'd0, bus_line[547:516]};
wire [549:0] bus_entry = {bus_address, bus_line[515:0]};

// ENTRIES
reg [549:0] entry0_q;
reg [549:0] entry1_q;
wire        entry0_clk;
wire        entry1_clk;

hpe_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
);

hpe_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
);

always @(posedge entry0_clk) begin
    entry0_q <= bus_entry;
end

always @(posedge entry1_clk) begin
    entry1_q <= bus_entry;
end

// AXI OUTPUTS
wire [33:0]  aw_address = ({34{aw_select_q[0]}} & entry0_q[549:516]) | ({34{aw_select_q[1]}} & entry1_q[549:516]);
// The W data select drives 516 bits at the port budget, so it is kept as 32
// flop copies of 16 bits each instead of one net with a buffer tree.
wire [515:0] w_entry;

genvar lane;
generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : gen_w_lane
        assign w_entry[16 * lane +: 16] = w_lane_select_q[lane] ? entry1_q[16 * lane +: 16] : entry0_q[16 * lane +: 16];
    end
endgenerate

assign w_entry[515:512] = w_select_q[1] ? entry1_q[515:512] : entry0_q[515:512];

assign m_axi_awvalid = awvalid_q & output_enable;
assign m_axi_awaddr = {aw_address, 6'd0};
assign m_axi_wvalid = wvalid_q & output_enable;
assign m_axi_wdata = w_entry[511:0];
assign m_axi_wstrb = {{16{w_entry[515]}}, {16{w_entry[514]}}, {16{w_entry[513]}}, {16{w_entry[512]}}};
assign m_axi_bready = bready_q & output_enable;

// OUTSTANDING WRITES
// The count follows the handshakes one cycle late. awready and bvalid arrive with
// half the cycle taken outside, and the 12-bit count behind them missed setup by
// 88 ps at the top's clock-tree stage, so each handshake is registered first. An
// AW handshake still in its register keeps writes_done low, and a response can
// come no earlier than the cycle after its AW handshake, so the count never wraps.
reg aw_fire_q;
reg b_fire_q;

always @(posedge clk) begin
    if (reset) begin
        aw_fire_q <= 1'b0;
        b_fire_q <= 1'b0;
    end else begin
        aw_fire_q <= aw_fire;
        b_fire_q <= b_fire;
    end
end

wire count_clk;

hpe_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((aw_fire_q ^ b_fire_q) | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
);

always @(posedge count_clk) begin
    if (reset)
        outstanding_q <= 12'd0;
    else if (aw_fire_q)
        outstanding_q <= outstanding_q + 12'd1;
    else
        outstanding_q <= outstanding_q - 12'd1;
end

// STATUS
assign stage_empty = ~|full_q;
assign writes_done = ~|outstanding_q & ~aw_fire_q;
assign line_written = w_fire;
assign bresp_error = b_fire & |m_axi_bresp;

endmodule
