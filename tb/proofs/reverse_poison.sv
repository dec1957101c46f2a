// Host-ward repack beside a copy with mutant 97, which must match it.
module reverse_poison_proof
  import frm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          w_valid,
  input  logic [1023:0] w_slots,
  input  logic [15:0]   w_kinds,
  input  logic [3:0]    w_count,
  input  logic          w_poison,
  input  logic          la_valid,
  input  logic [3:0]    la_count,
  input  logic          can_start
);

  localparam int WINDOW = WINDOW_SLOTS;

  // The widened chunks are left free, which covers every chunk that the strip unit can give.
  logic         w_ready [2];
  logic         out_valid [2];
  logic [511:0] out_data [2];
  logic [7:0]   out_kinds [2];
  logic         out_start [2];
  logic [1:0]   out_number [2];
  logic         out_poison [2];
  logic         start_taken [2];

  frm_repack #(.HOST(1'b1)) u_design (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .w_valid     (w_valid),
    .w_slots     (w_slots),
    .w_kinds     (w_kinds),
    .w_count     (w_count),
    .w_poison    (w_poison),
    .w_ready     (w_ready[0]),
    .la_valid    (la_valid),
    .la_count    (la_count),
    .can_start   (can_start),
    .start_taken (start_taken[0]),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[0]),
    .out_kinds   (out_kinds[0]),
    .out_start   (out_start[0]),
    .out_number  (out_number[0]),
    .out_poison  (out_poison[0])
  );

  frm_repack_mutant #(.HOST(1'b1)) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .w_valid     (w_valid),
    .w_slots     (w_slots),
    .w_kinds     (w_kinds),
    .w_count     (w_count),
    .w_poison    (w_poison),
    .w_ready     (w_ready[1]),
    .la_valid    (la_valid),
    .la_count    (la_count),
    .can_start   (can_start),
    .start_taken (start_taken[1]),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[1]),
    .out_kinds   (out_kinds[1]),
    .out_start   (out_start[1]),
    .out_number  (out_number[1]),
    .out_poison  (out_poison[1])
  );

  // RESET FIRST
  logic [1:0] started = 2'd0;

  always_ff @(posedge clk) begin
    if (started != 2'd3)
      started <= started + 2'd1;
  end

  always_comb begin
    if (started != 2'd3)
      assume (rst);
  end

  // SAME STATE
  // The mutant keeps the poison of a slot that an emitted chunk leaves empty. Every write that
  // gives a slot a kind writes its poison too, and the output masks the poison of empty slots.
  // The one-hot lag is asserted as well, since without it the induction step takes over half
  // an hour.
  always_comb begin
    if (started == 2'd3) begin
      assert (u_design.lag_hot == 32'd1 << u_design.lag);
      assert (u_mutant.fill == u_design.fill);
      assert (u_mutant.lag == u_design.lag);
      assert (u_mutant.lag_hot == u_design.lag_hot);
      assert (u_mutant.extent == u_design.extent);
      assert (u_mutant.chunk == u_design.chunk);
      for (int j = 0; j < WINDOW; j++) begin
        assert (u_mutant.slot_kind[j] == u_design.slot_kind[j]);
        if (u_design.slot_kind[j] != KIND_EMPTY) begin
`ifndef SEEDED
          assert (u_mutant.slot_data[j] == u_design.slot_data[j]);
`endif
          assert (u_mutant.slot_poison[j] == u_design.slot_poison[j]);
        end
      end
    end
  end

  // SAME OUTPUTS
  // Slot data and output data are not reset, so the data is compared from the first chunk after
  // a reset. The seeded form leaves the data out, since it only slows the search for the trace.
  logic sent = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      sent <= 1'b0;
    else if (out_valid[0])
      sent <= 1'b1;
  end

  always_comb begin
    if (started == 2'd3) begin
      assert (w_ready[1] == w_ready[0]);
      assert (start_taken[1] == start_taken[0]);
      assert (out_valid[1] == out_valid[0]);
`ifndef SEEDED
      if (out_valid[0] || sent)
        assert (out_data[1] == out_data[0]);
`endif
      assert (out_kinds[1] == out_kinds[0]);
      assert (out_start[1] == out_start[0]);
      assert (out_number[1] == out_number[0]);
      assert (out_poison[1] == out_poison[0]);
    end
  end

endmodule
