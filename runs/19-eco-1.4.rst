19 — Release 1.4 in metal: first layouts and sign-off
======================================================

Release 1.4 (SLVERR for unlisted AXI4-Lite addresses, ``ID`` revision 3)
is a metal-only change of the routed 1.3 array, made from its spare cells
by the stage of ``flow/eco_14.mk`` (`Metal-only fix of release 1.4` in
``doc/floorplan.rst``). This record covers the stage's first runs and the
one full sign-off of its result. Release 1.4 is not signed off: the last
database that went through sign-off had the wrong next state on one
register, and the stage as committed now stops on one slew violation.

Function
--------

The function checks of ``signoff/qpa_array_14.toml`` on the patched RTL
and bench (``signoff run ... --only lock,design,bench,mutants,coverage``)
passed: the 12 bench runs, 30 of 30 mutants over all modules and 19 of 20
in control logic (as in 1.3), 100% of lines and 99.82% of branches. The
survivor is the collector's fill count bit of 1.3. The one mutant drawn in
the new logic (the write error's loaded value inverted) is caught by the
``reset_order`` run. Every existing case file is unchanged but for the 17
lines that read ``ID``, and the workload prints the same cycle counts and
``FIGURE`` lines as 1.3 (4,158 cycles, 98.51% and 98.51%).

The project's checks on the 1.4 RTL passed: ``check-reset`` (43 passed, and
it fails on both variants of review row R1 in
``tests/cases/error_response_idle/``), ``check-gating`` (24 and 42) and
``check-bench`` (8). On the layout of 01:04 (commit 2985656 and its working
tree), ``check-scan`` passed 13, 14 and 14 chains, and flat timing read
setup −1.27 ps with the flow's extraction and +5.19 ps with the sign-off
parasitics, on ``spare_g49_12`` to ``scan_out[10]`` through a hold delay
cell. The stage now takes chains that reach their port through the
scan-out buffer alone.

Patch plan
----------

The plan compares the patched synthesis with the routed 1.3 netlist and
finds three changed endpoints and two new registers: ``s_axil_bresp[1]``,
``s_axil_rresp[1]``, the next state of ``s_axil_rdata[8]``, and
``write_error`` and ``read_error``. The committed plan takes 72 logic
spares and 2 spare flops from 13 groups, 4.7 to 58.4 um from the middle of
the control registers:

.. list-table::
   :header-rows: 1

   * - Cone
     - Built from
     - Spare gates
   * - ``s_axil_bresp[1]``, ``s_axil_rresp[1]``
     - the taken flop's output
     - 1 and 1
   * - ``s_axil_rdata[8]``
     - routed nets of any kind
     - 16
   * - ``read_error``
     - register outputs
     - 20
   * - ``write_error``
     - register outputs
     - 21
   * - buffers of long nets
     - spare ``BUFx2``
     - 13

``read_error`` is ``spare_g49_12`` on chain ``scan_out[1]`` and
``write_error`` is ``spare_g21_12`` on chain ``scan_out[7]``, each clocked
from the ``cfg_clk`` leaf of the nearest control register, with its scan
enable on that register's ``scan_en`` net. Both chains grow from 4,614 to
4,615 flops, and a pattern keeps its 4,622 shift cycles. 143 nets change
their pins.

Layout runs
-----------

Each run below is ``make eco-14`` on the 1.3 array rebuilt from its
sources. Slack is the stage's own, in the flow's layout mode.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Stage as run
     - Rule viol.
     - Setup (ps)
     - Slew viol.
     - Outcome
   * - Every new connection in one routing session, the anchors' branches
       left out of it
     - 50
     - —
     - —
     - 11 shorts where one net's new wire took another net's left-out
       branch; extraction refused the layout
   * - Connections routed in passes, far apart, every other wire held
     - 10
     - −96.8
     - —
     - the read error flop drove ``scan_out[10]`` through a hold delay cell
   * - Spares placed by moves and swaps, buffers on long nets, the ``ID``
       bit from two routed nets, chains without hold cells, crowding
       connections routed again (847cfb5)
     - 0
     - +3.5
     - 0
     - signed off below
   * - Every new via kept
     - 4
     - —
     - —
     - extraction found a net with metal that reaches no pin
   * - Every address value run eight times when nets are matched
     - 0
     - +2.3
     - 1
     - ``spare_g39_6/B`` at 455 ps against 320 ps
   * - Two spare inverters where no buffer is near, the longest nets
       buffered first (committed)
     - 0
     - +2.8
     - 1
     - ``spare_g39_6/B`` at 428 ps against 320 ps

The masks are compared with 1.3's layer by layer. In every run V5 and the
layers above were unchanged, no cell was added, removed, resized or moved,
and the supply wiring was that of 1.3. The run at 847cfb5 changed:

.. code-block:: text

   M1 changed 134 204    M2 changed 471 957    M3 changed 150 1442
   V1 changed 134 204    V2 changed 82 364     V3 changed 6 551
   M4 changed 9 2506     V4 changed 0 1063     M5 changed 0 1604
   V5 to M9 unchanged; base layers: 0 cells moved or resized, 0 added

Sign-off at 847cfb5
-------------------

``signoff run signoff/qpa_array_14.toml --record -j 10`` on the layout of
commit 847cfb5 took 32 minutes:

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   FAIL  equiv        fail registers: 1 of 3976 registers' next states differ
                      from the synthesised netlist: u_control_regs.s_axil_rdata[8]
   FAIL  rtl          the same register against the RTL
   FAIL  parasitics   3 of 18546 loaded nets have no or partial parasitics:
                      _03840_, _03842_, _03950_
   SIGNOFF FAIL qpa_array_14 (not signed off): 27 passed; failed: equiv, rtl, parasitics

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4 at 847cfb5
   * - Power at TT on the workload
     - 196.30 mW
     - 196.31 mW
   * - Setup at SS, functional
     - +9.5 ps
     - +9.2 ps
   * - Hold, worst of SS and FF
     - +3.9 ps
     - +3.7 ps
   * - Static IR drop
     - 1.57%
     - 1.57%
   * - Cells added, removed, resized, moved
     - —
     - 0, 0, 0, 0
   * - Nets rerouted (goal at most 119)
     - —
     - 111

The response registers and their cones were proved equal to the RTL. The
``s_axil_rdata[8]`` cone was the old next state joined in one AO22 with
the next state of ``s_axil_rdata[20]`` and the inverted output of that
register, two nets that matched the added ``ID`` case on every simulated
pattern but differ from it on some reads of other registers. The plan now
runs each address register through all its values eight times over, with
other values random each time, and that pair no longer matches. No pair
or triple of routed nets that depend only on the read address, its valid
and the control reset covers the added case, so the cone is rebuilt from
16 spares.

The three nets without full parasitics had a new via left out where it
crowded an old via of the same net; the new wire then reached the net only
by overlap, which extraction does not join. The stage now leaves out a new
via only where the net has the same via at the same point, and routes a
crowding connection again instead.

Equivalence of the layout
-------------------------

The project's proof of the committed stage's layout (42e70e7) against the
patched RTL ended with no answer after 536 s, because the equivalence
checker found no relation between the registers. It pairs registers by
name, and the two taken flops keep their names in the spare grid
(``spare_g49_12`` and ``spare_g21_12``), so ``read_error`` and
``write_error`` had no partner.

``tests/equivalence/prove.py`` now takes the patch plan (``--plan``) and
names each taken flop after the register that the plan's
``new_registers`` gives it, in the proof's copy of the netlist. The names
only guide the pairing, and every compare point is still proved. The
polarity is the same on both sides, because the synthesized flop and the
spare scan flop each store their data input and drive only ``QN``. Both taken
flops have their scan enable on a ``scan_en`` net, which the proof holds
at 0, so their scan inputs are not read in it and are left to
``check-scan``.

``make eco-14-equivalence-faults`` proves the layout and two damaged
copies of it, which it writes to ``build/tests/equivalence/qpa_array_14/``
from the plan's connections. It passes only if the layout is proved equal
and each copy ends in a traced difference. Given the crossed copy as its
layout, it failed (2 passed, 1 failed).

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Netlist proved
     - Result
     - Proof (s)
     - Whole run (s)
   * - Layout, spare flops under their own names
     - no answer
     - 536
     - 546
   * - Layout, spare flops named from the plan
     - equal, 6,156 of 6,156 compare points
     - 5
     - 12
   * - Data inputs of the two taken flops crossed
     - differs at ``s_axil_rresp[1]`` after 9 cycles
     - 23
     - 36
   * - Clock of ``spare_g21_12`` left on its ``core_clk`` leaf
     - differs at ``s_axil_bresp[1]`` after 48 cycles
     - 28
     - 35
   * - Plan's two registers swapped
     - no answer
     - 493
     - 503

Each proof ran on 4 threads with a budget of 300 s, except the first
(1,500 s) and the one with the plan's registers swapped (600 s). The fault
check took 84 s in all. A wrong pair in the plan never passes, but its
proof ends with no answer when the search runs out of time, and not with
a difference. The layout proved here is the one that the stage writes
before its limit check, which it then fails on ``spare_g39_6/B``.

Open
----

* The committed stage stops on ``spare_g39_6/B`` (428 ps of slew against
  320 ps): a NAND2 in group 53 drives a NOR2 in group 39, 45 um away,
  because the NAND2 and NOR2 spares near the control registers are all
  taken and neither a buffer nor two inverters of one group are left within
  25 um of the driver. The stage's
  result is therefore not signed off and not in CI, although its layout
  is proved equal to the patched RTL. CI plans the change on the rebuilt
  1.3 array.
* The ``ID`` bit's cone needs a 12-bit address decode because the routed
  array has no net for it, which with the two response decodes takes 57
  NAND2, NOR2 and INV spares, more than the groups near the control
  registers hold.
* No release run or hand-off of 1.4 was made. CI on a clean clone of
  commit 7286ce1, alone on the machine, passed 62 steps in 22.5 minutes,
  with the patch plan taking 237 s after the 1.3 array's layout. An earlier
  run on b7229f9 failed one step, because the 1.3 and 1.4
  testbench input checks built into one folder side by side; they now
  have one each.
