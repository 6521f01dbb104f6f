Release 2.1
===========

Release 2.1 is commit 1d57827. One ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` in a fresh clone of it, with an empty build folder
and the project lock beside the clone from the start, built all five levels
from the sources to GDS, the 1.2 GHz levels and the 1.4 GHz grade side by
side, ran sign-off with the release bars at each level and every own check
of both grades. It took 195 minutes and ended with status 2, from one
own check: release 1.2's view comparison, the listed miss ``views-budget``.
ECO 2's steps were not yet part of ``make signoff`` at that commit.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--release, commit 1d57827:
    SIGNOFF PASS ttd_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS palila_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS palila_ttd_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ttd_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS palila_ttd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    === compare-views
    === compare-views FAILED

The lock check passed at all five levels, the partitions' included. Every
level's record check passed against ``runs/signoff.csv``, whose grade rows
are those of the candidate runs (d9984d3 and 90a2390), and the goals check
passed at both partitions, at the ECO's top and at the grade's top
(``power_mw`` at most 15.0, 17.5, 130 and 150).

The grade's synthesized netlists and routed DEFs are byte-equal to those of
the candidate runs, and its GDS files are equal but for the dates in their
library and cell records, so every figure of the grade below equals the
candidate's (record *Spare cells and ECO 2*). ``make check-release-1.2``
found the 1.2 GHz levels' netlists and DEFs equal to release 1.2's.

Figures
-------

==========================  ===================  ===================
figure                      release 2.0          release 2.1
==========================  ===================  ===================
partition setup, SS         +16.9 ps             +29.4 ps
partition hold, FF          +10.2 ps             +9.5 ps
top setup, SS               +19.9 ps             +16.0 ps
top hold, FF                +13.1 ps             +14.8 ps
flat setup, SS func         +16.9 ps             +15.2 ps
flat hold, FF func          +8.4 ps              +7.7 ps
partition power, TT         14.42 mW             14.79 mW
top power, TT               122.36 mW            125.52 mW
static IR drop              0.27% / 1.00%        0.26% / 1.08%
mutants, all and control    26, 19 / 28, 19      26, 19 / 28, 19
partition utilization       53.6%                54.3%
spare cells                 none                 588 a partition, 449 at the top
==========================  ===================  ===================

Power rose 0.37 mW in the partition and 3.16 mW at the top. The spares
account for 0.10 mW a partition and 0.05 mW at the top (``make
spares-power-fast``), 0.84 mW of the top's rise; the rest came with the new
layouts and their repairs. Both stay under the goals of 17.5 and 150 mW.

Own checks
----------

Every own check of both grades passed, apart from release 1.2's view
comparison, including the grade's four-lane refresh (539 cycles, limit
576) and its bad inputs, the spares check (42 groups in the partition, 33
at the top, 18 of them in the west region) and its three bad inputs, scan
shift through every chain of both grade levels, the placed floorplan, the
gating intent, flat timing at all eight placements in both modes and the
clock report.

Not checked
-----------

- ECO 2 was not built in this run. Its candidate sign-off, on this
  release's top as the working build made it, is in the record *Spare cells
  and ECO 2*.
- ``make handoff`` was not run in the release clone.
