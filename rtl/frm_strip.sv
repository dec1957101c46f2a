// Rebuilding of host headers from host-ward PBR headers, with their extension slots removed.
module frm_strip
  import frm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [511:0]  in_data,
  input  logic [31:0]   in_desc,
  output logic          in_pop,

  input  logic [11:0]   port_id,

  output logic          w_valid,
  output logic [1023:0] w_slots,
  output logic [15:0]   w_kinds,
  output logic [3:0]    w_count,
  output logic          w_poison,
  input  logic          w_ready,

  output logic          la_valid,
  output logic [3:0]    la_count,

  output logic [2:0]    mismatch_inc
);

  localparam int IN_SLOTS = 4;
  localparam int OUT_SLOTS = 8;

  // CARRY
  // A long header in the last occupied slot waits here for its extension, which comes as slot 0
  // of the next buffered chunk. If that chunk starts with anything else (a flit cut short), the
  // header leaves with its upper bits 0.
  logic         carry_valid;
  logic         carry_poison;
  logic [103:0] carry_header;

  // SLOT DECODE
  logic [IN_SLOTS-1:0][127:0] slot_data;
  logic [IN_SLOTS-1:0][1:0]   kind;
  logic [IN_SLOTS-1:0]        occupied;
  logic [IN_SLOTS-1:0]        is_header;
  logic [IN_SLOTS-1:0]        carry_out;
  logic [IN_SLOTS-1:0]        emit;
  logic [IN_SLOTS-1:0]        mismatch;
  logic [IN_SLOTS-1:0][127:0] rebuilt;
  logic [IN_SLOTS-1:0][2:0]   position;

  for (genvar slot = 0; slot < IN_SLOTS; slot++) begin : g_slot
    logic [2:0]  channel;
    logic        long_header;
    logic        last;
    logic [23:0] upper;

    assign slot_data[slot] = in_data[slot*SLOT_BITS +: SLOT_BITS];
    assign kind[slot] = in_desc[DESC_KINDS_LSB + 2*slot +: 2];
    assign occupied[slot] = kind[slot] != KIND_EMPTY;
    assign is_header[slot] = kind[slot] == KIND_HEADER;
    assign channel = slot_data[slot][2:0];
    assign long_header = (channel == CHANNEL_REQ) || (channel == CHANNEL_RWD) || (channel == CHANNEL_SNP);
    assign mismatch[slot] = is_header[slot] && (slot_data[slot][HEADER_DPID_LSB +: 12] != port_id);

    if (slot == IN_SLOTS - 1) begin : g_last
      assign last = occupied[slot];
      assign upper = 24'b0;
    end else begin : g_inner
      assign last = occupied[slot] && !occupied[slot+1];
      assign upper = (kind[slot+1] == KIND_EXTENSION) ? slot_data[slot+1][23:0] : 24'b0;
    end

    assign carry_out[slot] = is_header[slot] && long_header && last;
    assign emit[slot] = (kind[slot] == KIND_DATA) || (is_header[slot] && !carry_out[slot]);
    assign rebuilt[slot] = is_header[slot] ? {upper, slot_data[slot][103:0]} : slot_data[slot];

    if (slot == 0) begin : g_first
      assign position[slot] = 3'(carry_valid);
    end else begin : g_next
      assign position[slot] = position[slot-1] + 3'(emit[slot-1]);
    end
  end

  logic [127:0] carried;
  logic [3:0]   count;
  assign carried = {(kind[0] == KIND_EXTENSION) ? slot_data[0][23:0] : 24'b0, carry_header};
  assign count = 4'(position[IN_SLOTS-1]) + 4'(emit[IN_SLOTS-1]);

  // PLACEMENT
  logic [OUT_SLOTS-1:0][127:0] placed_slot;
  logic [OUT_SLOTS-1:0][1:0]   placed_kind;

  always_comb begin
    placed_slot = '0;
    placed_kind = '0;
    if (carry_valid) begin
      placed_slot[0] = carried;
      placed_kind[0] = KIND_HEADER;
    end
    for (int out = 0; out < IN_SLOTS + 1; out++) begin
      for (int slot = 0; slot < IN_SLOTS; slot++) begin
        if (emit[slot] && 4'(position[slot]) == 4'(out)) begin
          placed_slot[out] = placed_slot[out] | rebuilt[slot];
          placed_kind[out] = placed_kind[out] | kind[slot];
        end
      end
    end
  end

  // HANDSHAKE
  logic load;
  assign in_pop = in_valid && (!w_valid || w_ready);
  assign load = in_pop && (count != 4'd0);

  assign la_valid = in_valid && (count != 4'd0);
  assign la_count = count;

  // STRIP OUTPUT STAGE
  logic stage_clock;

  frm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    w_slots <= placed_slot;
    w_kinds <= placed_kind;
    w_count <= count;
    w_poison <= in_desc[DESC_POISON] || (carry_valid && carry_poison);
  end

  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else if (load)
      w_valid <= 1'b1;
    else if (w_ready)
      w_valid <= 1'b0;
  end

  // CARRY REGISTER
  logic         carry_clock;
  logic [103:0] carry_next;

  always_comb begin
    carry_next = '0;
    for (int slot = 0; slot < IN_SLOTS; slot++) begin
      if (carry_out[slot])
        carry_next = carry_next | slot_data[slot][103:0];
    end
  end

  frm_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (in_pop && carry_out != '0),
    .test_enable (scan_en),
    .gclk        (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_header <= carry_next;
    carry_poison <= in_desc[DESC_POISON];
  end

  always_ff @(posedge clk) begin
    if (rst)
      carry_valid <= 1'b0;
    else if (in_pop)
      carry_valid <= carry_out != '0;
  end

  // DPID MISMATCH COUNT
  always_ff @(posedge clk) begin
    if (rst)
      mismatch_inc <= '0;
    else if (in_pop)
      mismatch_inc <= 3'(mismatch[0]) + 3'(mismatch[1]) + 3'(mismatch[2]) + 3'(mismatch[3]);
    else
      mismatch_inc <= '0;
  end

  // ASSERTIONS
  // Checks wait for the first reset, because the state before it is arbitrary. A bit variable
  // starts at 0 whatever the start state of the logic, and synthesis removes it with the checks.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  logic [2:0] occupied_count;
  assign occupied_count = 3'(occupied[0]) + 3'(occupied[1]) + 3'(occupied[2]) + 3'(occupied[3]);

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(in_valid && in_desc[DESC_COUNT_LSB +: 3] != occupied_count))
    else $error("descriptor slot count disagrees with the slot kinds");

endmodule
