Release 1.0 run
===============

One ``make signoff`` on a clean checkout of commit e02e100 with an empty
``build/`` and an empty HOME, on a machine that had built nothing before:
synthesis, the layout stages and the GDS in about 12 minutes on 8 threads,
then the whole sign-off run in both modes at ``-j 4`` and the project's own
checks. ``make handoff``, ``make lane-doc``, ``make pin-table`` and ``make
cell-kinds`` ran on the same layout. The flow differs from the closure pass
(commit 8a24ac0) in the power grid over the two register files and on M9,
and in the transmit launch stage (``runs/ir_grid.rst``). The commits after
e02e100 change documents, records and CI settings only.

Verdict
-------

``SIGNOFF PASS lilac_frm: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. Every check ran in both modes. The
sign-off run took 2 h 48 min (10,097 s to its last check). Passed: size,
structure, design (14 of 14), equiv, crossings, placement, lvs, rtl, grid,
parasitics, electrical (13 of 13), corners, slack (42 of 42), bench (16 of
16), coverage, power, macros, ir, routing, gatesim (20 of 20), exceptions,
clocks (28 of 28), constrained (19 of 19), sdc (23 of 23), drc, mutants and
goals. ``lock`` was not applicable because a clean checkout has no locked set
beside it to compare with; ``signoff/lilac_frm.limits.toml`` is an equal
copy of the locked limits, which the run read. The run did not use ``--release``, whose bars the sign-off
help names only as 'nothing may be open'; ``signoff/pending`` is empty.

Excerpts of the run's report (item name, then its text; "..." marks a cut):

.. code-block:: text

   drop/VDD: 1.2696 % (at most 3), 8.89 mV at u_reverse_buffer.u_descriptors.u_macro (224.91, 139.848)
   drop/VSS: 1.214 % (at most 3), 8.5 mV at u_reverse_buffer.u_descriptors.u_macro (224.91, 139.848)
   output_setup/func/SS: 0.011903 ns (at least 0), u_tx_lane_a.side[3]$_DFF_P_/QN to tx_a_data[259]
   setup/func/SS: 0.060934 ns (at least 0), u_unpacker.remaining[2]$_DFFE_PP_/QN to u_unpacker.bc_desc[25]$_DFF_P_/D
   port_skew/func/SS/rx_a: 0.017536 ns (at most 0.044445), ... 0 of 280 port registers over
   port_skew/func/SS/rx_b: 0.018454 ns (at most 0.044445), ... 0 of 275 port registers over
   port_skew/func/SS/core: 0.0098103 ns (at most 0.044445), ... 0 of 1642 port registers over
   slew/func/TT: 33.143 ps (at most 60), u_rx_lane_b.u_read_pointer_sync.first[4]$_DFF_P_/CLK; 0 of 22039 pins over
   slew/func/SS: 0 pins over; worst hold20071/Y 0.2803 ns (at most 0.32)
   deck: ran 258 rules; ...
   note: the deck ran on 131 of the die's 651 windows; --seed draws others
   rules: 0 violations
   opens: 0 of 83242 signal nets open
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside); ...
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); ...
   die_area_um2: 61013 (at most 61013)
   SIGNOFF PASS lilac_frm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Closure pass (8a24ac0)
     - Release run (e02e100)
   * - Placed cells
     - 79,224
     - 79,691
   * - Hold buffers
     - 2,330
     - 2,506
   * - Setup slack, func, SS / TT / FF (sign-off)
     - +10.8 / +17.9 / +21.5 ps
     - +11.9 / +19.0 / +22.8 ps
   * - Hold slack, func and shift, SS / TT / FF (sign-off)
     - +8.8 / +8.4 / +3.9 ps
     - +8.2 / +6.9 / +1.7 ps
   * - Static drop, VDD / VSS (sign-off)
     - 4.04% / 3.58% (miss)
     - 1.27% / 1.21%
   * - Power, workload at TT (sign-off)
     - 125.1 mW
     - 125.2 mW
   * - Receive insertion, all sinks, SS (lane report)
     - 127.6 / 136.0 ps
     - 127.2 / 135.7 ps
   * - Receive capture skew, SS
     - 2.5 / 3.5 ps
     - 2.3 / 2.8 ps
   * - Receive lead, SS (window 0 to 40 ps)
     - 4.4 to 35.7 ps
     - 3.3 to 33.9 ps (no miss at SS, TT or FF)
   * - Transmit pins against the forwarded edge, SS
     - -36.4 to +14.5 ps
     - -38.2 to +14.2 ps (within -60 to +60)
   * - Core skew (registers and SRAMs), insertion, SS (clock report)
     - 57.1 ps, 306.3 ps
     - 47.9 ps, 299.6 ps
   * - Crossbar port registers about their mean, SS
     - -9.0 / +22.5 ps
     - -9.8 / +8.6 ps
   * - Global route, tracks over the adjusted capacity before / after repair
     - 384 / 372
     - 605 / 615, every edge with free tracks (not traced)
   * - Router's checker
     - 2,184 notch markers
     - 2,184 notch markers (``runs/descriptor_row.rst``)
   * - Utilization, floorplan / routed (outline check)
     - 52.06% / 58.55%
     - 52.06% / 58.59%
   * - SLVT share
     - 2.87%
     - 2.74%

Margins
-------

* Setup at SS keeps 11.9 ps, on a transmit sideband pin. The transmit
  window is set by the forwarded clock chain's delay steps of a few
  picoseconds; the core's worst register path keeps 60.9 ps.
* Hold at FF keeps 1.7 ps, in both modes, at a table copy's write data
  pin (``u_registers.table_wdata[29]`` to ``u_lookup.g_table[2]``), whose
  hold time comes from the SRAM's typical-only view. The ECO stage repairs hold
  against a reserve of 3 ps on its own extraction, which read +3.2 ps at FF
  after the stage; sign-off's extraction reads 1.5 ps less. A larger
  reserve in the ECO stage would widen it at the cost of more buffers, and
  would need another whole run.
* Receive insertion keeps 14.3 ps (lane B, 135.7 ps against 150).
* The receive lead keeps 3.3 ps at its tightest (lane B at SS), against
  4.4 in the closure pass. The derated window of an input is about 30 ps
  wide at SS, so about 5 ps a side is all that centring can give.
* Receive port skew keeps 26 ps (18.5 ps against 44.4 at SS).
* Transmit pins keep 21.8 ps to the -60 ps edge at SS.
* Core skew keeps 32.1 ps (47.9 against 80) and insertion 50.4 ps (299.6
  against 350) at SS; the crossbar port registers keep 20.2 ps (-9.8
  against 30).
* Static drop keeps 1.73% on VDD (12.1 mV of 21.0) for the levels above.

Static IR drop
--------------

The drop is now worst at the reverse descriptor queue in the right arm,
1.27% on VDD and 1.21% on VSS, as in the trial of ``runs/ir_grid.rst``,
with the supply applied over the 28 M9 pin shapes of each net. The forward
queue, 4.04% in the closure pass, lies below that figure; the check names
only its worst point.

Own checks
----------

``make checks`` on the same layout, run by ``make signoff`` after sign-off:
lane report pass at SS, TT and FF (``doc/lane_report.rst``); clock report
pass at SS, TT and FF (core skew 47.9 / 33.6 / 29.2 ps at SS / TT / FF,
latest sink 299.6 / 219.6 / 177.6 ps, crossbar port registers -9.8 to
+8.6 ps about their mean at SS); SLVT share 2.74% of cells (limit 28%);
outline pass (die box 302.508 x 201.690 um, 61,012.8 um2, aspect 1.4999,
notch 0.4000 x 0.4498 of the die, utilization 52.06% at floorplan and
58.59% routed); scan shift 0 of 32 chains failed (803 cycles); four-state
pass (2,328 samples, no unknown control value).

Hand-off views
--------------

``make handoff`` built the GDS, the LEF abstract, a timing model per corner,
the netlist with scan, the SPEF per corner and the SDC of both modes from
this run's layout. Each timing model matched the routed netlist with its
SPEF on 4,568 setup and hold arcs at each corner within 1.39 ps (SS),
0.92 ps (TT) and 0.43 ps (FF), but for the 540 transmit data pins, where
the model is pessimistic by 23.2 to 23.5 ps at SS, 17.6 to 17.9 at TT and
14.6 to 14.9 at FF (``doc/integration.rst``). ``make check-pin-table``
passed on this layout.

Cells by kind
-------------

``make cell-kinds`` on the routed database: logic 40,824, registers
22,039, clock gates 586, clock tree cells 1,037, hold buffers 2,506, other
repair buffers 9,042, port buffers 17, receive delay cells 2,036, scan
buffers 1,176, tie cells 428; 79,691 placed cells, with 4,031 tap and end
cells and 14 SRAM macros besides. Hold buffers by path class: scan shift
799, SRAM pins 724, ports 983, receive capture to FIFO 0, register to
register 0. ``runs/hold_padding.rst`` has the earlier runs beside these.

Mutants
-------

The mutants check caught 27 of 30 over all modules (90.0%) and 19 of 20 in
control logic (95%). Its survivors are 16, 27, 29 and 109, each proved
equivalent by ``make mutant-proofs`` (``tb/README.rst``), which the check
does not count.
