20 — Release 1.4
================

Release 1.4 answers SLVERR for unlisted AXI4-Lite addresses and reads
``ID`` revision 3 (0x5150_030E). It is a metal-only change of the routed
1.3 array, made from its spare cells by the stage of ``flow/eco_14.mk``,
with the 1.3 tile inside. The stage of ``runs/19-eco-1.4.rst`` stopped on
one slew violation of 428 ps, because the NAND2, NOR2 and inverter spares
near the control registers were all taken while their groups' complex
cells were left. This record covers the rework of the patch plan, the
layouts that followed and the sign-off of the result.

``qpa_array_14`` gives SIGNOFF PASS with the release bars: ``make signoff
SIGNOFF_OPTIONS=--release`` on a clean clone of commit 7736494 took 31.7
minutes, signed off ``qpa_tile_13`` (28 passed) and ``qpa_array_14`` (31
passed, lock, frozen, levels and the record's figures among them), and
rebuilt releases 1.0 to 1.3 to their checksums (see `Release run`_). Its
figures are those of the run with ``--record`` that commit 7736494 holds
in ``runs/signoff.csv``, made on the layout built at 43a8d2c after ``signoff
run signoff/qpa_tile_13.toml`` had passed on this machine.

Patch plan before and after
---------------------------

The cones are those of record 19: ``s_axil_bresp[1]`` and
``s_axil_rresp[1]`` (one gate each), the ``s_axil_rdata[8]`` next state (16
gates from routed nets of any kind), ``read_error`` (20) and
``write_error`` (21), both from register outputs. Remapping all cones as
one netlist gave 65 gates from routed nets of any kind and 61 from register
outputs, against 59 apart, so the cones stay apart. A remap with every
spare master at the same cost (cell count in place of area) gave 55 gates
in place of 59, measured on the cone files by hand. It was not taken into
the stage, because with stand-ins the masters' supply no longer limits the
choice.

The plan now lets a group's complex cells stand in for its simple ones,
with unused inputs on the group's tie-low net (the table in
`Metal-only fix of release 1.4` of ``doc/floorplan.rst``), and replaces
the three distance rules for buffers with a slew estimate of every net that
gains a pin and repeaters where it is above 220 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 42e70e7 (record 19)
     - Final (ddfb040)
   * - Spares taken, groups
     - 78 from 13 groups
     - 80 from 10 groups
   * - INVx2, BUFx2
     - 19, 13
     - 12, 10
   * - NAND2x1, NOR2x1
     - 18, 22
     - 14, 16
   * - AOI22x1, OAI22x1, AO22x1, XOR2x2
     - 0, 1, 3, 0
     - 7, 7, 5, 7
   * - SDFHx1 (the two registers)
     - 2
     - 2
   * - Buffers and repeaters among them
     - 13 buffers, 2 inverter pairs
     - 19 repeaters
   * - Distance from the middle of the control registers
     - 4.7 to 58.5 um
     - 4.7 to 58.2 um
   * - Nets whose pins change
     - 147
     - 146
   * - Worst routed slew of a touched net (limit 320 ps)
     - 428 ps (``eco_14_n35``, 110 um routed)
     - 214 ps (``_03875_``)

Estimated and routed slew of the worst touched nets of the final layout.
The estimate is the plan's, from the SS Liberty tables, before routing. The
routed figure is the stage's, after extraction.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Estimate
     - Routed (load)
   * - ``_03875_``
     - SDFHx2 (routed register)
     - 218 ps
     - 214 ps (27.0 fF, 17 loads)
   * - ``_03830_``
     - SDFHx1 (routed register)
     - 225 ps
     - 210 ps (13.4 fF)
   * - ``_03845_``
     - SDFHx1 (routed register)
     - 237 ps
     - 189 ps (12.2 fF)
   * - ``_03846_``
     - SDFHx1 (routed register)
     - 203 ps
     - 187 ps (12.1 fF)
   * - ``net594``
     - HB1xp67 (routed)
     - 234 ps
     - 187 ps (8.2 fF)
   * - ``eco_14_n77``
     - spare BUFx2
     - 200 ps
     - 180 ps (18.3 fF, 58 um of new wire)

Layout runs
-----------

Each run is ``make eco-14`` on the 1.3 array. Slack and slew are the
stage's own after extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Stage as run
     - Rule viol.
     - Setup, hold (ps)
     - Worst slew
     - Outcome
   * - Stand-ins and slew repeaters, M1 to M5 (b990f2b)
     - 0
     - +2.2, +4.0
     - 266 ps
     - passed; V4 and M5 changed
   * - Every placed cell read (the plan had missed cells marked with a
       source, such as the timing repair's buffers), M1 to M4 (4c43798)
     - 0
     - +2.6, +4.7
     - 223 ps
     - sign-off FAIL on ``electrical``: the plan had tapped the input port
       ``s_axil_bready`` ahead of its port buffer
   * - Ports tapped behind their buffers, repeaters choosing any set of
       loads, three routing rounds
     - 5
     - +2.5, +4.7
     - 221 ps
     - a new wire of ``scan_mode_port2045`` crowded ``eco_14_n72``; the
       stage did not then fail on rule violations
   * - Five routing rounds, stage fails on any rule violation (9850ceb)
     - 0
     - +2.6, +4.5
     - 221 ps
     - ``check-scan`` failed chain ``scan_out[1]``: an XOR2 stand-in
       repeated the taken flop's scan-out path, which the chain tracer
       does not follow
   * - Scan path repeated only by the spare buffer (ddfb040)
     - 0
     - +3.2, +4.8
     - 214 ps
     - final

In every run no cell was added, removed, resized or moved. The plan stopped
twice on its goal check, where ``nets_rerouted`` in
``signoff/qpa_array_14.toml`` (141, then 143) was not its count (143, then
146), as it must. The goal now is 146.

Masks of the final layout against release 1.3, from
``build/qpa_array_14/reports/masks.txt`` (shapes removed and added):

.. code-block:: text

   M1 changed 180 288     V1 changed 180 288     M2 changed 549 1795
   V2 changed 85 830      M3 changed 158 4291    V3 changed 6 1978
   M4 changed 9 3031      V4 to M9 and V0 unchanged
   base layers: 0 cells moved or resized, 0 added; supply wiring unchanged

Seven masks change (M1 to M4, V1 to V3), where the run at 847cfb5 changed
nine. No connection needed M5.

.. image:: ../doc/images/qpa_array_14_spares_taken.png
   :width: 360

The west end of the top region with the 80 taken spares marked in yellow
(``make eco-14-image``).

Sign-off
--------

Excerpt of the run of ``qpa_array_14`` (with ``--record``, not
``--release``), in the order of its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS qpa_array_14: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (``qpa_array_13``)
     - 1.4 (``qpa_array_14``)
   * - Power at TT on the workload (goal 205.0 mW)
     - 196.30 mW
     - 196.31 mW
   * - Setup at SS
     - +9.5 ps
     - +8.6 ps
   * - Hold at SS and FF
     - +3.9 ps
     - +4.0 ps
   * - Synthesized cells, timed endpoints
     - 9,738, 31,346
     - 9,754, 31,360
   * - Wire length
     - 244,480 um
     - 246,894 um

The first sign-off run of this session failed ``levels`` only ("no run of
its own has judged this GDS" for ``qpa_tile``), because the machine had
been replaced and the tile had not been signed off on it; its figures were
not kept. The second run, after the tile's, is the one above.

Project checks
--------------

On the final layout:

* ``make eco-14-equivalence``: the layout is equal to the patched RTL
  (7 s of proof), with the taken flops named after their registers from the
  plan. ``make eco-14-equivalence-faults``: the data inputs of the two
  taken flops crossed differ at ``s_axil_rresp[1]``, and a taken flop's
  clock left on its old ``core_clk`` leaf differs at ``s_axil_bresp[1]``;
  3 passed. Before this the proof of record 19 ended with no answer after
  536 s.
* ``make check-scan RELEASE=1.4``: 13, 14 and 14 chains passed.
* ``make check-reset RELEASE=1.4``: 43 verdicts on the RTL and 49 on the
  routed top netlist, which tests each response code's SLVERR bit on its
  own. ``make check-reset-variant`` synthesizes the 1.4 top with an R1
  variant of ``tests/cases/error_response_idle/``, and the netlist run
  rejects it (41 passed, 8 failed, both SLVERR bits unknown while idle).
* ``make check-targets RELEASE=1.4``: 2 and 5 passed. The spare check
  with the taken spares off the plan: 7 passed.

Flat timing
-----------

``make check-timing RELEASE=1.4`` on the 14 tiles and the 1.4 top, 96
passed, 0 failed. Worst slack of all paths in ps:

.. code-block:: text

                      sign-off parasitics   flow extraction
   setup SS func             +5.01               +2.04
   setup SS shift          +836.41             +836.32
   setup FF func           +194.72             +195.40
   setup FF shift          +831.83             +831.86
   hold SS func             +21.19              +18.32
   hold SS shift            +21.19              +21.85
   hold FF func              +4.11               +4.81
   hold FF shift             +4.68               +5.64

With the flow's extraction the worst SS setup path ends at
``m_axis_tdata[147]`` (+2.04 ps, 1.3: +1.09 ps). With the sign-off
parasitics it ends at ``u_stream_out.beats_reserved[0]`` from
``m_axis_tready`` (+5.01 ps). The other project checks of ``make checks
RELEASE=1.4`` (reset 43 and 49, scan 13, 14 and 14, targets 2 and 5,
gating, bench inputs 8) passed on the same layout.

Hand-off
--------

``make handoff RELEASE=1.4`` wrote 32 files at commit 7736494, 13 of them
equal to ``runs/18-release-1.3.sha256`` (all 11 tile views among them).
The array's LEF is byte for byte release 1.0's, as 1.3's is. The chain
table gives scan chains of 4,614 to 4,621 flops, with ``scan_out[1]`` and
``scan_out[7]`` at 4,615 (1.3: 4,614). ``qpa_array_spares_taken.csv`` lists
the 80 taken spares and ``qpa_array_spares.csv`` the 774 left.
``qpa_array_masks.csv`` gives M1, V1, M2, V2, M3, V3 and M4 changed and
V0, V4 to V9 unchanged, as in the table above. ``make handoff-damage
RELEASE=1.4`` was not run outside the release run.

Release run
-----------

``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of 7736494
ended with status 0 in 1,902 s (31.7 minutes), beside the CI run below:

.. code-block:: text

   SIGNOFF PASS qpa_tile_13: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS qpa_array_14: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=196.31 period_ns=0.833 setup_slack_ns=0.008633 hold_slack_ns=0.003953 ...
   check_releases.log (1.0, 1.1, 1.2):  12 passed, 4 passed, 40 passed, 0 failed each
   check_release_1.3.log:               12, 6, 7, 7 and 44 passed, 0 failed
   prove_mutants.log: 4 and 2 passed; prove_mutants_14.log: 2 and 2 passed
   eco-14-equivalence-faults: 3 passed, 0 failed

It also ran the project's checks of 1.4, wrote the 1.4 hand-off and ran
the damaged-view check on it. ``runs/20-release-1.4.sha256`` holds the 46
checksums of its 1.4 build files and views, written by
``tests/handoff/compare_release.py --write`` from that clone; ``make
check-release-1.4`` on the build of 43a8d2c in the working folder passed
46 of 46 against it.

CI
--

``.ci/run`` on a clean clone of c40868c passed 70 steps in 13.5 minutes
(816 s with the installs), including the 1.4 stage on the routed 1.3
array, its gates and the equivalence proof of its netlist. It ran beside
the release run, not alone, so the time was not measured alone; it is
within the 30 minutes with the release run's load on the machine.

Parasitics read twice
---------------------

No SPEF file of any release holds a net twice (a scan of the 46 distinct
SPEF files under the build folder, the flow's extraction, the sign-off
parasitics and every hand-off). The duplicate-entry warnings come from
flat timing, where each row's east tile joins its own ``scan_out_e[k]`` to
``scan_in_w[k]`` through a top net, so that 12 flat nets have three
entries. The project's timer sums them, which matches the net's full
capacitance to the femtofarad (1.9139 fF for north bit 0). A tiny case with
one net entered twice showed that OpenSTA keeps the last entry when the
file is read plain. The integration notes say so.
