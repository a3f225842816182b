Runs
====

One row a run that decided something. Timing is setup at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.21 ns uncertainty in the functional mode,
hold at the same corner before repair unless the row says otherwise. Before
the clock tree the clocks are ideal, so hold figures there only size the
repair to come. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 1
     - tile
     - ``1964b71``
     - placement
     - +0.121
     - 0
     - -0.327
     - 0
     - not routed
     - 348,145
   * - 1
     - top
     - ``1964b71``
     - placement
     - +0.551
     - 0
     - -0.532
     - 0.0995 (placer)
     - not routed
     - 152,268 and 4 SRAMs
   * - 2
     - tile
     - ``339d38e``
     - placement
     - +0.403
     - 0
     - -0.317
     - 0
     - not routed
     - 357,629
   * - 3
     - tile
     - ``4c8b8e4``
     - signed off (SIGNOFF PASS)
     - +0.384
     - 0
     - +0.034 (fast, after repair)
     - 0
     - 0
     - 375,194
   * - 4
     - tile views
     - ``0c9bb64``
     - views against flat timing
     - flat +0.275
     - 0
     - flat +0.051 (fast)
     -
     -
     - worst view error 7.0 ps (slow), 1.7 ps (fast)
   * - 5
     - tile
     - ``0c9bb64``
     - signed off (SIGNOFF PASS)
     - +0.384
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 375,194
   * - 5
     - top
     - ``0c9bb64``
     - signed off (SIGNOFF PASS)
     - +0.832
     - 0
     - +0.076 (fast)
     - 0
     - 0
     - 182,886 and 4 SRAMs
   * - 6
     - tile
     - ``c2d37ca``
     - clean make signoff (SIGNOFF PASS)
     - +0.384
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 375,194
   * - 6
     - top
     - ``c2d37ca``
     - clean make signoff (SIGNOFF PASS)
     - +0.875
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 182,861 and 4 SRAMs
   * - 7
     - top
     - ``0c10a89``
     - notch at the serializer's corner, routed and run whole (all but
       ``record`` and a bench in change pass)
     - +0.855
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 184,989 and 4 SRAMs
   * - 8
     - own checks
     - ``083a742`` and changes
     - every own check seen failing on a planted input
     -
     -
     -
     -
     -
     - typical view 2.6 ps from flat, no antenna ratio of 200
   * - 9
     - tile
     - ``3a06a4e``
     - clean make signoff (SIGNOFF PASS)
     - +0.384
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 375,194
   * - 9
     - top
     - ``3a06a4e``
     - clean make signoff (record only failed, then recorded: SIGNOFF PASS)
     - +0.855
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 184,989 and 4 SRAMs
   * - 10
     - tile
     - ``922e538``
     - release run: clean make signoff, make handoff, ``--release``
       (SIGNOFF PASS)
     - +0.384
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 375,194
   * - 10
     - top
     - ``922e538``
     - release run: clean make signoff, make handoff, ``--release``
       (SIGNOFF PASS)
     - +0.855
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 184,989 and 4 SRAMs
   * - 11
     - tile and top
     - ``6dc7be8``
     - clean make signoff with the shift-mode view comparison (SIGNOFF PASS
       both)
     - +0.384 / +0.855
     - 0
     - +0.034 / +0.092 (fast)
     - 0
     - 0
     - as run 10
   * - 12
     - ECO block
     - ``5b2a789``
     - DAC safe word ECO on 1.0's routed block, whole sign-off with
       ``--record`` (SIGNOFF PASS)
     - +0.844
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 192,684 and 4 SRAMs (906 cells added, 288 swept)
   * - 13
     - tile, top, ECO block
     - ``4ce4599``
     - clean make signoff with the ECO (SIGNOFF PASS, all three)
     - +0.384 / +0.855 / +0.577
     - 0
     - +0.034 / +0.092 / +0.083 (fast)
     - 0
     - 0
     - as runs 10 and 12 (first ECO layout)
   * - 14
     - tile, top, ECO block
     - ``062cac9``
     - release run of 1.1: clean make signoff, make handoff, ``--release``
       on the tile and the ECO block (SIGNOFF PASS on all three, and both release runs)
     - +0.384 / +0.855 / +0.844
     - 0
     - +0.034 / +0.092 / +0.097 (fast)
     - 0
     - 0
     - as runs 10 and 12
   * - 15
     - tile, top, ECO block
     - ``cead8cb``
     - clean make signoff after the reread's refactors (SIGNOFF PASS, all
       three)
     - +0.384 / +0.855 / +0.844
     - 0
     - +0.034 / +0.092 / +0.097 (fast)
     - 0
     - 0
     - as run 14, DEFs byte for byte

Each run that decided something has a record beside this table, under its
run number: "Run 1: first placement of both levels", "Run 2: registered
sine index in the demodulator", "Run 3: the tile routed and signed off",
"Run 4: the tile's views against flat timing" and "Run 5: both levels
signed off", which also covers run 6, the same result from a clean
``make signoff``. The sign-off figures of run 5 are recorded in signoff.csv
beside this table, which the sign-off command holds later runs to, and run 6
stayed within them. "Run 7: the notch lowered to the serializer's corner",
"Run 8: the project's own checks seen failing" and "Run 9: both levels
from a clean checkout after the closure work" follow; the figures of run 9
are the ones now recorded in signoff.csv. "Run 10: the release run of 1.0"
repeated run 9 from the release commit and stayed on those figures. Run 11
is a clean ``make signoff`` after the release, which added only the views'
comparison in scan shift mode; its record is the last section of run 10's,
and ``signoff_run11.txt`` holds its lines.

"Run 12: the DAC safe word ECO on release 1.0's routed block" records the
ECO of release 1.1, with its first layout, the layout kept and what failed
on the way, and ``eco_dac_safe_nets.txt`` and ``eco_dac_safe_area.png``
beside it. "Run 13: clean make signoff with the ECO" showed the ECO
rebuilding byte for byte from a checkout. "Run 14: the release run of 1.1"
is the release; run 15 is in its last section.
