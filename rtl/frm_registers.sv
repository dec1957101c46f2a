// Register file with the block's settings, status, event counters and table access.
module frm_registers
  import frm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic [11:0] port_id,
  output logic [11:0] default_dpid,
  output logic [4:0]  addr_window,
  output logic [7:0]  cid_base,
  input  logic        rx_ready,
  input  logic        link_ready,
  input  logic        xbar_ready,
  input  logic        xbar_active,
  input  logic [2:0]  miss_inc,
  input  logic        rx_a_overrun,
  input  logic        rx_b_overrun,
  input  logic        cut_inc,
  input  logic [2:0]  drop_inc,
  input  logic [2:0]  mismatch_inc,
  input  logic        align_error,
  output logic        table_req,
  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata
);

  localparam int COUNTERS = 7;

  // DECODE
  logic [15:0] word_addr;
  logic        table_hit;
  logic        write;
  logic        unused_byte_offset;

  assign unused_byte_offset = ^access_addr[1:0];
  assign word_addr = {access_addr[15:2], 2'b00};
  assign table_hit = access_addr[15:10] == REG_TABLE_BASE[15:10];
  assign write = access_valid & access_write;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      port_id <= '0;
      default_dpid <= 12'hFFF;
      addr_window <= 5'd6;
      cid_base <= '0;
    end else if (write) begin
      case (word_addr)
        REG_PORT_ID: port_id <= access_wdata[11:0];
        REG_DEFAULT_DPID: default_dpid <= access_wdata[11:0];
        REG_ADDR_WINDOW: addr_window <= access_wdata[4:0];
        REG_CID_BASE: cid_base <= access_wdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // EVENT COUNTERS
  // A write clears a counter and wins over a count in the same cycle.
  logic [COUNTERS-1:0][15:0] counter_addr;
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  assign counter_addr = {
    REG_ALIGN_ERRORS,
    REG_DPID_MISMATCH,
    REG_DROP_COUNT,
    REG_CUT_COUNT,
    REG_RX_B_OVERRUN,
    REG_RX_A_OVERRUN,
    REG_MISS_COUNT
  };

  assign increment = {
    3'(align_error),
    mismatch_inc,
    drop_inc,
    3'(cut_inc),
    3'(rx_b_overrun),
    3'(rx_a_overrun),
    miss_inc
  };

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[c] <= '0;
      end else if (write & (word_addr == counter_addr[c])) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= counter[c] + 32'(increment[c]);
      end
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_addr)
      REG_ID: read_value = ID_VALUE;
      REG_PORT_ID: read_value = 32'(port_id);
      REG_DEFAULT_DPID: read_value = 32'(default_dpid);
      REG_ADDR_WINDOW: read_value = 32'(addr_window);
      REG_CID_BASE: read_value = 32'(cid_base);
      REG_STATUS: read_value = 32'({xbar_active, xbar_ready, link_ready, rx_ready});
      default: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (word_addr == counter_addr[c]) begin
            read_value = counter[c];
          end
        end
      end
    endcase
  end

  // TABLE PORT AND ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (access_valid & table_hit) begin
      table_index <= access_addr[9:2];
      table_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_req <= 1'b0;
      table_write <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= 1'b0;
      if (access_valid & table_hit) begin
        table_req <= 1'b1;
        table_write <= access_write;
      end else if (access_valid) begin
        access_done <= 1'b1;
        access_rdata <= read_value;
      end
      if (table_req & table_done) begin
        table_req <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= table_rdata;
      end
    end
  end

endmodule
