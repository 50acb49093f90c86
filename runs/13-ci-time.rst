CI time
=======

``.ci/run`` ran on a clean clone of commit dcc689a, with an empty
``build/``, and exited 0 after 4,071 s (67.9 minutes) for 33 steps. CI aims
at 30 minutes. The old ``tests/run_all.py`` ran every step after the one
before, and the mutant proofs and the array's sign-off function checks took
three quarters of the time.

Before
------

The run shared the machine's 15 cores with the release run of
``runs/12-release-1.0.rst``, which started about 10 minutes after it and
ended 6 minutes before it. The mutant proofs, both function checks and the
tile's flow and early sign-off ran while the release run was building,
signing off and handing off both levels, so their times are those of a
loaded machine. The
function checks asked for 12 cores (``-j 12``) and early sign-off for the
sign-off command's default. The layout stages kept the Makefile's threads.

.. list-table:: Steps of the CI run on dcc689a, in the order run
   :header-rows: 1
   :widths: 50 14 12

   * - Step
     - Threads
     - Seconds
   * - Model tests, seed table, arithmetic vectors, bench cases
     - 1
     - 13
   * - Unit benches ``add_pipe``, ``tile``, ``tile_multiplier``,
       ``tile_seed``
     - 4
     - 47
   * - Unit bench ``top_units``
     - 4
     - 108
   * - Proofs of the surviving mutants (``prove.py -j 4``)
     - 4
     - 1,564
   * - Sign-off function checks of ``qpa_tile``
     - 12
     - 132
   * - Sign-off function checks of ``qpa_array``
     - 12
     - 1,549
   * - Tile flow through placement, with synthesis
     - 8
     - 30
   * - Tile floorplan check and placed slack
     - 1
     - 2
   * - Tile early sign-off
     - default
     - 136
   * - Tile flow through routing, abstract and views
     - 8, views 4
     - 109
   * - Tile routed slack, router violations, equivalence
     - 8
     - 15
   * - Array flow through placement, with synthesis
     - 8, layout 7
     - 29
   * - Array floorplan check and placed slack
     - 1
     - 4
   * - Array early sign-off
     - default
     - 72
   * - Array flow through routing
     - 7
     - 69
   * - Array routed slack, router violations, equivalence
     - 8
     - 11
   * - Four-state reset, scan shift, targets and pin alignment
     - 4
     - 45
   * - Hand-off views, read back
     - 4
     - 113
   * - Hand-off checks on damaged views
     - 4
     - 16
   * - Package install and start-up
     -
     - 7
   * - Total
     -
     - 4,071

Where the time went
-------------------

The mutant proofs take as long as their slowest claim, the tile's, which
is one proof on one thread, so more cores do not shorten them. The array's function checks spent 1,547 s in
``mutants``. Run alone on the same machine, with ``--out`` folders of their
own, they gave the same verdicts (29 of 30 and 19 of 20 caught, mutants 23
and 98 surviving, 93 set aside) in far less time:

.. list-table:: Function checks run alone (``--only lock,design,bench,mutants,coverage``)
   :header-rows: 1
   :widths: 30 10 14 14 16 16

   * - Level
     - Cores
     - Wall (s)
     - ``mutants`` (s)
     - CPU time (s)
     - Mean busy cores
   * - ``qpa_array``
     - 7
     - 549
     - 545
     - 2,471
     - 4.5
   * - ``qpa_array``
     - 4
     - 651
     - 646
     - 2,540
     - 3.9
   * - ``qpa_tile``
     - 4
     - 138
     - 136
     - 497
     - 3.6

The array's run at 4 cores shared its last three minutes with other work
on the machine (load average up to 18), so its figure is somewhat high. The
array's check held at most 6.4 GB of memory at 7 cores and 4.7 GB at 4,
summed over its processes every 5 s.

In the run at 7 cores, ``mutants`` spent its time as follows:

* 137 s of preparation: reading the RTL (35 s), building the bench with
  every mutant (66 s) and writing the proof netlist of the whole array
  (67 s), partly side by side.
* 204 s on the 51 first-drawn mutants, 7 at a time. Nearly every
  mutant's proof runs to its limit of 20 CPU seconds without an answer,
  and the bench runs that follow, until one fails, take 1 to 7 s. The seven
  mutants that hang reach the bench's watchdog (40,000 cycles) in about
  3 s each, so hangs cost little.
* 193 s on the two survivors, the set-aside mutant and its redraw (110).
  The survivors' proofs run to their limit of 89 CPU seconds, at most
  three side by side, so this part does not shorten with more cores.

The proofs' limits are CPU seconds, so a loaded machine changes no verdict
and only stretches the wall time. The CI run's 1,547 s is the same 545 s of
work at ``-j 12`` on cores that the release run was using too. The
project's configuration was the same in both runs. ``patience = 3`` in
``signoff/qpa_array.toml`` may set the survivors' 89 CPU seconds (13 at the
tile, which has none), but the whole sign-off needs it, and it was not
varied here. Giving the array's check 7 cores instead of 4 saves about
100 s and costs 3 cores for the whole run.

Change
------

The mutant proofs and the damaged-view check moved to ``make signoff``,
because they depend only on frozen inputs. ``tests/run_all.py`` runs the
other steps side by side within 15 cores, each at a pinned thread count,
with the array's function checks at 4 cores beside the layout chain.
``tests/README.rst`` says where each check now runs.

After
-----

``.ci/run`` ran on a clean clone of commit 073d89f, with an empty
``build/`` and a copy of the locked limits beside it, on the 15 cores of
this machine with nothing else running. It exited 0 after 864 s (14.4
minutes), of which ``make test`` took 858 s: 38 passed, 0 failed. The run
includes the ECO of release 1.1, which adds 7 steps (the patched sources,
the ECO's function checks, the ECO stage, its slack and router gates, its
proof and its early sign-off) to the 31 of the new table.

.. list-table:: Steps of the CI run on 073d89f, by start (``build/tests/times.csv``)
   :header-rows: 1
   :widths: 46 12 14 14

   * - Step
     - Threads
     - Start (min:s)
     - Seconds
   * - ``qpa_array.function``
     - 4
     - 0:00
     - 649
   * - ``qpa_array_eco.sources``
     - 1
     - 0:00
     - 7
   * - ``qpa_tile.place``
     - 8
     - 0:00
     - 38
   * - ``qpa_array_eco.function``
     - 3
     - 0:07
     - 806
   * - ``qpa_tile.final``
     - 8
     - 0:38
     - 109
   * - ``qpa_tile.slack.3_4_detail_place``
     - 0
     - 0:38
     - 0
   * - ``qpa_array.place``
     - 8
     - 2:26
     - 34
   * - ``qpa_tile.slack.6_final``
     - 0
     - 2:26
     - 0
   * - ``qpa_tile.router.6_final``
     - 0
     - 2:26
     - 0
   * - ``qpa_array.final``
     - 7
     - 3:01
     - 87
   * - ``qpa_array.slack.3_4_detail_place``
     - 0
     - 3:01
     - 0
   * - ``qpa_array_eco.final``
     - 8
     - 4:27
     - 97
   * - ``qpa_array.slack.6_final``
     - 0
     - 4:27
     - 0
   * - ``qpa_array.router.6_final``
     - 0
     - 4:27
     - 0
   * - ``qpa_tile.equivalence``
     - 4
     - 6:04
     - 16
   * - ``qpa_tile.floorplan``
     - 1
     - 6:04
     - 2
   * - ``qpa_tile.early``
     - 3
     - 6:04
     - 260
   * - ``qpa_array_eco.slack.6_final``
     - 0
     - 6:04
     - 0
   * - ``qpa_array_eco.router.6_final``
     - 0
     - 6:04
     - 0
   * - ``qpa_array.equivalence``
     - 4
     - 6:21
     - 13
   * - ``qpa_array.floorplan``
     - 1
     - 6:21
     - 5
   * - ``qpa_array.early``
     - 3
     - 6:34
     - 167
   * - ``qpa_array_eco.equivalence``
     - 4
     - 9:21
     - 18
   * - ``qpa_array_eco.early``
     - 3
     - 9:39
     - 230
   * - ``checks.handoff``
     - 4
     - 10:24
     - 111
   * - ``checks.scan``
     - 4
     - 10:48
     - 27
   * - ``checks.targets``
     - 1
     - 10:48
     - 12
   * - ``qpa_tile.function``
     - 4
     - 11:15
     - 182
   * - ``unit.top_units``
     - 4
     - 12:15
     - 106
   * - ``unit.add_pipe``
     - 4
     - 13:29
     - 11
   * - ``unit.tile``
     - 4
     - 13:40
     - 13
   * - ``unit.tile_multiplier``
     - 4
     - 13:53
     - 10
   * - ``unit.tile_seed``
     - 4
     - 14:01
     - 10
   * - ``checks.reset``
     - 4
     - 14:03
     - 0
   * - ``model.tests``
     - 1
     - 14:03
     - 4
   * - ``model.seeds``
     - 1
     - 14:03
     - 0
   * - ``model.vectors``
     - 1
     - 14:03
     - 3
   * - ``model.cases``
     - 1
     - 14:04
     - 4

A second run, on a clean clone of commit b035272 (the release records on
top of 073d89f), also passed 38 of 38 steps, in 1,085 s (18.1 minutes). It
too ran with nothing else on the machine, yet every layout step took about
1.7 times as long as in the first run (tile routing 197 s against 109), so
the machine's own speed moves the total by that much.

The array's function checks (649 s at 4 cores) and the ECO's (806 s at 3)
set the length of the run, with the layout chain beside them: tile
through routing at 2:26, array at 4:27, ECO at 6:04. The unit benches, the
model steps and the tile's function checks come last in the table, so they
started once cores were free and ended by 14:17. The tile, array and ECO
DEFs of this run equal, byte for byte, those of release 1.0
(``runs/12-release-1.0.sha256``) and of the working build of
``runs/14-eco-id-revision.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Wall time
   * - Before, dcc689a, beside the release run
     - 33, one after the other
     - 4,071 s (67.9 min)
   * - After, 073d89f, alone, with the ECO
     - 38, side by side within 15 cores
     - 858 s (14.3 min)
