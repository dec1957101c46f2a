// Transmit lane launch flops with the forwarded lane clock.
module frm_tx_lane
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         valid,
  input  logic [255:0] data,
  input  logic         start,
  input  logic [1:0]   number,
  input  logic [3:0]   kinds,
  input  logic         poison,
  input  logic         credit,
  input  logic         ready,
  input  logic         active,
  output logic [271:0] tx_data,
  output logic         tx_clk
);

  // FORWARDED CLOCK
  // The gate is always enabled so the link layer keeps a clock through our core reset.
  frm_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gclk        (tx_clk)
  );

  // SIDEBAND, LOADED EVERY CYCLE
  logic [2:0]  sequence_count;
  logic [14:0] side;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
      side <= '0;
    end else begin
      if (valid) begin
        sequence_count <= sequence_count + 3'd1;
      end
      side[LANE_VALID] <= valid;
      side[LANE_START] <= start;
      side[LANE_CHUNK_LSB +: 2] <= number;
      side[LANE_SEQUENCE_LSB +: 3] <= sequence_count;
      side[LANE_KIND0_LSB +: 4] <= kinds;
      side[LANE_CREDIT] <= credit;
      side[LANE_READY] <= ready;
      side[LANE_ACTIVE] <= active;
      side[LANE_POISON] <= valid & poison;
    end
  end

  // DATA
  logic         data_clk;
  logic [255:0] launch_data;

  frm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      launch_data <= '0;
    end else begin
      launch_data <= data;
    end
  end

  assign tx_data = {1'b0, side, launch_data};

endmodule
