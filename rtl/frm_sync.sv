// Multi-flop synchronizer for level signals entering the clk domain.
module frm_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]             first;
  logic [STAGES-2:0][WIDTH-1:0] later;

  // The first stage has no reset, so no gate sits on the crossing in front of it.
  always_ff @(posedge clk) begin
    first <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      later <= '0;
    end else begin
      later[0] <= first;
      for (int i = 1; i < STAGES - 1; i++) begin
        later[i] <= later[i-1];
      end
    end
  end

  assign q = later[STAGES-2];

endmodule
