// Destination port lookup of the four slots of a buffered chunk in four copies of the ID table.
module frm_lookup
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_desc,
  output logic         in_pop,

  input  logic [4:0]   addr_window,
  input  logic [7:0]   cid_base,
  input  logic [11:0]  default_dpid,

  input  logic         table_req,
  input  logic         table_write,
  input  logic [7:0]   table_index,
  input  logic [31:0]  table_wdata,
  output logic         table_done,
  output logic [31:0]  table_rdata,
  output logic         init_done,

  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [31:0]  out_desc,
  output logic [47:0]  out_dpid,
  input  logic         out_ready,
  output logic [2:0]   miss_inc
);

  localparam int COPIES = 4;
  localparam int TAG_BITS = 19;

  // TABLE ACCESS AND INIT
  logic [7:0] init_index;
  logic       access;
  logic       take;

  // The done cycle itself never starts an access, because table_req is still high in it.
  assign access = table_req && init_done && !table_done;
  assign take = in_valid && init_done && !access && (!out_valid || out_ready);
  assign in_pop = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_index <= '0;
      init_done <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (!init_done) begin
        init_index <= init_index + 8'd1;
        if (init_index == 8'hFF)
          init_done <= 1'b1;
      end
      table_done <= access;
    end
  end

  // INDEX AND TAG
  logic [COPIES-1:0][7:0]          lookup_index;
  logic [COPIES-1:0][TAG_BITS-1:0] lookup_key;
  logic [COPIES-1:0]               lookup_address_routed;

  for (genvar slot = 0; slot < COPIES; slot++) begin : g_index
    logic [2:0]  channel;
    logic [11:0] cache_id;
    logic [57:0] address;
    logic [26:0] window;

    assign channel = in_data[slot*SLOT_BITS +: 3];
    assign cache_id = in_data[slot*SLOT_BITS + HEADER_CACHE_ID_LSB +: 12];

    // Address bits above 51 read as 0, and the tag reaches bit w + 26.
    assign address = {6'b0, in_data[slot*SLOT_BITS + HEADER_ADDRESS_LSB +: HEADER_ADDRESS_BITS]};
    assign window = 27'(address >> addr_window);

    assign lookup_address_routed[slot] = (channel == CHANNEL_REQ) || (channel == CHANNEL_RWD)
                                         || (channel == CHANNEL_SNP);
    assign lookup_index[slot] = lookup_address_routed[slot] ? window[7:0] : cid_base + cache_id[7:0];
    assign lookup_key[slot] = lookup_address_routed[slot] ? window[26:8] : {15'b0, cache_id[11:8]};
  end

  // TABLE COPIES
  logic [COPIES-1:0][31:0] entry;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_table
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign enable = !init_done || take || (access && (table_write || copy == 0));
    assign write = !init_done || (access && table_write);
    assign address = !init_done ? init_index : (access ? table_index : lookup_index[copy]);

    frm_table_ram u_table (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (init_done ? table_wdata : 32'b0),
      .read_data  (entry[copy])
    );
  end

  assign table_rdata = entry[0];

  // LOOKUP OUTPUT STAGE
  logic                            stage_clock;
  logic [COPIES-1:0][TAG_BITS-1:0] key;
  logic [COPIES-1:0]               address_routed;

  frm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    out_data <= in_data;
    out_desc <= in_desc;
    key <= lookup_key;
    address_routed <= lookup_address_routed;
  end

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (take)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

  // TAG COMPARE
  logic [COPIES-1:0][11:0] fresh_dpid;
  logic [COPIES-1:0]       fresh_miss;

  for (genvar slot = 0; slot < COPIES; slot++) begin : g_compare
    logic hit;
    logic tag_equal;
    logic is_header;

    assign tag_equal = address_routed[slot] ? (entry[slot][31:13] == key[slot]) : (entry[slot][16:13] == key[slot][3:0]);
    assign hit = entry[slot][12] && tag_equal;
    assign is_header = out_desc[DESC_KINDS_LSB + 2*slot +: 2] == KIND_HEADER;
    assign fresh_dpid[slot] = hit ? entry[slot][11:0] : default_dpid;
    assign fresh_miss[slot] = is_header && !hit;
  end

  // HELD RESULT
  // A table access may change the macro outputs while the stage waits for widen, so the stage
  // keeps its own copy of the result from the edge of that access on.
  logic                    held_valid;
  logic                    held_load;
  logic                    held_clock;
  logic [COPIES-1:0][11:0] held_dpid;
  logic [COPIES-1:0]       held_miss;
  logic [COPIES-1:0]       miss;

  assign held_load = out_valid && !out_ready && !held_valid && access;

  frm_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_dpid <= fresh_dpid;
    held_miss <= fresh_miss;
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (held_load)
      held_valid <= 1'b1;
    else if (out_ready)
      held_valid <= 1'b0;
  end

  assign out_dpid = held_valid ? held_dpid : fresh_dpid;
  assign miss = held_valid ? held_miss : fresh_miss;

  // MISS COUNT
  always_ff @(posedge clk) begin
    if (rst)
      miss_inc <= '0;
    else if (out_valid && out_ready)
      miss_inc <= 3'(miss[0]) + 3'(miss[1]) + 3'(miss[2]) + 3'(miss[3]);
    else
      miss_inc <= '0;
  end

  // ASSERTIONS
  // Checks wait for the first reset, because the state before it is arbitrary. A bit variable
  // starts at 0 whatever the start state of the logic, and synthesis removes it with the checks.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(take && access))
    else $error("lookup took a chunk in a table access cycle");
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(in_pop && !init_done))
    else $error("lookup took a chunk before the table init ended");

endmodule
