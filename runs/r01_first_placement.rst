Run 1: first placement of both levels
=====================================

Commit ``1964b71``. The tile was synthesized at ``CHANNELS`` = 6 into 20,046
cells (2,797 registers, 297,886 um2), and the top's own logic into 4,578
cells with the six tiles as black boxes. The tile's outline came out of its
floorplan script at 561.12 x 1122.24 um (core 541.92 x 1103.76 um), and the
block at 3518.88 x 1508.22 um. Both levels were placed with scan flip-flops
swapped in, and timed at the slow corner with ideal clocks.

.. code-block:: text

   tile  Design area 348145 um^2 58% utilization.
   tile  func_slow: setup WNS 0.121 ns, TNS 0.000 ns, hold before repair -0.327 ns
   tile  shift_slow: setup WNS 2.227 ns, TNS 0.000 ns, hold before repair -0.327 ns
   top   [INFO GPL-1019] Final overflow: 0.0995
   top   func_slow: setup WNS 0.551 ns, TNS 0.000 ns, hold WNS -0.532 ns
   top   shift_slow: setup WNS 3.575 ns, TNS 0.000 ns, hold WNS -0.532 ns

Both levels were inside the bound of -0.36 ns that the trial asked for, but
the tile's margin was thin. Its worst paths, in all six channels, ran from
the NCO phase register through the 24-bit offset add and the quarter-wave
table into the sine register, about 30 cells deep. A clock tree and routing
would have taken the 0.12 ns, so the next run changed the RTL (run 2).

The tile's hold figure is the chain and response outputs against their
negative minimum output delay, which is meant to be repaired inside the tile
after the clock tree. The top's is the SRAMs' 0.78 ns hold time on
``A_DIN``. Neither was repaired at this stage.

Not checked at this stage: routing, antennas, DRC, LVS and drop. The top was
timed with timing views written from the placed tile, one mode and corner a
session.

.. image:: top_placed_run1.png
