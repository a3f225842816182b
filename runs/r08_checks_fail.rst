Run 8: the project's own checks seen failing
============================================

The project's own checks judge what the sign-off command does not measure
on ``cbc_tile`` and ``cbc_top``: the tile's floorplan, utilization and the
channels between tiles, the clock latency window and skew, flat timing across
the six tiles and the tile's Liberty views against it, unknowns after reset,
scan shift, the split of the static drop, TopMetal2 spacing and, new in this
run, the stricter antenna deck. A check that has never failed may not be able
to, so each one was run once on the layouts and sign-off runs now in
``build/`` and once on a bad input planted by hand. Those layouts give the
same figures as the excerpt of the own checks kept with run 5. Every bad
input was a copy in the scratch folder ``build/h4/``, and the built layouts
and sign-off run folders were only read.

Two checks were added to ``make signoff`` for this run. ``flat-timing`` now
compares the typical view (``cbc_tile_typ.lib``, with the sign-off's
``typ_1p20V_25C`` parasitics) beside slow and fast. ``antenna-strict`` runs
the kit's antenna deck with a diode counted only on the net it protects.

Clean inputs
------------

``make signoff-checks CHECKS_BUILD=build/h4/checks`` on commit ``083a742``
with the changes of this run passed all nine checks in 7 minutes 16
seconds. The new figures:

.. code-block:: text

   PASS views typ func: worst difference 2.6 ps over 2364 crossing paths, 0 beyond the limit of 50 ps
   PASS views typ func: 0 crossing paths have no arc in the view
   PASS flat func typ setup: worst slack 2.702 ns (u_tile_0/u_regs.offset[63]$_DFF_PP0_/Q to u_tile_0/scan_lockup_1/D), total 0.000 ns over 0 endpoints
   PASS flat func typ hold: worst slack 0.107 ns (u_capture.sample_pair_data[19]$_DFF_P_/Q to u_capture.g_ram[1].u_sram.u_macro/A_DIN[19]), total 0.000 ns over 0 endpoints
   PASS antenna strict tile: 0 gates over a limit, 0 of them beyond 220 or of another rule, worst ratio none at or above the limit of 200
   PASS antenna strict top: 0 gates over a limit, 0 of them beyond 220 or of another rule, worst ratio none at or above the limit of 200
   PASS sign-off checks: 9 of 9

The typical view agrees with flat timing within 2.6 ps, the figure that
run 4 measured by hand. The stricter deck finds no gate at or above a ratio
of 200 in either GDS. It took about six minutes with both levels side by
side on four threads each.

Bad inputs
----------

Each row is one run of the check on one planted fault. The commands are
given as run from the project's root, with ``CHECKS_BUILD=build/h4/fail``
on every ``make`` line (left out below).

.. list-table::
   :header-rows: 1

   * - check
     - command
     - bad input
     - failing line
   * - tile floorplan
     - ``scripts/check_floorplan.py --def build/h4/floorplan/placed.def``
     - placed DEF with pin ``chain_in_frame`` moved from y = 1152.48 to
       400 um on the west edge
     - ``FAIL west and east pins within the upper 150 um ['chain_in_frame']``
   * - tile utilization
     - ``make check-utilization CHECK_TILE_LAYOUT=build/h4/utilization/tile_final``
     - final DEF with the top 30 of its 303 rows removed
     - ``FAIL tile utilization 64.7% (375189 of 580033 um2 of core), 58 +/- 2``
   * - channels
     - ``make check-utilization CHECK_TOP_LAYOUT=build/h4/utilization/top_final``
     - block DEF with ``u_tile_3`` moved 10 um east
     - ``FAIL channel between tiles at most 25.36 um over 5 channels (limit 20)``
   * - latency window and skew
     - ``make check-clocks CHECK_TILE_RUN=build/h4/clock_run CHECK_CLOCK_CORNERS=slow:slow_1p08V_125C``
     - tile netlist with leaf buffer ``clkbuf_leaf_52_clk`` (8 flip-flops)
       made an ``sg13g2_dlygate4sd3_1``
     - ``FAIL tile slow: latency from clk pin 1.679 to 2.325 ns (limits 1.4 to 1.9)``,
       ``FAIL tile slow: skew 0.646 ns (limit 0.5)``
   * - flat timing
     - ``make flat-timing CHECK_TILE_RUN=build/h4/clock_run CHECK_FLAT_CORNERS=slow:slow_1p08V_125C``
     - the same netlist
     - ``FAIL flat func slow hold: worst slack -0.096 ns (u_tile_1/u_regs.g_channel[5].offset_q[17]$_DFFE_PP0P_/Q to u_tile_1/g_channel[4].u_demod.phase[11]$_DFFE_PP0P_/SCD), total -1.223 ns over 24 endpoints``
   * - views, typical
     - ``make flat-timing CHECK_FLAT_CORNERS=typ:typ_1p20V_25C CHECK_TILE_VIEWS=build/h4/views/scaled_``
     - typical view with the late clock-to-output arc of ``rsp_out_kind``
       scaled by 1.1
     - ``FAIL views typ func: worst difference 322.5 ps over 2364 crossing paths, 11 beyond the limit of 50 ps``
   * - views, no arc
     - ``make flat-timing CHECK_TILE_VIEWS=build/h4/views/dropped_`` at all
       three corners
     - views with the setup arc of ``chain_in_frame`` removed
     - ``FAIL views slow func: 11 crossing paths have no arc in the view {u_tile_0/chain_in_frame max} ...``,
       the same at typ and fast
   * - four-state, RTL
     - ``make xcheck-rtl CHECK_RTL_SOURCES=...``, with
       ``build/h4/rtl/cbc_dac_slot.sv`` in place of the tile's file
     - ``next_channel`` of the DAC slot keeps its value in reset
     - ``FAIL xcheck rtl: simulator exit 0, XCHECK cycles 400 control_x 6 word_x 0``
   * - four-state, netlist
     - ``make xcheck-netlist CHECK_TILE_LAYOUT=build/h4/netlist/final``
     - tile netlist with ``RESET_B`` of the three ``u_dac_slot.next_channel``
       flip-flops tied to 1
     - ``FAIL xcheck netlist: simulator exit 0, XCHECK cycles 400 control_x 6 word_x 0``
   * - scan shift, tile
     - ``make scan-shift-tile CHECK_TILE_LAYOUT=build/h4/scan/final``
     - tile netlist with ``SCD`` of chain 2's flip-flop 400 tied to 0
     - ``FAIL scan shift tile: ... chain 2 738 long, 348 of 514 wrong ...``
   * - scan shift, block
     - ``make scan-shift-top CHECK_TOP_LAYOUT=build/h4/scan/top/final``
     - block netlist with ``SCE`` of chain 4's flip-flop 150 tied to 0
     - ``FAIL scan shift top: ... chain 4 334 long, 2611 of 5031 wrong ...``
   * - static drop split
     - ``make ir-split CHECK_TILE_RUN=build/h4/ir_tile``
     - copy of the tile's ``report.json`` with its VDD drop set to 1.62%
     - ``FAIL ir split: tile 1.620% + top 0.052%, worst rail VDD 1.668% (limits 1.5% a level, 3.0% a rail); cbc_tile 1.620% over 1.5%``
   * - TopMetal2 spacing
     - ``scripts/check_tm2_spacing.py build/h4/tm2/top_planted.gds``
     - block GDS with a 6 x 200 um TopMetal2 line 3 um above the lowest
       strap
     - ``FAIL: 1 places closer than 5 um over runs longer than 50 um``
   * - stricter antennas
     - ``make antenna-strict CHECK_ANTENNA_LEVELS=tile:cbc_tile:build/h4/antenna/tile_planted.gds``
     - tile GDS with two lone 0.5 x 0.5 um gates outside the die, each with
       a Metal1 plate of ratio 240 and 210
     - ``FAIL antenna strict tile: ratio 240.0 at (-200.25, 0.00) in cbc_tile, Ant.b_Metal1 to Ant.b_TopMetal2``

The planted antenna run also listed the second gate, as it should:

.. code-block:: text

   INFO antenna strict tile: 14 violations: Ant.b_Metal1 2, Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2
   INFO antenna strict tile: ratio 210.0 stands (at most 220) at (-220.25, 0.00) in cbc_tile, Ant.b_Metal1 to Ant.b_TopMetal2
   FAIL antenna strict tile: 2 gates over a limit, 1 of them beyond 220 or of another rule, worst ratio 240.0

A missing GDS, a missing report, a report that is no XML, and a report of
another top cell each gave a ``FAIL antenna strict`` line as well. KLayout
exits 0 when it cannot write its report, which is why only a report written
by the current run counts.

Views and missing arcs
----------------------

A view check that has no arc leaves the flat path through that pin
unmatched, and the comparison already failed on that at slow and fast, so
the script needed no change for it. Removing the setup arc of
``chain_in_frame`` left 11 pins unmatched at each corner: the six tiles'
``chain_in_frame`` and the five ``chain_out_frame`` that drive them, whose
path in the view now ends at no check. Note that a clock-to-output arc shows
up differently. The views hold an early and a late group for each output,
and with only the late one removed at fast the timer took the early group
for setup as well. The check then failed on the difference (107.4 ps at
``u_tile_3/rsp_in_kind``) and not on a missing arc.

Not checked
-----------

* The 3% rail limit of the drop split cannot fail alone. Each level is held
  to 1.5%, so a rail over 3% always fails a level first, and only the level
  limit was seen failing.
* The block's latency limit of 4.6 ns and the count of flip-flops without a
  clock arrival were not planted. The delayed tile leaf raised the block's
  latency to 3.003 ns only.
* The antenna deck reports only gates at or above a ratio of 200, so the
  worst ratio of a clean level is not known. Violations of the other rules
  (poly and contact ratio, via ratio at 20, diode size and wells) carry no
  ratio that the 220 allowance could apply to, and fail outright. The block's
  GDS was not run with a planted antenna, since the tile's run takes the same
  path through the script.
* Shift mode still has no comparison of the views.
* The block's floorplan check and the hand-off timing check are outside this
  run.

Other checks of this round
--------------------------

The block's floorplan check, now with the notch against the serializer's
corner, failed on the placed DEF of the old outline and the power-grid stage
failed on a strip rail left without its stack (run 7 record). The hand-off
timing check failed on a hand-off SDC without one port budget, on the
source SDC, on a reference run of another layout and on a time-out
(``flow/handoff/README.rst``).

Five of the planted inputs above are cheap enough to stand as ``[[fault]]``
entries in the sign-off configurations, so that every whole sign-off run
plants them again: the tile's pin moved down its edge and the cut scan chain
(``cbc_tile``), and the wide channel, the close TopMetal2 line and the lost
reset of the DAC slot's channel counter (``cbc_top``). Each build edits a
copy by pattern, not by coordinate. ``signoff run ... --only faults`` passed
on both levels (2 of 2 and 3 of 3, under 10 seconds).

The stricter deck was also run on the block's GDS after the notch moved
(run 7): no gate at or above a ratio of 200, as before.
