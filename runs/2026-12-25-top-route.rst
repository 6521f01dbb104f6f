Top layout from placement to GDS
================================

The top was taken from its detailed placement through the clock trunk,
global and detailed routing, fill, an ECO stage and the final GDS
(``make gds-top``, stages 6 to 11 in ``flow/top``), on the partition's routed
views. The whole flow from the floorplan takes about four minutes on four
threads: placement 12 s, clock tree 11 s, global route 10 s, detailed route
7 s, fill 1 s, ECO 17 s, final 4 s, GDS merge and picture about 2 minutes.

Partition views
---------------

The placed top missed setup by 98.5 ps at SS on the readout outputs, where the
view gave 611.8 ps from ``clk`` to ``rdo0_data[40]``. The partition alone met
its 315 ps readout budget on the same path with about 170 ps to spare. Two
faults stood behind the view.

- The views were stale. They were written from an earlier placement of the
  partition (outline 91.962 x 101.520 um), and the partition was synthesized
  and placed again afterwards (99.954 x 108.000 um). The top had been
  floorplanned on the old outline.
- A view written at placement is wrong even when fresh. We wrote one from
  the current placement in the same way (ideal clock, the constraints
  without driving cells, one corner a session). 35 of its 117 output arcs
  were 190 to 290 ps above the partition's own timing and fell with a larger
  load, while the other 82 matched it within 0.1 ps.

====================  =============================  ======================
``rdo_data[51]``, SS  view, 0.5 to 5.8 fF            partition's own timing
====================  =============================  ======================
placed view           502.8 to 586.6 ps, not rising  274.5 to 294.2 ps
routed view           445.4 ps and up, rising        (includes insertion)
====================  =============================  ======================

The arcs of every view leave out the derates, so the top adds its 5% once,
and they leave out the constraints' output load (the tables run from the
port's own wire). The clock port has no driving cell in them. The placed
views have no clock latency and give the ``clk`` pin the whole unbuffered
clock net (792 fF). The routed views, written from the final database with
its parasitics and the propagated clock, have all 117 arcs rising with load,
include the partition's own insertion in every arc, and state it as the clock
tree path (147 to 217 ps at SS by the slew at ``clk``). Nothing in the
partition's budgets has to change: on the routed views the worst readout
output of the top has over 24 ps of slack at SS.

Clock trunk
-----------

The trunk is built as the plan gives it: eight LVT ``BUFx12f`` from the
``clk`` pin to the spine midpoint, two splits to the partition pairs and one
to each partition's ``clk`` pin, every path with the same eight buffers and
about 866 um of M6 and M7. The top's registers hang on two taps, the west tap
at the first pair's split and the station tap at the second's, each delayed
by ``BUFx2`` cells until its registers' mean arrival meets the partitions'
pins plus the views' insertion at SS.

Three attempts decided the present form.

- With the taps fed from the clock port and the midpoint, the delay chains
  were all cells and the trunk mostly wire. Balanced at SS, the top's
  registers came out 40 ps early at FF, and hold at ``rdo<i>_ready`` failed
  by 35 ps. Taps taken off the trunk's own pair splits track it at every
  corner, and their delay cells stand in for the partitions' trees.
- The trunk rule first gave the wires 160 nm, since twice the width (64 nm)
  is not in M6's and M7's table of widths. The sign-off extraction gave
  those wires 3.6 times the resistance of the router's own extraction
  (``clock_trunk_root_1``: 1,523 against 424 ohm), so the taps, balanced to
  the latter, were 45 ps early against sign-off's trunk. The trunk now runs
  at least width and double spacing, and both extractions agree.
- The global routes price the trunk differently from the placement estimate
  and from extraction (60 ps slower with the wide rule). The taps are
  therefore balanced again at global route, for its repairs (three delay
  cells came out), and once more on extracted wires in the ECO stage (one
  went back in).

Other fixes
-----------

- The scan chains return from partition 7 over about 870 um to
  ``scan_out``, which has a 100 ps output budget in func. Placement had
  buffered them every 60 um for the low layers (-87.5 ps). They now get a
  ``BUFx12f`` every 150 um on M6 and M7, from the partition's pin to the
  port's (+15.9 ps).
- The first repeater nets took their buffers' names, which the sign-off
  netlist reads as one object, and the port net of ``scan_out`` was left
  beside a net of the same name. Sign-off then found a combinational loop
  through every ``scan_out``. Nets now carry an ``_out`` suffix, and the port
  keeps its own net.
- Hold repair put buffers for ``rdo<i>_ready`` into the spine. Their wires
  ran the partition's full height on M7 and left 17 routing markers. The
  readout nets are now held as they are.
- Buffers at the readout ports had the same effect, so only the west ports
  have a port buffer.

Results
-------

=========================  ===================  ====================
figure                     placed top           final layout
=========================  ===================  ====================
setup, func, SS            -98.5 ps             +13.6 ps
hold, func, FF             -9.5 ps (ideal)      +4.8 ps
trunk, SS (``clk`` pin)    none                 292 to 353 ps
top registers, SS          ideal                493 ps (mean)
skew, top registers        ideal                9.4 ps
router markers             not routed           0
IR drop                    not analysed         1.70%
=========================  ===================  ====================

Setup and hold are sign-off's, per mode and corner:

======  ======  ========  ========
mode    corner  setup     hold
======  ======  ========  ========
func    SS      +13.6 ps  +36.8 ps
func    TT      +148.9    +16.2
func    FF      +214.0    +4.8
shift   SS      +6298     +36.8
shift   TT      +6433     +16.2
shift   FF      +6513     +4.8
======  ======  ========  ========

The trunk figures are the early and late arrival at the partitions' pins.
With the views' insertion of up to 217 ps at SS, the latest partition
register lies near 570 ps, under 595 ps, but this rests on the views and
was not measured flat. The top's own insertion and skew are sign-off's.

Sign-off
--------

The whole run (``signoff run signoff/palila_ttd.toml -j 4``) took 36
minutes, nearly all of it in the DRC deck (240 of 1,196 windows). It passed
24 checks, among them slack, clocks, routing, drc, lvs and ir, and ended
``SIGNOFF FAIL`` on one item only: a pending row for the mutants run, which
by then passed, and which was removed. The layout it judged was built before
the last edits of the stage scripts' comments and from the RTL as it stood
then.

::

    PASS  slack        36 of 36 items passed, 257 s
    PASS  ir           2 of 2 items passed, 436 s
    PASS  drc          3 of 3 items passed, 2163 s
    SIGNOFF FAIL palila_ttd (not signed off): 24 passed; failed: mutants;
      open: equiv, rtl, electrical, levels, record

Open
----

- ``electrical``: the 608 readout ports have no top buffer. The floorplan
  has no rows under the north edge.
- ``equiv`` and ``rtl``: ``u_part0/scan_in[0..7]`` are driven by the top's
  last scan flop of each chain, and not by ``scan_in`` as in the RTL.
  Stitching the top's flops behind partition 7 would keep those pins as the
  RTL has them and move the long return onto a register input.
- ``levels``: the partition's own run did not pass on the GDS that the top
  merges.
- Flat timing across both levels was not run.
