Rincara-CBC releases
====================

Release 1.1
-----------

Release 1.1 is the phase controller ``cbc_top`` at commit ``062cac9``:
release 1.0 with the ``DAC_SAFE`` register for the laser's interlock, made
as a functional ECO on the routed block of release 1.0 (DAC safe word ECO).
While hold is in effect, every lane of the DAC bus carries the programmed
safe word, whole frame by whole frame, and the phase loops keep running
(Rincara-CBC interface, DAC safe word). The tile, its layout and its views
are release 1.0's. The RTL of release 1.0 stays frozen, and the change
stands as patches in ``eco/dac_safe/`` that make applies to a copy. This
section and the run 14 record were added after that commit and change
nothing that make builds.

What changed
~~~~~~~~~~~~

* Top register ``DAC_SAFE`` at address 0x7 (bits 15 to 0 the word, bit 16
  hold), which release 1.0 answered with an errored read.
* At the notch edge, a hold register, a held word and a reset history, and
  a select in front of each of the 96 word output registers. A compute
  reset clears ``DAC_SAFE`` through a synchronizer on both edges, and a park
  lasts into the reset until the gather holds the reset's words.
* The layout: 906 cells added beside their loads, 288 gates of 1.0's
  response word cones swept, no cell of 1.0 moved or resized, chain 1 44
  flip-flops longer, new sinks on 1.0's clock leaves; 2,464 nets rerouted
  (run 12).
* The reference model holds the DC accumulator at 0 from a write that
  clears bit 4 of ``DC_CONTROL``, as the specification says, and the
  registers scenario shows the difference. This applies to both releases.

Sign-off
~~~~~~~~

Run 14 cloned commit ``062cac9`` beside the locked limits, ran
``make signoff`` with ``build/`` empty, then ``make handoff``, then
``signoff run --release`` on ``cbc_tile`` and ``cbc_top_dac_safe``.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``cbc_tile``
     - ``SIGNOFF PASS`` (30 passed)
     - ``SIGNOFF PASS`` (30 passed)
   * - ``cbc_top`` (release 1.0)
     - ``SIGNOFF PASS`` (32 passed)
     - not run (release 1.0 was released in run 10)
   * - ``cbc_top_dac_safe``
     - ``SIGNOFF PASS`` (32 passed)
     - ``SIGNOFF PASS`` (32 passed)

In the same ``make signoff`` every check of our own passed on both block
layouts, as did the floorplan, TopMetal2 and swept-cell checks of the ECO
and the hand-off timing check of release 1.1. Nothing stands on the pending
list.

Targets and results
~~~~~~~~~~~~~~~~~~~

Block figures are those of ``cbc_top_dac_safe`` in run 14; the tile's are
unchanged from release 1.0.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - release 1.0
   * - setup at the slow corner, 5% OCV
     - at least 0
     - block +0.844 ns, flat +0.275 ns
     - block +0.855 ns, flat +0.275 ns
   * - hold at slow and fast
     - at least 0
     - block +0.097 ns, flat +0.077 ns (fast)
     - block +0.092 ns, flat +0.072 ns (fast)
   * - clock: block insertion, skew across the block
     - 4.6 ns, 0.8 ns
     - 2.84 ns, 0.34 ns (slow)
     - 2.65 ns, 0.16 ns (slow)
   * - static drop a rail
     - 3% (1.5% a level)
     - 0.26% (tile 0.20%, block 0.06%)
     - 0.25% (tile 0.20%, block 0.05%)
   * - window end to the new word of every channel
     - at most 41 cycles
     - 35 cycles
     - 35 cycles
   * - bench, coverage, mutants
     - all pass, 90%, 26 of 30 and 14 of 20
     - 12 runs, 99.8% lines and 98.8% branches, 29/30 and 19/20
     - the same
   * - hand-off timing against the sign-off
     - within 5 ps
     - 2.2 ps worst over 60 slacks
     - 2.5 ps worst over 60 slacks
   * - ECO: 1.0 cells moved, cells added
     - 0, at most 1,050 (1.5 times the estimate of 700)
     - 0, 906
     -
   * - ``DAC_SAFE`` write to the first held frame
     - 11 cycles, 12 with the synchronizer's extra cycle
     - 11 at most (bench, 39 changes)
     -

The power at the workload, at the typical corner, is 148.8 mW for the
block with its tiles and SRAMs, 1.1 mW more than in release 1.0.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The synchronizer's extra cycle in the bound is not exercised, and no run
  sends a ``DAC_SAFE`` write into a fabric reset.
* The top's wire length grew by 27% and the block's skew from 0.16 to
  0.34 ns, inside the limits.
* On a discarded first ECO layout the sign-off's DRC found a Metal2 spacing
  fault that the router had not reported.
* The open items of release 1.0 below still stand, except that the
  reference model now follows the specification on the DC accumulator.

Release 1.0
-----------

Release 1.0 is the phase controller ``cbc_top`` as it stands at commit
``922e538``: six hardened ``cbc_tile`` instances of six channels each, four
256 x 32 SRAMs and the top's own logic, in IHP SG13G2 at 140 MHz. The RTL
is the one frozen at commit ``339d38e``. The layout is the block of run 7
(the notch at the serializer's corner) on the tile of run 3, as rebuilt
from a clean checkout in run 9 and again in the release run, run 10. This
file and the run 10 record were added after that commit and change nothing
that make builds.

Sign-off
~~~~~~~~

Run 10 cloned commit ``922e538`` beside the locked limits, ran
``make signoff`` with ``build/`` empty, then ``make handoff``, then
``signoff run --release`` on each level.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
   * - ``cbc_tile``
     - ``SIGNOFF PASS`` (30 passed)
     - ``SIGNOFF PASS`` (30 passed)
   * - ``cbc_top``
     - ``SIGNOFF PASS`` (32 passed)
     - ``SIGNOFF PASS`` (32 passed)

In the same ``make signoff`` all ten of the project's own checks passed
(utilization and channels, clocks, flat timing and the tile's views at
slow, typical and fast, four-state runs of the RTL and the final netlists,
scan shift through every chain of both levels, the split of the static
drop, the stricter antenna deck, and the reset runs from random register
contents), as did the block's floorplan check, the TopMetal2 spacing check
and the hand-off timing check. Nothing stands on the pending list, so the
release bars had nothing open to refuse. At a release of over 10,000 cells
the sign-off leaves out the kit's extra DRC rules. The ``make signoff`` runs
of both levels ran them, and they passed.

What is handed over
~~~~~~~~~~~~~~~~~~~

``make handoff`` writes one folder a level into ``build/handoff/``. The
tile's folder holds its GDS, LEF abstract, Liberty at slow, typical and
fast, SPEF at the same corners, routed netlist, scan chain list and a
functional and a shift SDC for the fast corner and for slow and typical.
The block's folder holds its GDS with the tiles merged, routed netlist,
scan chain list, SPEF at slow, typical and fast from the flow's own
extraction, and one SDC a mode with every port budget resolved. Each folder
has a manifest that names the commit, the corners and each file's
checksum. The integration notes (Rincara-CBC integration notes) tell the
chip's owner how to place, power, clock and time the block from these
files.

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure is from run 10, which gave the same layout and figures as
run 9.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - setup at the slow corner, 5% OCV
     - at least 0
     - tile +0.384 ns, block +0.855 ns, flat +0.275 ns
   * - hold at slow and fast
     - at least 0
     - tile +0.034 ns, block +0.092 ns, flat +0.072 ns (fast)
   * - outline
     - tile 680,000 um2, block 5,650,000 um2
     - 675,773 um2, 5,627,265 um2
   * - utilization, channels
     - 58% and 52%, at most 20 um
     - 58.3% and 51.3%, 15.36 um
   * - serializer's corner
     - east half, from 60 um above the tiles
     - notch from 59.64 um, 5.5 um west of half the width
   * - clock: block insertion, tile pin to flip-flops, skew
     - 4.6 ns, 1.4 to 1.9 ns, 0.5 and 0.8 ns
     - 2.65 ns, 1.68 to 1.81 ns, 0.13 and 0.16 ns (slow)
   * - window end to the new word of every channel
     - at most 41 cycles
     - 35 cycles
   * - static drop a rail
     - 3% (1.5% a level)
     - 0.25% (tile 0.20%, block 0.05%)
   * - tile views against flat timing
     - within 50 ps
     - 6.9, 2.7 and 1.7 ps at slow, typical and fast
   * - DRC, LVS, antennas
     - none
     - none; no gate at an antenna ratio of 200 in the stricter deck
   * - bench, coverage, mutants
     - all pass, 90%, 26 of 30 and 14 of 20
     - 12 runs, 99.8% lines and 98.8% branches, 29/30 and 19/20 (block),
       28/30 and 18/20 (tile)
   * - hand-off timing against the sign-off
     - within 5 ps
     - 2.5 ps worst over 60 slacks

The power at the bench's workload, at the typical corner, is 22.4 mW a tile
and 147.7 mW for the block with its tiles and SRAMs (integration notes).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutant survivors: four of the tile's draw (two lost resets of
  ``low_valid`` in the demodulator, two of the response node's free term)
  and two of the block's draw (the request queue's read pointer and a
  demodulator's ``product_valid`` reset). Both bars pass. The bench README
  argues each to be invisible at the ports by reasoning and probe runs,
  not by proof.
* The top's west margin beside tile 0 has no placement rows, so the top's
  chain and response registers stand above tile 0 rather than beside its
  pins. The notch's west edge lies 5.5 um west of half the width.
* The random-start reset runs use a simulator option that its release calls
  a trial. The reference model clears the DC accumulator only when a sample
  arrives, unlike the specification, the RTL and the bench; no scenario
  shows the difference.
* The flow's layout stages and the tile's views read the kit's newer cell
  Liberty, the sign-off and the hand-off check an earlier revision; the
  flow is the more pessimistic by 73 ps of block setup.
* The stricter antenna deck reports only gates at a ratio of 200 or more,
  so a clean level's worst ratio is not known.
* Not analysed: capture mode as a timing mode of its own, power at other
  than the typical corner or with glitches, dynamic drop and
  electromigration, and the resistance of the TopMetal2 straps themselves
  (the static drop holds them ideal).
* At the release, the tile's views were compared with flat timing in
  functional mode only. The comparison in scan shift mode was added after
  it: 12.6, 13.4 and 13.7 ps at slow, typical and fast, by hand on the
  release build and again in run 11, a clean ``make signoff`` of commit
  ``6dc7be8`` (runs, run 10).
