First placement and the element count
=====================================

Both levels ran from synthesis through detailed placement with 12
elements. The tile outline was derived from this run's placed cell area:
3,079 um2 at a 67% target gives a core of 48.0 x 96.1 um (889 sites by 356
rows). Utilization after repair and legalization is 67.2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Taps
     - Utilization
     - WNS / TNS after detailed placement (ps)
     - SLVT share
   * - ``qpa_tile``
     - 19,537
     - 891
     - 67.2%
     - +13.6 / 0
     - 6.1%
   * - ``qpa_array``
     - 11,563
     - —
     - 60.9% of the top region
     - +98.5 / 0
     - 3.3%

The tile's worst placed path is the multiplier's adder tree
(``x_significand`` to ``acc_sum``). The top's slack leaves out every path
into and out of the tiles, because the tile has no timing view yet.

Element count
-------------

The specification sets the element count from the first placement, as the
even number from 6 to 14 that brings the placed cells of all tiles and the
top nearest 330,000.

.. list-table::
   :header-rows: 1

   * - Elements
     - Placed cells, taps excluded
     - Distance from 330,000
   * - 12
     - 12 x 19,537 + 11,563 = 245,998
     - 84,002
   * - 14
     - 14 x 19,537 + 11,563 = 285,081
     - 44,919

``ELEMENTS`` is therefore 14, in two rows of seven. The throughput target
is stated per element, so it is unchanged. The tile is about 22% below the
planned 25,000 cells, and the specification now states the measured size.
No logic was added to reach a size.
