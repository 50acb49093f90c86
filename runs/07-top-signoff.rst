Sign-off of the array top level
===============================

The first whole sign-off run of ``qpa_array`` (commit bd522e5, 29 minutes
at 12 cores, most of it in the DRC deck on 194 of the die's 966 windows)
passed slack, hold, DRC, LVS, routing, IR drop, power, gate simulation,
equivalence, crossings, coverage and mutants. Beyond its pending rows it
failed on three items:

::

    OPEN  structure    fail constant_output: s_axil_bresp[0], s_axil_bresp[1],
                       s_axil_rresp[0], s_axil_rresp[1]
                       fail unread_input: s_axil_wdata[16], ... and 15 more
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.19285 ns (at most 0.04165),
                       u_clock_reset.cfg_divided$_DFF_P_/CLK at 0.1528, mean 0.3457
    OPEN  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad
                       between: cfg_rst_n, core_rst_n

The constant responses and the unread strobes and upper write data bits are
what the interface specifies (every response is OKAY, strobes are ignored,
no register has bits above 15), and they are allowed with that reason. The
divider register is clocked from an early branch so that the ``cfg_clk``
registers land with the core registers, and it is the one register that
samples ``cfg_phase``. It keeps the 400 ps port budget with its early
clock, so it is listed as a register clocked apart. The reset inputs reach
only the synchronizers' clear pins, which the port buffer stage did not
count as logic; it now buffers them too.

.. list-table:: First run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst of SS, TT, FF and both modes
     - +46.8 ps (func, SS)
     - 0
   * - Hold slack, worst
     - +6.2 ps (shift, FF)
     - 0
   * - Static IR drop
     - 1.74% (12.2 mV)
     - 2.0%
   * - Power on the workload, macros included
     - 227.6 mW
     -
   * - Router and deck violations
     - 0 and 0 (127,584 stock markers not judged)
     - 0
   * - Cells of all levels
     - 266,937
     -

The SRAMs have a typical-only timing view, so paths through them are
estimates. The tiles are timed by their Liberty views, not flat.

The second run (commit a70015a) passed every check but ``clocks``, which
stopped on its own configuration: the register clocked apart was named by
its output net, which the netlist does not keep. Named by its instance
(``u_clock_reset.cfg_divided*``), ``--only clocks`` passed 13 of 13, and
the second run was stopped in its DRC step.

The third run (the configuration of commit cc2d7bd, 31.8 minutes at 10 cores, recorded in
``runs/signoff.csv``) gave SIGNOFF PASS with 29 checks passed.

.. list-table:: Third run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, worst of SS, TT, FF and both modes
     - +27.2 ps (func, SS)
     - 0
   * - Hold slack, worst
     - +2.7 ps (shift, FF); +6.8 ps in func at FF
     - 0
   * - Port skew at the port registers
     - 15.9 ps
     - 30 ps
   * - Clock insertion of the top's registers at SS
     - 329 ps
     - 650 ps with the tiles, see ``09-flat-timing``
   * - Static IR drop
     - 1.86% (13.1 mV)
     - 2.0%
   * - Power on the workload, 14 tiles and 8 SRAMs included
     - 227.5 mW
     -
   * - Router and deck violations
     - 0 and 0 (127,795 stock markers not judged)
     - 0
   * - Mutants caught
     - 26 of 30, and 18 of 20 in control logic
     - 26 and 14

The survivors are listed in the README. The levels check found the tile's
passing run on the same GDS and RTL.
