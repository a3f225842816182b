Rincara-CBC integration notes
=============================

.. include:: integration_figures.rst
   :start-after: .. begin: values
   :end-before: .. end: values

``cbc_top`` is the phase controller of a 36-channel coherent beam combiner,
hardened in IHP SG13G2 as one block for the chip's top level. It runs on a
140 MHz compute clock ``clk`` and on a 50 MHz fabric clock ``fabric_clk``
that is asynchronous to it. Six copies of the hardened tile ``cbc_tile``
stand in a row along the south edge, four 256 x 32 SRAMs
(``RM_IHPSG13_1P_256x32_c2_bm_bist``) along the north edge of the west half,
and the top's own logic fills the region between them. The chip's DAC
serializer belongs in a notch in the block's northeast corner, beside the
``dac_*`` pins.

The ports, packets and registers are described in the Rincara-CBC interface
document. Every table below that comes from the layout or a run is
generated from them by a script (Figures and runs, at the end), so those
tables follow the layout when it changes.

What is handed over
-------------------

``make handoff`` writes the views of release 1.1 into ``build/handoff/``,
one folder a level, from the same databases that ``make signoff`` judges:
the tile of release 1.0 and the block after the DAC safe word ECO. Each folder
has a ``MANIFEST.txt`` that names the commit, the corners (process,
voltage, temperature and RC scaling), the Liberty files used, and the
checksum of every view.

.. list-table::
   :header-rows: 1

   * - view
     - ``cbc_tile``
     - ``cbc_top``
   * - GDS
     - the routed tile
     - the block with the six tiles merged
   * - LEF abstract
     - yes
     - no
   * - Liberty, slow, typical and fast
     - written by the tile flow, one corner a session
     - no
   * - routed netlist
     - yes
     - yes
   * - SPEF, slow, typical and fast
     - the tile's own, as its views were written
     - OpenRCX on the routed DEF, capacitance scaled by 1.12, 1 and 0.88
   * - SDC
     - a functional and a shift file for the fast corner and for slow and
       typical, since the hold budget on the hop outputs follows the corner
     - one file a mode for every corner
   * - scan chain lists
     - the stitching stage's list
     - the stitching stage's list

The SDC files need nothing from this repository or the sign-off
installation. Each port budget counts from the clock arrival at a named
reference register, the register closest to the mean arrival over the
three corners, which each file's header gives. ``make handoff-timing``
times each level from these files alone, one mode and corner a session,
and compares setup and hold with the sign-off run (within 5 ps).

Outline
-------

The block's die is a rectangle of |die_width| by |die_height| um with its
origin at the lower left. Every coordinate in these notes is in that frame,
with the block placed R0. The notch is the northeast part of the rectangle,
|notch_width| by |notch_height| um from (|notch_x|, |notch_y|) to the upper
right corner. It holds no cell, row or wire of the block and is obstructed
for placement and on every layer from Metal1 to TopMetal2, so the chip can
place the serializer there. The block itself therefore fills an L.

.. include:: integration_figures.rst
   :start-after: .. begin: outline
   :end-before: .. end: outline

The block uses every metal layer. Its signals run on Metal2 to Metal4, with
Metal1 for pin access, Metal5 lies across the SRAMs and inside the tiles,
and the TopMetal1 and TopMetal2 grid covers the whole L. The chip should
therefore route no wire across the block, and reach it only at its pins.

Pins
----

Every signal pin is one rectangle on one metal layer. The pins of the west,
north and east edges touch the die's edge. ``clk`` and the ``dac_*`` pins
stand on the notch's vertical edge (the notch side in the tables), just
inside the block, so the serializer reaches them from the notch without
crossing the block. The notch's lower edge is called its floor. Metal3 is
the block's only horizontal signal layer, which sets the pitch of the pins
on the vertical edges.

.. include:: integration_figures.rst
   :start-after: .. begin: pin_summary
   :end-before: .. end: pin_summary

The west edge takes the ADC inputs, ``rst_n`` and the test inputs. The
north edge takes the ``cfg_*`` ports with ``fabric_clk`` and
``fabric_rst_n``, in the gap between the two pairs of SRAMs, on Metal2 and
Metal4 in turn. ``scan_out`` leaves on the east edge beside tile 5. The
positions below are the centres of the pin shapes.

.. include:: integration_figures.rst
   :start-after: .. begin: pins
   :end-before: .. end: pins

Power
-----

Supply straps
~~~~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' array supply is joined to ``VDD`` inside the block. The block's
supply pins are its TopMetal2 straps, which run west to east across the L.
Under them, TopMetal1 straps run south to north over the whole block and
feed the cell rails, the tiles' own Metal5 straps and Metal5 straps laid
across each SRAM.

.. include:: integration_figures.rst
   :start-after: .. begin: straps
   :end-before: .. end: straps

Each TopMetal2 strap is a pin shape over its whole length, and the chip's
grid joins it on TopMetal2 at its ends. Every strap reaches the west edge.
The straps below the notch's floor also reach the east edge. Those above
the floor end just short of the notch side, beside the obstruction, so they
can be joined only from the west edge.

.. include:: integration_figures.rst
   :start-after: .. begin: strap_list
   :end-before: .. end: strap_list

Static drop
~~~~~~~~~~~

The sign-off's static analysis of each level runs at the power of the
bench's workload and holds every supply pin shape at the ideal supply, the
tile's Metal5 straps for the tile and the TopMetal2 straps for the block.
The limit of 3% a rail is shared as 1.5% in the tile and 1.5% in the block,
so it sets no share for the chip's grid. Tile and block together drop
|drop_VDD| of ``VDD`` and |drop_VSS| of ``VSS``. Whatever the chip's grid
loses up to the straps and along them adds to these.

.. include:: integration_figures.rst
   :start-after: .. begin: drop
   :end-before: .. end: drop

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The power is taken from the bench's workload run (all 36 channels locking
at one sample a cycle, with dither on), simulated for |workload_us| in
functional mode and computed at the typical corner. The tile's own sign-off
run gives the tile's figure, |tile_power|. The block's run counts each of
the six tile instances with that figure, adds each SRAM's power from the
activity at its pins, and adds the top's own cells. It reports the tiles
and the SRAMs together as the macros' power. In all the block takes
|block_power|, which is |supply_current| from ``VDD`` at |supply_voltage|.

.. include:: integration_figures.rst
   :start-after: .. begin: power
   :end-before: .. end: power

Clocks
------

``clk`` enters at its pin on the notch side, at the inner corner of the L.
The block's tree splits there into one branch for the west region, the
SRAMs and tiles 0 to 2 and one through the strip under the notch to tiles 3
to 5. It delivers the six tile pins early by the tiles' own tree, so that
every flip-flop of the block sees the clock at nearly the same time.
``fabric_clk`` enters on the north edge and reaches only the bridge's
fabric side, the fabric reset synchronizer and the ``cfg`` registers.

The table gives the arrival of each clock from its pin at each corner, with
the extracted parasitics of the sign-off runs, the trees propagated and no
OCV derate. The DAC registers are the flip-flops that drive ``dac_*``, and
the ``cfg`` registers those that take or drive a ``cfg`` port. A tile pin's
arrival is read at the tile's first clock buffer, which stands at the pin.
The sign-off
means are the mean arrivals over all of the block's port registers on that
clock, and the port budgets below count from them.

.. include:: integration_figures.rst
   :start-after: .. begin: clocks
   :end-before: .. end: clocks

Clocking the serializer
~~~~~~~~~~~~~~~~~~~~~~~

The DAC output budget assumes that the serializer's flip-flops see ``clk``
in step with the block's port registers, at the sign-off mean of
|clk_mean_slow| at the slow corner, |clk_mean_typ| at the typical one and
|clk_mean_fast| at the fast one after the edge at the block's ``clk`` pin.
The DAC registers themselves lie close to that mean (table above). The
chip's tree must give the serializer's branch that much more insertion
delay than the branch to the block's pin. The difference has to track the
corners, so a branch of the kit's clock buffers serves better than a fixed
delay. A serializer clocked straight from the chip's clock source sees the
block's data late by the whole latency, and has to take it from its own
budget.

With the serializer's clock at that arrival, the block leaves 3.2 ns of the
cycle for the wire from the pins and the serializer's setup, and asks for
no hold beyond the edge itself (a minimum output delay of 0). The sign-off
measured the margin that the block leaves beyond those two demands.

.. include:: integration_figures.rst
   :start-after: .. begin: port_slack
   :end-before: .. end: port_slack

Port timing
-----------

The block was timed against the conditions below, and the chip has to meet
them at the pins. Every input and output budget counts from the sign-off
mean of the port's clock, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - item
     - condition
   * - ``clk``
     - 7.142 ns (140 MHz) in functional mode, 20 ns in scan shift
   * - ``fabric_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
   * - clock uncertainty
     - 0.21 ns for setup and 0.05 ns for hold, for jitter and the chip's
       skew
   * - on-chip variation
     - 5% early and late on cells and wires
   * - every input, clocks included
     - driven as by ``sg13g2_buf_2``, with 20 fF outside the pin
   * - every output
     - 20 fF outside the pin
   * - ``adc_*``, and ``scan_in[0]`` to ``scan_in[3]`` in functional mode
     - arrives at most 2.9 ns after the edge of ``clk`` and changes no
       earlier than that edge
   * - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``, and
       ``scan_in[4]`` in functional mode
     - arrives at most 10 ns after the edge of ``fabric_clk`` and changes
       no earlier than that edge
   * - ``cfg_out_data``, ``cfg_out_valid``, ``cfg_in_ready``
     - 10 ns outside, no hold beyond the edge
   * - ``dac_*``, and ``scan_out[0]`` to ``scan_out[3]`` in functional mode
     - 3.2 ns outside, no hold beyond the edge
   * - every port in scan shift
     - 8 ns outside, no hold beyond the edge
   * - ``rst_n``, ``fabric_rst_n``
     - asynchronous (Resets below)

With that driver and load, the pins saw the transitions below at the three
corners. The chip should deliver edges no slower than these, or time the
block again with its own.

.. include:: integration_figures.rst
   :start-after: .. begin: slews
   :end-before: .. end: slews

DAC safe word
-------------

Release 1.1 adds ``DAC_SAFE`` (target 8, address 0x7) for the laser's
interlock, as an ECO on the routed block of release 1.0. Nothing at the
block's edge moved: outline, pins, straps and the tile are those of 1.0.
The interlock writes ``DAC_SAFE`` with bit 16 set and the safe word in bits
15 to 0, and every lane of the DAC bus then carries that word, a whole
frame at a time, while ``dac_channel`` and ``dac_frame`` run on and the
phase loops keep integrating. Writing bit 16 clear ends hold at the next
frame. The interface gives the exact frame (Rincara-CBC interface, DAC safe
word).

For the interlock's response time, the first held frame starts at most 11
cycles of ``clk`` (12 when the request queue's synchronizer takes its extra
cycle) after ``cfg_in`` takes the write's data word, if no request is ahead
of it in the bridge. A request ahead adds its own service time, and a
readback ahead waits for ``cfg_out`` to drain, so an interlock that cannot
wait should not share the bridge with long readbacks, or should keep
``cfg_out_ready`` high. A read of ``DAC_SAFE`` behind the write confirms
it.

A compute reset clears ``DAC_SAFE``, but a park in effect lasts into the
reset until the gather holds the reset's words, 11 edges after ``rst_n``
falls, so the serializer never sees the live words that the gather still
held. After power-up, and after a scan shift, the bus is undefined until
that point of the first compute reset, so the serializer should not act on
the bus before the first reset has run 11 cycles. A fabric reset leaves
``DAC_SAFE`` as it is. In test mode the DAC ports carry scan data as in
release 1.0, and ``DAC_SAFE`` is not kept across a shift.

The ECO added 44 flip-flops to chain 1 (the table under Test gives its
length), one clock gate with two clones for the register's bank, and about
900 gates. The block's timing and power figures below are those of the ECO
layout.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a synchronizer in its own domain, and both clocks must run while
either is asserted. The interface defines what the block does for either
reset alone and for both together, so the chip needs no order between
them.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 of ``fabric_clk``
     - the compute domain, tile k one cycle after tile k - 1, and both
       bridge queues
   * - ``fabric_rst_n``
     - 4 cycles of ``fabric_clk`` and 8 of ``clk``
     - the bridge's fabric side, both bridge queues and the outstanding
       read

The compute minimum covers its two-stage synchronizer, the top's chain
register, the six tile registers and the two-stage flag into the fabric
domain. ``cfg_in_ready`` stays low from at most 3 fabric cycles after
``rst_n`` falls until at most 4 after it rises. In test mode the
synchronizers are bypassed, and ``rst_n`` resets every flip-flop directly,
the tiles' through their ``test_rst_n`` pins.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 7.142 ns, ``fabric_clk`` 20 ns
   * - scan shift
     - 1
     - 1
     - every clock 20 ns
   * - capture
     - 0
     - 1
     - not timed as a mode of its own

Every flip-flop is a scan flip-flop, and every clock gate takes its test
enable from ``scan_en``, so the gated register banks shift too. Chains 0 to
3 are on ``clk``. Each starts in the top's compute logic and runs through
the six tiles west to east. Each tile's chain ends in a lockup latch that
is transparent while ``clk`` is low, so the next tile's first flip-flop has
half a cycle of hold. After tile 5 the chain ends in a rising-edge scan
flip-flop of the top, which drives ``scan_out``. Chain 4 holds the
``fabric_clk`` logic and has no lockup point. No chain crosses between the
two clocks. Every ``scan_out`` passes an AND with ``test_mode``, so it
reads 0 in functional mode.

A bit shifted in at ``scan_in`` appears at ``scan_out`` after as many
rising edges as its chain has flip-flops, because the lockup latches add
none. The chain lists give every element in order.

.. include:: integration_figures.rst
   :start-after: .. begin: chains
   :end-before: .. end: chains

Timing exceptions
-----------------

Both levels are constrained by mode, and each exception carries its reason
in the constraints, as listed below. The chip's own timing of the block
needs the same set, above all the bounds on the crossings between ``clk``
and ``fabric_clk``. Declaring the two clocks as asynchronous groups instead
would drop those bounds.

.. include:: integration_figures.rst
   :start-after: .. begin: exceptions
   :end-before: .. end: exceptions

Figures and runs
----------------

.. include:: integration_figures.rst
   :start-after: .. begin: provenance
   :end-before: .. end: provenance

In the runs table these are the release run of 1.1, run 14, on the clean
build of commit ``062cac9``: the block's figures come from the ECO's layout
(``cbc_top_dac_safe``), the tile's from release 1.0's, which release 1.1
keeps.

.. list-table::
   :header-rows: 1

   * - figures
     - taken from
   * - outline, notch, pins, straps
     - the routed DEF, which must be the one that the block's sign-off run
       judged (the script compares its sha256 with the run's record)
   * - static drop, power
     - the ir and power checks of both sign-off runs, on the workload at
       the typical corner
   * - clock arrivals, pin transitions
     - one timing session a corner of the flat block, with the routed
       netlists and extracted parasitics of both runs, functional mode
   * - sign-off means, output slack
     - the clocks and slack checks of the block's sign-off run
   * - scan chains
     - the chain lists of the stitching stages, checked against the routed
       netlists of both runs
   * - exceptions
     - the constraints of both levels

Some things were not run or are not covered by these figures:

* The static drop holds every supply pin at the ideal supply, so the chip's
  grid and the TopMetal2 straps' own resistance are outside it. The
  sign-off's drop check judges the static drop alone, and neither dynamic
  drop nor electromigration was checked.
* The power leaves glitches out, because the workload's activity comes from
  a simulation without cell delays, and it is given at the typical corner
  only.
* The clock arrivals carry no OCV derate. The port budgets do, at 5%.
* Capture (``scan_en`` 0, ``test_mode`` 1) was not timed as a mode of its
  own.
* The kit has no SRAM view at -40 C, so the fast corner times the SRAMs
  with the -55 C view.
