Release 1.3
===========

Release 1.3 is a production base of both levels, ``qpa_tile_13`` and
``qpa_array_13``, built again from RTL with the modules ``qpa_tile`` and
``qpa_array``. It answers what the record of release 1.2 left open for a
base that goes to masks: it has spare cells for metal-only fixes, a clock
tree whose top lands with its tiles without port padding, twelve scan
chains of equal length, a tile inside its placement band and a testbench
that fails on missing input. The function is release 1.2's, and ``ID``
reads revision 2 (0x5150_020E). The outline and every pin of the array are
release 1.0's, and the tile keeps every 1.0 pin and adds eight scan pins.

``make signoff SIGNOFF_OPTIONS=--release`` ran on a fresh clone of commit
439d8b1, with an empty ``build/`` and a copy of the locked limits beside
the clone, and exited 0 after 3,445 s (57.4 minutes) with nothing else
running on the machine. It built both 1.3 levels from the RTL to GDS,
signed off the tile while the array was built and both were proved equal
to their RTL, then signed off the array, ran the project's checks, wrote
and read back the 1.3 hand-off and showed damaged views rejected. Beside
it, releases 1.0, 1.1 and 1.2 were rebuilt and compared with their
checksums, and the mutant proofs of releases 1.0, 1.2 and 1.3 ran.
``runs/18-release-1.3.sha256`` holds the checksums of the 1.3 build files
and views, and ``make check-release-1.3`` compares a rebuild with them.

::

    SIGNOFF PASS qpa_tile_13: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS qpa_array_13: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS qpa_tile: 6_final.def is equal to the RTL        (qpa_tile_13)
    PASS qpa_array: 6_final.def is equal to the RTL       (qpa_array_13)
    reset 21 passed, scan 13 + 13 + 13 passed, targets 2 + 5 passed, flat timing 44 passed,
    gating 24 + 42 passed, bench inputs 8 passed
    hand-off 1.3: read back 12 passed, abstracts 6 passed, spares 7 + 7 passed, damaged views 9 rejected
    releases 1.0, 1.1 and 1.2 against their checksums: 40 passed, 0 failed each
    mutant proofs: 1.0 4 passed, 1.2 2 passed, 1.3 2 passed

Sign-off figures
----------------

Each level's figures were written to ``runs/signoff.csv`` by a sign-off run
of its own with ``--record`` (committed in f4eef1a for the tile and 582c251
for the array), because the command does not take ``--record`` together
with ``--release``. The release run rebuilt the same
layouts byte for byte (DEF checksums a05953e18f53 for the tile and
a7d20dad94f9 for the array).

::

    SIGNOFF PASS qpa_tile_13: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS qpa_array_13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.3
     - Top 1.3
     - Release 1.2 (tile, top)
   * - Power at TT, workload (goal)
     - 10.163 mW (10.3)
     - 196.30 mW (205.0)
     - 10.199 mW, 197.15 mW
   * - Setup at SS (goal)
     - +8.2 ps (+5)
     - +9.5 ps (+5)
     - +8.7 ps, +8.5 ps
   * - Hold, worst of SS and FF, both modes
     - +8.0 ps
     - +3.9 ps
     - +8.5 ps, +5.3 ps
   * - Die area (goal)
     - 4,771 um2 (4,800)
     - 93,294 um2 (93,600)
     - same outlines
   * - Cell area
     - 3,187 um2
     - 2,385 um2
     - 3,226 um2, 2,396 um2
   * - Placed cells
     - 20,339
     - 13,751, and 298,497 in the array
     - 20,928, 14,165
   * - Static IR drop, worst rail (limit)
     - 0.45%, 3.1 mV (1.0%)
     - 1.57%, 11.0 mV (2.0%)
     - 0.32%, 1.31%
   * - Clock insertion at the level's registers, SS
     - 160 ps
     - 329 ps
     - 165 ps, 353 ps
   * - Port skew
     - 9.6 ps
     - 24.4 ps
     - 8.3 ps, 32.4 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 32.6 ps
     - 28.5 ps
     - 30.5 ps, 30.4 ps
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 100% and 95%
     - the same
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 99.8%
     - the same
   * - Sustained adds and multiplies
     - 98.51%
     - 98.51%
     - 98.51%

The surviving mutants are those of 1.2 (the tile's rank 4 multiplier clock
gate, bit 8 of the collector's fill count), and ``make prove-mutants-1.3``
proves both harmless on the 1.3 sources.

Spare cells
-----------

Each level carries fixed groups of tied spare cells, all RVT, made after
the scan stitch (``Spare cells`` in ``doc/floorplan.rst``). A tile group
holds a TIELO, two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an
OAI22x1, an AO22x1 (the kit has no 2:1 mux), an XOR2x2 and an SDFHx1; a top
group adds an ICGx1. The reach D of 20 um comes from the cells and wire of
release 1.1's fix (three cells in a 24.7 by 32.4 um box, connections of 0.9
to 53.2 um, median 17 um).

.. list-table:: Spare cells of the routed levels
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Groups and cells
     - 18 groups on a 16 um grid, 234 cells
     - 61 groups (12 along the middle channel), 854 cells
   * - Share of the level's cells
     - 1.15% of 20,337
     - 6.36% of 13,432 standard cells
   * - Area
     - 27.6 um2, 0.86% of the cell area
     - 109.4 um2, 4.6% of the cell area
   * - Placed utilization with (without) the spares
     - 67.5% (66.9%)
     - 61.1% (60.6%)
   * - Worst reach of a cell to a whole group
     - 17.8 um (limit 20)
     - 19.4 um, and 38.0 um in the pin-side strips along the SRAMs (limit 40)
   * - Power at TT, workload, power analysis
     - 0.083 mW, 0.81% of the tile
     - 0.279 mW, 2.98% of the top's cells
   * - Leakage at TT
     - 0.13 uW
     - 0.53 uW

The spares of the whole array take 1.44 mW, 0.73% of the array figure.
Most of it is the spare flops' clock: their clock pins and the tree cells
that drive only them. The utilization without the spares subtracts their
area from the placed level.

``make check-spares`` passes on both routed levels (7 of 7 each), and
``make check-spares-faults`` shows it failing on a copy of each routed DEF
with one spare missing, moved, retyped, connected, untied and put on a
chain. The pictures are ``doc/images/qpa_tile_13_spares.png`` and
``doc/images/qpa_array_13_spares.png``. The hand-off lists every spare in
``qpa_tile_spares.csv`` and ``qpa_array_spares.csv``.

Clock tree
----------

The 1.2 record named the gated branches as the cause of the top's late
mean. The routed 1.2 top shows them level with the free ones on average,
and the offset lay between the top's registers and the tiles' (flat
timing, extracted): the top landed 9.4 ps after the tiles at FF and 7.5 ps
after them at SS. Most of the top's hold buffers sat elsewhere: 1,251 of
its 1,961 stood in front of the stream input's beat registers.

.. list-table:: Clock arrival by kind of branch, routed top (ps, make clock-report)
   :header-rows: 1

   * - Kind
     - 1.2 SS late
     - 1.3 SS late
     - 1.2 FF early
     - 1.3 FF early
   * - Free registers (1,035 in 1.2, 1,096 in 1.3)
     - 374.0
     - 345.1
     - 216.6
     - 196.2
   * - Gated registers (2,799)
     - 377.0
     - 354.6
     - 213.9
     - 195.6
   * - Registers behind the divider (131)
     - 381.3
     - 349.4
     - 185.7
     - 168.7
   * - SRAM clock pins (8)
     - 298.5
     - 279.6
     - 162.2
     - 151.6
   * - Tile clock pins (14)
     - 209.0
     - 197.1
     - 123.7
     - 115.4

.. list-table:: Top against tiles, flat timing
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Top's mean after the tiles' at FF, early
     - +9.4 ps
     - +0.3 ps
   * - Top's mean after the tiles' at SS, late
     - +7.5 ps
     - -3.3 ps
   * - Port padding after the tree and after routing
     - 456 buffers
     - none
   * - Setup floor on the paths to the outputs
     - 20 ps
     - none (the raise's 5 ps for every path)
   * - Top's hold buffers
     - 1,961, 162.4 um2, 6.78%
     - 757, 58.4 um2, 2.45%
   * - Flat insertion and skew of core_clk at SS
     - 370 ps and 98.9 ps
     - 345.7 ps and 93.2 ps
   * - SRAM lead at FF
     - 53 ps
     - 44 ps

Seven trees were built before the release, the first five on one 1.3
placement. Each row is the routed top with the flow's figures:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup
     - Hold
     - Hold buffers
     - Cell area
     - What it showed
   * - 1.2's settings (port padding 16 ps)
     - +5.53
     - +1.46
     - 1,846, 6.39%
     - 2,371.6
     - two tiles of the second column 30 ps early; flat output setup
       -14.4 ps without the 1.2 floor
   * - No padding, tile pins balanced
     - +5.06
     - +3.55
     - 1,931, 6.65%
     - 2,402.7
     - 1,321 hold buffers on the beat registers, padded on global routes
   * - Skew bound 25 ps in place of 40
     - +5.61
     - +5.08
     - 2,047, 6.72%
     - 2,501.5
     - a tighter tree costs 100 um2 and saves no hold buffer
   * - Beat registers on an early branch 24 ps ahead
     - +5.59
     - +4.55
     - 2,099, 6.84%
     - 2,539.2
     - the chains moved to the write registers behind them (664)
   * - Hold delay cells for hold repair
     - +5.76
     - +5.17
     - 947, 3.08%
     - 2,309.2
     - taken
   * - With the spares and the share at the chains' tails (released)
     - +5.13
     - +5.33
     - 757, 2.45%
     - 2,385.0
     - flat timing 44 of 44
   * - Gates swapped to SLVT before the tree
     - +5.32
     - +4.68
     - 829, 2.63%
     - 2,412.7
     - flat output setup -7.7 ps, input hold -3.1 ps, skew 101.7 ps;
       taken back

The tile pin step found every pin of the released tree within half a
stage of its target and added none. It stays because the first 1.3 tree
left two tiles 30 ps early.

Flat timing of the released layouts passes 44 of 44, with the worst
functional setup at +1.09 ps on ``m_axis_tdata[147]`` from
``u_stream_out.send_entry[2]`` at SS and the worst hold at +5.33 ps at FF:

::

    PASS setup all paths, SS func: +1.09 ps from u_stream_out.send_entry[2]$_DFFE_PP_/QN to m_axis_tdata[147]
    PASS hold all paths, FF func: +5.33 ps from s_axil_rready to u_control_regs.s_axil_rvalid$_DFF_P_/D
    PASS insertion delay of core_clk, SS func: 345.7 ps at u_sequencer.read_offset[3]$_DFFE_PP_/CLK over 55591 flip-flops, limit 650 ps
    PASS skew of core_clk, SS func: 93.2 ps, from 252.6 ps at u_program_memory.program_sram[0].u_sram.u_macro/clk, limit 120 ps
    PASS hold all paths, FF shift: +5.64 ps from u_north_bundle.out_word[14]$_DFF_P_/QN to u_sequencer.issue_word[14]$_DFF_P_/SI
    44 passed, 0 failed

Scan chains
-----------

.. list-table:: Chains traced from the routed netlists (tests/scan/chain_table.py)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Tile chains
     - 8 of 459 or 460
     - 12 of 306 or 307
   * - Top flops in each array chain
     - none in 0 to 7, 990 or 991 in 8 to 11
     - 330 or 331 at the tail of every chain
   * - Array chains
     - 990 to 6,433
     - 4,614 to 4,621
   * - Longest over the mean of 4,616.4
     - +39.4%
     - +0.1% (aim 5%)
   * - Shift cycles of one pattern
     - 6,434
     - 4,622

The first 1.3 stitch put the top's share at the head of each chain, ahead
of the west-most tile's scan input. The sign-off equivalence compares the
macros' inputs with the synthesized netlist, and failed on 12 of the
tiles' 5,772 inputs (``fail macros: ... south_row[0].u_south_tile/scan_in_e[0]``).
The share now follows the tiles, between the west-most tile's scan output
and the array's, and every tile input keeps its RTL net. ``make check-scan
RELEASE=1.3`` shifts a walking one and zero through the 12 tile chains, the
12 shares and the 12 array chains (13 of 13 each). Flat timing in the shift
mode passes at SS and FF, with the worst hold at +5.64 ps. The hand-off
holds the chain definition (``qpa_array_scan_chains.csv``) and fails above
5% of imbalance.

Tile placement
--------------

``make repair-report`` runs the placement repair again on a copy of each
level's scan-stitched placement and logs every buffer by net, limit and
unit. The 1.2 repair put 763 of its 877 inserted repeaters on the
``scan_en`` tree and took none out. The tile's layout mode timed
``scan_en`` at 1.2 GHz with the shift mode's 60% outside, the repair times
the gates' test enables against the gates' early clock, and 1.2 added two
gates on that tree (the worst end at the start was
``u_result.u_gate.u_icg/SE`` at -28.1 ps). From 1.3 the tile's layout mode
gives ``scan_en`` 40% outside and the repair starts from the placed netlist
without the global placement's buffers (review row G7).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
     - 1.3 before the fix, with spares
     - 1.3 released
   * - Buffers inserted and removed by the repair
     - 1,346 and 1,105
     - 877 and 211
     - 898 and 777
     - 363 and 476
   * - Of them on the scan_en tree, in and out
     - 543 and 209
     - 763 and 0
     - 299 and 133
     - 0
   * - Setup after detailed placement
     - +12.1 ps
     - +7.0 ps
     - +16.4 ps
     - +14.2 ps
   * - Placed utilization (band 63% to 68%)
     - 67.9%
     - 68.4%
     - 68.1%
     - 67.5%

The released column counts the global placement's 377 buffers taken out
and 363 put in by the repair (228 for slew, load and length, 19 for hold
and 116 for setup), with 99 taken out by the setup repair. The routed tile
fills 69.1% of its core with cells (68.5% without the spares). The
``signoff/pending`` row of the 1.2 tile's utilization is closed.

Power
-----

The power analysis (``make power-report``) reads about 1% above the
sign-off command. Against release 1.2 the array saves 0.51 mW of hold
buffers at the top and spends 0.28 mW on the top's spares and
0.083 mW on each tile's.

.. list-table:: Tile at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.2
     - 1.3
   * - Clock buffers, inverters and nets
     - 1.400
     - 1.307
   * - Clock gates
     - 0.021
     - 0.021
   * - Register clock pins
     - 2.187
     - 2.188
   * - Registers apart from their clock pins
     - 2.320
     - 2.303
   * - Combinational logic
     - 4.191
     - 4.203
   * - Hold buffers
     - 0.189
     - 0.168
   * - Spare cells
     -
     - 0.083
   * - Tile
     - 10.308
     - 10.272

.. list-table:: Array at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1.2
     - 1.3
   * - Top clock network
     - 5.737
     - 5.702
   * - Top registers apart from their clock pins
     - 1.380
     - 1.348
   * - Top combinational logic
     - 1.963
     - 1.907
   * - Top hold buffers
     - 0.616
     - 0.104
   * - Top spare cells
     -
     - 0.279
   * - SRAMs by their models and by the IR estimate
     - 44.792
     - 44.794
   * - 14 tiles
     - 144.317
     - 143.812
   * - Array
     - 198.806
     - 197.943

Leakage at SS is 0.129 mW in the tile (1.2: 0.139) and 2.93 mW in the array
(1.2: 3.07). Idle with the data at rest and the gates closed rises from
0.210 to 0.312 mW in the tile, since the spare flops' clock is never
gated.

Testbench
---------

``prod/1.3-input-checks-bench.patch`` changes the testbench alone. Before
it loads a run, the bench opens each of the three case files and reads one
character; it fails on a file that it cannot open and on one that yields
nothing, because ``$readmemh`` leaves the memory empty for a missing file.
It counts stream beats and AXI4-Lite address handshakes, which no reset
clears, and fails a run that ends with neither. ``make check-bench`` shows
it failing on a missing case file, on a folder in place of one and on a
run with no transfer, under Verilator and the simulator, and passing a
good run. Every run keeps 1.2's cycle counts and ``FIGURE`` lines (the
workload: 4,158 cycles, 98.51% of adds and multiplies). The diff:

::

    +  // Transfers of the run, never cleared by a reset
    +  int unsigned stream_beats = 0;
    +  int unsigned axil_accesses = 0;
       ...
           source_ptr++;
    +      stream_beats++;
       ...
             sink_ptr++;
    +        stream_beats++;
       ...
             aw_done = 1'b1;
    +        axil_accesses++;
       ...
             check_first_access(first_edge, cfg_edges_since_rise(cfg_cycle), "read address");
    +        axil_accesses++;
       ...
    +  task automatic check_input(input string path);
    +    int file;
    +    file = $fopen(path, "r");
    +    if (file == 0) begin
    +      fail($sformatf("cannot open %s", path));
    +    end else begin
    +      if ($fgetc(file) == -1) fail($sformatf("cannot read %s, or it is empty", path));
    +      $fclose(file);
    +    end
    +  endtask
       ...
    +    check_input({case_folder, "/script.hex"});
    +    check_input({case_folder, "/stream_in.hex"});
    +    check_input({case_folder, "/stream_out.hex"});
       ...
    +          if (stream_beats == 0 && axil_accesses == 0) fail("no stream beat and no AXI4-Lite access in the whole run");

CI
--

CI builds the layouts of release 1.3 only, with their gates, proofs,
early sign-off, checks and hand-off, runs the 1.3 function checks with
mutants and coverage, runs the benches of releases 1.0, 1.1 and 1.2 alone,
and every unit, model, gating, spare and bench-input test
(``python3 tests/run_all.py --list``). ``.ci/run`` ran on a fresh clone of
commit 95cb40f, with an empty ``build/`` and nothing else on the machine,
and exited 0 after 874 s: 56 steps passed in 14.5 minutes, against 39.2
minutes for the 63 steps of 1.2 beside its release run. The longest chain
is the tile's layout (6.5 minutes) and the array's behind it (3.1 minutes),
then the hand-off and the spare checks; the array's function checks with
their mutants take 10.1 minutes beside them.

::

    qpa_tile_13.final                        8    0:39    6:31     352  PASS
    qpa_array_13.function                    4    0:04   10:10     606  PASS
    qpa_array_13.final                       7    7:00    9:39     159  PASS
    checks.handoff                           4    9:50   11:44     114  PASS
    checks.bench                             4   13:54   14:28      34  PASS
    total wall time 14.5 min (868 s) on 15 cores
    56 passed, 0 failed

Layout
------

.. image:: ../doc/images/qpa_array_13_routed.png
   :width: 600

.. image:: ../doc/images/qpa_tile_13_routed.png
   :width: 300

Not run or open
---------------

* The flat output setup of +1.09 ps is the thinnest figure of the release.
  It is read on the flow's extraction, which the sign-off command's reads
  about 10% lower in capacitance.
* The top's spares take 6.4% of its cells, which the 20 um reach through
  the SRAM channels sets rather than the fixes expected. The cells in the
  pin-side strips along the SRAMs are held to 40 um.
* The spare flops' clock is never gated, so they cost 0.083 mW a tile in
  idle too.
* The spare gates are RVT and serve paths with about 50 ps of slack or
  more, not the paths that the threshold raise leaves at its 5 ps floor.
* The SRAM savings remain the models', and the SRAMs have a typical-only
  view, as in release 1.2.
