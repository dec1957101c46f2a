Lilac-FRM integration notes
===========================

Lilac-FRM is placed once per switch port, 32 times per switch. Its L-shaped outline wraps the
port's link layer block, which sits in the notch at the northwest corner, and its east edge faces
the crossbar. The receive lanes enter on the notch's horizontal edge, the transmit lanes leave on
its vertical edge, the crossbar ports lie on the east edge (output lower, input upper), and the
register port, the resets, scan and ``core_clk`` are on the south edge. Every port and register
is specified in the interface document (Lilac-FRM interface). These notes give what the chip
around the block must provide.

Link layer
----------

We agreed the following rules with the link layer.

* The side channel on lane A (``rx_a`` bits 11 to 13, the link layer's credit, ready and active
  levels) is reset by our core reset only, never by ``rx_a_rst_n``. A lane reset therefore keeps
  our transmit credits.
* The forwarded receive clocks (``rx_a_clk``, ``rx_b_clk``) keep running through a lane reset, so
  the side channel keeps its clock. Our forwarded transmit clocks (``tx_a_clk``, ``tx_b_clk``) run
  at all times, in our core reset and table init too, and our sideband is driven low meanwhile, so
  the link layer sees our ready and active levels fall.
* The link layer starts both lane sequences at 0 each time our receive ready rises.
* Lane B may lead or trail lane A by up to three cycles at our pins.
* The pin order on both notch edges is the committed pin table ``flow/pin_order.csv``, which the
  floorplan reads. Lane A takes the west half of the horizontal edge and the north half of the
  vertical edge, with each forwarded clock pin at its lane's centre.

Our side also relies on the following. These follow from the credit rules and our sizes, and the
link layer owner should confirm them.

* Receive data is valid at our pins from 130 ps before to 130 ps after the lane's forwarded rising
  edge. Our transmit data switches within 60 ps of the forwarded rising edge at our pins, and the
  link layer captures it on the falling edge.
* Once our receive ready falls at its pins, the link layer starts no new flit after 23 cycles.
  Our 32-cycle recovery covers that plus our own 9 cycles.
* A ready or active level that the link layer lowers stays low for at least one credit round trip
  (32 cycles), so that every credit and flit sent before the fall arrives first.
* A credit is a one-cycle pulse. It is never sent ahead of the ready rise it belongs to, and the
  link layer grants at most 63 flits.
* When our transmit active level rises, the link layer issues its free space again, and credits
  that reach us before that rise are ignored. Our active level stays low for the whole 256-cycle
  table init after a core reset, which is longer than any flit we started before the reset takes
  to arrive.

Crossbar
--------

* Credits are one-cycle pulses, one per flit, and a sender needs one credit to start a flit. Our
  receive buffer holds 32 flits, and our send counter takes at most 63 credits.
* Ready is the receiver's level. While ``xbo_ready`` is low we clear our credits and start no
  flit, and we complete a flit that we have started. While our ``xbi_ready`` is low we accept
  nothing.
* Active is the sender's level. Each time our ``xbo_side`` bit 12 rises, the crossbar must issue
  its free space again. Credits that reach us while that bit is low are ignored. Each time the
  crossbar's ``xbi_side`` bit 12 rises, we issue ours. The crossbar drives that bit from the same
  register stage as its chunks.
* The crossbar keeps the partner timing rules of the interface document (section Flow control)
  as the link layer does. They cover how long its ready and active levels stay low, how late it
  may start a flit after our ``xbi_ready`` falls, and the order of a credit and its ready rise.
* The chunks of one flit come in order but not necessarily in consecutive cycles.
* Every crossbar port is registered at our east edge. The budgets (400 ps in, 445 ps out) count
  from the mean clock arrival at our port registers, which sit within 30 ps of that mean.

Hand-off views
--------------

The Makefile builds every view from the final routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the merged layout of the block with its macros
   * - LEF
     - an abstract with the L outline, pins on M4 and M5, obstructions on M1 to M7 and the supply
       pins on M9
   * - Liberty
     - one timing model per corner (SS 0.63 V 100 C, FF), from the block's own timing
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the constraints of both modes, func and shift

The shift mode runs every clock at 10 ns from its own port, with ``scan_en`` and ``test_mode`` at 1,
and has 32 chains on ``scan_in`` and ``scan_out``.

Power and IR drop
-----------------

The block takes its supplies on M9 straps at a 21.6 um pitch and uses M5 to M9 for its own grid,
so the top's grid must meet our M9 pins. Signals stay on M1 to M7. Our static IR drop stays under
3% per rail, counted from our M9 pins, with the macros at 6 mW per 64x256, 2.5 mW per 256x32 and
3 mW per register file (64 mW in all). The drop of the top's grid between its supply and our pins
adds to ours, so chip integration must hold its own share of the chip's budget on top of our 3%.

Clocking at the top
-------------------

* ``core_clk`` comes from the switch PLL. Our own tree has an insertion under 350 ps and a skew
  of 80 ps. The top delivers ``core_clk`` to our pin so that our port registers and the crossbar's
  see the same mean arrival, since the crossbar budgets assume it.
* ``rx_a_clk`` and ``rx_b_clk`` come straight from the link layer across the notch edge. Their
  phase to ``core_clk`` is unknown and every path from them crosses through our synchronizers.
* ``tx_a_clk`` and ``tx_b_clk`` are our outputs, ``core_clk`` forwarded through one clock gate per
  lane.
* ``mgmt_clk`` (100 MHz) comes from the board management and is asynchronous to all others.
* The four resets are asserted asynchronously and released through our own synchronizers. No
  order between them is needed, and each may come alone at any time.
