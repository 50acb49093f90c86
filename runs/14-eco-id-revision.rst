ECO: revision field of ID
=========================

Release 1.1 puts a revision number in bits 15:8 of the ``ID`` register, so
that software which drives eight arrays can tell the releases apart. The
change was made as an ECO on the routed 1.0 database of ``qpa_array``
(``eco/README.rst``), and the tile was not touched. The figures below come
from the working build at commit 1284462, whose ECO database is byte for
byte the one that a clean rebuild gives (checked in a second clone, where
``make final gds LEVEL=qpa_array`` also gave the 1.0 DEF byte for byte).

The patch
---------

``eco/1.1-id-revision-rtl.patch`` adds ``REVISION = 8'h01`` to
``qpa_control_regs`` and puts it into ``IDENTITY``. The bench patch changes
the model's ``ID`` value and its test, the testbench copy's case folder, and
17 lines of 12 generated ``script.hex`` files, which ``tb/make_cases.py``
rewrote from the patched model.

Count before the layout run
---------------------------

The patched top synthesized in 4 s. ``flow/eco_patch.py`` compared it with
the routed 1.0 netlist by simulating both with the same 4,096 random values
on every register, port and macro output:

::

    14099 instances, 9993 endpoints
    10068 instances, 9993 endpoints
    1 endpoints changed
      ('register', 'u_control_regs.s_axil_rdata\\[8\\]$_DFFE_PP_', 'D')
    3 cells to add, 2 to remove, 14 nets whose pins change

The new next state of ``s_axil_rdata[8]`` was rebuilt from the routed nets
that already carry its inputs' values: an INVx1, an OR4x1 and an AO32x1 in
place of the old OR3x1 (``_17042_``) and AO32x1 (``_17043_``), which nothing
else reads. Eleven existing nets get new pins, three nets are new and two
go. The goals of ``signoff/qpa_array_eco.toml`` were set from this count
before the ECO was laid out: 3 cells added, 2 removed, none resized or
moved, 16 nets rerouted, and the two removed gates are the only
``except`` entries of the frozen placement.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - Cells added, removed, resized, moved
     - 3, 2, 0, 0
     - 3, 2, 0, 0
   * - Nets rerouted
     - 16
     - 16
   * - Ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged

The new cells were placed at the middle of the pins that they join, and the
legalizer moved the AO32x1 7.6 um to the nearest free site. The ECO stage
needed no repair round: setup and hold stayed above their margins.

.. list-table:: Sign-off of the top, before (``qpa_array``, run 12) and after (``qpa_array_eco``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Setup at SS
     - +46.8 ps
     - +46.9 ps
   * - Hold, worst of SS and FF in both modes
     - +5.6 ps
     - +5.7 ps
   * - Static IR drop on VDD
     - 1.934%, 13.54 mV
     - 1.935%, 13.55 mV
   * - Power at TT, workload
     - 227.71 mW
     - 227.72 mW
   * - Cell area
     - 2,393.57 um2
     - 2,393.63 um2
   * - Wire length
     - 244,666 um
     - 244,719 um
   * - Port skew
     - 21.3 ps
     - 21.2 ps
   * - Die area
     - 93,294 um2
     - 93,294 um2

::

    PASS  frozen       7 of 7 items passed, 191 s
            note: placement: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 298 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS qpa_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

That run wrote the ECO's row of ``runs/signoff.csv``. ``make
eco-equivalence`` proved the ECO's netlist equal to the patched RTL in 6 s
(6,016 compare points). Against the 1.0 RTL the same netlist failed, with
one difference at ``s_axil_rdata[8]`` after 154 cycles, which is the
change. The project checks passed on the ECO's database: scan shift through
all 12 array chains, four-state reset on the patched RTL, hold buffers
5.11% and SLVT 7.6% at the top, and 3,972 of 3,972 neighbor nets straight.

Run time
--------

Measured in a second clone on a machine that was also running a sign-off:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - Patched sources
     - 7
   * - Synthesis of the patched top
     - 4
   * - Comparison and edit list
     - 44
   * - ECO stage on the routed database
     - 42
   * - GDS
     - 30
   * - ECO, in all
     - 128
   * - Rebuild of the top from its RTL to GDS, for comparison
     - 180

The top region holds only 14,000 cells, so a full rebuild is short too.
What the ECO buys here is a layout that keeps every cell, wire and clock
branch of the signed-off release, not time.

What failed on the way
----------------------

* The first ECO route changed one net that the edit did not touch
  (``s_axil_rdata[28]``): the router's first pass left one M2 spacing
  violation beside the new AO32x1 and moved that neighbour to clear it. The
  first whole sign-off then counted 17 nets rerouted against the goal of
  16 and failed ``goals``. Moving the new cells into the places of the
  removed ones made it worse (6 violations, 14 nets changed), and the
  router's own edit-following command moved the same neighbour. The fix
  holds every other routed net as a special net while the changed nets are
  routed, and the stage now stops if any other wire changed. With the hold
  turned off in a scratch copy, that check stopped the stage and named
  ``s_axil_rdata[28]``. Copying the
  held wires as special shapes instead left 184,760 cut shorts, and holding
  the clock nets too let new wires come within the clock rule's double
  spacing, so those 56 nets stay free and are only checked.
* The first equivalence proof of the ECO ran out of time with no answer
  after 821 s ("no relation between the registers was found"), because it
  was guided by the 1.0 synthesis. Guided by the patched synthesis it
  proved in 6 s.
* CI's slack gate read the first slack line of a stage log, which for the
  ECO is the start's. It now reads the last.
* ``make handoff`` through the release folder's links first matched the
  levels' own make rules and tried to synthesize ``release-1.1/qpa_tile``.
  The views are now made from the folder's absolute path.
* A forced repair round (hold margin raised to 6 ps in a scratch copy) was
  tried to exercise the repair path. The router's limit repair rebuffered
  2,195 cells across the whole top, so the ECO repairs only setup and hold,
  each on failing ends alone, and stops on a broken slew or load limit. At
  a 5.5 ps margin the round added one hold buffer, routed its two nets with
  every other wire held, and passed.

Not checked
-----------

The DRC deck ran on the sampled windows of every top run (194 of 966).
The comparison in ``flow/eco_patch.py`` does not look at clock or scan
pins, so a change of clocking would not be found by it.
