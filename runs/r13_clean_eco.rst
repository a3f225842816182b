Run 13: clean make signoff with the ECO
========================================

Commit ``4ce4599`` (the ECO's first kept layout, before the clock change of
run 12) was cloned beside the locked limits with ``build/`` empty, and
``make signoff`` ran from 01:00 to 01:47 on 4 threads a tool, beside a CI
run of the same commit.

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

It decided that the ECO rebuilds exactly from a checkout: release 1.0's
routed DEFs came out with sha256 ``f191b1d9921b…`` (block) and
``933a47d45ad0…`` (tile) as in run 11, the ECO's routed DEF with
``2a9f0f1d5285…``, byte for byte the one built in the working tree, and the
ECO's sign-off compared equal with the figures recorded from that layout.
The CI run of the same commit (``.ci/run``, empty ``HOME``) passed its 9
steps. The layout of run 12 that was kept afterwards changes only the
ECO's clock attachment; run 14 rebuilt it the same way.
