// ============================================================================
// acl_reg_port.sv : register port, reg_clk side of the handshake
// ============================================================================
module acl_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To the core
  output logic        req_level,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,

  // From the core
  input  logic        ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;
  logic start;

  acl_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // An acknowledge still high from an earlier access blocks a new request
  assign start = reg_req && !req_level && !reg_ack && !ack_sync;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (start)
        req_level <= 1'b1;
      else if (reg_ack && !reg_req)
        req_level <= 1'b0;

      if (req_level && ack_sync && !reg_ack) begin
        reg_ack   <= 1'b1;
        reg_rdata <= ack_rdata;
      end else if (!req_level && !ack_sync && reg_ack) begin
        reg_ack   <= 1'b0;
        reg_rdata <= 32'd0;
      end
    end
  end

  // ==========================================================================
  // Held request
  // ==========================================================================

  // Not reset: the core reads these only while it sees the request high
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

endmodule
