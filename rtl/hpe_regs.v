// Register file in the core clock, with the table window to the partitions.
module hpe_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         gate_reset,        // reset from its own flop, for clock gate enables
    input  wire         scan_en,
    input  wire         access_request,
    input  wire         access_write,
    input  wire [11:0]  access_addr,
    input  wire [31:0]  access_wdata,
    output reg          access_done,
    output reg  [31:0]  access_rdata,
    output reg          access_error,
    input  wire         idle,
    input  wire         flush_taken,        // empty last beat inserted
    input  wire         flush_complete,
    input  wire [2:0]   row_increment,
    input  wire [2:0]   keep_increment,
    input  wire         line_written,
    input  wire         bresp_error,
    input  wire [7:0]   region_full,
    input  wire [55:0]  region_full_index,
    output reg          enable,
    output reg          flush_request,
    output reg          flush_done,
    output reg  [31:0]  seed,
    output reg  [4:0]   radix_shift,
    output wire [271:0] region_base,        // base bits 39:6, partition h at 34h
    output reg  [7:0]   tbl_req,
    output reg          tbl_write,
    output wire [6:0]   tbl_index,
    output wire [63:0]  tbl_wdata,
    input  wire [7:0]   tbl_ack,
    input  wire [527:0] tbl_rdata,
    output reg          irq_core
);

// ================================================================
// DECODE
// ================================================================

localparam WORD_CTRL        = 10'h000;
localparam WORD_STATUS      = 10'h001;
localparam WORD_IRQ_ENABLE  = 10'h002;
localparam WORD_SEED        = 10'h003;
localparam WORD_RADIX_SHIFT = 10'h004;
localparam WORD_FULL_INDEX  = 10'h005;
localparam WORD_KEEP_COUNT  = 10'h006;
localparam WORD_ROW_COUNT   = 10'h007;
localparam WORD_LINE_COUNT  = 10'h008;
localparam WORD_TBL_INDEX   = 10'h020;
localparam WORD_TBL_OFFSET  = 10'h021;
localparam WORD_TBL_LIMIT   = 10'h022;
localparam WORD_TBL_CMD     = 10'h023;
localparam WORD_TBL_TAIL    = 10'h024;

localparam TABLE_IDLE    = 2'd0;
localparam TABLE_REQUEST = 2'd1;
localparam TABLE_RELEASE = 2'd2;

reg [1:0] table_state_q;

wire [9:0] word = access_addr[11:2];
wire       start = access_request & ~access_done & (table_state_q == TABLE_IDLE);
wire       write = start & access_write;
wire       read = start & ~access_write;

wire       base_word = (word[9:4] == 6'h01);    // 0x040 to 0x07C
wire [2:0] base_part = word[3:1];
wire       base_high = word[0];

// A register is mapped only at its word-aligned address: any address with
// access_addr[1:0] not zero reads 0 and refuses a write, like an unmapped one.
wire aligned = (access_addr[1:0] == 2'b00);
wire mapped = aligned & ((word <= WORD_LINE_COUNT) | base_word | ((word >= WORD_TBL_INDEX) & (word <= WORD_TBL_TAIL)));

// Configuration that the pipeline uses may only change while the engine is idle.
wire config_word = (word == WORD_SEED) | (word == WORD_RADIX_SHIFT) | base_word;
wire shift_range = (word == WORD_RADIX_SHIFT) & (access_wdata[4:0] > 5'd22);
wire command_valid = (access_wdata == 32'd1) | (access_wdata == 32'd2);
wire command_bad = (word == WORD_TBL_CMD) & ~command_valid;

wire write_error = ~mapped | (config_word & ~idle) | shift_range | command_bad;
wire write_ok = write & ~write_error;

wire write_ctrl = write_ok & (word == WORD_CTRL);
wire write_status = write_ok & (word == WORD_STATUS);
wire write_irq_enable = write_ok & (word == WORD_IRQ_ENABLE);
wire write_seed = write_ok & (word == WORD_SEED);
wire write_shift = write_ok & (word == WORD_RADIX_SHIFT);
wire write_keep_count = write_ok & (word == WORD_KEEP_COUNT);
wire write_row_count = write_ok & (word == WORD_ROW_COUNT);
wire write_line_count = write_ok & (word == WORD_LINE_COUNT);
wire write_tbl_index = write_ok & (word == WORD_TBL_INDEX);
wire write_tbl_offset = write_ok & (word == WORD_TBL_OFFSET);
wire write_tbl_limit = write_ok & (word == WORD_TBL_LIMIT);
wire table_start = write_ok & (word == WORD_TBL_CMD);

// ================================================================
// CONTROL AND STATUS
// ================================================================

reg [4:1] irq_enable_q;
reg       keep_error_q;
reg       region_full_q;
reg       bresp_error_q;

wire [4:1] clear = {4{write_status}} & access_wdata[4:1];

always @(posedge clk) begin
    if (reset) begin
        enable <= 1'b0;
        flush_request <= 1'b0;
        flush_done <= 1'b0;
        keep_error_q <= 1'b0;
        region_full_q <= 1'b0;
        bresp_error_q <= 1'b0;
        irq_core <= 1'b0;
    end else begin
        if (write_ctrl)
            enable <= access_wdata[0];
        if (write_ctrl & access_wdata[1])
            flush_request <= 1'b1;
        else if (flush_taken)
            flush_request <= 1'b0;
        if (flush_complete)
            flush_done <= 1'b1;
        else if (clear[1])
            flush_done <= 1'b0;
        if (|keep_increment)
            keep_error_q <= 1'b1;
        else if (clear[2])
            keep_error_q <= 1'b0;
        if (|region_full)
            region_full_q <= 1'b1;
        else if (clear[3])
            region_full_q <= 1'b0;
        if (bresp_error)
            bresp_error_q <= 1'b1;
        else if (clear[4])
            bresp_error_q <= 1'b0;
        irq_core <= |({bresp_error_q, region_full_q, keep_error_q, flush_done} & irq_enable_q);
    end
end

wire [31:0] status = {27'd0, bresp_error_q, region_full_q, keep_error_q, flush_done, idle};

// Interrupt enable
wire irq_enable_clk;

hpe_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
);

always @(posedge irq_enable_clk) begin
    if (reset)
        irq_enable_q <= 4'd0;
    else
        irq_enable_q <= access_wdata[4:1];
end

// ================================================================
// PIPELINE CONFIGURATION
// ================================================================

wire seed_clk;
wire shift_clk;

hpe_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (write_seed | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
);

always @(posedge seed_clk) begin
    if (reset)
        seed <= 32'hFFFFFFFF;
    else
        seed <= access_wdata;
end

hpe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (write_shift | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
);

always @(posedge shift_clk) begin
    if (reset)
        radix_shift <= 5'd0;
    else
        radix_shift <= access_wdata[4:0];
end

// Region bases
genvar part;
generate
    for (part = 0; part < 8; part = part + 1) begin : gen_base
        reg  [25:0] low_q;         // base bits 31:6
        reg  [7:0]  high_q;        // base bits 39:32
        wire        low_clk;
        wire        high_clk;
        wire        write_low = write_ok & base_word & (base_part == part) & ~base_high;
        wire        write_high = write_ok & base_word & (base_part == part) & base_high;

        hpe_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (write_low | gate_reset),
            .test_enable (scan_en),
            .gated_clk   (low_clk)
        );

        hpe_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (write_high | gate_reset),
            .test_enable (scan_en),
            .gated_clk   (high_clk)
        );

        always @(posedge low_clk) begin
            if (reset)
                low_q <= 26'd0;
            else
                low_q <= access_wdata[31:6];
        end

        always @(posedge high_clk) begin
            if (reset)
                high_q <= 8'd0;
            else
                high_q <= access_wdata[7:0];
        end

        assign region_base[34*part +: 34] = {high_q, low_q};
    end
endgenerate

// ================================================================
// COUNTERS
// ================================================================

// A clearing write keeps the increment of its own cycle.
reg [31:0] keep_count_q;
reg [31:0] row_count_q;
reg [31:0] line_count_q;
wire       keep_count_clk;
wire       row_count_clk;
wire       line_count_clk;

hpe_clock_gate u_keep_count_gate (
    .clk         (clk),
    .enable      (|keep_increment | write_keep_count | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (keep_count_clk)
);

hpe_clock_gate u_row_count_gate (
    .clk         (clk),
    .enable      (|row_increment | write_row_count | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (row_count_clk)
);

hpe_clock_gate u_line_count_gate (
    .clk         (clk),
    .enable      (line_written | write_line_count | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (line_count_clk)
);

always @(posedge keep_count_clk) begin
    if (reset)
        keep_count_q <= 32'd0;
    else if (write_keep_count)
        keep_count_q <= {29'd0, keep_increment};
    else
        keep_count_q <= keep_count_q + {29'd0, keep_increment};
end

always @(posedge row_count_clk) begin
    if (reset)
        row_count_q <= 32'd0;
    else if (write_row_count)
        row_count_q <= {29'd0, row_increment};
    else
        row_count_q <= row_count_q + {29'd0, row_increment};
end

always @(posedge line_count_clk) begin
    if (reset)
        line_count_q <= 32'd0;
    else if (write_line_count)
        line_count_q <= {31'd0, line_written};
    else
        line_count_q <= line_count_q + 32'd1;
end

// ================================================================
// REGION FULL INDEX
// ================================================================

// FULL_INDEX follows the latest partition whose drain starts to wait, the
// lowest partition number when several start in one cycle.
reg  [7:0] region_full_seen_q;
reg  [9:0] full_index_q;
wire [7:0] region_full_rise = region_full & ~region_full_seen_q;

reg [9:0] full_index_next;
integer   candidate;

always @(*) begin
    full_index_next = full_index_q;
    for (candidate = 7; candidate >= 0; candidate = candidate - 1) begin
        if (region_full_rise[candidate])
            full_index_next = {candidate[2:0], region_full_index[7*candidate +: 7]};
    end
end

always @(posedge clk) begin
    if (reset)
        region_full_seen_q <= 8'd0;
    else
        region_full_seen_q <= region_full;
end

wire full_index_clk;

hpe_clock_gate u_full_index_gate (
    .clk         (clk),
    .enable      (|region_full_rise | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (full_index_clk)
);

always @(posedge full_index_clk) begin
    if (reset)
        full_index_q <= 10'd0;
    else
        full_index_q <= full_index_next;
end

// ================================================================
// TABLE WINDOW
// ================================================================

reg [9:0]  tbl_entry_q;
reg [31:0] tbl_offset_q;
reg [31:0] tbl_limit_q;
reg [1:0]  tbl_tail_q;
reg [2:0]  tbl_part_q;
reg        abandoned_q;          // the bridge dropped the transfer

wire        tbl_ack_selected = tbl_ack[tbl_part_q];
wire [65:0] tbl_rdata_selected = tbl_rdata[66*tbl_part_q +: 66];
wire        table_capture = (table_state_q == TABLE_REQUEST) & tbl_ack_selected & ~tbl_write;

assign tbl_index = tbl_entry_q[6:0];
assign tbl_wdata = {tbl_limit_q, tbl_offset_q};

// Table registers
wire tbl_entry_clk;
wire tbl_offset_clk;
wire tbl_limit_clk;
wire tbl_tail_clk;

hpe_clock_gate u_tbl_entry_gate (
    .clk         (clk),
    .enable      (write_tbl_index | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (tbl_entry_clk)
);

hpe_clock_gate u_tbl_offset_gate (
    .clk         (clk),
    .enable      (write_tbl_offset | table_capture | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (tbl_offset_clk)
);

hpe_clock_gate u_tbl_limit_gate (
    .clk         (clk),
    .enable      (write_tbl_limit | table_capture | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (tbl_limit_clk)
);

hpe_clock_gate u_tbl_tail_gate (
    .clk         (clk),
    .enable      (table_capture | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (tbl_tail_clk)
);

always @(posedge tbl_entry_clk) begin
    if (reset)
        tbl_entry_q <= 10'd0;
    else
        tbl_entry_q <= access_wdata[9:0];
end

always @(posedge tbl_offset_clk) begin
    if (reset)
        tbl_offset_q <= 32'd0;
    else if (table_capture)
        tbl_offset_q <= tbl_rdata_selected[31:0];
    else
        tbl_offset_q <= access_wdata;
end

always @(posedge tbl_limit_clk) begin
    if (reset)
        tbl_limit_q <= 32'd0;
    else if (table_capture)
        tbl_limit_q <= tbl_rdata_selected[63:32];
    else
        tbl_limit_q <= access_wdata;
end

always @(posedge tbl_tail_clk) begin
    if (reset)
        tbl_tail_q <= 2'd0;
    else
        tbl_tail_q <= tbl_rdata_selected[65:64];
end

// Four-phase handshake
// The command ends only after the partition has dropped its acknowledge, so
// a following command never meets an old acknowledge.
wire table_end = (table_state_q == TABLE_RELEASE) & ~tbl_ack_selected;

always @(posedge clk) begin
    if (reset) begin
        table_state_q <= TABLE_IDLE;
        tbl_req <= 8'd0;
        tbl_write <= 1'b0;
        tbl_part_q <= 3'd0;
        abandoned_q <= 1'b0;
    end else begin
        case (table_state_q)
            TABLE_IDLE: begin
                abandoned_q <= 1'b0;
                if (table_start) begin
                    table_state_q <= TABLE_REQUEST;
                    tbl_req <= 8'd1 << tbl_entry_q[9:7];
                    tbl_write <= access_wdata[1];
                    tbl_part_q <= tbl_entry_q[9:7];
                end
            end
            TABLE_REQUEST: begin
                if (~access_request)
                    abandoned_q <= 1'b1;
                if (tbl_ack_selected) begin
                    table_state_q <= TABLE_RELEASE;
                    tbl_req <= 8'd0;
                end
            end
            default: begin
                if (~access_request)
                    abandoned_q <= 1'b1;
                if (~tbl_ack_selected)
                    table_state_q <= TABLE_IDLE;
            end
        endcase
    end
end

// ================================================================
// ANSWER
// ================================================================

reg [31:0] read_value;

always @(*) begin
    case (word)
        WORD_CTRL:        read_value = {30'd0, flush_request, enable};
        WORD_STATUS:      read_value = status;
        WORD_IRQ_ENABLE:  read_value = {27'd0, irq_enable_q, 1'b0};
        WORD_SEED:        read_value = seed;
        WORD_RADIX_SHIFT: read_value = {27'd0, radix_shift};
        WORD_FULL_INDEX:  read_value = {22'd0, full_index_q};
        WORD_KEEP_COUNT:  read_value = keep_count_q;
        WORD_ROW_COUNT:   read_value = row_count_q;
        WORD_LINE_COUNT:  read_value = line_count_q;
        WORD_TBL_INDEX:   read_value = {22'd0, tbl_entry_q};
        WORD_TBL_OFFSET:  read_value = tbl_offset_q;
        WORD_TBL_LIMIT:   read_value = tbl_limit_q;
        WORD_TBL_TAIL:    read_value = {30'd0, tbl_tail_q};
        default: begin
            if (base_word & base_high)
                read_value = {24'd0, region_base[34*base_part+26 +: 8]};
            else if (base_word)
                read_value = {region_base[34*base_part +: 26], 6'd0};
            else
                read_value = 32'd0;
        end
    endcase
end

// A register access answers in the next cycle, a table command once its
// handshake is over. An abandoned command answers nothing.
wire answer_now = (start & ~table_start) | (table_end & ~abandoned_q & access_request);
wire answer_clk;

hpe_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_now),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
);

always @(posedge answer_clk) begin
    if (read & mapped)
        access_rdata <= read_value;
    else
        access_rdata <= 32'd0;
end

always @(posedge clk) begin
    if (reset) begin
        access_done <= 1'b0;
        access_error <= 1'b0;
    end else begin
        access_done <= answer_now;
        if (answer_now)
            access_error <= start & ((read & ~mapped) | (write & write_error));
    end
end

endmodule
