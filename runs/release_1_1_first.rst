Release 1.1, first release run
==============================

One ``make release`` on a clean checkout of commit c67e03e, with an empty ``build/`` and an
empty HOME and the locked set beside it: synthesis, the layout stages and the GDS in about
14 minutes on 8 threads, then the whole sign-off run in both modes under its release bars at
``-j 4``, then the project's own checks. ``make handoff``, ``make lane-doc`` and ``make
pin-table`` ran on the same layout (``HANDOFF_BUILD`` naming that run's folder), as did ``make
cell-kinds`` and the layout picture. The routed DEF of the run is byte for byte that of trial N,
the layout on which the last flow change was judged (Release 1.1 recovery trials). The commits
after c67e03e change documents, records and pictures, but for the ECO change of commit 09d7d09
and the renewed record of commit 2527064, whose release run is the record Release 1.1 run.

Verdict
-------

``SIGNOFF FAIL lilac_frm (not signed off): 27 passed; failed: electrical, record; not
applicable: frozen, antenna, rebuilt, levels, faults``. Every check ran in both modes under the
release bars, the lock against the locked set included. The sign-off run took 3 h 7 min
(11,245 s to its last check, the mutants). Two checks failed:

* electrical: four enable buffers of lane B's receive gates (``rx_b_gate_enable_0``, ``_6``,
  ``_7`` and ``_8``) saw 320.2 to 322.9 ps of slew at SS against 320, in both modes. The flow's
  extraction read about 200 ps there. The lane trees hang these buffers on the scan enable leaf
  that held the FIFO entry's gate before the tree was built, and one such leaf,
  ``scan_en_buffer_0_514``, also drives the lookup's output registers about 100 um away. Commit 09d7d09 takes the six leaf buffers
  that drive such an enable buffer from RVT to SLVT in the ECO stage. ``signoff run --only
  electrical`` on this layout mended so passed 13 of 13 items (worst signal slew 289.4 ps at
  SS, at a hold buffer, and 230.8 ps at TT at ``rx_b_gate_enable_7/A``).
* record: 19 of 20 figures agreed with ``runs/signoff.csv``. The excepted endpoints came to
  6,520 against the 6,514 of release 1.0, which the record renewed for release 1.1 did not
  include, and this figure allows 0.02 of difference.

Neither failure touches the function, the timing or the layout rules: slack passed 42 of 42
items, drc, lvs, routing, ir, power, clocks (28 of 28), mutants and coverage passed.

Excerpts of the run's report (item name, then its text; "..." marks a cut):

.. code-block:: text

   drop/VDD: 0.56 % (at most 3), 3.92 mV at u_lookup.g_table[2].u_table.u_macro (222.762, 22.272)
   drop/VSS: 0.57314 % (at most 3), 4.01 mV at u_lookup.g_table[2].u_table.u_macro (222.762, 21.888)
   total: 78.63 mW on the run test=workload, mode func, corner TT
   output_setup/func/SS: 0.01089 ns (at least 0), u_tx_lane_b.side[10]$_DFF_P_/QN to tx_b_data[266]
   hold/func/FF: 0.008523 ns (at least 0), u_unpacker.g_carry[1].held_data[107]$_DFF_P_/QN to u_aligner.chunk_data[369]$_DFF_P_/SI
   port_skew/func/SS/core: 0.03101 ns (at most 0.044445), u_tx_lane_a.side[6]$_DFF_P_/CLK at 0.291, mean 0.26; ...
   slew/func/TT: 37.239 ps (at most 60), u_rx_lane_a.g_entry[8].value[262]$_DFF_P_/CLK; 0 of 22041 pins over
   slew/func/SS: 4 pins over; worst rx_b_gate_enable_7/A 0.3229 ns (at most 0.32), ...
   rules: 0 violations
   opens: 0 of 85388 signal nets open
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside); ...
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); ...
   excepted_endpoints: 6520, recorded as 6514 (within 0.02)
   files: 0 of 46 locked files are missing or changed
   SIGNOFF FAIL lilac_frm (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (e02e100)
     - First release run (c67e03e)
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
     - 322.9 ps, failed (289.4 ps after the ECO change of 09d7d09)
   * - Static drop, VDD and VSS
     - 1.27%, 1.21%
     - 0.56%, 0.57%
   * - Global route after repair
     - 615 tracks over
     - 23 tracks over
   * - Router's own checker
     - 2,184 markers
     - none

Cell counts are from ``make cell-kinds`` and the overflow from the flow's global route. The
slacks are the worst of both modes.

Own checks
----------

The same ``make release`` ran the project's checks on the routed layout after sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (e02e100)
     - First release run (c67e03e)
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
     - 2.84%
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
model per corner, and the SDC of both modes. The model check passed at every corner. Of 4,568
setup and hold arcs at each corner, all but those of the transmit data pins agree with the
routed netlist and its SPEF within 0.77 ps at SS, 0.48 ps at TT and 0.40 ps at FF. The models
are pessimistic at the transmit data pins by 27.9 to 29.5 ps at SS, 22.1 to 23.8 ps at TT and
18.7 to 20.5 ps at FF (15 to 23 ps in release 1.0), since the clock-to-output and the
forwarded-clock arcs each carry the derates over the shared part of the core tree. ``make
lane-doc`` found no miss at any corner, and ``make check-pin-table`` found the pin table, the
pin order and the routed pins in agreement (no pin moved since release 1.0).

What was not checked
--------------------

* The ECO change of commit 09d7d09 was judged here by ``signoff run --only electrical`` on this
  layout mended so; the whole release run of commit 2527064 (record Release 1.1 run) then
  passed with it.
* Release 1.1's cells and overflow targets stay missed (Release 1.1 recovery trials).
