Floorplan, clocking and power
=============================

The array is a long rectangle. The top region with its eight SRAMs stands at
the west end, where every port is, and the 14 tiles stand east of it in two
rows of seven. The bundle runs east through each row and the results run
west, so every tile-to-tile net crosses a narrow channel straight. The
sizes below are derived from the first placements (``runs/``), and the
flow recomputes them from its settings (``flow/floorplan.py``).

Element tile
------------

The tile is tall and narrow, so that its feedthroughs are short and its 331
pins a side fit on one layer.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Placed cell area
     - 3,079 um2
     - first placement, after repair and legalization
   * - Core
     - 48.0 x 96.1 um (889 sites x 356 rows)
     - 3,079 um2 at a 67% target, 48 um wide, rows rounded up to an even
       count
   * - Die
     - 49.1 x 97.2 um
     - core plus a 0.54 um margin
   * - Utilization, placed
     - 67.2%
     - limit 68%
   * - Edge pins
     - 331 west, 331 east, on M4
     - 194 bundle, 129 result chain and 8 scan pins a side, 0.288 um (six
       M4 tracks) apart
   * - South pins
     - 7, on M5
     - ``core_clk``, ``scan_en``, ``scan_mode``, ``tile_id[3:0]``

Every west pin lies at exactly the same height as its east partner
(``bc_in_*`` with ``bc_out_*``, ``rc_out_*`` with ``rc_in_*`` and the scan
pairs), so a net between neighbors is one straight M4 wire across the
channel. Only M4 carries edge pins: a south-row tile is mirrored about the x
axis, and no placement of a mirrored copy puts both its M4 and its M6 pins
on the top's tracks.

The tile's port budget splits the period of a feedthrough between the two
tiles and the channel: 40% (333 ps) inside the driving tile, 20% (167 ps)
for the channel and 40% inside the receiving tile. Each edge port therefore
sees 60% of the period outside the tile. Every bundle and result bit leaves
a register directly and enters one directly, so the inside share is mostly
clock-to-output and wire.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Die
     - 457.1 x 204.1 um
     - two tile rows and the middle channel high; the top region and seven
       tile columns wide
   * - Middle channel
     - 8.6 um
     - clock trunk, ``scan_en``, ``scan_mode`` and the identity ties
   * - Channels between tiles
     - 1.9 um
     - limit 10 um
   * - Top region
     - 96.3 x 203.0 um
     - (9,831 um2 of SRAM + 2,050 um2 of cells) at a 61% target
   * - Utilization of the top region, placed
     - 60.8%
     - limit 62%
   * - Logic channels between SRAM columns
     - 9.7 um each
     - the spare width shared by weight between the strips and channels

The eight SRAMs stand in four columns of two, stacked about the middle
channel. From west to east the columns hold the broadcast memory (placed
MY, pins facing east), the broadcast memory (R0, pins facing west), the
result collector (MY) and the microcode memory (R0), so each pair faces a
logic channel. The broadcast memory is nearest the stream input, and the
collector and microcode memory are next to the sequencer and the first
tiles. The north row is placed R0 and the south row MX, so both rows face
the middle channel with their south edges. A strip at the east end holds the
scan turn-arounds and the ties on the last tiles' result inputs.

Every port of the array is on the west edge, with ``core_clk`` level with
the middle channel.

Scan chains
-----------

From release 1.3 each tile's 3,674 scan flops form twelve chains of 306 or
307 flops. Six run east, from ``scan_in_e[5:0]`` on the west edge to
``scan_out_e[5:0]`` on the east edge, and six run west, from
``scan_in_w[5:0]`` to ``scan_out_w[5:0]``. Array chain *k* (0 to 5 in the
north row, 6 to 11 in the south row) uses tile chain *j* = *k* mod 6:

#. It enters at ``scan_in[k]`` on the west edge, which drives
   ``scan_in_e[j]`` of the west-most tile of the row, as in the RTL.
#. It runs east through east chain *j* of all seven tiles.
#. It turns at the east end, where the last tile's ``scan_out_e[j]``
   drives its own ``scan_in_w[j]`` across the strip at the east end.
#. It runs back west through west chain *j* of every tile and leaves the
   west-most tile's ``scan_out_w[j]``.
#. It passes its share of the top region's flops, and a buffer beside the
   last flop of the share drives ``scan_out[k]``.

The share follows the tiles rather than leading into them, so that every
tile input keeps the net that the RTL gives it. The sign-off equivalence
compares the macros' inputs with the synthesized netlist, and with the
share ahead of the tiles 12 of the tiles' 5,772 inputs differed.

The stitch orders the top region's 3,961 flops by their placement into
twelve bands of equal count, one for each chain, and each band runs from
the tile pin that feeds it towards the west edge (``scan_tile_exits`` in
``flow/settings/qpa_array_13.tcl``). It writes each chain's order into
``scan_chains.txt`` of the level's build folder. Every array chain then holds
the same number of tile flops to within seven, so the top's share sets the
balance.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.2
     - Release 1.3
     - Derivation
   * - Tile chains
     - 8, of 459 or 460 flops
     - 12, of 306 or 307 flops
     - 3,674 tile flops over the chains
   * - Top flops in each array chain
     - none in chains 0 to 7, 990 or 991 in chains 8 to 11
     - 330 or 331 at the tail of every chain
     - 3,961 top flops over the chains that take them
   * - Array chains
     - 6,426 or 6,433 (chains 0 to 7), 990 or 991 (8 to 11)
     - 4,614 to 4,621
     - top share plus 14 tile chains
   * - Longest chain over the mean
     - +39.4%
     - +0.1%
     - mean 4,616.4 (55,397 flops in 12 chains), aim 5%
   * - Shift cycles of one pattern
     - 6,434
     - 4,622
     - longest chain plus one capture cycle

The pins of tile chains 4 and 5 sit on the free M4 track midway between
two pins of release 1.0, 0.144 um from each, so every 1.0 pin keeps its
place and the tile has 335 edge pins a side. The east chains take
y = 32.640 and 64.608 um and the west chains y = 32.928 and 64.896 um, with
each west pin level with its east partner. The array's ports do not change.

Clocking
--------

``core_clk`` enters at the west edge and runs along the middle channel as a
trunk to the south-edge clock pins of the tiles. The insertion budget from
the array's clock pin is 650 ps to any flip-flop, split as about 200 ps
inside a tile and at most about 400 ps for the top trunk. The top region's
branches are delayed to match the tiles. Skew must stay within 120 ps.

The ``cfg_clk`` divider is clocked from an early point of the trunk, so that
the divider, its scan bypass and the ``cfg_clk`` tree bring the control
registers within about 50 ps of the core flip-flops, inside the 765 ps that
the limits allow through the divider.

The SRAM inputs need about 50 ps of hold at every corner. The SRAM clock
pins are placed on an early branch, about 60 ps ahead at FF, so that the
976 SRAM inputs do not each need several hold buffers. Their setup keeps
over 300 ps of slack, and their read paths gain the same time. In release
1.2 each SRAM's own clock gate (an ICGx4) stands at its clock pin in place
of the buffer there, and the branch ahead of the gates is lengthened until
the lead at the SRAM pins is within bound (39.8 ps at FF and 54.6 ps at SS
in ``runs/17-release-1.2.rst``).

The port budgets count from the top's own mean clock arrival in the top's
timing and from the array's in flat timing, so the top's registers must
land with the tiles' registers. In release 1.2 they landed 9.4 ps later at
FF and 7.5 ps later at SS, so the top padded its input port registers to
16 ps of hold (456 buffers) and kept 20 ps of setup on the paths to its
outputs. The routed 1.2 top shows the gated branches level with the free
ones on average (377.0 against 374.0 ps at SS, late), so the offset lay
between the top's registers and the tiles' clock pins, which the tree
builder balances on the tiles' timing views.

From release 1.3 the tree is checked and set in three places:

* The tile clock pins. After the tree and the early branches, each tile's
  clock pin must reach the top's mean arrival less the tile's own mean
  insertion (154 ps at SS). A pin that is short by more than half a stage
  gets BUFx2 stages of about 28 ps at SS in the middle channel. On one
  1.3 tree the builder left the two tiles of the second column 30 ps early.
  On the released tree every pin was within half a stage, and none was
  added.
* The gates. The 20 top gates stay RVT, as the RTL has them. Swapping them
  to the buffers' SLVT moved the gated branches earlier at SS, the builder
  rebalanced around them, and flat timing then missed output setup by
  7.7 ps and input hold by 3.1 ps.
* Hold at the input ports. Each stream input bit goes straight to its beat
  register, and with the 5% derates on about 215 ps of insertion at FF the
  bit needs some 30 ps more than its wire even with its register at the
  mean. Buffer chains gave that at five buffers a bit, 1,251 of the 1.2
  top's 1,961 hold buffers. From 1.3 the top's hold repair takes the kit's
  hold delay cells (``HB1xp67`` to ``HB4xp67``), which give more delay for
  their area. An early branch for the beat registers was tried and moved
  the chains onto the write registers behind them.

On the routed 1.3 levels the top's registers land 0.3 ps after the tiles'
at FF and 3.3 ps before them at SS, without port padding or an output
setup floor. ``make clock-report`` gives the arrival by kind of branch:

.. list-table:: Clock arrival by kind of branch, routed top (ps)
   :header-rows: 1

   * - Kind
     - 1.2 at SS, late
     - 1.3 at SS, late
     - 1.2 at FF, early
     - 1.3 at FF, early
   * - Free registers
     - 374.0
     - 345.1
     - 216.6
     - 196.2
   * - Gated registers
     - 377.0
     - 354.6
     - 213.9
     - 195.6
   * - SRAM clock pins (early branch)
     - 298.5
     - 279.6
     - 162.2
     - 151.6
   * - Tile clock pins
     - 209.0
     - 197.1
     - 123.7
     - 115.4

The SRAMs lead the top's registers by 44 ps at FF in 1.3 (1.2: 53 ps),
inside their range of 30 to 60 ps.

Adjacent tiles sit on separate branches of the trunk. A feedthrough bit
must meet setup at SS and hold at FF between them, so the skew between
neighboring tiles is the figure to watch in the flat timing.

Power
-----

Each tile has M1 and M2 rails, M5 and M6 straps 5.4 um apart, and its
supply pins on M6. The top has M7 straps 10.8 um apart that reach down to
the tiles and the top region, and M8 and M9 straps 21.6 um apart for power
only. The array is fed at its M9 straps.

The 3% static drop is shared as 1.0% inside a tile and 2.0% from the
array's pins to the tile pins, since the two drops add. For IR analysis each
256x128 SRAM draws 5 mW and each 256x64 SRAM 3 mW.

Spare cells
-----------

Release 1.3 carries groups of spare cells in both levels, so that a later
fix can change logic with metal alone. The scan stitching stage makes them
after the chains are built (``flow/spares.tcl``), where a level's settings
ask for them under "Spare cells". Every spare is named
``spare_gNN_K`` (group NN, cell K), is placed FIXED on the grid below, and
has its inputs tied low through the TIELO of its own group and its outputs
unconnected. The stage writes ``build/LEVEL/spares.txt``, which lists each
spare with its master, position, orientation and the net of each input.

.. list-table:: Cells of one group
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use in a fix
   * - ``TIELOx1``
     - 1
     - drives the group's tie net, ``spare_gNN_tie``
   * - ``INVx2``
     - 2
     - inversions, or a select inverter for a mux
   * - ``BUFx2``
     - 1
     - a repeater, or a hold delay on a path with setup to spare
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating and decode terms
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - and-or terms; ``AO22x1`` with an ``INVx2`` on the select is a 2:1 mux
   * - ``XOR2x2``
     - 1
     - a compare or parity bit
   * - ``SDFHx1``
     - 1
     - a register on ``core_clk``
   * - ``ICGx1``
     - 1, top only
     - a clock gate, its clock pin tied low with its enables

The kit has no 2:1 mux cell, so the AO22 with an inverter takes its place.
The drives are those that repair itself uses for logic with a few loads,
since the ``xp`` sizes are barred from repair (``dont_use_cells``). The
release 1.1 fix took an INVx1, an OR4x1 and an AO32x1. The two inverters
are x2, so that a fix can drive a net of about the spare distance, and the
XOR2x2 is the smaller of the kit's two XOR2 cells. Every spare is RVT,
which keeps their leakage at 0.13 uW a tile and leaves them out of the
threshold raise, which only takes SLVT and LVT cells up.

The spare distance D is 20 um: every standard cell of the tile core and of
the top region has a whole group within 20 um (Manhattan, cell centre to
the farthest member of the group). It follows from the release 1.1 fix,
whose three cells made 11 connections of 0.9 to 53.2 um (median 17 um) and
lay within a box of 24.7 x 32.4 um. A spare within D of the place that a
new cell would take adds at most about one median connection to each of
its nets.

In the tile the groups stand on a grid of 16 um each way, which leaves
room for the group's own size and for the nudge that takes a group off the
tap column. The top region is cut up by the SRAMs, so a group stands every
27 um along the middle channel, and the stage adds groups one at a time
where they reach the most free sites still out of reach
(``spare_cover``), until every site is within D less 1.5 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Tile
     - Top level
   * - Groups
     - 18, a grid of 3 x 6 at 16.0 um
     - 61: 12 along the channel, 49 added for reach
   * - Group
     - 13 cells, 3.40 x 0.54 um in two rows
     - 14 cells, 3.40 x 0.54 um in two rows
   * - Spare cells and area
     - 234 cells, 27.6 um2
     - 854 cells, 109.4 um2
   * - Share of the routed level
     - 1.15% of 20,337 standard cells, 0.86% of 3,187 um2 of cells
     - 6.36% of 13,432 standard cells, 4.6% of 2,385 um2 of cells
   * - Placed utilization with the spares (without)
     - 67.5% (66.9%) of the core
     - 61.1% (60.6%) of the top region
   * - Worst reach
     - 17.8 um
     - 19.4 um, and 38.0 um in the pin-side strips
   * - Power of the spares at TT on the workload
     - 83 uW: 26 uW in the flops' clock pins, 54 uW in the tree cells
       that drive only spares; 0.13 uW leakage
     - 279 uW: 89 uW in the clock pins, 177 uW in the tree cells that
       drive only spares; 0.53 uW leakage

The figures are those of the released layouts (``runs/18-release-1.3.rst``).
The routed tile fills 69.1% of its core with cells, 68.5% without the
spares.

The count follows from the reach rather than from the fixes expected. A
fix of the size of release 1.1's takes three or four cells of one group,
so the tile's 18 groups and the top's 61 allow for far more fixes than a
metal-only round is likely to hold.

Groups keep 4.32 um from every pin of the level and from the tiles' pins
at the top, and 2.16 um from the SRAM pins, which leaves room for a group in
the middle of a channel between two SRAMs whose pins face each other. The
rows beside the tile's edge pins, with a pin every 0.288 um, hold the port
buffers and the pins' escapes, and the rows of the middle channel beside
the tiles' south pins carry the clock trunk and the test controls. No group
fits in the strips of rows along the SRAMs beside the array's ports (1 um
wide) and beside the first tiles' west pins (4 um wide), so their cells are
held to 40 um, a group past the end of the SRAM. The strip east of the last
tiles holds only the ties of their unused inputs and has no group.

A spare gate adds its own delay and up to D of wire to a path: an RVT
NAND2x1 takes 35 to 53 ps at SS for 3 to 6 fF, against 28 to 43 ps for
LVT. The threshold raise leaves the worst paths of both levels at its 5 ps
floor, so a spare can serve a path with about 50 ps of setup slack or more,
such as the control and configuration logic, and not one of the paths near
the floor. A spare flop is clocked by ``core_clk`` through the tree, with
its scan enable, scan input and data tied low. It is on no scan chain, and
a flop that a fix takes stays off the chains unless the fix stitches it.

Metal-only fix of release 1.4
-----------------------------

Release 1.4 answers SLVERR for unlisted AXI4-Lite addresses and reads ``ID``
revision 3, and it is made in the routed 1.3 array in metal and vias alone.
No cell is added, removed, resized or moved, fillers and taps included, and
the tile is 1.3's. The new logic is built from the top's spare cells by the
stage of ``flow/eco_14.mk``:

#. The patched RTL is synthesized as the 1.3 array was. Its netlist and the
   routed 1.3 netlist are simulated with the same values on every register,
   port and macro output, and each 12-bit address register also runs
   through all 4,096 of its values, since random values almost never hit
   one address. The endpoints whose values differ are the change.
#. Each changed cone is taken over from the patched netlist down to routed
   nets that carry the same values, once from any such net and once from
   register and port outputs alone. Synthesis remaps both onto the spare
   groups' masters and the smaller result is kept. All cones together are
   remapped as one netlist as well, and kept where that is smaller. Where
   the new next state of a routed register only adds cases to its old one,
   as the ``ID`` bit does, the old next state joined with a product of up
   to three routed nets is tried first, with nets that depend only on the
   read address, its valid and the control reset.
#. Each cell goes to the nearest free spare that can serve it, and moves
   and swaps then shorten the new nets. A group's complex cells stand in
   for the simple ones, with the inputs that they do not need left on the
   group's tie-low net (table below), at a cost of 4 um against the cell's
   own master, so that a gate whose own master is taken nearby need not
   go to a far group.
#. The slew of every net that gains a pin is estimated from its driver's
   Liberty table at SS: its old capacitance from the 1.3 extraction, the
   new pins, and 0.25 fF/um of wire over 1.5 times the new connections'
   rectilinear length, with 15% added for the wire's resistance. A net
   above 220 ps is repeated by the free buffer, XOR2 or AO22 spare that
   lowers the worse of its two halves most, and that spare takes the loads
   nearer to it than to the net's source. The worst net is served first,
   until none is above 220 ps or no spare lowers it.
#. The spares are rewired in the routed database. Each net that loses a pin
   loses only the wire on that pin, and a via that stood on it leaves its
   upper metal as a patch, so that the wire above keeps its shape. A tie
   net of a group that gave up spares runs over their pins and is routed
   again whole, on M1 to M4.
#. Each new connection to a routed net is routed from its new pins to the
   nearest old pin whose own wire leaves it clear, with that pin's branch
   left out of the task and every other wire held. The new wire is then
   spliced into the net beside its old wire, which stays as it was. New
   nets are routed whole. Routing is limited to M1 to M4, so V4 and the
   layers above keep their 1.3 masks. A connection whose new wire crowds
   its own net's old wire is routed again with its cuts kept clear of the
   old ones, and then to its next anchor.
#. The result is checked against the router's rules, extracted and timed,
   and the stage fails on any slew, load or fanout violation of a net whose
   pins changed. The masks are compared with 1.3's layer by layer.

The two response codes are ``cfg_clk`` registers on spare scan flops.
Each flop's clock pin leaves its ``core_clk`` leaf for the ``cfg_clk`` leaf
of the nearest control register, and in the shift mode the bypass mux puts
it on ``core_clk`` with every other ``cfg_clk`` register. Its scan enable
joins the ``scan_en`` net of that register. It is stitched at the tail of a
top share: its scan input takes the share's last flop and its output
drives the chain's scan-out buffer. The stage takes the chain whose last
flop lies nearest, among those that reach their port through the scan-out
buffer alone and are shorter than the longest, counted with their tile
chains. A hold delay cell on the way out would put some 160 ps behind the
taken flop, and a longest chain would make every pattern one shift cycle
longer. Chains ``scan_out[1]`` and ``scan_out[7]`` grow from 4,614 to
4,615 flops, and a pattern still takes 4,622 shift cycles.

.. list-table:: Spares that stand in for another master
   :header-rows: 1

   * - Role
     - Spare
     - Wiring (other inputs on the tie-low net)
   * - ``INVx2``
     - ``AOI22x1``, ``OAI22x1``, ``NOR2x1``
     - A1 = A2 = A; A1 = B1 = A; A = A
   * - ``BUFx2``
     - ``XOR2x2``, ``AO22x1``
     - A = A; A1 = A2 = A
   * - ``NAND2x1``
     - ``AOI22x1``
     - A1 = A, A2 = B
   * - ``NOR2x1``
     - ``OAI22x1``
     - A1 = B1 = A, A2 = B2 = B

The plan checks each wiring against the role's Liberty function, and every
input of every spare that it may take against the group's tie-low cell.



Speed grade of release 2.0
--------------------------

Release 2.0 keeps this floorplan, the scan chains, the spare cells and the
clock structure of release 1.3, and builds both levels at 769 ps. The
tile's feedthrough split stays at 40%, 20% and 40% of the period, so each
edge port sees 461 ps outside the tile. These settings differ from 1.3's,
each for a cause that a 2.0 run showed (``runs/21-trial-2.0.rst``,
``runs/22-release-2.0.rst``):

* Synthesis maps to LVT and RVT and takes SLVT where its leakage price of
  0.02 lets it, which keeps the placed tile at 67.8% of its core. The
  routed levels end at 4.9% (tile) and 3.7% (top) SLVT.
* The tile's hold repair uses the kit's hold delay cells, as the top's has
  since 1.3, from the clock tree on. They took the tile's hold buffers from
  0.218 to 0.064 mW at TT and from 2.4% to 1.3% of its cell area. The
  placement stages keep them barred, because placement repair took them as
  small buffers on setup paths.
* The tile's clock sinks are clustered within 40 um, not 30 um. Its
  registers lie wider apart at 769 ps, and with 30 um the tree took 236
  buffers where 1.3's took 203. With 40 um it takes 201.
* The tile's threshold raise stops at 3.5 ps of the flow's setup, because
  the sign-off command reads the 2.0 tile 3 to 3.5 ps higher. Sign-off reads
  +6.6 ps.
* The tiles' clock pins aim at the top's mean arrival less the 2.0 tile's
  own insertion, 161 ps at SS.
* The top's raise keeps 20 ps of its own setup on the paths to the
  outputs, because flat timing read them 12.2 ps lower than the top alone.
* The top's hold repair uses the two smaller hold delay cells. With all
  four, a ``cfg_clk`` register at a chain's tail took an HB3 and an HB4
  (204 ps at SS) in front of ``scan_out[4]``, which the slow and fast
  corners timed in one session asked for, and the path then missed setup
  to the port.

The tile's add pipeline no longer compares the element number of a move
with ``tile_id`` behind the broadcast register. The broadcast register
takes the match with the word, so that the enable of the add pipeline's
first clock gate starts at a register and not at the ``tile_id`` ports,
whose budget is that of every edge input.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty
     - 769 ps from release 2.0 (833 ps up to 1.4), both levels and flat
   * - Hold at SS and FF, 8 ps uncertainty
     - 0, both levels and flat
   * - Hold buffers
     - under 7% of cell area, each level and the whole
   * - SLVT
     - at most 25% of cells
   * - Layers
     - tile M1 to M6; top signals M1 to M7, M8 and M9 for power
