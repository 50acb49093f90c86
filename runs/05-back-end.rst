Clock trees and routing of both levels
======================================

Both levels ran from placement through clock tree, global and detailed
routing, the final database and the GDS merge, with two corners (SS and
FF) loaded from the clock tree on. The flow's figures below use estimated
wires up to global routing and extracted ones after detailed routing.

.. list-table:: Tile
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS
     - Worst hold (ps)
     - Cell area (um2)
     - Hold buffers
     - SLVT
   * - Placement
     - +12.1
     - 0
     - —
     - 3,102
     - —
     - 7.8%
   * - Clock tree
     - +3.8
     - 0
     - +5.0
     - 3,208
     - 2.06%
     - 7.3%
   * - Global route
     - +2.2
     - 0
     - +8.0
     - 3,227
     - 2.64%
     - 7.2%
   * - Final
     - +9.8
     - 0
     - +6.2
     - 3,227
     - 2.64%
     - 7.2%

.. list-table:: Top
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Worst hold (ps)
     - Cell area (um2)
     - Hold buffers
     - SLVT
   * - Placement
     - +53.5
     - —
     - —
     - —
     - 4.6%
   * - Clock tree
     - −112.6
     - +4.8
     - 2,322
     - 3.95%
     - 5.3%
   * - Final, first run
     - −46.7
     - +1.3
     - 2,347
     - 4.96%
     - 5.2%
   * - Final, ``scan_en`` from the port
     - +43.0
     - +5.3
     - 2,347
     - 4.96%
     - 5.2%

The router left no violation at either level, and global routing had no
overflow. Detailed routing took 5 s on the tile and 20 s on the top at 8
threads.

The top's first final run missed setup by 47 ps on eight ``scan_en`` paths
into the tiles. The layout mode times ``scan_en`` at the functional period,
and with 40% of the period outside the array its tree could not reach every
flop of 14 tiles. Neither sign-off mode times it so: the functional mode
ties ``scan_en`` to 0 and the shift mode runs at 5 ns. The layout mode now
gives ``scan_en`` no outside share, still without an exception.

Decisions of this run:

* SLVT clock buffers in the tile brought its insertion from 229 to 250 ps
  down to 175 to 196 ps, for about 2% more SLVT cells.
* Input ports that reach logic get a kept SLVT ``BUFx2``, because the
  sign-off command requires a buffer at each port.
* No ``repair_design`` after global routing. At the top it buffered 7,581
  nets against coupling, which no limit asks for, and the routing then
  overflowed.
* The SRAM clock pins, the divider and the scan bypass hang on buffer chains
  grown from the clock root until their arrival targets are met. The
  ``cfg_clk`` registers land within 1 ps of the core mean. The SRAMs lead
  the registers by 26 to 40 ps at FF, not the planned 60 ps: the SRAM view's
  clock-to-output is a fixed 218 ps at every corner while the tree slows at
  SS, so a 60 ps lead at FF became about 210 ps at SS and 400 read-data
  registers failed hold. The lead is capped at 60 ps at SS.
* The hold margin at the top is −0.5 ps. Positive margins padded endpoints
  that already met hold and took hold buffers to 8.5%.
* A hold pass with an incremental reroute after routing at the top mended
  10 endpoints that extraction showed at −20 ps, with 7 buffers.
