// ============================================================================
// acl_tb.sv : self-checking top-level testbench of acl_top
// ============================================================================
`timescale 1ns/1fs

module acl_tb;

  // ==========================================================================
  // Program op codes (as written by the case generator)
  // ==========================================================================
  localparam logic [7:0] OP_END     = 8'h00;
  localparam logic [7:0] OP_WR      = 8'h01;
  localparam logic [7:0] OP_RD      = 8'h02;
  localparam logic [7:0] OP_POLL    = 8'h03;
  localparam logic [7:0] OP_KEYS    = 8'h04;
  localparam logic [7:0] OP_STREAM  = 8'h05;
  localparam logic [7:0] OP_STOP    = 8'h06;
  localparam logic [7:0] OP_WAIT    = 8'h07;
  localparam logic [7:0] OP_CORR    = 8'h08;
  localparam logic [7:0] OP_WINDOW  = 8'h09;
  localparam logic [7:0] OP_CONFIG  = 8'h0A;
  localparam logic [7:0] OP_CRST    = 8'h0B;
  localparam logic [7:0] OP_RRST    = 8'h0C;
  localparam logic [7:0] OP_WAITRST = 8'h0D;
  localparam logic [7:0] OP_IDLE    = 8'h0E;
  localparam logic [7:0] OP_NOTE    = 8'h0F;
  localparam logic [7:0] OP_ACKRST  = 8'h10;

  localparam logic [7:0] FLAG_PHASE    = 8'h01;
  localparam logic [7:0] FLAG_ABANDON  = 8'h02;
  localparam logic [7:0] FLAG_AT_RAISE = 8'h04;
  localparam logic [7:0] FLAG_SHOW     = 8'h08;
  localparam logic [7:0] FLAG_SCAN     = 8'h10;
  localparam logic [7:0] FLAG_TIMED    = 8'h20;
  localparam logic [7:0] FLAG_AT_SLOT  = 8'h40;

  localparam int LATENCY     = 36;
  localparam int CRST_MIN    = 16;
  localparam int CRST_EDGES  = 3;
  localparam int RRST_MIN    = 32;
  localparam int MAX_KEYS    = 1024;
  localparam int MAX_EXP     = 65536;
  localparam int MAX_OPS     = 16384;
  localparam int REG_COMMAND = 3;
  localparam int OP_CMD_ALLOC = 3;
  localparam int REG_CORR    = 5;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Declaration values take effect before any process, so the random
  // power-up fill of the simulator gives no clock edge at time zero.
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         key_valid;
  logic [319:0] key_data;
  logic [15:0]  key_tag;
  logic         key_ready;
  logic         res_valid;
  logic [15:0]  res_rule;
  logic [15:0]  res_tag;
  logic         res_error;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  acl_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .key_valid (key_valid),
    .key_data  (key_data),
    .key_tag   (key_tag),
    .key_ready (key_ready),
    .res_valid (res_valid),
    .res_rule  (res_rule),
    .res_tag   (res_tag),
    .res_error (res_error),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string        test_name;
  real          period_ns;
  real          reg_period_ns;
  logic [127:0] prog_mem [0:MAX_OPS-1];
  logic [319:0] key_mem  [0:MAX_KEYS-1];
  logic [31:0]  exp_mem  [0:MAX_EXP-1];
  int           num_keys;
  int           num_phases;
  int           num_bounds;
  bit           failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The register clock starts at an offset that shares no factor with the
  // core period, so the phase between the domains walks over a run.
  initial begin
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_period_ns = 4.0;
    reg_clk = 1'b0;
    #(1.373);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Shared bookkeeping
  // ==========================================================================
  // Phases: every op that changes a key's result opens a phase. A key takes
  // any phase from phase_lo to phase_hi at its acceptance, and the phases
  // of successive keys must not decrease.
  int  phase_lo;
  int  phase_hi;
  int  min_phase;

  // Node operations owe exactly one key_ready drop each
  int  slot_owed;
  int  slot_allow;
  bit  node_op_open;

  // Reset control
  bit  crst_pending;
  bit  crst_at_raise;
  bit  crst_at_slot;
  int  crst_delay;
  int  crst_len;
  bit  crst_active;
  bit  crst_scan;
  longint crst_fall;
  longint crst_rise;
  real crst_noack_from;
  real crst_noack_to;
  bit  rrst_pending;
  bit  rrst_at_raise;
  int  rrst_delay;
  int  rrst_len;
  bit  rrst_active;
  longint rrst_fall;
  longint rrst_rise;
  int  raise_count;

  bit  checks_on     = 1'b0;
  bit  reg_checks_on = 1'b0;

  // Timed commands. A timed WRITE or READ measures the cycles from the
  // capture of its request to the hub command register, which is one cycle
  // before its key_ready drop. A timed ALLOC after it splits the key stream
  // at the first key whose stage A meets the cleared block.
  bit     timed_probe;
  bit     timed_known;
  longint timed_capture;
  longint timed_offset;
  bit     split_on;
  bit     split_hit;
  longint split_cycle;
  int     split_phase;

  // ==========================================================================
  // Key side (everything on the falling edge of clk)
  // ==========================================================================
  typedef struct packed {
    longint    due;
    logic [15:0] tag;
    int        index;
    int        lo;
    int        hi;
  } entry_t;

  entry_t  pending_q [$];
  longint  cycle;
  longint  seq;

  // Key source
  int      src_mode;
  int      src_start;
  int      src_count;
  int      src_next;
  int      src_left;
  bit      cur_valid;
  int      cur_index;

  // Result fields held between results
  bit          held_seen;
  logic [15:0] held_rule;
  logic [15:0] held_tag;
  logic        held_error;

  // Figures
  bit      window_on;
  longint  window_cycles;
  longint  window_keys;
  longint  window_slots;
  int      max_latency;
  bit      window_done;
  real     window_pct;
  int      corr_sum;
  longint  results_seen;
  longint  results_open;
  longint  results_dropped;
  longint  results_kept;
  longint  results_late;
  int      ack_min;
  int      ack_max;

  function automatic logic [15:0] tag_of(input longint n);
    logic [31:0] product;
    product = 32'(n) * 32'h9E37;
    return product[15:0] ^ 16'h5A3C;
  endfunction

  // The synchronizer and the region reset stage delay both edges of the
  // reset by three clk edges, and scan_mode bypasses them, so the pin acts
  // at the next edge
  function automatic bit in_core_reset(input longint c);
    if (crst_scan)
      return crst_active && c >= crst_fall + 1 && c <= crst_rise;
    return crst_active && c >= crst_fall + CRST_EDGES && c <= crst_rise + CRST_EDGES - 1;
  endfunction

  task automatic check_result(input entry_t head);
    int  phase;
    int  chosen;
    logic [31:0] expect_word;
    chosen = -1;
    if (res_tag !== head.tag)
      fail($sformatf("result tag %04h, expected %04h (key %0d, order or loss)",
                     res_tag, head.tag, head.index));
    for (phase = (head.lo > min_phase ? head.lo : min_phase); phase <= head.hi; phase++) begin
      expect_word = exp_mem[phase * num_keys + head.index];
      if (expect_word == 32'hFFFF_FFFF)
        fail($sformatf("key %0d has no expected result in phase %0d", head.index, phase));
      if (chosen < 0 && res_error === expect_word[16] && res_rule === expect_word[15:0])
        chosen = phase;
    end
    if (chosen < 0) begin
      for (phase = head.lo; phase <= head.hi; phase++) begin
        expect_word = exp_mem[phase * num_keys + head.index];
        $display("  key %0d phase %0d expects error %0d rule %04h", head.index,
                 phase, expect_word[16], expect_word[15:0]);
      end
      fail($sformatf("key %0d tag %04h result error %0d rule %04h, not expected in phases %0d..%0d (lowest allowed %0d)",
                     head.index, head.tag, res_error, res_rule, head.lo, head.hi, min_phase));
    end
    if (head.hi > head.lo) begin
      results_open++;
      if (chosen > head.lo)
        results_late++;
    end
    min_phase = chosen;
    expect_word = exp_mem[chosen * num_keys + head.index];
    corr_sum += int'(expect_word[23:20]);
    results_seen++;
  endtask

  always @(negedge clk) begin
    entry_t head;
    bit     ready;
    cycle++;

    // Core reset pin
    if (crst_pending && crst_at_raise && raise_count > 0)
      crst_at_raise = 1'b0;
    if (crst_pending && !crst_at_raise && !crst_at_slot) begin
      if (crst_delay > 0) begin
        crst_delay--;
      end else begin
        crst_pending = 1'b0;
        crst_active  = 1'b1;
        crst_fall    = cycle;
        crst_rise    = cycle + crst_len;
        rst_n        = 1'b0;
        crst_noack_to = 1.0e30;
        phase_hi++;
      end
    end
    if (crst_active && cycle == crst_fall + CRST_EDGES + 1)
      crst_noack_from = $realtime + 4.5 * reg_period_ns;
    if (crst_active && cycle == crst_rise) begin
      rst_n = 1'b1;
    end
    if (crst_active && cycle == crst_rise + CRST_EDGES) begin
      crst_noack_to = $realtime - period_ns;
      crst_active   = 1'b0;
      crst_scan     = 1'b0;
      scan_mode     = 1'b0;
      if (checks_on)
        phase_lo++;
      checks_on     = 1'b1;
      if (node_op_open) begin
        slot_allow = slot_owed + 1;
        slot_owed  = 0;
      end
    end

    ready = key_ready;

    // Results: exactly LATENCY cycles after acceptance and in order. Results
    // due in the two cycles after the synchronized reset rises may still
    // leave, because the partitions register the reset once more.
    if (checks_on && !failed) begin
      if (crst_active && cycle == crst_fall + CRST_EDGES + 2) begin
        while (pending_q.size() > 0 && pending_q[0].due >= cycle) begin
          void'(pending_q.pop_front());
          results_dropped++;
        end
        corr_sum = 0;
      end
      if (res_valid === 1'b1) begin
        if (pending_q.size() == 0 || pending_q[0].due != cycle)
          fail($sformatf("res_valid with no result due (tag %04h, queue %0d, head due %0d, cycle %0d)",
                         res_tag, pending_q.size(),
                         pending_q.size() > 0 ? pending_q[0].due : -1, cycle));
        head = pending_q.pop_front();
        check_result(head);
        if (crst_active && cycle >= crst_fall + CRST_EDGES)
          results_kept++;
        if (LATENCY > max_latency)
          max_latency = LATENCY;
      end else if (res_valid !== 1'b0) begin
        fail("res_valid unknown");
      end else if (pending_q.size() > 0 && pending_q[0].due == cycle) begin
        if (crst_active && cycle >= crst_fall + CRST_EDGES && cycle <= crst_fall + CRST_EDGES + 1) begin
          void'(pending_q.pop_front());
          results_dropped++;
        end
        else
          fail($sformatf("missing result for key %0d tag %04h accepted in cycle %0d",
                         pending_q[0].index, pending_q[0].tag, pending_q[0].due - LATENCY));
      end

      // Result fields hold the last result while res_valid is low, across a
      // core reset too
      if (res_valid === 1'b1) begin
        held_seen  = 1'b1;
        held_rule  = res_rule;
        held_tag   = res_tag;
        held_error = res_error;
      end else if (held_seen && (res_rule !== held_rule || res_tag !== held_tag ||
                                 res_error !== held_error)) begin
        fail($sformatf("result fields changed without res_valid (tag %04h rule %04h error %0d, held %04h %04h %0d, cycle %0d)",
                       res_tag, res_rule, res_error, held_tag, held_rule, held_error, cycle));
      end

      // key_ready: low during core reset, otherwise low only once per node op
      if (in_core_reset(cycle)) begin
        if (ready !== 1'b0)
          fail($sformatf("key_ready high in core reset (cycle %0d, reset %0d..%0d)",
                         cycle, crst_fall, crst_rise));
      end else if (ready !== 1'b1) begin
        if (slot_owed > 0) begin
          slot_owed--;
          crst_at_slot = 1'b0;
          if (timed_probe) begin
            timed_offset = cycle - 1 - timed_capture;
            timed_known  = 1'b1;
            timed_probe  = 1'b0;
          end
          if (window_on)
            window_slots++;
        end else if (slot_allow > 0) begin
          slot_allow--;
          if (window_on)
            window_slots++;
        end else begin
          fail($sformatf("key_ready low without a node operation (cycle %0d)", cycle));
        end
      end

      if (window_on) begin
        window_cycles++;
      end
    end

    // Next key, driven for the rising edge that ends this cycle
    if (src_mode == 0)
      cur_valid = 1'b0;
    if (!cur_valid && src_mode != 0 && src_left != 0) begin
      cur_valid = 1'b1;
      cur_index = src_next;
      src_next++;
      if (src_next >= src_start + src_count)
        src_next = src_start;
      if (src_left > 0)
        src_left--;
    end
    key_valid = cur_valid;
    if (cur_valid) begin
      key_data = key_mem[cur_index];
      key_tag  = tag_of(seq);
    end

    // Acceptance at that edge
    if (cur_valid && ready === 1'b1 && checks_on) begin
      head.due   = cycle + LATENCY;
      head.tag   = key_tag;
      head.index = cur_index;
      head.lo    = phase_lo;
      head.hi    = phase_hi;
      if (split_on) begin
        if (cycle < split_cycle)
          head.hi = split_phase - 1;
        else
          head.lo = split_phase;
        if (cycle == split_cycle)
          split_hit = 1'b1;
      end
      pending_q.push_back(head);
      seq++;
      cur_valid = 1'b0;
      if (window_on)
        window_keys++;
    end
  end

  // ==========================================================================
  // Register side (everything on the falling edge of reg_clk)
  // ==========================================================================
  longint reg_cycle;
  bit     ack_prev;
  bit     req_at_posedge;
  bit     access_write;
  real    idle_edge_time;

  always @(posedge reg_clk)
    req_at_posedge <= reg_req;

  // Cycle of the first clk rising edge after the reg_clk edge that takes a
  // request raised now. A request within 5% of a clk period of that edge is
  // not safe to time.
  function automatic longint capture_cycle(output bit safe);
    real position;
    real fraction;
    position = ($realtime + reg_period_ns / 2.0) / period_ns - 0.5;
    fraction = position - $floor(position);
    safe     = fraction > 0.05 && fraction < 0.95;
    return longint'($floor(position)) + 1;
  endfunction

  // Register-port reset pin and port checks
  always @(negedge reg_clk) begin
    reg_cycle++;
    if (rrst_pending && rrst_at_raise && raise_count > 0)
      rrst_at_raise = 1'b0;
    if (rrst_pending && !rrst_at_raise) begin
      if (rrst_delay > 0) begin
        rrst_delay--;
      end else begin
        rrst_pending = 1'b0;
        rrst_active  = 1'b1;
        rrst_fall    = reg_cycle;
        rrst_rise    = reg_cycle + rrst_len;
        reg_rst_n    = 1'b0;
      end
    end
    if (rrst_active && reg_cycle == rrst_rise)
      reg_rst_n = 1'b1;
    if (rrst_active && reg_cycle == rrst_rise + 2) begin
      rrst_active   = 1'b0;
      reg_checks_on = 1'b1;
      slot_allow    = 0;
    end

    if (reg_checks_on && !failed) begin
      if (rrst_active && reg_cycle >= rrst_fall + 3) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
          fail($sformatf("register port not idle in reset (ack %0d rdata %08h)", reg_ack, reg_rdata));
      end else if (!rrst_active) begin
        if (reg_ack === 1'b1 && !ack_prev && !req_at_posedge)
          fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && ack_prev && req_at_posedge)
          fail("reg_ack fell while the request was high");
        if (reg_ack === 1'b1 && !ack_prev && $realtime > crst_noack_from && $realtime < crst_noack_to)
          fail("reg_ack rose while the core was in reset");
        if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h without an acknowledge", reg_rdata));
        if (reg_ack === 1'b1 && access_write && reg_rdata !== 32'h0)
          fail($sformatf("reg_rdata %08h after a write", reg_rdata));
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
          fail("reg_ack unknown");
      end
    end
    ack_prev = (reg_ack === 1'b1);
  end

  // One access of a fast four-phase master: the request rises in the same
  // half cycle in which reg_ack is seen low, and falls in the one in which
  // it is seen high.
  task automatic reg_access(input bit write, input logic [15:0] addr,
                            input logic [31:0] data, input bit phase,
                            input bit may_abandon, output logic [31:0] rdata,
                            output bit abandoned, input bit timed = 1'b0);
    bit     node_op;
    bit     safe;
    int     waited;
    int     level;
    longint capture;
    longint clear_cycle;
    abandoned = 1'b0;
    rdata     = 32'h0;
    if ($realtime != idle_edge_time)
      @(negedge reg_clk);
    while (rrst_active || rrst_pending && !rrst_at_raise || reg_ack !== 1'b0)
      @(negedge reg_clk);

    node_op = write && addr == 16'(REG_COMMAND) && (data[2:0] == 3'd1 || data[2:0] == 3'd2);
    if (timed) begin
      capture = capture_cycle(safe);
      while (!safe) begin
        @(negedge reg_clk);
        capture = capture_cycle(safe);
      end
    end
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = data;
    access_write = write;
    reg_req      = 1'b1;
    raise_count++;
    if (phase)
      phase_hi++;
    if (node_op) begin
      slot_owed++;
      node_op_open = 1'b1;
    end

    // Timed command
    if (timed && node_op) begin
      timed_probe   = 1'b1;
      timed_capture = capture;
    end else if (timed) begin
      level = int'(data[5:3]);
      if (!write || addr != 16'(REG_COMMAND) || data[2:0] != 3'(OP_CMD_ALLOC) ||
          !timed_known || !phase)
        fail("timed access is not an ALLOC that opens a phase after a timed WRITE or READ");

      // A near level holds the command two cycles after the hub register and
      // a far level three, and the two-cycle search clears the block at the
      // edge that ends the second cycle after that. Stage A of level L is
      // 3 + 4L cycles after acceptance, one more behind the turn.
      clear_cycle = capture + timed_offset + 4;
      if (level == 0 || level == 3 || level == 4 || level == 7)
        clear_cycle++;
      split_cycle = clear_cycle - 3 - 4 * level - (level >= 4 ? 1 : 0);
      split_phase = phase_hi;
      split_hit   = 1'b0;
      split_on    = 1'b1;
      if (split_cycle <= cycle + 1)
        fail("timed ALLOC clears its block before the split can be set");
    end

    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (rrst_active) begin
        abandoned = 1'b1;
        break;
      end
      if (reg_ack === 1'b1)
        break;
    end

    if (abandoned) begin
      reg_req = 1'b0;
      if (!may_abandon)
        fail($sformatf("access to %04h abandoned by a register-port reset", addr));
      slot_allow += slot_owed;
      slot_owed    = 0;
      node_op_open = 1'b0;
      if (phase)
        phase_lo++;
      while (rrst_active)
        @(negedge reg_clk);
    end else begin
      rdata = reg_rdata;
      reg_req = 1'b0;
      if (split_on) begin
        if (!split_hit)
          fail("no key accepted in the cycle that meets the timed ALLOC's clear");
        split_on = 1'b0;
      end
      if (phase)
        phase_lo++;
      if (node_op && slot_owed != 0)
        fail($sformatf("node operation %08h acknowledged without taking a key slot", data));
      node_op_open = 1'b0;
      slot_allow   = 0;
      if (waited < ack_min)
        ack_min = waited;
      if (waited > ack_max)
        ack_max = waited;
      forever begin
        @(negedge reg_clk);
        if (rrst_active) begin
          while (rrst_active)
            @(negedge reg_clk);
          break;
        end
        if (reg_ack === 1'b0)
          break;
      end
    end
    access_write   = 1'b0;
    idle_edge_time = $realtime;
  endtask

  // A read whose request stays high after reg_ack, then reg_rst_n in the
  // next half cycle. reg_ack must hold over the first reg_clk edge, which the
  // synchronizer absorbs, and fall at that edge in scan mode.
  task automatic ack_reset(input bit scan, input logic [15:0] addr);
    if ($realtime != idle_edge_time)
      @(negedge reg_clk);
    while (rrst_active || rrst_pending || reg_ack !== 1'b0)
      @(negedge reg_clk);
    reg_write    = 1'b0;
    reg_addr     = addr;
    reg_wdata    = 32'h0;
    access_write = 1'b0;
    reg_req      = 1'b1;
    raise_count++;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b1 && !failed);

    // A quarter period on, so that the reset bookkeeping of this edge is done
    #(reg_period_ns / 4.0);
    scan_mode   = scan;
    reg_rst_n   = 1'b0;
    rrst_fall   = reg_cycle;
    rrst_rise   = reg_cycle + RRST_MIN + 1;
    rrst_active = 1'b1;
    @(negedge reg_clk);
    if (scan && reg_ack !== 1'b0)
      fail("reg_ack still high one reg_clk edge after reg_rst_n fell in scan mode");
    if (!scan && reg_ack !== 1'b1)
      fail("reg_ack fell one reg_clk edge after reg_rst_n fell, inside the synchronizer delay");
    reg_req = 1'b0;
    while (rrst_active)
      @(negedge reg_clk);
    scan_mode      = 1'b0;
    idle_edge_time = $realtime;
  endtask

  // ==========================================================================
  // Program interpreter
  // ==========================================================================
  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_drained();
    longint start;
    start = cycle;
    while (pending_q.size() != 0 || cur_valid) begin
      @(negedge clk);
      if (cycle - start > 100000)
        fail("keys never drained");
    end
    @(negedge clk);
  endtask

  task automatic start_keys(input int mode, input int start, input int count);
    src_start = start;
    src_count = count;
    src_next  = start;
    src_left  = mode == 1 ? count : -1;
    src_mode  = mode;
    if (start + count > num_keys)
      fail("key range outside the key table");
  endtask

  task automatic run_program();
    int          pc;
    logic [127:0] word;
    logic [7:0]  op;
    logic [7:0]  flags;
    logic [15:0] addr;
    logic [31:0] alt;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          abandoned;
    int          polls;
    longint      idle_from;

    pc = 0;
    forever begin
      word  = prog_mem[pc];
      op    = word[127:120];
      flags = word[119:112];
      addr  = word[111:96];
      alt   = word[95:64];
      mask  = word[63:32];
      data  = word[31:0];
      pc++;
      if (failed)
        return;
      case (op)
        OP_END: return;

        OP_CONFIG: begin
          num_phases = int'(addr);
          num_keys   = int'(data);
          if (num_keys * num_phases > MAX_EXP || num_keys > MAX_KEYS)
            fail("case tables too large");
        end

        OP_WR: begin
          if (flags & FLAG_AT_RAISE) fail("bad op flags");
          reg_access(1'b1, addr, data, (flags & FLAG_PHASE) != 0,
                     (flags & FLAG_ABANDON) != 0, rdata, abandoned,
                     (flags & FLAG_TIMED) != 0);
        end

        OP_RD: begin
          reg_access(1'b0, addr, 32'h0, (flags & FLAG_PHASE) != 0,
                     (flags & FLAG_ABANDON) != 0, rdata, abandoned);
          if (!abandoned && (rdata & mask) != data && (rdata & mask) != alt)
            fail($sformatf("op %0d: read %04h gave %08h, expected %08h (or %08h) under mask %08h",
                           pc - 1, addr, rdata, data, alt, mask));
          if (flags & FLAG_SHOW)
            $display("NOTE op %0d: read %04h gave %08h", pc - 1, addr, rdata);
        end

        OP_POLL: begin
          polls = 0;
          do begin
            reg_access(1'b0, addr, 32'h0, 1'b0, 1'b0, rdata, abandoned);
            polls++;
            if (polls > 400)
              fail($sformatf("op %0d: poll of %04h stuck at %08h", pc - 1, addr, rdata));
          end while ((rdata & mask) != data);
          if (flags & FLAG_PHASE) begin
            phase_hi++;
            phase_lo++;
          end
        end

        OP_KEYS: begin
          start_keys(1, int'(addr), int'(data));
          while (src_left != 0 || cur_valid)
            @(negedge clk);
          src_mode = 0;
          wait_drained();
        end

        OP_STREAM: start_keys(2, int'(addr), int'(data));

        OP_STOP: begin
          src_mode = 0;
          @(negedge clk);
          if (data != 0)
            wait_drained();
        end

        OP_WAIT: wait_cycles(longint'(data));

        OP_CORR: begin
          wait_drained();
          reg_access(1'b0, 16'(REG_CORR), 32'h0, 1'b0, 1'b0, rdata, abandoned);
          if (rdata != 32'(corr_sum))
            fail($sformatf("op %0d: CORRECTED %0d, expected %0d", pc - 1, rdata, corr_sum));
        end

        OP_WINDOW: begin
          @(negedge clk);
          if (data != 0) begin
            window_on     = 1'b1;
            window_cycles = 0;
            window_keys   = 0;
            window_slots  = 0;
            max_latency   = 0;
          end else begin
            while (window_cycles < longint'(mask))
              @(negedge clk);
            window_on   = 1'b0;
            window_done = 1'b1;
            window_pct  = 100.0 * real'(window_keys + window_slots) / real'(window_cycles);
            $display("NOTE window %0d cycles, %0d keys, %0d node slots",
                     window_cycles, window_keys, window_slots);
          end
        end

        OP_CRST: begin
          if (flags & FLAG_SCAN) begin
            if (src_mode != 0 || pending_q.size() != 0 || (flags & FLAG_AT_RAISE))
              fail("scan-mode core reset needs an idle key stream");
            @(negedge clk);
            scan_mode = 1'b1;
            crst_scan = 1'b1;
          end
          crst_len      = int'(data);
          crst_delay    = int'(alt);
          crst_at_raise = (flags & FLAG_AT_RAISE) != 0;
          crst_at_slot  = (flags & FLAG_AT_SLOT) != 0;
          raise_count   = 0;
          crst_pending  = 1'b1;
          if (!crst_at_raise && !crst_at_slot) begin
            while (crst_pending)
              @(negedge clk);
          end
        end

        OP_RRST: begin
          rrst_len      = int'(data);
          rrst_delay    = int'(alt);
          rrst_at_raise = (flags & FLAG_AT_RAISE) != 0;
          raise_count   = 0;
          rrst_pending  = 1'b1;
          if (!rrst_at_raise) begin
            while (rrst_pending)
              @(negedge reg_clk);
          end
        end

        OP_WAITRST: begin
          while (crst_pending || crst_active)
            @(negedge clk);
          if (rrst_pending || rrst_active) begin
            while (rrst_pending || rrst_active)
              @(negedge reg_clk);
            idle_edge_time = $realtime;
          end
        end

        OP_IDLE: begin
          wait_drained();
          $display("FIGURE idle_start_ns %0.3f", $realtime);
          idle_from = cycle;
          while (cycle - idle_from < longint'(data)) begin
            @(negedge clk);
            if (res_valid !== 1'b0 || key_ready !== 1'b1 || reg_ack !== 1'b0)
              fail("activity at the outputs while idle");
          end
          $display("FIGURE idle_end_ns %0.3f", $realtime);
        end

        OP_NOTE: $display("NOTE step %0d at %0.3f ns", data, $realtime);

        OP_ACKRST: ack_reset((flags & FLAG_SCAN) != 0, addr);

        default: fail($sformatf("unknown op %02h at %0d", op, pc - 1));
      endcase
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  real deadline_ns;

  initial begin
    deadline_ns = 50000.0;
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns)
        fail($sformatf("watchdog at %0.0f ns", deadline_ns));
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    logic [31:0] id_word;
    bit          abandoned;
    string       folder;
    int          watchdog_us;

    failed         = 1'b0;
    cycle          = 0;
    reg_cycle      = 0;
    seq            = 0;
    phase_lo       = 0;
    phase_hi       = 0;
    min_phase      = 0;
    slot_owed      = 0;
    slot_allow     = 0;
    node_op_open   = 1'b0;
    timed_probe    = 1'b0;
    timed_known    = 1'b0;
    timed_capture  = 0;
    timed_offset   = 0;
    split_on       = 1'b0;
    split_hit      = 1'b0;
    split_cycle    = 0;
    split_phase    = 0;
    crst_pending   = 1'b0;
    crst_at_raise  = 1'b0;
    crst_at_slot   = 1'b0;
    crst_scan      = 1'b0;
    crst_delay     = 0;
    crst_len       = 0;
    crst_noack_from = 1.0e30;
    crst_noack_to  = 0.0;
    rrst_pending   = 1'b0;
    rrst_at_raise  = 1'b0;
    rrst_delay     = 0;
    rrst_len       = 0;
    raise_count    = 0;
    checks_on      = 1'b0;
    reg_checks_on  = 1'b0;
    src_mode       = 0;
    src_left       = 0;
    cur_valid      = 1'b0;
    cur_index      = 0;
    window_on      = 1'b0;
    window_done    = 1'b0;
    window_cycles  = 0;
    window_keys    = 0;
    window_slots   = 0;
    max_latency    = 0;
    corr_sum       = 0;
    results_seen   = 0;
    results_open   = 0;
    results_dropped = 0;
    results_kept   = 0;
    results_late   = 0;
    held_seen      = 1'b0;
    ack_min        = 1000000;
    ack_max        = 0;
    ack_prev       = 1'b0;
    access_write   = 1'b0;
    idle_edge_time = -1.0;
    num_keys       = 1;
    num_phases     = 1;
    pending_q.delete();

    key_valid = 1'b0;
    key_data  = '0;
    key_tag   = '0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Both resets at their minimum lengths from the power-up state
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    crst_active = 1'b1;
    crst_fall  = -8;
    crst_rise  = CRST_MIN;
    rrst_active = 1'b1;
    rrst_fall  = -8;
    rrst_rise  = RRST_MIN;

    while (crst_active || rrst_active)
      @(negedge reg_clk);

    // Built NUM_BOUNDS selects the case set
    reg_access(1'b0, 16'h0000, 32'h0, 1'b0, 1'b0, id_word, abandoned);
    num_bounds = int'(id_word[15:8]);
    if (id_word[31:16] != 16'h0AC1 || id_word[7:0] != 8'h01 ||
        num_bounds < 8 || num_bounds > 12)
      fail($sformatf("ID register %08h", id_word));
    folder = $sformatf("tests/cases/nb%02d/%s", num_bounds, test_name);
    $display("NOTE test %s, NUM_BOUNDS %0d, clk period %0.3f ns", test_name,
             num_bounds, period_ns);
    prog_mem[0] = '0;
    $readmemh({folder, ".prog"}, prog_mem);
    $readmemh({folder, ".keys"}, key_mem);
    if (prog_mem[0][127:120] != OP_CONFIG)
      fail($sformatf("no case program %s.prog", folder));
    num_keys   = int'(prog_mem[0][31:0]);
    num_phases = int'(prog_mem[0][111:96]);
    $readmemh({folder, ".exp"}, exp_mem, 0, num_keys * num_phases - 1);
    watchdog_us = int'(prog_mem[0][95:64]);

    deadline_ns = real'(watchdog_us) * 1000.0;

    run_program();

    // Closing checks
    src_mode = 0;
    wait_drained();
    wait_cycles(LATENCY + 4);
    if (slot_owed != 0)
      fail("node operation never took its key slot");
    if (results_seen == 0)
      fail("no result was checked");
    if (window_done) begin
      $display("FIGURE lookup_slots_pct %0.2f", window_pct);
      $display("FIGURE lookup_latency_cycles %0d", max_latency);
    end
    $display("NOTE %0d results checked, %0d clk cycles", results_seen, cycle);
    $display("NOTE %0d results around an update, %0d of them in the later phase",
             results_open, results_late);
    if (results_dropped + results_kept > 0)
      $display("NOTE core resets discarded %0d keys, %0d results left after the reset rose",
               results_dropped, results_kept);
    $display("NOTE register access %0d to %0d reg_clk cycles from request to acknowledge",
             ack_min, ack_max);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
