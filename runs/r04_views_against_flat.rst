Run 4: the tile's views against flat timing
===========================================

The top times every path into and out of the six tiles through the tile's
Liberty views, so the flat-timing check links both routed netlists with the
sign-off's SPEF of each level and compares, pin by pin, the worst setup and
hold slack through each tile pin with the same slack from the top timed on
the views. Its limit is 50 ps. On the views of run 3 it failed at both
corners:

.. code-block:: text

   INFO views slow: mean setup slack of the view less the flat one +114.6 ps over 1182 pins
   INFO views slow: mean hold slack of the view less the flat one -84.5 ps over 1182 pins
   FAIL views slow func: worst difference 244.1 ps over 2364 crossing paths, 2222 beyond the limit of 50 ps
   FAIL views fast func: worst difference 107.0 ps over 2364 crossing paths, 202 beyond the limit of 50 ps

Parasitics
----------

The views were written on the router's own extraction at nominal
capacitance for every corner, with the vias at 2 ohm, the value of the
platform's wire settings that the layout database keeps from the earlier
stages. The sign-off extracts the routed DEF with OpenRCX, takes the vias at
the LEF's resistance (20 ohm, 4 and 2.2 on the top vias) and scales the
capacitance by 1.12 at slow and 0.88 at fast. The worst pin shows it. From
``u_tile_0/clk`` to the output buffer of ``rsp_out_data[17]`` the flat path
takes 4.839 ns at slow and the view's arc 4.599 ns. Inside the tile an
``sg13g2_a22oi_1`` drives 80 fF with a 1.06 ns slew, where 12% more
capacitance counts most:

.. code-block:: text

   view  4.5988    5.3920 v u_tile_0/rsp_out_data[17] (cbc_tile)
   flat  0.8573    4.6808 ^ u_tile_0/_17160_/Y (sg13g2_a22oi_1)     slew 1.0607
   flat  0.4419    5.6330 v u_tile_0/output2559/X (sg13g2_buf_1)

We first kept the router's extraction and gave it the LEF's via resistance
and the corner's scaling. That brought the means to a few picoseconds, but
the chain hops came out about 52 ps pessimistic for setup
(``u_tile_0/chain_out_packet[9]``, view 2.890 ns against flat 2.942 ns).
The router's extraction of the same layout reads 6% more wire capacitance
than OpenRCX (median over 19,424 nets), and the ten buffers of that path add
it up. The view script now has OpenROAD extract the DEF exactly as the
sign-off does and scales ``C_UNIT`` for the corner, so the view is written on
a SPEF that equals the sign-off's apart from its date line. That pin is now
4 ps off.

Derates and the tile's clock latency needed no change. The view's
clock-to-output arcs are written without the tile's derates, and the top's
5% applies to them as it does to the flat cells, while the setup and hold
arcs carry the tile's own derates. With equal parasitics and the gate
inputs timed one at a time (below), every pin agrees within 7 ps.

Inputs that switch together
---------------------------

The pins still beyond the limit are all on two kinds of hop. The router's
timer takes the inputs of a gate that carry one signal as switching
together, and in the flat block it counts registers whose inputs the top
ties to the same constant as one signal. These are the tile index registers
fed from tile 0's tied ``chain_in_tile_index``, and the pass registers of
tile 5's response node behind its tied ``rsp_in_*``. The gates after them
(the exclusive-or of the index increment and the multiplexer in front of
``rsp_out_*``) then switch sooner in the flat block than in the view, which
is written from the tile alone and cannot know of the ties. For example, on
the hold path from tile 5 into ``u_tile_4/rsp_in_index[0]`` at slow:

.. code-block:: text

   flat  0.4373    3.4491 v u_tile_5/_17104_/X (sg13g2_mux2_1)
   flat  0.1124    4.5391 v u_tile_5/output2583/X (sg13g2_buf_1)
   view  4.0199    4.7027 ^ u_tile_5/rsp_out_index[0] (cbc_tile)

The multiplexer takes 0.633 ns from its select input in the tile alone. The
registers never change after reset, so these paths carry no transition in
the block, and the sign-off's timer (OpenSTA) times each input on its own
anyway. With the router set to do the same, in the view session and in the
flat check alike, the worst difference fell to 7.0 ps at slow, 2.6 ps at
typical and 1.7 ps at fast on copies of the two scripts. The setting now
stands in a timer hook under ``tools/`` that both scripts source, and
``make flat-timing`` on the rebuilt views gave the same 7.0 ps and 1.7 ps.

Results
-------

Worst difference and the pins over 50 ps, func mode. Typical is not part of
``make flat-timing``. It was run with the same script by hand.

.. list-table::
   :header-rows: 1

   * - views
     - slow
     - typical
     - fast
   * - run 3 (router's extraction, nominal)
     - 244.1 ps, 2,222
     - 103.7 ps, 30
     - 107.0 ps, 202
   * - router's extraction, vias and scaling
     - 164.9 ps, 64
     -
     - 74.0 ps, 10
   * - OpenRCX as at sign-off (now in the flow)
     - 157.2 ps, 52
     - 108.0 ps, 20
     - 72.2 ps, 10
   * - the same, tied hops left out of the figure
     - 6.8 ps, 0
     - 2.7 ps, 0
     - 1.7 ps, 0
   * - the same, inputs timed one at a time (copies)
     - 7.0 ps, 0
     - 2.6 ps, 0
     - 1.7 ps, 0
   * - the same, in the flow
     - 7.0 ps, 0
     - not run
     - 1.7 ps, 0

The mean offsets of the view now lie between -2.1 and +1.9 ps at every
corner, against +114.6 ps (setup) and -84.5 ps (hold) at slow before. Flat
timing itself is unchanged: func slow setup +0.275 ns, hold +0.187 ns, func
fast hold +0.051 ns, and shift passes at both corners. Shift mode has no
comparison of the views.

Open
----

* The view takes its SPEF from the layout that the tile's sign-off reads
  (``build/tile/final.def``). A sign-off on another layout would need the
  views written again.
* The typical corner is compared only by hand, before the hook went in.
* The views' stamp holds OpenROAD's version, since the view session runs it
  for the extraction.
