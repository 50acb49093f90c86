Release 1.1
===========

``make signoff SIGNOFF_OPTIONS=--release`` and then ``make handoff`` ran on
a fresh clone of commit a0ea168, with an empty ``build/`` and a copy of the
locked limits beside the clone, on this machine with nothing else running.
``make signoff`` rebuilt both levels of release 1.0 from the RTL to GDS, ran
the ECO of release 1.1 on the rebuilt array, ran the sign-off command whole
on ``qpa_tile`` and ``qpa_array_eco`` with the release bars, proved the
three final netlists equal to their RTL, ran the project's checks, wrote
and read back the views of both releases, showed the damaged views
rejected and ran the mutant proofs beside the rest. It exited 0 after
52.5 minutes, and ``make handoff`` after 1.9 minutes. The commits after
a0ea168 change only documents, records and the README.

A first run of the same steps on commit 073d89f also passed (54.2 and 1.5
minutes), with the same sign-off figures and byte-identical DEFs. Its
manifest listed the ECO's start database as changed since the array's
sign-off, because the manifest read the run's inputs through the release
folder, where ``qpa_array`` names the ECO. Commit a0ea168 reads them from
the project's own build folder, and the release was run again there.

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS qpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 157 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS qpa_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS qpa_tile: 6_final.def is equal to the RTL
    PASS qpa_array: 6_final.def is equal to the RTL        (release 1.0)
    PASS qpa_array: 6_final.def is equal to the RTL        (ECO, against the patched RTL)
    reset 21 passed, scan 9 + 5 + 13 passed, targets 2 + 5 passed, flat timing 44 passed
    hand-off 1.1: read back 12 passed, damaged views 9 rejected, manifest of 26 files
    hand-off 1.0: read back 12 passed
    release 1.0 against its checksums: 40 passed, 0 failed
    mutant proofs: 4 passed, 0 failed (the longest, south_reset_tile, 1,564 s)

The lock check could run this time, because the locked limits lay beside
the clone, and passed at both levels.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top (ECO)
     - Release 1.0 (tile, top)
   * - Setup, SS
     - +14.3 ps
     - +46.9 ps
     - +14.3 ps, +46.8 ps
   * - Hold, worst of SS and FF, both modes
     - +7.9 ps
     - +5.7 ps
     - +7.9 ps, +5.6 ps
   * - Setup in the shift mode, SS
     - +1,681 ps
     - +823 ps
     - +1,681 ps, +825 ps
   * - Die area (goal)
     - 4,771 um2 (4,800)
     - 93,294 um2 (93,600)
     - same outlines
   * - Cell area
     - 3,226 um2
     - 2,394 um2
     - 3,226 um2, 2,394 um2
   * - Placed cells
     - 20,694
     - 14,078, and 303,794 in the array
     - 20,694, 14,077
   * - Static IR drop on VDD (limit)
     - 0.52% (1.0%)
     - 1.94%, 13.5 mV (2.0%)
     - 0.52%, 1.93%
   * - Power at TT, workload
     - 10.77 mW
     - 227.7 mW
     - 10.77 mW, 227.7 mW
   * - Clock insertion and skew
     - 173 ps, 23.6 ps
     - 339 ps at the top's registers
     - same
   * - Port skew
     - 12.0 ps
     - 21.2 ps
     - 12.0 ps, 21.3 ps
   * - Frozen figures of the ECO (goal)
     -
     - 3 added (3), 2 removed (2), 0 resized, 0 moved, 16 nets (16)
     -
   * - DRC (windows)
     - 0 (36 of 50)
     - 0 (194 of 966)
     - same windows
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 96.7% and 95%
     - same
   * - Sustained adds and multiplies
     - 98.51%
     - 98.51%
     - 98.51%

The tile is that of release 1.0, and its figures are unchanged. The ECO's
mutants draw the same survivors as the 1.0 top (the south bundle
register's reset and bit 8 of the collector's fill count), which
``tests/mutants/prove.py`` proves unobservable on the unchanged RTL of
those modules.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check, on the ECO's array
     - Result
   * - Flat timing, setup at SS
     - +23.8 ps (functional), +822.2 ps (shift)
   * - Flat timing, hold
     - +9.3 ps at SS and +5.4 ps at FF (functional), +17.1 ps and +5.5 ps
       (shift)
   * - Flat ``core_clk`` insertion and skew
     - 358.8 ps and 77.9 ps at SS, 236.9 ps and 65.2 ps at FF
   * - Flat ``cfg_clk`` insertion and skew
     - 340.0 ps and 1.8 ps at SS, 192.0 ps and 1.6 ps at FF
   * - Hold buffers, tile, top and whole array
     - 2.56%, 5.11% and 2.69% of cell area
   * - SLVT, tile, top and whole array
     - 7.5%, 7.6% and 7.5% of cells
   * - Neighbor nets straight across their channels
     - 3,972 of 3,972, channels of at most 1.89 um
   * - Scan shift
     - 8 tile chains of 459 to 460 flops, 4 top chains of 990, and 12
       array chains of 990 to 6,433 flops
   * - Four-state reset, on the patched RTL
     - 21 passed

Hand-off
--------

``make handoff`` wrote the views of release 1.1 into
``build/release-1.1/handoff`` from the ECO's database, and read every one
back before the folder was replaced. The manifest names release 1.1, commit
a0ea168, and the sign-off runs of ``qpa_tile`` and ``qpa_array_eco``, both
PASS with no input changed since.

The array's LEF of release 1.1 equals that of release 1.0 byte for byte
(checksum 7a7364c00077, in ``runs/12-release-1.0.sha256`` too), so the
pins and outline are those of 1.0. Its SDC files are equal too. The three
Liberty views differ, because the timing of the array changed, and each
was held against the ECO's own timing:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst difference of the array's port arcs
     - Tolerance there
   * - SS
     - +5.99 ps (``s_axil_awvalid`` setup)
     - 10.16 ps
   * - TT
     - +3.09 ps (``s_axil_awvalid`` setup)
     - 8.20 ps
   * - FF
     - −2.45 ps (``s_axis_tdata[132]`` setup)
     - 7.12 ps

The views of release 1.0, written by ``make handoff RELEASE=1.0`` from the
rebuilt 1.0 databases, were compared with the checksums of the 1.0
hand-off. 35 of the 40 files are equal byte for byte, the routed
databases, DEFs, netlists, SPEF and every LEF, Liberty and SDC view among
them. The four GDS files (each level's merged layout and its hand-off copy)
differ only in the dates that the GDS merge writes into the library and cell
records, and the read-back report only in its folder names and run time,
each checked against a second checksum recorded without them.

Not run
-------

* The DRC deck ran on the sampled windows above, not on the whole die.
* No gate-level simulation with delays, and no capture pattern for the
  scan chains.
* The sign-off of the 1.0 top (``signoff/qpa_array.toml``) was not run
  again. Its RTL, bench and layout are those of ``runs/12-release-1.0.rst``,
  as the checksum comparison shows, and CI still runs its function checks.
