Receive lane trees
==================

The second full pass failed sign-off's port skew on both receive lanes and
missed the lane report at SS. The tree builder gave each FIFO entry one clock
gate, whose 266 flops spread up to 160 um along the lane, and clocked the
entries at 171 to 188 ps behind three buffer levels. The capture flops had a
private branch at 79 to 91 ps. The capture flops therefore sat 86 ps before
the lane's mean arrival (limit 44.4 ps), and the insertion over all sinks was
187 ps against 150.

Each lane's tree is now built by script in the tree stage (``flow/7_cts.tcl``,
section RECEIVE LANE TREES). The built tree is taken down to its registers
and gates. Each entry's flops are cut into groups of ten or fewer, and each
group gets a copy of the entry's clock gate with the gate's own enable and
test enable. The other registers get leaf buffers, and all of these hang on
taps, branches and two roots beside the clock pin. The capture flops' leaves
hang one level higher, on the nearest branch, about 20 ps ahead of the rest.
The trees use SLVT cells.

Trials
------

All trials below re-ran only the tree stage on the placed database of the
flow of commit 47883f0, and figures are the flow's own timing on estimated
wires at SS (``rx_a`` / ``rx_b``, every register of the lane's clock).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Arrival (ps)
     - What limited it
   * - tree builder (47883f0)
     - private capture branch
     - capture 88 to 91, entries up to 171 / 188
     - one gate per entry over 160 um
   * - e1
     - hand tree, 20 um squares, LVT ICGx4 copies of up to 32 flops
     - 143 to 201 / 142 to 196
     - an ICGx4 took 73 ps to drive 32 flops
   * - e2
     - SLVT cells, ICGx8DC copies of up to 16 flops
     - 120 to 190 / 126 to 197
     - a tap drove 32 DC gates (194 fF) in 68 ps
   * - e3
     - 12 um squares, ICGx5 copies
     - 117 to 154 / 122 to 160
     - copies of 1 to 16 flops, unequal loads
   * - e4
     - equal groups cut along the longer side, 16 flops a copy, 10 loads a tap
     - 131 to 141 / 133 to 153
     - lane B's far branch, 70 um from the root
   * - e5
     - 10 flops a copy, 8 loads a tap
     - 129 to 138 / 134 to 154
     - as e4
   * - e6
     - root at the centre of the branches
     - 142 to 149 / 143 to 160
     - 20 um of wire on the pin's weak driver (rejected)
   * - e7
     - no branch level, 24 loads a tap
     - 125 to 145 / 128 to 156
     - same mean, twice the spread (rejected)
   * - e9
     - two roots of five branches each
     - 128 to 139 / 132 to 152
     -
   * - e10
     - capture leaves on the branches, 20 ps ahead
     - capture 112 to 115 / 117 to 120, all 112 to 139 / 117 to 151
     -

The mean stays near 133 ps because five stages of about 25 to 35 ps each
(pin, root, branch, tap, gate) sit between the pin and every entry at SS.
A level fewer (e7) loaded the remaining stages so much that nothing was
gained.

Receive data delays
-------------------

The lane report counts the lead window as sign-off's timing does: the least
lead is the early clock less the late data, and the most lead the late clock
less the early data, over both data edges. At SS the early and late arrivals
of a capture flop's clock differ by about 20 ps at 115 ps of insertion, and
the data's by about 10 ps plus the difference between its rising and falling
delays. An HB4xp67 falls 18 ps slower than it rises at SS, and a chain with
one left a window 51 ps wide, against 40. The delay chains now use only
BUFx2, HB1xp67 and HB2xp67 (edges within 3 ps), in SLVT and LVT, and each
cell is chosen for the widest margin to the window at both corners. A chain
has up to six cells, about four on average (2,106 cells in all).

A SPEF fault
------------

The first layout with these trees read 20 ps less insertion in the lane
report than in the flow. Its hand-made clock nets took the names of their
driving instances, and the SPEF reader took the nets' nodes
(``rx_b_clock_branch_5:17``) for pins of those instances and dropped their
parasitics (``STA-1652``). The nets now have names of their own, and the
tree stage stops if a clock net would take an instance's name.
