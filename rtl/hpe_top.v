// Top level of the hash partitioning engine with the spine and its eight partitions.
module hpe_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [511:0] s_axis_tdata,
    input  wire [63:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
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
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,
    input  wire         scan_en,
    input  wire [63:0]  scan_in,
    output wire [63:0]  scan_out
);

// ================================================================
// RESET
// ================================================================

wire core_reset_n;
wire gate_reset_n;

hpe_reset_sync #(.COPY(1)) u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n),
    .copy_out_n  (gate_reset_n)
);

wire reset = ~core_reset_n;
// From a second chain, released no later than reset, for the clock gate enables alone.
wire gate_reset = ~gate_reset_n;

// A second synchroniser of rst_n gates only the port handshakes, so that its
// output has a light load and reaches the stream and AXI pins within their
// budgets. Both release on the same edge unless one first stage resolves late.
wire port_enable;

hpe_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (port_enable),
    .copy_out_n  ()
);

reg       in_reset;
reg       stall_q;
reg [7:0] part_reset_n_q;
wire [7:0] part_stall;

always @(posedge clk) begin
    if (reset) begin
        in_reset <= 1'b1;
        stall_q <= 1'b0;
    end else begin
        in_reset <= 1'b0;
        stall_q <= |part_stall;
    end
end

// Each partition gets its own reset flop, placed at its pins. keep stops
// synthesis from merging the eight into one flop with a die-wide net.
genvar reset_part;
generate
    for (reset_part = 0; reset_part < 8; reset_part = reset_part + 1) begin : gen_part_reset
        (* keep *)
        always @(posedge clk) begin
            part_reset_n_q[reset_part] <= core_reset_n;
        end
    end
endgenerate

// ================================================================
// STREAM PIPELINE
// ================================================================

// The broadcast issues on go. The three stages behind it also wait while
// split_hold sends the second half of a split beat.
wire         split_hold;
wire         go = ~stall_q & ~in_reset;
wire         advance = go & ~split_hold;

wire         enable;
wire         flush_request;
wire         flush_done;
wire [31:0]  seed;
wire [4:0]   radix_shift;
reg          flush_active_q;
wire         last_taken;
wire         flush_inserted;

wire [511:0] beat_data;
wire [3:0]   beat_rows;
wire [3:0]   beat_keep_error;
wire         beat_last;

hpe_stream_in u_stream_in (
    .clk             (clk),
    .reset           (reset),
    .gate_reset      (gate_reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .enable          (enable),
    .hold            (flush_active_q | flush_done),
    .flush_request   (flush_request),
    .core_ready      (port_enable),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .last_taken      (last_taken),
    .flush_inserted  (flush_inserted),
    .beat_data       (beat_data),
    .beat_rows       (beat_rows),
    .beat_keep_error (beat_keep_error),
    .beat_last       (beat_last)
);

wire [511:0] hash_data;
wire [127:0] hash_crc;
wire [3:0]   hash_rows;
wire         hash_last;

hpe_hash_stage u_hash_stage (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .advance  (advance),
    .seed     (seed),
    .in_data  (beat_data),
    .in_rows  (beat_rows),
    .in_last  (beat_last),
    .out_data (hash_data),
    .out_crc  (hash_crc),
    .out_rows (hash_rows),
    .out_last (hash_last)
);

wire [511:0] radix_data;
wire [39:0]  radix_value;
wire [3:0]   radix_first;
wire [3:0]   radix_second;
wire         radix_last;

hpe_radix_stage u_radix_stage (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .advance     (advance),
    .radix_shift (radix_shift),
    .in_data     (hash_data),
    .in_crc      (hash_crc),
    .in_rows     (hash_rows),
    .in_last     (hash_last),
    .out_data    (radix_data),
    .out_radix   (radix_value),
    .out_first   (radix_first),
    .out_second  (radix_second),
    .out_last    (radix_last)
);

wire [511:0] bc_row;
wire [39:0]  bc_radix;
wire [3:0]   bc_valid;
wire         bc_last;

hpe_broadcast u_broadcast (
    .clk        (clk),
    .reset      (reset),
    .gate_reset (gate_reset),
    .scan_en    (scan_en),
    .go         (go),
    .in_data    (radix_data),
    .in_radix   (radix_value),
    .in_first   (radix_first),
    .in_second  (radix_second),
    .in_last    (radix_last),
    .bc_row     (bc_row),
    .bc_radix   (bc_radix),
    .bc_valid   (bc_valid),
    .bc_last    (bc_last),
    .split_hold (split_hold)
);

// Row counts
function [2:0] count_rows;
    input [3:0] rows;
    begin
        count_rows = {2'd0, rows[0]} + {2'd0, rows[1]} + {2'd0, rows[2]} + {2'd0, rows[3]};
    end
endfunction

wire [2:0] row_increment = advance ? count_rows(beat_rows) : 3'd0;
wire [2:0] keep_increment = advance ? count_rows(beat_keep_error) : 3'd0;

// ================================================================
// PARTITIONS
// ================================================================

wire [7:0]    part_ln_valid;
wire [7:0]    part_ln_ready;
wire [4095:0] part_ln_data;
wire [31:0]   part_ln_rows;
wire [255:0]  part_ln_offset;
wire [7:0]    tbl_req;
wire          tbl_write;
wire [6:0]    tbl_index;
wire [63:0]   tbl_wdata;
wire [7:0]    tbl_ack;
wire [527:0]  tbl_rdata;
wire [7:0]    part_flush_done;
wire [7:0]    part_region_full;
wire [55:0]   part_region_full_index;

hpe_part u_part0 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[0]),
    .part_id           (3'd0),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[0]),
    .ln_valid          (part_ln_valid[0]),
    .ln_ready          (part_ln_ready[0]),
    .ln_data           (part_ln_data[511:0]),
    .ln_rows           (part_ln_rows[3:0]),
    .ln_offset         (part_ln_offset[31:0]),
    .tbl_req           (tbl_req[0]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[0]),
    .tbl_rdata         (tbl_rdata[65:0]),
    .flush_done        (part_flush_done[0]),
    .region_full       (part_region_full[0]),
    .region_full_index (part_region_full_index[6:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6:0]),
    .scan_out          (scan_out[6:0])
);

hpe_part u_part1 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[1]),
    .part_id           (3'd1),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[1]),
    .ln_valid          (part_ln_valid[1]),
    .ln_ready          (part_ln_ready[1]),
    .ln_data           (part_ln_data[1023:512]),
    .ln_rows           (part_ln_rows[7:4]),
    .ln_offset         (part_ln_offset[63:32]),
    .tbl_req           (tbl_req[1]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[1]),
    .tbl_rdata         (tbl_rdata[131:66]),
    .flush_done        (part_flush_done[1]),
    .region_full       (part_region_full[1]),
    .region_full_index (part_region_full_index[13:7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:7]),
    .scan_out          (scan_out[13:7])
);

hpe_part u_part2 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[2]),
    .part_id           (3'd2),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[2]),
    .ln_valid          (part_ln_valid[2]),
    .ln_ready          (part_ln_ready[2]),
    .ln_data           (part_ln_data[1535:1024]),
    .ln_rows           (part_ln_rows[11:8]),
    .ln_offset         (part_ln_offset[95:64]),
    .tbl_req           (tbl_req[2]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[2]),
    .tbl_rdata         (tbl_rdata[197:132]),
    .flush_done        (part_flush_done[2]),
    .region_full       (part_region_full[2]),
    .region_full_index (part_region_full_index[20:14]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[20:14]),
    .scan_out          (scan_out[20:14])
);

hpe_part u_part3 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[3]),
    .part_id           (3'd3),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[3]),
    .ln_valid          (part_ln_valid[3]),
    .ln_ready          (part_ln_ready[3]),
    .ln_data           (part_ln_data[2047:1536]),
    .ln_rows           (part_ln_rows[15:12]),
    .ln_offset         (part_ln_offset[127:96]),
    .tbl_req           (tbl_req[3]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[3]),
    .tbl_rdata         (tbl_rdata[263:198]),
    .flush_done        (part_flush_done[3]),
    .region_full       (part_region_full[3]),
    .region_full_index (part_region_full_index[27:21]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:21]),
    .scan_out          (scan_out[27:21])
);

hpe_part u_part4 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[4]),
    .part_id           (3'd4),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[4]),
    .ln_valid          (part_ln_valid[4]),
    .ln_ready          (part_ln_ready[4]),
    .ln_data           (part_ln_data[2559:2048]),
    .ln_rows           (part_ln_rows[19:16]),
    .ln_offset         (part_ln_offset[159:128]),
    .tbl_req           (tbl_req[4]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[4]),
    .tbl_rdata         (tbl_rdata[329:264]),
    .flush_done        (part_flush_done[4]),
    .region_full       (part_region_full[4]),
    .region_full_index (part_region_full_index[34:28]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[34:28]),
    .scan_out          (scan_out[34:28])
);

hpe_part u_part5 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[5]),
    .part_id           (3'd5),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[5]),
    .ln_valid          (part_ln_valid[5]),
    .ln_ready          (part_ln_ready[5]),
    .ln_data           (part_ln_data[3071:2560]),
    .ln_rows           (part_ln_rows[23:20]),
    .ln_offset         (part_ln_offset[191:160]),
    .tbl_req           (tbl_req[5]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[5]),
    .tbl_rdata         (tbl_rdata[395:330]),
    .flush_done        (part_flush_done[5]),
    .region_full       (part_region_full[5]),
    .region_full_index (part_region_full_index[41:35]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[41:35]),
    .scan_out          (scan_out[41:35])
);

hpe_part u_part6 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[6]),
    .part_id           (3'd6),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[6]),
    .ln_valid          (part_ln_valid[6]),
    .ln_ready          (part_ln_ready[6]),
    .ln_data           (part_ln_data[3583:3072]),
    .ln_rows           (part_ln_rows[27:24]),
    .ln_offset         (part_ln_offset[223:192]),
    .tbl_req           (tbl_req[6]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[6]),
    .tbl_rdata         (tbl_rdata[461:396]),
    .flush_done        (part_flush_done[6]),
    .region_full       (part_region_full[6]),
    .region_full_index (part_region_full_index[48:42]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[48:42]),
    .scan_out          (scan_out[48:42])
);

hpe_part u_part7 (
    .clk               (clk),
    .rst_n             (part_reset_n_q[7]),
    .part_id           (3'd7),
    .bc_valid          (bc_valid),
    .bc_row            (bc_row),
    .bc_radix          (bc_radix),
    .bc_last           (bc_last),
    .stall             (part_stall[7]),
    .ln_valid          (part_ln_valid[7]),
    .ln_ready          (part_ln_ready[7]),
    .ln_data           (part_ln_data[4095:3584]),
    .ln_rows           (part_ln_rows[31:28]),
    .ln_offset         (part_ln_offset[255:224]),
    .tbl_req           (tbl_req[7]),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack[7]),
    .tbl_rdata         (tbl_rdata[527:462]),
    .flush_done        (part_flush_done[7]),
    .region_full       (part_region_full[7]),
    .region_full_index (part_region_full_index[55:49]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:49]),
    .scan_out          (scan_out[55:49])
);

// The chains of the top itself are stitched in the flow.
assign scan_out[63:56] = 8'd0;

// ================================================================
// LINE RETURN
// ================================================================

// Column c holds u_part<c> on the south side and u_part<c+4> on the north
// side. Columns 0 and 1 form the west chain, columns 3 and 2 the east chain.
wire [4407:0] part_line;

genvar part;
generate
    for (part = 0; part < 8; part = part + 1) begin : gen_line
        localparam [2:0] NUMBER = part;
        assign part_line[551*part +: 551] = {NUMBER, part_ln_offset[32*part +: 32],
                                             part_ln_rows[4*part +: 4], part_ln_data[512*part +: 512]};
    end
endgenerate

wire         col0_valid;
wire         col0_valid_next;
wire [550:0] col0_line;
wire         col0_ready;
wire         col1_valid;
wire         col1_valid_next;
wire [550:0] col1_line;
wire         col1_ready;
wire         col2_valid;
wire         col2_valid_next;
wire [550:0] col2_line;
wire         col2_ready;
wire         col3_valid;
wire         col3_valid_next;
wire [550:0] col3_line;
wire         col3_ready;

hpe_line_node #(.CHAIN(0)) u_node_col0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .chain_valid      (1'b0),
    .chain_valid_next (1'b0),
    .chain_line       (551'd0),
    .chain_ready      (),
    .south_valid      (part_ln_valid[0]),
    .south_line       (part_line[551*0 +: 551]),
    .south_ready      (part_ln_ready[0]),
    .north_valid      (part_ln_valid[4]),
    .north_line       (part_line[551*4 +: 551]),
    .north_ready      (part_ln_ready[4]),
    .out_valid        (col0_valid),
    .out_valid_next   (col0_valid_next),
    .out_line         (col0_line),
    .out_ready        (col0_ready)
);

hpe_line_node #(.CHAIN(1)) u_node_col1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .chain_valid      (col0_valid),
    .chain_valid_next (col0_valid_next),
    .chain_line       (col0_line),
    .chain_ready      (col0_ready),
    .south_valid      (part_ln_valid[1]),
    .south_line       (part_line[551*1 +: 551]),
    .south_ready      (part_ln_ready[1]),
    .north_valid      (part_ln_valid[5]),
    .north_line       (part_line[551*5 +: 551]),
    .north_ready      (part_ln_ready[5]),
    .out_valid        (col1_valid),
    .out_valid_next   (col1_valid_next),
    .out_line         (col1_line),
    .out_ready        (col1_ready)
);

hpe_line_node #(.CHAIN(0)) u_node_col3 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .chain_valid      (1'b0),
    .chain_valid_next (1'b0),
    .chain_line       (551'd0),
    .chain_ready      (),
    .south_valid      (part_ln_valid[3]),
    .south_line       (part_line[551*3 +: 551]),
    .south_ready      (part_ln_ready[3]),
    .north_valid      (part_ln_valid[7]),
    .north_line       (part_line[551*7 +: 551]),
    .north_ready      (part_ln_ready[7]),
    .out_valid        (col3_valid),
    .out_valid_next   (col3_valid_next),
    .out_line         (col3_line),
    .out_ready        (col3_ready)
);

hpe_line_node #(.CHAIN(1)) u_node_col2 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .chain_valid      (col3_valid),
    .chain_valid_next (col3_valid_next),
    .chain_line       (col3_line),
    .chain_ready      (col3_ready),
    .south_valid      (part_ln_valid[2]),
    .south_line       (part_line[551*2 +: 551]),
    .south_ready      (part_ln_ready[2]),
    .north_valid      (part_ln_valid[6]),
    .north_line       (part_line[551*6 +: 551]),
    .north_ready      (part_ln_ready[6]),
    .out_valid        (col2_valid),
    .out_valid_next   (col2_valid_next),
    .out_line         (col2_line),
    .out_ready        (col2_ready)
);

// ================================================================
// AXI WRITE
// ================================================================

wire [271:0] region_base;
wire         axi_empty;
wire         writes_done;
wire         line_written;
wire         bresp_error;

hpe_axi_write u_axi_write (
    .clk             (clk),
    .reset           (reset),
    .gate_reset      (gate_reset),
    .scan_en         (scan_en),
    .output_enable   (port_enable),
    .west_valid      (col1_valid),
    .west_valid_next (col1_valid_next),
    .west_line       (col1_line),
    .west_ready      (col1_ready),
    .east_valid      (col2_valid),
    .east_valid_next (col2_valid_next),
    .east_line       (col2_line),
    .east_ready      (col2_ready),
    .region_base     (region_base),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bresp     (m_axi_bresp),
    .stage_empty     (axi_empty),
    .writes_done     (writes_done),
    .line_written    (line_written),
    .bresp_error     (bresp_error)
);

// ================================================================
// FLUSH AND IDLE
// ================================================================

// The partitions' flush_done is only looked at once bc_last has been out
// for a few cycles, because it may still show the previous flush until the
// partitions have registered the new bc_last.
reg       last_issued_q;
reg [2:0] settle_q;
reg       rows_pending_q;     // rows broadcast since the last completed flush
reg       all_flush_done_q;

wire chain_empty = ~col0_valid & ~col1_valid & ~col2_valid & ~col3_valid;
wire flush_complete = flush_active_q & last_issued_q & (settle_q == 3'd0) & all_flush_done_q
                    & chain_empty & axi_empty & writes_done;

always @(posedge clk) begin
    if (reset) begin
        flush_active_q <= 1'b0;
        last_issued_q <= 1'b0;
        settle_q <= 3'd0;
        rows_pending_q <= 1'b0;
        all_flush_done_q <= 1'b0;
    end else begin
        all_flush_done_q <= &part_flush_done;
        if (last_taken)
            flush_active_q <= 1'b1;
        else if (flush_complete)
            flush_active_q <= 1'b0;
        if (bc_last) begin
            last_issued_q <= 1'b1;
            settle_q <= 3'd7;
        end else begin
            if (flush_complete)
                last_issued_q <= 1'b0;
            if (settle_q != 3'd0)
                settle_q <= settle_q - 3'd1;
        end
        if (|bc_valid)
            rows_pending_q <= 1'b1;
        else if (flush_complete)
            rows_pending_q <= 1'b0;
    end
end

wire pipeline_empty = ~|{beat_rows, beat_last, hash_rows, hash_last, radix_first, radix_second,
                         radix_last, split_hold, bc_valid, bc_last};
wire idle = pipeline_empty & ~rows_pending_q & ~flush_active_q & chain_empty & axi_empty & writes_done;

// ================================================================
// REGISTERS
// ================================================================

wire        access_request;
wire        access_write;
wire [11:0] access_addr;
wire [31:0] access_wdata;
wire        access_done;
wire [31:0] access_rdata;
wire        access_error;
wire        irq_core;

hpe_apb_bridge u_apb_bridge (
    .clk            (clk),
    .core_reset     (reset),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .irq_core       (irq_core),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
);

hpe_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .gate_reset        (gate_reset),
    .scan_en           (scan_en),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .idle              (idle),
    .flush_taken       (flush_inserted),
    .flush_complete    (flush_complete),
    .row_increment     (row_increment),
    .keep_increment    (keep_increment),
    .line_written      (line_written),
    .bresp_error       (bresp_error),
    .region_full       (part_region_full),
    .region_full_index (part_region_full_index),
    .enable            (enable),
    .flush_request     (flush_request),
    .flush_done        (flush_done),
    .seed              (seed),
    .radix_shift       (radix_shift),
    .region_base       (region_base),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .irq_core          (irq_core)
);

endmodule
