// Receiver-side flit credit return that grants free buffer space to the sender.
module frm_credit_return
  import frm_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic partner_active,
  input  logic flit_in,
  input  logic flit_out,
  output logic ready,
  output logic credit
);

  localparam int COUNT_BITS = $clog2(BUFFER_FLITS) + 1;

  logic                       pair;
  logic                       live;       // free space granted for this ready and active pair
  logic [COUNT_BITS-1:0]      occupancy;  // flits with their last slot in the buffer
  logic [COUNT_BITS-1:0]      occupancy_next;
  logic signed [COUNT_BITS:0] owed;

  // Free space is granted when the pair rises, so no flit may be in flight then. Lane recovery
  // (empty FIFOs for a round trip) and the partner's own reset see to that. Filler flits written
  // while the pair was low can leave more than BUFFER_FLITS flits in the buffer, and the owed
  // count then starts below zero, so credits wait until those extra flits have drained.
  assign pair = ready & partner_active;
  assign credit = live & pair & (owed > 0);
  assign occupancy_next = occupancy + COUNT_BITS'(flit_in) - COUNT_BITS'(flit_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      live <= 1'b0;
      occupancy <= '0;
      owed <= '0;
    end else begin
      ready <= ~hold;
      occupancy <= occupancy_next;
      if (!pair) begin
        live <= 1'b0;
        owed <= '0;
      end else if (!live) begin
        live <= 1'b1;
        owed <= (COUNT_BITS + 1)'(BUFFER_FLITS) - $signed({1'b0, occupancy_next});
      end else begin
        owed <= owed + (COUNT_BITS + 1)'(flit_out) - (COUNT_BITS + 1)'(credit);
      end
    end
  end

endmodule
