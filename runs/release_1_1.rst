Release 1.1 run
===============

One ``make release`` on a clean checkout of commit 2527064, with an empty ``build/`` and an
empty HOME and the locked set beside it: synthesis, the layout stages and the GDS in about
10 minutes on 8 threads, then the whole sign-off run in both modes under its release bars at
``-j 4`` (2 h 12 min, 7,933 s to its last check, the mutants), then the project's own checks
(13 minutes), 2 h 36 min in all. ``make handoff``, ``make lane-doc`` and ``make pin-table``
ran on the same layout (``HANDOFF_BUILD`` naming that run's folder, ``HANDOFF_COMMIT=2527064``),
as did ``make cell-kinds`` and ``make floorplan-picture``.

Commit 2527064 differs from the first release run's commit c67e03e (record Release 1.1, first
release run) in two ways that reach the run: the ECO stage takes the six scan enable leaf
buffers that drive receive gate enable buffers to SLVT (commit 09d7d09), and
``runs/signoff.csv`` holds the excepted endpoints as sign-off counted them (6,520). The routed
DEF of this run is byte for byte that of the layout on which the ECO change was judged, and
differs from the first release run's only in those six cells' masters. The commits after
2527064 change documents, records and pictures only.

Verdict
-------

``SIGNOFF PASS lilac_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``. Every check ran in both modes under the release bars, the lock against the locked set
and the record against ``runs/signoff.csv`` (20 of 20 figures) included. ``make release`` then
ran the project's own checks, and every one passed at SS, TT and FF; make ended with status 0.
The rows of ``signoff/pending`` name no check of this configuration (the three release 1.1
targets listed under ``targets:``), so sign-off leaves them to the project.

Not applicable, with sign-off's reasons: frozen (the configuration freezes nothing), antenna
(the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels (no macro is a
hardened block), faults (no fault run is listed).

Excerpts of the run's report (check, item, then its text; "..." marks a cut):

.. code-block:: text

   lock files: 0 of 46 locked files are missing or changed
   electrical slew/func/SS: 0 pins over; worst hold98910/Y 0.2894 ns (at most 0.32)
   electrical slew/func/TT: 0 pins over; worst rx_b_gate_enable_7/A 0.2308 ns (at most 0.32)
   electrical capacitance/func/SS: 0 pins over; worst rebuffer94438/Y 13.96 fF (at most 23.04)
   slack output_setup/func/SS: 0.01089 ns (at least 0), u_tx_lane_b.side[10]$_DFF_P_/QN to tx_b_data[266]
   slack hold/func/FF: 0.008523 ns (at least 0), u_unpacker.g_carry[1].held_data[107]$_DFF_P_/QN to u_aligner.chunk_data[369]$_DFF_P_/SI
   slack hold/shift/FF: 0.008523 ns (at least 0), ... to u_aligner.chunk_data[369]$_DFF_P_/SI
   clocks port_skew/func/SS/core: 0.03101 ns (at most 0.044445), u_tx_lane_a.side[6]$_DFF_P_/CLK at 0.291, mean 0.26; ...
   clocks slew/func/TT: 37.239 ps (at most 60), u_rx_lane_a.g_entry[8].value[262]$_DFF_P_/CLK; 0 of 22041 pins over
   power total: 78.63 mW on the run test=workload, mode func, corner TT
   ir drop/VDD: 0.56 % (at most 3), 3.92 mV at u_lookup.g_table[2].u_table.u_macro (222.762, 22.272)
   ir drop/VSS: 0.57314 % (at most 3), 4.01 mV at u_lookup.g_table[2].u_table.u_macro (222.762, 21.888)
   routing opens: 0 of 85388 signal nets open
   drc deck: ran 258 rules; ...   note: the deck ran on 131 of the die's 651 windows
   mutants all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside); ...
   mutants control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); ...
   coverage branches: 98.73 % (at least 90), 311 of 315 covered; ...
   record excepted_endpoints: 6520, recorded as 6520 (within 0.02)
   record power_mw: 78.628, recorded as 78.56 (within 1.57)
   SIGNOFF PASS lilac_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record
----------

The first release run failed its record check on one figure, the excepted endpoints (6,520
counted against 6,514 recorded from an earlier trial). Commit 2527064 wrote sign-off's count of
that run into ``runs/signoff.csv``. ``make record RECORD_ONLY=exceptions`` then ran on the
layout of 2527064 (built from the same flow files, 1 h 19 min) and wrote a file equal to the
committed one, byte for byte: ``figures: exceptions=20 excepted_endpoints=6520
max_delays_ns=10.889 multicycles=-1``. This run's record check then passed 20 of 20 figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (e02e100)
     - Release 1.1 (this run, 2527064)
   * - Power on the workload at TT
     - 125.2 mW
     - 78.6 mW (64 mW stated SRAM power, 14.6 mW from the activity)
   * - Placed cells after routing
     - 79,691
     - 81,833
   * - Hold buffers, other repair buffers
     - 2,506, 9,042
     - 5,595 (3,606 on scan links), 6,196
   * - Setup slack at SS, TT, FF
     - +11.9, +19.0, +22.8 ps
     - +10.9, +17.8, +21.4 ps
   * - Hold slack at SS, TT, FF
     - +8.2, +6.9, +1.7 ps
     - +9.2, +17.3, +8.5 ps
   * - Worst signal slew at SS (limit 320 ps)
     - 280.3 ps
     - 289.4 ps (322.9 ps in the first release run)
   * - Static drop, VDD and VSS
     - 1.27%, 1.21%
     - 0.56%, 0.57%
   * - Global route after repair
     - 615 tracks over
     - 23 tracks over (22 edges)
   * - Router's own checker
     - 2,184 markers
     - none

Cell counts are from ``make cell-kinds`` on this run's database, the overflow from the flow's
congestion report after repair, and the rest from sign-off. The slacks are the worst of both
modes. Against the first release run, the worst slew fell from 322.9 to 289.4 ps at SS, six
cells more are SLVT, and the power rose by 0.14 uW (the six buffers' leakage); every other figure
of sign-off's report is the same.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (e02e100)
     - Release 1.1 (this run, 2527064)
   * - Lane report, receive insertion at SS (A / B)
     - 127.2 / 135.7 ps
     - 139.7 / 131.9 ps
   * - Lane report, capture skew at SS (A / B)
     - 2.3 / 2.8 ps
     - 5.8 / 6.1 ps
   * - Lane report, lead at SS
     - 3.3 to 33.9 ps
     - 2.9 to 33.1 ps
   * - Lane report, transmit pins at SS
     - -38.2 to +14.2 ps
     - -40.8 to +17.6 ps
   * - Clock report, core skew and insertion at SS
     - 47.9 ps, 299.6 ps
     - 59.6 ps, 305.5 ps
   * - Clock report, crossbar port registers at SS
     - -9.8 / +8.6 ps
     - -12.5 / +4.4 ps
   * - SLVT share
     - 2.74%
     - 2.85% of cells (2,329), 2.17% of cell area
   * - Outline, utilization at floorplan and routed
     - 52.06%, 58.59%
     - 52.14%, 59.03%
   * - Scan shift
     - 0 of 32 chains failed
     - 0 of 32 chains failed (803 cycles)
   * - Four-state run
     - pass
     - pass (2,328 samples, no unknown control value)

Every check passed at SS, TT and FF. Six margins fell by more than 2 ps against release 1.0:
the receive insertion of lane A, the capture skew, both ends of the transmit pins' spread, the
core skew and insertion, and the crossbar port registers' earliest arrival (``signoff/pending``,
row ``targets:margins``).

Hand-off
--------

``make handoff`` built the GDS, the LEF abstract, the netlist with scan, the SPEF and a timing
model per corner (one session a corner), and the SDC of both modes, from this run's layout. The
model check passed at every corner: of 4,568 setup and hold arcs at each corner, all but those
of the transmit data pins agree with the routed netlist and its SPEF within 0.77 ps at SS,
0.48 ps at TT and 0.40 ps at FF; the models are pessimistic at the transmit data pins by 27.9
to 29.5 ps at SS, 22.1 to 23.8 ps at TT and 18.7 to 20.5 ps at FF. ``make lane-doc`` found no
miss at any corner and ``make check-pin-table`` agreed with the routed pins; both documents
changed only in the commit they name. ``make cell-kinds`` passed (81,833 placed cells, 5,595
hold buffers), and ``make floorplan-picture`` drew a picture equal to the committed one.

What was not checked
--------------------

* Release 1.1's cells, overflow and margin targets stay missed after three attempts each
  (record Release 1.1 recovery trials, ``signoff/pending``).
* Sign-off's DRC deck ran on 131 of the die's 651 windows, as the check draws them.
* Power and IR drop rest on the SRAMs' stated powers and Liberty pin energies (black boxes).
