Power of release 1.1
====================

This record breaks down the power of release 1.1 at both levels and tries
each recovery measure on a copy of the routed databases. No design file
changed. The databases were rebuilt from commit aa742da on this machine
(``make final gds views LEVEL=qpa_tile``, ``make final gds LEVEL=qpa_array``
and ``make eco``, five minutes in all). The rebuilt tile and 1.0 top have
the checksums of ``runs/12-release-1.0.sha256`` (DEF, database, netlist
and SPEF), so they are the release's. The ECO's DEF has sha256
adab5e1a816c (first 12 digits). The reports come from ``make power-report`` and
``make power-gating`` at commit 4962880 and the measures from the scripts
in ``power/measures/`` at commit 02dd59a, all with the workload activity of the locked
testbench (5,530 cycles of 0.833 ns, 4,606.9 ns), the TT corner (0.7 V,
25 C) and the routed parasitics of each database.

Activity
--------

The workload runs on the routed netlists in the simulator, zero delay and
four-state, with the kit's cell models (``make power-activity``). The tile
run dumps all 14 copies inside the RTL top, and the array run simulates the
ECO's top netlist with the routed tile netlists. Each net gets its toggle
count and its high time over the whole run, the window that the sign-off
command uses. The sign-off command measures the same copy that is reported
here, ``north_row[0]``, which is the busiest. The 14 copies read 10.71 to
10.89 mW on their own activity, 151.15 mW together, against
14 x 10.887 = 152.42 mW.

How the array figure counts the tiles
-------------------------------------

The sign-off figure of the array (227.7 mW) is not a flat analysis. The
command times the top with the tiles' timing views, which carry no power,
and adds each ``qpa_tile`` instance at the power of the tile's own sign-off
run (10.773 mW). It also adds the ``[power] macro_mw`` figures of the locked
limits (5 mW for each 256x128 SRAM and 3 mW for each 256x64 SRAM, 36.0 mW
in all) to each SRAM instance, on top of the SRAM models' own Liberty power
(27.1 mW). The array figure therefore counts every SRAM twice. The report
below builds the array the same way, and lists the parts.

.. list-table:: Construction of the array figure, TT, workload
   :header-rows: 1

   * - Part
     - Sign-off (mW)
     - This analysis (mW)
   * - Top standard cells
     - 13.81
     - 13.98
   * - SRAMs by their Liberty models
     - 27.08
     - 27.09
   * - SRAMs by the specification's IR estimate
     - 36.00
     - 36.00
   * - 14 tiles at the tile's own figure
     - 150.82 (14 x 10.773)
     - 152.42 (14 x 10.887)
   * - Array
     - 227.7
     - 229.5

Agreement with sign-off
-----------------------

The array agrees within 0.79%. The tile reads 10.887 mW against 10.773 mW,
1.09% high, and the gap is all in switching power (4.417 against
4.289 mW). The sign-off command's own power item was run into a folder of
its own (``signoff run --only power``, 15 minutes, power_mw = 10.773), and
its parasitics and activity were swapped into this analysis one at a time:

.. list-table:: Tile at TT, by parasitics and activity
   :header-rows: 1

   * - Parasitics
     - Activity
     - Switching (mW)
     - Total (mW)
     - Against 10.77
   * - Routed database
     - This run (four-state)
     - 4.417
     - 10.887
     - +1.09%
   * - Sign-off's extraction
     - This run
     - 4.282
     - 10.753
     - −0.16%
   * - Routed database
     - Sign-off's (two-state)
     - 4.424
     - 10.908
     - +1.29%
   * - Sign-off's extraction
     - Sign-off's
     - 4.289
     - 10.774
     - +0.03%

The cause is the extraction. The routed database's SPEF holds 21.91 pF of
net capacitance and sign-off's 19.87 pF, from the same DEF and the same
``rcx_patterns.rules``. The layout tool's own ``extract_parasitics`` gives
the first, OpenROAD's gives the second. The four-state run leaves some nets
unknown early in the run, but its toggles are only 0.06% below the
two-state run's, and that moves the total the other way (−0.02 mW). With
OpenROAD's extraction at both levels the array reads 227.39 mW (−0.13%).
The tables below keep the routed databases' own parasitics, so they read
about 1% high in switching against sign-off.

Breakdown by group
------------------

The clock network holds the clock buffers and inverters, the clock nets'
switching power (which the tool charges to the driving buffer), the clock
gates, and the internal power of the registers' clock pins. The last is
found from a second analysis with every data net at rest and the clock nets
at their workload activity, and the rest of a register's power is under
registers.

.. list-table:: Power by group at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - Tile internal
     - Tile switching
     - Tile leakage
     - Tile total
     - Top internal
     - Top switching
     - Top leakage
     - Top total
   * - Clock buffers and inverters
     - 0.637
     - (in clock nets)
     - 0.0087
     - 0.646
     - 1.208
     - (in clock nets)
     - 0.0052
     - 1.213
   * - Clock nets
     -
     - 0.901
     -
     - 0.901
     -
     - 2.020
     -
     - 2.020
   * - Clock gates (23 in the tile, none at the top)
     - 0.020
     -
     - 0.00001
     - 0.020
     -
     -
     -
     - 0
   * - Register clock pins
     - 2.415
     -
     -
     - 2.415
     - 5.409
     -
     -
     - 5.409
   * - Registers apart from their clock pins
     - 1.477
     - 0.906
     - 0.0079
     - 2.391
     - 1.035
     - 0.710
     - 0.0015
     - 1.747
   * - Combinational logic
     - 1.712
     - 2.567
     - 0.0214
     - 4.301
     - 0.461
     - 2.648
     - 0.0113
     - 3.120
   * - of which setup-repair buffers
     - 0.060
     - 0.487
     - 0.0140
     - 0.561
     - 0.188
     - 0.917
     - 0.0054
     - 1.110
   * - Hold buffers
     - 0.171
     - 0.043
     - 0.0001
     - 0.214
     - 0.367
     - 0.105
     - 0.0002
     - 0.472
   * - SRAM macros (Liberty models)
     -
     -
     -
     - none
     - 25.859
     - 0.198
     - 1.0312
     - 27.088
   * - Level
     - 6.432
     - 4.417
     - 0.0382
     - 10.887
     - 34.34
     - 5.68
     - 1.049
     - 41.07

The top's analysis also charges 1.30 mW of switching to the tile instances,
for the top nets that the tiles' outputs drive. The array figure leaves it
out, because the tile's own figure already counts a 10 fF load on each
output. The tile's clock network takes 3.98 mW (37%) and the top's standard cells
8.64 mW of their 13.98 (62%), most of it at the registers' clock pins. The
top has no clock gate, and 3,965 registers take every edge.

Breakdown by unit
-----------------

A register, clock gate or named cell belongs to the module instance that
its name starts with. Every other cell goes to the unit that owns most of
the registers, clock gates, SRAM pins and outputs that it drives through
combinational logic, and a tie is settled on its fan-in. The decode unit
has no register and its outputs are mostly slices of the broadcast word, so
it has no cell of its own in the flat netlist. It is counted as the cells
whose whole fan-in is the broadcast register's instruction fields and the
``tile_id`` ports, which is a lower bound.

.. list-table:: Tile units at TT (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - of which clock pins
   * - Add pipeline (``u_add``)
     - 7,780
     - 2.978
     - 1.388
     - 0.0072
     - 4.373
     - 1.419
   * - Multiplier (``u_multiplier``)
     - 7,695
     - 1.451
     - 1.291
     - 0.0135
     - 2.756
     - 0.395
   * - Register file (``u_regfile``)
     - 2,620
     - 0.568
     - 0.260
     - 0.0042
     - 0.832
     - 0.141
   * - Reciprocal square root seed (``u_seed``)
     - 392
     - 0.005
     - 0.0001
     - 0.0003
     - 0.005
     - 0.003
   * - Decode (``u_decode``), lower bound
     - 285
     - 0.020
     - 0.126
     - 0.0015
     - 0.147
     -
   * - Broadcast register (``u_broadcast``)
     - 954
     - 0.515
     - 0.341
     - 0.0011
     - 0.857
     - 0.274
   * - Result chain (``u_result``)
     - 523
     - 0.245
     - 0.104
     - 0.0002
     - 0.349
     - 0.183
   * - Clock tree
     - 303
     - 0.637
     - 0.888
     - 0.0087
     - 1.534
     -
   * - Port buffers
     - 142
     - 0.013
     - 0.020
     - 0.0016
     - 0.034
     -

.. list-table:: Top units at TT (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - Total
     - of which clock pins
     - SRAMs (Liberty)
     - SRAMs (IR estimate)
   * - Sequencer (``u_sequencer``)
     - 2,790
     - 1.002
     - 0.855
     -
     -
   * - Program memory (``u_program_memory``)
     - 236
     - 0.392
     - 0.181
     - 6.722
     - 6.0
   * - Broadcast memory (``u_broadcast_memory``)
     - 1,044
     - 1.827
     - 0.746
     - 13.570
     - 20.0
   * - Collector (``u_collector``)
     - 1,317
     - 1.531
     - 0.957
     - 6.796
     - 10.0
   * - Stream input (``u_stream_in``)
     - 1,995
     - 2.065
     - 0.747
     -
     -
   * - Stream output (``u_stream_out``)
     - 3,078
     - 1.612
     - 1.079
     -
     -
   * - Control registers (``u_control_regs``)
     - 723
     - 0.104
     - 0.091
     -
     -
   * - Clock and reset (``u_clock_reset``)
     - 22
     - 0.016
     - 0.011
     -
     -
   * - Status hold (``u_status_hold``)
     - 448
     - 0.316
     - 0.200
     -
     -
   * - North and south bundle registers
     - 1,752
     - 1.858
     - 0.542
     -
     -
   * - Clock tree
     - 245
     - 3.231
     -
     -
     -
   * - Ports and cells that reach no unit
     - 428
     - 0.027
     -
     -
     -

The SRAMs' clock pins alone take 25.9 mW of their 27.1 mW by the Liberty
models, since those models give a fixed energy for each clock edge.

Activity behind it
------------------

.. list-table:: Tile clock gates, share of workload cycles enabled
   :header-rows: 1

   * - Gates
     - Registers
     - Enabled
   * - Add pipeline ranks 0 to 6 (7 gates)
     - 1,398
     - 74.2%
   * - Multiplier ranks 1 and 2 (operand expansion, accumulator)
     - 294
     - 74.1%
   * - Multiplier ranks 0, 3, 4 and 5 (operands, rounding, write-back)
     - 556
     - 9.3%
   * - Register file entries (8 gates)
     - 1,024
     - 9.3% (entry 4) to 10.4%
   * - Seed ranks 0 and 1
     - 60
     - 0%

.. list-table:: Toggle rate of the data nets, by the unit of the driver
   :header-rows: 1

   * - Tile unit
     - Nets
     - Toggles a net a cycle
     - Top unit
     - Nets
     - Toggles a net a cycle
   * - ``u_add``
     - 7,882
     - 0.277
     - ``u_stream_in``
     - 1,995
     - 0.402
   * - ``u_broadcast``
     - 954
     - 0.269
     - bundle registers
     - 1,752
     - 0.27 to 0.28
   * - ``u_multiplier``
     - 8,689
     - 0.223
     - ``u_broadcast_memory``
     - 1,556
     - 0.221
   * - ``u_regfile``
     - 2,612
     - 0.174
     - ``u_program_memory``
     - 364
     - 0.134
   * - ``u_result``
     - 523
     - 0.151
     - ``u_collector``
     - 1,573
     - 0.120
   * - ``u_decode``
     - 285
     - 0.097
     - ``u_status_hold``
     - 448
     - 0.064
   * - ``u_seed``
     - 390
     - 0.001
     - ``u_stream_out``
     - 3,079
     - 0.061
   * -
     -
     -
     - ``u_sequencer``
     - 2,805
     - 0.033
   * -
     -
     -
     - ``u_control_regs``
     - 723
     - 0.006

Registers that take every clock edge are counted below. A register holds in
a cycle in which its output does not toggle. The last column is what ideal
clock gates on single registers could save, the clock-pin power times the
held share.

.. list-table:: Free-running registers by unit, workload
   :header-rows: 1

   * - Unit
     - Registers
     - Held share
     - Clock pins (mW)
     - Clock pins x held (mW)
   * - Tile ``u_result``
     - 129
     - 84.8%
     - 0.183
     - 0.156
   * - Tile ``u_broadcast``
     - 194
     - 71.4%
     - 0.274
     - 0.197
   * - Tile ``u_add``, ``u_multiplier``, ``u_seed``
     - 19
     - 74.6% to 100%
     - 0.026
     - 0.023
   * - Top ``u_stream_out``
     - 807
     - 97.5%
     - 1.079
     - 1.051
   * - Top ``u_collector``
     - 686
     - 86.7%
     - 0.957
     - 0.830
   * - Top ``u_sequencer``
     - 607
     - 95.3%
     - 0.855
     - 0.816
   * - Top ``u_broadcast_memory``
     - 512
     - 81.3%
     - 0.746
     - 0.610
   * - Top ``u_stream_in``
     - 560
     - 57.1%
     - 0.747
     - 0.429
   * - Top bundle registers
     - 388
     - 71.4%
     - 0.542
     - 0.388
   * - Top ``u_status_hold``, ``u_program_memory``, ``u_control_regs``,
       ``u_clock_reset``
     - 405
     - 85.7% to 99.0%
     - 0.483
     - 0.469

The tile has 342 free-running registers (3,332 sit behind its 23 clock
gates) and the top 3,965. A clock gate stops a group of registers together,
so the clock gating estimate in the next section counts a group as held
only in the cycles in which none of its bits changes.

Idle and leakage
----------------

The testbench has no quiet stretch of 50 cycles or more before its first
kernel (the longest is 12 cycles). Idle is therefore estimated from the
last 65 cycles of the run (4,552.8 to 4,606.9 ns), after the last kernel
and the result drain, with both resets released and the clock running. The
testbench drives random data on ``s_axis_tdata`` with ``s_axis_tvalid`` at
0 in that window, so 2,932 top nets still toggle. Two bounds are taken from
the workload analysis with every data net at rest: every clock gate closed,
and every clock gate open.

.. list-table:: Idle at TT and leakage (mW)
   :header-rows: 1

   * - Case
     - Tile
     - Array
     - Kind
   * - Idle, last 65 cycles
     - 0.938
     - 87.44 (top cells 11.44, SRAMs 26.87 and 36.0, tiles 13.13)
     - estimate
   * - Idle, data at rest, gates closed
     - 0.899
     - 84.10
     - estimate
   * - Idle, data at rest, gates open
     - 8.587
     - 191.73
     - estimate
   * - Leakage at TT (0.7 V, 25 C)
     - 0.0382
     - 1.584
     - measured
   * - Leakage at FF (0.77 V, 0 C)
     - 0.0235
     - 1.372
     - measured, SRAMs at TT
   * - Leakage at SS (0.63 V, 100 C)
     - 0.276
     - 5.028
     - measured, SRAMs at TT

The kit's FF corner is at 0 C, so its leakage is below TT's, and the SS
corner gives the hot figure. The SRAM models have a TT view alone (1.031 mW
of leakage), which every corner keeps. The tile's views carry no power, so
the array's corner figures take the tile report's own figure at that corner.
For eight arrays the figures are eight times these (``doc/integration.rst``).

Recovery measures
-----------------

Each measure ran on a copy of a routed database in ``build/power/measures``
and was judged by the same analysis before and after: power at TT on the
workload activity, setup at SS and hold at FF and SS in both modes with
the copy's parasitics, and the slew, capacitance and fanout limits. A
change was kept only where setup stayed at or above the lower of the
release's slack and +5 ps, hold at or above the lower of the release's
slack and the hold repair margin (10 ps in the tile, 5 ps at the top), and
no new limit broke. Where wires changed, the touched nets were rerouted on
the copy and the whole copy extracted again before the figures below.
The analysis reads the release at +11.9 ps (tile) and +38.8 ps (top) of
setup and +7.7 ps and +5.4 ps of hold, against sign-off's +14.3, +46.9,
+7.9 and +5.7 ps, because it uses the routed databases' extraction.

Threshold raise
~~~~~~~~~~~~~~~

Every logic cell outside the clock network was raised one step (SLVT to
LVT, LVT to RVT) in order of its setup slack, and a second step from LVT
to RVT for former SLVT cells, in batches that were split wherever a rule
broke. The footprint does not change, so the routed parasitics stay valid
and no cell moves. In the tile, 380 cells went from SLVT to LVT, 451 from
SLVT to RVT and 3,426 from LVT to RVT, and 1,197 were kept back, every one
by SS setup. At the top, 1,562 cells were raised. The raise spends setup
down to the +5 ps floor at both levels, so it leaves no room for a later
ECO.

Downsizing
~~~~~~~~~~

Each logic cell with a smaller master of the same function and threshold
was tried at the next smaller drive, in order of setup slack. On the
release's wires the tile list saved 0.039 mW for 1,024 cells, but after
the touched nets were rerouted (with every other net held) a path with no
resized cell on it lost about 10 ps, because the new wires crowd their
neighbours. The resizes on or beside a failing path were taken back and the
rest routed again, for four rounds in the tile. A smaller cell fits its
old site, so only fillers were placed again and no cell moved. The first
run left the scan flops out, because synthesis bars them.
A second run let them go to a smaller drive as well (``FLOPS=1``), since
the release's repair left 498 SDFHx2 and 86 SDFHx4 flops in the tile. On
the release's wires it saved 0.099 mW in the tile and 0.28 mW at the top,
but the first routing left 83 shorts and spacing faults on M2, where held
wires crossed the smaller flops' pins. With the nets over each resized
flop rerouted as well, the rounds kept 160 tile resizes (20 of them flops)
and 672 at the top (136 flops), for 6 uW and 13 uW. Downsizing is worth
little on this design, because the rerouted wires cost about what the
smaller cells save.

Buffer removal
~~~~~~~~~~~~~~

Buffers and inverter pairs from setup and design repair, hold buffers with
hold slack to spare and synthesis inverter pairs were removed where the
joined net met every rule, first on estimated wires (the routed SPEF
sections of the joined nets merged) and then after routing. The port
buffers were kept, because the flow places one on every switching input
on purpose. In the tile, 271 repair buffers and inverter pairs, 161 hold
buffers and 10 synthesis pairs came out; at the top 1,050, 371 and 159. A
first top round failed FF hold at −4.2 ps on ``u_sequencer.last_address[5]``,
because the router dropped the detour wires of five removed hold buffers in
a chain. The second round left those 96 units alone and passed. Both
routed copies were proved equal to the RTL by ``tests/equivalence/prove.py``.

Clock tree
~~~~~~~~~~

The tree was rebuilt at clock tree synthesis on a copy of the placed
database, with the flow's repair after it, and routed. The base variant
reproduces the release's tree stage exactly (same DEF checksum) and its
routed power. LVT and RVT buffers in place of SLVT need 388 to 409 buffers,
arrive 40 to 90 ps later, miss setup at the clock gates' enables (−7.6 and
−41.1 ps) and add 234 to 627 hold buffers, so they cost 0.21 and 0.41 mW.
Smaller buffers (up to BUFx12f) with clusters of 48 sinks within 30 um
gave the best tile that holds every rule. Six control rebuilds, which
differ from the base by one sink or one micron, also "save" 0.00 to
0.22 mW (mean 0.13 mW) after routing, because the repair after each tree
sizes the flops differently (the release kept 498 SDFHx2 and 86 SDFHx4,
the rebuilds about 150 and 5). The tree's own share was taken by swapping
each tree into the release's repaired tree stage with no repair: 0.137 mW
for the best tile variant. At the top, the best variants save 0.47 to
0.73 mW after routing, but every one misses FF hold (2.95 to 4.28 ps
against 5 ps), as does a control rebuild, so each would need a further hold
repair. Every tree stayed within 650 ps of insertion (176 to 279 ps in the
tile) and 120 ps of skew (11 to 26 ps at the tile's registers).

Clock gating
~~~~~~~~~~~~

The RTL run of the workload (``make power-gating``) gives, for each group
of free-running registers, the share of cycles in which none of its bits
changes. A gate on a group would save that share of its registers'
clock-pin power and of the leaf buffers and nets that serve them, less the
power of an ICGx1 (1.41 uW, the mean of the tile's 23 gates on the
workload). Groups under 8 bits were left out, and a group gets one gate for
every 128 bits. The gates, their enable logic and the new branches of the
tree were not built, so these figures are an estimate of an RTL change.

.. list-table:: Clock gating estimate, largest groups
   :header-rows: 1

   * - Registers
     - Bits
     - Held
     - Clock pins and leaves (mW)
     - Saving (mW)
     - Setup slack into them now
   * - Tile ``u_result.out_data``
     - 128
     - 67.6%
     - 0.267
     - 0.179
     - +108 ps
   * - Tile ``u_broadcast.out_data`` and ``out_word``
     - 192
     - 23.8%
     - 0.394
     - 0.091
     - +127 ps
   * - Top ``u_stream_out.entry_data``
     - 768
     - 67.7%
     - 1.464
     - 0.983
     - +117 ps
   * - Top ``u_collector`` read, receive and write data
     - 640
     - 55.8% to 67.6%
     - 1.262
     - 0.785
     - +240 ps
   * - Top ``u_broadcast_memory.read_data``
     - 512
     - 23.8%
     - 1.065
     - 0.247
     - +496 ps
   * - Top ``u_sequencer.queue_word``
     - 192
     - 38.1%
     - 0.378
     - 0.141
     - +137 ps
   * - Top, 42 smaller groups
     - 1,209
     - 22.5% to 100%
     - 2.299
     - 1.022
     - +38.8 ps or more

In all, 3 gates in the tile (320 bits, 0.27 mW) and 59 at the top (49
groups, 3,321 bits, 3.18 mW) would save 6.95 mW in the array, for
0.8 um2 and 15.5 um2 of gates and their enable logic. An enable must reach
its gate ahead of the registers' clock by the delay of the new branch, and
the tile's present gate enables have +15.0 ps at worst. The top's enable
registers are built as a flop with a feedback multiplexer, which a gate
would also remove, and that saving is not counted. The held share is the
share of cycles with no change in value, which an RTL enable may not reach
(the stream input's registers load every cycle and change with the random
data while ``s_axis_tvalid`` is 0, so they show no held share at all).

Ranking
~~~~~~~

.. list-table:: Recovery measures, by their saving in the array
   :header-rows: 1

   * - Measure
     - Level
     - Saving (mW)
     - Share of level
     - Array (mW)
     - Share of array
     - Setup SS
     - Hold FF / SS
     - Cell area (um2)
     - Cells changed / moved
     - Vehicle
   * - Clock gating of free-running registers (estimate)
     - tile and top
     - 0.269 and 3.178
     - 2.5% and 23.0%
     - 6.95
     - 3.05%
     - not built
     - not built
     - +0.8 and +15.5 (gates alone)
     - 3 and 59 gates added
     - new base (RTL)
   * - Clock tree: buffers up to x12, clusters of 48 within 30 um
     - tile
     - 0.334 (tree alone 0.137)
     - 3.1%
     - 4.68 (1.92)
     - 2.06% (0.84%)
     - +22.0
     - +7.81 / +28.2
     - 3,226 to 3,253
     - 5,386 / 11,405
     - new base (tree)
   * - Threshold raise, then buffer removal (ECO combination)
     - tile and top
     - 0.161 and 0.270
     - 1.49% and 1.95%
     - 2.52
     - 1.11%
     - +5.06 and +5.05
     - +7.80 / +23.0 and +5.07 / +8.05
     - 3,192 and 2,269
     - 4,513 / 0 and 2,972 / 0
     - ECO
   * - Threshold raise
     - tile
     - 0.130
     - 1.21%
     - 1.83
     - 0.80%
     - +5.06
     - +7.80 / +28.1
     - unchanged
     - 4,257 / 0
     - ECO
   * - Buffer removal
     - tile
     - 0.038
     - 0.35%
     - 0.53
     - 0.23%
     - +9.39
     - +7.71 / +21.7
     - 3,226 to 3,184
     - 442 removed / 0
     - ECO
   * - Clock tree: buffers up to x12, clusters of 48
     - top
     - 0.473
     - 3.4%
     - 0.47
     - 0.21%
     - +56.8
     - +4.28 (fails, shift) / +6.59
     - 2,394 to 2,368
     - 2 new slew faults
     - new base (tree), needs hold repair
   * - Buffer removal
     - top
     - 0.224
     - 1.62%
     - 0.22
     - 0.10%
     - +10.35
     - +5.06 / +8.07
     - 2,394 to 2,261
     - 1,580 removed / 0
     - ECO
   * - Downsizing with flops
     - tile
     - 0.006
     - 0.05%
     - 0.08
     - 0.04%
     - +10.01
     - +7.71 / +24.6
     - 3,226 to 3,220
     - 160 / 0
     - ECO
   * - Threshold raise
     - top
     - 0.051
     - 0.37%
     - 0.05
     - 0.02%
     - +5.19
     - +5.43 / +7.68
     - unchanged
     - 1,562 / 0
     - ECO
   * - Downsizing
     - tile
     - 0.003
     - 0.03%
     - 0.04
     - 0.02%
     - +5.63
     - +7.73 / +24.2
     - 3,226 to 3,210
     - 362 / 0
     - ECO
   * - Downsizing
     - top
     - 0.038
     - 0.28%
     - 0.04
     - 0.02%
     - +13.74
     - +5.53 / +8.02
     - 2,394 to 2,370
     - 722 / 0
     - ECO
   * - Downsizing with flops
     - top
     - 0.013
     - 0.10%
     - 0.01
     - 0.01%
     - +14.14
     - +5.89 / +6.18
     - 2,394 to 2,374
     - 672 / 0
     - ECO
   * - Clock tree with LVT or RVT buffers
     - tile
     - −0.21 and −0.41
     -
     -
     -
     - −7.6 and −41.1 (fails)
     -
     - 3,293 and 3,345
     -
     - new base (tree)

ECO and new base
~~~~~~~~~~~~~~~~

An ECO on the 1.1 databases keeps the placement and the clock tree, so the
threshold raise, buffer removal and downsizing can go in one. The raise
and buffer removal were run together, the raise first and then buffer
removal on the raised copy, routed and extracted
(``power/measures/buffers_run.py --start`` on the raised copy, then
``power/measures/combined_figures.py``). The raised copies sit at the
setup floor, so the removal needs its setup guard at 0 ps rather than
3 ps, and the routed check then takes back what misses. The tile needed a
fourth round, because two removed buffers (``rebuffer1122`` and
``rebuffer1386``) had joined a net that couples to the side inputs of a
full adder on a path that the check does not trace. They were added by
hand to that round's exclusion list, so ``buffers_run.py`` alone does not
reproduce the tile's figure.

.. list-table:: Threshold raise, then buffer removal, against the release
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Saving (mW), and share of the level
     - 0.161 (1.49%)
     - 0.270 (1.95%)
   * - of which the raise and the removal after it
     - 0.130 and 0.030
     - 0.051 and 0.218
   * - The two measures apart, added
     - 0.168
     - 0.275
   * - Array (mW), and share
     - 2.25 (0.99%)
     - 0.27 (0.12%)
   * - Setup at SS (func)
     - +5.06 ps (release +12.7)
     - +5.05 ps (release +38.8)
   * - Hold at FF and SS (func)
     - +7.80 and +23.0 ps
     - +5.07 and +8.05 ps
   * - Cell area
     - 3,226 to 3,192 um2
     - 2,394 to 2,269 um2
   * - Cells raised, removed, moved
     - 4,157, 356, 0
     - 1,461, 1,511, 0

An ECO can be expected to reach about 2.5 mW, 1.1% of the array, and it
leaves no setup slack for a later ECO. Downsizing adds nothing measurable
on the raised copies (none in the tile, 3 uW at the top).

A new base reaches further. The clock gating estimate gives about 7 mW,
the tile's smaller clock tree 1.9 mW from the tree itself and up to 4.7 mW
with the repair that follows it, and a new base would repeat the ECO's
measures. These were not tried together, but their sum is 11 to 14 mW, 5
to 6% of the array. A repair that keeps the flops at their smallest drive
may be part of the tree's extra share, and is worth a run of its own.

The largest single item in the array figure is not a measure at all. The
36.0 mW of the SRAMs' IR estimate (16% of 227.7 mW) stands beside their
models' 27.1 mW, and what the real memories take decides the array's power
more than any measure here.

Scripts and their failures
--------------------------

``make power-report LEVEL=qpa_tile`` simulates the workload (four
minutes), analyses the level (one minute) and writes
``build/power/report/qpa_tile/workload.rst`` and ``.json``. ``CORNER=fast``
and ``CORNER=slow`` add the corner figures. It stops on a missing input.
With the activity file left out, and make told not to simulate it again,
it ended before any figure was written::

    $ make -o build/power/failure_demo/activity/qpa_tile/workload.tsv power-report LEVEL=qpa_tile POWER_THREADS=4 \
        POWER_ACTIVITY_DIR=build/power/failure_demo/activity POWER_REPORT_DIR=build/power/failure_demo/report
    Analysing the power of qpa_tile at typical
    Error: report.tcl, 24 power report: missing input build/power/failure_demo/activity/qpa_tile/workload.tsv
    make: *** [flow/power.mk:90: build/power/failure_demo/report/qpa_tile/workload.raw/done] Error 1

The clock gating estimate stops the same way on a missing register
activity (``gating estimate: error: missing
build/power/failure_demo/gating.json``, exit 1). The sign-off command's
power item on the tile, run into a folder of its own, gave::

    PASS  power        3 of 3 items passed, 894 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=10.773

Not measured
------------

- Glitches: the activity is zero delay, as the sign-off command's is.
- The SRAMs at any corner but TT, and any SRAM power but the models' and
  the specification's estimate.
- The clock gating estimate is not a layout. Its gates, enable logic and
  tree branches were not built, and the share of cycles held is taken from
  value changes at RTL, which an RTL enable may not reach.
- No measure's copy was signed off. Every measure's timing is the
  project's own analysis with the routed or extracted parasitics, and the
  top was timed with the tile's views, not flat. Only the buffer removal
  copies were proved equal to the RTL (``tests/equivalence/prove.py``, with
  ``scan_en`` at 0). Scan shift was not simulated on any copy.
- No clock tree variant at the top was given a further hold repair, so
  none of them is a result yet.
- The measures were combined only as the threshold raise with buffer
  removal, and with downsizing. The clock tree, the clock gating and the
  ECO measures were not tried together.
- The sign-off command ran its power item on the tile alone
  (``signoff run --only power``). Its other items did not run here.
