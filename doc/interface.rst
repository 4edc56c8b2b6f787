Winterset-TXP interface
=======================

Winterset-TXP is the transmit path of a four-port 25GbE NIC. The host rings
doorbells on a 256-bit AXI4-Stream. An inline doorbell carries a whole frame of
up to 256 bytes, which leaves as express traffic. A bulk doorbell advances one
of 256 send queues, and the block then reads the queue's descriptors and
payload from host memory over a 128-bit request stream, with completions
returning on the inbound stream. Each Ethernet port leaves as a 72-bit
25GMII-style stream (64 data bits, 8 control bits), and an express frame can
cut a bulk frame under IEEE 802.3br preemption. Configuration and counters are
on a 32-bit AHB-Lite slave.

This document gives what you see at the ports and registers. The design, its
budgets and the derivation of the latency bounds are in the Winterset-TXP
specification.

Clocks and resets
-----------------

The four functional clocks are asynchronous to each other. Every input and
output except clocks, resets and scan is registered at the block edge in its
own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock port
     - Period
     - Reset port
     - Ports in the domain
   * - ``clk_core``
     - 0.8889 ns
     - ``rst_core_n``
     - none (decode, fetch, arbiter, builder and registers)
   * - ``clk_host``
     - 1.000 ns
     - ``rst_host_n``
     - ``host_rx_*``, ``host_req_*``
   * - ``clk_mac``
     - 2.560 ns
     - ``rst_mac_n``
     - ``eth0_*`` to ``eth3_*``
   * - ``clk_ahb``
     - 2.000 ns
     - ``rst_ahb_n``
     - ``ahb_*``

In the scan shift mode one 200 MHz clock (5.000 ns) drives all four clock
ports and ``scan_en`` is high.

The reset ports are active low and asynchronous to the block. In the reset
sequences below, edge A is the first rising edge of the domain's clock at which
its reset port is sampled low, and edge R the first at which it is sampled
high again. The domain's synchronized reset is high from edge A+1 to edge R+1,
so its registers take their reset values at edges A+2 to R+1 and first update
normally at edge R+2. A port's ready or valid output is a register like any
other, so a handshake can still complete at edge A+2 with the value the
register took at A+1. What such a handshake transfers is dropped with the rest
of the domain's work, as the reset sequences give. Another domain learns of
the reset within 4 of its own clock edges after edge A+1, and of the release
within 4 of its own edges after edge R+1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``, ``clk_host``, ``clk_mac``, ``clk_ahb``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_host_n``, ``rst_mac_n``, ``rst_ahb_n``
     - in
     - 1
     -
     - resets, active low
   * - ``host_rx_tdata``
     - in
     - 256
     - ``clk_host``
     - inbound beat data
   * - ``host_rx_tkeep``
     - in
     - 32
     - ``clk_host``
     - byte enables, carried and ignored
   * - ``host_rx_tlast``
     - in
     - 1
     - ``clk_host``
     - last beat of a packet
   * - ``host_rx_tuser``
     - in
     - 31
     - ``clk_host``
     - packet kind, queue, tag and length (first beat)
   * - ``host_rx_tvalid``
     - in
     - 1
     - ``clk_host``
     - beat valid
   * - ``host_rx_tready``
     - out
     - 1
     - ``clk_host``
     - block takes the beat
   * - ``host_req_tdata``
     - out
     - 128
     - ``clk_host``
     - read request
   * - ``host_req_tvalid``
     - out
     - 1
     - ``clk_host``
     - request valid
   * - ``host_req_tready``
     - in
     - 1
     - ``clk_host``
     - controller takes the request
   * - ``ethP_txd`` (P = 0 to 3)
     - out
     - 64
     - ``clk_mac``
     - lane k in bits [8k+7:8k]
   * - ``ethP_txc`` (P = 0 to 3)
     - out
     - 8
     - ``clk_mac``
     - bit k set marks lane k as a control character
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1
     - ``clk_ahb``
     - AHB-Lite slave select, bus ready, write
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_ahb``
     - byte address, bits [11:2] select the register
   * - ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``
     - in
     - 2, 3, 3, 4
     - ``clk_ahb``
     - transfer type. Size, burst and protection are ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_ahb``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_ahb``
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``clk_ahb``
     - transfer done, error response
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan
     - 16 chains, with ``scan_out`` low until the chains are stitched

Host inbound stream
-------------------

The inbound stream follows AXI4-Stream: a beat is transferred at a
``clk_host`` edge at which ``host_rx_tvalid`` and ``host_rx_tready`` are both
high, and a packet ends with the beat that has ``host_rx_tlast`` set. The
first beat of a packet carries the packet's fields in ``host_rx_tuser``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 1 inline doorbell, 2 bulk doorbell, 3 completion. Every first beat
       carries a nonzero kind and every other beat carries 0.
   * - [9:2]
     - queue
     - send queue of a doorbell. Queue q belongs to port q[1:0].
   * - [17:10]
     - tag
     - tag of the request that a completion answers, equal to that
       request's bits [87:80] (epoch and sequence)
   * - [29:18]
     - length
     - frame data length of an inline doorbell, in bytes
   * - [30]
     - reserved
     - driven 0, ignored

Fields that a kind does not use are ignored, and so is ``host_rx_tuser`` on
every beat but the first, apart from the kind. ``host_rx_tkeep`` is ignored
throughout. Byte k of a beat is ``host_rx_tdata[8k+7:8k]``.

The block takes packets strictly in stream order. A beat that should start a
packet but carries kind 0 is discarded on its own, and the block looks for a
first beat again at the next beat. After a core or host reset the block
discards beats in the same way until a beat with a nonzero kind, so the rest
of a packet cut by the reset is never taken as a new one. In the middle of a
packet the kind is not checked and packet boundaries come from
``host_rx_tlast``.

Inline doorbell
~~~~~~~~~~~~~~~

An inline doorbell of length L carries the frame's data bytes without FCS in
exactly ceil(L/32) beats. Byte 0 (the first byte of the destination address)
is byte 0 of the first beat. The block appends the FCS. L must be 60 to 256.
The doorbell takes one of 16 inline slots, and the host keeps a credit per
slot, returned through ``INLINE_FREED``. The first row of the table below that
applies to a doorbell decides its outcome.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Doorbell
     - Outcome
   * - L outside 60 to 256
     - Discarded to ``host_rx_tlast``, no slot taken, ``DROP_BAD_LENGTH`` + 1.
   * - No free slot when the first beat is decoded
     - Discarded to ``host_rx_tlast``, ``DROP_NO_SLOT`` + 1.
   * - ``host_rx_tlast`` before beat ceil(L/32) - 1
     - If the frame has started on the wire it ends with an error word,
       otherwise it is dropped. ``FRAMES_ERROR`` of its port + 1 either way.
   * - No ``host_rx_tlast`` on beat ceil(L/32) - 1
     - The rest is discarded to ``host_rx_tlast``, ``DROP_TOO_LONG`` + 1. If
       the frame has started it ends with an error word, otherwise it is
       dropped. ``FRAMES_ERROR`` of its port + 1 either way. A doorbell of
       nine beats or more always falls under this rule.
   * - A beat that the frame needs on the wire has not arrived in time
     - The frame ends with an error word, ``FRAMES_ERROR`` + 1, and the rest
       of the doorbell is discarded when it arrives.

The frame may start on the wire before its last beat arrives. A slot is freed
once its frame has ended (sent, error-ended or dropped) and the doorbell's last
beat has arrived or the doorbell has been abandoned.

Bulk doorbell
~~~~~~~~~~~~~

A bulk doorbell is one beat with ``host_rx_tlast`` set. ``host_rx_tdata[15:0]``
is the queue's new producer index, free-running over 16 bits. Any further
beats up to ``host_rx_tlast`` are discarded. The queue then has
(producer - consumer) mod 2^16 descriptors to send, and the host must keep
that number at most 2^RING_LOG2 and must never move the producer index
backwards. A core reset sets both indices of every queue to 0.

Completion
~~~~~~~~~~

A completion carries the data of one request in ceil(n/32) beats, where n is
the request's length, packed from byte 0 of the first beat, with
``host_rx_tlast`` on the last. Bytes past n in the last beat are ignored.
Completions return in request order, and the controller must give each
completion exactly that number of beats. The block checks each completion's
tag against the oldest request still owed, in the order of the table below.
Because the epoch has two bits, the controller must not deliver a completion
of a request issued three or more host resets earlier.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Completion
     - Outcome
   * - Tag epoch differs from the current host-reset epoch
     - Discarded to ``host_rx_tlast``, ``CPL_STALE`` + 1 for each beat.
   * - Current epoch, but no request owed or the tag differs from the oldest
       owed request's
     - Discarded to ``host_rx_tlast``, ``CPL_TAG_ERRORS`` + 1. The owed
       request stays owed.
   * - Tag equals the oldest owed request's
     - Taken as that request's data.

Host requests
-------------

Each request is one beat on ``host_req_tdata``, transferred at a ``clk_host``
edge at which ``host_req_tvalid`` and ``host_req_tready`` are both high. Once
offered, a request stays on the port unchanged until it is taken, except when
the host domain is reset.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - address
     - host byte address
   * - [79:64]
     - length
     - bytes: 16 for a descriptor, 1 to 512 for payload
   * - [85:80]
     - sequence
     - +1 for every request the core forms, wraps at 64, 0 after a core
       reset. A request dropped by a host reset leaves a gap.
   * - [87:86]
     - epoch
     - host-reset epoch, +1 at every host reset, 0 after a core reset
   * - [88]
     - kind
     - 0 descriptor, 1 payload
   * - [127:89]
     -
     - 0

The descriptor of index i of queue q is read at RING_BASE + q * 2^RING_LOG2 *
16 + (i mod 2^RING_LOG2) * 16. The block reads each descriptor once, in index
order within its queue, unless a host reset makes it read it again. It holds
at most one descriptor a queue ahead of the frame in progress.

.. list-table:: Descriptor, 16 bytes, little-endian in bytes 0 to 15 of the completion
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - payload address
     - host byte address of frame data byte 0, any alignment
   * - [79:64]
     - length
     - frame data length L without FCS, 60 to 1518. Any other value: the
       descriptor is skipped and ``DROP_BAD_LENGTH`` + 1.
   * - [127:80]
     - reserved
     - ignored

A frame of L bytes at payload address P is read as ceil(L/512) payload
requests in order, request j at P + 512j with length min(512, L - 512j). All
reads of one frame are issued before any read of the next frame of the same
port. Reads of different ports interleave in any order.

Egress stream
-------------

Each port sends one 72-bit word per ``clk_mac`` cycle. Lane k of a word is
``txd[8k+7:8k]`` with control flag ``txc[k]``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Word
     - txc
     - Lanes 0 to 7
   * - idle
     - FF
     - 07 in every lane
   * - start
     - 01
     - FB, 55, 55, 55, 55, 55, 55, SFD or SMD
   * - continuation start
     - 01
     - FB, 55, 55, 55, 55, 55, SMD-Cn, fragment count code
   * - data
     - 00
     - frame bytes, in order
   * - terminate
     - set from the Terminate lane up
     - last data, FCS or mCRC bytes, then FD in the next lane, then 07 in the
       remaining lanes
   * - error
     - FF
     - FE in every lane

Frame data byte 0 is lane 0 of the word after the start word, and a
continuation fragment's first byte is lane 0 of the word after its
continuation start word. The terminate character follows the last FCS or mCRC
byte directly, in the same word or in lane 0 of the next. An error word
replaces the rest of a frame, with no FCS, and is counted in ``FRAMES_ERROR``
of the port. An idle word never appears between a start word and the frame's
terminate or error word.

.. list-table:: Start and fragment codes (hex)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Code
     - 0
     - 1
     - 2
     - 3
   * - SMD-Sn, start of preemptable frame n
     - E6
     - 4C
     - 7F
     - B3
   * - SMD-Cn, continuation of preemptable frame n
     - 61
     - 52
     - 9E
     - 2A
   * - fragment count code
     - E6
     - 4C
     - 7F
     - B3

SFD and SMD-E are both D5.

FCS and mCRC
~~~~~~~~~~~~

The FCS is the IEEE 802.3 CRC-32 (reflected, initial value FFFFFFFF, final
complement) over all data bytes of the frame, and its 32-bit value F is sent
as F[7:0], F[15:8], F[23:16], F[31:24]. A fragment that is cut ends with the
mCRC, M = F' XOR 0000FFFF, where F' is the FCS computed over every data byte of
the frame sent so far in all of its fragments. M is sent in the same byte
order. The last fragment of a cut frame ends with the FCS of the whole frame.

Express, bulk and preemption
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An inline doorbell's frame is express and always starts with SMD-E. A bulk
frame copies its port's ``CONTROL`` preempt bit when its start word is
written. With the copy set, the frame is preemptable: it starts with SMD-Sn,
where n is the number of preemptable frames the port has started since the
last core reset, mod 4, and it may be cut. With the copy clear it starts with
SFD and is never cut. Changing the bit affects only bulk frames that start
afterwards.

A preemptable frame is cut only at frame data offset 64m (m at least 1), only
when at least 60 data bytes remain after that offset, and only when an express
frame is waiting for the port. Which of the offsets that meet these rules is
used depends on when the express frame became ready, so you should check cut
positions against the rules and the latency bounds rather than predict them.
After a cut, the port sends every express frame that is waiting, including
those that arrive meanwhile, and then resumes the cut frame with a continuation
fragment. Continuation fragments carry SMD-Cn with the frame's n and a
fragment count of 0 for the first continuation, advancing by 1 mod 4 for each
further one. A fragment that is resumed may be cut again under the same rules.

Frames of one port leave in this order:

* express frames in the order of their doorbells' first beats, ahead of any
  bulk frame that has not started.
* bulk frames in the order in which they entered the port's table of frames in
  flight, which is the order of their first payload reads. A bulk frame whose
  data has not yet arrived holds back the bulk frames behind it.

Each queue's frames leave in descriptor order. The order between frames of
different queues of one port is free. Ports are independent.

Inter-packet gap
~~~~~~~~~~~~~~~~

Every start word and continuation start word is a whole word, so frames start
in lane 0. The gap g between two packets or fragments is counted in lanes from
the Terminate (inclusive) to the next start (exclusive). After an error word
the gap is counted from lane 0 of the error word. With the Terminate in lane t
the reachable gaps are (8 - t) + 8k for k idle words.

Each port keeps a deficit idle count d from 0 to 3, cleared by a core reset.
Let g_low be the largest reachable gap not above 12 and g_high the smallest
not below 12. The builder uses g_low and adds 12 - g_low to d if the result
is at most 3, and otherwise uses g_high and sets d to max(0, d - (g_high -
12)). This gives:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Terminate lane t
     - Gap used
     - New d
   * - 0 (and error word)
     - 16
     - 0
   * - 1
     - 15
     - max(0, d - 3)
   * - 2
     - 14
     - max(0, d - 2)
   * - 3
     - 13
     - max(0, d - 1)
   * - 4
     - 12
     - d
   * - 5
     - 11 if d <= 2, else 19
     - d + 1, else 0
   * - 6
     - 10 if d <= 1, else 18
     - d + 2, else 0
   * - 7
     - 9 if d = 0, else 17
     - 3, else 0

A frame of L data bytes ends with t = (L + 4) mod 8, and a cut fragment with t
= 4. The port adds idle words whenever its crossing is empty, so a gap can be
longer than the table gives. The gap monitor checks two invariants on each
port: every gap is at least 9, and the running sum of (g - 12) over all gaps
is never below -3. The monitor restarts the sum at 0 after a core or MAC reset
and does not measure a gap that spans such a reset.

Register map
------------

Registers are 32-bit words selected by ``ahb_haddr[11:2]``. A transfer is
taken at a ``clk_ahb`` edge at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all high. Every transfer is a word access whatever
``ahb_hsize`` says, ``ahb_haddr[1:0]``, ``ahb_hburst`` and ``ahb_hprot`` are
ignored, and IDLE and BUSY transfers get a zero-wait OKAY. Writes to read-only
registers and to unmapped addresses are ignored, unmapped addresses and unused
bits read 0, and every response is OKAY except while the core is in reset.

Each access crosses to the core domain and back, so the data phase has wait
states, at most 16 of them. A write is applied before its data phase ends, so
a read that follows sees it. An ERROR response takes the usual two cycles
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high), with
``ahb_hrdata`` 0 in its second cycle.

.. list-table::
   :header-rows: 1
   :widths: 11 20 7 13 49

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x54585001
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [3:0] preempt bit of each port (802.3br preemption active)
   * - 0x008
     - ``RING_LOG2``
     - RW
     - 8
     - [3:0] log2 of descriptors per queue ring. A write whose 32-bit value
       is outside 1 to 8 is ignored.
   * - 0x010
     - ``RING_BASE_LO``
     - RW
     - 0
     - descriptor ring base [31:4]. Bits [3:0] read 0
   * - 0x014
     - ``RING_BASE_HI``
     - RW
     - 0
     - descriptor ring base [63:32]
   * - 0x018
     - ``STATUS``
     - RO
     - 0x3D
     - [0] queue-state clearing after a core reset, [1] host domain in reset
       or its crossing not yet flushed, [5:2] MAC side of port 0 to 3 in reset
       or not yet flushed. A core reset also sets [5:2] until the egress
       crossings leave its flush, which is before [0] clears, and does not
       set [1].
   * - 0x020
     - ``INLINE_FREE``
     - RO
     - 0xFFFF
     - [15:0] one bit per inline slot, set when the slot is free
   * - 0x024
     - ``INLINE_FREED``
     - RO
     - 0
     - slots freed since the last core reset, wraps
   * - 0x028
     - ``INLINE_LATENCY``
     - RO
     - 0
     - [7:0] last, [15:8] maximum, [31:16] number of express frames measured.
       Last and maximum saturate at 255, the number wraps.
   * - 0x030
     - ``DROP_NO_SLOT``
     - RO
     - 0
     - inline doorbells with no free slot
   * - 0x034
     - ``DROP_TOO_LONG``
     - RO
     - 0
     - inline doorbells longer than their length
   * - 0x038
     - ``DROP_BAD_LENGTH``
     - RO
     - 0
     - inline doorbells and descriptors with a length out of range
   * - 0x03C
     - ``CPL_TAG_ERRORS``
     - RO
     - 0
     - completions discarded for a wrong tag
   * - 0x040 + 16p
     - ``FRAMES_SENT[p]``
     - RO
     - 0
     - frames of port p ended with their FCS
   * - 0x044 + 16p
     - ``FRAMES_ERROR[p]``
     - RO
     - 0
     - error words on port p, and frames of port p dropped before they
       started because a host reset cut them or their inline doorbell ended
       early or too late
   * - 0x048 + 16p
     - ``MAC_DROPS[p]``
     - RO
     - 0
     - frames of port p lost to a MAC reset
   * - 0x04C + 16p
     - ``PREEMPTIONS[p]``
     - RO
     - 0
     - cuts made on port p, counted as the fragment's mCRC is written into
       the egress crossing, so a cut whose fragment a MAC reset drops still
       counts
   * - 0x080
     - ``CPL_STALE``
     - RO
     - 0
     - completion beats discarded for an old epoch

Counters are 32 bits, wrap, live in the core domain and are cleared only by a
core reset. A frame is counted in ``FRAMES_SENT[p]`` only once the port has
sent its terminate word, and an error word counts in ``FRAMES_ERROR[p]`` only
once the port has sent it, so a frame lost to a MAC reset is counted in
``MAC_DROPS[p]`` and in neither ``FRAMES_SENT[p]`` nor ``FRAMES_ERROR[p]``. ``INLINE_LATENCY`` measures
every express frame whose first data word is written into its port's egress
crossing, one that a MAC reset then drops included. It counts core cycles from
the edge at which the decoder takes the doorbell's first beat from the host
crossing to the edge at which that word is written. The three fields of one
read come from one measurement.

Reset at the ports
------------------

Each domain's reset is described alone, with the other three domains running.
Edges are counted as in Clocks and resets.

Host reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``clk_host`` edge
     - Seen at the ports
   * - A to A+2
     - A beat or request can still be transferred, the last one at edge A+2
       with the ready or valid value registered at A+1. Such a beat is
       discarded with the crossing's contents. Such a request was formed
       before the core learned of the reset, so it carries the old epoch and
       the next sequence number. It counts as lost: a completion for it is
       discarded as stale, and a descriptor read is issued again after the
       reset with the new epoch.
   * - A+3 to R+1
     - ``host_rx_tready`` and ``host_req_tvalid`` are low after edge A+2, so
       no transfer completes on either host port. A request that was offered
       and not taken is withdrawn.
   * - within 4 ``clk_core`` edges of A+1
     - ``STATUS[1]`` reads 1. The core discards every inbound beat it has not
       yet read from the crossing, including beats transferred up to edge A+2.
       It advances the epoch and closes every bulk frame still owed data: a
       frame on the wire ends with an error word, one not started is dropped,
       and both count in ``FRAMES_ERROR``. An inline doorbell still missing
       beats frees its slot, or ends with an error word if its frame has
       started. Bulk frames whose data has all arrived, doorbells received
       whole, queue indices and prefetched descriptors are kept.
   * - R+2
     - Host registers update normally. The host side of the inbound crossing
       holds its flush for 9 ``clk_host`` cycles and then waits for the
       core side to leave its flush. ``host_rx_tready`` rises within 24
       ``clk_host`` edges after R (21 edges after the reset port rose in a
       simulation of the host crossing alone, after a reset of 3 cycles).
       The core reissues its outstanding descriptor reads, in their order,
       with the new epoch, ahead of any new request.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Seen at the ports
   * - ``clk_core`` A+1
     - Core in reset. Every inline slot, queue state and frame in flight is
       lost.
   * - up to the 5th ``clk_host`` edge after core A+1
     - The last beat can be transferred at this edge, and ``host_rx_tready``
       is low after it. Beats transferred after core edge A+1 are discarded,
       with every beat the core had not read. A request being offered on
       ``host_req`` stays offered until the controller takes it, and
       ``host_req_tvalid`` then stays low.
   * - within 4 ``clk_mac`` edges of core A+1
     - Each port drops the words in its crossing. A port in the middle of a
       frame sends one error word, then idle words. No counter records it,
       since the counters are being reset.
   * - within 4 ``clk_ahb`` edges of core A+1
     - AHB transfers get an ERROR response, including one whose data phase is
       waiting for the core.
   * - ``clk_core`` R+2
     - Core registers start from their reset values. The core clears its
       queue state for 256 ``clk_core`` cycles, with ``STATUS[0]`` set, and
       the clearing ends at core edge R+257.
   * - within 4 ``clk_ahb`` edges after the core side is ready
     - AHB transfers get OKAY again (about 3 edges). The core side is ready
       at core edge R+2 after a reset in which its synchronized reset was
       high for 15 ``clk_core`` cycles or more, and at core edge R+17 after a
       shorter one, and in either case only once it sees no request raised
       from the AHB side.
   * - up to the 5th ``clk_host`` edge after the clearing ends
     - ``host_rx_tready`` rises (2 to 3 edges after it in a simulation of the
       host crossing alone).

The host side counts the completion beats owed to every request that the
controller took before or during the core reset, the one held on ``host_req``
included. After the reset it discards the beats of completion packets (first
beat kind 3) until that count is used up, and passes doorbells through, so no
completion of an old request reaches the core. New requests start again at
sequence 0 and epoch 0. The count is cleared when both reset ports are low
together for at least 8 ``clk_host`` cycles, as they must be at power-up. A
shorter overlap leaves the count as it was. The controller must owe no
completion whenever both domains are in reset at once.

An AHB transfer taken in the 4 ``clk_ahb`` edges around core edge A+1, or
around the point at which the core side is ready again, can get either
response. A transfer that gets ERROR has no effect,
since every register it could reach is reset.

MAC reset
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``clk_mac`` edge
     - Seen at the ports
   * - A+2
     - All four ``ethP`` ports, which share the MAC clock and reset, send idle
       words until after R+2. A frame on the
       wire is cut off without a terminate or error word.
   * - within 4 ``clk_core`` edges of A+1
     - ``STATUS[5:2]`` read 1. For each port, every frame with words written
       into the crossing and not all sent is dropped and counted once in
       ``MAC_DROPS[p]``, including a preempted frame with a fragment already
       sent and the frame whose words the builder was writing. Other frames
       wait: inline doorbells keep their slots and bulk frames stay in their
       tables.
   * - R+2 onwards
     - Idle words until the core side has left its flush, then traffic
       resumes with a start word in lane 0. The MAC side holds its sent pointer
       for 8 ``clk_mac`` cycles after R+1 and leaves its flush first. The
       core side leaves after it, once it has also held its pointer for 32
       ``clk_core`` cycles and walked the unsent words (up to 64), both
       counted from the time it learned of the reset. After resets of 1 to 4
       ``clk_mac`` cycles, a simulation of the port crossing alone saw the
       core side leave its flush 45 to 68 ``clk_core`` cycles after the
       reset port rose.

AHB reset
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - ``clk_ahb`` edge
     - Seen at the ports
   * - A+2 to R+1
     - ``ahb_hreadyout`` 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0. Transfers are
       ignored.
   * - during the reset
     - An access already handed to the core completes there: a write takes
       effect, the data of a read is dropped. Register contents are kept.
   * - R+2
     - A transfer taken at R+2 or later is held with wait states, at most 16
       as for every transfer, until the core side is idle, then completes
       normally.

Traffic on the other ports is not affected by an AHB reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - Inline slot write and builder read of the same slot macro in one cycle
     - The read goes first and the write is held one cycle. The builder reads
       a beat only after it has been written. No visible effect beyond the
       latency bounds.
   * - Completion write and builder read of one payload buffer in one cycle
     - The read goes first and the write is held one cycle. Completions are
       never refused for it.
   * - Slot freed and slot requested in one cycle
     - The freed slot can be given out from the next cycle. If it was the only
       one, the doorbell is dropped with ``DROP_NO_SLOT``.
   * - Bulk doorbell and completion for one queue
     - Taken in stream order. Each sees the effect of every packet ahead of
       it.
   * - Producer update from a doorbell and consumer update from the fetch on
       one queue in one cycle
     - Both take effect. The order is free.
   * - Two units counting ``DROP_BAD_LENGTH`` in one cycle
     - Both counts are added.
   * - Counter read and counter increment in one cycle
     - The read returns the value before or after the increment. The order
       is free and no increment is lost.
   * - Read of ``STATUS``, ``INLINE_FREE`` or ``INLINE_LATENCY`` during
       traffic
     - The value of one core cycle, with every field of the register taken in
       that cycle.
   * - ``CONTROL`` write during a bulk frame
     - The frame keeps its copy. The new bit applies to bulk frames that start
       later.
   * - ``RING_BASE_*`` or ``RING_LOG2`` write with descriptors pending
     - Each descriptor read uses the values current when its address is
       formed, so pending reads can use either. Write these registers only
       while every queue is empty and no read is owed.
   * - Bulk and express frame on one port
     - Express first at frame boundaries. A preemptable frame is cut at the
       next allowed offset and resumes after every waiting express frame. A
       frame with its copy clear finishes first.
   * - Two queues of one port
     - Each queue in descriptor order, the order between them free. All reads
       of one frame are issued before the next frame's, and completions count
       against the frames in that order.
   * - A completion that arrives before its frame entered the port's table
     - Cannot happen: a frame enters its port's table before its first read
       is issued.
   * - A host, core, MAC or AHB reset against a transfer
     - As given in Reset at the ports.
   * - An access in the first cycle after a reset ends
     - A beat offered on ``host_rx`` waits for ``host_rx_tready``. An AHB
       transfer is held with wait states (AHB reset) or gets ERROR or OKAY as
       given for the core reset window.
