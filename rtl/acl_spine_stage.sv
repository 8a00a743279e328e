// ============================================================================
// acl_spine_stage.sv : spine stage of one partition pair
// ============================================================================
module acl_spine_stage (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,

  // Command from the hub side
  input  logic         in_wake,
  input  logic         in_cmd_valid,
  input  logic [2:0]   in_cmd_op,
  input  logic [2:0]   in_cmd_level,
  input  logic [8:0]   in_cmd_addr,
  input  logic [2:0]   in_cmd_size,
  input  logic [255:0] in_cmd_data,

  // Command to the pair and to the outer stage
  output logic         out_wake,
  output logic         out_cmd_valid,
  output logic [2:0]   out_cmd_op,
  output logic [2:0]   out_cmd_level,
  output logic [8:0]   out_cmd_addr,
  output logic [2:0]   out_cmd_size,
  output logic [255:0] out_cmd_data,

  // Answers from the pair and from the outer stage
  input  logic         first_rsp_valid,
  input  logic [255:0] first_rsp_data,
  input  logic         first_corrected,
  input  logic         second_rsp_valid,
  input  logic [255:0] second_rsp_data,
  input  logic         second_corrected,
  input  logic         outer_rsp_valid,
  input  logic [255:0] outer_rsp_data,
  input  logic [2:0]   outer_corrected,

  // Answer towards the hub
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [2:0]   corrected,
  output logic         busy
);

  logic any_rsp;

  // ==========================================================================
  // Command path
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_wake      <= 1'b0;
      out_cmd_valid <= 1'b0;
    end else begin
      out_wake      <= in_wake;
      out_cmd_valid <= in_cmd_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_cmd_valid) begin
      out_cmd_op    <= in_cmd_op;
      out_cmd_level <= in_cmd_level;
      out_cmd_addr  <= in_cmd_addr;
      out_cmd_size  <= in_cmd_size;
      out_cmd_data  <= in_cmd_data;
    end
  end

  // ==========================================================================
  // Answer path
  // ==========================================================================

  // Answers are zero unless valid, so an OR merges them. The data register
  // loads on every edge to stay zero between answers, and the open gate
  // during reset fills it with the zeros of the reset partitions.
  assign any_rsp = first_rsp_valid || second_rsp_valid || outer_rsp_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= any_rsp;
  end

  always_ff @(posedge gated_clk) begin
    rsp_data <= first_rsp_data | second_rsp_data | outer_rsp_data;
  end

  assign busy = out_wake || out_cmd_valid || rsp_valid;

  // ==========================================================================
  // Corrected-error count
  // ==========================================================================

  // Lookups run with the hub asleep, so the count uses the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n)
      corrected <= 3'd0;
    else
      corrected <= outer_corrected + 3'(first_corrected) + 3'(second_corrected);
  end

endmodule
