Project checks on the routed levels
===================================

The project's own checks ran on the routed databases of commit a70015a
(``make check-scan``, ``make check-targets``, ``make check-reset``). The
sign-off command measures every other target.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Scan shift, tile netlist
     - 8 chains of 459 to 460 flops, walking one and zero match
     - every chain
   * - Scan shift, top netlist
     - 4 chains of 990 flops
     - every chain
   * - Scan shift, array with 14 tile netlists
     - 8 chains of about 6,430 flops through 14 tile segments
     - every chain
   * - Hold buffers, tile
     - 1,012 buffers, 2.64% of cell area
     - 7%
   * - Hold buffers, top
     - 1,397 buffers, 5.05%
     - 7%
   * - Hold buffers, whole array
     - 15,565 buffers, 2.76%
     - 7%
   * - SLVT, tile, top and whole array
     - 7.2%, 4.4% and 7.1% of cells
     - 25%
   * - Neighbor nets straight across their channels
     - 3,972 of 3,972, channels of 1.89 um
     - all, 10 um
   * - Four-state reset of the array RTL
     - no unknown control output after reset, every ready and valid 0
       during it
     - none unknown

The whole array has 303,555 placed cells, taps and fill excluded, against
the planned 330,000.

An excerpt of the pin-alignment report (``build/qpa_array/reports/
pin_alignment.txt``), which lists every net with its two pins::

    Pin alignment between neighboring tiles, 3972 nets
    Widest channel 1.890 um, limit 10 um
    north_row[0]/bc_out_valid  M4 146.190 107.484  north_row[1]/bc_in_valid  M4 148.272 107.484  2.082 straight
    south_row[0]/bc_out_valid  M4 146.190  96.636  south_row[1]/bc_in_valid  M4 148.272  96.636  2.082 straight
    north_row[1]/rc_out_valid  M4 148.272 108.060  north_row[0]/rc_in_valid  M4 146.190 108.060  2.082 straight
    north_row[0]/scan_out_e[0] M4 146.190 113.244  north_row[1]/scan_in_e[0] M4 148.272 113.244  2.082 straight
