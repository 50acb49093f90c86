Sign-off of the element tile
============================

The first whole sign-off run of ``qpa_tile`` (commit 1966c26 with the
corner cases of c6ef474) failed only on its own bookkeeping and on two
real items:

::

    FAIL  coverage     2 of 3 items passed
            fail branches: 86.286 % (at least 90), 302 of 350 covered; not
            rtl/tile/qpa_seed_table.sv:140 (case), ... and 44 more
    OPEN  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]]
            what = "unread_input": scan_mode
    OPEN  record       error run: runs/signoff.csv has no row for qpa_tile

Every other failure was a pending row with nothing under it. The 48
uncovered branches were seed table entries that no test reached. The
corner run had been laid out for twelve elements, so with 14 its operand
passes drifted, and it seeded only a handful of table entries. It now
lays out one pass per element count and runs a second kernel whose
operands reach all 256 entries in both exponent parities. The tile's
``scan_mode`` input has no use inside the tile, which has no clock mux or
synchronizer, and it is allowed with that reason.

The second run (commit c28f243, recorded in ``runs/signoff.csv``) gave
SIGNOFF PASS in 16.7 minutes at 12 cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst of SS, TT, FF and both modes
     - +13.2 ps (func, SS)
     - 0
   * - Hold slack, worst
     - +6.6 ps (func, FF)
     - 0
   * - Clock insertion at SS and FF
     - 174 ps and 105 ps
     - about 200 ps for the tile's share
   * - Clock skew
     - 23.8 ps
     - 120 ps
   * - Static IR drop
     - 0.52% (3.6 mV)
     - 1.0%
   * - Power on the workload
     - 10.8 mW (1.5 mW of clock)
     -
   * - Router and deck violations
     - 0 and 0 (18,328 stock markers not judged)
     - 0
   * - Placed cells, cell area, utilization
     - 20,685, 3,227 um2, 70.5% of the core with taps
     -
   * - Coverage of lines and branches
     - above 90% both
     - 90%
   * - Mutants caught
     - 27 of 30, and 20 of 20 in control logic
     - 26 and 14

Three mutants survive. Two sit in the leading-zero count of the add
pipeline (``u_lzc.any`` bits at the third level of its tree), which only
sums that cancel to particular counts reach. One inverts the clock of a
multiplier clock gate. Each needs a better test.

The DRC deck ran on 36 of the die's 50 windows. LVS on ASAP7 traces the
GDS's metal and vias to the cells' pins and extracts no device.
