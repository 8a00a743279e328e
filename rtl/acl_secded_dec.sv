// ============================================================================
// acl_secded_dec.sv : extended Hamming correction of a 128-bit word
// ============================================================================
module acl_secded_dec (
  input  logic [119:0] raw_data,
  input  logic [6:0]   syndrome,
  input  logic         parity,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // Single-bit correction
  // The flip is not qualified by the parity, to keep it off the data path. It
  // only differs when the word is uncorrectable, and then the data is unused.
  for (genvar index = 0; index < 120; index++) begin : g_correct
    localparam logic [6:0] POSITION = 7'(acl_pkg::data_position(index));
    assign data[index] = raw_data[index] ^ (syndrome == POSITION);
  end

  assign corrected     = parity;
  assign uncorrectable = ~parity & (|syndrome);

endmodule
