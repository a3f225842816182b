Run 12: the DAC safe word ECO on release 1.0's routed block
===========================================================

The ECO of release 1.1 (DAC safe word ECO) was built in the working tree on top
of release 1.0's databases, which make had rebuilt unchanged (routed DEF
sha256 ``f191b1d9921b…`` as in run 11). The layout of commit ``a393aa7``
was signed off whole with ``--record`` as ``cbc_top_dac_safe`` and passed,
but its clock attachment had slowed some of 1.0's gated branches (below).
The layout kept, of commit ``5b2a789`` (routed DEF sha256
``4f78cff644ce…``), was signed off whole with ``--record`` again, and
``make eco-checks`` ran every check of our own on it.

.. code-block:: text

   SIGNOFF PASS cbc_top_dac_safe: 31 passed; not applicable: rebuilt, faults, record
   PASS frozen       7 of 7 items passed
   PASS equiv        6 of 6 items passed
   PASS eco frozen list: the 288 swept cells are exactly those listed
   PASS scan shift top: chain 0 4849 long, 0 of 557 wrong, chain 1 4893 long, 0 of 513 wrong, ...
   PASS block slow: skew 0.336 ns (limit 0.8)
   PASS views slow func: worst difference 6.9 ps over 2364 crossing paths, 0 beyond the limit of 50 ps
   PASS ir split: tile 0.203% + top 0.057%, worst rail VDD 0.261% (limits 1.5% a level, 3.0% a rail)
   PASS antenna strict: 2 of 2 levels pass
   bench-random-start: 12 passed, 0 failed

In the first layout's ``make eco-checks`` the ir-split check failed because
it ran before that sign-off run had written its report (the two were
started side by side by hand); run alone afterwards it passed.

What changed
------------

The script found 45 new registers (``DAC_SAFE``, the hold register, the held
word, the reset history, the reset synchronizer, and the bank's clock gate)
and rewired 128 (96 DAC word and 32 response word registers). It copied 775
gates, stopping at nets of 1.0 that the synthesized netlists build alike.
With repair, ties, clock gates and buffers the layout gained 906 cells and
lost 288, and no 1.0 cell moved or changed size. Chain 1 grew by 44
flip-flops to 4,893.

.. list-table::
   :header-rows: 1

   * - cells added (906)
     - cells swept (288)
   * - 187 a22oi, 163 inverters, 148 buffers (124 of them ``buf_1`` from the
       copied cones), 110 o21ai, 44 scan flip-flops, 3 clock gates, 18 tie
       cells, and other gates
     - 83 a22oi, 34 inverters, 32 buffers, 28 nand4, 24 nand2, 19 a221oi and
       others, all from 1.0's response word cones

Of 1.0's 8,439 nets, 288 were removed, 606 were rerouted because their pins
changed and 667 more were rerouted by the router as neighbours; 906 nets
are new. ``eco_dac_safe_nets.txt`` beside this record lists every one of
them. The sign-off counts 2,464 nets rerouted.

.. image:: eco_dac_safe_area.png
   :width: 700

The picture shows the changed area, new cells in red: the register bank and
the response word cones at the bridge (left), the word selects and held
state among the DAC output registers (right, and the strip below the notch
for lanes 3 to 5).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - ECO (run 12)
   * - setup, functional, slow / fast
     - +0.855 / +2.580 ns
     - +0.844 / +2.582 ns
   * - setup, shift, slow / fast
     - +2.098 / +5.211 ns
     - +2.005 / +5.167 ns
   * - hold, functional, slow / fast
     - +0.261 / +0.092 ns
     - +0.246 / +0.097 ns
   * - hold, shift, slow / fast
     - +0.261 / +0.092 ns
     - +0.246 / +0.097 ns
   * - clock skew (sign-off, top's registers)
     - 0.138 ns
     - 0.303 ns
   * - block skew with the tiles (own check, slow)
     - 0.16 ns
     - 0.336 ns
   * - static drop, top
     - 0.054%
     - 0.057%
   * - power at the workload
     - 147.7 mW
     - 148.8 mW
   * - cell area / wire length of the top
     - 184,989 um2 / 682,921 um
     - 192,684 um2 / 869,011 um

The worst setup path is 1.0's own SRAM read (``A_DOUT`` to its holding
register), 11 ps worse than before. The wire length grew by 186 mm, most of
it in the 906 new nets (the 17 ``DAC_SAFE`` nets alone run about 1 mm each
from the register bank to the notch) and the 606 rewired ones. The skew
grew because the ``DAC_SAFE`` bank's gated branch and the new sinks sit
between 1.0's earliest and latest leaves rather than at the median; it stays
well inside the limit of 0.8 ns.

What failed on the way
----------------------

* A first patch cleared ``DAC_SAFE`` and a settle counter asynchronously. The
  review (D4) showed a reset just before the load edge could end a park onto
  live words, and the sign-off's gate simulation from random starts failed
  on the unreset held state (D3). The reset is now synchronized on both
  edges and loads resume 10 edges into the reset.
* New sinks on new leaf buffers put the top's clock arrivals at 1.96 to
  3.52 ns (spread 1.56 ns) and one pin's clock slew at 285 ps (limit 150).
  Sinks then hung on 1.0's leaves near the median latency, and the gate was
  cloned with a buffer a group. With up to three new sinks on a leaf, some
  of 1.0's gated branches behind those leaves slowed (capture's output
  registers from 2.64 to 2.81 ns), and the first signed-off layout had
  setup +0.577 ns. Each leaf now takes one new sink, and flip-flops only
  leaves of flip-flops; setup came back to +0.844 ns.
* ``equiv`` failed on ``u_bridge.response_word[2]``: the cone had been cut at
  net ``_01036_``, which 1.0's repair had rewired behind an inverter pair
  under the same name. The script now also compares the routed netlist's
  values and leaves 16 such nets alone.
* Anchoring every new register at the notch overflowed global routing
  (``GRT-0232``, 352% near 1814, 1224 um). Only the register bank is
  anchored now.
* Before repair on global routes the address decode missed setup by
  0.898 ns in the flow's timer (size-1 gates on long wires); a second repair
  round on the global routes fixed it.
* The first whole sign-off found 12 new nets over the antenna ratio on
  Metal3 (up to 283) and one Metal2 spacing fault (M2.b at 757.92,
  1302.25 um) that the router had not reported. The ECO now repairs
  antennas on its global routes; that layout passes both, but the router's
  own check still reports no fault, so only the sign-off's deck guards this.
* The bench's first round followed an earlier text of the reset rule and
  failed on the RTL; it was rewritten to the interface as it stands.

Not checked: the synchronizer's extra cycle in the 12-cycle bound (the
simulations have no metastability), and a fabric reset that meets a
``DAC_SAFE`` write in flight (no run places one there).
