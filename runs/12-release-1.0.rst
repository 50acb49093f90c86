Release 1.0
===========

``make signoff SIGNOFF_OPTIONS=--release`` and then ``make handoff`` ran on
a fresh clone of commit 8b09220, with an empty ``build/``, beside a CI run.
``make signoff`` rebuilt both levels from the RTL to GDS, ran the sign-off
command whole on each with the release bars, proved both final netlists
equal to the RTL and ran the project's checks. It exited 0 after 49.4
minutes. ``make handoff`` then wrote and read back every view in 1.9
minutes and exited 0. The commits after 8b09220 change only documents, run
records, the two layout pictures and a Makefile rule that draws them.

::

    SIGNOFF PASS qpa_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpa_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS qpa_tile: 6_final.def is equal to the RTL
    PASS qpa_array: 6_final.def is equal to the RTL
    reset 5 passed, scan 13 passed, targets 2 + 5 passed, flat timing 44 passed
    hand-off read back 12 passed, manifest of 26 files at commit 8b0922082840

The clone had no locked limits beside it, so the lock check printed N/A
there. ``signoff run --only lock`` passes on both levels in the project's
own tree. Both runs' record checks passed, so every main figure lies within
2% of ``runs/signoff.csv``, and both routed DEFs equal, byte for byte, those
of the working build from which the record was taken.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Run 10 (tile, top)
   * - Setup, SS
     - +14.3 ps
     - +46.8 ps
     - +13.2 ps, +27.2 ps
   * - Hold, worst of SS and FF, both modes
     - +7.9 ps
     - +5.6 ps
     - +6.6 ps, +2.7 ps
   * - Setup in the shift mode, SS
     - +1,681 ps
     - +825 ps
     - not timed with ``scan_en`` free
   * - Die area (goal)
     - 4,771 um2 (4,800)
     - 93,294 um2 (93,600)
     - same outlines
   * - Cell area
     - 3,226 um2
     - 2,394 um2
     - 3,227 um2, 2,353 um2
   * - Placed cells
     - 20,694
     - 14,077, and 303,793 in the array
     - 303,555 in the array
   * - Static IR drop (limit)
     - 0.52% (1.0%)
     - 1.93%, 13.5 mV (2.0%)
     - 0.52%, 1.86%
   * - Power at TT, workload
     - 10.77 mW
     - 227.7 mW
     - 10.77 mW, 227.5 mW
   * - Clock insertion and skew
     - 173 ps, 23.6 ps
     - 339 ps at the top's registers
     - 174 ps, 23.8 ps
   * - Port skew
     - 12.0 ps
     - 21.3 ps
     - —, 15.9 ps
   * - DRC (windows)
     - 0 (36 of 50)
     - 0 (194 of 966)
     - same windows
   * - LVS, routing
     - clean
     - clean
     - clean
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 95%
     - 90% and 100%, 86.7% and 90%
   * - Sustained adds and multiplies
     - 98.51%
     - 98.51%
     - 98.51%

The mutants left are the three that ``tests/mutants/prove.py`` shows to
change no output: the tile's rank 4 multiplier clock gate with an inverted
clock, and at the top the south bundle register's reset and bit 8 of the
collector's fill count.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, setup at SS
     - +23.8 ps (functional), +823.7 ps (shift)
   * - Flat timing, hold
     - +9.4 ps at SS and +5.4 ps at FF (functional), +16.8 ps and +5.5 ps
       (shift)
   * - Flat ``core_clk`` insertion and skew
     - 358.8 ps and 77.9 ps at SS, 236.9 ps and 65.2 ps at FF
   * - Flat ``scan_en`` setup into the tiles, shift
     - +2,596 ps at FF, every tile flop and clock gate timed
   * - Hold buffers, tile, top and whole array
     - 2.56%, 5.11% and 2.69% of cell area
   * - SLVT, tile, top and whole array
     - 7.5%, 7.6% and 7.5% of cells
   * - Neighbor nets straight across their channels
     - 3,972 of 3,972, channels of at most 1.89 um
   * - Scan shift
     - 8 tile chains of 459 to 460 flops, 4 top chains of 990, and 12
       array chains of 990 to 6,433 flops
   * - Four-state reset
     - 5 passed

Hand-off
--------

Every view was read back before the folder was replaced: both LEFs by the
router with their pins on the planned edges (the array's 654 signal pins on
the west edge, supply pins on M8 and M9), all six Liberty views by the
timer at their corners, and the array's 1,254 port figures at each corner
against the routed array's own timing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst difference of the array's port arcs
     - Tolerance there
   * - SS
     - +6.00 ps (``s_axil_awvalid`` setup)
     - 10.16 ps
   * - TT
     - +3.09 ps (``s_axil_awvalid`` setup)
     - 8.20 ps
   * - FF
     - −2.45 ps (``s_axis_tdata[132]`` setup)
     - 7.12 ps

No port arc passes an SRAM at any corner. ``build/handoff`` held 26 files
(218 MB) with ``manifest.json`` and ``SHA256SUMS``.

Not run
-------

* The DRC deck ran on the sampled windows above, not on the whole die.
* ``make handoff-damage`` and ``tests/mutants/prove.py`` are not part of
  ``make signoff``. Both run in CI.
* No gate-level simulation with delays, and no capture pattern for the
  scan chains.
