23 — Response code allowance of releases 1.4 and 2.0
====================================================

From release 1.4 bit 1 of ``s_axil_bresp`` and ``s_axil_rresp`` carries
SLVERR, driven by the control port's write and read error registers, and
only bit 0 is constant. The sign-off configurations of ``qpa_array_14`` and
``qpa_array_20`` allowed a constant output on both whole buses, so a
netlist with a stuck SLVERR bit would also have passed the netlist's
constant-output check. Commit f8b4d21 changes the configurations alone:

* ``signoff/qpa_array_14.toml`` and ``signoff/qpa_array_20.toml`` allow a
  constant ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, with the reason
  that the interface answers OKAY or SLVERR and never EXOKAY or DECERR.
* The whole-bus allowance, whose reason is that every response is OKAY,
  moved from ``signoff/qpa_array_common.toml`` into
  ``signoff/qpa_array_okay.toml``, which only the configurations of
  releases 1.0 to 1.3 (``qpa_array``, ``qpa_array_eco``, ``qpa_array_lp``
  and ``qpa_array_13``) include.

No RTL, constraint, flow or layout input changed, and ``signoff validate``
reads all six array configurations.

Layouts
-------

The machine was new, so the layouts were built again from the committed
files before the runs: ``make check-release-2.0`` (44 of 44 checksums equal
to ``runs/22-release-2.0.sha256``) and ``make check-release-1.4`` (46
passed, 0 failed, against ``runs/20-release-1.4.sha256``), side by side,
in 10.5 and 13.5 minutes. The runs below are therefore on the layouts that the
records of releases 1.4 and 2.0 signed off.

Sign-off runs
-------------

Each level's tile was signed off first, because the array's ``levels``
check needs its tile's PASS on the same GDS. The tiles ran side by side at
``-j 6`` (20 minutes), then the arrays side by side at ``-j 7`` (37.5
minutes), each with ``--record``, from commit f8b4d21.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Power (mW)
     - Setup (ps)
     - Hold (ps)
   * - ``signoff run signoff/qpa_tile_20.toml --record``
     - SIGNOFF PASS, 27 passed
     - 11.003
     - +6.6
     - +8.2
   * - ``signoff run signoff/qpa_tile_13.toml --record``
     - SIGNOFF PASS, 27 passed
     - 10.163
     - +8.2
     - +8.0
   * - ``signoff run signoff/qpa_array_20.toml --record``
     - SIGNOFF PASS, 29 passed
     - 210.17
     - +6.1
     - +4.6
   * - ``signoff run signoff/qpa_array_14.toml --record``
     - SIGNOFF PASS, 30 passed
     - 196.31
     - +8.6
     - +4.0

The ``structure`` check of both arrays, from their reports:

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: constant outputs that are listed: 2
   constant_output   0 unlisted constant outputs
   listed            0 [[allow]] names that match no finding

So bit 0 of each response code is constant and listed, bit 1 is not
constant, and neither name of the allowance is idle. Every figure that the
four runs wrote into ``runs/signoff.csv`` equals the one it held, so the
file is unchanged.

Release run and CI
------------------

``make signoff SIGNOFF_OPTIONS=--release`` ran on a fresh clone of commit
77fb900, with an empty ``build/`` and a copy of the locked limits beside
the clone, and exited 0 after 3,177 s (53.0 minutes) on this machine,
alone on it:

* ``qpa_tile_20``: SIGNOFF PASS, 28 passed, with the release bars.
* ``qpa_array_20``: SIGNOFF PASS, 30 passed, with the release bars and the
  narrowed allowance.
* Releases 1.0 to 1.4 rebuilt and equal to their checksums, the mutant
  proofs of 1.0 to 2.0 passed, the 2.0 hand-off written and its 9 damaged
  copies rejected. Its build files and views also equal the 44 checksums
  of ``runs/22-release-2.0.sha256``.
* The case check of each patched copy (1.1 to 2.0) printed the one
  ``core_reset`` line that differs only outside its mask, and no fault.

``.ci/run`` on a fresh clone of commit d9cd13e, alone on the machine,
exited 0 after 937 s: 77 steps passed in 15.5 minutes. The steps are those
of record 22 and the fault run of the bench case check. The layout steps
took about twice as long as in record 22 (``qpa_tile_20.final`` 431 s
against 212 s), and the release run 53.0 minutes against 36.4, with
nothing else running beside either; the cause was not looked into.

Not run
-------

The configurations of releases 1.0 to 1.3 now take the same whole-bus
allowance from ``signoff/qpa_array_okay.toml``. They were read by ``signoff
validate`` and not run again.
