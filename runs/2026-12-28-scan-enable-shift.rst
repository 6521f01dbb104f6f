scan_en timed in shift
======================

Until commit baa306a the shift constraints of both levels held ``scan_en``
at 1 by case analysis, and every func constraint held it at 0, so no check
bounded a change of ``scan_en`` at its port, and its 3 ns budget in
``shift`` bound nothing. This record gives the runs that decided the change
and the sign-off run after it.

First look, on the levels as built from 8c07790
-----------------------------------------------

The levels were built from commit 8c07790 (release 2.2's sources) in an
empty build folder at ``THREADS=4``. With the new shift constraints, which
leave ``scan_en`` free, ``signoff run --only timing`` ran at each level in
an output folder of its own:

==========================  ==========================================================
level                       verdict of the timing groups
==========================  ==========================================================
``ttd_partition``           8 passed; ``scan_en`` setup +6.6 ns (SS), hold +65 ps (FF)
``ttd_partition_fast``      8 passed
``palila_ttd``              slack failed: hold in shift -7.7 ps (TT), -15.7 ps (FF)
``palila_ttd_eco1``         slack failed: hold in shift -7.7 ps (TT), -15.7 ps (FF)
``palila_ttd_fast``         8 passed, hold +14.8 ps
``palila_ttd_fast_eco2``    8 passed, hold +14.8 ps
==========================  ==========================================================

Sign-off's lines at ``palila_ttd``::

    FAIL  slack        34 of 36 items passed
          fail hold/shift/TT: -0.007735 ns (at least 0), scan_en to u_subband_table.point_q[7][0]$_SDFFE_PP0P_/SE; 21 of 4548 endpoints miss, by 0.1372 ns in all
          fail hold/shift/FF: -0.015686 ns (at least 0), scan_en to u_subband_table.point_q[7][0]$_SDFFE_PP0P_/SE; 21 of 4548 endpoints miss, by 0.3025 ns in all

Flat sessions of the same layouts, with the flow's own parasitics, in
``shift``: the 1.2 GHz top met setup from ``scan_en`` by 4447.4 ps at SS
and missed hold by 11.5 ps at FF, on the same 21 paths; ECO 2's top met
hold from ``scan_en`` by 27.9 ps at FF. The worst path at FF, from the
flat session::

    287.3   clock network delay (propagated)
      0.0   input external delay
    287.9 v scan_en (in)
    304.6 v max_cap15249/Y (BUFx2_ASAP7_75t_R)
    328.4 v scan_en_buffer_0_52/Y (BUFx3_ASAP7_75t_R)
    331.2 v u_subband_table.point_q[7][0]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_R)
    329.8   clock network delay at the register, + 8.0 uncertainty, + 5.0 hold
    -11.5   slack (VIOLATED)

Diagnosis. ``scan_en`` enters at the west edge next to the table
registers, and two buffers bring it to their scan enables 44 ps after the
port. Those registers are clocked 42 ps after the mean arrival that the
port's minimum of 0 counts from, and need 13 ps of hold and uncertainty.
In ``func`` the pin is constant, so the layout had never repaired these
paths. The grade's top gives the same registers an enable tree of its own
(``TOP_SCAN_HELD_UM=60``) and meets.

The far end. The top's enable tree is a chain of repeaters along the
spine: at SS it reaches ``u_part7``'s pin 1.9 ns after the port in the
1.2 GHz top and 2.2 ns in ECO 2's top, and the farthest pin inside the
partition 2.3 and 2.6 ns after it. The partition's budget of 3000 ps was
therefore not what the top gives its far placements, and it became
5500 ps.

The fix
-------

Commit baa306a: the shift constraints leave ``scan_en`` free, the
partition takes it at 5500 ps, and the tops' routed ECO stage
(``flow/top/10_eco.tcl``) loads the shift constraints where
``TOP_SHIFT_SDC`` names them and repairs hold in ``shift`` if it misses.
The grade's top sets it empty: it met at sign-off, and ECO 2 is made on
its release 2.1 layout in metal alone. Its routed ECO, run again, wrote
the same DEF byte for byte.

On the 1.2 GHz top the stage read -14.1 ps of shift hold in the router's
extraction, resized 22 cells and added 8 buffers for slew on the enable's
nets, and added 20 hold buffers: shift hold +17.9 ps, func setup +14.1 ps
in the router's extraction, as before. ECO 1 was rebuilt on that top.

Flat timing now judges ``scan_en`` in ``shift`` (setup and hold of its
paths, and the latest and earliest arrival at a timed pin). Its new bad
input holds ``scan_en`` at 1 in ``shift``, and the check fails there with
"no constrained path".

Sign-off after the fix
----------------------

One ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` of commit dc19019 in
the working build, whose layouts of the grade and whose partition were
reused from the build of 8c07790 since their inputs had not changed.

::

    make signoff THREADS=4 SIGNOFF_FLAGS=--record, commit dc19019:
    SIGNOFF PASS ttd_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS palila_ttd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS palila_ttd_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ttd_partition_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palila_ttd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS palila_ttd_fast_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check reads N/A where ``--record`` renews ``runs/signoff.csv``.
The renewed rows differ from the last ones in ``exceptions`` (2 to 1 at
every level, since the case analysis on ``scan_en`` is gone from
``shift``), in ``timed_endpoints`` (the scan enables and test
enables are now endpoints in ``shift``: 18,850 to 23,913 at the partition,
7,652 to 9,016 at the top), and at ``palila_ttd`` and ``palila_ttd_eco1``
in the figures that the hold buffers move.

Sign-off's slack of paths from ``scan_en`` in ``shift``, from the timing
reports (the tops time up to the partitions' pins, whose views are written
in ``func``; flat timing below covers the whole path):

==========================  ===============  ===============
level                       setup, SS        hold, FF
==========================  ===============  ===============
``ttd_partition``           +3797.0 ps       +65.0 ps
``ttd_partition_fast``      +3870.2 ps       +52.6 ps
``palila_ttd``              +5721.7 ps       +18.9 ps
``palila_ttd_fast``         +5478.7 ps       +30.2 ps
==========================  ===============  ===============

Level figures from the reports: ``palila_ttd`` setup +27.5 ps, hold
+17.8 ps (+27.6 and +14.9 ps in the last record); ``palila_ttd_eco1``
setup +12.7 ps, hold +16.4 ps (+12.5 and +14.8 ps), 145 cells added and 79
removed, none moved or resized, 472 nets rerouted; the other four levels'
setup and hold equal the last record's.

Flat timing with sign-off's parasitics, from the top's port across both
levels:

=========================  ===============  ===============  ==============  ==============
level                      latest, SS       earliest, FF     setup, SS       hold, FF
=========================  ===============  ===============  ==============  ==============
``palila_ttd``             2320.8 ps        75.7 ps          +4446.0 ps      +18.5 ps
``palila_ttd_eco1``        2321.2 ps        75.8 ps          +4445.4 ps      +17.7 ps
``palila_ttd_fast``        2476.2 ps        92.4 ps          +4272.8 ps      +18.7 ps
``palila_ttd_fast_eco2``   2476.2 ps        92.5 ps          +4272.8 ps      +18.7 ps
=========================  ===============  ===============  ==============  ==============

Every flat session met, in both modes at SS and FF, at all four tops.
Flat timing failed on its three bad inputs, the new one with::

    FAIL  setup scan_en            no constrained path
    FAIL  hold scan_en             no constrained path

What stayed as it was. The grade's routed DEFs and routed netlist, and ECO
2's DEF, equal those built from 8c07790 in the same folder before the
change (sha256). ``make check-release-1.2`` found the three synthesized
netlists and the partition's DEF equal to release 1.2's; with all six
files it found the two tops' DEFs changed, as the repair makes them.

The run took 261 minutes (it shared the machine with a CI dry run for its
first 37) and ended with status 2 from one own check alone: release 1.2's
view comparison, the listed miss ``views-budget``. Every other step
passed, each own check's bad inputs included; flat timing passed at SS and
FF at all four tops and failed on its three bad inputs at each.
