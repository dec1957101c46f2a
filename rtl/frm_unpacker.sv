// Slot packer that drops empty slots and writes buffered chunks with their descriptors.
module frm_unpacker
  import frm_pkg::*;
#(
  parameter bit HOST = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         chunk_valid,
  input  logic [511:0] chunk_data,
  input  logic [7:0]   chunk_kinds,
  input  logic         chunk_start,
  input  logic [1:0]   chunk_number,
  input  logic         chunk_poison,
  input  logic         cut,
  output logic         bc_valid,
  output logic [511:0] bc_data,
  output logic [31:0]  bc_desc,
  output logic         cut_message,
  output logic         flit_written
);

  // SLOT DECODE
  function automatic logic long_channel(input logic [2:0] channel);
    return channel == CHANNEL_REQ || channel == CHANNEL_RWD || channel == CHANNEL_SNP;
  endfunction

  function automatic logic [2:0] data_slots(input logic [2:0] channel);
    return (channel == CHANNEL_RWD || channel == CHANNEL_DRS) ? 3'(MESSAGE_DATA_SLOTS) : 3'd0;
  endfunction

  // Host-ward sizes count the host form, so an extension slot is removed and weighs 0.
  function automatic logic [1:0] output_size(input logic [1:0] kind, input logic [2:0] channel);
    case (kind)
      KIND_HEADER: return (!HOST && long_channel(channel)) ? 2'd2 : 2'd1;
      KIND_EXTENSION: return HOST ? 2'd0 : 2'd1;
      KIND_DATA: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // STATE
  logic [1:0]   position;        // chunk number expected next, 0 while no flit is open
  logic [2:0]   remaining;       // data slots still owed by the open message
  logic         need_extension;  // host-ward long header still waiting for its extension
  logic [1:0]   carry_count;
  logic         mark_pending;    // the carried slots end a flit
  logic [1:0]   unmarked;        // buffered chunks written since the last flit-end mark
  logic [127:0] carry_data [3];
  logic [1:0]   carry_kind [3];
  logic [1:0]   carry_size [3];
  logic         carry_poison [3];

  // CHUNK ACCEPTANCE
  // Chunks of a flit are taken in order only, so the slots of a cut flit that arrive later
  // are dropped.
  logic first_chunk;
  logic next_chunk;
  logic accept;
  logic flit_open;

  assign flit_open = position != 2'd0;
  assign first_chunk = chunk_start & (chunk_number == 2'd0);
  assign next_chunk = flit_open & ~chunk_start & (chunk_number == position);
  assign accept = chunk_valid & ~cut & (first_chunk | next_chunk);

  // CUT COMPLETION
  // Completion starts once the carry has been flushed, so no older flit-end mark is pending.
  logic [2:0] owed;
  logic [2:0] fill;
  logic       complete;
  logic       complete_last;

  assign owed = remaining + 3'(need_extension);
  assign fill = (owed > 3'd4) ? 3'd4 : owed;
  assign complete = cut & (carry_count == 2'd0) & ((owed != 3'd0) | flit_open);
  assign complete_last = complete & (owed <= 3'd4);

  // A credit pays for four buffered chunks, so a chunk of fillers that is the fourth of a cut
  // flit closes it. Fillers left over, or fillers for a flit that has already ended, form a flit
  // of their own with its own mark.
  logic fourth;
  logic complete_mark;

  assign fourth = unmarked == 2'd3;
  assign complete_mark = complete & (complete_last | (flit_open & fourth));

  // INPUT SLOTS
  // Positions are counted from the raw kinds while acceptance settles, and acceptance gates
  // the counts and selects last, because it is the slowest input of the packing.
  logic            take;
  logic [3:0]      real_slot;
  logic [3:0]      occupied;
  logic [3:0][1:0] in_kind;
  logic [3:0][1:0] in_size;
  logic [3:0]      in_poison;

  assign take = accept | complete;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      real_slot[i] = accept & (chunk_kinds[2*i +: 2] != KIND_EMPTY);
      if (complete) begin
        occupied[i] = 3'(i) < fill;
        in_kind[i] = (i == 0 && need_extension) ? KIND_EXTENSION : KIND_DATA;
        in_poison[i] = 1'b1;
      end else begin
        occupied[i] = chunk_kinds[2*i +: 2] != KIND_EMPTY;
        in_kind[i] = chunk_kinds[2*i +: 2];
        in_poison[i] = chunk_poison;
      end
      in_size[i] = output_size(in_kind[i], chunk_data[128*i +: 3]);
    end
  end

  // PACKING COUNTS
  logic [3:0][2:0] stream_position;
  logic [2:0]      occupied_count;
  logic [2:0]      in_count;
  logic [2:0]      total;
  logic            flush;
  logic            flit_end;
  logic            emit_full;
  logic            emit_partial;
  logic            emit_empty;
  logic            emit;
  logic [2:0]      carry_next;
  logic [2:0]      out_count;
  logic            mark;
  logic            mark_pending_next;

  always_comb begin
    occupied_count = '0;
    for (int i = 0; i < 4; i++) begin
      stream_position[i] = 3'(carry_count) + occupied_count;
      occupied_count = occupied_count + 3'(occupied[i]);
    end
  end

  assign in_count = take ? occupied_count : 3'd0;
  assign total = 3'(carry_count) + in_count;
  assign flush = ~|real_slot;
  assign flit_end = (accept & (chunk_number == 2'd3)) | complete_mark;
  assign emit_full = total >= 3'd4;
  assign emit_partial = ~emit_full & (total != 3'd0) & flush;
  assign emit_empty = (total == 3'd0) & flit_end;
  assign emit = emit_full | emit_partial | emit_empty;
  assign carry_next = emit_full ? total - 3'd4 : (emit ? 3'd0 : total);
  assign out_count = emit_full ? 3'd4 : (emit_partial ? total : 3'd0);

  // A pending mark always goes out with the carry that holds its slots, at most three cycles
  // after the flit ended. The next flit needs four more accepted chunks before it can end, and
  // completion waits for an empty carry, so one buffered chunk never receives two marks.
  assign mark = mark_pending | (flit_end & (carry_next == 3'd0));
  assign mark_pending_next = (carry_next != 3'd0) & (flit_end | (~emit & mark_pending));

  // SLOT SELECTS
  logic [2:0]      out_from_carry;
  logic [3:0][3:0] out_from_input;
  logic [2:0][3:0] carry_from_input;
  logic [2:0]      carry_load;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      out_from_carry[j] = 2'(j) < carry_count;
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        out_from_input[j][i] = take & occupied[i] & (stream_position[i] == 3'(j));
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (emit_full) begin
        carry_load[k] = 3'(k) < carry_next;
      end else begin
        carry_load[k] = ~emit & (3'(k) >= 3'(carry_count)) & (3'(k) < total);
      end
      for (int i = 0; i < 4; i++) begin
        carry_from_input[k][i] = take & occupied[i]
                               & (stream_position[i] == (emit_full ? 3'(k + 4) : 3'(k)));
      end
    end
  end

  // OUTPUT CHUNK
  // Filler slots select no data source, so they come out as zeros.
  logic [3:0][127:0] out_data;
  logic [3:0][1:0]   out_kind;
  logic [3:0][1:0]   out_size;
  logic [3:0]        out_poison;
  logic [2:0]        out_headers;
  logic [3:0]        out_total;
  logic [31:0]       out_desc;

  always_comb begin
    out_data = '0;
    out_kind = '0;
    out_size = '0;
    out_poison = '0;
    for (int j = 0; j < 3; j++) begin
      out_data[j] = {128{out_from_carry[j]}} & carry_data[j];
      out_kind[j] = {2{out_from_carry[j]}} & carry_kind[j];
      out_size[j] = {2{out_from_carry[j]}} & carry_size[j];
      out_poison[j] = out_from_carry[j] & carry_poison[j];
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        out_data[j] = out_data[j]
                    | ({128{out_from_input[j][i] & real_slot[i]}} & chunk_data[128*i +: 128]);
        out_kind[j] = out_kind[j] | ({2{out_from_input[j][i]}} & in_kind[i]);
        out_size[j] = out_size[j] | ({2{out_from_input[j][i]}} & in_size[i]);
        out_poison[j] = out_poison[j] | (out_from_input[j][i] & in_poison[i]);
      end
    end
  end

  always_comb begin
    out_headers = '0;
    out_total = '0;
    for (int j = 0; j < 4; j++) begin
      out_headers = out_headers + 3'(out_kind[j] == KIND_HEADER);
      out_total = out_total + 4'(out_size[j]);
    end
  end

  always_comb begin
    out_desc = '0;
    out_desc[DESC_KINDS_LSB +: 8] = out_kind;
    out_desc[DESC_SIZES_LSB +: 8] = out_size;
    out_desc[DESC_FLIT_END] = mark;
    out_desc[DESC_COUNT_LSB +: 3] = out_count;
    out_desc[DESC_MESSAGES_LSB +: 3] = out_headers;
    out_desc[DESC_TOTAL_LSB +: 4] = out_total;
    out_desc[DESC_POISON] = |out_poison;
  end

  logic out_clk;

  frm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    bc_data <= out_data;
    bc_desc <= out_desc;
  end

  assign flit_written = bc_valid & bc_desc[DESC_FLIT_END];

  // CARRY
  for (genvar k = 0; k < 3; k++) begin : g_carry
    logic         carry_clk;
    logic [127:0] next_data;
    logic [1:0]   next_kind;
    logic [1:0]   next_size;
    logic         next_poison;

    always_comb begin
      next_data = '0;
      next_kind = '0;
      next_size = '0;
      next_poison = 1'b0;
      for (int i = 0; i < 4; i++) begin
        next_data = next_data
                  | ({128{carry_from_input[k][i] & real_slot[i]}} & chunk_data[128*i +: 128]);
        next_kind = next_kind | ({2{carry_from_input[k][i]}} & in_kind[i]);
        next_size = next_size | ({2{carry_from_input[k][i]}} & in_size[i]);
        next_poison = next_poison | (carry_from_input[k][i] & in_poison[i]);
      end
    end

    frm_clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (carry_load[k]),
      .test_enable (scan_en),
      .gclk        (carry_clk)
    );

    logic [127:0] held_data;
    logic [1:0]   held_kind;
    logic [1:0]   held_size;
    logic         held_poison;

    always_ff @(posedge carry_clk) begin
      held_data <= next_data;
      held_kind <= next_kind;
      held_size <= next_size;
      held_poison <= next_poison;
    end

    assign carry_data[k] = held_data;
    assign carry_kind[k] = held_kind;
    assign carry_size[k] = held_size;
    assign carry_poison[k] = held_poison;
  end

  // MESSAGE TRACKING
  logic [2:0] remaining_next;
  logic       need_extension_next;

  always_comb begin
    remaining_next = remaining;
    need_extension_next = need_extension;
    if (complete) begin
      remaining_next = owed - fill;
      need_extension_next = 1'b0;
    end else if (accept) begin
      for (int i = 0; i < 4; i++) begin
        case (chunk_kinds[2*i +: 2])
          KIND_HEADER: begin
            remaining_next = data_slots(chunk_data[128*i +: 3]);
            need_extension_next = HOST && long_channel(chunk_data[128*i +: 3]);
          end
          KIND_EXTENSION: begin
            need_extension_next = 1'b0;
          end
          KIND_DATA: begin
            if (remaining_next != 3'd0) begin
              remaining_next = remaining_next - 3'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      remaining <= '0;
      need_extension <= 1'b0;
      carry_count <= '0;
      mark_pending <= 1'b0;
      unmarked <= '0;
      bc_valid <= 1'b0;
      cut_message <= 1'b0;
    end else begin
      if (accept) begin
        position <= chunk_number + 2'd1;
      end else if (complete_mark) begin
        position <= '0;
      end
      remaining <= remaining_next;
      need_extension <= need_extension_next;
      carry_count <= carry_next[1:0];
      mark_pending <= mark_pending_next;
      if (emit) begin
        unmarked <= mark ? 2'd0 : unmarked + 2'd1;
      end
      bc_valid <= emit;
      cut_message <= complete_last & (owed != 3'd0);
    end
  end

  // CHECKS
  // Checks wait for the first reset, because the state before it is arbitrary. A bit variable
  // starts at 0 whatever the start state of the logic, and synthesis removes it with the checks.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(mark_pending && flit_end));
      assert (!mark_pending || carry_count != 2'd0);
      assert (!(emit && !mark && fourth));
      assert (!(accept && first_chunk && flit_open));
    end
  end

endmodule
