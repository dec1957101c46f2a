Placed trial
============

The full design at ``WINDOW_SLOTS = 7`` was taken from the RTL through
synthesis, floorplan, power grid, scan swap, global placement with chain
stitching, and detailed placement, from a clean build of commit c08612e
(``make place``, four threads, five minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 63,401 (21,726 registers)
   * - Placed cells
     - 71,319, with 4,270 tap and end cells
   * - Die
     - 301.8 x 201.2 um bounding box, notch 120.7 x 90.5 um
   * - Utilization at floorplan
     - 51.9% (cells and macros over the L's core of 48,699 um2)
   * - Utilization after placement
     - 56.8%
   * - Scan chains
     - 32 (22 core, 5 rx_a, 4 rx_b, 1 mgmt)
   * - Setup WNS, func, SS, ideal clocks
     - +8.6 ps (tx_a), core +36.1 ps, rx_a +45.5 ps, rx_b +45.5 ps
   * - Setup TNS
     - 0

Timing includes the scan flops, the clock gates, 5% OCV, 10% on the macros and
27 ps of setup uncertainty.

Transmit window before the tree
-------------------------------

The run before it (same RTL, placement of commit 6ea287b) read -51.3 ps on
``tx_a_data[268]`` and -41.6 ps on ``tx_b``:

::

   u_tx_lane_a.launch_data[217]/QN (SDFHx4)    52.9   52.9
   tx_a_data[217] (out)                                 73.0
   clock tx_a (rise edge), network delay (ideal)        0.0
   data required time                                  33.0
   slack (VIOLATED)                                   -40.0

With ideal clocks the forwarded edge had no delay at all, while the data path
carried the launch flop and its port buffer. The forwarded clock passes its own
clock gate and port buffer, which the launch flops never see, so the
constraints now give ``tx_a`` and ``tx_b`` 60 ps of latency until the tree is
built. The tree replaces that estimate with the real branch delay.

.. list-table::
   :header-rows: 1

   * - Run
     - tx_a
     - tx_b
     - core
   * - before (6ea287b)
     - -51.3 ps
     - -41.6 ps
     - +17.6 ps
   * - after (c08612e)
     - +8.6 ps
     - +17.3 ps
     - +36.1 ps

The core figure moved with placement noise between the two netlists (the read
mux of the receive FIFO changed in between).

Not checked
-----------

Hold, the fast corner and the clock trees are not judged at this stage. The
picture of this placement is ``doc/images/placed.png``.
