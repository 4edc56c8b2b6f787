Abstract with the M7 bands open
===============================

The hand-off abstract ``txp.lef`` was written in the abstract writer's bloated
mode, which blocks every layer that the block uses with one rectangle over
the whole die. For M7 that rectangle, ``RECT 0 0 307.8 194.4``, also covered
the three bands that the floorplan keeps for the receive path's buses, so the
chip's router could use none of the 1,578 M7 tracks (three bands of 526) that
the integration notes promise. The same output gives VDD and VSS as pins on
M9, 56 straps each from y = 2.151 to 192.249 um, and blocks M1 to M9 and the
threshold-voltage implant layers over the die.

Fix
---

The abstract step of ``flow/views.tcl`` (commit 5a57959) keeps the writer's
bloated output as ``txp.lef.bloated``. It then reads the M7 routing blockages
from the routed database, stops if one of them does not span the die, and
replaces the die-wide M7 rectangle with the strips between the bands. The
step also stops if the writer gives anything under M7 other than one
rectangle over the die. Every other layer and every pin is copied unchanged.
The step reports::

  views: abstract with M7 open in 3 bands, blocked in 4 strips

.. list-table::
   :header-rows: 1

   * - M7 obstruction
     - Bloated abstract
     - New abstract
   * - rectangles
     - 1
     - 4
   * - x ranges, um
     - 0 to 307.8
     - 0 to 35.904, 69.568 to 137.088, 170.752 to 238.208, 271.872 to 307.8
   * - bands covered
     - 3 of 3
     - none
   * - other layers blocked over the die
     - M1 to M6, M8, M9
     - M1 to M6, M8, M9
   * - VDD, VSS pins on M9
     - 56, 56 straps
     - 56, 56 straps

The new file was read back with the router's own LEF reader, which gave the
same four M7 obstructions, a 307.8 by 194.4 um macro and 876 pins. A scan of
the routed DEF (a scratch script, not kept) found none of the block's own M7
metal inside a band: 4,645 signal segments, 2,556 power shapes and 8,781
``VIA67`` cuts, all outside.

Check
-----

``scripts/check_floorplan.py --lef`` (commit 9d65d81) reads the abstract with
a strict reader of its own, which fails on a missing file, an unknown
statement or a truncated file. It compares the abstract with the placed
layout's die, M7 blockages, pins and supply nets. It fails where an M7
obstruction overlaps a band, where M7 outside the bands or any other layer of
the power grid and signal routing (M1 to M6, M8, M9) is left open, where a
signal pin lies off its side or on another side than in the layout, where
VDD or VSS is not a pin on M9 alone, or where the SIZE is not the die.
``make signoff`` runs it after the views as
``make floorplan-check ABSTRACT=$(BUILD)/views/txp.lef``. An abstract that
the make rules cannot find stops make with an error.

The views and the checks were run in ``build/lefwork/txp``, whose ``place``,
``stitch`` and ``route`` folders link to the shared layout. The views were
written from the routed design. The ``-o`` options keep make from rebuilding
the linked stages, which it would otherwise do from synthesis::

  make -o build/lefwork/txp/route/txp.odb BUILD=build/lefwork/txp THREADS=2 build/lefwork/txp/views/txp.spef
  make -o build/lefwork/txp/place/txp.odb -o build/lefwork/txp/views/txp.spef BUILD=build/lefwork/txp \
    floorplan-check ABSTRACT=build/lefwork/txp/views/txp.lef.bloated
  make -o build/lefwork/txp/place/txp.odb -o build/lefwork/txp/views/txp.spef BUILD=build/lefwork/txp \
    floorplan-check ABSTRACT=build/lefwork/txp/views/txp.lef

On the bloated abstract the check exits 1::

  check_floorplan: FAIL abstract M7 bands open: 3 bands, 1 M7 obstructions; 0 0 307.8 194.4 covers band 0
    (35.904 to 69.568 um); 0 0 307.8 194.4 covers band 1 (137.088 to 170.752 um); 0 0 307.8 194.4 covers
    band 2 (238.208 to 271.872 um)
  check_floorplan: 92 passed, 1 failed

The abstract in ``build/txp/views``, written by the earlier flow, fails in
exactly the same way. On the new abstract the check exits 0::

  check_floorplan: PASS abstract M7 bands open: 3 bands, 4 M7 obstructions
  check_floorplan: PASS abstract M7 blocked outside the bands: 0.0 um2 of 40203.5 um2 open
  check_floorplan: PASS abstract other layers blocked over the die: M1 M2 M3 M4 M5 M6 M8 M9
  check_floorplan: PASS abstract signal pins match the layout: 874 in the abstract, 874 in the layout
  check_floorplan: PASS abstract supplies on M9: VDD 56 shapes, VSS 56 shapes
  check_floorplan: 93 passed, 0 failed

Copies of the new abstract, each with one change, were checked directly
with the script. Each of them failed:

.. list-table::
   :header-rows: 1

   * - Change
     - Exit
     - Failing test
   * - SIZE 307.8 BY 200
     - 1
     - abstract size
   * - ``host_req_tdata[0]`` moved to the east edge
     - 1
     - pins ``host_*`` on the west edge, signal pins match the layout
   * - VDD shapes on M8
     - 1
     - supplies on M9
   * - M7 strip 69.568 to 137.088 um removed
     - 1
     - M7 blocked outside the bands (13,125.9 um2 open)
   * - M2 obstruction removed
     - 1
     - other layers blocked over the die (M2 59,836.3 um2 open)
   * - file cut after 5,000 lines
     - 2
     - ERROR, the file ends inside a statement
   * - unknown PROPERTY statement
     - 2
     - ERROR, unknown statement
   * - no file
     - 2
     - ERROR, no abstract

Not checked
-----------

No chip-level route was tried over the abstract. The M9 obstruction still
covers the M9 supply pins, as the writer gives it. A chip router that does
not let a pin's own shapes through its macro's obstruction would see the
supplies blocked. The error branches of the views step (a band that does not
span the die, an M7 obstruction other than one die-wide rectangle) were not
run. The timing models and the GDS of the views were not rebuilt, and no
whole ``make signoff`` was run with the new target. The views step takes its
thread count from the flow settings (8), not from ``THREADS``.
