// Descriptor queue of a flit buffer, held in a two-port 64x64 register file macro.
module frm_descriptor_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // CLOCK GATES
  // The macro draws each clock pin's energy on every edge, enabled or not, so each port's
  // clock runs only in the cycles that use that port.
  logic write_clock;
  logic read_clock;

  frm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  frm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
