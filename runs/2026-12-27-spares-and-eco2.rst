Spare cells and ECO 2
=====================

Release 2.1 lays the 1.4 GHz grade out again with spare cells in both
levels, and ECO 2 makes the dropped count's new rule on its routed top with
those spares and new wires alone. This record covers the layouts, the
candidate sign-off of both grade levels and of the ECO level, and the runs
that decided the spine's spares and the top's setup margin. Figures are from
the working build of commits 917e602 to the ECO flow's commit unless a run
says otherwise.

Spare cells
-----------

The spares went in at global placement as the plan's section *Change 4
(release 2.1): spare cells* describes, and ``make spares-fast`` read them
back from the routed DEFs.

=====================================  ===================  ===================
figure                                 ``ttd_partition``    ``palila_ttd``
=====================================  ===================  ===================
groups                                 42 (40 by density,   33 (19 by density,
                                       2 tile floors)       14 spine floors)
groups by region                       42 in the partition  18 west, 15 spine
spare cells                            588                  449
share of the level's cells             2.86%                4.59%
spare flops                            42                   20
farthest logic cell from a group       17.1 um              38.3 um
                                                            (127.4 um with the
                                                            north port buffers)
leakage of the spares, TT              0.07 uW              0.05 uW
power of the spares, TT, 1.4 GHz       0.099 mW             0.049 mW
partition utilization                  54.3% (53.6% in
                                       release 2.0)
=====================================  ===================  ===================

The spares' power is almost all the spare flops' clock pins, taken by
``make spares-power-fast`` with the activity that the clock's definition
gives. Across the eight placements and the top's own spares, the chip
spends 0.84 mW on them. The other top figures count the top's own cells:
9,340 of them, with the eight partitions apart.

At the top, the 19 groups by density all fell in the west region, since
global placement fences every cell there but the spine station's. The 15
spine groups are the floor of one group per 60 um and the station's own
group. The flop rule gave the west region's 18 groups, the station's group
and the first spine group east of the west region a flop. The north port
buffers stand in rows that hold no spares, 127 um from the nearest group.

Spine spares and the top's setup
--------------------------------

The first top with spares missed setup by 386.7 ps in the router's final
report. Its spine floor groups stood 3 um below the partitions' edge, and
four of them got a flop within reach of the spine station's registers. The
worst paths ran from the station to ``u_part0`` and ``u_part7`` and back to
the sequencer, each with a string of ``load_slew`` buffers that the repair
after global routing had put on a spine net left to the lower layers. The
same nets were clean at the clock tree (-13.8 ps). We laid out variants of
the top in folders of their own and read each at global routing and after
the routed repair (slow corner, the router's extraction):

==============================================  ===========  ===========
variant                                         global       routed
                                                route        top
==============================================  ===========  ===========
release 2.0, no spares                          -3.4 ps      +24.8 ps
spine groups 3 um under the partitions, flops   -443.3 ps    -386.7 ps
  near the station
the same 14 um under the partitions             -261.3 ps    -172.6 ps
no spine floor                                  +2.6 ps      +23.1 ps
no spine floor, 20 groups by density            -4.4 ps      +26.1 ps
spine nets over 50 um kept to M4-M7             -27.1 ps     +12.6 ps
spine groups out of the station's reach, 3 um   -46.8 ps     +3.5 ps
the same 14 um under the partitions             -231.5 ps    +14.8 ps
the same with a 15 ps setup margin              -15.6 ps     +16.3 ps
as built (917e602)                              n/a          +20.4 ps
==============================================  ===========  ===========

Spare flops near the station changed the station's chains and its clock
tap's sinks, and the worst misses came with them, so the floor groups now
move out of the registers' 50 um reach where their segment allows. With the
flops gone, the routed top still came out anywhere between -2.6 and +26 ps
over the variants, and the worst path moved between the spine and the
command link's inputs. Lowering the long-net threshold of the spine nets did
not settle it, and was not kept. The grade's top therefore repairs to a
setup margin of 15 ps after the clock tree, after global routing and on the
routed top, and its spine groups stand in the spine's southern rows, away
from the rows under the partitions' pins. One fix in the build itself: the
registers that the floor groups avoid were first taken with the partitions,
whose views are sequential, which pushed every other spine group to a
segment's end; they are the top's own registers now. The as-built top was
laid out once, with all of these.

Release 2.1 candidate
---------------------

``make signoff-partition-fast`` and ``make signoff-top-fast`` with
``SIGNOFF_FLAGS=--record``, one level at a time, on the layouts of 917e602:

::

    SIGNOFF PASS ttd_partition_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palila_ttd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ===================  ===================
figure, sign-off           release 2.0          release 2.1
=========================  ===================  ===================
partition setup, SS        +16.9 ps             +29.4 ps
partition hold, FF         +10.2 ps             +9.5 ps
partition power            14.42 mW             14.79 mW
partition cell area        3,456 um2            3,523 um2
top setup, SS              +19.9 ps             +16.0 ps
top hold, FF               +13.1 ps             +14.8 ps
top power                  122.36 mW            125.52 mW
flat setup, SS func        +16.9 ps             +15.2 ps
flat hold, FF func         +8.4 ps              +7.7 ps
=========================  ===================  ===================

The power goals hold at both levels (17.5 and 150 mW). The partition's
power rose 0.37 mW, of which the spares are 0.10 mW. The rest came with the
new layout, which ends with a different repair. The flat timing is the own
check's, at all eight placements in both modes. Its worst setup is the spine
station's address into ``u_part7``, and its worst hold the ``rst_n`` port
into ``top_rst_n``. No port's slack asked for a rebudget: the worst paths
through the partitions' ports were the spine's, at +15.2 ps flat, so the
grade's budgets stand as release 2.0 set them.

Every own check of the grade passed on these layouts: the four-lane refresh
(539 cycles against 576), the four-state run, the partition abstract and
SRAM clocks, gating, the placed floorplan, flat timing, the clock report
(partition clock pins 343.1 to 358.3 ps, every register within 515.7 to
548.1 ps at SS), the SLVT share, the top floorplan, the bench figures, scan
shift through all eight chains of both levels, the spares check, and each
check's bad inputs. ``make check-release-1.2`` found the 1.2 GHz netlists
and DEFs equal to release 1.2's after the layout scripts changed.

ECO 2 rehearsal
---------------

``make eco2-rehearsal`` makes the change on release 2.1's top after its
clock tree and times it with wires estimated from placement. It takes 20
spares from 12 groups, all in the west region: five NAND2, four NOR2, nine
AND2 (one a group, the mix's only AND), one AOI22 and one inverter. Each
count bit's AND stands beside the gate that drives the old next state, so
the spare, not that gate, drives the wire to the flop. In the first
assignment the ANDs stood by their flops, an INVx1 drove 36 um, and bit 4
came out at +16.7 ps.

==================  ===================  =====================
figure              first assignment     as kept
==================  ===================  =====================
setup, SS           +16.7 ps (bit 4)     +28.7 ps (bit 6)
hold, FF            +81.9 ps             +81.9 ps
==================  ===================  =====================

The longest new net is ``eco2_status_keep``, with 9 pins over 76.4 um of
half perimeter.

The rehearsal met timing, so the base's density stayed as it was.

ECO 2 layout
------------

``make eco2-layout`` starts from release 2.1's routed top. The change moved,
added, removed and resized no cell. 52 nets changed their pins: the 20 new
nets, 12 register outputs and 8 old next states that the spares now read,
and the ties of the 12 groups that lost spare inputs. Only those nets were
routed, in a scratch design that held every other net as special wiring,
on M2 to M4, and their wires were spliced into the patched DEF. The spliced
DEF differs from release 2.1's in those 52 nets alone, and the router's own
check found no marker in it. The router took 2.2 s.

``make signoff-eco2 SIGNOFF_FLAGS=--record``:

::

    SIGNOFF PASS palila_ttd_fast_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check passed on all 16 items with no exception: ports, pins, pin
order, outline, base layers, clock tree, and the wires of V4 to M9. It
counts 0 cells added, moved, removed or resized, and 52 nets rerouted. The
equivalence check proved the layout's netlist equal to the resynthesized
patched RTL, and the RTL check passed. Setup +16.0 ps, hold +14.8 ps,
125.53 mW, static drop 1.08%, mutants 28 of 30 and 19 of 20 in control
logic, coverage 100%.

``make gds-layers-eco2`` compared the GDS of release 2.1's top and of the
ECO cell by cell, in 31 s. The ECO's top cell lost 199 via instances and
gained 426 (VIA23, VIA12 and VIA34), and its own shapes changed on M2, M3
and M4:

::

    base layers: 0 of 20 changed
    metal layers: 6 of 25 changed (M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0)
    pass  expected unchanged (base): 20 layers, none changed

M1 keeps its shapes: the vias' M1 enclosures on the spare pins lie inside
the pins. The masks to make again are V1, M2, V2, M3, V3 and M4.

On the routed ECO, in the router's extraction, the new paths have +65.2 ps
of setup at SS (bit 6) and +73.5 ps of hold at FF (bit 2), against the
rehearsal's +28.7 and +81.9 ps on the placed top with estimated wires.

``make own-checks-eco2`` ran the top's checks on the ECO with release 2.1's
partition. Flat timing at all eight placements in both modes gave the same
worst paths as release 2.1: setup +15.2 ps (SS, func) and hold +7.7 ps (FF,
func). The clock compare found every partition ``clk`` pin where release
2.1 has it and the top's mean arrival 0.1 ps later:

::

    u_part0/clk pin            357.0    357.0     +0.0  pass
    ...
    u_part7/clk pin            343.3    343.3     +0.0  pass
    top flops, mean            541.0    541.1     +0.1  pass
    clock compare: every arrival within the limit

Scan shift ran through all eight chains of the ECO's top, the patched bench
passed its 24 runs with the six dropped-count cases, the four-lane run gave
539 cycles, the four-state run ended with no unknown, and release 2.1's RTL
failed the new cases in status bits 15:8 alone. The splice refused a routed
scratch design with one trunk wire moved by a track, and the GDS comparison
named 17 base layers and no metal layer as changed on a copy of the top
with one cell moved by a site.

Not run yet: the release run of release 2.2, ``make handoff`` in a release
clone, and the ECO level's record check against the new rows of
``runs/signoff.csv``, which its candidate run wrote.

