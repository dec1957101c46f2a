// HBR-to-PBR flit reformatter between a port's link layer and the switch crossbar.
module lilac_frm
  import frm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // RECEIVE LANES
  input  logic         rx_a_clk,
  input  logic         rx_a_rst_n,
  input  logic [271:0] rx_a_data,
  input  logic         rx_b_clk,
  input  logic         rx_b_rst_n,
  input  logic [271:0] rx_b_data,

  // TRANSMIT LANES
  output logic         tx_a_clk,
  output logic [271:0] tx_a_data,
  output logic         tx_b_clk,
  output logic [271:0] tx_b_data,

  // CROSSBAR OUTPUT
  output logic         xbo_valid,
  output logic [511:0] xbo_data,
  output logic [15:0]  xbo_side,
  input  logic         xbo_credit,
  input  logic         xbo_ready,

  // CROSSBAR INPUT
  input  logic         xbi_valid,
  input  logic [511:0] xbi_data,
  input  logic [15:0]  xbi_side,
  output logic         xbi_credit,
  output logic         xbi_ready,

  // REGISTER PORT
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic core_rst;
  logic mgmt_rst;

  frm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  frm_reset_sync u_mgmt_reset (
    .clk       (mgmt_clk),
    .rst_n_in  (mgmt_rst_n),
    .test_mode (test_mode),
    .rst       (mgmt_rst)
  );

  // Scan chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

  // SHARED CONTROL
  logic        init_done;
  logic [11:0] port_id;
  logic [11:0] default_dpid;
  logic [4:0]  addr_window;
  logic [7:0]  cid_base;

  // RECEIVE LANES
  logic         lane_a_valid;
  logic [255:0] lane_a_data;
  logic [15:0]  lane_a_side;
  logic         lane_a_pop;
  logic         lane_a_overrun;
  logic         lane_a_reset;
  logic         link_credit;
  logic         link_ready;
  logic         link_active;
  logic         lane_b_valid;
  logic [255:0] lane_b_data;
  logic [15:0]  lane_b_side;
  logic         lane_b_pop;
  logic         lane_b_overrun;
  logic         lane_b_reset;
  logic         lane_b_unused_credit;
  logic         lane_b_unused_ready;
  logic         lane_b_unused_active;

  frm_rx_lane #(.SIDE_CHANNEL(1'b1)) u_rx_lane_a (
    .rx_clk         (rx_a_clk),
    .rx_rst_n       (rx_a_rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rx_data        (rx_a_data),
    .clk            (core_clk),
    .rst            (core_rst),
    .head_valid     (lane_a_valid),
    .head_data      (lane_a_data),
    .head_side      (lane_a_side),
    .head_pop       (lane_a_pop),
    .overrun        (lane_a_overrun),
    .lane_reset     (lane_a_reset),
    .credit_pulse   (link_credit),
    .partner_ready  (link_ready),
    .partner_active (link_active)
  );

  frm_rx_lane #(.SIDE_CHANNEL(1'b0)) u_rx_lane_b (
    .rx_clk         (rx_b_clk),
    .rx_rst_n       (rx_b_rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rx_data        (rx_b_data),
    .clk            (core_clk),
    .rst            (core_rst),
    .head_valid     (lane_b_valid),
    .head_data      (lane_b_data),
    .head_side      (lane_b_side),
    .head_pop       (lane_b_pop),
    .overrun        (lane_b_overrun),
    .lane_reset     (lane_b_reset),
    .credit_pulse   (lane_b_unused_credit),
    .partner_ready  (lane_b_unused_ready),
    .partner_active (lane_b_unused_active)
  );

  // LANE ALIGNER
  logic         chunk_valid;
  logic [511:0] chunk_data;
  logic [7:0]   chunk_kinds;
  logic         chunk_start;
  logic [1:0]   chunk_number;
  logic         receive_hold;
  logic         receive_cut;
  logic         align_error;
  logic [2:0]   dropped_headers;

  frm_lane_aligner u_aligner (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .a_valid         (lane_a_valid),
    .a_data          (lane_a_data),
    .a_side          (lane_a_side),
    .a_pop           (lane_a_pop),
    .b_valid         (lane_b_valid),
    .b_data          (lane_b_data),
    .b_side          (lane_b_side),
    .b_pop           (lane_b_pop),
    .lane_reset_a    (lane_a_reset),
    .lane_reset_b    (lane_b_reset),
    .link_active     (link_active),
    .init_done       (init_done),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .chunk_kinds     (chunk_kinds),
    .chunk_start     (chunk_start),
    .chunk_number    (chunk_number),
    .hold            (receive_hold),
    .cut             (receive_cut),
    .align_error     (align_error),
    .dropped_headers (dropped_headers)
  );

  // UNPACKER
  logic         forward_bc_valid;
  logic [511:0] forward_bc_data;
  logic [31:0]  forward_bc_desc;
  logic         cut_message;
  logic         forward_flit_written;

  frm_unpacker u_unpacker (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_kinds  (chunk_kinds),
    .chunk_start  (chunk_start),
    .chunk_number (chunk_number),
    .chunk_poison (1'b0),
    .cut          (receive_cut),
    .bc_valid     (forward_bc_valid),
    .bc_data      (forward_bc_data),
    .bc_desc      (forward_bc_desc),
    .cut_message  (cut_message),
    .flit_written (forward_flit_written)
  );

  // FORWARD FLIT BUFFER
  logic         forward_head_valid;
  logic [511:0] forward_head_data;
  logic [31:0]  forward_head_desc;
  logic         forward_head_pop;
  logic         forward_buffer_empty;
  logic         forward_flit_drained;

  frm_flit_buffer u_forward_buffer (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (forward_bc_valid),
    .in_data      (forward_bc_data),
    .in_desc      (forward_bc_desc),
    .out_valid    (forward_head_valid),
    .out_data     (forward_head_data),
    .out_desc     (forward_head_desc),
    .out_pop      (forward_head_pop),
    .empty        (forward_buffer_empty),
    .drained_flit (forward_flit_drained)
  );

  // RECEIVE CREDITS
  logic receive_ready;
  logic receive_credit;

  frm_credit_return u_receive_credit (
    .clk            (core_clk),
    .rst            (core_rst),
    .hold           (receive_hold | ~init_done),
    .partner_active (link_active),
    .flit_in        (forward_flit_written),
    .flit_out       (forward_flit_drained),
    .ready          (receive_ready),
    .credit         (receive_credit)
  );

  // LOOKUP
  logic         table_req;
  logic         table_write;
  logic [7:0]   table_index;
  logic [31:0]  table_wdata;
  logic         table_done;
  logic [31:0]  table_rdata;
  logic         looked_valid;
  logic [511:0] looked_data;
  logic [31:0]  looked_desc;
  logic [47:0]  looked_dpid;
  logic         looked_ready;
  logic [2:0]   miss_inc;

  frm_lookup u_lookup (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (forward_head_valid),
    .in_data      (forward_head_data),
    .in_desc      (forward_head_desc),
    .in_pop       (forward_head_pop),
    .addr_window  (addr_window),
    .cid_base     (cid_base),
    .default_dpid (default_dpid),
    .table_req    (table_req),
    .table_write  (table_write),
    .table_index  (table_index),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .init_done    (init_done),
    .out_valid    (looked_valid),
    .out_data     (looked_data),
    .out_desc     (looked_desc),
    .out_dpid     (looked_dpid),
    .out_ready    (looked_ready),
    .miss_inc     (miss_inc)
  );

  // WIDEN
  logic          forward_w_valid;
  logic [1023:0] forward_w_slots;
  logic [15:0]   forward_w_kinds;
  logic [3:0]    forward_w_count;
  logic          forward_w_poison;
  logic          forward_w_ready;
  logic          forward_la_valid;
  logic [3:0]    forward_la_count;

  frm_widen u_widen (
    .clk      (core_clk),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .in_valid (looked_valid),
    .in_data  (looked_data),
    .in_desc  (looked_desc),
    .in_dpid  (looked_dpid),
    .in_ready (looked_ready),
    .port_id  (port_id),
    .w_valid  (forward_w_valid),
    .w_slots  (forward_w_slots),
    .w_kinds  (forward_w_kinds),
    .w_count  (forward_w_count),
    .w_poison (forward_w_poison),
    .w_ready  (forward_w_ready),
    .la_valid (forward_la_valid),
    .la_count (forward_la_count)
  );

  // FORWARD REPACK
  logic         xbo_can_start;
  logic         xbo_start_taken;
  logic         forward_out_valid;
  logic [511:0] forward_out_data;
  logic [7:0]   forward_out_kinds;
  logic         forward_out_start;
  logic [1:0]   forward_out_number;
  logic         forward_out_poison;

  frm_repack #(.HOST(1'b0)) u_forward_repack (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .w_valid     (forward_w_valid),
    .w_slots     (forward_w_slots),
    .w_kinds     (forward_w_kinds),
    .w_count     (forward_w_count),
    .w_poison    (forward_w_poison),
    .w_ready     (forward_w_ready),
    .la_valid    (forward_la_valid),
    .la_count    (forward_la_count),
    .can_start   (xbo_can_start),
    .start_taken (xbo_start_taken),
    .out_valid   (forward_out_valid),
    .out_data    (forward_out_data),
    .out_kinds   (forward_out_kinds),
    .out_start   (forward_out_start),
    .out_number  (forward_out_number),
    .out_poison  (forward_out_poison)
  );

  // CROSSBAR OUTPUT
  logic xbar_credit;
  logic xbar_ready;

  frm_xbar_out u_xbar_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .in_valid      (forward_out_valid),
    .in_data       (forward_out_data),
    .in_kinds      (forward_out_kinds),
    .in_start      (forward_out_start),
    .in_number     (forward_out_number),
    .in_poison     (forward_out_poison),
    .active        (init_done),
    .xbo_credit    (xbo_credit),
    .xbo_ready     (xbo_ready),
    .xbo_valid     (xbo_valid),
    .xbo_data      (xbo_data),
    .xbo_side      (xbo_side),
    .credit_pulse  (xbar_credit),
    .partner_ready (xbar_ready)
  );

  // Credits that arrive before our active level rises belong to an earlier grant, so the
  // count stays clear until the crossbar's reissue.
  frm_credit_count u_xbo_credit (
    .clk           (core_clk),
    .rst           (core_rst),
    .credit_pulse  (xbar_credit),
    .partner_ready (xbar_ready & init_done),
    .take          (xbo_start_taken),
    .available     (xbo_can_start)
  );

  // CROSSBAR INPUT
  logic         xbi_chunk_valid;
  logic [511:0] xbi_chunk_data;
  logic [7:0]   xbi_chunk_kinds;
  logic         xbi_chunk_start;
  logic [1:0]   xbi_chunk_number;
  logic         xbi_chunk_poison;
  logic         xbar_active;
  logic         xbi_return_credit;
  logic         xbi_return_ready;

  frm_xbar_in u_xbar_in (
    .clk            (core_clk),
    .rst            (core_rst),
    .xbi_valid      (xbi_valid),
    .xbi_data       (xbi_data),
    .xbi_side       (xbi_side),
    .xbi_credit     (xbi_credit),
    .xbi_ready      (xbi_ready),
    .out_valid      (xbi_chunk_valid),
    .out_data       (xbi_chunk_data),
    .out_kinds      (xbi_chunk_kinds),
    .out_start      (xbi_chunk_start),
    .out_number     (xbi_chunk_number),
    .out_poison     (xbi_chunk_poison),
    .partner_active (xbar_active),
    .credit         (xbi_return_credit),
    .ready          (xbi_return_ready)
  );

  // CLASSIFIER
  logic         reverse_bc_valid;
  logic [511:0] reverse_bc_data;
  logic [31:0]  reverse_bc_desc;
  logic         reverse_flit_written;

  frm_classifier u_classifier (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .chunk_valid  (xbi_chunk_valid),
    .chunk_data   (xbi_chunk_data),
    .chunk_kinds  (xbi_chunk_kinds),
    .chunk_start  (xbi_chunk_start),
    .chunk_number (xbi_chunk_number),
    .chunk_poison (xbi_chunk_poison),
    .cut          (~xbar_active),
    .bc_valid     (reverse_bc_valid),
    .bc_data      (reverse_bc_data),
    .bc_desc      (reverse_bc_desc),
    .flit_written (reverse_flit_written)
  );

  // REVERSE FLIT BUFFER
  logic         reverse_head_valid;
  logic [511:0] reverse_head_data;
  logic [31:0]  reverse_head_desc;
  logic         reverse_head_pop;
  logic         reverse_buffer_empty;
  logic         reverse_flit_drained;

  frm_flit_buffer u_reverse_buffer (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (reverse_bc_valid),
    .in_data      (reverse_bc_data),
    .in_desc      (reverse_bc_desc),
    .out_valid    (reverse_head_valid),
    .out_data     (reverse_head_data),
    .out_desc     (reverse_head_desc),
    .out_pop      (reverse_head_pop),
    .empty        (reverse_buffer_empty),
    .drained_flit (reverse_flit_drained)
  );

  frm_credit_return u_xbi_credit (
    .clk            (core_clk),
    .rst            (core_rst),
    .hold           (~init_done),
    .partner_active (xbar_active),
    .flit_in        (reverse_flit_written),
    .flit_out       (reverse_flit_drained),
    .ready          (xbi_return_ready),
    .credit         (xbi_return_credit)
  );

  // STRIP
  logic          reverse_w_valid;
  logic [1023:0] reverse_w_slots;
  logic [15:0]   reverse_w_kinds;
  logic [3:0]    reverse_w_count;
  logic          reverse_w_poison;
  logic          reverse_w_ready;
  logic          reverse_la_valid;
  logic [3:0]    reverse_la_count;
  logic [2:0]    mismatch_inc;

  frm_strip u_strip (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .in_valid     (reverse_head_valid),
    .in_data      (reverse_head_data),
    .in_desc      (reverse_head_desc),
    .in_pop       (reverse_head_pop),
    .port_id      (port_id),
    .w_valid      (reverse_w_valid),
    .w_slots      (reverse_w_slots),
    .w_kinds      (reverse_w_kinds),
    .w_count      (reverse_w_count),
    .w_poison     (reverse_w_poison),
    .w_ready      (reverse_w_ready),
    .la_valid     (reverse_la_valid),
    .la_count     (reverse_la_count),
    .mismatch_inc (mismatch_inc)
  );

  // REVERSE REPACK
  logic         link_can_start;
  logic         link_start_taken;
  logic         reverse_out_valid;
  logic [511:0] reverse_out_data;
  logic [7:0]   reverse_out_kinds;
  logic         reverse_out_start;
  logic [1:0]   reverse_out_number;
  logic         reverse_out_poison;

  frm_repack #(.HOST(1'b1)) u_reverse_repack (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .w_valid     (reverse_w_valid),
    .w_slots     (reverse_w_slots),
    .w_kinds     (reverse_w_kinds),
    .w_count     (reverse_w_count),
    .w_poison    (reverse_w_poison),
    .w_ready     (reverse_w_ready),
    .la_valid    (reverse_la_valid),
    .la_count    (reverse_la_count),
    .can_start   (link_can_start),
    .start_taken (link_start_taken),
    .out_valid   (reverse_out_valid),
    .out_data    (reverse_out_data),
    .out_kinds   (reverse_out_kinds),
    .out_start   (reverse_out_start),
    .out_number  (reverse_out_number),
    .out_poison  (reverse_out_poison)
  );

  frm_credit_count u_transmit_credit (
    .clk           (core_clk),
    .rst           (core_rst),
    .credit_pulse  (link_credit),
    .partner_ready (link_ready & init_done),
    .take          (link_start_taken),
    .available     (link_can_start)
  );

  // TRANSMIT LANES
  frm_tx_lane u_tx_lane_a (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .valid   (reverse_out_valid),
    .data    (reverse_out_data[255:0]),
    .start   (reverse_out_start),
    .number  (reverse_out_number),
    .kinds   (reverse_out_kinds[3:0]),
    .poison  (reverse_out_poison),
    .credit  (receive_credit),
    .ready   (receive_ready),
    .active  (init_done),
    .tx_data (tx_a_data),
    .tx_clk  (tx_a_clk)
  );

  frm_tx_lane u_tx_lane_b (
    .clk     (core_clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .valid   (reverse_out_valid),
    .data    (reverse_out_data[511:256]),
    .start   (reverse_out_start),
    .number  (reverse_out_number),
    .kinds   (reverse_out_kinds[7:4]),
    .poison  (reverse_out_poison),
    .credit  (1'b0),
    .ready   (1'b0),
    .active  (1'b0),
    .tx_data (tx_b_data),
    .tx_clk  (tx_b_clk)
  );

  // REGISTER PORT
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  frm_reg_bridge u_bridge (
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst     (mgmt_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (core_clk),
    .rst          (core_rst),
    .enable       (init_done),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  frm_registers u_registers (
    .clk           (core_clk),
    .rst           (core_rst),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .port_id       (port_id),
    .default_dpid  (default_dpid),
    .addr_window   (addr_window),
    .cid_base      (cid_base),
    .rx_ready      (receive_ready),
    .link_ready    (link_ready),
    .xbar_ready    (xbar_ready),
    .xbar_active   (xbar_active),
    .miss_inc      (miss_inc),
    .rx_a_overrun  (lane_a_overrun),
    .rx_b_overrun  (lane_b_overrun),
    .cut_inc       (cut_message),
    .drop_inc      (dropped_headers),
    .mismatch_inc  (mismatch_inc),
    .align_error   (align_error),
    .table_req     (table_req),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata)
  );

endmodule
