Release 1.2
===========

Release 1.2 is a low-power base of both levels, ``qpa_tile_lp`` and
``qpa_array_lp``, built again from RTL with the modules ``qpa_tile`` and
``qpa_array``. The power record of release 1.1
(``runs/16-power-release-1.1.rst``) gave the reasons: the SRAMs were clocked
on every edge, 3,965 top registers took every edge while most of them held,
and the tile's repair had left 498 SDFHx2 and 86 SDFHx4 flops. The new base
takes the measures that need RTL, clock tree and repair changes, and signs
off against the locked goals of 10.3 mW for the tile, 205.0 mW for the
array and +5 ps of setup at both levels, with every other limit release
1.0's.

``make signoff SIGNOFF_OPTIONS=--release`` ran on a fresh clone of commit
88496e5, with an empty ``build/`` and a copy of the locked limits beside
the clone, and exited 0 after 3,895 s (64.9 minutes). For its first 39
minutes a CI run on another clone shared the machine's 15 cores. The run
built both 1.2 levels from the RTL to GDS, signed off the tile while the
array was built and both were proved equal to their RTL, then signed off
the array, ran the project's checks, wrote and read back the views of
release 1.2 and showed damaged views rejected. Beside it, releases 1.0 and
1.1 were rebuilt and compared with their checksums, and the mutant proofs
of releases 1.0 and 1.2 ran. Each level's figures had been written to
``runs/signoff.csv`` by a sign-off run of its own on the same layout
(commits bf57114 and 88496e5), because the command does not take
``--record`` together with ``--release``. The layouts of the release run
equal those of those runs byte for byte (DEF checksums 951c78f4ba18 for the
tile and 458c9b9d1e12 for the array).

::

    SIGNOFF PASS qpa_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpa_array_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS qpa_tile: 6_final.def is equal to the RTL        (qpa_tile_lp)
    PASS qpa_array: 6_final.def is equal to the RTL       (qpa_array_lp)
    reset 21 passed, scan 9 + 5 + 13 passed, targets 2 + 5 passed, flat timing 44 passed, gating 24 + 42 passed
    hand-off 1.2: read back 12 passed, LEFs against release 1.0 4 passed, damaged views 9 rejected
    release 1.0 against its checksums: 40 passed, 0 failed (read back 12, LEFs 4)
    release 1.1 against its checksums: 40 passed, 0 failed (read back 12, LEFs 4)
    mutant proofs: 1.0 4 passed, 1.2 2 passed

The hold buffer count of this run's target check left out the 456 buffers
that pad the top's input port registers (5.39% of the top's cell area).
Commit 58c3ddc counts them, and the same databases then read 6.78%, under
the 7% limit. The tables below give the corrected figure.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.2
     - Top 1.2
     - Release 1.1 (tile, top)
   * - Power at TT, workload (goal)
     - 10.199 mW (10.3)
     - 197.15 mW (205.0)
     - 10.773 mW, 227.7 mW
   * - Setup at SS (goal)
     - +8.7 ps (+5)
     - +8.5 ps (+5)
     - +14.3 ps, +46.9 ps
   * - Hold, worst of SS and FF, both modes
     - +8.5 ps
     - +5.3 ps
     - +7.9 ps, +5.7 ps
   * - Setup in the shift mode, SS
     - +1,675 ps
     - +834 ps
     - +1,681 ps, +823 ps
   * - Die area (goal)
     - 4,771 um2 (4,800)
     - 93,294 um2 (93,600)
     - same outlines
   * - Cell area
     - 3,226 um2
     - 2,396 um2
     - 3,226 um2, 2,394 um2
   * - Placed cells
     - 20,928
     - 14,165, and 307,157 in the array
     - 20,694, 14,078
   * - Static IR drop on VDD (limit)
     - 0.32%, 2.2 mV (1.0%)
     - 1.31%, 9.1 mV (2.0%)
     - 0.52%, 1.94%
   * - Clock insertion at the level's registers, SS
     - 165 ps
     - 353 ps
     - 173 ps, 339 ps
   * - Port skew
     - 8.3 ps
     - 32.4 ps (shift), 7.8 ps (functional)
     - 12.0 ps, 21.2 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 30.5 ps
     - 30.4 ps
     -
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 100% and 95%
     - 96.7% and 100%, 96.7% and 95%
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 99.8%
     -
   * - DRC (windows)
     - 0 (36 of 50)
     - 0 (194 of 966)
     - same windows
   * - Sustained adds and multiplies
     - 98.51%
     - 98.51%
     - 98.51%

Both levels meet their power and setup goals. The tile's figure is
10.199 mW against 10.3 mW, 5.3% under release 1.1, and the array's
197.15 mW against 205.0 mW, 13.4% under. The array figure counts the top's
cells, each SRAM by its model and by the specification's IR estimate, and
each tile at the tile run's 10.199 mW.

Where the power went
--------------------

The power analysis of the routed databases (``make power-report``) runs
the locked workload on the routed netlists and charges every cell to a
group and a unit, as ``runs/16`` describes. Its figures use the layout
tool's parasitics and read about 1% above the sign-off command's, as in
release 1.1 (see `Extraction`_).

.. list-table:: Tile by group at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
     - Change
     - Measures behind the change
   * - Clock buffers, inverters and nets
     - 1.547
     - 1.400
     - -0.147
     - smaller clock tree
   * - Clock gates
     - 0.020
     - 0.021
     - +0.001
     - two new gates
   * - Register clock pins
     - 2.415
     - 2.187
     - -0.228
     - gates on the broadcast and result chain registers, flops at their
       smallest drive
   * - Registers apart from their clock pins
     - 2.391
     - 2.320
     - -0.071
     - gates (outputs that no longer toggle while held)
   * - Combinational logic
     - 4.301
     - 4.191
     - -0.110
     - threshold raise, and repair after the smaller tree
   * - Hold buffers
     - 0.214
     - 0.189
     - -0.025
     - repair after the smaller tree
   * - Tile
     - 10.887
     - 10.308
     - -0.579
     -

.. list-table:: Tile by unit at TT (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - Add pipeline
     - 4.373
     - 4.260
   * - Multiplier
     - 2.756
     - 2.665
   * - Register file
     - 0.832
     - 0.825
   * - Broadcast register (gated in 1.2)
     - 0.857
     - 0.774
   * - Result chain (gated in 1.2)
     - 0.349
     - 0.224
   * - Decode, lower bound
     - 0.147
     - 0.136
   * - Reciprocal square root seed
     - 0.005
     - 0.005
   * - Clock tree
     - 1.534
     - 1.386
   * - Port buffers
     - 0.034
     - 0.035

.. list-table:: Top by group at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
     - Change
     - Measures behind the change
   * - Clock buffers, inverters and nets
     - 3.233
     - 2.556
     - -0.677
     - gates (smaller branches behind them)
   * - Clock gates
     - 0
     - 0.036
     - +0.036
     - 28 new gates
   * - Register clock pins
     - 5.409
     - 3.145
     - -2.264
     - gates
   * - Registers apart from their clock pins
     - 1.747
     - 1.380
     - -0.367
     - gates, hold multiplexers removed
   * - Combinational logic
     - 3.120
     - 1.963
     - -1.157
     - threshold raise, hold multiplexers removed, less repair
   * - Hold buffers
     - 0.472
     - 0.616
     - +0.144
     - port padding for flat hold (G5)
   * - Top standard cells
     - 13.98
     - 9.70
     - -4.28
     -
   * - SRAMs by their Liberty models
     - 27.09
     - 8.79
     - -18.30
     - SRAM gates (clock pins 25.83 to 7.59)
   * - SRAMs by the specification's IR estimate
     - 36.00
     - 36.00
     - 0
     - a fixed figure per instance
   * - 14 tiles at the tile's figure
     - 152.42 (14 x 10.887)
     - 144.32 (14 x 10.308)
     - -8.10
     - the tile's measures
   * - Array
     - 229.49
     - 198.81
     - -30.68
     -

The array figure is built as the sign-off command builds it (``runs/16``):
the top's cells, each SRAM by its model and again by the IR estimate, and
each tile at the tile's own figure. Each SRAM is now clocked in the share of
cycles that its gate is open, and by the model every clock edge costs the
same energy, so the SRAMs' clock pins fall from 25.83 to 7.59 mW.

.. list-table:: SRAMs at TT (mW)
   :header-rows: 1

   * - SRAM
     - Cycles clocked
     - Clock pin, 1.1
     - Clock pin, 1.2
   * - Program 0 and 1
     - 78.7% and 4.1%
     - 3.23 each
     - 2.54 and 0.13
   * - Broadcast 0 and 1
     - 41.7% each
     - 3.23 each
     - 1.35 each
   * - Broadcast 2 and 3
     - 2.0% each
     - 3.23 each
     - 0.07 each
   * - Collector 0 and 1
     - 36.5% and 28.4%
     - 3.23 each
     - 1.18 and 0.92

.. list-table:: Top units at TT (mW)
   :header-rows: 1

   * - Unit
     - 1.1
     - 1.2
   * - Sequencer
     - 1.002
     - 0.731
   * - Program memory
     - 0.392
     - 0.235
   * - Broadcast memory
     - 1.827
     - 0.981
   * - Collector
     - 1.531
     - 0.855
   * - Stream input
     - 2.065
     - 1.665
   * - Stream output
     - 1.612
     - 0.878
   * - Control registers
     - 0.104
     - 0.105
   * - Clock and reset
     - 0.016
     - 0.016
   * - Status hold
     - 0.316
     - 0.111
   * - North and south bundle registers
     - 1.858
     - 1.589
   * - Clock tree
     - 3.231
     - 2.504

Idle and leakage
~~~~~~~~~~~~~~~~

Idle is again estimated from the last 65 cycles of the workload run, after
the last kernel and the drain, because the testbench has no quiet stretch
before its first kernel. With the SRAMs and most registers gated, an idle
array takes about half of release 1.1's.

.. list-table:: Idle at TT and leakage (mW), 1.1 beside 1.2
   :header-rows: 1

   * - Case
     - Tile 1.1
     - Tile 1.2
     - Array 1.1
     - Array 1.2
     - Kind
   * - Idle, last 65 cycles
     - 0.938
     - 0.222
     - 87.44
     - 44.72
     - estimate
   * - Idle, data at rest, gates closed
     - 0.899
     - 0.210
     - 84.10
     - 42.97
     - estimate
   * - Idle, data at rest, gates open
     - 8.587
     - 8.263
     - 191.73
     - 187.87
     - estimate
   * - Leakage at TT (0.7 V, 25 C)
     - 0.0382
     - 0.0182
     - 1.584
     - 1.298
     - measured
   * - Leakage at FF (0.77 V, 0 C)
     - 0.0235
     - 0.0115
     - 1.372
     - 1.199
     - measured, SRAMs at TT
   * - Leakage at SS (0.63 V, 100 C)
     - 0.276
     - 0.139
     - 5.028
     - 3.068
     - measured, SRAMs at TT

The array's idle figures count the SRAMs' 36.0 mW of IR estimate, which
no gate changes. The SRAM models give 1.031 mW of leakage at every corner.
The array's workload power at FF and SS is 245.0 and 169.6 mW.


Measures
--------

Clock gating
~~~~~~~~~~~~

The RTL adds a clock gate in each SRAM wrapper, enabled with the macro,
20 gates on the top's registers and 2 in each tile (`Clock gating` in
``doc/specification.rst``, ``lp/README.rst``). The gate check of
``make check-gating`` counted each gate's open cycles on the workload run
(5,526 cycles) and the last kernel (4,158 cycles):

.. list-table:: Share of cycles clocked, workload run and last kernel
   :header-rows: 1

   * - Gate
     - Run
     - Kernel
   * - Program SRAM 0 and 1
     - 78.8% and 4.1%
     - 98.5% and 0%
   * - Broadcast SRAMs 0 and 1, 2 and 3
     - 41.7% each, 2.0% each
     - 49.3% each, 0%
   * - Collector SRAMs 0 and 1
     - 36.5% and 28.4%
     - 43.4% and 37.0%
   * - Collector read, write and row gates
     - 32.4%, 32.4%, 16.2%
     - 37.4%, 43.1%, 21.6%
   * - Stream output entry
     - 32.4%
     - 37.3%
   * - Stream input header and write
     - 12.4% and 12.3%
     - 0%
   * - Sequencer position, pass, queue, launch and issue
     - 76.2% to 76.9%
     - 98.5% to 99.0%
   * - Counters (kernel, words, held, results)
     - 77.8%, 76.4%, 1.3%, 32.7%
     - 100%, 98.5%, 1.2%, 43.1%
   * - Status hold
     - 50.0%
     - 50.0%
   * - Bundle registers
     - 76.9%
     - 99.0%
   * - Tile broadcast register
     - 77.0%
     - 98.9%
   * - Tile result chain, columns 0 to 6
     - 32.5% down to 4.6%
     - 43.1% down to 6.2%

The first layouts showed that three groups of the plan cost more than they
saved. The stream input's beat registers (257 bits), behind a gate enabled
by ``s_axis_tvalid``, were clocked later than the input budget's reference
and took 1,071 hold buffers, and flat hold at FF missed by 2.5 ps at
``s_axis_tdata``. The program and broadcast read data registers (640 bits),
loaded in 98.5% of the kernel's cycles, took about 600 hold buffers behind
the SRAMs' early clock. With all three the top's hold buffers reached 8.05%
of its cell area against the 7% limit. The three groups stay on the free
clock, and the design review lists both cases (G5, G6).

The SRAM gate takes the place of the buffer that release 1.1 put at each
SRAM's clock pin on the early branch. The wrapper's ICGx1 drove the SRAM's
25 fF clock pin with 0.41 ns of slew at SS, which the sign-off command's
0.32 ns limit failed at all eight SRAMs, so the flow gives the gate the
drive of the buffer that it replaces (ICGx4). The SRAM model charges a
deselected edge in full, so the saving at the SRAMs is the model's. A real
memory saves what its own deselected-edge energy allows.

Clock tree and flop drive
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's tree is the one that ``runs/16`` found best: buffers up to
BUFx12f, clusters of 48 sinks within 30 um. With it the repair left far
fewer large flops, and a downsizing step after the tree takes the rest to
the smallest drive where setup allows. The repair on global routes sizes
most of them up again, so the step's own share is small.

.. list-table:: Tile flops by drive after routing
   :header-rows: 1

   * - Release
     - SDFHx1
     - SDFHx2
     - SDFHx3
     - SDFHx4
     - Register clock pins (mW)
     - Clock network (mW)
   * - 1.1
     - 3,079
     - 498
     - 11
     - 86
     - 2.415
     - 3.981
   * - 1.2
     - 3,529
     - 128
     - 8
     - 9
     - 2.187
     - 3.609

At the top the downsizing step took all 364 larger flops to x1 after the
tree, and the repair on global routes then resized 4,888 cells and added
5,228 buffers (490 um2), so the top keeps the drives that the tree's repair
gives. The top's tree is release 1.1's, with the SRAM gates on its early
branch.

Threshold raise
~~~~~~~~~~~~~~~

The final stage raises every SLVT and LVT cell one step, and former SLVT
cells a second, in batches ordered by setup slack, on the extracted wires of
the routed database. A batch stays where setup at SS in the functional and
the flow mode keeps 5 ps, hold at FF and SS keeps the level's margin in both
modes, and no slew, capacitance or fanout limit breaks. Clock cells and
clock gates stay. A raised cell keeps its footprint, so no wire changes.
Exclusions would live in ``flow/settings/raise_exclusions.tcl`` with a
reason each, and there are none. At the top the paths to the outputs keep
20 ps (see `Timing`_).

.. list-table:: Threshold raise
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Cells raised (SLVT to LVT, SLVT to RVT, LVT to RVT)
     - 4,508 (491, 806, 3,211)
     - 1,122 (41, 261, 820)
   * - Kept back by setup
     - 1,261
     - 47
   * - Setup at SS before and after (flow's extraction)
     - +25.6 and +5.05 ps
     - +59.4 and +5.5 ps
   * - Leakage at TT before and after
     - 36.9 and 18.2 uW
     - not measured apart
   * - Run time of the step
     - 470 s
     - about 45 s

Buffer removal and downsizing of logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither is a stage of the new base. On release 1.1 buffer removal saved
0.038 mW in the tile and 0.224 mW at the top, 0.3% of the array, and it
needs the touched nets rerouted with every other net held, where a removed
buffer on a path that the check did not trace cost the combined run two
exclusions by hand. Downsizing of logic saved under 0.01 mW, because the
rerouted wires cost what the smaller cells saved. The raise takes the
setup slack that either would have used.

Extraction
~~~~~~~~~~

On the 1.2 tile before the raise, the layout tool's extraction gave
21.805 pF of net capacitance and OpenROAD's, which the sign-off command
uses, 19.745 pF from the same DEF and rules (1.104 times), with setup at SS
of +26.5 and +34.6 ps and power at TT of 10.417 and 10.276 mW
(``make power-extraction``). The flow keeps its own extraction as a guard
band: it repairs and raises against the larger capacitance, so the raise's
5 ps floor in the flow reads +8.7 ps at sign-off in the tile, and the goal
of +5 ps holds without a margin of its own. The cost is the setup that the
guard band leaves unspent, about 3.6 ps in the tile, which the raise would
otherwise have turned into power.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check, on the 1.2 array
     - Result
   * - Flat timing, setup at SS
     - +5.05 ps (functional, inside a tile), +833.7 ps (shift)
   * - Flat timing, hold
     - +10.8 ps at SS and +5.50 ps at FF (functional), +29.1 ps and
       +5.50 ps (shift)
   * - Flat ``core_clk`` insertion and skew
     - 370.1 ps and 98.9 ps at SS, 242.9 ps and 79.1 ps at FF
   * - Flat ``cfg_clk`` insertion and skew
     - 362.7 ps and 7.8 ps at SS, 203.1 ps and 7.4 ps at FF
   * - Hold buffers, tile, top and whole array
     - 2.25%, 6.78% and 2.48% of cell area
   * - SLVT, tile, top and whole array
     - 3.1%, 2.8% and 3.1% of cells
   * - Neighbor nets straight across their channels
     - 3,972 of 3,972, channels of at most 1.89 um
   * - SRAM clock lead at the SRAM pins
     - 39.8 ps at FF, 54.6 ps at SS
   * - Scan shift
     - 8 tile chains of 459 to 460 flops, 4 top chains of 990 to 991, and
       12 array chains of 990 to 6,433 flops
   * - Clock gating checks
     - 42 passed: 56 gates and 8 SRAMs in the 12 bench runs and a shift
       run; 24 reset checks with the gates closed
   * - Four-state reset, on the 1.2 RTL
     - 21 passed
   * - Tile placed utilization
     - 68.4%, over the flow's band of 63% to 68% (open)

The flat core_clk skew is 98.9 ps at SS against 78 ps in release 1.1,
because the SRAMs now lead through their gates and the gated branches
land later than the free ones.

How the base was closed
-----------------------

Each row is a build of the array on the 1.2 tile, judged at the stage
named, with the cause that the next row answers. Slack is the flow's own,
on its extraction, at SS for setup and the worse of SS and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Build
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Finding
   * - All planned gates, no raise, release 1.1's flow
     - +75.6
     - +5.1
     - 4.90%
     - Flat hold at FF -2.5 ps at ``s_axis_tdata``, where the top alone read
       +5.1 ps: gated top registers move the top's mean clock later than the
       array's, from which flat timing counts the port budgets
   * - Port padding to 16 ps, flop downsizing after the tree, raise
     - +5.4
     - +0.7 (SS)
     - 8.05%
     - 1,071 hold buffers on the gated beat registers and 613 on the gated
       read data, over the 7% limit
   * - Beat and program and broadcast read data back on the free clock
     - +5.1
     - +4.9
     - 5.44%
     - Cell area 2,828 um2: the top's flop downsizing sent the repair on
       global routes into 4,888 resizes and 5,228 buffers
   * - Top flops left at the repair's drive
     - +5.4
     - +5.8
     - 6.25%
     - Sign-off ``electrical``: 0.41 ns of slew at the SRAM gates' outputs
   * - SRAM gates at ICGx4 (first release build)
     - +5.1
     - +5.5
     - 6.35%
     - Flat setup at SS -4.6 ps at ``m_axis_tdata[176]`` and hold at FF
       -1.8 ps at ``s_axis_tdata[89]``: the repairs after the tree had taken
       the port padding back to +6.4 ps, and the raise spent the outputs'
       setup to the floor
   * - Port padding again after routing, outputs kept at 20 ps by the raise
     - +5.5
     - +5.5
     - 6.78%
     - Flat timing 44 of 44 passed (setup +5.05 ps, hold +5.50 ps)

The sign-off command's own ``--record`` run of the first release build
could not be combined with ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own"), so each level's figures
were recorded in a run of its own before the release run.

Layout
------

.. image:: ../doc/images/qpa_tile_lp_routed.png
   :width: 240

.. image:: ../doc/images/qpa_array_lp_routed.png
   :width: 480

The routed tile and array of release 1.2 (``make build/LEVEL/6_final.png``).
The outline, pins and floorplan are release 1.0's.

Sign-off report excerpts
------------------------

From the tile's run (``build/signoff/qpa_tile_lp``)::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 50 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    figures: ... cell_area_um2=3226.1 ... power_mw=10.199 period_ns=0.833 setup_slack_ns=0.008683 hold_slack_ns=0.008476

From the array's run (``build/signoff/qpa_array_lp``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  macros       15 of 15 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    figures: ... cell_area_um2=2395.6 ... power_mw=197.15 period_ns=0.833 setup_slack_ns=0.008462 hold_slack_ns=0.005339

CI
--

``.ci/run`` ran on a clean clone of commit 58c3ddc beside the release run
and passed 63 steps in 2,351 s (39.2 minutes). Five function checks with
mutants held 4 cores each for 10 to 14 minutes, and the 1.2 layout chain
(tile through the threshold raise 606 s, array 266 s) started only after
two of them ended, at 11:13. Commit 57b12ec starts that chain first and
runs the frozen releases' benches without their mutants and coverage,
which their release records hold. That plan was not timed before landing.

Not run or open
---------------

* The tile's placed utilization of 68.4% is over the flow's band of 63% to
  68% and stands in ``signoff/pending``. The outline is frozen, and the
  placement repair of the 1.2 netlist added 666 buffers where 1.0's added
  241. No run tried a lighter repair at placement.
* The top's mean clock lands later than the array's because the tree
  builder balances the gated branches coarsely. The port padding and the
  raise's 20 ps on the outputs answer it, at 456 hold buffers and 6.78% of
  the top's cell area in hold buffers. A tree that balances the gated
  branches was not tried.
* Every SRAM figure rests on the kit's stand-in models, typical only, and
  the saving at the SRAMs is the models'.
* The idle figures are estimates from the end of the workload run.
* The tile's flop downsizing is undone in part by the repair on global
  routes, and at the top it is off. Buffer removal and downsizing of logic
  are not stages.
* The raise leaves no setup above the goal for a later ECO: +8.7 ps in the
  tile and +8.5 ps at the top at sign-off, of which 5 ps is the goal.
* No gate-level simulation with delays, no capture pattern for the scan
  chains, and no full-die DRC.
* The locked testbench passes with no transfer when its case folder is
  missing. ``make lp-sources`` makes that folder, and the gating checks
  stop on a run without beats.
