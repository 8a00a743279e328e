// ============================================================================
// acl_reset_access_tb.sv : core reset swept across register accesses
// ============================================================================
`timescale 1ns/1fs

module acl_reset_access_tb;
  import acl_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CLK_PERIOD   = 0.909;
  localparam real REG_PERIOD   = 4.0;
  localparam int  LATENCY      = 36;
  localparam int  CRST_LEN     = 16;
  localparam int  CRST_EDGES   = 3;
  localparam int  SWEEP_MIN    = 60;
  localparam int  SWEEP_TAIL   = 16;
  localparam int  LATE_TARGET  = 150;
  localparam int  SLOW_HOLD    = 4;
  localparam int  ACK_LIMIT    = 400;
  localparam int  POLL_LIMIT   = 200;
  localparam int  MAX_PHASES   = 8192;
  localparam int  NUM_KEYS     = 16;
  localparam int  LEAVES       = 4;
  localparam int  KEY_FIELD    = 3;
  localparam int  LEAF_SIZE    = $clog2(NUM_BOUNDS + 1);

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_STATUS  = 16'h0001;
  localparam logic [15:0] REG_COMMIT  = 16'h0002;
  localparam logic [15:0] REG_COMMAND = 16'h0003;
  localparam logic [15:0] REG_ALLOC   = 16'h0004;
  localparam logic [15:0] REG_WDATA   = 16'h0010;
  localparam logic [15:0] REG_RDATA   = 16'h0018;

  localparam logic [31:0] ID_VALUE    = {16'h0AC1, 8'(NUM_BOUNDS), 8'h01};
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0006;

  localparam int          ROOT_NODE    = 0;
  localparam int          OTHER_ROOT   = 200;
  localparam int          OTHER_BASE   = 128;
  localparam int          OTHER_SIZE   = 7;
  localparam logic [15:0] OTHER_RULE   = 16'h0200;
  localparam int          ALLOC_LEVEL  = 3;
  localparam int          ALLOC_SIZE   = 3;
  localparam int          RETIRE_LEVEL = 1;
  localparam int          WRITE_LEVEL  = 2;
  localparam int          WRITE_NODE   = 123;
  localparam int          REF_NODE     = 124;

  // Where the request rose against the reset. A request that rises less
  // than one reg_clk period and three clk periods before rst_n rises may
  // reach the core after the reset and be an access of its own. LATE_WINDOW
  // adds two clk periods of margin to that.
  localparam int  MODE_BEFORE = 0;
  localparam int  MODE_EARLY  = 1;
  localparam int  MODE_LATE   = 2;
  localparam int  MODE_AFTER  = 3;
  localparam real LATE_WINDOW = REG_PERIOD + 5.0 * CLK_PERIOD;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [319:0] key_data  = '0;
  logic [15:0]  key_tag   = '0;
  logic         key_ready;
  logic         res_valid;
  logic [15:0]  res_rule;
  logic [15:0]  res_tag;
  logic         res_error;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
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
  // Run state and failure records
  // ==========================================================================
  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  bit          finished = 1'b0;
  real         deadline_ns = 200000.0;

  bit          in_trial;
  bit          trial_failed;
  int          trial_number;
  string       trial_kinds   [$];
  string       trial_details [$];
  string       trial_outcome;

  int          fail_offsets  [$];
  string       fail_kinds    [$];
  string       fail_details  [$];
  int          outcome_offsets [$];
  string       outcome_names   [$];
  int          trials_run;
  int          offset_low;
  int          offset_high;

  // String literals of different lengths through ?: come out padded
  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  task automatic finish_run(input string verdict);
    if (!finished) begin
      finished = 1'b1;
      $display("%s", verdict);
      $finish;
    end
  endtask

  task automatic fatal(input string reason);
    finish_run($sformatf("BENCH FAIL: %s: %s (outside a trial, %0.3f ns)", test_name, reason, $realtime));
  endtask

  // A failure inside a trial is recorded once per kind and the sweep goes on
  task automatic flag(input string kind, input string detail);
    if (finished)
      return;
    if (!in_trial) begin
      fatal($sformatf("%s: %s", kind, detail));
      return;
    end
    trial_failed = 1'b1;
    foreach (trial_kinds[i])
      if (trial_kinds[i] == kind)
        return;
    trial_kinds.push_back(kind);
    trial_details.push_back(detail);
    $display("NOTE trial %0d: %s: %s (%0.3f ns)", trial_number, kind, detail, $realtime);
  endtask

  // ==========================================================================
  // Seed and clocks
  // ==========================================================================
  function automatic int unsigned seed_plusarg();
    int unsigned value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  function automatic int unsigned scramble(input int unsigned value);
    value = value * 32'h9E37_79B1 + 32'h7F4A_7C15;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    return value;
  endfunction

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  // Both clocks start at a phase taken from the seed
  initial begin
    #(real'(scramble(seed_plusarg()) % 909) * 0.001 + 0.1);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(real'(scramble(seed_plusarg() ^ 32'h0000_51ED) % 4000) * 0.001 + 0.1);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Core reset pin and bookkeeping shared with the key side
  // ==========================================================================
  longint cycle;
  real    cycle_time;
  bit     crst_pending;
  int     crst_delay;
  bit     crst_active;
  longint crst_fall;
  longint crst_rise;
  real    crst_rise_time;
  int     reset_count;
  real    noack_from = 1.0e30;
  real    noack_to   = 0.0;
  bit     ready;

  logic [31:0] wdata_shadow [8];

  // A key may take any phase from phase_lo to phase_hi at its acceptance,
  // and the phases of successive results never decrease
  bit          phase_root [MAX_PHASES];
  logic [15:0] phase_rule [MAX_PHASES][LEAVES];
  int          phase_lo;
  int          phase_hi;
  int          min_phase;

  task automatic open_phase(input bit root, input logic [LEAVES*16-1:0] rules);
    if (phase_hi + 1 >= MAX_PHASES) begin
      fatal("phase table full");
      return;
    end
    phase_hi++;
    phase_root[phase_hi] = root;
    for (int j = 0; j < LEAVES; j++)
      phase_rule[phase_hi][j] = rules[16*j +: 16];
  endtask

  task automatic settle_phase();
    phase_lo = phase_hi;
  endtask

  function automatic bit in_core_reset(input longint c);
    return crst_active && c >= crst_fall + CRST_EDGES && c <= crst_rise + CRST_EDGES - 1;
  endfunction

  // ==========================================================================
  // Key side (falling edge of clk)
  // ==========================================================================
  typedef struct packed {
    longint      due;
    logic [15:0] tag;
    int          index;
    int          lo;
    int          hi;
  } entry_t;

  logic [319:0] key_table [NUM_KEYS];
  int           key_leaf  [NUM_KEYS];
  entry_t       pending_q [$];
  bit           checks_on;
  bit           keys_on;
  bit           cur_valid;
  int           cur_index;
  int           key_next;
  logic [15:0]  tag_next;
  longint       results_checked;
  longint       results_dropped;

  function automatic string expect_text(input int lo, input int hi, input int index);
    string text;
    text = "";
    for (int p = lo; p <= hi; p++) begin
      if (text != "")
        text = {text, " or "};
      if (phase_root[p])
        text = {text, $sformatf("rule %04h", phase_rule[p][key_leaf[index]])};
      else
        text = {text, "res_error"};
    end
    return text;
  endfunction

  task automatic check_result(input entry_t head);
    int chosen;
    int first;
    chosen = -1;
    first  = head.lo > min_phase ? head.lo : min_phase;
    if (res_tag !== head.tag) begin
      flag("result out of order", $sformatf("tag %04h, expected %04h", res_tag, head.tag));
      return;
    end
    for (int p = first; p <= head.hi; p++) begin
      if (phase_root[p] && res_error === 1'b0 && res_rule === phase_rule[p][key_leaf[head.index]] ||
          !phase_root[p] && res_error === 1'b1 && res_rule === 16'h0) begin
        chosen = p;
        break;
      end
    end
    if (chosen < 0) begin
      flag(pick(res_error === 1'b1, "lookup returned res_error", "lookup returned a wrong rule"),
           $sformatf("key %0d tag %04h accepted in cycle %0d gave error %0d rule %04h, expected %s",
                     head.index, head.tag, head.due - LATENCY, res_error, res_rule,
                     pick(first <= head.hi, expect_text(first, head.hi, head.index), "an earlier phase")));
      return;
    end
    min_phase = chosen;
    results_checked++;
  endtask

  always @(negedge clk) begin
    entry_t head;
    bit     ready_now;
    cycle++;
    cycle_time = $realtime;

    // Core reset pin
    if (crst_pending) begin
      if (crst_delay > 0) begin
        crst_delay--;
      end else begin
        crst_pending = 1'b0;
        crst_active  = 1'b1;
        crst_fall    = cycle;
        crst_rise    = cycle + CRST_LEN;
        rst_n        = 1'b0;
        noack_from   = 1.0e30;
        noack_to     = 1.0e30;
        reset_count++;
        ready        = 1'b0;
        foreach (wdata_shadow[n])
          wdata_shadow[n] = 32'h0;
        open_phase(1'b0, '0);
        settle_phase();
      end
    end
    if (crst_active && cycle == crst_fall + CRST_EDGES + 1)
      noack_from = $realtime + 4.5 * REG_PERIOD;
    if (crst_active && cycle == crst_rise) begin
      rst_n          = 1'b1;
      crst_rise_time = $realtime;
    end
    if (crst_active && cycle == crst_rise + CRST_EDGES) begin
      noack_to    = $realtime - CLK_PERIOD;
      crst_active = 1'b0;
      checks_on   = 1'b1;
    end

    ready_now = key_ready;

    // Results leave LATENCY cycles after acceptance. The partitions register
    // the reset once more, so results due in the first two cycles of the
    // reset may still leave, and later ones are discarded.
    if (checks_on && !finished) begin
      if (crst_active && cycle == crst_fall + CRST_EDGES + 2) begin
        while (pending_q.size() > 0 && pending_q[0].due >= cycle) begin
          void'(pending_q.pop_front());
          results_dropped++;
        end
      end
      if (res_valid === 1'b1) begin
        if (pending_q.size() == 0 || pending_q[0].due != cycle) begin
          flag("result without a key", $sformatf("tag %04h in cycle %0d", res_tag, cycle));
        end else begin
          head = pending_q.pop_front();
          check_result(head);
        end
      end else if (res_valid !== 1'b0) begin
        flag("res_valid unknown", $sformatf("cycle %0d", cycle));
      end else if (pending_q.size() > 0 && pending_q[0].due == cycle) begin
        head = pending_q.pop_front();
        if (crst_active && cycle >= crst_fall + CRST_EDGES && cycle <= crst_fall + CRST_EDGES + 1)
          results_dropped++;
        else
          flag("result missing", $sformatf("key %0d tag %04h accepted in cycle %0d",
                                           head.index, head.tag, head.due - LATENCY));
      end
      if (in_core_reset(cycle) && ready_now !== 1'b0)
        flag("key_ready high in core reset", $sformatf("cycle %0d", cycle));
    end

    // Next key, offered until it is taken
    if (!keys_on)
      cur_valid = 1'b0;
    if (keys_on && !cur_valid) begin
      cur_valid = 1'b1;
      cur_index = key_next;
      key_next  = (key_next + 1) % NUM_KEYS;
    end
    key_valid = cur_valid;
    if (cur_valid) begin
      key_data = key_table[cur_index];
      key_tag  = tag_next;
    end
    if (cur_valid && ready_now === 1'b1 && checks_on) begin
      head.due   = cycle + LATENCY;
      head.tag   = key_tag;
      head.index = cur_index;
      head.lo    = phase_lo;
      head.hi    = phase_hi;
      pending_q.push_back(head);
      tag_next++;
      cur_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Register port checks (falling edge of reg_clk)
  // ==========================================================================
  longint      reg_cycle;
  bit          port_checks_on;
  bit          req_at_posedge;
  bit          ack_prev;
  logic [31:0] rdata_prev;
  int          ack_rises;

  always @(posedge reg_clk)
    req_at_posedge <= reg_req;

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (port_checks_on && !finished) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        flag("reg_ack unknown", $sformatf("reg_clk cycle %0d", reg_cycle));
      end else if (reg_ack === 1'b1 && !ack_prev) begin
        ack_rises++;
        if (!req_at_posedge)
          flag("reg_ack rose without a request", $sformatf("reg_rdata %08h", reg_rdata));
        else if (ack_rises > 1)
          flag("second acknowledge for one request", $sformatf("rise %0d, reg_rdata %08h", ack_rises, reg_rdata));
        if ($realtime > noack_from && $realtime < noack_to)
          flag("reg_ack rose while the core was in reset",
               $sformatf("reset cycles %0d to %0d", crst_fall, crst_rise));
      end else if (reg_ack === 1'b0 && ack_prev && req_at_posedge) begin
        flag("reg_ack fell while reg_req was high", $sformatf("reg_rdata was %08h", rdata_prev));
      end else if (reg_ack === 1'b1 && ack_prev && reg_rdata !== rdata_prev) begin
        flag("reg_rdata changed while reg_ack was high",
             $sformatf("%08h became %08h", rdata_prev, reg_rdata));
      end
    end
    ack_prev   = reg_ack === 1'b1;
    rdata_prev = reg_rdata;
  end

  // ==========================================================================
  // Register accesses (falling edge of reg_clk)
  // ==========================================================================
  longint               raise_cycle;
  longint               done_cycle;
  bit                   raise_in_reset;
  real                  raise_time;
  real                  ack_time;
  int                   raise_resets;
  bit                   next_root;
  logic [LEAVES*16-1:0] next_rules;

  // A four-phase access. With arm_delay at zero or above the core reset
  // pin falls arm_delay clk cycles after the request rises, and with opens
  // set the request opens the key phase in next_root and next_rules. The
  // request stays high for hold reg_clk cycles after reg_ack is seen.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input int arm_delay = -1,
                            input bit opens = 1'b0, input int hold = 0);
    int waited;
    rdata = 32'h0;
    @(negedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        flag("reg_ack stuck high", $sformatf("before an access to %04h", addr));
        return;
      end
    end

    reg_write      = write;
    reg_addr       = addr;
    reg_wdata      = write ? data : 32'h0;
    reg_req        = 1'b1;
    ack_rises      = 0;
    raise_cycle    = cycle;
    raise_time     = $realtime;
    raise_in_reset = crst_active;
    raise_resets   = reset_count;
    if (arm_delay >= 0) begin
      crst_pending = 1'b1;
      crst_delay   = arm_delay;
    end
    if (opens)
      open_phase(next_root, next_rules);

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT && !finished);
    if (reg_ack !== 1'b1) begin
      flag("no acknowledge", $sformatf("%s of %04h not acknowledged in %0d reg_clk cycles",
                                       pick(write, "write", "read"), addr, ACK_LIMIT));
      reg_req = 1'b0;
      return;
    end
    rdata    = reg_rdata;
    ack_time = $realtime;
    if (opens && !raise_in_reset && reset_count == raise_resets && !crst_active)
      settle_phase();
    repeat (hold) @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT && !finished);
    if (reg_ack !== 1'b0)
      flag("reg_ack stuck high", $sformatf("after the %s of %04h", pick(write, "write", "read"), addr));
    done_cycle = cycle;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    if (addr >= REG_WDATA && addr < REG_WDATA + 8)
      wdata_shadow[addr - REG_WDATA] = data;
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  function automatic logic [31:0] command_word(input logic [2:0] op, input int level,
                                               input int node, input int size);
    return {14'h0, 3'(size), 9'(node), 3'(level), op};
  endfunction

  task automatic command(input logic [2:0] op, input int level, input int node, input int size);
    write_reg(REG_COMMAND, command_word(op, level, node, size));
  endtask

  task automatic alloc(input int level, input int size, output logic [31:0] result);
    command(OP_ALLOC, level, 0, size);
    read_reg(REG_ALLOC, result);
  endtask

  task automatic alloc_expect(input int level, input int size, input int base);
    logic [31:0] result;
    alloc(level, size, result);
    if (result !== 32'(base))
      flag("ALLOC after the reset returned another block",
           $sformatf("level %0d size %0d gave ALLOC %08h, expected base %0d of an all-free level",
                     level, size, result, base));
  endtask

  task automatic load_wdata(input logic [NODE_DATA-1:0] d);
    logic [31:0] word;
    for (int n = 0; n < 8; n++) begin
      word = n == 7 ? {16'h0, d[239:224]} : d[32*n +: 32];
      if (word !== wdata_shadow[n])
        write_reg(REG_WDATA + 16'(n), word);
    end
  endtask

  task automatic write_node(input int level, input int node, input logic [NODE_DATA-1:0] d);
    load_wdata(d);
    command(OP_WRITE, level, node, 0);
  endtask

  task automatic read_node(input int level, input int node, output logic [NODE_WORD-1:0] raw);
    logic [31:0] word;
    command(OP_READ, level, node, 0);
    for (int n = 0; n < 8; n++) begin
      read_reg(REG_RDATA + 16'(n), word);
      raw[32*n +: 32] = word;
    end
  endtask

  task automatic commit_tree(input int root, input bit has_root, input logic [LEAVES*16-1:0] rules);
    logic [31:0] unused;
    next_root  = has_root;
    next_rules = rules;
    reg_access(1'b1, REG_COMMIT, 32'(root), unused, -1, 1'b1);
  endtask

  task automatic poll_fold(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < POLL_LIMIT && !finished);
    if (status[2])
      flag("commit never folded", $sformatf("STATUS %08h after %0d polls", status, polls));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_core_reset();
    crst_pending = 1'b1;
    crst_delay   = 0;
    while (crst_pending || crst_active)
      @(negedge clk);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Trees
  // ==========================================================================
  // The root splits on key field KEY_FIELD with three bounds, so each key
  // walks to one of LEAVES leaves in the first nodes of its level-1 block.
  function automatic logic [NODE_DATA-1:0] root_node(input int child_base);
    logic [NODE_DATA-1:0] d;
    d = '0;
    d[F_FIELD_A +: 5]          = 5'(KEY_FIELD);
    d[F_FIELD_B +: 5]          = 5'(KEY_FIELD);
    d[F_SPLIT +: 4]            = 4'd0;
    d[F_CHILD_BASE +: 9]       = 9'(child_base);
    for (int i = 0; i < MAX_BOUNDS; i++)
      d[F_BOUND + 16*i +: 16]  = i < LEAVES - 1 ? 16'(16'h4000 * (i + 1)) : 16'hFFFF;
    return d;
  endfunction

  function automatic logic [NODE_DATA-1:0] leaf_node(input logic [15:0] rule);
    logic [NODE_DATA-1:0] d;
    d = '0;
    d[F_LEAF]           = 1'b1;
    d[F_RULE +: 16]     = rule;
    return d;
  endfunction

  function automatic logic [LEAVES*16-1:0] same_rules(input logic [15:0] rule);
    return {LEAVES{rule}};
  endfunction

  function automatic logic [LEAVES*16-1:0] serial_rules(input int serial);
    logic [LEAVES*16-1:0] rules;
    for (int j = 0; j < LEAVES; j++)
      rules[16*j +: 16] = 16'h1000 + 16'(serial * LEAVES + j) % 16'h8000;
    return rules;
  endfunction

  task automatic make_keys();
    logic [15:0] value;
    for (int i = 0; i < NUM_KEYS; i++) begin
      key_leaf[i] = i % LEAVES;
      for (int f = 0; f < NUM_FIELDS; f++) begin
        value = 16'(next_random());
        if (f == KEY_FIELD)
          value = 16'(16'h4000 * key_leaf[i]) + 16'h0080 + value % 16'h3F00;
        key_table[i][16*f +: 16] = value;
      end
    end
  endtask

  // The tree's blocks from an all-free state
  task automatic allocate_tree(input bit with_other);
    alloc_expect(0, 0, ROOT_NODE);
    if (with_other)
      alloc_expect(0, OTHER_SIZE, OTHER_BASE);
    alloc_expect(RETIRE_LEVEL, LEAF_SIZE, 0);
  endtask

  task automatic write_tree(input logic [LEAVES*16-1:0] rules);
    for (int j = 0; j < LEAVES; j++)
      write_node(RETIRE_LEVEL, j, leaf_node(rules[16*j +: 16]));
    write_node(0, ROOT_NODE, root_node(0));
  endtask

  task automatic commit_and_fold(input logic [LEAVES*16-1:0] rules);
    logic [31:0] status;
    logic [31:0] expected;
    commit_tree(ROOT_NODE, 1'b1, rules);
    poll_fold(status);
    expected = 32'h1 | 32'h1 << 4 | 32'(ROOT_NODE) << 8;
    if (!status[2] && status !== expected)
      flag("STATUS after the first commit since the reset",
           $sformatf("%08h, expected %08h (root %0d at epoch 1)", status, expected, ROOT_NODE));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [LEAVES*16-1:0] tree_rules;
  int                   tree_serial;
  logic [NODE_DATA-1:0] old_data;
  logic [NODE_DATA-1:0] new_data;
  logic [NODE_WORD-1:0] old_raw;
  logic [NODE_WORD-1:0] new_raw;
  bit                   refs_known;

  function automatic bit test_keys();
    return test_name == "retire" || test_name == "commit" || test_name == "write";
  endfunction

  function automatic bit test_sweeps_into_reset();
    return test_name == "read_id" || test_name == "alloc" || test_name == "commit";
  endfunction

  function automatic logic [NODE_DATA-1:0] random_node();
    logic [NODE_DATA-1:0] d;
    for (int n = 0; n < 7; n++)
      d[32*n +: 32] = next_random() | 32'h0001_0001;
    d[239:224] = 16'(next_random()) | 16'h0001;
    return d;
  endfunction

  // State that each trial starts from
  task automatic prepare();
    case (test_name)
      "retire": begin
        judge_retire();
      end
      "commit": begin
        allocate_tree(1'b1);
        commit_and_fold(tree_rules);
      end
      "write": begin
        allocate_tree(1'b0);
        commit_and_fold(tree_rules);
        if (!refs_known) begin
          write_node(WRITE_LEVEL, REF_NODE, new_data);
          read_node(WRITE_LEVEL, REF_NODE, new_raw);
          write_node(WRITE_LEVEL, WRITE_NODE, old_data);
          read_node(WRITE_LEVEL, WRITE_NODE, old_raw);
          refs_known = 1'b1;
          if (old_raw == new_raw || new_raw[HALF_DATA-1:0] == '0)
            fatal("reference words of the old and the new node do not differ");
        end else begin
          write_node(WRITE_LEVEL, WRITE_NODE, old_data);
        end
        load_wdata(new_data);
      end
      default: ;
    endcase
    ready = 1'b1;
  endtask

  // The swept access
  task automatic trial_access(input int arm_delay, input int hold, output logic [31:0] rdata);
    case (test_name)
      "read_id": reg_access(1'b0, REG_ID, 32'h0, rdata, arm_delay, 1'b0, hold);
      "alloc":   reg_access(1'b1, REG_COMMAND, command_word(OP_ALLOC, ALLOC_LEVEL, 0, ALLOC_SIZE),
                            rdata, arm_delay, 1'b0, hold);
      "retire":  reg_access(1'b1, REG_COMMAND, command_word(OP_RETIRE, RETIRE_LEVEL, 0, LEAF_SIZE),
                            rdata, arm_delay, 1'b0, hold);
      "write":   reg_access(1'b1, REG_COMMAND, command_word(OP_WRITE, WRITE_LEVEL, WRITE_NODE, 0),
                            rdata, arm_delay, 1'b0, hold);
      "commit": begin
        // Node OTHER_ROOT is allocated only until the next reset
        next_root  = ready;
        next_rules = same_rules(OTHER_RULE);
        reg_access(1'b1, REG_COMMIT, 32'(OTHER_ROOT), rdata, arm_delay, 1'b1, hold);
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic judge_read_id(input logic [31:0] rdata);
    logic [31:0] status;
    if (rdata !== ID_VALUE)
      flag(pick(rdata === 32'h0, "read of ID returned zero", "read of ID returned another value"),
           $sformatf("reg_rdata %08h, expected %08h", rdata, ID_VALUE));
    read_reg(REG_STATUS, status);
    if (status !== 32'h0)
      flag("STATUS after the reset is not 0", $sformatf("%08h", status));
  endtask

  // An ALLOC answered before the reset is not run again. One that the
  // core had not answered runs from the start after the reset, so the trial
  // holds block 0 and the next ALLOC gets the block after it. A reg_ack
  // seen within two reg_clk periods of the pin rising answers a request
  // that the core took before the reset, since one answered after it needs
  // four clk cycles out of reset and three reg_clk edges.
  task automatic judge_alloc(input int mode);
    logic [31:0] result;
    bit          none;
    bit          took;
    bit          answered;
    answered = ack_time < crst_rise_time + 2.0 * REG_PERIOD;
    alloc(ALLOC_LEVEL, ALLOC_SIZE, result);
    none     = result === 32'h0;
    took     = result === 32'(1 << ALLOC_SIZE);
    case (mode)
      MODE_BEFORE: if (answered && !none)
        flag("ALLOC answered before the reset ran again after it",
             $sformatf("the next ALLOC gave %08h (base %0d, failed %0d), expected base 0",
                       result, result[8:0], result[31]));
      else if (!answered && !took)
        flag("ALLOC answered after the reset did not run on the reset state",
             $sformatf("the next ALLOC gave %08h, expected base %0d", result, 1 << ALLOC_SIZE));
      MODE_LATE: if (!none && !took)
        flag("first ALLOC after the reset returned neither base 0 nor the next block",
             $sformatf("ALLOC %08h", result));
      default: if (!took)
        flag("ALLOC that met or followed the reset did not run after it",
             $sformatf("the next ALLOC gave %08h, expected base %0d", result, 1 << ALLOC_SIZE));
    endcase
    trial_outcome = pick(took, "executed after the reset", "no effect");
  endtask

  task automatic judge_commit(input int mode);
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] executed;
    bit          none;
    bit          took;
    executed = 32'h1 | 32'h1 << 4 | 32'(OTHER_ROOT) << 8;
    read_reg(REG_STATUS, status);
    none = status === 32'h0;
    took = (status & ~STATUS_BUSY) === executed;
    case (mode)
      MODE_BEFORE, MODE_EARLY: if (!none)
        flag("STATUS after the reset is not 0",
             $sformatf("%08h (root valid %0d, epoch %0d, root %0d)", status, status[0],
                       status[7:4], status[16:8]));
      MODE_LATE: if (!none && !took)
        flag("STATUS after the reset is neither 0 nor the COMMIT", $sformatf("%08h", status));
      default: if (!took)
        flag("COMMIT raised after the reset did not take effect", $sformatf("STATUS %08h", status));
    endcase
    if (mode != MODE_BEFORE)
      trial_outcome = pick(took, "executed after the reset", "no effect");
    if (trial_failed)
      return;

    // Node OTHER_ROOT is free after the reset, so keys end in res_error
    // whether or not the COMMIT was executed
    if (mode != MODE_BEFORE) begin
      open_phase(1'b0, '0);
      settle_phase();
    end
    wait_cycles(2 * LATENCY + 8);
    read_reg(REG_STATUS, later);
    if ((later & ~STATUS_BUSY) !== (status & ~STATUS_BUSY))
      flag("STATUS changed with no commit", $sformatf("%08h, then %08h", status, later));
    if (took)
      pulse_core_reset();
  endtask

  task automatic judge_retire();
    logic [31:0] spare;
    tree_serial++;
    tree_rules = serial_rules(tree_serial);
    allocate_tree(1'b0);
    if (trial_failed)
      return;
    write_tree(tree_rules);
    commit_and_fold(tree_rules);
    wait_cycles(3 * LATENCY);
    alloc(RETIRE_LEVEL, LEAF_SIZE, spare);
    if (spare[31])
      flag("ALLOC at level 1 after the FOLD failed", $sformatf("ALLOC %08h", spare));
    else if (spare[8:0] == 9'd0)
      flag("ALLOC at level 1 after the FOLD returned the live tree's block",
           $sformatf("ALLOC %08h", spare));
    wait_cycles(LATENCY + 4);
    if (!trial_failed)
      ready = 1'b1;
  endtask

  task automatic judge_write();
    logic [NODE_WORD-1:0] raw;
    logic [NODE_DATA-1:0] data;
    read_node(WRITE_LEVEL, WRITE_NODE, raw);
    data = {raw[128 +: HALF_DATA], raw[0 +: HALF_DATA]};
    data[F_EPOCH +: EPOCH_WIDTH] = '0;
    if (raw === old_raw)
      trial_outcome = "old content";
    else if (raw === new_raw)
      trial_outcome = "data given";
    else if (data === '0)
      flag("node read back as zero data", $sformatf("half 0 %032h, half 1 %032h",
                                                    raw[127:0], raw[255:128]));
    else
      flag("node read back as other data", $sformatf("half 0 %032h, half 1 %032h",
                                                     raw[127:0], raw[255:128]));
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================
  longint access_cycles;

  function automatic string mode_text(input int mode);
    case (mode)
      MODE_BEFORE: return "raised before the reset";
      MODE_EARLY:  return "raised early in the reset";
      MODE_LATE:   return "raised late in the reset";
      default:     return "raised after the reset";
    endcase
  endfunction

  task automatic recover();
    int quiet;
    int waited;
    reg_req = 1'b0;
    quiet   = 0;
    waited  = 0;
    while (quiet < 32 && waited < 1000) begin
      @(negedge reg_clk);
      waited++;
      quiet = reg_ack === 1'b0 ? quiet + 1 : 0;
    end

    // A port that never lets go of its acknowledge is reset as well
    if (quiet < 32) begin
      port_checks_on = 1'b0;
      reg_rst_n      = 1'b0;
      repeat (40) @(negedge reg_clk);
      reg_rst_n      = 1'b1;
      repeat (4) @(negedge reg_clk);
      port_checks_on = 1'b1;
    end
    pulse_core_reset();
  endtask

  // Without reset_first the pin falls target clk cycles after the request
  // rises (offset target). With it the request rises at a reg_clk edge a
  // few cycles ahead, and the pin falls target cycles before that edge
  // (offset -target), so that the offset steps by one clk cycle.
  task automatic trial(input int target, input bit reset_first, input int hold);
    logic [31:0] rdata;
    int          offset;
    int          mode;
    int          steps;
    real         raise_at;
    string       line;

    trial_number++;
    in_trial      = 1'b1;
    trial_failed  = 1'b0;
    trial_outcome = "";
    trial_kinds.delete();
    trial_details.delete();

    if (reset_first) begin
      @(negedge reg_clk);
      steps        = int'($ceil(real'(target + 3) * CLK_PERIOD / REG_PERIOD)) + 1;
      raise_at     = $realtime + real'(steps) * REG_PERIOD;
      crst_delay   = int'($floor((raise_at - cycle_time) / CLK_PERIOD)) - target;
      crst_pending = 1'b1;
      repeat (steps - 1) @(negedge reg_clk);
      trial_access(-1, hold, rdata);
    end else begin
      trial_access(target, hold, rdata);
    end
    while (crst_pending || crst_active)
      @(negedge clk);
    wait_cycles(4);

    offset = int'(crst_fall - raise_cycle - 1);
    if (!reset_first)
      mode = MODE_BEFORE;
    else if (!raise_in_reset)
      mode = MODE_AFTER;
    else if (crst_rise_time - raise_time < LATE_WINDOW)
      mode = MODE_LATE;
    else
      mode = MODE_EARLY;
    access_cycles = done_cycle - raise_cycle;

    if (!trial_failed) begin
      case (test_name)
        "read_id": judge_read_id(rdata);
        "alloc":   judge_alloc(mode);
        "commit":  judge_commit(mode);
        "retire":  judge_retire();
        "write":   judge_write();
        default: ;
      endcase
    end
    if (trial_failed)
      recover();
    if (!ready)
      prepare();

    // Record
    trials_run++;
    if (offset < offset_low)
      offset_low = offset;
    if (offset > offset_high)
      offset_high = offset;
    line = $sformatf("TRIAL %0d offset %0d (%s, request held %0d):", trial_number, offset,
                     mode_text(mode), hold);
    if (trial_failed) begin
      foreach (trial_kinds[i]) begin
        fail_offsets.push_back(offset);
        fail_kinds.push_back(pick(hold == 0, trial_kinds[i],
                                  {trial_kinds[i], $sformatf(" with reg_req held %0d reg_clk cycles", hold)}));
        fail_details.push_back($sformatf("offset %0d: %s", offset, trial_details[i]));
        line = {line, pick(i == 0, " FAIL ", ", "), trial_kinds[i]};
      end
    end else begin
      line = {line, " pass"};
      if (trial_outcome != "") begin
        line = {line, ", ", trial_outcome};
        outcome_offsets.push_back(offset);
        outcome_names.push_back(trial_outcome);
      end
    end
    $display("%s, access %0d cycles", line, access_cycles);
    in_trial = 1'b0;
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================
  function automatic string ranges(input int values [$]);
    string text;
    int    sorted [$];
    int    start;
    sorted = values;
    sorted.sort();
    text = "";
    for (int i = 0; i < sorted.size(); i++) begin
      if (i > 0 && sorted[i] == sorted[i-1])
        continue;
      start = sorted[i];
      while (i + 1 < sorted.size() && (sorted[i+1] == sorted[i] + 1 || sorted[i+1] == sorted[i]))
        i++;
      if (text != "")
        text = {text, ", "};
      if (start == sorted[i])
        text = {text, $sformatf("%0d", start)};
      else
        text = {text, $sformatf("%0d to %0d", start, sorted[i])};
    end
    return text;
  endfunction

  function automatic void add_name(inout string names [$], input string name);
    foreach (names[i])
      if (names[i] == name)
        return;
    names.push_back(name);
  endfunction

  task automatic report();
    string kinds    [$];
    string outcomes [$];
    string verdict;
    int    offsets  [$];

    foreach (fail_kinds[i])
      add_name(kinds, fail_kinds[i]);
    foreach (outcome_names[i])
      add_name(outcomes, outcome_names[i]);

    $display("NOTE %s: %0d trials, offsets %0d to %0d, %0d results checked, %0d dropped by resets",
             test_name, trials_run, offset_low, offset_high, results_checked, results_dropped);
    foreach (outcomes[k]) begin
      offsets.delete();
      foreach (outcome_names[i])
        if (outcome_names[i] == outcomes[k])
          offsets.push_back(outcome_offsets[i]);
      $display("NOTE %s: %s at offsets %s", test_name, outcomes[k], ranges(offsets));
    end

    verdict = "";
    foreach (kinds[k]) begin
      offsets.delete();
      foreach (fail_kinds[i])
        if (fail_kinds[i] == kinds[k]) begin
          if (offsets.size() == 0)
            $display("NOTE %s: %s, first at %s", test_name, kinds[k], fail_details[i]);
          offsets.push_back(fail_offsets[i]);
        end
      if (verdict != "")
        verdict = {verdict, "; "};
      verdict = {verdict, $sformatf("%s at offsets %s (%0d of %0d trials)", kinds[k],
                                    ranges(offsets), offsets.size(), trials_run)};
    end
    if (verdict != "")
      finish_run($sformatf("BENCH FAIL: %s: %s", test_name, verdict));
    else
      finish_run("BENCH PASS");
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > deadline_ns)
        finish_run($sformatf("BENCH FAIL: %s: watchdog at %0.0f ns, trial %0d", test_name,
                             deadline_ns, trial_number));
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    logic [31:0] id_word;
    int          last;
    int          holds [2] = '{0, SLOW_HOLD};

    if (!$value$plusargs("test=%s", test_name))
      test_name = "read_id";
    if (test_name != "read_id" && test_name != "alloc" && test_name != "retire" &&
        test_name != "write" && test_name != "commit")
      fatal($sformatf("unknown test %s", test_name));
    seed      = seed_plusarg();
    rng_state = scramble(seed) | 32'h1;

    cycle           = 0;
    reg_cycle       = 0;
    reset_count     = 0;
    crst_pending    = 1'b0;
    crst_delay      = 0;
    phase_lo        = 0;
    phase_hi        = 0;
    min_phase       = 0;
    phase_root[0]   = 1'b0;
    checks_on       = 1'b0;
    keys_on         = 1'b0;
    cur_valid       = 1'b0;
    key_next        = 0;
    tag_next        = 16'h0;
    results_checked = 0;
    results_dropped = 0;
    port_checks_on  = 1'b0;
    ack_prev        = 1'b0;
    in_trial        = 1'b0;
    trial_number    = 0;
    trials_run      = 0;
    offset_low      = 1 << 30;
    offset_high     = -(1 << 30);
    tree_serial     = 0;
    refs_known      = 1'b0;
    ready           = 1'b0;
    foreach (wdata_shadow[n])
      wdata_shadow[n] = 32'h0;

    make_keys();
    tree_rules = serial_rules(0);
    old_data   = random_node();
    new_data   = random_node();
    for (int n = 0; n < 8; n++)
      if (old_data[32*n +: 16] == new_data[32*n +: 16])
        new_data[32*n +: 16] = ~old_data[32*n +: 16];

    // Both resets from power-up
    crst_active = 1'b1;
    crst_fall   = -8;
    crst_rise   = CRST_LEN;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    repeat (40) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);
    while (crst_active)
      @(negedge clk);
    port_checks_on = 1'b1;
    $display("NOTE test %s, seed %0d, NUM_BOUNDS %0d", test_name, seed, NUM_BOUNDS);

    read_reg(REG_ID, id_word);
    if (id_word !== ID_VALUE)
      fatal($sformatf("ID register %08h, expected %08h", id_word, ID_VALUE));

    // Trees that outlive the resets
    if (test_name == "commit" || test_name == "write")
      write_tree(tree_rules);
    if (test_name == "commit")
      write_node(0, OTHER_ROOT, leaf_node(OTHER_RULE));
    keys_on = test_keys();
    prepare();

    // A fast user and one that holds the request after reg_ack. One access
    // with the reset long after it gives the length of each sweep.
    foreach (holds[h]) begin
      trial(LATE_TARGET, 1'b0, holds[h]);
      last = int'(access_cycles) + SWEEP_TAIL;
      if (last < SWEEP_MIN)
        last = SWEEP_MIN;
      deadline_ns = $realtime + 8000.0 * real'(last + 2 * (CRST_LEN + CRST_EDGES + 4)) + 20000.0;
      for (int target = 0; target <= last; target++)
        trial(target, 1'b0, holds[h]);
    end
    if (test_sweeps_into_reset())
      for (int target = 1; target <= CRST_LEN + CRST_EDGES + 2; target++)
        trial(target, 1'b1, 0);

    keys_on = 1'b0;
    wait_cycles(LATENCY + 8);
    report();
  end

endmodule
