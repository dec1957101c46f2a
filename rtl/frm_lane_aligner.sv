// Lane aligner that pairs lane A and lane B half chunks and runs lane reset recovery.
module frm_lane_aligner
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         a_valid,
  input  logic [255:0] a_data,
  input  logic [15:0]  a_side,
  output logic         a_pop,
  input  logic         b_valid,
  input  logic [255:0] b_data,
  input  logic [15:0]  b_side,
  output logic         b_pop,
  input  logic         lane_reset_a,
  input  logic         lane_reset_b,
  input  logic         link_active,
  input  logic         init_done,
  output logic         chunk_valid,
  output logic [511:0] chunk_data,
  output logic [7:0]   chunk_kinds,
  output logic         chunk_start,
  output logic [1:0]   chunk_number,
  output logic         hold,
  output logic         cut,
  output logic         align_error,
  output logic [2:0]   dropped_headers
);

  localparam int QUIET_BITS = $clog2(ROUND_TRIP_CYCLES);

  function automatic logic [2:0] count_headers(input logic [3:0] kinds);
    return 3'(kinds[1:0] == KIND_HEADER) + 3'(kinds[3:2] == KIND_HEADER);
  endfunction

  // RECOVERY
  // Receive ready stays low from a lane reset, an inactive link or an alignment error until
  // both FIFOs have been empty for one credit round trip after it ends. The error enters
  // through the register, because pairing itself depends on discard.
  logic                  stop;
  logic                  misaligned;
  logic                  initializing;
  logic                  recovering;
  logic [QUIET_BITS-1:0] quiet;
  logic                  discard;

  assign stop = lane_reset_a | lane_reset_b | ~link_active;
  assign discard = stop | recovering | initializing;

  // Receive ready is low during the table init, so nothing may be paired then either.
  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
    end else begin
      initializing <= ~init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recovering <= 1'b1;
      quiet <= '0;
    end else if (stop | misaligned) begin
      recovering <= 1'b1;
      quiet <= '0;
    end else if (recovering) begin
      if (a_valid | b_valid) begin
        quiet <= '0;
      end else if (quiet == QUIET_BITS'(ROUND_TRIP_CYCLES - 1)) begin
        recovering <= 1'b0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end
  end

  // A chunk is only formed while recovery is off, so the unpacker never sees a chunk and cut
  // together.
  assign hold = recovering;
  assign cut = recovering;

  // PAIRING
  logic pair;
  logic match;
  logic load;

  assign pair = a_valid & b_valid & ~discard;
  assign match = a_side[LANE_START +: 6] == b_side[LANE_START +: 6];
  assign load = pair & match;
  assign misaligned = pair & ~match;
  assign a_pop = discard ? a_valid : pair;
  assign b_pop = discard ? b_valid : pair;

  // DROPPED HEADERS
  logic [2:0] drop_count;

  always_comb begin
    drop_count = '0;
    if (discard & a_valid) begin
      drop_count = drop_count + count_headers(a_side[LANE_KIND0_LSB +: 4]);
    end
    if (discard & b_valid) begin
      drop_count = drop_count + count_headers(b_side[LANE_KIND0_LSB +: 4]);
    end
  end

  // STATUS OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      align_error <= 1'b0;
      dropped_headers <= '0;
    end else begin
      chunk_valid <= load;
      align_error <= misaligned;
      dropped_headers <= drop_count;
    end
  end

  // CHUNK REGISTER
  logic chunk_clk;

  frm_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_data <= {b_data, a_data};
    chunk_kinds <= {b_side[LANE_KIND0_LSB +: 4], a_side[LANE_KIND0_LSB +: 4]};
    chunk_start <= a_side[LANE_START];
    chunk_number <= a_side[LANE_CHUNK_LSB +: 2];
  end

  logic unused_side;

  assign unused_side = ^{a_side[15:11], a_side[LANE_VALID], b_side[15:11], b_side[LANE_VALID]};

endmodule
