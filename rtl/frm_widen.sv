// Widening of looked-up host headers to PBR form, with extension slots for long headers.
module frm_widen
  import frm_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          in_valid,
  input  logic [511:0]  in_data,
  input  logic [31:0]   in_desc,
  input  logic [47:0]   in_dpid,
  output logic          in_ready,

  input  logic [11:0]   port_id,

  output logic          w_valid,
  output logic [1023:0] w_slots,
  output logic [15:0]   w_kinds,
  output logic [3:0]    w_count,
  output logic          w_poison,
  input  logic          w_ready,

  output logic          la_valid,
  output logic [3:0]    la_count
);

  localparam int IN_SLOTS = 4;
  localparam int OUT_SLOTS = 8;

  logic [3:0] total;
  assign total = in_desc[DESC_TOTAL_LSB +: 4];

  // A chunk with no slot to send (an empty chunk closing a flit) is taken and dropped here, so
  // the repack never sees input waiting that carries nothing.
  logic take;
  logic load;
  assign in_ready = !w_valid || w_ready;
  assign take = in_valid && in_ready;
  assign load = take && (total != 4'd0);

  assign la_valid = in_valid && (total != 4'd0);
  assign la_count = total;

  // SLOT POSITIONS
  logic [IN_SLOTS-1:0][1:0]   kind;
  logic [IN_SLOTS-1:0][1:0]   size;
  logic [IN_SLOTS-1:0][2:0]   position;
  logic [IN_SLOTS-1:0][127:0] main_slot;
  logic [IN_SLOTS-1:0][127:0] extension_slot;

  for (genvar slot = 0; slot < IN_SLOTS; slot++) begin : g_slot
    logic [127:0] host;

    assign host = in_data[slot*SLOT_BITS +: SLOT_BITS];
    assign kind[slot] = in_desc[DESC_KINDS_LSB + 2*slot +: 2];
    assign size[slot] = in_desc[DESC_SIZES_LSB + 2*slot +: 2];

    if (slot == 0) begin : g_first
      assign position[slot] = 3'd0;
    end else begin : g_next
      assign position[slot] = position[slot-1] + 3'(size[slot-1]);
    end

    assign main_slot[slot] = (kind[slot] == KIND_HEADER) ? {port_id, in_dpid[12*slot +: 12], host[103:0]} : host;
    assign extension_slot[slot] = {104'b0, host[127:104]};
  end

  // PLACEMENT
  logic [OUT_SLOTS-1:0][127:0] placed_slot;
  logic [OUT_SLOTS-1:0][1:0]   placed_kind;

  always_comb begin
    placed_slot = '0;
    placed_kind = '0;
    for (int out = 0; out < OUT_SLOTS; out++) begin
      for (int slot = 0; slot < IN_SLOTS; slot++) begin
        if (size[slot] != 2'd0 && 4'(position[slot]) == 4'(out)) begin
          placed_slot[out] = placed_slot[out] | main_slot[slot];
          placed_kind[out] = placed_kind[out] | kind[slot];
        end
        if (size[slot] == 2'd2 && 4'(position[slot]) + 4'd1 == 4'(out)) begin
          placed_slot[out] = placed_slot[out] | extension_slot[slot];
          placed_kind[out] = placed_kind[out] | KIND_EXTENSION;
        end
      end
    end
  end

  // WIDEN OUTPUT STAGE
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
    w_count <= total;
    w_poison <= in_desc[DESC_POISON];
  end

  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else if (load)
      w_valid <= 1'b1;
    else if (w_ready)
      w_valid <= 1'b0;
  end

  // ASSERTIONS
  // Checks wait for the first reset, because the state before it is arbitrary. A bit variable
  // starts at 0 whatever the start state of the logic, and synthesis removes it with the checks.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  logic [IN_SLOTS-1:0] size_mismatch;

  for (genvar slot = 0; slot < IN_SLOTS; slot++) begin : g_check
    logic [2:0] channel;
    logic       long_header;
    logic [1:0] expected_size;

    assign channel = in_data[slot*SLOT_BITS +: 3];
    assign long_header = (channel == CHANNEL_REQ) || (channel == CHANNEL_RWD) || (channel == CHANNEL_SNP);
    assign expected_size = (kind[slot] == KIND_HEADER) ? (long_header ? 2'd2 : 2'd1)
                                                       : ((kind[slot] == KIND_DATA) ? 2'd1 : 2'd0);
    assign size_mismatch[slot] = size[slot] != expected_size;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(in_valid && size_mismatch != '0))
    else $error("descriptor slot sizes disagree with the slot kinds and channels");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(in_valid && 4'(position[3]) + 4'(size[3]) != total))
    else $error("descriptor total disagrees with the slot sizes");

endmodule
