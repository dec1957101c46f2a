Release 1.3 run
===============

One ``make release`` on a clean checkout of commit ab7faaa, with an empty ``build/`` and an empty
HOME and the locked set beside it: synthesis, the layout stages and the GDS in about 8 minutes on
8 threads, then the whole sign-off run in both modes under its release bars at ``-j 4``
(2 h 59 min, 10,716 s to its last check), then the project's own checks, 3 h 19 min in all. The routed DEF and netlist of this run are byte for
byte those of the first layout of the run record Release 1.3 repairs, built in the project
checkout from the same commit's inputs, on which ``make record`` had renewed ``runs/signoff.csv``
and on which ``make handoff``, ``make lane-doc``, ``make pin-table``, ``make check-pin-table``,
``make cell-kinds`` and ``make floorplan-picture`` ran (``HANDOFF_COMMIT=ab7faaa``). A CI run
(``.ci/run``, empty HOME) on a clean checkout of the same commit ran beside it, at low priority.

Verdict
-------

``SIGNOFF PASS lilac_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. Every check ran in both modes under the release bars, the lock against the locked set
(with the planned size of 50,000 cells) and the record against ``runs/signoff.csv`` (20 of 20
figures) included. The rows of ``signoff/pending`` name no check of this configuration, so
sign-off leaves them to the project.

Excerpts of the run's report (check, item, then its text; "..." marks a cut):

.. code-block:: text

   slack output_setup/func/SS: 0.01166 ns (at least 0), u_tx_lane_a.launch_data[26]$_DFF_P_/QN to tx_a_data[26]
   slack hold/func/FF: 0.005266 ns (at least 0), u_forward_buffer.stage[281]$_DFF_P_/QN to u_forward_buffer.g_memory[1].u_memory.u_macro/wd_in[25]
   clocks port_skew/func/SS/core: 0.012169 ns (at most 0.044445), u_aligner.chunk_data[69]$_DFF_P_/CLK at 0.2639, mean 0.2761; 0 of 1645 port registers over
   clocks slew/func/TT: 34.519 ps (at most 60), u_rx_lane_b.u_lane_reset_rx.later$_DFF_P_/CLK; 0 of 22073 pins over
   electrical slew/func/SS: 0 pins over; worst _071831_/B 0.302 ns (at most 0.32)
   electrical capacitance/func/SS: 0 pins over; worst hold89918/Y 12.6 fF (at most 23.04)
   power total: 78.71 mW on the run test=workload, mode func, corner TT
   ir drop/VDD: 0.56014 % (at most 3), 3.92 mV at u_lookup.g_table[2].u_table.u_macro (222.762, 22.272)
   coverage branches: 99.065 % (at least 90), 318 of 321 covered; ...
   mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside); ...
   mutants: survivor 25 (all): rtl/frm_unpacker.sv:288: u_classifier.u_packer.g_carry[1].held_poison stuck at 0
   drc: the deck ran on 131 of the die's 651 windows; --seed draws others
   PASS  crossings    6 of 6 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 9289 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lilac_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (a06da43)
     - Release 1.3 (this run, ab7faaa)
   * - Synthesized cells (sign-off)
     - 64,683
     - 66,079
   * - Placed cells after routing
     - 77,229
     - 78,397
   * - Hold buffers, crossbar delay cells, other repair buffers
     - 345, 514, 6,359
     - 576, 515, 6,106
   * - Power on the workload at TT
     - 78.65 mW
     - 78.71 mW
   * - Setup slack at SS, TT, FF
     - +11.5, +17.9, +21.0 ps
     - +11.7, +19.5, +23.2 ps
   * - Hold slack at SS, TT, FF
     - +10.4, +13.8, +5.6 ps
     - +12.1, +11.9, +5.3 ps
   * - Worst signal slew at SS (limit 320 ps)
     - 253.6 ps
     - 302 ps, no swap
   * - Static drop, VDD and VSS
     - 0.56%, 0.57%
     - 0.56%, 0.57%
   * - Global route overflow, before and after repair
     - 17, 15 tracks
     - 18, 16 tracks
   * - Router's own checker
     - none
     - none

Cell counts are from ``make cell-kinds``, the overflow from the flow's global route report after
repair (congestion markers summed), and the rest from sign-off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (a06da43)
     - Release 1.3 (this run, ab7faaa)
   * - Lane report, receive insertion at SS (A / B)
     - 140.5 / 132.1 ps
     - 130.2 / 132.1 ps
   * - Lane report, capture skew at SS (A / B)
     - 6.0 / 5.5 ps
     - 2.5 / 3.9 ps
   * - Lane report, lead at SS
     - 2.1 to 33.4 ps
     - 2.8 to 34.2 ps
   * - Lane report, transmit pins at SS (271 timed pins a lane, bit 14 included)
     - -39.1 to +17.0 ps
     - -37.4 to +17.4 ps
   * - Clock report, core skew and insertion at SS
     - 59.6 ps, 304.1 ps
     - 62.6 ps, 328.1 ps (latest sinks at the table SRAMs' clock pins)
   * - Clock report, crossbar port registers at SS
     - -12.6 / +4.0 ps
     - -11.6 / +5.9 ps
   * - SLVT share
     - 3.21% of cells
     - 3.19% of cells (2,499), 2.32% of cell area
   * - Outline, utilization at floorplan and routed
     - 52.14%, 58.47%
     - 52.34%, 58.63%
   * - Scan shift
     - 0 of 32 chains failed (803 cycles)
     - 0 of 32 chains failed (804 cycles, 22,065 scan flops)
   * - Four-state run
     - pass (2,328 samples)
     - pass (2,328 samples, no unknown control value)

Every check passed at SS, TT and FF, in the release run itself (``make release`` ends with
``make checks``) and on the identical layout in the project checkout.

Hand-off
--------

``make handoff`` built the GDS, the LEF abstract, the netlist with scan, the SPEF, a timing model
per mode and corner (one session a corner) and the SDC of both modes from this layout. The model
check passed for all six models: of 4,574 arcs at each, all but the functional models' transmit
data pins agree with the routed netlist and its SPEF within 1.12 ps at SS, 0.61 ps at TT and
0.44 ps at FF. The functional models are 28.6 to 29.3 ps pessimistic at the transmit data pins at
SS, 21.4 to 22.0 at TT and 17.4 to 18.0 at FF, by the shared clock path's credit (integration
notes, Model check). ``make mutant-proofs`` passed on this commit.

The release run's mutants check left survivors 17, 25, 30 and 97. Commit 935f456 adds a bench case
that kills 25 and a proof that 97 is equivalent; ``signoff run --only bench,mutants`` on it gave
28 of 30 caught (93.3%) and 19 of 20 in control, and 17, 30 and 97 are proved equivalent by
``make mutant-proofs``.

CI
--

``.ci/run`` on a clean checkout of ab7faaa with an empty HOME, run beside the release run at low
priority, exited 0: ``make ci`` 1,574 s (floorplan check, equivalence EQUIVALENT, early run sdc
23/23, constrained 19/19, exceptions 3/3, placement 2/2, lane reset timing pass, design 14/14,
bench 18/18, coverage 3/3, mutants 2/2). Each compile of the bench's main process took about
20 minutes of one core.

Not checked
-----------

* The gate-level bench times of the two new combined runs were not measured on their own; the
  release run's gate simulation check ran them on both netlists.
* The six-cycle figure for the fall of receive ready after a lane reset rests on the
  synchronizer's worst case, which simulation does not show.
