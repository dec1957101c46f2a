Clock gates sized up
====================

The lane report of the second full pass missed the receive trees' insertion
(187 ps at SS against 150). A trace of the latest ``rx_a`` sink on the
tree stage's database showed four stages from the pin, each of 35 to 65 ps
at SS: the root buffer 21 um from the pin (57 ps), the FIFO entry's clock
gate, an ``ICGx1`` in RVT driving a ``BUFx24`` (54 ps), that buffer (43 ps)
and a leaf ``BUFx16f`` (43 ps).

The run
-------

The tree stage was rerun from the same placed database (flow of commit
95cbf25, eight threads) with every clock gate but the transmit lanes' sized
to an LVT ``ICGx4`` before the trees are built, then routed and finished.
A first try sized the transmit lanes' forwarded-clock gates too: their
branches, balanced by hand for the smaller gate, then missed output setup
by 13.5 ps on ``tx_a`` (pin spread 36.6 ps at SS), so those gates stay as
they are.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Second full pass layout
     - Gates sized up
   * - Cells after routing
     - 88,705
     - 84,813
   * - Setup / hold slack, flow's extraction
     - +4.5 / +6.9 ps
     - +4.7 / +6.6 ps
   * - Core tree latency, tree stage
     - 294.6 to 316.8 ps
     - 262.5 to 287.0 ps
   * - rx_a / rx_b insertion over all sinks, lane report
     - 187.1 / 187.7 ps
     - 174.1 / 172.5 ps
   * - Inputs outside the 0 to 40 ps lead, lane report
     - 43 (rx_a), 187 (rx_b)
     - 2 (rx_a), 28 (rx_b)
   * - Transmit pin window, lane report
     - -39.0 to +21.3 ps
     - -39.3 to +21.2 ps

The fast corner passed the lane report in both layouts. The hand-off views
(``make handoff``: LEF, SDC for both modes, a timing model per corner, one
corner a session) were written from this layout without error.

Decision
--------

The gates are sized up in the tree stage from commit c15a178 on. It closes neither
receive miss: the latest ``rx_b`` FIFO entries sit 42 um from their pin
(the placer draws them towards the aligner), so the leaf under the gate
alone takes 61 ps. The next step is to keep each lane's FIFO entries near
its pin, and to aim the receive delay cells at the middle of the derated
lead window rather than at a nominal 20 ps.

Receive FIFO bands (rejected)
-----------------------------

A second run, on top of the sized gates, put each lane's FIFO entries and
their gates (2,670 cells a lane) into an inclusive placement region: a band
55 um deep under the lane's own pins along the notch's lower edge. It made
every figure worse, and the run was not taken further:

* at the tree stage the receive trees' latency rose to 197 to 239 ps
  (``rx_a``) and 166 to 252 ps (``rx_b``), with clock slews at registers of
  101 and 124 ps and 13,190 and 12,050 um of clock wire, against 8,290 and
  8,809 um without the bands;
* setup after placement fell to -176 ps in the core (the FIFO read muxes
  now reach the aligner across the die) and -118 ps in ``rx_a``;
* global routing stopped with congestion: 4,996 nets must cross the edge of
  the area from (0, 0) to (114, 201.7) um, where the router counts 1,974
  tracks.

The FIFO read side belongs with the aligner, and a band of entries under
the pins pulls the read muxes and their wiring west. A receive tree under
150 ps needs the entries grouped without moving their read logic: a smaller
band per FIFO entry, or a hand-built tree from the pin to each entry's gate.
