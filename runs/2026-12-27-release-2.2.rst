Release 2.2
===========

Release 2.2 is commit be7cbb1. One ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` in a fresh clone of it, with an empty build folder
and the project lock beside the clone from the start, built all six levels
from the sources to GDS: the 1.2 GHz levels and ECO 1 in one chain, and the
1.4 GHz grade followed by ECO 2 on the grade's routed top in the other, side
by side. It ran sign-off with the release bars at each level and every own
check of both grades and both ECOs. It took 192 minutes and ended with
status 2, from one own check: release 1.2's view comparison, the listed
miss ``views-budget``. ``make handoff THREADS=4`` then ran in the same
clone, in 22 minutes, with status 0.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--release, commit be7cbb1:
    SIGNOFF PASS ttd_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS palila_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS palila_ttd_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS ttd_partition_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS palila_ttd_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS palila_ttd_fast_eco2: 31 passed; not applicable: antenna, rebuilt, faults

    === compare-views
    === compare-views FAILED

The lock check passed at all six levels. Every level's record check passed
against ``runs/signoff.csv``, and the goals check passed at all four levels
that have a power goal (``power_mw`` at most 15.0, 17.5, 130 and 150 at the
1.2 GHz partition, the grade's partition, ECO 1's top and the grade's tops).

Every layout equals an earlier run's. The grade's netlists and DEFs equal
release 2.1's run byte for byte, and ECO 2's synthesized netlist, routed
netlist and DEF equal its candidate's in the working build (record *Spare
cells and ECO 2*). ``make check-release-1.2`` found the 1.2 GHz levels'
netlists and DEFs equal to release 1.2's.

ECO 2 at sign-off
-----------------

Sign-off's frozen check of ``palila_ttd_fast_eco2`` against release 2.1's
routed top, from the run's report:

==========================  ==========================================
item                        result
==========================  ==========================================
ports, pins, pin order      0 changes each
outline                     0 changes
base layers                 0 changes
clock tree                  0 changes
layers V4 to M9             0 changes on each of the ten
cells added, removed        0, 0
cells moved, resized        0, 0
nets rerouted               52
except list                 none
==========================  ==========================================

==========================  ===================  ===================
figure                      release 2.1 top      release 2.2 top
==========================  ===================  ===================
setup, SS                   +16.0 ps             +16.0 ps
hold, FF                    +14.8 ps             +14.8 ps
flat setup, SS func         +15.2 ps             +15.2 ps
flat hold, FF func          +7.7 ps              +7.7 ps
power, TT                   125.52 mW            125.53 mW
static IR drop              1.08%                1.08%
mutants, all and control    28, 19               28 of 30, 19 of 20
coverage, lines, branches   100%, 100%           100%, 100%
==========================  ===================  ===================

The new paths into the dropped count's flops, in the ECO stage's own report
with the router's extraction, have +65.2 ps of setup slack at SS and +73.5
ps of hold slack at FF.

Own checks of ECO 2
-------------------

- Bench: ``eco2-test`` passed with the patched model, vectors and bench,
  and so did its four-lane run (539 cycles) and its four-state run (0
  unknown). The bad input, the ECO's bench and vectors on release 2.1's
  RTL, failed in 12 cases, each of the 6 new ones among them, and every
  mismatched word was in the dropped count; the cases whose vectors the ECO
  did not change passed there.
- Flat timing at all eight placements of the ECO's top passed at SS and FF
  in both modes: setup +15.2 ps (SS func), hold +7.7 ps (FF func, ``rst_n``
  to ``top_rst_n``), +11.8 ps (FF shift).
- Clock report passed at SS, TT and FF: insertion 548.1 ps at SS (limit
  595), skew 32.4 ps.
- Clock compare against release 2.1's top at SS func: every partition
  ``clk`` pin moved +0.0 ps (343.1 to 358.3 ps), and the mean arrival at the
  top's 1,436 flops +0.1 ps (541.0 to 541.1 ps); the limit is 2 ps.
- Scan shift: 8 chains, 44,076 flops, every one on a chain, all flushed.
- Top floorplan and SLVT share passed.
- GDS layers against release 2.1's top: V1, M2, V2, M3, V3 and M4 changed;
  every base layer, M1 included, and V4 to M9 unchanged. The bad inputs
  failed: a GDS with one cell moved by 54 nm named 17 of 20 base layers as
  changed, and a truncated file and a missing cell stopped the comparison.
- The route's bad input (a held trunk wire moved) was refused by the splice.

Hand-off
--------

``make handoff`` in the release clone wrote 56 files under
``build/handoff`` with their manifest. ECO 2's top is in ``palila_ttd_2.2/``
beside the grade's ``palila_ttd_fast/``: GDS, netlist, physical netlist,
SS parasitics and both modes' constraints. The hand-off's abstract of the
ECO's top equals release 2.1's, and the grade's partition still keeps
release 1.0's abstract. Flat timing of both grades' hand-off passed at SS
and FF in both modes.

Not checked
-----------

- No other assignment of ECO 2's spares was timed (record *Spare cells and
  ECO 2*).
- Only the GDS layer comparison and sign-off's frozen check compare ECO 2's
  masks with release 2.1's; no mask data was prepared.
