Testbench of the fast grade: figures from the run's core period
===============================================================

Release 1.2 runs release 1.1's function with ``clk_core`` at 0.750 ns
instead of 0.8889 ns. The ECO 1 testbench already drives the core clock
from ``+period_ns``, but the host model's wait behind bulk doorbells, the
inline latency bounds, the fetch-rate floor of ``bulk`` and the length of
the ``preempt`` wait sweep are written for 1.125 GHz. On release 1.1's RTL at
0.750 ns that testbench fails ``inline_latency``: the host model still
expects 88.89 ns of wait behind 40 bulk doorbells, which is 68.75 ns at
the faster clock. The time that lies outside the crossing and the wait then comes out
at -7.44 to -2.20 ns for every frame behind them, under its floor of 5.0 ns.

``fast/bench.patch`` takes each of these figures from the run's core period.
``make fast-src`` copies ``rtl`` and ``tb`` to ``build/fast/src``, applies
``eco/eco1.patch`` and then ``fast/bench.patch``, as ``make eco1-src`` does
for ECO 1. The RTL in that copy is ECO 1's, and ``rtl/`` and ``tb/`` stay as
released.

The patch
---------

The testbench sets the package variable ``run_core_ns`` from ``+period_ns``
at time 0, and every derived figure reads it or the testbench's own
``core_period_ns``. Each figure is derived as the specification derives it,
with the rounding chosen so that 0.8889 ns gives exactly the figure it
replaces.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Hunk
     - Change
     - Reason
   * - ``host_model.sv`` at 327
     - each completion or inline beat behind bulk doorbells adds
       ``run_core_ns``, and each bulk doorbell 4 of them, in place of
       ``CORE_NS``
     - the fetch takes a bulk doorbell every 4 core cycles (specification,
       Fetch rate), and each other beat ahead adds one core cycle
       (Inline latency)
   * - ``host_model.sv`` at 341
     - the first 4 doorbells' 16 core cycles are taken off the wait in
       ``run_core_ns``
     - the decoder's queue of 4 doorbells. This is the wait that failed
       ``inline_latency`` at 0.750 ns
   * - ``txp_reference.sv`` at 424
     - the express bounds call ``wire_contended_ns()``,
       ``wire_uncontended_ns()``, ``crossing_contended()`` and
       ``word_cycles()``
     - the four constants they replace were figures for 1.125 GHz
   * - ``txp_tb.sv`` at 22
     - ``run_core_ns = core_period_ns`` after the plusarg is read
     - the package's functions and the host model read the run's period
   * - ``txp_tb.sv`` at 705
     - the ceiling on what lies outside the crossing and the wait uses
       ``host_side_ns()`` in place of 6.4
     - 6.4 ns is two host cycles and 5 core cycles (specification, Inline
       latency), 6.44 ns rounded to a tenth
   * - ``txp_tb.sv`` at 1074
     - the wait behind 16 out-of-range descriptor completions is
       ``16 * 6 * core_period_ns``
     - 6 core cycles a descriptor completion (specification, Completion
       queue)
   * - ``txp_tb.sv`` at 1098, 1155 and 1165
     - the floor of the minimum bulk frames is 90% of a ``share`` computed
       from the period, and the message prints it
     - 35.2% and 44.0% are the fetch's 22.5 and 18.0 core cycles a
       64-byte frame at 1.125 GHz, in 88 bytes at 0.32 ns a byte over four
       ports (specification, Fetch rate), kept to a tenth of a percent
   * - ``txp_tb.sv`` at 1379 and 1395
     - the MC9 sweep runs over ``ceil(added_words(187) * MAC_NS /
       core_period_ns)`` offsets in place of 78
     - one offset a core cycle across the 27 words of a 187-byte frame
       (model counterexamples, MC9)
   * - ``txp_tb_pkg.sv`` at 13
     - ``real run_core_ns = CORE_NS``
     - the run's period, for the package and the host model
   * - ``txp_tb_pkg.sv`` at 64
     - ``CROSSING_CONTENDED``, ``WIRE_UNCONTENDED_NS``,
       ``WIRE_CONTENDED_NS`` and ``WORD_CYCLES`` become functions, with
       ``BUILDER_TURN`` (8), ``WORDS_AHEAD`` (46) and ``WORDS_CAPPED`` (16),
       and ``host_side_ns()`` is added
     - the derivations below, from the specification's Inline latency

The derived figures, from a standalone evaluation of the patched package in
Verilator at both periods (all equalities at 0.8889 ns were tested with
``==`` against the replaced literals):

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12 12

   * - Figure
     - Derivation
     - Locked
     - 0.8889 ns
     - 0.750 ns
   * - core cycles of a MAC word
     - 2.56 ns over the period, rounded up to hundredths
     - 2.88
     - 2.88
     - 3.42
   * - contended bound at the crossing, cycles
     - 12 + 8 + ceil(30 x 2.56 ns / period) + 3
     - 110
     - 110
     - 126
   * - uncontended bound on the wire, ns
     - ceil(2 host cycles + (5 + 12) core cycles + 6 MAC cycles)
     - 33
     - 33
     - 31
   * - contended bound on the wire, ns
     - the uncontended sum plus 8 core cycles and 48 MAC words, rounded up
     - 163
     - 163
     - 159
   * - host side, ns
     - 2 host cycles + 5 core cycles, to the nearest tenth
     - 6.4
     - 6.4
     - 5.8
   * - wait behind 16 descriptor completions, ns
     - 96 core cycles
     - 85.33
     - 85.33
     - 72.0
   * - fetch share of line, one doorbell a frame and one for many
     - as in the table above
     - 35.2%, 44.0%
     - 35.2%, 44.0%
     - 41.7%, 52.1%
   * - MC9 sweep, doorbells
     - ceil(27 words x 2.56 ns / period)
     - 78
     - 78
     - 93

The wire bounds take one rounding of the exact sum, which gives the
specification's 33, 163 and 170 ns (the last at 16 ``BUILDER_BYTES``).
Rounding the host side to 6.4 ns and the egress side to 15.4 ns first gives
the same three figures at 1.125 GHz, but 160 ns in place of 159 ns at
0.750 ns. The word cycles are rounded up and the host side to the nearest
tenth only so that they reproduce 2.88 and 6.4 exactly. At 0.750 ns this
loosens the crossing bound by 0.007 cycles a word and the ceiling of the
outside time by 0.05 ns.

Same behaviour at 0.8889 ns
---------------------------

Both testbenches ran on 1.1's RTL (``build/eco1/src/rtl``) through
``signoff run CONFIG -j 4 --only bench --out DIR``. Each configuration is a
copy of ``signoff/txp_eco1.toml`` without its frozen start and goals, whose
design description is ``eco/design.json`` with the bench files (and the
model) taken from ``build/eco1/src/tb`` or ``build/fast/src/tb``. Each run
gets ``+verilator+seed+1`` and ``+period_ns=0.8889`` from the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Run
     - Folder
     - Result
   * - ``fastbench-locked-0889``
     - ``build/fastbench/out/locked-0889``
     - bench passed, 18 of 18 items, 229 s
   * - ``fastbench-patched-0889``
     - ``build/fastbench/out/patched-0889``
     - bench passed, 18 of 18 items, 209 s

``scripts/compare_bench`` read the 12 run logs and the sign-off's verdicts
of both folders and found every run the same::

  compare_bench: test=inline_latency: same, BENCH PASS, sign-off pass, 2 FIGURE lines: FIGURE completion_cycles 38; FIGURE inline_cycles 9
  compare_bench: test=workload: same, BENCH PASS, sign-off pass, 1 FIGURE lines: FIGURE egress_gbps 97.52
  compare_bench: PASS 12 runs with the same verdicts and FIGURE lines

The other ten runs print no FIGURE line and pass in both. Beyond the script,
each pair of logs differs only in the simulator's report lines (the source
path and line of ``$finish``, wall time and speed), so every message,
latency and count printed is the same. The fetch shares of ``bulk`` read
33.6% to 33.9% and 41.0% to 41.7% in both, and the sweep's worst wire
latency 82.6 ns.

The script was seen to fail twice. A copy of ``patched-0889``'s logs with
``FIGURE egress_gbps 97.51`` in the ``workload`` log gave ``test=workload:
DIFFERS in figures`` and ``FAIL 1 of 12 runs differ``, exit 1. With the
``reset_ahb`` log then removed, it stopped at ``FAIL runs in one set only:
test=reset_ahb``, exit 1.

Mutants
-------

``signoff run CONFIG -j 4 --only mutants`` ran on the same two
configurations, one after the other. Both name the same RTL files and use the
default seed, so the draw is the same: mutants 0 to 29 over all modules and
90 to 110 in control logic, of which mutant 108 was proved equivalent and
replaced in both runs. Every number names the same change in both ``mutants.csv``
files.

.. list-table::
   :header-rows: 1
   :widths: 28 30 14 14 14

   * - Run
     - Folder
     - All
     - Control
     - Time
   * - ``fastbench-mutants-locked``
     - ``build/fastbench/out/mutants-locked``
     - 27 of 30
     - 16 of 20
     - 580 s
   * - ``fastbench-mutants-patched``
     - ``build/fastbench/out/mutants-patched``
     - 27 of 30
     - 16 of 20
     - 550 s

The survivors are the same in both: 6, 8 and 11 (all) and 91, 98, 107 and 109
(control), as in ``eco1-whole-7``. The two ``mutants.csv`` files differ only
in the run named as the catcher of mutants 92 and 95. The sign-off names the
first failing run that it sees, and repeats from the ``.cmd`` files showed
that each of the two runs catches its mutant on both benches with the same
first error (92: ``errors`` and ``reset_host``, 95: ``bulk`` and
``inline_latency``).

At 0.750 ns
-----------

Both testbenches ran again on the unchanged 1.1 RTL with ``clk_core`` at
``period_ns`` and ``target_ns`` 0.75 in the design description.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Runs
     - ``fastbench-locked-0750``
     - ``fastbench-patched-0750``
   * - ``inline_latency``
     - fails, 18 errors
     - passes
   * - the other 11
     - pass
     - pass
   * - FIGURE lines
     - completion_cycles 38, inline_cycles 9, egress_gbps 97.52
     - completion_cycles 38, inline_cycles 9, egress_gbps 97.52

The locked testbench fails the 12 doorbells behind 40 bulk doorbells and
the 6 behind 40 bulk doorbells and 24 completions::

  4281.9 ns: ERROR express frame 12: wire latency 92.64 ns disagrees with 9 cycles at the crossing and 88.89 ns of wait
  24727.9 ns: ERROR express frame 72: wire latency 85.53 ns disagrees with 9 cycles at the crossing and 86.22 ns of wait
  BENCH FAIL: 18 errors

In the patched testbench the same frames carry 68.75 and 62.75 ns of wait and
13.33 to 18.11 ns outside the crossing and the wait, against 5.0 to 21.95 ns.
The minimum bulk frames reach 39.1% to 40.3% and 48.4% to 49.2% of line
rate, against derived floors of 37.5% and 46.9% (31.7% and 39.6% in the
locked testbench). The MC9 sweep rings 93 doorbells, and its worst wire
latency is 81.3 ns.

What was not checked
--------------------

* The mutant check, coverage and gate-level runs were not run at 0.750 ns,
  and gate-level runs not with the patched testbench at all.
* Each run used the sign-off's one seed. No other seed was run.
* The 5.0 ns floor of the outside time is kept. No derivation of it stands
  in the specification, and it holds no core-cycle term that is stated.
* Stimulus given in ns is kept: the 40 to 50 ns host round trip of
  ``bulk`` (about 50 core cycles at 1.125 GHz, 53 to 67 at 0.750 ns), the
  3.1 ns steps of MC4, the 800 to 1,000 ns window of the one-queue rate and
  the time-outs. The fetch shares measured at 0.750 ns rose by 15% to 20%
  over those at 0.8889 ns, against the clocks' ratio of 1.185, so the longer
  round trip in core cycles did not limit them.
* The bounds still assume 32 ``BUILDER_BYTES``, as before.
* ``tb/xprop_tb.sv`` toggles ``clk_core`` every 0.44445 ns. It is not a
  sign-off run and reads no ``+period_ns``, so it was left as it is.
* The specification's figures for 1.125 GHz (Inline latency, Fetch rate)
  were not restated for 0.750 ns.

``fastbench-locked-0889``, ``fastbench-locked-0750``,
``fastbench-patched-0889`` and ``fastbench-mutants-locked`` were started on
commit f37af8b, and ``fastbench-mutants-patched`` and
``fastbench-patched-0750`` on commit f563615. The commits in between change
the constraints, the flow, the Makefile and the fast grade's limits and
configuration, and none of them touches ``rtl/``, ``tb/`` or ``eco/``. The
working tree held uncommitted changes during every run: the bench patch,
the comparison script and the ``fast-src`` rule as far as they were written,
and until commit f563615 the fast grade's constraint and flow changes.
