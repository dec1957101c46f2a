// Placement of widened slots into complete flits through a window of slots.
module frm_repack
  import frm_pkg::*;
#(
  parameter bit HOST = 1'b0,
  parameter int WINDOW = WINDOW_SLOTS
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          w_valid,
  input  logic [1023:0] w_slots,
  input  logic [15:0]   w_kinds,
  input  logic [3:0]    w_count,
  input  logic          w_poison,
  output logic          w_ready,

  input  logic          la_valid,
  input  logic [3:0]    la_count,

  input  logic          can_start,
  output logic          start_taken,

  output logic          out_valid,
  output logic [511:0]  out_data,
  output logic [7:0]    out_kinds,
  output logic          out_start,
  output logic [1:0]    out_number,
  output logic          out_poison
);

  localparam int WIDE = 8;

  if (WINDOW < 6 || WINDOW > 12) begin : g_window_check
    $error("frm_repack supports windows of 6 to 12 slots");
  end

  // WINDOW STATE
  // The window holds fill slots. The widened chunk has had fill - lag of its slots placed
  // already, so lag locates every input slot in the window without an adder in the loop.
  logic [WINDOW-1:0][127:0] slot_data;
  logic [WINDOW-1:0][1:0]   slot_kind;   // empty from fill upward
  logic [WINDOW-1:0]        slot_poison;
  logic [3:0]               fill;
  logic [4:0]               lag;         // fill minus the slots already taken, two's complement
  logic [5:0]               extent;      // lag plus w_count, where the whole chunk would end
  logic [1:0]               chunk;       // number of the next chunk sent

  // DECODED STATE
  // The one-hot lag and the pad positions are registered beside lag, so that no decoder sits
  // between the state and the slot selects.
  logic [WINDOW+3:0]    below_fill;
  logic [31:0]          lag_hot;
  logic [1:0][WIDE-1:0] pad_at;   // input slot that would start in the last slot of the flit

  for (genvar x = 0; x < WINDOW + 4; x++) begin : g_below
    if (x < WINDOW) begin : g_inside
      assign below_fill[x] = 4'(x) < fill;
    end else begin : g_outside
      assign below_fill[x] = 1'b0;
    end
  end

  // INPUT SLOTS
  logic [WIDE-1:0][127:0] wide_data;
  logic [WIDE-1:0][1:0]   wide_kind;
  logic [WIDE-1:0]        long_start;
  logic                   waiting;

  assign wide_data = w_slots;
  assign wide_kind = w_kinds;
  assign waiting = w_valid && (w_count != 4'd0);

  for (genvar k = 0; k < WIDE; k++) begin : g_long
    if (k == WIDE - 1) begin : g_last
      assign long_start[k] = 1'b0;
    end else begin : g_inner
      assign long_start[k] = (4'(k + 1) < w_count) && (wide_kind[k+1] == KIND_EXTENSION);
    end
  end

  // EMISSION
  // Chunk 0 of a flit needs a credit. A partial chunk is padded and sent only when no widened
  // chunk waits, and an open flit is closed with empty chunks in the same way.
  logic credit_ok;
  logic emit_full;
  logic flush;
  logic emit;

  assign credit_ok = (chunk != 2'd0) || can_start;
  assign emit_full = (fill >= 4'd4) && credit_ok;
  assign flush = (fill < 4'd4) && !waiting && ((fill != 4'd0) || (chunk != 2'd0)) && credit_ok;
  assign emit = emit_full || flush;
  assign start_taken = emit && (chunk == 2'd0);

  // PLACEMENT CANDIDATES
  // Candidate 0 keeps the window and candidate 1 shifts it by a chunk. Both are placed in
  // parallel and the credit picks one late, so that can_start stays off the select path.
  logic [1:0]             pad;
  logic [1:0]             whole;
  logic [1:0][3:0]        fill_next;
  logic [1:0][4:0]        lag_next;
  logic [1:0][WINDOW-1:0] incoming;
  logic [1:0][WINDOW-1:0] padded;
  logic [1:0][WINDOW-1:0][WIDE-1:0] source;

  for (genvar s = 0; s < 2; s++) begin : g_candidate
    logic [3:0] pad_slot;
    logic [3:0] base;

    // The last slot of the flit sits at window slot 15 - 4 * (chunk + s).
    assign pad_slot = {~(chunk + 2'(s)), 2'b11};
    assign pad[s] = waiting && ((pad_at[s] & long_start) != '0);

    assign whole[s] = pad[s] ? (extent < 6'(WINDOW + 4*s)) : (extent <= 6'(WINDOW + 4*s));
    assign base = fill - 4'(4*s);

    always_comb begin
      if (!waiting) begin
        fill_next[s] = base;
        lag_next[s] = 5'(base);
      end else if (whole[s]) begin
        fill_next[s] = 4'(extent - 6'(4*s) + 6'(pad[s]));
        lag_next[s] = 5'(fill_next[s]);
      end else begin
        fill_next[s] = 4'(WINDOW);
        lag_next[s] = lag - 5'(4*s) + 5'(pad[s]);
      end
    end

    for (genvar j = 0; j < WINDOW; j++) begin : g_slot
      logic above_base;
      logic before_end;
      logic past_pad;

      assign above_base = !below_fill[j + 4*s];
      assign padded[s][j] = pad[s] && (pad_slot == 4'(j));
      if (j + 4*s == 0) begin : g_first
        assign before_end = pad[s] || (extent != 6'd0);
      end else begin : g_next
        assign before_end = pad[s] ? (extent >= 6'(j + 4*s)) : (extent > 6'(j + 4*s));
      end

      // The pad slot is never below 3.
      if (j <= 3) begin : g_low
        assign past_pad = 1'b0;
      end else begin : g_high
        assign past_pad = pad[s] && (pad_slot < 4'(j));
      end
      assign incoming[s][j] = waiting && above_base && !padded[s][j] && (!whole[s] || before_end);

      // Input slot k lands on window slot j when lag = j + 4s - k, one less past a pad.
      for (genvar k = 0; k < WIDE; k++) begin : g_source
        localparam int DISTANCE = j + 4*s - k;
        assign source[s][j][k] = incoming[s][j] && (past_pad ? lag_hot[(DISTANCE + 31) % 32] : lag_hot[(DISTANCE + 32) % 32]);
      end
    end
  end

  // SELECTED PLACEMENT
  logic [WINDOW-1:0]           shifted;
  logic [WINDOW-1:0]           placed_slot;
  logic [WINDOW-1:0]           pad_here;
  logic [WINDOW-1:0][WIDE-1:0] select;
  logic                        whole_selected;

  for (genvar j = 0; j < WINDOW; j++) begin : g_select
    assign shifted[j] = emit_full && below_fill[j + 4];
    assign placed_slot[j] = emit_full ? incoming[1][j] : incoming[0][j];
    assign pad_here[j] = emit_full ? padded[1][j] : padded[0][j];
    assign select[j] = emit_full ? source[1][j] : source[0][j];
  end

  assign whole_selected = emit_full ? whole[1] : whole[0];
  assign w_ready = w_valid && (!waiting || whole_selected);

  // COUNTS
  // The extent of the next cycle is summed here from the count that will be at the input then,
  // the lookahead count when the present chunk leaves, so that no adder sits in the placement loop.
  logic [3:0]  fill_selected;
  logic [4:0]  lag_selected;
  logic [1:0]  chunk_selected;
  logic [3:0]  count_next;
  logic [31:0] lag_hot_next;

  always_comb begin
    if (emit_full) begin
      fill_selected = fill_next[1];
      lag_selected = lag_next[1];
    end else if (flush) begin
      fill_selected = '0;
      lag_selected = '0;
    end else begin
      fill_selected = fill_next[0];
      lag_selected = lag_next[0];
    end
  end

  assign chunk_selected = emit ? chunk + 2'd1 : chunk;
  assign count_next = (w_valid && !w_ready) ? w_count : (la_valid ? la_count : 4'd0);

  for (genvar x = 0; x < 32; x++) begin : g_lag
    assign lag_hot_next[x] = lag_selected == 5'(x);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      lag <= '0;
      lag_hot <= 32'd1;
      extent <= '0;
      chunk <= '0;
    end else begin
      fill <= fill_selected;
      lag <= lag_selected;
      lag_hot <= lag_hot_next;
      extent <= {lag_selected[4], lag_selected} + {2'b00, count_next};
      chunk <= chunk_selected;
    end
  end

  // PAD POSITIONS
  // Input slot k would start in the last slot of the flit when that slot lies in the window
  // above the fill and lag + k is its position. The host-ward window never pads.
  if (HOST) begin : g_no_pad
    assign pad_at = '0;
  end else begin : g_pad
    logic [1:0][WIDE-1:0] pad_at_next;

    for (genvar s = 0; s < 2; s++) begin : g_candidate
      logic [3:0] pad_slot;
      logic       pad_in_window;
      logic [4:0] pad_index;

      assign pad_slot = {~(chunk_selected + 2'(s)), 2'b11};
      assign pad_in_window = (pad_slot < 4'(WINDOW)) && !((pad_slot + 4'(4*s)) < fill_selected);
      assign pad_index = 5'(pad_slot) + 5'(4*s) - lag_selected;

      for (genvar k = 0; k < WIDE; k++) begin : g_slot
        assign pad_at_next[s][k] = pad_in_window && (pad_index == 5'(k));
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        pad_at <= '0;
      else
        pad_at <= pad_at_next;
    end
  end

  // WINDOW SLOTS
  for (genvar j = 0; j < WINDOW; j++) begin : g_window
    logic [127:0] data_next;
    logic [1:0]   kind_next;
    logic         poison_next;
    logic         load;
    logic         slot_clock;

    always_comb begin
      data_next = '0;
      kind_next = KIND_EMPTY;
      poison_next = 1'b0;
      for (int k = 0; k < WIDE; k++) begin
        if (select[j][k]) begin
          data_next = data_next | wide_data[k];
          kind_next = kind_next | wide_kind[k];
        end
      end
      if (placed_slot[j])
        poison_next = w_poison;
      if (j + 4 < WINDOW) begin
        if (shifted[j]) begin
          data_next = slot_data[(j + 4) % WINDOW];
          kind_next = slot_kind[(j + 4) % WINDOW];
          poison_next = slot_poison[(j + 4) % WINDOW];
        end
      end
    end

    assign load = shifted[j] || placed_slot[j];

    frm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data[j] <= data_next;
    end

    // Kinds are kept empty above the fill, so an emitted chunk needs no mask for its kinds.
    always_ff @(posedge clk) begin
      if (rst || flush) begin
        slot_kind[j] <= KIND_EMPTY;
        slot_poison[j] <= 1'b0;
      end else if (load || pad_here[j]) begin
        slot_kind[j] <= kind_next;
        slot_poison[j] <= poison_next;
      end else if (emit_full) begin
        slot_kind[j] <= KIND_EMPTY;
        slot_poison[j] <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  logic [3:0]         occupied;
  logic [3:0][127:0]  emitted;
  logic               out_clock;

  for (genvar i = 0; i < 4; i++) begin : g_out
    assign occupied[i] = slot_kind[i] != KIND_EMPTY;
    assign emitted[i] = occupied[i] ? slot_data[i] : '0;
  end

  frm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= emitted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_kinds <= '0;
      out_start <= 1'b0;
      out_number <= '0;
      out_poison <= 1'b0;
    end else begin
      out_valid <= emit;
      if (emit) begin
        out_kinds <= {slot_kind[3], slot_kind[2], slot_kind[1], slot_kind[0]};
        out_start <= chunk == 2'd0;
        out_number <= chunk;
        out_poison <= |(slot_poison[3:0] & occupied);
      end
    end
  end

  // ASSERTIONS
  // Checks wait for the first reset, because the state before it is arbitrary. A bit variable
  // starts at 0 whatever the start state of the logic, and synthesis removes it with the checks.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(w_valid && extent != {lag[4], lag} + {2'b00, w_count}))
    else $error("widened chunk count differs from the lookahead count of the cycle before");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) fill <= 4'(WINDOW))
    else $error("window fill beyond its size");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(waiting && (w_count > 4'(WIDE) || extent <= {2'b00, fill} || extent > {2'b00, fill} + 6'(WIDE))))
    else $error("widened chunk count out of range");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(!w_valid && lag != 5'(fill)))
    else $error("slots taken without a widened chunk");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(HOST && w_valid && long_start != '0))
    else $error("extension slot at the host-ward repack");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) lag_hot == 32'd1 << lag)
    else $error("one-hot lag differs from lag");

endmodule
