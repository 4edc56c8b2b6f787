Winterset-TXP design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it to find
faults they could show. Findings R1 to R17 came from that review, and cases C1
to C6 from a second pass over the plan. P1 came from the pipeline model of the
frame builder. E1 to E3 came from the review of ECO 1 (Completion queue in the
specification), given the requirements, the specification and the change
before its RTL was written. F1 to F5 came from the review of the fast grade's
plan, and V1 to V9 from a second review of the grade, given only the
requirements, the specification and the grade's plan, which worked concrete
cases at 0.750 ns (hold at FF, SRAM reads, the crossings at the new clock
ratio, scan shift, the register handshake and the reset of each domain in
mid-traffic). S1 to S5 came from the review of the synchronizer ECO's plan
(release 1.3), which worked its cases against the budgets, at the limits and
across the modes. The review of the compact derivative's plan (release 1.4)
found C1 to C4 of its own table at the end, apart from the second pass's C1
to C6 above. Every fix below is now part of the specification. The last
column names the testbench run, model or check that covers each row, or says
that it is planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 1,519-byte bulk frames keep the crossing full, the
       Terminate falls in lane 7 and the next start follows at once: a gap of
       0 bytes. The same happens after an mCRC and before a resumed fragment.
     - serious
     - The builder writes the gap as idle words under a deficit idle count,
       and every start is in lane 0.
     - gap monitor in every testbench run
   * - R2
     - The builder fills a port's 64-word crossing within the first bulk
       frame, so an express frame waits behind about 63 words (161 ns) and a
       64-byte cut gains almost nothing.
     - serious
     - Preemptable words enter the crossing only while it holds fewer than 16
       words. Express words have no cap. The contended bound is derived from
       the cap.
     - ``preempt``, saturated preemptable traffic
   * - R3
     - With one partial-frame state per queue and a 1 us host latency, a queue
       sends 1,518 bytes per 1.05 us, about 11.6 Gb/s, and one queue a port
       reaches 46 Gb/s in all.
     - serious
     - A per-port in-order table of 6 frames in flight. The single-queue rate
       is stated. The workload uses 16 queues a port at 500 to 1,000 ns.
     - ``workload``, ``bulk`` one-queue case
   * - R4
     - A 1,518-byte frame cut after 640 bytes keeps its running CRC in the
       port's only context, a 200-byte express frame overwrites it, and the
       resumed fragments carry a wrong mCRC and FCS.
     - serious
     - Two contexts a port, preemptable and express.
     - message model (planted fault 2), ``preempt`` case MC2
   * - R5
     - Beats back to back: beat 2 is written to the even macro in the cycle of
       the first slot read, the read slips and the latency reaches 12 with no
       margin.
     - serious
     - The first beat is forwarded from the decoder's register. A read wins a
       collision and the writer holds its beat one cycle. Budget 9 cycles.
     - ``inline_latency``
   * - R6
     - A host reset moves the crossing's write pointer from 37 to 0 while the
       core can still see it. The core reads a mix of bits such as 63 and
       replays 26 stale beats, and the first beat after release can be lost
       in the flush.
     - serious
     - The other side learns of a reset before the owner's pointers move. After
       release the write side stays not ready until the read side has left its
       flush.
     - ``reset_host``, ``reset_core``, ``reset_mac``, each with the pointers
       mid-range
   * - R7
     - An AHB reset after the core toggled its acknowledge leaves request and
       acknowledge unequal: a false request, or a first access that completes
       at once with stale data.
     - serious
     - A four-phase level handshake, idle at reset on both sides. Each side
       waits to see the other low after its own reset.
     - ``reset_ahb``, ``reset_core``
   * - R8
     - Reads with tags 0 to 3 owed, a core reset and the walker end before
       their completions return, and the next descriptor read reuses tag 0 and
       takes stale payload as a descriptor.
     - serious
     - The host side counts completion beats owed and discards exactly that
       many after a core reset.
     - ``reset_core`` with reads owed
   * - R9
     - A host bubble of 3 cycles makes the builder read a slot entry before it
       is written (old bytes under a good FCS). A host reset after beat 2
       leaves a doorbell that never ends and a slot never freed.
     - serious
     - Per-slot beat count and last-beat flag checked before every read, an
       error word when the crossing would run empty, incomplete doorbells
       abandoned on a host reset.
     - ``errors`` host bubbles of 3 and 30 cycles, ``reset_host`` doorbell
       cut after beat 2
   * - R10
     - The macros draw 55 mW on 0.052 mm2. Alternating VDD and VSS bumps give
       each rail one feed per 5,000 um2, about 3.6% drop against 3%.
     - serious
     - A bump array per rail at 50 um, each bump feeding 16 um of M9 strap,
       and the grid sized from a drop analysis of the first placed design.
       The first routed grid still dropped 5.49% and 6.50% at sign-off, so
       the M8 and M9 straps moved from a 21.6 um to a 5.4 um pitch.
     - sign-off drop check of the routed layout: 2.50% on VDD and 2.64% on
       VSS (run record Third whole sign-off run)
   * - R11
     - The unit estimates summed to 42,700 cells at 32 bytes and left out
       placement's buffers, so no setting of the sizing parameter reached
       50,000.
     - serious
     - Estimates redone with placement's buffers. The first synthesis sets
       them. A shortfall corrects the planned size and nothing is added.
     - synthesis, placement and clock-tree counts in the run table
       (``both-mode-hold``, ``balanced-trees``, ``builder-16``)
   * - R12
     - At 16 bytes, four ports of 69-byte frames need 32 core cycles a round
       (28.44 ns) against 28.48 ns on the wire.
     - minor
     - The decision cycle overlaps the segment move. The rate is given by
       frame size at both widths.
     - ``bulk`` minimum inline frames on four ports, at the 32 bytes used
   * - R13
     - The descriptor group's pins are all on one edge, so with R0 and MY they
       cannot face south.
     - minor
     - They face east into the channel shared with payload pair 0.
     - floorplan and scan check in CI
   * - R14
     - A core sized from plain flops grows by 0.073 um2 a flop at the scan
       swap, about 53.3% at 10,000 flops.
     - minor
     - The core is sized with every flop at the scan flop's area.
     - floorplan and scan check's utilization after the swap, in CI
   * - R15
     - Beat 8 of a nine-beat inline doorbell in slot s lands on beat 0 of
       slot s+1.
     - minor
     - The decoder abandons a doorbell that does not end on its expected last
       beat, at most beat 7, and counts it in ``DROP_TOO_LONG``.
     - ``errors`` doorbells of 9 and 12 beats
   * - R16
     - The kit's fake RAM models OR a write into the old word and read X while
       not enabled, and the two-clock register file's model has one clock.
     - minor
     - The project's own model of each of the five macro types.
     - every testbench run on the RTL. Runs on the netlists are planned.
   * - R17
     - Against a link partner that has not completed 802.3br verification,
       every cut frame is lost.
     - minor
     - A preempt bit per port in ``CONTROL``. With it clear, express frames
       still go first at frame boundaries.
     - ``preempt`` with the bit clear on ports 1 and 3, case MC1
   * - C1
     - Reads of two queues of one port alternate, or a completion returns
       before its frame has entered the in-flight table, and completions are
       counted against the wrong frame.
     - serious
     - A frame enters its port's table before its first read, and all reads of
       one frame are issued before those of the next frame of that port.
     - ``bulk`` two queues of one port alternating
   * - C2
     - A bulk frame of two reads starts when its first read is complete, its
       second read returns 500 ns later, and the frame is cut off on the wire.
     - serious
     - A frame of several reads starts only when all earlier reads are
       complete and the last read's data has begun to arrive.
     - ``bulk`` second read 500 ns late
   * - C3
     - After a host reset alone, completions of reads issued before it are
       taken as data for new frames.
     - serious
     - A host-reset epoch in the tag, kept in the core domain. Completions of
       an old epoch are discarded and counted. Owed descriptor reads are
       issued again.
     - ``reset_host`` with old completions after release
   * - C4
     - The rest of a doorbell cut by a core or host reset is decoded as a new
       doorbell.
     - serious
     - The kind is nonzero on first beats and zero on all others. After a core
       or host reset the decoder discards beats until a first beat.
     - ``reset_host``, ``reset_core``, ``errors`` kind 0 beats
   * - C5
     - Setting the preempt bit during a bulk frame makes the builder cut a
       frame that began with SFD, which the receiver cannot reassemble.
     - serious
     - The bit is copied into the preemptable context when a bulk frame starts,
       and the copy chooses the SMD and allows a cut.
     - ``preempt`` bit changed during frames, case MC1
   * - C6
     - A core reset alone drops ``host_req_tvalid`` under a request that the
       controller has not yet taken, against the stream rule that an offered
       beat stays until taken. A controller that has latched it answers a
       request the host side never counted.
     - serious
     - The offered request stays in a host-domain output register until taken
       and is then counted as owed. Only then does ``host_req_tvalid`` stay
       low for the rest of the core reset.
     - ``reset_core`` with a request held on ``host_req``
   * - P1
     - An express doorbell arrives while a preemptable frame with a last
       segment under 60 bytes is in its second move. That segment may not be
       cut off, so ahead of the express start word stand 16 capped words, 3
       end and gap words of the frame before, a start word, 16 staged words,
       the 8 words of that last segment and 2 gap words: 46 words, where the
       contended bound counted 36.
     - serious
     - The contended bound is derived again from the 46 words: 110 core
       cycles at the crossing and 163 ns on the wire at 32 bytes, 118 and 170
       at 16.
     - pipeline model's wait bound, ``preempt`` case MC9
   * - E1
     - The fetch refuses an owed completion's first beat in the cycle after it
       took the previous completion's last beat, and a descriptor completion
       waits for the arrival step. Behind 16 owed one-beat completions an
       inline doorbell is taken in cycle 29, not 16, so the claim that every
       completion beat ahead adds one cycle holds only for completions that
       the fetch takes at once.
     - fault (specification)
     - The RTL stays as changed. The specification gives the fetch's own terms
       for owed completions in Completion queue and Inline latency.
     - decoder probe cases with the owed fetch (29 and 16 cycles exactly)
   * - E2
     - Read as "the tag loads with every first beat", the change overwrites
       the waiting head's tag when a first beat is pushed into the held entry,
       and the fetch takes completion A with the tag of B.
     - remark
     - The head takes its tag from the held entry when a held first beat
       moves up, and from the decode register only when the beat goes
       straight into the head.
     - decoder probe checks first, last, tag and data of every beat; ``bulk``
   * - E3
     - The Verification section still said that the block fails
       ``completion_wait``. With the change the frames behind the 24
       completions reach the wire in 21.5 to 23.4 ns, under 33 ns.
     - remark
     - The run joins the sign-off runs, and the text gives its figures.
     - ``inline_latency`` with ``completion_wait`` folded in
   * - F1
     - The crossings' bounds of 888.9 ps at a 750 ps core clock let two Gray
       steps of the egress write pointer be in flight (count 2 to 3 over an
       880 ps path, 3 to 4 over a 20 ps path 750 ps later, read as Gray 5 with
       4 words written), and the flush flag's one-cycle lead over the
       pointer's clear falls from 0 to -138.9 ps.
     - serious
     - Every bound with ``clk_core`` at either end is derived from the
       grade's period: half of it, 375 ps (Crossings at 0.750 ns).
     - ``scripts/check_crossing_bounds``, seen to fail on the releases'
       bounds at 0.750 ns; the reset runs at 0.750 ns
   * - F2
     - The locked testbench waits in cycles of the package's 0.8889 ns: in
       ``inline_latency`` it expects 88.9 ns of wait where the RTL at
       0.750 ns waits 68.75 ns, and every uncontended frame fails its 5.0 ns
       floor. The word cycles, the contended bound and the preemption sweep
       are fixed for 1.125 GHz.
     - serious
     - One period patch of the testbench, ``fast/bench.patch`` (Fast grade
       testbench).
     - the grade's bench; the same bench at 0.8889 ns on release 1.1, same
       verdicts, figures and mutants
   * - F3
     - The plan's 21 ps gap came from release 1.0's worst path. Release 1.1's
       worst, the ECO 1 decoder path at +49.5 ps, starts 85 ps short.
     - remark
     - Release 1.1's layout timed with the grade's constraints before any
       grade run: -84.9 ps at 208 endpoints, 163 of them in the decoder.
     - run ``fast-on-11`` and ``fast-gap`` (run record Fast grade and
       release 1.2)
   * - F4
     - At about 193 mW the release's grid drops 3.04 to 3.07% on VSS, and
       the drop script held the release's macro powers.
     - serious
     - The drop script reads the limits in use. The grade's grid puts M7 at
       half pitch and widens M6 to 0.416 um, with the same feed points.
     - ``make fast-drop``; the sign-off ``ir`` check (2.41% on VSS in
       ``fast-whole-1``)
   * - F5
     - The egress register files' core pin draws 74% of their clock energy,
       so 2.27 mW, not 2.2 mW.
     - remark
     - 2.3 mW in the grade's limits.
     - ``signoff validate``; the ``ir`` check
   * - V1
     - The plan stated no synchronizer MTBF at 1.333 GHz. The grade takes
       about 135 ps of resolution time from every synchronizer into the core
       domain, and with the RVT scan flop's 21.5 ps time constant at SS a
       synchronizer's MTBF falls into days.
     - serious
     - The grade's 196 synchronizer flops are SLVT (a time constant of about
       10.5 ps at SS) and repair leaves them alone. The specification states
       the MTBF with the figures it rests on (Synchronizers at 1.333 GHz).
     - ``scripts/sync_tau``; ``scripts/crossing_lead`` on the routed grade
   * - V2
     - The SRAMs have typical views only, derated 10%. A real SS macro may be
       57 to 80 ps slower than the model, and the plan gave no budget for
       macro reads at 0.750 ns.
     - remark
     - The grade's worst paths at SS, as estimates: macro read +111.7 ps,
       macro input setup +77.7 ps (run record Fast grade and release 1.2).
       Real macro views must replace the fake ones before the figures stand.
     - an own timing query on ``fast-whole-1``'s parasitics; open until real
       macro views exist
   * - V3
     - A crossing's spread at the reader counts the capturing tree's skew as
       well as the launching tree's. With a bound of three quarters of the
       period, 562.5 - 45 + 80 + 80 + 35 = 712 ps of 750 at the limits.
     - serious
     - The grade's crossing bound is half its period, 375 ps.
     - ``scripts/check_crossing_bounds``; ``scripts/crossing_lead`` on the
       routed grade
   * - V4
     - The figures that the testbench derives from the period (3.42 core
       cycles a MAC word, a contended bound of 126 cycles, wire bounds of 31
       and 159 ns, a sweep of 93 cycles) were stated nowhere, and a cited
       subsection was missing. The pipeline model ran at 2.875 core cycles a
       MAC word.
     - remark
     - The specification's Fast grade section gives the figures and the
       testbench subsection. The pipeline model was not run again at 3.42.
     - the grade's bench; the model at the grade's ratio not run (listed)
   * - V5
     - The grid change had no predicted drop, and M7 at half pitch does
       nothing under the kept M7 bands.
     - remark
     - The grid was judged by the sign-off ``ir`` check on trial layouts, and
       the M6 straps were widened for the bands.
     - the ``ir`` check: 2.41% on VSS
   * - V6
     - Wider M6 and denser M7 straps take signal tracks.
     - remark
     - The grade's layout routes with no violation; M6 and M7 wire lengths
       are in the run record.
     - the sign-off ``routing`` check
   * - V7
     - The ``bulk`` run's host round trip stays 40 to 50 ns (53 to 67 core
       cycles at 0.750 ns), which makes its check stricter. The ``reset_core``
       bound on ``host_rx_tready`` is about 34 ns looser than the interface
       description's, in the locked testbench.
     - remark
     - Left as the locked testbench has them, because the period patch
       changes nothing else.
     - listed in the run record
   * - V8
     - The grade's configuration kept a stale comment, and its frozen table
       left out the supply pins.
     - remark
     - The comment is corrected, and the table also keeps the M9 straps,
       which hold the supply pins and feed points.
     - the ``frozen`` check, 5 of 5 items
   * - V9
     - The mutant 11 answer gave the flag's round trip as about 6 core
       cycles; at 0.750 ns it is about 8.5.
     - remark
     - The answer is corrected; the writer's 17-cycle hold still exceeds it.
     - specification, Verification
   * - S1
     - Read alone, ``CORE_PERIOD_PS`` = 888.9 for release 1.3 looks like
       release 1.1's setting with 888.9 ps bounds, and an edit of the shared
       constraint files would change the database that release 1.1 rebuilds
       from.
     - fault (plan)
     - The constraints stay as released. A set core period halves every
       crossing bound to or from ``clk_core``, and only release 1.3's
       configuration sets it (Synchronizer ECO). The crossing-bounds check
       runs on release 1.3's constraints and prints each bound.
     - ``make eco2-crossing-bounds`` (8 bounds within their limits, 444.45
       ps), seen to fail on the constraints without the period; release
       1.1's DEF rebuilt byte for byte by ``make signoff``
   * - S2
     - A second stage moved beside its first shortens the data path and
       breaks the frozen clock tree: SLVT hold margin 48.7 x 0.95 - 10 -
       skew - t_hold = 36.3 - skew - t_hold ps, with release 1.1's core skew
       up to 31.5 ps.
     - serious
     - No stage moves. Where stage-to-stage hold fails, the smallest hold
       cell is allowed, and its delay comes off the resolution time in the
       MTBF figure.
     - sign-off hold at FF; the MTBF run on release 1.3's layout
   * - S3
     - The frozen table and the goals did not match the change: 195 swaps
       count as resized cells, for which no goal was set, and hold buffers
       legalized among release 1.1's cells would shift neighbours that no
       exception names.
     - serious
     - Every release 1.1 cell is fixed in place during repair, the
       exceptions are generated from the stages and the new cells, and
       ``cells_resized`` has a goal of 195.
     - the ``frozen`` and ``goals`` checks of the whole run
   * - S4
     - The hold work left out the scan hops. In shift each swapped flop also
       drives its chain successor's SI pin, possibly on another leaf; the
       hop's early delay at SS falls from about 81 to 46 ps, leaving about
       5 ps before the SI hold time and clock OCV.
     - serious
     - Hold is timed and repaired on every path into and out of the swapped
       flops at SS, TT and FF in both modes, with a hold cell on the SI
       branch for a scan hop.
     - sign-off hold in shift at every corner; the scan shift simulation of
       every chain on the routed netlist
   * - S5
     - The plan stated release 1.1's MTBF as 4.6 days; 3.9e5 s is 4.5 days.
     - remark
     - The specification, the README and the run records say 4.5 days.
     - the specification's figure, from run ``crossings-mtbf-eco1-ss``

The second review of the grade also worked these cases and found no fault:
hold at FF with a faster threshold mix (about 6 to 7% of cell area in hold
buffers by its estimate, against 2.26% on the grade's layout), scan shift
(only the reset bound follows the core period), reads of the two-clock
register files (a read follows its write by at least 1.53 ns), the
qualified data of the crossings, the register handshake (a request reaches
the core within 7.4 ns of a reset edge, inside the 11.25 ns settle window),
the reset of each domain in mid-traffic (the egress writer leaves at least
25.5 ns after its flag against a round trip of at most 11.1 ns), the egress
fill cap and levels, which count words and core cycles, and the rates of the
builder, the fetch and the workload, which all gain margin at 0.750 ns.

Compact derivative (release 1.4)
--------------------------------

The plan of the compact derivative was reviewed before its first layout, given
the requirements, the specification, the chip's allotment and the plan. Its
findings are C1 to C4 of this table; they are not the second pass's C1 to C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The limits and the floorplan targets were stated loosely. The
       release's floorplan rounds the core up to the site grid and an even
       row count; on the allotment that gives a die over 47,870 um2 (one more
       row pair makes 47,962.5 um2). A floorplan check that read the die and
       the utilization target from the flow's own settings would pass any
       outline that the flow was set to.
     - serious
     - The outline is rounded down at each step (624 rows, 5,050 sites, die
       277.020 by 172.800 um, 47,869.1 um2). The floorplan check takes the
       die area from the locked limits' ``die_area_um2`` goal and the
       utilization floor (65.4%) from the specification's section Compact
       derivative, never from the flow's settings, and checks the row count
       and the pin order.
     - ``make compact-floorplan-check`` on 1.4's routed layout, and its
       probe, which must fail on a copy of the placed layout one row taller;
       the ``die_area_um2`` goal of the whole run
   * - C2
     - Shared floorplan, pin and grid scripts would put the released layouts
       at risk: any edit for the new outline to ``flow/floorplan.tcl`` or
       ``flow/pdn.tcl`` changes release 1.0's database, from which 1.1 and
       1.3 are ECOs and whose outline 1.2 takes, and nothing would show it
       until a release was rebuilt.
     - serious
     - The derivative has its own floorplan, pin and grid scripts
       (``flow/compact_floorplan.tcl``, ``flow/compact_pdn.tcl``), chosen by
       make variables whose defaults are the release's scripts. Only stages
       that run unchanged are shared, through settings
       (``flow/grade_compact.tcl``). ``make signoff`` compares each rebuilt
       routed DEF of 1.0 to 1.3 by checksum with the one that its release
       signed off (``runs/released_defs.sha256``) and fails on a difference.
     - the checksum step of ``make signoff`` from a clean checkout
   * - C3
     - The drop estimate scaled the die average: with the same power on four
       fifths of the area, release 1.3's 2.64% on VSS and 2.50% on VDD
       become about 3.3% and 3.1%, so both rails are at risk, and the grid
       cannot be sized from a scaled figure.
     - serious
     - The first placement is analysed with release 1.3's grid and the
       limits' macro powers on both rails before the grid is sized, the
       bump arrays placed again on the new outline; the grid is then sized
       from that analysis and the first layout's sign-off drop, with the
       fast grade's steps available and no via stack from M8 to M6 inside a
       kept band.
     - ``make compact-drop``; the sign-off ``ir`` check on the first layout
       and on 1.4's (run record Compact derivative, Power grid)
   * - C4
     - Reading the pin order from release 1.3's routed DEF made ``make
       compact`` wait for three full builds (1.0, then ECO 1, then ECO 2),
       and a clean build of the derivative alone could not start.
     - moderate
     - A committed pin-order table (``compact/pin_order.tsv``) lists every
       signal port, its edge and its place; ``scripts/pin_order`` generated
       it once from 1.3's routed DEF and the table says so. ``make compact``
       reads only the table. The sign-off run's ``[frozen]`` table still
       compares ports and pin order with 1.3's routed DEF.
     - CI's run of the derivative's floorplan through placement in a fresh
       clone; the floorplan check's pin-order items; ``frozen`` in the
       whole run
