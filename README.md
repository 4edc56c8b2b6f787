# Winterset-TXP

Winterset-TXP is the transmit inline descriptor packer of a four-port 25GbE
low-latency NIC. The host rings doorbells on a 256-bit AXI4-Stream. An inline
doorbell carries a whole frame of up to 256 bytes and leaves as express
traffic. A bulk doorbell advances one of 256 send queues, whose descriptors
and payload the block reads over a 128-bit request stream. One frame builder
serves four 72-bit egress streams and cuts a bulk frame at a 64-byte boundary
for an express frame (IEEE 802.3br). It is one flat ASAP7 block, `txp`, with
22 SRAM macros, four asynchronous clocks (core 1.125 GHz, host 1.0 GHz, MAC
390.625 MHz, AHB-Lite 500 MHz) and a scan shift mode. Release 1.8 is the
1.125 GHz product and replaces release 1.7: it mends three faults of release
1.7's source. Release 1.7 mended two faults that release 1.6's source shows
at 16 bytes of builder width, release 1.6 two faults of release 1.5's source,
and release 1.5 seven faults of the source that releases 1.1 to 1.4 share;
releases 1.5 to 1.8 are each laid out afresh on release 1.3's outline and
pins.
Release 1.2 is the fast grade, with the core clock at 1.333 GHz on the same
outline and pins, and release 1.4 a compact derivative on an outline of
277.020 by 172.800 um (47,869 um2); both carry the seven faults.

![Floorplan of release 1.8](doc/floorplan.png)

The floorplan of release 1.8, from its routed layout with the wiring and fill
cells hidden (`make floorplan-picture`): the 22 SRAM macros in teal, named by
role (`rx 0` to `rx 4` the host crossing on the west edge, `desc`, `state`
and `index` the descriptor group, `p0` to `p3` the payload pairs, `inline
even` and `inline odd` the inline slots, `eg 0` to `eg 3` the egress
crossings on the east edge), the placed cells in grey, and the three M7
bands of 33.664 um that the floorplan keeps for the chip's receive-path
buses, in red. Releases 1.0 to 1.3 have the same macro places and bands.

![Routed layout of release 1.2](doc/layout_fast.png)

![Floorplan of release 1.4](doc/floorplan_compact.png)

The floorplan of release 1.4, the compact derivative, drawn the same way
from its placed layout (with `doc/layout_compact.png`): facing payload pairs with one channel a port, the
descriptor macro alone at the west end of the north row, the state and
index macros in the south-west corner, and the three M7 bands of 30.272 um
at their places on this outline.

The routed layout of release 1.2, the fast grade; that of release 1.8 is
`doc/layout.png` (`make picture`), and those of releases 1.3 and 1.1 are
`doc/layout_eco2.png` and `doc/layout_eco1.png`. The pictures of releases
1.0 to 1.4 were drawn by the make targets of commit 37a9f07, and those of
releases 1.5, 1.6 and 1.7 are the same files at commits 83806b1, e9129cd and
280a27d.

## Releases

The repository holds no tags, so releases are named by commit.

**Release 1.8: SIGNOFF PASS. It replaces release 1.7 as the 1.125 GHz
product.** Release 1.8 mends three faults of release 1.7's source (table
below), in the RTL that both widths share, and is laid out once, afresh from
synthesis to GDS (`make finish`, in `build/txp`), in the same way as
releases 1.5 to 1.7 and on the same place on the chip (specification,
Release 1.8 layout; run record Release 1.8). No ECO or metal change of an
earlier release is used. Its source is release 1.7's with
`mend/guard_bench.patch` and `mend/guard_rtl.patch`, `mend/lead_bench.patch`
and `mend/lead_rtl.patch`, then `mend/flush_bench.patch` and
`mend/flush_rtl.patch`, copied into `build/txp/src` by `make src`. Its
configuration is release 1.7's, `signoff/txp_mend.toml`, with the frozen
table against release 1.3's routed DEF and one more crossing listed, the
MAC domain's reset into the core. Release 1.8 is the code, flow and
configuration of commit ee8f461, with the layout that its flow made
(routed DEF sha256 953cc605...). The whole sign-off run `turn-whole-1`
(`signoff run signoff/txp_mend.toml -j 11 --record`, both modes, SS, TT and
FF, 40 minutes) ended:

    SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table 5 of 5 against release 1.3, setup +70.8 ps, hold
+1.0 ps, 169.6 mW and a drop of 2.52% on VDD and 2.65% on VSS. The
project's own scripts passed on its layout (run `turn-checks-1`), and the
directed cases fail on release 1.7's source, 4 of 4 (`make
mend-probe-1.8`). The synchronizers into `clk_core` fail once in 3.6e22 s
at SS (`make mtbf`, run `turn-mtbf-1`). `make signoff` from a fresh clone of commit ee8f461 beside
the specification's lock, with an empty build folder (run `turn-clean-1`, 53
minutes on 15 cores, alone), rebuilt release 1.3's routed DEF at its
signed-off checksum and release 1.8's byte for byte (953cc605...), ran the
command at the release bars:

    SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock 2 of 2 and the record 18 of 18, ran every own script, the
mend probes (27 of 27) and the runs at both widths (48 of 48) among them,
and exited 0 (`signoff: every step passed`).

| Fault of release 1.7 | Mend in release 1.8 | Directed case (run) | Before the mend (`make mend-probe`, seed 1) |
|---|---|---|---|
| A clean express frame behind an express frame that the staging guard ends in the cycle in which it takes the frame's last, partial word is discarded (frame lost, counted nowhere) | the guard marks no chunk of the frame as dropped when its last chunk is taken in the guard's cycle | `errors`: doorbells of 65 to 231 bytes whose last beat of 1 to 7 bytes comes late, each followed at once by a clean doorbell, amid preemptable frames | 3 of 128 clean frames at 16 bytes (1 to 10 in each of seeds 1 to 16; none at 32) |
| At 16 bytes a preemptable frame whose data has arrived ends with an error word while its late cut waits behind express starts of other ports (frame lost, `FRAMES_ERROR` + 1) | a late frame's move or cut goes ahead of waiting express starts too, at most three ahead of any one start | `preempt`: a 128- or 300-byte frame whose cut for its own express frame is due while express starts of the other three ports wait | 18 of 100 frames at 16 bytes (15 to 23 in each of seeds 1 to 8; none at 32) |
| An inline doorbell taken just after a MAC reset's edge A is started into the flush and dropped (`MAC_DROPS` + 1), and the core took the reset at the 5th `clk_core` edge after A+1 | the core takes the MAC side's reset flop beside the flush flag, at the 2nd edge, and the builder starts or cuts no frame while the flag or its copy is set | `reset_mac`: MAC resets just before a doorbell's first beat, on an idle port and amid a preemptable frame | 2 of 120 doorbells at 32 bytes, 7 of 120 at 16 (2 to 8 in each of seeds 1 to 8 at both widths) |

Release 1.7 carries all three faults, the first two at 16 bytes only, a
width at which no release is built, and the third at both widths. The new
cases were also run once on older sources, seed 1 (run `turn-older-1`):
release 1.6's fails all three (4, 16, and 2 and 7 at 32 and 16 bytes);
release 1.5's fails the `errors` case (7) and the `reset_mac` case (2 and
2) but not the `preempt` case; and the source of releases 1.1 to 1.4, which
has no staging guard, fails the `errors` case (4), by a cause that was not
traced, and the `reset_mac` case (11 and 11). Every source before release
1.8 takes the MAC reset with the flush flag alone. Release 1.8's twelve runs
pass at 32 and 16 bytes with seeds 1 to 4, and `make bench-widths` (seeds 1
and 2) passes 48 of 48.

**Release 1.7: SIGNOFF PASS, replaced by release 1.8. It replaced release 1.6 as the 1.125 GHz
product.** Release 1.7 mends two faults that release 1.6's source shows at
`BUILDER_BYTES` = 16 (table below), in the RTL that both widths share, and
is laid out once, afresh from synthesis to GDS (`make finish`, in
`build/txp`), in the same way as releases 1.5 and 1.6 and on the same place
on the chip (specification, Release 1.7 layout; run record Release 1.7). No
ECO or metal change of an earlier release is used. Its source is release
1.6's with `mend/feed_bench.patch` and `mend/feed_rtl.patch`, then
`mend/write_bench.patch` and `mend/write_rtl.patch`, copied into
`build/txp/src` by `make src`. Its configuration is release 1.6's,
`signoff/txp_mend.toml`, with the frozen table against release 1.3's routed
DEF. Release 1.7 is the code, flow and configuration of commit b12f6cb, with
the layout that its flow made (routed DEF sha256 1ee1fa8a...); later commits
change documents and the CI recipe only. The whole sign-off run `feed-whole-1` (`signoff run
signoff/txp_mend.toml -j 11 --record`, both modes, SS, TT and FF, 66
minutes) ended:

    SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table 5 of 5 against release 1.3, setup +39.5 ps, hold
+2.8 ps, 168.8 mW and a drop of 2.53% on VDD and 2.65% on VSS. The project's
own scripts passed on its layout (run `feed-checks-1`), and the directed
cases fail on release 1.6's source at 16 bytes, 2 of 2 (`make
mend-probe-1.7`). The synchronizers into `clk_core` fail once in 1.6e23 s
at SS (`make mtbf`, run `feed-mtbf-1`). `make signoff` from a fresh clone of commit b12f6cb beside
the specification's lock, with an empty build folder (run `feed-clean-1`,
107 minutes on 15 cores, beside CI), rebuilt release 1.3's routed DEF at its
signed-off checksum and release 1.7's byte for byte (1ee1fa8a...), ran the
command at the release bars:

    SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock 2 of 2 and the record 18 of 18, ran every own script, the
mend probes (23 of 23) and the runs at both widths (48 of 48) among them,
and exited 0 (`signoff: every step passed`).

| Fault of release 1.6 | Mend in release 1.7 | Directed case (run) | Before the mend (`make mend-probe`, seed 1, 16 bytes) |
|---|---|---|---|
| At 16 bytes a preemptable frame whose data has all arrived ends with an error word after abandoned inline doorbells of its port (frame lost, `FRAMES_ERROR` + 1) | an aborted queue head is dropped beside the engine with no plan, and the cut of a frame that runs low goes ahead of the turn like its move | `preempt`: bursts of one-beat inline doorbells abandoned on all four ports, each port's three followed by a clean one, amid preemptable frames | 1 of 728 frames (43 of 29,105 over seeds 1 to 40, in 29 seeds; none at 32 bytes) |
| At 16 bytes the decoder falls behind the stated host-crossing wait while the builder reads inline beats, because a write that met a read stopped it for a cycle | the inline store keeps up to two writes behind the reads and lands two in a cycle, one on each slot macro | `inline_latency`: a doorbell of an idle port behind four 256-byte inline doorbells for each of the other three and 128 completions | 8 of 8 doorbells, 23.1 to 25.4 ns outside the crossing figure and stated wait against 22.7 ns (273 of 320 over seeds 1 to 40; none at 32 bytes) |

Release 1.6 carries both faults at 16 bytes, a width at which no release is
built. At 32 bytes, the width of every release, no run showed the first
fault in release 1.6, and the second showed as a cycle of a held decoder
write: behind four 256-byte inline doorbells for each other port and 96
completions, an idle port's doorbell reached the wire up to 1.0 ns later
than the host and egress sides and the stated wait allow, in 100 of 320
rounds (run `mend17-before-1`); release 1.7 mends that too. Release 1.5
loses such frames at both widths, as the first fault of release 1.6's table
below. The stall of
the decoder behind a held write lies in the inline store of every source
before release 1.7; releases 1.0 to 1.5 were not run with the new case.
Release 1.7's twelve runs pass at 32 and 16 bytes with seeds 1 to 4, its
`preempt` and `inline_latency` runs with seeds 1 to 40, and `make
bench-widths` (seeds 1 and 2) passes 48 of 48.

**Release 1.6: SIGNOFF PASS, replaced by release 1.7. It replaced release
1.5 as the 1.125 GHz product.** Release 1.6 mends two faults of release 1.5's source (table
below) and is laid out afresh from synthesis to GDS (`make finish`, in
`build/txp`) in the same way as release 1.5, on the same place on the chip
(specification, Release 1.6 layout; run record Release 1.6). Its source is
release 1.5's with `mend/drop_bench.patch` and `mend/drop_rtl.patch`, then
`mend/store_bench.patch` and `mend/store_rtl.patch`, copied into
`build/txp/src` by `make src`. Its configuration is release 1.5's,
`signoff/txp_mend.toml`, with the frozen table against release 1.3's routed
DEF, whose place release 1.5 took. Release 1.6 is the code, flow and
configuration of commit f5c361c, with the layout that its flow made (routed
DEF sha256 ea77e101...); the commits after it up to e9129cd change documents
only. The whole
sign-off run `drop-whole-2` (`signoff run signoff/txp_mend.toml -j 11
--record`, both modes, SS, TT and FF, 40 minutes) ended:

    SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table 5 of 5 against release 1.3, setup +52.9 ps, hold
+2.2 ps, 168.9 mW and a drop of 2.52% on VDD and 2.65% on VSS. The
project's own scripts passed on its layout (run `drop-checks-1`), and the
directed cases fail on release 1.5's source, 3 of 3 (`make mend-probe`).
The synchronizers into `clk_core` fail once in 1.5e23 s at SS (`make mtbf`,
run `drop-mtbf-1`). `make signoff` from a fresh clone of commit 51a5d8d beside the
specification's lock, with an empty build folder (run `drop-clean-1`, 57
minutes on 15 cores, beside CI), rebuilt release 1.3's routed DEF at its
signed-off checksum and release 1.6's byte for byte (ea77e101...), ran the
command at the release bars:

    SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock 2 of 2 and the record 18 of 18, ran every own script, the
mend probes and the runs at both widths among them, and exited 0
(`signoff: every step passed`).

| Fault of release 1.5 | Mend in release 1.6 | Directed case (run) | Before the mend (`make mend-probe`, seed 1) |
|---|---|---|---|
| A preemptable frame whose data has all arrived ends with an error word after abandoned inline doorbells of its port (frame lost, `FRAMES_ERROR` + 1) | the frame's next move goes ahead of the drop of an aborted queue head and may be planned inside the drop's hold, and among late frames the one with the least lead is served first | `preempt`: preemptable frames on four ports amid doorbells that end on their first beat or run too long | 5 of 117 frames at 32 bytes, 13 of 117 at 16 |
| At 16 bytes the decoder falls behind the stated host-crossing wait, because a write that met the first of two reads of one macro was held for the second too | at 16 bytes each inline beat and payload entry is read once and its upper half kept for the second chunk | `inline_latency`: a doorbell of an idle port behind 256-byte doorbells of the other three and 64 completions | 8 of 8 doorbells at 16 bytes, 30.2 to 32.3 ns outside the crossing figure and stated wait against 22.7 ns; none at 32 |

Only release 1.5 carries the first fault: it comes from release 1.5's
mend of the aborted queue head together with the staging logic's error
word. The second lies in the 16-byte build of every source, and no release
is built at 16 bytes. Release 1.6's twelve runs pass at 32 and 16 bytes with
seeds 1 to 4, and `make bench-widths` (seeds 1 and 2) passes 48 of 48.

**Release 1.5: SIGNOFF PASS, replaced by release 1.6. It replaced release
1.3 as the 1.125 GHz product.** Release 1.5 mends seven faults of the source of releases 1.1 to
1.4 (table below) and is laid out afresh from synthesis to GDS (`make
finish`, in `build/txp`) on release 1.3's place on the chip: its die and 874
signal pins from `outline/pins.tsv`, release 1.3's constraints
(`CORE_PERIOD_PS` = 888.9, crossing bounds of 444.45 ps) and SLVT
synchronizers, with a last hold ECO stage on the trimmed database
(specification, Release 1.5 layout; run record Release 1.5). Its source is
release 1.0's `rtl/` and `tb/`, which stay as the specification's lock holds
them, with `eco/eco1.patch`, `mend/bench.patch` (the directed cases) and
`mend/rtl.patch` (the mends), copied into `build/txp/src` by `make src`. Its
configuration, `signoff/txp_mend.toml`, includes the locked limits
`signoff/txp.limits.toml` and keeps ports, pins, pin order, outline and the
M9 straps frozen against release 1.3's routed DEF, which `make reference`
rebuilds at commit 37a9f07 and checks against its signed-off checksum.
Release 1.5 is the code, flow and configuration of commit fad8b9f, with the
layout that its flow made (routed DEF sha256 3c1bfb48...); the commits after
it up to 83806b1 change documents and own checks only. The whole sign-off run `mend-whole-1`
(`signoff run signoff/txp_mend.toml -j 11 --record`, both modes, SS, TT and
FF, 40 minutes) ended:

    SIGNOFF PASS txp_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table 5 of 5 against release 1.3, setup +41.1 ps, hold
+1.7 ps, 169.2 mW and a drop of 2.52% on VDD and 2.64% on VSS. The project's
own scripts passed on its layout (run `mend-checks-1`), and the directed
cases fail on the source before the mend, 18 of 18 at both widths (`make
mend-probe-1.5`). With every writer at its full rate, the synchronizers into
`clk_core` fail once in 7.5e21 s at SS (`make mtbf`, run `mend-mtbf-1`).
`make signoff` from a fresh clone of commit 7a1435f beside the
specification's lock, with an empty build folder (run `mend-clean-1`, 53
minutes on 15 cores), rebuilt release 1.3's routed DEF at its signed-off
checksum and release 1.5's byte for byte (3c1bfb48...), ran the command at
the release bars:

    SIGNOFF PASS txp_mend: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock 2 of 2 and the record 18 of 18, ran every own script, the
mend probe (18 of 18) and the runs at both widths (48 of 48) among them, and
exited 0 (`signoff: every step passed`).

| Fault of releases 1.0 to 1.4 | Mend in release 1.5 | Directed case (run) | Before the mend (`make mend-probe`, seed 1, 32 and 16 bytes) |
|---|---|---|---|
| Idle words inside express frames started from their forwarded first beat, at 32 bytes as at 16 (frame lost on the wire, no counter) | the second beat moves at once, a partial last word takes one CRC step, and the staging logic ends a frame whose lead runs out with an error word | `bulk`: 63-byte frames and 60 to 64-byte frames at the slot credits' rate on four ports; `errors`: host bubbles amid bulk frames | 5 of 769 63-byte frames broken at 32 bytes, 60 of 769 and 15 of 276 at 16 |
| The preempt copy splits when a `CONTROL` write meets a bulk frame's start (SFD frame cut, SMD-S count repeated or skipped) | the copy and the SMD-S count follow the start code that the plan registered | `preempt`: 48 writes across a 512-byte frame's start | split at 1 or 2 trials of each pass |
| No cut for an express frame behind an abandoned doorbell of its port | an aborted queue head is dropped while a preemptable frame of its port is sent | `preempt`: doorbells abandoned at 16 offsets during a 1,518-byte frame | 5 of 16 not cut, up to 364.5 ns against 163 ns |
| A too-long doorbell of two beats leaves as a good frame | the abort is raised with the write of the beat that shows it | `errors`: 24 two-beat doorbells without `tlast` | 7 of 24 sent whole |
| 15 to 18 cycles of uncontended latency after an error-ended doorbell of the port | the slot is freed beside the engine, with no plan of its own | `inline_latency`: a clean doorbell behind an error-ended one on each port | up to 16 cycles (18 at 16 bytes) against 9 |
| A clean doorbell dropped with `DROP_NO_SLOT` behind a one-beat doorbell | the inline store offers a slot in every cycle that one is free | `errors`: eight clean doorbells right behind ones that end on their first beat | 7 of 8 dropped |
| An error word lost to a MAC reset counts in `FRAMES_ERROR` as well as `MAC_DROPS` | an error word counts once its port has sent it | `reset_mac`: a MAC reset while an error word waits in the crossing | `FRAMES_ERROR[0]` + 1 |

Releases 1.0 to 1.4 carry all seven faults: releases 1.1 to 1.4 are built
from one source, and release 1.0's RTL, run with the directed cases (run
`r10-probe`), shows all seven in the same way. Release 1.5 carries none
of them in its testbench: the twelve runs pass at 32 and 16 bytes with
seeds 1 to 12 (`make bench-widths` runs seeds 1 and 2).

**Release 1.4, compact derivative: SIGNOFF PASS. A derivative on another
outline, for a chip that allots the block 47,870 um2; it carries the seven
faults that release 1.5 mends.** Release 1.4 is release 1.3's function and timing on a
die of 277.020 by 172.800 um (47,869 um2, 624 rows), about four fifths of
release 1.3's: release 1.1's source laid out afresh from synthesis to GDS
(`make compact`, in `build/compact`) at 1.125 GHz with release 1.3's
constraints (`CORE_PERIOD_PS` = 888.9, crossing bounds of 444.45 ps) and
SLVT synchronizers, with a floorplan, pins and grid of its own and release
1.3's pin order on every edge (specification, Compact derivative; run
record Compact derivative and release 1.4). The chip's allotment takes the
place of the 52% starting utilization, whose floor on this die is 65.4%;
every other target holds. Its configuration, `signoff/txp_compact.toml`,
includes the derivative's locked limits (die area at most 47,870 um2) and
keeps ports and pin order frozen against release 1.3's routed DEF. Release
1.4 is the code, flow and configuration of commit a9d2ef4, with the layout
that commit e87e782's flow made (routed DEF sha256 bf3800fd...); later
commits change documents only. The whole sign-off run `compact-whole-2`
(`signoff run signoff/txp_compact.toml -j 8 --record`, both modes, SS, TT
and FF) ended:

    SIGNOFF PASS txp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the die area goal at 47,869 um2 (at most 47,870), the frozen table 2 of
2, setup +80.5 ps, hold +1.8 ps, 168.2 mW and a drop of 1.96% on VDD and
2.53% on VSS. The first whole run, `compact-whole-1`, was stopped after its
slack check failed hold in shift at FF by 1.1 ps at 29 host input ends,
which a hold ECO stage now mends (run record, Timing and hold). With every writer at its full rate, the synchronizers into `clk_core` fail once in 1.8e23 s at SS and every domain is over the target of 3.2e11 s at SS and TT (`make compact-mtbf`, run `compact-mtbf-1`).

**Release 1.3, synchronizer ECO 2: SIGNOFF PASS, replaced by release 1.5.
It replaced release 1.1 for 1.125 GHz parts.** Release 1.3 is release 1.1's routed database with both
stages of every synchronizer swapped in place to the SLVT flop of the same
footprint and 27 hold cells on the scan hops that the swap made too fast,
laid in by `make eco2` (specification, Synchronizer ECO; run record
Synchronizer ECO 2 and release 1.3). Its RTL, synthesis and placement are
release 1.1's. Its configuration, `signoff/txp_eco2.toml`, sets
`CORE_PERIOD_PS` = 888.9, which halves every crossing bound to or from
`clk_core` to 444.45 ps in the released constraint files, and keeps ports,
pins, pin order, outline, clock tree, placement and netlist frozen against
release 1.1's routed DEF. Release 1.3 is the code, flow and configuration of
commit d243545, with the layout that commit 23104be's flow made (routed DEF
sha256 5df5b633...); later commits change documents, own checks and make
targets only. The whole sign-off run `eco2-whole-1` (`signoff run
signoff/txp_eco2.toml -j 8 --record`, both modes, SS, TT and FF) ended:

    SIGNOFF PASS txp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal of the change passed (27 cells added, 0 removed, 0 moved, 195
resized, 55 nets rerouted). With every writer at its full rate, the
synchronizers into `clk_core` fail once in 7.3e21 s at SS, against 3.9e5 s
(4.5 days) in release 1.1, and every domain is over the specification's
target of 3.2e11 s (`make eco2-mtbf`, run `eco2-mtbf-1`).

**Release 1.2, the fast grade: SIGNOFF PASS.** Release 1.2 is release 1.1's
function with `clk_core` at 1.333 GHz (0.750 ns), so that the nine-cycle
inline path takes 6.75 ns, laid out afresh from synthesis to GDS (`make
fast`) on release 1.1's outline and pins (specification, Fast grade). Its
code, flow, constraints and sign-off configuration are those of commit
4f9593b; later commits change documents, the own checks' scripts and the
`make signoff` recipe, and leave its layout byte for byte as it is. The grade's constraints derive the core clock, its
uncertainty, the crossing bounds (half the period) and the reset bound from
one setting, `CORE_PERIOD_PS`, which its make rules take from
`fast/design.json`; the testbench takes one period patch,
`fast/bench.patch`. The whole sign-off run `fast-whole-3` (`signoff run
signoff/txp_fast.toml -j 8 --record`, both modes, SS, TT and FF, with its
`[frozen]` drop-in table against release 1.1's routed DEF) on the final
layout (DEF sha256 bee5dbd9...) ended:

    SIGNOFF PASS txp_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first whole run of the grade (`fast-whole-1`) had also passed, with
crossing bounds of three quarters of the period and RVT synchronizers; both
were then changed (run record Fast grade and release 1.2), and the run after
that (`fast-whole-2`) failed the electrical check's port buffers, which
commit 452650f mended.

**Release 1.1: SIGNOFF PASS, replaced by release 1.3 for 1.125 GHz
parts.** Release 1.1 is release 1.0 with functional
ECO 1, which lets completion beats pass the doorbell decoder at one core
cycle a beat (specification, Completion queue and ECO 1 layout). Release
1.1 is the code, flow and sign-off configuration of commit d0967eb; its
layout is byte for byte that of commit e3ebfe8, and later commits change
documents only. The RTL and testbench change is the patch `eco/eco1.patch`, which make
applies to a copy under `build/eco1/src`, and its layout starts from the
routed release 1.0 database (`make eco1`). The whole sign-off run
`eco1-whole-7` (`signoff run signoff/txp_eco1.toml -j 6 --record`, both
modes, SS, TT and FF, with its `[frozen]` table) ended:

    SIGNOFF PASS txp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal of the ECO passed, `nets_rerouted` at 2,342 against 3,000, and
`signoff/pending` is empty. The `completion_wait` miss of release 1.0 is
closed in the ECO's bench at the one-cycle-a-beat bound. The first release
candidate of 1.1 (commit 8748c0a) missed `nets_rerouted` with 4,616; the
flow was changed to rewire old data gates, take the new scan flops into
each chain as one group and start new cells away from their select nets
(run record ECO 1, Rerouted nets).

**Release 1.0: SIGNOFF PASS.** Release 1.0 is the code and flow of commit
55610db, and its documents are those of commit dbc742a (run record Release
1.0). The whole sign-off run `signoff-whole-3` (`signoff run
signoff/txp.toml --record`) on its layout `trees-hold` ended SIGNOFF PASS
with 28 checks, with no `[[retimed]]` entry and nothing pending. `make finish`
still rebuilds its routed DEF byte for byte.

**All five from a clean checkout.** `make signoff` ran once, uninterrupted,
from a fresh clone of commit a9d2ef4 beside the specification's lock, with an
empty build folder (run `compact-clean-1`, 2 hours 35 minutes on 15 cores,
beside CI's run `ci-clone-5` in its first 13 minutes). It built all five
layouts. The routed DEFs of releases 1.0 to 1.3 matched, by the recipe's
checksum comparison, the checksums that their releases signed off
(`runs/released_defs.sha256`: 1.0 95146e0d..., 1.1 3f251e60..., 1.2
bee5dbd9..., 1.3 5df5b633...), and release 1.4's routed DEF came out byte
for byte as the one that `compact-whole-2` judged (bf3800fd...). The
synthesized netlists of 1.0, 1.1 and 1.2 equal those of the working copy's
earlier build. It ran the command at the release bars on all five
configurations and the project's own scripts on all five layouts, and
exited 0 with no miss (`signoff: every step passed`):

| Configuration | Verdict at the release bars | Own scripts |
|---|---|---|
| Release 1.0 (`signoff/txp.toml`) | SIGNOFF PASS txp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; lock 3 of 3, goals 3 of 3, record 17 of 17 | equivalence EQUIVALENT; floorplan 94 of 94; scan shift 16 of 16; reset check 2 of 2; targets 35 met; `compare_views` PASS; `check_view_sdc` PASS |
| Release 1.1 (`signoff/txp_eco1.toml`) | SIGNOFF PASS txp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults; lock 2 of 2, frozen 7 of 7, goals 8 of 8, record 18 of 18 | `eco1-equiv-rtl` (the chain), `eco1-equiv-synth` and `eco1-equiv-synthesis` EQUIVALENT; floorplan 94 of 94; scan shift 16 of 16; reset check 2 of 2; targets 35 met; `compare_views` PASS; `check_view_sdc` PASS |
| Release 1.2 (`signoff/txp_fast.toml`) | SIGNOFF PASS txp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults; lock 3 of 3, frozen 5 of 5, goals 3 of 3, record 18 of 18 | `fast-equiv` EQUIVALENT; floorplan 94 of 94; scan shift 16 of 16; reset check 2 of 2; targets 35 met; `compare_views` PASS; `check_view_sdc` PASS; `fast-probe` passes and fails on the mutant arbiter (4 of 192 checks); `crossing-bounds` PASS for the releases and the grade |
| Release 1.3 (`signoff/txp_eco2.toml`) | SIGNOFF PASS txp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults; lock 2 of 2, frozen 8 of 8, goals 8 of 8, record 18 of 18 | `eco2-equiv` EQUIVALENT against release 1.1's routed netlist; floorplan 94 of 94; scan shift 16 of 16; reset check 2 of 2; targets 35 met; `compare_views` PASS; `check_view_sdc` PASS; crossing bounds 8 of 8 at 444.45 ps; MTBF into `clk_core` 7.3e21 s at SS, every domain over 3.2e11 s at SS and TT |
| Release 1.4 (`signoff/txp_compact.toml`) | SIGNOFF PASS txp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults; lock 3 of 3, frozen 2 of 2, goals 3 of 3 (die area 47,869 um2 at most 47,870), record 18 of 18 | `compact-equiv` EQUIVALENT; floorplan 100 of 100 with the derivative's figures, and both probes failing as they must (an outline one row taller, a supply via in a band); scan shift 16 of 16; reset check 2 of 2; targets 35 met; `compare_views` PASS; `check_view_sdc` PASS; crossing bounds 8 of 8 at 444.45 ps; MTBF into `clk_core` 1.8e23 s at SS, every domain over 3.2e11 s at SS and TT |

The record checks passed on all five, matching each run's main figures with
`runs/signoff.csv` (setup +113.5, +49.5, +51.1, +49.5 and +80.5 ps; hold
+2.9, +2.9, +2.5, +2.9 and +1.8 ps; 167.3, 167.7, 194.3, 167.7 and 168.2 mW),
so the sign-off figures of the table below stand as built from a clean
checkout; the own scripts' figures were read for their verdicts, not
compared one by one. The floorplan check has one item more than in the
earlier clean run `eco2-clean-1` (no supply via from M6 to M8 inside a kept
band), which all five pass. The earlier clean runs `eco2-clean-1`
(four releases, 1 hour 51 minutes) and `fast-clean-1` are recorded in the
run records of ECO 2 and of the fast grade.

At commit 37a9f07 and before, `make signoff` builds these five releases; from release 1.5 on it builds release 1.5 alone, and the five are rebuilt at that commit.

## Targets against results

Each target of the specification against the result of each release. Release
1.0's figures come from run `signoff-whole-3` and the project's own scripts on
the `trees-hold` layout (RTL at commit b83f25b, flow at commit 134e8b6).
Release 1.1's come from run `eco1-whole-7` (commit d0967eb) and the
project's own scripts, run on the ECO layout of commit e3ebfe8 in the
working copy (run `eco1-checks-2`); later commits leave that layout byte for
byte as it is. Release 1.2's come from run `fast-whole-3` (commit 8d93b2f,
layout of 4f9593b), `scripts/targets` in the working copy (`fast-checks-3`)
and the own scripts of `fast-clean-1`. Release 1.3's come from run
`eco2-whole-1` (commit d243545) and the own scripts on its layout in the
working copy (`eco2-checks-1`, commit f3a5467), with its MTBF from
`eco2-mtbf-1`. Release 1.5's come from run `mend-whole-1` (commit fad8b9f)
and the own scripts on its layout in the working copy (`mend-checks-1`),
with its MTBF from `mend-mtbf-1`. Release 1.6's come from run `drop-whole-2`
(commit f5c361c) and the own scripts on its layout in the working copy
(`drop-checks-1`), with its MTBF from `drop-mtbf-1`. Release 1.7's come from
run `feed-whole-1` (commit b12f6cb) and the own scripts on its layout in the
working copy (`feed-checks-1`), with its MTBF from `feed-mtbf-1`. Release 1.4's come from run `compact-whole-2` (commit
e87e782) and the own scripts on its layout in the working copy
(`compact-checks-1`), with its MTBF from `compact-mtbf-1`. Release 1.8's come from run
`turn-whole-1` (commit ee8f461) and the own scripts on its layout in the
working copy (`turn-checks-1`), with its MTBF from `turn-mtbf-1`. The scripts are `scripts/targets`,
`scripts/check_floorplan.py`, `scripts/scan_shift_sim`, `scripts/xprop_sim`,
`scripts/compare_views` and `scripts/check_view_sdc`. The design is flat, one
level, so flat timing across a hierarchy does not apply. Every figure that
touches an SRAM is an estimate, because the kit's fake SRAMs have typical
timing views only and assumed powers.

| Target | Limit | Release 1.8 | Release 1.7 | Release 1.6 | Release 1.5 | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Source | State |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz (0.8889 ns) | +70.8 ps worst setup slack (func, SS, in a port's count of the frames lost to a MAC reset, `egress_port`); +209.7 ps at TT, +271.2 ps at FF | +39.5 ps worst setup slack (func, SS, in a port's staging lead, `egress_staging`); +240.3 ps at TT, +292.9 ps at FF | +52.9 ps worst setup slack (func, SS, in `descriptor_fetch`); +223.7 ps at TT, +280.1 ps at FF | +41.1 ps worst setup slack (func, SS, in `descriptor_fetch`); +218.7 ps at TT, +277.9 ps at FF | +113.5 ps worst setup slack over all four clocks (func, SS); +325.5 ps at TT, +368.3 ps at FF | +49.5 ps (func, SS, a path of the change in the decoder); +299.6 ps at TT, +368.3 ps at FF | +51.1 ps (func, SS) at 1.333 GHz (0.750 ns); +170.7 ps at TT, +219.6 ps at FF | +49.5 ps (func, SS, release 1.1's decoder path); +188.5 ps at TT and +258.1 ps at FF, on a qualified crossing path at the halved bound | +80.5 ps (func, SS, in `descriptor_fetch`); +230.6 ps at TT, +284.0 ps at FF | sign-off | closed in all nine |
| Host, MAC and AHB-Lite clocks | 1.0 GHz, 390.625 MHz, 500 MHz | in the same setup figure; worst output setup +259.8 ps | in the same setup figure; worst output setup +265.7 ps | in the same setup figure; worst output setup +252.2 ps | in the same setup figure; worst output setup +256.7 ps | in the same setup figure; worst output setup +276.8 ps | in the same setup figure; worst output setup +276.8 ps | in the same setup figure | in the same setup figure | in the same setup figure; worst output setup +254.6 ps | sign-off | closed in all nine |
| Hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 ps | +1.0 ps (func, FF, from `host_rx_tdata` into the host crossing's input register); +3.4 ps shift FF, +9.5 ps func TT, +9.9 ps shift TT, +12.9 ps at SS | +2.8 ps (func and shift, FF, at an egress SRAM address pin); +10.6 ps func TT, +9.1 ps shift TT, +19.9 ps at SS | +2.2 ps (func and shift, FF, at an egress SRAM data pin); +10.3 ps at TT, +19.3 ps at SS | +1.7 ps (func and shift, FF, at a host crossing SRAM data pin); +11.3 ps func TT, +11.3 ps shift TT, +16.6 ps at SS | +2.9 ps (func and shift, FF, at an egress SRAM data pin); +13.0 ps func TT, +11.9 ps shift TT, +22.8 ps at SS | +2.9 ps (func and shift, FF, the same pin); +12.6 ps at TT, +22.2 ps at SS | +2.5 ps (FF); +10.8 ps func TT, +10.8 ps shift TT, +17.8 ps at SS | +2.9 ps (func and shift, FF, the same SRAM pin); +10.5 ps at TT, +16.8 ps at SS, on scan hops of the swapped flops | +1.8 ps (func and shift, FF, at a descriptor SRAM data pin); +11.2 ps func TT, +10.8 ps shift TT, +17.9 ps at SS | sign-off | closed in all nine |
| Port budgets: host 450 ps, Ethernet 1,030 ps, AHB-Lite 1,100 ps | met at SS | all port paths inside the setup and hold figures above | all port paths inside the setup and hold figures above | all port paths inside the setup and hold figures above | all port paths inside the setup and hold figures above | all port paths inside the setup and hold figures above | the same | the same | the same | the same | sign-off | closed in all nine |
| Skew at the port registers | 50 ps host, 128 ps MAC, 100 ps AHB-Lite | at most 16.0 ps over the ports (SS) | at most 15.8 ps over the ports (SS) | 7.3, 3.6 and 4.2 ps (SS, host, MAC, AHB-Lite); 20.5 ps for the scan clock | 7.0, 2.9 and 3.3 ps (SS, host, MAC, AHB-Lite); 14.0 ps for the scan clock | 6.1, 3.5 and 3.9 ps (SS) | 6.1, 3.5 and 3.9 ps (SS) | at most 22.5 ps over the ports | at most 17.0 ps over the ports | at most 8.9 ps over the ports | sign-off | closed in all nine |
| Clock skew, every domain | 80 ps | 34.1 ps core, 13.6 host, 14.9 MAC, 9.1 AHB-Lite (SS); at most 22.2 ps at TT and FF | 33.9 ps core, 8.6 host, 11.5 MAC, 5.6 AHB-Lite (SS); at most 29.6 ps at TT and FF | 28.9 ps core, 10.8 host, 12.1 MAC, 8.3 AHB-Lite (SS); at most 27.5 ps at TT and FF | 27.5 ps core, 11.8 host, 12.3 MAC, 6.0 AHB-Lite (SS); at most 24.6 ps at TT and FF | 26.9 ps core, 11.6 host, 13.0 MAC, 5.8 AHB-Lite (SS); at most 22.1 ps at TT and FF | 31.5 ps core, 11.6 host, 13.0 MAC, 5.8 AHB-Lite (SS); at most 25.7 ps at TT and FF | 25.5 ps core, 13.2 host, 12.6 MAC, 3.6 AHB-Lite (SS) | 31.5 ps core, 11.6 host, 13.0 MAC, 5.8 AHB-Lite (SS), the trees of 1.1 | 26.3 ps core, 13.3 host, 11.1 MAC, 9.7 AHB-Lite (SS); at most 22.9 ps at TT and FF | `scripts/targets` | closed in all nine |
| Insertion delay, every domain | 350 ps | 303.2 ps core, 287.7 host, 287.5 MAC, 282.8 AHB-Lite (SS); 200.6 ps at most at FF | 266.6 ps core, 258.2 host, 257.9 MAC, 251.3 AHB-Lite (SS); 177.7 ps at most at FF | 291.4 ps core, 282.5 host, 257.0 MAC, 275.1 AHB-Lite (SS); 195.3 ps at most at FF | 281.1 ps core, 265.0 host, 260.5 MAC, 271.5 AHB-Lite (SS); 187.6 ps at most at FF | 266.0 ps core, 259.1 host, 237.9 MAC, 257.0 AHB-Lite (SS); 173.9 ps at most at FF | 271.6 ps core, 259.1 host, 237.9 MAC, 257.0 AHB-Lite (SS); 176.2 ps at most at FF | 330.3 ps core, 331.9 host, 312.1 MAC, 324.3 AHB-Lite (SS) | 271.6 ps core, 259.1 host, 237.9 MAC, 257.0 AHB-Lite (SS); 176.2 ps at most at FF | 286.6 ps core, 284.4 host, 277.8 MAC, 268.9 AHB-Lite (SS); 186.2 ps at most at FF | `scripts/targets` | closed in all nine |
| Clock slew at the registers | 60 ps | 31.6 ps (TT) | 31.7 ps (TT) | 31.6 ps (TT) | 31.7 ps (TT) | 31.9 ps (TT) | 32.2 ps (TT) | 31.8 ps (TT) | 32.2 ps (TT) | 31.7 ps (TT) | sign-off | closed in all nine |
| Hold buffers, every mode and corner | under 10% of cell area | 1.69% at the worst scene (shift, FF); 2.49% for all 4,018 together | 1.74% at the worst scene (shift, FF); 2.16% for all 3,294 together | 1.97% at the worst scene (shift, FF); 2.61% for all 3,991 together | 2.31% at the worst scene (shift, FF); 2.91% for all 4,468 together | 1.99% at the worst scene (shift, FF); 2.71% for all 3,964 hold buffers together | 1.98% at the worst scene (shift, FF); 2.69% for all 3,986 together | 1.77% at the worst scene (shift, FF); 2.26% for all 3,323 together | 2.00% at the worst scene (shift, FF); 2.70% for all 4,013, of which 27 are the ECO's | 2.20% at the worst scene (shift, FF); 2.79% for all 4,203 together | `scripts/targets` | closed in all nine |
| SLVT share | at most 35% of cells | 12.8% (9,636 of 75,301), the 204 synchronizer flops among them | 9.8% (7,212 of 73,604), the 196 synchronizer flops among them | 9.6% (6,968 of 72,209), the 196 synchronizer flops among them | 10.3% (7,477 of 72,677), the 196 synchronizer flops among them | 9.8% (6,663 of 67,983) | 9.7% (6,716 of 68,920) | 12.3% (8,504 of 69,381), the 196 synchronizer flops among them | 10.0% (6,911 of 68,947), the 196 synchronizer flops among them | 9.3% (6,529 of 70,177), the 196 synchronizer flops among them | `scripts/targets` | closed in all nine |
| Starting utilization and outline | 52%, about 1.6:1 | 53.4%, 1.60:1 on release 1.3's die; ports, pins, pin order, outline and M9 straps 0 changes against 1.3 in the frozen check (5 of 5) | 53.4%, 1.60:1 on release 1.3's die; ports, pins, pin order, outline and M9 straps 0 changes against 1.3 in the frozen check (5 of 5) | 53.0%, 1.60:1 on release 1.3's die; ports, pins, pin order, outline and M9 straps 0 changes against 1.3 in the frozen check (5 of 5) | 52.9%, 1.60:1 on release 1.3's die (from `outline/pins.tsv`); ports, pins, pin order, outline and M9 straps 0 changes against 1.3 in the frozen check (5 of 5) | 51.9%, 1.60:1 (core 303.480 by 190.080 um, die area 59,836 um2 against the locked 59,840) | the same outline, 0 changes in the frozen check | release 1.1's outline; ports, pins, pin order, outline and M9 straps 0 changes in the frozen check (5 of 5) | release 1.1's outline and placement; frozen check 8 of 8 with the netlist kept | the chip's allotment of 47,870 um2 in place of 52%: die 277.020 by 172.800 um, 47,869 um2, 624 rows; 65.4% at the floorplan, the specification's floor; ports and pin order 0 changes against 1.3 in the frozen check (2 of 2) | `scripts/targets`, sign-off | closed in all nine |
| Pin sides | host west, Ethernet east, AHB-Lite and scan south | 94 of 94 with the 1.8 abstract; ports, pins and pin order as in 1.3 | 94 of 94 with the 1.7 abstract; ports, pins and pin order as in 1.3 | 94 of 94 with the 1.6 abstract; ports, pins and pin order as in 1.3 | 94 of 94 with the 1.5 abstract; ports, pins and pin order as in 1.3 | as required, with macro orientation, keep-outs, chains and layers: 93 of 93 checks with the abstract | 93 of 93 with the 1.1 abstract; ports, pins and pin order 0 changes in the frozen check | 93 of 93 with the 1.2 abstract; ports, pins and pin order as in 1.1 | 93 of 93 with the 1.3 abstract; ports, pins and pin order 0 changes | 99 of 99 with the 1.4 abstract, the pin order of every edge as the pin-order table; ports and pin order as in 1.3 | `scripts/check_floorplan.py`, sign-off | closed in all nine |
| Signal layers | M1 to M7, M8 and M9 for power | no wire above M7 | no wire above M7 | no wire above M7 | no wire above M7 | no wire above M7 | no wire above M7 | no wire above M7 | no wire above M7 | no wire above M7 | sign-off | closed in all nine |
| M7 tracks kept for the receive path | a third | 33.3%, the same bands | 33.3%, the same bands | 33.3%, the same bands | 33.3%, the same bands | 33.3% (1,578 of 4,742 tracks, three bands), open in the abstract | the same | 33.3%, the same bands | 33.3%, the same bands | 33.3% (1,419 of 4,261 tracks, three bands of 30.272 um, moved with the outline), open in the abstract | `scripts/targets`, `scripts/check_floorplan.py` | closed in all nine |
| Static IR drop per rail | 3% | VDD 2.52%, VSS 2.65% (estimate, 169.6 mW at TT) | VDD 2.53%, VSS 2.65% (estimate, 168.8 mW at TT) | VDD 2.52%, VSS 2.65% (estimate, 168.9 mW at TT) | VDD 2.52%, VSS 2.64% (estimate, 169.2 mW at TT) | VDD 2.50%, VSS 2.64% (estimate: assumed macro powers, 167.3 mW at TT) | VDD 2.50%, VSS 2.64% (estimate, 167.7 mW at TT) | drop 2.48% on the worse rail (estimate, 194.3 mW at TT); M7 at half pitch, M6 at 0.416 um | VDD 2.50%, VSS 2.64% (estimate, 167.7 mW at TT) | VDD 1.96%, VSS 2.53% (estimate, 168.2 mW at TT); M7 at half pitch, M6 at 0.416 um | sign-off | closed in all nine |
| DRC and LVS | clean | 0 DRC violations on 124 of 620 windows, 90,256 markers in 15 of the same rules; LVS 0 opens in 79,397 nets and 0 shorts | 0 DRC violations on 124 of 620 windows, 89,489 markers in 15 of the same rules; LVS 0 opens in 77,885 nets and 0 shorts | 0 DRC violations on 124 of 620 windows, 87,330 markers in 14 of the same rules; LVS 0 opens in 76,448 nets and 0 shorts | 0 DRC violations on 124 of 620 windows, 90,772 markers in the same 15 rules; LVS 0 opens in 76,839 nets and 0 shorts | 0 DRC violations on the 124 of 620 windows that the command draws, 89,078 markers in 15 rules that stock blocks break too; LVS 0 opens in 72,678 nets and 0 shorts | 0 DRC violations on 124 of 620 windows, 89,651 markers in the same 15 rules; LVS 0 opens in 73,616 nets and 0 shorts | 0 DRC violations on 124 of 620 windows, 137,870 markers in the same 15 rules; LVS passed | 0 DRC violations on 124 of 620 windows, 89,651 markers in the same 15 rules; LVS 7 of 7 | 0 DRC violations on 101 of 504 windows, 116,785 markers in the same 15 rules; LVS 0 opens in 74,793 nets and 0 shorts | sign-off | closed in all nine |
| Placed size | about 50,000 cells (estimate) | 63,007 logic cells, 75,998 placed | 63,129 logic cells, 74,301 placed | 61,484 logic cells, 72,906 placed | 60,742 logic cells, 73,374 placed | 56,984 logic cells, 68,684 placed with the clock trees and 3,964 hold buffers; builder at 32 bytes | 58,193 logic cells, 69,621 placed | 58,203 logic cells, 70,082 placed | 58,193 logic cells, 69,648 placed | 57,990 logic cells, 70,878 placed | sign-off, `runs/builder_width.rst` | closed in all nine |
| SRAM macros | 22 | 22 placed, 0 supply faults | 22 placed, 0 supply faults | 22 placed, 0 supply faults | 22 placed, 0 supply faults | 22 placed, 0 supply faults | the same | the same | the same | the same | sign-off | closed in all nine |
| Inline doorbell latency, uncontended | 12 core cycles | 9 cycles, with the directed cases behind inline bursts | 9 cycles, with the directed cases behind inline bursts | 9 cycles, with the directed case behind an inline burst | 9 cycles, with the directed case behind an error-ended doorbell | 9 cycles, checked exactly (`inline_latency`) | 9 cycles | 9 cycles (6.75 ns) | 9 cycles | 9 cycles | sign-off (bench) | closed in all nine |
| Completions at one core cycle a beat (Inline latency, Buffers and queues) | an inline doorbell behind 24 one-beat completions on the wire within 33 ns; ECO 1: 38 cycles over the six directed bursts | `FIGURE completion_cycles` 38 | `FIGURE completion_cycles` 38 | `FIGURE completion_cycles` 38 | `FIGURE completion_cycles` 38 | `completion_wait` fails, 40.3 to 42.6 ns, outside the sign-off runs | `completion_wait` folded into `inline_latency`, which passes; `FIGURE completion_cycles` 38 | `FIGURE completion_cycles` 38 at 0.750 ns | `FIGURE completion_cycles` 38 | `FIGURE completion_cycles` 38 | sign-off (bench) | open in 1.0 (listed miss), closed in 1.1 to 1.8 |
| Sustained egress, four ports | 95 Gb/s | 97.57 Gb/s | 97.57 Gb/s | 97.57 Gb/s | 97.57 Gb/s | 97.37 Gb/s (`workload`) | 97.52 Gb/s | 97.52 Gb/s | 97.52 Gb/s | 97.52 Gb/s | sign-off (bench) | closed in all nine |
| Bench on RTL, synthesized and routed netlists | all runs pass | 18 of 18 bench items; 24 of 24 gate-level runs; the twelve runs at 32 and 16 bytes, seeds 1 to 4, 96 of 96 | 18 of 18 bench items; 24 of 24 gate-level runs; the twelve runs at 32 and 16 bytes, seeds 1 to 4, 96 of 96 | 18 of 18 bench items; 24 of 24 gate-level runs; `make bench-widths` 48 of 48 | 18 of 18 bench items; 24 of 24 gate-level runs; the twelve runs at 32 and 16 bytes, seeds 1 and 2 (`make bench-widths`, 48 of 48) | 12 of 12 on RTL; 24 of 24 gate-level runs from four start states | 12 of 12 on RTL; 24 of 24 gate-level runs | 12 of 12 on RTL at 0.750 ns with the period patch; 24 of 24 gate-level runs | 18 of 18 bench items; 24 of 24 gate-level runs | 18 of 18 bench items; 24 of 24 gate-level runs | sign-off | closed in all nine |
| Coverage | 90% of lines and branches | 98.35% of lines, 97.72% of branches | 97.94% of lines, 97.51% of branches | 97.90% of lines, 97.45% of branches | 97.88% of lines, 97.43% of branches | 99.17% of lines, 98.15% of branches | 98.74% of lines, 97.94% of branches | 98.41% of lines, 97.72% of branches | 98.74% of lines, 97.94% of branches | 98.74% of lines, 97.94% of branches | sign-off | closed in all nine |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 15 of 20; the arbiter probe answers survivor 5, and survivor 95 is examined in the run record | 26 of 30 and 16 of 20; the arbiter probe answers survivor 5 | 26 of 30 and 16 of 20; the arbiter probe answers survivor 5 | 26 of 30 and 16 of 20; the arbiter probe (`make arbiter-probe`) answers survivor 5 | 27 of 30 and 15 of 20 | 27 of 30 and 16 of 20; each of the seven survivors answered afresh on the patched RTL | 26 of 30 and 16 of 20; each survivor answered, mutant 5 by the arbiter probe (`make fast-probe`) | 27 of 30 and 16 of 20, release 1.1's survivors | 27 of 30 and 16 of 20, release 1.1's survivors | sign-off | closed in all nine |
| Equivalence | proved | routed netlist equal to synthesis (18,035 registers) and to the RTL in the sign-off; `make equiv EQUIV_STAGE=hold_eco` proved the routed netlist equal to the RTL | routed netlist equal to synthesis (18,015 registers) and to the RTL in the sign-off, 109 of 57,686 compare points on random cycles; `make equiv EQUIV_STAGE=hold_eco` proved the routed netlist equal to the RTL | routed netlist equal to synthesis (17,737 registers) and to the RTL in the sign-off, 108 of 56,852 compare points on random cycles; `make equiv EQUIV_STAGE=hold_eco` proved the routed netlist equal to the RTL | routed netlist equal to synthesis (17,731 registers) and to the RTL in the sign-off, 99 of 56,834 compare points on random cycles; `make equiv EQUIV_STAGE=hold_eco` proved the routed netlist equal to the RTL | routed netlist equal to synthesis (17,335 registers); to the RTL 17,202 registers proved and 131 with 0 differences in 64 random runs, no register listed as retimed; `make equiv EQUIV_STAGE=trim` proved the routed netlist equal to the RTL | routed netlist equal to the patched synthesis (17,601 registers); to the patched RTL 17,470 proved and 130 with 0 differences in 64 random runs; `make eco1-equiv-synth` and `make eco1-equiv-synthesis` proved both steps, `make eco1-equiv-rtl` ends without a proof | routed netlist equal to synthesis and to the RTL in the sign-off; `make fast-equiv` proved the routed netlist equal to the RTL | routed netlist equal to synthesis (17,601 registers) and to the RTL (17,470 proved, 130 with 0 differences in 64 random runs); `make eco2-equiv` proved it equal to release 1.1's routed netlist | routed netlist equal to synthesis (17,600 registers) and to the RTL in the sign-off; `make compact-equiv` proved the routed netlist equal to the patched RTL | sign-off, `tools/equiv.sh` | closed in all nine; the 1.1 run against the RTL proved as a chain (`make eco1-equiv-rtl`) |
| Frozen items of the ECO | ports, pins, pin order, outline, clock tree and placement as in 1.0, but for the patch's cells | drop-in against 1.3: ports, pins, pin order, outline and M9, 5 of 5 unchanged | drop-in against 1.3: ports, pins, pin order, outline and M9, 5 of 5 unchanged | drop-in against 1.3: ports, pins, pin order, outline and M9, 5 of 5 unchanged | drop-in against 1.3: ports, pins, pin order, outline and M9, 5 of 5 unchanged | (start) | 6 of 6 kept with 0 changes, every exception matched | drop-in against 1.1: ports, pins, pin order, outline and M9, 5 of 5 unchanged | against 1.1: ports, pins, pin order, outline, clock tree, placement and netlist, 8 of 8, every exception matched | against 1.3: ports and pin order, 2 of 2 unchanged | sign-off | closed |
| Clock-domain crossings | every crossing listed and checked | 13 of 13 items, the MAC domain's reset into the core listed; bounds of 444.45 ps (`make crossing-bounds`, 8 of 8) | 12 of 12 items; bounds of 444.45 ps (`make crossing-bounds`, 8 of 8) | 12 of 12 items; bounds of 444.45 ps (`make crossing-bounds`, 8 of 8) | 12 of 12 items; bounds of 444.45 ps (`make crossing-bounds`, 8 of 8) | 12 of 12 items | 12 of 12 items | 12 of 12 items; crossing bounds at half the period (`make crossing-bounds`) | 12 of 12 items; bounds of 444.45 ps, half the period (`make eco2-crossing-bounds`, 8 of 8) | 12 of 12 items; bounds of 444.45 ps (`make compact-crossing-bounds`, 8 of 8) | sign-off | closed in all nine |
| Scan shift through every chain | 16 chains | 16 of 16 (chains of 1,127 and 1,128 flops) | 16 of 16 (chains of 1,125 and 1,126 flops) | 16 of 16 (chains of 1,108 and 1,109 flops) | 16 of 16 (chains of 1,108 and 1,109 flops) | 16 of 16 chains flush a pattern on the routed netlist | 16 of 16 (chains of 1,084 to 1,102 flops) | 16 of 16 (chains of 1,100 flops) | 16 of 16 (release 1.1's chains) | 16 of 16 (chains of 1,100 flops) | `scripts/scan_shift_sim` | closed in all nine |
| No unknown control output after reset | 0 unknown | 0 of 3,064 output checks on the netlist | 0 of 3,064 output checks on the netlist | 0 of 3,064 output checks on the netlist | 0 of 3,064 output checks on the netlist | 0 of 3,064 output checks on the RTL and the synthesized netlist, and 0 of 27,785 register checks on the RTL | the same counts, 0 unknown, on the patched RTL and its netlist | 0 of 3,064 output checks on the RTL and the netlist | 0 of 3,064 output checks on the routed netlist | 0 of 3,064 output checks on the routed netlist | `scripts/xprop_sim` | closed in all nine |
| Hand-off timing models against the block | (own check) | 72 arcs, none over 3 ps | 72 arcs, none over 3 ps | 72 arcs, none over 3 ps | 72 arcs, none over 3 ps | 72 arcs at SS, TT and FF within 1.2 ps | 72 arcs, none over 3 ps | 72 arcs, none over 3 ps | 72 arcs, none over 3 ps | 72 arcs, none over 3 ps | `scripts/compare_views` | closed in all nine |
| Flat SDC in a fresh timing session | (own check) | PASS, 0.5 ps set apart on the worst setup path | PASS, 0.5 ps set apart on the worst setup path | PASS, 14.2 ps set apart on the worst setup path, at two tied gates in a row | PASS, 0.0 ps set apart | PASS in `fast-clean-1`, 6.1 ps of joint-input steps set apart (before the fix: func setup +4.9 ps and shift hold +13.6 ps off the flow) | PASS, 7.8 ps set apart (before: +8.3 and +14.2 ps) | PASS, 5.5 ps set apart | PASS, 7.8 ps set apart | PASS, 6.0 ps set apart | `scripts/check_view_sdc` | closed in all nine |
| Synchronizer MTBF, all synchronizers into each domain, writers at full rate, SS | 3.2e11 s (the specification's target for 1.3 and 1.4) | SLVT: 3.6e22 s into the core domain, 1.7e29 s into the host domain (`make mtbf`, run `turn-mtbf-1`) | SLVT: 1.6e23 s into the core domain, 8.2e28 s into the host domain (`make mtbf`, run `feed-mtbf-1`) | SLVT: 1.5e23 s into the core domain, 3.8e28 s into the host domain (`make mtbf`, run `drop-mtbf-1`) | SLVT: 7.5e21 s into the core domain, 1.1e29 s into the host domain (`make mtbf`, run `mend-mtbf-1`) | RVT flops as in 1.1; not measured on 1.0's layout | RVT: 3.9e5 s (4.5 days) into the core domain, 5.1e8 s into the host domain (run `crossings-mtbf-eco1-ss`) | SLVT at 1.333 GHz: 3.1e17 s into the core domain | SLVT: 7.3e21 s into the core domain, 1.2e29 s into the host domain (`make eco2-mtbf`, run `eco2-mtbf-1`) | SLVT: 1.8e23 s into the core domain, 9.5e28 s into the host domain (`make compact-mtbf`, run `compact-mtbf-1`) | `scripts/crossing_lead` | closed in 1.3 to 1.8; 1.0 and 1.1 under it (weakness), 1.2 over it |

How the cell counts differ. The synthesis log counts every cell of the
synthesized netlist with the 22 SRAM macros: 57,052 for release 1.0 and 58,279
for 1.1. The sign-off command's `synth_cells` counts the same netlist without
the macros: 57,030 and 58,257. Its `logic_cells` (the "synthesized cells" of
release 1.0's earlier table, 56,984, and 58,193 for 1.1) counts the same netlist's cells with its buffers and tie cells aside, as the command's size check does.
`placed_cells` counts every placed cell of the layout with the clock trees,
scan buffers and hold buffers, without fill, decap and taps: 68,684 and
69,621.

### ECO 1 goals

Goals that the specification set from the patch's size before the first ECO
run (specification, Verification), judged by run `eco1-whole-7`:

| Goal | At most | First candidate (`eco1-whole-4`, 8748c0a) | Release 1.1 (`eco1-whole-7`) | State |
|---|---|---|---|---|
| `bench_completion_cycles` | 38 | 38 | 38 | closed |
| `cells_added` | 1,800 | 1,735 | 1,048 | closed |
| `cells_removed` | 500 | 418 | 111 | closed |
| `cells_moved` | 0 | 0 | 0 | closed |
| `nets_rerouted` | 3,000 | 4,616 | 2,342 | closed |

The command also counts 1 resized cell (181 in the first candidate), for
which the specification set no goal.

### ECO 2 goals

Goals that the specification set from the change's size before the first
repair (specification, Synchronizer ECO, Goals of the change), judged by run
`eco2-whole-1`:

| Goal | At most | Release 1.3 (`eco2-whole-1`) | State |
|---|---|---|---|
| `cells_added` | 564 | 27 | closed |
| `cells_removed` | 0 | 0 | closed |
| `cells_moved` | 0 | 0 | closed |
| `cells_resized` | 195 | 195 | closed |
| `nets_rerouted` | 1,700 | 55 | closed |

## Documents

- `doc/plan.rst`: the specification, with the data flow, clocking, floorplan,
  sizes and margins, the verification plan, ECO 1 (Completion queue,
  ECO 1 layout, ECO 1 testbench), the fast grade (Fast grade), ECO 2
  (Synchronizer ECO), release 1.4 (Compact derivative), release 1.5
  (Release 1.5 layout), release 1.6 (Release 1.6 layout), release 1.7
  (Release 1.7 layout) and release 1.8 (Release 1.8 layout).
- `doc/interface.rst`: ports, formats, register map and reset sequences.
- `doc/integration.rst`: outline, pins, kept M7 bands, supplies, clocks,
  scan chains, power and the hand-off views for the chip, and what releases
  1.1 to 1.8 change for the chip, with 1.4's outline, pins, bands, supply
  pins and bump feed points.
- `doc/design_review.rst`: the review of the plan, of ECO 1, of the fast
  grade, of ECO 2 and of the compact derivative (its C1 to C4), with the
  test or run that covers each finding.
- `runs/`: the table of runs and a record of each run that decided
  something; `runs/fast.rst` is the record of the fast grade, with
  `runs/fast_bench.rst` (its testbench patch), `runs/fast_crossings.rst` (its
  crossings and synchronizers) and `runs/view_sdc.rst` (the hand-off SDC in a
  fresh timing session); `runs/eco2.rst` is the record of ECO 2 and release
  1.3; `runs/compact.rst` that of the compact derivative and release 1.4;
  `runs/release_1_5.rst` that of the seven mends and release 1.5;
  `runs/release_1_6.rst` that of the two mends and release 1.6;
  `runs/release_1_7.rst` that of the two mends and release 1.7;
  `runs/release_1_8.rst` that of the three mends and release 1.8; `runs/eco1.rst` is the record of ECO 1 and
  `runs/release_1_0.rst` that of release 1.0.
- `model/README.rst`: the two Murphi models of the preemption protocol and the
  segment pipeline.

## Building

The flow is the project's own Tcl, one script per stage, driven by make.
Every stage writes its checkpoint under `build/txp/STAGE/`. `tools/README.rst`
names the synthesis, place-and-route, simulation and equivalence tools, their
versions and which tool runs each step. The Makefile builds release 1.8. The
steps of ECO 1 and ECO 2, the fast grade, the compact derivative and the
layouts of releases 1.0 to 1.4 run at commit 37a9f07 (`git checkout 37a9f07`,
then the Building section of its README); their scripts, patches and
configurations stay in the tree (`eco/`, `fast/`, `compact/`,
`flow/eco1_*.tcl`, `flow/eco2_*.tcl`, `flow/grade_*.tcl`,
`flow/compact_*.tcl`, `flow/hold_eco.tcl`, `scripts/eco_cones`,
`scripts/eco_except`, `scripts/eco2_except`, `scripts/pin_order`,
`scripts/taller_outline`, `tools/equiv_mapped.sh` and the configurations
`signoff/txp.toml`, `txp_eco1.toml`, `txp_eco2.toml`, `txp_fast.toml` and
`txp_compact.toml`), outside the build and CI.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks of release 1.8, and beside them the flow through global placement with its checks, equivalence of the global placement's netlist to the RTL, the early sign-off of the placed design, and the floorplan and scan check (12 minutes 6 seconds on 15 cores, with an empty `HOME` and an otherwise empty environment, run `ci-clone-11` in a fresh clone of commit ee8f461; every check passed, within the 20 minutes that CI aims at; the lock check is not applicable in a clone that lies where no copy of the specification's lock is beside it) |
| `make finish` | release 1.8: synthesis, floorplan on release 1.3's die and pins (from `outline/pins.tsv`, written once by `scripts/pin_frame` from release 1.3's routed DEF), power grid, scan, placement, stitching, clock trees, hold repair, routing, the hold and scan enable trim, and the GDS |
| `make views` | the hand-off views in `build/txp/views`, each corner's timing model in a session of its own: GDS, abstract LEF with the M7 bands open, routed netlist, SPEF, both modes' SDC, a Liberty timing model at SS, TT and FF, and the scan chain description |
| `make reference` | release 1.3's routed DEF, which the frozen table compares against: the code of commit 37a9f07 built by its own make in `build/reference`, then checked against the checksum that release 1.3 signed off (`runs/released_defs.sha256`) |
| `make signoff` | the layout with its views and the reference; the routed DEF against the checksum that release 1.8 signed off (`runs/released_defs.sha256`, its last line for that path); the sign-off command at the release bars on `signoff/txp_mend.toml`; then the project's own checks, the mend probe and the runs at both widths among them; misses are listed in `build/signoff/misses.txt` |
| `make equiv`, `floorplan-check`, `scan-sim`, `xprop`, `targets`, `view-checks`, `crossing-bounds`, `mtbf` | the project's own checks: equivalence of a stage's netlist with the RTL (`EQUIV_STAGE`, global placement by default), the floorplan and scan check, scan shift through every chain, the reset check, the layout targets, the views against the block's own timing and each mode's flat SDC in a fresh OpenSTA session, the crossing bounds at half the core period, and the flag lead and MTBF of the synchronizers on the sign-off run |
| `make mend-probe` | each mend's directed cases on the source before it, each required to fail with its own message: release 1.5's seven on release 1.3's RTL with release 1.5's testbench at 32 and 16 bytes (`mend-probe-1.5`), release 1.6's on release 1.5's source with release 1.6's testbench patches, the preempt case at both widths and the inline_latency case at 16 bytes (`mend-probe-1.6`), release 1.7's on release 1.6's source with release 1.7's testbench patches, both cases at 16 bytes (`mend-probe-1.7`), and release 1.8's on release 1.7's source with release 1.8's testbench patches, the errors and preempt cases at 16 bytes and the reset_mac case at both widths (`mend-probe-1.8`) |
| `make bench-widths` | the testbench's twelve runs at 32 and 16 bytes of builder width, two seeds each, in the simulator |
| `make arbiter-probe` | the arbiter probe: a request that waits behind its port's head past 255 cycles reads 255, and the arbiter without slot 12's saturation fails it |
| `make picture`, `make floorplan-picture` | `doc/layout_placed.png` and `doc/layout.png`, and `doc/floorplan.png` without wiring (needs ImageMagick's `magick`) |
| `make eco` | a repair round or a scripted edit on the routed database |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD with `sta`, KLayout,
Verilator, ngspice for the metastability fits, ImageMagick for the floorplan
picture, git for `make reference`, and the tools named in `tools/README.rst`.
`.ci/run` installs nothing, because every tool it uses is part of that
installation.

## Weaknesses and open items

Items about releases 1.0 to 1.4 name the make targets of commit 37a9f07.

- Releases 1.0 to 1.4 carry the seven faults that release 1.5 mends (table
  under Releases). At `BUILDER_BYTES` = 32, the width of every release,
  express frames started from their forwarded first beat can carry an idle
  word, which a 25GBASE-R receiver takes as the frame's end, with no counter
  to show it: 5 of 769 63-byte frames on four ports in the `bulk` run's
  directed case, where the first fault's trace gave about one in 400. The
  16-byte build broke 60 of them, and frames of 60 to 64 bytes at the slot
  credits' rate as well. Release 1.2 and release 1.4 are not laid out again
  with the mend.
- Release 1.5 carries the first fault that release 1.6 mends: a preemptable
  frame whose data has arrived can end with an error word when inline
  doorbells of its port are abandoned, 5 of 117 bulk frames in the `preempt`
  run's directed case at 32 bytes. Release 1.5 is not laid out again.
- Release 1.6 carries both faults that release 1.7 mends at 16 bytes, and at
  32 bytes the cycle that a held decoder write costs (up to 1.0 ns beyond
  the bound behind long inline bursts, table under Releases). Release 1.6 is
  not laid out again.
- Release 1.7 carries the three faults that release 1.8 mends: at 16 bytes a
  clean express frame lost behind a frame that the staging guard ends as it
  takes its last partial word, and a preemptable frame whose data has
  arrived ended while its late cut waits behind express starts of other
  ports; at both widths an inline doorbell taken just after a MAC reset's
  edge A dropped with the flush (table under Releases). Release 1.7 is not
  laid out again.
- The long-burst case of `inline_latency` sends 128 completions between the
  burst and the idle port's doorbell, so that all 12 burst frames report in
  `INLINE_LATENCY` ahead of it by more than one register read; with 96 the
  mended 16-byte build failed that check of the case in 5 of 40 seeds. With
  128 the case fails on release 1.6's source at 16 bytes only: the 32-byte
  cost of the held write is shown by runs with 96 completions outside the
  committed testbench (run record Release 1.7), and no committed case fails
  on it. The count of 128 rests on seeds 1 to 40 at both widths, not on a
  bound of the report order. The payload half of release 1.6's 16-byte read
  mend has no directed case of its own: a probe of inline doorbells behind
  bulk traffic found no bound that lies between 32 bytes and the unmended
  16-byte build, because the testbench's stated wait leaves out owed
  completions.
- The `preempt` cases of the abandoned-doorbell faults and of the late cut
  judge only frames whose data had all arrived before their start. Release
  1.7's case loses 1 of 728 frames at seed 1 on release 1.6's source and
  fails in 29 of seeds 1 to 40, so a single seed shows the fault only just.
  The least-lead rule, the late frame's move and cut ahead of the turn and
  of waiting express starts, and the limit of three late plans ahead of a
  waiting start rest on runs (preempt at both widths, seeds 1 to 16), not on
  a proof; the limit's bound on the start's wait is an argument in the
  specification (Inline latency) that takes its extra 12 or 6 cycles from
  the 8-word margin of the contended bound, and no case drives a start to
  the limit. A late frame that needs a fourth plan ahead of a start that has
  passed three waits in turn; no run showed a loss from it. A drop waits for
  a cycle in which no other slot is freed, which holds back only the next
  express start of its port. The late-turn case that was committed before
  its mend never failed on release 1.7's source and was replaced after the
  mend by one that fails there; its windows (93 to 98 and 99 to 104 ns after
  the ring) and those of the late-last-beat case come from sweeps on release
  1.7's source, and a timing change can move them. The sign-off's bench
  runs at 32 bytes, where neither case failed on release 1.7's source.
- `errors` at 16 bytes, seed 5 (outside the seeds that the sign-off and
  `make bench-widths` run) fails on release 1.8's source: the drain after
  the case of host bubbles amid bulk frames takes 10.2 us against the
  testbench's 10 us wait, and every frame is sent. The same case failed the
  same way at 32 bytes, seed 22, on the sources of releases 1.5 to 1.7; with
  release 1.8's testbench that seed passes, since the new case ahead of it
  moves the random sequence.
- The staging logic's guard, which ends a frame with an error word when its
  lead runs out, fires in the sign-off's runs of release 1.8 at 32 bytes
  (the coverage of `turn-whole-1` does not list its branch), but never while
  chunks of the frame are still to come: that coverage lists its two drop
  marks (`egress_staging.sv` lines 649 and 651) and the drop of a marked
  chunk (lines 511 and 515) as not covered. At 16 bytes the `errors` case
  makes it fire as a frame's last partial word is taken (release 1.7's
  fault); whether a committed case makes it mark chunks still to come at 16
  bytes was not looked at. Its bound assumes that the MAC clock is at most
  1.4% faster than 2.56 ns. At 16 bytes five ordering rules (a frame whose
  lead falls under 640/25 cycles is served ahead of the turn and of waiting
  express starts, its cut too, the least lead first, at most three such
  plans ahead of one waiting start, and a bulk start on a nearly empty
  crossing waits for it) rest on runs, not on a proof. A bulk frame's resume
  counts as such a start, and in a `preempt` run of release 1.6's merged
  source at 16 bytes one waited 130 ns. The close of a frame while it is
  being sent (`BULK_CLOSE` in P_SEND, `builder_context.sv` lines 233 and
  234) is not covered by any run, and the same coverage lists the lines that
  plan the halt of a port under MAC reset (lines 215 and 216) as not
  covered; the new MAC reset case amid a preemptable frame did not reach
  them.
- The directed case of the preempt copy moves a bulk frame's start one core
  cycle a trial against the same AHB edge and meets the split at 1 or 2 of
  24 trials a pass on the old RTL; its trial count and lead were set with a
  probe outside the tree. The case of an express frame behind an abandoned
  doorbell abandons it by length and by an early `host_rx_tlast`, not by a
  host reset. The testbench cannot see the builder width, so it holds 16
  bytes to the 163 ns bound of 32 bytes.
- The MAC reset case of a doorbell taken just after edge A hands the
  doorbell over within 0.5 ns of A, a window set by a sweep on release 1.7's
  source; its pass amid a preemptable frame lost nothing on release 1.7's
  source, nor with a trial change that holds starts only on the builder's
  own copy of the reset, so no committed case tells that partial mend from
  the whole one. The edge at which the core takes a MAC reset (the 2nd
  after A+1) was counted in simulation, which has no metastability; the
  3rd, for a synchronizer that settles late, is an argument. The case's
  resets last three MAC cycles, the shortest that the testbench's port
  checker takes as a reset, so a reset of one or two cycles is not run.
- The MAC reset case of `FRAMES_ERROR` resets the MAC side 21 MAC cycles
  after the first start word, inside a measured window of 14 to 28 cycles in
  which the error word is in the crossing but not sent; a timing change can
  move the window. The port counts an end word without the FCS mark as an
  error word, which holds as long as the staging logic writes no other such
  end word. The case of a clean doorbell behind a one-beat doorbell covers
  the back-to-back case from an idle stream, not the same meeting under
  traffic.
- A doorbell that a host reset discards while its beats are still in the
  host crossing takes no slot, so no `INLINE_FREED` bit returns its credit;
  the interface description does not say how the host recovers it (for
  example from `INLINE_FREE` after the reset). The testbench's host model
  counts such a doorbell as taken, so the `reset_host` run cuts its stalled
  doorbell only once the block has given it a slot and no longer covers a
  host reset that finds inline beats in the crossing. At 16 bytes, before
  release 1.6's read mend, the decoder ran up to 45 ns behind the host there,
  while completion writes that met the builder's reads were held.

- Release 1.4 sits 0.9 um2 under the chip's allotment, and its layout keeps
  less margin than release 1.3's in places: hold at FF is +1.8 ps on a
  descriptor SRAM data pin (release 1.3: +2.9 ps), the global route left 136
  gcell edges over the router's adjusted capacity (each with free tracks,
  and detailed routing clean), and the VSS drop of 2.53% has 0.47 points of
  margin on assumed macro powers. The drop of the derivative's first layout
  on release 1.3's grid read 3.38% at sign-off where the placed estimate
  read 1.78%: on this outline the placed estimate under-reads by about two,
  so the grid was sized by the sign-off analysis of trial layouts laid out
  at 4 threads (run record Compact derivative and release 1.4).
- Release 1.4's channel widths rest on a track count that credits M5 over
  half of each flanking macro in the north row; no narrower or wider channel
  was laid out to find the margin. The bump arrays are the release's plan
  placed again on the new outline (24 VDD and 15 VSS bumps), not the chip's;
  a chip-level drop analysis was not run.
- The route stage repairs hold with both modes and corners in one session,
  where the shift mode's port budgets take one corner's mean arrival for
  both; on release 1.4 that left 29 host input ends 1.1 ps short of hold in
  shift at FF (`compact-whole-1`), and the hold ECO stage, which reads the
  shift mode alone at FF, mends them. The release stages were not changed,
  so releases 1.0 to 1.3 keep the route stage's view; their sign-off runs
  pass. A version of the ECO that read both modes at FF in one session read
  scan hops as missing by up to 55 ps, which neither the trim nor the
  sign-off command sees; why that session reads them so was not found.

- The first release candidate of 1.1 (commit 8748c0a) missed the ECO goal
  `nets_rerouted` (4,616 against 3,000). The derivation of the goal had left
  out the nets of the removed gates and the kept nets whose wiring the
  router moves aside. The goal stands as written; the flow now meets it
  with 2,342 (run record ECO 1, Rerouted nets).
- The cone comparison's own check on fresh random vectors passed on the
  first rewired edits, which left the eight `u_decode.spare_age` registers
  on their old load condition; the sign-off's `equiv` and `rtl` checks
  found it (run `eco1-whole-5`), and `make eco1-equiv-synth` ended without
  a proof on that layout. The comparison now never lets an old net stand in
  for a new net that depends on the new registers. Its random check is a
  guide, not a proof, and `make eco1` does not run the equivalence checks
  itself: run `make eco1-equiv` after it.
- The one-step equivalence run of the routed ECO 1 netlist against the
  patched RTL (`make eco1-equiv-rtl-direct`) still ends without a proof:
  outside the changed cones the routed netlist keeps release 1.0's gates,
  which the synthesis stages do not reach. `make eco1-equiv-rtl` now proves
  the same claim as a chain through the patched synthesized netlist, each
  link proved by the checker (run `eco1-equiv-rtl-chained-1`; run record
  ECO 1, Equivalence to the patched RTL). On a copy with one gate changed
  the chained run ends without a proof rather than with a counterexample.
- The check of the flat SDC in a fresh OpenSTA session failed on releases
  1.0 and 1.1 until this release. Two causes were found and fixed where they
  lie (run record Hand-off constraints in a fresh sta): the shift view held
  `scan_en` on its port, which makes OpenSTA pass no clock edge through the
  clock gates, and now holds it on the scan flops' `SE` pins; and the
  router's timer times a gate whose inputs share a net as switching
  together, which OpenSTA does not, so the check now sets those gate steps
  apart and judges the rest within 1 ps. The set-apart share is a real
  difference between the timers, about 5 to 8 ps on the functional worst
  setup path, which the integration notes state for the chip team.
- Release 1.1 (and 1.0) by its constraints alone: the crossing bound of one
  core period leaves a flush flag no lead over the pointer's clear, so a
  layout that met the bounds at their limits could let the reader see the
  cleared pointer one cycle before the flag. In the request crossing the host
  side could then offer a stale request once, which the host controller
  reads again and whose completion the block discards as owed. On the routed
  1.1 layout the smallest real lead is 704.9 ps, so that layout cannot (run
  record Crossings of the fast grade). The grade's bound of half its period
  leaves the lead at every crossing, and so does release 1.3's, which
  replaces 1.1. Release 1.3 meets its halved bounds with 55.2 ps to spare on
  `clk_core` to `clk_mac` at SS; no layout at the bounds' limits was tried.
- The synchronizers of releases 1.0 and 1.1 are RVT scan flops, whose
  metastability time constant is 21.6 ps at SS by a transistor-level
  fit. Taking every pointer to change at its writer's full clock rate, the
  synchronizers into the core domain then have an MTBF of 3.9e5 s (4.5 days) at SS
  (run record Crossings of the fast grade). The SLVT synchronizers of the
  grade and of release 1.3 remove this (7.3e21 s into the core domain in
  1.3); releases 1.0 and 1.1 keep it.
- The grade's mutant check caught 26 of 30 and 16 of 20, one fewer than
  release 1.1's at 0.8889 ns: mutant 5 (the arbiter's age saturation in
  slot 12) is caught by `config` at 0.8889 ns but not at 0.750 ns, where the
  frame's wait reaches 255 cycles at the head either way. The locked
  testbench cannot be changed, so the arbiter probe (`make arbiter-probe`)
  answers it outside the sign-off; the other seven survivors were each
  answered afresh at 0.750 ns (specification, Verification).
- The grade's clock trees read 330.3 ps of insertion at SS for `clk_core`
  and at most 331.9 ps in any domain, 18 ps under the 350 ps target. The
  layout of commit 6e5999b read 290.0 ps. The rise lies in the trunk: on
  the final placement the tree builder puts its root at the port and its
  first branch, two ways, 158 um away, one level more and 36.8 ps later at
  the branch, where the earlier placement had a four-way root near the core's
  middle (run record Fast grade and release 1.2, Clock insertion of two
  layouts, runs `fast-insertion-1` to `-4`). Which detail of the placement
  tips the builder was not found, so a later placement change can move the
  insertion by a similar amount either way.
- The grade's figures that touch an SRAM are estimates: its worst macro read
  at SS has +111.7 ps and its worst macro input setup +77.7 ps against
  typical views derated by 10%, and a real slow macro may be 57 to 80 ps
  slower.
- The segment pipeline model was not run again at the grade's 3.42 core
  cycles a MAC word. The locked testbench's `bulk` host round trip (40 to
  50 ns) and its `reset_core` bound on `host_rx_tready` stay as written,
  because the period patch changes nothing else.
- The metastability time constants (10.4 ps for the SLVT synchronizer flop
  at SS, 21.6 ps for the RVT one) come from transistor-level simulation of
  the kit's cells, not from a characterised library. Release 1.3's MTBF
  target rests on them and on the writers' full clock rate as data rate.
- Release 1.3's hold cells were chosen on the flow's own timing, which met
  every stage path by 5 ps; the sign-off's worst hold is +2.9 ps at FF on
  release 1.1's SRAM pin, as in 1.1. The layout targets script files the 27
  hold cells of the change, which serve scan hops inside one domain, under
  functional paths.
- The comparison of release 1.3's timing models with release 1.1's (reset
  ports' setup arcs up to 16.4 ps smaller at SS, every other arc within
  1.0 ps) was made by a script outside the project, which is not kept, and
  two tables of different sizes were not compared.
- Release 1.0's testbench still fails its `completion_wait` run, which stays
  in as a listed miss outside its sign-off runs (specification, Verification): an inline
  doorbell behind 24 one-beat completions reached the wire 40.3 to 42.6 ns
  after its first beat, against 33 ns. Release 1.1 closes it.
- The fetch takes owed completions more slowly than the patched decoder
  passes them (2 cycles a one-beat completion, N + 1 for a payload completion
  of N beats, up to 6 for a descriptor). These terms and the decoder probe's
  cycle lists come from probe runs outside the sign-off, which are not kept
  (specification, Completion queue).
- Of the seven whole sign-off runs of the ECO configuration, `eco1-whole-2`
  was stopped by the machine's out-of-memory killer with three sign-off runs
  at once, `eco1-whole-3` by a machine shutdown, and `eco1-whole-5` by hand
  after its `equiv` and `rtl` checks had failed. `eco1-whole-1` failed
  `equiv` on one clock gate, which led to the rename in the cone comparison,
  and `eco1-whole-6` failed only on the stale pending row (run record ECO 1,
  Sign-off).
- Hold at the fast corner stands at +2.9 ps on an egress SRAM data pin in the
  sign-off command's timing of both releases, where the flow's own timing
  reads 5.1 ps, so the two extractions differ by about 2 ps there.
- Release 1.0's eight surviving mutants (27 of 30 and 15 of 20): the reasons
  for seven of them are those of an earlier draw's analysis and were not
  examined again. The seven survivors of `eco1-whole-7` were each answered
  afresh by reading the patched RTL; no shadow simulation was run for them,
  and the answer for the request crossing's `peer_zero` rests on the clock
  periods, not on a proof (specification, Verification).
- The scan enable tree's slew was missed twice by the flow's own timer, which
  gives a constant net no slew, and is corrected on the routed design by the
  trim and, for the ECO's new pins, by buffers of their own, measured with
  the case analysis lifted (run records Scan enable slew and ECO 1). Other
  nets that both modes hold constant were not looked for.
- The DRC deck runs on the windows that the sign-off command draws (124 of
  the die's 620 for release 1.0). Windows that no run drew were not checked.
- The SRAMs are the kit's fake macros with typical timing views only and
  assumed powers, so timing, power and drop figures that touch them are
  estimates. The VSS drop of release 1.1 (2.64%) has 0.36 points of margin,
  and that of the grade (2.48% on VSS in `fast-whole-3`) has 0.52 points.
- The reset check's RTL view finds a missed reset only in the registers that
  it names, at the outputs, or for a whole domain; only the netlist view sees
  the rest.
- The abstract's M9 obstruction also covers the M9 supply pins, as the writer
  gives them.
- The simulator's coverage build compiles a null test joined by `&&`
  wrongly; the testbench avoids that form, and no other construct was checked.
