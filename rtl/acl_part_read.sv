// ============================================================================
// acl_part_read.sv : bank select and read register
// ============================================================================
module acl_part_read
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Macro outputs by bank
  input  logic [NODE_WORD-1:0]   bank0_word,
  input  logic [NODE_WORD-1:0]   bank1_word,

  // Stage A registers
  input  logic                   a_valid,
  input  logic [KEY_WIDTH-1:0]   a_key,
  input  logic [TAG_WIDTH-1:0]   a_tag,
  input  logic [EPOCH_WIDTH-1:0] a_epoch,
  input  logic                   a_done,
  input  logic [RULE_WIDTH-1:0]  a_rule,
  input  logic                   a_error,
  input  logic                   a_bank,
  input  logic                   a_read_command,

  // Read registers
  output logic                   rd_valid,
  output logic [KEY_WIDTH-1:0]   rd_key,
  output logic [TAG_WIDTH-1:0]   rd_tag,
  output logic [EPOCH_WIDTH-1:0] rd_epoch,
  output logic                   rd_done,
  output logic [RULE_WIDTH-1:0]  rd_rule,
  output logic                   rd_error,
  output logic                   rd_read_command,
  output logic [NODE_WORD-1:0]   rd_word,
  output logic [13:0]            rd_syndrome,
  output logic [1:0]             rd_parity
);

  logic                 word_load;
  logic [NODE_WORD-1:0] word;
  logic [13:0]          syndrome;
  logic [1:0]           parity;

  assign word_load = (a_valid & ~a_done) | a_read_command;
  assign word      = a_bank ? bank1_word : bank0_word;

  // Check sums of both halves, formed here because this stage has the slack
  for (genvar half = 0; half < 2; half++) begin : g_half
    acl_part_syndrome u_syndrome (
      .word     (word[HALF_WORD*half +: HALF_WORD]),
      .syndrome (syndrome[7*half +: 7]),
      .parity   (parity[half])
    );
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid        <= 1'b0;
      rd_read_command <= 1'b0;
    end else begin
      rd_valid        <= a_valid;
      rd_read_command <= a_read_command;
    end
  end

  // Key bundle
  always_ff @(posedge clk) begin
    if (a_valid) begin
      rd_key   <= a_key;
      rd_tag   <= a_tag;
      rd_epoch <= a_epoch;
      rd_done  <= a_done;
      rd_rule  <= a_rule;
      rd_error <= a_error;
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    if (word_load) begin
      rd_word     <= word;
      rd_syndrome <= syndrome;
      rd_parity   <= parity;
    end
  end

endmodule
