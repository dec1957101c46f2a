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
