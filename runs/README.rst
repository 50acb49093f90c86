Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Its record (``NN-name.rst``) gives the failing paths or report
lines, the diagnosis and the change that followed. Slack is at SS
(0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty, in ps, and
hold is the worst of SS and FF. Hold is not timed before the clock tree. Area is the cell area of the level,
taps excluded.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 12 8 8 8 8 8 10

   * - Record
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `01-trial-synthesis`_
     - tile
     - 1687992
     - synthesis
     - −12
     - —
     - —
     - —
     - —
     - 2,725
   * - `01-trial-synthesis`_
     - top (12)
     - 1687992
     - synthesis
     - −35
     - —
     - —
     - —
     - —
     - 1,712
   * - `02-first-placement`_
     - tile
     - 40ade39
     - detailed placement
     - +13.6
     - 0
     - —
     - 0 (trial)
     - —
     - 3,102
   * - `02-first-placement`_
     - top (12)
     - 40ade39
     - detailed placement
     - +98.5
     - 0
     - —
     - 0 (trial)
     - —
     - 2,050
   * - `03-stream-output`_
     - top (14)
     - ae1b26d
     - bench
     - —
     - —
     - —
     - —
     - —
     - —
   * - `04-placement-14`_
     - top (14)
     - d90710f
     - detailed placement
     - +55.7
     - 0
     - —
     - —
     - —
     - 2,094

   * - `05-back-end`_
     - tile
     - 1966c26
     - GDS
     - +9.8
     - 0
     - +6.2
     - 0
     - 0
     - 3,227
   * - `05-back-end`_
     - top (14)
     - 1966c26
     - GDS
     - +43.0
     - 0
     - +5.3
     - 0
     - 0
     - 2,347
   * - `06-tile-signoff`_
     - tile
     - c28f243
     - sign-off, PASS
     - +13.2
     - 0
     - +6.6
     - 0
     - 0
     - 3,227

   * - `07-top-signoff`_
     - top (14)
     - cc2d7bd
     - sign-off, PASS
     - +27.2
     - 0
     - +2.7
     - 0
     - 0
     - 2,353
   * - `08-project-checks`_
     - both
     - a70015a
     - project checks
     - —
     - —
     - —
     - —
     - —
     - —
   * - `09-flat-timing`_
     - array, flat
     - cc2d7bd
     - flat timing
     - +6.5
     - 0
     - +1.4
     - —
     - —
     - —

   * - `10-make-signoff`_
     - both, clean checkout
     - dcb30df
     - sign-off, PASS
     - +13.2 / +27.2
     - 0
     - +6.6 / +2.7
     - 0
     - 0
     - 3,227 / 2,353

   * - `11-hold-diagnosis`_
     - both
     - 1d120e7
     - GDS, timing
     - +12.4 / +38.7
     - 0
     - +7.9 / +5.6
     - 0
     - 0
     - 3,226 / 2,394
   * - `12-release-1.0`_
     - both, clean checkout
     - 8b09220
     - sign-off with release bars, PASS
     - +14.3 / +46.8
     - 0
     - +7.9 / +5.6
     - 0
     - 0
     - 3,226 / 2,394
   * - `14-eco-id-revision`_
     - top (ECO)
     - 1284462
     - ECO and sign-off, PASS
     - +46.9
     - 0
     - +5.7
     - 0
     - 0
     - 2,394
   * - `15-release-1.1`_
     - tile, top (ECO), clean checkout
     - a0ea168
     - sign-off with release bars, PASS
     - +14.3 / +46.9
     - 0
     - +7.9 / +5.7
     - 0
     - 0
     - 3,226 / 2,394
   * - `16-power-release-1.1`_
     - tile, top (ECO), copies
     - 4962880
     - power at TT, 10.89 / 229.5 mW; measures on copies
     - +14.3 / +46.9 (release)
     - 0
     - +7.9 / +5.7 (release)
     - 0
     - 0
     - 3,226 / 2,394

   * - `17-release-1.2`_
     - tile, top (1.2), layouts while closing
     - d5edd3b to 8ba01aa
     - detailed routing and final stage, flat timing
     - +5.1 to +75.6 (top, flow)
     - 0
     - +0.7 to +5.8 (top, flow)
     - 0
     - 0
     - 2,346 to 2,828 (top)
   * - `17-release-1.2`_
     - tile, top (1.2), clean checkout
     - 88496e5
     - sign-off with release bars, PASS
     - +8.7 / +8.5
     - 0
     - +8.5 / +5.3
     - 0
     - 0
     - 3,226 / 2,396
   * - `18-release-1.3`_
     - top (1.3), seven clock trees while closing
     - 2619e8d to 439d8b1
     - final stage, flat timing
     - +5.06 to +5.76 (top, flow)
     - 0
     - +1.46 to +5.33 (top, flow)
     - 0
     - 0
     - 2,309 to 2,539 (top)
   * - `18-release-1.3`_
     - tile, top (1.3), sign-off runs with --record
     - f4eef1a, 582c251
     - sign-off, PASS
     - +8.2 / +9.5
     - 0
     - +8.0 / +3.9
     - 0
     - 0
     - 3,187 / 2,385
   * - `18-release-1.3`_
     - tile, top (1.3), clean clone
     - 439d8b1
     - sign-off with release bars, PASS
     - +8.2 / +9.5
     - 0
     - +8.0 / +3.9
     - 0
     - 0
     - 3,187 / 2,385
   * - `19-eco-1.4`_
     - top (1.4)
     - 847cfb5
     - metal-only change, sign-off FAIL (equiv, rtl, parasitics)
     - +9.2
     - 0
     - +3.7
     - —
     - 0
     - 2,385
   * - `19-eco-1.4`_
     - top (1.4)
     - 42e70e7
     - metal-only change, stopped on one slew violation
     - +2.8 (stage)
     - 0
     - +4.4 (stage)
     - —
     - 0
     - —
   * - `20-release-1.4`_
     - top (1.4), stage runs while reworking the plan
     - b990f2b to ddfb040
     - metal-only change, final stage
     - +2.2 to +3.2 (stage)
     - 0
     - +4.0 to +4.8 (stage)
     - 0
     - 0
     - —
   * - `20-release-1.4`_
     - tile (1.3), top (1.4), sign-off run with --record
     - 7736494
     - sign-off, PASS
     - +8.2 / +8.6
     - 0
     - +8.0 / +4.0
     - 0
     - 0
     - 3,187 / 2,385
   * - `20-release-1.4`_
     - tile (1.3), top (1.4), clean clone
     - 7736494
     - sign-off with release bars, PASS
     - +8.2 / +8.6
     - 0
     - +8.0 / +4.0
     - 0
     - 0
     - 3,187 / 2,385
   * - `21-trial-2.0`_
     - tile (2.0), SLVT price 0.04
     - 2ffb2ce
     - detailed placement
     - +0.5
     - 0
     - —
     - 0 (trial)
     - —
     - 3,155 (68.4%)
   * - `21-trial-2.0`_
     - tile (2.0), SLVT price 0.02
     - 4bd7d75
     - final
     - +3.9
     - 0
     - +8.1
     - 0
     - 0
     - —
   * - `21-trial-2.0`_
     - tile (2.0), element match registered
     - 1a3058b
     - final
     - +5.0
     - 0
     - +7.9
     - 0
     - 0
     - 3,223
   * - `21-trial-2.0`_
     - top (2.0)
     - 1a3058b
     - detailed placement
     - +68.1
     - 0
     - —
     - 0 (trial)
     - —
     - — (61.2% of the top region)
   * - `22-release-2.0`_
     - tile (2.0), sign-off
     - 1a3058b
     - sign-off, FAIL (power 11.238 mW)
     - +8.5
     - 0
     - +7.1
     - 0
     - 0
     - 3,223
   * - `22-release-2.0`_
     - top (2.0), sign-off
     - a5689cf
     - sign-off, FAIL (levels)
     - +9.1
     - 0
     - +2.7
     - 0
     - 0
     - 2,504
   * - `22-release-2.0`_
     - tile (2.0), sign-off with --record
     - c5a9bf5
     - sign-off, PASS (11.065 mW)
     - +7.4
     - 0
     - +8.3
     - 0
     - 0
     - 3,187
   * - `22-release-2.0`_
     - top (2.0), sign-off with --record
     - 7a7e01d
     - sign-off, PASS (210.94 mW)
     - +11.2
     - 0
     - +4.1
     - 0
     - 0
     - 2,466
   * - `22-release-2.0`_
     - tile (2.0), array (2.0), clean clone
     - 7a7e01d
     - sign-off with release bars, PASS; CI then failed the placed tile at -11.7 ps
     - +7.4 / +11.2
     - 0
     - +8.3 / +4.1
     - 0
     - 0
     - 3,187 / 2,466
   * - `22-release-2.0`_
     - tile (2.0), sign-off with --record
     - b01b091
     - sign-off, PASS (11.003 mW)
     - +6.6
     - 0
     - +8.2
     - 0
     - 0
     - 3,186
   * - `22-release-2.0`_
     - top (2.0), sign-off with --record
     - b01b091
     - sign-off, PASS (210.15 mW); flat timing failed (-3.2 ps setup, -2.8 ps hold)
     - +7.0
     - 0
     - +4.9
     - 0
     - 0
     - 2,481
   * - `22-release-2.0`_
     - top (2.0), sign-off with --record
     - dc68c49
     - sign-off, PASS (210.17 mW); flat timing clean
     - +6.1
     - 0
     - +4.6
     - 0
     - 0
     - 2,495
   * - `22-release-2.0`_
     - tile (2.0), top (2.0), clean clone
     - dc68c49
     - sign-off with release bars, PASS
     - +6.6 / +6.1
     - 0
     - +8.2 / +4.6
     - 0
     - 0
     - 3,186 / 2,495
   * - `23-response-allowance`_
     - top (2.0), sign-off with --record
     - f8b4d21
     - sign-off, PASS (210.17 mW), response bit 0 alone allowed constant
     - +6.1
     - 0
     - +4.6
     - 0
     - 0
     - 2,495
   * - `23-response-allowance`_
     - top (1.4), sign-off with --record
     - f8b4d21
     - sign-off, PASS (196.31 mW), response bit 0 alone allowed constant
     - +8.6
     - 0
     - +4.0
     - 0
     - 0
     - 2,385
   * - `23-response-allowance`_
     - tile (2.0), top (2.0), clean clone
     - 77fb900
     - sign-off with release bars, PASS
     - +6.6 / +6.1
     - 0
     - +8.2 / +4.6
     - 0
     - 0
     - 3,186 / 2,495

Records of other runs, whose figures do not fit the table:

* `13-ci-time`_, the CI run on commit dcc689a (68 minutes for 33 steps,
  one after the other) and the first run of the CI that runs its steps
  side by side, on commit 073d89f (14.3 minutes for 38 steps).
* `24-case-check`_, the exact bench case check on commit 81b887c and the
  CI run on commit 2fcc031 (16.1 minutes for 76 steps).

.. _01-trial-synthesis: 01-trial-synthesis.rst
.. _02-first-placement: 02-first-placement.rst
.. _03-stream-output: 03-stream-output.rst
.. _04-placement-14: 04-placement-14.rst
.. _05-back-end: 05-back-end.rst
.. _06-tile-signoff: 06-tile-signoff.rst
.. _07-top-signoff: 07-top-signoff.rst
.. _08-project-checks: 08-project-checks.rst
.. _09-flat-timing: 09-flat-timing.rst
.. _10-make-signoff: 10-make-signoff.rst
.. _11-hold-diagnosis: 11-hold-diagnosis.rst
.. _12-release-1.0: 12-release-1.0.rst
.. _13-ci-time: 13-ci-time.rst
.. _14-eco-id-revision: 14-eco-id-revision.rst
.. _15-release-1.1: 15-release-1.1.rst
.. _16-power-release-1.1: 16-power-release-1.1.rst
.. _17-release-1.2: 17-release-1.2.rst
.. _18-release-1.3: 18-release-1.3.rst
.. _19-eco-1.4: 19-eco-1.4.rst
.. _20-release-1.4: 20-release-1.4.rst
.. _21-trial-2.0: 21-trial-2.0.rst
.. _22-release-2.0: 22-release-2.0.rst
.. _23-response-allowance: 23-response-allowance.rst
.. _24-case-check: 24-case-check.rst
