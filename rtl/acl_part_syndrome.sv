// ============================================================================
// acl_part_syndrome.sv : SEC-DED syndrome and parity of one word
// ============================================================================
module acl_part_syndrome (
  input  logic [127:0] word,
  output logic [6:0]   syndrome,
  output logic         parity
);

  function automatic logic [119:0] cover_mask(int check);
    cover_mask = '0;
    for (int index = 0; index < 120; index++)
      cover_mask[index] = ((acl_pkg::data_position(index) >> check) & 1) != 0;
  endfunction

  // Check sums
  for (genvar check = 0; check < 7; check++) begin : g_syndrome
    localparam logic [119:0] COVER = cover_mask(check);
    assign syndrome[check] = word[120 + check] ^ (^(word[119:0] & COVER));
  end

  assign parity = ^word;

endmodule
