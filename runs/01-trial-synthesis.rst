Trial synthesis of both levels
==============================

The first synthesis of each level at full size, with 12 elements, LVT and
RVT slow-corner libraries, a 10% synthesis derate and every register kept
under its RTL name.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - Slack, layout estimate (ps)
     - Slack, synthesis timer (ps)
   * - ``qpa_tile``, first run
     - 17,136
     - 3,589
     - 2,635
     - +4
     - +4.8
   * - ``qpa_tile``
     - 18,282
     - 3,674
     - 2,725
     - +31
     - −12.2
   * - ``qpa_array`` (tile as a black box)
     - 10,055
     - 3,966
     - 1,712
     - +2
     - −35.1

The synthesis timer uses ideal clocks and wires by fan-out before any
buffering, so its figures are pessimistic for high-fan-out nets. Its worst
paths were the normalize shift of the add pipeline (``s4_count`` to
``s5_frac``, −12 ps), the alignment shift (``s1_shift`` to ``s2_addend``,
whose shift amount drives about 115 loads a bit), the multiplier's Booth
row and carry-save accumulate, and in the top the 32-bit saturating event
counters of the sequencer (28 to 35 ps short).

The tile came out at 18,300 cells against the planned 25,000, and the top
at 10,100 against 30,000. Both are inside the limits' planned sizes
(50,000 and 60,000). The add pipeline had already been split so that the
shift amount and the count are registered in several copies. No RTL change
followed from this run: the next step was to see the paths after
placement.
