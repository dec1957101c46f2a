// Crossbar input port registers and the registered credit and ready returned to the crossbar.
module frm_xbar_in
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         xbi_valid,
  input  logic [511:0] xbi_data,
  input  logic [15:0]  xbi_side,
  output logic         xbi_credit,
  output logic         xbi_ready,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_kinds,
  output logic         out_start,
  output logic [1:0]   out_number,
  output logic         out_poison,
  output logic         partner_active,

  input  logic         credit,
  input  logic         ready
);

  // PORT REGISTERS
  // The data flops load every cycle with no clock gate, so they sit right at the pins with
  // nothing in front of them. Their content is ignored while out_valid is low.
  logic [15:0] side;

  always_ff @(posedge clk) begin
    out_data <= xbi_data;
  end

  // A chunk is taken only if our ready was high at the pins in its cycle, so the rest of a flit
  // that the crossbar started before it saw ready fall is dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      side <= '0;
      xbi_credit <= 1'b0;
      xbi_ready <= 1'b0;
    end else begin
      out_valid <= xbi_valid & xbi_ready;
      side <= xbi_side;
      xbi_credit <= credit;
      xbi_ready <= ready;
    end
  end

  // SIDEBAND FIELDS
  assign out_start = side[XBAR_START];
  assign out_number = side[XBAR_CHUNK_LSB +: 2];
  assign out_kinds = side[XBAR_KINDS_LSB +: 8];
  assign out_poison = side[XBAR_POISON];
  assign partner_active = side[XBAR_ACTIVE];

endmodule
