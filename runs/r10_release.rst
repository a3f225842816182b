Run 10: the release run of 1.0
==============================

Commit ``922e538`` was cloned beside the locked limits, so that the
sign-off's ``lock`` check compared them, with ``build/`` a new empty folder.
In that clone ``make signoff``, ``make handoff`` and then
``signoff run --release`` on each level ran one after the other, from
21:08 to 21:59 on 8 threads at most. The excerpt is in
``release_run10.txt`` beside this record.

.. code-block:: text

   SIGNOFF PASS cbc_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS cbc_top: 32 passed; not applicable: frozen, rebuilt
   PASS sign-off checks: 10 of 10
   PASS cbc_tile hand-off timing: 30 slacks compared with build/signoff/tile_full/report.json, 0 beyond 5 ps or missing
   PASS cbc_top hand-off timing: 30 slacks compared with build/signoff/top_full/report.json, 0 beyond 5 ps or missing
   make signoff exit 0
   SIGNOFF PASS cbc_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels      (--release)
   SIGNOFF PASS cbc_top: 32 passed; not applicable: frozen, rebuilt                       (--release)

Every figure of both sign-off runs equals the one recorded from run 9 in
``signoff.csv`` (the block's power to the last digit kept there), so the
layouts rebuilt from the checkout are the same. The block's floorplan
check, the TopMetal2 check and all ten own checks passed, with the same
figures as in run 9. ``make handoff`` after ``make signoff`` remade only
the manifests.

At a release of over 10,000 cells the sign-off leaves out the kit's extra
DRC rules (it says so in a note of the tile's release run). Both levels'
``make signoff`` runs, which are not release runs, ran them, and they
passed. Nothing else was left out, and no check stands on the pending list.

After the release
-----------------

The tile's views had been compared with flat timing in functional mode
only, although the scan hops between tiles also cross a tile boundary.
``scripts/flat_timing.tcl`` now compares them in scan shift mode as well,
in every session that ``make signoff`` already runs. It was run by hand on
the layouts, parasitics and views of run 10, with the same timer settings
as in make (``TIMING_HOOK``), and then as ``make flat-timing`` at commit
``190bd55`` in the release clone, on the same build, with the same lines:

.. code-block:: text

   PASS views slow shift: worst difference 12.6 ps over 2452 crossing paths, 0 beyond the limit of 50 ps
   PASS views typ shift: worst difference 13.4 ps over 2452 crossing paths, 0 beyond the limit of 50 ps
   PASS views fast shift: worst difference 13.7 ps over 2452 crossing paths, 0 beyond the limit of 50 ps

The worst pin is a ``scan_out`` setup check of tile 0 at every corner, with
the view about 13 ps pessimistic. The functional figures stayed at 6.9, 2.7
and 1.7 ps. With the tile's slow view altered so that the delay tables of
``scan_out[2]`` were 1.5 times their value, the shift comparison failed::

   FAIL views slow shift: worst difference 605.3 ps over 2452 crossing paths, 22 beyond the limit of 50 ps

Without the timer setting of ``TIMING_HOOK`` (inputs of one signal timed
as switching together) the functional comparison read up to 180 ps and the
shift one 42 ps, so the check must run through make, which sets it. This
change is to a check only; the release's layouts, views and hand-off are
unchanged. Run 11, a clean ``make signoff`` of commit ``6dc7be8`` in a clone
beside the locked limits (30 minutes), then gave ``SIGNOFF PASS`` on both
levels, all ten own checks, the floorplan, TopMetal2 and hand-off timing
checks, with the same shift-mode figures (``signoff_run11.txt``).
