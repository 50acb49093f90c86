Design review
=============

The plan was reviewed twice before RTL work, against the requirements
alone. Each row gives a case that failed in the plan as first written, its
severity, the fix that the specification now carries, and the testbench run
(``+test=NAME`` of ``tb/qpa_array_tb.sv``) or flow run that covers it.
Runs are listed in ``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The sequencer held a result load with valid-low cycles while operations
       already issued kept their fixed write cycles. A multiply at word *n*, a
       result load at *n* + 1 and a seed at *n* + 3 with a hold of 6 cycles put
       the seed's write on top of the product's.
     - high
     - Latencies count steps. A held cycle freezes every execution stage, the
       multiplier and both write ports, and the result chain keeps moving.
     - ``backpressure``, ``random``
   * - O2
     - The kit's SRAM model ORs a write into the old word and loses read data
       after an idle cycle, so a reloaded program became the OR of two
       programs and a reused collector word turned 2.0 into infinity.
     - high
     - The project's own overwrite models stand in for the kit's in every
       simulation. Read data is used only in the cycle after the read, and a
       waiting consumer reads again.
     - ``reuse``
   * - O3
     - A divider cleared by reset stopped ``cfg_clk`` while the core was in
       reset, so the control synchronizer could not release.
     - high
     - The divider samples ``cfg_phase`` and has no reset.
     - ``reset_order``
   * - O4
     - A start could race the load of its own program or bank, losing an SRAM
       access.
     - medium
     - Loaded flags, a start that waits for them, and a header for a memory in
       use held until the kernel ends.
     - ``start``
   * - L1
     - The ``cfg_clk`` phase was chosen inside the block. In the wrong phase an
       AXI4-Lite input launched at the master's edge had 83 ps instead of
       916 ps.
     - high
     - ``cfg_clk`` is the input ``cfg_phase`` registered on ``core_clk``, and
       the chip clocks the master in the same phase.
     - ``reset_order``, SDC of ``qpa_array``
   * - L2
     - With both resets low at power-on, no control register saw a clock edge,
       so the AXI4-Lite ready outputs kept their power-up values.
     - high
     - As L1, ``cfg_clk`` runs through every reset.
     - ``reset_order``, four-state simulation after reset
   * - L3
     - A core reset in the middle of a 64-beat load made the next data beat a
       header.
     - high
     - ``core_rst_n`` is the ARESETn of both streams, so the NoC endpoints are
       reset with the block and a packet ends on both sides.
     - ``core_reset``
   * - L4
     - Back-pressure on the stream output changed results, from the same cause
       as O1.
     - medium
     - As O1.
     - ``backpressure``
   * - L5
     - Core-rate events were held in ``cfg_clk`` registers. An issue counter
       sampled on control edges counted 2,048 for 4,096 issues, and a start
       held two core cycles started twice.
     - medium
     - Counters and sticky status are core registers sampled by the read
       multiplexer, and each command is one core strobe.
     - ``counters``
   * - B1
     - The sizing rule could lower the element count, read as missing the
       throughput target.
     - high as raised, partly accepted
     - Throughput is stated per element. The count is set from placed cells.
     - ``runs/02-first-placement.rst``, ``runs/04-placement-14.rst``
   * - B2
     - Cores sized from synthesized area exceed 68% and 62% once placed.
     - medium
     - Utilization is measured on the placed design before the clock tree,
       and the outlines are derived from placed area.
     - ``flow/check_floorplan.py`` on each placed level
   * - B3
     - Hold repair on 976 SRAM inputs would break the 7% hold-buffer cap at the
       top.
     - medium
     - SRAM clock pins on an early branch, and the cap applied to each level.
     - ``tests/targets/check_targets.py`` on the routed top, and the hold
       ends listed by kind in the clock tree stage
       (``runs/11-hold-diagnosis.rst``: no SRAM pin needs padding)
   * - B4
     - ``cfg_clk`` flip-flops would land about 230 ps after the core
       flip-flops.
     - medium
     - The divider is clocked from an early point of the trunk.
     - ``tests/timing/flat_timing.py`` on the routed levels
   * - B5
     - Add stage 4 held a leading-zero count and a 7-level shifter, 709 ps
       against about 670 ps for logic in LVT.
     - medium
     - Six stages with the add and the leading-zero count in stages of their
       own, so no stage holds both a count and a wide shifter.
     - placed timing of ``qpa_tile`` at SS, ``runs/02-first-placement.rst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After one kernel on bank 0 its loaded flag stays set. A host sends new
       operands for bank 0 and then a start, the start arrives first and runs
       on the old operands, and polling the flag cannot tell old from new.
     - high
     - A fresh flag per program and bank, cleared when a kernel that uses the
       memory starts, and start commands that can require a fresh program or
       bank.
     - ``start``
   * - S2
     - Operations in flight at the end of a kernel froze in the pipeline and
       completed inside the next kernel, and result loads at the end of one
       kernel and the start of the next could break the spacing.
     - high
     - Each kernel ends with 12 valid no-operations and waits for every result
       before it is reported done.
     - ``spacing``
   * - S3
     - The asynchronous assertion of a synchronizer's output reached
       synchronous reset inputs of a running domain, so a captured address
       could clear while its valid bit stayed, sending a wrong command.
     - medium
     - Each synchronizer's output passes through two more registers of its
       clock, and the last one is the domain's reset, so assertion is
       synchronous too.
     - ``cfg_reset``, ``core_reset``, crossings check
   * - S4
     - The collector had no rule for switching its SRAMs. After 18 loads of 14
       results (21 of 12 in the plan as reviewed), the next load waited for
       room that never came.
     - high
     - A result set is one kernel's results. The filling SRAM switches when the
       other is empty and either a load waits for room or the kernel has
       ended, and ``tlast`` marks only a kernel's end.
     - ``reuse``
   * - S5
     - A product just below the smallest normal number could be flushed before
       or after rounding, and both readings met the plan.
     - medium
     - Results are rounded with the exponent unbounded and flushed only if the
       rounded magnitude is below 2\ :sup:`-16382`.
     - ``corners``, ``tests/model``, unit tests of the multiplier

Clock gating of release 1.2
---------------------------

The clock gating plan of release 1.2 (`Clock gating` in
:doc:`specification`) answers the power record of release 1.1
(``runs/16-power-release-1.1.rst``). It was worked through the cases below
before its RTL was written, and the first layouts of the new base added
G5 and G6.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate in front of an SRAM delays the SRAM's clock, which must lead
       the registers by 30 to 60 ps at FF, and its enable must settle before
       the early clock reaches the gate.
     - high
     - The SRAM's gate takes the place of the buffer at its clock pin on the
       early branch, and the branch is lengthened ahead of the gates until
       the lead at the SRAM pins is within bound.
     - the tree stage's branch report, sign-off ``slack``
   * - G2
     - A closed gate stops its registers' clock in scan shift, so a chain
       through them would not shift.
     - high
     - Every gate's test enable is ``scan_en``.
     - ``make check-gating`` (scan run), ``make check-scan``
   * - G3
     - A register that resets synchronously behind a gate that is closed
       in reset keeps its old value.
     - high
     - Every such gate's enable includes the core reset.
     - ``tests/gating/run_gating_reset.py``
   * - G4
     - A gate stuck open changes no output, so the bench cannot see it and
       its mutant survives.
     - medium
     - Each gate's enable is checked against its stated condition in every
       cycle of the bench's runs, and each SRAM's clock against its enable.
     - ``make check-gating``
   * - G5
     - The stream input's beat registers, which sample the ports in every
       cycle, were clocked later behind their gate than the input budget's
       reference: 1,071 hold buffers at ``s_axis_tdata`` and flat hold at FF
       of -2.5 ps.
     - high
     - The beat registers stay on the free clock, and the input ports'
       registers keep 8 ps more hold than the margin at the top.
     - flat timing (``make check-timing``)
   * - G6
     - The program and broadcast read data registers, behind gates and
       after the SRAMs' early clock, took about 600 hold buffers for a
       saving under 0.2 mW, because they load in 98.5% of kernel cycles.
     - medium
     - Both stay on the free clock. The collector's read data, loaded in a
       third of the cycles, keeps its gate.
     - hold buffer share (``make check-targets``)
   * - G7
     - The tile's layout mode timed ``scan_en`` at 1.2 GHz with the shift
       mode's 60% outside, and the placement repair times the gates' test
       enables against the gates' early clock. With the broadcast and
       result chain gates on that tree, the repair of release 1.2 put 763
       of its 877 repeaters on the ``scan_en`` tree, and the tile placed
       at 68.4% of its core.
     - medium
     - From release 1.3 the tile's layout mode gives ``scan_en`` 40% of the
       period outside, and the repair starts from the placed netlist
       without the global placement's buffers.
     - ``make repair-report``, ``make check-floorplan``

Scan chains of release 1.3
--------------------------

The scan plan of release 1.3 (`Scan chains` in :doc:`floorplan`) answers
the chain lengths of release 1.2. The cases below were worked through on
the first layouts of the production base.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Each 1.2 tile chain passed a lane of seven tiles (3,216 flops) and the
       top's 3,961 flops formed four chains of their own, so the longest
       chain held 6,433 flops against a mean of 4,616.4 (+39.4%). Spreading
       the top's flops alone cannot balance such chains.
     - medium
     - Twelve tile chains of 306 or 307 flops, and a share of 330 or 331 top
       flops at the tail of every array chain.
     - chain table of ``make handoff RELEASE=1.3``, which fails above 5%
   * - C2
     - A chain crosses the tile boundary where the west-most tile hands
       over to the top's share. The last tile flop and the first top flop
       hang on different branches of the trunk, so the shift path can miss
       hold at FF. A share stitched onto the wrong tile pin still shifts
       with the right length, and a share stitched ahead of the tiles
       changes the tiles' inputs, which the sign-off equivalence compares.
     - high
     - The share follows the tiles. The stitch stops when a tile pin that
       its exit names does not drive the scan output. The checks trace
       chain *k* through tile chain *k* mod 6 of the row, and flat timing
       times the paths from the tiles into the top in the shift mode at SS
       and FF.
     - ``make check-floorplan``, ``make check-scan``, ``make check-timing``
   * - C3
     - At the east end the last tile's ``scan_out_e[j]`` drives its own
       ``scan_in_w[j]``. A turn crossed onto another chain still shifts,
       because the walking one reaches the other chain's output after the
       right number of cycles. The shift simulation alone passed a top
       netlist with the turns of chains 2 and 3 swapped.
     - medium
     - Every chain must end at its own ``scan_out[k]`` and come back west
       through the same tile chain that it took east, in the trace of the
       netlist and in the floorplan check.
     - ``make check-scan`` (top and array cases), ``make check-floorplan``

Spare cells of release 1.3
--------------------------

The spare plan of release 1.3 (`Spare cells` in :doc:`floorplan`) was
worked through the cases below on the first placements of the production
base.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A group beside a tile's edge pins, a pin every 0.288 um on M4, takes
       the sites of the port buffers and the pins' escapes on M2 and M3, so
       that the router cannot reach some pins and the buffers land far from
       their ports.
     - high
     - Groups keep 4.32 um from every pin of the level, and at the top from
       the pins of the tiles and SRAMs too.
     - the spare stage's keep-outs, router rule check, ``make check-spares``
   * - P2
     - Groups in the channel-side rows of the top stand in the way of the
       clock trunk and the tiles' south-edge clock and test pins, and a
       group in the 3.3 um strip east of the last tiles takes the sites of
       the ties on their unused inputs.
     - medium
     - Channel groups stand in its middle rows and keep 4.32 um from the
       tiles' pins. The strips beside pins along the SRAMs have no group,
       and their cells are held to 40 um in place of 20. The east strip has
       no group and is left out of the reach, each by a setting with its
       reason.
     - placement of ``qpa_array_13``, ``make check-spares``
   * - P3
     - A spare flop in a chain lengthens it and holds a constant, and one
       that a fix takes is not shifted by scan. A dont_touch spare flop
       stops the tree builder.
     - medium
     - Spares are made after the stitch, and the floorplan check's rule on
       flops in no chain and the flat timing's count of unclocked flops skip
       them. Spare flops are left free for the tree and kept out of the
       flop downsizing. A fix that takes one stitches it or leaves it off
       the chains.
     - ``make check-spares`` (off the chains), ``make check-floorplan``

Clock tree of release 1.3
-------------------------

The tree plan of release 1.3 (`Clocking` in :doc:`floorplan`) was worked
through the cases below on the routed 1.2 top and on the first trees of the
production base. The figures come from ``make clock-report``, flat timing
and the flow's stage reports.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Flat timing counts the port budgets from the array's mean clock, in
       which the tiles' 51,688 registers weigh most. In 1.2 the top's
       registers landed 9.4 ps after the tiles' at FF and 7.5 ps after at
       SS, so flat timing read the input ports' hold and the outputs'
       setup short of the top's own figures, which 456 padding buffers and
       a 20 ps output floor covered.
     - high
     - The tile clock pins are checked against the top's mean less the
       tile's own insertion after the tree, and stages are added to a pin
       more than half a stage short. The routed 1.3 top lands 0.3 ps after
       the tiles at FF and 3.3 ps before them at SS, with neither padding
       nor floor.
     - flat timing (``make check-timing``), ``make clock-report``
   * - T2
     - A stream input bit goes from its port straight to its beat register
       with 0 ps of input delay at the minimum. With the 5% derates on
       about 215 ps of insertion at FF, each bit needs some 30 ps more than
       its wire even with its register at the mean, and buffer chains gave
       that at five buffers a bit (1,251 of the 1.2 top's 1,961 hold
       buffers).
     - medium
     - The top's hold repair takes the kit's hold delay cells. The 1.3 top
       holds 757 hold buffers, 2.45% of its cell area. An early branch for
       the beat registers moved the chains onto the write registers behind
       them and was taken out.
     - hold buffer share (``make check-targets``)
   * - T3
     - The flat skew runs from the SRAM clock pins, which lead the top's
       registers on their early branch, to the latest register of the
       array, so a late gated branch or a late tile widens it even where
       the top alone is balanced.
     - medium
     - The SRAM lead stays in its range of 30 to 60 ps at FF (44 ps in
       1.3), and the tiles are held to the top's mean. The flat skew at SS
       is 93.2 ps in 1.3 against 98.9 ps in 1.2.
     - flat timing (``make check-timing``)
   * - T4
     - The RTL's clock gates are RVT and the tree's buffers SLVT, so a
       gated branch that the builder balances at one corner comes late at
       the other: the 1.3 top's gated registers land 9.5 ps after its free
       ones at SS and 1.3 ps after at FF.
     - low
     - None. Gates swapped to SLVT before the tree came earlier at SS, the
       builder rebalanced around them, and flat timing then missed output
       setup by 7.7 ps and input hold by 3.1 ps. The gates stay RVT, and
       flat timing holds the result.
     - flat timing (``make check-timing``), ``make clock-report``

Metal-only revision of release 1.4
----------------------------------

The plan of release 1.4 (`Metal-only fix of release 1.4` in
:doc:`floorplan`) was worked through the cases below against the 1.3
sources, flow and checks, covering ordinary operation, resets and mode
changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A response code that loads the decode of its address whenever no
       response waits takes the unknown value of ``write_address`` or
       ``read_address``, which have no reset, from power-up to the first
       access. The RTL's ``case`` default turns it into SLVERR in
       simulation, so the code reads SLVERR with no response waiting.
     - high
     - Each code is 0 whenever no response waits and is loaded only in the
       cycle that makes its response (``write_now``, ``read_address_held``).
       The RTL patch is written the same way, so that equivalence pairs the
       taken flops with its registers.
     - ``make check-reset RELEASE=1.4``, which tests both codes for unknowns
       in every cycle and for OKAY whenever no response waits, on the RTL
       and on the routed top, and fails on the two variants in
       ``tests/cases/error_response_idle/``, as RTL and synthesized (``make
       check-reset-variant``); gate-level simulation of sign-off loads every
       cell model that the netlist uses
   * - R2
     - A 1.4 patch in ``eco/`` is applied by the 1.1 ECO to the 1.0
       sources, where it does not apply (revision 1 against 2), so the 1.1
       sources, its bench in CI and ``check-release-1.1`` fail. Applied to
       1.0 alone it would also lack the 1.2 and 1.3 patches.
     - high
     - The 1.4 patches stand in ``eco/1.4/`` and apply after ``eco/1.1-*``,
       ``lp/`` and ``prod/`` to a copy of their own (``make
       eco-14-sources``). The synthesis inputs of 1.1 are unchanged.
     - CI, which builds the 1.1, 1.2, 1.3 and 1.4 sources; ``make
       check-release-1.0`` to ``check-release-1.3`` in the release run
   * - R3
     - The two taken flops with their scan enable and scan input tied low
       are neither loaded nor observed by any pattern, so a decode output
       stuck at 0 behind them is untestable, against full scan. The
       floorplan check passes only because it skips the spare prefix.
     - medium
     - Each taken flop is stitched in metal at the tail of a top share,
       with its scan enable on the nearest ``scan_en`` net, its scan input
       from the share's last flop and its output to the chain's scan-out
       buffer. Two chains grow by one flop, which the 1.4 chain record and
       definition give.
     - ``make check-scan RELEASE=1.4`` through every chain of the 1.4
       netlist; the spare check with the taken flops off the 1.4 plan
   * - R4
     - Clock nets route on M4 and above, so a taken flop's clock and scan
       enable need M4 and M5 stubs with V3 and V4, and the 1.1 stage
       destroys and routes again the whole wire of each touched net, so a
       touched net's wire on M5 and above changes. Holding V4 and above
       then fails the frozen check.
     - medium
     - V4 and every layer above it are held, and M1 to M4 with V1 to V3 are
       free. The stage keeps the old wire of every touched net, trims only
       the pieces on pins that left it and adds the new connections, routed
       on M1 to M4, which reach a clock or scan enable net at its nearest
       old pin rather than on its M4 and M5 trunk. The tie wires of the
       groups that gave up spares are the only nets routed again whole, and
       they lie on M1 to M4.
     - the frozen check's ``layers`` in ``signoff/qpa_array_14.toml``; the
       masks file of the hand-off

Speed grade of release 2.0
--------------------------

Release 2.0 runs the function of release 1.4 at 1.3 GHz (769 ps) under the
level names ``qpa_tile_20`` and ``qpa_array_20`` (``speed/README.rst``).
Its plan was worked through the cases below against the 1.3 layouts, the
1.4 sources and the locked bench before any 2.0 layout. The trial figures
are in ``runs/21-trial-2.0.rst`` and the release figures in
``runs/22-release-2.0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The multiplier's accumulate loop, from ``x_significand`` through the
       Booth rows and the 11:2 compressor to ``acc_sum``, was the tile's
       worst placed path at +13.6 ps at 833 ps, and with the same cells it
       misses by about 50 ps at 769 ps. The plan split it with a register.
       The multiplier works in every step (start in step 0, iterations in
       1 to 8, the next start in 8, the add in 9, rounding in 10 and the
       write in 11), so a register in the loop moves the write to step 12,
       which the locked bench rejects. A carry-save rank of 262 flops
       (95.5 um2) would also take the tile from 67.5% to 69.6% of its fixed
       outline.
     - high
     - No register goes into the loop. It must close within its cycle by
       its structure and SLVT on its cone, shown at the trial synthesis
       before any layout. A new rank in the tile, of about 60 flops, is
       the last resort.
     - multiplier paths at SS in ``runs/21-trial-2.0.rst``, the locked
       bench (product written in step 11)
   * - S2
     - The plan scaled the array's whole 1.2 goal, 205.0 mW x 1.3/1.2 =
       222.0 mW, although 36.0 mW of it is the SRAMs' IR estimate, which
       does not change with the clock. That let the top's cells and SRAM
       models grow about 3 mW beyond the plan's own basis, and with every
       tile at its goal the array would reach only about 211.6 mW, so the
       goal checked little.
     - medium
     - The array's goal is the 36.0 mW as it is plus the other 169.0 mW
       scaled by 1.3/1.2, 219.1 mW, and it is locked. The tile keeps
       11.15 mW.
     - the power goals of ``signoff/qpa_array_20.toml`` and
       ``signoff/qpa_tile_20.toml``, power by level and unit in
       ``runs/22-release-2.0.rst``
   * - S3
     - Synthesis mapped no SLVT in the 1.x releases, yet the repair, the
       port buffers and the clock tree made 6% to 9% of the tile's cells
       SLVT at 833 ps. The plan gave synthesis 20%, which with about 9%
       more reaches 29%, so the repair stops at the 25% limit and leaves
       cells slower at a shorter period.
     - medium
     - Synthesis gets 25% less the share that the repair and the tree take
       at the 769 ps trial placement, about 15%. The trial reports both
       shares.
     - both shares in ``runs/21-trial-2.0.rst``, the SLVT share of ``make
       check-floorplan`` on the placed levels and of ``make
       check-targets`` on the routed ones
   * - S4
     - ``m_axis_tdata`` is an AND-OR of three 256-bit entries under the
       one-hot ``send_entry``. At 769 ps the path from ``send_entry[2]`` to
       ``m_axis_tdata[147]`` falls to about -33 ps, and the one from
       ``m_axis_tready`` to ``beats_reserved[0]`` to about -29 ps. An output
       register would close them, but a plain one sends every beat one
       cycle later, and the bench, which checks data and
       ``tlast`` at each handshake, still passes. A register that keeps
       every cycle puts ``m_axis_tready`` on 258 more selects, and its 258
       flops take 94 of the 176 um2 left in the top region.
     - medium
     - The output stays combinational from its entry registers.
       ``send_entry`` is replicated for each data slice, and
       ``beats_reserved`` computes both next values ahead of
       ``m_axis_tready``. Every bench case runs on the 1.4 and the 2.0 RTL,
       and every output port is compared cycle by cycle.
     - ``tests/cycles/compare_ports.py`` in CI (``make check-cycles``),
       shown failing on a variant with a registered stream output (``make
       check-cycles-faults``), and the flat paths to and from the stream
       ports in ``runs/22-release-2.0.rst``
   * - S5
     - The plan called release 2.0 a drop-in. With the same slot and NoC
       wires the budgets outside the array shrink by 30 ps (stream input),
       29 ps (stream output), 57 ps and 53 ps (AXI4-Lite input and
       output), so a chip path that arrived at 390 ps against 400 ps misses
       by 20 ps. Eight arrays also draw up to about 1,750 mW at the goals,
       against 1,640 mW.
     - medium
     - Only the outline, pins and supplies are claimed unchanged. The
       integration notes list the 2.0 port budgets and power as items that
       the chip must close again at 1.3 GHz.
     - `Changes in release 2.0` in :doc:`integration`, the SDC files of
       the 2.0 hand-off
