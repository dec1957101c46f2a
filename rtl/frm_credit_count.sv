// Sender-side flit credit counter.
module frm_credit_count (
  input  logic clk,
  input  logic rst,
  input  logic credit_pulse,
  input  logic partner_ready,
  input  logic take,
  output logic available
);

  localparam logic [5:0] COUNT_MAX = 6'd63;

  logic [5:0] count;
  logic       grow;
  logic       shrink;

  assign available = partner_ready & (count != 6'd0);
  assign shrink = take & available;

  // A partner must not grant past the counter's range, so a credit beyond it is ignored.
  assign grow = credit_pulse & ((count != COUNT_MAX) | shrink);

  always_ff @(posedge clk) begin
    if (rst | ~partner_ready) begin
      count <= '0;
    end else begin
      count <= count + 6'(grow) - 6'(shrink);
    end
  end

endmodule
