// ============================================================================
// acl_port_reset_tb.sv : register-port reset across withheld requests
// ============================================================================
`timescale 1ns/1fs

module acl_port_reset_tb;
  import acl_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CLK_PERIOD  = 0.909;
  localparam real REG_PERIOD  = 4.0;
  localparam int  LATENCY     = 36;
  localparam int  RRST_LEN    = 32;
  localparam int  TRIALS      = 16;
  localparam int  LAST_DELAY  = 7;
  localparam int  ACK_LIMIT   = 400;
  localparam int  POLL_LIMIT  = 200;
  localparam int  SPARE_LEVEL = 7;
  localparam int  LEVEL_NODES = 512;

  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_STATUS  = 16'h0001;
  localparam logic [15:0] REG_COMMIT  = 16'h0002;
  localparam logic [15:0] REG_COMMAND = 16'h0003;
  localparam logic [15:0] REG_ALLOC   = 16'h0004;

  localparam logic [31:0] ID_VALUE    = {16'h0AC1, 8'(NUM_BOUNDS), 8'h01};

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
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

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
  // Verdict
  // ==========================================================================
  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  bit          finished = 1'b0;
  int          trial_number = -1;

  task automatic finish_run(input string verdict);
    if (!finished) begin
      finished = 1'b1;
      $display("%s", verdict);
      $finish;
    end
  endtask

  task automatic fail(input string reason);
    string place;
    place = trial_number < 0 ? "" : $sformatf("trial %0d: ", trial_number);
    finish_run($sformatf("BENCH FAIL: %s: %s%s (%0.3f ns)", test_name, place, reason, $realtime));
  endtask

  initial begin
    #(400000.0);
    fail("watchdog");
  end

  // ==========================================================================
  // Seed and clocks
  // ==========================================================================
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

  real clk_period;

  // Both clocks start at a phase taken from the seed
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("clk_ns=%f", clk_period))
      clk_period = CLK_PERIOD;
    rng_state = scramble(seed) | 32'h1;
    #(real'(scramble(seed) % 909) * 0.001 + 0.1);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(real'(scramble(seed ^ 32'h0000_51ED) % 4000) * 0.001 + 0.1);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Key stream and result count
  // ==========================================================================
  // Keys are offered in every cycle, so every commit meets keys of the old
  // epoch in flight and a RETIRE or second COMMIT behind it is withheld.
  // The register-port reset must disturb no lookup, so every accepted key
  // must give one result.
  bit     keys_on = 1'b0;
  longint accepted = 0;
  longint results  = 0;

  always @(posedge clk) begin
    if (key_valid === 1'b1 && key_ready === 1'b1)
      accepted++;
    if (res_valid === 1'b1)
      results++;
  end

  always @(negedge clk) begin
    if (key_valid && key_ready === 1'b1) begin
      key_data = {10{next_random()}};
      key_tag  = key_tag + 16'd1;
    end
    key_valid = keys_on;
  end

  // ==========================================================================
  // Register accesses (falling edge of reg_clk)
  // ==========================================================================
  task automatic wait_ack(input logic level, input string what);
    int waited;
    waited = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack not %0d after %0d reg_clk cycles, %s", level, ACK_LIMIT, what));
        return;
      end
    end
  endtask

  // A fast four-phase master: the request rises in the half cycle in which
  // reg_ack is seen low after the last access, so that a request behind a
  // commit reaches the hub while the old epoch still drains
  real idle_edge_time = -1.0;

  task automatic start_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    if ($realtime != idle_edge_time)
      @(negedge reg_clk);
    wait_ack(1'b0, $sformatf("before the access to %04h", addr));
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? data : 32'h0;
    reg_req   = 1'b1;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    start_access(write, addr, data);
    @(negedge reg_clk);
    wait_ack(1'b1, $sformatf("for the access to %04h", addr));
    rdata   = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
    wait_ack(1'b0, $sformatf("after the access to %04h", addr));
    idle_edge_time = $realtime;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  // A write whose request is abandoned by reg_rst_n, which falls delay + 1
  // reg_clk cycles after the request rises and holds for RRST_LEN cycles.
  // The request falls with the reset pin. A write acknowledged before then
  // ends as usual, and the reset follows on an idle port.
  int answered = 0;

  task automatic abandoned_write(input logic [15:0] addr, input logic [31:0] data,
                                 input int delay, output bit acknowledged);
    acknowledged = 1'b0;
    start_access(1'b1, addr, data);
    for (int edge_count = 0; edge_count <= delay; edge_count++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        answered++;
        acknowledged = 1'b1;
        reg_req      = 1'b0;
        @(negedge reg_clk);
        wait_ack(1'b0, $sformatf("after the access to %04h", addr));
        break;
      end
    end
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (RRST_LEN) @(negedge reg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("register port not idle in reset (ack %0d rdata %08h)", reg_ack, reg_rdata));
    reg_rst_n = 1'b1;
  endtask

  function automatic logic [31:0] command_word(input logic [2:0] op, input int level,
                                               input int node, input int size);
    return {14'h0, 3'(size), 9'(node), 3'(level), op};
  endfunction

  task automatic alloc_node(output int base);
    logic [31:0] result;
    write_reg(REG_COMMAND, command_word(OP_ALLOC, SPARE_LEVEL, 0, 0));
    read_reg(REG_ALLOC, result);
    if (result[31])
      fail("ALLOC of one node failed");
    base = int'(result[8:0]);
  endtask

  task automatic poll_fold(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < POLL_LIMIT && !finished);
    if (status[2])
      fail($sformatf("commit never folded, STATUS %08h after %0d polls", status, polls));
  endtask

  task automatic check_id();
    logic [31:0] value;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first access after the reset: ID read gave %08h, expected %08h", value, ID_VALUE));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int dropped  = 0;
  int executed = 0;

  // Lowest free node of the spare level, from the bench's own allocation map
  bit node_taken [LEVEL_NODES];

  function automatic int lowest_free();
    for (int node = 0; node < LEVEL_NODES; node++)
      if (!node_taken[node])
        return node;
    return -1;
  endfunction

  // RETIRE of a spare node behind a commit. A dropped RETIRE leaves the node
  // allocated after the next commit's FOLD, and one that ran frees it, so
  // the next ALLOC returns another node or the spare itself.
  task automatic retire_trial(input int delay);
    int          spare;
    int          next;
    bit          acknowledged;
    logic [31:0] status;
    alloc_node(spare);
    if (spare != lowest_free())
      fail($sformatf("ALLOC gave node %0d, expected the lowest free node %0d", spare, lowest_free()));
    node_taken[spare] = 1'b1;
    write_reg(REG_COMMIT, 32'(trial_number));
    abandoned_write(REG_COMMAND, command_word(OP_RETIRE, SPARE_LEVEL, spare, 0), delay, acknowledged);
    check_id();
    poll_fold(status);
    write_reg(REG_COMMIT, 32'(trial_number));
    poll_fold(status);
    alloc_node(next);
    if (next == spare) begin
      executed++;
    end else if (next == lowest_free() && !acknowledged) begin
      dropped++;
      node_taken[next] = 1'b1;
    end else begin
      fail($sformatf("ALLOC after the RETIRE of node %0d gave node %0d, expected %0d (RETIRE ran) or %0d (dropped, %s)",
                     spare, next, spare, lowest_free(),
                     acknowledged ? "not allowed after its acknowledge" : "allowed"));
    end
  endtask

  // Second COMMIT behind a commit. STATUS shows which root and epoch are live
  // once the engine has folded.
  task automatic commit_trial(input int delay, inout logic [3:0] epoch);
    int          first;
    int          second;
    bit          acknowledged;
    logic [31:0] status;
    first  = (2 * trial_number) % LEVEL_NODES;
    second = first + 1;
    write_reg(REG_COMMIT, 32'(first));
    abandoned_write(REG_COMMIT, 32'(second), delay, acknowledged);
    check_id();
    poll_fold(status);
    if (status[7:4] == epoch + 4'd2 && int'(status[16:8]) == second) begin
      executed++;
    end else if (status[7:4] == epoch + 4'd1 && int'(status[16:8]) == first && !acknowledged) begin
      dropped++;
    end else begin
      fail($sformatf("STATUS %08h after commits of roots %0d and %0d from epoch %0d", status, first,
                     second, epoch));
    end
    epoch = status[7:4];
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    logic [31:0] status;
    logic [3:0]  epoch;
    int          delay;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "retire";
    if (test_name != "retire" && test_name != "commit")
      fail("unknown test");

    // Both resets from power-up, then an idle port
    repeat (RRST_LEN) @(negedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    check_id();
    read_reg(REG_STATUS, status);
    epoch   = status[7:4];
    keys_on = 1'b1;
    repeat (LATENCY) @(negedge clk);

    // Reset pin one to LAST_DELAY + 1 reg_clk cycles after the request, at
    // a clk phase that moves from trial to trial
    for (trial_number = 0; trial_number < TRIALS && !finished; trial_number++) begin
      delay = trial_number % (LAST_DELAY + 1);
      if (test_name == "retire")
        retire_trial(delay);
      else
        commit_trial(delay, epoch);
      repeat (next_random() % 8) @(negedge clk);
    end
    trial_number = -1;

    // Every accepted key gives one result
    keys_on = 1'b0;
    repeat (LATENCY + 8) @(negedge clk);
    if (results != accepted)
      fail($sformatf("%0d keys accepted, %0d results", accepted, results));
    $display("NOTE %s: %0d trials, %0d dropped, %0d executed (%0d acknowledged before the reset), %0d keys",
             test_name, TRIALS, dropped, executed, answered, accepted);

    // The sweep must cross the release of the withheld request
    if (dropped == 0)
      fail("no trial dropped the withheld request, so the sweep never met one");
    if (executed == 0)
      fail("no trial executed the request, so the sweep never reached its release");
    finish_run("BENCH PASS");
  end

endmodule
