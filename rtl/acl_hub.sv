// ============================================================================
// acl_hub.sv : register file and command sequencer
// ============================================================================
module acl_hub
  import acl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register port crossing
  input  logic         req_level,
  input  logic         held_write,
  input  logic [15:0]  held_addr,
  input  logic [31:0]  held_wdata,
  output logic         ack_level,
  output logic [31:0]  ack_rdata,

  // Epoch unit
  input  logic [3:0]   live_epoch,
  input  logic [8:0]   live_root,
  input  logic         root_valid,
  input  logic         draining,
  input  logic         commit_busy,
  input  logic         fold_pending,
  input  logic         swap,
  output logic         commit_request,
  output logic [8:0]   commit_root,
  output logic         fold_taken,
  output logic         fold_applied,

  // Key slot for node reads and writes
  output logic         node_slot,

  // Spine
  output logic         gated_clk,
  input  logic         spine_busy,
  output logic         sp_wake,
  output logic         sp_cmd_valid,
  output logic [2:0]   sp_cmd_op,
  output logic [2:0]   sp_cmd_level,
  output logic [8:0]   sp_cmd_addr,
  output logic [2:0]   sp_cmd_size,
  output logic [255:0] sp_cmd_data,
  input  logic         west_rsp_valid,
  input  logic [255:0] west_rsp_data,
  input  logic [2:0]   west_corrected,
  input  logic         east_rsp_valid,
  input  logic [255:0] east_rsp_data,
  input  logic [2:0]   east_corrected
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT    = 16'h0002;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0003;
  localparam logic [15:0] ADDR_ALLOC     = 16'h0004;
  localparam logic [15:0] ADDR_CORRECTED = 16'h0005;
  localparam logic [15:0] ADDR_ECC_FLIP  = 16'h0006;
  localparam logic [11:0] PAGE_NODE      = 12'h001;

  localparam logic [31:0] ID_VALUE       = {16'h0AC1, 8'(NUM_BOUNDS), 8'h01};

  // FOLD reaches the far pairs 2 cycles after it leaves the hub and must
  // take effect there within 4 more, so commit busy is held that long
  localparam logic [2:0]  FOLD_WAIT      = 3'd5;

  typedef enum logic [2:0] {
    REG_IDLE,
    REG_DECODE,
    REG_EXEC,
    REG_COMMIT,
    REG_HOLD,
    REG_SPINE,
    REG_ACK
  } reg_state_t;

  reg_state_t   reg_state;
  logic         req_sync;
  logic         gate_enable;

  logic         op_write;
  logic         op_void;
  logic         cmd_void;
  logic         reset_met;
  logic [15:0]  op_addr;
  logic [31:0]  op_wdata;
  logic [31:0]  read_value;

  logic         select_id;
  logic         select_status;
  logic         select_commit;
  logic         select_command;
  logic         select_alloc;
  logic         select_corrected;
  logic         select_flip;
  logic [7:0]   select_wdata;
  logic [7:0]   select_rdata;

  logic [2:0]   cmd_op;
  logic         cmd_spine;
  logic         cmd_allowed;

  logic [15:0]  ecc_flip;
  logic [239:0] node_data;
  logic [255:0] node_data_padded;
  logic [255:0] read_data;
  logic [8:0]   alloc_base;
  logic         alloc_failed;
  logic [31:0]  corrected_count;
  logic [3:0]   corrected_step;
  logic [4:0]   corrected_low;
  logic [27:0]  corrected_high;
  logic         corrected_full;

  logic [239:0] write_data;
  logic [127:0] half0_word;
  logic [127:0] half1_word;

  logic         spine_idle;
  logic         start_fold;
  logic         start_command;
  logic         fold_selected;
  logic         spine_wait;
  logic [2:0]   fold_count;
  logic         answer;

  // ==========================================================================
  // Clock gate and request synchronizer
  // ==========================================================================

  acl_sync u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // Every hub and spine flop that holds state in cycle c needs the edge at
  // the end of c, so the enable is the registered OR of all wake sources
  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= req_sync || fold_pending || (reg_state != REG_IDLE) || !spine_idle || spine_busy;
  end

  acl_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Address decode and read mux
  // ==========================================================================

  // The decode is registered in a cycle of its own, so the read mux is a
  // plain AND-OR of registered selects
  always_ff @(posedge gated_clk) begin
    if (reg_state == REG_DECODE) begin
      select_id        <= op_addr == ADDR_ID;
      select_status    <= op_addr == ADDR_STATUS;
      select_commit    <= op_addr == ADDR_COMMIT;
      select_command   <= op_addr == ADDR_COMMAND;
      select_alloc     <= op_addr == ADDR_ALLOC;
      select_corrected <= op_addr == ADDR_CORRECTED;
      select_flip      <= op_addr == ADDR_ECC_FLIP;
      for (int word = 0; word < 8; word++) begin
        select_wdata[word] <= op_addr == {PAGE_NODE, 1'b0, 3'(word)};
        select_rdata[word] <= op_addr == {PAGE_NODE, 1'b1, 3'(word)};
      end
    end
  end

  assign node_data_padded = {16'd0, node_data};

  always_comb begin
    read_value = ({32{select_id}}        & ID_VALUE)
               | ({32{select_status}}    & {15'd0, live_root, live_epoch, 1'b0, commit_busy, draining, root_valid})
               | ({32{select_alloc}}     & {alloc_failed, 22'd0, alloc_base})
               | ({32{select_corrected}} & corrected_count)
               | ({32{select_flip}}      & {16'd0, ecc_flip});
    for (int word = 0; word < 8; word++) begin
      read_value = read_value
                 | ({32{select_wdata[word]}} & node_data_padded[32 * word +: 32])
                 | ({32{select_rdata[word]}} & read_data[32 * word +: 32]);
    end
  end

  // ==========================================================================
  // Register sequencer
  // ==========================================================================

  // Codes 1 to 4 go to a level, the rest are acknowledged at once
  assign cmd_spine   = (op_wdata[2:0] != OP_NOP) && (op_wdata[2:0] <= OP_RETIRE);
  assign cmd_allowed = !((cmd_op == OP_RETIRE) && commit_busy);

  // A commit, WRITE or RETIRE that met a core reset is acknowledged without
  // effect, since on the reset state it would free or corrupt the next tree
  assign cmd_void    = op_void && ((op_wdata[2:0] == OP_WRITE) || (op_wdata[2:0] == OP_RETIRE));

  // The core reset leaves the handshake to the request. An answered access
  // keeps its acknowledge and read data until the request falls, and one
  // still unanswered is marked for the rule above.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      reset_met      <= req_sync && !ack_level;
      if (ack_level && req_sync) begin
        reg_state    <= REG_ACK;
      end else begin
        reg_state    <= REG_IDLE;
      end
      if (!req_sync) begin
        ack_level    <= 1'b0;
        ack_rdata    <= 32'd0;
      end
      commit_request <= 1'b0;
      ecc_flip       <= 16'd0;
      node_data      <= 240'd0;
      read_data      <= 256'd0;
      alloc_base     <= 9'd0;
      alloc_failed   <= 1'b0;
    end else begin
      case (reg_state)

        REG_IDLE: begin
          reset_met <= 1'b0;
          if (req_sync)
            reg_state <= REG_DECODE;
        end

        REG_DECODE: begin
          reg_state <= REG_EXEC;
        end

        REG_EXEC: begin
          ack_rdata <= op_write ? 32'd0 : read_value;
          if (op_write && select_commit && !op_void) begin
            commit_request <= 1'b1;
            reg_state      <= REG_COMMIT;
          end else if (op_write && select_command && cmd_spine && !cmd_void) begin
            reg_state <= REG_HOLD;
          end else begin
            ack_level <= 1'b1;
            reg_state <= REG_ACK;
          end
          if (op_write && select_flip)
            ecc_flip <= op_wdata[15:0];
          for (int word = 0; word < 7; word++) begin
            if (op_write && select_wdata[word])
              node_data[32 * word +: 32] <= op_wdata;
          end
          if (op_write && select_wdata[7])
            node_data[239:224] <= op_wdata[15:0];
        end

        // A withheld commit or command is dropped if the request falls first
        REG_COMMIT: begin
          if (swap) begin
            commit_request <= 1'b0;
            ack_level      <= 1'b1;
            reg_state      <= REG_ACK;
          end else if (!req_sync) begin
            commit_request <= 1'b0;
            reg_state      <= REG_IDLE;
          end
        end

        REG_HOLD: begin
          if (start_command)
            reg_state <= REG_SPINE;
          else if (!req_sync)
            reg_state <= REG_IDLE;
        end

        REG_SPINE: begin
          if (answer) begin
            if (cmd_op == OP_READ)
              read_data <= west_rsp_data | east_rsp_data;
            if (cmd_op == OP_ALLOC) begin
              alloc_base   <= west_rsp_data[8:0] | east_rsp_data[8:0];
              alloc_failed <= west_rsp_data[9] | east_rsp_data[9];
            end
            ack_level <= 1'b1;
            reg_state <= REG_ACK;
          end
        end

        REG_ACK: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end

        default: reg_state <= REG_IDLE;

      endcase
    end
  end

  // Held request taken into the core while it is qualified by the request
  always_ff @(posedge gated_clk) begin
    if ((reg_state == REG_IDLE) && req_sync) begin
      op_void  <= reset_met;
      op_write <= held_write;
      op_addr  <= held_addr;
      op_wdata <= held_wdata;
    end
  end

  // Command and commit fields
  always_ff @(posedge gated_clk) begin
    if ((reg_state == REG_EXEC) && op_write && select_commit)
      commit_root <= op_wdata[8:0];
    if ((reg_state == REG_EXEC) && op_write && select_command) begin
      cmd_op       <= op_wdata[2:0];
      sp_cmd_level <= op_wdata[5:3];
      sp_cmd_addr  <= op_wdata[14:6];
      sp_cmd_size  <= op_wdata[17:15];
    end
  end

  // ==========================================================================
  // Node word encoder
  // ==========================================================================

  always_comb begin
    write_data                         = node_data;
    write_data[F_EPOCH +: EPOCH_WIDTH] = live_epoch;
  end

  acl_secded_enc u_half0_enc (
    .data (write_data[119:0]),
    .word (half0_word)
  );

  acl_secded_enc u_half1_enc (
    .data (write_data[239:120]),
    .word (half1_word)
  );

  // ==========================================================================
  // Spine sequencer
  // ==========================================================================

  // FOLD goes first, so a withheld commit or RETIRE can never block it
  assign spine_idle    = !sp_wake && !sp_cmd_valid && !spine_wait;
  assign start_fold    = spine_idle && fold_pending;
  assign start_command = spine_idle && !fold_pending && (reg_state == REG_HOLD) && cmd_allowed && req_sync;
  assign answer        = spine_wait && !fold_selected && (west_rsp_valid || east_rsp_valid);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sp_wake       <= 1'b0;
      sp_cmd_valid  <= 1'b0;
      spine_wait    <= 1'b0;
      fold_selected <= 1'b0;
      fold_count    <= 3'd0;
    end else begin
      sp_wake      <= start_fold || start_command;
      sp_cmd_valid <= sp_wake;
      if (start_fold || start_command)
        fold_selected <= start_fold;
      if (sp_cmd_valid) begin
        spine_wait <= 1'b1;
        fold_count <= FOLD_WAIT;
      end else if (fold_applied || answer) begin
        spine_wait <= 1'b0;
      end else if (spine_wait && fold_selected) begin
        fold_count <= fold_count - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_fold || start_command)
      sp_cmd_op <= start_fold ? OP_FOLD : cmd_op;
  end

  // The node word loads on every cycle of the hold, whose inputs stay fixed,
  // to keep the enable of its 256 flops shallow
  always_ff @(posedge gated_clk) begin
    if ((reg_state == REG_HOLD) && (cmd_op == OP_WRITE))
      sp_cmd_data <= {half1_word ^ {ecc_flip[15:8], 120'd0}, half0_word ^ {ecc_flip[7:0], 120'd0}};
  end

  assign fold_taken   = sp_wake && fold_selected;
  assign fold_applied = spine_wait && fold_selected && (fold_count == 3'd0);
  assign node_slot    = sp_cmd_valid && ((sp_cmd_op == OP_WRITE) || (sp_cmd_op == OP_READ));

  // ==========================================================================
  // Corrected-error counter
  // ==========================================================================

  // Counts arrive while the hub sleeps, so the counter is on the free clock.
  // A step is at most 8, so only the low nibble adds. The upper bits take a
  // plain increment beside it, selected by the nibble carry.
  assign corrected_step  = 4'(west_corrected) + 4'(east_corrected);
  assign corrected_low   = {1'b0, corrected_count[3:0]} + {1'b0, corrected_step};
  assign corrected_high  = corrected_count[31:4] + 28'd1;
  assign corrected_full  = &corrected_count[31:4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      corrected_count <= 32'd0;
    else if (corrected_low[4] && corrected_full)
      corrected_count <= 32'hFFFF_FFFF;
    else if (corrected_low[4])
      corrected_count <= {corrected_high, corrected_low[3:0]};
    else
      corrected_count[3:0] <= corrected_low[3:0];
  end

endmodule
