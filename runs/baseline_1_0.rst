Release 1.0 baseline
====================

This record measures the release 1.0 layout as it stands before any change.
The layout is the routed database of commit e02e100 (``final.v``,
``final.def`` and the stage netlists of that build), and the power figures
come from the sign-off run of that layout (``report.json``: 125.2 mW at TT on
the workload). We ran no flow stage and no sign-off for this record. The
tables are printed by four scripts:

* ``scripts/power_groups.py`` (also ``make power-groups POWER_TABLE=...
  ACTIVITY=...``) for cells, area, power by group, the SRAMs and the gated
  banks
* ``scripts/repair_buffers.py`` for the repair buffers
* ``scripts/congestion_regions.py`` for the global-route overflow
* ``scripts/layout_files.py``, the readers shared by the three

Each script stops with a non-zero exit on a missing file, an unreadable
line or a cell that fits no kind. For example, a power table with a
non-numeric field gives ``power groups: ... line 4: cannot parse ...`` and
exit 1.

Power at TT on the workload
---------------------------

Sign-off adds two parts. The first is the instance table (61.25 mW), which
includes the Liberty pin power of the SRAMs. The second is the stated SRAM
power from the limits file (64 mW). The script repeats both and splits the
table by cell kind (mW, release 1.0 layout, its sign-off run):

=============================  ========  =========  =======  =======  =====
Group                          Internal  Switching  Leakage  Total    Share
=============================  ========  =========  =======  =======  =====
SRAM stated power (limits)     --        --         --       64.000   51.1%
SRAM Liberty pin power         48.431    0.109      1.805    50.345   40.2%
Clock tree cells               2.113     2.643      0.010    4.767    3.8%
Clock gates                    0.396     0.016      0.027    0.439    0.4%
Register clock pins (est.)     3.969     --         --       3.969    3.2%
Registers, rest                0.452     0.180      0.010    0.643    0.5%
Logic                          0.201     0.343      0.009    0.553    0.4%
Hold buffers                   0.008     0.029      0.001    0.038    0.0%
Other repair buffers           0.060     0.392      0.004    0.456    0.4%
Receive delay cells            0.018     0.007      0.012    0.038    0.0%
Scan enable tree               0.000     0.001      0.000    0.002    0.0%
Port and tie cells             0.000     0.000      0.000    0.001    0.0%
Total                          55.649    3.722      1.878    125.249  100%
=============================  ========  =========  =======  =======  =====

The clock network (tree cells, clock gates and register clock pins) takes
9.2 mW, against 1.7 mW for all registers' data, logic and buffers together.

The table holds one internal figure per register, so we estimated the clock
pin part. For the 1,121 registers whose D and outputs never toggle in the
workload, all internal power is clock-pin power. Their internal power
divided by their own clock toggle rate gives 0.61 fJ per clock transition
for SDFHx1 and SDFHx2 (0.90 fJ for SDFHx4). This is of the same order as
the CLK pin tables of the TT library (0.25 to 0.51 fJ per edge and supply
pin for SDFHx1_ASAP7_75t_R). Every register is then charged that energy at
the toggle rate of its own, possibly gated, clock pin, capped at its table
figure. Four rare masters had no quiet register and were left in the rest
(0.1% of the registers). The split is an estimate. The total is not.

SRAM clock pins
~~~~~~~~~~~~~~~

Each fakeram Liberty charges 1.345 pJ on every rise and every fall of its
clock pin, whatever ``ce_in`` does, so each clock pin costs 3.026 mW at
1.125 GHz. The register files have two clock pins and cost twice that. The
clock pins make 48.42 of the 50.35 mW of SRAM Liberty power, although the
enables are asserted in only 1.6% to 8.5% of the cycles:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Stated, mW
     - Liberty, mW per macro
     - Of it clock pins, mW
     - Leakage, mW
     - Enable duty
   * - fakeram7_64x256
     - 8
     - 6.0
     - 3.17
     - 3.026
     - 0.129
     - forward: ce_in 3.18%, we_in 1.59%; reverse: ce_in 3.34%, we_in 1.67%
   * - fakeram7_256x32
     - 4
     - 2.5
     - 3.16
     - 3.026
     - 0.129
     - ce_in 8.50%, we_in 3.94%
   * - fakeregfile_64x64
     - 2
     - 3.0
     - 6.18
     - 6.052
     - 0.129
     - forward: wen_in 3.18%, ren_in 1.59%; reverse: wen_in 3.34%, ren_in 1.67%

The four copies of a kind in one unit see the same enable duty. Both
fakeram views are abstract typical models, so these SRAM figures are
estimates.

Cells, area and clock gating
----------------------------

Counts and areas from ``final.v`` with the cell LEF sizes. The counts match
the flow's ``cell_kinds.rpt`` for the same database.

====================  ======  =====  =========  =====
Kind                  Cells   Share  Area um2   Share
====================  ======  =====  =========  =====
Logic                 40,824  51.2%  4,662.5    32.5%
Registers             22,039  27.7%  8,108.6    56.5%
Clock gates           586     0.7%   188.0      1.3%
Clock tree cells      1,037   1.3%   238.1      1.7%
Hold buffers          2,506   3.1%   170.3      1.2%
Other repair buffers  9,042   11.3%  685.3      4.8%
Port buffers          17      0.0%   2.0        0.0%
Receive delay cells   2,036   2.6%   137.6      1.0%
Scan buffers          1,176   1.5%   148.9      1.0%
Tie cells             428     0.5%   18.7       0.1%
Placed cells          79,691         14,360.0
====================  ======  =====  =========  =====

19,440 of the 22,039 registers (88.2%) sit behind a clock gate. The 43
gates that drive 64 or more registers are enabled in 2.7% of the cycles,
weighted by registers. The largest banks (ICG ENA duty from the workload
activity):

==========================================  =========  =======
Clock gate                                  Registers  Enabled
==========================================  =========  =======
u_widen.u_stage_gate                        1,045      4.46%
u_strip.u_stage_gate                        1,044      3.38%
u_lookup.u_stage_gate                       613        4.56%
u_classifier.u_packer.u_out_gate            544        3.41%
u_unpacker.u_out_gate                       544        4.56%
u_forward_buffer.g_head[0..3].u_gate        534 each   0.93 to 0.94%
u_forward_buffer.u_stage_gate               534        1.59%
u_aligner.u_chunk_gate                      523        5.08%
u_reverse_buffer.g_head[0..3].u_gate        521 each   0.84 to 0.85%
u_reverse_buffer.u_stage_gate               521        1.67%
u_forward_repack.u_out_gate                 512        5.98%
u_reverse_repack.u_out_gate                 512        2.95%
u_tx_lane_a/b.u_data_gate                   256 each   3.52%
u_classifier.u_packer.g_carry[0..2]         132 each   0.58 to 2.27%
u_unpacker.g_carry[0..2]                    132 each   1.23 to 2.10%
u_forward_repack.g_window[0..7]             128 each   2.51 to 5.81%
u_reverse_repack.g_window[0..7]             128 each   0.01 to 2.92%
u_strip.u_carry_gate                        104        0.37%
==========================================  =========  =======

The gating works for the registers' data, but the gated clock pins still
cost an estimated 4.0 mW. The tree cells cost 4.8 mW, about half of it
switching of the tree nets, because the tree above the gates toggles every
cycle.

Repair buffers
--------------

We classified the 9,042 other repair buffers of the routed netlist by the
first stage netlist that contains them. These are ``5_global_place`` and
``7_cts``, written from their databases by the router, and
``6_detail_place.v``, ``8_route`` and ``final.v``. Only one of the names
kept from ``6_detail_place.v`` drives a different net in ``final.v``, so
matching by name is sound. The masters are 5,358 BUF, 3,579 INV, 101 HB and
4 CKINVDC cells.

==============  =========  =======  =================  =================
Stage           Name       Buffers  Median tree loads  Median tree HPWL
==============  =========  =======  =================  =================
Global place    rebuffer   8,057    8                  64.4 um
Detail place    load_slew  132      4                  62.1 um
Clock tree      rebuffer   440      22                 87.2 um
Route           rebuffer   285      377                158.8 um
Route           load_slew  97       1                  1.4 um
Route           wire       31       1                  0.6 um
==============  =========  =======  =================  =================

The "tree" is the net as synthesis left it. It is traced up through repair
buffers to the driving cell or port, and down to every load past them.
Global placement's timing-driven repair (GPL-0107, GPL-1013: +4.98% area
in the first placement) is kept by default and accounts for 89% of the
buffers. It also does most of the work on wide fanouts. The largest trees
are select and valid nets with 500 to 1,900 loads. ``_033182_`` (1,917
loads, 98 buffers) and ``u_reverse_buffer.stage_valid`` (1,047 loads, 68
buffers) are two of them. Two of these trees (``u_forward_buffer.empty``
and ``_082570_``, about 540 loads) got over 40 more buffers in the repair
on global routes.

=============  =========  ===========  ===========  =====  ========
Stage          SRAM pins  32 or more   Bit of a     Other  Crossbar
                          loads        512-bit bus         port
=============  =========  ===========  ===========  =====  ========
Global place   26         2,476        4,402        1,153  0
Detail place   0          0            115          17     0
Clock tree     9          215          113          103    0
Route          0          220          51           142    0
=============  =========  ===========  ===========  =====  ========

More than half of the buffers (4,681) split nets with fewer than 32 loads
that are single bits of the 512-bit register buses. None sit on the
crossbar port nets.

By place, the buffers are spread in proportion to the cells: 104 per 1,000
placed cells in the west arm under the notch, 126 in the north arm east of
the notch and 110 in the southeast body. Within 30 um of the inner corner
(121.0, 111.0) there are 379 repair buffers among 6,663 cells. This is 57
per 1,000, half the die-wide 113, so the corner is no hot spot of repair.

Global-route overflow
---------------------

The flow's global route on ``7_cts.odb`` left 605 tracks of overflow
(``8_congestion.rpt``). After the repair on global routes and the
incremental route, 615 tracks were left (``8_congestion_repair.rpt``, GRT-9010
"613 gcell edges exceed the adjusted capacity by 615 tracks; all have free
tracks"). These reports give gcell edges without layers. For the layer split
we repeated the global route with the flow's settings on ``7_cts.odb``. Its
report is byte-identical to the flow's. We also ran a fresh, non-incremental
global route on the post-repair netlist of ``8_route.odb`` with its wires
removed, which gave 563 tracks in place of 615:

=====  ===========  ====================
Layer  First route  After repair (fresh)
=====  ===========  ====================
M2     47           42
M3     10           16
M4     78           85
M5     13           14
M6     442          396
M7     15           10
Total  605          563
=====  ===========  ====================

=======================================  =============  ============
Place (gcell edge centre)                Before repair  After repair
=======================================  =============  ============
Horizontal edges                         567            548
Vertical edges                           38             67
Over a register file                     27             29
Within 5 um of a register file           6              10
Over or within 5 um of an SRAM           475            424
Within 30 um of the inner corner         0              0
Elsewhere                                97             152
=======================================  =============  ============

The overflow is horizontal, on M6, over the SRAM rows. The macros block M1
to M4, so M6 is the only horizontal signal layer over them, and the signal
wires that cross the forward SRAM row (y below 48 um) and the reverse row
(y above 154 um) have nothing else. The hottest 10 um tiles lie on the west
edge of ``u_forward_buffer.g_memory[1]`` (x 60 to 70 um, y 0 to 40 um, 144
tracks after repair) and the east edge of ``g_memory[2]`` (x 140 to 150 um).
The repair itself moved the total by only 10 tracks.

The register-file straps account for 39 tracks after repair (29 over the
two files and 10 beside them). The files are 8.4 um wide. The 1.08 um M5
straps take M5 tracks there, and their vias to M6 take M6 tracks over the
forward file, which sits between ``g_memory[1]`` and ``g_memory[2]`` in
the channel that horizontal wires use to cross the row. The M9 pitch can
take no signal track, since M8 and M9 carry only supply. The fixed transmit
launch cells sit at the notch's vertical edge, and no overflow lies there
(none at x 115 to 140 um above y 105 um, before or after repair).

We therefore attribute at most about 40 of the 243 added tracks to the
straps directly. The rest is the placement, which came out different with
the new grid (see the Register-file grid record, Transmit launch stage).
The overflow stays at the SRAM edges on M6 and varies with how many
512-bit chunk wires cross there. The earlier closure layout no longer
exists, so this split could not be compared place by place. Every edge still
has free tracks in its neighbours, and detailed routing ended with no
violations in both layouts.

What was not checked
--------------------

* The register clock-pin power is an estimate from quiet registers, not a
  Liberty split. The SRAM figures rest on the abstract fakeram models.
* The layer split after repair comes from a fresh global route (563 tracks),
  not from the flow's incremental one (615).
* The closure layout's overflow (372) could not be mapped, so the cause of
  the rise is reasoned from the release layout alone.
* No flow stage or sign-off was run, and the run table is unchanged.
