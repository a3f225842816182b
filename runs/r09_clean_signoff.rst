Run 9: both levels from a clean checkout after the closure work
===============================================================

``make signoff`` ran in a fresh clone of commit ``3a06a4e`` with an empty
``build/``. It rebuilt both levels from the RTL to GDS, ran the sign-off
command on each, the project's own checks, the block's floorplan and
TopMetal2 checks and the hand-off timing check. The excerpts are in
``signoff_run9.txt`` and ``checks_run9.txt`` beside this record.

.. code-block:: text

   SIGNOFF PASS cbc_tile: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
   FAIL  record       16 of 17 items passed, 0 s
           fail core_area_um2: 1.2688e+06, recorded as 1.2415e+06 (within 2.48e+04)
   SIGNOFF FAIL cbc_top (not signed off): 30 passed; failed: record; not applicable: lock, frozen, rebuilt
   PASS sign-off checks: 10 of 10
   PASS cbc_tile hand-off timing: 30 slacks compared with build/signoff/tile_full/report.json, 0 beyond 5 ps or missing
   PASS cbc_top hand-off timing: 30 slacks compared with build/signoff/top_full/report.json, 0 beyond 5 ps or missing

``lock`` is not applicable in a clone that stands alone; it passes in the
working checkout. The block's only failure was ``record``: the notch's move
in run 7 made the core 2.2% larger than the figure recorded at run 5, as
expected. Both configurations were then run whole again on the same build
with ``--record``, which gave ``SIGNOFF PASS`` for both and wrote the
figures to ``signoff.csv``. Beside the core area, the tile's power moved
by 0.08% with the new workload scenario, and the block's figures moved with
its layout.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (``c2d37ca``)
     - run 9 (``3a06a4e``)
   * - block die
     - 3639.84 x 1538.46 um (5,599,750 um2)
     - 3639.84 x 1546.02 um (5,627,265 um2, goal 5,650,000)
   * - tile die
     - 675,773 um2
     - 675,773 um2 (goal 680,000)
   * - notch above the tiles
     - 65.52 um
     - 59.64 um
   * - setup, slow: tile / block / flat
     - +0.384 / +0.875 / +0.275 ns
     - +0.384 / +0.855 / +0.275 ns
   * - hold, fast: tile / block / flat
     - +0.034 / +0.083 / +0.059 ns
     - +0.034 / +0.092 / +0.072 ns
   * - block insertion delay, skew (slow)
     - 2.58 ns, 0.17 ns
     - 2.65 ns, 0.16 ns
   * - views against flat, slow / typical / fast
     - 6.9 / by hand / 1.7 ps
     - 6.9 / 2.7 / 1.7 ps
   * - stricter antenna deck
     - earlier GDS only, nothing found
     - both final GDS, no gate at 200 or more
   * - mutants, block's draw / tile's draw
     - 29 of 30, 19 of 20 / 27 of 30, 17 of 20
     - 29 of 30, 19 of 20 / 28 of 30, 18 of 20
   * - bench latency figure
     - 35 cycles, windows without changes
     - 35 cycles, windows with mid-run changes included
   * - own checks
     - 8 of 8
     - 10 of 10 (typical views and stricter antennas added, random-start
       resets added)
   * - hand-off timing, worst difference
     - not run
     - 2.5 ps over 60 slacks

The tile did not change: its layout, views and figures are those of run 6.
The pictures ``top_placed.png`` and ``top_routed.png`` are of this layout
(the same DEF as run 7's), drawn from the DEF by ``flow/top/picture.tcl``
and reduced to 900 pixels wide with ImageMagick (``convert -resize 900x
-colors 256``). The pictures of runs 1 and 5 are kept beside them under
those run numbers.

.. image:: top_routed.png

Not run here: ``make handoff`` as a target of its own (the hand-off files
were made by the hand-off timing check inside ``make signoff``, and once
more after the scan chain lists joined them), and ``signoff run --release``,
which the release run does.
