Lilac-FRM integration notes
===========================

Lilac-FRM is placed once per switch port, 32 times per switch. Its L-shaped outline wraps the
port's link-layer block, which sits in the notch at the northwest corner, and its east edge faces
the crossbar. The receive lanes enter on the notch's horizontal edge, the transmit lanes leave on
its vertical edge, the crossbar ports lie on the east edge (output lower, input upper), and the
register port, the resets, scan and ``core_clk`` are on the south edge. Every port and register
is specified in the interface document (Lilac-FRM interface). These notes give what the chip
around the block must provide and what it gets.

Figures come from the routed layout of the release 1.3 run (a clean build of commit ab7faaa),
its extraction and its sign-off run (run record Release 1.3 run), unless they name another run.
The hand-off views of these notes were made from that same database.

Outline
-------

The die is an L in a box of 302.508 x 201.690 um, with a notch of 121.014 x 90.720 um cut out of
its northwest corner. The outline was fixed at RTL freeze (commit 95cbf25), so the final run keeps
these edges. The rows start 1.08 um inside every edge.

Nothing of ours lies in the notch: no cell, wire, strap or pin. The abstract's obstructions cover
the L on every layer from the wells to M8, so the top can place the link-layer block against both
notch edges and route freely in the notch. Towards the notch we keep the following.

* Our lane pins sit on the notch edges and reach 0.5 um into the L. The link-layer pins must meet
  them at the same coordinate and on the same layer, and their wires cross the edge straight.
* The receive capture flops lie in the rows right below the horizontal edge, and the transmit
  launch flops in a strip of 16 um along the vertical edge, so the top must not push routing or
  cells of its own into the L there.
* Our M9 supply straps stop about 1 um short of the notch, so none of them runs over it.

Link-layer boundary
-------------------

The pin order on both notch edges is the committed pin table ``flow/pin_order.csv``, which the
floorplan reads. The table below is written from it by ``make pin-table``, and
``make check-pin-table`` fails when the table, the pin order and the pins of the routed layout
disagree. Each lane keeps its bits in order with its forwarded clock pin at the centre. Every pin
sits on a track of its layer, so the pitch varies by one track (48 nm), and the exact coordinate
of every pin is in the abstract.

.. pin table begin

Coordinates are those of the routed layout of commit ab7faaa, in um from the southwest corner
of the die. The notch's horizontal edge lies at y = 110.970 from x = 0 to 121.014, and
its vertical edge at x = 121.014 from y = 110.970 to 201.690. Every pin is 0.024 um
wide and reaches 0.5 um into the block from its edge.

.. list-table::
   :header-rows: 1

   * - Lane
     - Edge
     - Layer
     - Order
     - Span (um)
     - Clock pin (um)
     - Pitch (um)
   * - ``rx_a``
     - notch, horizontal (south side of the link layer)
     - M5
     - ``rx_a_data[0]`` to ``[135]``, ``rx_a_clk``, ``rx_a_data[136]`` to ``[271]``, west to east
     - x = 2.412 to 58.092
     - x = 30.252
     - 0.192 to 0.240 (mean 0.205)
   * - ``rx_b``
     - notch, horizontal (south side of the link layer)
     - M5
     - ``rx_b_data[0]`` to ``[135]``, ``rx_b_clk``, ``rx_b_data[136]`` to ``[271]``, west to east
     - x = 62.940 to 118.572
     - x = 90.780
     - 0.192 to 0.240 (mean 0.205)
   * - ``tx_a``
     - notch, vertical (east side of the link layer)
     - M4
     - ``tx_a_data[0]`` to ``[135]``, ``tx_a_clk``, ``tx_a_data[136]`` to ``[271]``, south to north
     - y = 158.124 to 199.884
     - y = 179.004
     - 0.144 to 0.192 (mean 0.154)
   * - ``tx_b``
     - notch, vertical (east side of the link layer)
     - M4
     - ``tx_b_data[0]`` to ``[135]``, ``tx_b_clk``, ``tx_b_data[136]`` to ``[271]``, south to north
     - y = 112.764 to 154.524
     - y = 133.644
     - 0.144 to 0.192 (mean 0.154)

.. pin table end

The link layer must keep the following rules. They follow from the credit rules and our sizes,
and its owner should confirm them.

* Receive data is valid at our pins from 130 ps before to 130 ps after the lane's forwarded
  rising edge.
* The side channel on lane A (``rx_a`` bits 11 to 13, the link layer's credit, ready and active
  levels) is reset by our core reset only, never by ``rx_a_rst_n``. A lane reset therefore keeps
  our transmit credits.
* The forwarded receive clocks (``rx_a_clk``, ``rx_b_clk``) keep running through a lane reset, so
  the side channel and the lane's reset synchronizer keep their clock.
* The link layer starts both lane sequences at 0 each time our receive ready rises.
* A lane reset stays asserted for at least two cycles of its lane's clock and of core, so that
  the synchronizers in the lane's domain and in core both see it.
* Our transmit lanes carry poison on sideband bit 14 of both lanes, set with every chunk that
  holds a filler data slot or a slot buffered together with one.
* Lane B may lead or trail lane A by up to three cycles at our pins.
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

Our forwarded transmit clocks (``tx_a_clk``, ``tx_b_clk``) run at all times, in our core reset
and table init too, and our sideband is driven low meanwhile, so the link layer sees our ready and
active levels fall.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - Period
     - Mean register arrival, SS / TT / FF (ps)
     - Latest sink, SS / TT / FF (ps)
   * - core
     - ``core_clk``
     - switch PLL
     - 888.9 ps
     - 282.3 / 209.6 / 170.0
     - 328.1 / 239.6 / 190.7
   * - rx_a
     - ``rx_a_clk``
     - forwarded by the link layer with lane A
     - 888.9 ps
     - 129.9 / - / 84.1
     - 130.2 / 101.1 / 86.2
   * - rx_b
     - ``rx_b_clk``
     - forwarded by the link layer with lane B
     - 888.9 ps
     - 132.4 / - / 85.4
     - 132.1 / 102.5 / 87.6
   * - mgmt
     - ``mgmt_clk``
     - board management
     - 10 ns
     - 166.4 / - / 111.8
     - 167.3 / - / 112.5
   * - tx_a, tx_b
     - ``tx_a_clk``, ``tx_b_clk`` (outputs)
     - core, through one clock gate and port buffer per lane
     - 888.9 ps
     - see below
     - see below

The core figures come from the clock report and the latest receive sinks from the lane report
(every sink of the forwarded clock), timed without derates on the sign-off extraction. The
receive and mgmt means, and the mgmt latest sink, come from the flow's own timing of the routed
layout, which reports SS and FF only. The receive capture flops alone see 108.2 / 83.0 / 69.9 ps
on lane A and 111.2 / 85.0 / 72.2 ps on lane B, about 20 ps before the rest of each lane, inside
the port skew limit.

* ``core_clk`` enters on the south edge between the forward buffer row and the tables. The
  crossbar budgets count from the mean arrival at our port registers, so the top must deliver
  ``core_clk`` to our pin such that our port registers and the crossbar's see the same mean
  arrival.
* ``rx_a_clk`` and ``rx_b_clk`` come straight from the link layer across the notch edge. Their
  phase to ``core_clk`` is unknown, and every path from them into core passes our synchronizers.
* ``mgmt_clk`` is asynchronous to all others.

The forwarded transmit clock is ``core_clk`` through the lane's always-enabled clock gate and port
buffer. The launch flops of the lane hang on the same branch of the core tree, so data and clock
leave together. The forwarded rising edge reaches ``tx_a_clk`` 349.3 to 371.9 ps after the core
edge at ``core_clk`` at SS, 255.8 to 270.8 at TT and 204.7 to 215.7 at FF, and ``tx_b_clk`` 348.4
to 370.8, 255.0 to 269.8 and 204.0 to 214.8 ps. Every data pin switches within 60 ps of that edge
at our pins (measured -37.4 to +17.4 ps at SS on ``tx_a`` and -37.2 to +16.7 ps on ``tx_b``). The link layer captures on the falling edge, so it keeps T / 2 - 60 = 384 ps
of setup and of hold at our pins. The Lane report document gives every lane and corner.

Resets
------

The core and register port resets are asserted asynchronously and released through a two-flop
synchronizer in each domain that they reach, so the domain clock must run for two edges after
the release. A lane reset passes a two-flop synchronizer in its lane's domain and in core, for
its assertion as well as its release, so it must last at least two cycles. No order
between the resets is needed, and each may come alone at any time. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Sequence
   * - ``core_rst_n``
     - core, rx_a, rx_b
     - While it is low, every core register, both flit buffers and every credit count are cleared
       and both receive FIFOs hold their write sides. After the release the table init writes 0
       to all 256 entries in 256 core cycles. Until it ends our ready and active levels stay low,
       no chunk or credit is sent, and register requests wait. The forwarded transmit clocks run
       throughout.
   * - ``rx_a_rst_n``, ``rx_b_rst_n``
     - the lane's own, core
     - The lane's capture valid bit and FIFO write side are held from the third edge of its clock
       (the fourth when the assertion meets the synchronizer's setup window) after the assertion.
       Our receive ready falls within six core cycles of the assertion and rises once the reset
       has ended and both lane FIFOs have stayed empty for the 32 core cycles after it. The
       forwarded receive clock must keep running.
   * - ``mgmt_rst_n``
     - mgmt
     - The register port's mgmt side is cleared and ``reg_ack`` falls. An access that core has
       taken completes in core with its acknowledge lost.

At power-up the top holds all four resets low while the clocks start and may then release them in
any order. The block is ready for traffic when the core table init has ended (our ready and
active levels rise) and neither lane is in reset. With ``test_mode`` high the core and register
port reset synchronizers pass their ports straight through, so scan controls those resets. The
lane reset synchronizers are scan flops.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF in our
constraints. Budgets are those of the functional mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Inputs
     - Outputs
     - Counted from
   * - Receive lanes
     - ``rx_a_data``, ``rx_b_data``
     - rx_a, rx_b
     - valid 130 ps before to 130 ps after the capturing edge (input delay -max 758.9 ps,
       -min 130 ps)
     -
     - the forwarded clock at its pin
   * - Transmit lanes
     - ``tx_a_data``, ``tx_b_data``
     - tx_a, tx_b
     -
     - within 60 ps of the forwarded rising edge (output delay -max -60 ps, -min 60 ps, both on
       the launching edge)
     - the forwarded clock at its pin
   * - Crossbar
     - ``xbo_*``, ``xbi_*``
     - core
     - 400 ps, hold from 0
     - 445 ps, hold from 0
     - the mean clock arrival at our port registers
   * - Register port
     - ``reg_*``
     - mgmt
     - 4 ns, hold from 0
     - 4 ns, hold from 0
     - the mean clock arrival at the mgmt registers
   * - Scan ports
     - ``scan_in``, ``scan_out``
     - the clock of the chain's domain
     - 400 ps
     - 445 ps
     - the mean clock arrival of that domain
   * - Resets
     - ``*_rst_n``
     - none
     - at most 888.9 ps to every register reached, no hold check
     -
     - the port

In the shift mode every clock runs at 10 ns from its own port, and every data port has 3 ns in
and out against its domain's mean arrival.

Crossbar
--------

* Credits are one-cycle pulses, one per flit, and a sender needs one credit to start a flit. Our
  receive buffer holds 32 flits, and our send counter takes at most 63 credits.
* Ready is the receiver's level. While ``xbo_ready`` is low we clear our credits and start no
  flit, and we complete a flit that we have started. While our ``xbi_ready`` is low we accept
  nothing, so a flit whose chunk 0 reaches us then is dropped whole.
* Active is the sender's level. Each time our ``xbo_side`` bit 12 rises, the crossbar must issue
  its free space again. Credits that reach us while that bit is low are ignored. Each time the
  crossbar's ``xbi_side`` bit 12 rises, we issue ours. The crossbar drives that bit from the same
  register stage as its chunks.
* The crossbar keeps the partner timing rules of the interface document (section Flow control)
  as the link layer does.
* The chunks of one flit come in order but not necessarily in consecutive cycles.
* Every crossbar port is registered at our east edge, and the port registers sit within 30 ps of
  their mean clock arrival (-11.6 to +5.9 ps at SS, clock report).

Scan and test mode
------------------

The block has 32 chains from ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain, so
no lockup latch is needed. They hold 22,065 scan flops. After the clock trees each chain is
walked again by clock leaf, from the latest arrival to the earliest (specification, section
Modes), so the order inside a chain follows the tree and not the placement alone.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Length
   * - core
     - 1, 8, 10, 11, 13 to 18, 20 to 31
     - 729 or 730
   * - rx_a
     - 0, 2 to 5
     - 593 or 594
   * - rx_b
     - 6, 7, 9, 12
     - 739 or 740
   * - mgmt
     - 19
     - 85

The ASAP7 scan flop has an inverted output only, so a chain with an odd number of inversions
returns its data inverted. Chains 0, 1, 3, 6, 7, 9, 13, 17, 19, 23 and 27 invert. The pattern
generator must read the netlist for this, since the order and the inversions change with each
layout.

For shift, ``test_mode`` and ``scan_en`` are held at 1 and every clock is pulsed from its own port
at 10 ns. ``scan_en`` high also opens every clock gate, and ``test_mode`` high takes the reset
synchronizers of the core and register port resets out of the path. In functional mode both are
0. A shift simulation of every chain passed on the routed netlist (804 cycles).

Power
-----

The block takes VDD and VSS on M9 only: 28 straps for each rail, 1.6 um wide, at a pitch of
10.8 um for each rail with the VDD strap 3.2 um east of its VSS strap (the first VSS strap at
x = 3.08 um, the first VDD strap at x = 6.28 um, centres). They run the height of
each part of the L, from 1.07 um above the south edge to 1 um below the notch or the north edge.
Below them the block has its own M8 straps (5.4 um), M5 to M7 straps (5.4 um), M5 straps at
1.08 um over the two register files, M2 followpins and M1 rails. Signals stay on M1 to M7. The top's grid must meet our M9 straps. It may route M9 between
them, but nothing below M9 over the L.

The drop limit of 3% per rail holds from the chip's supply to our cells, and because the drops of
the levels add, it is shared between them. Our static drop, with the supply applied along our
M9 straps and the macros at the powers of the specification (64 mW in all), is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - VDD
   * - Chip limit
     - 3% (21.0 mV of 0.70 V)
   * - Block, from our M9 straps
     - 0.56% (3.92 mV) on VDD, 0.57% (4.01 mV) on VSS, at ``u_lookup.g_table[2].u_table.u_macro``
   * - Left for the levels above
     - 2.44% (17.1 mV) on VDD, 2.43% (17.0 mV) on VSS

The top's grid, the bumps and the package share what is left. In release 1.0 the drop was 1.27%
at the reverse descriptor queue; the SRAMs' clock gates took most of their Liberty pin power off
the grid. On the workload at TT the block draws 78.71 mW (release 1.3 run), of which 64 mW is the
SRAMs' stated power and 14.7 mW the cells' and the SRAM pins' power from the workload's activity
(125.2 mW in release 1.0). The figure is static, with our M9 straps held at the supply, so the top's
own drop to our M9 pins adds to it in full. Power and drop rest on the macros' stated powers
(specification, section Power grid), since the SRAMs are black boxes to the analysis.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/lilac_frm/handoff`` and then checks the timing models. The views are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lilac_frm.gds``
     - the merged layout of the block with its macros
   * - ``lilac_frm.lef``
     - the abstract: the L's bounding box, signal pins on M5 along the horizontal edges (receive
       lanes, south edge) and on M4 along the vertical ones (transmit lanes, crossbar), supply pins
       on M9, obstructions over the L from the wells to M8
   * - ``lilac_frm_func_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - a timing model of the functional mode per corner (SS 0.63 V 100 C, TT, FF)
   * - ``lilac_frm_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - a timing model of the scan shift mode per corner
   * - ``lilac_frm.v``
     - the routed netlist with its scan chains stitched
   * - ``lilac_frm_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the parasitics for each corner. The kit has one set of extraction rules, so the three are
       the same extraction.
   * - ``lilac_frm_func.sdc``, ``lilac_frm_shift.sdc``
     - the constraints of both modes as the timer holds them after the tree, standalone, with a
       reason above every exception

Each timing model is written in a session with its corner alone loaded, because with several
corners the fast model takes the slow corner's clock-to-output and hides hold at the top. The
models are written from each mode's constraints without ``set_driving_cell``, which would
otherwise be counted into every arc. The port delays of the crossbar, register and scan ports
name a register inside the block (``-reference_pin``), so the SDC files are read with the
netlist, not with a timing model.

The setup and hold arcs of the models carry our 5% derates inside. Their delay arcs (clock-to-output
and the forwarded clocks) do not, and take the top's derates like any cell. Each delay arc has an
early and a late table.

Model check
~~~~~~~~~~~

``make handoff-check`` times each model under a plain top, and the routed netlist with its
extraction, in the same mode and at the same corner. Every port is at zero delay against its
clock, both sides take the same derates, and the worst setup and hold slack at every port and the
arrival of the forwarded clocks are compared. In the shift mode every clock runs at 10 ns,
``scan_en`` and ``test_mode`` are held at 1, and the transmit pins are timed against core, as in
the shift constraints. A model that shows more slack than the netlist by over 2 ps fails the
check, and one with less is listed. The check also fails when a mode or corner has no model or
no check, when a slack file was written for another mode, corner or model, or when no arc was
compared.

On the views that ``make handoff`` built from the layout of the release 1.3 run (commit
ab7faaa), all six models passed. The transmit data pins of the functional models are the only
arcs outside 2 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Arcs compared
     - Largest difference, other arcs
     - Transmit data pins (542), model less netlist
   * - func
     - SS
     - 4,574
     - 1.12 ps
     - -29.3 to -28.6 ps
   * - func
     - TT
     - 4,574
     - 0.61 ps
     - -22.0 to -21.4 ps
   * - func
     - FF
     - 4,574
     - 0.44 ps
     - -18.0 to -17.4 ps
   * - shift
     - SS
     - 4,574
     - 1.13 ps
     - within 2 ps
   * - shift
     - TT
     - 4,574
     - 0.61 ps
     - within 2 ps
   * - shift
     - FF
     - 4,574
     - 0.44 ps
     - within 2 ps

The functional model is pessimistic at the transmit data pins by the clock reconvergence
pessimism of the lane's shared clock path. A lane's launch flops and its forwarded clock share
the core tree from ``core_clk`` down to the lane's branch buffer (``tx_a_branch``,
``tx_b_branch``). The netlist's timing gives back the early and late spread of that shared part.
On the release 1.1 layout the model's difference matched that credit within 0.5 ps; the credit
below was measured there and not again on the release 1.3 layout, whose differences (above) lie
within 2.2 ps of it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Credit on ``tx_a``
     - Credit on ``tx_b``
   * - SS
     - 29.2 ps
     - 27.8 ps
   * - TT
     - 23.4 ps
     - 21.8 ps
   * - FF
     - 20.1 ps
     - 18.6 ps

In the model the shared part lies inside both the clock-to-output arcs and the forwarded-clock
arc, whose only common point is ``core_clk``, so the top cannot take it back. On lane A at SS,
11.0 ps of the credit is the timer's own early and late spread over the shared tree and 18.2 ps
comes from the 5% derates that the top applies to both arcs. Giving the credit back in the
transmit data arcs, with the late tables lowered and the early ones raised, was tried and does
not fit,
because the timer keeps an arc's early time at or below its late time, and the two tables of an
arc lie only about 23 ps apart at SS. The tables crossed and the pins came out 32 to 41 ps
pessimistic at SS. In shift mode the transmit pins are timed against core, which shares nothing
with them inside the block, so the shift models agree there.

The unread inputs and the tied transmit pins have no arc on either side. The check was seen to
fail on a tampered model: with the late clock-to-output tables of ``xbo_data[0]`` in the
functional SS model lowered by 30 ps, it found that port 17.4 ps optimistic in setup and ended in
MISS. It also failed with the shift TT model removed and with a TT slack file given as SS. In an
earlier run it failed on a model written without the extraction, which showed up to 434 ps more
setup slack than the netlist.

Open items
----------

* Release 1.3 is the layout of commit ab7faaa (run record Release 1.3 run). Against release 1.2
  it keeps the outline, the pins, the clocks and the port timing. Transmit sideband bit 14 now
  carries poison, a lane reset must last two cycles, and the scan chains' order and inversions,
  the hold cells and the power figures changed.
* A top that times the transmit lanes through the functional timing model sees the window up to
  29.3 ps tighter at SS (22.0 at TT, 18.0 at FF) than the netlist does, because the model cannot
  share the clock path of the launch flops and the forwarded clock (section Model check). The
  transmit window should be judged on the netlist with its SPEF, or taken from the lane report.
* The link-layer rules above await the confirmation of the link layer's owner.
