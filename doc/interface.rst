Lilac-FRM interface
===================

Lilac-FRM sits between one switch port's link-layer block and the switch
crossbar. Toward the fabric it takes host-routed (HBR) flits from two receive
lanes and sends port-based-routed (PBR) flits to the crossbar. Toward the host
it takes PBR flits from the crossbar and sends host flits on two transmit
lanes. This document gives everything that is seen at the ports and in the
registers. Internal structure is in the specification.

Ports
-----

All ports are scalars or packed vectors. Bit 0 is the least significant bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - core
     - main clock, 888.9 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_a_clk``, ``rx_b_clk``
     - in
     - 1
     - rx_a, rx_b
     - forwarded receive clocks
   * - ``rx_a_rst_n``, ``rx_b_rst_n``
     - in
     - 1
     - async
     - receive lane resets, active low
   * - ``rx_a_data``, ``rx_b_data``
     - in
     - 272
     - rx_a, rx_b
     - receive lane, slots in [255:0], lane sideband in [271:256]
   * - ``tx_a_clk``, ``tx_b_clk``
     - out
     - 1
     - core
     - forwarded transmit clocks
   * - ``tx_a_data``, ``tx_b_data``
     - out
     - 272
     - tx_a, tx_b
     - transmit lane, same layout as a receive lane
   * - ``xbo_valid``
     - out
     - 1
     - core
     - crossbar output chunk valid
   * - ``xbo_data``
     - out
     - 512
     - core
     - crossbar output chunk, slot i in [128i+127:128i]
   * - ``xbo_side``
     - out
     - 16
     - core
     - crossbar output sideband
   * - ``xbo_credit``
     - in
     - 1
     - core
     - one flit credit from the crossbar per cycle high
   * - ``xbo_ready``
     - in
     - 1
     - core
     - crossbar receiver ready level
   * - ``xbi_valid``
     - in
     - 1
     - core
     - crossbar input chunk valid
   * - ``xbi_data``
     - in
     - 512
     - core
     - crossbar input chunk
   * - ``xbi_side``
     - in
     - 16
     - core
     - crossbar input sideband
   * - ``xbi_credit``
     - out
     - 1
     - core
     - one flit credit to the crossbar per cycle high
   * - ``xbi_ready``
     - out
     - 1
     - core
     - our crossbar receiver ready level
   * - ``mgmt_clk``
     - in
     - 1
     - mgmt
     - register port clock, 10 ns
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - mgmt
     - request level and direction (1 = write)
   * - ``reg_addr``
     - in
     - 16
     - mgmt
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - mgmt
     - write data
   * - ``reg_ack``
     - out
     - 1
     - mgmt
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - mgmt
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 32
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - per chain
     - scan chain outputs (tied low in the RTL, connected by scan insertion)

In functional mode ``scan_en`` and ``test_mode`` are 0.

Slots, chunks and flits
-----------------------

A slot is 128 bits. A chunk is four slots (512 bits) and a flit is four chunks
with chunk numbers 0 to 3 in that order. Every slot has a kind:

.. list-table::
   :header-rows: 1

   * - Code
     - Kind
   * - 0
     - empty
   * - 1
     - header
   * - 2
     - header extension
   * - 3
     - data

A message is a header slot (plus an extension slot in PBR long form)
followed by its data slots, in order. Empty slots may sit anywhere in a host
flit, also inside a message. The data slots of a message may sit in later
chunks and later flits than its header. Slots of different messages are never
interleaved. The data of an empty slot, and every bit of a cycle without a
chunk other than the levels and credits, are ignored.

Channels
~~~~~~~~

The channel is ``header[2:0]``.

.. list-table::
   :header-rows: 1

   * - Code
     - Channel
     - Routing
     - Data slots
     - PBR header
   * - 0
     - REQ (request without data)
     - address
     - 0
     - long (2 slots)
   * - 1
     - RWD (request with data)
     - address
     - 4
     - long (2 slots)
   * - 2
     - NDR (response without data)
     - cache ID
     - 0
     - short (1 slot)
   * - 3
     - DRS (data response)
     - cache ID
     - 4
     - short (1 slot)
   * - 4
     - SNP (snoop)
     - address
     - 0
     - long (2 slots)
   * - 5 to 7
     - reserved, handled as NDR
     - cache ID
     - 0
     - short (1 slot)

Host header fields
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - channel
   * - [7:3]
     - opcode, carried unchanged
   * - [19:8]
     - cache ID (cache-ID-routed channels)
   * - [71:20]
     - address (address-routed channels)
   * - [103:72]
     - payload, carried unchanged
   * - [127:104]
     - upper field: payload for address-routed channels, must be zero for
       cache-ID-routed channels

Our own field positions are used for every channel. Fields that a channel
does not use are payload and carried unchanged.

PBR header forms
~~~~~~~~~~~~~~~~

The PBR header carries the 12-bit destination port ID (DPID) in bits
[115:104] and the 12-bit source port ID (SPID) in bits [127:116] of its first
slot, so that the crossbar routes from the first slot alone.

* Short form: one header slot, ``{SPID, DPID, host[103:0]}``. The host header's
  upper field is dropped.
* Long form: a header slot ``{SPID, DPID, host[103:0]}`` followed by an
  extension slot ``{104'b0, host[127:104]}``.

Toward the host the strip unit rebuilds the host header: a short header
becomes ``{24'b0, pbr[103:0]}`` and a long header ``{ext[23:0],
pbr[103:0]}``. The extension slot is removed. A header whose DPID differs from
the PORT_ID register is still delivered, and counted in DPID_MISMATCH.

Receive and transmit lanes
--------------------------

Each lane carries half a chunk per cycle. Lane A carries slots 0 and 1 of a
chunk, lane B slots 2 and 3. Within a lane, ``data[127:0]`` is the lower slot
and ``data[255:128]`` the upper slot.

Lane sideband, ``data[271:256]`` (bit n below is ``data[256+n]``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Notes
   * - 0
     - valid
     - this lane carries a half chunk in this cycle
   * - 1
     - start of flit
     - set with chunk number 0
   * - [3:2]
     - chunk number
     -
   * - [6:4]
     - lane sequence
     - counts half chunks on this lane, modulo 8
   * - [8:7]
     - kind of the lower slot
     -
   * - [10:9]
     - kind of the upper slot
     -
   * - 11
     - credit
     - lane A only: one flit credit for the opposite direction
   * - 12
     - ready
     - lane A only: receiver ready level for the opposite direction
   * - 13
     - active
     - lane A only: sender active level for this direction
   * - 14
     - poison
     - transmit lanes, both lanes: the chunk holds a filler data slot, or a
       slot buffered together with one. Receive lanes: driven 0, ignored
   * - 15
     - spare
     - driven 0, ignored

Bits 11 to 13 of lane A are valid in every cycle, with or without a chunk.
They are 0 on lane B. Sideband bits other than 11 to 13 are ignored in a cycle
whose valid bit is 0, and our bit 14 is then 0.

From the second core edge after ``core_rst_n`` is asserted until our first
chunk after its release, every bit of ``tx_a_data`` and ``tx_b_data`` is 0,
except bits 11 to 13 of the lane A sideband.

Both halves of one chunk carry the same chunk number and start of flit, and
the same lane sequence, and on our transmit lanes the same poison bit. The link layer starts both lane sequences at 0 when
our receive ready rises. Our transmit lane sequences start at 0 after a core
reset and then run on, and the two transmit lanes always carry the same value.

The chunks of a flit must arrive in order, with or without idle cycles
between them. A start of flit is always taken. A
chunk whose number is not the next one of the open flit is dropped without a
count, which is also how the rest of a flit cut by a lane reset disappears. Lane B may lead or trail lane A by up to three
cycles (the lane skew we accept). A half chunk whose partner arrives with
another start of flit, chunk number or lane sequence is an alignment error.
Both halves are dropped and counted in ALIGN_ERRORS, not in DROP_COUNT, and
the error starts the same recovery as a lane reset (see Lane reset handling).
Pairs dropped during a recovery are not compared and not counted in
ALIGN_ERRORS. Our receive ready
falls within eight core cycles of the rx edge that captures the later half,
and every half chunk is dropped until ready rises again, with its header
slots counted in DROP_COUNT. The open flit is closed as a cut flit, its open
message is completed with filler data slots and counted in CUT_COUNT, and the
link layer restarts both lane sequences at 0 when our ready rises.

The forwarded receive clocks run at all times, through a lane reset too.

Receive timing: data is valid at our pins from 130 ps before to 130 ps after
the lane's forwarded rising edge, and is captured on that edge.

Transmit timing: our ``tx_a_clk`` and ``tx_b_clk`` are ``core_clk``
forwarded. Every transmit data pin switches within 60 ps of its lane's
forwarded rising edge, and the link layer captures on the forwarded falling
edge. Both forwarded clocks run at all times, in core reset too.

Crossbar interface
------------------

``xbo_valid`` and ``xbi_valid`` mark a chunk in the cycle. Once the
crossbar's active level falls it must stay low for at least three cycles, the
time we need to complete a message cut by it. Crossbar sideband:

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Notes
   * - 0
     - start of flit
     - set with chunk number 0
   * - [2:1]
     - chunk number
     -
   * - [10:3]
     - slot kinds, slot i in bits [4+2i:3+2i]
     -
   * - 11
     - poison
     - the chunk holds a filler data slot, or a slot buffered together with
       one. On ``xbi`` every slot keeps it, and every chunk on the transmit
       lanes that holds such a slot carries poison
   * - 12
     - active
     - sender active level, valid in every cycle
   * - [15:13]
     - spare
     - driven 0, ignored

The chunks of one flit are sent in order, with chunk numbers 0 to 3, but not
necessarily in consecutive cycles. A chunk on ``xbi`` is taken only if our
``xbi_ready`` was high at the pins in the same cycle. Chunks that arrive
while it is low are dropped, so the rest of a flit that the crossbar started
before it saw our ready fall is lost, and its next flit must start with
chunk 0. On ``xbi`` a long header is followed
directly by its extension, in the same flit, and empty slots may sit anywhere
else.

Flow control
------------

Every direction is credit based, one credit per flit. A sender needs one
credit to send chunk 0 of a flit, and then sends chunks 1 to 3 of that flit
without further credits. Credits travel as one-cycle pulses, at most one per
cycle.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sender
     - Receiver
     - Credit pulse
     - Ready level
     - Active level
   * - host to fabric, lanes
     - link layer
     - Lilac-FRM, 32 flits
     - ``tx_a`` bit 11
     - ``tx_a`` bit 12
     - ``rx_a`` bit 13
   * - fabric to host, lanes
     - Lilac-FRM
     - link layer
     - ``rx_a`` bit 11
     - ``rx_a`` bit 12
     - ``tx_a`` bit 13
   * - fabric to crossbar
     - Lilac-FRM
     - crossbar
     - ``xbo_credit``
     - ``xbo_ready``
     - ``xbo_side`` bit 12
   * - crossbar to host side
     - crossbar
     - Lilac-FRM, 32 flits
     - ``xbi_credit``
     - ``xbi_ready``
     - ``xbi_side`` bit 12

Rules for both ends of every direction:

* Ready is the receiver's level. While it is low the receiver accepts nothing,
  and the sender clears its credit count and starts no flit. A flit already
  started is completed and the receiver drops it.
* Active is the sender's level. It is high while the sender's credit counter
  is live, that is, out of reset and out of initialization.
* The receiver sends credits only while its own ready and the sender's active
  level are both high. Each time that pair becomes true, it sends one credit
  for every flit of free space in its buffer, and afterwards one credit for
  every flit that leaves its buffer. A credit that falls due while the pair is
  false is not sent, since the next issue of free space covers it. Our credits
  may follow a fall of the sender's active level at our pins by up to three
  core cycles, and a sender ignores credits while its active level is low.
* A receiver closes a flit that is still open when its sender's active level
  falls, as a cut flit (see lane reset handling), so that flit returns its
  credit once it drains. While the link layer's active level is low our
  receive ready is low and both receive lanes are discarded, with the same
  recovery as after a lane reset. Our receive ready falls within six core
  cycles of the ``rx_a`` edge that captures the fall.
* A partner holds its ready or active level low for at least 32 cycles (one
  credit round trip) once it has lowered it, starts no flit later than 23
  cycles after our ready level falls at its pins, and never sends a credit
  ahead of the rise of the ready level it belongs to (the same cycle is
  allowed).
* Our receive buffers grant 32 flits each. A flit that is partly buffered,
  such as a cut flit, occupies one flit until its last buffered slot leaves,
  and then returns its credit. Filler slots that complete a message whose
  flit has already ended, or that do not fit into the cut flit's four
  buffered chunks, form a flit of their own, which no credit paid for. It
  counts as buffered when free space is next issued, so that issue can be
  smaller by one flit, or hold back the credit of the next flit that leaves.
* Our transmit credit counters count up to 63 credits. A partner must not
  grant more.

Every host flit returns its credit without waiting for later traffic, empty
flits included.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each direction moves one PBR flit every four cycles while its input never runs
dry and its output always has credits: fabric-ward one PBR flit is sent on
``xbo`` every four cycles, and host-ward one PBR flit is taken from ``xbi``
every four cycles. Host-ward output flits are fewer than input flits, since
strip removes the extension slots.
A message's receive latency is counted in core cycles, from the forwarded
receive edge that captures its header to the core edge that presents its
header on ``xbo_data``. Without crossbar backpressure it is at most 18 cycles.

Output flit rules
-----------------

Both directions repack messages into complete flits:

* Messages leave in the order they arrived, within and across channels.
* Every flit has four chunks. Empty slots appear only as padding: after the
  last slot of the buffered input, and in the slot before a long header.
* A long header and its extension sit in one flit. If a long header would
  start in the last slot of a flit, that slot is padded and the header starts
  the next flit.
* When no input is waiting, a partial chunk is padded and sent, and then empty
  chunks are sent until the flit ends. A message that arrives meanwhile takes
  the next chunk of the same flit.
* Filler data slots (see lane resets) are all zeros, and their chunks carry
  poison (crossbar sideband bit 11 toward the fabric, bit 14 of both transmit
  lanes toward the host). Poison is kept per buffered chunk, so a chunk that holds only slots
  buffered together with a filler slot carries it too.

Registers
---------

A register access is a four-phase handshake on ``mgmt_clk``. The requester
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` in the same mgmt cycle as
it raises ``reg_req``, or earlier, and holds them stable until ``reg_ack``
rises. ``reg_rdata`` is
valid while ``reg_ack`` is high. The requester then lowers ``reg_req``, and we
lower ``reg_ack``. A new request may start once ``reg_ack`` is low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ID
     - RO
     - 0x4C46_0001
     - block identifier
   * - 0x0004
     - PORT_ID
     - RW [11:0]
     - 0x000
     - our port ID: SPID of every PBR header, and the DPID expected toward the host
   * - 0x0008
     - DEFAULT_DPID
     - RW [11:0]
     - 0xFFF
     - DPID of a message whose lookup misses
   * - 0x000C
     - ADDR_WINDOW
     - RW [4:0]
     - 6
     - address window size w for address-routed lookup
   * - 0x0010
     - CID_BASE
     - RW [7:0]
     - 0x00
     - index base for cache-ID-routed lookup
   * - 0x0014
     - STATUS
     - RO
     - see below
     - [0] receive ready, [1] link-layer ready, [2] crossbar ready, [3] crossbar active
   * - 0x0020
     - MISS_COUNT
     - RC
     - 0
     - lookups that missed
   * - 0x0024
     - RX_A_OVERRUN
     - RC
     - 0
     - half chunks lost to a full lane A FIFO
   * - 0x0028
     - RX_B_OVERRUN
     - RC
     - 0
     - half chunks lost to a full lane B FIFO
   * - 0x002C
     - CUT_COUNT
     - RC
     - 0
     - fabric-ward messages completed with filler slots by the receive
       recovery
   * - 0x0030
     - DROP_COUNT
     - RC
     - 0
     - header slots in half chunks dropped by the receive recovery, whether a
       lane reset, an alignment error, a fall of the link layer's active level
       or a core reset started it
   * - 0x0034
     - DPID_MISMATCH
     - RC
     - 0
     - host-ward headers whose DPID is not PORT_ID
   * - 0x0038
     - ALIGN_ERRORS
     - RC
     - 0
     - chunk pairs that failed alignment, each of which starts the receive
       recovery
   * - 0x1000 + 4i
     - TABLE[i], i = 0 to 255
     - RW
     - 0
     - ID table entry i

RC counters are 32 bits, wrap, and are cleared by a write of any value, and
a read leaves them unchanged. Bits outside a register's field read 0 and
ignore writes. Unmapped addresses read 0 and ignore writes, and are
acknowledged.

Table entry: [11:0] DPID, [12] valid, [31:13] tag.

Lookup
~~~~~~

Every fabric-ward header is looked up once.

* Address-routed channels: with the address ``a = header[71:20]`` and
  ``w = ADDR_WINDOW``, the index is ``a[w+7:w]`` and the tag is
  ``a[w+26:w+8]``, where address bits above 51 read as 0. The lookup hits
  when the entry is valid and its tag equals that tag.
* Cache-ID-routed channels: with ``c = header[19:8]``, the index is
  ``(CID_BASE + c[7:0]) mod 256``. The lookup hits when the entry is valid
  and entry bits [16:13] equal ``c[11:8]``.
* A hit gives the entry's DPID. A miss gives DEFAULT_DPID and counts in
  MISS_COUNT.

A table write writes all four table copies in one cycle, and lookup stalls
for that cycle. The write applies to every message looked up after it,
whenever the message arrived. A table read returns the entry and also stalls
lookup for one cycle. Seen at the ports, messages that arrived before a write
may take the old or the new entry, but once one message has taken the new
entry, every later message takes it too. A register write to ADDR_WINDOW,
CID_BASE, DEFAULT_DPID or PORT_ID follows the same rule. Each register and
the table follow this rule on their own, so a message may take a newer
PORT_ID than its table entry.

Resets
------

The core and register port resets are asserted asynchronously and released
through a synchronizer in each domain they reach. A lane reset passes a
two-flop synchronizer in its lane's domain and in core, so it acts on clock
edges. It must stay asserted for at least two cycles of its lane's clock and of
core. Each reset alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears all core logic, both flit buffers, every credit count and every
       register and counter to its reset value, and holds both receive FIFO
       write sides in reset. From the second core edge after ``core_rst_n`` is
       asserted until the table init ends, our ready levels (``tx_a`` bit 12,
       ``xbi_ready``) and active levels (``tx_a`` bit 13, ``xbo_side`` bit 12)
       are low, ``tx_a``, ``tx_b`` and ``xbo`` send no chunk, no credit is
       sent on ``tx_a`` or ``xbi_credit``, and no register request is
       acknowledged. Counted from the first core edge after the release, our
       active levels rise at the 259th edge and our ready levels at the 260th
       at the earliest. Our receive ready rises once the init has ended, the
       link layer is active and both receive FIFOs have been empty for 32 core
       cycles. The forwarded transmit clocks
       keep running. The init writes 0 to every table entry. Messages held
       inside are lost.
   * - ``rx_a_rst_n``
     - Clears lane A's capture valid bit and FIFO write side from the third
       ``rx_a`` edge (the fourth when the assertion meets the synchronizer's
       setup window) after its assertion. The lane A credit, ready and active
       bits are not reset by it (they belong to core's reset). Receive handling
       as below.
   * - ``rx_b_rst_n``
     - Clears lane B's capture valid bit and FIFO write side from the third
       ``rx_b`` edge (the fourth when the assertion meets the synchronizer's
       setup window) after its assertion. Receive handling as below.
   * - ``mgmt_rst_n``
     - Clears the register port's mgmt side and lowers ``reg_ack``. An access
       already taken by core completes in core, with its acknowledge lost; an
       access not yet taken is never made.

Lane reset handling (either lane):

* Our receive ready falls within six core cycles of the lane reset being
  asserted. A recovery that was just ending may still raise ready once in
  those cycles. Ready stays low until the reset has ended and both lane FIFOs
  have stayed empty for the 32 core cycles after it (one credit round trip).
  Credits then follow the flow-control rules, so exactly the free buffer space
  is granted.
* Every half chunk captured after the assertion is dropped. Half chunks still
  in the FIFOs are dropped from the second core edge after the assertion (the
  third when it meets the synchronizer's setup window) until ready rises.
  Header slots in the half chunks that were received and then dropped are
  counted in DROP_COUNT. Half chunks that arrive on a lane from the third edge
  of its clock (the fourth when the assertion meets the synchronizer's setup
  window) after the assertion until the reset has ended are never received
  and are not counted.
* A message whose header has passed the unpacker but whose data slots are cut
  off is completed with filler data slots (all zeros, chunk poison set), and
  counted in CUT_COUNT. The cut flit occupies one flit of buffer space until
  that message's last slot leaves the buffer, and then returns one credit,
  and a flit of its own fillers, as in Flow control, returns one more.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - table write and lookups
     - lookup stalls for the write cycle, see Lookup
   * - table read and lookups
     - lookup stalls for the read cycle, the read returns the entry as written
       last
   * - register request and core reset or table init
     - the request waits and is served once the init has ended
   * - register request and mgmt reset
     - see the reset table
   * - register write to a counter in the cycle it counts
     - the write wins: the counter reads 0 and the count is lost
   * - credits and ready against a core reset
     - credits of both our senders are cleared; the partners reissue free
       space once our active levels rise
   * - credits and ready against a lane reset
     - transmit credits are kept; receive credits follow lane reset handling
   * - lane reset inside a message
     - filler completion, see lane reset handling
   * - two register requests
     - impossible, the handshake serializes them

Test mode
---------

``test_mode`` high makes the core and register port reset synchronizers
pass their ports through directly, so scan controls those resets. The lane
reset synchronizers are scan flops and have no bypass. ``scan_en`` high shifts every scan
chain and opens every clock gate. In the shift mode every clock runs at 10 ns
from its own port.
