Lilac-FRM specification
=======================

Lilac-FRM is the flit reformatter of one switch port. Toward the fabric it takes 256-byte
host-routed (HBR) flits from the port's link layer on two receive lanes, looks up a 12-bit
destination port ID (DPID) for every message, widens each header to port-based-routed (PBR) form
and repacks the messages into PBR flits for the crossbar. Toward the host it takes PBR flits from
the crossbar, strips the port IDs and repacks the messages into host flits for two transmit lanes.
Each direction carries one flit every four cycles at 1.125 GHz (T = 888.9 ps). There are 32
copies per switch, each with fourteen SRAM macros in ASAP7.

What is seen at the ports and in the registers is specified in the interface document (Lilac-FRM
interface).

Formats
-------

A slot is 128 bits, a chunk is four slots (512 bits) and a flit is four chunks. A lane carries
half a chunk per cycle, 256 data bits and 16 sideband bits, and the link layer has already
removed the flit header, CRC and FEC, so all 16 slot positions carry messages. The slot kinds,
channels, header fields and the two PBR header forms are those of the interface document
(sections Slots, chunks and flits, and PBR header forms).

Inside the block a chunk is carried in two further forms.

A buffered chunk holds up to four occupied slots packed from slot 0, with the empty slots of the
host or crossbar chunk removed. Every buffered chunk travels with a 32-bit descriptor.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - slot kinds, two bits per slot
   * - [15:8]
     - output size of each slot (0, 1 or 2)
   * - [16]
     - flit-end mark, the last slot of an accepted flit is in this chunk
   * - [19:17]
     - occupied slot count (0 to 4)
   * - [22:20]
     - header count
   * - [26:23]
     - total output size (0 to 8)
   * - [27]
     - poison, the chunk holds a filler data slot
   * - [31:28]
     - 0

A descriptor with count 0 and the flit-end mark set is legal. It closes a flit that had no slot
left to write. Every accepted flit produces exactly one flit-end mark, and a buffered chunk never
holds two. The output size of a slot is the number of slots it becomes. Fabric-ward, a header of
REQ, RWD or SNP is 2, any other header is 1 and a data slot is 1. Host-ward, a header and a data
slot are 1 and an extension slot is 0.

A widened chunk holds up to eight slots in output form, packed from slot 0 with their kinds. It
is what lookup and widen (or strip) hand to the repack unit, together with the count of its
slots and its poison bit.

Fabric-ward pipeline
--------------------

The fabric-ward path moves one chunk per core cycle. Every stall after the forward flit buffer (a
table access, a full window, missing crossbar credits) is absorbed in the buffer, which lies
inside the receive credit loop. Nothing ahead of the buffer ever stalls, so the elastic FIFOs of
the receive lanes are always read as fast as they are written.

Receive lanes
~~~~~~~~~~~~~

Each lane (``frm_rx_lane``) captures its 272 pins on the rising edge of its forwarded clock in a
row of capture flops at the pins. Valid half chunks are written into an elastic FIFO of ten
entries in the rx domain. The Gray-coded write pointer crosses to core through a two-flop
synchronizer, and the Gray-coded read pointer crosses back for the write side's full test. A
half chunk that meets a full FIFO is lost and counted in RX_A_OVERRUN or RX_B_OVERRUN.

Lane A also carries the side channel for the host-ward direction. Its credit bit is counted in
the rx domain, in a Gray-coded counter that crosses to core and leaves there as one pulse per
cycle, so that credits close together are never merged. Its ready and active bits cross through a
two-flop synchronizer. The credit counter adds one rx register to the credit path, so that a
credit is never counted ahead of the ready rise that came with it or before it. The side channel
and both pointers belong to the core reset. A lane reset only stops the FIFO's writes, so the
pointers never jump while the other side runs.

The lane reset enters the rx domain and core through two-flop synchronizers (``frm_sync``), so
it is asserted on a clock edge as well as released on one (see Clocks and resets). In the rx
domain it clears the capture valid bit from the third rx edge after its assertion. The half
chunks captured at the first two edges (three, when the assertion falls into the first flop's
setup window) are still written. Their write pointer reaches core at least one core edge after
the lane reset has started the aligner's discard, so they are dropped and their headers counted
in DROP_COUNT like the rest of the FIFO's contents.

Lane aligner
~~~~~~~~~~~~

The aligner (``frm_lane_aligner``) pairs the heads of the two FIFOs into a 512-bit chunk. Both
halves must carry the same start of flit, chunk number and lane sequence. A pair that differs is
an alignment error. It is dropped, counted in ALIGN_ERRORS and starts the receive recovery below,
because the two lanes no longer agree on where a chunk begins. Lane B may lead or trail lane A by
up to three cycles, which the FIFO depth covers (see Sizes and margins). The aligner only pops
pairs, so the leading lane's entries wait in its FIFO for their partners.

The aligner also runs the receive recovery. From a lane reset of either lane, a fall of the link
layer's active level or an alignment error, it discards every half chunk and holds receive ready
low. It lets ready rise once the reset has ended, the link layer is active again, and both FIFOs
have stayed empty for 32 core cycles. The link layer then starts both lane sequences at 0 again,
so the lanes are aligned afresh. The recovery is also the unpacker's cut, so the open flit and
message are closed as described under Unpacker. The header slots discarded during the recovery are
counted in DROP_COUNT, and those of the pair that failed alignment in ALIGN_ERRORS only. A lane in
reset writes nothing into its FIFO, so half chunks that arrive meanwhile never reach the aligner and
are not counted.

The alignment error enters the recovery through its register, because the pairing itself depends
on the discard. The failing pair forms no chunk, and the discard starts in the next cycle, so the
unpacker never sees a chunk and its cut together.

Until the table init has ended the aligner discards every half chunk as well, from a register that
follows the init's end, because receive ready is low until then. That register and the recovery
release the discard no later than the cycle in which receive ready rises inside the block. Ready reaches our
``tx_a`` pins a cycle later, and a flit that the link layer starts on seeing it needs at least five
more cycles to be captured, written and seen in core, so no such flit is discarded.

Unpacker
~~~~~~~~

The unpacker (``frm_unpacker``) takes the chunks of a flit in order, drops the empty slots and packs
the occupied ones four to a buffered chunk. A chunk with start of flit and chunk number 0 is always
taken. Any other chunk is taken only if its number is the next one of the open flit, and is
otherwise dropped without a count. It carries up to three slots into the next cycle and passes a
partial chunk on when the next cycle brings no slot, so a message never waits for later traffic. It
tracks the open message (its data slots still owed) across chunks and flits.

A flit that ends with nothing pending writes an empty buffered chunk that carries its flit-end
mark, so an empty host flit returns its credit like any other.

A credit pays for four buffered chunks. We count a flit's buffered chunks from the one after the
previous flit-end mark. That count, plus one while the carry holds slots, never exceeds the number
of the flit's chunks taken so far, because a taken chunk adds at most one written chunk or a carry,
and a flush in a gap writes the carry and empties it. An uncut flit therefore takes at most four
buffered chunks, and a flit cut after three chunks has written at most three when its fillers
begin. An assertion checks that the fourth buffered chunk after a mark carries one.

When the aligner cuts a flit (the receive recovery), the unpacker first flushes its carry and then
completes the open message with filler data slots, up to four a cycle. The fillers are zeros,
their buffered chunks carry poison, and the message is counted in CUT_COUNT. The last chunk of
fillers carries the cut flit's flit-end mark, or an empty chunk does when no message was open.
Fillers form a flit of their own, with a mark of their own, in two cases:

* The message's flit has already ended, because its data slots were due in the next flit.
* The cut flit has written three buffered chunks, and its first chunk of fillers, the fourth,
  cannot hold them all. That chunk closes the cut flit and the last filler follows alone. It takes
  five fillers, so it happens only host-ward (see Classifier).

Such a filler flit is written while receive ready is low, so no credit was sent for it, and it
counts in the buffer's occupancy when free space is granted again (see Flow control). A cut closes
the only open message, so at most one filler flit is written per recovery. Chunks of a cut flit
that arrive later are not taken.

A start of flit is taken even while a flit is open, which would leave that flit without its mark.
Legal input never does this. A chunk of a flit goes missing only at a lane reset, a fall of the
link layer's active level or an alignment error, and each of them starts the recovery, which cuts
and closes the open flit before the link layer can start another.

The unpacker keeps a poison bit with every slot it carries. A buffered chunk carries poison when
it holds a filler or any slot of an input chunk that came with poison. Toward the fabric that input
is 0, since the receive lanes carry no poison.

Forward flit buffer
~~~~~~~~~~~~~~~~~~~

The forward buffer (``frm_flit_buffer``) is one in-order FIFO of buffered chunks. Its head is a
queue of four chunks in flops. Behind it, four 64x256 macros act as one single-port memory of 64
words of 1024 bits, two chunks per word, so that writes and reads alternate and each side still
moves one chunk per cycle. A chunk goes to the memory only while the head queue is full. A chunk
that waits alone in write staging for its partner moves to the head queue as soon as the memory
holds nothing older, so no chunk is stranded and none is overtaken. With the whole FIFO empty a
chunk goes from the unpacker straight to the table address in the same cycle.

The descriptors go two per word into a two-port 64x64 register file, each half with its own
write mask, so that the descriptor of a chunk can be read ahead of its data. The buffer never
refuses a chunk. It reports a pulse each time a chunk with a flit-end mark leaves, which returns
one receive credit.

Lookup
~~~~~~

Lookup (``frm_lookup``) reads four copies of the ID table (256x32 each), one per slot position of
a buffered chunk, so four headers are looked up in one cycle. The index, tag and hit rules are
those of the interface document (section Lookup). A miss takes DEFAULT_DPID and is counted in
MISS_COUNT. The table address comes from the head queue, or from the unpacker when the buffer is
empty. The table read has no spare cycle, so the compare and the DPID select run in the widen
cycle, from a held copy of the macro outputs.

Table writes and init
~~~~~~~~~~~~~~~~~~~~~

A table write from the register port writes all four copies in one cycle, and lookup stalls for
that cycle. A table read uses copy 0 and also stalls lookup for one cycle. The copies therefore
never differ, and a write applies to every message looked up after it.

After a core reset an init sequencer writes 0 to all 256 entries, one per cycle. Until it ends
(256 cycles after the release), lookup takes nothing, the register bridge takes no request, and
the ready and active levels stay low, as if core were still in reset.

Widen
~~~~~

Widen (``frm_widen``) builds each PBR header from the host header, the DPID and PORT_ID as SPID,
and adds the extension slot of a long header. Up to eight widened slots leave per buffered chunk,
packed from slot 0. A buffered chunk with no slot to send (an empty chunk that only closes a
flit) is taken and dropped here, so the repack never sees input that carries nothing.

Repack
~~~~~~

The repack unit (``frm_repack``, one instance per direction) places widened slots into a window
of WINDOW_SLOTS slots (W). The window's fill after this cycle's emission is the starting slot of
the next chunk, so that recurrence must close in one cycle. Its counts are therefore summed a cycle
early. Widen gives the size of the chunk that will be at its output next (the lookahead count),
and the repack registers where that chunk would end in the window. An assertion compares the
registered sum with the count that then arrives. The slot crossbar follows the counts. Each window
slot's multiplexer has only the sources it can receive (up to eight widened slots, its own hold
and the shift by four), about ten at any W. The placements with and without a chunk sent are
built in parallel and the credit selects one late, which keeps the credit off the select path.

In every cycle the window first sends and then places:

1. It sends one output chunk if it holds four slots. Chunk 0 of a flit needs a credit from the
   crossbar (host-ward, from the link layer).
2. It places what fits of the widened chunk at its input behind the slots that are left.

The rules of placement are these.

* A widened chunk may be split at any slot boundary. ``w_ready`` is asserted only in the cycle
  that places the chunk's last slot, so the rest stays in widen's output register and the repack
  keeps only the count already taken. The rest takes the input alone in the next cycle, and the
  next chunk waits behind it. With whole chunks only, the window can deadlock (Models, section
  Decisions).
* A long header never straddles a flit boundary. If it would start in the last slot of a flit,
  that slot is padded and the header starts the next flit. The pad position is taken with the
  chunk number after this cycle's emission.
* Input is waiting only while widen's output register (strip's, host-ward) holds a chunk.
  Chunks further up do not count, so a one-cycle gap upstream (a table access, say) flushes the
  window. With fewer than four slots and no input waiting, the window pads its partial chunk and
  sends it, and then sends empty chunks until the flit ends. A message that arrives meanwhile
  takes the next chunk of the same flit. A flushed chunk 0 needs a credit like any other.
* Empty slots leave with zero data.
* Every window slot keeps the poison bit of the buffered chunk it came from, and an output chunk
  carries poison if any of its occupied slots does. Poison is thus kept per buffered chunk.
* Every flit is four chunks, and the order of messages is never changed.

Crossbar output
~~~~~~~~~~~~~~~

The crossbar output (``frm_xbar_out``) holds the output registers at the east edge and registers
``xbo_credit`` and ``xbo_ready`` on the way in. The flit credit counter for the crossbar
(``frm_credit_count``, up to 63 credits) is cleared while ``xbo_ready`` is low and until our active
level rises. Our active level on ``xbo_side`` bit 12 is the end of the table init.

Host-ward pipeline
------------------

The host-ward path also moves one chunk per cycle. It has the same structure without the lookup.

Crossbar input
~~~~~~~~~~~~~~

The crossbar input (``frm_xbar_in``) registers ``xbi_valid``, ``xbi_data`` and ``xbi_side`` at
the east edge, and registers our ``xbi_credit`` and ``xbi_ready`` on the way out. The crossbar's
active level is taken from the same register as its chunks, so a fall of that level is seen only
after every chunk sent before it.

A chunk is passed on only if our ``xbi_ready`` was high at the pins in the cycle that the chunk was
there, which is the registered level that drives the pin. Chunks that arrive during a core reset or
the table init are dropped here, and so is the rest of a flit that the crossbar started before it
saw our ready fall. The chunk's poison (``xbi_side`` bit 11) goes to the classifier with it.

Classifier
~~~~~~~~~~

The classifier (``frm_classifier``) is the unpacker's logic with host-form output sizes. It drops
empty slots, packs four to a buffered chunk and writes descriptors. When the crossbar's active
level falls it completes an open message with filler slots and closes the flit, as the unpacker
does for a lane reset. It first flushes its carry, in one cycle, and then writes up to four
fillers a cycle. A long PBR header cut off before its extension needs five fillers (the
extension and four data slots), so completion takes up to three cycles. That is why the crossbar
must keep its active level low for at least three cycles. If the cut flit has already written
three buffered chunks, the fourth takes four of the fillers and closes the flit, and the fifth
filler forms a flit of its own. A long header and its extension always sit in one crossbar flit,
so the fillers for a flit that has already ended are at most four data slots.

Slots keep the poison of the crossbar chunk they came in, so a slot that another port filled still
carries poison when it reaches the transmit lanes.

Reverse flit buffer
~~~~~~~~~~~~~~~~~~~

The reverse buffer is a second instance of the flit buffer, with its own four 64x256 macros and
its own 64x64 descriptor memory. It returns one ``xbi_credit`` for every flit-end mark that
leaves, filler flits included.

Strip
~~~~~

Strip (``frm_strip``) rebuilds the host header from the PBR header as the interface document
gives it, and removes the extension slot. A header whose DPID is not PORT_ID is still delivered
and is counted in DPID_MISMATCH. A long header may straddle a chunk boundary on the crossbar, so
a long header in the last occupied slot of a buffered chunk waits in a one-slot carry register
for its extension, which comes as slot 0 of the next buffered chunk. If that chunk starts with
anything else (a flit cut short), the header leaves with its upper field 0.

Repack and transmit lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

A second repack instance with the same W places the host-form slots. It never sees an extension
slot, so the padding before a long header never applies. Slots 0 and 1 of each output chunk go
to lane A and slots 2 and 3 to lane B, with the same start of flit and chunk number on both.

Poison is kept per window slot. Every slot takes the poison bit of the buffered chunk it came
from. A long header that waits in strip's carry register keeps the poison of its own buffered
chunk, and the widened chunk that it joins carries the poison of both. An output chunk carries
poison when any of its occupied slots does, so poison reaches the link layer with every chunk
that holds a filler slot or a slot buffered together with one.

Each transmit lane (``frm_tx_lane``) holds 272 launch flops in a column at its pins. The
forwarded clock is ``core_clk`` through a clock gate cell whose enable is tied high, so it runs at
all times, in core reset too. The sideband flops load every cycle. Lane A's sideband carries our
receive credit as a one-cycle pulse, our receive ready level and our transmit active level. Both
lanes carry the chunk's poison on bit 14, and 0 in a cycle without a chunk. In
reset every sideband flop, the valid bit included, is driven low, so the link layer sees our
levels fall. The lane sequence counts the half chunks sent on the lane. It starts at 0 after a
core reset and then runs on, and both lanes send together, so they always carry the same value.

Registers and register bridge
-----------------------------

The register port runs on ``mgmt_clk`` (10 ns). The bridge (``frm_reg_bridge``) carries each
request into core by a four-phase handshake through synchronizers. Address, direction and write
data are held stable in the mgmt domain while they cross, and read data is held in core from the
answer until the next access. All registers and counters (``frm_registers``) live in core. A
write to a counter in the cycle it counts wins, so the count of that cycle is lost. While the core
is in reset or in the table init the bridge takes no request, and the request waits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Use
     - Power (mW, for IR drop)
   * - fakeram7_256x32
     - 4
     - 8.36 x 42.0
     - ``frm_table_ram``
     - ID table copies
     - 2.5 each
   * - fakeram7_64x256
     - 4 + 4
     - 33.25 x 46.8
     - ``frm_buffer_ram``
     - forward and reverse flit buffers
     - 6.0 each
   * - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - ``frm_descriptor_ram``
     - descriptor memory, one per direction
     - 3.0 each

The fourteen macros take 14,320 um2 and 64 mW. Their signal pins lie on the west edge on M4, so
facing pairs are mirrored, and their supply pins are M4 stripes across their width. The Liberty
views also charge 1.345 pJ on every clock edge, enabled or not, so each SRAM port is clocked
through a clock gate of its own in the wrapper, enabled by that port's enable or by ``scan_en``
(DR-26). The kit gives
no usable simulation model for the 64x256 and the register file, so the project has its own, written
from the LEF and Liberty pins. Read data is registered at the rising edge and held until the next read.

The Liberty views are typical only. Every macro figure here is an estimate, and the constraints
derate macro delays by 10% (twice the cells' 5%). The kit gives 218 ps from clock to read data
and 50 ps of setup on every macro pin, so the plan takes 240 ps and 55 ps. The table read leaves
888.9 - 27 - 240 = 622 ps for the compare and the DPID select in the widen cycle, before the
derate of the logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Relation
   * - core
     - ``core_clk``
     - 888.9 ps
     - main clock, from the switch PLL
   * - rx_a, rx_b
     - ``rx_a_clk``, ``rx_b_clk``
     - 888.9 ps
     - forwarded by the link layer, phase unknown, asynchronous to all others
   * - tx_a, tx_b
     - ``tx_a_clk``, ``tx_b_clk`` (outputs)
     - 888.9 ps
     - generated from core at the output port
   * - mgmt
     - ``mgmt_clk``
     - 10 ns
     - asynchronous

Every crossing goes through a wrapper (``frm_sync`` for levels, Gray codes and the lane resets,
``frm_reset_sync`` for the core and register port resets) and is bounded by ``set_max_delay`` of
one core period (10 ns in the shift mode) with
``set_false_path -hold``. There are no clock groups.

The core and register port resets are asserted asynchronously and released through
``frm_reset_sync`` in each domain they reach. Flops use synchronous reset, because the ASAP7 scan
flops have no asynchronous one, so an asynchronous assertion reaches the D inputs at any point of
the cycle. A flop that the same reset clears is cleared again at the next edge, while the reset
holds. The logic that these resets reach without clearing it is safe for the reasons below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches without clearing
     - Why it is safe
   * - core reset in core
     - data registers and macros behind cleared valid bits and pointers, and the clock gate of
       the transmit data flops (enabled by valid or reset)
     - nothing reads them before a cleared valid bit or pointer selects them again after the
       release, and the table init rewrites the ID table. The gate's enable depends on the reset
       only in a cycle without a chunk, and it is steady at the next edge, where the transmit
       data flops clear.
   * - core reset in rx_a, rx_b
     - the FIFO entries, through the capture valid bit
     - the pointers clear with them, so no entry is read before it is written again
   * - register port reset
     - the enable of the held direction, address and write data
     - it can be high only in the idle state, after core has seen the request fall, and every
       request reloads the fields before it rises

The lane resets reach logic that they do not clear: the FIFO write pointers through the capture
valid bit, and in core the read pointers, the pops and the chunk register's clock gate through
the aligner's discard. An assertion inside a setup window could leave a pointer's index, lap bit
and Gray code apart, and only a core reset would repair them. Each lane reset therefore passes a
two-flop ``frm_sync`` in its lane's domain and in core, which asserts it on a clock edge as well as
releasing it on one. It must stay asserted for at least two cycles, so that both synchronizers
see it. In core the synchronizer takes the assertion at the first core edge after it (the second
when it falls into the first flop's setup window), and its output starts the discard after the
next. The recovery flop follows at the third edge, receive ready at the fourth and the ``tx_a``
ready bit at the fifth, or one edge later in each case, so ready falls at our pins within six
core cycles. These synchronizers have no test bypass. They are ordinary scan flops, so in test
mode scan sets their outputs like those of any other flop.

What each reset alone does at the ports is given in the interface document (section Resets).
Inside the block it does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Effect inside
   * - ``core_rst_n``
     - core, rx_a, rx_b
     - clears all core logic, both flit buffers, both credit returns and both send counters, the
       side channel and both FIFOs' pointers, and holds both FIFO write sides. The table init
       then runs for 256 cycles, and our ready and active levels stay low until it ends.
   * - ``rx_a_rst_n``
     - rx_a, core
     - holds lane A's capture valid bit and FIFO writes from the third rx edge (the fourth when
       the assertion meets the synchronizer's setup window) after the assertion. In core it starts
       the receive recovery. The side channel is not touched.
   * - ``rx_b_rst_n``
     - rx_b, core
     - the same for lane B, which has no side channel.
   * - ``mgmt_rst_n``
     - mgmt
     - clears the bridge's mgmt side and lowers ``reg_ack``. An access that core has taken
       completes in core.

Modes
-----

The block has two modes.

* func: every clock at its own period, ``scan_en`` and ``test_mode`` at 0.
* shift: every clock at 10 ns from its own port, ``scan_en`` and ``test_mode`` at 1. There are
  no test clock multiplexers.

``test_mode`` makes the core and register port reset synchronizers pass their ports straight
through, so scan controls those resets. The lane reset synchronizers are scan flops and have no
bypass. ``scan_en`` shifts every chain and opens every clock gate. Flops are
replaced by scan flops after the floorplan and stitched after a first global placement into 32
chains. Each chain stays inside one clock domain, so no lockup latch is needed, and no chain
ends on the first stage of a synchronizer. Once the clock trees are built, the tree stage walks
each chain again between its two ends: leaf by leaf from the latest clock arrival to the earliest
(a leaf within 1.5 ps of the latest left counts as level with it, and the nearest such leaf comes
next), and within a leaf from flop to nearest flop. A shift link then never runs from a flop
clocked early to one clocked later, where a flop driving the next scan input directly keeps only
2 to 4 ps of hold at the fast corner; such links took 3,606 hold buffers in release 1.1. No chain
crosses a clock domain, so the order needs no lockup element, and the scan shift check flushes
every reordered chain. The scan ports are declared in the RTL and tied low
until they are stitched. Wide stage registers load through ``frm_clock_gate`` (the kit's
integrated clock gate, with its test enable on ``scan_en``), and synthesis infers further gates.

Flow control
------------

Every direction is credit based, one credit per flit, with a ready level from the receiver and an
active level from the sender. The rules at the ports are in the interface document (section Flow
control). Both our receivers use ``frm_credit_return`` and both our senders use
``frm_credit_count``.

* The receiver's ready is the inverse of its hold (core reset, table init, and for the forward
  direction the receive recovery). It takes a chunk only while its ready was high at the pins.
* While its ready and the sender's active level are both high, the receiver owes credits. Each
  time that pair becomes true it owes 32 less the flits in its buffer. Afterwards it owes one
  more for every flit-end mark that leaves its buffer. It sends one credit pulse per cycle while
  it owes more than zero. While the pair is false it owes nothing.
* Filler flits (see Unpacker) are written only while the pair is false, and they can take the
  buffer to 33 flits. The count owed at the next rise is then below zero, so the credits of as
  many draining flits are held back, and the sender's credits, the flits on their way and the
  flits in the buffer never exceed 32 once a credit has gone out.
* The sender counts credits up to 63, takes one to start a flit, and clears its count while it
  sees ready low. A flit it has started is completed.
* Our active levels are the end of the table init. Our two senders also keep their counts clear
  until that rise, because a credit that arrives during the init belongs to a grant made before
  the core reset. Counting it let the crossbar output send more flits than the crossbar's reissue
  allowed (counterexample C1).

These rules are checked in a Murphi model of all four loops with every reset that reaches them,
at any time (Credit loop model). It found the following rules necessary, and the design keeps
each of them.

* Every receiver reissues its free space on each rise of the sender's active level. Without it a
  core reset alone loses all our send credits while the partners, not reset, keep ready high.
* Every flit writes a flit-end mark, an empty host flit and a cut flit included, and returns its
  credit when the mark leaves the buffer.
* Our ready and active levels reach the link layer in every cycle of a core reset and the table
  init, because the forwarded clocks never stop.
* A lane A reset leaves the side channel alone, so the transmit credits survive it.
* Receive ready rises only once no flit sent under the old credits can still arrive. This is the
  32-cycle quiet wait below.
* A credit is never counted ahead of the ready rise it followed (one more rx register on the
  credit path).
* A receiver never cuts a flit and then takes its later chunks as a new one, and it issues free
  space only after the cut. The forward direction gets this by discarding every half chunk until
  the recovery ends, the host-ward direction by taking the crossbar's active level with its
  chunks.
* Free space issued at a rise counts filler flits too and may be below zero. Issued as zero, the
  flits that drain next would grant credits for space that a filler flit still takes. The credit
  return's unit testbench checks this on the RTL as well, with phases in which the buffer hardly
  drains.

The model also relies on the partners' timing rules in the interface document (section Flow
control). They bound how long a level stays low, how late a partner may start a flit after our
ready falls, and how early a credit may follow a ready rise. Our own levels stay low for at least
32 cycles (lane recovery) or 256 cycles (init), and the 23 cycles left to the partner are derived
under Credit round trip.

Latency
-------

Receive latency is counted for each message in core cycles, from the forwarded edge that captures
its header to the core edge that presents that header on ``xbo_data``, without crossbar
backpressure.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Capture flop and FIFO write (rx clock)
     - 2
   * - Write pointer synchronizer, with up to one cycle of unknown phase
     - 3
   * - FIFO read and lane alignment
     - 1
   * - Unpack and packing
     - 1
   * - Table read (address from the head queue, or from the unpacker when the buffer is empty)
     - 1
   * - Widen, with the tag compare
     - 1
   * - Placement into the window
     - 1
   * - Output register
     - 1
   * - Wire stage across the L
     - 1
   * - Pipeline
     - 12
   * - Wait in the window behind earlier slots of the same flit
     - up to 4
   * - Worst message
     - 16

The wait is worst for a flit of 16 long headers. It widens to 32 slots (eight output chunks)
while the window sends four slots per cycle, so the last header leaves four cycles after its
chunk was placed. Each stall cycle ahead of a message (a table access, say) adds one cycle while
the message waits in the head queue, so the first flit after a table write reaches 17. The bound
is 18. The bench reports the worst message as ``rx_latency_cycles`` from a phase of the workload
run whose output stays below saturation, because a saturated phase measures queueing. The workload
run gives 14.67 cycles.

Throughput
----------

Each direction must send one flit every four cycles while its input never runs dry and its output
always has credits. The output side sends at most one chunk per cycle, and widening makes a flit's
worth of host slots into more than a flit of PBR slots, so the fabric-ward output is the limit.
What remains is whether the window can keep the output busy.

The hard case is a stream of writes (RWD). A write is a long header and four data slots, so it
takes five host slots and six PBR slots. Packed four to a buffered chunk, a run of four writes fills
five buffered chunks whose widened sizes are 5, 5, 5, 5 and 4, which is 24 slots or six output
chunks. After each emission the window keeps at most W - 4 slots.

.. list-table:: Write stream at W = 6
   :header-rows: 1

   * - Cycle
     - Fill before
     - Enters
     - Sent
     - Fill after
   * - 1
     - 0
     - 5
     - yes
     - 1
   * - 2
     - 1
     - 5
     - yes
     - 2
   * - 3
     - 2
     - 4 of 5
     - yes
     - 2
   * - 4
     - 2
     - 1 (rest)
     - no
     - 3
   * - 5
     - 3
     - 3 of 5
     - yes
     - 2
   * - 6
     - 2
     - 2 (rest)
     - yes
     - 0
   * - 7
     - 0
     - 4
     - yes
     - 0

At W = 6 the six output chunks take seven cycles, which is 4 x 7 / 6 = 4.67 cycles per PBR flit.

.. list-table:: Write stream at W = 7
   :header-rows: 1

   * - Cycle
     - Fill before
     - Enters
     - Sent
     - Fill after
   * - 1
     - 0
     - 5
     - yes
     - 1
   * - 2
     - 1
     - 5
     - yes
     - 2
   * - 3
     - 2
     - 5
     - yes
     - 3
   * - 4
     - 3
     - 4 of 5
     - yes
     - 3
   * - 5
     - 3
     - 1 (rest)
     - yes
     - 0
   * - 6
     - 0
     - 4
     - yes
     - 0

At W = 7 only one chunk splits and every cycle sends, so the stream runs at 4.00 cycles per flit.
A larger window only adds room, so every W from 7 up gives 4.00. The same recurrence gives 5.33
at W = 5. Packing is what makes this hold for sparse traffic. Without it a chunk of three long
headers and one short header, followed by a chunk of two short headers and two empty slots, would
give 4.44 to 4.5 cycles per flit even at W = 8, because the window could bank only W - 4 slots of
a chunk that is mostly padding.

The bench reports ``fwd_cycles_per_flit`` (per PBR flit sent on ``xbo``) and
``rev_cycles_per_flit`` (per PBR flit taken from ``xbi``) from the workload run, over a phase in
which that direction's input never runs dry and its output always has credits. The mix includes
long headers, write streams and empty slots. The target is 4.0 for both.

Short chunks after a split
~~~~~~~~~~~~~~~~~~~~~~~~~~

The write stream has only full buffered chunks. A mix also has short ones, which the unpacker
passes on partly filled when the next cycle brings no slot. On the workload run W = 7 gave 4.021
cycles per flit (one cycle lost in 48 flits) and W = 8 gives 4.000.

The loss follows a split. A split fills the window to W. In the next cycle the window sends four
slots and the remainder of r slots enters alone, which leaves W - 4 + r, at least four from W = 7
up. In the cycle after that it sends four more and the next chunk of c slots enters, which leaves
W - 8 + r + c. The window sends in the following cycle only if

   W - 8 + r + c >= 4.

At W = 7 the workload has a split with a one-slot remainder followed by a buffered chunk that holds
a single long header (c = 2). That leaves two slots in the window, so one cycle sends nothing. At
W = 8 the workload never meets a failing case, but a mix can, for instance r = 1 and c = 2. Since
r and c are at least 1, only W = 10 and larger meet the condition for every r and c. The design
keeps W = 8 and records this as an open weakness (design review, DR-25).

Line rate at W = 8
~~~~~~~~~~~~~~~~~~

The bench reads 6.000 cycles per PBR flit on the DR-25 mix, but only from a buffer that it first
fills by holding back crossbar credits. That mix cannot fill the buffer at line rate. Its host
chunks (two long and two short headers, one long header, then an empty chunk) give two buffered
chunks every three cycles. The window also takes three cycles for them, so the backlog stays
where it is and the output keeps up with the lanes.

A lost cycle costs rate only if the backlog grows while the lanes deliver one host chunk per
cycle. We checked this with ``model/throughput.py``, which also checks every figure below. It
runs the unpacker, the forward buffer, the lookup stage, widen and the window cycle by cycle as
the RTL does. The lanes deliver one host chunk per cycle from an empty pipe, and the crossbar
always has credits. The search takes every mix that repeats one host flit. Each host chunk holds
0 to 4 occupied slots in any order, and each slot is either a long header (REQ, RWD or SNP) or a
slot that widens to one (a short header or a data slot). That is 923,521 mixes. The search is a
bound. Longer periods and mixes that start behind other traffic are not covered.

.. list-table:: One-flit mixes at line rate, W = 8
   :header-rows: 1

   * - Outcome
     - Mixes
     - Cycles per PBR flit
   * - The buffer does not fill
     - 221,405
     - set by the lanes
   * - The buffer fills and the window sends every cycle
     - 693,515
     - 4.00
   * - The buffer fills and the window loses cycles
     - 8,601
     - 4.10 to 5.20

So some mixes do fill the buffer at line rate with the window below the rate. In the middle row
the widened slots simply exceed four per cycle, and the output is the limit as intended. Every mix
in the last row has at least one host chunk with no occupied slot. Such a chunk makes the unpacker
pass a short chunk on, or write the empty chunk that closes a flit. In 4,248 of the 8,601 mixes
only the short chunks cause the loss, and in the other 4,353 the unpacker also writes an empty
chunk that closes a flit.

The plainest case is this host flit, with S a short header and L a long one:

   S S - -   - - - -   L S S S   L L L L

It gives buffered chunks of 2, 5 and 8 PBR slots, 15 slots per flit, which the output could
carry at full rate. Behind a backlog the window settles into this cycle.

.. list-table:: Host flit S S - - / - - - - / L S S S / L L L L behind a backlog, W = 8
   :header-rows: 1

   * - Cycle
     - Fill before
     - Enters
     - Sent
     - Fill after
   * - 1
     - 5
     - 7 of 8
     - yes
     - 8
   * - 2
     - 8
     - 1 (rest)
     - yes
     - 5
   * - 3
     - 5
     - 2
     - yes
     - 3
   * - 4
     - 3
     - pad, then 4 of 5
     - no
     - 8
   * - 5
     - 8
     - 1 (rest)
     - yes
     - 5

Cycle 3 is the failing case of DR-25 with r = 1 and c = 2. The pad in cycle 4 is the last slot
of a flit, where a long header would otherwise start. The window sends four chunks in five cycles
(5.00 cycles per PBR flit) while the lanes deliver a flit every four, so the backlog grows by one
flit every 20 cycles. Once the 32 granted flits are in the buffer, the credits hold the link at
four fifths of line rate, and the loss lasts as long as the mix does. Because every flit of this
mix ends with nothing carried, gaps between flits do not change its buffered chunks.

The slowest mix found is L S S L / L L S L / - - - - / - - - - at 5.20 cycles per PBR flit. Its
last chunk writes the empty chunk that closes the flit. Widen drops that chunk, so its register
is empty for one cycle and the window places nothing. When the window then holds fewer than four
slots, the next cycle sends nothing.

The same search at W = 10 still finds 2,962 mixes that fill the buffer at 4.08 to 5.00 cycles per
PBR flit. Every one of them writes an empty chunk that closes a flit, and none loses by short chunks
alone. A larger window therefore removes the split case but not the empty chunk.

The window at W = 8 cannot hold the rate on every legal mix at line rate, and it needs a
functional change (DR-25). The bench has no line-rate case for these mixes.

Sizing
------

WINDOW_SLOTS (in ``frm_pkg``) is the one sizing parameter, and it is 8. The plan was to take the
value within 7 to 12 that brings the placed cells nearest 50,000 after the first synthesis of the
whole RTL. The run First synthesis gave these counts.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Registers
   * - 7
     - 62,918
     - 21,726
   * - 8
     - 64,973
     - 21,987
   * - 12
     - 72,549
     - 23,031

Our estimate at W = 8 had been 15,000 to 20,000 flops and 45,000 to 55,000 cells. The window moves
about 2,000 cells a slot, a small part of the total, so no W comes near 50,000 and the rate
decides. W = 6 cannot meet it and W = 7 loses a cycle on the workload (see Throughput), so W = 8
is the smallest window that meets it there. Placement adds about an eighth, and the run Placed
trial had 71,319 placed cells at W = 7.

Sizes and margins
-----------------

Flit buffers
~~~~~~~~~~~~

Each receive buffer grants 32 flits, and every flit that a credit paid for takes at most four
buffered chunks, cut flits included (see Unpacker). Filler flits come on top, since no credit pays
for them. The worst case is a buffer that holds 32 paid flits when a recovery (or a fall of the
crossbar's active level) writes a filler flit.

* Flits: a filler flit is written only at a fall of the pair of ready and active levels, at most
  one per fall, and only for a message whose flit arrived since the last rise. That flit needed a
  credit, and once a credit has gone out after a rise, the partner's credits and the flits on
  their way and in the buffer are at most 32 (see Flow control). So the buffer holds at most 33
  flits.
* Chunks of a filler flit: a message owes at most four data slots, and a host-ward extension is
  never due after its flit has ended, because a long header and its extension sit in one flit.
  The fifth filler of a cut crossbar flit also goes alone. A filler flit is thus one chunk.
* Worst case: 32 x 4 + 1 = 129 buffered chunks.

The memory holds 64 words of two chunks, 128 chunks, and the head queue and write staging hold
five more. A memory read is issued whenever its two chunks will fit into the head queue, so the
memory stays full only while the head queue holds at least two chunks or a read is landing. The
first chunk that can meet a full memory is therefore the 131st, and the buffer holds 130 chunks
in any state, one more than the worst case. Its assertion checks every write against a full
memory, and its unit testbench fills 130 chunks. The descriptor memory holds 64 words of two
descriptors, one for each chunk in the memory. The credit round trip below is 32 cycles, about
eight flits at full rate, so 32 flits also absorb a long crossbar stall without slowing the link.

Elastic FIFO depth
~~~~~~~~~~~~~~~~~~

The write side tests for full against the read pointer that has crossed back into its own
domain, so an entry counts as used from its write until the writer sees it read. Take a write at
rx edge 0, with the core edges a fraction p of a cycle later (0 < p < 1).

* The write pointer passes the two core flops at p and 1 + p, so the head is valid from 1 + p.
* The aligner pops it at 2 + p.
* The read pointer passes the two rx flops at 3 and 4.
* The write at edge 5 is the first to see the entry free.

Each entry is thus held for five writes. A core edge just after an rx edge can make the write
pointer's first flop miss, and a core edge just before one can make the read pointer's first flop
miss, each costing a cycle. One phase cannot do both, so the round trip is 5 cycles, or 6 when the
edges are close. A lane that runs the accepted three cycles ahead of its partner keeps each entry
three cycles longer, because the aligner pops only pairs. At one half chunk per cycle the writer
therefore needs 6 + 3 = 9 entries. Eight entries, as first planned, overran by one half chunk at
three cycles of skew when a receive edge met a core edge (DR-24). The FIFO has ten entries, which
leaves one of margin.

Credit round trip
~~~~~~~~~~~~~~~~~

The receive recovery waits until both FIFOs have been empty for 32 cycles (ROUND_TRIP_CYCLES).
The wait must outlast any flit that the link layer can still start under credits it held before
our ready fell. Our own part of that loop is 9 cycles: 1 to launch ready on ``tx_a``, 5 to
capture a chunk, write it and cross its pointer, and 3 for the rest of a started flit. That
leaves 23 cycles for the link layer to see our ready fall and stop starting flits, which is a
requirement on the link layer. The loop starts where ready falls at our pins, so the synchronizers
that bring a lane reset into core delay that fall but leave the loop as it is.

Credit counters
~~~~~~~~~~~~~~~

Our send counters count to 63. The crossbar's and the link layer's buffers must not exceed 63
flits.

Floorplan
---------

The block is one flat level, ``lilac_frm``. About 70,000 placed cells and fourteen macros still
make a normal flat block, and a flat layout keeps the 512-bit buses free of partition budgets.

Outline
~~~~~~~

The outline is a 1.5:1 box with its northwest corner cut out for the link layer block. The notch
takes 40% of the width and 45% of the height, so the L keeps 1 - 0.40 x 0.45 = 0.82 of the box.
With height H and width 1.5 H the L's area is 0.82 x 1.5 x H^2 = 1.23 H^2.

The first outline comes from an estimate of 9,700 um2 of cells and 14,300 um2 of macros at 52%
starting utilization.

* Core area: (9,700 + 14,300) / 0.52 = 46,150 um2.
* Height: H = sqrt(46,150 / 1.23) = 193.7 um, width 1.5 H = 290.6 um.
* Notch: 0.40 x 290.6 = 116.2 um wide and 0.45 x 193.7 = 87.2 um high.

So the box is about 291 x 194 um with a notch of about 116 x 87 um. The lower band below the notch
is 106.5 um high and the right arm is 174.4 um wide. Up to RTL freeze the floorplan script
repeated this sum from the synthesized netlist, with the core 1.08 um inside the die, so the
outline followed the real cell area. The run Placed trial, at W = 7, measured the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Placed trial
   * - Bounding box
     - 290.6 x 193.7 um
     - 301.8 x 201.2 um
   * - Notch
     - 116.2 x 87.2 um
     - 120.7 x 90.5 um
   * - Core area of the L
     - 46,150 um2
     - 48,699 um2
   * - Utilization at floorplan
     - 52%
     - 51.9%
   * - Cells
     - 50,000
     - 71,319 placed (63,401 synthesized)

At W = 8 synthesis gives 240 um2 more cell area (run First synthesis), which adds about 460 um2 of
core, under 1% of the outline.

At RTL freeze (commit 95cbf25) the outline was fixed, and the floorplan script now sets it as a
constant, so that it stays put while the cell area moves during closure. The netlist of the
freeze has 11,164 um2 of cells and 14,321 um2 of macros.

* Core area at 52%: (11,164 + 14,321) / 0.52 = 49,010 um2.
* For a die of height H the core is (1.5 H - 2.16)(H - 2.16) less the notch of
  0.40 x 0.45 x 1.5 H^2, which gives H = 201.70 um.
* Snapped to the grid: H = 747 rows of 0.270 um = 201.690 um, and the width 1.5 H = 302.535 um
  becomes 5,602 sites of 0.054 um = 302.508 um.
* Notch: 0.40 x 302.508 snapped to sites is 121.014 um, and 0.45 x 201.690 snapped to rows is
  90.720 um.
* Core area of the L: 300.348 x 199.530 - 121.014 x 90.720 = 48,950 um2, so utilization at
  floorplan is 25,485 / 48,950 = 52.06%.

The bounding box is 302.508 x 201.690 um = 61,012.8 um2, and the specification's limit on the die
area is 61,013 um2.

Placement
~~~~~~~~~

Each direction runs straight along one arm of the L, so no 512-bit bus turns the inner corner.

* Receive lanes: capture flops in rows right below their pins on the notch's horizontal edge,
  FIFOs below them. The forward front (aligner, unpacker, buffer write staging) sits under them in
  the west part of the lower band.
* Forward buffer: the four 64x256 macros in one row along the south edge, as two facing pairs with
  a 10 um channel each, and the descriptor macro between the pairs with its pins facing east into a
  4.8 um channel of its own (4 x 33.25 + 8.36 + 4.8 + 2 x 10 = 166.2 um). The row starts 20.6 um
  from the west edge, so the south pins (register port, resets, scan) take the first 18 um of that
  edge. With the descriptor on top of the pairs' junction the blockage reached 76 um up the
  110 um band below the notch, and global routing overflowed in the 35 um left above it, where
  the wires from the receive lanes to lookup and repack cross (run Descriptor row).
* Lookup: the four table copies east of the buffer row along the south edge, as two facing pairs
  with an 8 um channel each (49.4 um), beyond a gap for the core clock entry.
* Forward back (lookup logic, widen, repack, crossbar output) above and east of the macro row,
  ending at the ``xbo`` pins on the lower east edge.
* Reverse: the ``xbi`` registers at the upper east edge, the reverse buffer row along the north
  edge of the right arm and flush with the east edge (153 of the arm's 174 um), its descriptor
  macro below the junction, strip and repack below the row.
* Transmit lanes: launch flops in a column along the notch's vertical edge, in the strip of about
  20 um that the reverse buffer leaves.
* Register bridge beside the register port pins on the south edge.

Channels between facing macros get no rows and their mouths stay free in global placement, so
the pins' wires can leave and hold buffers for the macro inputs find room. The macros block M1 to
M4, so M6 is the only horizontal layer over an SRAM row, and the wires from a pair's 1,040 pins
cross the macros' edges on it. Global routing keeps a quarter of M2 and M3 in reserve for pin
access, a fifth of M4, which holds only the SRAM pins, and a tenth of M5 to M7, which hold no
pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Order
   * - ``rx_a_*``, ``rx_b_*`` (2 x 273)
     - notch, horizontal
     - M5
     - lane A on the west half, lane B on the east half, bits in order, each clock pin at its
       lane's centre
   * - ``tx_a_*``, ``tx_b_*`` (2 x 273)
     - notch, vertical
     - M4
     - lane A on the north half, lane B on the south half, clock pin at each lane's centre
   * - ``xbo_*`` (531)
     - east, lower
     - M4
     - data, then sideband, valid, credit and ready
   * - ``xbi_*`` (531)
     - east, upper
     - M4
     - data, then sideband, valid, credit and ready
   * - ``reg_*``, ``mgmt_*`` (85)
     - south, west part
     - M5
     - clock and reset first, then request, direction, address, write data, acknowledge and
       read data
   * - core and lane resets, scan and test (69)
     - south, west part
     - M5
     - beside the register port
   * - ``core_clk``
     - south
     - M5
     - between the forward buffer row and the tables

The layout database holds the L as its bounding box with the notch obstructed on every layer, so a
pin on a notch edge ends on that obstruction. On each such pin's layer the obstruction leaves a
pocket 0.1 um deep in front of the pin's end and 72 nm wide at its sides, so that the router's
checker finds no short or end-of-line fault there. The obstruction keeps more than 60 nm from any
wire, so no other net fits in a pocket.

The order along each edge is the committed pin table, which the pin script reads. Every pin needs
a track of its own. A receive lane spreads 273 pins over 46% of the 116 um edge (0.20 um each), a
transmit lane over 46% of the 87 um edge (0.15 um each), and ``xbo`` over a quarter of the east
edge (0.09 um each), all above the 48 nm track pitch of M4 and M5.

Power grid
~~~~~~~~~~

* M1 rails with the kit's M2 followpins.
* M5, M6 and M7 straps at a 5.4 um pitch over the whole core; M7's are
  0.544 um wide, under M7's limit of 640 nm across a shape and no multiple
  of its 64 nm width.
* M8 straps at a 5.4 um pitch and M9 straps at a 10.8 um pitch, with the
  block's supply pins on M9.
* Each layer joins the next where their straps cross.
* Macros join through M5 straps laid over their M4 supply stripes: at the
  core's 5.4 um pitch over the SRAMs, and at 1.08 um over the two register
  files, which are 8.36 um wide and would otherwise be crossed by one strap
  of each net.

M7 shares its tracks between the straps and signals, which use M1 to M7. Static IR drop must stay
under 3% per rail with 6 mW for each 64x256, 2.5 mW for each 256x32 and 3 mW for each register
file (64 mW for the macros), counted from our M9 pins. With the SRAM clock gates the block draws
78.6 mW on the workload at TT, and the grid drops 0.56% on VDD and 0.57% on VSS (release 1.1 run).

Clocking
--------

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Target
   * - core
     - ``core_clk`` on the south edge
     - skew 80 ps, insertion under 350 ps. Macros on the register tree, each port behind its own
       clock gate. Crossbar port registers within 30 ps of the mean arrival.
   * - rx_a, rx_b
     - each forwarded clock pin
     - a hand-built tree of one depth for every register, insertion under 150 ps, capture skew
       under 25 ps, capture flops within the port skew limit of the lane's mean arrival
   * - transmit branches
     - core, one branch per lane
     - launch flops and the forwarded clock's gate on one branch, balanced by hand at every
       corner, so every pin switches within 60 ps of its forwarded edge

Each receive lane's tree is built by hand in the tree stage. Each FIFO entry has one clock gate in
the RTL, and its 266 flops lie spread along the lane (up to 160 um on lane B), so the gate gets
copies, each clocking ten or fewer of those flops, with the gate's own enable and test enable.
The copies take the test enable through buffers of their own, each fed from the scan enable
leaf nearest to it; fed from the leaf that held the entry's gate before the tree was built, which
could lie 100 um away, they saw 322.9 ps of slew at SS in release 1.1 (limit 320).
The clock pin drives two roots beside it, each root about five branches, each branch about four
taps and each tap about eight gate copies and leaf buffers. The capture flops' leaves hang on the
branches, so that they are clocked about 20 ps before the rest of the lane, inside the sign-off
port skew limit of 44.4 ps. The lane trees use SLVT cells.

* At SS each stage (pin, root, branch, tap, gate) takes 25 to 35 ps, which puts the lane's
  mean arrival near 130 ps and the latest register near 140 ps, against 150.
* A gate copy drives at most ten flops, since an ICGx5 takes about 40 ps to drive 16, and a
  tap drives about eight loads.

The crossbar budgets (400 ps in, 445 ps out) and the register port budgets (4 ns each way) count
from the mean clock arrival at the port registers, so the core insertion cancels out of them. The
port registers must sit within 30 ps of that mean, which the clock report shows. The tree builder
can leave one register alone in a leaf cluster and balance that leaf with two more buffers; a
crossbar side-bus register sat 34.2 ps after the port registers' mean at SS that way. The tree
stage therefore moves any crossbar port register more than 12 ps from the mean, on estimated
wires, to the nearest ungated core leaf whose registers lie within 6 ps of it, and removes the
branch left without loads.

The crossbar input registers take their ports directly, so with the budgets counted from the
mean arrival each input missed hold at the fast corner by up to about 35 ps. In the tree stage
each crossbar input that misses gets one delay cell, the smallest HB cell (about 13, 20, 28 or
36 ps at FF) that covers the miss, in place of the two or three hold buffers that the repair
used to put there.

Hold is mended last on the kit's extraction of the routed layout, which reads the same
parasitics as sign-off, in two rounds: each endpoint under 5.5 ps at the fast corner gets one
delay cell before its pin, where the endpoint's setup slack covers three times its delay, and
the constraints are read again on those parasitics first, so that the port budgets count from
the same register as sign-off's. The ECO before it repairs to the constraints' 8 ps of hold
uncertainty alone, with no reserve.

Receive window
~~~~~~~~~~~~~~

Receive data is valid at our pins from 130 ps before to 130 ps after its lane's forwarded rising
edge, and is captured on that edge. Counted from the previous edge, the data of edge k may change
at the latest at T - 130 = 758.9 ps and at the earliest 130 ps after edge k - 1. So the lane's
input delay is -max 758.9 ps and -min 130 ps against the forwarded clock at its pin.

At a capture flop let c be the clock's delay from the clock pin and d the data's delay from its
data pin, and let m = c - d, the time by which the data arrives ahead of its flop's clock. With
the setup uncertainty of 27 ps and the hold uncertainty of 8 ps:

* setup slack = 130 + m - 27 - setup = 103 + m - setup,
* hold slack = 130 - m - 8 - hold = 122 - m - hold.

Matching every data path to the lane's mean clock insertion within 40 ps is not enough. A capture
flop 25 ps early (within the capture skew target) with its data 40 ps late gives m = -65, which
leaves 38 ps for the flop's setup time and the OCV on both paths. The scan flop alone needs up to
about 45 ps at SS, so that case fails (the design review found -11 ps).

Each data input is therefore matched to its own capture flop's clock, arriving 0 to 40 ps ahead
of it (m from 0 to 40, aim 20). The capture skew then no longer enters either slack.

m is counted with the sign-off timing's early and late arrivals, over both data edges: the least
m is the early clock less the late data, and the most m the late clock less the early data. At
SS the early and late arrivals of a capture clock at 110 ps differ by about 20 ps, and those of
a 95 ps data path by about 10 ps plus the difference between its rising and falling delays. The
window of each input is therefore about 30 ps wide at SS, and it fits inside 0 to 40 ps only if
the delay cells rise and fall alike. The delay chains use BUFx2, HB1xp67 and HB2xp67, whose edges
differ by 3 ps or less (an HB4xp67's by 18 ps). The tree stage chooses each chain on estimated
wires, and the ECO stage chooses again, on the routed design's own extraction, every chain that
comes within 3 ps of either edge.

* Setup, worst at m = 0: 103 ps less the setup time and OCV.
* Hold, worst at m = 40: 82 ps less the hold time and OCV.

This meets the requirement that each data path stay within 40 ps of the clock insertion. The lane
report script gives insertion, capture skew and data-to-clock per flop for each lane and corner.

Transmit window
~~~~~~~~~~~~~~~

Every transmit data pin must switch within 60 ps of its lane's forwarded rising edge at the pin.
This is written as an output delay of -max -60 ps and -min 60 ps against the forwarded clock at
its pin, with both checks moved onto the launching edge. The link layer captures on the falling
edge, so it keeps T / 2 - 60 = 384 ps of setup and of hold at its pins.

Only the forwarded clock passes its lane's clock gate and port buffer. With ideal clocks the
window would therefore compare the launch flops' output with an edge that lacks that delay. The
placement before the fix read -51.3 ps on ``tx_a`` at the slow corner (recorded in the run Placed
trial). Until the clock
tree is built, the constraints give ``tx_a`` and ``tx_b`` 60 ps of clock latency (an SS estimate)
to stand for it. Once the tree is built every clock is propagated and the real branch delay
replaces the estimate.

The window holds only if every pin sees the same launch delay. Each data pin is therefore driven
by a launch flop and an inverter of fixed sizes (SDFHx4 and INVx3) with no buffer between
inverter and pin, set in the tree stage and kept from later repair, so that the spread at the
pins comes from the wires. Left to the repairs, the sizes changed from one layout to the next and
the window at SS shrank from about 20 ps to 2 (run record Register-file grid). The sideband flops
sit behind a delay cell and a leaf of their own; once the forwarded clock's chain and driver are
chosen, that delay cell and leaf are chosen again among five delay cells and four leaf sizes by
the window's worst slack at both corners.

Verification
------------

A Python reference model (``model/frm_model.py``) turns HBR traffic into the expected PBR message
stream and back, and writes vectors into ``tests/cases``. The self-checking testbench
(``tb/lilac_frm_tb.sv``), written from this specification and the interface document, checks every
output chunk against that stream. Its runs are ``workload`` (the throughput and latency figures and
the activity for power), ``random``, ``core_reset``, ``rx_a_reset``, ``rx_b_reset``, ``mgmt_reset``
(each reset alone in mid-traffic, with an access in the first cycle after it ends),
``table_writes``, ``directed`` and ``counterexamples`` (the cases found by the models). Unit
benches in ``tb/unit`` check single units, among them the receive lanes at every lane skew up to
three cycles. Two Murphi models check the credit loops (Credit loop model) and the placement loop
of the repack unit (Models), and ``model/throughput.py`` repeats the write stream calculation of
Throughput for W = 6 to 12.
