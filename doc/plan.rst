Winterset-TXP specification
===========================

Winterset-TXP packs transmit frames for the four 25GbE ports of a low-latency
NIC. Inline doorbells carry whole frames of up to 256 bytes from the host and
leave as express traffic within a few core cycles. Bulk doorbells advance 256
send queues, whose descriptors and payload the block reads from host memory.
A single frame builder serves all four ports, cuts a bulk frame at a 64-byte
boundary when an express frame is waiting (IEEE 802.3br), and resumes it
afterwards. The block is one flat level, ``txp``, on ASAP7, with a core clock
of 1.125 GHz and 22 SRAM macros.

The formats, register map and reset sequences seen at the ports are in the
Winterset-TXP interface description. This document gives the design behind
them, its sizes and margins, the physical plan and the verification plan.

Design and data flow
--------------------

Every unit below runs on ``clk_core`` apart from the far sides of the
crossings. The unit cell counts are planning estimates, because synthesis
flattens the design and reports only the whole, which follows the table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 30 28

   * - Module (instance)
     - Clocks
     - Macros
     - Synthesized cells, estimate
   * - ``host_rx_crossing`` (``u_host_rx``)
     - host, core
     - 5 x fakeregfile_64x64
     - 2,500
   * - ``doorbell_decode`` (``u_decode``)
     - core
     -
     - 1,500
   * - ``inline_store`` (``u_inline``)
     - core
     - 2 x fakeram7_64x256
     - 1,500
   * - ``descriptor_fetch`` (``u_fetch``)
     - core
     - fakeram7_256x32, fakeram_256x128, fakeram_256x64
     - 7,000
   * - ``host_req_crossing`` (``u_host_req``)
     - core, host
     - flops, 4 x 128 bits
     - 2,000
   * - ``latency_arbiter`` (``u_arbiter``)
     - core
     -
     - 1,000
   * - ``payload_buffer`` (``g_port[p].u_payload``)
     - core
     - 2 x fakeram_256x128 each
     - 4 x 1,200
   * - ``frame_builder`` (``u_builder``)
     - core
     -
     - 17,000 at 32 bytes, 9,000 at 16
   * - ``egress_port`` (``g_port[p].u_egress``)
     - core, mac
     - 1 x fakeregfile_64x64 each
     - 4 x 1,500
   * - ``config_regs`` (``u_regs``)
     - ahb, core
     -
     - 4,000
   * - wrappers, synchronizers, clock gates
     - all
     -
     - 700

The estimates sum to 48,000 cells at 32 bytes and 40,000 at 16. The planned
size of about 50,000 placed cells was itself an estimate, and the measured
sizes below replace it. No logic was added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Cells at 32 bytes
     - Run
   * - synthesis, 17,106 of them registers
     - 54,979
     - ``both-mode-hold`` (RTL at b7d5f59)
   * - placement, scan flops and chains in
     - 60,391
     - ``both-mode-hold``
   * - after the clock tree
     - 69,685
     - ``balanced-trees``
   * - routed, after hold repair on extracted wires
     - 74,929
     - ``balanced-trees``

The plan was to set ``BUILDER_BYTES`` to the width whose count comes nearest
50,000. Both widths were built from the same RTL through the clock tree
(``scan-hop-bounds`` and ``builder-16`` at 940a37c), and gave 66,285 cells at
16 bytes against 67,983 at 32. The width moves the count by only 2.5%, because
the staging buffer holds the same bits at either width. ``BUILDER_BYTES``
nevertheless stays 32.

Inline path
~~~~~~~~~~~

``doorbell_decode`` takes one 320-bit entry (data, ``tkeep``, ``tlast`` and
``tuser``) a core cycle from the host crossing. For an inline doorbell it
checks the length, takes a free slot from ``inline_store``'s bitmap and writes
the beats into the slot. The 16 slots of 256 bytes live in two 64x256 macros,
even beats in ``u_ram_even`` and odd beats in ``u_ram_odd``, with beat b of
slot s at address s * 4 + b / 2. The decoder also hands the arbiter an express
request with the first beat itself, taken from its own register, so the
builder's first segment never waits for the slot.

Each slot keeps a count of beats written, a last-beat flag and an aborted
flag. The builder reads a beat only after it has been written, and it may
start the frame before the last beat has arrived. When a read and a write meet
on one macro in one cycle, the read goes first and the store keeps the
write. It keeps up to two writes in their order, lands the older first, and
lands both in one cycle when they fall on different macros and no read takes
either, one on each macro. The decoder is stopped only while both entries
are taken, so a write that meets a read costs it no cycle, and it raises a
doorbell's abort only once no write is held. At 16 bytes the builder takes a
beat in two chunks, but it reads the macro once, for the first, and takes
the second from a register of the beat's upper half. The payload buffers are
read the same way. When a beat is late and the port's crossing would
otherwise run empty, the builder ends the frame with an error word.

The decoder expects exactly ceil(L/32) beats. A doorbell that ends early, or
that does not end on its expected last beat, is abandoned through the slot's
aborted flag, and a doorbell of nine beats or more falls under the second case
before it can write past its slot. A slot is freed only when its frame has
ended and the doorbell's last beat has arrived or the doorbell has been
abandoned, so that late beats never land in a slot that has been given out
again.

Bulk path
~~~~~~~~~

A bulk doorbell writes the queue's producer index into ``u_ram_index``
([15:0] producer, [31:16] consumer). ``descriptor_fetch`` reads descriptors
of queues with work, keeps one prefetched descriptor per queue in
``u_ram_desc``, and holds the queue's partial-frame state (descriptor fields,
payload-buffer reservation and bytes requested) in ``u_ram_state``. Each port
has an in-order table of 6 frames in flight, in flops. Its payload buffer is
256 entries of 32 bytes (8 KB), with bytes 0 to 15 of an entry in
``u_ram_low`` and bytes 16 to 31 in ``u_ram_high``.

Three rules keep completions attached to the right frame:

* A frame enters its port's table, with its whole payload space reserved,
  before its first read is issued.
* All reads of one frame are issued before any read of the next frame of the
  same port, whichever queue that frame comes from.
* A frame's payload entries and table place are released only when the
  builder has finished with it and all of its reads have completed. A frame
  that was cut short on the wire therefore still absorbs its own late data.

Completions return in request order. The fetch unit keeps the owed requests in
issue order with their port and buffer entry, checks each completion's tag
against the oldest, writes the data into the reserved entries and adds the
bytes to that frame's arrived count. Because payload space is reserved first,
completions are never refused. When a completion write and a builder read meet
on one payload buffer, the read goes first and the write waits one cycle.

A bulk frame may start on the wire only when it is at the head of its port's
table and its data is far enough ahead of the wire:

* a frame of one read, once 512 bytes or the whole frame have arrived.
* a frame of several reads, once all its reads are issued, every read but the
  last has completed, and data of the last read has begun to arrive.

The second rule keeps a frame whose second read returns 500 ns after its first
from being cut off on the wire: the frame waits until the last completion is
streaming, and a completion arrives at 256 Gb/s against the port's 25 Gb/s.

Completion queue (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the decoder by ECO 1. In release 1.0 the decoder hands
each completion beat to the fetch through one output register, and it takes
an entry that may start a packet only while at most one completion beat is
owed, counting that register, a beat in the decode or spare register and the
beat being taken. The decoder's ready toward the host crossing is
registered, so this count is made a cycle ahead and still holds the head when
the fetch is about to take it. Each packet start behind a completion
therefore waits 2 core cycles.

ECO 1 makes the completion output a queue of two entries. The head
(``cpl_valid``, ``cpl_first``, ``cpl_last``, ``cpl_tag`` and ``cpl_data``) is
what the fetch sees, and a held entry (``held_valid``, ``held_first``,
``held_last``, ``held_tag`` and ``held_data``) stands behind it. A completion
beat leaves the decode register whenever the held entry is free or the fetch
takes the head in that cycle. The count credits the head when the fetch takes
it in the same cycle, and a packet start is taken while at most two
completion beats are owed, the depth of the queue. Every completion beat ahead
of a packet start still finds room in the queue, so an inline beat never waits
in the decoder behind a completion that the fetch cannot take. Host reset and
core reset clear both entries, and the host crossing's count of owed beats is
unchanged.

With the fetch taking every beat, a completion beat taken from the host
crossing in cycle t leaves the decoder in cycle t + 2, and the beats of a
burst leave in consecutive cycles. The table gives the cycle, counted from the
first completion beat's, in which the decoder takes an inline doorbell's first
beat queued right behind the completions.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ahead of the inline doorbell
     - Release 1.0
     - ECO 1
   * - N one-beat completions, N = 1, 2, 16
     - 1, 4, 32
     - 1, 2, 16
   * - one completion of N beats, N = 1, 2, 16
     - 1, 4, 18
     - 1, 2, 16

The figures come from the decoder probe (``make eco1-probe`` at commit
37a9f07), which fails on
the release 1.0 decoder and passes on the patched one. In general release 1.0
takes 2 cycles a completion in a burst and N + 2 for a completion of N beats,
and ECO 1 takes one cycle a beat. The decoder reads 1.125 beats a ns against
at most one a ns from the host, so completions that the fetch takes at once
(those that answer no request, and payload beats inside a completion) no
longer back up in the host crossing.

The fetch takes owed completions more slowly. It refuses a first beat in the
cycle after it took a completion's last beat, while its list of owed reads
moves on, and a descriptor completion waits for its arrival step. An owed
one-beat completion therefore still takes 2 cycles in a burst (an inline
doorbell behind 16 of them is taken in cycle 29, where release 1.0 takes it in
cycle 32), a payload completion of N beats takes N + 1 where release 1.0 took
N + 2, and a descriptor completion takes 5 to 6 cycles (seen in a probe run
on the whole block, which is not kept).

Arbitration and building
~~~~~~~~~~~~~~~~~~~~~~~~

``latency_arbiter`` keeps up to 16 express requests (one per slot) and, for
each port, the head express request and its forwarded first beat. Express
frames of one port go in the order of their first beats, ahead of any bulk
frame that has not started.

The builder moves one 64-byte segment every 64/``BUILDER_BYTES`` core cycles,
taking the ports in turn and skipping those with nothing to move or no room in
their staging buffer. A move that carries less than a segment ends after its
last chunk of ``BUILDER_BYTES``, or after one cycle if it carries none. Three
rules change that order:

* An express frame that starts with its forwarded first beat alone moves its
  second beat next, planned two cycles after the start and served ahead of
  every other port. The start and that move each take one beat, so together
  they take no more builder time than a segment, and no turn of another port
  grows.
* The next move of a frame whose lead (below) has fallen under 640/25
  cycles is served ahead of the turn, and so is the cut of such a frame for
  an express frame of its port, also while express starts of other ports
  wait, so that a frame whose data has arrived is not ended for want of a
  move. Such a cut does not count as a waiting express start. Among such
  frames the one with the least lead goes first, taken from the leads of the
  cycle before. At 16 bytes a round of four moves takes longer than a frame
  resumed on an empty crossing can wait, so port order would not do. A
  waiting express start lets at most three of these plans go ahead of it:
  each port counts them while its own start waits, and once a waiting start
  has counted three, frames that run low go in turn like any other plan
  until that start is selected (Inline latency).
* A bulk start on a port whose crossing holds fewer than 8 words waits while
  the frame of another port is under that lead, so that idle ports do not all
  need their second segment at once.

Each port has two contexts in flops, one for the
preemptable frame and one for the express frame, each with its remaining
length, running CRC, counts and SMD numbers. The preemptable context also
holds the copy of the port's ``CONTROL`` preempt bit, taken when the bulk
frame's start word is written. That copy, not the live register bit, chooses
SFD or SMD-Sn and allows a cut, so a register write during a frame can never
produce a frame that the receiver cannot reassemble.

At each 64-byte boundary of a preemptable frame, one cycle decides to cut or
continue. It is the cycle that starts the port's next move, and it cuts when
the port's express-pending flag, as registered at the start of that cycle, is
set, the frame's copy of the preempt bit is set, and the remaining length
register shows at least 60 data bytes after the boundary. On a cut the same
move carries the express frame's first segment, and the staging logic appends
the mCRC and the gap ahead of it, so the decision costs no builder time. After
a cut the port takes express frames until none is waiting, then resumes the
cut frame from its own context. A resumed fragment carries at least one
segment before it can be cut again, so the offset at which a frame resumes is
never a cut point.

An express queue head whose doorbell was abandoned is dropped beside the
engine, with no plan, in the way that the slot of an express frame ended with
the error word is freed. The port's context asks for the drop while its
express context is idle and its head lookups are fresh (not in the cycle
after a drop, nor in the hold of a plan that pops the queue, nor while such a
plan is registered), and the builder takes one such request in a cycle in
which no other slot is freed. The drop frees the slot, pops the express
queue and counts the doorbell in the port's ``FRAMES_ERROR``. It takes no
selection, hold or staging entry, so the port's frame plans its next move or
cut as if no drop waited. A drop therefore never delays a frame whose data
has arrived.

The frame count n of SMD-Sn advances for every frame started with SMD-Sn,
including one later ended with the error word, and never for a frame started
with SFD. A preemptable frame that is closed while it waits to resume (late
data, host reset) is resumed after the waiting express frames with its SMD-Cn
and next fragment count, and then ended with the error word. Dropping it
silently would leave the link partner holding its first fragments. An express
frame that ends with the error word leaves the waiting cut frame intact, and
that frame resumes and completes.

Segments go to a per-port staging buffer of 8 data words (one segment,
``STAGING_WORDS``), which writes one 72-bit word a core cycle into the port's
egress crossing. The staging logic adds the start and continuation start
words, the FCS or mCRC, the Terminate and the idle words of the gap under the
port's deficit idle count, so the crossing holds exactly what goes on the
wire. These framing words are not counted in the 8, and the staging logic
holds up to three of them (end and gap words of the frame before) beyond its
segment. The builder moves a segment for a port only when its staging buffer
has room for the whole segment (an express move takes one beat when only one
fits), and it moves a bulk
segment only while the staging buffer is empty and the crossing holds 12 words
or fewer, so a busy port's crossing holds between about 8 and 16 words.

Preemptable words enter the crossing only while it holds fewer than 16 words,
counting every word in it, express words too, so that an express frame never
waits behind a long backlog. Express words have no such cap. Enough express
frames of one port can therefore fill the 64-word crossing, so the staging
logic writes no word while the crossing holds 59 words or more. That level
counts the staging's own writes of the last two cycles, which the crossing's
registered level does not yet show.

An error word is written before the crossing can run empty inside a frame, so
an idle word never appears inside a frame on the wire. The builder writes one
when a frame's data is late, and the staging logic ends the frame itself when
neither that error word nor the frame's next word can reach the MAC side in
time. For this it keeps the lead of the open frame, the time within which its
next word must be written, in 1/25 core cycle. The MAC side reads a word every
2.56 ns (2.88 core cycles), counted as 71/25 cycles to allow for clock
tolerance, and the lead is the larger of two bounds:

* From the start word. Word k of a frame leaves no sooner than k ``clk_mac``
  cycles after the start word. It is in time if it is written less than
  2.88k core cycles after the start word, because its pointer then reaches
  the MAC side's synchronizer less than k ``clk_mac`` cycles after the start
  word's. The lead is 46 in the cycle of the start word, gains 71 for every
  word of the frame and loses 25 a cycle.
* From the crossing's level. The level N seen in cycle y counts the writes up
  to cycle y - 3 and misses the MAC side's reads of up to five cycles before
  (the synchronizers, the level register and one flop that settles late).
  Those N words leave one a ``clk_mac`` cycle at the earliest from cycle
  y - 5, and a word written in cycle y + 2 + d can be read one core cycle and
  three ``clk_mac`` cycles later. It is in time when 8 + d core cycles are
  shorter than N - 3 ``clk_mac`` cycles, which is a lead of 72N - 416 in
  cycle y + 1, counted as 71N - 416.

When the open frame gets no word in a cycle and its lead is 25 or less, the
staging logic writes the error word in place of that word, and drops the
frame's chunks that are still to come. A frame whose last chunk the staging
logic takes in that cycle (its last word partial, so no word is written)
has none to come, and no chunk is dropped; the tail of a cut fragment still
drops the chunks of the frame, which resumes later.

Egress
~~~~~~

``egress_port`` is a 64-word crossing per port: the 64 data bits of a word in
a two-clock 64x64 macro and the 8 control bits in flops. The MAC side reads
one word a ``clk_mac`` cycle into the port's output registers, and sends idle
words whenever the crossing is empty.

Clocking and crossings
----------------------

The four functional clocks are asynchronous to each other, and there is no
clock mux in the block. In the shift mode one 200 MHz clock enters all four
clock ports, so ``clk_scan`` is one clock with four source ports. Each tree is
built on its own, and the three short trees are delayed at their roots to
arrive with the core tree (Clock trees).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Crossing
     - Write side, read side
     - Structure
   * - host to core, inbound beats
     - host, core
     - ``host_rx_crossing``: 64 entries of 320 bits in five two-clock 64x64
       macros, Gray pointers through two-flop synchronizers
   * - core to host, requests
     - core, host
     - ``host_req_crossing``: 4 entries of 128 bits in flops, Gray pointers,
       and an output register on the host side that holds the offered request
   * - core to MAC, per port
     - core, mac
     - ``egress_port``: 64 words, Gray pointers
   * - AHB to core and back
     - ahb, core
     - four-phase level handshake through synchronizers, with address and data
       held stable while the request is up
   * - resets and reset status
     - every pair
     - ``reset_sync`` in each domain, and each side's reset and flush status
       synchronized to the other side of every crossing

A pointer never moves by more than one Gray step while the other side can see
it. A one-sided reset is ordered by a flush flag on each side of every pointer
crossing, a register that crosses with that side's Gray pointer through the
same two-flop synchronizers:

1. A side raises its flag at the first edge of its synchronized reset (edge
   A+2), or when it sees the other side's flag rise while it runs. While its
   flag is up it moves no pointer and ignores the other side's pointer. The
   reader reads nothing and offers no entry, and the writer is not ready (an
   egress crossing reads as full with level 0).
2. In its own reset a side clears its pointer from the second cycle of the
   reset, once its flag is up. A side that follows the other side's flag
   keeps its pointer for a hold count of its own cycles from its flush entry,
   and then clears it to 0. The MAC side's sent pointer is the exception: it
   keeps its value through a MAC reset until its hold count after release,
   because the core side reads it to count the frames never sent. The
   writer's hold covers the round trip of its flag to the reader and back.
3. Every side counts its hold from its reset release or its flush entry and
   leaves no earlier than one cycle after the count ends. The reader leaves
   its flush first, once its pointer is 0 and it sees the writer's flag up and
   the writer's pointer at 0. It then reads nothing until it sees the writer's
   flag fall.
4. The writer leaves last, once its pointer is 0 and it sees the reader's
   flag down and the reader's pointer at 0. An egress writer also waits until
   it has walked the words that were never sent.

The writer is therefore never ready before the reader has left its flush, so
the first beat after a reset is never lost in the flush, and whatever the
crossing held is dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Writer hold
     - Reader hold
   * - ``host_rx_crossing``
     - 8 ``clk_host`` cycles
     - 16 ``clk_core`` cycles
   * - ``host_req_crossing``
     - 16 ``clk_core`` cycles
     - 8 ``clk_host`` cycles
   * - ``egress_port``
     - 32 ``clk_core`` cycles
     - 8 ``clk_mac`` cycles

The register crossing's request and acknowledge are levels whose reset value
is idle on both sides. After either side's reset, that side waits until it
sees the other side's signal low before it starts or accepts an access. An
access in flight across an AHB reset is completed by the core, and an access
in flight across a core reset ends with ERROR on the AHB side.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Each domain has an active-low reset port and a two-flop ``reset_sync`` that
drives a synchronous reset into every register of the domain. The sequences at
the ports are in the interface description. Inside the block each reset alone
does the following.

Host reset. The core sees ``host_reset_core`` rise, drops the inbound entries
of the crossing and stops issuing requests. ``descriptor_fetch`` adds 1 to its
two-bit host-reset epoch, which goes into bits [87:86] of every later tag and
is kept in the core domain, so it survives the host reset. Completions that
still carry an older epoch are discarded. Descriptor reads that were owed are
issued again, in their order, with the new epoch. Every frame in a port's table
whose data has not all arrived is closed through ``bulk_closed``: the builder
ends it with an error word if it has started, and drops it otherwise. The
decoder abandons an inline doorbell still missing beats, and after the reset it
discards beats until one carries a nonzero kind. Since the host puts a nonzero
kind on first beats only, the rest of a doorbell cut by the reset is never
decoded as a new doorbell.

Core reset. All core state is lost. The host side of the inbound crossing
counts the completion beats owed to requests that the controller took, and
after the reset discards that many completion beats. The controller still
returns completions after a host or core reset alone, so the count is cleared
only when the host and core resets overlap for as long as Core reset in the
interface description gives, and the controller must owe no completion then.
The request in the host
side's output register when the core reset begins stays offered until the
controller takes it and is then counted as owed. Only after that does
``host_req_tvalid`` stay low, so a request is never withdrawn from the
controller and its completion is never left uncounted. After release a walker
clears ``u_ram_index`` and ``u_ram_state`` in 256 cycles, and
``host_rx_tready`` stays low until it ends. The decoder again waits for a
nonzero kind. Each MAC side drops its crossing and ends a frame in progress
with an error word.

MAC reset. The four ports share the MAC clock and reset, so the core side of
every port's crossing reads as empty and full. Each port's crossing carries
the MAC side's synchronized reset, which rises at MAC edge A+1, to the core
beside its flush flag, which rises at A+2, and keeps it one more core cycle
so that no gap opens between the two; the core side's flag rises at the 2nd
``clk_core`` edge after A+1 (the 3rd if a synchronizer settles late), and the
staging logic and the builder register it at the next edge. Frames with words
in a crossing and not all sent are dropped and counted in ``MAC_DROPS``, and
the builder abandons the frames it was writing. From the cycle in which a
port's flag is high the builder starts and cuts no frame of that port, even
from a plan registered before its own copy rose, and it holds the port until
its MAC side is back and has left its flush. Frames not yet started wait; an
inline doorbell whose first beat is taken after edge A reaches the decoder
two host cycles later and is among them.

AHB reset. Register contents in the core domain are kept, and the handshake
rules above apply.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design has full scan with 16 chains balanced within 10% of each other. A
chain stays in one domain where it can, and each hop between domains has a
lockup latch. Scan flops replace plain ones after the floorplan, and the chains
are stitched by placement after a first global placement. The scan ports are in
the RTL from the start, with ``scan_out`` tied low until stitching. Clock gates
are ICG cells behind ``clock_gate`` with the test enable on ``scan_en``, and
synthesis infers the rest from enables.

Sizes and margins
-----------------

Builder rate
~~~~~~~~~~~~

A frame of L data bytes takes ceil(L/64) segments, and the table counts a
whole move for its partial last segment, although that move ends after its
last chunk of ``BUILDER_BYTES``. The builder must move one frame for each of
the four ports in the time a port takes to send one frame, which is
(L + 4 + 8 + 12) bytes at 25 Gb/s (FCS, preamble and start, average gap). The
table gives that wire time against the builder time for four frames.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 17 17

   * - L, bytes
     - segments
     - wire time a port, ns
     - builder, 4 frames, ns (32 bytes)
     - ratio (32 bytes)
     - ratio (16 bytes)
   * - 60
     - 1
     - 26.88
     - 7.11
     - 3.78
     - 1.89
   * - 64
     - 1
     - 28.16
     - 7.11
     - 3.96
     - 1.98
   * - 65
     - 2
     - 28.48
     - 14.22
     - 2.00
     - 1.00
   * - 128
     - 2
     - 48.64
     - 14.22
     - 3.42
     - 1.71
   * - 129
     - 3
     - 48.96
     - 21.33
     - 2.29
     - 1.15
   * - 256
     - 4
     - 89.60
     - 28.44
     - 3.15
     - 1.57
   * - 513
     - 9
     - 171.84
     - 64.00
     - 2.68
     - 1.34
   * - 1518
     - 24
     - 493.44
     - 170.67
     - 2.89
     - 1.45

At 16 bytes each builder time in the table doubles. At 32 bytes the builder
has at least twice the rate that four ports need at every size. At 16 bytes
the worst case in the table is 65-byte frames on all four ports, 32 core
cycles (28.44 ns) of builder time against 28.48 ns on the wire, but the move
of each frame's last byte takes one cycle, which leaves 20 cycles (17.8 ns).

Fetch rate
~~~~~~~~~~

``descriptor_fetch`` runs one operation at a time. A doorbell or a descriptor
arrival takes 4 core cycles (select, read, capture and execute), and a
descriptor read or a payload read 5, with a prepare step before the execute.
After each read it issues, the fetch waits 2 cycles before it issues the next,
so that the queue pickers see the flags that the read changed. A doorbell or
an arrival can use those cycles. A frame of up to 512 bytes costs a doorbell,
a descriptor read, an arrival and the frame's first payload read, 18 cycles,
plus up to 4 cycles of waiting. Each further read of a longer frame adds 5 to 7 cycles.

The table gives the sustained rate over four ports with 8 queues a port and a
host round trip of 50 core cycles, measured on the ingress units alone with a
builder that takes every frame at once. Gb/s counts frame bytes (L + 4, FCS
included), and the share is of four ports at line rate. Frames of 60 bytes
run at the same cycles a frame as frames of 64.

.. list-table::
   :header-rows: 1
   :widths: 12 24 14 14 12 12 12

   * - L, bytes
     - Doorbells
     - cycles a frame
     - frames a cycle
     - M frames/s
     - Gb/s
     - share of line
   * - 64
     - one a frame
     - 22.5
     - 0.0444
     - 50.0
     - 27.2
     - 35.2%
   * - 64
     - one for many frames
     - 18.0
     - 0.0556
     - 62.5
     - 34.0
     - 44.0%
   * - 1,518
     - one a frame
     - 55.6
     - 0.0180
     - 20.2
     - 246
     - 250%
   * - 1,518
     - one for many frames
     - 53.3
     - 0.0188
     - 21.1
     - 257
     - 260%

Bulk traffic of minimum frames therefore reaches about a third of line rate,
and the four ports together get about 50 million frames a second from the
fetch when each frame has its own doorbell. At 1,518 bytes the fetch needs at
most 36 cycles a frame, so the completions set the rate instead, at 49 beats a
frame, and that rate is still about 2.5 times what four ports need.

Bulk doorbells also pass through the fetch one at a time, one every 4 core
cycles (3.6 ns), behind a queue of 4 in the decoder. A burst of more
doorbells than that arrives faster than the fetch takes them, so it backs up
in the host crossing together with every packet behind it. An inline
doorbell that follows 40 doorbells which advance no queue reaches the wire
about 145 ns after its first beat (``inline_latency`` run), although it still
takes only 9 cycles from the decoder to the egress crossing. Inline latency
gives the term that this adds to the wire bound.

Buffers and queues
~~~~~~~~~~~~~~~~~~

A frame of 1,518 bytes reserves 48 payload entries, so a port's 256 entries
hold 5 such frames, and its table of 6 frames binds only below 1,280 bytes. At
a host read latency of 1,000 ns a port needs about 25 Gb/s x 1 us = 3,125 bytes
in flight, about 2.1 full frames, so the buffer leaves a margin of more than
two.

A queue holds one prefetched descriptor, and its next descriptor read is
issued when the previous one has become a frame. A single queue therefore
sends at most one frame per host read round trip: L x 8 / T, which is
12.1 Gb/s for 1,518-byte frames at T = 1,000 ns and 24.3 Gb/s at 500 ns. A
port needs at least three busy queues to fill its line at the longer latency,
and the workload uses 16.

The host crossing's core side reads one entry a core cycle (1.125 G/s)
against at most one beat a ns from the host, so it fills only while the core
stalls (the walker, or the inline store with two writes held). In release 1.0
completions stalled it too, at 2 core cycles a completion in a burst. Since
ECO 1 the decoder's completion output is a queue of two entries, and the
decoder passes completion beats at one a core cycle whenever the fetch takes
them that fast. The fetch's own rate for owed completions is given in
Completion queue. Requests are
needed at about 25 million a second (100 Gb/s in reads of 512 bytes), far
below what the request crossing's 4 entries carry across a synchronizer round
trip of a few host cycles.

Throughput of the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

With 1,518-byte frames alone, four ports carry 100 x 1,522 / 1,542 = 98.7 Gb/s
of frame bytes (destination address to FCS). Express frames of 160 bytes on
average at 5% of each port's line each cost 20 bytes of preamble and gap and,
when they cut a bulk frame, another 24 bytes (mCRC, gap and continuation
start). That leaves an estimated 97.5 Gb/s against the required 95, a margin
of about 2.6%.

Inline latency
~~~~~~~~~~~~~~

The latency is counted in core cycles from the edge at which the decoder takes
the doorbell's first beat from the host crossing to the edge at which the
frame's first data word is written into the port's egress crossing. It is
uncontended when, at the first of these edges, no frame is pending, being
built or being sent on any port.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - first beat leaves the host crossing, decode
     - 1
   * - express request with the first beat forwarded
     - 1
   * - arbiter grant
     - 1
   * - builder framing and CRC stage
     - 4
   * - staging, start word and first data word into the crossing
     - 2
   * - total, against the limit of 12
     - 9

Under contention more terms add up. The builder may first have to serve the
other three ports and finish the segment in flight, 4 x 64/``BUILDER_BYTES``
cycles. It may also serve up to three moves or cuts of frames that run low
ahead of the start (Arbitration and building), 3 x 64/``BUILDER_BYTES``
cycles more, 12 at 16 bytes and 6 at 32. The bounds below do not add them,
since they fall within the 8 words of margin in the count of words ahead
(23 cycles at the crossing, 20.5 ns on the wire). Ahead of the express start word there can then be, at most:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Words ahead of the express start word
     - Words
   * - preemptable words in the crossing, up to the fill cap (in the core's
       view, which never counts fewer words than the MAC side holds)
     - 16
   * - end and gap words of the frame before, still in the staging logic
     - 3
   * - start word of the bulk frame
     - 1
   * - the staging buffer's segment and a second segment counted as margin
     - 16
   * - last segment of that frame, under 60 bytes and so not cut off, with its
       FCS and Terminate in its eighth word
     - 8
   * - gap words after that frame
     - 2
   * - total
     - 46

The 30 words above the cap enter the crossing only as the MAC side frees
places below it, one every 2.56 ns (2.88 core cycles, 87 cycles for the 30),
and the read pointer takes 3 core cycles to be seen. The pipeline model found
the last segment and the framing words of the frame before, which an earlier
count of 36 words left out. The staging buffer holds one segment (8 words),
and the builder moves a bulk segment only into an empty staging buffer. The
count nevertheless takes a second segment of 8 words, which the bounds below
keep as margin; up to 12 of its 23 cycles may go to frames that run low
(above).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bound, express frame with no other express frame of its port ahead
     - ``BUILDER_BYTES`` 32
     - ``BUILDER_BYTES`` 16
   * - at the crossing, uncontended (the limit)
     - 12 cycles
     - 12 cycles
   * - at the crossing, contended: 12 + turn + 87 + 3
     - 110 cycles
     - 118 cycles
   * - on the wire, uncontended
     - 33 ns
     - 33 ns
   * - on the wire, contended
     - 163 ns
     - 170 ns

On the wire the latency runs from the ``clk_host`` edge at which the first
beat is taken at ``host_rx`` to the first data word on ``ethP_txd``. It adds
the host side (two host cycles and at most 5 core cycles of crossing, 6.4 ns)
and the egress crossing and output register (6 MAC cycles, 15.4 ns). The
contended figure adds the builder's turn and 48 words at 2.56 ns each (the 46
words ahead, the express start word and its first data word).

The wire bound also adds the time for which the doorbell waits in the host
crossing behind other entries, because the decoder takes bulk doorbells only
at the fetch's doorbell rate (Fetch rate). Each bulk doorbell ahead beyond the
first 4 adds 4 core cycles, and each completion or inline beat ahead adds 1.
The crossing bounds are not affected, since they start when the doorbell's
first beat leaves the host crossing. Release 1.0 keeps to this term for inline
beats only, because a completion ahead adds 2 cycles in a burst. ECO 1 keeps
to it for completions that the fetch takes at once. An owed completion ahead
adds the fetch's time instead: 2 cycles for a one-beat completion, N + 1 for a
payload completion of N beats and up to 6 for a descriptor completion
(Completion queue).

Two cases lie outside these bounds and add to them. Each express frame of L
bytes of the same port ahead adds ceil((L + 5)/8) + 3 words. A bulk frame in
progress whose copy of the preempt bit is clear is never cut, and adds
ceil((R + 5)/8) + 3 words for its R remaining data bytes. Each added word is
2.56 ns on the wire and 2.88 core cycles at the crossing. ``INLINE_LATENCY``
reports the crossing figure of every express frame.

Port budgets
~~~~~~~~~~~~

Every port is registered at the block edge, and the sign-off counts port
budgets from the mean clock arrival at the port registers. The inside budget
is what the period leaves after the outside delay and the setup uncertainty
(3% of the period).

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Interface
     - Period, ps
     - Outside, ps
     - Uncertainty, ps
     - Inside, ps
   * - host
     - 1,000
     - 450
     - 30
     - 520
   * - Ethernet
     - 2,560
     - 1,030
     - 77
     - 1,453
   * - AHB-Lite
     - 2,000
     - 1,100
     - 60
     - 840

The host budget is the tightest, though a port register's clock-to-output
delay and one buffer to the pin use only a fraction of it at the slow corner
(about 60 ps, an estimate). The host port
registers are placed in a strip along the west edge and fed from one branch of
the host tree, to keep them within the sign-off's tolerance of the domain's
mean arrival.

Physical design
---------------

Floorplan
~~~~~~~~~

The macro area comes from the kit's LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 14 22

   * - Macro
     - Size, um
     - Area, um2
     - Count
     - Total, um2
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 9
     - 12,640.3
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 2
     - 3,112.2
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 1
     - 702.2
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - 1
     - 351.1
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
     - 9
     - 2,106.7
   * - total
     -
     -
     - 22
     - 18,912.6

The core is sized for 52% starting utilization, counting cells, taps and
macros over the core area, at an aspect ratio of about 1.6:1 with the wide side
east to west. Its outline is derived from the measured synthesis area with
every flop counted at the scan flop's area (SDFHx1, 0.3645 um2 against
0.2916 um2 for DFFHQNx1), because scan replaces the flops after the floorplan
is fixed. The floorplan script measures the synthesized netlist of the frozen
RTL (commit 761bab8, flow run ``rtl-freeze``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area, um2
   * - 17,333 flops at 0.3645 um2
     - 6,317.9
   * - other cells
     - 4,409.7
   * - macros
     - 18,912.6
   * - about 9,930 taps at 0.029 um2 (every 25 um along each row and one at
       each end)
     - 289.6
   * - total
     - 29,929.8

29,929.8 / 0.52 = 57,557.3 um2, which at 1.6:1 is 303.47 by 189.67 um. Rounded
up to the site width and to an even number of rows, the core is 303.480 by
190.080 um (57,685.5 um2). With a margin of 2.16 um on every side, the die
outline is 307.800 by 194.400 um, or 59,836.3 um2.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Group
     - Place
     - Pins face
   * - host crossing, 5 macros
     - column near the west edge, host port registers in a strip outside it
     - east, to the core-side read logic
   * - payload buffers, 8 macros
     - row along the north edge, four pairs back to back, port 0 westmost,
       channels of about 12 um between pairs
     - the channel beside each macro
   * - descriptors, partial-frame state, queue indices
     - north-west, between the host column and the payload row
     - east, into the channel shared with payload pair 0's west-facing pins,
       then south to ``descriptor_fetch``
   * - inline slots, 2 macros
     - south centre, between decode and builder
     - the builder
   * - egress crossings, 4 macros
     - column near the east edge, port 0 north to port 3 south
     - west, to the staging buffers

The north row then takes 8.4 + 33.4 + 12 + 169.8 + 12 + 8.4 = 244 um plus the
two register strips, within the 302.3 um width. Logic sits in the south band
below the payload row, about 99 um deep, west to east in the order of the data
flow. Macros use only R0 and MY, so their M4 pins stay horizontal, and the
floorplan script places them and their pins by finding each macro by master
and instance name. Host pins are on the west edge, Ethernet on the east, and
AHB-Lite and scan on the south. The 452 host pins need 0.42 um each of the
189 um edge.

Signal routing uses M1 to M7. A third of the M7 tracks is kept for the receive
path's buses, which cross the block north to south. At the 0.064 um M7 pitch
that is 1,572 of the 4,723 tracks of the 302.3 um core, kept as three vertical
routing blockages on M7 of 524 tracks (33.536 um) each, centred at one sixth,
one half and five sixths of the core width and aligned to the track grid. The
floorplan script derives them from the outline, and the Winterset-TXP
integration notes give their positions.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps across the core and over the
macros, M7 straps outside the kept bands, and M8 and M9 straps. The supply
pins are on M9. The drop analysis feeds each rail from its own bump array at
a pitch of 50 um in both directions, with the VDD and VSS arrays offset by
25 um, 24 bumps a rail on this outline. Each bump feeds a 16 um
length of its M9 strap as a pad would, because point feeds on the thin M9
alone exceed the limit at this power density.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width, um
     - Pitch a rail, um
     - Notes
   * - M1, M2
     - 0.018
     - 0.27 (rows)
     - rails along every row
   * - M5
     - 0.12
     - 5.4, and 2.16 over macros
     - the macro grid lands on the macros' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     -
   * - M7
     - 0.544
     - 10.8
     - left out of the three kept bands
   * - M8, M9
     - 1.6
     - 5.4
     - power only, so as close as the kit's 1 um spacing for wide metal lets
       them stand

The limit is a static drop of 3% on each rail. The design is one level, so the
whole 3% belongs to it. The macros draw 55 mW (3 mW for each of the
nine 256x128 and two 64x256 macros, 2 mW for each other), on about
0.052 mm2 of macro area, or 1.06 W/mm2 over the macros. The whole block draws
164 mW at the typical corner with the workload's activity, which is
2.7 W/mm2 over the die.

The first routed grid, with M8 and M9 straps every 21.6 um, dropped 5.49% on
VDD and 6.50% on VSS at sign-off (run record First whole sign-off run on the
frozen RTL). The drop was lateral in the upper grid: VDD drops most along the
east edge, 46 um from the last column of VDD bumps, and VSS along the west
edge. M8 and M9 carry no signals, so their straps were brought to every
5.4 um, which cut the placed grid's figure from 5.47% to 1.98% at the same
bumps. The placed grid's analysis (``make drop``) takes M8 and M9 at the
resistance that reproduced the sign-off figure of the first routed grid,
because the kit gives them none. All drop figures are estimates, because the
macro powers are assumed.

Clock trees
~~~~~~~~~~~

Every domain's tree is held to 80 ps of skew and 350 ps of insertion delay.
The core tree is the largest and spans the whole south band and the payload
row. The MAC tree serves the east column and the four output stages, and the
host tree the west column and strip. All four trees are built in one pass with
the same rules: SLVT buffers (BUFx4, BUFx8, BUFx12 and BUFx16f, with BUFx16f
at the root), routed on M4 to M7 and estimated with M5 wires, under a skew
target of 60 ps. Sinks are clustered in groups of up to 16 within 30 um under
a BUFx12. The SRAM clock pins are sinks of their domain's tree like the
registers, and hold at the macro inputs is left to the hold repair.

Most core registers sit behind one of about 2,600 clock gates that
synthesis infers, each clocking 3 to 7 flops. The gates are swapped to the
SLVT gate of the same size at placement, before the scan enable tree and the
clock tree are built, because the RVT gate
cannot drive its flops at the tree's slew and would need a buffer behind it.
This keeps the core tree at 7 levels.

In the shift mode one clock drives all four trees, so every path between a
short tree and the core tree becomes a hold path that the functional mode
never shows, including the chain hops between domains (taken by lockup
latches) and the two sides of each two-clock macro. The clocking plan
therefore delays the host, MAC and AHB trees at their roots with SLVT BUFx4
cells (7, 5 and 8 of them) until each tree's mean insertion is within 10 ps
of the core tree's, so that all four arrive together in the shift mode. The
functional crossings are bounded without clock latency and the port budgets
count from each tree's mean arrival, so the later trees cost no functional
margin.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 17 17

   * - Tree
     - Registers
     - Insertion SS, ps
     - Insertion FF, ps
     - Skew SS, ps
     - Skew FF, ps
   * - ``clk_core``
     - 16,150
     - 266.0
     - 173.9
     - 26.9
     - 21.6
   * - ``clk_host``
     - 568
     - 259.1
     - 166.6
     - 11.6
     - 9.4
   * - ``clk_mac``
     - 531
     - 237.9
     - 156.6
     - 13.0
     - 12.2
   * - ``clk_ahb``
     - 87
     - 257.0
     - 163.9
     - 5.8
     - 6.0

The table gives the latest arrival and the spread at the registers of the
routed ``trees-hold`` layout (flow at 134e8b6), measured by
``scripts/targets`` without derates. The run record Clock tree buffers gives
the trees before and after the gates were swapped.

Hold buffers and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers must stay under 10% of the standard-cell area in both modes at
every corner. On the planned 9,000 um2 of cells that is about 900 um2, or
about 15,000 HB1xp67 cells of 0.058 um2. The estimate by cause is about
3,200 buffers at macro inputs, about 3,300 on scan hops within a domain in
shift (a third of 10,000), about 50 at domain hops, and about 1,000 on short
functional paths: about 7,500 buffers, 440 um2 or 5%. These were estimates.

Hold is repaired once before routing, in both modes at SS and FF, only where
an end misses the 5 ps margin, because the placement estimate of hold slack
lies within 4.4 ps of the extracted figure at 99% of the ends. Routing
repairs again on extracted wires, and a last stage removes every hold buffer
that no mode at SS, TT or FF needs to keep 7 ps of slack. The ``trees-hold``
layout holds 3,964 hold buffers, 323.5 um2 or 2.71% of the standard-cell
area, with at most 238.2 um2 (1.99%) needed in one mode at one corner (shift
at FF) (run record Hold
buffers by corner and cause).

SLVT cells may be at most 35% of cells. Synthesis maps to the regular
threshold and leaves lower thresholds to timing repair on the core domain's
critical paths. The clock trees, their root delays and the clock gates are
SLVT. Logic depth is held to about 12 to 15 gates between flops at
the 889 ps core period, and a path that needs SLVT beyond the share is
pipelined instead.

ECO 1 layout
~~~~~~~~~~~~

Release 1.1 is the routed release 1.0 database with the change of ECO 1 laid
into it (``make eco1``, one script a step, each step saving its database
under ``build/eco1``). The patched RTL goes through the same synthesis
script. Registers keep their names from synthesis to layout, so the cone
comparison (``scripts/eco_cones``) finds the registers whose next state
changed by name, copies their fan-in cones from the patched netlist into the
routed database, reusing every routed net whose value it matches on random
vectors, and removes the gates that then drive nothing. Where a changed
register alone loads its old data gate, through buffers that nothing else
loads, that gate instead takes new input connections that make it compute
the new data, with the fewest changed pins; a net that depends on the new
registers is never stood in for by an old net, neither in a copied cone nor
in a rewired gate. It checks the edited
netlist against the patched netlist on fresh vectors at every register and
output before it writes the edits. Synthesis numbers its clock gates afresh,
so a kept clock gate whose enable the change replaced, and which also clocks
a scan lockup latch that only the layout has, is renamed where the patched
netlist gives its name to a gate with another enable. Equivalence would
otherwise pair it with that gate (one gate, ``clockgate$_1319``).

Only new cells are placed. Each starts at the middle of the cells it
connects to on nets of at most 16 pins (on all its nets where it has no
such net), so that a multiplexer starts near its data and its register and
not near its select's driver, and is legalized with every cell of release 1.0 locked. New
registers are swapped for scan flops of the same drive and threshold, and new
clock gates take the tree's SLVT flavour. The held entry's registers are
clocked through the 45 new clock gates, as the patched decoder's clock gate
wrappers give, and the registers of gates with one enable are regrouped by
location, so that each gate drives a compact group. Each new clock gate
hangs on the nearest leaf buffer of the core tree that drives sinks of the
same kind and has fewer than 16 sinks, the tree's cluster size. The tree
itself is not rebuilt, so its skew may grow by the new leaf loads, within
the 80 ps target.

Every new register is a scan flop and joins the release's chains. Each
chain takes its share of the new flops, shortest chains first, as one group
ahead of its flop of the new flops' clock domain nearest their centre, so
that the change breaks one kept scan link a chain, and the chain list of the ECO replaces the release's
for the hand-off views and the scan checks. The new scan enable pins get
buffers of their own (BUFx4, at most 16 pins each), and each buffer taps its
own net of the release's scan enable tree, because the timer treats
``scan_en`` as a constant and no repair would see the slew of a loaded tree
net.

Slew and load repair on the placement touches only nets of the change. A
kept cell that it sizes up keeps its new size only where that overlaps no
other kept cell, and threshold swaps keep a cell's footprint. Routing then
takes the wires off every net whose pins changed and routes them again
incrementally. Timing repair on extracted wires follows, with kept cells
locked, then fill and the GDS.

Verification
------------

A reference model in SystemVerilog predicts, from the host traffic, every
frame each port sends: its bytes, its FCS, and its place among the express
frames of the port and the bulk frames of its queue. Because the boundary at
which a frame is cut depends on timing, the scoreboard reassembles fragments
like an 802.3br receiver, checks each mCRC, SMD and fragment count and each
cut against the rules, and then compares the whole frame with the prediction.
A gap monitor on each egress stream checks the two gap invariants after every
frame in every run. Every inline doorbell is checked against its latency
bound, and at the end of each run the counters read over AHB are compared
with the model's counts.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Traffic
     - Checks and figures
   * - ``smoke``
     - one inline doorbell and one bulk frame a port, ``ID`` read
     - frames, FCS, gap
   * - ``inline_latency``
     - uncontended inline doorbells of 60 to 256 bytes, alone, behind 40 bulk
       doorbells in the host crossing, behind six one-beat completions and
       right behind a doorbell of the same port that a host stall ended with
       an error word, with beats arriving back to back, and a doorbell of an
       idle port behind 256-byte doorbells of the other three and 64
       completions, and behind four such doorbells for each of the other
       three and 128 completions
     - exactly 9 cycles at the crossing, 33 ns on the wire plus the wait
       behind bulk doorbells, the host and egress sides beyond the crossing
       figure and stated wait, ``FIGURE inline_cycles`` from
       ``INLINE_LATENCY``
   * - ``bulk``
     - frames of 60 to 1,518 bytes across the 512-byte read boundaries, one
       queue alone, minimum frames on four ports, two queues of one port
       alternating, a second read 500 ns after the first, 63-byte inline
       frames on four ports and 60 to 64-byte ones at the slot credits' rate
     - per-queue rate, no error word, completion accounting, no idle word
       inside a frame
   * - ``preempt``
     - saturated preemptable bulk traffic with express doorbells, preempt bit
       clear, the bit changed during frames and written at each core cycle
       around a frame's start, express doorbells behind an abandoned doorbell
       of their port, preemptable frames on four ports amid doorbells that
       end on their first beat or run too long, and amid bursts of one-beat
       doorbells on all four ports, each port's three followed by a clean
       doorbell, and frames of 128 and 300 bytes whose cut for an express
       frame of their port is due while express starts of the other three
       ports wait
     - contended bounds at the crossing and on the wire, mCRC, SMD and
       fragment codes, no error word on a frame whose data has arrived
   * - ``workload``
     - 1,518-byte bulk frames from 16 queues a port, host latency 500 to
       1,000 ns, inline frames of 64 to 256 bytes at about 5% of each line
     - ``FIGURE egress_gbps`` at least 95. The activity for power
   * - ``config``
     - every register, each access size, IDLE and BUSY, unmapped addresses,
       ``INLINE_LATENCY`` read after frames queued 0 to 16 ns behind another,
       after frames sent alone and after frames waiting behind seven of their
       port
     - reset values, read-back, ignored writes, wait-state bound, a latency
       maximum that never falls and saturates at 255
   * - ``errors``
     - bad lengths, no free slot, too long and short doorbells, host bubbles of
       3 and 30 cycles, tag errors, kind 0 where a first beat is due, a
       doorbell stalled after its first beat while the forwarded-beat
       register is held by a waiting frame, two-beat doorbells without
       ``tlast`` whose second beat is late, a clean doorbell right behind one
       that ends on its first beat, host bubbles amid bulk frames on four
       ports, doorbells whose last beat of 1 to 7 bytes comes late, each
       followed at once by a clean doorbell of its port, amid preemptable
       frames on the other three
     - error words, drops and counters, the latency bound of the stalled
       doorbell, no too-long frame sent whole, no ``DROP_NO_SLOT`` while
       slots are free, the clean frame behind a late last beat sent whole
   * - ``random``
     - all of the above mixed, random latencies and ``host_req_tready``
       stalls, register writes during traffic
     - all checks
   * - ``reset_core``
     - core reset in mid-traffic with reads owed, a request held on
       ``host_req``, an AHB access in flight and one in the first cycle after
       release, crossing pointers mid-range
     - no stale completion used, no lost or replayed beat
   * - ``reset_host``
     - host reset in mid-traffic, after beat 2 of an inline doorbell that the
       block has given a slot, with completions of the old epoch returned
       after release
     - epoch discards, reissued descriptor reads, slots freed
   * - ``reset_mac``
     - MAC reset in mid-frame on all four ports, with a cut frame waiting to
       resume and inline doorbells arriving during the reset, then a second
       MAC reset with whole express frames waiting in port 0's crossing, a
       third with an error word waiting there, and MAC resets whose edge A
       comes just before an inline doorbell's first beat, on an idle port
       and amid a preemptable frame of the port
     - ``MAC_DROPS``, ``FRAMES_SENT`` and ``FRAMES_ERROR`` against the frames
       seen, waiting frames sent after release, a doorbell taken after edge
       A sent whole, gap after release
   * - ``reset_ahb``
     - AHB reset with an access in flight and one in the first cycle after
       release
     - register contents kept, handshake back to idle

The crossing figure of an uncontended doorbell is checked exactly, against
the 9 cycles of the budget in Inline latency. Both of its edges are core
edges, so the phase of the crossings cannot move it. A frame whose age
saturates must read exactly 255. The wire figures are checked against bounds
only, because the host side, the egress side and the wait in the host
crossing are given as bounds (6.4 ns on the host side, 15.4 ns on the egress
side, and one core cycle for each completion or inline beat ahead).

Each reset run puts the crossing pointers mid-range before the reset and
makes an access on the reset domain's port in the first cycle after release.
The kit's simulation models of the fake SRAMs do not behave as memories, so
every run uses the project's own model of each of the five macro types, and
gate-level runs start with random memory contents. Beyond the bench, the flow
runs the bench on the synthesized and routed netlists, a scan shift simulation through every chain, and a four-state
simulation in which no control output is unknown after reset. The RTL view of that
check also requires each domain's reset to reach its synchronizer and checks
the flush controls and state registers of each domain by name. It finds a
register that misses its reset only if the register is one of those, if the
unknown reaches an output, or if a whole domain's reset never arrives,
because an ``if`` or ``case`` on an unknown value takes a known branch in RTL
simulation. Only the netlist view finds any other such register.

The simulator's coverage build compiles a null test of a class handle wrongly
when it is joined to another term by ``&&``: the host model's
``current == null && !paused`` lost its first term, and every doorbell was
cut after its first beat. The host model therefore tests the handle in an
``if`` of its own. No other place in the testbench joins a null test so, and
no other construct was checked for this fault.

In the release 1.0 testbench the ``completion_wait`` run is not among the sign-off
runs, which already number twelve, the most that the sign-off takes. Ahead of
each of 12 uncontended inline doorbells it queues 24 one-beat completions that
answer no request, first alone and then behind 40 empty bulk doorbells. It
checks the wire latency against 33 ns plus the wait that one core cycle a
completion beat and the bulk doorbell term give. At one cycle a beat the core
outpaces the host's beat a nanosecond, so behind the completions alone the
bound stays 33 ns. The block fails the run, which stays in as a listed miss.
Behind the completions alone the first data word reached the wire 40.3 to
42.6 ns after the first beat, against 33 ns, and behind the bulk doorbells as
well 131.4 to 134.3 ns, against 119.2 ns, while ``INLINE_LATENCY`` read 9 for
every frame (``completion_wait`` on the bench build of sign-off run
``tbmut/mut2``). Probe runs with unasked completions of 1 to 16 beats, which
are not kept, put the block's time for a completion at its beats plus 2 core
cycles, and at 2 for a single beat. Inline latency and Buffers and queues
count one cycle a beat, and the run can join the sign-off set only once they
give the block's own term.

ECO 1 testbench
~~~~~~~~~~~~~~~

The patched testbench of ECO 1 (``eco/eco1.patch``, applied by make to a copy
under ``build/eco1/src``) folds ``completion_wait`` into ``inline_latency``,
with the same checks and bound, and keeps ``+test=completion_wait`` as another
name for that run. ``inline_latency`` also checks the exact cycles that
completions spend in the decoder. For this case ``clk_host`` follows
``clk_core`` at its period, a quarter period later, and ``clk_mac`` follows
every third core edge, so that every crossing has a fixed latency. An
uncontended inline doorbell is sent alone, behind N one-beat completions and
behind one completion of N beats, for N = 1, 2 and 16, each at three phases of
the MAC clock. The testbench counts the core cycles from the host edge that
takes the first beat to the MAC edge that launches the doorbell's first data
word, and keeps the smallest count of the three phases, which removes the MAC
clock's rounding. Each burst must add exactly N cycles to the doorbell alone
(25 cycles), and ``INLINE_LATENCY`` must read 9 for every frame. The real
periods are restored afterwards.

``FIGURE completion_cycles`` is the total of the cycles that the six bursts
add, 38 at one cycle a beat. Release 1.0 adds 1, 4 and 32 behind one-beat
completions and 1, 4 and 18 behind one completion, 60 in all, and fails the
run.

The same case then holds the first two reads of a 1,518-byte bulk frame on
port 1 at the host and returns them together, 16 beats each, with an inline
doorbell on port 0 queued behind the second. The third read returns 400 ns
later, so the frame cannot start and no builder read meets the completion
writes. The fetch takes every beat but refuses the second read's first beat
for one cycle (Completion queue), so the beats leave the decoder in cycles 2
to 17 and 19 to 34. A packet start is taken while at most two completion
beats are owed, so the doorbell must be taken in cycle 33, and the smallest
count of the three phases must be exactly 33 cycles above the doorbell alone.

``smoke`` ends with 64 inline frames sent back to back on each port in turn.
Their lengths put the Terminate in an order of lanes in which every lane from
0 to 7 meets every deficit idle count from 0 to 3, and in which a wrong count
after any one lane and count changes a later gap. Slot credits come from
``INLINE_FREED``, so the port's egress crossing never runs empty, and every
gap but the first must be exactly the one that the deficit idle count gives
(Winterset-TXP interface description, Inter-packet gap). In every run the gap
monitor also follows each port's deficit idle count from the Terminate lanes
on the wire and fails a gap shorter than the count gives. After a core or MAC
reset the count is unknown until a Terminate in lane 0 or 1 or an error word
clears it, because a reset may flush frames that have already moved it.

``bulk`` adds 16 descriptor completions that return together and back up
behind the fetch, with an inline doorbell sent behind the first 12. With
frames of 60 to 600 bytes the doorbell is held to the contended bounds. With
out-of-range descriptors it is uncontended, ``INLINE_LATENCY`` must read 9, and
the wire bound adds 6 core cycles for each descriptor completion (Completion
queue). ``reset_core`` and ``reset_host`` each add a reset that meets the same
backlog. Faults planted in copies of the patched decoder, run outside the
sign-off, showed what these cases catch:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Planted fault
     - Release 1.0 testbench
     - ECO 1 testbench
   * - packet start ignores the held entry
     - passes
     - ``bulk`` fails, 13 cycles at the crossing against 9
   * - host reset keeps the held entry
     - passes
     - ``reset_host`` fails, ``CPL_STALE`` one off
   * - core reset keeps the held entry
     - passes
     - ``reset_core`` fails, ``CPL_TAG_ERRORS`` one off
   * - head counted even as it leaves
     - passes
     - ``inline_latency`` fails, 21 and 17 cycles added for N = 16
   * - held tag never loaded
     - fails
     - fails

The checks of the owed reads and of the gaps were seen to fail as follows.
The sign-off mutants are from the draw of run ``mut0``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Result
   * - sign-off mutant 1, an owed count that adds a completion beat being
       taken in every cycle
     - ``inline_latency`` fails, doorbell taken 34 cycles after the first
       beat against 33
   * - sign-off mutant 23, bit 1 of the Terminate lane inverted in port 1's
       deficit comparison
     - ``smoke`` fails, a gap of 18 lanes in back-to-back frames against 10.
       ``random`` fails, a gap of 9 lanes against at least 17
   * - deficit idle count cleared after a Terminate in lanes 0 to 3, planted
       in a copy of the RTL
     - ``smoke`` fails, a gap of 9 lanes in back-to-back frames against 17.
       ``preempt`` and ``random`` fail, gaps of 9 and 10 lanes against at
       least 17 and 18

The ECO's own sign-off configuration (``signoff/txp_eco1.toml``) sets goals
from the size of the patch. The patched RTL synthesizes to 58,279 cells
against release 1.0's 57,052. The cone comparison of ECO 1 finds about 900
gates, 267 registers and 45 clock gates to add, 374 gates left driving
nothing, 663 pins to move and 1,214 new nets, and the goals leave room for
the buffers that repair adds on the new paths.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Goal
     - Derivation
   * - ``bench_completion_cycles``
     - 38
     - 1 + 2 + 16, twice, at one cycle a beat
   * - ``cells_added``
     - 1,800
     - about 1,210 cells of the patch's cones, registers and clock gates,
       and up to half as many again for hold, slew and setup buffers
   * - ``cells_removed``
     - 500
     - about 374 gates of the old cones
   * - ``cells_moved``
     - 0
     - every cell of release 1.0 is locked while the new cells are placed
   * - ``nets_rerouted``
     - 3,000
     - about 1,214 new nets and the nets of 663 moved pins, the new
       registers' clock and scan nets, and the nets of resized cells

The goals were written before the first layout of the ECO and stand as
written. The sign-off command's ``nets_rerouted`` also counts the nets that
the removed gates leave and every kept net whose wiring the router moved
aside, which the derivation of 3,000 left out. The first release candidate
(commit 8748c0a) missed that goal with 4,616. The flow now rewires old data
gates instead of copying their cones, takes the new scan flops into each
chain as one group and starts new cells away from their select nets (ECO 1
layout), and the run record ECO 1 (Rerouted nets) gives the counts before
and after.

Seven mutants of the sign-off draw survive the bench in sign-off run
``mut2``, which catches 27 of 30 over all modules and 16 of 20 in control
logic, against bars of 26 and 14. Before the owed reads and the gap cases the
bench caught 25 of 30 and 16 of 20 (run ``mut0``). Mutant 1 of the draw, an
owed count that adds a completion beat being taken in every cycle, is caught
by the doorbell behind two owed reads. Mutant 23, a Terminate lane bit
inverted in port 1's deficit logic, is caught by the gap cases. Release 1.0's
random traffic caught it, and the patched testbench lost it when its random
streams moved.

The whole sign-off run ``eco1-whole-7`` on the ECO layout of commit e3ebfe8
caught the same 27 of 30 and 16 of 20, and its seven survivors (mutants 6,
8, 11, 91, 98, 107 and 109) are the mutants at the seven sites below. One
more control mutant (108, the core reset stuck in port 0's ``cut_closed``)
the command proved equivalent.

Each survivor of ``eco1-whole-7`` was examined afresh on the patched RTL of
that run, by reading the code at its site and at every reader of the signal
it changes; the answers below are those readings. The shadow copies and
probe runs of earlier examinations were not repeated for this run. None of
the seven changes what the specification fixes at the ports for the inputs
that it allows.

* Mutant 6, ``tkeep`` bit 0 of the inbound stream stuck at 0 in the host
  crossing's input register. The crossing carries ``tkeep`` to its output
  ``rx_keep``, and the top level connects that output to a wire that nothing
  reads. The interface description says the block ignores ``tkeep``.
* Mutant 8, group 6 of the descriptor picker counted as holding a request in
  the search for the first group. The picker then offers a pick on every
  cycle, at worst of a queue that needs no descriptor. The fetch takes such
  a pick as an operation of four cycles that issues a read only where the
  queue has descriptors owed and none is outstanding
  (``issue_descriptor``), so a false pick issues nothing. Start picks still
  alternate with descriptor picks (``prefer_start``). The mutant only
  delays the fetch, and the specification gives no cycle figure for the
  bulk path.
* Mutant 11, ``peer_zero`` stuck at 1 in the request crossing's write
  control. The writer then leaves its flush on its hold count, its own zero
  pointer and the reader's flush flag alone. The reader clears its pointer
  from its own hold count on, leaves its flush one cycle later, and cannot
  move the pointer while it waits for the writer, and the flag and the
  pointer cross in one synchronizer. After a core reset the writer counts
  17 core cycles before it may leave, longer than the writer's flag takes to
  reach the reader and the reader's flag to come back (about 6 core cycles),
  so the writer still waits for the reader. The term is a second guard on
  the same condition. This is a reading of the code, not a proof, and the
  one-cycle margin between the pointer and the flag at the synchronizer
  rests on the clock periods.
* Mutant 91, ``started`` stuck at 1 in port 0's ``cut_pending``. It differs
  only when a cut chunk is at the head with no fragment started. A cut is
  planned only for an express start while the preemptable frame is sending
  (``plan_cut`` in the builder context), so that frame's first chunk was
  pushed ahead of the cut chunk and set ``started`` at the head, and only a
  fragment's end, an error word, a cut or a reset clears it. The fragment
  stays open until the cut chunk, because the frame's later chunks are
  pushed after it. A MAC reset clears ``started`` with the drain, in which
  the term changes neither a start's drop nor the data.
* Mutant 98, the staged age one lower (254) at a push when the builder's age
  is 255 (port 2). The staged age is read only through the saturating step:
  each cycle's own step, and the latency figure at the head
  (``lat_cycles <= age_step(chunk_age[head])``), and the step gives 255 from
  254 as from 255, so every reported latency is equal.
* Mutant 107, port 1's ready picker with a group pointer that never moves.
  The first group that holds a ready queue then always wins, while each
  group's own pointer still rotates inside it. A start is still offered
  whenever a queue of the port is ready, so throughput and each queue's
  order stay; the specification leaves the order between queues of one port
  free and sets no wait bound for bulk frames.
* Mutant 109, port 1's byte count cleared on every full data word but a
  fragment's last. At a fragment's last full word the count then keeps the
  value of the word before, which this branch cleared, unless that last word
  is the fragment's only data word. Every fragment holds at least 60 data
  bytes (descriptors take 60 to 1,518 bytes and inline doorbells 60 to 256,
  a frame is cut only at a multiple of 64 bytes with at least 60 left, and a
  short doorbell ends in the error word), so a fragment has at least eight
  data words and the count is 0 there either way.

The whole sign-off runs ``fast-whole-1`` and ``fast-whole-2`` of the fast grade caught 26 of 30
mutants over all modules and 16 of 20 in control logic, against bars of 26
and 14. Its survivors are mutants 5, 6, 8 and 11 of the first draw and 91,
98, 107 and 109 of the control draw. The grade's RTL is release 1.1's
without change (the two patched copies of the sources are identical), so the
sites are those of ``eco1-whole-7``, where ``config`` caught mutant 5. Only
an answer that rests on a clock period or a cycle count can change with the
grade, and each survivor was examined afresh on the grade's RTL by reading
its site and every reader of the signal it changes. Where a run is named
below, it was made with the bench built in Verilator as the sign-off builds
it, on copies of the RTL with the mutant written in by hand and a trace
added, or on the sign-off's own mutated build with the mutant selected.
These scratch copies and their logs are not kept in the repository.

* Mutant 5, bit 5 of entry 12's comparison with 255 stuck at 0 in the
  arbiter's saturating age step, so that the age of a request waiting in
  slot 12 wraps from 255 to 0. The slot's age is read only when the request
  becomes its port's head, and the head's own step saturates again. The
  latency figure therefore reads low only when the frame's age at its first
  data word lies between 256 and about 510 core cycles and the wrap happened
  in the slot. In ``config`` the high-slot case with six frames of other
  ports puts the eighth frame of port 1 in slot 12, and that frame waits
  about 431 to 435 ns at either period, because the MAC side drains port 1's
  frames ahead of it at 2.56 ns a word. At 0.8889 ns the request spent 385
  cycles in the slot, reached the head with age 132 instead of 255, and
  ``INLINE_LATENCY`` read 234, so the run failed. At 0.750 ns it spent 448
  cycles in the slot and reached the head with age 195, and the 127 cycles
  at the head took the figure to 255, so the run passed. The sign-off's
  mutated build gave the same two results for ``config``. The testbench is
  locked and its period patch stays period-only, so the arbiter probe
  (``make fast-probe`` at commit 37a9f07, ``make arbiter-probe`` since) answers
  the mutant instead. It queues a request
  behind its port's head in each of the 16 slots, pops the head after 100,
  300 and 700 cycles, and checks the new head's slot and its exact age,
  capped at 255. It passes on the grade's arbiter and fails on a copy with
  slot 12's saturation removed, as the table below shows. The probe is not a
  sign-off bench, so the sign-off still counts mutant 5 as a survivor.
* Mutant 6, ``tkeep`` bit 0 of the inbound stream stuck at 0 in the host
  crossing's input register. The answer of ``eco1-whole-7`` holds at 0.750
  ns. The crossing carries ``tkeep`` only to its output ``rx_keep``, which
  the top level connects to a wire that nothing reads, and the interface
  description says that the block ignores ``tkeep``. No clock period enters
  the answer.
* Mutant 8, group 6 of the descriptor picker counted as holding a request in
  the search for the lowest group. The answer of ``eco1-whole-7`` read it as
  a picker that offers a pick on every cycle, but the mutant acts only on
  the group number of that search (``first_any``), so the pick is offered
  exactly when it would be. The pick differs only when the search wraps with
  every requesting group between group 7 and the pointer. It then names a
  queue of group 6 that needs no descriptor. The fetch spends one descriptor
  operation on it (5 cycles and 2 quiet cycles) that issues no read and
  writes no macro, because ``issue_descriptor`` needs work with no
  descriptor owed or held and no frame in progress, and it clears a
  ``need_desc`` bit that is already clear. The pointer then moves to group 7
  and the next search finds the real request. The mutant therefore costs at
  most one such operation, 7 core cycles or 5.25 ns at 0.750 ns, for each
  wrap of the pointer, and only while every queue asking for a descriptor is
  above queue 111. Fetch rate estimates the fetch's cycles but sets no bound
  that this breaks. A copy of the RTL with this change passed all 12 runs at
  0.750 ns, made one such pick in the whole bench (queue 96 in ``config``),
  and printed the same lines as the unchanged copy, rates and
  ``FIGURE egress_gbps`` included. The sign-off's mutated build printed the
  same lines with and without mutant 8 in ``bulk``, ``workload`` and
  ``config``. A second copy that also offered a pick on every cycle made
  thousands of such picks and changed the printed figures of all four runs
  tried, which confirms the narrower reading.
* Mutant 11, ``peer_zero`` stuck at 1 in the request crossing's write
  control. The answer of ``eco1-whole-7`` holds at 0.750 ns, with a worst
  case in place of its typical round trip of about 6 core cycles. After a
  core reset the writer's flag rises at edge A+2 and its count starts at the
  first normal edge, so even after the shortest reset it can leave at edge
  A+20 at the earliest, 18 core cycles (13.5 ns) after its flag rose. The
  flag reaches the reader after at most one crossing bound ``B`` and two
  host periods, the reader raises its own flag one host period later, and
  that flag reaches the writer after at most another ``B`` and two core
  periods. With ``clk_host`` at 1.0 ns the round trip is at most 2B + 3 x
  1.0 + 2 x 0.750 ns, which is 5.25 ns (7.0 core cycles) with the grade's
  ``B`` of half a core period. The writer therefore sees the reader's flag at
  least 10 core cycles before it may leave. Release 1.1 had at most 6.56 ns, 7.4 cycles at 0.8889 ns. In a
  traced ``reset_core`` run, which has no wire delay, the reader's flag
  reached the writer 3.0 ns (4 core cycles) after the writer's flag rose at
  0.750 ns, and 4.4 ns (5 cycles) at 0.8889 ns. After a host reset the
  writer follows the reader, which clears its pointer at least one host
  cycle before its flag falls. Both pass through the same synchronizers, so
  the zero pointer arrives first while the host period less ``B`` covers the
  skew, 625 ps at the grade against 111.1 ps in release 1.1 (Crossings at
  0.750 ns). The term remains a second guard. This is a reading and a
  calculation, not a proof.
* Mutant 91, ``started`` stuck at 1 in port 0's ``cut_pending``. The answer
  of ``eco1-whole-7`` holds at 0.750 ns. A cut is planned only for an
  express start while the preemptable context is in ``P_SEND``, so the
  frame's first chunk was pushed ahead of the cut chunk and set ``started``
  at the head, and only a fragment's end, an error word, a cut or a reset
  clears it. A frame leaves ``P_SEND`` before any error chunk is pushed for
  it, and a MAC reset halts the context and drains the staging buffer, in
  which the term changes neither a start's drop nor the data. No clock
  period enters the answer.
* Mutant 98, the staged age one lower (254) at a push when the builder's age
  is 255 (port 2). The answer of ``eco1-whole-7`` holds at 0.750 ns. The
  staged age is read only through the saturating step, in each cycle's own
  step and in the latency figure at the head, and the step gives 255 from
  254 as from 255, so every reported latency is equal.
* Mutant 107, port 1's ready picker with a group pointer that never moves.
  The answer of ``eco1-whole-7`` holds at 0.750 ns. The first group that
  holds a ready queue always wins, each group's own pointer still rotates,
  and a start is offered whenever a queue of the port is ready. The
  interface description leaves the order between queues of one port free
  (Express, bulk and preemption, and Requests that meet) and sets no wait
  bound for bulk frames. A copy of the RTL with this change passed all 12
  runs at 0.750 ns, and port 1's frames started in a different queue order
  in ``bulk``, ``preempt`` and ``workload``.
* Mutant 109, port 1's byte count cleared on every full data word but a
  fragment's last. The answer of ``eco1-whole-7`` holds at 0.750 ns. At a
  fragment's last full word the count keeps the value of the word before,
  which this branch cleared, unless that word is the fragment's only data
  word. Every fragment holds at least 60 data bytes, so it has at least
  eight data words and the count is 0 there either way. No clock period
  enters the answer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Arbiter under the probe
     - Result
     - Misses
   * - grade's ``latency_arbiter``
     - passes, 192 checks
     - none
   * - slot 12 without saturation, as mutant 5
     - fails, 4 of 192 checks
     - slot 12 behind slot 1 on port 0, ages 48 and 51 after a wait of 300
       cycles and 192 and 195 after 700, against 255

The probe's output from ``make fast-probe``:

.. code-block:: text

   probe: PASS, 192 checks
   fast-probe: slot 12 without saturation: FAIL, 4 of 192 checks

The failing copy's own lines:

.. code-block:: text

   probe: slot 12 behind slot 1, wait 300: port 0 head slot 12 age 48, slot 12 age 255 expected
   probe: slot 12 behind slot 1, wait 300: port 0 head slot 12 age 51, slot 12 age 255 expected
   probe: slot 12 behind slot 1, wait 700: port 0 head slot 12 age 192, slot 12 age 255 expected
   probe: slot 12 behind slot 1, wait 700: port 0 head slot 12 age 195, slot 12 age 255 expected
   probe: FAIL, 4 of 192 checks

Fast grade
~~~~~~~~~~

Release 1.2 is the fast grade of release 1.1: the same function with
``clk_core`` at 1.333 GHz (0.750 ns), so that the nine-cycle inline path takes
6.75 ns instead of 8.0 ns. It takes release 1.1's place on the chip, with the
same outline, ports, pin order, kept M7 bands, supply pins and bump feed
points. It is a new layout of release 1.1's source, from synthesis to GDS
(``make fast``, build folder ``build/fast``), and its sign-off configuration,
``signoff/txp_fast.toml``, proves the drop-in against release 1.1's routed DEF
by a ``[frozen]`` table on ports, pins, pin order and outline.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Fast grade
   * - Source
     - release 1.0's ``rtl/`` and ``tb/`` with ``eco/eco1.patch``, then
       ``fast/bench.patch`` on the testbench only (Fast grade testbench), in a
       copy under ``build/fast/src`` that ``fast/design.json`` names
   * - Stays
     - RTL and function, outline, ports and pin order, M7 bands, supply pins
       and feed points, modes, scan chains' ports, clock and port names, and
       every target of this specification, with the figures derived from the
       core period taken at 0.750 ns (table below)
   * - Changes
     - the core period and every bound derived from it, synthesis and
       placement targets, sizing and threshold mix, clock trees, hold repair
       and the M7 straps of the grid
   * - Limits
     - ``signoff/txp_fast.limits.toml``: the specification's limits with
       ``clk_core`` at 0.750 ns and 22.5 ps of setup uncertainty, and the macro
       powers at the grade's clock

Clocks and derived bounds
^^^^^^^^^^^^^^^^^^^^^^^^^

The core period is the one setting of a grade. The functional and shift
constraints read it as ``CORE_PERIOD_PS`` and derive every figure below from
it. Unset, it is 888.9 ps and the constraints are exactly those that
releases 1.0 and 1.1 were built with. The make rules of the grade take the
period from ``fast/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - 1.0 and 1.1
     - Fast grade
     - Rule
   * - ``clk_core`` period
     - 888.9 ps
     - 750.0 ps
     - the setting
   * - ``clk_core`` setup uncertainty
     - 27.0 ps
     - 22.5 ps
     - 3% of the period, rounded up to 0.5 ps
   * - crossing bound, every ``set_max_delay`` with ``clk_core`` at either end
     - 888.9 ps
     - 375.0 ps
     - one period in 1.0 and 1.1, half the period in a grade
   * - reset ports' bound
     - 888.9 ps
     - 750.0 ps
     - one core period
   * - host, MAC, AHB clocks, their uncertainty, hold uncertainty, shift clock
     - unchanged
     - unchanged
     -

Every core path needs 134.4 ps more than in release 1.1: the period is
138.9 ps shorter and the uncertainty 4.5 ps smaller.

The figures of this specification that count time in core cycles keep their
cycle counts, and those that the testbench derives from a cycle count and
a time on another clock move with the period. The inline bound stays 12
cycles and the block gives 9, so the uncontended inline path takes 6.75 ns
in place of 8.0 ns, and ``INLINE_LATENCY`` counts in cycles of 0.750 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (section that derives it)
     - 1.0 and 1.1
     - Fast grade
     - Rule
   * - core cycles a MAC word (Egress)
     - 2.88
     - 3.42
     - 2,560 ps over the period, rounded up to 0.01
   * - contended bound at the crossing (Inline latency)
     - 110 cycles
     - 126 cycles
     - 12 + 8 + ceil(30 words x 2,560 ps / period) + 3
   * - wire bound, uncontended and contended (Inline latency)
     - 33 and 163 ns
     - 31 and 159 ns
     - the same sums in the grade's cycles
   * - host side of the wire latency (Inline latency)
     - 6.4 ns
     - 5.8 ns
     - two host cycles and 5 core cycles
   * - fetch-rate floor in ``bulk`` (Fetch rate)
     - 35.2% and 44.0%
     - 41.7% and 52.1%
     - the fetch's cycles a frame against the wire's time
   * - length of the preemption wait sweep (Verification)
     - 78 cycles
     - 93 cycles
     - ceil(27 words x 2,560 ps / period)

Fast grade testbench
^^^^^^^^^^^^^^^^^^^^

The locked testbench takes the period from ``+period_ns`` for its clock, but
its host model waits behind bulk doorbells in cycles of the package's
0.8889 ns, and the figures above are written for 1.125 GHz, so at 0.750 ns
it fails ``inline_latency`` on a correct design. ``fast/bench.patch``, which
make applies after the ECO 1 patch to the grade's copy, derives each of them
from the run's period and changes nothing else. At 0.8889 ns on release 1.1's
RTL it gives the same verdict and the same ``FIGURE`` lines in all 12 runs as
the locked testbench, and the mutant check of the same draw catches the same
27 of 30 and 16 of 20 mutants with either. At 0.750 ns the locked testbench
fails ``inline_latency`` and the patched one passes all 12 runs (run record
Testbench of the fast grade).

Release 1.1's routed layout, timed at SS with the grade's constraints and
parasitics extracted by the sign-off command, misses setup by 84.9 ps at 208
core endpoints, 7,029 ps in all. The ECO 1 decoder's select trees hold 163
of them and 6,566 ps, worst from ``u_decode.mode`` to ``u_decode.beat_user``.
Carry chains in the staging buffers and the fetch, the fetch's and the
register block's select trees and 10 clock-gate enables hold the rest, none
worse than 42.9 ps. No SRAM read path and no crossing path misses. The gap
is therefore closed by synthesis and layout at the grade's period, and no RTL
changes (run record Fast grade, Starting gap).

Synthesis and threshold voltages
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade goes through the release's synthesis script, whose clock comes
from the constraints, so it maps for 750 ps. It mixes the three threshold
flavours as the release does, and timing repair after placement and after
the clock tree swaps flavours on failing paths. The clock trees and clock
gates are SLVT, as in the release, and so are the grade's 196 synchronizer
flops (Synchronizers at 1.333 GHz), which repair leaves alone. SLVT cells may
be at most 35% of cells.

Power grid
^^^^^^^^^^

The macros' powers scale with the core clock (1.333 / 1.125), and the egress
register files by their core pin's share of clock energy, 74%. At the
grade's power of about 193 mW at TT, release 1.1's grid drops 3.07% on VSS,
at the macro column on the west edge, the descriptor group and under the
kept M7 bands, where no M7 strap comes down and the current runs sideways on
M6. The bumps and their feed points stay as in the release. The grade's grid
therefore puts its M7 straps at half the pitch (5.4 um a net), which feeds
M6 twice as often, and widens the M6 straps one width step, from 0.288 to
0.416 um, which carries the current under the bands. The drop script reads
the macro powers of the limits in use.

Crossings at 0.750 ns
^^^^^^^^^^^^^^^^^^^^^

Every crossing passes Gray pointers, flush flags and reset status through
two-flop synchronizers, and data only from flops or macros that the
synchronized pointer has passed. Two margins follow from a crossing bound
``B`` and the writer's period ``T``. The Gray bits stay within one step at the
reader while ``B`` is below ``T``, because the pointer moves at most once a
writer cycle. The flush flag rises one writer cycle before the pointer is
cleared (``rst && flush`` in the pointer's register), so the reader sees the
flag first while ``T - B`` covers the skew of the launching tree, the skew of
the capturing tree and the synchronizer's capture window.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Writer's clock, ``T``
     - 1.0 and 1.1, ``B`` = 888.9 ps
     - Fast grade, ``B`` = 375 ps
     - Fast grade with 888.9 ps
   * - ``clk_core``, 888.9 or 750 ps
     - 0 ps
     - 375 ps
     - -138.9 ps
   * - ``clk_host``, 1,000 ps
     - 111.1 ps
     - 625 ps
     - 111.1 ps
   * - ``clk_ahb``, 2,000 ps
     - 1,111.1 ps
     - 1,625 ps
     - 1,111.1 ps
   * - ``clk_mac``, 2,560 ps
     - 1,671.1 ps
     - 2,185 ps
     - 1,671.1 ps

With the releases' bound of one core period, a grade at 0.750 ns would let
two steps of a core-side pointer be in flight and the flag arrive after the
cleared pointer. The grade's bound of half its period leaves 375 ps on both
counts, against 80 ps of skew in each of the two trees, the 22.5 ps
uncertainty and the synchronizer flop's setup and hold at SS (about 35 ps)
together, 218 ps at the limits. ``scripts/check_crossing_bounds`` fails a
constraint file whose bound exceeds this derivation. The qualified data
(request entries, egress control bits, register address, data and read data)
are read at least two reader cycles after they were written and take the
same bound.

Synchronizers at 1.333 GHz
^^^^^^^^^^^^^^^^^^^^^^^^^^

Both stages of every synchronizer in the grade (``u_sync_*`` and
``u_rst_*``, 196 flops) are ``SDFHx1_ASAP7_75t_SL``. Placement swaps them to
SLVT and keeps later repair off them, because a faster flop resolves
metastability faster. A synchronizer's mean time between failures is
exp(t_r / tau) / (T0 f_clock f_data). The resolution time t_r is the setup
slack from the first stage to the second on the routed layout, and the data
rate f_data is the writer's clock, an upper bound for a Gray pointer.

The kit gives no tau or T0 for its flops, so they come from transient
simulation of the cell's extracted netlist at the Liberty's corners: tau
10.41 ps and T0 2.05 ps at SS (0.63 V, 100 C), tau 6.50 ps and T0 1.27 ps at
TT (0.70 V, 25 C), runs ``sync-tau-sl-ss`` and ``sync-tau-sl-tt``. On the
grade's routed layout the shortest t_r into ``clk_core`` is 576.1 ps at SS
(``u_host_rx.u_sync_to_core``, sampled at 1.333 GHz, host data at 1.0 GHz).
The seven synchronizers into ``clk_core`` together fail once in 3.1e17 s at
SS, about 1e10 years, and once in 2.2e35 s at TT. The other domains last far
longer (1.1e29 s into ``clk_host`` at SS). A tau 10% above the fit would
still give 2.0e15 s. These figures come from runs ``crossings-mtbf-fast-ss``
and ``crossings-mtbf-fast-tt`` (run record Crossings of the fast grade,
Failure rates).

Release 1.1's synchronizers are RVT (``SDFHx1_ASAP7_75t_R``, tau 21.63 ps
and T0 6.66 ps at SS), and its synchronizers into ``clk_core`` at 1.125 GHz
fail once in 3.9e5 s at SS, which is 4.5 days (run ``crossings-mtbf-eco1-ss``).

Synchronizer ECO
~~~~~~~~~~~~~~~~

Release 1.3 is release 1.1 with every synchronizer flop swapped to SLVT and
the crossing bounds halved, laid in as ECO 2 on release 1.1's routed database
(``make eco2``, build folder ``build/eco2``), so that release 1.1's placement,
clock trees and closure stand. It replaces release 1.1 for 1.125 GHz parts.
It mends two faults of release 1.1 that the fast grade's crossing work found
(run record Crossings of the fast grade):

* The synchronizers are RVT scan flops (tau 21.63 ps, T0 6.66 ps at SS).
  With every writer at its full rate, the seven synchronizers into
  ``clk_core`` fail once in 3.9e5 s at SS, which is 4.5 days (run
  ``crossings-mtbf-eco1-ss``), and the four into ``clk_host`` once in 5.1e8 s.
* Every crossing is bounded to one core period (888.9 ps), so by the
  constraints a flush flag has no lead over the clear of its pointer, and the
  request crossing could offer one stale request (run record Crossings of the
  fast grade, Release 1.1 by its constraints).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.3
   * - Start
     - release 1.1's routed database, the DEF that run ``eco1-whole-7``
       signed off (``build/eco1/fill/txp.def``)
   * - Source and synthesis
     - release 1.1's, unchanged. A synchronizer flop's threshold voltage is
       a physical choice behind the ``sync_cell`` and ``reset_sync``
       wrappers, so the configuration names release 1.1's synthesized netlist
   * - Limits
     - ``signoff/txp.limits.toml``, unchanged (1.125 GHz)
   * - Constraints
     - the released files, unchanged. ``signoff/txp_eco2.toml`` sets
       ``CORE_PERIOD_PS`` = 888.9 in both modes, which halves every crossing
       bound to or from ``clk_core`` to 444.4 ps, as in the grade. Release
       1.1's configuration sets no core period, so its bounds stay one period
   * - Changes
     - both stages of every ``sync_cell`` and ``reset_sync`` swapped in place
       to the SLVT flop of the same footprint, and hold cells on the paths of
       the swapped flops that need them
   * - Stays
     - every other cell and its place, the clock trees, the scan chains and
       their order, the outline, ports, pins, M7 bands and grid, and every
       wire that no hold cell touches
   * - Sign-off
     - ``signoff/txp_eco2.toml``, with a ``[frozen]`` table against release
       1.1's routed DEF on ports, pins, pin order, outline, clock tree and
       placement, and the goals below

The flavours of an ASAP7 cell differ only in their threshold layers, so a
swap moves no pin and no wire. No stage moves. A second stage moved beside its
first would shorten the data path and, on another leaf of the frozen tree,
cost hold margin. Unmoved, the pairs keep their resolution time, and the
SLVT flop's tau of 10.41 ps doubles the ratio of resolution time to tau.

Hold around the swapped flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SLVT flop's clock-to-QN is 48.7 ps at SS against 85.6 ps for RVT, and
shorter at TT and FF too, so hold shrinks on every path that a swapped flop
launches: first stage to second stage, second stage into its domain, and in
shift each flop's scan hop to its chain successor, which may sit on another
leaf up to the domain's skew later. Paths into a swapped flop see the SLVT
flop's own hold time. ``flow/eco2_time.tcl`` times every path into and out of
the 196 stages at SS, TT and FF in both modes, on wires extracted with the
kit's rules, as the sign-off does. ``flow/eco2_repair.tcl`` then puts a hold
cell (``HB1xp67`` to ``HB4xp67``, the smallest whose delay covers the miss)
on each pin that misses 5 ps of hold. On a path out of a stage the cell goes
on the first pin that the stage drives, where that pin's setup slack pays
for it, else on the endpoint. On a scan hop that is the successor's SI
branch. Every cell of release 1.1 stays fixed in place during repair, so only
the new cells take free sites, and only the nets whose pins changed are
routed again. Between two stages, the smallest hold cell is allowed where
hold fails, and its delay comes off that pair's resolution time, because the
MTBF figure takes the resolution time as the setup slack from the first stage
to the second on the routed layout.

MTBF target
^^^^^^^^^^^

The synchronizers of each clock domain together must fail less often than
once in 3.2e11 s (10,000 years) at SS, so that a fleet of 10,000 parts sees
less than one failure a year from any one domain. The basis is the one of
Synchronizers at 1.333 GHz: every writer at its full clock rate, every
synchronizer into the domain counted, MTBF = exp(t_r / tau) / (T0 f_clock
f_data), with the resolution time t_r taken as the setup slack from each
first stage to its second on the routed layout at SS, and the SLVT flop's
tau of 10.41 ps and T0 of 2.05 ps at SS (run ``sync-tau-sl-ss``). A hold cell
between two stages lengthens that path, so its delay comes off t_r by
construction. The figures at TT (tau 6.50 ps, T0 1.27 ps, run
``sync-tau-sl-tt``) are given beside them. ``make eco2-mtbf`` measures them
on the sign-off run of release 1.3 and fails below the target.

Goals of the change
^^^^^^^^^^^^^^^^^^^

The goals were set from the change's size before the first repair, from a
query of release 1.1's routed database and from its timing at release 1.3's
constraints (run ``eco2-before``, ``make eco2-before``).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Figure
     - Most
     - Derivation
   * - ``cells_resized``
     - 195
     - The 196 stages are 194 ``SDFHx1_ASAP7_75t_R``, one
       ``SDFHx1_ASAP7_75t_L`` and one ``SDFHx3_ASAP7_75t_SL`` (the second
       stage of ``u_rst_core``, which release 1.0's repair sized), so 195
       swaps. No crossing path comes within 10 ps of the 444.4 ps bound on
       release 1.1's layout (the longest, ``clk_core`` to ``clk_mac`` at SS,
       keeps 55.2 ps), so no cell is sized for a bound
   * - ``cells_added``
     - 564
     - One hold cell at most on each pin where a path into or out of a stage
       keeps under 45 ps of hold on release 1.1 in any of the six scenes:
       307 first pins driven by a stage and 385 endpoints of paths into a
       stage, 564 pins together. The 45 ps are the SLVT flop's largest gain
       in clock-to-QN (37 ps at SS), the 5 ps margin and 3 ps to spare
   * - ``cells_removed``
     - 0
     - Nothing is removed
   * - ``cells_moved``
     - 0
     - No stage moves, and every cell of release 1.1 is fixed in place during
       repair
   * - ``nets_rerouted``
     - 1,700
     - Each hold cell splits one net into two that are routed again, and the
       router may move about one neighbour a new net aside (ECO 1 moved 0.7),
       so three nets a cell: 3 x 564 = 1,692

Result of the change
^^^^^^^^^^^^^^^^^^^^

The swap changed 195 flops (194 RVT, one LVT; the second stage of
``u_rst_core`` was already SLVT). It left setup as it was and made hold fail
on 27 scan hops, by up to 10.7 ps at FF, and nowhere else. One round of
repair put 26 ``HB1xp67`` and one ``HB2xp67`` on the successors' SI pins. No
hold cell stands between two stages. Against the goals: 27 cells added, 0
removed, 0 moved, 195 resized and 55 nets rerouted. The whole sign-off run
``eco2-whole-1`` ended SIGNOFF PASS. The synchronizers into ``clk_core`` now
fail once in 7.3e21 s at SS, and those into ``clk_host`` once in 1.2e29 s,
over the target in every domain (run ``eco2-mtbf-1``). The run record
Synchronizer ECO 2 and release 1.3 gives the figures.

Compact derivative
~~~~~~~~~~~~~~~~~~

The next NIC's chip floorplan allots the transmit packer a die of at most
47,870 um2, about four fifths of release 1.3's 59,836 um2. Release 1.4 is
release 1.3's function and timing on that allotment: release 1.1's RTL (the
sources with ECO 1's patch) laid out afresh from synthesis to GDS, at
1.125 GHz, with SLVT synchronizers and crossing bounds of half the core
period (444.45 ps). The product on release 1.3's outline keeps the 52%
starting utilization of Floorplan. For 1.4 the chip's allotment takes the
place of that one target; every other target of this specification holds
unchanged, and the testbench is release 1.1's.

:Allotment: 47,870 um2, the die area goal of the derivative's locked limits
:Utilization floor: 65.4%

The terms of the allotment are these. The outline stays about 1.6:1 with
the wide side east to west. Host pins stay on the west edge, Ethernet on the
east, AHB-Lite and scan on the south. Every edge keeps release 1.3's pin
order, so that the chip's bus routing to the block stands: the ports and
their order are frozen against 1.3's routed DEF, and the pins' places move
with the outline. The kept M7 bands stay a third of the M7 tracks.

What changes: the outline, the macro arrangement and channels, the pin
places, the M7 bands' places, the grid's bump feeds, and every cell's place,
since the layout is new. What stays: the RTL, the bench, the constraints at
``CORE_PERIOD_PS`` = 888.9, the scan chains (16, balanced), the clock tree
rules and the shift-mode balancing of the host, MAC and AHB trees, the
hold repair and trim, and every limit and target but the 52%.

Outline
^^^^^^^

The outline is the largest die of about 1.6:1 within 47,870 um2, with the
core on the site grid and an even number of rows, each figure rounded down
and never up, and the release's margin of 2.16 um on every side:

1. The tallest die of 1.6:1 within the allotment is sqrt(47,870 / 1.6) =
   172.97 um, a core of at most 168.65 um, which is 624.6 rows of 0.27 um.
   Rounded down to an even number, 624 rows: a core 168.480 um and a die
   172.800 um tall.
2. On that height the die may be 47,870 / 172.8 = 277.025 um wide, a core of
   at most 272.705 um, which is 5,050.09 sites of 0.054 um. Rounded down,
   5,050 sites: a core 272.700 um and a die 277.020 um wide.
3. The die is 277.020 by 172.800 um, 47,869.1 um2 (0.9 um2 under the
   allotment), 1.603:1; the core is 272.700 by 168.480 um, 45,944.5 um2.

One more row pair would make the die 47,962.5 um2, and one more site
47,878.4 um2, both over the allotment. ``flow/compact_floorplan.tcl``
derives the outline from the allotment in ``flow/grade_compact.tcl`` in
this order and stops if the die exceeds it. The floorplan check holds the
layout to the die area of the locked limits, not to that setting.

The synthesized netlist of release 1.1's sources (``make compact-synth``,
measured by the floorplan script, run ``compact-1``) gives the floor:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area, um2
   * - 17,600 flops at the scan flop's 0.3645 um2
     - 6,415.2
   * - 40,443 other cells
     - 4,488.3
   * - 22 macros
     - 18,912.6
   * - about 8,055 taps at 0.029 um2 (every 25 um along each of the 624
       rows and one at each end)
     - 234.9
   * - total
     - 30,051.0

30,051.0 / 45,944.5 = 65.4% starting utilization, against the release's
52%. That is the derivative's floor: the allotment leaves no room below it,
and the floorplan check holds the placed layout to it within 2 points, as
it holds the release to 52%.

Macro arrangement
^^^^^^^^^^^^^^^^^

Release 1.3's arrangement does not fit. Its north row (host strip, host
column, descriptor column, four payload pairs back to back with 12 um
channels, egress column and strip) needs 269.2 um of the 272.7 um core with
no room for wider channels, and its descriptor column (84 + 42 + 42 um with
two 0.5 um gaps) needs 169 um of the 168.48 um core height. The derivative
keeps the data flow's order and changes the groups' shapes:

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Group
     - Place
     - Pins face
   * - host crossing, 5 macros
     - column at the west edge, centred, 4 um apart, host port registers in
       the 14 um strip outside it, as in 1.3
     - east, into the host channel
   * - descriptors
     - west end of the north row, flush with the north edge
     - east, into its own channel, which drains south to ``descriptor_fetch``
   * - payload buffers, 8 macros
     - the north row, flush with the north edge, port 0 westmost; the two
       macros of a port face each other across the port's channel, and
       neighbouring pairs stand back to back 0.5 um apart
     - into the port's channel, which drains south to its ``payload_buffer``
   * - partial-frame state, queue indices
     - south-west corner under the descriptor macro, flush with the south
       edge, side by side, so that ``descriptor_fetch`` lies between its
       three macros
     - east: the state macro into a 4 um channel, the index macro to the
       logic
   * - inline slots, 2 macros
     - south centre, flush with the south edge, between decode and builder
     - east: the even slot into the centre channel, the odd slot to the
       builder
   * - egress crossings, 4 macros
     - column at the east edge, centred, port 0 north to port 3 south, MAC
       registers in the 14 um strip outside it, as in 1.3
     - west, into the egress channel and the logic

Facing pairs need one channel a port where 1.3's back-to-back pairs needed
five channels for four ports and the descriptor column; each channel then
carries one port's RAM pins to one ``payload_buffer``. The state and index
macros, 42 um tall, leave the north row to the payload and the descriptor
macros, whose 84 um is half the core height. Every macro is on R0 or MY, so
its M4 pins stay horizontal, and the floorplan script finds each by master
and instance name and places it from the outline, on the site grid and the
M4 track grid.

Channels
^^^^^^^^

Every macro pin is on M4 at the macro's one pin edge, and the macros block
M1 to M4. A pin's wire therefore leaves on M4 into the channel that the edge
faces and turns onto M3 or M5, the layers that run along the channel. M3
(0.036 um pitch) runs only in the channel; M5 (0.048 um) also runs over the
macros. A channel's own tracks are 27.8 an um on M3 and 19.4 on M5 with
the core grid's M5 straps (0.12 um, 5.4 um a rail) left out, 47.1 tracks an
um in all. Over a macro the macro grid's M5 straps (2.16 um a rail) leave
17.1 M5 tracks an um. The global router may use 75% of each (its adjustment
of 0.25). A channel's width w must then carry the N pins that face it:

- in the north row, where width is short, with M5 over half of each
  flanking macro counted (the credit c, in um of macro):
  0.75 (47.1 w + 17.1 c) >= N;
- in the south band, where width is not short, in the channel alone:
  0.75 x 47.1 w >= N;
- and never under the two macro halos, 4 um.

The north row holds 196.70 um of macros, strips and gaps (two 14 um strips,
two register-file columns of 8.36 um, nine 16.72 um macros and three 0.5 um
gaps between pairs). The 18.06 um that the least widths leave over goes to
the row's channels in proportion to their pins, rounded down to the site
grid (``flow/compact_floorplan.tcl`` prints each line, run ``compact-1``):

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 12 12 14

   * - Channel
     - Facing pins
     - N
     - c, um
     - least, um
     - given, um
   * - host
     - host register files above the row's south edge (two and a half
       macros of 208)
     - 518
     - 12.54
     - 10.10
     - 12.85
   * - descriptor
     - the descriptor macro
     - 267
     - 8.36
     - 4.52
     - 5.94
   * - pair 0 to 3, each
     - both macros of the port's pair
     - 534
     - 16.72
     - 9.03
     - 11.88
   * - egress
     - egress register files above the row's south edge (two macros)
     - 416
     - 12.54
     - 7.21
     - 9.45
   * - state
     - the state macro (south band)
     - 139
     - none
     - 4.00
     - 4.00
   * - inline
     - the even slot (south band)
     - 521
     - none
     - 14.74
     - 14.74

Keep-outs and halos: every macro has a 2 um placement halo, inside which
the taps and rows are cleared (``tapcell -halo_width``), so that no cell
abuts a macro's pin edge and the pins keep their M4 escape; macros that
stand side by side keep 0.5 um apart, because abutting macros break M4
spacing at their common edge. No other placement blockage stands in the
channels: the hold cells that the macro inputs need sit in them next to the
pins. The three kept M7 bands are routing blockages on M7 over the whole
die height.

Kept M7 bands
^^^^^^^^^^^^^

The 272.7 um core holds 4,260 M7 tracks at 0.064 um. A third of them is
1,420; three bands of 473 tracks (30.272 um) each keep 1,419 (33.3%), centred
at one sixth, one half and five sixths of the core width and aligned to the
track grid: x = 32.448 to 62.720, 123.392 to 153.664 and 214.272 to
244.544 um in die coordinates. The bands sit over the descriptor and host
channels, over pair 1's channel, and over pair 3's east macro and the egress
channel.

Pins
^^^^

The pin-order table ``compact/pin_order.tsv`` lists every signal port with
its edge and its place along that edge. ``scripts/pin_order`` generated it
once from release 1.3's routed DEF (sha256 5df5b633...), and the table says
so; ``make compact`` reads only the table, so it builds without any other
build. The floorplan script spreads each group of an edge evenly over its
window, in the table's order, on its layer's track grid, and stops if the
order differs or two pins stand closer than two tracks:

- west, M4: the 452 host pins with the host clock and reset over the core's
  168.48 um, 0.371 um a pin (1.3: 0.42 um);
- east, M4: each Ethernet port's 72 pins over the 28 um of its egress
  macro, 0.389 um a pin, and the MAC clock and reset in the 4 um between
  ports 2 and 1;
- south, M5: the AHB-Lite port with its clock and reset over 60 um around a
  quarter of the width, the core clock and reset at the centre between the
  inline slots, and the 33 scan pins over 50 um east of them, as in 1.3.

Power grid of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same block power, about 168 mW at TT, on four fifths of the die raises
the power density by a quarter. Scaled by the die average, release 1.3's
2.64% on VSS and 2.50% on VDD would become about 3.3% and 3.1%, so both
rails were at risk, and a scaled figure could not size the grid (design
review C3). The first placement was therefore analysed with release 1.3's
grid (M6 straps 0.288 um, M7 straps at 10.8 um a net outside the bands) and
the limits' macro powers on both rails, with the bump arrays placed again on
the new outline (``make compact-drop``): 1.30% on VDD and 1.78% on VSS in
the placed estimate, whose M8 and M9 resistance was fitted to release 1.0's
first routed grid. The sign-off analysis of the first routed layout on that
grid read 2.91% on VDD and 3.38% on VSS, both at the state macro in the
south-west corner, under M7 band 0, where no M7 strap comes down and M6
carries the current sideways (run ``compact-p1``). The placed estimate
under-reads this outline by a factor of about two, so the grid was sized by
the sign-off analysis of trial layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - release 1.3's (``compact-p1``)
     - 2.91%
     - 3.38%
     - state macro under band 0, both rails
   * - M7 at 5.4 um, M6 0.416 um (``compact-grid-a``)
     - 1.96%
     - 2.53%
     - VDD at the state macro, VSS at the southmost host macro
   * - M7 at 5.4 um, M6 0.544 um (``compact-grid-b``)
     - 1.66%
     - 2.46%
     - the same places

The derivative takes the fast grade's two steps (``compact-grid-a``): M7
straps at half the release's pitch outside the kept bands and M6 straps a
width step wider. A second width step on M6 gained only 0.07 points on VSS,
whose worst point had left the band for the host column, and would take
another 6% of the M6 tracks, so it was not taken. The bump arrays keep the
release's plan on the new outline: each rail's array 50 um apart, VDD at a
quarter and VSS at three quarters of the pitch from the die's lower left
corner, so 24 VDD bumps and, on the 172.8 um height, 15 VSS bumps, each
feeding 16 um of its nearest M9 strap. No via stack from M8 to M6 stands
inside a kept band: the grid has no M6-to-M8 connection, and the band's M7
obstruction keeps M7 straps, and so every M7 via, out of it.

Result of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's layout met setup by +80.5 ps and hold by +1.8 ps at
sign-off, with the die area goal at 47,869 um2 and ports and pin order
unchanged against release 1.3 (run ``compact-whole-2``, SIGNOFF PASS). The
floorplan check passed with the locked limits' die area, this section's
floor and the pin-order table, and failed, as it must, on an outline one
row taller. Its first whole run missed hold by 1.1 ps in the shift mode at
FF at 29 host input ends, which the route stage's repair had read above
its margin with both corners in one session; a hold ECO stage on the
trimmed database, reading the shift mode alone at FF, mends them. The
synchronizers into ``clk_core`` fail once in 1.8e23 s at SS, over the
target of 3.2e11 s in every domain. The run record Compact derivative and
release 1.4 gives the figures.

Release 1.5 layout
~~~~~~~~~~~~~~~~~~

Release 1.5 replaced release 1.3 as the 1.125 GHz product, and release 1.6
replaces it in turn (Release 1.6 layout). Release 1.5 mends seven faults of the source that releases 1.1 to 1.4 share (table below),
and it is laid out afresh from synthesis to GDS (``make finish``, build
folder ``build/txp``) on release 1.3's place on the chip, at release 1.3's
constraints and with SLVT synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 1.5
   * - Source
     - release 1.0's ``rtl/`` and ``tb/`` with ``eco/eco1.patch``, then
       ``mend/bench.patch`` (the directed cases of the testbench) and
       ``mend/rtl.patch`` (the mends), in a copy under ``build/txp/src``
       that ``mend/design.json`` names
   * - Limits
     - ``signoff/txp.limits.toml`` (1.125 GHz)
   * - Constraints
     - the released files with ``CORE_PERIOD_PS`` = 888.9 in both modes, so
       that every crossing bound to or from ``clk_core`` is 444.45 ps, as in
       release 1.3
   * - Outline and pins
     - release 1.3's die of 307.800 by 194.400 um and its 874 signal pins,
       from ``outline/pins.tsv``, which ``scripts/pin_frame`` wrote once from
       release 1.3's routed DEF; macro places, M7 bands, grid, scan and clock
       structure follow release 1.0's scripts
   * - Synchronizers
     - both stages of every ``sync_cell`` and ``reset_sync`` swapped to the
       SLVT flop at placement, as in release 1.3
   * - Stages
     - release 1.0's, then the hold ECO stage on the trimmed database, which
       reads the shift mode alone at FF (``flow/hold_eco.tcl``)
   * - Sign-off
     - ``signoff/txp_mend.toml``, with a ``[frozen]`` table against release
       1.3's routed DEF on ports, pins, pin order, outline and the M9
       straps. ``make reference`` rebuilds that DEF at release 1.3's commit
       and checks it against the checksum that release 1.3 signed off

The seven faults were found at the ports and registers of release 1.3's RTL.
Each has a directed case in the testbench, which ``make mend-probe-1.5`` shows
failing on the source before the mend at both builder widths.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Mend
     - Directed case
   * - Idle words inside express frames started from their forwarded first
       beat (a partial last word's byte-a-cycle CRC, and no bound from ready
       data to the MAC side)
     - the second beat moves at once, a partial last word takes one CRC step,
       and the staging logic ends a frame whose lead runs out with the error
       word (Arbitration and building)
     - ``bulk``: 63-byte frames, and 60 to 64-byte frames at the slot
       credits' rate, on four ports; ``errors``: host bubbles amid bulk frames
   * - The preempt copy splits when a ``CONTROL`` write meets a bulk frame's
       start
     - the copy and the advance of the SMD-S count follow the start code that
       the plan registered
     - ``preempt``: writes across the start of a 512-byte frame
   * - No cut for an express frame behind an abandoned doorbell of its port
     - an aborted queue head is dropped while a preemptable frame of its port
       is being sent
     - ``preempt``: doorbells abandoned at 16 offsets during a 1,518-byte
       frame
   * - A too-long doorbell of two beats leaves as a good frame
     - the abort is raised with the write of the beat that shows it
     - ``errors``: 24 two-beat doorbells without ``tlast``
   * - 15 to 18 cycles after an error-ended doorbell of the same port
     - the slot is freed beside the engine, with no plan of its own
     - ``inline_latency``: a clean doorbell behind an error-ended one
   * - A clean doorbell dropped with ``DROP_NO_SLOT`` behind a one-beat
       doorbell
     - the inline store offers a slot in every cycle that one is free
     - ``errors``: a clean doorbell right behind one that ends on its first
       beat
   * - An error word lost to a MAC reset counts in ``FRAMES_ERROR``
     - an error word counts once its port has sent it
     - ``reset_mac``: a MAC reset while an error word waits in the crossing

Release 1.6 layout
~~~~~~~~~~~~~~~~~~

Release 1.6 replaced release 1.5 as the 1.125 GHz product. It mends two
faults of release 1.5's source (table below) and is laid out afresh in the
same way as release 1.5 (``make finish``), on the same place on the chip,
which is release 1.3's. Limits, constraints, outline and pins,
synchronizers, stages and the sign-off configuration are those of release
1.5 (table above). The source adds two pairs of patches after
``mend/rtl.patch``: ``mend/drop_bench.patch`` and ``mend/drop_rtl.patch`` for
the first fault, then ``mend/store_bench.patch`` and ``mend/store_rtl.patch``
for the second. ``make mend-probe-1.6`` runs the directed cases on release 1.5's
source with the two testbench patches and requires each case to fail there.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault of release 1.5
     - Mend
     - Directed case
   * - A preemptable frame whose data has all arrived ends with an error word
       after abandoned doorbells of its port, because each drop of an
       aborted queue head took a selection and its hold ahead of the frame's
       next move
     - the frame's next move goes ahead of a drop and may be planned inside
       the drop's hold, and among late frames the one with the least lead is
       served first (Arbitration and building)
     - ``preempt``: preemptable frames on four ports amid inline doorbells
       that end on their first beat or run too long, at both widths
   * - At 16 bytes the decoder falls behind the stated host-crossing wait,
       because a write that met the first of two reads of one macro was held
       for the second too
     - at 16 bytes each inline beat and payload entry is read once and its
       upper half kept in a register for the second chunk (Inline path)
     - ``inline_latency``: a doorbell of an idle port behind 256-byte inline
       doorbells of the other three and 64 completions, its wire latency
       less its ``INLINE_LATENCY`` figure and stated wait against the host
       and egress sides

The second mend is built only at 16 bytes, so at 32 bytes, the width of
every release, the builder's read logic is as it was. Release 1.7 keeps the
least-lead rule and the 16-byte read, and replaces the rest of the first
mend (Release 1.7 layout).

Release 1.7 layout
~~~~~~~~~~~~~~~~~~

Release 1.7 was the 1.125 GHz product; it replaced release 1.6 and is
replaced by release 1.8. It mends two
faults that release 1.6's source shows at 16 bytes (table below), in the RTL
that both widths share, and is laid out afresh in the same way as releases
1.5 and 1.6 (``make finish``), on the same place on the chip, which is
release 1.3's. Limits, constraints, outline and pins, synchronizers, stages
and the sign-off configuration are those of release 1.5 (table of Release
1.5 layout). The source adds two pairs of patches after release 1.6's:
``mend/feed_bench.patch`` and ``mend/feed_rtl.patch`` for the first fault,
then ``mend/write_bench.patch`` and ``mend/write_rtl.patch`` for the second.
``make mend-probe-1.7`` runs the directed cases on release 1.6's source with
the two testbench patches and requires each case to fail there at 16 bytes.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault of release 1.6
     - Mend
     - Directed case
   * - At 16 bytes a preemptable frame whose data has all arrived ends with
       an error word after abandoned doorbells of its port, because each
       drop of an aborted queue head still took a selection, its hold and a
       staging entry, the frame's cut waited out the hold, and the late cut
       waited behind other ports' express starts
     - an aborted queue head is dropped beside the engine with no plan, and
       the cut of a frame that runs low goes ahead of the turn like its move
       (Arbitration and building)
     - ``preempt``: bursts of one-beat inline doorbells abandoned on all four
       ports, each port's three followed by a clean doorbell, amid
       preemptable frames
   * - At 16 bytes the decoder falls behind the stated host-crossing wait
       while the builder reads inline beats, because a write that met a read
       stopped the decoder for a cycle
     - the inline store keeps up to two writes behind the reads and lands two
       in a cycle, one on each macro (Inline path)
     - ``inline_latency``: a doorbell of an idle port behind four 256-byte
       inline doorbells for each of the other three and 128 completions

Release 1.8 layout
~~~~~~~~~~~~~~~~~~

Release 1.8 is the 1.125 GHz product and replaces release 1.7. It mends three
faults of release 1.7's source (table below), in the RTL that both widths
share, and is laid out afresh in the same way as releases 1.5 to 1.7 (``make
finish``), on the same place on the chip, which is release 1.3's. Limits,
constraints, outline and pins, stages and the sign-off configuration are
those of release 1.5 (table of Release 1.5 layout), with one more crossing
listed in the configuration, the MAC domain's reset into the core; each egress crossing's
synchronizer into the core is 9 bits wide instead of 8, so the layout has
204 synchronizer flops instead of 200. The source adds three pairs of patches
after release 1.7's: ``mend/guard_bench.patch`` and ``mend/guard_rtl.patch``,
``mend/lead_bench.patch`` and ``mend/lead_rtl.patch``, then
``mend/flush_bench.patch`` and ``mend/flush_rtl.patch``. ``make
mend-probe-1.8`` runs the directed cases on release 1.7's source with the
three testbench patches and requires the ``errors`` and ``preempt`` cases to
fail there at 16 bytes and the ``reset_mac`` case at both widths.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault of release 1.7
     - Mend
     - Directed case
   * - A clean express frame is lost, counted nowhere, behind an express
       frame that the staging guard ends in the cycle in which the staging
       logic takes its last, partial word, because the guard still marked
       the frame's chunks to come as dropped and the mark took the port's
       next frame
     - no chunk is marked as dropped when the frame's last chunk is taken in
       the guard's cycle (Arbitration and building)
     - ``errors``: doorbells whose last beat of 1 to 7 bytes comes late, each
       followed at once by a clean doorbell, amid preemptable frames
   * - At 16 bytes a preemptable frame whose data has arrived can end with an
       error word, because a late frame's move or cut gave way to any
       waiting express start of another port
     - a late frame's move or cut goes ahead of waiting express starts too,
       at most three ahead of any one start (Arbitration and building,
       Inline latency)
     - ``preempt``: frames of 128 and 300 bytes whose cut for an express
       frame of their port is due while express starts of the other three
       ports wait
   * - An inline doorbell taken just after a MAC reset's edge A is started
       into the reset's flush and dropped, because the builder selected a
       start planned before its copy of the reset rose, and the core took the
       reset at the 5th ``clk_core`` edge after A+1
     - the core takes the MAC side's reset flop beside the flush flag, at the
       2nd edge, and the builder starts or cuts no frame while the flag or
       its copy is set (Reset of one domain)
     - ``reset_mac``: MAC resets just before a doorbell's first beat, on an
       idle port and amid a preemptable frame

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the preemption protocol at the smallest size at which
requests collide, and ``make model`` runs them. The message model has one
port, a bulk frame of one to six segments whose last segment is full, 60 to 63
bytes or shorter, express frames of one or two segments with two waiting, and
a link one message deep. The CRC is a token that names the frame and the
number of segments it covers, so a value left from another frame is caught.
The receiver reassembles fragments and treats any message that its state does
not expect as an error. The pipeline model follows the builder cycle by cycle
for two ports, with two contexts a port, the staging buffers, the fill cap,
the cut-or-continue cycle and the egress crossings, at a quarter of the
design's word counts. Its MAC side reads a word every 2.875 core cycles
against the design's 2.88. Both check ownership of the contexts, the data and
order of segments, and deadlock, and the pipeline model also bounds the
express wait, which gave the count in Inline latency.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Model
     - States
     - Time
     - Result
   * - ``preemption``
     - 5,338,496
     - 51 s
     - no error
   * - ``segment_pipeline``
     - 4,040,519
     - 43 s
     - no error

These are ``make -C model model`` on the models of commit e46979c with two
threads. ``make -C model model-faults`` plants twelve builder faults, one at a
time, and every one is caught. The rules that writing the models forced are
part of Arbitration and building: the frame's copy of the preempt bit, no cut
where a frame resumes, the resume and error end of a frame closed while it
waits, the frame count, the decision cycle, the framing words beyond the
staging buffer and the cap over every word. Each counterexample is a directed
case of the ``preempt`` run (MC1 to MC6, MC8 and MC9) or of ``reset_host``
(MC7), as the model counterexamples file under ``tests/cases/`` describes.

The models leave out the data bytes and the CRC polynomial, which the bench
checks, the inter-packet gap beyond one gap word after every end, and the
host, core and MAC resets apart from the closing of a frame whose data is late
or whose host side is reset. The pipeline model also leaves out late data, the
delay of the write pointer into the MAC domain, the second pair of ports,
frames longer than three segments, more than one waiting doorbell a port, the
inline and payload buffers, and a full egress crossing, which its single
waiting doorbell never comes near. Its builder takes the ports in turn
alone: the out-of-turn rules for frames that run low and for the one-beat
follow-up, and the limit of three plans ahead of a waiting start, are not
in it, so the express wait that it bounds is that of the turn.
