Hold padding at the top
=======================

Run 07 signed off the top with +2.7 ps of hold (shift, FF), and flat
timing read +1.4 ps (run 09). The top's hold repair ran with a margin of
−0.5 ps, because with positive margins the padding grew to about 1,500
ends and 8.5% of the cell area. This run finds which ends are padded and
why, and sets the repair so that both levels keep a positive margin.

Which ends need padding
-----------------------

The top's clock tree of run 07 was built again from its placement, and
every hold end under 10 ps was listed before any hold repair, at SS and
FF, in the layout mode (``scan_en`` free) and in the shift mode. No end
lay between 0 and 10 ps. Every listed end missed hold outright.

.. list-table:: Ends that miss hold before repair, layout mode
   :header-rows: 1

   * - End, start
     - SS
     - FF
   * - Register D, ``s_axis_tdata``
     - 253
     - 253
   * - Register D, ``s_axil_wdata``, ``araddr``, ``awaddr``
     - 21
     - 35
   * - Register D, ``s_axis_tlast``
     - 1
     - 1
   * - Register SI, register (scan links)
     - 23
     - 32
   * - Register D, register
     - 0
     - 31
   * - Register SI, ``scan_in``
     - 3
     - 1
   * - ``scan_out``, register
     - 0
     - 1
   * - Total
     - 301
     - 354

The shift mode listed 283 ends at SS and 307 at FF, the same input
registers and scan links. No SRAM pin and no tile pin is among them. In
the routed top of run 07, the 1,397 hold buffers fed 1,126 register D
pins, 213 register SI pins and 58 pins of logic cells, and none fed an
SRAM or a tile. The SRAM clock lead of 26 to 40 ps at FF, short of the
planned 60 ps, is therefore not a cause: it already covers the SRAM
inputs' hold.

The input registers miss hold because of how an input's minimum delay is
counted. The budget starts at the clock arrival of a reference register
near the mean, taken early (derated by 0.95), while the capturing register's
clock is taken late (derated by 1.05), and the two share no clock path that
pessimism removal could credit. On ``s_axis_tdata[150]`` at SS:

.. code-block:: text

   329.7   u_south_bundle.out_data[110] clock pin, early (reference)
   338.7   data arrival at u_stream_in.beat_data[150]/D
   381.5   capture clock pin, late
   393.3   required, with 8.0 ps uncertainty and 3.8 ps hold
   -54.6   slack (VIOLATED)

About 35 ps of this is the 10% spread of the derates over 350 ps of
insertion delay, which every input of the array pays at the slow corner.
The ports' limits fix the minimum input delay at 0, so these ends need
their padding.

Why positive margins padded so much
-----------------------------------

The router's hold repair, by default, also keeps slack in hand at ends that
already meet the margin. From the same tree, with a 3 ps margin:

.. list-table:: Hold repair variants on the same placement
   :header-rows: 1

   * - Stage, margin, repair
     - Failing ends
     - Hold buffers added
     - Hold buffer share
     - Worst hold
   * - Tree, −0.5 ps, default (run 07)
     - 356
     - 1,081
     - 3.98%
     - +4.1 ps
   * - Tree, 0 ps, failing ends only
     - 356
     - 1,051
     - 3.90%
     - +0.4 ps
   * - Tree, 3 ps, failing ends only
     - 363
     - 1,070
     - 3.96%
     - +3.3 ps
   * - Global routes, 3 ps, default
     - 42
     - 1,875
     - 10.35%
     - +7.1 ps
   * - Global routes, 3 ps, failing ends only
     - 42
     - 71
     - 4.52%
     - +3.2 ps

On global routes the default repair spent 1,875 buffers on 42 failing
ends, because it padded every end near the margin. That, not the SRAMs,
took the share past 7% in run 05.

Fix
---

* Hold repair pads only the ends that miss the margin, at every stage and
  at both levels (``tools/hold_options.tcl``).
* The top's margin is 5 ps, in place of −0.5 ps.
* The tile's margin is 10 ps. With only failing ends padded, the tile's
  routed hold fell to +2.3 ps at 5 ps, because extraction reads about 3 ps
  under the global routes and the tile has no repair after routing, and
  flat timing reads hold inside a tile a few ps under the tile alone.
* The clock tree stage now lists the ends under the margin by kind before
  it repairs them (``flow/hold_ends.tcl``), so each run shows what it pads.

Result
------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 07 and 08
     - After
   * - Hold margin, tile and top
     - 5 ps and −0.5 ps
     - 10 ps and 5 ps
   * - Hold buffer share, tile
     - 2.64%
     - 2.56%
   * - Hold buffer share, top
     - 5.05% (1,397 buffers)
     - 5.11% (1,378 buffers)
   * - Hold buffer share, whole array
     - 2.76%
     - 2.69%
   * - Routed hold in the flow, tile and top
     - +6.2 ps and +5.3 ps
     - +7.7 ps and +5.4 ps
   * - Sign-off hold, tile
     - +6.6 ps
     - +7.9 ps
   * - Sign-off hold, top
     - +2.7 ps
     - +5.6 ps
   * - Flat hold
     - +1.4 ps
     - +5.7 ps

The flow figures and shares come from the tile at commit 58d53c7 and the
top at 1d120e7 (``make check-targets``). The tile's sign-off hold is from a
whole run on its layout and the top's from the timing groups on its own.
The flat figure is from ``make check-timing`` on the top of f592441, one
change earlier (FF, shift mode, and +5.8 ps in the functional mode). Run
12 repeats all of them from a clean checkout of the release.

Two changes at the top came with this one. Hold repair with the 5 ps
margin padded four ``bc_word`` nets between two north tiles, judged from
the tiles' views, so the nets between tiles are now kept out of repair.
Flat timing reads those ends at +35 ps at FF. And the SRAM clock driver is
now placed in the middle of a channel between SRAM columns: at the
channel's edge, where the rails meet no via stack, it gave the worst static
drop, 2.05% against the top's 2.0% share, and 1.94% in the middle.

Not done: the input registers' padding itself stays, since the port limits
set the minimum input delay. A lower insertion delay to those registers
would cut it, and was not tried.
