Release 1.2 recovery
====================

Release 1.2 keeps the function, outline, W = 8, clocks, port timing and the locked bench of
release 1.1, and aims at what release 1.1 left: hold buffers that padded a flow-to-sign-off gap,
scan links not reordered after the trees, two buffers on most crossbar inputs, repair buffers,
overflow and the own-check margins (run record Release 1.2 starting record). No RTL changed.

Each trial is one layout run of the flow on 8 threads from synthesis to the routed database,
judged on the flow's own reports (``8_eco.rpt``, ``8_hold*_layout.rpt``, the global route's
GRT-9010 lines, ``make cell-kinds``, the own lane and clock reports at SS). Sign-off judged the
trials marked so with ``signoff run --only slack,electrical`` (and ``power`` where given), each in
an output folder of its own. Trials A to D ran on an earlier machine, whose build folders are
gone; their figures are those that the runs printed then. D2 to F ran on this machine. Run
first without its own change, D2 gave D's figures exactly (77,236 placed cells, the same worst
slacks and overflow), so the flow repeats at a fixed thread count.

Trials
------

======  ========================================================  ======  =====  =====  =========  ===========
Trial   Change (each on top of the trial named)                   Cells   Setup  Hold   Overflow   Sign-off
                                                                          SS ps  FF ps  first /    setup SS /
                                                                                        after      hold FF
======  ========================================================  ======  =====  =====  =========  ===========
1.1     release 1.1 (commit 2527064)                              81,833  11.0   11.0   23 / 23    +10.9 / +8.5
A       scan chains reordered by clock leaf after the trees, one  76,755  -      -      31 / 38    +10.3 / +4.1
        delay cell per crossbar input, ECO hold reserve 3 ps
B       A, no ECO reserve, hold mended on the kit's extraction    77,279  -      -      31 / 58    +9.8 / +5.1
C       B, soft blockages at the forward and reverse descriptor   -       7.2    -      39 / 29    not run
        files' pin sides
D       C without the forward one, a fifth of M4 in reserve       77,236  12.6   5.6    45 / 31    not run
D2      D, crossbar port registers taken off lone leaves          77,223  12.4   3.4    44 / 38    +12.5 / +2.5
E       D2 without the reverse blockage (release 1.1 floorplan)   77,244  10.0   5.5    23 / 37    not run
E2      E, transmit sideband delay and leaf chosen by the window  77,230  11.5   5.6    17 / 15    +11.5 / +4.1
F       E2, constraints read again on the kit's extraction in     77,229  11.5   5.6    17 / 15    +11.5 / +5.6
        the hold stage, and a second hold round
======  ========================================================  ======  =====  =====  =========  ===========

Setup and hold are the flow's worst slacks after its last stage (slow and fast corners; from D
on, the hold stage's report on the kit's extraction, where its new nets read the flow's own).
A dash marks a figure that the run printed and that was not kept. F is the release candidate: on
its layout sign-off read setup +11.5 ps at SS (``u_tx_lane_b.side[4]`` to ``tx_b_data[260]``),
hold +5.6 ps at FF in both modes (a scan link in the reverse buffer), the worst signal slew
253.6 ps at SS with no threshold swap (``scan_en_buffer_4_0/A``), and no pin over its
capacitance limit. D2's power run read 78.85 mW at TT on the workload, and F's (``make record``) 78.65 mW.

Causes and what mends them
--------------------------

Hold gap between the flow and sign-off
  The starting record found the gap in the flow's own extraction, which reads about 11% more
  wire capacitance than the kit's extractor. The ECO stage now repairs hold only to the
  constraints' 8 ps of uncertainty and writes a DEF; the kit's extractor (an open tool, reading
  the kit's extraction rules and its cut resistances) reads it, and its SPEF equals sign-off's
  parasitics (total capacitance and resistance in the ratio 1.0000 to sign-off's on trial D). The
  hold stage then puts one delay cell before each endpoint under 5.5 ps at the fast corner,
  where the endpoint's setup slack covers three times the cell's delay.

Port budget reference
  In E2 sign-off read +4.1 ps at ``scan_in[2]`` where the hold stage had read 5.5: the stage had
  taken the port budgets' reference register when the database was loaded, before the kit's
  parasitics. With the constraints read again on those parasitics, the flow read 4.08 ps there
  on E2's layout against sign-off's 4.15, and F repairs it. The references of the flow (both corners loaded)
  and of sign-off (one corner) then lie within 0.1 ps of each other at FF on every clock.

Wires moved by the hold stage's routing
  D2 kept +2.5 ps at a table SRAM data pin that no stage had repaired, after the hold stage's
  routing. The hold stage now runs twice, the second time on a new extraction of the first's
  layout. In F the second round found no endpoint under the target and added no cell.

Scan links
  The chains were stitched by place before the trees, so a shift link could run from an early
  leaf to a later one. Walked again by leaf after the trees (A), the scan-shift hold buffers fell
  from 3,606 to about 120 and the scan wire grew from 42.3 mm to 77.2 mm in trial D. No chain
  crosses a clock domain, so no lockup element was needed; the scan shift check passes on F.

Crossbar inputs
  One HB delay cell sized to the miss (514 in every trial) in place of the two or three hold
  buffers on most of the 512 data pins.

Lone crossbar port register
  D's own clock report missed at SS: ``u_xbar_out.xbo_side[12]`` sat alone on a leaf that the
  tree builder had balanced with two more buffers, 34.2 ps after the port registers' mean
  (limit 30). The tree stage now moves such a register to the nearest ungated leaf near the mean
  (one register in each of D2 to F), and the clock report lists the latest port registers.

Receive gate enable buffers
  They hang on the nearest scan enable leaf, and the ECO no longer takes leaf buffers to SLVT:
  sign-off's worst slew at SS is 253.6 ps in F (289.4 ps in release 1.1 after the swap).

Reverse descriptor blockage
  A soft blockage west of and below the reverse descriptor file (D, D2) gave 1.0 to 1.5 ps more
  setup at the transmit pins but moved lane A's receive insertion to 146.8 ps at SS (139.7 in
  release 1.1, limit 150) and lane B's capture skew to 9.1 ps, and did not lower the overflow,
  so E went back to release 1.1's floorplan.

Transmit window
  The worst setup is at a sideband pin, and setup and hold at the transmit pins are balanced by
  the forwarded clock's chain. E2 chooses the sideband flops' delay cell and leaf again once the
  chain is set, by the window's worst slack at both corners (tx_b's leaf went from BUFx8 to
  BUFx6f); the flow's setup rose from 10.0 to 11.5 ps.

Flow against sign-off on F
--------------------------

``scripts/hold_compare.tcl`` timed F's hold-stage database on the kit's extraction
(``8_hold.spef``, read at both corners, with ``SPEF_ALL_CORNERS=1``), both corners loaded, in
each mode, and ``scripts/hold_compare.py`` set each endpoint beside sign-off's hold slack at FF
from the F sign-off run. Both modes give the same table (the 200 worst of each side, 215
endpoints in all):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Median gap (ps)
     - Largest gaps (ps)
     - Within 1 ps
   * - Scan link
     - 161
     - 0.0
     - -0.1 to +0.1
     - 161
   * - Port input
     - 30
     - 0.8
     - 0.0 to +0.9
     - 30
   * - SRAM pin
     - 17
     - 0.0
     - -8.2 to +0.1
     - 15
   * - Through a clock gate
     - 7
     - 0.0
     - -0.1 to 0.0
     - 7

213 of the 215 endpoints are within 1 ps. The other two are the address pin 3 of table copies 0
and 1, which the flow reads 7.8 and 8.2 ps worse than sign-off (5.9 against 14.1 ps). Their
paths pass a full adder's carry input to its inverted sum (7.9 ps at FF in the flow); sign-off's
path detail at these pins was not read, since its hold report lists only the worst paths of each
group. The flow is pessimistic there, so the gap costs at most a cell and no sign-off margin.

Repair buffers and cells
------------------------

F has 77,229 placed cells: registers 22,041, logic 42,519, hold buffers 345 (125 on scan links),
crossbar delay cells 514, other repair buffers 6,359, receive delay cells 2,138, scan buffers
1,178, clock tree cells 1,090, clock gates 602, tie cells 426, port buffers 17 (``make
cell-kinds``). Against release 1.1 the hold buffers fell by 5,250 and the cells by 4,604.

The other repair buffers are the placement repair's slew and capacitance buffers (4,156 in release
1.1, 1,184 of them in trees of more than 64 loads) and setup rebuffering after the tree (2,015).
Each attempt at the placement repair was run on release 1.1's global placement and judged by
its buffer count: the stock repair gave 4,297; estimates from the kit's extraction rules 5,123;
buffer pruning off 4,245; the repair run before placement 4,710; the 2,516 nets of the 512-bit
buses promoted to M4 to M7 4,103. None reached the 3,500 that the target leaves, so none was
kept, and the target is listed in ``signoff/pending`` with F's figure.

Global-route overflow
---------------------

F's global route ends with 15 tracks over the adjusted capacity after repair (17 before), every
edge with free tracks left, and the detailed router ends clean. Seven of the 15 edges lie at the
reverse descriptor file's southwest corner (x = 222 um), three beside the forward descriptor
file's channel (x = 109 um), the rest singly. In D the remaining edges had formed a column at
x = 120 um, where each gcell had 19 to 21 horizontal tracks against about 27 elsewhere, under
an M5 supply strap's via stacks. Attempts: soft blockages at both descriptor files (C, 39 / 29
first / after), at the reverse one (D, 45 / 31), a fifth of M4 in reserve (D to F). Global routes
alone on C's tree database (first / after): a twentieth of M5 to M7 39 / 39, 0.07 31 / 24; 0.15
of M4 23 / 41, 0.20 20 / 11. The target of no overflow is listed in ``signoff/pending`` with
F's figure.

Own-check margins
-----------------

On F at SS, against release 1.1: receive insertion 140.5 / 132.1 ps (139.7 / 131.9), capture
skew 6.0 / 5.5 ps (5.8 / 6.1), lead 2.1 to 33.4 ps (2.9 to 33.1), transmit pins -39.1 to
+17.0 ps (-40.8 to +17.6), core skew 59.6 ps (59.6), core insertion 304.1 ps (305.5), crossbar
port registers -12.6 / +4.0 ps (-12.5 / +4.4). Every check passes at SS, TT and FF. Four
margins are worse by 0.1 to 0.8 ps (lane A's insertion and capture skew, the least lead, the
earliest crossbar port register), and are listed in ``signoff/pending``. Lane by lane, lane B's
least lead fell more, from 3.7 to 2.1 ps at SS and from 10.1 to 7.2 ps at TT, while lane A's rose
from 2.9 to 4.6 ps (Lane report document).

Not done
--------

* No trial moved the 512-bit buses' placement along the data flow; the layer promotion was
  tried on the placement repair alone.
* The clock gate view that the flow mends was not changed: with the kit's extraction the flow's
  slack at gated scan links equals sign-off's within 0.1 ps, so the view is no longer a cause.
* Sign-off's data path delays at the two SRAM address pins above were not read.
