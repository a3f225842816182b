Rincara-CBC integration notes
=============================

These notes are for the owner of the chip's top level, who receives the
block ``cbc_top`` and the tile ``cbc_tile`` as hardened views.

What is handed over
-------------------

.. list-table::
   :header-rows: 1

   * - view
     - level
     - made by
   * - GDS
     - tile and block
     - ``make`` (the tile's GDS is merged into the block's)
   * - LEF abstract
     - tile
     - the tile flow, from the routed tile
   * - Liberty at slow, typical and fast
     - tile
     - the tile flow, one corner a session, functional mode
   * - netlist, SPEF
     - block
     - the block flow and its extraction
   * - SDC by mode
     - block
     - the block's constraints (functional and scan shift)

The views are rebuilt from the checkout by make and are not committed. The
README says which of them have been built and signed off.

Outline and pins
----------------

The block is a rectangle of about 3.5 by 1.5 mm whose northeast quarter
(the notch) is blocked on every layer and carries no grid. The DAC
serializer is meant to sit in the notch. The ``clk`` and ``dac_*`` pins stand
on the notch's west edge, inside the rectangle, so the serializer reaches
them from the notch without crossing the block. ``adc_*``, ``rst_n``,
``scan_en``, ``test_mode`` and ``scan_in`` are on the west edge,
``cfg_*``, ``fabric_clk`` and ``fabric_rst_n`` on the north edge between the
two pairs of SRAMs, and ``scan_out`` on the east edge beside tile 5.

Supplies are TopMetal2 straps of the block (``VDD`` and ``VSS``). The
static drop limit of 3% a rail is shared as 1.5% inside the tile and 1.5% in
the block, so the chip's own grid must feed the TopMetal2 straps with
negligible drop of its own.

Clocks and port timing
----------------------

``clk`` is 140 MHz and ``fabric_clk`` 50 MHz, asynchronous to each other.
Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. In particular the 3.2 ns output delay of
``dac_*`` assumes that the serializer's clock arrives in step with the
block's DAC output registers, whose latency from the ``clk`` pin is given in
the sign-off report. If the serializer is clocked straight from the chip's
clock source, that latency has to be added to its own budget.

The two clocks must run while either reset is asserted, and the resets have
minimum lengths (Rincara-CBC interface, Resets).

Test
----

In scan shift mode ``scan_en`` and ``test_mode`` are both 1 and every clock
runs at 20 ns. Chains 0 to 3 are on ``clk`` and run through the top's
compute logic and then the six tiles west to east; chain 4 holds the
``fabric_clk`` logic. ``test_mode`` bypasses the reset synchronizers, and
the tiles then reset from ``rst_n`` directly.
