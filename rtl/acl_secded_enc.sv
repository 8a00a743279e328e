// ============================================================================
// acl_secded_enc.sv : extended Hamming encoder, 120 to 128 bits
// ============================================================================
module acl_secded_enc (
  input  logic [119:0] data,
  output logic [127:0] word
);

  // Data bits of check j: code positions with bit j set, powers of two skipped
  function automatic logic [119:0] check_mask(input logic [4:0] j);
    logic [119:0] mask;
    int           index;
    mask  = '0;
    index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[j];
        index       = index + 1;
      end
    end
    return mask;
  endfunction

  logic [6:0] check;

  for (genvar j = 0; j < 7; j++) begin : g_check
    localparam logic [119:0] MASK = check_mask(5'(j));
    assign check[j] = ^(data & MASK);
  end

  assign word = {^{check, data}, check, data};

endmodule
