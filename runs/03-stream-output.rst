Stream output under back-pressure
=================================

With 14 elements the array testbench passed 14 of 15 sign-off bench items.
The back-pressure run failed on its bound of held cycles::

    fail run/test=backpressure,seed=3: BENCH FAIL cycle 18468: HELD_CYCLES is
    5614, expected 1629 to 5389

Every result was bit-exact. The cause was the stream output: it had one
output register, and a beat that found the register full was dropped and
read again from the collector SRAM. At 30% random ``m_axis_tready`` each
beat took about six cycles where the port allowed one every 3.3, so the
collector switched late and the sequencer held longer than needed.

The stream output now issues the two reads of a beat only when a
three-entry buffer has room for every beat in flight, so nothing is dropped
or read twice. Three entries cover the five cycles that a beat holds its
entry and still give one beat every two cycles.

.. list-table::
   :header-rows: 1

   * - Sink
     - Cycles a beat, before
     - Cycles a beat, after
   * - ``tready`` always 1
     - 2.07
     - 2.07
   * - random ``tready`` at 30%
     - 6.23
     - 3.65
   * - ``tready`` only after ``tvalid``, 100%
     - 7.00
     - 2.09

The back-pressure run's second kernel now holds 2,931 cycles (bound 1,629
to 5,389), and all 15 bench items pass. Synthesis of the top grew from
9,065 to 10,210 cells. The output ports keep 107 ps of slack in synthesis.
