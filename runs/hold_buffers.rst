Hold buffers of the second full pass
====================================

The routed layout of the second full pass (``make signoff`` at commit
95cbf25) holds 13,685 hold buffers, 15.4% of its 88,705 placed cells. Every
cell was counted by kind and every chain of hold buffers traced to the
hold path through it, to see which paths the buffers serve and what made
them short.

The count comes from ``make cell-kinds`` (commit 9ced1da) on that run's
``final.odb``. It loads the database as the route stage does (both corners,
the functional constraints, the mended sequential libraries) and times it on
the router's own extraction. Its worst hold slack over both corners,
+6.9 ps, is the route stage's own figure. One run takes about 70 s on two
threads.

Cell kinds
----------

The repair names its hold buffers ``hold<n>``. The tree stage's database
holds 7,317 of them, against 224 and 7,087 that its log reports inserted.
The six left over were not traced. The route stage's log reports 6,368 more
in six rounds, exactly the difference to the routed database, and the
finish stage adds none.

.. list-table::
   :header-rows: 1

   * - Kind
     - Tree stage
     - Routed
     - Share routed
   * - Logic
     - 41,116
     - 41,113
     - 46.3%
   * - Registers
     - 22,039
     - 22,039
     - 24.8%
   * - Hold buffers
     - 7,317
     - 13,685
     - 15.4%
   * - Other repair buffers (setup, slew, long wires)
     - 8,048
     - 8,770
     - 9.9%
   * - Scan-enable tree and scan-out buffers
     - 1,139
     - 1,139
     - 1.3%
   * - Clock tree cells (built, SRAM, capture and transmit branches)
     - 911
     - 911
     - 1.0%
   * - Receive delay cells
     - 537
     - 537
     - 0.6%
   * - Tie cells
     - 428
     - 428
     - 0.5%
   * - Clock gates
     - 66
     - 66
     - 0.1%
   * - Port buffers
     - 17
     - 17
     - 0.0%
   * - Placed cells
     - 81,618
     - 88,705
     - 100%

Beside these stand 4,283 tap and end cells, 14 SRAM macros and, once
routed, 544,948 fill cells.

Path classes
------------

A chain is a hold buffer that no hold buffer drives, with the hold buffers
it feeds. Each chain is classed by the worst hold path through its first
buffer. Skew is the capture clock pin's arrival less the launch clock pin's,
each midway between early and late. Bare slack is the path's slack less the
delay of the hold buffers on it. Every one of the 11,063 worst paths lies at
FF. Skew and bare slack are medians.

.. list-table::
   :header-rows: 1

   * - Class
     - Chains, tree stage
     - Chains / buffers, routed
     - Skew (ps)
     - Bare slack, tree stage / routed (ps)
     - Bare slack under 0 / under 5 ps, routed
   * - Scan shift (load at an SI pin)
     - 4,216
     - 8,340 / 9,499 (69.4%)
     - 0.6
     - 3.3 / 5.9
     - 750 / 3,243
   * - SRAM pins
     - 1,372
     - 1,457 / 1,481 (10.8%)
     - 5.2
     - -9.8 / 1.9
     - 679 / 853
   * - Receive capture to FIFO
     - 566
     - 684 / 1,361 (9.9%)
     - 57.3
     - -15.8 / -15.7
     - 580 / 614
   * - Ports
     - 527
     - 527 / 1,262 (9.2%)
     - (port)
     - -49.3 / -34.9
     - 527 / 527
   * - Register to register
     - 7
     - 55 / 82 (0.6%)
     - 7.0
     - 7.3 / 12.0
     - 2 / 6

No chain fell into the classes other or no hold path. Every clock pair is
the same clock: the scan chains split into core (5,469 buffers), ``rx_a``
(2,404), ``rx_b`` (1,565) and the scan inputs (61), and the 82 register to
register buffers are all core. The SRAM class is almost all write data of
the flit buffers (1,425 buffers at ``fakeram7_64x256`` ``wd_in``), and the
ports class is the crossbar inputs (1,233 buffers on ``xbi_data``). The shift
constraints give the same table, since no hold path here depends on the mode.
From the routed report::

   class                    group                         chains  buffers    skew    bare   short   under
   scan shift               core to core                    4413     5469     1.1     5.1     689    2158
   scan shift               rx_a to rx_a                    2377     2404     0.0     5.9      10     814
   receive capture to FIFO  rx_a to rx_a                     353      781    57.6   -18.7     326     337
   SRAM pins                into fakeram7_64x256 wd_in      1404     1425     5.3     1.3     665     838
   ports                    from xbi_data                    512     1233       -   -35.0     512     512

Example paths
-------------

Each row is the chain at its group's median bare slack, from the script's
path report, at FF. Required is the capture clock's late arrival plus the
8 ps uncertainty and the hold time, less the reconvergence credit. Data is
the arrival at the first hold buffer's driver.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch (early)
     - Capture (late)
     - Credit
     - Hold time
     - Required
     - Data
     - Hold buffers
     - Slack
   * - ``g_head[2].held[127]`` to ``g_head[1].held[118]/SI``
     - 155.3
     - 181.0
     - 10.7
     - 9.7
     - 188.0
     - 193.0
     - 13.3 (one)
     - 18.4
   * - ``rx_a`` ``capture_data[195]`` to ``g_entry[3].value[195]/D``
     - 40.7
     - 113.0
     - 0
     - 0.2
     - 121.2
     - 99.0
     - 59.8 (three)
     - 37.9
   * - ``u_unpacker.bc_data[242]`` to buffer SRAM 2 ``wd_in[242]``
     - 156.3
     - 183.8
     - 7.4
     - 50.0
     - 234.4
     - 230.4
     - 48.5 (one)
     - 47.1
   * - ``xbi_data[328]`` to ``u_xbar_in.out_data[328]/D``
     - 157.7
     - 178.6
     - 0
     - 7.6
     - 194.2
     - 158.9
     - 62.7 (three)
     - 27.4

Causes
------

* Scan shift. The typical shift path of each clock is a QN pin wired to the
  next flop's SI pin through one ``HB1xp67``. Skew is near zero, but in the
  core example the two flops hang on different clock gates, so their clock
  paths part about halfway down. The 5% derates open 25.7 ps between launch
  and capture, of which 10.7 ps is credited back. With 8 ps uncertainty and
  9.7 ps hold time, a 38 ps clock-to-QN leaves 5.0 ps, which the repair's
  5 ps margin does not accept. By the bare slack most of these buffers
  answer the margin, not a violation. On the routed layout 5,097 of the
  8,340 chains keep 5 ps or more without their buffers, and only 750 would
  fall below 0. The route stage doubled the scan chains (4,216 to 8,340),
  and its last round, on the routed extraction, began at a worst hold slack
  of +0.9 ps and still added 2,966 buffers. Which round added which chain
  was not traced.
* Receive capture to FIFO. The hand-built capture trees clock the capture
  flops at about 41 ps at FF, and the FIFO entries behind their gates on the
  built tree at about 113 ps (72 ps early to late in the example). Without
  their buffers these paths are 15.7 ps short at the median. The chains
  hold two cells on average (1,361 in 684), with a median delay of 48 ps.
  The longest scan chains in the lanes start at capture flops for the same
  reason.
* SRAM pins. The 64x256 view has a flat 50 ps hold time on its write data,
  which the clock-to-QN and one inverter do not cover. The skew is small
  (5.2 ps at the median, 27.5 ps early to late in the example). One
  ``HB1xp67`` before the macro pin gives 45 ps at the median (48.5 ps in the
  example, where 4 ps were lacking). This class rests on the abstract SRAM
  view, so its figures are estimates.
* Ports. The crossbar inputs have a minimum input delay of 0 from the core
  reference pin's early arrival (157.7 ps), while ``u_xbar_in`` captures
  about 21 ps later with 8 ps uncertainty and 7.6 ps hold time. Each input
  runs straight to its register, so without their buffers the 512 data
  bits are 35 ps short at the median.

Commands and checks
-------------------

The runs, with ``RUN`` the build folder of the second full pass::

   make cell-kinds CHECK_THREADS=2 CELL_KINDS_DATABASE=$RUN/final.odb
   make cell-kinds CHECK_THREADS=2 CELL_KINDS_DATABASE=$RUN/7_cts.odb
   make cell-kinds CHECK_THREADS=2 CELL_KINDS_DATABASE=$RUN/final.odb \
     FUNC_SDC=constraints/lilac_frm_shift.sdc

The check failed as it should on two bad inputs. On the placed database
(``6_detail_place.odb``) it reported no clock tree cells and no hold
buffers. On a copy of the tree stage's database with one added ``BUFx2``
named ``spare_0`` it reported one cell of no known kind.

Not checked:

* Bare slack leaves out the load and wire that a chain's removal would
  change. No chain was removed and timed again, so the 5,097 scan chains
  are not shown to be surplus.
* A chain that feeds several endpoints is classed by its worst path alone.
* The layouts after commit 95cbf25 (clock gates sized up, 25 um leaf
  clusters) were not counted, and no sign-off check was run here.
