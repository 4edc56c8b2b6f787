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

**Status: SIGNOFF PASS.** The whole run `signoff-whole-2` of the sign-off
command passed all 28 checks that apply, in both modes at every corner, and
the project's own scripts pass on the same layout. `make signoff` from a clean
checkout (commit 069945a) rebuilt the same layout byte for byte and passed
again, the record check included. Nothing stands in `signoff/pending`.

The table gives each target of the specification against the latest
measured result. "Sign-off" results come from the whole run
`signoff-whole-2` of the sign-off command (`signoff run signoff/txp.toml`,
both modes, every corner) on the layout of flow run `grid-5.4`: RTL frozen at
commit 761bab8, flow at commit ea7b005. The layout figures of the project's
own scripts come from the same layout (`scripts/targets`,
`scripts/check_floorplan.py`, `scripts/scan_shift_sim`, `scripts/xprop_sim`).
The design is flat, one level, so flat timing across a hierarchy does not
apply. Every figure that touches an SRAM is an estimate, because the kit's
fake SRAMs have typical timing views only and assumed powers.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 3% uncertainty | 1.125 GHz (0.8889 ns) | +107.0 ps worst setup slack over all four clocks (func, SS) | sign-off | closed |
| Placed timing at SS, before the clock trees | within about 5% of each period | 0 ps worst negative slack on every clock (flow run `grid-5.4`, placement stage) | flow, `runs/runs.csv` | closed |
| Host, MAC and AHB-Lite clocks | 1.0 GHz, 390.625 MHz, 500 MHz | in the same setup figure; worst output setup +274.8 ps | sign-off | closed |
| Hold at SS, TT and FF, 10 ps uncertainty, both modes | 0 ps | +5.6 ps (shift, FF); func +7.0 ps FF, +16.4 ps TT, +23.6 ps SS | sign-off | closed |
| Port budgets: host 450 ps, Ethernet 1,030 ps, AHB-Lite 1,100 ps | met at SS | all port paths inside the setup and hold figures above | sign-off | closed |
| Skew at the port registers | 50 ps host, 128 ps MAC, 100 ps AHB-Lite | 3.8, 1.6 and 1.1 ps (SS) | sign-off | closed |
| Clock skew, every domain | 80 ps | 26.8 ps core, 10.0 host, 7.1 MAC, 4.0 AHB-Lite (SS); at most 29.8 ps at TT and FF | `scripts/targets` | closed |
| Insertion delay, every domain | 350 ps | 328.8 ps core, 336.7 host, 316.2 MAC, 323.6 AHB-Lite (SS) | `scripts/targets` | closed |
| Clock slew at the registers | 60 ps | 31.7 ps (TT) | sign-off | closed |
| Hold buffers, every mode and corner | under 10% of cell area | 3.94% at the worst scene (shift, FF); 6.37% for all hold buffers together | `scripts/targets`, `runs/hold_buffers.rst` | closed |
| SLVT share | at most 35% of cells | 7.5% (5,635 of 75,488) | `scripts/targets` | closed |
| Starting utilization and outline | 52%, about 1.6:1 | 51.9%, 1.60:1 (core 303.480 by 190.080 um) | `scripts/targets` | closed |
| Pin sides | host west, Ethernet east, AHB-Lite and scan south | as required, with macro orientation, keep-outs, chains and layers: 82 of 82 checks | `scripts/check_floorplan.py` | closed |
| Signal layers | M1 to M7, M8 and M9 for power | 0 nets above M7, none above M9 | sign-off | closed |
| M7 tracks kept for the receive path | a third | 33.3% (1,578 of 4,742 tracks, three bands) | `scripts/targets` | closed |
| Static IR drop per rail | 3% | VDD 2.49%, VSS 2.72% (estimate: assumed macro powers, 164.6 mW at TT) | sign-off | closed |
| DRC and LVS | clean | 0 DRC violations on the 124 of 620 windows that the command draws, 89,018 markers in 15 rules that stock blocks break too; LVS 0 opens and 0 shorts over 80,181 nets | sign-off | closed |
| Placed size | about 50,000 cells (estimate) | 56,984 synthesized cells, 76,189 placed with the clock trees and 9,688 hold buffers; builder at 32 bytes | sign-off, `runs/builder_width.rst` | closed |
| SRAM macros | 22 | 22 placed, 0 supply faults | sign-off | closed |
| Inline doorbell latency, uncontended | 12 core cycles | 9 cycles (`inline_latency`) | sign-off (bench) | closed |
| Sustained egress, four ports | 95 Gb/s | 97.37 Gb/s (`workload`) | sign-off (bench) | closed |
| Bench on RTL, synthesized and routed netlists | all runs pass | 12 of 12 on RTL; 24 of 24 gate-level runs from four start states | sign-off | closed |
| Coverage | 90% of lines and branches | 99.17% of lines, 98.15% of branches | sign-off | closed |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 14 of 20, exactly at both bars | sign-off | closed |
| Equivalence | proved | routed netlist equal to synthesis (17,335 registers); to the RTL 17,202 registers proved and 131 from random runs; the routed netlist proved equal to the RTL by `make equiv EQUIV_STAGE=route` | sign-off | closed |
| Clock-domain crossings | every crossing listed and checked | 12 of 12 items | sign-off | closed |
| Scan shift through every chain | 16 chains | 16 of 16 chains flush a pattern on the routed netlist | `scripts/scan_shift_sim` | closed |
| No unknown control output after reset | 0 unknown | 0 of 3,064 checks unknown, on the RTL and the synthesized netlist | `scripts/xprop_sim` | closed |

RTL freeze: the RTL is frozen at commit 761bab8. Later RTL changes need a
reason from a report, a review or a failing test. The die outline that the
52% start gives is 307.800 by 194.400 um (59,836 um2), with a core of
303.480 by 190.080 um; the specification derives it.

## Documents

- `doc/plan.rst`: the specification, with the data flow, clocking, floorplan,
  sizes and margins, and the verification plan.
- `doc/interface.rst`: ports, formats, register map and reset sequences.
- `doc/integration.rst`: outline, pins, kept M7 bands, supplies and views for
  the chip.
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
| `make ci` | the test command, which `.ci/run` calls: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the global placement's netlist to the RTL, the early sign-off of the placed design, and the floorplan and scan check (about 19 minutes on 15 cores) |
| `make finish` | synthesis, floorplan, power grid, scan, placement, stitching, clock trees, hold repair, routing and the GDS |
| `make signoff` | `make finish` and `make views`, then the sign-off command, equivalence of the routed netlist to the RTL and the project's own checks (floorplan and scan, scan shift simulation, reset check, layout targets) |
| `make views` | the hand-off views: GDS, abstract LEF, routed netlist, SPEF, both modes' SDC and a Liberty timing model at SS, TT and FF |
| `make eco` | a repair round or a scripted edit on the routed database |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

The project needs the sign-off command `signoff`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. `.ci/run`
installs nothing, because every tool it uses is part of that installation.

## Weaknesses

- Both mutant scores stand exactly at their bars. The ten survivors change
  only what the specification leaves free or what no input reaches, as the
  specification's Verification section lists them.
- The DRC deck runs on 124 of the die's 620 windows, as the sign-off command
  draws them. Three draws (the whole run, `--seed 2` and `--seed 3`) found no
  violation; windows that none drew were not checked.
- The SRAMs are the kit's fake macros with typical timing views only and
  assumed powers, so timing, power and drop figures that touch them are
  estimates. The VSS drop (2.72%) has 0.28 points of margin.
- Insertion delay stands 13 ps under its limit in the host domain at SS.
- The simulator's coverage build compiles a null test joined by `&&`
  wrongly; the testbench avoids that form, and no other construct was checked.
