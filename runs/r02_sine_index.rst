Run 2: registered sine index in the demodulator
===============================================

Commit ``339d38e``. Run 1 left 0.12 ns at the slow corner on the path from
each channel's NCO phase through the offset add and the sine table. We
registered the table index after the add and let the sample copy wait one
cycle beside it. The update latency grows by one cycle, to about 36 of the
41 allowed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - tile cells after synthesis
     - 20,046
     - 20,112
   * - tile registers
     - 2,797
     - 2,953
   * - setup WNS, func, slow (ns)
     - +0.121
     - +0.403
   * - setup WNS, shift, slow (ns)
     - +2.227
     - +2.322
   * - utilization of the core
     - 58.2%
     - 58%

Synthesis now reports the latest path inside the integrator (the sign
correction of the product into the 40-bit sum), which we leave as it is
until the clock tree shows what it costs.

.. image:: tile_placed.png
