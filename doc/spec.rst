Rincara-CBC phase controller: specification
============================================

Rincara-CBC runs the phase control of a 36-channel coherent beam-combining
fiber laser. Every amplifier channel carries a small phase dither at its own
tag frequency. One photodiode watches the combined beam, and its sample is
demodulated at all 36 tags at once. Each channel's error is integrated once
a window into its phase command, and the command plus the channel's dither
goes to the phase modulator through a DAC. The block takes one photodiode
sample a cycle at 140 MHz and gives every channel a new DAC word every six
cycles.

The block is ``cbc_top``: a front end, a configuration bridge, a capture
buffer in four SRAMs and a DAC gather around six identical hardened tiles
(``cbc_tile``), each serving six channels. The ports, packets and registers
are in the Rincara-CBC interface document, which this page does not repeat.
The findings of the design review and their fixes are in the design review
document.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - block
     - ``cbc_top``
     - hardened flat around the six tiles
   * - hardened partition
     - ``cbc_tile``
     - ``u_tile_0`` to ``u_tile_5``, one GDS, all R0
   * - compute clock
     - ``clk``
     - 140 MHz, 7.142 ns, both levels
   * - fabric clock
     - ``fabric_clk``
     - 50 MHz, 20 ns, asynchronous, top only
   * - functional mode
     - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - scan shift mode
     - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, every clock at 20 ns

Channels per tile is the parameter ``CHANNELS``. The requirements accept 5 to
7, but at 7 the capture buffer would need 512 + 14 x 42 = 1,100 words, more
than the four 256 x 32 SRAMs hold (even 14-bit packed samples need 33,152
bits against 32,768). The design therefore supports 5 and 6, and is built at
6. The sizing section records the cell count that confirmed it.

Data flow
---------

Samples, markers, configuration packets and the compute reset travel east
along a chain of registers, one a tile, so tile k sees everything exactly k
cycles after tile 0. Read data and per-window records travel west along a
second chain, also one register a tile, into the top. Only the DAC lanes, the
clock and the test controls reach tiles 3 to 5 through the strip under the
notch.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``cbc_frontend``
     - top
     - ADC pair capture and unpacking, offset conversion, DC removal, window
       and frame counters, commit and load flag, chain output register
   * - ``cbc_bridge``
     - top
     - queues between ``fabric_clk`` and ``clk``, request decoding, top
       registers, one outstanding read, response assembly
   * - ``cbc_capture``
     - top
     - capture control, four ``cbc_sram`` wrappers, readback
   * - ``cbc_dac_gather``
     - top
     - equal top stages for all lanes, the 5 - k lane delay, DAC output
       registers
   * - ``cbc_chain_node``
     - tile
     - chain register, packet decoding, the tile's registers and shadows,
       sample copies for the channels
   * - ``cbc_tag_demod``
     - tile, one a channel
     - NCO, sine table, two-stage multiply, 40-bit integrate-and-dump
   * - ``cbc_phase_loop``
     - tile
     - error scaling, gain, command update, one channel a cycle
   * - ``cbc_dac_slot``
     - tile
     - dither, amplitude ramp, start order, one DAC word a cycle
   * - ``cbc_rsp_node``
     - tile
     - response chain register, read answers, per-window records
   * - ``cbc_clock_gate``, ``cbc_sync``, ``cbc_sram``
     - both
     - wrappers around the kit's clock gate, a two- or three-stage
       synchronizer, and the SRAM macro

Function
--------

The numbers below are exact. Shifts are arithmetic, ``>>>`` rounds toward
minus infinity, and ``sat_N`` clamps to the range of an N-bit signed number.
The reference model computes the same.

Front end
~~~~~~~~~

The ADC gives two 14-bit offset-binary samples and a valid every other cycle,
since its pads run at 70 MHz a sample. The front end sends sample a in the
cycle after capture and sample b one cycle later, so the chain carries one
sample a cycle. A pair that arrives in the cycle right after an accepted pair
is lost and sets ``STATUS`` bit 1. A pair after a lost one is accepted.

Each sample is converted and cleaned of DC:

.. code-block:: text

   x    = (code - 8192) * 4                    16-bit signed
   dc   = acc >>> K                            K = DC_CONTROL[3:0]
   y    = sat_16(x - dc)                       sent down the chain
   acc' = acc + (x - dc)                       32-bit two's complement

With ``DC_CONTROL`` bit 4 clear, ``acc`` is held at 0 and y = x. ``acc``
changes only on a valid sample, so its recurrence of one shifter and two adders
has to fit one cycle.

The window counter counts valid samples and marks the last of each window of
2^``WINDOW_LOG2`` samples. The first window starts with sample 0. The frame
counter counts cycles, 0 to 5, from the compute reset on, and marks count 0
on the chain: the DAC slot of channel 0 starts in that cycle in every tile.

Tag demodulator
~~~~~~~~~~~~~~~

Each channel has a 24-bit NCO. The phase of sample n is

.. code-block:: text

   phase(0)   = 0
   phase(n+1) = (phase(n) + inc(n)) mod 2^24

where ``inc(n)`` is the channel's ``NCO_INCREMENT`` in use during sample n's
window. The demodulation sine is taken at ``(phase(n) + offset(n)) mod 2^24``
with the channel's ``NCO_OFFSET``.

The sine comes from a 64-entry quarter wave. For a 24-bit phase p, the
quadrant is ``q = p[23:22]`` and the index ``i = p[21:16]``:

.. code-block:: text

   Q[i]   = round(2047 * sin(pi/2 * (i + 0.5) / 64)),  i = 0..63
   SINE(p) = Q[i], Q[63-i], -Q[i], -Q[63-i]   for q = 0, 1, 2, 3

The half-entry offset makes the table symmetric, so it needs no entry at
exactly 90 degrees, and ``SINE`` takes 12-bit signed values from -2047 to
2047.

Each channel multiplies the sample by its sine (16 x 12 bits, two pipeline
stages) and accumulates the 28-bit product into a 40-bit sum that saturates
after every addition:

.. code-block:: text

   sum' = sat_40(sum + y(n) * SINE(phase(n) + offset(n)))

The window's last sample is added, the result is dumped to the phase loop,
and the sum starts again at 0 with the next sample. At full scale
(``|y|`` = 32768, ``|SINE|`` = 2047) a 2^16-sample window reaches 2^42 and saturates.

Phase loop
~~~~~~~~~~

The phase loop takes the six dumped sums of a tile one a cycle. For channel
c with dump S of window w:

.. code-block:: text

   s    = ERROR_SHIFT in use during window w
   e    = sat_18((S + 2^(s-1)) >>> s)           s > 0, half rounded up
   e    = sat_18(S)                             s = 0
   d    = max(-4096, min(4096, (e * GAIN) >>> 12))
   t    = COMMAND + d                           18-bit
   t    = t - 4096   if t >  RANGE
   t    = t + 4096   if t < -RANGE
   COMMAND = t                                  fits 16 bits

The update applies only if the channel was started during window w (see the
DAC slot below). ``ERROR`` takes e in every window. Because ``|d|`` is at most
4096 and the range is at least 4096 wide (``RANGE`` is at least 2048), one
step of 4096 always brings t back into [-``RANGE``, ``RANGE``].

Each window the tile sends one record a channel: ``sat_16(e)`` and the
command after the update. The records leave from the cycle after the
update of the tile's last channel, channel 0 first, one a cycle while the
tile's response output is free. Words passing from the tile to the east go
first, then a read answer of the tile's own registers, then its records. A
read answer carries the register's value in the cycle in which the tile
takes the read.

DAC slot
~~~~~~~~

The tile serves one channel a cycle, channel 0 in the cycle that the frame
marker reaches the tile, then 1 to 5. The word for channel c is

.. code-block:: text

   word = sat_16(COMMAND + ((amp * SINE(phase)) >>> 10))

where ``phase`` is the channel's NCO phase without offset at the sample in the
tile's chain register (the phase that the next valid sample will have, during
a gap), and ``amp`` is the channel's present amplitude. In its slot, after the
word is formed, ``amp`` moves toward its target by at most ``RAMP_STEP``, or
to it at once when ``RAMP_STEP`` is 0.

A commit that loads ``CONTROL.run`` = 1 at the end of window w0 starts the
run. Channel c is started during window w if run is 1 and
w - (w0 + 1) >= ``START_WINDOW`` of c. A started channel's amplitude target is
its ``AMPLITUDE``, and its command is updated at each window end. Otherwise
the target is 0 and the command is held. Loading run = 0 stops every channel.
A later commit that loads run = 1 while run is already 1 does not restart the
count. ``GAIN``, ``AMPLITUDE``, ``START_WINDOW`` and ``RANGE`` are not
shadowed, and the values in the registers at each window end are the ones
used for that window's update. A channel's amplitude target follows its
started state from the cycle after the window-end marker reaches the tile's
chain register, and a write to ``START_WINDOW`` or ``AMPLITUDE`` changes the
target from the cycle after it reaches the tile.

Packet bridge
~~~~~~~~~~~~~

Requests cross from ``fabric_clk`` to ``clk`` in an asynchronous queue of
eight words, and responses come back in another. The pointers are Gray coded
and cross through three-stage synchronizers, one stage more than the reset
flags that each side sends the other (two stages). A reset on one side
therefore reaches the other side no later than the pointer change that it
causes, and that side stops reading and writing first. The compute side
decodes requests in order. It forwards tile writes and reads into the chain
as a header word followed in the next cycle by the data word (a read sends
the header alone), handles top registers itself, and answers reads of absent
targets. It forwards a read only when no other request is outstanding and
the response queue has room for the header and the data word. After any
compute-side flush it waits 63 cycles, dropping any read data that arrives,
before it serves the next request, so a late answer from a tile can never be
taken for a new one. A read answer can wait behind a window's 36 records and
come back about 55 cycles after its header left the bridge, and a flush lasts
at least 8 cycles, so 63 cycles cover it.

Capture
~~~~~~~

The capture controller stores front-end samples two to a word in SRAMs 0
and 1 and records in SRAMs 2 and 3, each record at the word given by its
window, tile and channel (Rincara-CBC interface, Capture buffer). A record's
window is counted from the window ends that pass the front end, because a
record reaches the top within about 30 cycles of its window end and a window
is at least 1,024 cycles long. A readback reads the SRAMs one word a cycle and
pushes each word into the response queue while the queue has room. Each SRAM
output goes straight into a register beside the macro.

DAC gather
~~~~~~~~~~

Every lane gets two top stages (one beside the tile, one about halfway to the
inner corner), then lane k is delayed by 5 - k cycles, then it is
registered at the notch edge. All six lanes therefore show the same channel
under ``dac_frame``.

From release 1.1 on, the gather also parks the bus at the safe word
(Rincara-CBC interface, DAC safe word). ``DAC_SAFE`` stands in the top's
register bank beside the other top registers. At the notch edge, beside
the DAC output registers, a hold register and a 16-bit held word load from
it at edge u - 1, the edge before a frame's first word is registered at u.
That edge is found from lane 0's fourth delay stage, two registers ahead of
the output register, which holds channel 0 in the cycle before u - 1. Each
of the 96 word output registers then takes the held word or its lane's
word through a 2-to-1 select, so ``dac_channel`` and ``dac_frame`` keep
their 1.0 paths.

The hold register and the held word have no reset, because a compute reset
must not end a park early. During a compute reset they stop loading until
the reset's words have filled the gather, which happens 9 edges after the
reset is asserted (tile k enters reset k + 1 cycles after the top, and lane
k passes 8 - k registers here). An 8-bit history of the reset, sampled on
every edge, allows loads again once the reset has been seen for 8 cycles,
and at once when it ends. ``DAC_SAFE`` and that history take the compute
reset through a two-stage synchronizer on its assertion as well as its
release, and change on clock edges only. An asynchronous clear would reach
the held state's data and load enable with no timing relation to its load
edge, so a reset arriving just before that edge could end the park or mix
two words. The first load in a reset comes at edge a + 10 (a the first edge
after ``rst_n`` falls), well inside the reset's minimum length of 16 cycles,
so with a reset of at least that length the bus carries the reset's word
from the first frame at a + 11 or later.

Pipeline and latency
--------------------

The sample path, in registers from the ADC port (sample a of a pair):

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - edge, from capture e
   * - ADC input register, pair unpacking
     - 2
     - e + 1
   * - offset conversion, DC removal
     - 2
     - e + 3
   * - top chain register, then tile 0 to tile k
     - 1 + 1 + k
     - e + 5 + k
   * - sample copy beside each channel, registered sine index, two-stage
       multiply, accumulate
     - 5
     - e + 10 + k
   * - dump
     - 1
     - e + 11 + k
   * - phase loop, six channels through four stages
     - 9
     - e + 20 + k
   * - wait for the channel's slot, worst case
     - 6
     -
   * - slot: phase, sine, two-stage dither product, add command, lane
       register
     - 6 from the slot start; the command is read at the add
     -
   * - two gather stages, lane delay 5 - k, DAC output register
     - 3 + (5 - k)
     -

For the dither phase the slot start is the tile's chain register stage, so a
word registered at the DAC output at edge u carries the phase of the sample
that arrived at edge u - 19 (5 + k to the tile, 6 in the slot, 3 + 5 - k in
the gather). For the command, tile 5 is the latest: its last channel's
command is written about 25 cycles after the window's last sample arrived,
waits at most 5 more for its add stage, and reaches the DAC output 5 cycles
after that, about 36 cycles in all against the bound of 41. The sine index
register was added after the first placement, where the offset add and the
table in one cycle left 0.12 ns at the slow corner. The bench
measures the figure.

Sizing
------

The requirements estimate 18,000 cells a tile and 12,000 for the top's own
logic, 120,000 in all. The first synthesis at ``CHANNELS`` = 6 (runs table,
run 1) gave:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
   * - ``cbc_tile``
     - 19,885
     - 2,797
     - 296,343
   * - ``cbc_top``, own logic
     - 4,591
     - 2,010
     - 123,000 plus 198,000 of SRAM
   * - block
     - 123,901
     - 18,792
     -

Six channels a tile comes within 10% of the tile estimate and 3% of the
block's, and five would give about 17,000 a tile and 104,000 in all, so
``CHANNELS`` stays 6. The top's own logic is well under its estimate, because
the capture buffer sits in the SRAMs and the gather is mostly registers, so
the top's planned size is corrected to about 4,600 cells. Its placement
region shrinks with it (Floorplan).

Floorplan
---------

The tile is about 575 um wide and 1,150 um tall, so that its 380,000 um2 of
cells after repair and the tree fill 58% of it. The chain node, phase loop,
DAC slot and response node take the north end beside the chain and DAC
pins, and the six channels stack below in bands. Chain pins are matched on
the west and east edges in the upper 150 um; ``clk`` and the DAC lane are on
the north edge.

The block is about 3,600 um wide and 1,610 um tall. The six tiles stand in
one row along the south edge, 15 um apart, with a 60 um margin west of tile 0
for the chain and response wires and the top's registers beside them. The
DAC serializer takes the northeast corner, the east half of the width from
60 um above the tiles to the top edge, and this notch is blocked for
placement and routing on every layer. The top's cells are placed in the west
half above tiles 0 to 2 and in the strip under the notch, which carries only
the gather stages of lanes 3 to 5 and the clock and scan branches. The four
SRAMs stand in one row along the north edge of the west region in R0, their
pins facing south to the capture controller, as two pairs 10 um apart with a
gap of at most 100 um between the pairs for the ``cfg_*`` and ``fabric_*``
pins and their registers. The bridge sits below the gap, the front end at
the west edge beside the ADC pins, and the gather and DAC output registers at
the inner corner of the L with the ``dac_*`` pins and ``clk``.

Utilization counts standard cells and macros over the placement region: the
tile's core, and for the top the west region and the strip.

As built (runs table, run 7), the tile is 581.28 x 1162.56 um and the block
3639.84 x 1546.02 um. The block is shorter than the estimate because the
top's own logic is a third of its estimate (Sizing), so the region above the
tiles needs only about 360 um. The notch edge lies on a 7.2 um global-routing
cell line, about 5.5 um west of half the width, so that the ``dac_*`` pins on
it do not share routing cells with the obstruction. The notch's lower edge is
the last Metal3 track at or below 60 um above the tiles (59.64 um). The strip
under it keeps 14 rows, whose top rail lies 5.04 um below the notch. That
leaves room for the rail's via stack up to TopMetal1, whose strap stops one
TopMetal1 spacing short of the obstruction. A rail closer to the notch loses
its stacks on the east half and is fed only from the west region. The lowest
three rows of the strip are cut by the 10 um halo above the tiles, which
keeps room for the wires of the tiles' north-edge pins. The west margin
carries the chain and response wires but no rows yet, so the top's registers
of those chains stand above tile 0 rather than beside its pins.

Power
-----

Tiles use Metal1 rails, narrow Metal4 straps to tie the rails up, and Metal5
straps that are also their supply pins. The top uses Metal1 rails, TopMetal1
straps over the whole block, joined to the tiles' Metal5 by a macro grid,
TopMetal2 straps as the block's supply pins, and Metal5 straps across each
SRAM, whose supply pins run on Metal4. TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side for over 50 um. The static drop limit
of 3% a rail is shared as 1.5% in the tile and 1.5% in the top.

Clock tree
----------

``clk`` enters at the inner corner of the L, about 1.55 mm from tile 0 and
from tile 5. One branch feeds the top region and tiles 0 to 2, the other runs
through the strip to tiles 3 to 5. The tile's own tree takes 1.4 to 1.9 ns
at the slow corner from its north ``clk`` pin to its flip-flops. The top delivers the six tile
pins at matched latency, earlier than its own flip-flops by the tile's
latency, so every flip-flop of the block sees the clock within 0.8 ns of the
others and within 4.6 ns of the port.

A hop between tiles loses the OCV of the clock paths that the two tiles do
not share, about 0.13 to 0.22 ns at the fast corner and 0.3 to 0.44 ns at
the slow one, plus 50 ps of uncertainty and up to 0.3 ns of pin mismatch.
The tile covers that itself: its chain and response outputs carry a
minimum-delay budget in its constraints, so hold delay is built inside the
tile, where it can be placed. The top's short hop into tile 0 is repaired at
the top.

Port budgets count from the mean clock arrival at the port registers, not
from the clock port. The DAC serializer is clocked in step with the notch
registers, so the 3.2 ns output delay leaves 3.73 ns at the slow corner for
clock-to-output and the pin wire.

``fabric_clk`` drives only the bridge's fabric side, the fabric reset
synchronizer and the ``cfg_*`` registers near the north edge.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1) and every clock gate
(sg13g2_slgcp_1) has its test enable on ``scan_en``. The configuration
register banks are clock gated. Chains keep to one clock domain: chains 0 to
3 start in the top's compute logic and run through the tiles west to east,
each tile chain leaving through a lockup latch, and end in a rising-edge scan
flip-flop of the top in the strip above tile 5, which drives ``scan_out``.
That last flip-flop keeps the shift-mode output delay off the latch's
falling-edge launch. Chain 4 holds the fabric domain. ``test_mode`` bypasses
the reset synchronizers, and in test mode the tile takes its reset from
``test_rst_n``, which the top drives from ``rst_n``, because the chain
reset register is itself in a chain. No chain ends on the first stage of a
synchronizer.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ADC port to the input register
     - 2.9 ns outside, so the input registers sit at the west pins
   * - SRAM read
     - 5.19 ns clock to output at the slow corner, into a register beside the SRAM
   * - DC-removal recurrence
     - one cycle: a shifter and two adders
   * - sine times sample, gain product, dither product
     - two pipeline stages each
   * - chain and response hops
     - one register a tile, about 600 um of wire a cycle
   * - DAC outputs
     - 3.2 ns outside, registers at the notch pins
   * - bridge crossings
     - Gray pointers and reset flags through synchronizers, at most one
       compute period (set_max_delay), hold not checked

Resets
------

The Resets section of the interface gives what each reset does and its minimum length.
The compute reset travels the chain with the samples: inside the tile the
chain reset register drives the flip-flops' asynchronous resets, a path timed
for recovery and removal. The compute minimum of 16 cycles covers its
two-stage synchronizer, the top's chain register, the six tile registers and
the two-stage flag into the fabric domain (4 fabric cycles). The fabric
minimum covers the fabric synchronizer and the flag into the compute domain.

RTL freeze
----------

The RTL is frozen at commit ``339d38e``, the registered sine index. Every
bench run passes on it, with 99.8% of lines and 98.8% of branches covered
and 29 of 30 mutants caught, and both levels were routed and run through
the sign-off command from it. A later RTL change needs a reason from a
report, a review finding or a failing test, and is listed here with it.

Release 1.1 keeps that RTL and adds ``DAC_SAFE`` as a patch
(``eco/dac_safe/rtl.patch``), for the laser's interlock, made as an ECO on
the routed block (the DAC safe word ECO document).

Verification
------------

The reference model is bit-accurate at the ports and writes the
vectors in tests/cases/. The top-level bench in tb/ is self-checking and
tests the tiles where they stand. Its workload run prints
``FIGURE samples_per_cycle`` and ``FIGURE update_latency_cycles``.
