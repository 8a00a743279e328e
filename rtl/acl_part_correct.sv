// ============================================================================
// acl_part_correct.sv : node correction, checks and boundary compare
// ============================================================================
module acl_part_correct
  import acl_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Read registers
  input  logic                     rd_valid,
  input  logic [KEY_WIDTH-1:0]     rd_key,
  input  logic [TAG_WIDTH-1:0]     rd_tag,
  input  logic [EPOCH_WIDTH-1:0]   rd_epoch,
  input  logic                     rd_done,
  input  logic [RULE_WIDTH-1:0]    rd_rule,
  input  logic                     rd_error,
  input  logic [NODE_DATA-1:0]     rd_data,
  input  logic [13:0]              rd_syndrome,
  input  logic [1:0]               rd_parity,
  input  logic                     node_free,

  // Corrected lookup, before its register
  output logic                     lookup_corrected,

  // Node registers
  output logic                     ec_valid,
  output logic [KEY_WIDTH-1:0]     ec_key,
  output logic [TAG_WIDTH-1:0]     ec_tag,
  output logic [EPOCH_WIDTH-1:0]   ec_epoch,
  output logic                     ec_done,
  output logic [RULE_WIDTH-1:0]    ec_rule,
  output logic                     ec_error,
  output logic                     ec_fail,
  output logic                     ec_leaf,
  output logic [RULE_WIDTH-1:0]    ec_node_rule,
  output logic [NODE_WIDTH-1:0]    ec_child_base,
  output logic [NUM_BOUNDS-1:0]    ec_high_less_a,
  output logic [NUM_BOUNDS-1:0]    ec_high_equal_a,
  output logic [NUM_BOUNDS-1:0]    ec_low_less_equal_a,
  output logic [NUM_BOUNDS-1:0]    ec_high_less_b,
  output logic [NUM_BOUNDS-1:0]    ec_high_equal_b,
  output logic [NUM_BOUNDS-1:0]    ec_low_less_equal_b,
  output logic [2:0]               ec_shift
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
      .raw_data      (rd_data[HALF_DATA*half +: HALF_DATA]),
      .syndrome      (rd_syndrome[7*half +: 7]),
      .parity        (rd_parity[half]),
      .data          (node[HALF_DATA*half +: HALF_DATA]),
      .corrected     (half_corrected[half]),
      .uncorrectable (half_uncorrectable[half])
    );
  end

  // Node fields
  logic       leaf;
  logic [4:0] field_a;
  logic [4:0] field_b;
  logic [3:0] split;

  assign leaf    = node[F_LEAF];
  assign field_a = node[F_FIELD_A +: 5];
  assign field_b = node[F_FIELD_B +: 5];
  assign split   = node[F_SPLIT +: 4];

  // Node checks
  logic lookup;
  logic format_error;
  logic node_error;

  assign lookup       = rd_valid & ~rd_done;
  assign format_error = (split > 4'(NUM_BOUNDS)) | (field_a > 5'(LAST_FIELD)) | (field_b > 5'(LAST_FIELD));
  assign node_error   = (|half_uncorrectable) | node_free | (~leaf & format_error);

  // A free node holds no data, and a node with an uncorrectable half is an error, so neither is counted.
  assign lookup_corrected = lookup & ~node_free & ~(|half_uncorrectable) & (|half_corrected);

  // Key field select
  // The field index is decoded from the raw word while the syndrome settles.
  // The correction then only picks the raw decode or a decode with one index
  // bit flipped, which keeps it off the long select path.
  logic [4:0]  flip_a;
  logic [4:0]  flip_b;
  logic [4:0]  raw_field_a;
  logic [4:0]  raw_field_b;
  logic [31:0] raw_select_a;
  logic [31:0] raw_select_b;
  logic [31:0] select_a;
  logic [31:0] select_b;
  logic [15:0] value_a;
  logic [15:0] value_b;

  assign raw_field_a = rd_data[F_FIELD_A +: 5];
  assign raw_field_b = rd_data[F_FIELD_B +: 5];
  assign flip_a      = field_a ^ raw_field_a;
  assign flip_b      = field_b ^ raw_field_b;

  always_comb begin
    for (int field = 0; field < 32; field++) begin
      raw_select_a[field] = raw_field_a == 5'(field);
      raw_select_b[field] = raw_field_b == 5'(field);
    end
  end

  always_comb begin
    for (int field = 0; field < 32; field++) begin
      select_a[field] = raw_select_a[field] & ~(|flip_a);
      select_b[field] = raw_select_b[field] & ~(|flip_b);
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        select_a[field] = select_a[field] | (raw_select_a[field ^ (1 << bit_index)] & flip_a[bit_index]);
        select_b[field] = select_b[field] | (raw_select_b[field ^ (1 << bit_index)] & flip_b[bit_index]);
      end
    end
  end

  always_comb begin
    value_a = '0;
    value_b = '0;
    for (int field = 0; field < NUM_FIELDS; field++) begin
      value_a = value_a | ({16{select_a[field]}} & rd_key[16*field +: 16]);
      value_b = value_b | ({16{select_b[field]}} & rd_key[16*field +: 16]);
    end
  end

  // Boundary compares, high and low byte
  // Every bound is compared with both fields, so that the split decode is off
  // the compare path. The two byte results are merged in the next stage.
  logic [NUM_BOUNDS-1:0] dimension_a;
  logic [NUM_BOUNDS-1:0] high_less_a;
  logic [NUM_BOUNDS-1:0] high_equal_a;
  logic [NUM_BOUNDS-1:0] low_less_equal_a;
  logic [NUM_BOUNDS-1:0] high_less_b;
  logic [NUM_BOUNDS-1:0] high_equal_b;
  logic [NUM_BOUNDS-1:0] low_less_equal_b;

  for (genvar index = 0; index < NUM_BOUNDS; index++) begin : g_bound
    logic [7:0] bound_high;
    logic [7:0] bound_low;

    assign bound_high = node[F_BOUND + 16*index + 8 +: 8];
    assign bound_low  = node[F_BOUND + 16*index +: 8];

    assign dimension_a[index]      = 4'(index) < split;
    assign high_less_a[index]      = dimension_a[index] & (bound_high < value_a[15:8]);
    assign high_equal_a[index]     = dimension_a[index] & (bound_high == value_a[15:8]);
    assign low_less_equal_a[index] = bound_low <= value_a[7:0];
    assign high_less_b[index]      = ~dimension_a[index] & (bound_high < value_b[15:8]);
    assign high_equal_b[index]     = ~dimension_a[index] & (bound_high == value_b[15:8]);
    assign low_less_equal_b[index] = bound_low <= value_b[7:0];
  end

  // Offset shift
  logic [2:0] shift;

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

  // Key bundle and node outcome
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ec_key   <= rd_key;
      ec_tag   <= rd_tag;
      ec_epoch <= rd_epoch;
      ec_done  <= rd_done;
      ec_rule  <= rd_rule;
      ec_error <= rd_error;
      ec_fail  <= lookup & node_error;
      ec_leaf  <= lookup & ~node_error & leaf;
    end
  end

  // Node fields for the compare stage
  always_ff @(posedge clk) begin
    if (lookup) begin
      ec_node_rule        <= node[F_RULE +: RULE_WIDTH];
      ec_child_base       <= node[F_CHILD_BASE +: NODE_WIDTH];
      ec_high_less_a      <= high_less_a;
      ec_high_equal_a     <= high_equal_a;
      ec_low_less_equal_a <= low_less_equal_a;
      ec_high_less_b      <= high_less_b;
      ec_high_equal_b     <= high_equal_b;
      ec_low_less_equal_b <= low_less_equal_b;
      ec_shift            <= shift;
    end
  end

endmodule
