Release 1.1 recovery trials
===========================

Release 1.1 keeps the function, outline, clocks and port timing of release 1.0 and aims for less
power and fewer cells (Release 1.0 baseline record). Each trial below is one layout run of the
flow on 8 threads from synthesis to the routed database, judged on the flow's own reports
(``8_eco.rpt``, ``8_eco_layout.rpt``, the global route's GRT-9010 line, ``make cell-kinds``).
Sign-off judges only the chosen layout (Release 1.1 record).

Trials
------

======  ====================================================  =======  =====  =====  =============  =======
Trial   Change (each on top of the trial named)               Cells    Setup  Hold   Overflow       Router
                                                                       SS ps  FF ps  first / after  markers
======  ====================================================  =======  =====  =====  =============  =======
1.0     release 1.0 (its flow figures)                        79,691   12.2   3.2    605 / 615      2,184
A       SRAM clock gates (DR-26), flow adapted                80,961   7.6    4.2    652 / 627      2,184
B       A, the placer's timing repair not kept                79,424   10.8   4.2    1,061 / 1,003  2,184
C       A, scan enable leaves of 64, reserve over cell rows   81,145   10.4   5.6    1,385 / 1,355  2,184
        only (M5 to M7), hold reserve 7 ps in the ECO
D       C, the placer's timing repair not kept                78,694   11.5   6.9    4,720 / 3,516  2,184
E       D without the reserve by region, notch pockets        78,256   11.9   7.0    742 / 775      0
F       C without the reserve by region, notch pockets        81,297   10.2   6.6    432 / 491      0
G       E, a tenth of M5 to M7 in reserve                     78,182   11.9   4.7    15 / 43        0
K       G, scan enable leaves of 24 again, 6 ps more hold     80,035   10.8   8.1    20 / 27        0
        reserve at the registers that ports reach
K3      K, hold reserve 10 ps in place of 7                   81,797   10.8   10.8   20 / 27        0
M       K3, delay cells in the SRAM clock trim                81,990   11.5   10.9   27 / 51        0
N       M, each SRAM clock gate placed at its SRAM's pin      81,833   11.0   11.0   23 / 23        0
======  ====================================================  =======  =====  =====  =============  =======

Setup and hold are the worst slacks of ``8_eco.rpt`` after the ECO (flow extraction, slow and
fast corners). Read from ``final.spef`` of the same run, G's worst hold at the fast corner is
8.1 ps, with no endpoint under 7 ps. The ECO report's 4.7 ps for G was not traced to an endpoint.
In K the report read the port registers' extra reserve until it was taken off after the repair
(1.0 ps, then 8.1 ps in a rerun of the stage that left the database unchanged).

Sign-off judged G with ``signoff run --only size,placement,routing,power,slack,electrical``
(``make record`` on that layout). Power came to 78.75 mW at TT on the workload, setup to
+12.0 ps at SS, and every slack item passed. Three items failed, and K mends them:

* hold at the fast corner kept only +2.3 ps, from ``scan_in[26]`` to
  ``u_aligner.chunk_data[17]/SI``, where the flow's extraction read +9.1 ps. Port budgets
  count from the register nearest the clock's mean arrival over all corners in the flow, and
  at each corner's own mean in sign-off, which put the reference 3.6 ps earlier at the fast
  corner. The ECO now repairs the 610 registers that ports reach against 6 ps more reserve.
* five receive gate enable buffers saw 325 ps of slew at SS against 320, where the flow read
  197 ps. They hang on scan enable leaves that drove 64 loads in G, so the leaves are back at
  24 loads on a BUFx4.
* one M4 spacing fault between the notch obstruction and a jog of ``tx_b_data[1]``'s own wire
  63 nm from the notch edge, below that pin's pocket. The router's checker had found none. K's
  routing has no wire within 0.11 um of a notch edge outside its own pin's pocket on a pin
  layer, and sign-off's routing check passed it.

The same six checks on K (``make record``, whose figures are now ``runs/signoff.csv``) all
passed: power 78.56 mW, setup +10.6 ps at SS, worst slew 313.8 ps at SS (limit 320). Hold at
the fast corner kept +4.2 ps, from ``u_rx_lane_a.g_side_channel.u_level_sync.later[0]`` to the
scan input of ``u_aligner.chunk_data[356]``, where the flow read +9.6 ps. The capture register
sits behind ``u_aligner.u_chunk_gate``, which the flow times with its mended view (25.97 ps from
clock to gated clock at FF, against 28.2 ps in sign-off), and the branch below the gate adds
2.5 ps more. K3 repairs against 10 ps of reserve, which took 1,421 endpoints and 2,329 buffers,
so the hold target costs 1,762 cells against K.

SRAM clock gates
----------------

The fakeram views charge 1.345 pJ on every clock edge whatever the enable does, and the SRAM clock
pins made 48.4 of the 61.25 mW of instance power in release 1.0. Each SRAM port now has a clock
gate of its own (DR-26). The tree stage hangs each gate's clock pin, in place of the SRAM's, on the
register tree with the SRAM's own buffer. The bench passes unchanged and the placed netlist of
trial C is equivalent to the RTL. Alone (A), the gates moved setup at the transmit pins by
-4.6 ps. That figure follows the forwarded clock's delay chain, whose steps are about 14 ps, and
came back in the later trials.

Cells
-----

* The placer's timing repair, kept by default, put 8,057 buffers into release 1.0. Not kept, the
  repairs after the tree add back 2,340 (B), and the layout ends 1,537 cells smaller than A. It
  also placed the cells for more overflow (B, D), which the reserve change below absorbs.
* Scan enable leaves of 64 loads on a BUFx8 in place of 24 on a BUFx4 took the tree from 1,107
  to 417 buffers (C to G), but broke the slew limit at sign-off (above), so K is back at 24.
* Synthesis mapped for area (``-goal area``, not committed) gave 65,439 cells against 64,697, so
  it was dropped.

The hold buffers move by several hundred between trials (2,506 in release 1.0, 3,298 in A, 4,097
in C). Two causes were seen. Scan shift links whose flop drives the next scan input directly keep
only 2 to 4 ps of hold at the fast corner before any skew, and the crossbar output data pins meet
hold within a few picoseconds. In A the repair on global routes met nine endpoints that missed
by under 0.1 ps and put in 1,078 buffers. The best layout (G) has 78,182 cells, which misses the
target of 72,000 (Release 1.1 record).

Hold reserve
------------

Sign-off read the release 1.0 layout at +1.7 ps of hold at the fast corner, at a table SRAM input
whose typical-only view sign-off reads 1.3 ps worse than the flow's extraction, where the ECO had
kept 3 ps. The ECO now repairs against 7 ps more hold uncertainty than the constraints. On trial
A's final extraction 130 endpoints lay under 7 ps at the fast corner, and in C the ECO met 155
endpoints with 523 buffers.

Global-route overflow
---------------------

In release 1.0, 442 of the 605 overflow tracks lay on M6 at the SRAM rows' pin edges (baseline
record). The SRAMs block M1 to M4, so M6 is the only horizontal layer over them, and the router
kept a quarter of every layer in reserve.

* Reserve over the cell rows only (C). The region cuts left a column of gcells at every rectangle
  edge with a capacity of one track, and the overflow rose to 1,355.
* The placer's timing repair not kept (B, D). The overflow rose to 1,003.
* A tenth of M5 to M7 in reserve and a quarter of M2 to M4 (G). M5 to M7 hold no cell pins. The
  first route dropped from 742 to 15 tracks, and 43 are left after the repair, at the edges of
  the two register files and of the SRAM pin edges on the south row. The detailed router ended
  with no fault.

Trial layouts that judged the reserve before a whole run (first route only, on the tree
databases of F and E): a quarter on M5 to M7 gave 432 and 742 tracks, 0.15 gave 71 on F, and 0.10
gave 12 and 15.

Router markers at the notch
---------------------------

The database keeps the L as a box with the notch obstructed on every layer, so each of the 1,092
pins on the notch edges ends on the obstruction. The floorplan now draws the obstruction back
from each pin's end by 0.1 um and from its sides by 72 nm, on the pin's layer. Checked on trial
A's routed database by the router's checker alone: a 48 nm pocket at the end left 1,092
end-of-line faults, 48 and 60 nm at the sides left 1,312 spacing faults, 0.1 um and 72 nm left
none. Every layout since E ends with no router marker.

SRAM clock arrival
------------------

The own clock report on K3 missed at SS: core skew 88.8 ps against 80, because the forward banks
0 and 1 were clocked at 205 and 215 ps against a register mean of 266 ps. Their SRAM buffers were
already at the slowest size, BUFx4. Behind a clock gate the buffer drives only the gate's clock
pin, so its size barely moves the arrival, and M let the trim pick HB delay cells as well. M still
missed (92.0 ps), with the two banks at 213 and 218 ps, although the tree stage had timed them
near 280 ps on estimated wires. Global placement had put both banks' gates by the driver of
their shared enable, about 130 um from the SRAMs, and the gated clock ran to the SRAM pins on a
long signal wire that the estimate underrated. N puts each gate at its SRAM's clock pin before
the trees are built, and its own clock report passes at every corner (core skew 59.6 ps at SS,
macros 249.7 to 305.5 ps, the table copies 50 ps late by design). The release run's routed DEF
is byte for byte that of N.

What was not done
-----------------

* Scan chains were not reordered after the tree, and the crossbar inputs' hold buffers (two for
  most of the 512 data pins) were not replaced by one slower cell.
* The register-file straps were left at 1.08 um, although the gated register files now draw
  less.
