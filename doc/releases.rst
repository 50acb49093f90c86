Releases
========

Bedstraw-QPA has been handed off in five releases, all at 1.2 GHz. Release
1.0 is the first implementation of both levels. Release 1.1 is an ECO of
the routed 1.0 array, releases 1.2 and 1.3 are new bases built again from
RTL, and release 1.4 is a metal-only change of the routed 1.3 array. Each
was signed off with the release bars on a clean clone of its commit, and
each can be rebuilt from the checkout and compared with the checksums of
its hand-off.

Release 2.0, the 1.3 GHz speed grade with the levels ``qpa_tile_20`` and
``qpa_array_20``, is the current release (``runs/22-release-2.0.rst`` and
the README). Its sources are described in
``speed/README.rst``, and what changes for the chip in :doc:`integration`.

.. list-table:: Releases and their sources
   :header-rows: 1
   :widths: 8 30 22 14 26

   * - Release
     - What it is
     - Levels
     - ``ID``
     - Sources
   * - 1.0
     - First implementation of both levels
     - ``qpa_tile``, ``qpa_array``
     - 0x5150_000E
     - ``rtl/``, frozen at commit d90710f
   * - 1.1
     - ECO of the routed 1.0 array, with the 1.0 tile
     - ``qpa_tile``, ``qpa_array_eco``
     - 0x5150_010E
     - patches of ``eco/`` (``make eco``, ``eco/README.rst``)
   * - 1.2
     - Low-power base, built again from RTL
     - ``qpa_tile_lp``, ``qpa_array_lp``
     - 0x5150_010E
     - patches of ``lp/`` (``make lp-sources`` into ``build/qpa_lp/src``)
   * - 1.3
     - Production base, built again from RTL
     - ``qpa_tile_13``, ``qpa_array_13``
     - 0x5150_020E
     - patches of ``prod/`` (``make prod-sources`` into
       ``build/qpa_13/src``, ``prod/README.rst``)
   * - 1.4
     - Metal-only change of the routed 1.3 array, with the 1.3 tile
     - ``qpa_tile_13``, ``qpa_array_14``
     - 0x5150_030E
     - patches of ``eco/1.4/`` (``make eco-14-sources`` into
       ``build/qpa_14/src``)

The patches of each release apply on top of those of the release before
it, so the checkout's ``rtl/``, ``tb/`` and ``tests/cases/`` stay those of
release 1.0.

Records and checksums
---------------------

A release is named by its commit, because tags may not travel with the
commits. The record gives the release run and the figures of its sign-off,
and the checksum file holds the build files and views of its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 8 10 24 26 18 14

   * - Release
     - Commit
     - Record
     - Checksums
     - Sign-off configurations
     - Release run
   * - 1.0
     - 8b09220
     - ``runs/12-release-1.0.rst``
     - ``runs/12-release-1.0.sha256``
     - ``qpa_tile.toml``, ``qpa_array.toml``
     - 49.4 min
   * - 1.1
     - a0ea168
     - ``runs/15-release-1.1.rst``
     - ``runs/15-release-1.1.sha256``
     - ``qpa_tile.toml``, ``qpa_array_eco.toml``
     - 52.5 min
   * - 1.2
     - 88496e5
     - ``runs/17-release-1.2.rst``
     - ``runs/17-release-1.2.sha256``
     - ``qpa_tile_lp.toml``, ``qpa_array_lp.toml``
     - 64.9 min
   * - 1.3
     - 439d8b1
     - ``runs/18-release-1.3.rst``
     - ``runs/18-release-1.3.sha256``
     - ``qpa_tile_13.toml``, ``qpa_array_13.toml``
     - 57.4 min
   * - 1.4
     - 7736494
     - ``runs/20-release-1.4.rst``
     - ``runs/20-release-1.4.sha256``
     - ``qpa_tile_13.toml``, ``qpa_array_14.toml``
     - 31.7 min

The sign-off configurations are in ``signoff/``. The release run is ``make
signoff SIGNOFF_OPTIONS=--release`` on a clean clone of the commit, and for
releases 1.0 and 1.1 ``make handoff`` ran after it in 1.9 minutes.

To rebuild a release, run its check, for example ``make
check-release-1.3``. It writes the release's hand-off with ``make handoff
RELEASE=1.3`` into ``build/release-1.3/handoff`` and compares every build
file and view with ``runs/18-release-1.3.sha256``. The targets are
``check-release-1.0`` to ``check-release-1.4``, and ``make signoff``
rebuilds releases 1.0 to 1.3 beside the sign-off of 1.4. The GDS merge
writes dates into the library and cell records, and the read-back report
names its folders and run time, so a third field of the checksum file
holds the checksum of such a file without them, and the rebuilt file is
held to that (``runs/15-release-1.1.rst``).

Main figures
------------

Power is the sign-off figure at TT on the workload, setup is at SS, and hold
is the worst of SS and FF in both modes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 20 20 16

   * - Release
     - Tile power (goal)
     - Array power (goal)
     - Setup, tile and top
     - Hold, tile and top
     - Run
   * - 1.0
     - 10.77 mW
     - 227.7 mW
     - +14.3 ps, +46.8 ps
     - +7.9 ps, +5.6 ps
     - ``12-release-1.0``
   * - 1.1
     - 10.77 mW
     - 227.7 mW
     - +14.3 ps, +46.9 ps
     - +7.9 ps, +5.7 ps
     - ``15-release-1.1``
   * - 1.2
     - 10.199 mW (10.3)
     - 197.15 mW (205.0)
     - +8.7 ps, +8.5 ps
     - +8.5 ps, +5.3 ps
     - ``17-release-1.2``
   * - 1.3
     - 10.163 mW (10.3)
     - 196.30 mW (205.0)
     - +8.2 ps, +9.5 ps
     - +8.0 ps, +3.9 ps
     - ``18-release-1.3``
   * - 1.4
     - the 1.3 tile
     - 196.31 mW (205.0)
     - +8.2 ps, +8.6 ps
     - +8.0 ps, +4.0 ps
     - ``20-release-1.4``

Every release keeps the outlines of release 1.0, a die of 4,771 um2 for
the tile and 93,294 um2 for the array, and sustains 98.51% of adds and
multiplies on the 4,096-cycle kernel. From release 1.2 on, the goals of
10.3 mW, 205.0 mW and +5 ps of setup at both levels are locked in
``signoff/*.limits.toml``.

Release 1.4
-----------

Release 1.4 answers SLVERR (``2'b10``) to an AXI4-Lite read or write of an
address that selects no register, and ``ID`` reads revision 3. It is made
from the spare cells of the routed 1.3 array, and no cell is added,
removed, resized or moved. New wires are held to M1 to M4, so V4 and every
layer above keep their 1.3 masks and seven masks change (M1 to M4, V1 to
V3). The change takes 80 spares from 10 groups, with complex gates
standing in for simple ones, and changes the pins of 146 nets. The worst
slew of a touched net is 214 ps against 320 ps. The stage is in
``flow/eco_14.mk`` (``make eco-14-plan``, ``make eco-14``), and the plan in
``doc/floorplan.rst`` under `Metal-only fix of release 1.4`.

``qpa_array_14`` gave SIGNOFF PASS with 30 checks, lock, frozen and levels
among them, on the layout built at commit 43a8d2c, whose figures commit
7736494 records. Its configuration allows a constant output on bit 0 of
``s_axil_bresp`` and ``s_axil_rresp`` alone, since bit 1 carries SLVERR.
With that allowance, and on the layout rebuilt to the release's checksums,
it gave SIGNOFF PASS again at commit f8b4d21 with the same figures
(``runs/23-response-allowance.rst``). Flat timing of the 14 tiles and the 1.4 top is clean in
both modes at SS and FF with both sets of parasitics, with
``m_axis_tdata[147]`` at +2.04 ps on the flow's extraction. The layout is
proved equal to the patched RTL, and the 1.4 hand-off writes the array LEF
byte for byte as 1.3's. The release run also rebuilt releases 1.0 to 1.3
to their checksums, wrote the 1.4 hand-off and showed its damaged copies
rejected. The two commits after 7736494 that close the release
(c40868c and 7b6ef86) change records and documents only.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function and power and adds what a base
needs before it goes to masks:

* Spare cells for metal-only fixes, 18 groups (234 cells) in each tile and
  61 groups (854 cells) in the top, with every standard cell within 20 um
  of a whole group (40 um in the pin-side strips along the SRAMs).
* Twelve scan chains in each tile and a twelfth of the top's flops at the
  tail of each array chain. The chains hold 4,614 to 4,621 flops, and a
  pattern takes 4,622 shift cycles in place of 6,434.
* A clock tree whose top lands with its tiles without port padding, and
  hold repair with the kit's hold delay cells, which take the top's hold
  buffers from 6.78% to 2.45% of its cell area.
* A tile placement repair that no longer rebuilds the ``scan_en`` tree, so
  that the tile places at 67.5% of its core.
* A testbench that fails on a missing or unreadable case file and on a run
  with no transfer.

``ID`` reads revision 2, so that a tester or driver can tell the new chain
definition from 1.2's. The array's outline and every pin are release
1.0's, and the tile keeps every 1.0 pin and adds the eight pins of its
scan chains 4 and 5 on free tracks between them. The release run also
proved both netlists equal to their RTL, ran the project's checks with
flat timing clean, wrote and read back the hand-off with its scan chain
definition and spare cell lists, and rebuilt releases 1.0, 1.1 and 1.2 to
their checksums.

.. list-table:: Targets of release 1.3 (``runs/18-release-1.3.rst``)
   :header-rows: 1
   :widths: 46 22 32

   * - Target
     - Limit
     - Measured
   * - Power at TT on the workload, tile and array
     - 10.3 and 205.0 mW
     - 10.163 and 196.30 mW
   * - Setup at SS, tile and top
     - +5 ps
     - +8.2 ps and +9.5 ps
   * - Hold at SS and FF, tile and top
     - 0 ps
     - +8.0 ps and +3.9 ps
   * - Setup and hold, flat across 14 tiles, both modes
     - 0 ps
     - +1.09 ps and +5.33 ps
   * - Array clock insertion and skew, flat
     - 650 ps and 120 ps
     - 346 ps and 93.2 ps
   * - Static IR drop, tile and top
     - 1.0% and 2.0%
     - 0.45% and 1.57%
   * - Hold buffers, tile, top and whole
     - 7% of cell area
     - 1.97%, 2.45% and 1.99%
   * - SLVT share, tile, top and whole
     - 25%
     - 3.0%, 3.3% and 3.0%
   * - Longest array chain over the mean
     - 5%
     - +0.1%
   * - Spare cells, tile and top
     - 1% of the cells
     - 1.15% and 6.36%
   * - Tile placed utilization
     - 63% to 68%
     - 67.5%
   * - Array pins and outline against release 1.0
     - unchanged
     - LEF equal byte for byte
   * - CI on a clean clone, alone on the machine
     - 30 min
     - 14.5 min (56 steps), on 95cb40f

Release 1.2
-----------

Release 1.2 clocks each SRAM only when it is selected, and 20 clock gates
at the top and 2 in each tile stop registers that hold. The routed levels
are raised to higher thresholds where setup keeps 5 ps. Its function, the
``ID`` register included, is release 1.1's. The tile gave 10.199 mW and the
array 197.15 mW against the goals of 10.3 mW and 205.0 mW, where release
1.1 took 10.773 mW and 227.7 mW. Each level's figures were recorded by a
sign-off run of its own (commits bf57114 and 88496e5), because the sign-off
command does not take ``--record`` together with ``--release``.

Release 1.1
-----------

Release 1.1 adds a revision number to the ``ID`` register. It is an ECO on
the routed 1.0 database, in which three gates in front of one
``s_axil_rdata`` register were added and two removed, with the pins and
outline frozen. ``runs/15-release-1.1.sha256`` was written from a clean
rebuild whose tile and 1.0 array equal release 1.0's checksums. Where its
power goes is in ``runs/16-power-release-1.1.rst``.

Release 1.0
-----------

Release 1.0 was handed off from commit 8b09220, and its RTL is frozen at
commit d90710f. Its static IR drop is 0.52% in the tile and 1.93% at the
top, and its clock insertion 173 ps in the tile and 339 ps at the top's
registers.
