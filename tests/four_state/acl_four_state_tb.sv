// ============================================================================
// acl_four_state_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module acl_four_state_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [319:0] key_data = '0;
  logic [15:0]  key_tag = '0;
  logic         key_ready;
  logic         res_valid;
  logic [15:0]  res_rule;
  logic [15:0]  res_tag;
  logic         res_error;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  integer       unknown = 0;
  integer       checked = 0;

  always #0.4545 clk = ~clk;
  always #2.003 reg_clk = ~reg_clk;

  acl_top dut (.*);

  // Control outputs
  task automatic sample(input string where);
    checked = checked + 1;
    if ((^{key_ready, res_valid, reg_ack}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown < 10)
        $display("UNKNOWN %s at %0t: key_ready=%b res_valid=%b reg_ack=%b", where, $realtime, key_ready, res_valid, reg_ack);
    end
    if (res_valid === 1'b1 && (^{res_error, res_tag, res_rule}) === 1'bx) begin
      unknown = unknown + 1;
      $display("UNKNOWN result at %0t: error=%b tag=%h rule=%h", $realtime, res_error, res_tag, res_rule);
    end
  endtask

  initial begin
    // Both resets at their minimum length, plus the synchronizer
    repeat (16) @(posedge clk);
    repeat (2) @(posedge reg_clk);
    fork
      begin
        repeat (40) @(posedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
      end
    join

    // Idle after reset
    repeat (200) begin
      @(negedge clk);
      sample("idle");
    end

    // One register read and a few keys
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
      end
      begin
        repeat (400) begin
          @(negedge clk);
          sample("register");
        end
      end
    join_any
    @(negedge clk);
    key_valid = 1'b1;
    key_tag = 16'h1234;
    repeat (4) @(negedge clk);
    key_valid = 1'b0;
    repeat (80) begin
      @(negedge clk);
      sample("keys");
    end

    if (unknown == 0 && checked > 350)
      $display("FOUR-STATE PASS: %0d samples, no unknown control output", checked);
    else
      $display("FOUR-STATE FAIL: %0d unknown of %0d samples", unknown, checked);
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
