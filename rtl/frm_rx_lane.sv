// Receive lane with pin capture, an elastic FIFO into core and the lane A side channel.
module frm_rx_lane
  import frm_pkg::*;
#(
  parameter bit SIDE_CHANNEL = 1'b0,
  parameter int DEPTH = 10
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [271:0] rx_data,
  input  logic         clk,
  input  logic         rst,
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [15:0]  head_side,
  input  logic         head_pop,
  output logic         overrun,
  output logic         lane_reset,
  output logic         credit_pulse,
  output logic         partner_ready,
  output logic         partner_active
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int CODE_BITS = $clog2(2 * DEPTH);
  localparam int SIDE_KEPT = 10;  // start, chunk number, sequence and kinds
  localparam int ENTRY_BITS = 256 + SIDE_KEPT;
  localparam int EVENTS = SIDE_CHANNEL ? 2 : 1;

  // POINTER CODES
  // A pointer is an entry index and a lap bit. Its code is the Gray code of
  // CODE_BASE + lap * DEPTH + index. By the reflection of the Gray code, those 2 * DEPTH values
  // form a cyclic Gray sequence for any even DEPTH, and the lap bit is the code's top bit.
  // Codes are XORed with the first one, so a reset pointer and a reset synchronizer both read 0.
  localparam int CODE_BASE = 2 ** (CODE_BITS - 1) - DEPTH;
  localparam logic [CODE_BITS-1:0] CODE_OFFSET = CODE_BITS'(CODE_BASE ^ (CODE_BASE >> 1));

  function automatic logic [CODE_BITS-1:0] pointer_code(
    input logic                  lap,
    input logic [INDEX_BITS-1:0] index
  );
    logic [CODE_BITS-1:0] value;
    value = CODE_BITS'(CODE_BASE) + CODE_BITS'(index);
    if (lap) begin
      value = CODE_BITS'(2 ** (CODE_BITS - 1)) + CODE_BITS'(index);
    end
    return value ^ (value >> 1) ^ CODE_OFFSET;
  endfunction

  function automatic logic [INDEX_BITS-1:0] code_index(input logic [CODE_BITS-1:0] code);
    logic [CODE_BITS-1:0] gray;
    logic [CODE_BITS-1:0] value;
    gray = code ^ CODE_OFFSET;
    value[CODE_BITS-1] = gray[CODE_BITS-1];
    for (int i = CODE_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    value[CODE_BITS-1] = 1'b0;
    return gray[CODE_BITS-1] ? INDEX_BITS'(value) : INDEX_BITS'(value - CODE_BITS'(CODE_BASE));
  endfunction

  function automatic logic single_bit(input logic [CODE_BITS-1:0] value);
    return (value != '0) && ((value & (value - 1'b1)) == '0);
  endfunction

  function automatic logic [3:0] count_code(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] count_value(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // RESETS
  // The lane reset reaches both domains through plain synchronizers, asserted and released on
  // clock edges. It gates the capture valid bit, the pops and the chunk gate, whose pointers and
  // registers it does not reset, so a change between edges could leave them apart.
  logic lane_running_rx;
  logic lane_running_core;
  logic core_reset_rx;
  logic write_hold;

  frm_sync u_lane_reset_rx (
    .clk (rx_clk),
    .rst (core_reset_rx),
    .d   (rx_rst_n),
    .q   (lane_running_rx)
  );

  frm_reset_sync u_core_reset_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_reset_rx)
  );

  frm_sync u_lane_reset_core (
    .clk (clk),
    .rst (rst),
    .d   (rx_rst_n),
    .q   (lane_running_core)
  );

  assign lane_reset = ~lane_running_core;

  // A lane reset only stops writes. The pointers belong to core's reset, so they never jump
  // while the other side runs, and the aligner drains and counts what the FIFO still holds.
  assign write_hold = ~lane_running_rx | core_reset_rx;

  // CAPTURE
  logic [255:0]         capture_data;
  logic [SIDE_KEPT-1:0] capture_side;
  logic                 capture_valid;

  always_ff @(posedge rx_clk) begin
    capture_data <= rx_data[255:0];
    capture_side <= rx_data[256+LANE_START +: SIDE_KEPT];
  end

  always_ff @(posedge rx_clk) begin
    if (write_hold) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= rx_data[256+LANE_VALID];
    end
  end

  // WRITE SIDE
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_lap;
  logic [CODE_BITS-1:0]  write_code;
  logic [CODE_BITS-1:0]  read_code;
  logic [CODE_BITS-1:0]  read_code_rx;
  logic                  full;
  logic                  write_enable;
  logic                  write_wrap;
  logic [CODE_BITS-1:0]  write_code_next;

  frm_sync #(.WIDTH(CODE_BITS)) u_read_pointer_sync (
    .clk (rx_clk),
    .rst (core_reset_rx),
    .d   (read_code),
    .q   (read_code_rx)
  );

  assign full = (write_lap != read_code_rx[CODE_BITS-1])
              & (write_index == code_index(read_code_rx));
  assign write_enable = capture_valid & ~full;
  assign write_wrap = write_index == INDEX_BITS'(DEPTH - 1);
  assign write_code_next = pointer_code(write_lap ^ write_wrap,
                                        write_wrap ? '0 : write_index + 1'b1);

  always_ff @(posedge rx_clk) begin
    if (core_reset_rx) begin
      write_index <= '0;
      write_lap <= 1'b0;
      write_code <= '0;
    end else if (write_enable) begin
      write_index <= write_wrap ? '0 : write_index + 1'b1;
      write_lap <= write_lap ^ write_wrap;
      write_code <= write_code_next;
    end
  end

  // ENTRIES
  logic [ENTRY_BITS-1:0] write_word;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  assign write_word = {capture_side, capture_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    assign entry_write = write_enable & (write_index == INDEX_BITS'(i));

    frm_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_word;
    end

    assign entry[i] = value;
  end

  // READ SIDE
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_lap;
  logic [CODE_BITS-1:0]  write_code_core;
  logic                  read_wrap;
  logic [CODE_BITS-1:0]  read_code_next;
  logic [ENTRY_BITS-1:0] head_entry;

  frm_sync #(.WIDTH(CODE_BITS)) u_write_pointer_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_code),
    .q   (write_code_core)
  );

  assign head_valid = read_code != write_code_core;
  assign read_wrap = read_index == INDEX_BITS'(DEPTH - 1);
  assign read_code_next = pointer_code(read_lap ^ read_wrap, read_wrap ? '0 : read_index + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_lap <= 1'b0;
      read_code <= '0;
    end else if (head_pop & head_valid) begin
      read_index <= read_wrap ? '0 : read_index + 1'b1;
      read_lap <= read_lap ^ read_wrap;
      read_code <= read_code_next;
    end
  end

  // Indexes past the last entry select nothing, so the read mux is defined for every code.
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i)) begin
        head_entry = entry[i];
      end
    end
  end
  assign head_data = head_entry[255:0];
  assign head_side = {5'b00000, head_entry[ENTRY_BITS-1:256], head_valid};

  // CHECKS
  // Checks wait for the first reset of their side, because the state before it is arbitrary. A
  // bit variable starts at 0 whatever the start state of the logic, and synthesis removes it
  // with the checks.
  bit write_reset_seen;
  bit read_reset_seen;

  always_ff @(posedge rx_clk) begin
    if (core_reset_rx)
      write_reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_reset_seen <= 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    if (write_reset_seen && !core_reset_rx && write_enable) begin
      assert (single_bit(write_code ^ write_code_next));
    end
  end

  always_ff @(posedge clk) begin
    if (read_reset_seen && !rst && head_pop && head_valid) begin
      assert (single_bit(read_code ^ read_code_next));
    end
  end

  // EVENT COUNTERS
  // Events cross as Gray counts and leave core as one pulse a cycle, so none is lost when
  // two arrive close together. These counters belong to core's reset alone.
  logic [EVENTS-1:0] event_rx;
  logic [EVENTS-1:0] event_core;

  assign event_rx[0] = capture_valid & full;

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [3:0] count;
    logic [3:0] count_next;
    logic [3:0] count_gray;
    logic [3:0] seen_gray;
    logic [3:0] delivered;

    assign count_next = count + 4'd1;

    always_ff @(posedge rx_clk) begin
      if (core_reset_rx) begin
        count <= '0;
        count_gray <= '0;
      end else if (event_rx[e]) begin
        count <= count_next;
        count_gray <= count_code(count_next);
      end
    end

    frm_sync #(.WIDTH(4)) u_count_sync (
      .clk (clk),
      .rst (rst),
      .d   (count_gray),
      .q   (seen_gray)
    );

    assign event_core[e] = count_value(seen_gray) != delivered;

    always_ff @(posedge clk) begin
      if (rst) begin
        delivered <= '0;
      end else if (event_core[e]) begin
        delivered <= delivered + 4'd1;
      end
    end
  end

  assign overrun = event_core[0];

  // SIDE CHANNEL
  if (SIDE_CHANNEL) begin : g_side_channel
    logic side_credit;
    logic side_ready;
    logic side_active;
    logic unused_spare;

    always_ff @(posedge rx_clk) begin
      if (core_reset_rx) begin
        side_credit <= 1'b0;
        side_ready <= 1'b0;
        side_active <= 1'b0;
      end else begin
        side_credit <= rx_data[256+LANE_CREDIT];
        side_ready <= rx_data[256+LANE_READY];
        side_active <= rx_data[256+LANE_ACTIVE];
      end
    end

    assign event_rx[1] = side_credit;
    assign credit_pulse = event_core[1];
    assign unused_spare = ^rx_data[271:256+LANE_ACTIVE+1];

    frm_sync #(.WIDTH(2)) u_level_sync (
      .clk (clk),
      .rst (rst),
      .d   ({side_active, side_ready}),
      .q   ({partner_active, partner_ready})
    );
  end else begin : g_no_side_channel
    logic unused_side;

    assign unused_side = ^rx_data[271:256+LANE_CREDIT];
    assign credit_pulse = 1'b0;
    assign partner_ready = 1'b0;
    assign partner_active = 1'b0;
  end

endmodule
