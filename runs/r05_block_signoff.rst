Run 5: both levels signed off
=============================

Commit ``0c9bb64`` and the bench of the next commit. The block was routed
around the tile of run 3, with scan chains 0 to 3 running through the top's
compute flip-flops and the six tiles and ending in one rising-edge
flip-flop each in the strip above tile 5. The top's clock tree puts the tile
pins about 1.5 ns ahead of the top's own flip-flops at the slow corner, so
that the tiles' internal 1.7 ns brings every flip-flop of the block into one
window. Both levels then had a whole run of the sign-off command, with
``--record``:

.. code-block:: text

   SIGNOFF PASS cbc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   PASS  slack        45 of 45 items passed, 19 s
   PASS  lvs          11 of 11 items passed, 132 s
   PASS  drc          3 of 3 items passed, 430 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cbc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The block's earlier whole runs failed on three things, each mended before
this run:

* ``sdc``: the locked limits give ``scan_in`` no functional budget, while
  the constraints put those ports on the ADC and fabric budgets of their
  edge. The block's configuration now states those budgets itself.
* ``lvs`` and ``levels``: a tile run that rewrote its report folder while the
  block's run was reading it. Runs are now made one after the other.
* Stale tile views without an arc to ``scan_out``, which left the scan hops
  between tiles unconstrained (run 3).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - block
   * - setup slack, func, slow (ns)
     - +0.384
     - +0.832
   * - setup slack, shift, slow (ns)
     - +0.921
     - +1.598
   * - hold slack, func and shift, fast (ns)
     - +0.034
     - +0.076
   * - clock latency, mean at slow (ns)
     - 1.716 from the tile's pin
     - 2.316 from the block's port
   * - clock skew, port register skew (ns)
     - 0.255, 0.181
     - 0.140, 0.087
   * - static drop
     - 0.20%
     - 0.05%
   * - power on the workload, typical (mW)
     - 22.4 a tile
     - 147.8, of which about 135 is the tiles and SRAMs
   * - cells
     - 22,871 placed
     - 7,593 placed, 120,353 over both levels (synthesis, buffers aside)

The project's own checks ran on the same layouts, with the tile views of
run 4; their figures are in the README. ``make signoff`` from a fresh clone
of commit ``c2d37ca`` then rebuilt both levels from the RTL and repeated
the whole result: ``SIGNOFF PASS`` at both levels with the figures within 2%
of the recorded ones, all eight own checks and the TopMetal2 check passing,
exit 0. An earlier try from a clean checkout had stopped at the block's GDS
merge, because the block's make rules chose the tile's views by the files
present when make started; commit ``c2d37ca`` fixed that. Not run here: the kit's stricter
antenna deck, which was run once on an earlier GDS of the block and found
nothing, and a typical-corner comparison of the views.

.. image:: top_routed_run5.png
