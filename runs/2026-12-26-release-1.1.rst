Release 1.1
===========

Release 1.1 is commit e3d9f0f. One ``make signoff THREADS=4
SIGNOFF_FLAGS=--release`` in a fresh clone of it, with an empty build folder,
gave SIGNOFF PASS at all three levels and ended with status 0 after 151
minutes on four threads:

::

    make signoff, commit e3d9f0f:
    SIGNOFF PASS ttd_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS palila_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS palila_ttd_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every other make step passed as well: both benches, both four-state runs, the
own checks of both tops with their bad-input cases, and the scan shift of
both tops. The commits after ae5090c change only records, documents, the
tools table, one comment of ``flow/eco1/4_repair.tcl`` and, in fbc05f5, the
ECO's power in ``runs/signoff.csv``. The run rebuilt the same layouts as the
run of ae5090c below: the final DEFs of the partition, the top and the ECO
are byte-equal to that run's, and every sign-off figure is equal but the
simulators' run times. The figures of release 1.1 are therefore those given
in this record. ``make handoff`` was not run in this clone; it had passed in
the clone of ae5090c.

The run of ae5090c
------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
commit ae5090c with an empty build folder. It rebuilt release 1.0 from
synthesis to GDS with its sign-off and own checks, then the ECO of release
1.1 from the patched sources to GDS, the ECO's sign-off with the release
bars, and the ECO's own checks and bad-input cases. The call ended with
status 2 after 184 minutes on four threads. ``make handoff``
then ran in the same clone, beside the last own checks, and passed in 12
minutes: 28 files, with the abstract of release 1.1 equal to release 1.0's. Release 1.0's routed top (``route/10_eco.def``) is byte-equal to
that of the release 1.0 run, and the ECO's final DEF is byte-equal to that
of the ECO's working runs (record *ECO 1 on the released top*). The commits
after ae5090c change only records, documents, the tools table and one
comment of ``flow/eco1/4_repair.tcl``.

Sign-off of ae5090c
~~~~~~~~~~~~~~~~~~~

::

    make signoff, commit ae5090c:
    SIGNOFF PASS ttd_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS palila_ttd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL palila_ttd_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
            fail power_mw: 208.77, recorded as 5.4486 (within 0.109)

    signoff run signoff/palila_ttd_eco1.toml -j 8 --release, commit fbc05f5, same build:
    SIGNOFF PASS palila_ttd_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's record held a power of 5.4 mW. It had been written from a working
build whose partition GDS was remade after the partition's own sign-off, so
the levels check failed there and the power check counted the top's cells
alone. In the release run each partition counts with the 25.41 mW of its own
run, and the power read 208.8 mW, as release 1.0's top does. We renewed the
figure with ``--only power,levels --record`` on the release run's build
(fbc05f5, which changes only that line of ``runs/signoff.csv``) and ran the
ECO's sign-off again, whole and with the release bars, into a folder of its
own. Every other check of the first ECO run had passed, and the second run
judged the same layouts, netlists and GDS. Only the ECO's make step failed,
so make signoff ended with status 2, and every other step passed: the bench
of both sources, the four-state runs, both sign-offs of release 1.0, the
own checks of both tops with their bad-input cases, and the scan shift of
both tops.

=====================================  ======================  ======================
figure                                 palila_ttd (1.0)        palila_ttd_eco1 (1.1)
=====================================  ======================  ======================
setup slack, func, SS                  +5.8 ps                 +5.4 ps
hold slack, func, FF                   +14.9 ps                +14.8 ps
clock arrival mean at SS, port skew    483.6 ps, 1.6 ps        483.9 ps, 5.3 ps
IR drop (limit 2%)                     1.70%                   1.70%
cells added, removed                   n/a                     144, 79
cells resized, moved                   n/a                     0, 0
nets rerouted                          n/a                     471
mutants caught, all and control        26 of 30, 18 of 20      26 of 30, 19 of 20
coverage, lines and branches           100%, 100%              100%, 100%
=====================================  ======================  ======================

Own checks on the ECO's top
---------------------------

Flat timing at the eight placements, with the ECO's top and the unchanged
partition on sign-off's parasitics (release 1.0's top in brackets):

=======  ======  ===================  ===================
corner   mode    worst setup          worst hold
=======  ======  ===================  ===================
SS       func    +9.8 ps (+9.6)       +34.3 ps (+34.3)
SS       shift   +6,476.7 ps          +41.2 ps
FF       func    +208.6 ps (+215.0)   +10.5 ps (+10.5)
FF       shift   +6,709.9 ps          +11.7 ps
=======  ======  ===================  ===================

The worst setup is on ``rdo6_ready`` into ``u_part6``'s readout buffer, as in
release 1.0. The FF setup path is now ``rsp_ready`` into the response
buffer's first word, through the copied multiplexer.

- Clock report: insertion at most 530.7 ps (``u_part3``), skew 33.9, 23.6
  and 19.2 ps at SS, TT and FF, as release 1.0. The top's own flops, the
  nine new ones included, reach at most 524.8 ps.
- Clock compare: partition clock pins moved by 0.1 ps at most, the top's
  mean from 518.4 to 518.7 ps (SS, sign-off parasitics).

::

    u_part0/clk pin            348.1    348.0     -0.1  pass
    u_part3/clk pin            349.8    349.8     +0.0  pass
    u_part7/clk pin            339.5    339.4     -0.1  pass
    top flops, mean            518.4    518.7     +0.3  pass

- Scan shift: 8 chains pass, 38,061 flops on the chains. Chain 0 holds
  4,763 flops (179 of the top's own against 170) and now inverts.
- SLVT share 4.1% in all, the top's own cells 0.0%. Top floorplan check:
  every target met.
- Four-state run on the patched RTL and the ECO's bench in Verilator and the
  simulator: passed.
- Every bad-input case of the ECO's own checks failed as it must, the clock
  compare's among them.

Not checked
-----------

- Sign-off's DRC ran on sampled windows of each die, as in release 1.0, and
  its LVS traces metal to pins, since the kit has no LVS deck.
- The ECO's patch rests on simulation, and only sign-off's equiv and rtl
  prove it.
- Nothing checks that chain 0 grew by exactly nine flops.
