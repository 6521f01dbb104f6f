Release 1.0
===========

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit 45bb1b9 with an empty build folder. It rebuilt both levels from
synthesis to GDS, ran the sign-off command on the partition and then on the
top, both with the release bars, and then our own checks and their bad-input
cases. The call ended with status 0 after 81 minutes on four threads.
``make handoff`` then ran in the same clone and took 12 minutes. The routed
layouts are byte-equal to those of the closing round (record *Closure of the
first full pass*), and the committed partition views equal the rebuilt ones.

Sign-off
--------

::

    SIGNOFF PASS ttd_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS palila_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry the release flag and list nothing as not run. The
pending list is empty.

=====================================  ======================  ======================
figure                                 ttd_partition           palila_ttd
=====================================  ======================  ======================
setup slack, func, SS                  +24.0 ps                +5.8 ps
hold slack, func, FF                   +10.5 ps                +14.9 ps
clock arrival at SS, skew              173 ps, 18.7 ps         484 ps, 5.2 ps
IR drop (limit 1% and 2%)              0.50%                   1.70%
power on the workload, TT              25.4 mW                 208.7 mW
mutants caught (all, control)          26 of 30, 20 of 20      26 of 30, 18 of 20
line and branch coverage               100%, 100%              100%, 100%
placed cells                           21,184                  9,294 of its own
utilization                            54.0%                   76.5% (partitions in)
die                                    101.952 x 108.000 um    923.832 x 129.060 um
router violations, DRC                 0, 0                    0, 0
=====================================  ======================  ======================

All levels together hold 159,513 cells and 32 SRAMs. Figures that rest on
the SRAMs' typical-only Liberty are estimates.

Excerpts of the deck and drop lines::

    PASS  lvs   7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to
          the cells' pins, and no device was extracted
    PASS  drc   3 of 3 items passed (partition)
          note: the deck ran on 36 of the die's 121 windows
          note: 14029 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  drc   3 of 3 items passed (top)
          note: the deck ran on 242 of the die's 1209 windows
          note: 230606 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir    2 of 2 items passed (top)
          note: static, with ideal supplies: VDD at the 180 points of
          power.sources; VSS at the 174 points of power.sources

The sign-off command ran its DRC deck on a sample of windows at each level
and its LVS as a trace of metal and vias to the cells' pins, since the kit
has no LVS deck. Those are the command's own limits, and we ran nothing
beyond them.

The worst paths of each level are those of the closing round, given in its
record. At the top the worst setup is ``rdo6_ready`` into ``u_part6``
(+5.8 ps) and the worst hold a scan input in the sequencer (+14.9 ps).

Our own checks
--------------

==========================================  =========================================  ======
check                                       figure                                     result
==========================================  =========================================  ======
flat timing, SS and FF, func and shift      setup +9.6 ps, hold +10.5 ps               pass
flat worst port hold, FF func               +17.8 ps (u_part3, ``rdo3_ready``)         pass
clock insertion at every flop, SS           530.7 ps (at most 595)                     pass
clock skew, SS / TT / FF                    33.9 / 23.6 / 19.2 ps (at most 100)        pass
partition clock pins, SS                    339.5 to 349.8 ps, top mean 518.4 ps       report
SLVT share, partition / top / all           4.3% / 0.0% / 4.1% (at most 32)            pass
top floorplan                               channels 11.664 um, strip 3.78 um          pass
partition floorplan and chains (placed)     eight chains of 573 or 574 flops           pass
bench figures                               refresh 373 (405), 537 at four lanes       pass
                                            (576), strobe 4 (6)
scan shift, partition and top netlists      eight chains flushed at each level         pass
four-state run                              no unknown control output                  pass
bad-input cases of the own checks           each fails on both of its bad inputs       pass
==========================================  =========================================  ======

Flat timing, worst slack through the ports of each instance, in ps (from
``build/handoff/timing/flat_slack.txt``):

========  =======  =======  =======  ========
instance  setup    hold     hold     hold
          SS func  FF func  SS func  FF shift
========  =======  =======  =======  ========
u_part0   +17.5    +19.1    +68.7    +19.0
u_part1   +17.4    +19.1    +68.7    +19.0
u_part2   +17.7    +19.0    +68.5    +18.8
u_part3   +19.4    +17.8    +66.5    +17.7
u_part4   +12.2    +23.4    +74.6    +23.3
u_part5   +12.1    +23.5    +74.7    +23.3
u_part6   +9.6     +25.4    +77.4    +25.3
u_part7   +9.7     +25.5    +77.4    +25.3
========  =======  =======  =======  ========

Hand-off
--------

``make handoff`` wrote 22 files into ``build/handoff`` (manifest excerpt):

==========================================  ============  ==================
file                                        bytes         made by
==========================================  ============  ==================
palila_ttd/palila_ttd.gds                   96,223,932    gds-top
palila_ttd/palila_ttd.lef                   118,561       handoff-views
palila_ttd/palila_ttd.spef                  25,847,119    signoff-top
palila_ttd/palila_ttd.v                     1,123,473     handoff-views
palila_ttd/palila_ttd_physical.v            40,064,717    handoff-views
palila_ttd/palila_ttd_func.sdc              3,719         handoff-views
palila_ttd/palila_ttd_shift.sdc             2,311         handoff-views
ttd_partition/ttd_partition.gds             37,731,164    gds-partition
ttd_partition/ttd_partition.lef             29,068        views-partition
ttd_partition/ttd_partition_SS.lib          462,896       views-partition
ttd_partition/ttd_partition_TT.lib          490,436       views-partition
ttd_partition/ttd_partition_FF.lib          485,798       views-partition
ttd_partition/ttd_partition.spef            36,003,869    signoff-partition
ttd_partition/ttd_partition.v               2,730,298     handoff-views
ttd_partition/ttd_partition_physical.v      13,233,175    handoff-views
ttd_partition/ttd_partition_func.sdc        4,197         handoff-views
ttd_partition/ttd_partition_shift.sdc       2,790         handoff-views
timing/flat_SS_func.txt (and three more)    4,622         flat-timing
timing/flat_slack.txt                       2,775         handoff-views
==========================================  ============  ==================

The four partition views in the hand-off have the same checksums as the
committed ones in ``views/``.
