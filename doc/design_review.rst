Lilac-FRM design review
=======================

The plan was reviewed before design work by reviewers who had taken no part in it and saw only
the requirements and the plan. They worked concrete cases through it and reported each fault with
the case that shows it. DR-1 to DR-19 come from that review. DR-20 to DR-23 come from a second
reading of the plan, and each of them also fails a seeded bug in the credit loop model (Credit
loop model, section Counterexamples). DR-24 and DR-25 came up during the design work, DR-26 in the power recovery of release 1.1, and
DR-27 to DR-31 in a reading of the release 1.2 design against the interface document, for release
1.3. The specification carries every fix, and DR-25 is open.

Bench runs are ``+test=NAME`` runs of ``tb/lilac_frm_tb.sv``. C1 to C9 are the credit loop
model's counterexamples, which the ``counterexamples`` run replays.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - A one-cycle stall (a table write or a crossbar credit gap) in the last chunk cycle of a lone
       flit leaves chunk 3 alone in write staging. The 64x256 has no bit mask, so the chunk waits
       for a partner that never comes, or a later chunk passes it.
     - The buffer is one in-order FIFO. A head queue of four chunks in flops comes first and the
       memory is used only while the head queue is full. A staged chunk moves to the head as soon
       as the memory holds nothing older, and the bypass is used only with the whole FIFO empty.
       Descriptor halves have their own write masks.
     - ``directed`` (a table write beside a lone flit at nine offsets, a crossbar credit held
       back at 19 offsets)
   * - DR-2
     - serious
     - After one stall at line rate the buffer never empties again, so every chunk takes the
       memory path and latency rises to 17 to 21 cycles.
     - The head queue above. A stall of s cycles costs s cycles, and the latency table counts it
       (17 for the first flit after a table write).
     - ``workload`` (latency phase with the first flit after a table write)
   * - DR-3
     - serious
     - Sparse host chunks (three long headers and a short one, then two short headers and two
       empty slots) give 4.44 to 4.5 cycles per PBR flit at W = 8, because the window banks only
       W - 4 slots.
     - The unpacker and the classifier drop empty slots and pack occupied ones four to a buffered
       chunk.
     - ``workload`` (mix with empty slots and long headers, ``fwd_cycles_per_flit`` at most 4.0)
   * - DR-4
     - serious
     - At W = 6 a stream of writes runs at 4.67 cycles per PBR flit, so sizing by cell count
       alone could pick a W that misses the rate.
     - W is 8. The calculation for W = 6 and 7 is in the specification, section Throughput.
     - ``workload`` (a write stream in its mix), ``model/throughput.py``
   * - DR-5
     - serious
     - Chunks with no occupied slot count as waiting input, so a lone header waits behind three
       empty chunks and later flits (26 cycles against 18).
     - Packing removes empty chunks. Input waits only when a buffered chunk holds a slot.
     - ``workload`` (latency phase with one short header per host flit, back to back)
   * - DR-6
     - serious
     - Nothing closes a flit. A lone response at idle goes out as chunk 0 and chunks 1 to 3 never
       follow, while both partners take whole flits.
     - With no input waiting the window pads and sends empty chunks until the flit ends. A
       message arriving meanwhile takes the next chunk. Every flit is four chunks.
     - ``directed`` (one message in each direction at idle), ``model/repack.m``
   * - DR-7
     - serious
     - A flit of 16 long headers widens to eight output chunks and its last message waits four
       cycles in the window. With two wire stages that reached 18 cycles with no margin.
     - The table address comes from the head queue or straight from the unpacker, and there is
       one wire stage. The worst message is 16 cycles.
     - ``workload`` (latency phase with a flit of 16 address-routed reads at idle)
   * - DR-8
     - serious
     - Latency taken from the saturated workload measures about 128 chunks of queueing, so the
       target reads as missed although the requirement excludes backpressure.
     - ``rx_latency_cycles`` comes from a phase whose output stays below saturation, and the
       specification states that condition.
     - ``workload`` (``rx_latency_cycles`` at most 18)
   * - DR-9
     - serious
     - A reset of lane A alone clears our transmit credits, and the link layer, not reset, never
       sends them again, so transmit stops. Credit bits can also be lost, or the Gray counter can
       jump by more than one step.
     - The lane A side channel is reset by the core reset only, and the forwarded clocks run
       through a lane reset. This is agreed with the link layer (integration notes).
     - ``rx_a_reset`` (host-ward traffic loses nothing), C5
   * - DR-10
     - serious
     - A lane reset either lets a port in reset accept flits, or grants credits again for flits
       still on the lanes and overruns a buffer that nothing ahead can stall.
     - Receive ready is low during a lane reset and until both FIFOs have been empty for one
       round trip (32 cycles). Then exactly the free space is granted.
     - ``rx_a_reset``, ``rx_b_reset`` (buffer near full, an access in the first cycle after the
       reset), C7
   * - DR-11
     - serious
     - A lane reset cuts chunk 2 after chunks 0 and 1 have passed the aligner, so the flit cannot
       be dropped whole, and a header without its data shifts every later slot at the crossbar.
     - Drops are at message level. An open message is completed with zero filler slots and
       poison, and later messages of the flit are dropped and counted.
     - ``rx_a_reset``, ``rx_b_reset`` (a lane reset inside the data slots of a write)
   * - DR-12
     - serious
     - A register write in the first cycle after a core reset is acknowledged and then wiped by
       the table init 200 cycles later.
     - Until the init ends the bridge takes no request, as if core were still in reset.
     - ``core_reset`` (a table write in the first mgmt cycle after the reset)
   * - DR-13
     - serious
     - A capture flop 25 ps early (within the skew target) with its data 40 ps late (within the
       matching target) leaves -11 ps of setup in the 130 ps receive window at SS.
     - Each data input is matched to its own capture flop's clock, arriving 0 to 40 ps ahead of
       it (aim 20 ps).
     - ``scripts/lane_report.tcl`` (data-to-clock per flop, lane and corner), sign-off port
       budgets
   * - DR-14
     - serious
     - A long PBR header may straddle a chunk boundary at the crossbar input, so strip cannot
       rebuild the host header from one chunk.
     - Strip keeps a one-slot carry register and waits for the extension.
     - ``directed`` (host-ward long headers at every slot position, with the next chunk late)
   * - DR-15
     - serious
     - If the transmit sideband flops were gated on valid, or an idle lane's clock stopped, the
       link layer would see a stuck credit bit and overrun, or stop after 32 flits.
     - Lane A's sideband flops load every cycle, the credit is a one-cycle pulse, and the
       forwarded clocks never stop.
     - ``directed`` (a forward burst of 41 flits with no host-ward traffic)
   * - DR-16
     - minor
     - A W-way multiplexer per window slot is the wrong size, so the cell estimate used to pick W
       is off.
     - Each window slot's multiplexer has only the sources it can receive, about ten at any W.
     - run First synthesis (cells at W = 7, 8 and 12)
   * - DR-17
     - minor
     - The elastic FIFO writer never checks full, so a lane skew of more than about three cycles
       overruns silently.
     - The accepted skew is stated (three cycles), the writer tests full, and overruns are
       counted.
     - ``directed`` (lane skew of +3 and -3 cycles, an overrun of each lane FIFO)
   * - DR-18
     - minor
     - It is not stated whether a table write applies to messages that arrive after it or to
       those looked up after it.
     - It applies to every message looked up after it.
     - ``table_writes`` (writes during traffic, checked against the reference model)
   * - DR-19
     - rejected
     - The crossbar outputs were said to miss the 445 ps budget with 350 ps of insertion.
     - No fault. Sign-off counts port budgets from the mean clock arrival at the port registers,
       so the insertion cancels. The port registers must sit within 30 ps of that mean.
     - sign-off port budgets, ``scripts/clock_report.tcl``
   * - DR-20
     - serious
     - A core reset alone clears all our send credits, while the crossbar and the link layer, not
       reset, keep ready high and never issue their space again, so both outputs stop.
     - Every sender drives an active level in a spare sideband bit (bit 12 of ``xbo_side`` and
       ``xbi_side``, bit 13 of ``rx_a`` and ``tx_a``). The receiver issues its free space again
       each time that level rises.
     - ``core_reset`` (mid-traffic, traffic resumes), C1
   * - DR-21
     - serious
     - A host flit without messages writes no buffered chunk, so its credit never returns and
       the link layer stops after 32 such flits.
     - A flit that ends with nothing pending writes an empty buffered chunk carrying the flit-end
       mark.
     - ``directed`` (40 empty host flits), C2
   * - DR-22
     - serious
     - The forwarded clock stopped during a core reset, so the link layer never saw our ready
       fall. It kept its old credits and took our new free space on top of them.
     - The forwarded clocks run at all times, and valid and ready are driven low in reset.
     - ``core_reset`` (the link layer model sees our ready low, the forwarded clocks run), C3
   * - DR-23
     - serious
     - A lane reset under crossbar backpressure loses one receive credit per reset. The cut flit
       is still buffered when ready rises, so it is not counted as free, and it returns no credit
       when it drains.
     - A cut flit occupies one flit until its last slot drains and then returns its credit.
     - ``rx_a_reset``, ``rx_b_reset`` (with the crossbar withholding credits), C4
   * - DR-24
     - serious
     - The planned eight-entry elastic FIFO overruns by one half chunk when one lane runs the
       accepted three cycles ahead of the other and a receive edge meets a core edge. An entry
       is then held for six writes by the pointer round trip and three more by the skew.
     - Ten entries, nine needed and one of margin (specification, section Elastic FIFO depth).
     - ``tb/unit/frm_rx_lane_tb.sv`` run with ``+phase_a=0 +phase_b=0`` (receive edges on core
       edges), full rate at lane skews of -3 to +3 cycles
   * - DR-25
     - serious
     - At W = 7 the workload lost one cycle in 48 flits (4.021 cycles per flit). After a split
       with a one-slot remainder, a buffered chunk holding one long header left two slots in the
       window. A chunk of c slots after a remainder of r keeps the output busy only if
       W - 8 + r + c >= 4, which W = 8 still misses for r = 1 and c = 2. The DR-25 mix itself
       cannot fill the buffer at line rate, but the host flit S S - - / - - - - / L S S S /
       L L L L (S short, L long headers) can. At one host chunk per cycle it meets r = 1 and
       c = 2 behind a growing backlog and runs at 5.00 cycles per PBR flit, so a full buffer
       holds the link at four fifths of line rate.
     - Open. W = 8 gives 4.000 on the workload, but 8,601 of the 923,521 one-flit mixes fill the
       buffer at line rate with the window below the rate (up to 5.20 cycles per flit). Each
       holds a host chunk with no occupied slot. At W = 10 the split case is gone, but 2,962
       mixes still lose cycles after the empty chunk that closes a flit. The window needs a
       functional change (specification, section Throughput).
     - ``workload`` (``fwd_cycles_per_flit``); the last phase of ``directed`` repeats the mix
       and reads 6.000 cycles per PBR flit (``fwd_cycles_per_flit_short_chunks``);
       ``model/throughput.py`` (line rate, every one-flit mix)
   * - DR-26
     - minor
     - Each SRAM clock pin draws 1.345 pJ on every clock edge whether its enable is asserted or
       not. On the workload the SRAM clock pins took 48.4 of the 61.25 mW of cell and pin power at
       TT, while the enables were asserted in 1.6% to 8.5% of the cycles (release 1.0 baseline).
     - Each SRAM port is clocked through a clock gate of its own, enabled by that port's enable
       (``ce_in``, ``wen_in``, ``ren_in``) and by ``scan_en``. The macros ignore an edge with
       the enable low, so their function is unchanged.
     - every bench run, unchanged; equivalence of the placed netlist with the RTL; sign-off's
       workload power
   * - DR-27
     - serious
     - A core reset in host-ward traffic, with the crossbar seeing our ``xbi_ready`` five cycles
       late: the crossbar ends its open flit and sends two new flits under old credits while our
       ready is low. The crossbar input leaves reset first and the classifier takes the second
       new flit after the init, whose first slot is a data slot of a header in the first.
     - A chunk on ``xbi`` is taken only if our ``xbi_ready`` was high at the pins in its cycle.
       The aligner discards the receive lanes until the init has ended as well.
     - ``xbi_ready_low``
   * - DR-28
     - serious
     - A host flit whose chunk 1 has a wrong lane B sequence. The pair is counted in ALIGN_ERRORS
       but the flit is never closed, so its credit is lost for good (32 such errors stop the
       fabric-ward direction), and an open DRS message leaves with one data slot missing.
     - An alignment error starts the receive recovery, which cuts and closes the open flit,
       completes its message with filler slots and poison, and grants the free space again.
     - ``align_error``; ``tb/unit/frm_unpacker_tb.sv``
   * - DR-29
     - serious
     - Repeated lane resets after host flits that end in an RWD header whose data is due in the
       next flit, with no crossbar credits: each cut writes filler slots that no flit credit
       covers, and the forward buffer overflows after about 27 rounds. The reverse buffer
       overflows the same way after crossbar cuts.
     - Fillers after an ended flit, and a fifth filler chunk of a cut crossbar flit, form a flit
       of their own with its own mark. It counts as buffered when free space is next granted,
       and the owed count may start below zero. The buffer bound is 129 chunks against 130.
     - ``filler_credit``; ``tb/unit/frm_credit_return_tb.sv``, ``tb/unit/frm_flit_buffer_tb.sv``;
       credit loop model
   * - DR-30
     - serious
     - Lane A holds a head entry while lane B has none, and ``rx_b_rst_n`` falls. Its synchronizer
       in core cleared its stages asynchronously, so the reset reached lane A's pop, read index
       and Gray code within the cycle and could leave them apart until a core reset. The write
       hold in the lane's own domain reached its write pointer the same way.
     - Each lane reset passes a two-flop synchronizer for its assertion too, in core and in its
       lane's domain, and must last at least two cycles. Receive ready falls within six core
       cycles of the assertion.
     - ``lane_reset_phase`` (the aligner's lane reset inputs change only at core edges);
       ``tb/unit/frm_rx_lane_tb.sv``
   * - DR-31
     - serious
     - The crossbar lowers its active level inside a host-ward write, or sends a chunk with
       poison set. The fillers reach the link layer as good data, because the transmit lanes
       had no poison bit and ``xbi_side`` bit 11 was not read.
     - Poison is kept per slot in the classifier and per window slot in the repack, and leaves on
       sideband bit 14 of both transmit lanes.
     - ``tx_poison``; ``tb/unit/frm_tx_lane_tb.sv``, ``tb/unit/frm_unpacker_tb.sv``
