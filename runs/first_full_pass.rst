First full pass
===============

The whole design at ``WINDOW_SLOTS = 8`` was rebuilt from a clean build of
commit a381783 (``make finish``: synthesis to GDS in 12 minutes on four
threads), and one whole sign-off run was made on it in both modes
(``signoff run signoff/lilac_frm.toml -j 8``). The aim was a complete, dirty
pass that sorts the remaining work by class.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS SS / FF
     - Hold WNS SS / FF
   * - Detailed placement
     - 71,319 (W = 7, placed trial)
     - 56.8%
     - +8.6 ps / not run
     - not run
   * - Clock trees and repair
     - 80,762
     - 58.7%
     - +5.2 / +18.3 ps
     - +5.0 / +5.4 ps
   * - Routed
     - 85,340
     - 59.4%
     - -15.7 / +10.0 ps
     - +5.7 / +3.6 ps

The trees hold 989 buffers over 22,041 sinks. Global routing left an overflow
of 6,953 before its congestion reroute, whose final figure the log does not
give, so the overflow column of the run table stays empty for this run. The router's own count after
the last detailed route was 2,184 markers (end-of-line spacing at the receive
pins on M5 among them); sign-off's routing check, which runs the checker
afresh, passed. No SLVT cell is used.

Sign-off verdicts
-----------------

::

   PASS  size, design, equiv, placement, grid, crossings, lvs, rtl, bench
   PASS  macros, gatesim, parasitics, corners, power, ir, routing
   FAIL  structure    4 of 6 items passed
           constant_output: tx_a_data[270], tx_a_data[271], tx_b_data[270], tx_b_data[271]
           unread_input: reg_addr[0], reg_addr[1], rx_a_data[270], rx_a_data[271], rx_b_data[267] and 8 more
   ERROR coverage     run test=workload does not pass: tb/frm_link_layer.sv:234: Null pointer dereferenced
   FAIL  electrical   0 of 13 items passed
           slew/func/SS: 29 pins over; worst hold29722/Y 0.6145 ns (at most 0.32)
           capacitance/func/SS: 3 pins over; worst hold29722/Y 32.19 fF (at most 23.04)
   FAIL  slack        40 of 42 items passed
           setup/func/SS: -0.000381 ns, u_forward_buffer.head_read[0] to u_lookup.g_table[0]...addr_in[3]
           output_setup/func/SS: -0.014809 ns, u_tx_lane_a.launch_data[25] to tx_a_data[25]; 6 of 1136
   FAIL  drc          rule/M7.W.2: 68 of 'Max. horizontal width of M7 : 640nm'
   FAIL  mutants      all: 22 of 30 caught (at least 85%)

Hold passed at every corner in both modes, and the static drop passed. The
run had not given its timing-audit items (sdc, constrained, exceptions) nor
the clock, goal and record checks when this record was written, so those are
not judged here.

Diagnosis by class
------------------

* Structure: the flagged pins are spare sideband bits, lane B's credit,
  ready and active bits, the host-ward poison bit and the two low register
  address bits, which the interface ignores or drives 0. They are now listed
  under ``[[allow]]`` with that reason.
* Coverage: Verilator's coverage build evaluates both sides of a ``&&`` on a
  null handle. The bench now tests the handles one at a time (commit 8318cdb).
* Electrical: slew and capacitance misses sit on hold buffers that drive long
  nets and on the scan_en buffer tree. Hold repair needs a slew margin, and
  the scan_en tree a stronger drive.
* Slack: the transmit miss comes from a hold buffer (``hold25962``, 36 ps)
  that repair put on a launch path of ``tx_a``. The forwarded branch is tuned
  so tightly that fast-corner hold and slow-corner setup meet with a few ps
  each, and the branch needs one more delay step. The core miss (-0.4 ps) is
  the buffer bypass into the table address.
* DRC: 68 markers of the M7 maximum width near (151, 88) um, not yet traced
  to their source.
* Mutants: 22 of 30 caught. The survivors sit in reset values of registers at
  the ports, event synchronizers, the classifier's cut completion, the
  register bridge's read data and the reverse repack's stall. Each needs a
  sharper bench check.

The routed layout is ``doc/images/routed.png``.
