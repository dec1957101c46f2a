Release 1.2 starting record
===========================

Lilac-FRM is signed off at release 1.1 on the layout built from commit 2527064 (build folder
``/var/cache/rel12_build/lilac_frm``, with sign-off's own outputs of that run beside it). Its
ECO stage repairs hold on the flow's own extraction against 10 ps of reserve beyond the 8 ps of
hold uncertainty, and 16 ps at the 610 registers that the scan, crossbar and register port
inputs reach. The reserve was set for two causes named in the ECO stage: a clock gate view that
the flow reads about 2 ps faster than sign-off, and port budgets whose reference register the
flow takes over both corners at once. Release 1.2 wants at most 3 ps of reserve, set from a measured gap. This
record measures the gap on the release 1.1 layout, class by class, before anything changes.

What was run
------------

``final.odb`` of that build was timed as the ECO stage reads it after its repair: the flow's
platform setup, the mended sequential libraries that the build wrote, both corners loaded, the
flow's own extraction, and the constraints read again on that extraction. Hold slack at the
fast corner was taken for every endpoint (47,912 in each mode) and set beside sign-off's hold
slack at FF from the same run. Sign-off's timing step lists every endpoint's hold slack and
every register's clock arrival in its facts file (``timing/MODE/FF/sta.tsv``), so no endpoint
had to be left out. Its ``hold.rpt`` shows only the five worst paths of each group.

* ``scripts/hold_compare.tcl`` runs in the router with ``THREADS=4``, one session per mode and
  corner set, and writes the slacks, the clock arrivals at both registers of chosen endpoints,
  the port budget references and full path reports.
* ``scripts/hold_compare.py`` joins that with sign-off's facts and sorts the endpoints by class.
* The endpoints compared are the 200 worst of sign-off and the 200 worst of the flow (292
  together, the same set in both modes), and the worst of each class at sign-off beyond them:
  40 port inputs, 40 output ports, 40 SRAM pins, 80 register D pins and 30 register port
  registers (537 in all).

Each session is the router (``PNR`` of ``tools/tools.mk``) with ``-threads 4`` on the script,
with commit 2527064's platform setup and constraints and these settings:

.. code-block:: text

   THREADS=4 CORNERS="slow fast" HOLD_CORNER=fast PNR_COMMANDS=tools/pnr_commands.tcl
   LIBERTY_DIR=/var/cache/rel12_build/lilac_frm/liberty
   DATABASE=/var/cache/rel12_build/lilac_frm/final.odb SDC_FILE=constraints/lilac_frm_func.sdc
   OUT_FILE=... FOCUS_COUNT=200 FOCUS_FILE=... [SPEF_FILE=...]

   python3 scripts/hold_compare.py --mode func --flow flow_func.tsv \
     --signoff /var/cache/rel12_build/signoff/lilac_frm/timing/func/FF/sta.tsv --extra extra_func.txt

Sessions, all in ``/var/cache/hs13`` on the build above:

.. list-table::
   :header-rows: 1

   * - Session
     - Corners loaded
     - Parasitics at the fast corner
   * - ``func``, ``shift``
     - slow, fast
     - the flow's own extraction (as the ECO stage)
   * - ``func_fast``, ``shift_fast``
     - fast
     - the flow's own extraction
   * - ``func_spef``, ``shift_spef``
     - slow, fast
     - sign-off's ``parasitics/FF.spef`` of the same run
   * - ``func_final_spef``
     - slow, fast
     - the flow's ``final.spef`` (full extraction of the finish stage)

Results
-------

The gap is the flow's slack less sign-off's. A positive gap means the flow reads hold better
than sign-off does, which is what the reserve must cover. Functional mode, both corners loaded,
the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Median gap (ps)
     - Worst gap (ps)
     - Within 1 ps
     - Cause
   * - Scan link
     - 291
     - 0.6
     - 5.4
     - 223
     - extraction
   * - Port input
     - 56
     - 0.6
     - 3.3
     - 40
     - extraction
   * - Output port (transmit lanes)
     - 40
     - -0.4
     - -0.2
     - 40
     - extraction, flow pessimistic
   * - SRAM pin
     - 40
     - 3.4
     - 4.6
     - 0
     - extraction
   * - Through a clock gate (D pin)
     - 80
     - 0.5
     - 2.9
     - 62
     - extraction
   * - Register to register (ungated)
     - 30
     - 0.7
     - 1.9
     - 24
     - extraction

Of sign-off's 200 worst endpoints, 135 are within 1 ps and 65 are not, and the worst gap is
5.4 ps. Of the 292 in the two worst lists, 291 are scan links, 289 of them into gated registers.
Sign-off reads the worst hold slack as 8.5 ps and the flow as 11.0 ps, the figure that the ECO
stage itself reported:

.. code-block:: text

   sta.tsv (func, FF)  slack min hold 0 0.008523 u_aligner.chunk_data[369]$_DFF_P_/SI ...
   8_eco.rpt           after fast min worst 11.0 total 0.0 failing 0

Shift mode gives the same figures on the same endpoints in every class but one. Its output
ports count from the core reference register, and there the flow reads hold 19.7 ps worse than
sign-off (40 of 40, -19.5 to -19.8 ps).

Over the whole design (functional mode) the gap has a median of 0.7 ps, 4.9 ps at the 99th
percentile and 10.8 ps at most, the last at an SRAM data pin with 99 ps of slack. Among the
19,632 endpoints that sign-off reads under 30 ps, the worst gap is 6.6 ps and 213 gaps exceed
3 ps: 171 of 370 SRAM pins, 26 of 17,506 scan links, 13 of 1,194 register D pins and 3 of 548
port inputs.

With sign-off's own FF parasitics read into the flow's session, every class closes: all 453
endpoints compared are within 0.3 ps, the worst hold slack reads 8.5 ps on both sides, and over
the whole design the largest gap is 1.4 ps (0.16 ps under 30 ps of slack). The shift mode
output ports stay 19.8 ps apart. The flow's ``final.spef`` gives the same slacks as the ECO
stage's extraction to 0.1 ps.

Causes
------

* Clock gate view. The sequential libraries that sign-off reads are its own copies, in which
  the clock gates' enable condition is removed just as ``flow/mend_liberty.py`` removes it. The
  flow's and sign-off's copies differ only in blank lines, for RVT, LVT and SLVT at FF and SS.
  There is no view difference to reserve for. The 2 ps seen at a clock gate comes from the
  parasitics, since the same gate reads alike on sign-off's.
* Extraction. The gap is the router's extraction against sign-off's own, which OpenROAD runs
  with the kit's rules and keeps coupling capacitance. On the flow's extraction the clock trees arrive
  earlier at FF (core mean 158.8 ps against 159.4), unevenly, and short data wires read faster.
  The capture branch of ``u_aligner.u_chunk_gate`` reads 4.3 ps early, the SRAM clock pins 2.0
  ps early, and the SRAM data pins lose another 1.6 ps on the data side.
* Port budget reference. Sign-off's core reference (``u_unpacker.bc_data[179]``) and the flow's
  (``u_reverse_buffer.g_head[2].held[66]``) lie 0.3 ps apart in sign-off's own clock arrivals. A
  fast-only session picks yet another register and moves the port inputs by 0.4 ps. This is no
  cause of 6 ps.
* Corner mixing. The fast-only sessions give the same hold slack as the two-corner ones at
  every endpoint but 64 in functional mode (604 in shift mode). These are output ports that
  count from a reference register, which changes with the corners loaded, and two register
  groups (``u_registers.counter``, ``u_unpacker.bc_desc``). All have 47.8 ps of slack or more
  (12.0 ps in shift mode). The transmit lanes' generated clocks show no mixing at FF.
* Output reference in the timers. At a core-referenced output the flow's timer puts the
  reference register's late clock arrival into the hold requirement (170.6 ps at
  ``tx_b_data[127]``). Sign-off's slack fits its early arrival instead, 19.6 ps less after
  reconvergence. Only shift mode times these outputs against a register, and the flow's stages
  read the functional constraints, so no repair follows from it. It is inferred from the
  slacks, since sign-off's reports show no such path.

Traced paths
------------

The endpoint with the worst gap of each class. Clock arrivals are at the register clock pins,
midway between early and late, in ps. Sign-off lists no clock arrival at a macro, so the SRAM
row gives the flow's session on sign-off's parasitics in its place, which matches sign-off's
slack there to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Class, endpoint
     - Launch, flow / sign-off
     - Capture, flow / sign-off
     - Slack, flow / sign-off
   * - Scan link, ``u_aligner.chunk_data[348]/SI``
     - 166.3 / 166.6
     - 159.2 / 163.5
     - 14.8 / 9.5
   * - Port input, ``scan_in[31]`` to ``u_aligner.chunk_data[138]/SI``
     - reference 158.8 / 159.4
     - 156.2 / 158.7
     - 24.4 / 21.1
   * - Output port, ``tx_b_data[115]``
     - 165.1 / 166.2
     - port
     - 30.1 / 30.3
   * - SRAM pin, ``u_reverse_buffer.g_memory[0]`` ``wd_in[146]``
     - 162.1 / 162.2
     - 151.5 / 153.6
     - 20.7 / 16.1
   * - Through a clock gate, ``u_xbar_out.xbo_data[275]/D``
     - 152.7 / 153.8
     - 156.6 / 158.0
     - 15.8 / 12.9
   * - Register to register, ``u_bridge.answer_rdata[27]/D``
     - 161.6 / 162.1
     - 161.6 / 162.1
     - 42.2 / 40.2

On the scan link the capture tree differs at two stages, both wire into a cell that is alike on
both sides (same load, same slew at the output):

.. code-block:: text

   flow  25.93   95.35 ^ u_aligner.u_chunk_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
   flow  27.62  140.85 ^ clkbuf_2_4__f__024353_/Y (BUFx12f_ASAP7_75t_L)
   s/o   0.0278 0.0977 ^ u_aligner.u_chunk_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
   s/o   0.0300 0.1455 ^ clkbuf_2_4__f__024353_/Y (BUFx12f_ASAP7_75t_L)

On sign-off's parasitics the flow's session reads 27.80 and 30.04 ps there, and 8.51 ps of slack.

Reserve
-------

The flow can mend the whole measured gap, because it is extraction. Timed on parasitics that
match sign-off's, the gap is 0.2 ps at most under 30 ps of slack and 1.4 ps anywhere, so a
reserve of 1 to 2 ps is justified, with nothing extra at the port registers. On the extraction
that the ECO stage uses today, 3 ps is not enough. Sign-off would read hold slack down to about
-3.6 ps at the worst SRAM pins and ``u_aligner`` scan links, and 7 ps of reserve is needed to
cover the 6.6 ps measured. Note that the repair re-extracts between its rounds with the flow's own
extractor, so reading sign-off's SPEF once ahead of it is not the mend. Which setting of the
flow's extraction makes the difference was not isolated. The extra 6 ps at the port registers
is not supported by either of its stated causes.

Other repair buffers
--------------------

The 6,196 other repair buffers of ``cell_kinds.rpt`` split by the name the repair gave them
and the stage that added them (``scripts/repair_buffers.py`` on the placed and final
netlists, with the stage logs):

.. list-table::
   :header-rows: 1

   * - Name
     - Added by
     - Buffers
     - Repairs
   * - ``load_slew``
     - design repair after placement
     - 4,156
     - slew and capacitance (2,199 slew and 55 capacitance violations found)
   * - ``load_slew``
     - design repair on global routes
     - 25
     - slew and capacitance
   * - ``rebuffer``
     - setup repair after the clock tree (2,139 inserted on 1,774 failing endpoints)
     - 2,015
     - setup
   * - ``wire``
     - none
     - 0
     - long wires

The names do not tell slew from capacitance repairs, and no repair reported fanout
violations. Of the placement repair's buffers, 1,184 lie in trees of more than 64 loads.

Not done
--------

* No flow stage was changed and no layout was rebuilt. The reserve figures above are from the
  one layout of commit 2527064.
* The extraction setting behind the gap was not found, and a repaired layout at a lower reserve
  was not timed at sign-off.
* Sign-off's side of each trace is its listed clock arrivals and slacks. Only the scan link
  path is in its ``hold.rpt``. Data path delays on sign-off's side were not read.
* Shift mode was timed with the flow's setup and the shift constraints, which no flow stage
  reads.

What followed
-------------

The gap measured here is the flow's own extraction. The layout flow now mends hold on the kit's
extraction instead, which reads the same parasitics as sign-off, and takes the port budgets'
reference again on those parasitics; the ECO keeps no reserve beyond the constraints' 8 ps. The
trials and the comparison on the release 1.2 layout are in the run record Release 1.2 recovery.
