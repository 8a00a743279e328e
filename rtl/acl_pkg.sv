// ============================================================================
// acl_pkg.sv : shared sizes, node layout and command codes
// ============================================================================
package acl_pkg;

  // Sizing
  localparam int NUM_BOUNDS   = 12;
  localparam int MAX_BOUNDS   = 12;
  localparam int NUM_LEVELS   = 8;
  localparam int NUM_FIELDS   = 20;
  localparam int KEY_WIDTH    = 320;
  localparam int TAG_WIDTH    = 16;
  localparam int EPOCH_WIDTH  = 4;
  localparam int NODE_WIDTH   = 9;
  localparam int RULE_WIDTH   = 16;
  localparam int HALF_DATA    = 120;
  localparam int HALF_WORD    = 128;
  localparam int NODE_DATA    = 240;
  localparam int NODE_WORD    = 256;
  localparam int PART_CHAINS  = 4;
  localparam int TOP_CHAINS   = 20;

  // Node data fields (bit offsets in the 240 data bits)
  localparam int F_LEAF       = 0;
  localparam int F_EPOCH      = 1;
  localparam int F_FIELD_A    = 5;
  localparam int F_FIELD_B    = 10;
  localparam int F_SPLIT      = 15;
  localparam int F_CHILD_BASE = 19;
  localparam int F_RULE       = 28;
  localparam int F_BOUND      = 48;

  // Spine command codes
  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_WRITE  = 3'd1;
  localparam logic [2:0] OP_READ   = 3'd2;
  localparam logic [2:0] OP_ALLOC  = 3'd3;
  localparam logic [2:0] OP_RETIRE = 3'd4;
  localparam logic [2:0] OP_FOLD   = 3'd5;

  // SEC-DED code position of a data bit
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

endpackage
