Scan-enable root and M7 strap pitch
===================================

The second full pass left three slew misses on the scan-enable trunk
(``scan_en_buffer_3_3/A`` 342 ps at SS against 320) and a static drop of
3.14% against 3%. Both were traced on that layout and mended in the flow
(commit c15a178); no whole sign-off run has judged the mended flow
yet.

Scan-enable root
----------------

Reading the stage databases showed the enable tree's root buffer
(``scan_en_buffer_4_0``, ``BUFx12f``) at (16.8, 1.1) um, beside the
``scan_en`` port, from the incremental placement onwards: the placement
refresh after stitching had pulled it from the centre of its five loads to
the port, whose net has a single load. Its net to the level-3 buffers then
had 310 um of wire, and the slew at the far inputs was 339 ps by OpenROAD's
timing of the flow's own extraction at SS, next to sign-off's 342 ps.

A first mend kept a fifth of each slew limit in hand in the repair after
placement (``repair_design -slew_margin 20``). It added 2,400 cells and left
the same three pins over (338.6 ps), since the estimate before routing saw
no miss. It was taken out again.

The mend that stands puts every buffer of the tree back at the centre of
its loads after the placement refresh, from the leaves up. On that layout
(with the clock gates sized up, flow of this commit before the strap
change): 82,527 cells, setup +8.5 ps and hold +9.3 ps at SS by the flow's
extraction, the root at (152.8, 88.6) um, and no pin over the slew or
capacitance limit at SS by OpenROAD's ``report_check_types`` on the flow's
extraction. The lane report there: ``rx_a`` / ``rx_b`` insertion 182.0 /
170.9 ps, 33 ``rx_a`` inputs outside the 0 to 40 ps lead (least -5.7 ps),
none on ``rx_b``; transmit pins -37.0 to +17.8 ps. These are diagnostics
of the flow's layout, not sign-off figures.

M7 strap pitch
--------------

The flow of commit c15a178 adds M7 straps at the 5.4 um pitch of M6 and M8
on top of the two mends above, so that M6 and M8 meet through twice as
many crossings. Its layout: 85,840 cells, setup +5.8 / +19.1 ps and hold
+9.2 / +9.9 ps at SS / FF by the flow's extraction, 842 tracks of
global-route overflow when the repair began (1,748 in the second full
pass).

``signoff run --only slack,electrical -j 2`` on that layout, in both modes
at SS, TT and FF (41 minutes):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.005603 hold_slack_ns=0.002306

Setup +5.6 / +14.2 / +19.0 ps and hold +9.2 / +11.5 / +2.3 ps in func at SS /
TT / FF. The static drop, DRC and clock checks of this layout wait for the
next whole run.

Leaf cluster span
-----------------

The clock slew miss at TT of the second full pass (70.4 ps against 60 at 19
pins) sat on one leaf buffer in the forward buffer that drove 33 flops over
143 um of routed wire, across a span of 45 um. OpenROAD's timing of the
flow's extraction at TT, with a 60 ps limit on clock paths, found the same
19 pins (worst 70.0 ps) on that layout, and 14 (worst 61.2 ps) on the
layout of commit c15a178.

The tree stage now limits a leaf cluster's span to 25 um
(``-sink_clustering_max_diameter``). On the resulting layout (flow of the
commit after c15a178, eight threads): 87,468 cells, setup +5.9 / +19.0 ps
and hold +8.9 / +9.8 ps at SS / FF by the flow's extraction, transmit pin
spread 13.0 ps at SS, and no register clock pin over 60 ps at TT (worst
44.6 ps) by the same OpenROAD timing. Lane report at SS: ``rx_a`` /
``rx_b`` insertion 170.8 / 188.2 ps, leads 3.4 to 38.6 / -0.1 to 44.3 ps
(212 ``rx_b`` inputs outside 0 to 40 ps); the receive misses stand.

``signoff run --only slack,electrical -j 4`` on that layout, in both modes
at SS, TT and FF (25 minutes)::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row lilac_frm:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.8889 setup_slack_ns=0.005802 hold_slack_ns=0.008313

Every slew and capacitance item passed; the one failing item says only that
the pending row of the second full pass's slew miss has nothing under it on
this layout. The row stays until a whole run of this flow confirms it. The
clock slew at TT belongs to the clocks check, which this run left out.
