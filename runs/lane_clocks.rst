Hand-balanced lane clocks
=========================

After the first full pass, the clock tree stage was rewritten to balance the
receive and transmit lane clocks by hand (the flow of commit 1bec4b7, before
that commit's power-grid and scan-enable changes). The layout was built on
eight threads and judged with ``signoff run --only slack,electrical,clocks``
in both modes at SS, TT and FF. The run decided that the lane clocks close
and that the scan-enable trunk and the timing audit's time-out were the next
work.

Flow figures
------------

* Core tree at SS: insertion 333 ps, skew 51 ps.
* Receive lanes: capture skew 2.6 to 3.0 ps, insertion 88 to 93 ps, data
  ahead of its capture clock by 7 to 30 ps.
* Transmit lanes: pin spread 12.6 ps at SS, window slack 5 to 14 ps on each
  side at SS.
* About 12,400 hold buffers.
* The router's own checker: 2,184 end-of-line spacing markers at the receive
  pins on M5 along the notch edge.

Sign-off verdicts
-----------------

::

   slack        every setup, hold, input and output item passed in func and shift at SS, TT and FF
                setup +5.6 ps (func SS), hold +4.2 ps (func FF); the two pending slack rows had nothing under them
   electrical   slew: 4 pins over at SS, TT and FF, worst scan_en_buffer_3_3/A 476 ps (at most 320)
   clocks       error: the timing audit had not finished after 60 minutes (patience 3)

A second layout from the same flow, with the scan-enable trunk in groups of
six and released to the electrical repair after placement, left 16 pins over
at SS (worst 472 ps at ``load_slew23807/A``, 328 ps at TT), all on one trunk
net. Reading the stage databases showed why: the trunk buffers were still
``BUFx12f`` after detailed placement, the clock-tree stage's repairs moved 15
loads onto one trunk net, and the routed repair sized two trunk buffers down
to ``BUFx2``.

Decisions
---------

* The scan-enable tree is held (``set_dont_touch``) after the repair that
  follows placement, so that no later repair can move its loads or size it
  down (commit 1bec4b7).
* The timing audit traces the ports of the wide lane buses one at a time.
  A trace took about 2.5 s on one thread at this size, measured by loading
  the layout with its SPEF in OpenROAD and timing single traces from
  ``rx_a_data[5]``, ``rx_b_data[71]`` and ``xbi_data[3]``. Over 2,000 ports
  in each mode do not fit in an hour, so the configuration's ``patience``
  was raised to 12 (commit 8b052fc).
