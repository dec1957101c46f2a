Hold buffers at their causes
============================

The routed layout of the second full pass held 13,685 hold buffers, 15.4% of
its 88,705 placed cells (``runs/hold_buffers.rst``). Two causes made most of
them.

* The timing repair pads every endpoint that meets hold by less than a few
  picoseconds whenever its hold margin is 0 or more (``RSZ-9495``, "endpoints
  meet hold too narrowly for coupling and variation"). With the flow's 5 ps
  margin in the tree stage, on estimated wires, 9,499 buffers went onto scan
  shift paths, where a flop's output drives the next scan input directly.
  Most of those paths met hold by 5 ps or more once routed. In trial f1 the
  repair on extraction padded 2,988 endpoints with 1,909 buffers while the
  worst hold slack was already +3.5 ps.
* The receive capture flops were clocked some 90 ps before the FIFO entries
  that they feed, which cost 1,361 buffers (``runs/receive_trees.rst``).

The tree stage and the repair on global routes now repair hold with a margin
just under 0, which fixes failing endpoints and pads none, and the ECO stage
does the same on the routed design's own extraction. The receive trees put
the capture flops about 20 ps ahead of the entries instead of 90.

The counts below are from ``make cell-kinds`` on each routed database. The
closure pass is the clean build of commit 8a24ac0 that the whole sign-off run
of ``runs/closure_pass.rst`` judged; its flow adds enable buffers for the
receive gate copies and the ECO stage's hold reserve of 3 ps.

.. list-table::
   :header-rows: 1

   * - Kind
     - Second full pass (95cbf25)
     - Trial f2 (flow of 5f44706)
     - Closure pass (8a24ac0)
   * - Logic
     - 41,113
     - 40,922
     - 40,833
   * - Registers
     - 22,039
     - 22,039
     - 22,039
   * - Clock gates
     - 66
     - 586
     - 586
   * - Clock tree cells
     - 911
     - 997
     - 994
   * - Hold buffers
     - 13,685
     - 2,892
     - 2,330
   * - Other repair buffers
     - 8,770
     - 8,988
     - 8,724
   * - Port buffers
     - 17
     - 17
     - 17
   * - Receive delay cells
     - 537
     - 2,103
     - 2,098
   * - Scan-enable and scan-out buffers
     - 1,139
     - 1,139
     - 1,175
   * - Tie cells
     - 428
     - 428
     - 428
   * - Placed cells
     - 88,705
     - 80,111
     - 79,224

.. list-table::
   :header-rows: 1

   * - Hold buffers by path class
     - Second full pass
     - Trial f2
     - Closure pass
   * - Scan shift
     - 9,499
     - 1,444
     - 647
   * - SRAM pins
     - 1,481
     - 406
     - 635
   * - Receive capture to FIFO
     - 1,361
     - 0
     - 0
   * - Ports (crossbar inputs)
     - 1,262
     - 1,041
     - 1,048
   * - Register to register
     - 82
     - 1
     - 0

The clock gates include 520 copies of the receive FIFO entry gates, and the
receive delay cells grew fourfold because the chains now use only cells whose
rising and falling delays match (``runs/receive_trees.rst``).

What stays
----------

* Scan shift (647 in the closure pass): 105 chains still fail hold without
  their buffer, with a median skew of 4.0 ps. The flop's own clock-to-output at FF, less the
  5% derate, does not cover the scan input's hold time and the 8 ps hold
  uncertainty on a direct connection. Reordering the chains would not help
  at this skew.
* Ports (1,048): the crossbar inputs may change right at the core clock's
  mean arrival (minimum input delay 0), and their capture registers sit
  within a few picoseconds of that mean, so every input needs about 35 ps of
  delay at FF. Clocking those registers early would move the same shortage
  onto the paths behind them, whose hold slack is 20 to 30 ps at FF.
* SRAM pins (635): the SRAM views ask for a flat hold time on every input,
  and rest on a typical-only model, so these figures are estimates.

Trial f2 was the flow of commit 5f44706 on its own floorplan. Its hold slack
at FF was +3.0 ps by the flow's extraction, and that of the closure pass
+3.8 ps. Sign-off's hold figures are in ``runs/closure_pass.rst``.
