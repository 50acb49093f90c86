Release 2.0
===========

Release 2.0 is the 1.3 GHz speed grade of the array, both levels built
again from RTL as ``qpa_tile_20`` and ``qpa_array_20`` at 769 ps
(``core_clk``) and 1,538 ps (``cfg_clk``). The function is release 1.4's,
and ``ID`` reads revision 4 (0x5150_040E). The sources are 1.4's with the
patches of ``speed/``: the ID revision, the stream output rework and the
registered element match (``runs/21-trial-2.0.rst``). The array's outline
and every pin are release 1.0's, and the tile keeps 1.3's outline and pins.

``make signoff SIGNOFF_OPTIONS=--release`` ran on a fresh clone of commit
dc68c49, with an empty ``build/`` and a copy of the locked limits beside
the clone, and exited 0 after 2,186 s (36.4 minutes), beside two sign-off
runs of this record in the working build. It built both 2.0 levels from the
RTL to GDS, signed off the tile while the array was built, proved both
routed netlists equal to the RTL, signed off the array, ran the project's
checks, wrote and read back the 2.0 hand-off and showed damaged views
rejected. Beside it, releases 1.0 to 1.4 were rebuilt and compared with
their checksums, and the mutant proofs of releases 1.0 to 2.0 ran.
``runs/22-release-2.0.sha256`` holds the checksums of the 2.0 build files
and views (44 files), and ``make check-release-2.0`` compares a rebuild
with them. The layouts of the working build that the figures below were
measured on have the same DEF checksums.

::

    SIGNOFF PASS qpa_tile_20: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpa_array_20: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS qpa_tile: 6_final.def is equal to the RTL         (qpa_tile_20)
    PASS qpa_array: 6_final.def is equal to the RTL        (qpa_array_20)
    reset 43 passed, scan 13 + 13 + 13 passed, targets 2 + 5 passed, flat timing 132 passed,
    gating 24 + 42 passed, bench inputs 8 passed, placement 9 + 11 passed
    hand-off 2.0: read back 12 passed, abstracts 5 passed, spares 7 + 7 passed, damaged views 9 passed (each rejected)
    releases 1.0, 1.1 and 1.2 against their checksums: 40 passed, 0 failed each
    releases 1.3 and 1.4 against their checksums: 44 and 46 passed, 0 failed
    mutant proofs: 1.0 4 passed, 1.2 2 passed, 1.3 2 passed, 1.4 2 passed, 2.0 2 passed

The hand-off writes ``qpa_array.lef`` equal byte for byte to release 1.0's
and holds the tile's pins to release 1.3's. The array's 12 scan chains hold
4,616 to 4,630 flops (mean 4,619.8, the longest 0.22% over it), so a
pattern takes 4,631 shift cycles. The tile carries 234 spare cells (1.15%
of its standard cells) and the top 854 (6.00%), every cell within 20 um of
a whole group (the worst 17.8 and 19.7 um) and within 40 um in the
pin-side strips.

An earlier release run, on commit 7a7e01d, also passed (31.0 minutes). Its
layouts were replaced because CI failed on its placed tile (below).

Sign-off figures
----------------

Each level was signed off with ``--record`` (the command does not take it
together with ``--release``), which wrote its figures into
``runs/signoff.csv``, on the layouts of commit dc68c49 (the tile's is that
of commit b01b091, which dc68c49 does not change).

::

    SIGNOFF PASS qpa_tile_20: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: power_mw=11.003 setup_slack_ns=0.006608 hold_slack_ns=0.008188 cell_area_um2=3186.1 wire_length_um=1.2322e+05
    SIGNOFF PASS qpa_array_20: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: power_mw=210.17 setup_slack_ns=0.006137 hold_slack_ns=0.004639 cell_area_um2=2495.4 wire_length_um=2.47e+05
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all): qpa_clock_gate.sv:10: u_add.g_rank_gate[0].u_gate.clk inverted at pin CLK of u_multiplier.g_rank_gate[4].u_gate.u_icg
            note: survivor 97 (control): qpa_collector.sv:165: bit 8 of 'fill_written + 9'd1' stuck at 0

Both survivors are those of releases 1.2 to 1.4, in files that 2.0 leaves
as they are, and ``make prove-mutants-2.0`` proves both harmless on the 2.0
sources (2 passed, 112 s).

.. list-table:: Release 2.0 beside release 1.4
   :header-rows: 1

   * - Figure
     - 2.0 tile
     - 2.0 top
     - 1.4 (tile 1.3, top 1.4)
   * - Period of ``core_clk``
     - 769 ps
     - 769 ps
     - 833 ps
   * - Power at TT, workload (goal)
     - 11.003 mW (11.15)
     - 210.17 mW (219.1)
     - 10.163 mW (10.3), 196.31 mW (205.0)
   * - Setup at SS (goal +5 ps)
     - +6.6 ps
     - +6.1 ps
     - +8.2 ps, +8.6 ps
   * - Hold, worst of SS and FF
     - +8.2 ps
     - +4.6 ps
     - +8.0 ps, +4.0 ps
   * - Flat setup at SS, sign-off parasitics (flow's extraction)
     - \+6.31 ps (+3.50 ps)
     -
     - +5.01 ps (+2.04 ps)
   * - Flat hold at FF, sign-off parasitics (flow's extraction)
     - \+2.30 ps (+1.80 ps)
     -
     - +4.11 ps (+4.81 ps)
   * - Flat insertion and skew of ``core_clk`` at SS
     - 363.6 ps and 91.8 ps
     -
     - 346 ps and 93.2 ps (1.3)
   * - Cell area
     - 3,186 um2
     - 2,495 um2
     - 3,187 um2, 2,385 um2
   * - SLVT share (LVT)
     - 4.7% (7.7%)
     - 3.5% (2.5%)
     - 3.0%, 3.3% (1.3)
   * - Hold buffers, share of cell area
     - 1.32%
     - 3.58%
     - 1.97%, 2.45% (1.3)
   * - Static IR drop, worst rail
     - 0.34%
     - 1.12%
     - 0.45%, 1.57% (1.3)
   * - Placed cells
     - 20,346
     - 14,554, and 299,398 in the array
     - 20,339, 13,751, and 298,497
   * - Clock insertion at the level's registers, SS
     - 166 ps
     - 362 ps
     - 160 ps, 329 ps (1.3)
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 100% and 95%
     - the same

Power by group
--------------

``make power-report`` on the routed levels gives the groups below at TT on
the workload. Its analysis reads about 1% above the sign-off command's
figure on the same layouts (11.119 against 11.003 mW for the tile, 211.92
against 210.17 mW for the array), so the goals are judged by the sign-off
figures above. The 1.3 column is the 1.3 record's, and beside it the same
scaled by 833/769, the same energy per cycle at the faster clock.

.. list-table:: Tile at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.3
     - 1.3 scaled
     - 2.0
   * - Clock buffers, inverters and nets
     - 1.307
     - 1.416
     - 1.407
   * - Clock gates
     - 0.021
     - 0.023
     - 0.023
   * - Register clock pins
     - 2.188
     - 2.370
     - 2.390
   * - Registers apart from their clock pins
     - 2.303
     - 2.495
     - 2.559
   * - Combinational logic
     - 4.203
     - 4.553
     - 4.605
   * - Hold buffers
     - 0.168
     - 0.182
     - 0.065
   * - Spare cells
     - 0.083
     - 0.090
     - 0.070
   * - Tile
     - 10.272
     - 11.127
     - 11.119

.. list-table:: Array at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.3
     - 1.3 scaled
     - 2.0
   * - Top clock network
     - 5.702
     - 6.177
     - 6.670
   * - Top registers apart from their clock pins
     - 1.348
     - 1.460
     - 1.463
   * - Top combinational logic
     - 1.907
     - 2.066
     - 2.180
   * - Top hold buffers
     - 0.104
     - 0.113
     - 0.224
   * - Top spare cells
     - 0.279
     - 0.302
     - 0.278
   * - SRAMs by their models and by the IR estimate
     - 44.794
     - 45.526 (the estimate unscaled)
     - 45.432
   * - 14 tiles
     - 143.812
     - 155.781
     - 155.671
   * - Array
     - 197.943
     - 211.424
     - 211.919

By unit, the tile's add pipeline takes 4.626 mW, the multiplier 3.017 mW,
the register file 0.887 mW, the broadcast register 0.694 mW, the result
chain 0.233 mW and its clock tree 1.390 mW. The top's clock network grew
most against 1.3's energy per cycle (0.49 mW), with its hold buffers, which
pad the stream inputs. Leakage at TT is 0.021 mW in the tile and 1.05 mW
(sign-off) in the array, most of it in the SRAM models.

Layout runs
-----------

The trial (``runs/21-trial-2.0.rst``) closed the tile's timing with the
registered element match. These later runs decided the layout:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Result
     - Change that followed
   * - Tile at commit 1a3058b, first sign-off
     - 26 of 28 checks passed. Power 11.238 mW against 11.15 mW
       (hold buffers 0.218 mW, clock tree 236 buffers, 1.495 mW), setup
       +8.5 ps, hold +7.1 ps
     - Hold repair with the kit's hold delay cells
   * - Tile with hold delay cells
     - Power 11.179 mW (hold buffers 0.064 mW, 624 cells of 44.4 um2,
       was 934 of 77.6 um2), setup +5.0 ps in the flow
     - Clock sinks clustered within 40 um, and the raise floor at 3.5 ps
   * - Tile with a skew bound of 40 ps (tried and stopped at the tree)
     - 246 tree buffers, 211 leaves, against 236 and 203 at 25 ps
     - Dropped: the builder spent the room on skew on purpose
   * - Tile at commit c5a9bf5
     - SIGNOFF PASS, 11.065 mW, 214 tree buffers (177 leaves), setup
       +7.4 ps, hold +8.3 ps
     -
   * - Array at commit a5689cf, first sign-off
     - 28 passed, levels failing on the tile. 213.21 mW, setup +9.1 ps,
       hold +2.7 ps. Flat setup to ``m_axis_tdata[172]`` −3.34 ps with the
       flow's extraction (+1.36 ps with the sign-off parasitics), 12.2 ps
       under the top's own +8.9 ps
     - The raise keeps 20 ps on the paths to the outputs
   * - Array on the new tile
     - Detailed routing −7.2 ps at ``scan_out[4]``: a ``cfg_clk`` register
       at a chain's tail, an HB3 and an HB4 hold cell (204 ps at SS) and
       the port buffer. Timed alone at FF the path holds +78 ps with the
       cells and about +9 ps without them
     - A repair margin of 15 ps on global routes gave −4.4 ps and was
       taken back. Hold repair with HB1 and HB2 alone
   * - Array at commit 7a7e01d, and the first release run on it
     - SIGNOFF PASS, 210.94 mW, setup +11.2 ps, hold +4.1 ps, hold
       buffers 3.31%. Flat timing 100 checks passed, 132 with the stream
       groups. The release run passed in 31.0 minutes, and CI then failed
       one step: the tile's placed setup of -11.7 ps, because placement
       repair had taken 36 hold delay cells as buffers
     - The tile's hold delay cells are freed only from the clock tree on
   * - Tile at commit b01b091
     - Placed at +10.6 ps. SIGNOFF PASS, 11.003 mW, 201 tree buffers,
       setup +6.6 ps, hold +8.2 ps
     -
   * - Array at commit b01b091, on that tile
     - SIGNOFF PASS, 210.15 mW, setup +7.0 ps, hold +4.9 ps. Flat timing
       failed 12 of 132 checks: setup to ``m_axis_tdata[60]`` -3.16 ps
       (-8.33 ps with the flow's extraction) and hold at FF from
       ``s_axis_tdata[116]`` -2.78 ps (-2.98 ps). Twelve tiles landed 4 to
       12 ps before their target, within half a delay stage, which moves
       the flat mean clock ahead of the top's own
     - The input port registers keep 12 ps of hold, and the raise keeps
       40 ps on the paths to the outputs. The release run on this commit
       was stopped
   * - Array at commit dc68c49
     - SIGNOFF PASS, 210.17 mW, setup +6.1 ps, hold +4.6 ps, hold buffers
       3.58%. Flat timing 132 checks passed: setup +6.31 ps (+3.50 ps),
       hold at FF +2.30 ps (+1.80 ps), stream inputs +19.3 ps and outputs
       +29.1 ps at SS
     -

CI
--

``.ci/run`` on a fresh clone of commit 42268a2, alone on the machine, with
``CI=true`` and a copy of the shared limits beside the clone, exited 0
after 572 s: 76 steps passed in 9.5 minutes. CI lays out release 2.0 alone
(tile through routing and views in 3.8 minutes, the array behind it in 1.9
minutes), with the gates, early sign-off and equivalence proof of each
level, the 2.0 hand-off, scan, target, flat timing and spare checks, the
port comparison with release 1.4 and its fault run, and the function checks
of both levels with mutants and coverage. The array's function checks are
the longest step (8.2 minutes beside the layout). Releases 1.0 to 1.4 leave
CI's layout steps for the release run and keep their benches and RTL
checks.

::

    qpa_tile_20.final                        8    0:17    3:48     212  PASS
    qpa_array_20.final                       7    4:01    5:42     101  PASS
    qpa_array_20.function                    4    0:02    8:16     494  PASS
    checks.timing                            4    6:03    6:43      41  PASS
    total wall time 9.5 min (570 s) on 15 cores
    76 passed, 0 failed

An earlier CI run on commit 6a2eab3, beside other work, failed one step
(the placed tile at -11.7 ps) and passed the other 75 in 10.4 minutes.

Pictures
--------

.. image:: ../doc/images/qpa_tile_20_routed.png
   :width: 240

.. image:: ../doc/images/qpa_array_20_routed.png
   :width: 480

The routed tile and array of commit dc68c49.

What was not run
----------------

The mutants, coverage and gate-level runs are the sign-off command's, on
the tile's and the array's own configurations. The power breakdown by
group was run by hand (``make power-report``) and is not part of the
release run. The DRC deck ran on sampled windows of each die, as at every
release. 
