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

This section holds the first full run of the new CI, on an idle machine
with 15 cores, of the merged branch (``make test``, with the per-step times
of ``build/tests/times.csv``).
