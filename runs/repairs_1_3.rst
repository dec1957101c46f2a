Release 1.3 repairs
===================

Release 1.3 mends five defects at the ports of release 1.2 (review findings DR-27 to DR-31) and
lays the design out once more. Each defect has a test in the top-level testbench that failed on
release 1.2's RTL (commit 21e1e7f) and passes on the repaired RTL (commit a39f20b). Nothing else
changed in the function.

Tests before and after
----------------------

The bench runs below are ``tb/run_bench.sh`` runs of the repaired bench against each RTL. The
lane reset probe is the top ``tb/checks/lane_reset_timing_tb.sv`` (``make lane-reset-timing``).

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Finding
     - Test
     - Release 1.2 RTL
     - Repaired RTL
   * - DR-27
     - ``xbi_ready_low``
     - ``tx: a data slot of the crossbar flit whose chunk 0 reached our pins at 1230.682 ns,
       while xbi_ready was low, is delivered``, then ``tx: slot of kind 3 outside a message``
     - pass
   * - DR-28
     - ``align_error``
     - ``link layer holds 31 receive credits, expected 32``; ``xbo: header of message 45 before
       message 33 is complete``; the fabric-ward direction stops after 32 misaligned flits
     - pass, 34 misaligned flits in a row, all 32 credits back after each
   * - DR-29
     - ``filler_credit``
     - ``Assertion failed in lilac_frm_tb.dut.u_forward_buffer: flit buffer overflow`` (about
       the 28th round), and the same in ``u_reverse_buffer`` in both host-ward cases
     - pass, no overflow, every cut completed with fillers, every credit back
   * - DR-30
     - ``lane_reset_phase`` with the probe
     - ``lane reset timing: u_aligner.lane_reset_a changes 0.590 ns after the last core_clk
       rise``; the port-level run passes, since a zero-delay simulation cannot show the
       metastable case
     - pass, 18 trials at random phases, 7 of 24 assertions with lane A holding a head entry and
       lane B none
   * - DR-31
     - ``tx_poison``
     - ``tx: chunk 1 of flit 4 holds a filler slot or a slot of a poisoned xbi chunk without
       poison``
     - pass

The unit testbenches of the changed units fail on the old RTL and pass on the new one: the
packer (``poison`` at cycle 285 fabric-ward and 15 host-ward, 2,525 marks on a chunk without its
flit's last slot and a fourth buffered chunk without a mark host-ward), the credit return
(``credit granted with 38 flits granted, buffered or in flight``; a copy whose reissue saturates at
0 fails the same way), the receive lane (``lane reset changes in core between core edges``,
``write hold changes between lane A edges``) and the transmit lane (poison bit). The flit buffer's
testbench fills 130 chunks without its overflow assertion and fires it at 131. The credit loop
model passes with the reissue below zero, and its new seeded bug (reissue saturated at 0) fails.

Bench checks that follow a changed rule of the interface document: receive ready falls within six
core cycles of a lane reset (four before); transmit sideband bit 14 is poison and bit 15 alone is
spare; the directed run's overrun and alignment cases expect one recovery per alignment error.

Layout
------

The flow needed three changes for the repaired RTL, each found by a stage that stopped:

* The floorplan stage's constraint check found four unconstrained endpoints, the data pins of the
  lane reset synchronizers' first stages, which only an unclocked port reaches. The lane resets
  get an input delay of 0 on their lane's clock, and the crossing bound on the reset ports still
  limits the paths.
* A scan chain could end on one of those first stages, which the placement stage recognised only
  behind a flop of another domain. A flop fed from a reset port now counts as a first stage too.
* The tree stage stopped at ``tx_a_data[271]``, which is now the lane's only tied pin: the
  placement repair had put a buffer between its tie cell and the pin, and the pin check took the
  tie cell for an inverter. The check stops at a tie cell.

The first layout of the repaired RTL, on 8 threads from synthesis to the routed database, gave
these figures (flow reports and ``make cell-kinds``, ``make checks``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 run
     - Repaired RTL, first layout
   * - Synthesized cells
     - 64,683
     - 66,093
   * - Placed cells after routing
     - 77,229
     - 78,397
   * - Hold buffers, other repair buffers
     - 345, 6,359
     - 576, 6,106
   * - Setup at SS, hold at FF (flow, kit's extraction)
     - +11.5 ps, +5.6 ps
     - +11.6 ps, +5.5 ps
   * - Global route overflow before and after repair
     - 17 / 15 tracks
     - 18 / 16 tracks
   * - Own checks at SS, TT and FF
     - pass
     - pass (lane A receive insertion 130.2 ps at SS, least lead 2.8 ps)
