Both levels rebuilt from a clean checkout, and sign-off
=======================================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 97ab5c6 (RTL frozen, partition outline 102 x 109 um, rdo_ready hold
rebudget). It rebuilt both levels from synthesis to GDS, ran the sign-off
command on the partition and then the top, and then our own checks. The
clone was taken just before the pending list was committed, so both verdicts
read FAIL where the committed list makes them OPEN. A run of the check
``levels`` with the list in place read OPEN.

Sign-off
--------

=====================================  ======================  ======================
figure                                 ttd_partition           palila_ttd
=====================================  ======================  ======================
verdict (without the pending list)     FAIL: mutants           FAIL: equiv, rtl,
                                                               electrical, levels
checks passed                          26                      25
setup slack, func, SS                  +25.0 ps                +15.6 ps
hold slack, func, FF                   +8.5 ps                 +6.2 ps
clock arrival at SS, skew              177 ps, 11.9 ps         494 ps, 10.9 ps
IR drop (limit 1% and 2%)              0.50%                   1.70%
power on the workload, TT              25.4 mW                 208.5 mW
mutants caught (all, control)          24 of 30, 18 of 20      26 of 30, 18 of 20
placed cells                           21,081                  8,604 of its own
utilization                            53.8%                   78.1% (partitions in)
die                                    101.952 x 108.000 um    923.832 x 126.360 um
router violations, DRC, LVS            0, 0, clean             0, 0, clean
=====================================  ======================  ======================

All levels together hold 158,761 cells (sign-off's figure ``all_levels_cells``)
and 32 SRAMs. Figures that rest on the SRAMs' typical-only Liberty are
estimates.

Our own checks
--------------

Flat timing after the rebudget, worst port slack of each instance:

========  ==============  =============  ==============
instance  setup, SS func  hold, FF func  hold, FF shift
========  ==============  =============  ==============
u_part0   +43.2 ps        +0.1 ps        +4.8 ps
u_part1   +42.1 ps        +1.0 ps        +5.7 ps
u_part2   +43.9 ps        -0.5 ps        +4.3 ps
u_part3   +43.6 ps        -0.1 ps        +4.6 ps
u_part4   +26.5 ps        +15.1 ps       +19.8 ps
u_part5   +26.2 ps        +15.3 ps       +20.1 ps
u_part6   +25.0 ps        +16.5 ps       +21.2 ps
u_part7   +24.1 ps        +17.3 ps       +22.0 ps
========  ==============  =============  ==============

The rebudget took the worst FF hold from -5.8 ps to -0.5 ps. The path into
the readout buffer now meets. The new worst runs from ``rdo<i>_ready`` to
``spo_busy`` in u_part2 and u_part3. The partition alone meets it with the
new 20 ps margin, but in flat timing the later clock of the western
partitions takes more than that. Flat timing therefore still fails by
0.5 ps. A larger margin on ``rdo_ready`` is the next step.

=========================================  ====================================  ======
check                                      figure                                result
=========================================  ====================================  ======
clock insertion at every flop, SS          507.9 to 544.9 ps (at most 595)       pass
clock skew, SS / TT / FF                   37.1 / 30.2 / 26.8 ps (at most 100)   pass
clock slew on the tree                     57.8 ps worst, kit limit 320 ps       pass
SLVT share, partition / top / all          4.6% / 0.0% / 4.4% (at most 32)       pass
top floorplan                              channels 11.664 um, 53.8%, pins       pass
partition floorplan and chains (placed)    eight chains of 573 or 574 flops      pass
bench figures                              refresh 373 (405), 537 at four        pass
                                           lanes (576), strobe 4 (6)
scan shift, partition and top netlists     eight chains flushed at each level    pass
four-state run                             no unknown control output             pass
flat timing                                hold -0.5 ps at FF                    fail
=========================================  ====================================  ======

No SDC sets a clock-path slew limit, so the clock report holds the tree to
the kit's Liberty limits. The bad-input cases of our own checks (make
own-checks-bad-input) ran at the end of the same make call, and each check
failed on both of its bad inputs, as it must. The whole call took 84 minutes
on four threads and ended with three failed steps: the two sign-off verdicts
(read without the pending list) and flat timing.
