// One quarter of a flit buffer memory, held in a 64x256 SRAM macro.
module frm_buffer_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  // The macro draws its clock pin's energy on every edge, enabled or not, so its clock
  // runs only in the cycles that read or write it.
  logic macro_clock;

  frm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (macro_clock)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
