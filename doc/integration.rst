Integration notes
=================

These notes are for you if you place ``qpa_array`` on the chip's NoC. The
ports, packets and registers are in :doc:`interface`, and the behaviour in
:doc:`specification`.

Clocks
------

Drive ``core_clk`` from the chip's balanced tree at 1.2 GHz. The array's
own insertion delay is at most 650 ps to any flip-flop (765 ps through the
``cfg_clk`` divider), so that all eight arrays on the NoC balance with each
other.

Drive ``cfg_phase`` from the chip's common half-rate divider, so that it
toggles at every ``core_clk`` edge, and clock the AXI4-Lite master with the
same phase: the array's ``cfg_clk`` is ``cfg_phase`` registered on
``core_clk``. ``cfg_phase`` must toggle before either reset is released,
and it must keep toggling through every reset.

Port timing
-----------

Port budgets count from the mean clock arrival at the array's port
registers, because neighbor arrays share that insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 400 ps
     - 380 ps
   * - ``s_axil_*``
     - ``cfg_clk``
     - 750 ps
     - 700 ps
   * - ``cfg_phase``
     - ``core_clk``
     - 400 ps
     -
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``core_clk`` at 200 MHz
     - 2.0 ns
     - 2.0 ns

The raw resets reach only the clear pins of the reset synchronizers and
are bounded to one core period.

Resets
------

Connect ``core_rst_n`` to the ARESETn of both stream interfaces' NoC
endpoints and ``cfg_rst_n`` to that of the AXI4-Lite master. Either reset
can be asserted alone. A reset of the core domain ends any stream packet on
both sides, clears the loaded flags and the collector, and leaves the
control registers readable. A reset of the control domain lets a running
kernel finish. A transfer offered in the first cycle after a reset ends is
held off until the domain's reset has been released, and is then accepted.

Programming sequence
--------------------

#. Load a program and a broadcast bank with stream packets.
#. Write ``PROGRAM_LAST``, ``LOOP_LAST``, ``BROADCAST_BASE`` and
   ``BROADCAST_STRIDE``.
#. Write ``COMMAND`` with the start bit, the program and bank selects and,
   when new data is on its way, the bits that require a fresh program or
   bank. The start may arrive before the load ends.
#. Poll ``STATUS.done``, or simply take the result packet from the stream
   output, which ends with ``tlast``.

While a kernel runs you can load the other program and the other bank. A
header for the program or bank in use waits until the kernel ends.

The stream output sends at most one beat every two cycles. A sink that
holds ``m_axis_tready`` high takes results as fast as the array makes them.

Test
----

In the shift mode hold ``scan_mode`` and ``scan_en`` at 1 and run
``core_clk`` at 200 MHz. The twelve chains are ``scan_in[11:0]`` and
``scan_out[11:0]``: chains 0 to 3 run east through the north row and back,
4 to 7 through the south row, and 8 to 11 through the top region. The two
asynchronous stages of each reset synchronizer and the ``cfg_clk`` divider
register are not on a chain.

Power
-----

Feed the array's supplies at its M9 straps. The array's share of the static
drop is 2% from its pins to the tile pins, and each tile's is 1%.
