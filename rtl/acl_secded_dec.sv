// ============================================================================
// acl_secded_dec.sv : extended Hamming decoder and corrector, 128 bits
// ============================================================================
module acl_secded_dec (
  input  logic [127:0] word,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  // Code positions
  function automatic int data_position(int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          data_position = position;
        count++;
      end
    end
  endfunction

  function automatic logic [119:0] cover_mask(int check);
    cover_mask = '0;
    for (int index = 0; index < 120; index++)
      cover_mask[index] = ((data_position(index) >> check) & 1) != 0;
  endfunction

  // Syndrome and overall parity
  logic [6:0] syndrome;
  logic       parity;

  for (genvar check = 0; check < 7; check++) begin : g_syndrome
    localparam logic [119:0] COVER = cover_mask(check);
    assign syndrome[check] = word[120 + check] ^ (^(word[119:0] & COVER));
  end

  assign parity = ^word;

  // Single-bit correction
  for (genvar index = 0; index < 120; index++) begin : g_correct
    localparam logic [6:0] POSITION = 7'(data_position(index));
    assign data[index] = word[index] ^ (parity & (syndrome == POSITION));
  end

  assign corrected     = parity;
  assign uncorrectable = ~parity & (|syndrome);

endmodule
