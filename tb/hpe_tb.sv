`timescale 1ns/1ps

module hpe_tb;
  import hpe_tb_pkg::*;

  // CLOCKS AND RESETS
  real    clk_period  = 1.0;
  real    pclk_period = 10.0;
  real    pclk_phase  = 3.3;      // pclk edges never meet clk edges or reset changes
  logic   clk         = 1'b0;
  logic   pclk        = 1'b0;
  logic   rst_n       = 1'b0;
  logic   presetn     = 1'b0;
  longint cycle       = 0;        // clk edge number, stable at the rising edge

  // DUT
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [511:0] s_axis_tdata  = '0;
  logic [63:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  wire          m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  wire  [39:0]  m_axi_awaddr;
  wire          m_axi_wvalid;
  logic         m_axi_wready  = 1'b0;
  wire  [511:0] m_axi_wdata;
  wire  [63:0]  m_axi_wstrb;
  logic         m_axi_bvalid  = 1'b0;
  wire          m_axi_bready;
  logic [1:0]   m_axi_bresp   = 2'b00;
  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;
  logic         scan_en       = 1'b0;
  logic [63:0]  scan_in       = '0;
  wire  [63:0]  scan_out;

  hpe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string       test_name   = "workload";
  int unsigned run_seed    = 1;
  int          errors      = 0;
  string       first_error = "";
  real         watchdog_ns = 2.5e5;

  // MODEL STATE
  logic [31:0]  seed_m;
  logic [4:0]   shift_m;
  logic [39:0]  base_m [8];
  logic [31:0]  off_m [1024];
  logic [31:0]  lim_m [1024];
  logic [31:0]  off_start_m [1024];
  bit           known_m [1024];
  bit           used_m [1024];
  logic [1:0]   tail_m [1024];
  logic [127:0] fill_m [1024][4];
  int           fill_n [1024];
  int           seq_m [1024];
  int           relation_rows [1024];   // rows since the relation started, fill pointer modulo 8
  line_t        wait_q [1024][$];
  line_t        exp_q [1024][$];
  line_t        stash_q [$];
  bit           flush_unknown = 1'b0;
  int           exp_count  = 0;        // lines with an address, not yet seen on the port
  int           wait_count = 0;        // lines held at the region limit
  int           m_rows     = 0;        // since the counters were cleared
  int           m_keep     = 0;
  int           m_lines    = 0;
  longint       lines_matched = 0;

  // KEY GENERATION
  logic [63:0] fix_mask [1024];
  bit          fix_ok [1024];
  logic [31:0] fix_seed  = 32'h0;
  logic [4:0]  fix_shift = 5'd31;

  // STREAM MASTER
  localparam int GEN_UNIFORM = 0;
  localparam int GEN_TWO_ROW = 1;
  localparam int GEN_SUBSET  = 2;
  localparam int GEN_SKEW    = 3;
  localparam int GEN_PAIRS   = 4;
  localparam int GEN_IN_STEP = 5;
  localparam int GEN_STEP_SWEEP   = 6;
  localparam int GEN_PAIRS_SPREAD = 7;

  beat_t  beat_q [$];
  beat_t  cur_beat;
  bit     cur_valid      = 1'b0;
  int     gap_pct        = 0;
  int     gen_mode       = GEN_UNIFORM;
  int     gen_left       = 0;
  bit     gen_last       = 1'b0;
  int     keep_err_pct   = 0;
  int     empty_pct      = 0;
  int     subset [$];
  int     pool [8][$];            // radix partitions of each partition used by the pairs streams
  int     hot_radix      = 0;
  int     hot_pct        = 0;
  int     pair_part [2];
  int     pair_radix [4];
  int     pair_beat      = 0;
  longint beats_accepted = 0;
  longint rows_accepted  = 0;
  longint last_accept_cycle = 0;
  longint refused        = 0;     // cycles with a beat offered and not taken
  longint refused_at [$];
  bit     hold_check     = 1'b0;  // tready must stay low until FLUSH_DONE is cleared
  longint hold_since     = 0;
  bit     enable_off     = 1'b0;  // tready must stay low while ENABLE is 0

  // AXI WRITE SLAVE
  logic [39:0]  aw_q [$];
  logic [575:0] w_q [$];
  longint       b_due_q [$];
  bit           b_err_q [$];
  int           aw_pct      = 100;
  int           w_pct       = 100;
  int           b_pct       = 100;
  int           b_delay_max = 3;
  bit           aw_hold     = 1'b0;
  bit           w_hold      = 1'b0;
  bit           b_hold      = 1'b0;
  bit           aw_hold_at_last = 1'b0;   // hold awready from the last beat of the relation on
  longint       bresp_inject = -1;     // pair number that gets SLVERR
  bit           b_active    = 1'b0;
  logic [1:0]   b_resp      = 2'b00;
  longint       aw_total    = 0;
  longint       w_total     = 0;
  longint       b_total     = 0;
  longint       pairs_total = 0;
  longint       last_w_cycle = 0;
  logic [575:0] w_beat;
  logic [39:0]  aw_addr;

  // APB MASTER
  apb_req_t    apb_q [$];
  int          apb_next_ticket = 0;
  int          apb_started     = 0;
  int          apb_ticket      = 0;
  bit          apb_busy        = 1'b0;
  int          apb_cycles      = 0;
  realtime     apb_t0          = 0;
  logic [31:0] apb_rdata_r [int];
  bit          apb_err_r [int];
  bit          apb_abort_r [int];
  real         apb_ns_r [int];
  int          apb_cycles_r [int];
  realtime     apb_end_r [int];
  event        apb_event;
  bit          apb_log = 1'b0;
  int          posted_ticket [$];
  logic [11:0] posted_addr [$];
  apb_req_t    apb_next;

  real     last_apb_ns     = 0.0;
  int      last_apb_cycles = 0;
  realtime last_apb_end    = 0;

  // PORT MONITORS
  int          rst_low_edges  = 0;
  int          prst_low_edges = 0;
  longint      rst_high_edges = 0;
  logic        prev_awvalid   = 1'b0;
  logic        prev_awready   = 1'b0;
  logic [39:0] prev_awaddr    = '0;
  logic        prev_wvalid    = 1'b0;
  logic        prev_wready    = 1'b0;
  logic [575:0] prev_w        = '0;

  localparam int BREADY_EDGES = 3;     // rising clk edge after rst_n rises that first shows bready high
  int          bready_edge    = 0;

  bit irq_flush_watch = 1'b0;
  bit irq_prev        = 1'b0;

  // DIRECTED CASES
  apb_req_t    mix_req [$];
  logic [31:0] mix_rdata [$];
  bit          mix_err [$];
  localparam int FETCH_SWEEP = 13;      // rst_n steps of the reset-at-fetch sweep, one cycle apart
  int          block_next     = 1;
  int          plan_n [1024];           // fill of each radix partition once the queued beats are in
  int          first_base_h   = -1;     // REGION_BASE_LO written by the first access after a reset
  logic [31:0] first_base_val = '0;
  realtime     reset_fall     = 0;
  real         window_rate    = 0.0;
  longint      window_rows    = 0;

  // MEETING CASES
  int          race_radix     = -1;     // its lines are checked for data and order, and their addresses kept
  logic [39:0] race_addr [$];
  bit          w_watch        = 1'b0;
  int          w_radix [$];             // radix partition of each W beat, in port order
  longint      w_cycle [$];

  // STEPS
  // Tasks and functions are static methods, so Verilator compiles each once instead of
  // inlining it into every caller.
  class bench;

    // RUN CONTROL
    static function automatic void error(string msg);
      errors++;
      if (first_error == "")
        first_error = msg;
      if (errors <= 20)
        $display("BENCH FAIL cycle %0d: %s", cycle, msg);
      if (errors == 20) begin
        $display("BENCH FAIL stopped after 20 errors, first: %s", first_error);
        $finish;
      end
    endfunction

    static task automatic finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $finish;
    endtask

    static function automatic logic [63:0] rand64();
      return {$urandom, $urandom};
    endfunction

    static function automatic logic [511:0] rand512();
      logic [511:0] v;
      for (int i = 0; i < 16; i++)
        v[32*i +: 32] = $urandom;
      return v;
    endfunction

    static function automatic int pick(int n);
      return (n <= 1) ? 0 : int'($urandom_range(n - 1, 0));
    endfunction

    static function automatic bit chance(int percent);
      return int'($urandom_range(99, 0)) < percent;
    endfunction

    static function automatic logic [511:0] strb_mask(logic [63:0] strb);
      logic [511:0] m;
      for (int j = 0; j < 64; j++)
        m[8*j +: 8] = {8{strb[j]}};
      return m;
    endfunction

    // MODEL
    static function automatic logic [9:0] radix_of(logic [63:0] key);
      return key_radix(key, seed_m, shift_m);
    endfunction

    static function automatic void model_init();
      seed_m  = 32'hFFFFFFFF;
      shift_m = 5'd0;
      for (int h = 0; h < 8; h++)
        base_m[h] = '0;
      for (int r = 0; r < 1024; r++) begin
        off_m[r]       = '0;
        lim_m[r]       = '0;
        off_start_m[r] = '0;
        known_m[r]     = 1'b0;
        used_m[r]      = 1'b0;
        tail_m[r]      = 2'd0;
        fill_n[r]      = 0;
        seq_m[r]       = 0;
        relation_rows[r] = 0;
        wait_q[r].delete();
        exp_q[r].delete();
        for (int s = 0; s < 4; s++)
          fill_m[r][s] = '0;
      end
      stash_q.delete();
      flush_unknown = 1'b0;
      exp_count     = 0;
      wait_count    = 0;
      m_rows        = 0;
      m_keep        = 0;
      m_lines       = 0;
    endfunction

    // Entries that took rows since their last TBL_CMD write are not exact after a core reset.
    static function automatic void model_core_reset();
      bit          keep_known [1024];
      logic [31:0] keep_off [1024];
      logic [31:0] keep_lim [1024];
      for (int r = 0; r < 1024; r++) begin
        keep_known[r] = known_m[r] && !used_m[r];
        keep_off[r]   = off_m[r];
        keep_lim[r]   = lim_m[r];
      end
      model_init();
      for (int r = 0; r < 1024; r++) begin
        known_m[r]     = keep_known[r];
        off_m[r]       = keep_off[r];
        off_start_m[r] = keep_off[r];
        lim_m[r]       = keep_lim[r];
      end
    endfunction

    static function automatic void model_issue(int r);
      line_t l;
      while (wait_q[r].size() != 0 && off_m[r] < lim_m[r]) begin
        l = wait_q[r].pop_front();
        l.addr = base_m[r >> 7] + {2'b00, off_m[r], 6'd0};
        off_m[r] = off_m[r] + 32'd1;
        exp_q[r].push_back(l);
        wait_count--;
        exp_count++;
      end
    endfunction

    static function automatic void model_line(int r, int rows);
      line_t l;
      if (!known_m[r])
        error($sformatf("bench: rows for radix partition %0d, whose table entry is not programmed", r));
      l       = '0;
      l.radix = r[9:0];
      l.seq   = seq_m[r];
      l.beat  = 32'(beats_accepted);
      seq_m[r]++;
      for (int s = 0; s < rows; s++)
        l.data[128*s +: 128] = fill_m[r][s];
      l.strb    = row_strb(rows);
      fill_n[r] = 0;
      wait_q[r].push_back(l);
      wait_count++;
      model_issue(r);
    endfunction

    static function automatic void model_row(logic [127:0] row);
      int r;
      r = int'(radix_of(row[63:0]));
      used_m[r] = 1'b1;
      fill_m[r][fill_n[r]] = row;
      fill_n[r]++;
      relation_rows[r]++;
      m_rows++;
      if (fill_n[r] == 4)
        model_line(r, 4);
    endfunction

    static function automatic void model_check(logic [39:0] addr, logic [511:0] data, logic [63:0] strb, bit may_stash);
      int          r;
      line_t       e;
      line_t       l;
      logic [511:0] mask;
      string       what;
      if (strb[15:0] != 16'hFFFF) begin
        error($sformatf("line at %h has no row in slot 0 (wstrb %h)", addr, strb));
        return;
      end
      r = int'(radix_of(data[63:0]));
      if (exp_q[r].size() == 0) begin
        if (may_stash && flush_unknown) begin
          l      = '0;
          l.addr = addr;
          l.data = data;
          l.strb = strb;
          stash_q.push_back(l);
          return;
        end
        what = (wait_q[r].size() != 0) ? "its next line must wait at the region limit" : "no line of it is expected";
        error($sformatf("unexpected line at %h for radix partition %0d (wstrb %h): %s", addr, r, strb, what));
        return;
      end
      e = exp_q[r].pop_front();
      exp_count--;
      if (r == race_radix) begin
        race_addr.push_back(addr);
        addr = e.addr;
      end
      mask = strb_mask(e.strb);
      if (addr != e.addr || strb != e.strb || (data & mask) != (e.data & mask)) begin
        what = "";
        for (int s = 0; s < 4; s++)
          if (e.strb[16*s] && data[128*s +: 128] != e.data[128*s +: 128])
            what = {what, $sformatf(" slot %0d row %h, expected %h;", s, data[128*s +: 128], e.data[128*s +: 128])};
        for (int k = 0; k < exp_q[r].size(); k++)
          if (exp_q[r][k].addr == addr)
            what = {what, $sformatf(" the address is that of line %0d of it, so lines left out of order;", exp_q[r][k].seq)};
        error($sformatf("radix partition %0d line %0d: expected addr %h wstrb %h, seen addr %h wstrb %h;%s",
                        r, e.seq, e.addr, e.strb, addr, strb, what));
      end
      lines_matched++;
    endfunction

    static function automatic void model_flush();
      line_t l;
      for (int r = 0; r < 1024; r++) begin
        if (fill_n[r] != 0) begin
          tail_m[r] = fill_n[r][1:0];
          model_line(r, fill_n[r]);
        end else begin
          tail_m[r] = 2'd0;
        end
        relation_rows[r] = 0;
      end
      flush_unknown = 1'b0;
      while (stash_q.size() != 0) begin
        l = stash_q.pop_front();
        model_check(l.addr, l.data, l.strb, 1'b0);
      end
    endfunction

    static function automatic int beat_rows(beat_t b);
      int n;
      n = 0;
      for (int i = 0; i < 4; i++)
        if (b.keep[16*i +: 16] == 16'hFFFF)
          n++;
      return n;
    endfunction

    static function automatic void model_beat(beat_t b);
      logic [15:0] k;
      for (int i = 0; i < 4; i++) begin
        k = b.keep[16*i +: 16];
        if (k == 16'hFFFF)
          model_row(b.data[128*i +: 128]);
        else if (k != 16'h0000)
          m_keep++;
      end
      if (b.last)
        model_flush();
    endfunction

    // KEY GENERATION
    // The radix is affine in the key, so a random key is moved onto any wanted radix by
    // flipping a fixed set of key bits for each radix difference.
    static function automatic void build_fix();
      logic [9:0] zero;
      logic [9:0] d;
      int         v2;
      zero = radix_of(64'd0);
      for (int v = 0; v < 1024; v++) begin
        fix_ok[v]   = 1'b0;
        fix_mask[v] = '0;
      end
      fix_ok[0] = 1'b1;
      for (int j = 0; j < 64; j++) begin
        d = radix_of(64'd1 << j) ^ zero;
        for (int v = 0; v < 1024; v++) begin
          v2 = v ^ int'(d);
          if (fix_ok[v] && !fix_ok[v2]) begin
            fix_ok[v2]   = 1'b1;
            fix_mask[v2] = fix_mask[v] | (64'd1 << j);
          end
        end
      end
      for (int v = 0; v < 1024; v++)
        if (!fix_ok[v])
          error("bench: key bits do not reach every radix");
      fix_seed  = seed_m;
      fix_shift = shift_m;
    endfunction

    static function automatic logic [63:0] key_for(int r);
      logic [63:0] k;
      if (fix_seed != seed_m || fix_shift != shift_m)
        build_fix();
      k = rand64();
      return k ^ fix_mask[int'(radix_of(k)) ^ r];
    endfunction

    static function automatic logic [127:0] row_for(int r);
      return {rand64(), key_for(r)};
    endfunction

    // STREAM
    static function automatic logic [15:0] slot_keep();
      logic [15:0] k;
      int          p;
      p = int'($urandom_range(99, 0));
      if (p < keep_err_pct) begin
        do
          k = 16'($urandom);
        while (k == 16'h0000 || k == 16'hFFFF);
        return k;
      end
      if (p < keep_err_pct + empty_pct)
        return 16'h0000;
      return 16'hFFFF;
    endfunction

    static function automatic bit over_two(beat_t b);
      int n [8];
      for (int h = 0; h < 8; h++)
        n[h] = 0;
      for (int i = 0; i < 4; i++)
        n[radix_of(b.data[128*i +: 64]) >> 7]++;
      for (int h = 0; h < 8; h++)
        if (n[h] > 2)
          return 1'b1;
      return 1'b0;
    endfunction

    static function automatic void shuffle4(ref int v [4]);
      int j;
      int t;
      for (int i = 3; i > 0; i--) begin
        j    = pick(i + 1);
        t    = v[i];
        v[i] = v[j];
        v[j] = t;
      end
    endfunction

    static function automatic int pool_pick(int h, int avoid);
      int r;
      do
        r = pool[h][pick(pool[h].size())];
      while (r == avoid && pool[h].size() > 1);
      return r;
    endfunction

    static function automatic beat_t gen_beat();
      beat_t b;
      int    r [4];
      int    k;
      int    k2;
      b.last = 1'b0;
      b.keep = '1;
      b.data = rand512();
      case (gen_mode)
        GEN_TWO_ROW: begin
          while (over_two(b))
            b.data = rand512();
        end
        GEN_SUBSET: begin
          for (int i = 0; i < 4; i++)
            b.data[128*i +: 128] = row_for(subset[pick(subset.size())]);
        end
        GEN_SKEW: begin
          for (int i = 0; i < 4; i++)
            b.data[128*i +: 128] = row_for(chance(hot_pct) ? hot_radix : subset[pick(subset.size())]);
        end
        GEN_PAIRS: begin
          // each partition keeps one radix partition for 16 beats, the two staggered by 8
          if (pair_beat % 16 == 0)
            pair_radix[0] = pool_pick(pair_part[0], pair_radix[0]);
          if (pair_beat % 16 == 8 || pair_beat == 0)
            pair_radix[1] = pool_pick(pair_part[1], pair_radix[1]);
          r = '{pair_radix[0], pair_radix[0], pair_radix[1], pair_radix[1]};
          shuffle4(r);
          for (int i = 0; i < 4; i++)
            b.data[128*i +: 128] = row_for(r[i]);
          pair_beat++;
        end
        GEN_IN_STEP: begin
          if (pair_beat % 16 == 0) begin
            pair_radix[0] = pool_pick(pair_part[0], -1);
            pair_radix[1] = pool_pick(pair_part[0], pair_radix[0]);
            pair_radix[2] = pool_pick(pair_part[1], -1);
            pair_radix[3] = pool_pick(pair_part[1], pair_radix[2]);
          end
          r = '{pair_radix[0], pair_radix[1], pair_radix[2], pair_radix[3]};
          shuffle4(r);
          for (int i = 0; i < 4; i++)
            b.data[128*i +: 128] = row_for(r[i]);
          pair_beat++;
        end
        GEN_STEP_SWEEP: begin
          // rows 0 and 1 to radix partitions 2k and 2k+1 of the first partition, rows 2 and 3
          // to 2k and 2k+1 of the second, k = (beat / 64) mod 32: pointers in step
          k = (pair_beat / 64) % 32;
          r = '{128 * pair_part[0] + 2 * k, 128 * pair_part[0] + 2 * k + 1,
                128 * pair_part[1] + 2 * k, 128 * pair_part[1] + 2 * k + 1};
          for (int i = 0; i < 4; i++)
            b.data[128*i +: 128] = row_for(r[i]);
          pair_beat++;
        end
        GEN_PAIRS_SPREAD: begin
          // rows 0 and 1 to one radix partition of the first partition, rows 2 and 3 to one
          // of the second, both drawn anew in every beat. Each draw goes to a variable first,
          // since a draw made inside the assignment pattern came out as 0 in every beat.
          k  = 128 * pair_part[0] + pick(128);
          k2 = 128 * pair_part[1] + pick(128);
          r  = '{k, k, k2, k2};
          for (int i = 0; i < 4; i++)
            b.data[128*i +: 128] = row_for(r[i]);
          pair_beat++;
        end
        default: ;
      endcase
      if (keep_err_pct != 0 || empty_pct != 0)
        for (int i = 0; i < 4; i++)
          b.keep[16*i +: 16] = slot_keep();
      return b;
    endfunction

    static function automatic bit stream_empty();
      return beat_q.size() == 0 && gen_left == 0 && !cur_valid;
    endfunction

    // AXI WRITE SLAVE
    static function automatic int b_outstanding();
      return b_due_q.size() + int'(b_active);
    endfunction

    static function automatic int pending_lines();
      return exp_count + wait_count + stash_q.size() + aw_q.size() + w_q.size() + b_outstanding();
    endfunction

    static task automatic slave_ready(int aw, int w, int b, int delay);
      aw_pct      = aw;
      w_pct       = w;
      b_pct       = b;
      b_delay_max = delay;
    endtask

    // APB
    static task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                   output logic [31:0] rdata, output bit err, output bit aborted);
      int t;
      apb_sync();
      t = apb_next_ticket;
      apb_next_ticket++;
      apb_q.push_back({write, addr, data});
      while (!apb_err_r.exists(t))
        @(apb_event);
      rdata           = apb_rdata_r[t];
      err             = apb_err_r[t];
      aborted         = apb_abort_r[t];
      last_apb_ns     = apb_ns_r[t];
      last_apb_cycles = apb_cycles_r[t];
      last_apb_end    = apb_end_r[t];
      apb_rdata_r.delete(t);
      apb_err_r.delete(t);
      apb_abort_r.delete(t);
      apb_ns_r.delete(t);
      apb_cycles_r.delete(t);
      apb_end_r.delete(t);
    endtask

    // Writes queued without waiting, so the master runs them back to back. apb_sync waits for
    // them and checks their responses.
    static task automatic apb_post(logic [11:0] addr, logic [31:0] data);
      posted_ticket.push_back(apb_next_ticket);
      posted_addr.push_back(addr);
      apb_next_ticket++;
      apb_q.push_back({1'b1, addr, data});
    endtask

    // a read or write queued without waiting, answered through apb_collect
    static task automatic apb_queue(bit write, logic [11:0] addr, logic [31:0] data, output int ticket);
      ticket = apb_next_ticket;
      apb_next_ticket++;
      apb_q.push_back({write, addr, data});
    endtask

    static task automatic apb_collect(int t, output logic [31:0] rdata, output bit err);
      while (!apb_err_r.exists(t))
        @(apb_event);
      rdata = apb_rdata_r[t];
      err   = apb_err_r[t];
      apb_rdata_r.delete(t);
      apb_err_r.delete(t);
      apb_abort_r.delete(t);
      apb_ns_r.delete(t);
      apb_cycles_r.delete(t);
      apb_end_r.delete(t);
    endtask

    static task automatic apb_sync();
      int t;
      while (posted_ticket.size() != 0) begin
        t = posted_ticket[0];
        while (!apb_err_r.exists(t))
          @(apb_event);
        if (apb_err_r[t])
          error($sformatf("APB write to %h got pslverr%s", posted_addr[0], apb_abort_r[t] ? " (abandoned)" : ""));
        apb_rdata_r.delete(t);
        apb_err_r.delete(t);
        apb_abort_r.delete(t);
        apb_ns_r.delete(t);
        apb_cycles_r.delete(t);
        apb_end_r.delete(t);
        void'(posted_ticket.pop_front());
        void'(posted_addr.pop_front());
      end
    endtask

    // HELPERS
    static task automatic wait_clocks(int n);
      repeat (n) @(negedge clk);
    endtask

    static task automatic reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rd;
      bit          err;
      bit          ab;
      apb_xfer(1'b1, addr, data, rd, err, ab);
      if (err)
        error($sformatf("APB write %h to %h got pslverr%s", data, addr, ab ? " (abandoned)" : ""));
    endtask

    static task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
      bit err;
      bit ab;
      apb_xfer(1'b0, addr, 32'h0, data, err, ab);
      if (err)
        error($sformatf("APB read of %h got pslverr%s", addr, ab ? " (abandoned)" : ""));
    endtask

    static task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] d;
      reg_read(addr, d);
      if ((d & mask) != (expected & mask))
        error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, d, expected, mask));
    endtask

    static task automatic reg_write_rejected(logic [11:0] addr, logic [31:0] data, string what);
      logic [31:0] rd;
      bit          err;
      bit          ab;
      apb_xfer(1'b1, addr, data, rd, err, ab);
      if (!err)
        error($sformatf("%s: APB write %h to %h got no pslverr", what, data, addr));
    endtask

    static task automatic reg_read_rejected(logic [11:0] addr, string what);
      logic [31:0] rd;
      bit          err;
      bit          ab;
      apb_xfer(1'b0, addr, 32'h0, rd, err, ab);
      if (!err || rd != 32'h0)
        error($sformatf("%s: APB read of %h gave %h with pslverr %0d, expected 0 with pslverr", what, addr, rd, err));
    endtask

    static task automatic enable_stream();
      enable_off = 1'b0;
      reg_write(REG_CTRL, CTRL_ENABLE);
    endtask

    // TABLE AND REGIONS
    // the model's copy of an entry written by TBL_CMD 2
    static function automatic void model_entry(int r, logic [31:0] offset, logic [31:0] limit);
      off_m[r]       = offset;
      lim_m[r]       = limit;
      off_start_m[r] = offset;
      known_m[r]     = 1'b1;
      used_m[r]      = 1'b0;
      model_issue(r);
    endfunction

    static task automatic post_entry(int r, logic [31:0] offset, logic [31:0] limit);
      apb_post(REG_TBL_INDEX, r);
      apb_post(REG_TBL_OFFSET, offset);
      apb_post(REG_TBL_LIMIT, limit);
      model_entry(r, offset, limit);
      apb_post(REG_TBL_CMD, CMD_WRITE);
    endtask

    static task automatic program_entry(int r, logic [31:0] offset, logic [31:0] limit);
      post_entry(r, offset, limit);
      apb_sync();
    endtask

    // Every radix partition gets a range of its own, so an address names the line.
    static task automatic post_fresh(int r, int lines);
      logic [31:0] offset;
      offset = 32'(block_next) * 32'd4096 + 32'($urandom_range(63, 0));
      block_next++;
      post_entry(r, offset, offset + 32'(lines));
    endtask

    static task automatic program_fresh(int r, int lines);
      post_fresh(r, lines);
      apb_sync();
    endtask

    static task automatic program_list(int list [$], int lines);
      foreach (list[i])
        post_fresh(list[i], lines);
      apb_sync();
    endtask

    // entries that took rows since their last write, which a core reset leaves inexact
    static task automatic reprogram_used(int list [$], int lines);
      foreach (list[i])
        if (!known_m[list[i]])
          post_fresh(list[i], lines);
      apb_sync();
    endtask

    static task automatic read_entry(int r, output logic [31:0] offset, output logic [31:0] limit,
                                     output logic [31:0] tail);
      reg_write(REG_TBL_INDEX, r);
      reg_write(REG_TBL_CMD, CMD_READ);
      reg_read(REG_TBL_OFFSET, offset);
      reg_read(REG_TBL_LIMIT, limit);
      reg_read(REG_TBL_TAIL, tail);
    endtask

    static task automatic check_entry(int r);
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      read_entry(r, offset, limit, tail);
      if (offset != off_m[r] || limit != lim_m[r] || tail[1:0] != tail_m[r])
        error($sformatf("table entry %0d reads offset %h limit %h tail %0d, expected %h %h %0d",
                        r, offset, limit, tail[1:0], off_m[r], lim_m[r], tail_m[r]));
    endtask

    static task automatic program_bases(bit readback);
      logic [39:0] base;
      logic [31:0] lo;
      for (int h = 0; h < 8; h++) begin
        base = {3'(h), 1'b0, 30'($urandom), 6'd0};
        lo   = base[31:0] | 32'($urandom_range(63, 0));
        apb_post(REG_BASE_LO + 12'(8 * h), lo);
        apb_post(REG_BASE_HI + 12'(8 * h), {24'($urandom), base[39:32]});
        base_m[h] = base;
        if (readback) begin
          reg_expect(REG_BASE_LO + 12'(8 * h), base[31:0], 32'hFFFFFFFF, "REGION_BASE_LO");
          reg_expect(REG_BASE_HI + 12'(8 * h), {24'd0, base[39:32]}, 32'h000000FF, "REGION_BASE_HI");
        end
      end
    endtask

    // radix partitions spread over every partition, n per partition
    static function automatic void make_subset(int per_part);
      int local_index [$];
      int v;
      subset.delete();
      for (int h = 0; h < 8; h++) begin
        local_index.delete();
        while (local_index.size() < per_part) begin
          v = pick(128);
          if (!(v inside {local_index}))
            local_index.push_back(v);
        end
        foreach (local_index[i])
          subset.push_back(128 * h + local_index[i]);
      end
    endfunction

    // FLUSH
    static task automatic wait_stream_empty(int timeout);
      longint t0;
      t0 = cycle;
      while (!stream_empty()) begin
        if (cycle - t0 > timeout) begin
          error($sformatf("stream not drained after %0d cycles (tready %0d)", timeout, s_axis_tready));
          return;
        end
        wait_clocks(1);
      end
    endtask

    static task automatic wait_flush_done(int timeout);
      logic [31:0] st;
      longint      t0;
      t0 = cycle;
      forever begin
        reg_read(REG_STATUS, st);
        if (st & ST_FLUSH_DONE)
          break;
        if (cycle - t0 > timeout) begin
          error($sformatf("FLUSH_DONE not set after %0d cycles: %0d lines expected, %0d held at a limit, %0d responses outstanding",
                          timeout, exp_count, wait_count, b_outstanding()));
          return;
        end
      end
      if (flush_unknown)
        model_flush();
      if (!hold_check) begin
        hold_check = 1'b1;
        hold_since = cycle;
      end
      if (pending_lines() != 0)
        error($sformatf("FLUSH_DONE set with %0d lines expected, %0d held at a limit, %0d AW/W unpaired, %0d responses outstanding",
                        exp_count + stash_q.size(), wait_count, aw_q.size() + w_q.size(), b_outstanding()));
    endtask

    static task automatic clear_flush_done(bit expect_idle);
      hold_check = 1'b0;
      reg_write(REG_STATUS, ST_FLUSH_DONE);
      if (expect_idle)
        reg_expect(REG_STATUS, ST_IDLE, ST_IDLE | ST_FLUSH_DONE, "STATUS after FLUSH_DONE cleared");
    endtask

    static task automatic check_counters(string what);
      reg_expect(REG_ROW_COUNT, m_rows, 32'hFFFFFFFF, {what, " ROW_COUNT"});
      reg_expect(REG_KEEP_COUNT, m_keep, 32'hFFFFFFFF, {what, " KEEP_COUNT"});
      reg_expect(REG_LINE_COUNT, m_lines, 32'hFFFFFFFF, {what, " LINE_COUNT"});
    endtask

    static task automatic clear_counters();
      reg_write(REG_ROW_COUNT, $urandom);
      reg_write(REG_KEEP_COUNT, $urandom);
      reg_write(REG_LINE_COUNT, $urandom);
      m_rows  = 0;
      m_keep  = 0;
      m_lines = 0;
      check_counters("after clear");
    endtask

    // Ends the relation on the generator's last beat, or on an extra empty beat.
    static task automatic end_relation(int timeout);
      beat_t b;
      if (gen_left > 0) begin
        gen_last = 1'b1;
      end else begin
        b.data = rand512();
        b.keep = '0;
        b.last = 1'b1;
        beat_q.push_back(b);
      end
      wait_stream_empty(timeout);
      gen_last = 1'b0;
      wait_flush_done(timeout);
    endtask

    // REGISTER CHECKS
    static task automatic check_reset_values(string what);
      reg_expect(REG_CTRL, 32'h0, 32'h3, what);
      reg_expect(REG_STATUS, ST_IDLE, 32'h1F, what);
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h1E, what);
      reg_expect(REG_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, what);
      reg_expect(REG_RADIX_SHIFT, 32'h0, 32'h1F, what);
      reg_expect(REG_FULL_INDEX, 32'h0, 32'h3FF, what);
      reg_expect(REG_KEEP_COUNT, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_ROW_COUNT, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_LINE_COUNT, 32'h0, 32'hFFFFFFFF, what);
      for (int h = 0; h < 8; h++) begin
        reg_expect(REG_BASE_LO + 12'(8 * h), (h == first_base_h) ? first_base_val : 32'h0, 32'hFFFFFFFF, what);
        reg_expect(REG_BASE_HI + 12'(8 * h), 32'h0, 32'h000000FF, what);
      end
      reg_expect(REG_TBL_INDEX, 32'h0, 32'h3FF, what);
      reg_expect(REG_TBL_OFFSET, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_TBL_LIMIT, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_TBL_TAIL, 32'h0, 32'h3, what);
    endtask

    // irq must follow STATUS and IRQ_ENABLE once both are stable
    static task automatic check_irq(string what);
      logic [31:0] st;
      logic [31:0] en;
      bit          expected;
      reg_read(REG_STATUS, st);
      reg_read(REG_IRQ_ENABLE, en);
      repeat (6) @(posedge pclk);
      expected = |(st[4:1] & en[4:1]);
      if (irq !== expected)
        error($sformatf("%s: irq is %0d with STATUS %h and IRQ_ENABLE %h", what, irq, st, en));
    endtask

    static task automatic start_up();
      rst_n   = 1'b0;
      presetn = 1'b0;
      #(60.0);
      presetn = 1'b1;
      #(3.7);
      rst_n = 1'b1;
      wait_clocks(20);
    endtask

    // Resets are asserted away from every clock edge.
    static task automatic off_edge();
      @(negedge clk);
      #(clk_period * 0.23);
    endtask

    static task automatic bench_core_reset();
      model_core_reset();
      beat_q.delete();
      gen_left   = 0;
      gen_last   = 1'b0;
      hold_check = 1'b0;
      enable_off = 1'b0;
    endtask

    static task automatic check_after_core_reset(string what);
      int h;
      reg_expect(REG_STATUS, ST_IDLE, 32'h1F, what);
      reg_expect(REG_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, what);
      reg_expect(REG_RADIX_SHIFT, 32'h0, 32'h1F, what);
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h1E, what);
      reg_expect(REG_ROW_COUNT, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_LINE_COUNT, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_KEEP_COUNT, 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_FULL_INDEX, 32'h0, 32'h3FF, what);
      h = pick(8);
      reg_expect(REG_BASE_LO + 12'(8 * h), (h == first_base_h) ? first_base_val : 32'h0, 32'hFFFFFFFF, what);
      reg_expect(REG_TBL_LIMIT, 32'h0, 32'hFFFFFFFF, what);
    endtask

    // Queued inside the reset, so the beat is presented in the first cycle after rst_n rises.
    static task automatic queue_first_beat();
      int rows [$];
      rows.push_back(subset[pick(subset.size())]);
      queue_rows(rows, 1'b0);
    endtask

    // APB write in the first pclk cycle after the resets end. REGION_BASE is used because it
    // is refused once a row is in the engine.
    static task automatic first_apb_after_core_reset();
      logic [31:0] rd;
      logic [31:0] value;
      bit          err;
      bit          ab;
      first_base_h = pick(8);
      value = $urandom & 32'hFFFFFFC0;
      apb_xfer(1'b1, REG_BASE_LO + 12'(8 * first_base_h), value, rd, err, ab);
      if (err)
        error($sformatf("first APB write after rst_n got pslverr%s", ab ? " (abandoned)" : ""));
      first_base_val = err ? 32'h0 : value;
      reg_expect(REG_BASE_LO + 12'(8 * first_base_h), first_base_val, 32'hFFFFFFFF, "REGION_BASE_LO after the first write");
    endtask

    // RATE WINDOWS
    // Tasks only read the counters of the stream process, since Verilator may keep a value a
    // task wrote itself across its own waits.
    static task automatic measure_window(int len, int warm);
      longint rows0;
      wait_clocks(warm);
      rows0 = rows_accepted;
      refused_at.delete();
      wait_clocks(len);
      window_rows = rows_accepted - rows0;
      window_rate = real'(window_rows) / real'(len);
    endtask

    // the first cycles of the last window in which tready refused a beat
    static function automatic string refused_trace();
      string t;
      t = "";
      for (int i = 0; i < refused_at.size() && i < 12; i++)
        t = {t, $sformatf(" %0d", refused_at[i])};
      return (t == "") ? "" : {"; tready low with tvalid high at cycles", t};
    endfunction

    // window that opens at the first beat taken after FLUSH_DONE is cleared
    static task automatic measure_from_first_beat(int len);
      longint rows0;
      rows0 = rows_accepted;
      while (rows_accepted == rows0)
        wait_clocks(1);
      refused_at.delete();
      wait_clocks(len - 1);
      window_rows = rows_accepted - rows0;
      window_rate = real'(window_rows) / real'(len);
    endtask

    // BACK-TO-BACK TRANSFERS
    static task automatic mix_add(bit write, logic [11:0] addr, logic [31:0] data, logic [31:0] rdata, bit err);
      mix_req.push_back({write, addr, data});
      mix_rdata.push_back(rdata);
      mix_err.push_back(err);
    endtask

    // Every transfer is answered with its own data and pslverr, never with those of the transfer
    // before it. A table command is slower than a register access, so each one follows a refused
    // transfer and is followed by reads of other registers.
    static task automatic mixed_transfers(int first, int second, string what);
      int          ticket [$];
      int          t;
      logic [31:0] d;
      bit          err;
      apb_req_t    req;
      mix_req.delete();
      mix_rdata.delete();
      mix_err.delete();
      mix_add(1'b1, REG_TBL_INDEX, first, 32'h0, 1'b0);
      mix_add(1'b0, 12'h024, 32'h0, 32'h0, 1'b1);
      mix_add(1'b1, REG_TBL_CMD, CMD_READ, 32'h0, 1'b0);
      mix_add(1'b0, REG_TBL_OFFSET, 32'h0, off_m[first], 1'b0);
      mix_add(1'b0, REG_TBL_LIMIT, 32'h0, lim_m[first], 1'b0);
      mix_add(1'b1, REG_RADIX_SHIFT, 32'd23 + 32'(pick(9)), 32'h0, 1'b1);
      mix_add(1'b1, REG_TBL_CMD, CMD_READ, 32'h0, 1'b0);
      mix_add(1'b0, REG_TBL_INDEX, 32'h0, first, 1'b0);
      mix_add(1'b0, REG_TBL_TAIL, 32'h0, tail_m[first], 1'b0);
      mix_add(1'b1, REG_TBL_INDEX, second, 32'h0, 1'b0);
      mix_add(1'b0, 12'hFFC, 32'h0, 32'h0, 1'b1);
      mix_add(1'b1, REG_TBL_CMD, CMD_READ, 32'h0, 1'b0);
      mix_add(1'b0, REG_TBL_LIMIT, 32'h0, lim_m[second], 1'b0);
      mix_add(1'b0, REG_TBL_OFFSET, 32'h0, off_m[second], 1'b0);
      mix_add(1'b1, REG_TBL_CMD, 32'd0, 32'h0, 1'b1);
      mix_add(1'b0, REG_SEED, 32'h0, seed_m, 1'b0);
      mix_add(1'b1, REG_TBL_CMD, CMD_READ, 32'h0, 1'b0);
      mix_add(1'b0, REG_RADIX_SHIFT, 32'h0, 32'(shift_m), 1'b0);
      mix_add(1'b0, REG_TBL_TAIL, 32'h0, tail_m[second], 1'b0);
      mix_add(1'b1, REG_TBL_INDEX, first, 32'h0, 1'b0);
      mix_add(1'b1, REG_TBL_CMD, CMD_READ, 32'h0, 1'b0);
      mix_add(1'b0, REG_TBL_LIMIT, 32'h0, lim_m[first], 1'b0);
      apb_sync();
      foreach (mix_req[i]) begin
        apb_queue(mix_req[i].write, mix_req[i].addr, mix_req[i].data, t);
        ticket.push_back(t);
      end
      foreach (ticket[i]) begin
        apb_collect(ticket[i], d, err);
        req = mix_req[i];
        if (err != mix_err[i] || (!req.write && d != mix_rdata[i]))
          error($sformatf("%s: transfer %0d (%s %h) answered %h with pslverr %0d, expected %h with pslverr %0d",
                          what, i, req.write ? "write" : "read", req.addr, d, err,
                          req.write ? 32'h0 : mix_rdata[i], mix_err[i]));
      end
    endtask

    // TBL_TAIL of all 1024 radix partitions, three transfers each, queued back to back
    static task automatic check_all_tails(string what);
      int          ticket [1024];
      logic [31:0] d;
      bit          err;
      int          wrong;
      apb_sync();
      for (int r = 0; r < 1024; r++) begin
        apb_post(REG_TBL_INDEX, r);
        apb_post(REG_TBL_CMD, CMD_READ);
        apb_queue(1'b0, REG_TBL_TAIL, 32'h0, ticket[r]);
      end
      wrong = 0;
      for (int r = 0; r < 1024; r++) begin
        apb_collect(ticket[r], d, err);
        if (err || d != {30'd0, tail_m[r]}) begin
          wrong++;
          if (wrong <= 4)
            error($sformatf("%s: TBL_TAIL of radix partition %0d reads %h with pslverr %0d, expected %0d",
                            what, r, d, err, tail_m[r]));
        end
      end
      apb_sync();
      if (wrong != 0)
        $display("%s: %0d of 1024 tail counts wrong", what, wrong);
    endtask

    // PENDING LINES
    static task automatic wait_lines_out(int timeout);
      longint t0;
      t0 = cycle;
      while (exp_count + aw_q.size() + w_q.size() != 0) begin
        if (cycle - t0 > timeout) begin
          error($sformatf("%0d lines still expected %0d cycles after the AXI port was released", exp_count, timeout));
          return;
        end
        wait_clocks(1);
      end
    endtask

    // rows[i] goes to radix partition 128 * (i % 8) + local[i % 8]
    static task automatic queue_spread(int count [8][5], int local_index [8][5]);
      int rows [$];
      for (int n = 0; n < 8; n++)
        for (int k = 0; k < 5; k++)
          for (int h = 0; h < 8; h++)
            if (n < count[h][k])
              rows.push_back(128 * h + local_index[h][k]);
      queue_rows(rows, 1'b0);
    endtask

    // For each local index in turn, in all eight partitions at once: both lines of the radix
    // partition are full and wait behind a held AXI port, and a row for it then arrives on the second
    // lane beside a row that may go ahead. The row must wait until the line it points into has
    // drained. Lines of four other radix partitions are written first to fill the line FIFO and
    // the chain, so that the target's lines really wait in the row buffer.
    static task automatic pending_line_sweep();
      int    count [8][5];
      int    local_index [8][5];
      int    fill;
      beat_t b;
      slave_ready(100, 100, 100, 3);
      for (int t = 0; t < 128; t++) begin
        for (int h = 0; h < 8; h++) begin
          local_index[h] = '{t, (t + 16) % 128, (t + 32) % 128, (t + 48) % 128, (t + 80) % 128};
          count[h] = '{(12 - relation_rows[128 * h + t] % 8) % 8, 0, 0, 0, 0};
        end

        // target to slot 0 of line 1 with the port running
        queue_spread(count, local_index);
        wait_stream_empty(2000);
        wait_lines_out(3000);

        // hold one channel, then two full lines each for the four filler radix partitions
        if (t % 2 == 0)
          aw_hold = 1'b1;
        else
          w_hold = 1'b1;
        for (int h = 0; h < 8; h++) begin
          count[h][0] = 0;
          for (int k = 1; k < 5; k++)
            count[h][k] = 8 - relation_rows[128 * h + local_index[h][k]] % 4;
        end
        queue_spread(count, local_index);
        wait_stream_empty(2000);
        wait_clocks(40);

        // both lines of the target
        for (int h = 0; h < 8; h++)
          count[h] = '{8, 0, 0, 0, 0};
        queue_spread(count, local_index);
        wait_stream_empty(2000);
        wait_clocks(30);

        // one row for another radix partition in row 0 or 2, the target's row behind it
        for (int h = 0; h < 8; h += 2) begin
          b.data = rand512();
          b.keep = '1;
          b.last = 1'b0;
          b.data[127:0]   = row_for(128 * h + (t + 64) % 128);
          b.data[255:128] = row_for(128 * h + t);
          b.data[383:256] = row_for(128 * (h + 1) + (t + 64) % 128);
          b.data[511:384] = row_for(128 * (h + 1) + t);
          beat_q.push_back(b);
        end
        wait_stream_empty(2000);
        wait_clocks(20);
        aw_hold = 1'b0;
        w_hold  = 1'b0;
        wait_lines_out(5000);
      end
    endtask

    // two rows more for every radix partition, so that the flush leaves every tail count at 2
    static task automatic queue_two_each();
      int rows [$];
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < 128; i++)
          for (int h = 0; h < 8; h++)
            rows.push_back(128 * h + i);
      queue_rows(rows, 1'b0);
    endtask

    // RUNS
    // All 1024 entries at two transfers each: the radix partitions of one partition share
    // an offset range, and the scoreboard tells their lines apart by the key in slot 0.
    static task automatic setup_full(int lines);
      logic [31:0] offset;
      program_bases(1'b0);
      for (int h = 0; h < 8; h++) begin
        offset = 32'(block_next) * 32'd4096 + 32'($urandom_range(63, 0));
        block_next++;
        apb_post(REG_TBL_OFFSET, offset);
        apb_post(REG_TBL_LIMIT, offset + 32'(lines));
        for (int r = 128 * h; r < 128 * h + 128; r++) begin
          apb_post(REG_TBL_INDEX, r);
          off_m[r]       = offset;
          lim_m[r]       = offset + 32'(lines);
          off_start_m[r] = offset;
          known_m[r]     = 1'b1;
          used_m[r]      = 1'b0;
          apb_post(REG_TBL_CMD, CMD_WRITE);
        end
      end
      apb_sync();
    endtask

    static task automatic run_workload();
      real         rate;
      logic [31:0] d;
      int          r;
      start_up();
      setup_full(4000);
      reg_write(REG_IRQ_ENABLE, 32'h1E);
      slave_ready(100, 100, 100, 3);
      enable_stream();
      gen_mode = GEN_UNIFORM;
      gen_left = 1 << 30;
      measure_window(6000, 400);
      rate = window_rate;
      $display("FIGURE rate_uniform %0.3f", rate);
      if (rate < 3.6)
        error($sformatf("rate_uniform %0.3f rows per cycle, required at least 3.6", rate));

      // table reads, back-pressure, keep errors and empty slots while the stream runs
      slave_ready(80, 70, 80, 6);
      keep_err_pct = 2;
      empty_pct    = 5;
      for (int i = 0; i < 4; i++) begin
        r = pick(1024);
        reg_write(REG_TBL_INDEX, r);
        reg_write(REG_TBL_CMD, CMD_READ);
        reg_read(REG_TBL_LIMIT, d);
        if (d != lim_m[r])
          error($sformatf("TBL_LIMIT of %0d reads %h under traffic, expected %h", r, d, lim_m[r]));
      end
      gen_left = 200;
      end_relation(20000);
      keep_err_pct = 0;
      empty_pct    = 0;
      check_irq("after the flush");
      check_counters("workload");
      for (int i = 0; i < 12; i++)
        check_entry(pick(1024));
      clear_flush_done(1'b1);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      check_irq("after FLUSH_DONE cleared");

      // a row on the second lane into a line that still waits, for every radix partition
      pending_line_sweep();
      end_relation(20000);
      check_counters("pending lines");
      clear_flush_done(1'b1);
    endtask

    static task automatic run_two_row();
      real rate;
      start_up();
      setup_full(4000);
      slave_ready(100, 100, 100, 3);
      enable_stream();
      gen_mode = GEN_TWO_ROW;
      gen_left = 1 << 30;
      measure_window(6000, 300);
      rate = window_rate;
      $display("FIGURE rate_two_row %0.3f", rate);
      if (window_rows != 4 * 6000)
        error($sformatf("rate_two_row %0.4f rows per cycle (%0d rows in 6000 cycles), required exactly 4.0%s", rate, window_rows, refused_trace()));
      gen_left = 50;
      end_relation(20000);
      check_counters("two_row");

      // relation start: every fill pointer is at zero again
      gen_left = 1 << 30;
      wait_clocks(50);
      fork
        measure_from_first_beat(1500);
        clear_flush_done(1'b0);
      join
      rate = window_rate;
      $display("FIGURE rate_start %0.3f", rate);
      if (window_rows != 4 * 1500)
        error($sformatf("rate at relation start %0.4f rows per cycle, required exactly 4.0%s", rate, refused_trace()));
      gen_left = 20;
      end_relation(20000);
      check_counters("relation start");
      for (int i = 0; i < 8; i++)
        check_entry(pick(1024));
      clear_flush_done(1'b1);

      // tail counts of every radix partition after a flush
      queue_two_each();
      end_relation(20000);
      check_all_tails("after a flush with two rows each");
      clear_flush_done(1'b1);
    endtask

    static task automatic send_single_row(int r);
      beat_t  b;
      int     slot;
      longint beats0;
      slot   = pick(4);
      b.data = rand512();
      b.keep = '0;
      b.keep[16*slot +: 16] = 16'hFFFF;
      b.data[128*slot +: 128] = row_for(r);
      b.last = 1'b0;
      beats0 = beats_accepted;
      beat_q.push_back(b);
      while (beats_accepted == beats0)
        wait_clocks(1);
    endtask

    static task automatic run_latency();
      int     worst;
      int     best;
      int     lat;
      int     r;
      longint w0;
      longint c0;
      longint t0;
      start_up();
      program_bases(1'b0);
      make_subset(2);
      program_list(subset, 100);
      slave_ready(100, 100, 100, 0);
      enable_stream();
      worst = 0;
      best  = 1000;
      for (int line = 0; line < 2; line++) begin
        foreach (subset[i]) begin
          r = subset[i];
          for (int k = 0; k < 3; k++) begin
            send_single_row(r);
            wait_clocks(12);
          end
          wait_clocks(40);
          w0 = w_total;
          send_single_row(r);
          c0 = last_accept_cycle;
          t0 = cycle;
          while (w_total == w0 && cycle - t0 < 200)
            wait_clocks(1);
          if (w_total == w0) begin
            error($sformatf("no W beat within 200 cycles of the last row of radix partition %0d", r));
          end else begin
            lat = int'(last_w_cycle - c0);
            if (lat > worst) worst = lat;
            if (lat < best) best = lat;
            if (lat > 16)
              error($sformatf("line %0d of radix partition %0d took %0d cycles, required at most 16", line, r, lat));
          end
          wait_clocks(30);
        end
      end
      $display("FIGURE latency_cycles %0d", worst);
      $display("FIGURE latency_min_cycles %0d", best);
      end_relation(5000);
      clear_flush_done(1'b1);
    endtask

    static task automatic make_pools(int per_part);
      int v;
      for (int h = 0; h < 8; h++) begin
        pool[h].delete();
        while (pool[h].size() < per_part) begin
          v = 128 * h + pick(128);
          if (!(v inside {pool[h]}))
            pool[h].push_back(v);
        end
      end
    endtask

    static task automatic timed_table_read(int r, output real ns);
      logic [31:0] d;
      reg_write(REG_TBL_INDEX, r);
      reg_write(REG_TBL_CMD, CMD_READ);
      ns = last_apb_ns;
      reg_read(REG_TBL_LIMIT, d);
      if (d != lim_m[r])
        error($sformatf("TBL_LIMIT of %0d reads %h, expected %h", r, d, lim_m[r]));
    endtask

    // One window of a stream into a partition of 0 to 3 and one of 4 to 7: 6000 cycles
    // after 200 of warm-up, then the end of the relation, its flush and the counters.
    static task automatic two_part_window(int mode, string name, output real rate);
      gen_mode     = mode;
      pair_part[0] = pick(4);
      pair_part[1] = 4 + pick(4);
      pair_beat    = 0;
      gen_left     = 1 << 30;
      measure_window(6000, 200);
      rate = window_rate;
      $display("%s stream into partitions %0d and %0d: %0.3f rows per cycle", name, pair_part[0], pair_part[1], rate);
      gen_left = 16;
      end_relation(20000);
      check_counters(name);
      clear_flush_done(1'b1);
    endtask

    static task automatic run_pairs();
      real rate;
      real rate_min;
      real rate_step;
      real rate_spread;
      logic [31:0] spread_offset;
      int  spread_draw [128];
      bit  spread_first;
      real idle_ns;
      real busy_ns;
      real worst_ns;
      real ns;
      int  quiet [2];
      int  parts [3][2];
      logic [31:0] d;
      start_up();
      program_bases(1'b0);
      make_pools(6);
      for (int h = 0; h < 8; h++)
        program_list(pool[h], 4000);
      // two radix partitions of partition 0 that take no rows
      do begin
        quiet[0] = pick(127);
        quiet[1] = quiet[0] + 1;
      end while (quiet[0] inside {pool[0]} || quiet[1] inside {pool[0]});
      program_fresh(quiet[0], 100);
      program_fresh(quiet[1], 100);
      slave_ready(100, 100, 100, 3);

      // reference time of a table access with nothing running
      idle_ns = 0.0;
      for (int i = 0; i < 4; i++) begin
        timed_table_read(quiet[i % 2], ns);
        if (ns > idle_ns) idle_ns = ns;
      end
      $display("FIGURE tbl_access_idle_ns %0.1f", idle_ns);
      enable_stream();

      // pairs: one column (0 and 4), then partitions 1 and 6 on different chains, then 3 and 7
      parts = '{'{0, 4}, '{1, 6}, '{3, 7}};
      rate_min = 4.0;
      gen_mode = GEN_PAIRS;
      for (int p = 0; p < 3; p++) begin
        pair_part[0] = parts[p][0];
        pair_part[1] = parts[p][1];
        pair_beat    = 0;
        gen_left     = 1 << 30;
        measure_window(2000, 100);
        rate = window_rate;
        if (window_rows != 4 * 2000)
          error($sformatf("pairs into partitions %0d and %0d: %0.4f rows per cycle, required 4.0%s", parts[p][0], parts[p][1], rate, refused_trace()));
        if (rate < rate_min) rate_min = rate;
        gen_left = 16;
        end_relation(20000);
        clear_flush_done(1'b1);
      end
      $display("FIGURE rate_pairs %0.3f", rate_min);

      // pointers in step: two radix partitions of partition 0 and two of partition 4 each cycle
      gen_mode     = GEN_IN_STEP;
      pair_part[0] = 0;
      pair_part[1] = 4;
      pair_beat    = 0;
      gen_left     = 1 << 30;
      worst_ns     = 0.0;
      fork
        measure_window(3000, 200);
        begin
          wait_clocks(200);
          for (int i = 0; i < 20; i++) begin
            timed_table_read(quiet[pick(2)], busy_ns);
            if (busy_ns > worst_ns) worst_ns = busy_ns;
          end
        end
      join
      rate_step = window_rate;
      $display("in-step stream over pools of partitions 0 and 4: %0.3f rows per cycle", rate_step);
      $display("FIGURE tbl_access_ns %0.1f", worst_ns);
      // A table access may wait 16 clk cycles behind drains, and the answer may miss one pclk edge.
      if (worst_ns > idle_ns + 16.0 * clk_period + pclk_period + 0.5)
        error($sformatf("table access under drain traffic took %0.1f ns, bound %0.1f ns (idle %0.1f + 16 clk + 1 pclk)",
                        worst_ns, idle_ns + 16.0 * clk_period + pclk_period, idle_ns));

      // table write under the same traffic, then read back
      program_entry(quiet[0], off_m[quiet[0]] + 32'd7, lim_m[quiet[0]] + 32'd9);
      check_entry(quiet[0]);
      gen_left = 16;
      end_relation(20000);
      check_counters("pairs");
      check_entry(pool[0][0]);
      check_entry(pool[4][1]);
      clear_flush_done(1'b1);

      // Streams with at most two rows per partition and beat, each 4.0 when no row is refused.
      // The in-step sweep, every entry with room: rows 0 and 1 to radix partitions 2k and
      // 2k+1 of a partition of 0 to 3, rows 2 and 3 to the same of one of 4 to 7,
      // k = (beat / 64) mod 32, so that the pointers stay in step.
      setup_full(4000);
      enable_stream();
      two_part_window(GEN_STEP_SWEEP, "in-step sweep", rate);
      if (rate < rate_step) rate_step = rate;
      $display("FIGURE rate_in_step %0.3f", rate_step);

      // Spread pairs: SEED and RADIX_SHIFT drawn, each entry of partition h at offset
      // 4096 h plus 0 to 63 with a limit 4000 lines above it, AW and W always ready and
      // each B one cycle after its write. Rows 0 and 1 go to one radix partition of a
      // partition of 0 to 3, rows 2 and 3 to one of a partition of 4 to 7, both drawn anew
      // in every beat. Three windows of 6000 cycles after 200 of warm-up, each followed by
      // a flush; the figure is the lowest of the three.
      // Entries that drew the same offset are written after one write of TBL_OFFSET and
      // TBL_LIMIT, which saves a quarter of the APB writes.
      set_hash($urandom, 5'(pick(23)));
      for (int h = 0; h < 8; h++) begin
        for (int i = 0; i < 128; i++)
          spread_draw[i] = pick(64);
        for (int v = 0; v < 64; v++) begin
          spread_offset = 32'(h) * 32'd4096 + 32'(v);
          spread_first  = 1'b1;
          for (int i = 0; i < 128; i++)
            if (spread_draw[i] == v) begin
              if (spread_first) begin
                apb_post(REG_TBL_OFFSET, spread_offset);
                apb_post(REG_TBL_LIMIT, spread_offset + 32'd4000);
                spread_first = 1'b0;
              end
              apb_post(REG_TBL_INDEX, 128 * h + i);
              model_entry(128 * h + i, spread_offset, spread_offset + 32'd4000);
              apb_post(REG_TBL_CMD, CMD_WRITE);
            end
        end
      end
      apb_sync();
      slave_ready(100, 100, 100, 0);
      rate_spread = 4.0;
      for (int w = 0; w < 3; w++) begin
        two_part_window(GEN_PAIRS_SPREAD, $sformatf("spread pairs, window %0d,", w), rate);
        if (rate < rate_spread) rate_spread = rate;
      end
      $display("FIGURE rate_pairs_spread %0.3f", rate_spread);
    endtask

    static task automatic queue_rows(int rows [$], bit last);
      beat_t b;
      int    slot [4];
      while (rows.size() != 0) begin
        b.data = rand512();
        b.keep = '0;
        b.last = 1'b0;
        slot   = '{0, 1, 2, 3};
        shuffle4(slot);
        for (int i = 0; i < 4 && rows.size() != 0; i++) begin
          b.data[128*slot[i] +: 128] = row_for(rows[0]);
          b.keep[16*slot[i] +: 16]   = 16'hFFFF;
          plan_n[rows[0]] = (plan_n[rows[0]] + 1) % 4;
          void'(rows.pop_front());
        end
        if (rows.size() == 0)
          b.last = last;
        beat_q.push_back(b);
      end
    endtask

    static task automatic bring_to_slot(int r, int slot);
      int rows [$];
      while ((plan_n[r] + rows.size()) % 4 != slot)
        rows.push_back(r);
      queue_rows(rows, 1'b0);
    endtask

    static function automatic int filler(int h);
      int r;
      do
        r = subset[pick(subset.size())];
      while ((r >> 7) == h);
      return r;
    endfunction

    // DR-2: beats (A2, B2) then (C2, B3) in one partition, with A, B and C on one bank
    // when same_bank is set.
    static task automatic dr2_instance(int h, bit same_bank);
      int a;
      int b;
      int c;
      int low;
      int rows [$];
      low = pick(4);
      a = pool[h][3 * (same_bank ? low : pick(4)) + pick(3)];
      do b = pool[h][3 * (same_bank ? low : pick(4)) + pick(3)]; while (b == a);
      do c = pool[h][3 * (same_bank ? low : pick(4)) + pick(3)]; while (c == a || c == b);
      bring_to_slot(a, 2);
      bring_to_slot(b, 2);
      bring_to_slot(c, 2);
      rows = '{a, b, filler(h), filler(h)};
      queue_rows(rows, 1'b0);
      rows = '{c, b, filler(h), filler(h)};
      queue_rows(rows, 1'b0);
    endtask

    // three radix partitions of each partition for every value of the low two index bits
    static task automatic make_bank_pools();
      int v;
      subset.delete();
      for (int h = 0; h < 8; h++) begin
        pool[h].delete();
        for (int low = 0; low < 4; low++)
          while (pool[h].size() < 3 * low + 3) begin
            v = 128 * h + 4 * pick(32) + low;
            if (!(v inside {pool[h]}))
              pool[h].push_back(v);
          end
        foreach (pool[h][i])
          subset.push_back(pool[h][i]);
      end
    endtask

    // Nine radix partitions of each pool are brought to one bank and the other three to another.
    // Each round then gives all twelve one row, two rows per partition and beat, so most rows of a
    // round meet in one bank and the deferral buffer fills and empties in a new order every time.
    // Needs plan_n valid for both pools.
    static task automatic same_bank_rounds(int first, int second, int rounds);
      int part [2];
      int order [2][$];
      int rows [$];
      int bank;
      int r;
      part = '{first, second};
      for (int p = 0; p < 2; p++) begin
        bank = pick(4);
        order[p] = pool[part[p]];
        order[p].shuffle();
        foreach (order[p][i]) begin
          r = order[p][i];
          if (i == 9)
            bank = (bank + 1 + pick(3)) % 4;
          repeat ((bank + 8 - (plan_n[r] + r) % 4) % 4)
            rows.push_back(r);
        end
      end
      queue_rows(rows, 1'b0);

      for (int k = 0; k < rounds; k++) begin
        rows.delete();
        for (int p = 0; p < 2; p++) begin
          order[p] = pool[part[p]];
          order[p].shuffle();
        end
        for (int i = 0; i + 1 < order[0].size(); i += 2) begin
          rows.push_back(order[0][i]);
          rows.push_back(order[0][i + 1]);
          rows.push_back(order[1][i]);
          rows.push_back(order[1][i + 1]);
        end
        queue_rows(rows, 1'b0);
      end
    endtask

    static task automatic run_hazards();
      start_up();
      program_bases(1'b0);
      make_bank_pools();
      program_list(subset, 4000);
      for (int r = 0; r < 1024; r++)
        plan_n[r] = 0;
      slave_ready(100, 100, 100, 3);
      enable_stream();

      // DR-2 sequences, back to back and spaced
      for (int n = 0; n < 160; n++) begin
        dr2_instance(pick(8), n % 4 != 3);
        if (chance(30))
          wait_stream_empty(2000);
      end
      wait_stream_empty(20000);
      end_relation(20000);
      check_counters("DR-2 sequences");
      clear_flush_done(1'b1);

      // one hot radix partition under AXI back-pressure
      hot_radix = subset[pick(subset.size())];
      hot_pct   = 50;
      gen_mode  = GEN_SKEW;
      slave_ready(50, 50, 60, 12);
      gen_left  = 2500;
      wait_stream_empty(100000);
      hot_pct   = 90;
      gap_pct   = 10;
      slave_ready(70, 40, 70, 6);
      gen_left  = 1500;
      end_relation(100000);
      gap_pct   = 0;
      check_counters("skewed keys");
      check_entry(hot_radix);
      clear_flush_done(1'b1);

      // rows crowding one bank, two partitions at a time
      for (int r = 0; r < 1024; r++)
        plan_n[r] = 0;
      slave_ready(100, 100, 100, 3);
      for (int h = 0; h < 4; h++)
        same_bank_rounds(h, h + 4, 64);
      end_relation(20000);
      check_counters("same-bank rounds");
      clear_flush_done(1'b1);
    endtask

    static task automatic poll_not_done(int cycles, string what);
      logic [31:0] st;
      longint      t0;
      t0 = cycle;
      while (cycle - t0 < cycles) begin
        reg_read(REG_STATUS, st);
        if (st & ST_FLUSH_DONE)
          error($sformatf("FLUSH_DONE set %s (%0d lines or responses outstanding)", what, pending_lines()));
      end
    endtask

    static task automatic run_axi();
      longint      w0;
      longint      aw0;
      longint      t0;
      logic [31:0] st;
      start_up();
      program_bases(1'b1);
      make_subset(8);
      program_list(subset, 4000);
      reg_write(REG_IRQ_ENABLE, 32'h10);
      slave_ready(30, 70, 50, 20);
      enable_stream();
      gen_mode = GEN_SUBSET;
      gap_pct  = 20;
      gen_left = 1 << 30;
      wait_clocks(1500);

      // AW held: W may run ahead by up to two lines
      slave_ready(100, 100, 100, 3);
      aw_hold = 1'b1;
      w0 = w_total;
      wait_clocks(300);
      if (w_total == w0)
        error("no W beat while awready was held low: wvalid waits for awready");
      aw_hold = 1'b0;
      wait_clocks(200);

      // W held: AW may run ahead
      w_hold = 1'b1;
      aw0 = aw_total;
      wait_clocks(300);
      if (aw_total == aw0)
        error("no AW while wready was held low: awvalid waits for wready");
      w_hold = 1'b0;
      wait_clocks(200);

      // an error response sets BRESP_ERR and irq
      bresp_inject = pairs_total + 20;
      while (b_total <= bresp_inject + 2)
        wait_clocks(10);
      reg_expect(REG_STATUS, ST_BRESP_ERR, ST_BRESP_ERR, "STATUS after SLVERR");
      check_irq("BRESP_ERR");
      reg_write(REG_STATUS, ST_BRESP_ERR);
      reg_expect(REG_STATUS, 32'h0, ST_BRESP_ERR, "STATUS after BRESP_ERR cleared");
      check_irq("BRESP_ERR cleared");

      // flush while awready is held low, then while the last response is held
      slave_ready(60, 60, 60, 8);
      reg_write(REG_IRQ_ENABLE, 32'h02);
      irq_flush_watch = 1'b1;
      aw_hold_at_last = 1'b1;
      gen_last = 1'b1;
      gen_left = 300;
      wait_stream_empty(50000);
      gen_last = 1'b0;
      aw_hold_at_last = 1'b0;
      poll_not_done(600, "while awready is held low");
      b_hold   = 1'b1;
      aw_hold  = 1'b0;
      t0 = cycle;
      while (exp_count + aw_q.size() + w_q.size() != 0 && cycle - t0 < 5000)
        wait_clocks(1);
      if (b_outstanding() == 0)
        error("bench: no response left to hold");
      poll_not_done(400, "while a write response is held");
      b_hold = 1'b0;

      // tready stays low after the flush until FLUSH_DONE is cleared, with the next beats waiting
      gen_mode = GEN_SUBSET;
      gap_pct  = 0;
      gen_left = 1 << 30;
      wait_flush_done(20000);
      irq_flush_watch = 1'b0;
      check_irq("FLUSH_DONE");
      wait_clocks(300);
      check_counters("AXI back-pressure");
      w0 = beats_accepted;
      clear_flush_done(1'b0);
      t0 = cycle;
      while (beats_accepted == w0 && cycle - t0 < 100)
        wait_clocks(1);
      if (beats_accepted == w0)
        error("no beat accepted within 100 cycles of clearing FLUSH_DONE");
      check_irq("FLUSH_DONE cleared");

      // random back-pressure to the end
      slave_ready(40, 40, 30, 30);
      gap_pct = 30;
      wait_clocks(3000);
      gen_left = 100;
      end_relation(50000);
      gap_pct = 0;
      check_counters("AXI random");
      clear_flush_done(1'b1);
    endtask

    static task automatic poll_region_full(int r, int timeout);
      logic [31:0] st;
      logic [31:0] fi;
      longint      t0;
      t0 = cycle;
      forever begin
        reg_read(REG_STATUS, st);
        if (st & ST_REGION_FULL)
          break;
        if (cycle - t0 > timeout) begin
          error($sformatf("REGION_FULL not set for radix partition %0d within %0d cycles", r, timeout));
          return;
        end
      end
      reg_read(REG_FULL_INDEX, fi);
      if (r >= 0 && fi[9:0] != r[9:0])
        error($sformatf("FULL_INDEX reads %0d, expected %0d", fi[9:0], r));
    endtask

    static task automatic run_region();
      int          ra;
      int          rb;
      int          rc;
      longint      w0;
      longint      b0;
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      logic [31:0] st;
      logic [31:0] fi;
      start_up();
      program_bases(1'b0);
      make_subset(8);
      program_list(subset, 4000);
      ra = subset[2 * 8 + 3];
      program_fresh(ra, 3);
      reg_write(REG_IRQ_ENABLE, 32'h08);
      slave_ready(100, 100, 100, 3);
      enable_stream();

      // ra reaches its limit after three lines, the rest of the engine runs on
      hot_radix = ra;
      hot_pct   = 20;
      gen_mode  = GEN_SKEW;
      gen_left  = 1 << 30;
      while (wait_q[ra].size() == 0)
        wait_clocks(1);
      w0 = w_total;
      b0 = beats_accepted;
      poll_region_full(ra, 5000);
      check_irq("REGION_FULL");
      wait_clocks(3000);
      $display("FIGURE region_wait_lines_out %0d", w_total - w0);
      $display("FIGURE region_wait_beats_in %0d", beats_accepted - b0);
      if (exp_q[ra].size() != 0)
        error($sformatf("radix partition %0d: %0d lines below the limit did not arrive", ra, exp_q[ra].size()));
      // Only the partition of ra may hold lines back. The last few beats can still sit in the
      // stages ahead of the partitions, which stop for every partition.
      for (int r = 0; r < 1024; r++)
        if ((r >> 7) != (ra >> 7) && exp_q[r].size() != 0 && longint'(exp_q[r][0].beat) + 8 < beats_accepted)
          error($sformatf("radix partition %0d of another partition: line %0d (beat %0d of %0d) held while %0d waits at its limit",
                          r, exp_q[r][0].seq, exp_q[r][0].beat, beats_accepted, ra));

      // REGION_FULL is set again while the line still waits
      reg_write(REG_STATUS, ST_REGION_FULL);
      wait_clocks(20);
      reg_expect(REG_STATUS, ST_REGION_FULL, ST_REGION_FULL, "REGION_FULL while the line still waits");
      read_entry(ra, offset, limit, tail);
      if (offset != off_m[ra] || limit != lim_m[ra])
        error($sformatf("waiting entry %0d reads offset %h limit %h, expected %h %h", ra, offset, limit, off_m[ra], lim_m[ra]));

      // a write of the same limit releases nothing, two more lines, then a new range
      program_entry(ra, off_m[ra], lim_m[ra]);
      wait_clocks(300);
      program_entry(ra, off_m[ra], lim_m[ra] + 2);
      wait_clocks(500);
      if (exp_q[ra].size() != 0)
        error($sformatf("radix partition %0d: the two lines released by the limit did not arrive", ra));
      reg_write(REG_STATUS, ST_REGION_FULL);
      poll_region_full(ra, 5000);
      program_fresh(ra, 100000);
      wait_clocks(1000);
      reg_write(REG_STATUS, ST_REGION_FULL);
      wait_clocks(20);
      reg_expect(REG_STATUS, 32'h0, ST_REGION_FULL, "REGION_FULL after release");
      check_irq("REGION_FULL cleared");
      gen_left = 200;
      end_relation(50000);
      check_counters("region full");
      check_entry(ra);
      clear_flush_done(1'b1);

      // two partitions wait at once under back-pressure, and a flush waits on a limit
      rb = subset[5 * 8 + 1];
      rc = subset[6 * 8 + 4];
      program_fresh(rb, 2);
      program_fresh(rc, 1);
      gen_mode  = GEN_SUBSET;
      slave_ready(60, 60, 60, 6);
      gen_left  = 1 << 30;
      poll_region_full(-1, 20000);
      wait_clocks(1500);
      reg_read(REG_FULL_INDEX, fi);
      if (fi[9:0] != rb[9:0] && fi[9:0] != rc[9:0])
        error($sformatf("FULL_INDEX reads %0d with %0d and %0d waiting", fi[9:0], rb, rc));
      program_fresh(rb, 100000);
      gen_last = 1'b1;
      gen_left = 100;
      wait_clocks(1500);
      poll_not_done(500, "while a line still waits at its limit");
      program_entry(rc, off_m[rc], lim_m[rc] + 100000);
      wait_stream_empty(50000);
      gen_last = 1'b0;
      wait_flush_done(50000);
      check_counters("two waiting");
      check_entry(rb);
      check_entry(rc);
      clear_flush_done(1'b1);
      reg_write(REG_STATUS, ST_REGION_FULL);
      reg_expect(REG_STATUS, ST_IDLE, 32'h1F, "STATUS at the end");
    endtask

    static task automatic register_rules();
      logic [31:0] d;
      logic [31:0] rd;
      bit          err;
      bit          ab;
      logic [11:0] unmapped [$];
      logic [11:0] read_only [$];
      // writes the decoder must refuse
      for (int v = 23; v < 32; v++)
        reg_write_rejected(REG_RADIX_SHIFT, v, "RADIX_SHIFT above 22");
      reg_expect(REG_RADIX_SHIFT, shift_m, 32'h1F, "RADIX_SHIFT after rejected writes");
      reg_write_rejected(REG_TBL_CMD, 32'd0, "TBL_CMD 0");
      reg_write_rejected(REG_TBL_CMD, 32'd3, "TBL_CMD 3");
      reg_write_rejected(REG_TBL_CMD, 32'hFFFFFFFF, "TBL_CMD all ones");
      read_only = '{REG_FULL_INDEX, REG_TBL_TAIL};
      unmapped = '{12'h024, 12'h028, 12'h03C, 12'h080 + 12'h014, 12'h0A0, 12'h100, 12'h40C, 12'h800, 12'h80C, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read_rejected(unmapped[i], "unmapped address");
        reg_write_rejected(unmapped[i], $urandom, "unmapped address");
      end
      reg_expect(REG_SEED, seed_m, 32'hFFFFFFFF, "SEED after unmapped writes");
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'h3, "CTRL after unmapped writes");
      misaligned_rules();

      // read-only fields keep their values, whether or not the write is refused
      foreach (read_only[i]) begin
        reg_read(read_only[i], d);
        apb_xfer(1'b1, read_only[i], ~d, rd, err, ab);
        reg_expect(read_only[i], d, 32'hFFFFFFFF, "read-only register after a write");
      end
      reg_write(REG_STATUS, 32'hFFFFFFE0);
      reg_expect(REG_STATUS, ST_IDLE, 32'h1F, "STATUS after a write to unused bits");
      reg_write(REG_IRQ_ENABLE, 32'h1E);
      reg_expect(REG_IRQ_ENABLE, 32'h1E, 32'h1E, "IRQ_ENABLE");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h1E, "IRQ_ENABLE");
      mixed_transfers(subset[1], subset[2], "back-to-back transfers");
    endtask

    // Every mapped word at an address with paddr[1:0] not zero, the engine idle: a read
    // gives 0 with pslverr, and a write gets pslverr and leaves every register as it was.
    static task automatic misaligned_rules();
      logic [11:0] words [$];
      logic [31:0] old_value [$];
      logic [31:0] d;
      logic [11:0] low;
      int          r;
      words = '{REG_CTRL, REG_STATUS, REG_IRQ_ENABLE, REG_SEED, REG_RADIX_SHIFT, REG_FULL_INDEX,
                REG_KEEP_COUNT, REG_ROW_COUNT, REG_LINE_COUNT, REG_TBL_INDEX, REG_TBL_OFFSET,
                REG_TBL_LIMIT, REG_TBL_CMD, REG_TBL_TAIL};
      for (int h = 0; h < 8; h++) begin
        words.push_back(REG_BASE_LO + 12'(8 * h));
        words.push_back(REG_BASE_HI + 12'(8 * h));
      end
      // the staged offset differs from the entry's, so a table command that acts shows
      r = subset[0];
      reg_write(REG_TBL_INDEX, r);
      reg_write(REG_TBL_OFFSET, off_m[r] ^ 32'h5);
      reg_write(REG_TBL_LIMIT, lim_m[r] ^ 32'h3);
      foreach (words[i]) begin
        reg_read(words[i], d);
        old_value.push_back(d);
      end
      foreach (words[i]) begin
        low = 12'(1 + i % 3);
        reg_read_rejected(words[i] + low, "misaligned address");
        d = (words[i] == REG_TBL_CMD) ? ((i % 2) ? CMD_READ : CMD_WRITE) : ~old_value[i];
        reg_write_rejected(words[i] + low, d, "misaligned address");
        if (words[i] == REG_TBL_CMD) begin
          reg_write_rejected(words[i] + 12'(1 + (i + 1) % 3), (i % 2) ? CMD_WRITE : CMD_READ, "misaligned address");
        end
      end
      foreach (words[i])
        reg_expect(words[i], old_value[i], 32'hFFFFFFFF, $sformatf("register %h after misaligned accesses", words[i]));
      check_entry(r);
    endtask

    static task automatic busy_writes();
      logic [31:0] st;
      beat_t       b;
      // one row held in the engine keeps STATUS.IDLE low
      queue_rows('{subset[0]}, 1'b0);
      wait_stream_empty(1000);
      wait_clocks(40);
      reg_read(REG_STATUS, st);
      if (st & ST_IDLE)
        error("STATUS.IDLE set with a row held in the engine");
      reg_write_rejected(REG_SEED, ~seed_m, "SEED while not idle");
      reg_write_rejected(REG_RADIX_SHIFT, (shift_m + 1) % 23, "RADIX_SHIFT while not idle");
      reg_write_rejected(REG_BASE_LO + 12'd16, 32'h12345640, "REGION_BASE_LO while not idle");
      reg_write_rejected(REG_BASE_HI + 12'd16, 32'h000000A5, "REGION_BASE_HI while not idle");
      reg_expect(REG_SEED, seed_m, 32'hFFFFFFFF, "SEED after a rejected write");
      reg_expect(REG_RADIX_SHIFT, shift_m, 32'h1F, "RADIX_SHIFT after a rejected write");
      reg_expect(REG_BASE_LO + 12'd16, base_m[2][31:0], 32'hFFFFFFFF, "REGION_BASE_LO after a rejected write");
      reg_expect(REG_BASE_HI + 12'd16, {24'd0, base_m[2][39:32]}, 32'hFF, "REGION_BASE_HI after a rejected write");
    endtask

    static task automatic set_hash(logic [31:0] seed, logic [4:0] shift);
      reg_write(REG_SEED, seed);
      reg_write(REG_RADIX_SHIFT, shift);
      seed_m  = seed;
      shift_m = shift;
      reg_expect(REG_SEED, seed, 32'hFFFFFFFF, "SEED");
      reg_expect(REG_RADIX_SHIFT, shift, 32'h1F, "RADIX_SHIFT");
    endtask

    static task automatic run_flush();
      int          x;
      int          y;
      int          z;
      int          rows [$];
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      logic [31:0] d;
      longint      t0;
      start_up();
      check_reset_values("reset values");
      program_bases(1'b1);
      make_subset(8);
      program_list(subset, 4000);
      // one entry near the top of the offset range
      program_entry(subset[7 * 8 + 7], 32'hFFFFFF00, 32'hFFFFFFFF);
      slave_ready(100, 100, 100, 3);
      enable_stream();
      register_rules();
      set_hash($urandom, 5'(1 + pick(22)));
      reg_write(REG_IRQ_ENABLE, 32'h04);

      // partial lines of every length, keep errors and empty slots
      gen_mode     = GEN_SUBSET;
      keep_err_pct = 8;
      empty_pct    = 15;
      gen_left     = 700;
      end_relation(30000);
      keep_err_pct = 0;
      empty_pct    = 0;
      if (m_keep == 0)
        error("bench: no keep error was sent");
      reg_expect(REG_STATUS, ST_KEEP_ERR | ST_FLUSH_DONE, ST_KEEP_ERR | ST_FLUSH_DONE, "STATUS after keep errors");
      check_irq("KEEP_ERR");
      check_counters("partial lines");
      foreach (subset[i])
        if (i % 2 == 0)
          check_entry(subset[i]);
      reg_write(REG_STATUS, ST_KEEP_ERR);
      reg_expect(REG_STATUS, 32'h0, ST_KEEP_ERR, "KEEP_ERR after clear");
      clear_flush_done(1'b1);
      clear_counters();

      // writes refused while a row is held, then CTRL.FLUSH with the stream idle
      busy_writes();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      model_flush();
      wait_flush_done(10000);
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'h3, "CTRL after the flush request was taken");
      check_entry(subset[0]);
      clear_flush_done(1'b1);

      // stale copy: x is the only radix partition of its partition, ending on a partial line
      x = subset[3 * 8 + 1];
      y = subset[4 * 8 + 2];
      z = subset[4 * 8 + 5];
      rows = '{x, x, x, x, x, x, y, z, y, z, y, z, y, z, y};
      queue_rows(rows, 1'b1);
      wait_stream_empty(1000);
      wait_flush_done(10000);
      if (tail_m[x] != 2 || tail_m[y] != 1 || tail_m[z] != 0)
        error("bench: stale-copy relation did not end as planned");
      program_fresh(x, 50);
      clear_flush_done(1'b1);
      program_fresh(y, 50);
      program_fresh(z, 50);
      check_entry(x);
      check_entry(y);
      rows = '{x, x, x, x, y, y, y, y, z, z, z, z};
      queue_rows(rows, 1'b1);
      wait_stream_empty(1000);
      wait_flush_done(10000);
      check_entry(x);
      check_entry(y);
      check_entry(z);
      clear_flush_done(1'b1);

      // CTRL.ENABLE off holds the stream
      gen_mode = GEN_SUBSET;
      gen_left = 1 << 30;
      wait_clocks(300);
      reg_write(REG_CTRL, 32'h0);
      wait_clocks(10);
      enable_off = 1'b1;
      wait_clocks(300);
      enable_stream();
      wait_clocks(300);

      // CTRL.FLUSH while the stream runs: the boundary is wherever the engine put it
      flush_unknown = 1'b1;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      wait_flush_done(20000);
      check_counters("flush request under traffic");
      t0 = beats_accepted;
      clear_flush_done(1'b0);
      wait_clocks(400);
      if (beats_accepted == t0)
        error("stream did not restart after the requested flush");
      gen_left = 0;
      wait_stream_empty(5000);

      // a relation that ends with an empty last beat, then the default hash again
      end_relation(20000);
      clear_flush_done(1'b1);
      set_hash(32'hFFFFFFFF, 5'd22);
      gen_left = 400;
      end_relation(20000);
      check_counters("shift 22");
      check_entry(subset[7 * 8 + 7]);
      clear_flush_done(1'b1);

      // CTRL.FLUSH written right after the last beat waits for FLUSH_DONE to be cleared, then
      // flushes an empty relation that writes nothing and leaves every tail count at 0
      rows.delete();
      foreach (subset[i])
        repeat (1 + pick(3))
          rows.push_back(subset[i]);
      queue_rows(rows, 1'b1);
      wait_stream_empty(2000);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      wait_flush_done(10000);
      reg_expect(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH, 32'h3, "CTRL.FLUSH written during a flush");
      x = subset[pick(subset.size())];
      check_entry(x);
      check_entry(subset[0]);
      clear_flush_done(1'b0);
      model_flush();
      wait_flush_done(10000);
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'h3, "CTRL after the empty relation was flushed");
      check_entry(x);
      check_entry(subset[0]);
      check_counters("flush requested during a flush");
      clear_flush_done(1'b1);
    endtask

    // RESETS
    // Asserts the chosen resets in pclk cycle k of an APB write, each for its minimum time.
    static task automatic reset_in_transfer(int k, bit core, bit bridge, logic [11:0] addr, logic [31:0] data,
                                            output bit err, output bit aborted, output real after_ns);
      logic [31:0] rd;
      int          t;
      realtime     t_reset;
      t = apb_next_ticket;
      fork
        apb_xfer(1'b1, addr, data, rd, err, aborted);
        begin
          while (apb_started <= t)
            wait_clocks(1);
          #(apb_t0 + pclk_period * k + 1.43 + real'(pick(7)) - $realtime);
          t_reset = $realtime;
          if (core) begin
            rst_n = 1'b0;
            bench_core_reset();
            queue_first_beat();
          end
          if (bridge)
            presetn = 1'b0;
          #(50.0);
          if (bridge)
            presetn = 1'b1;
          if (core)
            rst_n = 1'b1;
        end
      join
      after_ns = last_apb_end - t_reset;
    endtask

    static task automatic measure_transfer(output int cycles);
      logic [31:0] d;
      reg_read(REG_TBL_LIMIT, d);
      cycles = last_apb_cycles;
    endtask

    static task automatic traffic_relation(int beats);
      gen_mode = GEN_SUBSET;
      gen_left = beats;
      end_relation(50000);
      check_counters("relation after reset");
      clear_flush_done(1'b1);
    endtask

    static task automatic recover_core(int iteration);
      if (iteration % 3 == 0)
        check_reset_values("after rst_n");
      else
        check_after_core_reset("after rst_n");
      first_base_h = -1;
      program_bases(1'b0);
      reprogram_used(subset, 4000);
      enable_stream();
      wait_stream_empty(500);
    endtask

    // releases rst_n exactly len ns after it fell
    static task automatic wait_reset_end(real len);
      realtime left;
      left = reset_fall + len - $realtime;
      if (left > 0.0)
        #(left);
      rst_n = 1'b1;
    endtask

    // Sweeps rst_n across the edges around the table fetch for a line held at its limit. A reset
    // at the fetch edge moves the write-back index without loading the entry. The held entry never
    // drains and must read back as written after every step. A fresh entry drains ahead of it in
    // each step, which keeps the fetch on the same edge.
    static task automatic reset_at_fetch();
      int          held;
      int          ahead [$];
      int          rows [$];
      longint      accepted;
      longint      t0;
      logic [31:0] held_offset;
      logic [31:0] held_limit;
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;

      // entries of partition 0 outside the subset
      for (int v = 1; v < 127 && ahead.size() < FETCH_SWEEP + 1; v++)
        if (!(v inside {subset}))
          ahead.push_back(v);
      held = ahead.pop_back();

      for (int step = 0; step < FETCH_SWEEP; step++) begin
        post_fresh(ahead[step], 4);
        post_fresh(held, 0);
        enable_stream();
        held_offset = off_m[held];
        held_limit  = lim_m[held];

        // one line to drain, then one to wait
        rows.delete();
        for (int i = 0; i < 8; i++)
          rows.push_back((i < 4) ? ahead[step] : held);
        accepted = beats_accepted;
        t0 = cycle;
        queue_rows(rows, 1'b0);
        while (beats_accepted < accepted + 2 && cycle - t0 < 200)
          wait_clocks(1);
        if (beats_accepted < accepted + 2)
          error($sformatf("reset at fetch, step %0d: beats not accepted after 200 cycles", step));

        wait_clocks(step);
        off_edge();
        reset_fall = $realtime;
        rst_n = 1'b0;
        bench_core_reset();
        wait_reset_end(50.0);
        wait_clocks(5);

        read_entry(held, offset, limit, tail);
        if (offset != held_offset || limit != held_limit)
          error($sformatf("entry %0d held at its limit reads %h %h after rst_n %0d cycles after its beat, expected %h %h",
                          held, offset, limit, step, held_offset, held_limit));
      end
    endtask

    static task automatic run_reset_core();
      int          n;
      bit          err;
      bit          ab;
      real         after;
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      int          untouched;
      int          fresh [$];
      int          rows [$];
      start_up();
      program_bases(1'b0);
      make_subset(2);
      program_list(subset, 4000);
      untouched = 1023;
      while (untouched inside {subset})
        untouched--;
      program_fresh(untouched, 77);
      enable_stream();

      for (int kind = 0; kind < 4; kind++) begin
        core_reset_mid_traffic(kind);
        recover_core(kind);
        traffic_relation(300);
      end
      read_entry(untouched, offset, limit, tail);
      if (offset != off_m[untouched] || limit != lim_m[untouched])
        error($sformatf("untouched table entry %0d reads %h %h after rst_n, expected %h %h",
                        untouched, offset, limit, off_m[untouched], lim_m[untouched]));

      // rst_n alone in each pclk cycle of a transfer
      measure_transfer(n);
      $display("FIGURE apb_transfer_pclk %0d", n);
      for (int k = 0; k <= n; k++) begin
        reset_in_transfer(k, 1'b1, 1'b0, REG_TBL_LIMIT, 32'hC0DE0000 + 32'(k), err, ab, after);
        if (ab)
          error($sformatf("transfer with rst_n in cycle %0d was abandoned", k));
        if (!err && after > 40.0)
          error($sformatf("transfer with rst_n in cycle %0d completed %0.1f ns after the reset without pslverr", k, after));
        first_apb_after_core_reset();
        reg_expect(REG_TBL_LIMIT, 32'h0, 32'hFFFFFFFF, $sformatf("TBL_LIMIT after rst_n in cycle %0d", k));
        recover_core(k);
        traffic_relation((k == n) ? 200 : 0);
      end

      // rst_n during a flush held up by awready, then a relation whose flush must wait for its lines
      gen_mode = GEN_SUBSET;
      slave_ready(100, 100, 100, 3);
      aw_hold_at_last = 1'b1;
      gen_last = 1'b1;
      gen_left = 60;
      wait_stream_empty(5000);
      gen_last = 1'b0;
      aw_hold_at_last = 1'b0;
      wait_clocks(pick(200));
      off_edge();
      reset_fall = $realtime;
      rst_n = 1'b0;
      bench_core_reset();
      aw_hold = 1'b0;
      wait_reset_end(50.0);
      wait_clocks(5);
      fresh.delete();
      for (int i = 0; i < 4; i++)
        fresh.push_back(subset[i]);
      program_list(fresh, 100);
      enable_stream();
      rows.delete();
      for (int i = 0; i < 18; i++)
        rows.push_back(fresh[i % 4]);
      aw_hold_at_last = 1'b1;
      queue_rows(rows, 1'b1);
      wait_stream_empty(2000);
      aw_hold_at_last = 1'b0;
      poll_not_done(300, "after rst_n during a flush, while awready is held low");
      aw_hold = 1'b0;
      wait_flush_done(20000);
      check_counters("relation after rst_n during a flush");
      clear_flush_done(1'b1);

      reset_at_fetch();
    endtask

    static task automatic core_reset_mid_traffic(int kind);
      logic [31:0] d;
      bit          err;
      bit          ab;
      longint      t0;
      gen_mode = GEN_SUBSET;
      gap_pct  = 10;
      gen_left = 1 << 30;
      slave_ready(70, 70, 70, 8);
      wait_clocks(200 + pick(400));
      t0 = cycle;
      case (kind)
        0: begin
          aw_hold = 1'b1;
          while (w_q.size() < 2 && cycle - t0 < 2000) wait_clocks(1);
          if (w_q.size() == 0) error("bench: W did not lead before the reset");
        end
        1: begin
          w_hold = 1'b1;
          while (aw_q.size() < 2 && cycle - t0 < 2000) wait_clocks(1);
          if (aw_q.size() == 0) error("bench: AW did not lead before the reset");
        end
        2: begin
          b_hold = 1'b1;
          while (b_outstanding() < 3 && cycle - t0 < 2000) wait_clocks(1);
        end
        default: wait_clocks(pick(50));
      endcase
      wait_clocks(pick(5));
      off_edge();
      reset_fall = $realtime;
      rst_n = 1'b0;
      bench_core_reset();
      queue_first_beat();
      aw_hold = 1'b0;
      w_hold  = 1'b0;
      b_hold  = 1'b0;
      gap_pct = 0;
      // a transfer started inside the reset is refused, though it may delay the first access
      if (kind % 2 == 0) begin
        #(3.0);
        apb_xfer(1'b1, REG_TBL_LIMIT, 32'h5A5A5A5A, d, err, ab);
        if (!err)
          error("APB write while rst_n is low got no pslverr");
      end
      wait_reset_end(50.0);
      first_apb_after_core_reset();
      reg_expect(REG_TBL_LIMIT, 32'h0, 32'hFFFFFFFF, "TBL_LIMIT written during rst_n");
    endtask

    static task automatic run_reset_apb();
      int          n;
      bit          err;
      bit          ab;
      real         after;
      logic [31:0] d;
      logic [31:0] old_limit;
      logic [31:0] new_limit;
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      longint      b0;
      beat_t       b;
      start_up();
      program_bases(1'b0);
      make_subset(4);
      program_list(subset, 4000);
      reg_write(REG_IRQ_ENABLE, 32'h06);
      enable_stream();
      measure_transfer(n);
      $display("FIGURE apb_transfer_pclk %0d", n);
      gen_mode = GEN_SUBSET;
      gap_pct  = 5;
      gen_left = 1 << 30;
      slave_ready(80, 80, 80, 6);

      // presetn alone in each pclk cycle of a transfer, with the stream running
      old_limit = 32'h0;
      reg_write(REG_TBL_LIMIT, old_limit);
      for (int k = 0; k <= n + 1; k++) begin
        new_limit = $urandom;
        b0 = beats_accepted;
        reset_in_transfer(k, 1'b0, 1'b1, REG_TBL_LIMIT, new_limit, err, ab, after);
        // first transfer, in the first pclk cycle after presetn
        reg_expect(REG_SEED, 32'hFFFFFFFF, 32'hFFFFFFFF, $sformatf("first read after presetn in cycle %0d", k));
        if (beats_accepted == b0)
          error("the stream stopped during presetn");
        reg_read(REG_TBL_LIMIT, d);
        if (d != old_limit && d != new_limit)
          error($sformatf("TBL_LIMIT reads %h after presetn in cycle %0d, expected old %h or new %h", d, k, old_limit, new_limit));
        old_limit = d;
        reg_expect(REG_CTRL, CTRL_ENABLE, 32'h1, "CTRL.ENABLE after presetn");
        reg_expect(REG_IRQ_ENABLE, 32'h06, 32'h1E, "IRQ_ENABLE after presetn");
        wait_clocks(pick(200));
      end

      // presetn during a table read, and with nothing on the bus
      for (int k = 0; k < 4; k++) begin
        reg_write(REG_TBL_INDEX, subset[k]);
        fork
          apb_xfer(1'b1, REG_TBL_CMD, CMD_READ, d, err, ab);
          begin
            repeat (1 + k) @(posedge pclk);
            #(1.43);
            presetn = 1'b0;
            #(50.0);
            presetn = 1'b1;
          end
        join
        reg_write(REG_TBL_CMD, CMD_READ);
        reg_expect(REG_TBL_LIMIT, lim_m[subset[k]], 32'hFFFFFFFF, "table read after presetn");
      end

      // a stream beat in the first clk cycle after presetn, with the stream paused
      gen_left = 0;
      wait_stream_empty(5000);
      @(posedge pclk);
      #(1.43);
      presetn = 1'b0;
      #(50.0);
      b.data = rand512();
      b.keep = '1;
      for (int i = 0; i < 4; i++)
        b.data[128*i +: 128] = row_for(subset[pick(subset.size())]);
      b.last = 1'b0;
      beat_q.push_back(b);
      presetn = 1'b1;
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'h3, "first read after presetn");
      wait_stream_empty(200);
      gen_left = 300;
      end_relation(50000);
      check_irq("after the presetn cases");
      check_counters("presetn");
      clear_flush_done(1'b1);
    endtask

    static task automatic run_reset_both();
      int          n;
      bit          err;
      bit          ab;
      real         after;
      real         skew;
      logic [31:0] d;
      start_up();
      program_bases(1'b0);
      make_subset(2);
      program_list(subset, 4000);
      enable_stream();
      measure_transfer(n);

      // both resets from random points of traffic, each at its minimum length
      for (int i = 0; i < 5; i++) begin
        gen_mode = GEN_SUBSET;
        gap_pct  = pick(30);
        gen_left = 1 << 30;
        slave_ready(40 + pick(61), 40 + pick(61), 40 + pick(61), pick(20));
        wait_clocks(100 + pick(1500));
        // every other start has a table read in flight
        if (i % 2 == 1) begin
          reg_write(REG_TBL_INDEX, subset[0]);
          fork
            apb_xfer(1'b1, REG_TBL_CMD, CMD_READ, d, err, ab);
          join_none
          #(real'(pick(30)) + 0.5);
        end
        off_edge();
        skew = (i < 2) ? 0.0 : real'(pick(20)) + 0.5;
        reset_fall = $realtime;
        rst_n = 1'b0;
        bench_core_reset();
        queue_first_beat();
        if (skew > 0.0)
          #(skew);
        presetn = 1'b0;
        #(50.0 - skew);
        rst_n = 1'b1;
        if (skew > 0.0)
          #(skew);
        presetn = 1'b1;
        gap_pct = 0;
        first_apb_after_core_reset();
        recover_core(i);
        traffic_relation(200);
      end

      // both resets in each pclk cycle of a transfer
      for (int k = 0; k <= n; k++) begin
        reset_in_transfer(k, 1'b1, 1'b1, REG_TBL_LIMIT, 32'hBEEF0000 + 32'(k), err, ab, after);
        first_apb_after_core_reset();
        reg_expect(REG_TBL_LIMIT, 32'h0, 32'hFFFFFFFF, $sformatf("TBL_LIMIT after both resets in cycle %0d", k));
        recover_core(k);
        traffic_relation((k == n) ? 300 : 0);
      end
    endtask

    static task automatic run_stress();
      int          r;
      int          quiet [2];
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      start_up();
      program_bases(1'b0);
      make_subset(8);
      program_list(subset, 100000);
      foreach (quiet[i]) begin
        do
          quiet[i] = pick(1024);
        while (quiet[i] inside {subset} || (i == 1 && quiet[1] == quiet[0]));
        program_fresh(quiet[i], 100);
      end
      reg_write(REG_IRQ_ENABLE, 32'h1E);
      enable_stream();
      for (int rel = 0; rel < 6; rel++) begin
        if (rel % 2 == 1)
          set_hash($urandom, 5'(pick(23)));
        gen_mode     = (rel % 3 == 2) ? GEN_SKEW : GEN_SUBSET;
        hot_radix    = subset[pick(subset.size())];
        hot_pct      = 30;
        gap_pct      = pick(40);
        keep_err_pct = pick(4);
        empty_pct    = pick(20);
        slave_ready(30 + pick(71), 30 + pick(71), 30 + pick(71), pick(24));
        gen_left     = 1 << 30;
        for (int i = 0; i < 6; i++) begin
          wait_clocks(100 + pick(300));
          r = subset[pick(subset.size())];
          read_entry(r, offset, limit, tail);
          if (limit != lim_m[r] || offset < off_start_m[r] || offset > off_m[r])
            error($sformatf("entry %0d reads offset %h limit %h under traffic, expected limit %h and offset within %h..%h",
                            r, offset, limit, lim_m[r], off_start_m[r], off_m[r]));
          aw_hold = chance(20);
          w_hold  = !aw_hold && chance(20);
        end
        mixed_transfers(quiet[0], quiet[1], "back-to-back transfers under traffic");
        aw_hold = 1'b0;
        w_hold  = 1'b0;
        if (rel % 3 == 1) begin
          flush_unknown = 1'b1;
          reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
          wait_flush_done(50000);
          gen_left = 0;
          wait_clocks(20);
          clear_flush_done(1'b0);
          wait_stream_empty(20000);
          end_relation(50000);
        end else begin
          gen_left = 50;
          end_relation(50000);
        end
        check_counters($sformatf("stress relation %0d", rel));
        for (int i = 0; i < 4; i++)
          check_entry(subset[pick(subset.size())]);
        clear_flush_done(1'b1);
      end
      keep_err_pct = 0;
      empty_pct    = 0;
      gap_pct      = 0;
    endtask

    // MEETING CASES
    static task automatic start_cases(int per_part);
      start_up();
      program_bases(1'b0);
      make_subset(per_part);
      program_list(subset, 4000);
      slave_ready(100, 100, 100, 3);
      enable_stream();
    endtask

    static function automatic beat_t pair_beat_of(int first, int second, bit ordered);
      beat_t b;
      int    slot [4];
      slot = '{0, 1, 2, 3};
      shuffle4(slot);
      if (ordered && slot[0] > slot[1]) begin
        slot[0] = slot[0] + slot[1];
        slot[1] = slot[0] - slot[1];
        slot[0] = slot[0] - slot[1];
      end
      b.data = rand512();
      b.keep = '0;
      b.last = 1'b0;
      b.data[128*slot[0] +: 128] = row_for(first);
      b.keep[16*slot[0] +: 16]   = 16'hFFFF;
      b.data[128*slot[1] +: 128] = row_for(second);
      b.keep[16*slot[1] +: 16]   = 16'hFFFF;
      return b;
    endfunction

    static task automatic queue_pairs(int first, int second, int beats);
      for (int i = 0; i < beats; i++)
        beat_q.push_back(pair_beat_of(first, second, 1'b0));
    endtask

    static task automatic wait_w_count(int count, int timeout, string what);
      longint t0;
      t0 = cycle;
      while (w_radix.size() < count && cycle - t0 < timeout)
        wait_clocks(1);
      if (w_radix.size() < count)
        error($sformatf("%s: %0d of %0d W beats after %0d cycles", what, w_radix.size(), count, timeout));
    endtask

    // The addresses of race_radix from race_addr[first] on, against the offsets written to it in
    // order. Each line lies either after the lines before it in the same run, or at the start of a
    // later write. Gives the entry's offset after the last line and write.
    static function automatic logic [31:0] check_race(int first, logic [31:0] starts [$], string what);
      logic [31:0] offset;
      logic [31:0] next;
      int          run;
      int          found;
      int          used;
      run  = 0;
      next = starts[0];
      used = 0;
      for (int i = first; i < race_addr.size(); i++) begin
        offset = 32'((race_addr[i] - base_m[race_radix >> 7]) >> 6);
        found = -1;
        foreach (starts[k])
          if (offset >= starts[k] && offset < starts[k] + 32'd4096)
            found = k;
        if (found < run || (found == run && offset != next) || (found > run && offset != starts[found])) begin
          error($sformatf("%s: line at offset %h after %0d lines, expected %h or the start of a later write",
                          what, offset, i - first, next));
          return next;
        end
        if (found > run)
          used++;
        run  = found;
        next = offset + 32'd1;
      end
      $display("%s: %0d lines over %0d table writes, %0d writes taken by a later line", what, race_addr.size() - first,
               starts.size() - 1, used);
      return (run == starts.size() - 1) ? next : starts[starts.size() - 1];
    endfunction

    // table writes to the entry that the write-back register holds, with and without drains
    static task automatic run_table_write();
      int          r;
      int          other;
      int          first;
      logic [31:0] starts [$];
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      start_cases(2);
      r     = subset[0];
      other = subset[1];

      // write-back register holds r and is dirty, no line in flight
      queue_rows('{r, r, r, r, r, r, r, r}, 1'b0);
      wait_stream_empty(1000);
      wait_lines_out(1000);
      program_fresh(r, 4000);
      check_entry(r);
      queue_rows('{r, r, r, r}, 1'b0);
      wait_stream_empty(1000);
      wait_lines_out(1000);
      check_entry(r);

      // the written copy reaches the table when another entry evicts it
      queue_rows('{other, other, other, other}, 1'b0);
      wait_stream_empty(1000);
      wait_lines_out(1000);
      check_entry(r);
      check_entry(other);

      // writes while r drains, from the write-back register and then from fetches
      for (int phase = 0; phase < 2; phase++) begin
        first = race_addr.size();
        race_radix = r;
        starts.delete();
        starts.push_back(off_m[r]);
        for (int w = 0; w < 8; w++) begin
          if (phase == 0) begin
            queue_pairs(r, r, 24);
          end else begin
            for (int i = 0; i < 6; i++) begin
              queue_pairs(r, r, 2);
              queue_pairs(other, other, 2);
            end
          end
          wait_clocks(pick(20));
          post_fresh(r, 4000);
          starts.push_back(off_m[r]);
          apb_sync();
          read_entry(r, offset, limit, tail);
          if (limit != lim_m[r] || offset < starts[starts.size() - 1] || offset > off_m[r])
            error($sformatf("entry %0d reads offset %h limit %h after a write of %h %h under drains, %0d lines since",
                            r, offset, limit, starts[starts.size() - 1], lim_m[r], off_m[r] - starts[starts.size() - 1]));
        end
        wait_stream_empty(5000);
        wait_lines_out(2000);
        off_m[r] = check_race(first, starts, (phase == 0) ? "writes against write-back drains" : "writes against fetches");
        race_radix = -1;
        check_entry(r);
      end

      end_relation(20000);
      check_counters("table writes");
      check_entry(r);
      check_entry(other);
      clear_flush_done(1'b1);
    endtask

    // accesses while rst_n holds the core, and in the first cycles after either reset
    static task automatic run_reset_access();
      logic [31:0] rd;
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      logic [31:0] old_offset;
      logic [31:0] old_limit;
      bit          err;
      bit          ab;
      int          normal;
      int          served;
      int          refused_count;
      int          kind;
      int          t;
      real         delta;
      apb_req_t    in_reset [$];
      start_up();
      program_bases(1'b0);
      program_entry(0, 32'h00345000, 32'h00346000);
      old_offset = off_m[0];
      old_limit  = lim_m[0];
      measure_transfer(normal);

      // every access inside the core reset gets pslverr, reads 0 and changes nothing
      in_reset = '{'{1'b1, REG_IRQ_ENABLE, 32'h1E}, '{1'b1, REG_TBL_INDEX, 32'h5}, '{1'b1, REG_TBL_OFFSET, 32'h77},
                   '{1'b1, REG_TBL_CMD, CMD_WRITE}, '{1'b1, REG_TBL_CMD, CMD_READ}, '{1'b1, REG_CTRL, CTRL_ENABLE | CTRL_FLUSH},
                   '{1'b0, REG_SEED, 32'h0}, '{1'b0, REG_STATUS, 32'h0}, '{1'b0, REG_TBL_LIMIT, 32'h0}};
      off_edge();
      reset_fall = $realtime;
      rst_n = 1'b0;
      bench_core_reset();
      #(3.0);
      foreach (in_reset[i]) begin
        apb_xfer(in_reset[i].write, in_reset[i].addr, in_reset[i].data, rd, err, ab);
        // the count includes the setup edge, so 4 access-phase cycles read 5
        if (!err || ab || rd != 32'h0 || last_apb_cycles > 5)
          error($sformatf("%s %h inside rst_n: pslverr %0d, abandoned %0d, data %h after %0d pclk, expected pslverr and 0 within 4 access cycles",
                          in_reset[i].write ? "write" : "read", in_reset[i].addr, err, ab, rd, last_apb_cycles - 1));
      end
      wait_reset_end(50.0);
      wait_clocks(5);
      check_reset_values("after accesses inside rst_n");
      check_entry(0);

      // rst_n released around the edge that ends the setup phase (P1): served when it rises before
      // P1, refused when it rises more than one clk period after P1
      served        = 0;
      refused_count = 0;
      for (int step = 0; step < 17; step++) begin
        delta = -1.93 + 0.25 * real'(step);
        kind  = step % 3;
        off_edge();
        reset_fall = $realtime;
        rst_n = 1'b0;
        bench_core_reset();
        #(55.0);
        t = apb_next_ticket;
        fork
          case (kind)
            0:       apb_xfer(1'b1, REG_IRQ_ENABLE, 32'h1E, rd, err, ab);
            1:       apb_xfer(1'b1, REG_TBL_CMD, CMD_READ, rd, err, ab);
            default: apb_xfer(1'b1, REG_TBL_CMD, CMD_WRITE, rd, err, ab);
          endcase
          begin
            while (apb_started <= t)
              wait_clocks(1);
            #(apb_t0 + pclk_period + delta - $realtime);
            rst_n = 1'b1;
          end
        join
        wait_clocks(5);
        if (ab || (err && rd != 32'h0))
          error($sformatf("first access after rst_n (step %0d): abandoned %0d, pslverr %0d, data %h", step, ab, err, rd));
        if (delta < 0.0 && err)
          error($sformatf("access whose setup phase ended %0.2f ns after rst_n rose got pslverr", -delta));
        if (delta > clk_period && !err)
          error($sformatf("access whose setup phase ended %0.2f ns before rst_n rose got no pslverr", delta));
        if (err) refused_count++; else served++;
        case (kind)
          0: reg_expect(REG_IRQ_ENABLE, err ? 32'h0 : 32'h1E, 32'h1E, $sformatf("IRQ_ENABLE after the first access, step %0d", step));
          1: reg_expect(REG_TBL_OFFSET, err ? 32'h0 : old_offset, 32'hFFFFFFFF, $sformatf("TBL_OFFSET after the first access, step %0d", step));
          default: begin
            read_entry(0, offset, limit, tail);
            if (err ? (offset != old_offset || limit != old_limit) : (offset != 32'h0 || limit != 32'h0))
              error($sformatf("entry 0 reads %h %h after the first access, step %0d, pslverr %0d", offset, limit, step, err));
            program_entry(0, old_offset, old_limit);
          end
        endcase
      end
      $display("first access after rst_n: %0d served, %0d refused", served, refused_count);
      if (served == 0 || refused_count == 0)
        error("bench: the rst_n sweep did not reach both outcomes");

      // rst_n across a table write: with pslverr the entry is either old or new, without it new
      served        = 0;
      refused_count = 0;
      for (int step = 0; step < 24; step++) begin
        reg_write(REG_TBL_INDEX, 32'h0);
        reg_write(REG_TBL_OFFSET, old_offset + 32'h10);
        reg_write(REG_TBL_LIMIT, old_limit + 32'h10);
        t = apb_next_ticket;
        fork
          apb_xfer(1'b1, REG_TBL_CMD, CMD_WRITE, rd, err, ab);
          begin
            while (apb_started <= t)
              wait_clocks(1);
            #(apb_t0 + 2.9 * real'(step) + 1.61 - $realtime);
            reset_fall = $realtime;
            rst_n = 1'b0;
            bench_core_reset();
            wait_reset_end(50.0);
          end
        join
        wait_clocks(5);
        read_entry(0, offset, limit, tail);
        if (!(offset == old_offset && limit == old_limit) && !(offset == old_offset + 32'h10 && limit == old_limit + 32'h10))
          error($sformatf("entry 0 reads %h %h after rst_n in a table write, neither old nor new", offset, limit));
        else if (!err && offset == old_offset)
          error("table write completed without pslverr across rst_n, but the entry kept its old value");
        else if (err && offset != old_offset)
          served++;
        else if (err)
          refused_count++;
        program_entry(0, old_offset, old_limit);
      end
      $display("table write across rst_n: pslverr with the entry written %0d times, without %0d times", served, refused_count);

      // presetn: the first transfer, set up in the first pclk cycle after the release
      for (int step = 0; step < 4; step++) begin
        @(posedge pclk);
        #(1.43 + 4.0 * real'(step % 2) + 4.1 * real'(step / 2));
        presetn = 1'b0;
        if (step == 3) begin
          reset_fall = $realtime;
          rst_n = 1'b0;
          bench_core_reset();
        end
        #(50.0);
        fork
          if (step % 2 == 0)
            apb_xfer(1'b1, REG_IRQ_ENABLE, 32'h14 ^ 32'(step * 2), rd, err, ab);
          else
            apb_xfer(1'b1, REG_TBL_CMD, CMD_READ, rd, err, ab);
          begin
            #(0.2);
            presetn = 1'b1;
            if (step == 3)
              rst_n = 1'b1;
          end
        join
        if (err || ab || last_apb_cycles > normal + 2)
          error($sformatf("first transfer after presetn (step %0d): pslverr %0d, abandoned %0d, %0d pclk against %0d",
                          step, err, ab, last_apb_cycles, normal));
        if (step % 2 == 0)
          reg_expect(REG_IRQ_ENABLE, 32'h14 ^ 32'(step * 2), 32'h1E, "IRQ_ENABLE written first after presetn");
        else
          reg_expect(REG_TBL_OFFSET, old_offset, 32'hFFFFFFFF, "TBL_OFFSET read first after presetn");
      end
      check_entry(0);
    endtask

    // two partitions, and two radix partitions of one partition, complete lines in one cycle
    static task automatic run_line_order();
      int     r [8];
      int     r2 [8];
      int     w0;
      int     gap;
      int     worst;
      int     lower_first;
      int     pairs;
      beat_t  b;
      start_up();
      program_bases(1'b0);
      subset.delete();
      for (int h = 0; h < 8; h++) begin
        r[h]  = 128 * h + pick(64);
        r2[h] = 128 * h + 64 + pick(64);
        subset.push_back(r[h]);
        subset.push_back(r2[h]);
      end
      program_list(subset, 4000);
      for (int i = 0; i < 1024; i++)
        plan_n[i] = 0;
      slave_ready(100, 100, 100, 3);
      enable_stream();
      w_watch     = 1'b1;
      worst       = 0;
      lower_first = 0;
      pairs       = 0;

      // both hit, both miss, one of each
      for (int pass = 0; pass < 3; pass++) begin
        for (int h1 = 0; h1 < 8; h1++)
          for (int h2 = h1 + 1; h2 < 8; h2++) begin
            if (pass == 0) begin
              bring_to_slot(r[h1], 0);
              bring_to_slot(r[h2], 0);
            end
            if (pass != 0) begin
              bring_to_slot(r2[h1], 3);
              bring_to_slot(r2[h2], 3);
              queue_rows((pass == 1) ? '{r2[h1], r2[h2]} : '{r2[h1]}, 1'b0);
            end
            bring_to_slot(r[h1], 3);
            bring_to_slot(r[h2], 3);
            wait_stream_empty(2000);
            wait_lines_out(500);
            wait_clocks(30);
            w0 = w_radix.size();
            beat_q.push_back(pair_beat_of(r[h1], r[h2], 1'b0));
            plan_n[r[h1]] = 0;
            plan_n[r[h2]] = 0;
            wait_w_count(w0 + 2, 200, $sformatf("partitions %0d and %0d", h1, h2));
            if (w_radix.size() >= w0 + 2) begin
              if (!((w_radix[w0] == r[h1] && w_radix[w0 + 1] == r[h2]) || (w_radix[w0] == r[h2] && w_radix[w0 + 1] == r[h1])))
                error($sformatf("partitions %0d and %0d: W beats of %0d and %0d, expected %0d and %0d",
                                h1, h2, w_radix[w0], w_radix[w0 + 1], r[h1], r[h2]));
              gap = int'(w_cycle[w0 + 1] - w_cycle[w0]);
              if (gap > worst) worst = gap;
              if (gap > 2)
                error($sformatf("partitions %0d and %0d: second W beat %0d cycles after the first, expected at most 2", h1, h2, gap));
              if (w_radix[w0] == r[h1]) lower_first++;
              pairs++;
            end
          end
      end
      $display("lines of two partitions in one cycle: lower partition first in %0d of %0d, largest gap %0d", lower_first, pairs, worst);

      // in one partition the lower row of the beat goes first
      for (int k = 0; k < 16; k++) begin
        int h;
        int a;
        int c;
        h = k % 8;
        a = (k < 8) ? r[h] : r2[h];
        c = (k < 8) ? r2[h] : r[h];
        bring_to_slot(a, 3);
        bring_to_slot(c, 3);
        wait_stream_empty(2000);
        wait_lines_out(500);
        wait_clocks(30);
        w0 = w_radix.size();
        beat_q.push_back(pair_beat_of(a, c, 1'b1));
        plan_n[a] = 0;
        plan_n[c] = 0;
        wait_w_count(w0 + 2, 200, $sformatf("partition %0d", h));
        if (w_radix.size() >= w0 + 2 && (w_radix[w0] != a || w_radix[w0 + 1] != c))
          error($sformatf("partition %0d: lines of %0d (lower row) and %0d completed in one beat left as %0d, %0d",
                          h, a, c, w_radix[w0], w_radix[w0 + 1]));
      end
      w_watch = 1'b0;
      end_relation(20000);
      check_counters("line order");
      clear_flush_done(1'b1);
    endtask

    // a beat with tlast offered while a flush runs or is not yet cleared, and while a line
    // waits at its limit
    static task automatic run_last_beat();
      int          rows [$];
      int          more [$];
      int          r;
      int          h;
      longint      b0;
      start_cases(8);

      // the next relation's last beat waits behind the flush of this one
      for (int i = 0; i < 30; i++)
        rows.push_back(subset[pick(subset.size())]);
      for (int i = 0; i < 9; i++)
        more.push_back(subset[pick(subset.size())]);
      b0 = beats_accepted;
      queue_rows(rows, 1'b1);
      queue_rows(more, 1'b1);
      while (beats_accepted < b0 + 8)
        wait_clocks(1);
      wait_flush_done(20000);
      wait_clocks(100);
      if (beats_accepted != b0 + 8)
        error($sformatf("%0d beats of the next relation taken before FLUSH_DONE was cleared", beats_accepted - b0 - 8));
      check_counters("first relation alone");
      check_entry(rows[0]);
      clear_flush_done(1'b0);
      wait_stream_empty(1000);
      wait_flush_done(20000);
      check_entry(more[0]);
      clear_flush_done(1'b1);

      // a last beat waits behind a flush that CTRL.FLUSH started
      rows.delete();
      for (int i = 0; i < 10; i++)
        rows.push_back(subset[pick(subset.size())]);
      queue_rows(rows, 1'b0);
      wait_stream_empty(1000);
      b0 = beats_accepted;
      flush_unknown = 1'b1;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      queue_rows(more, 1'b1);
      wait_flush_done(20000);
      wait_clocks(100);
      if (beats_accepted != b0)
        error("a beat was taken during the flush that CTRL.FLUSH started");
      check_entry(rows[0]);
      clear_flush_done(1'b0);
      wait_stream_empty(1000);
      wait_flush_done(20000);
      clear_flush_done(1'b1);

      // CTRL.FLUSH pending and a last beat waiting when FLUSH_DONE is cleared: the empty relation first
      queue_rows(rows, 1'b1);
      wait_stream_empty(1000);
      wait_flush_done(20000);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      b0 = beats_accepted;
      queue_rows(more, 1'b1);
      wait_clocks(50);
      clear_flush_done(1'b0);
      model_flush();
      wait_flush_done(20000);
      wait_clocks(50);
      if (beats_accepted != b0)
        error("the waiting last beat was taken ahead of the pending CTRL.FLUSH");
      reg_expect(REG_CTRL, CTRL_ENABLE, 32'h3, "CTRL after the pending flush was taken");
      check_entry(more[0]);
      clear_flush_done(1'b0);
      wait_stream_empty(1000);
      wait_flush_done(20000);
      clear_flush_done(1'b1);

      // last beat while a line waits at its limit: the full line, then the partial one
      h = pick(8);
      r = subset[8 * h];
      for (int variant = 0; variant < 3; variant++) begin
        program_fresh(r, (variant == 1) ? 2 : 1);
        rows.delete();
        repeat ((variant == 1) ? 11 : 10)
          rows.push_back(r);
        if (variant == 2)
          for (int i = 0; i < 42 * 4; i++)
            rows.push_back(subset[8 * h + 1 + i % 7]);
        for (int i = 0; i < 11; i++)
          rows.push_back(subset[pick(subset.size())]);
        for (int i = 0; i < rows.size(); i++)
          if (rows[i] == r && i >= ((variant == 1) ? 11 : 10))
            rows[i] = subset[8 * ((h + 1) % 8)];
        b0 = beats_accepted;
        queue_rows(rows, 1'b1);
        if (variant == 2) begin
          // the waiting partition fills its queue and stops the stream with the last beat outside
          wait_clocks(800);
          if (stream_empty())
            error("the last beat was taken while the waiting partition held the stream");
        end else begin
          wait_stream_empty(2000);
        end
        poll_region_full(r, 5000);
        poll_not_done(400, "while a line waits at its limit after the last beat");
        for (int k = 0; k < 1024; k++)
          if ((k >> 7) != h && exp_q[k].size() != 0)
            error($sformatf("radix partition %0d of another partition still waits while %0d is full", k, r));
        program_entry(r, off_m[r], lim_m[r] + 32'd4);
        wait_stream_empty(5000);
        wait_flush_done(20000);
        check_entry(r);
        reg_write(REG_STATUS, ST_REGION_FULL);
        clear_flush_done(1'b1);
      end
      check_counters("last beats");
    endtask

    // the limit raised while a line waits at it
    static task automatic run_limit_raise();
      int          h;
      int          r;
      int          r2;
      int          w0;
      logic [31:0] offset;
      logic [31:0] limit;
      logic [31:0] tail;
      logic [31:0] fi;
      longint      answered;
      start_cases(2);
      w_watch = 1'b1;
      h  = pick(8);
      r  = subset[2 * h];
      r2 = subset[2 * h + 1];
      program_fresh(r, 2);

      // two lines leave, the third waits, and lines of r2 queue behind it
      queue_rows('{r, r, r, r, r, r, r, r, r, r, r, r}, 1'b0);
      wait_stream_empty(1000);
      poll_region_full(r, 2000);
      w0 = w_radix.size();
      queue_rows('{r2, r2, r2, r2, r2, r2, r2, r2}, 1'b0);
      wait_stream_empty(1000);
      wait_clocks(200);
      if (w_radix.size() != w0)
        error($sformatf("%0d lines of partition %0d left while the head of its queue waits", w_radix.size() - w0, h));

      // nothing drains while the line waits, so the entry reads exact
      read_entry(r, offset, limit, tail);
      if (offset != off_m[r] || limit != lim_m[r])
        error($sformatf("waiting entry %0d reads %h %h, expected %h %h", r, offset, limit, off_m[r], lim_m[r]));

      // the limit alone raised by one over the offset just read: the line leaves at that offset
      reg_write(REG_TBL_LIMIT, limit + 32'd1);
      lim_m[r] = limit + 32'd1;
      model_issue(r);
      reg_write(REG_TBL_CMD, CMD_WRITE);
      answered = cycle;
      wait_w_count(w0 + 3, 500, "after the limit was raised");
      if (w_radix.size() >= w0 + 3) begin
        if (w_radix[w0] != r || w_radix[w0 + 1] != r2 || w_radix[w0 + 2] != r2)
          error($sformatf("after the limit was raised: lines of %0d, %0d, %0d, expected %0d first and then %0d twice",
                          w_radix[w0], w_radix[w0 + 1], w_radix[w0 + 2], r, r2));
        if (w_cycle[w0] > answered)
          error($sformatf("the released line left %0d cycles after the table write completed", w_cycle[w0] - answered));
      end
      reg_write(REG_STATUS, ST_REGION_FULL);
      wait_clocks(20);
      reg_expect(REG_STATUS, 32'h0, ST_REGION_FULL, "REGION_FULL with no line waiting");

      // the next line waits at the raised limit, then a new range takes it
      queue_rows('{r, r, r, r}, 1'b0);
      wait_stream_empty(1000);
      poll_region_full(r, 2000);
      reg_read(REG_FULL_INDEX, fi);
      if (fi[9:0] != r[9:0])
        error($sformatf("FULL_INDEX reads %0d, expected %0d", fi[9:0], r));
      program_fresh(r, 3);
      wait_lines_out(500);
      check_entry(r);

      // A lower or equal limit releases nothing, one more line releases exactly one. The third
      // line's rows wait in the partition until the first line has left.
      program_entry(r, off_m[r], off_m[r]);
      w0 = w_radix.size();
      queue_rows('{r, r, r, r, r, r, r, r, r, r, r, r}, 1'b0);
      wait_clocks(200);
      program_entry(r, off_m[r], lim_m[r] - 32'd1);
      program_entry(r, off_m[r], off_m[r]);
      wait_clocks(100);
      if (w_radix.size() != w0)
        error("a line left at a limit that was lowered or kept");
      program_entry(r, off_m[r], off_m[r] + 32'd1);
      wait_w_count(w0 + 1, 500, "one more line");
      wait_clocks(100);
      if (w_radix.size() != w0 + 1)
        error($sformatf("%0d lines left when the limit was raised by one", w_radix.size() - w0));
      reg_write(REG_STATUS, ST_REGION_FULL);
      wait_clocks(20);
      reg_expect(REG_STATUS, ST_REGION_FULL, ST_REGION_FULL, "REGION_FULL while the last line still waits");
      program_entry(r, off_m[r], off_m[r] + 32'd100);
      wait_lines_out(500);

      w_watch = 1'b0;
      end_relation(20000);
      check_counters("limit raised");
      check_entry(r);
      reg_write(REG_STATUS, ST_REGION_FULL);
      clear_flush_done(1'b1);
    endtask

    // beats offered from the last beat until FLUSH_DONE is cleared
    static task automatic run_flush_hold();
      longint      b0;
      longint      t0;
      start_cases(4);
      gen_mode = GEN_SUBSET;

      for (int rel = 0; rel < 4; rel++) begin
        // the next beats stand at the port, with keep errors and empty slots, from the last beat on
        keep_err_pct = 10;
        empty_pct    = 10;
        gen_last     = 1'b1;
        gen_left     = 20 + pick(40);
        while (gen_left != 0)
          wait_clocks(1);
        gen_last     = 1'b0;
        gen_left     = 1 << 30;
        wait_flush_done(20000);
        b0 = beats_accepted;
        wait_clocks(200 + pick(200));
        if (beats_accepted != b0)
          error($sformatf("relation %0d: %0d beats taken before FLUSH_DONE was cleared", rel, beats_accepted - b0));
        check_counters($sformatf("relation %0d held", rel));
        check_entry(subset[pick(subset.size())]);

        // clearing FLUSH_DONE lets the waiting beat in before the write completes
        clear_flush_done(1'b0);
        if (beats_accepted == b0)
          error($sformatf("relation %0d: no beat taken by the time the clear of FLUSH_DONE completed", rel));
        wait_clocks(20);
        gen_left = 0;
        keep_err_pct = 0;
        empty_pct    = 0;
        wait_stream_empty(1000);
      end

      // CTRL.FLUSH with the stream running: nothing enters from FLUSH_DONE until it is cleared
      gen_left = 1 << 30;
      wait_clocks(300);
      flush_unknown = 1'b1;
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
      wait_flush_done(20000);
      b0 = beats_accepted;
      wait_clocks(300);
      if (beats_accepted != b0)
        error("beats taken after a requested flush, before FLUSH_DONE was cleared");
      clear_flush_done(1'b0);
      wait_clocks(50);
      gen_left = 0;
      wait_stream_empty(1000);

      // tready rises after the clear without a beat offered
      end_relation(20000);
      clear_flush_done(1'b0);
      t0 = cycle;
      while (!s_axis_tready && cycle - t0 < 100)
        wait_clocks(1);
      if (!s_axis_tready)
        error("s_axis_tready low 100 cycles after FLUSH_DONE was cleared, with tvalid low");
      end_relation(20000);
      check_counters("held beats");
      clear_flush_done(1'b1);
    endtask

    // SELF CHECK
    static task automatic self_check();
      logic [31:0] c;
      logic [7:0]  text [9];
      logic [63:0] k;
      int          r;
      text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      c = 32'hFFFFFFFF;
      foreach (text[i])
        c = crc32c_byte(c, text[i]);
      c = c ^ 32'hFFFFFFFF;
      if (c != 32'hE3069283)
        error($sformatf("bench: CRC-32C of \"123456789\" is %h, expected E3069283", c));
      // eight key bytes, low byte first, equal the same bytes as a string
      k = 64'h3837363534333231;
      c = 32'hFFFFFFFF;
      for (int i = 0; i < 8; i++)
        c = crc32c_byte(c, text[i]);
      if ((c ^ 32'hFFFFFFFF) != key_crc(k, 32'hFFFFFFFF))
        error("bench: key CRC does not take the low byte first");
      for (int i = 0; i < 200; i++) begin
        r = pick(1024);
        k = key_for(r);
        if (radix_of(k) != r[9:0])
          error($sformatf("bench: key %h has radix %0d, wanted %0d", k, radix_of(k), r));
      end
    endtask

    static task automatic final_checks();
      wait_clocks(50);
      if (pending_lines() != 0)
        error($sformatf("at the end: %0d lines expected, %0d held at a limit, %0d responses outstanding",
                        exp_count + stash_q.size(), wait_count, b_outstanding()));
      for (int r = 0; r < 1024; r++)
        if (fill_n[r] != 0)
          error($sformatf("bench: radix partition %0d ends with %0d rows not flushed", r, fill_n[r]));
      $display("lines checked %0d, rows accepted %0d, beats accepted %0d", lines_matched, rows_accepted, beats_accepted);
    endtask
  endclass

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  always @(negedge clk) cycle <= cycle + 1;

  // STREAM MASTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid = 1'b0;
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && !s_axis_tready) begin
        refused++;
        if (refused_at.size() < 64)
          refused_at.push_back(cycle);
      end
      if (s_axis_tvalid && s_axis_tready) begin
        bench::model_beat(cur_beat);
        beats_accepted++;
        rows_accepted += bench::beat_rows(cur_beat);
        last_accept_cycle = cycle;
        if (cur_beat.last) begin
          hold_check = 1'b1;
          hold_since = cycle;
          if (aw_hold_at_last)
            aw_hold = 1'b1;
        end
        cur_valid = 1'b0;
      end
      if (!cur_valid && !bench::chance(gap_pct)) begin
        if (beat_q.size() != 0) begin
          cur_beat  = beat_q.pop_front();
          cur_valid = 1'b1;
        end else if (gen_left > 0) begin
          cur_beat = bench::gen_beat();
          gen_left--;
          if (gen_left == 0 && gen_last)
            cur_beat.last = 1'b1;
          cur_valid = 1'b1;
        end
      end
      if (cur_valid) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= cur_beat.data;
        s_axis_tkeep  <= cur_beat.keep;
        s_axis_tlast  <= cur_beat.last;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= bench::rand512();
        s_axis_tkeep  <= bench::rand64();
        s_axis_tlast  <= 1'($urandom);
      end
    end
  end

  // AXI WRITE SLAVE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_q.delete();
      w_q.delete();
      b_due_q.delete();
      b_err_q.delete();
      b_active = 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_bvalid  <= 1'b0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        aw_q.push_back(m_axi_awaddr);
        aw_total++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_q.push_back({m_axi_wdata, m_axi_wstrb});
        w_total++;
        m_lines++;
        last_w_cycle = cycle;
      end
      if (aw_q.size() > 2 || w_q.size() > 2)
        bench::error($sformatf("AW and W are %0d lines apart", aw_q.size() + w_q.size()));
      while (aw_q.size() != 0 && w_q.size() != 0) begin
        aw_addr = aw_q.pop_front();
        w_beat  = w_q.pop_front();
        bench::model_check(aw_addr, w_beat[575:64], w_beat[63:0], 1'b1);
        b_due_q.push_back(cycle + 1 + longint'($urandom_range(b_delay_max, 0)));
        b_err_q.push_back(pairs_total == bresp_inject);
        pairs_total++;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_active = 1'b0;
        b_total++;
      end
      if (!b_active && b_due_q.size() != 0 && b_due_q[0] <= cycle && !b_hold && bench::chance(b_pct)) begin
        void'(b_due_q.pop_front());
        b_resp   = b_err_q.pop_front() ? 2'b10 : 2'b00;
        b_active = 1'b1;
      end
      m_axi_bvalid  <= b_active;
      m_axi_bresp   <= b_active ? b_resp : 2'($urandom);
      m_axi_awready <= !aw_hold && bench::chance(aw_pct);
      m_axi_wready  <= !w_hold && bench::chance(w_pct);
    end
  end

  // APB MASTER
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      if (apb_busy) begin
        apb_rdata_r[apb_ticket]  = '0;
        apb_err_r[apb_ticket]    = 1'b1;
        apb_abort_r[apb_ticket]  = 1'b1;
        apb_ns_r[apb_ticket]     = $realtime - apb_t0;
        apb_cycles_r[apb_ticket] = apb_cycles;
        apb_end_r[apb_ticket]    = $realtime;
        apb_busy = 1'b0;
        if (apb_log)
          $display("apb %0t: %s %h abandoned by presetn", $realtime, apb_pwrite ? "write" : "read ", apb_paddr);
        ->apb_event;
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      if (apb_busy) begin
        apb_cycles++;
        if (apb_penable && apb_pready) begin
          apb_rdata_r[apb_ticket]  = apb_prdata;
          apb_err_r[apb_ticket]    = apb_pslverr;
          apb_abort_r[apb_ticket]  = 1'b0;
          apb_ns_r[apb_ticket]     = $realtime - apb_t0;
          apb_cycles_r[apb_ticket] = apb_cycles;
          apb_end_r[apb_ticket]    = $realtime;
          apb_busy = 1'b0;
          apb_psel    <= 1'b0;
          apb_penable <= 1'b0;
          if (apb_log)
            $display("apb %0t: %s %h data %h pslverr %0d after %0d pclk", $realtime, apb_pwrite ? "write" : "read ",
                     apb_paddr, apb_pwrite ? apb_pwdata : apb_prdata, apb_pslverr, apb_cycles);
          ->apb_event;
        end else begin
          apb_penable <= 1'b1;
          if (apb_cycles == 400) begin
            bench::error($sformatf("APB transfer to %h has waited 400 pclk cycles for pready", apb_paddr));
            bench::finish_run();
          end
        end
      end
      if (!apb_busy && apb_q.size() != 0) begin
        apb_next   = apb_q.pop_front();
        apb_ticket = apb_started;
        apb_started++;
        apb_busy   = 1'b1;
        apb_cycles = 0;
        apb_t0     = $realtime;
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= apb_next.write;
        apb_paddr   <= apb_next.addr;
        apb_pwdata  <= apb_next.write ? apb_next.data : $urandom;
      end
    end
  end

  // PORT MONITORS
  // Outputs get two clk edges to react to an asynchronous reset, since they come from flops.
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
    end
    if (rst_low_edges >= 3) begin
      if (s_axis_tready) bench::error("s_axis_tready high while rst_n is low");
      if (m_axi_awvalid) bench::error("m_axi_awvalid high while rst_n is low");
      if (m_axi_wvalid)  bench::error("m_axi_wvalid high while rst_n is low");
      if (m_axi_bready)  bench::error("m_axi_bready high while rst_n is low");
    end
    if (rst_high_edges >= 2) begin
      if (prev_awvalid && !prev_awready && (!m_axi_awvalid || m_axi_awaddr != prev_awaddr))
        bench::error($sformatf("awvalid dropped or awaddr changed before awready (was %h)", prev_awaddr));
      if (prev_wvalid && !prev_wready && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb} != prev_w))
        bench::error("wvalid dropped or wdata/wstrb changed before wready");
    end
    if (rst_high_edges >= 1) begin
      if (m_axi_awvalid && m_axi_awaddr[5:0] != 6'd0)
        bench::error($sformatf("awaddr %h is not line aligned", m_axi_awaddr));
      if (hold_check && cycle > hold_since && s_axis_tready)
        bench::error($sformatf("s_axis_tready high after the last beat (cycle %0d) before FLUSH_DONE was cleared", hold_since));
      if (enable_off && s_axis_tready)
        bench::error("s_axis_tready high while CTRL.ENABLE is 0");
    end
    if (rst_high_edges >= 20 && m_axi_bvalid && !m_axi_bready)
      bench::error("m_axi_bready low out of reset");
    prev_awvalid <= m_axi_awvalid;
    prev_awready <= m_axi_awready;
    prev_awaddr  <= m_axi_awaddr;
    prev_wvalid  <= m_axi_wvalid;
    prev_wready  <= m_axi_wready;
    prev_w       <= {m_axi_wdata, m_axi_wstrb};
  end

  // W beats in port order, for the cases that compare lines of different radix partitions
  always @(posedge clk)
    if (w_watch && m_axi_wvalid && m_axi_wready) begin
      w_radix.push_back(int'(bench::radix_of(m_axi_wdata[63:0])));
      w_cycle.push_back(cycle);
    end

  // m_axi_bready rises at a fixed clk edge after rst_n rises
  always @(negedge clk) begin
    if (!rst_n) begin
      bready_edge = 0;
    end else if (bready_edge == 0 && rst_high_edges > 0 && m_axi_bready) begin
      bready_edge = int'(rst_high_edges);
      if (bready_edge != BREADY_EDGES)
        bench::error($sformatf("m_axi_bready rose at clk edge %0d after rst_n rose, expected edge %0d", bready_edge, BREADY_EDGES));
    end
  end

  always @(rst_n or presetn)
    if (apb_log)
      $display("reset %0t: rst_n %0d presetn %0d", $realtime, rst_n, presetn);

  always @(posedge pclk) begin
    if (!presetn)
      prst_low_edges++;
    else
      prst_low_edges = 0;
    if (prst_low_edges >= 3 && apb_pready)
      bench::error("apb_pready high while presetn is low");
  end

  // FLUSH_DONE must never be seen before every line and response of the relation
  always @(posedge pclk) begin
    if (irq_flush_watch && irq && !irq_prev && bench::pending_lines() != 0)
      bench::error($sformatf("irq for FLUSH_DONE rose with %0d lines or responses outstanding", bench::pending_lines()));
    irq_prev <= irq;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    apb_log = $test$plusargs("apb_log");
    void'($urandom(run_seed));
    bench::model_init();
    bench::self_check();
    // about three times the length of a passing run
    case (test_name)
      "workload":                watchdog_ns = 6.0e5;
      "two_row":                 watchdog_ns = 1.0e6;
      "pairs":                   watchdog_ns = 1.0e6;
      "latency", "reset_apb":    watchdog_ns = 6.0e4;
      "axi", "region":           watchdog_ns = 1.0e5;
      default:                   watchdog_ns = 2.5e5;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        bench::error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        bench::finish_run();
      end
    join_none
    case (test_name)
      "workload":   bench::run_workload();
      "two_row":    bench::run_two_row();
      "latency":    bench::run_latency();
      "pairs":      bench::run_pairs();
      "hazards":    bench::run_hazards();
      "axi":        bench::run_axi();
      "region":     bench::run_region();
      "flush":      bench::run_flush();
      "reset_core": bench::run_reset_core();
      "reset_apb":  bench::run_reset_apb();
      "reset_both": bench::run_reset_both();
      "stress":     bench::run_stress();
      "table_write":  bench::run_table_write();
      "reset_access": bench::run_reset_access();
      "line_order":   bench::run_line_order();
      "last_beat":    bench::run_last_beat();
      "limit_raise":  bench::run_limit_raise();
      "flush_hold":   bench::run_flush_hold();
      default:      bench::error($sformatf("unknown test %s", test_name));
    endcase
    bench::final_checks();
    bench::finish_run();
  end

endmodule
