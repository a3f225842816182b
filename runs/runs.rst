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

Each run that decided something has a record beside this table, under its
run number: "Run 1: first placement of both levels", "Run 2: registered
sine index in the demodulator" and "Run 3: the tile routed and signed off".
