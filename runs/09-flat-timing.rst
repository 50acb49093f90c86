Flat timing of the array
========================

``make check-timing`` linked the routed top with its 14 routed tiles,
read each level's parasitics from the sign-off runs into every copy, and
timed the functional and shift modes at SS and FF, one corner and mode per
session (commit cc2d7bd). 55,409 flip-flops are timed, and none is
without a clock.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup, SS func (ps)
     - Hold, SS func (ps)
     - Hold, FF func (ps)
     - Hold, FF shift (ps)
   * - All paths
     - +6.5
     - +4.5
     - +5.1
     - +1.4
   * - Tile to tile
     - +430.9
     - +118.2
     - +45.6
     - +45.6
   * - Top to tiles
     - +135.8
     - +117.7
     - +47.1
     - +48.1
   * - Tiles to top
     - +114.7
     - +48.1
     - +21.1
     - +21.1

.. list-table:: Clock insertion and skew, functional mode
   :header-rows: 1

   * - Clock
     - Insertion, SS
     - Skew, SS
     - Insertion, FF
     - Skew, FF
     - Limits
   * - ``core_clk``
     - 351.8 ps
     - 91.3 ps
     - 232.1 ps
     - 73.5 ps
     - 650 ps, 120 ps
   * - ``cfg_clk``
     - 331.0 ps
     - 5.6 ps
     - 187.9 ps
     - 4.1 ps
     - 765 ps, 120 ps

The first run of the check failed on skew: 218 ps at SS, from the
``cfg_clk`` divider register at 133.7 ps. That register makes ``cfg_clk``
and is clocked from an early branch on purpose, so that the control
registers land with the core registers (they land within 6 ps of each
other). The check now leaves registers that make a clock out of the skew
and names them in its output; every other flip-flop and SRAM clock pin is
in it. The latest flip-flop is in the register file of the east-most south
tile, and the earliest sink is a microcode SRAM on its early branch.
