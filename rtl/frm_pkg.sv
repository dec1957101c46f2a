// Shared sizes, codes and field positions of Lilac-FRM.
package frm_pkg;

  // SIZES
  parameter int WINDOW_SLOTS = 8;
  parameter int SLOT_BITS = 128;
  parameter int CHUNK_BITS = 512;
  parameter int LANE_BITS = 272;
  parameter int SIDE_BITS = 16;
  parameter int BUFFER_FLITS = 32;
  parameter int ROUND_TRIP_CYCLES = 32;

  // SLOT KINDS
  typedef enum logic [1:0] {
    KIND_EMPTY = 2'd0,
    KIND_HEADER = 2'd1,
    KIND_EXTENSION = 2'd2,
    KIND_DATA = 2'd3
  } slot_kind_t;

  // CHANNELS
  parameter logic [2:0] CHANNEL_REQ = 3'd0;
  parameter logic [2:0] CHANNEL_RWD = 3'd1;
  parameter logic [2:0] CHANNEL_NDR = 3'd2;
  parameter logic [2:0] CHANNEL_DRS = 3'd3;
  parameter logic [2:0] CHANNEL_SNP = 3'd4;
  parameter int MESSAGE_DATA_SLOTS = 4;

  // HEADER FIELDS
  parameter int HEADER_CACHE_ID_LSB = 8;
  parameter int HEADER_ADDRESS_LSB = 20;
  parameter int HEADER_ADDRESS_BITS = 52;
  parameter int HEADER_DPID_LSB = 104;
  parameter int HEADER_SPID_LSB = 116;

  // LANE SIDEBAND, bit n is data[256+n]
  parameter int LANE_VALID = 0;
  parameter int LANE_START = 1;
  parameter int LANE_CHUNK_LSB = 2;
  parameter int LANE_SEQUENCE_LSB = 4;
  parameter int LANE_KIND0_LSB = 7;
  parameter int LANE_KIND1_LSB = 9;
  parameter int LANE_CREDIT = 11;
  parameter int LANE_READY = 12;
  parameter int LANE_ACTIVE = 13;
  parameter int LANE_POISON = 14;

  // CROSSBAR SIDEBAND
  parameter int XBAR_START = 0;
  parameter int XBAR_CHUNK_LSB = 1;
  parameter int XBAR_KINDS_LSB = 3;
  parameter int XBAR_POISON = 11;
  parameter int XBAR_ACTIVE = 12;

  // BUFFERED CHUNK DESCRIPTOR
  parameter int DESC_KINDS_LSB = 0;   // 4 x 2 bits, slots packed from 0
  parameter int DESC_SIZES_LSB = 8;   // 4 x 2 bits, output size of each slot
  parameter int DESC_FLIT_END = 16;
  parameter int DESC_COUNT_LSB = 17;  // 3 bits, occupied slots
  parameter int DESC_MESSAGES_LSB = 20;  // 3 bits, header slots
  parameter int DESC_TOTAL_LSB = 23;  // 4 bits, sum of sizes
  parameter int DESC_POISON = 27;

  // REGISTER ADDRESSES
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_PORT_ID = 16'h0004;
  parameter logic [15:0] REG_DEFAULT_DPID = 16'h0008;
  parameter logic [15:0] REG_ADDR_WINDOW = 16'h000C;
  parameter logic [15:0] REG_CID_BASE = 16'h0010;
  parameter logic [15:0] REG_STATUS = 16'h0014;
  parameter logic [15:0] REG_MISS_COUNT = 16'h0020;
  parameter logic [15:0] REG_RX_A_OVERRUN = 16'h0024;
  parameter logic [15:0] REG_RX_B_OVERRUN = 16'h0028;
  parameter logic [15:0] REG_CUT_COUNT = 16'h002C;
  parameter logic [15:0] REG_DROP_COUNT = 16'h0030;
  parameter logic [15:0] REG_DPID_MISMATCH = 16'h0034;
  parameter logic [15:0] REG_ALIGN_ERRORS = 16'h0038;
  parameter logic [15:0] REG_TABLE_BASE = 16'h1000;
  parameter logic [31:0] ID_VALUE = 32'h4C46_0001;

endpackage
