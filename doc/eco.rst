DAC safe word ECO (release 1.1)
===============================

Release 1.1 adds the ``DAC_SAFE`` register (Rincara-CBC interface, DAC safe
word) to the routed block of release 1.0 as a functional ECO. The tile is
not touched. The RTL, the bench and the layout scripts of release 1.0 stay as
they are, so make still rebuilds release 1.0's databases unchanged, and the
change lives beside them: patches in ``eco/dac_safe/``, one layout script
that starts from 1.0's routed database, and a sign-off configuration of its
own (``signoff/cbc_top_dac_safe.toml``).

The change
----------

Three RTL files of the top change, and no module is added.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``cbc_top_regs.sv``
     - ``DAC_SAFE`` (17 bits, reset 0) in a clock-gated bank of its own
       like the other top registers, address 0x7 now present, and its read
       path
   * - ``cbc_dac_gather.sv``
     - the hold register, the 16-bit held word and the 8-cycle reset
       history at the notch edge, and a 2-to-1 select in front of each of
       the 96 word output registers
   * - ``cbc_top.sv``
     - a two-stage synchronizer of the compute reset for ``DAC_SAFE`` and
       the history, and the register's hold bit and word wired to the
       gather

The bench gains directed runs for the register and for hold, the reference
model gains the register and the held words, and the ``registers``
scenario reads and writes address 0x7 as release 1.1 defines it.

Netlist difference
------------------

The patched copy of the sources (``build/eco_dac_safe/src/``) is
synthesized with the same script as release 1.0, and that netlist is the
ECO's synthesized netlist. Synthesis keeps every register's name, so a
register of the new netlist is matched by name with 1.0's synthesized
netlist and its routed database. ``scripts/eco_cones.py`` compares the two
synthesized netlists, never the routed one, whose repairs would make every
repaired cone look changed.

The registers whose data the change rewrites are named to the script:

* new: ``DAC_SAFE`` (17), the hold register (1), the held word (16), the
  reset history (8) and the reset synchronizer (2), 44 flip-flops, and one
  clock gate for the register's bank;
* the 96 word output registers of the gather, whose data now passes the
  select;
* the bridge's 32 response word registers, because their read path now
  answers address 0x7, whose read was errored in 1.0 (the error bit and
  every data bit change).

Every other register must keep its values over 4,096 random patterns, or
the script stops. A difference at address 0x7 alone is too rare for random
values to show, which is why the changed registers are named rather than
found.

For each changed register the ECO takes the fan-in cone from the new
netlist and stops at a net that 1.0's synthesized netlist builds with the
same gates from the same registers, where the routed database still has
that net under its name with the same values. Repair in 1.0's flow rewired
16 such nets behind inverter pairs, so they carry the other polarity, and
they are not reused. The cone's other leaves are registers, ports, and
macro and tile pins. Gates of 1.0 left without a load are swept.

Estimate of cells added, before the first ECO run: 38 flip-flops and the
clock gate; about 85 gates of the request queue's read select for
``DAC_SAFE``; 96 word selects and about 15 buffers for the hold select; about
30 gates for the held word's load and the settle counter; about 400 gates
for the 32 response word cones; about 35 buffers that placement and repair
add to the new nets. That is about 700 cells, and the ECO's own goal is at
most 1,050 cells added. About 350 gates of 1.0's response word cones are
expected to be swept. The review found the read select counted for 5 bits
instead of 17 (design review, D6); the goal was left where the estimate put
it.

Layout
------

``flow/top/eco_dac_safe.tcl`` starts from release 1.0's routed database
(``build/top/routed.odb``, before fill) and writes ``build/top_dac_safe/``:

1. Every placed cell of 1.0 is set firm and kept out of repair.
2. The netlist difference is applied as above.
3. ``DAC_SAFE`` and its gate start at the top's register bank, and every
   other new cell between the pins it joins, which puts the held state and
   the word selects among the DAC output registers. Legalization moves only
   new cells. A join to a 1.0 net takes the nearest of that net's buffered
   copies, and constants get tie cells of their own.
4. The new flip-flops are scan flip-flops stitched into chain 1, which
   already passes the top's register bank and the gather, each group beside
   the chain's nearest 1.0 flip-flop.
5. New sinks hang on 1.0's ungated leaf nets with room under the fanout
   limit of 8, among the leaves within 0.1 ns of the median latency at the
   slow corner, one new sink a leaf. A new flip-flop takes a leaf that
   clocks flip-flops alone, so that no gated branch of 1.0 slows. The new
   clock gate is cloned for each six flip-flops, and each clone drives its
   group through a buffer and hangs on a leaf about 0.45 ns earlier, as the
   tree builder built 1.0's gated branches.
6. Repair of slew, capacitance and fanout, setup below a margin of 0.3 ns and
   hold below 0.05 ns, once on placement estimates and once on global
   routes. 1.0's own paths all have more than these margins.
7. Incremental global routing with every changed net's wires destroyed, and
   detailed routing. The router may also touch neighbouring nets, and the
   record lists every net whose wires differ from 1.0's.
8. Fill, supply connections, the final database, DEF and netlist by 1.0's
   finish stage, and the GDS by 1.0's GDS script.

Sign-off
--------

``signoff/cbc_top_dac_safe.toml`` includes the locked limits of the change
(those of ``cbc_top``, unchanged) and the block's settings that it shares
with ``cbc_top.toml`` (macros, modes, scan, crossings), and names the
patched RTL and bench under ``build/``, the ECO's synthesized netlist and
the ECO's layout. Its
``[frozen]`` table starts from 1.0's routed DEF and keeps ports, pins, pin
order, outline, placement and the clock tree. Only the added flip-flops, the
new clock gate and its clones, the buffers under them and the 1.0 gates
swept from the changed cones may differ. The swept gates are listed by name,
written into the configuration by ``scripts/eco_frozen.py`` from the ECO
run, and ``make signoff`` fails when the list and the run disagree. The
ECO's own goals are no cell of 1.0 moved and at most 1,050 cells added.

The ECO level signs off beside the unchanged tile, and every check of our
own runs on its layout as on 1.0's: outline and notch, clocks and the
latency window, flat timing with the tiles and the tile's views against it,
the split of the static drop, TopMetal2 spacing, the stricter antenna deck,
scan shift through every chain, the four-state runs and the hand-off
timing check.
