// Lane resets must reach the aligner as levels that change only with a core clock edge.
module lane_reset_timing_tb;
  import frm_bench_pkg::*;

  lilac_frm_tb bench ();

  realtime last_rise = -1.0;

  always @(posedge bench.core_clk) last_rise = $realtime;

  // A change in the same time step as a core clock rise comes from a flop on that edge. Any other time means the
  // reset reaches the aligner through gates alone, so its assertion can fall inside a setup and hold window.
  task automatic check_change(input string name);
    if (bench.core_rst_n !== 1'b1 || !bench.x_checking) return;
    if ($realtime != last_rise)
      fail($sformatf("lane reset timing: u_aligner.%s changes %0.3f ns after the last core_clk rise", name,
                     $realtime - last_rise));
  endtask

  always @(bench.dut.u_aligner.lane_reset_a) check_change("lane_reset_a");
  always @(bench.dut.u_aligner.lane_reset_b) check_change("lane_reset_b");

  always @(negedge bench.rx_a_rst_n or negedge bench.rx_b_rst_n)
    if (bench.dut.u_aligner.a_valid === 1'b1 && bench.dut.u_aligner.b_valid !== 1'b1)
      $display("PROBE lane reset asserted at %0.3f ns while lane A holds a head entry and lane B none", $realtime);

endmodule
