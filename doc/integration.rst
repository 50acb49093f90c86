Integration notes
=================

``qpa_array`` is a hardened block for the ASAP7 kit. It contains 14
element tiles (``qpa_tile``) in two rows of seven and a top region with the
sequencer and eight SRAMs at its west end. It runs on one clock,
``core_clk``, at 1.3 GHz from release 2.0 and at 1.2 GHz in releases 1.0
to 1.4, and talks to the chip over a 256-bit AXI4-Stream input, a 256-bit
AXI4-Stream output and an AXI4-Lite control port. These notes give what
you need to place eight arrays on the chip's NoC. The packet formats and
the register map are in :doc:`interface`.

Each figure below names the run record (under ``runs/``) or the document
that gives it. The sections after the release changes give the clocks,
budgets and figures of releases 1.0 to 1.4, and `Changes in release 2.0`_
gives those of release 2.0 where they differ.

Changes in release 2.0
----------------------

Release 2.0 is a speed grade of both levels, built again from RTL and run
at 1.3 GHz, for a chip whose memory pins run at 10.4 Gb/s. ``core_clk`` is
one eighth of that pin rate, and ``cfg_clk`` half of ``core_clk``. The
function is release 1.4's, cycle for cycle at every port, so a driver
written for 1.4 works unchanged. The levels are built as ``qpa_tile_20``
and ``qpa_array_20``, and their views still name the modules ``qpa_tile``
and ``qpa_array``.

The outline, the pins and the supply pins are unchanged, but the port
budgets are shorter and the array draws more power. Release 2.0 is
therefore no drop-in for a chip built around release 1.4, and you must
close your side of every port and your supply again at 1.3 GHz. Both
levels of release 2.0 give SIGNOFF PASS, and its release run passed. Its
trial is recorded in ``runs/21-trial-2.0.rst`` and its release run in
``runs/22-release-2.0.rst``.

Clocks of release 2.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Releases 1.0 to 1.4
     - Release 2.0
   * - ``core_clk``
     - 1.2 GHz (833 ps)
     - 1.3 GHz (769 ps)
   * - ``cfg_clk``, ``core_clk`` divided by two
     - 600 MHz (1,666 ps)
     - 650 MHz (1,538 ps)
   * - ``core_clk`` in the shift mode
     - 200 MHz (5 ns)
     - 200 MHz (5 ns)

Drive ``cfg_phase`` and clock the AXI4-Lite master as before (`Control
clock`_), now at 650 MHz. The bounds on the array's own clock are those of
release 1.0. Insertion is held within 650 ps, or 765 ps for the control
registers behind the divider, and skew within 120 ps in each clock. The flat
``core_clk`` insertion of the routed 2.0 array is 363.6 ps at SS, and its
skew 91.8 ps (``runs/22-release-2.0.rst``).

Port budgets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets outside the array are those of releases 1.0 to 1.4 scaled to
the shorter periods, by 769/833 on ``core_clk`` and by 1,538/1,666 on
``cfg_clk``, and rounded up to the ps. They count from the mean clock
arrival at the port registers as before (`Port timing`_), and the
minimum, drivers, loads, uncertainty and derates are unchanged.

.. list-table:: Functional mode, time outside the array, max
   :header-rows: 1
   :widths: 44 10 16 15 15

   * - Ports
     - Dir
     - Clock
     - 1.2 GHz
     - 1.3 GHz
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - in
     - ``core_clk``
     - 400 ps
     - 370 ps
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - out
     - ``core_clk``
     - 380 ps
     - 351 ps
   * - ``cfg_phase``
     - in
     - ``core_clk``
     - 400 ps
     - 370 ps
   * - ``s_axil_*`` inputs
     - in
     - ``cfg_clk``
     - 750 ps
     - 693 ps
   * - ``s_axil_*`` outputs
     - out
     - ``cfg_clk``
     - 700 ps
     - 647 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``core_clk``
     - 333.2 ps (40%)
     - 307.6 ps (40%)

The shift mode keeps its budgets of 2.0 ns, 40% of the 5 ns shift period.
The budgets come from ``constraints/qpa_array_20.sdc``, and the SDC files
of the 2.0 hand-off hold them as the timer holds them.

Each NoC and control path on your side loses 29 ps to 57 ps, so a path
that met release 1.4 can miss release 2.0. For example, a stream input
that reached the pin at 390 ps met the 400 ps budget and misses the
370 ps budget by 20 ps. Time every path to and from the array again with
the 2.0 SDC files or Liberty views, and close it before you take release
2.0.

On the array's side, the worst flat setup at SS is +19.3 ps on the paths
from the stream inputs and +29.1 ps on the paths to the stream outputs,
with the sign-off parasitics (+19.6 ps and +20.8 ps with the flow's
extraction). The stream output is still driven combinationally from
its entry registers, so every beat leaves in the same cycle as in release
1.4.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

The array's power goal keeps the 36.0 mW of the SRAMs' IR estimate as it
is, because that figure does not change with the clock, and scales the
other 169.0 mW of the 1.2 goal by 1.3/1.2. The tile's goal is the 1.2
goal of 10.3 mW scaled by 1.3/1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 14 26

   * - Case
     - One array
     - Eight arrays
     - Kind
     - Source
   * - Goal at TT on the workload, release 2.0
     - 219.1 mW
     - 1,752.8 mW
     - sign-off goal
     - ``signoff/qpa_array_20.toml``
   * - Goal at TT on the workload, releases 1.2 to 1.4
     - 205.0 mW
     - 1,640 mW
     - sign-off goal
     - ``signoff/qpa_array_14.toml``
   * - Workload at TT, sign-off figure, release 2.0
     - 210.17 mW
     - 1,681.4 mW
     - measured
     - ``runs/22-release-2.0.rst``

Budget your supply for the 2.0 goal of eight arrays, which leaves room
for a later revision. Each tile's goal is 11.15 mW, where that of releases 1.2 to
1.4 is 10.3 mW. The static IR shares are unchanged, 1.0% inside a tile
and 2.0% from the array's pins to the tile pins, and release 2.0 measures
0.34% and 1.12%.

Views and test of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads revision 4 (0x5150_040E), where release 1.4 reads
0x5150_030E, because the netlist and the scan chain definition are new.
Read bits 15:8 of ``ID`` to tell which release and which chain definition
apply to the array in hand.

``make handoff RELEASE=2.0`` writes the views into
``build/release-2.0/handoff``, with the same set of files as release 1.3
(`Hand-off views`_), the scan chain definition and the spare cell lists
included. There is no masks file and no list of taken spares, because
release 2.0 is not a metal-only change.

* The array's outline, its pins and their layers, order and shapes, and
  the supply pins are those of release 1.0, and the array's LEF equals
  1.0's byte for byte. Your floorplan and routing to the array need no
  change.
* The tile keeps the outline and pins of release 1.3.
* Take every view of both levels anew. The GDS, netlists, SPEF, Liberty
  views, the SDC files with their port budgets and the chain definition
  describe new layouts.
* Patterns made for release 1.3 or 1.4 are not valid for the new netlist
  and chains. Generate the 2.0 patterns from ``qpa_array/qpa_array_scan_chains.csv``
  of the 2.0 hand-off.
* Both levels carry spare cells as in release 1.3, all of them left for a
  later fix (`Using the spares`_).

Changes in release 1.4
----------------------

Release 1.4 is a metal-only revision of the routed 1.3 array, made from
its spare cells, with the 1.3 tile inside. Its one change of function is at
the AXI4-Lite control port, and a driver that uses only the listed
registers works on it unchanged.

* ``ID`` reads revision 3 (0x5150_030E), where release 1.3 reads
  0x5150_020E. Read bits 15:8 of ``ID`` to tell whether the array in hand
  answers unlisted addresses with an error.
* A read or write of an address that selects no register (0x01C, any
  address with bits 1:0 other than 0, and every address from 0x030 up) is
  answered SLVERR (``2'b10``) on ``s_axil_rresp`` or ``s_axil_bresp``.
  Nothing else changes for such an access. The read still returns 0 and
  the write is still dropped, with no effect on any register or on a
  running kernel. SLVERR therefore tells you that software used a wrong
  address, and there is nothing to recover in the array.
* Every listed address still answers OKAY, also for a write to a read-only
  register (ignored) and a read of ``COMMAND`` (0).
* Releases 1.3 and earlier answer OKAY to every access. A driver that
  probes the address map or reads a gap in it now gets SLVERR, which many
  interconnects pass on to the processor as a bus error.

The register map and the response table are in :doc:`interface`.

Layout and views of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.4 array is the routed 1.3 array in which spare cells of the top
region are connected by new wires. No cell is added, removed, moved or
resized, and the 14 tiles are the 1.3 tile. ``make handoff RELEASE=1.4``
writes the views into ``build/release-1.4/handoff``.

* The outline, the pins and their order and shapes, and the supply pins
  are those of release 1.0. The 1.4 hand-off fails unless the array's LEF
  equals release 1.3's byte for byte, so your floorplan and routing to the
  array need no change.
* The tile's views are release 1.3's. The hand-off fails unless the tile's
  GDS, netlists, SPEF, LEF, Liberty and SDC files and its spare list match
  the checksums of release 1.3 (``runs/18-release-1.3.sha256``).
  ``manifest.json`` names under ``kept`` every file that is unchanged from
  release 1.3.
* Take the array's GDS, netlists, SPEF, Liberty views and SDC files anew.
  Only the masks listed in the hand-off's masks file changed
  (``qpa_array/qpa_array_masks.csv``): M1 to M4 and V1 to V3. The base
  layers, V4, M5 and V5 to M9 are those of release 1.3 and can be reused.
* ``qpa_array/qpa_array_spares_taken.csv`` lists every spare cell that the
  change took, with its master, place, group, distance from the middle of
  the control registers and use. ``qpa_array_spares.csv`` lists the spares
  that are left for a later fix. Every spare of the tile is left.
* The two new response registers are spare flops, each stitched at the
  tail of one array chain. Chains 1 and 7 (``scan_in[1]`` to
  ``scan_out[1]``, ``scan_in[7]`` to ``scan_out[7]``) hold 4,615 flops,
  one more than in release 1.3, so their polarity is the opposite of 1.3's.
  The other ten keep their 1.3 lengths of 4,614 to 4,621 flops. One
  pattern still takes 4,622 shift cycles and one capture cycle, but
  patterns made for release 1.3 do not fit the two longer chains. Generate
  the 1.4 patterns from ``qpa_array/qpa_array_scan_chains.csv`` of the 1.4
  hand-off.

.. list-table:: Files of the 1.4 hand-off that are new or changed
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``qpa_array/qpa_array.gds``, ``.v``, ``.pg.v``, ``.spef``,
       ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``_func.sdc``,
       ``_shift.sdc``
     - Views of the changed array
   * - ``qpa_array/qpa_array_masks.csv``
     - Each metal and via layer of the kit with ``changed`` or
       ``unchanged`` against release 1.3, and the numbers of shapes removed
       and added
   * - ``qpa_array/qpa_array_spares_taken.csv``
     - The spares taken, as above
   * - ``qpa_array/qpa_array_spares.csv``
     - The spares left
   * - ``qpa_array/qpa_array_scan_chains.csv``, ``.txt``
     - The 1.4 chain definition and its summary

Changes in release 1.3
----------------------

Release 1.3 is a production base of both levels, built again from RTL on
the sources of release 1.2. Its scan chains are cut anew so that the
twelve array chains are of nearly equal length. Apart from the ``ID``
revision, its function is that of release 1.2.

* The array's outline, its pins and their layers, order and shapes, and
  the supply pins are those of release 1.0. The hand-off of release 1.3
  fails unless the array's LEF equals 1.0's byte for byte. Nothing at the
  array's ports changes.
* ``ID`` reads revision 2 (0x5150_020E), where releases 1.1 and 1.2 read
  0x5150_010E. Your tester or driver can read it to tell which chain
  definition applies to the array in hand.
* Every array chain now passes two tile chains of each tile in its row,
  one running east and one running west, and then a share of the top
  region's flops. The twelve chains hold 4,614 to 4,621 flops,
  where those of release 1.2 held 990 to 6,433 (``doc/floorplan.rst``).
  One pattern therefore takes 4,622 shift cycles in place of 6,434, about
  28% fewer. Patterns made for release 1.2 do not fit these chains.
* The hand-off adds the chain definition
  ``qpa_array/qpa_array_scan_chains.csv``, with every scan flop of every
  chain in shift order, and its summary ``qpa_array_scan_chains.txt``.
  Generate the array's patterns from it (`Test`_).
* Take every view of both levels anew. The netlists, SPEF, Liberty views
  and the port budgets in the SDC files describe new layouts.
* The tile's abstract adds the eight pins of its chains 4 and 5 on free
  tracks between its release 1.0 pins, which all keep their places. You
  need it only to read the array's netlist.

Changes in release 1.2
----------------------

Release 1.2 is a low-power base of both levels, built again from RTL. Its
function, the ``ID`` register (0x5150_010E) included, is that of release
1.1, and it is a drop-in for the chip.

* The array's outline, its pins and their layers, order and shapes, and
  the supply pins are those of release 1.0. The 1.2 array's LEF equals
  1.0's byte for byte, as does the tile's (``runs/17-release-1.2.rst``).
* Each SRAM is clocked only in the cycles in which it is selected, through
  a clock gate beside its clock pin, and 20 clock gates at the top and 2
  in each tile stop registers that hold. In scan shift every gate passes
  every edge, so the chains shift as before.
* Take every view of both levels anew. The netlists, SPEF, Liberty views
  and the port budgets in the SDC files describe new layouts.
* The tile's bundle and result chain ports show an undefined value while
  their valid bit is 0 (:doc:`interface`). Nothing at the array's ports
  changes.

Changes in release 1.1
----------------------

Release 1.1 is an ECO of release 1.0 on its routed database. Its one
functional change is the revision number in bits 15:8 of the ``ID``
register, so that software can tell the releases apart. ``ID`` reads
0x5150_010E, where release 1.0 reads 0x5150_000E. Nothing else of the
function changes, and the tile is the tile of release 1.0.

* The outline, the pins and their order, the supply pins and the clock
  tree are those of release 1.0. The array's LEF is unchanged
  (``runs/15-release-1.1.rst``).
* Take the new GDS, netlists, SPEF and Liberty views of the array. The ECO
  changed three gates in front of one ``s_axil_rdata`` register. The
  Liberty views were written again from the edited database, and every port
  figure in them was read back within its tolerance of the edited array's
  own timing. The SDC files are unchanged.
* The tile's views are those of release 1.0.

Outline and pins
----------------

The die is 457.056 x 204.120 um with its origin at the lower left corner.
Signals are routed on M1 to M7, and M8 and M9 carry only the supplies.

Every signal pin is on the west edge, on M4, as a 0.192 x 0.024 um
rectangle from x = 0 to x = 0.192 um. The pins below the middle of the
edge are 0.240 um (five M4 tracks) apart, and those from the middle up are
0.288 um (six tracks) apart. Within a bus the bits rise with the index,
except on the AXI4-Lite port, whose pins are sorted by name (so
``s_axil_araddr[10]`` follows ``s_axil_araddr[1]``). The positions below
are those of the routed DEF of ``runs/12-release-1.0.rst``, and the
hand-off views give every pin exactly.

.. list-table:: West edge pins, from south to north
   :header-rows: 1
   :widths: 44 8 8 20 20

   * - Ports
     - Dir
     - Pins
     - y of the first pin (um)
     - y of the last pin (um)
   * - ``m_axis_tdata[0]`` to ``m_axis_tdata[255]``
     - out
     - 256
     - 14.604
     - 75.804
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - out, out, in
     - 3
     - 76.044
     - 76.524
   * - ``s_axil_*``, all five channels
     - both
     - 106
     - 76.764
     - 101.964
   * - ``core_clk``
     - in
     - 1
     - 102.060
     -
   * - ``scan_en``, ``scan_mode``, ``cfg_phase``, ``core_rst_n``,
       ``cfg_rst_n``
     - in
     - 5
     - 102.348
     - 103.500
   * - ``scan_in[0]`` to ``scan_in[11]``
     - in
     - 12
     - 103.788
     - 106.956
   * - ``scan_out[0]`` to ``scan_out[11]``
     - out
     - 12
     - 107.244
     - 110.412
   * - ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``
     - in
     - 256
     - 110.700
     - 184.140
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - in, in, out
     - 3
     - 184.428
     - 185.004

``core_clk`` sits level with the array's middle channel, where its clock
trunk runs east between the two rows of tiles.

.. list-table:: Ports
   :header-rows: 1
   :widths: 34 8 12 46

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock
   * - ``core_rst_n``
     - in
     - (async)
     - Core domain reset, active low, and ARESETn of both streams
   * - ``cfg_rst_n``
     - in
     - (async)
     - Control domain reset, active low, and ARESETn of AXI4-Lite
   * - ``cfg_phase``
     - in
     - ``core_clk``
     - Phase of the chip's half-rate clock
   * - ``s_axis_tdata[255:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - in, in, in, out
     - ``core_clk``
     - Stream input (programs and broadcast data)
   * - ``m_axis_tdata[255:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - out, out, out, in
     - ``core_clk``
     - Stream output (results, two a beat)
   * - ``s_axil_*``
     - both
     - ``cfg_clk``
     - AXI4-Lite slave with 12-bit addresses and 32-bit data
   * - ``scan_en``
     - in
     - ``core_clk``
     - Scan shift enable
   * - ``scan_mode``
     - in
     - (static)
     - Test mode
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - ``core_clk``
     - Scan chains

Clocks
------

Drive ``core_clk`` from the chip's balanced tree at 1.2 GHz (833 ps). The
array's own insertion delay, from its clock pin to any flip-flop, is held
within 650 ps, and within 765 ps for the control registers, which are
reached through the ``cfg_clk`` divider. Skew within each clock is held
within 120 ps. Every array meets the same bounds, so the eight arrays
balance with each other.

The port budgets count from the mean clock arrival at the array's port
registers. Clock the NoC endpoint registers that face an array so that
their clock arrives with that mean. The port registers lie within 21.3 ps
of their mean at every corner (``runs/12-release-1.0.rst``).

.. list-table:: Clock insertion and skew
   :header-rows: 1
   :widths: 36 12 12 12 28

   * - Figure
     - SS
     - FF
     - Limit
     - Run
   * - ``core_clk`` insertion, flat across the 14 tiles, release 1.3
     - 345.7 ps
     - 221.5 ps
     - 650 ps
     - ``runs/18-release-1.3.rst``
   * - ``core_clk`` skew, flat, release 1.3
     - 93.2 ps
     - 69.7 ps
     - 120 ps
     - ``runs/18-release-1.3.rst``
   * - ``cfg_clk`` insertion and skew, flat, release 1.3
     - 331.4 and 7.0 ps
     - 184.2 and 6.3 ps
     - 765 and 120 ps
     - ``runs/18-release-1.3.rst``
   * - ``core_clk`` insertion, flat across the 14 tiles
     - 358.8 ps
     - 236.9 ps
     - 650 ps
     - ``runs/12-release-1.0.rst``
   * - ``core_clk`` skew, flat
     - 77.9 ps
     - 65.2 ps
     - 120 ps
     - ``runs/12-release-1.0.rst``
   * - ``cfg_clk`` insertion, flat
     - 340.0 ps
     - 192.0 ps
     - 765 ps
     - ``runs/12-release-1.0.rst``
   * - ``cfg_clk`` skew, flat
     - 1.7 ps
     - 1.6 ps
     - 120 ps
     - ``runs/12-release-1.0.rst``
   * - ``core_clk`` insertion, top level alone
     - 339 ps
     -
     -
     - ``runs/12-release-1.0.rst``

The insertion of a flip-flop is the mean of its early and late arrival, so
the timing derate is left out, and each insertion row gives the latest
flip-flop.
The latest one lies in the east-most tile of the south row, and the
earliest clock pin is a microcode SRAM on its early branch.

Control clock
~~~~~~~~~~~~~

``cfg_clk`` is ``core_clk`` divided by two (1666 ps) inside the array. The
divider is
a register without reset that samples ``cfg_phase`` at every rising edge of
``core_clk``. Drive ``cfg_phase`` from the chip's common half-rate divider,
so that it toggles at every ``core_clk`` edge, and clock the AXI4-Lite
master with ``cfg_phase`` registered on ``core_clk``. Both sides then see
the same rising edges. In the other phase an AXI4-Lite input would have
83 ps instead of 916 ps (``doc/design_review.rst``, item L1).
``cfg_phase`` must toggle before either reset is released and keep
toggling through every reset, because the control domain's reset
synchronizer can only release on ``cfg_clk`` edges.

The divider register (``u_clock_reset.cfg_divided``) is clocked from an
early branch of the trunk of its own. That lead makes up for the divider,
its scan bypass mux and the ``cfg_clk`` tree, so the control registers land
with the core registers. It is the one register that samples
``cfg_phase``, about 190 ps ahead of the port registers' mean
(``signoff/qpa_array.toml``), and it meets the usual input budget with that
early clock. Time ``cfg_phase`` like any other ``core_clk`` input. The
divider is left out of the ``core_clk`` skew above, because it makes a
clock.

Resets
------

Connect ``core_rst_n`` to the ARESETn of both stream endpoints and
``cfg_rst_n`` to that of the AXI4-Lite master, so that each NoC endpoint is
reset with the domain that it talks to. Each input is asserted
asynchronously into a two-stage synchronizer of its own clock, followed by
two more registers of that clock, so the domain sees both edges
synchronously. You do not need to time the reset inputs' edges against a
clock, but hold each reset input low for at least three cycles of its own
clock: three ``core_clk`` cycles for ``core_rst_n``, and three ``cfg_clk``
cycles (six ``core_clk`` cycles) for ``cfg_rst_n``. A shorter pulse can end
before the domain is in reset, and a transfer accepted then is lost.
Inside the array the wire from each reset pin to its synchronizer is bound
to one ``core_clk`` period and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Reset
     - Clock
     - Asserted inside
     - Released inside
     - During the reset
   * - ``core_rst_n``
     - ``core_clk``
     - 2 to 3 cycles after the pin falls
     - 4 to 5 cycles after the pin rises
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are 0, and
       a packet in progress on either stream ends. The loaded flags, the
       collector and the counters clear. The program and bank memories keep
       their contents, and the control registers stay readable.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 2 to 3 cycles after the pin falls
     - 4 to 5 cycles after the pin rises
     - Every ready and valid output of the AXI4-Lite port is 0, and a
       transfer in progress is abandoned. The configuration registers
       return to their reset values. A running kernel finishes and sends its
       results.

Either reset can be asserted alone, and when both are asserted either can
be released first. A transfer offered in the first cycle after a reset pin
rises is held off (its ready stays 0) until the domain's reset is released,
and is then accepted. After a core reset, programs and banks must be
loaded again before a start.

Port timing
-----------

The budgets below come from ``constraints/qpa_array.sdc`` and the
sign-off configuration (``signoff/qpa_array.toml`` and
``signoff/qpa_array.limits.toml``). The outside share of an input is the
time from the clock edge at the mean of the port registers to the data at
the pin, and that of an output is the time from the pin to the next such
edge. A minimum of 0 means that the data may change from that edge on,
and not before it.
Every input, ``core_clk`` included, is timed as driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 10 fF. The constraints add
25 ps of setup and 8 ps of hold uncertainty and a 5% derate, early and
late, on cells and nets.

.. list-table:: Functional mode (``func``)
   :header-rows: 1
   :widths: 44 10 16 15 15

   * - Ports
     - Dir
     - Clock
     - Outside, max
     - Outside, min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``m_axis_tready``
     - in
     - ``core_clk``
     - 400 ps
     - 0
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - out
     - ``core_clk``
     - 380 ps
     - 0
   * - ``cfg_phase``
     - in
     - ``core_clk``
     - 400 ps
     - 0
   * - ``s_axil_*`` inputs
     - in
     - ``cfg_clk``
     - 750 ps
     - 0
   * - ``s_axil_*`` outputs
     - out
     - ``cfg_clk``
     - 700 ps
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``core_clk``
     - 333.2 ps (40%)
     - 0
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - held at 0
     -

.. list-table:: Shift mode (``shift``)
   :header-rows: 1
   :widths: 44 10 16 15 15

   * - Ports
     - Dir
     - Clock
     - Outside, max
     - Outside, min
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - in, in, out
     - ``core_clk``
     - 2.0 ns (40%)
     - 0
   * - Every stream and AXI4-Lite port, and ``cfg_phase``
     - in, out
     - ``core_clk``
     - 2.0 ns
     - 0
   * - ``scan_mode``
     - in
     -
     - held at 1
     -

In the shift mode there is no ``cfg_clk``, and the control registers run
on ``core_clk``. ``scan_en`` is free there and timed like the scan ports,
so its changes between shift and capture cycles are checked at every flop
and clock gate of the top and of the 14 tiles. In the functional mode the scan outputs toggle with the
last flop of their chains.

.. list-table:: Timing results
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Setup
     - Hold
     - Run
   * - Top level, tiles by their timing views, worst of SS, TT and FF and
       both modes
     - +46.8 ps (func, SS)
     - +5.6 ps (shift, FF)
     - ``runs/12-release-1.0.rst``
   * - Flat across the 14 tiles, SS and FF, both modes
     - +23.8 ps (func, SS)
     - +5.4 ps (func, FF)
     - ``runs/12-release-1.0.rst``

Operation
---------

#. Load a program and a broadcast bank with stream packets.
#. Write ``PROGRAM_LAST``, ``LOOP_LAST``, ``BROADCAST_BASE`` and
   ``BROADCAST_STRIDE``.
#. Write ``COMMAND`` with the start bit, the program and bank selects and,
   when new data is on its way, the bits that require a fresh program or
   bank. The start may arrive before the load ends.
#. Poll ``STATUS.done``, or take the result packet from the stream output,
   which ends with ``tlast``.

While a kernel runs you can load the other program and the other bank. A
header for the program or bank in use waits, with ``s_axis_tready`` at 0,
until the kernel ends. A sink that holds ``m_axis_tready`` high takes
results as fast as the array makes them.

Using the spares
----------------

Release 1.3 carries spare cells in both levels for fixes in metal alone
(`Spare cells` in :doc:`floorplan`). A fix script finds them by the prefix
``spare_``: the cells of group NN are ``spare_gNN_0`` (its TIELO) onward,
and ``build/LEVEL/spares.txt`` lists each with its master, position and the
net of each input. To take a spare, disconnect the inputs that the fix
needs from the group's tie net ``spare_gNN_tie``, connect them and the
output to the fix's nets, and route only the changed nets, holding every
other wire as the release 1.1 ECO does (``eco/README.rst``). The spare flop
is already clocked by ``core_clk``. A spare clock gate needs its clock pin
moved from the tie net to a clock leaf. Remove the lines of the spares that
you take from the plan, because ``make check-spares`` fails on a spare that
is connected.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 and M8 straps of the top.
The M9 straps run north to south over the whole height of the die, in 21
pairs. Below them, M8 straps of the same width and pitch run east to west
in 10 pairs, and M7 straps
reach down to the tiles' M6 supply pins and, through M5, to the SRAMs'
M4 pins.

.. list-table:: Upper straps of the routed top (``runs/12-release-1.0.rst``)
   :header-rows: 1
   :widths: 10 12 10 10 29 29

   * - Layer
     - Direction
     - Width
     - Pitch
     - ``VDD`` centres (um)
     - ``VSS`` centres (um)
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 21.6 um
     - x = 8.14 to 440.14, 21 straps, y 0.531 to 203.589
     - x = 5.54 to 437.54, 21 straps, y 0.531 to 203.589
   * - M8 (pins)
     - horizontal
     - 1.6 um
     - 21.6 um
     - y = 8.14 to 202.54, 10 straps
     - y = 5.54 to 199.94, 10 straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     -
     -

The strap widths, pitches and offsets are set in
``flow/settings/qpa_array.tcl`` and laid by ``flow/power.tcl``. The array
has no shape on V9 or above, so your grid drops onto the M9 straps from
the layer above through V9 vias. The vias can land anywhere along a strap,
within its 1.6 um width. Connect every M9 strap, with vias spread along its
length, because the IR analysis fed the array over all of its M9 pins. A
grid that ends on M8 can join the M8 pins at the array's edges instead,
but the IR figures below do not cover that.

The static drop is shared as 1.0% inside a tile and 2.0% from the array's
pins to the tile pins, 3% in all. Your grid's own drop to the M9 straps
comes on top of that.

.. list-table:: Static IR drop and power
   :header-rows: 1
   :widths: 40 20 15 25

   * - Figure
     - Measured
     - Limit
     - Run
   * - Drop from the array's pins to the tile pins, release 1.3
     - 1.57% (11.0 mV)
     - 2.0%
     - ``runs/18-release-1.3.rst``
   * - Drop inside a tile, release 1.3
     - 0.45% (3.1 mV)
     - 1.0%
     - ``runs/18-release-1.3.rst``
   * - Power of one array on the sign-off workload, at TT, release 1.3
     - 196.3 mW
     - 205.0 mW
     - ``runs/18-release-1.3.rst``
   * - Drop from the array's pins to the tile pins
     - 1.93% (13.5 mV)
     - 2.0%
     - ``runs/12-release-1.0.rst``
   * - Drop inside a tile
     - 0.52% (3.6 mV)
     - 1.0%
     - ``runs/12-release-1.0.rst``
   * - Power of one array on the sign-off workload, at TT, release 1.2
     - 197.2 mW
     - 205.0 mW
     - ``runs/17-release-1.2.rst``
   * - Power of one array on the sign-off workload, at TT, release 1.1
     - 227.7 mW
     -
     - ``runs/15-release-1.1.rst``

The IR analysis counts 5 mW for each 256x128 SRAM and 3 mW for each
256x64 SRAM (``signoff/qpa_array.limits.toml``).

Power budget
~~~~~~~~~~~~

Budget your supply for the figures below. The workload is the sign-off
testbench's sustained run (5,530 cycles of ``core_clk`` at 1.2 GHz, with
every tile adding and multiplying), and each release was analysed on its
routed databases with their own parasitics. Eight arrays are eight times
one, because each array has its own clock and the figures include no chip
wiring.

.. list-table:: Power of release 1.3
   :header-rows: 1
   :widths: 34 13 13 14 26

   * - Case
     - One array
     - Eight arrays
     - Kind
     - Run
   * - Workload at TT (0.7 V, 25 C), sign-off figure
     - 196.3 mW
     - 1,570 mW
     - measured
     - ``runs/18-release-1.3.rst``
   * - Workload at TT, breakdown of the routed databases
     - 197.9 mW
     - 1,584 mW
     - measured
     - ``runs/18-release-1.3.rst``
   * - Idle at TT: clock running, resets released, no kernel
     - 45.9 mW
     - 367 mW
     - estimate
     - ``runs/18-release-1.3.rst``
   * - Leakage at FF (0.77 V, 0 C)
     - 1.19 mW
     - 9.5 mW
     - measured, SRAMs at TT
     - ``runs/18-release-1.3.rst``
   * - Leakage at SS (0.63 V, 100 C)
     - 2.93 mW
     - 23.5 mW
     - measured, SRAMs at TT
     - ``runs/18-release-1.3.rst``

The spare cells of release 1.3 take 1.44 mW of one array, on the workload
and idle alike, because the spare flops' clock is never gated.

.. list-table:: Power of release 1.2
   :header-rows: 1
   :widths: 34 13 13 14 26

   * - Case
     - One array
     - Eight arrays
     - Kind
     - Run
   * - Workload at TT (0.7 V, 25 C), sign-off figure
     - 197.2 mW
     - 1,577 mW
     - measured
     - ``runs/17-release-1.2.rst``
   * - Workload at TT, breakdown of the routed databases
     - 198.8 mW
     - 1,590 mW
     - measured
     - ``runs/17-release-1.2.rst``
   * - Idle at TT: clock running, resets released, no kernel
     - 44.7 mW
     - 358 mW
     - estimate
     - ``runs/17-release-1.2.rst``
   * - Leakage at FF (0.77 V, 0 C)
     - 1.20 mW
     - 9.6 mW
     - measured, SRAMs at TT
     - ``runs/17-release-1.2.rst``
   * - Leakage at SS (0.63 V, 100 C)
     - 3.07 mW
     - 24.5 mW
     - measured, SRAMs at TT
     - ``runs/17-release-1.2.rst``

In release 1.2 each SRAM is clocked only in the cycles in which it is
selected, so by the SRAM models the eight SRAMs take 8.8 mW on the
workload where they took 27.1 mW. The models charge a deselected clock
edge as much as a selected one, so what your memories save depends on
their own energy for a deselected edge. Without the 36.0 mW of the IR
estimate, one array of release 1.2 takes 161.2 mW on the workload and
8.7 mW idle.

.. list-table:: Power of release 1.1
   :header-rows: 1
   :widths: 34 13 13 14 26

   * - Case
     - One array
     - Eight arrays
     - Kind
     - Run
   * - Workload at TT (0.7 V, 25 C), sign-off figure
     - 227.7 mW
     - 1,822 mW
     - measured
     - ``runs/15-release-1.1.rst``
   * - Workload at TT, breakdown of the routed databases
     - 229.5 mW
     - 1,836 mW
     - measured
     - ``runs/16-power-release-1.1.rst``
   * - Idle at TT: clock running, resets released, no kernel
     - 87.4 mW
     - 699 mW
     - estimate
     - ``runs/16-power-release-1.1.rst``
   * - Leakage at FF (0.77 V, 0 C)
     - 1.37 mW
     - 11.0 mW
     - measured, SRAMs at TT
     - ``runs/16-power-release-1.1.rst``
   * - Leakage at SS (0.63 V, 100 C)
     - 5.03 mW
     - 40.2 mW
     - measured, SRAMs at TT
     - ``runs/16-power-release-1.1.rst``

Every figure counts each SRAM twice: once by its Liberty model (27.1 mW for
the eight SRAMs on the workload) and once by the 5 mW and 3 mW of the IR
analysis, which the sign-off command adds to each instance (36.0 mW). The
SRAM models are stand-ins for the memories that your library will supply,
so replace both parts with your memories' own figures. Without the 36.0 mW,
one array takes 191.7 mW on the workload and 51.4 mW idle.

The idle figure is an estimate, because the testbench has no stretch of 50
cycles or more before its first kernel. It is taken from the last 65 cycles
of the workload run, after the last kernel and the result drain, while the
testbench drives random data on ``s_axis_tdata`` with ``s_axis_tvalid`` at 0.
With the stream input held still and every clock gate closed, the array
takes 84.1 mW. Most of the idle power is the SRAMs' clock pins, the top's
free-running registers and the clock tree, none of which stop while
``core_clk`` runs.

The kit's FF corner is at 0 C, so its leakage is below that at TT (1.58 mW).
The SS corner, at 100 C, gives the hot figure. Only the standard cells
change with the corner, because the SRAM models have a TT view alone.

Test
----

The array has one functional mode and one shift mode. The chip's test
controller sets the mode with ``scan_mode`` and shifts the chains with
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
   * - Functional (``func``)
     - 0
     - 0
     - 1.2 GHz
   * - Shift (``shift``)
     - 1
     - 1 while the chains shift
     - 200 MHz

``scan_mode`` does two things. A clock mux behind the divider passes
``core_clk`` in place of the divided clock, so every chain shifts on one
clock, and the outputs of both reset synchronizers are held inactive. The
tiles take ``scan_mode`` but make no use of it. While ``scan_en`` is 1
every scan flop takes its scan input and every clock gate passes the
clock.

Chain *n* enters at ``scan_in[n]`` and leaves at ``scan_out[n]``.

.. list-table:: Scan chains of release 1.3
   :header-rows: 1
   :widths: 14 46 20 20

   * - Chains
     - Path
     - Flops
     - Source
   * - 0 to 5
     - Chain *n* runs east through east chain *n* mod 6 of each tile of
       the north row, turns at the east end, runs back west through west
       chain *n* mod 6 of each tile and then passes 330 or 331 flops of
       the top region
     - 4,614 to 4,621 (the top's share and 14 tile chains of 306 or 307)
     - ``doc/floorplan.rst``
   * - 6 to 11
     - The same through the south row
     - 4,614 to 4,621
     - ``doc/floorplan.rst``

.. list-table:: Scan chains up to release 1.2
   :header-rows: 1
   :widths: 14 46 20 20

   * - Chains
     - Path
     - Flops
     - Run
   * - 0 to 3
     - Chain *n* runs east through east-bound chain *n* of each tile of the
       north row, turns at the east end and runs back west through
       west-bound chain *n* of each tile
     - 6,426 or 6,433 (14 tile segments of 459 or 460)
     - ``runs/12-release-1.0.rst``
   * - 4 to 7
     - The same through the south row
     - 6,426 or 6,433
     - ``runs/12-release-1.0.rst``
   * - 8 to 11
     - Through the top region
     - 990 (990 or 991 in release 1.2)
     - ``runs/12-release-1.0.rst``, ``runs/17-release-1.2.rst``

Every scan flop drives the next from its inverted output, so a chain of
odd length inverts its data. The stitching records (``scan_chains.txt`` of
each level's build) give the exact length of each chain, and
``tests/scan/scan_shift.py`` traces and prints them from the netlists. A
walking one and a walking zero were shifted through every chain of the
routed release 1.0 netlists in the shift mode
(``runs/08-project-checks.rst``). ``make check-scan RELEASE=1.3`` does the
same for the twelve tile chains and the twelve array chains of release
1.3.

Five registers are on no chain: the divider register, because it makes
``cfg_clk``, and the two asynchronous stages of each reset synchronizer.
From release 1.3 the spare flops (``spare_*``) are on no chain either.
They carry no function, as the specification's spare cells section
states. The SRAM contents are not scanned.

From release 1.3 the hand-off defines every chain in
``qpa_array/qpa_array_scan_chains.csv``, traced from the netlist that it
hands over. Each row gives one scan flop:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Column
     - Contents
   * - ``chain``, ``scan_in``, ``scan_out``, ``length``
     - The chain's number, ports and number of flops
   * - ``position``
     - 1 for the flop next to ``scan_in``, ``length`` for the one next to
       ``scan_out``
   * - ``flop``
     - Instance name in the array's netlist, with a tile's flops under the
       tile instance (``north_row[3].u_north_tile/...``)
   * - ``segment``
     - ``top``, or the tile instance and the tile's scan input that the
       flop's tile chain starts from
   * - ``inverted_from_scan_in``
     - 1 when the flop holds the inverse of the bit that entered at
       ``scan_in``
   * - ``inverted_to_scan_out``
     - 1 when the flop's value leaves ``scan_out`` inverted

A pattern of release 1.3 takes 4,621 shift cycles and one capture cycle,
where one of release 1.2 took 6,433 and one. The unload of each pattern
overlaps the load of the next, so a test of *N* patterns takes
4,622 *N* + 4,621 cycles at the 200 MHz shift clock.
``qpa_array_scan_chains.txt`` lists each chain's ports, length, polarity
and the tile chains that it passes.

Hand-off views
--------------

``make handoff`` brings the back end of both levels of release 1.2 up to
date, writes their views into ``build/release-1.2/handoff.new``, reads
every one back, compares both LEFs with release 1.0's, and only when all
of them pass writes the manifest and replaces
``build/release-1.2/handoff``. A failing view leaves the previous hand-off
in place. ``make handoff RELEASE=1.1`` and ``RELEASE=1.0`` write the views
of those releases into ``build/release-1.1/handoff`` and
``build/release-1.0/handoff`` in the same way, and
``make handoff RELEASE=1.3`` writes release 1.3's, with the chain
definition, into ``build/release-1.3/handoff``. Give
``HANDOFF_BUILD=FOLDER`` to take the views from another build folder as it
is. The array's netlist
contains 14 instances of ``qpa_tile``, so the tile's views are handed over
too. The SRAM views are the kit's own (``fakeram_256x128`` and
``fakeram_256x64``).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File, in ``qpa_array/`` and ``qpa_tile/``
     - Contents and use
   * - ``LEVEL.gds``
     - Routed layout with its cells, to merge into the chip's layout. The
       array's holds the tile's layout and empty SRAM cells.
   * - ``LEVEL.lef``
     - Abstract. The array's has every signal pin on the west edge (M4),
       supply pins on M8 and M9, and obstructions over the die on M1 to
       M9, for chip placement and routing. The tile's lets a layout tool
       read the array's netlist.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF. The array's stand in for the flat
       array in chip timing, and the tile's time the array's own netlist.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Routed netlist without and with supply connections, for flat
       timing, gate-level simulation and the chip's LVS
   * - ``LEVEL.spef``
     - Extracted wires of the routed netlist. The kit has one set of
       extraction rules, so one file serves every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as the timer holds them, written in a
       session of that mode. Each port budget names the register nearest
       the mean clock arrival of this layout, so the files fit only this
       netlist and need no other script.
   * - ``reports/``
     - Read-back output, the array's port arc tables at each corner, the
       pin alignment of every neighbor net and the figures that pass an
       SRAM
   * - ``qpa_array_scan_chains.csv``, ``qpa_array_scan_chains.txt``
     - From release 1.3, every scan flop of every array chain in shift
       order, and a summary of the chains (`Test`_)
   * - ``manifest.json``, ``SHA256SUMS``
     - Checksum of every file, the commit, and each level's sign-off run

Time setup at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C). TT
(0.70 V, 25 C) serves power and IR drop.

The array's views are written one corner per session, in the layout mode,
from the constraints without port drivers, with the routed top's wires and
the tile views of the same corner. Every arc is related to ``core_clk``.
The AXI4-Lite arcs include the ``cfg_clk`` divider, so you must time them
as two-cycle paths (setup 2, hold 1). Setup and hold values include the
array's derates, and clock-to-output arcs include none, so your own derate
scales them.

For flat timing in place of the views, link the array's netlist with a copy
of the tile netlist for every tile, read the tile SPEF into each copy and
the array's SPEF into the top, and time each corner and mode in a session
of its own, as ``runs/09-flat-timing.rst`` did.

No SPEF file of a release holds a net twice. In a flat read, though, the
east tile of each row (``north_row[6]`` and ``south_row[6]``) gives 12 nets
that are entered more than once, because the top turns each scan chain back
west there and joins that tile's ``scan_out_e[k]`` to its own
``scan_in_w[k]`` (nets ``_08750_`` to ``_08755_`` and ``_09085_`` to
``_09090_`` of the 1.3 top). Each such net then has three pieces, the two
tile port nets and the top net between the ports. The project's timer warns
that it sums them, which gives the net's full capacitance. A timer that
keeps only the last entry of a name would drop two of the three pieces, so
check how yours treats a net that several files enter.

Read-back checks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Pass condition
   * - LEF
     - Read by the router. Pins on their planned edges and layers, supply
       pins present, and obstructions on every routing layer that the level
       uses.
   * - Liberty
     - Read by the timer without error. Library ``LEVEL_CORNER``, cell
       ``LEVEL``, the routed netlist's pins and directions, and the kit's
       process, voltage and temperature of that corner.
   * - Port arcs
     - Each array port's setup, hold and clock-to-output figure, timed from
       the view in a harness, lies within the tolerance of the routed
       array's own timing at the same corner, with 30 ps slews and 10 fF.
   * - Pin alignment
     - Every net between neighbouring tiles is one straight wire on one
       layer, and every west pin of the first tiles connects into the top
       region.

The tolerance is *I* + 0.03 *D* + 0.01 ps. *I* bounds the error of linear
interpolation in each arc's own table, from the table's second differences:
at most 0.37 ps for setup and hold and 4.8 ps for clock-to-output. *D* is
the latest clock arrival at any register of the array (318.5 ps at SS,
250.8 ps at TT and 215.3 ps at FF). The view folds the worst register's
clock delay and the data delay into one value a table point, and at the
tables' own index points it differed from the array's timing by up to 2.2%
of *D*, always pessimistic. Its dependence on input slew makes the
``s_axis_tdata`` inputs up to 2.7 ps optimistic at 30 ps, the only
optimistic figures. 3% of *D* covers both. The last 0.01 ps is the
rounding of the written values. ``make handoff-damage`` shows that the
checks reject a moved arc, a view of the wrong corner, a truncated view, a
pin off its edge, missing M8 supply pins and a tile pin off its track.

No port arc's worst path passes an SRAM at any corner, and neither do the
worst setup and hold paths inside the array, so no figure in the array's
views rests on the SRAMs' typical-only view. ``reports/sram_figures.txt``
repeats this at every hand-off. Paths inside the array that do pass an
SRAM are estimates (see below).

Not handed over: an SRAM layout (the kit has none) and a SPEF for each
corner (the kit has one set of extraction rules). The tile's Liberty is
read back, but its arcs are not held against the tile's own timing, and
the views' minimum period and clock arcs are not compared.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Limit
   * - SRAM timing
     - The SRAM Liberty has one corner, typical. The flow and sign-off use it
       at every corner and widen its derate to 10%, early and late.
       Its clock-to-output is a fixed 218 ps at every corner
       (``runs/05-back-end.rst``). Figures on paths through the SRAMs are
       estimates. None of the array's Liberty arcs rests on such a path,
       which each hand-off checks again (``reports/sram_figures.txt``).
   * - SRAM layout
     - The kit gives the SRAMs as abstracts only, so their cells are empty
       in the array's GDS.
   * - Stream output rate
     - At most one beat every two cycles, because both results of a beat
       come from one single-port SRAM. With ``m_axis_tready`` held at 1 a
       beat took 2.07 cycles (``runs/03-stream-output.rst``).
   * - DRC
     - The kit has no sign-off deck. Sign-off runs the flow's KLayout deck
       on sampled 10 um windows (194 of the array's 966 in
       ``runs/07-top-signoff.rst``, 36 of the tile's 50 in
       ``runs/06-tile-signoff.rst``) and does not judge the rules that
       stock blocks break (127,795 such markers at the top). A full DRC of
       the array has not been run.
   * - LVS
     - Sign-off holds each cell's layout to its library's and traces the
       GDS's metal and vias to every pin, supplies included. It extracts no
       device, and the SRAMs are black boxes.
   * - Edge pins
     - Every signal pin is on M4 alone, with no second layer, so your
       router must reach each pin on M4 from the west. The tiles' edge pins
       inside the array are on M4 alone too, because a south-row tile is
       mirrored.
   * - Scan
     - The chains have been checked by shifting alone. No capture pattern
       has been run.
