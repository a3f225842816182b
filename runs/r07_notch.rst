Run 7: the notch lowered to the serializer's corner
===================================================

The requirements give the DAC serializer the northeast corner of the
block's bounding box, from 60 um above the tiles up to the top edge. The
notch of runs 1 to 6 started 65.52 um above the tiles' top edge, so the
strip under it held a band 5.5 um tall of the serializer's corner. The
floorplan check wanted the notch at or above 60 um, which is the wrong way
round, so it passed.

Cause and fix
-------------

The notch had been raised to clear the via stack of the strip's top rail.
The rail is a Metal1 follow-pin strap, fed by stacks up to the TopMetal1
straps, and a TopMetal1 strap stops one TopMetal1 spacing short of the
notch's obstruction. With the notch two tracks above the rail the stacks
were dropped and the rail was fed only from the west region, 2 mm away.

The notch's lower edge is now the last Metal3 track at or below 60 um above
the tiles (59.64 um). The strip keeps only whole rows whose top rail clears
that edge by a TopVia1 cut's reach into TopMetal1 plus TopMetal1's spacing
and two tracks. That leaves 14 rows instead of 16, with the top rail 5.04 um
below the notch. The bottom three rows stay cut by the 10 um halo above the
tiles, as before. The power-grid stage now fails if any rail of the strip has
no stack to TopMetal1 east of the notch edge. With a clearance of 0.5 um in
a scratch copy of the floorplan script (15 rows, rail 1.26 um below the
notch) it stopped with::

  Error: pdn.tcl, 87 strip rails without a stack to TopMetal1 east of the notch edge at y = 1236.06 um

The region of the L grows by what the strip lost, so the die is 7.56 um
taller (3639.84 x 1546.02 um, 5,627,266 um2 against the goal of 5,650,000).

The floorplan check now wants the lower edge at most 60 um above the tiles,
within one track, and the west edge at or west of half the width. CI runs
it on a top floorplan built on the placed tile's abstract, and
``make signoff`` on the placed DEF. On the placed DEF of the old outline it
fails::

  FAIL  notch's lower edge at most 60 um above the tiles, within 0.42 um: notch 65.52 um above the tile top at 1177.68

Before and after
----------------

"Before" is the block of commit ``543faa6`` built in place (the old outline),
"after" the block of commit ``0c10a89``, both on the same routed tile.
Strip figures come from ``scripts/check_floorplan_top.py`` (cells over the
strip's rows east of the notch edge) and ``scripts/strip_timing.tcl``
(flip-flops east of the notch edge and below it, extracted wires, the
router's timer).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - notch above the tiles' top edge
     - 65.52 um
     - 59.64 um
   * - notch's west edge west of half the width
     - 5.52 um
     - 5.52 um
   * - strip rows (east of the notch edge)
     - 13 of 16 (88,947 um2)
     - 11 of 14 (75,263 um2)
   * - strip utilization at placement
     - 17.4%
     - 20.1%
   * - flip-flops in the strip
     - 232
     - 225
   * - strip setup into / out of it, slow
     - +4.749 / +1.607 ns
     - +4.986 / +1.583 ns
   * - strip hold into / out of it, fast
     - +0.153 / +0.149 ns
     - +0.156 / +0.113 ns
   * - block setup / hold, flow's final report (slow / fast)
     - +0.835 / +0.085 ns
     - +0.840 / +0.086 ns

A whole sign-off run of the new block (on the tile of run 6, the block's
configuration pointed at the new layout) passed every check of the layout,
timing and decks, with setup +0.855 ns at slow and hold +0.092 ns at fast,
and 5,627,265 um2 of die against the goal. It failed ``record``, since the
core is 2.2% larger than run 5's recorded figure, and ``mutants``, whose
bench was being changed in the working tree at the time. Both are settled
in the clean run that closes this work.

The worst path out of the strip is the DAC output register to its port,
whose budget counts from the mean clock arrival. The stricter antenna deck
found nothing on either GDS (see the run 8 record).
