Run 3: the tile routed and signed off
=====================================

Commit ``4c8b8e4`` with the tile's views written without case analysis (the
next commit). The first routed tile (on the outline of run 2, which allowed
17% of growth over synthesis) passed every layout, timing and deck check but
filled 61.1% of its core: the tree, 445 hold buffers on the hop outputs and
the shift paths, and repair added 23% to the synthesized area. We widened the
allowance to 23%, which gave a 581.28 x 1162.56 um outline, and rebuilt the
tile from synthesis. The whole flow takes about three minutes.

The sign-off command's whole run on that tile (``signoff run
signoff/cbc_tile.toml --record``) gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 39 s
   PASS  clocks       10 of 10 items passed, 61 s
   PASS  routing      6 of 6 items passed, 115 s
   PASS  lvs          9 of 9 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 202 s
   PASS  ir           2 of 2 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  drc          3 of 3 items passed, 281 s
   SIGNOFF PASS cbc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first routed tile
     - run 3
   * - outline (um)
     - 567.84 x 1135.68
     - 581.28 x 1162.56
   * - utilization of the core
     - 61.1%
     - 58.3%
   * - setup slack, slow (ns)
     - +0.413
     - +0.384
   * - hold slack, fast (ns)
     - +0.085
     - +0.034
   * - mean clock arrival, slow / typical / fast (ns)
     - 1.710 / 1.081 / 0.728
     - 1.716 / 1.082 / 0.730
   * - clock skew (ns)
     - 0.264
     - 0.255
   * - static drop
     - 0.20%
     - 0.20%
   * - router violations, DRC markers
     - 0, 0
     - 0, 0

The tile's views first had no arc to ``scan_out``, because they were written
with ``scan_en`` held at 0, and the top's scan hops between tiles came out
unconstrained. The views are now written with the test controls free, so
they serve both modes.

Not covered by this run: flat timing across the tiles and the comparison of
the views with it, and the scan shift simulation. The project's own scripts
do those once the top is routed.

.. image:: tile_routed.png
