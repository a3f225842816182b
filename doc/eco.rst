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
     - the hold register, the 16-bit held word and the 4-bit settle counter
       at the notch edge, and a 2-to-1 select in front of each of the 96
       word output registers
   * - ``cbc_top.sv``
     - the register's hold bit and word wired to the gather, with the
       compute reset

The bench gains directed runs for the register and for hold, the reference
model gains the register and the held words, and the ``registers``
scenario reads and writes address 0x7 as release 1.1 defines it.

Netlist difference
------------------

The patched copy of the sources (``build/eco_dac_safe/src/``) is
synthesized with the same script as release 1.0, and that netlist is the
ECO's synthesized netlist. Synthesis keeps every register's name, so a
register of the new netlist is matched by name with 1.0's routed database.
A register has changed when it is new, or when the cone of gates in front
of its data, clock-gate enable or reset pin differs from 1.0's, compared
structurally up to registers, ports and macro pins.

We expect these changed registers:

* new: ``DAC_SAFE`` (17), the hold register (1), the held word (16) and the
  settle counter (4), 38 flip-flops, and one clock gate for the register's
  bank;
* the 96 word output registers of the gather, whose data now passes the
  select;
* the bridge's 32 response word registers, because their read path now
  answers address 0x7, whose read was errored in 1.0 (the error bit and
  every data bit change).

For each changed register the ECO takes the whole fan-in cone from the new
netlist, connected to 1.0's nets at the cone's leaves (registers, ports,
macro and tile pins), and disconnects the old cone. Gates of 1.0 left
without a load are swept. The cones of ``DAC_SAFE`` reach back to the
request queue's read select, which 1.0's top registers also use, so bits 0
to 4 of that select are duplicated rather than shared.

Estimate of cells added, before the first ECO run: 38 flip-flops and the
clock gate; about 85 gates of the request queue's read select for
``DAC_SAFE``; 96 word selects and about 15 buffers for the hold select; about
30 gates for the held word's load and the settle counter; about 400 gates
for the 32 response word cones; about 35 buffers that placement and repair
add to the new nets. That is about 700 cells, and the ECO's own goal is at
most 1,050 cells added. About 350 gates of 1.0's response word cones are
expected to be swept.

Layout
------

``flow/top/eco_dac_safe.tcl`` starts from release 1.0's final database
(``build/top/final.odb``) and writes ``build/top_dac_safe/``:

1. Every instance of 1.0 is locked in place. Fill cells are taken out of
   the placement only where new cells need their sites.
2. The netlist difference is applied as above.
3. New cells are placed in free sites beside their loads: the hold state
   and the word selects beside the DAC output registers at the notch edge,
   ``DAC_SAFE`` and its cones beside the top's register bank, and the
   response word cones beside the bridge's response registers. Only new
   cells move in legalization.
4. The new flip-flops are scan flip-flops stitched into chain 1, which
   already passes the top's register bank and the gather. Each group is
   stitched in beside the chain's nearest flip-flop.
5. The new sinks are connected to the nearest leaf nets of 1.0's clock tree
   that have room under the fanout limit of 8. Where none has room, one
   clock buffer is added on the leaf's driver net. The tree's insertion
   delay and skew are checked against the block's figures.
6. Repair of the new nets only (slew, capacitance, fanout), then hold at the
   fast corner, by buffers on new nets.
7. Incremental global routing with every changed net's wires destroyed, and
   detailed routing. The router may also touch neighbouring nets, and the
   record lists every net whose wires differ from 1.0's.
8. Fill, supply connections, the final database, DEF and netlist, as 1.0's
   finish stage writes them. The GDS is merged by 1.0's GDS script.

Sign-off
--------

``signoff/cbc_top_dac_safe.toml`` includes the locked limits of the change
(those of ``cbc_top``, unchanged), names the patched RTL and bench under
``build/``, the ECO's synthesized netlist and the ECO's layout. Its
``[frozen]`` table starts from 1.0's routed DEF and keeps ports, pins, pin
order, outline, placement and the clock tree. Only the added flip-flops,
any clock buffer added for them and the 1.0 gates swept from the changed
cones may differ. The ECO's own goals are no cell of 1.0 moved and at most
1,050 cells added.

The ECO level signs off beside the unchanged tile, and every check of our
own runs on its layout as on 1.0's: outline and notch, clocks and the
latency window, flat timing with the tiles and the tile's views against it,
the split of the static drop, TopMetal2 spacing, the stricter antenna deck,
scan shift through every chain, the four-state runs and the hand-off
timing check.
