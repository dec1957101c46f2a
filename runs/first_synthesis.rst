First synthesis
===============

The complete RTL was synthesized to count cells before the window size is
fixed. The run used the slow corner (SS, 0.63 V, 100 C) in RVT and LVT, kept
every register under its RTL name and polarity, limited plain flops to those
with a scan twin, and kept the 64 instantiated clock gates. The netlist is
proved equal to the RTL by the equivalence check (about one minute).

Window size
-----------

The same RTL was synthesized at three window sizes. The package now holds
``WINDOW_SLOTS = 7``.

.. list-table::
   :header-rows: 1

   * - WINDOW_SLOTS
     - Cells
     - Registers
     - Cell area (um2)
   * - 7
     - 62,918
     - 21,726
     - 10,950
   * - 8
     - 64,973
     - 21,987
     - 11,190
   * - 12
     - 72,549
     - 23,031
     - 12,223

Cell area leaves out the fourteen macros (13,974 um2). The window moves about
2,000 cells a slot near 7 and 8. At 7, the smallest size that keeps a stream of
writes at four cycles per flit, synthesis still gives 62,900 cells, so the
window alone cannot bring the block near 50,000 placed cells. A trial placement
of an earlier W = 8 netlist (64,744 cells) with the current layout scripts had
73,006 cells at 56.9% utilization, so placement adds about an eighth.

Cells by unit
-------------

From a second run at W = 7 that keeps every module, so no logic crosses a
boundary and the total is 6% higher (66,477). Registers are counted in the
flat netlist.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Registers
   * - u_forward_buffer
     - 8,250
     - 2,700
   * - u_reverse_buffer
     - 8,109
     - 2,635
   * - u_forward_repack
     - 7,560
     - 1,459
   * - u_reverse_repack
     - 6,900
     - 1,451
   * - u_rx_lane_a
     - 5,091
     - 3,020
   * - u_rx_lane_b
     - 4,855
     - 2,993
   * - u_classifier
     - 4,500
     - 950
   * - u_unpacker
     - 4,300
     - 951
   * - u_strip
     - 3,699
     - 1,153
   * - u_widen
     - 3,671
     - 1,046
   * - u_lookup
     - 2,288
     - 680
   * - u_registers
     - 1,499
     - 336
   * - u_aligner
     - 1,127
     - 534
   * - u_xbar_out
     - 1,079
     - 531
   * - u_xbar_in
     - 1,070
     - 527
   * - u_tx_lane_a, u_tx_lane_b
     - 827, 823
     - 273, 273
   * - u_bridge
     - 525
     - 170
   * - credits, reset synchronizers and top level
     - 314
     - 30

Observations
------------

- The flit buffers and the receive lanes hold over half of the registers,
  mostly in wide staging and FIFO words, and the window is a minor part of the
  total.
- 10,442 cells are INVx1. The only flops with a scan twin (DFFHQN) have an
  inverted output, and registers keep their RTL polarity for the equivalence
  check, so most registers carry an inverter.
- The estimate meets 888.9 ps in core. The transmit data pins read -60 ps
  with ideal clocks, and the synthesis summary reports them 257 ps late (log
  lines in ``tools/logs/first_synthesis.txt``). These paths are a launch flop
  and an inverter, with nothing to restructure. Before the clock tree the
  forwarded clock is ideal at its pin, while the launch flops sit behind their
  own clock gate. The window has to be met by delaying the forwarded clock's
  branch to match clock-to-output at clock tree synthesis.

Not checked
-----------

- Slack here is the synthesis estimate with ideal clocks. The SRAM views are
  typical only, so their timing is an estimate.
- ``rtl/frm_rx_lane.sv`` reads its ten-entry FIFO with a four-bit index, so
  the RTL leaves the read undefined for indexes 10 to 15. The equivalence check
  then lets any netlist value pass there, which proves less than it could.
