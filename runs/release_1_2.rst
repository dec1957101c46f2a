Release 1.2 run
===============

One ``make release`` on a clean checkout of commit a06da43, with an empty ``build/`` and an
empty HOME and the locked set beside it: synthesis, the layout stages and the GDS in about
7 minutes on 8 threads, then the whole sign-off run in both modes under its release
bars at ``-j 4`` (1 h 19 min, 4,745 s to its last check), then the project's own checks (about 9 minutes), 1 h 35 min in all.
The routed DEF and netlist of this run are byte for byte those of trial F of the run record
Release 1.2 recovery, on which ``make record`` had renewed ``runs/signoff.csv``. ``make
handoff``, ``make lane-doc``, ``make pin-table`` and ``make check-pin-table`` ran on this run's
layout (``HANDOFF_BUILD`` naming its folder, ``HANDOFF_COMMIT=a06da43``), as did ``make
cell-kinds`` (``CELL_KINDS_DATABASE`` naming its database) and ``make floorplan-picture`` in the
release checkout after the run. The commits after a06da43 change documents, records and pictures
only.

A first start of the same command on the same commit was stopped a few minutes in, because it ran
without the Python that draws the layout picture; its sign-off process went on for a while
against a build folder that was being emptied and ended in errors. Its checkout, build folder and
HOME were then removed, and the run recorded here started on a new clone.

Verdict
-------

``SIGNOFF PASS lilac_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. Every check ran in both modes under the release bars, the lock against the locked set
and the record against ``runs/signoff.csv`` (20 of 20 figures) included. ``make release`` then
ran the project's own checks, and every one passed at SS, TT and FF. The rows of
``signoff/pending`` name no check of this configuration, so sign-off leaves them to the project.

Excerpts of the run's report (check, item, then its text; "..." marks a cut):

.. code-block:: text

   lock files: 0 of 46 locked files are missing or changed
   electrical slew/func/SS: 0 pins over; worst scan_en_buffer_4_0/A 0.2536 ns (at most 0.32)
   electrical capacitance/func/SS: 0 pins over; worst hold97258/Y 11.63 fF (at most 23.04)
   slack output_setup/func/SS: 0.011511 ns (at least 0), u_tx_lane_b.side[4]$_DFF_P_/QN to tx_b_data[260]
   slack hold/func/FF: 0.0056 ns (at least 0), u_reverse_buffer.g_head[3].held[384]$_DFF_P_/QN to u_reverse_buffer.g_head[1].held[384]$_DFF_P_/SI
   clocks port_skew/func/SS/core: 0.028252 ns (at most 0.044445), u_tx_lane_a.side[0]$_DFF_P_/CLK at 0.2876, mean 0.2594; ...
   clocks slew/func/TT: 36.606 ps (at most 60), u_rx_lane_a.g_entry[8].value[262]$_DFF_P_/CLK; 0 of 22041 pins over
   equiv registers: 22059 of 22059 registers' next states proved equal to the synthesised netlist
   power total: 78.65 mW on the run test=workload, mode func, corner TT
   ir drop/VDD: 0.56 % (at most 3), 3.92 mV at u_lookup.g_table[2].u_table.u_macro (222.762, 22.272)
   routing opens: 0 of 80783 signal nets open
   drc deck: ran 258 rules; ...   note: the deck ran on 131 of the die's 651 windows
   mutants all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside); ...
   coverage branches: 98.73 % (at least 90), 311 of 315 covered; ...
   record power_mw: 78.649, recorded as 78.649 (within 1.57)
   SIGNOFF PASS lilac_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (2527064)
     - Release 1.2 (this run, a06da43)
   * - Placed cells after routing
     - 81,833
     - 77,229
   * - Hold buffers, crossbar delay cells, other repair buffers
     - 5,595 (3,606 on scan links), none, 6,196
     - 345 (125 on scan links), 514, 6,359
   * - Power on the workload at TT
     - 78.6 mW
     - 78.65 mW
   * - Setup slack at SS, TT, FF
     - +10.9, +17.8, +21.4 ps
     - +11.5, +17.9, +21.0 ps
   * - Hold slack at SS, TT, FF
     - +9.2, +17.3, +8.5 ps
     - +10.4, +13.8, +5.6 ps
   * - Worst signal slew at SS (limit 320 ps)
     - 289.4 ps, after an SLVT swap in the ECO
     - 253.6 ps, no swap
   * - Static drop, VDD and VSS
     - 0.56%, 0.57%
     - 0.56%, 0.57%
   * - Global route after repair
     - 23 tracks over
     - 15 tracks over
   * - Router's own checker
     - none
     - none

Cell counts are from ``make cell-kinds`` on this run's database, the overflow from the flow's
global route report after repair, and the rest from sign-off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (2527064)
     - Release 1.2 (this run, a06da43)
   * - Lane report, receive insertion at SS (A / B)
     - 139.7 / 131.9 ps
     - 140.5 / 132.1 ps
   * - Lane report, capture skew at SS (A / B)
     - 5.8 / 6.1 ps
     - 6.0 / 5.5 ps
   * - Lane report, lead at SS
     - 2.9 to 33.1 ps
     - 2.1 to 33.4 ps
   * - Lane report, transmit pins at SS
     - -40.8 to +17.6 ps
     - -39.1 to +17.0 ps
   * - Clock report, core skew and insertion at SS
     - 59.6 ps, 305.5 ps
     - 59.6 ps, 304.1 ps
   * - Clock report, crossbar port registers at SS
     - -12.5 / +4.4 ps
     - -12.6 / +4.0 ps
   * - SLVT share
     - 2.85% of cells
     - 3.21% of cells (2,477), 2.32% of cell area
   * - Outline, utilization at floorplan and routed
     - 52.14%, 59.03%
     - 52.14%, 58.47%
   * - Scan shift
     - 0 of 32 chains failed (803 cycles)
     - 0 of 32 chains failed (803 cycles)
   * - Four-state run
     - pass (2,328 samples)
     - pass (2,328 samples, no unknown control value)

Every check passed at SS, TT and FF. Four margins are 0.1 to 0.8 ps worse than in release 1.1
(``signoff/pending``, row ``targets:margins``).

Hand-off
--------

``make handoff`` built the GDS, the LEF abstract, the netlist with scan, the SPEF, a timing model
per mode and corner (one session a corner) and the SDC of both modes from this run's layout. The
model check passed for all six models: of 4,568 arcs at each, all but the functional models'
transmit data pins agree with the routed netlist and its SPEF within 0.61 ps at SS, 0.45 ps at
TT and 0.42 ps at FF; the functional models are pessimistic at the transmit data pins by 27.9 to
29.2 ps at SS, 22.0 to 23.3 ps at TT and 18.6 to 20.0 ps at FF, the credit of the lane's shared
clock path (integration notes, Model check). ``make lane-doc`` found no miss at any corner, and
``make check-pin-table`` agreed with the routed pins. ``make cell-kinds`` passed.

What was not checked
--------------------

* The own equivalence check of the routed netlist (``make equivalence`` with ``EQ_NETLIST`` set
  to the routed netlist), run on trial F's identical netlist, ended undecided, since the tree
  stage's clock gate copies have no partner in the RTL; sign-off's equivalence check of the
  routed netlist is the one that passed.
* The credit of the shared clock path at the transmit pins was not measured again on this layout
  (integration notes, Model check).
