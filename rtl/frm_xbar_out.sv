// Crossbar output port registers with the registered credit and ready from the crossbar.
module frm_xbar_out
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_kinds,
  input  logic         in_start,
  input  logic [1:0]   in_number,
  input  logic         in_poison,
  input  logic         active,

  input  logic         xbo_credit,
  input  logic         xbo_ready,
  output logic         xbo_valid,
  output logic [511:0] xbo_data,
  output logic [15:0]  xbo_side,

  output logic         credit_pulse,
  output logic         partner_ready
);

  // SIDEBAND
  // Chunk fields are 0 in a cycle without a chunk. The active level is sent in every cycle.
  logic [15:0] side;

  always_comb begin
    side = '0;
    if (in_valid) begin
      side[XBAR_START] = in_start;
      side[XBAR_CHUNK_LSB +: 2] = in_number;
      side[XBAR_KINDS_LSB +: 8] = in_kinds;
      side[XBAR_POISON] = in_poison;
    end
    side[XBAR_ACTIVE] = active;
  end

  // PORT REGISTERS
  // The data flops load every cycle, so no gate sits between them and the pins.
  always_ff @(posedge clk) begin
    xbo_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbo_valid <= 1'b0;
      xbo_side <= '0;
      credit_pulse <= 1'b0;
      partner_ready <= 1'b0;
    end else begin
      xbo_valid <= in_valid;
      xbo_side <= side;
      credit_pulse <= xbo_credit;
      partner_ready <= xbo_ready;
    end
  end

endmodule
