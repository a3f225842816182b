Run 14: the release run of 1.1
==============================

Commit ``062cac9`` was cloned beside the locked limits, so that the
sign-off's ``lock`` check compared them, with ``build/`` a new empty folder.
In that clone ``make signoff``, ``make handoff`` and then
``signoff run --release`` on ``cbc_tile`` and ``cbc_top_dac_safe`` ran one
after the other, from 01:33 to 02:29 on 4 threads a tool. The excerpt is in
``release_run14.txt`` beside this record.

.. code-block:: text

   SIGNOFF PASS cbc_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS cbc_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS cbc_top_dac_safe: 32 passed; not applicable: rebuilt, faults
   PASS sign-off checks: 10 of 10                      (release 1.0's block)
   PASS sign-off checks: 10 of 10                      (the ECO's block)
   PASS eco frozen list: the 288 swept cells are exactly those listed
   PASS cbc_tile hand-off timing: 30 slacks compared with build/signoff/tile_full/report.json, 0 beyond 5 ps or missing
   PASS cbc_top hand-off timing: 30 slacks compared with build/signoff/top_dac_safe_full/report.json, 0 beyond 5 ps or missing
   make signoff exit 0
   SIGNOFF PASS cbc_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels      (--release)
   SIGNOFF PASS cbc_top_dac_safe: 32 passed; not applicable: rebuilt, faults              (--release)

The routed DEFs came out as before: release 1.0's block ``f191b1d9921b…``
and tile ``933a47d45ad0…`` (runs 11 and 13), and the ECO's block
``4f78cff644ce…``, the layout of run 12, whose recorded figures the
ECO's sign-off compared equal. The floorplan, TopMetal2, stricter antenna,
random-start, scan shift, four-state, clock and flat timing checks passed
on both block layouts; on the ECO's, the block skew is 0.336 ns, the flat
hold +0.077 ns (fast), the views within 6.9, 2.7 and 1.7 ps of flat timing
(functional) and 12.6, 13.4 and 13.7 ps (shift), and the hand-off slacks
within 2.2 ps of the sign-off's.

``make handoff`` remade nothing but the manifests, which listed the run's
own log files in the clone as paths changed since the commit. The logs
were moved into ``build/`` and ``make handoff`` run again, which rewrote
only the two manifests, now marking the commit clean. At a release of over
10,000 cells the sign-off leaves out the kit's extra DRC rules (a note of
the tile's release run); the ``make signoff`` runs, which are not release
runs, ran them on all three configurations, and they passed.

The integration notes' figures were then generated from this run's block
and tile sign-off runs and routed DEF, with the generator of commit
``571a8d7`` (which takes the ECO's DEF among its run's two DEF inputs).

After the release
-----------------

A reread of the change merged what the two block configurations had
copied word for word into ``signoff/cbc_top.block.toml``, gave the ECO
script one mean-of-points procedure in place of four sums, and made the
hand-off take the block from ``HANDOFF_BLOCK_RESULTS`` instead of
overriding ``TOP_RESULTS`` for a sub-make. Run 15, a clean ``make signoff``
of commit ``cead8cb`` beside the locked limits (03:00 to 03:47), gave the
same verdicts, every own check and the hand-off timing check passed, and
make exited 0. The three routed DEFs came out byte for byte as in run 14
(``f191b1d9921b…``, ``933a47d45ad0…``, ``4f78cff644ce…``), and CI passed on
the same commit in 435 s.

.. code-block:: text

   SIGNOFF PASS cbc_tile: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF PASS cbc_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS cbc_top_dac_safe: 32 passed; not applicable: rebuilt, faults
   PASS sign-off checks: 10 of 10
   PASS sign-off checks: 10 of 10
   PASS eco frozen list: the 288 swept cells are exactly those listed
   PASS cbc_tile hand-off timing: 30 slacks compared with build/signoff/tile_full/report.json, 0 beyond 5 ps or missing
   PASS cbc_top hand-off timing: 30 slacks compared with build/signoff/top_dac_safe_full/report.json, 0 beyond 5 ps or missing
   make signoff exit 0 after 2762 s
