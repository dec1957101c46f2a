// Host-ward slot packer, the unpacker's logic with host-form slot sizes.
module frm_classifier (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         chunk_valid,
  input  logic [511:0] chunk_data,
  input  logic [7:0]   chunk_kinds,
  input  logic         chunk_start,
  input  logic [1:0]   chunk_number,
  input  logic         chunk_poison,
  input  logic         cut,
  output logic         bc_valid,
  output logic [511:0] bc_data,
  output logic [31:0]  bc_desc,
  output logic         flit_written
);

  logic unused_cut_message;

  frm_unpacker #(.HOST(1'b1)) u_packer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_kinds  (chunk_kinds),
    .chunk_start  (chunk_start),
    .chunk_number (chunk_number),
    .chunk_poison (chunk_poison),
    .cut          (cut),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_desc      (bc_desc),
    .cut_message  (unused_cut_message),
    .flit_written (flit_written)
  );

endmodule
