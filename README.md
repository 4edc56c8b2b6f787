# Winterset-TXP

Winterset-TXP is the transmit inline descriptor packer of a four-port 25GbE
low-latency NIC. The host rings doorbells on a 256-bit AXI4-Stream. An inline
doorbell carries a whole frame of up to 256 bytes and leaves as express
traffic. A bulk doorbell advances one of 256 send queues, whose descriptors
and payload the block reads over a 128-bit request stream. One frame builder
serves four 72-bit egress streams and cuts a bulk frame at a 64-byte boundary
for an express frame (IEEE 802.3br). It is one flat ASAP7 block, `txp`, with
22 SRAM macros, four asynchronous clocks (core 1.125 GHz, host 1.0 GHz, MAC
390.625 MHz, AHB-Lite 500 MHz) and a scan shift mode.

![Routed layout](doc/layout.png)

**Release 1.0: SIGNOFF PASS.** Release 1.0 is tag `v1.0`, whose code and
flow are those of commit 55610db. The whole sign-off run `signoff-whole-3`
(`signoff run signoff/txp.toml --record`, both modes, every corner) on its
layout `trees-hold` ended SIGNOFF PASS with 28 checks, with no
`[[retimed]]` entry and nothing in `signoff/pending` (run record Third whole
sign-off run). `make signoff` from a clean checkout of commit 55610db, which
runs the command at the release bars (`--release`), rebuilt the synthesized
netlist and the routed DEF byte for byte in 53 minutes and ended SIGNOFF PASS
with 28 checks, the record check's 17 figures included (run record Release
1.0). Of the project's own scripts, all pass on that layout except the
fresh-session check of the flat SDC, a listed miss below, so `make signoff`
exits 1 for that step alone.

The table gives each target of the specification against the result on the
`trees-hold` layout (RTL at commit b83f25b, whose netlist equals that of the
freeze at 761bab8, flow at commit 134e8b6). "Sign-off" results come from run
`signoff-whole-3`. The layout figures of the project's own scripts come from
the same layout (`scripts/targets`, `scripts/check_floorplan.py`,
`scripts/scan_shift_sim`, `scripts/xprop_sim`, `scripts/compare_views`,
`scripts/check_view_sdc`). The design is flat, one level, so flat timing
across a hierarchy does not apply. Every figure that touches an SRAM is an
estimate, because the kit's fake SRAMs have typical timing views only and
assumed powers.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz (0.8889 ns) | +113.5 ps worst setup slack over all four clocks (func, SS); +325.5 ps at TT, +368.3 ps at FF | sign-off | closed |
| Host, MAC and AHB-Lite clocks | 1.0 GHz, 390.625 MHz, 500 MHz | in the same setup figure; worst output setup +276.8 ps | sign-off | closed |
| Hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 ps | +2.9 ps (func and shift, FF, at an egress SRAM data pin); +13.0 ps func TT, +11.9 ps shift TT, +22.8 ps at SS | sign-off | closed |
| Port budgets: host 450 ps, Ethernet 1,030 ps, AHB-Lite 1,100 ps | met at SS | all port paths inside the setup and hold figures above | sign-off | closed |
| Skew at the port registers | 50 ps host, 128 ps MAC, 100 ps AHB-Lite | 6.1, 3.5 and 3.9 ps (SS) | sign-off | closed |
| Clock skew, every domain | 80 ps | 26.9 ps core, 11.6 host, 13.0 MAC, 5.8 AHB-Lite (SS); at most 22.1 ps at TT and FF | `scripts/targets` | closed |
| Insertion delay, every domain | 350 ps | 266.0 ps core, 259.1 host, 237.9 MAC, 257.0 AHB-Lite (SS); 173.9 ps at most at FF | `scripts/targets`, `runs/clock_tree.rst` | closed |
| Clock slew at the registers | 60 ps | 31.9 ps (TT) | sign-off | closed |
| Hold buffers, every mode and corner | under 10% of cell area | 1.99% at the worst scene (shift, FF); 2.71% for all 3,964 hold buffers together | `scripts/targets`, `runs/hold_buffers.rst` | closed |
| SLVT share | at most 35% of cells | 9.8% (6,663 of 67,983) | `scripts/targets` | closed |
| Starting utilization and outline | 52%, about 1.6:1 | 51.9%, 1.60:1 (core 303.480 by 190.080 um, die area 59,836 um2 against the locked 59,840) | `scripts/targets`, sign-off | closed |
| Pin sides | host west, Ethernet east, AHB-Lite and scan south | as required, with macro orientation, keep-outs, chains and layers: 82 of 82 checks; with the abstract, 93 of 93 | `scripts/check_floorplan.py` | closed |
| Signal layers | M1 to M7, M8 and M9 for power | no wire above M7 | sign-off | closed |
| M7 tracks kept for the receive path | a third | 33.3% (1,578 of 4,742 tracks, three bands), open in the abstract | `scripts/targets`, `scripts/check_floorplan.py` | closed |
| Static IR drop per rail | 3% | VDD 2.50%, VSS 2.64% (estimate: assumed macro powers, 167.3 mW at TT) | sign-off | closed |
| DRC and LVS | clean | 0 DRC violations on the 124 of 620 windows that the command draws, 89,078 markers in 15 rules that stock blocks break too; LVS 0 opens in 72,678 nets and 0 shorts | sign-off | closed |
| Placed size | about 50,000 cells (estimate) | 56,984 synthesized cells, 68,684 placed with the clock trees and 3,964 hold buffers; builder at 32 bytes | sign-off, `runs/builder_width.rst` | closed |
| SRAM macros | 22 | 22 placed, 0 supply faults | sign-off | closed |
| Inline doorbell latency, uncontended | 12 core cycles | 9 cycles, checked exactly (`inline_latency`) | sign-off (bench) | closed |
| Sustained egress, four ports | 95 Gb/s | 97.37 Gb/s (`workload`) | sign-off (bench) | closed |
| Bench on RTL, synthesized and routed netlists | all runs pass | 12 of 12 on RTL; 24 of 24 gate-level runs from four start states | sign-off | closed |
| Coverage | 90% of lines and branches | 99.17% of lines, 98.15% of branches | sign-off | closed |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 15 of 20 | sign-off | closed |
| Equivalence | proved | routed netlist equal to synthesis (17,335 registers); to the RTL 17,202 registers proved and 131 with 0 differences in 64 random runs, no register listed as retimed; the routed netlist proved equal to the RTL by `make equiv EQUIV_STAGE=trim` | sign-off, `tools/equiv.sh` | closed |
| Clock-domain crossings | every crossing listed and checked | 12 of 12 items | sign-off | closed |
| Scan shift through every chain | 16 chains | 16 of 16 chains flush a pattern on the routed netlist | `scripts/scan_shift_sim` | closed |
| No unknown control output after reset | 0 unknown | 0 of 3,064 output checks on the RTL and the synthesized netlist, and 0 of 27,785 register checks on the RTL, every domain's reset seen at its synchronizer | `scripts/xprop_sim` | closed |
| Hand-off timing models against the block | (own check) | 72 arcs at SS, TT and FF within 1.2 ps | `scripts/compare_views` | closed |
| Flat SDC in a fresh timing session | (own check) | equal to the flow in the flow's timer; in a fresh OpenSTA session func worst setup +4.9 ps and shift worst hold +13.6 ps off | `scripts/check_view_sdc` | open (listed miss) |

RTL: the RTL was frozen at commit 761bab8. It changed once since, at commit
b83f25b, where the register block assigns each element of its event counter
arrays on its own, because the sign-off command's register comparison read
the old construct's arrays in reverse order (run record Register
comparison). Synthesis gives the same netlist, byte for byte, from both. The
die outline that the 52% start gives is 307.800 by 194.400 um (59,836 um2),
with a core of 303.480 by 190.080 um, and the locked limits hold it.

## Documents

- `doc/plan.rst`: the specification, with the data flow, clocking, floorplan,
  sizes and margins, and the verification plan.
- `doc/interface.rst`: ports, formats, register map and reset sequences.
- `doc/integration.rst`: outline, pins, kept M7 bands, supplies, clocks,
  scan chains, power and the hand-off views for the chip.
- `doc/design_review.rst`: the review of the plan, with the test or run that
  covers each finding.
- `runs/`: the table of runs and a record of each run that decided something.
- `model/README.rst`: the two Murphi models of the preemption protocol and the
  segment pipeline.

## Building

The flow is the project's own Tcl, one script per stage, driven by make. Every
stage writes its checkpoint under `build/txp/STAGE/`.

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the global placement's netlist to the RTL, the early sign-off of the placed design, and the floorplan and scan check (16 minutes on 15 cores) |
| `make finish` | synthesis, floorplan, power grid, scan, placement, stitching, clock trees, hold repair, routing, the hold and scan enable trim, and the GDS |
| `make signoff` | `make finish` and `make views`, then the sign-off command at the release bars, equivalence of the routed netlist to the RTL and the project's own checks (floorplan, scan and abstract, scan shift simulation, reset check, layout targets, view checks) |
| `make views` | the hand-off views: GDS, abstract LEF with the M7 bands open, routed netlist, SPEF, both modes' SDC, a Liberty timing model at SS, TT and FF, and the scan chain description |
| `make view-checks` | the timing models against the block's own timing, and each mode's flat SDC in the flow's timer and in a fresh OpenSTA session |
| `make eco` | a repair round or a scripted edit on the routed database |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD with `sta`, KLayout,
Verilator and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.
`.ci/run` installs nothing, because every tool it uses is part of that
installation.

## Weaknesses and open items

- The check of the flat SDC in a fresh OpenSTA session fails (`make
  view-checks`, so `make signoff` exits 1 although every other step passes).
  OpenSTA passes no clock edge through a clock gate whose test enable is held
  at 1, so in the shift mode it times none of the registers behind the 2,559
  clock gates, and its worst hold is 13.6 ps above the flow's. In the
  functional mode its worst setup is 4.9 ps above the flow's; the cause in the
  two timers was not traced. Read into the flow's own timer, the flat SDC
  gives the flow's figures exactly (run record Hand-off views against the
  block's own timing).
- The testbench's `completion_wait` run fails and stays in as a listed miss,
  outside the sign-off runs. The block takes a completion's beats plus 2 core
  cycles to pass it on, where the specification's Inline latency and Buffers
  and queues sections count one cycle a beat, so an inline doorbell behind 24
  one-beat completions reached the wire 40.3 to 42.6 ns after its first beat,
  against 33 ns (specification, Verification). The uncontended bound of 12
  cycles is not affected (9 cycles).
- At `BUILDER_BYTES` = 16, inside the accepted range of 16 to 32, the
  testbench's `bulk` run showed idle words inside express frames with minimum
  inline frames on four ports. The block keeps 32 bytes, and the 16-byte build
  is a known faulty build (run record Builder width and the placed cell
  count).
- Hold at the fast corner stands at +2.9 ps on an egress SRAM data pin in the
  sign-off command's timing, where the flow's own timing reads 5.1 ps and the
  trim keeps 7 ps, so the two extractions differ by about 2 ps there.
- Eight mutants survive (27 of 30 and 15 of 20). The reasons for seven of
  them are those of the earlier draw's analysis and were not examined again
  (specification, Verification).
- The scan enable tree's slew was missed twice by the flow's own timer, which
  gives a constant net no slew, and is now corrected on the routed design by
  the trim (run record Scan enable slew). Other nets that both modes hold
  constant were not looked for.
- The DRC deck runs on 124 of the die's 620 windows, as the sign-off command
  draws them. Two draws on this layout (the whole run and `--seed 2`) found no
  violation; windows that neither drew were not checked.
- The SRAMs are the kit's fake macros with typical timing views only and
  assumed powers, so timing, power and drop figures that touch them are
  estimates. The VSS drop (2.64%) has 0.36 points of margin.
- The reset check's RTL view finds a missed reset only in the registers that
  it names, at the outputs, or for a whole domain; only the netlist view sees
  the rest.
- The abstract's M9 obstruction also covers the M9 supply pins, as the writer
  gives them.
- The simulator's coverage build compiles a null test joined by `&&`
  wrongly; the testbench avoids that form, and no other construct was checked.
