Second full pass
================

``make signoff`` was run on a clean checkout of commit 95cbf25, with
``build/`` empty: synthesis, the layout stages on eight threads and the GDS
took about ten minutes, then one whole sign-off run in both modes
(``signoff run signoff/lilac_frm.toml -j 4 --record``, patience 12) took
3 hours 2 minutes, and the project's checks followed. It is the run of
record for the first full pass's issue: every check ran, in both modes, at
SS, TT and FF.

Flow figures
------------

From the flow's own reports (``build/lilac_frm/reports/8_route.rpt``), with
its own extraction:

* 88,705 cells after routing, 59.7% of the L-shaped core (cells, taps and
  macros); no SLVT cell.
* Setup +4.5 ps at SS and +17.9 ps at FF, hold +6.9 ps and +9.2 ps, no
  failing endpoint.
* Global routing left 1,748 tracks of overflow when the repair began.
  The router's own checker ends with 2,184 end-of-line spacing markers at
  the receive pins on M5 along the notch's edge; sign-off's routing check,
  which runs its checker afresh, passed.

Sign-off verdicts
-----------------

Excerpt of the run's output (times are seconds from the start)::

   PASS  size, design, structure, crossings, lvs, equiv, placement, grid, rtl,
         bench, coverage, parasitics, slack, corners, macros, power, gatesim,
         routing, drc, exceptions, constrained, sdc, mutants, goals
   FAIL  electrical   7 of 13 items passed, 5802 s
           slew/func/SS: 3 pins over; worst scan_en_buffer_3_3/A 0.3422 ns (at most 0.32),
             scan_en_buffer_3_4/A 0.3399 ns (at most 0.32)   [the same in shift; 2 pins at TT and FF]
   FAIL  ir           1 of 2 items passed, 8116 s
           drop/VDD: 3.1424 % (at most 3), 22 mV at u_reverse_buffer.u_descriptors.u_macro (224.91, 139.848)
   FAIL  clocks       20 of 28 items passed, 10733 s
           port_skew/func/SS/rx_a: 0.085859 ns (at most 0.044445), u_rx_lane_a.capture_data[146]$_DFF_P_/CLK
             at 0.07885, mean 0.1647; 270 of 280 port registers over   [rx_b alike; TT 64 ps, FF 52 ps]
           slew/func/TT: 70.432 ps (at most 60), u_forward_buffer.g_head[1].held[329]$_DFF_P_/CLK;
             19 of 22039 pins over   [the same in shift]
   N/A   lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL lilac_frm (not signed off): 24 passed; failed: ir, clocks, electrical

``lock`` was not applicable because the clean checkout had no locked copy
beside it; ``signoff lock`` in the project passes. ``record`` wrote 17
figures to ``runs/signoff.csv``.

Figures of the run: setup slack +4.3 / +13.2 / +17.8 ps and hold +6.7 /
+16.1 / +9.0 ps in func at SS / TT / FF; shift setup over 6 ns, shift hold
+27.6 / +16.1 / +9.0 ps. 94,852 timed endpoints. Power 123.0 mW on the
workload, 114.3 mW of it in the SRAM views. Coverage: lines 100% (726),
branches 98.7% (311 of 315). Mutants: 26 of 30 (86.7%) and 19 of 20 in
control (95%). Bench: 4.000 cycles per PBR flit each way, receive latency
14.67 cycles. DRC: no marker outside the 18 rules that stock blocks break
too; the M7 width markers of the first full pass are gone.

Project checks
--------------

``make checks`` after the run, on the same layout and the flow's
extraction:

::

   lane_report   slow: MISS   rx_a / rx_b insertion over all sinks 187.1 / 187.7 ps (under 150),
                              capture insertion 84.0 / 86.9 ps, capture skew 2.2 / 3.2 ps,
                              lead -3.4 to 41.0 / 0.2 to 43.6 ps (0 to 40: 43 and 187 inputs outside),
                              transmit pins -39.0 to +21.3 / -35.7 to +14.7 ps (within 60)
                 typical: pass  insertion 136.5 / 137.6 ps, lead 1.6 to 29.9 / 4.3 to 31.6 ps
                 fast: pass     insertion 109.1 / 110.3 ps, lead 4.2 to 24.1 / 6.2 to 25.3 ps
   clock_report  pass at SS, TT and FF: core skew 73.6 / 51.7 / 40.5 ps, insertion 336.0 / 245.0 / 195.3 ps
   slvt_share    pass: 0 SLVT cells of 88,705 (RVT 77.6%, LVT 22.4%)
   outline       pass: die box 302.508 x 201.690 um (61,012.8 um2), notch 121.014 x 90.720 um,
                 L outline 50,034.4 um2, aspect 1.4999, utilization 52.06% at floorplan, 59.48% routed
   scan_shift    pass: 0 of 32 chains failed, 803 cycles, on the routed netlist
   four_state    pass

The clock report of commit f5c288a, which adds the crossbar port registers'
spread, was run on this layout afterwards (``make clock-report`` with the
layout's files): 1,043 registers within -7.2 / +7.3 ps of their mean at SS
(285.7 ps), within 6.4 ps at TT and FF, against 30 ps.

Diagnosis by class
------------------

* Signal slew: the scan-enable tree's root buffer stood beside the
  ``scan_en`` port, since the placement refresh after stitching had pulled
  it there; its net to the five level-3 buffers had 310 um of wire. Mended
  in the flow of commit c15a178 (``runs/scan_enable_root.rst``).
* Static drop: the M7 straps, which replaced the first full pass's vias
  stacked along whole M6/M8 straps, join the layers only where they cross,
  every 10.8 um. The drop rose from 1.92% to 3.14%. Commit c15a178 halves
  the M7 pitch.
* Port skew of the receive lanes: sign-off holds every port register within
  5% of the period (44.4 ps) of its clock's mean arrival. The capture flops
  have a short branch of their own (79 ps at SS), but the mean of the lane's
  clock is 165 ps, set by the FIFO entries behind their clock gates. This is
  the same cause as the lane report's insertion miss. Sizing the gates up
  took 10 to 15 ps off (``runs/clock_gates.rst``); keeping the entries in a
  band under the pins made it worse. A receive tree whose every sink sits
  near the capture branch's insertion is the next work.
* Clock slew at TT: 19 register clock pins in the forward buffer reach
  70.4 ps against 60. The worst pin's leaf buffer
  (``clkbuf_leaf_5__024346_``, ``BUFx12f``) drives 33 flops over 143 um of
  routed wire, across a span of 45 um. The tree stage sets no largest
  cluster span and aims at 37.5 ps on estimated wires; a span limit on the
  leaf clusters is the next step.
* Receive lead: per input, the window from the derated early clock less the
  late data to the late clock less the early data is about 26 ps wide at
  SS. Aimed at 20 ps on estimated wires, 43 ``rx_a`` and 187 ``rx_b`` inputs
  end partly outside 0 to 40 ps once routed (least -3.4 ps, most 43.6 ps).
  Sign-off's input slacks pass with the 130 ps window.

The routed layout is ``doc/images/routed.png``.
