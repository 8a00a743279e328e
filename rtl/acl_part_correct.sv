// ============================================================================
// acl_part_correct.sv : node correction, checks and field select
// ============================================================================
module acl_part_correct
  import acl_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Read registers
  input  logic                         rd_valid,
  input  logic [KEY_WIDTH-1:0]         rd_key,
  input  logic [TAG_WIDTH-1:0]         rd_tag,
  input  logic [EPOCH_WIDTH-1:0]       rd_epoch,
  input  logic                         rd_done,
  input  logic [RULE_WIDTH-1:0]        rd_rule,
  input  logic                         rd_error,
  input  logic [NODE_WORD-1:0]         rd_word,
  input  logic                         node_free,

  // Corrected lookup, before its register
  output logic                         lookup_corrected,

  // Node registers
  output logic                         ec_valid,
  output logic [KEY_WIDTH-1:0]         ec_key,
  output logic [TAG_WIDTH-1:0]         ec_tag,
  output logic [EPOCH_WIDTH-1:0]       ec_epoch,
  output logic                         ec_done,
  output logic [RULE_WIDTH-1:0]        ec_rule,
  output logic                         ec_error,
  output logic [NODE_WIDTH-1:0]        ec_child_base,
  output logic [16*NUM_BOUNDS-1:0]     ec_bounds,
  output logic [NUM_BOUNDS-1:0]        ec_dimension_a,
  output logic [2:0]                   ec_shift,
  output logic [15:0]                  ec_value_a,
  output logic [15:0]                  ec_value_b
);

  localparam int LAST_FIELD = NUM_FIELDS - 1;

  function automatic int ceil_log2(int count);
    ceil_log2 = 0;
    for (int width = 0; width < 8; width++)
      if ((1 << width) < count)
        ceil_log2 = width + 1;
  endfunction

  // SEC-DED correct of both halves
  logic [NODE_DATA-1:0] node;
  logic [1:0]           half_corrected;
  logic [1:0]           half_uncorrectable;

  for (genvar half = 0; half < 2; half++) begin : g_half
    acl_secded_dec u_decoder (
      .word          (rd_word[HALF_WORD*half +: HALF_WORD]),
      .data          (node[HALF_DATA*half +: HALF_DATA]),
      .corrected     (half_corrected[half]),
      .uncorrectable (half_uncorrectable[half])
    );
  end

  // Node fields
  logic                  leaf;
  logic [4:0]            field_a;
  logic [4:0]            field_b;
  logic [3:0]            split;
  logic [RULE_WIDTH-1:0] node_rule;

  assign leaf      = node[F_LEAF];
  assign field_a   = node[F_FIELD_A +: 5];
  assign field_b   = node[F_FIELD_B +: 5];
  assign split     = node[F_SPLIT +: 4];
  assign node_rule = node[F_RULE +: RULE_WIDTH];

  // Node checks
  logic lookup;
  logic format_error;
  logic node_error;
  logic fail;
  logic leaf_hit;

  assign lookup       = rd_valid & ~rd_done;
  assign format_error = (split > 4'(NUM_BOUNDS)) | (field_a > 5'(LAST_FIELD)) | (field_b > 5'(LAST_FIELD));
  assign node_error   = (|half_uncorrectable) | node_free | format_error;
  assign fail         = lookup & node_error;
  assign leaf_hit     = lookup & ~node_error & leaf;

  // A free node holds no data, so its check bits are not counted.
  assign lookup_corrected = lookup & ~node_free & (|half_corrected);

  // Key field select
  logic [15:0] value_a;
  logic [15:0] value_b;

  always_comb begin
    value_a = '0;
    value_b = '0;
    for (int field = 0; field < NUM_FIELDS; field++) begin
      if (field_a == 5'(field))
        value_a = rd_key[16*field +: 16];
      if (field_b == 5'(field))
        value_b = rd_key[16*field +: 16];
    end
  end

  // Dimension split and offset shift
  logic [NUM_BOUNDS-1:0] dimension_a;
  logic [2:0]            shift;

  always_comb begin
    for (int index = 0; index < NUM_BOUNDS; index++)
      dimension_a[index] = 4'(index) < split;
  end

  always_comb begin
    shift = '0;
    for (int count = 0; count <= NUM_BOUNDS; count++)
      if (split == 4'(count))
        shift = 3'(ceil_log2(NUM_BOUNDS - count + 1));
  end

  // Stage valid
  always_ff @(posedge clk) begin
    if (reset)
      ec_valid <= 1'b0;
    else
      ec_valid <= rd_valid;
  end

  // Key bundle with the walk state of this level
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ec_key   <= rd_key;
      ec_tag   <= rd_tag;
      ec_epoch <= rd_epoch;
      ec_done  <= rd_done | fail | leaf_hit;
      ec_error <= rd_error | fail;
      ec_rule  <= fail ? '0 : (leaf_hit ? node_rule : rd_rule);
    end
  end

  // Node fields for the compare stage
  always_ff @(posedge clk) begin
    if (lookup) begin
      ec_child_base  <= node[F_CHILD_BASE +: NODE_WIDTH];
      ec_bounds      <= node[F_BOUND +: 16*NUM_BOUNDS];
      ec_dimension_a <= dimension_a;
      ec_shift       <= shift;
      ec_value_a     <= value_a;
      ec_value_b     <= value_b;
    end
  end

endmodule
