// In-order buffer of buffered chunks with a head queue in flops and a spill memory behind it.
module frm_flit_buffer
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_desc,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [31:0]  out_desc,
  input  logic         out_pop,

  output logic         empty,
  output logic         drained_flit
);

  localparam int HEAD_CHUNKS = 4;
  localparam int MEMORY_WORDS = 64;
  localparam int QUARTER_BITS = 256;

  typedef struct packed {
    logic [31:0]  desc;
    logic [511:0] data;
  } chunk_t;

  // STATE
  chunk_t     head [HEAD_CHUNKS];
  logic [2:0] head_count;
  logic [1:0] head_read;
  logic [1:0] head_write;
  chunk_t     stage;
  logic       stage_valid;
  logic [6:0] memory_words;
  logic [5:0] memory_write_word;
  logic [5:0] memory_read_word;
  logic       read_pending;     // memory read issued last cycle, data on the macro outputs now

  chunk_t incoming;
  assign incoming = '{desc: in_desc, data: in_data};

  // OUTPUT AND BYPASS
  chunk_t head_chunk;
  chunk_t out_chunk;
  assign head_chunk = head[head_read];
  assign out_chunk = empty ? incoming : head_chunk;
  assign out_data = out_chunk.data;
  assign out_desc = out_chunk.desc;
  assign out_valid = (head_count != 3'd0) || (empty && in_valid);

  logic pop_head;
  logic pop_bypass;
  assign pop_head = out_pop && (head_count != 3'd0);
  assign pop_bypass = out_pop && empty;

  // ROUTING OF THE INPUT CHUNK
  // A chunk may enter the head queue directly only when nothing older sits in the memory, in a
  // pending read or in staging, so the head queue, memory and staging always hold chunks in order.
  logic behind_empty;
  logic head_room;
  logic stage_move;
  logic in_direct;
  logic in_stage;
  logic pair_write;
  logic direct;
  logic landing;
  chunk_t direct_chunk;

  assign behind_empty = (memory_words == 7'd0) && !read_pending;
  assign head_room = head_count != 3'(HEAD_CHUNKS);
  assign stage_move = stage_valid && behind_empty && head_room;
  assign in_direct = in_valid && !pop_bypass && !stage_valid && behind_empty && head_room;
  assign in_stage = in_valid && !pop_bypass && !in_direct && (!stage_valid || stage_move);
  assign pair_write = in_valid && stage_valid && !stage_move;
  assign direct = stage_move || in_direct;
  assign direct_chunk = stage_valid ? stage : incoming;
  assign landing = read_pending;

  // MEMORY READ DECISION
  // Writes come at most every other cycle and always win, because the input is never refused.
  // A read is issued only if its two chunks will fit in the head queue when they land.
  logic [3:0] head_after;
  logic       read_go;
  assign head_after = 4'(head_count) - 4'(pop_head) + (landing ? 4'd2 : 4'd0);
  assign read_go = (memory_words != 7'd0) && !pair_write && (head_after <= 4'd2);

  // SPILL MEMORY
  logic           memory_enable;
  logic [5:0]     memory_address;
  logic [1023:0]  memory_write_data;
  logic [1023:0]  memory_read_data;
  assign memory_enable = pair_write || read_go;
  assign memory_address = pair_write ? memory_write_word : memory_read_word;
  assign memory_write_data = {in_data, stage.data};

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_memory
    frm_buffer_ram u_memory (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (memory_enable),
      .write      (pair_write),
      .address    (memory_address),
      .write_data (memory_write_data[quarter*QUARTER_BITS +: QUARTER_BITS]),
      .read_data  (memory_read_data[quarter*QUARTER_BITS +: QUARTER_BITS])
    );
  end

  // DESCRIPTOR QUEUE
  // The staged chunk's descriptor goes into the low half of the next word when it enters staging,
  // and its partner's into the high half with the pair, so the write data is always in_desc.
  logic [63:0] descriptor_read_data;
  logic [63:0] descriptor_mask;
  assign descriptor_mask = pair_write ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  frm_descriptor_ram u_descriptors (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (in_stage || pair_write),
    .write_address (memory_write_word),
    .write_data    ({in_desc, in_desc}),
    .write_mask    (descriptor_mask),
    .read_enable   (read_go),
    .read_address  (memory_read_word),
    .read_data     (descriptor_read_data)
  );

  chunk_t landing_low;
  chunk_t landing_high;
  assign landing_low = '{desc: descriptor_read_data[31:0], data: memory_read_data[511:0]};
  assign landing_high = '{desc: descriptor_read_data[63:32], data: memory_read_data[1023:512]};

  // HEAD QUEUE
  for (genvar entry = 0; entry < HEAD_CHUNKS; entry++) begin : g_head
    logic   take_low;
    logic   take_high;
    logic   take_direct;
    logic   head_clock;
    chunk_t head_next;
    chunk_t held;

    assign take_low = landing && (head_write == 2'(entry));
    assign take_high = landing && (head_write + 2'd1 == 2'(entry));
    assign take_direct = direct && (head_write == 2'(entry));
    assign head_next = take_low ? landing_low : (take_high ? landing_high : direct_chunk);

    frm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_low || take_high || take_direct),
      .test_enable (scan_en),
      .gclk        (head_clock)
    );

    always_ff @(posedge head_clock) begin
      held <= head_next;
    end

    assign head[entry] = held;
  end

  // WRITE STAGING
  logic stage_clock;

  frm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_stage),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage <= incoming;
  end

  // CONTROL
  logic [2:0] head_count_next;
  logic       stage_valid_next;
  logic [6:0] memory_words_next;
  assign head_count_next = head_count - 3'(pop_head) + 3'(direct) + (landing ? 3'd2 : 3'd0);
  assign stage_valid_next = in_stage || (stage_valid && !stage_move && !pair_write);
  assign memory_words_next = memory_words + 7'(pair_write) - 7'(read_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_count <= '0;
      head_read <= '0;
      head_write <= '0;
      stage_valid <= 1'b0;
      memory_words <= '0;
      memory_write_word <= '0;
      memory_read_word <= '0;
      read_pending <= 1'b0;
      empty <= 1'b1;
      drained_flit <= 1'b0;
    end else begin
      head_count <= head_count_next;
      head_read <= head_read + 2'(pop_head);
      head_write <= head_write + 2'(direct) + (landing ? 2'd2 : 2'd0);
      stage_valid <= stage_valid_next;
      memory_words <= memory_words_next;
      memory_write_word <= memory_write_word + 6'(pair_write);
      memory_read_word <= memory_read_word + 6'(read_go);
      read_pending <= read_go;
      empty <= (head_count_next == 3'd0) && !stage_valid_next && (memory_words_next == 7'd0) && !read_go;
      drained_flit <= out_pop && out_desc[DESC_FLIT_END];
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

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !out_pop || out_valid)
    else $error("flit buffer popped while not valid");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(in_valid && memory_words == 7'(MEMORY_WORDS)))
    else $error("flit buffer overflow");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !landing || (4'(head_count) - 4'(pop_head) <= 4'd2))
    else $error("memory read landed on unread head entries");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !direct || (memory_words == 7'd0 && !read_pending))
    else $error("chunk entered the head queue ahead of older chunks");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !empty || (head_count == 3'd0 && !stage_valid && behind_empty))
    else $error("flit buffer empty flag set while holding chunks");

endmodule
