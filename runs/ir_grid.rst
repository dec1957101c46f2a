Register-file grid
==================

The closure pass (commit 8a24ac0) failed sign-off on the static drop alone:
``drop/VDD: 4.0414 % (at most 3), 28.3 mV`` and ``drop/VSS: 3.5786 %``, both
at ``u_forward_buffer.u_descriptors.u_macro``. This record covers the power
grid change that followed, the transmit launch stage that the new placement
upset, and the trial layouts that judged both. The whole run that judges
the result is the release run (``runs/release.rst``).

Diagnosis
---------

The two descriptor queues are ``fakeregfile_64x64`` register files,
8.36 um wide, that draw 3 mW each. Their supply is 18 M4 stripes across
their width. The macro grid laid M5 straps over every macro at the core's
5.4 um pitch, so one M5 strap of each net crossed a register file, and all
18 stripes drew their current through that one strap and the five M6 straps
that cross it. The 64x256 SRAMs, 33.25 um wide, get six straps of each
net at that pitch. The 256x32 SRAMs are as narrow as the register files
but draw 2.5 mW over 42 um of height, and keep the 5.4 um pitch: in the
trial below the worst point is a register file, so every 256x32 lies under
that figure (the report names only its worst point).
A second, smaller part lay above: the block's M9 supply pins stood
21.6 um apart, so current from the M8 straps between two pin pairs ran up
to 11 um along M8 first.

Fix (commit bd9394c)
--------------------

* The register files get a macro grid of their own, defined before the
  SRAMs' grid: M5 straps 0.12 um wide at a 1.08 um pitch, joined to the M4
  stripes below and the M6 straps above. Over the forward queue six straps
  of each net remain; those to the west of x = 100.3 um fall inside the
  halo of the neighbouring SRAM and are not drawn.
* M9 straps, and with them the block's supply pins, at a 10.8 um pitch in
  place of 21.6.

Trial layouts
-------------

Each trial started from copies of the closure pass's floorplan and
synthesis stages, at the pinned 8 threads, in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ir_grid_pdn (routed, flow to the ECO stage)
     - new grid only
     - sign-off ``--only ir``: 1.27% on VDD, 1.21% on VSS (8.89 mV) at
       ``u_reverse_buffer.u_descriptors.u_macro``; the only failed item of
       the run was the pending row for the drop, which had nothing left
       under it. The run took 45 minutes with its activity and power steps.
       Flow after the ECO stage: setup -5.2 ps and hold -5.8 ps at SS on
       the transmit lanes.
   * - ir_grid_tx (routed, flow from the tree stage)
     - new grid and the fixed transmit launch stage below
     - flow after the ECO stage: setup +12.2 ps, hold +7.8 ps at SS;
       setup +23.0 ps, hold +3.2 ps at FF (1.4 ps before the ECO); no
       slew, capacitance or fanout miss; 79,687 placed cells, SLVT 2.85%,
       utilization 58.8%; the router's checker 2,184 markers (the notch
       markers of ``runs/descriptor_row.rst``, unchanged)

Transmit launch stage
---------------------

With the new grid the placement came out different, and the transmit
lanes, whose window rests on equal delays from every launch flop to its
pin, lost it: the repairs gave some data pins an INVx1 driver and others
an INVx3, put a rebuffer behind two sideband inverters, and the sizing
before detailed routing took several launch flops down to SDFHx1 (80 ps
from clock to QN at SS against 62 for SDFHx4). The window at SS shrank
from about 20 ps to 2 ps, and hold padding on the sideband pins pushed
setup below zero. Nothing in the grid change caused this directly; the
closure pass had simply landed on equal sizes by chance.

The tree stage (commit 975780e) now removes every single-fanout buffer
between a data pin's inverter and the pin, sizes the inverter to INVx3 and
the flop to SDFHx4, and holds both, and the pin net, against later repair.
The spare pins tied low are left alone.

.. list-table::
   :header-rows: 1

   * - Item (flow, SS)
     - Closure pass
     - ir_grid_pdn
     - ir_grid_tx
   * - Transmit pin skew, lane A / B
     - 13.5 / 7.8 ps
     - not read (window about 2 ps)
     - 8.2 / 9.3 ps
   * - Forwarded clock chain, worst window slack
     - not recorded
     - not recorded
     - 9.7 / 9.8 ps (HB3xp67 and HB4xp67)
   * - Setup / hold, worst, SS
     - +10.8 / +8.8 ps (sign-off)
     - -5.2 / -5.8 ps
     - +12.2 / +7.8 ps
   * - Receive capture skew, SS
     - 2.5 / 3.5 ps (lane report)
     - not read
     - at most 3.8 ps

What these trials did not check
-------------------------------

The ir figure comes from the first trial, before the transmit fix; the
second trial was judged with the flow's own timing and lane figures only.
Neither ran sign-off's other checks. The flow figures of the second trial
are the flow's, not sign-off's. The release run judges the committed flow
as a whole.
