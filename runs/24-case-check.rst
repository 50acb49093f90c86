24 — Exact bench case check
===========================

Commit 81b887c takes the ``core_reset`` case that the case generator
writes from the reference model, whose read of ``STATUS`` after the core
reset expects 0x00001110 (line 66 of ``tests/cases/core_reset/script.hex``;
the mask is unchanged). With it the cases are again exactly what
``tb/make_cases.py`` writes, so CI's ``model.cases`` step and the sources
steps of releases 1.1 to 2.0 (``flow/eco.mk``, ``lp.mk``, ``prod.mk``,
``eco_14.mk`` and ``speed.mk``) call ``tb/make_cases.py --check`` again.
The comparison under each read's mask and its fault run are removed. The
same commit takes the header comment of ``signoff/qpa_array_20.limits.toml``,
which changes no limit or goal. Commit 2fcc031 changes two passages of the
specification and one row of the interface, and nothing else.

No RTL, constraint or layout input changed, so no layout, sign-off or
release run was made for these commits.

Case checks
-----------

* ``python3 tb/make_cases.py --check`` on the repository at 81b887c:
  exit 0.
* ``make eco-sources lp-sources prod-sources eco-14-sources
  speed-sources``: each of the five patched copies applied its patches and
  passed ``tb/make_cases.py --check``; exit 0.
* A copy of the generator, model and cases with line 66 set back to
  0x00001100: ``tb/make_cases.py --check`` printed ``out of date:
  tests/cases/core_reset/script.hex`` and exited 1.

CI
--

``.ci/run`` on a fresh clone of commit 2fcc031, with a copy of the locked
limits beside the clone and alone on the machine, exited 0 after 973 s:
76 steps passed in 16.1 minutes (967 s). The layout steps took as long as
in record 23 (``qpa_tile_20.final`` 471 s).

An earlier attempt on the same commit, started with an emptied
environment and a copy of the locked limits from before this change, ran
28 steps to a pass and failed 48: the flow steps could not find the
ASAP7 platform (``FLOW_HOME`` unset) and the sign-off command's lock check
failed on the stale copy. It says nothing about the commit, and is not
counted.
