Closure pass
============

One ``make signoff`` on a clean checkout of commit 8a24ac0 with an empty
``build/`` and an empty HOME: synthesis, the layout stages and the GDS in
about 11 minutes on 8 threads, then the whole sign-off run in both modes at
``-j 4`` (patience 12) and the project's own checks. The flow differs from
the second full pass in the receive lane trees and data delays
(``runs/receive_trees.rst``), the descriptor queue's place in the buffer row
(``runs/descriptor_row.rst``), hold repair without padding
(``runs/hold_padding.rst``), the core tree's buffers and the SRAM clock
buffers' sizes, and the ECO stage.

Verdict
-------

``SIGNOFF FAIL lilac_frm (not signed off): 24 passed; failed: ir, clocks,
electrical``, with every check run in both modes (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable; the record wrote 18
figures to ``runs/signoff.csv``). The sign-off run took 2 h 48 min.

* ir: ``drop/VSS: 3.5786 % (at most 3), 25.1 mV`` and ``drop/VDD: 4.0414 %
  (at most 3), 28.3 mV``, both at ``u_forward_buffer.u_descriptors.u_macro
  (101.906, 15.024)``.
* clocks: 28 of 30 items passed. The two fails read ``nothing fails under
  the pending row lilac_frm:clocks:port_skew/*: remove the row`` and the same
  for ``clocks:slew/*``: receive port skew and clock slew at TT now pass.
* electrical: 13 of 14 items passed, and the fail reads ``nothing fails under
  the pending row lilac_frm:electrical:slew/*: remove the row``.

The three rows were taken out of ``signoff/pending`` after the run, and the
drop row restated. Passed: size, structure, design, crossings, lvs, grid,
equiv, placement, parasitics, corners, slack (42 of 42), bench, coverage,
rtl, power, routing, gatesim, macros, exceptions, constrained, sdc, drc,
mutants and goals (die area 61,012.8 um2 against 61,013).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Second full pass (95cbf25)
     - Closure pass (8a24ac0)
   * - Placed cells
     - 88,705
     - 79,224
   * - Hold buffers
     - 13,685
     - 2,330
   * - Setup slack, func, SS / TT / FF (sign-off)
     - +4.3 / +13.2 / +17.8 ps
     - +10.8 / +17.9 / +21.5 ps
   * - Hold slack, func and shift, SS / TT / FF (sign-off)
     - +6.7 / +16.1 / +9.0 ps
     - +8.8 / +8.4 / +3.9 ps
   * - Static drop, VDD / VSS (sign-off)
     - 3.14% / under 3%
     - 4.04% / 3.58% (miss)
   * - Receive insertion, all sinks, SS (lane report)
     - 187.1 / 187.7 ps
     - 127.6 / 136.0 ps
   * - Receive capture skew, SS
     - 2.2 / 3.2 ps
     - 2.5 / 3.5 ps
   * - Receive lead, SS (window 0 to 40 ps)
     - -3.4 to 43.6 ps (231 misses)
     - 4.4 to 35.7 ps (no miss at SS, TT or FF)
   * - Transmit pins against the forwarded edge, SS
     - -39.0 to +21.3 ps
     - -36.4 to +14.5 ps
   * - Core skew (registers and SRAMs), insertion, SS (clock report)
     - 73.6 ps, 336.0 ps
     - 57.1 ps, 306.3 ps
   * - Crossbar port registers about their mean, SS
     - -7.2 / +7.3 ps
     - -9.0 / +22.5 ps
   * - Global route, tracks over the adjusted capacity before / after repair
     - 1,748
     - 384 / 372
   * - SLVT share
     - 0%
     - 2.87% of cells
   * - Utilization, floorplan / routed (outline check)
     - 52.06% / 59.48%
     - 52.06% / 58.55%

Margins
-------

* Setup at SS keeps 10.8 ps. Its worst paths end at the transmit pins, whose
  window is fixed by the forwarded clock chain's delay steps of a few
  picoseconds.
* Hold at FF keeps 3.9 ps. The ECO stage repairs hold against 3 ps more than
  the constraints' uncertainty; a larger reserve would widen it at the cost
  of more buffers.
* Receive insertion keeps 14 ps (lane B, 136.0 ps against 150). Five stages
  of 25 to 35 ps each stand between the pin and every FIFO entry; fewer
  entry flops per lane region, or a shorter lane B, would widen it.
* The receive lead keeps 4.4 ps at its tightest (lane B at SS). The derated
  window of an input is about 30 ps wide at SS, so 5 ps a side is all that
  centring can give.
* Core skew keeps 23 ps and insertion 44 ps at SS. The table copies are
  clocked about 45 ps after the registers on purpose, which takes most of the
  skew.
* Crossbar port registers keep 7.5 ps (+22.5 against 30).

Static IR drop
--------------

The drop is now worst at the forward descriptor queue, at its new place in
the buffer row by the south edge: 4.04% on VDD and 3.58% on VSS (28.3 and
25.1 mV at (101.9, 15.0) um). The queue is a two-port register file 8.36 um
wide, whose 3 mW reach it through the macro grid's M5 straps at a 5.4 um
pitch, two of them over its width. The reverse queue, of the same width, was
the worst point of the second full pass (3.14%) for the same reason. The
mend is a macro grid of its own for the two register files, with M5 straps
close enough to land on each of their supply stripes many times over. It was
not made in this session, since only a whole run can judge it.

Own checks
----------

``make checks`` on the same layout: lane report pass at SS, TT and FF; clock
report pass at SS, TT and FF; SLVT share 2.87% (limit 28%); outline pass
(die box 302.508 x 201.690 um, 61,012.8 um2); scan shift 0 of 32 chains
failed (803 cycles); four-state pass. ``make handoff`` built every view, and
the timing models matched the routed netlist with its SPEF within 0.7 ps on
4,568 arcs at each corner, but for the transmit data pins, where the model is
14 to 17 ps pessimistic (``doc/integration.rst``).

Mutants
-------

The mutants check caught 27 of 30 mutants over all modules (90.0%) and 19 of
20 in control logic (95%). Survivor 13 of the second full pass, a transmit
launch register's reset value, is caught by the bench check that transmit
data reads 0 from a core reset until the first chunk. Survivors 16, 27 and 29
are proved equivalent by ``make mutant-proofs``, which the check does not
count, and 109 in control logic was not examined (``tb/README.rst``).
