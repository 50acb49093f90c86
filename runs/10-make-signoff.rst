Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit dcb30df, with an empty
``build/``, in 53.9 minutes beside a CI run. It rebuilt both levels from
the RTL to GDS, ran the sign-off command whole on each, proved both final
netlists equal to the RTL and ran the project's checks. It exited 0. The
clone had no locked limits beside it, so the lock check printed N/A there;
it passes in the project's own tree.

::

    SIGNOFF PASS qpa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS qpa_array: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS qpa_tile: 6_final.def is equal to the RTL
    PASS qpa_array: 6_final.def is equal to the RTL
    check-reset 5 passed, scan 13 passed, targets 2 + 5 passed, flat timing 44 passed

The figures equal those of runs 06 and 07 to the last digit (tile setup
+13.2 ps and hold +6.6 ps, top setup +27.2 ps and hold +2.7 ps), so the
build repeats exactly at its pinned thread counts.
