Release 1.2
===========

Release 1.2 is commit f2fbd8b. One ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` in a fresh clone of it, with an empty build folder,
rebuilt the gated partition, release 1.0's top and the ECO of release 1.1
from the sources to GDS, ran sign-off with the release bars at all three
levels and every own check. It took 161 minutes on four threads and ended
with status 2, from one own check: the view comparison, the listed miss
``views-budget``.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--release, commit f2fbd8b:
    SIGNOFF PASS ttd_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS palila_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS palila_ttd_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    === compare-views
    compare_views: FAIL, table in build/checks/view_compare.txt
    === compare-views FAILED

Every level's record check passed against ``runs/signoff.csv`` (commit
2204776, from the candidate run of 0f492e5), and the goals check passed at
the partition and at the ECO's top (``power_mw`` at most 15.0 and 130).
Every other make step passed: the bench in Verilator and the simulator, the
four-lane bench, both four-state runs, the partition's abstract check, the
SRAM clock check's bad inputs, the view comparison's bad inputs, the gating
check and its bad inputs, the top floorplan check, the own checks, scan shift
and bad-input cases of both tops, and ``check-budget-defs`` with its bad
input (both tops' routed DEFs equal release 1.1's).

Since the view comparison failed, the design is not signed off as a whole
for release 1.2, by the rule of the requirements that a design is signed off
when sign-off passes every level and the project's scripts pass. The miss
has had three attempts (record *Release 1.2 design*) and stands in
``signoff/pending`` with its best figure, as that rule allows; the release
goes on with it listed. Sign-off accepted the row under the release bars:
its key has no colon, so it is the project's own.

The commits after 0f492e5 change only records, documents, the tools table,
the gate picture's make rule and the hand-off's abstract comparison. The
run rebuilt the candidate's layouts: the partition's final DEF and GDS are
byte-equal to the candidate run's, every report of ``build/checks`` is equal
to the candidate's, and every sign-off figure is equal but the simulators'
run times. The figures below are this run's.

``make handoff`` then ran in the same clone, in about 10 minutes, and passed: 28
files, the partition's abstract equal to release 1.0's in ``budget/``. The
partition views committed in ``views/`` are byte-equal to that hand-off's.

Power
-----

Sign-off's power at TT on the workload, over the power window (6,089 to
12,841 ns):

=======================  ============  ============  ============
figure                   release 1.1   release 1.2   goal
=======================  ============  ============  ============
``ttd_partition``        25.42 mW      12.12 mW      15.0 mW
``palila_ttd``           208.74 mW     102.37 mW
``palila_ttd_eco1``      208.77 mW     102.40 mW     130 mW
=======================  ============  ============  ============

The partition's breakdown:

====================  ============  ============
part                  release 1.1   release 1.2
====================  ============  ============
clock tree            1.40 mW       0.91 mW
sequential            3.85 mW       2.12 mW
combinational         1.71 mW       1.56 mW
macro                 18.45 mW      7.53 mW
leakage               0.53 mW       0.53 mW
====================  ============  ============

The macro figure includes the fixed 5.0 mW of the specification's *Power*
section. Static IR drop: top 0.81% (release 1.1: 1.70%), partition 0.32%.

Gates and shares
----------------

55 clock gates a partition: four SRAM gates, four a lane (lane, held, word
and write) in six lanes, four in the delay unit, one for the calibration read
word, 17 in the ring (index and 16 entries), one for the readout address, one
for the beam and three for the calibration assembly. Shares over the power
window from ``make gating-check`` on the final netlist, ``u_part0`` (every
placement gave the same shares):

==========================================  ==========  =================
bank                                        flops       enabled or open
==========================================  ==========  =================
calibration SRAMs, each                     (macro)     19.0%
code-store bank A / bank B                  (macro)     31.6% / 44.3%
all four SRAMs                                          28.5%
lane gate, each lane                        253         50.7 to 53.1%
lane held, word and write gates             113/17/129  3.1 to 3.3%
delay unit, four gates                      372         19.0%
calibration read word                       128         19.0%
ring index and entries                      64 + 432    52.6%
readout address                             8           38.1%
beam, calibration assembly                  33 + 96     0.1%
==========================================  ==========  =================

On average 1,571 of the 4,586 flops (34.2%) are clocked in a cycle. The
gating check found no gate open in a cycle without an access or load, and
none closed in one with, at all eight placements. The netlists with bank A's
SRAM gate or lane 2's held gate forced open failed it.

Timing
------

=========================================  ====================  ====================
figure                                     release 1.1           release 1.2
=========================================  ====================  ====================
partition setup, SS                        +24.0 ps              +25.3 ps
partition hold, FF                         +10.5 ps              +9.8 ps
``palila_ttd`` setup, SS                   +5.8 ps               +27.6 ps
``palila_ttd`` hold, FF                    +14.9 ps              +14.9 ps
``palila_ttd_eco1`` setup, SS              +5.4 ps               +12.5 ps
``palila_ttd_eco1`` hold, FF               +14.8 ps              +14.8 ps
flat setup, SS func, ``palila_ttd``        +9.6 ps               +18.8 ps
flat setup, SS func, ``palila_ttd_eco1``   +9.8 ps               +2.8 ps
flat hold, FF func, eight placements       +10.5 ps              +9.8 ps
clock insertion, worst flop, SS            530.7 ps              545.0 ps
clock skew, SS, TT and FF                  33.9, 23.6, 19.2 ps   41.0, 29.3, 28.5 ps
=========================================  ====================  ====================

The worst paths:

- Partition setup: ``g_lane[5].u_lane.weight[2]`` to
  ``calibration_phase[17]`` (+25.3 ps), the interpolation product.
- Partition hold: the scan connection from lane 5's ``coarse[3]`` to lane
  4's (+9.8 ps), and lane 4's ``write_word[109]`` to ``codes[110]`` (+9.8).
- Top setup: ``rsp_ready`` into ``u_decoder.buffer_q[0][25]`` and
  ``cmd_valid`` into ``words_left_q[1]``, +27.6 ps.
- Top hold: ``u_sequencer.spi_data[28]`` to ``spi_data[15]`` (+14.9 ps).
- Flat setup of the ECO's top: ``rsp_ready`` into the response buffer's
  first word through the ECO's copied multiplexer (+2.8 ps), a listed
  weakness.

Mutants and coverage
--------------------

=====================  ==============  ==============
level                  all             control
=====================  ==============  ==============
``ttd_partition``      26 of 30        19 of 20
``palila_ttd``         27 of 30        18 of 20
``palila_ttd_eco1``    27 of 30        18 of 20
=====================  ==============  ==============

Coverage is 100% of lines and branches at every level. The partition's
survivors are read in the record *Release 1.2 design*.

View comparison
---------------

``make compare-views``: 25 of 34 pin groups outside release 1.0's views,
worst +30.6 ps (``spi_data`` setup at SS) and +30.4 ps (``rdo_data`` late at
SS); the same table as the candidate run.

Not checked
-----------

- Equivalence of the gated partition with release 1.0's RTL is undecided
  (record *Release 1.2 design*).
- Sign-off's DRC ran on sampled windows of each die, and its LVS traces
  metal to pins, since the kit has no LVS deck.
- The SRAMs' Liberty is typical only, so the figures of paths through them,
  and their power, are estimates.
