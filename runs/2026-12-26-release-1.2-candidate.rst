Release 1.2 candidate run
=========================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 0f492e5 with an empty build folder. It rebuilt the gated partition,
release 1.0's top and the ECO of release 1.1 from the sources, ran every
level's sign-off and every own check, and wrote the figures of each level
into the clone's ``runs/signoff.csv``, which commit 2204776 carries. Sign-off
refuses ``--record`` beside ``--release`` ("CI and releases compare figures
with the record; write it in a run of your own"), so this run has the
ordinary bars, and the release run with the release bars comes after it.
The call took 151 minutes on four threads and ended with status
2, from the view comparison alone.

Verdicts
--------

::

    make signoff SIGNOFF_FLAGS=--record, commit 0f492e5:
    SIGNOFF PASS ttd_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS palila_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS palila_ttd_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Every make step passed except ``compare-views``, the listed miss
``views-budget`` (record *Release 1.2 design*, and below). The two tops'
routed DEFs equal release 1.1's (``check-budget-defs``).

Power
-----

Sign-off's power at TT on the workload, over the power window:

=======================  ============  ============  ============
figure                   release 1.1   candidate     goal
=======================  ============  ============  ============
``ttd_partition``        25.42 mW      12.12 mW      15.0 mW
``palila_ttd``           208.74 mW     102.37 mW
``palila_ttd_eco1``      208.77 mW     102.40 mW     130 mW
=======================  ============  ============  ============

The partition's breakdown:

====================  ============  ============
part                  release 1.1   candidate
====================  ============  ============
clock tree            1.40 mW       0.91 mW
sequential            3.85 mW       2.12 mW
combinational         1.71 mW       1.56 mW
macro                 18.45 mW      7.53 mW
leakage               0.53 mW       0.53 mW
====================  ============  ============

The macro figure includes the fixed 5.0 mW of the specification's *Power*
section, so the SRAMs' clock pins went from about 12.9 mW to about 2.0 mW.
At the top the eight partitions count with 12.12 mW each. The top's static IR
drop fell from 1.70% to 0.81%, and the partition's is 0.32%.

Shares over the power window, from ``make gating-check`` on the final
netlist, ``u_part0`` (every placement gave the same shares):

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

On average 1,571 of the 4,586 flops (34.2%) are clocked in a cycle, and 381
stay on the free clock. The gating check found no gate open in a cycle
without an access or load, and none closed in one with, in all eight
placements, over the 15,430 edges of the run.

Timing
------

=========================================  ====================  ====================
figure                                     release 1.1           candidate
=========================================  ====================  ====================
partition setup, SS                        +24.0 ps              +25.3 ps
partition hold, FF                         +10.5 ps              +9.8 ps
``palila_ttd`` setup, SS                   +5.8 ps               +27.6 ps
``palila_ttd`` hold, FF                    +14.9 ps              +14.9 ps
``palila_ttd_eco1`` setup, SS              +5.4 ps               +12.5 ps
``palila_ttd_eco1`` hold, FF               +14.8 ps              +14.8 ps
flat setup, SS func, eight placements      +9.8 ps               +18.8 ps
flat hold, FF func, eight placements       +10.5 ps              +9.8 ps
clock insertion, worst flop, SS            530.7 ps              545.0 ps
clock skew, SS, TT and FF                  33.9, 23.6, 19.2 ps   41.0, 29.3, 28.5 ps
=========================================  ====================  ====================

The flat figures are those of ``palila_ttd``; the ECO's top gave
setup +2.8 ps at SS (``rsp_ready`` into the response buffer's first word, through the ECO's copied multiplexer; +9.8 ps in release 1.1) and hold +9.8 ps at FF. The worst paths:

- Partition setup: ``g_lane[5].u_lane.weight[2]`` to
  ``calibration_phase[17]`` (+25.3 ps), then ``[15]`` (+26.1) and lane 4's
  ``[17]`` (+27.3), the interpolation product.
- Partition hold: the scan connection from lane 5's ``coarse[3]`` to lane
  4's (+9.8 ps), lane 4's ``write_word[109]`` to ``codes[110]`` (+9.8) and
  lane 5's ``coarse[9]`` to lane 3's (+10.1).
- Top setup: ``rsp_ready`` into ``u_decoder.buffer_q[0][25]``, ``cmd_valid``
  into ``words_left_q[1]`` and ``rsp_ready`` into ``buffer_q[3][25]``, each
  +27.6 ps. ``rdo<i>_ready``, release 1.1's worst, is now timed against the
  new views, whose ``rdo_ready`` setup is 31 ps smaller.
- Top hold: ``u_sequencer.spi_data[28]`` to ``spi_data[15]`` (+14.9 ps),
  ``return_data[25]`` to ``u_decoder.buffer_q[3][25]`` (+15.0) and the beam
  table's ``entry_q[3][27]`` to ``entry_q[3][11]`` (+16.0), as in release
  1.1.

The clock report lists each SRAM's clock arrival beside the flops that feed
and take its pins. At SS in ``u_part0``, bank B's clock pin is at 539.8 ps
against 517.1 to 539.3 ps at the flops of its address and data and 518.6 to
521.2 ps at the flops that take its read data.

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

``make compare-views`` failed as in the design runs: 25 of 34 pin groups,
worst +30.4 ps (``rdo_data`` late at SS) and +30.6 ps (``spi_data`` setup at
SS). It is the pending row ``views-budget``.

Not checked
-----------

- The release bars, which this run could not have beside ``--record``.
- ``make handoff`` in this clone. It passed in the working build on the same
  layouts (28 files, the partition's abstract equal to the budget's).
