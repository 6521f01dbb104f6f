Palila-TTD integration notes
============================

Palila-TTD is delivered as one hardened block, ``palila_ttd``, for the
phased-array ASIC. It holds eight placements of the hardened partition
``ttd_partition`` (``u_part0`` to ``u_part7``) in a row along its north edge,
and the top logic on a south spine and at the west end. These notes give
what the chip needs to place, power, clock and time the block. What is seen
at the ports is in the Palila-TTD interface notes.

Every figure below names the run that made it. Unless a table says
otherwise, the figures are those of the release run of commit 45bb1b9 (run
record *Release 1.0*), whose layouts are those of the closing round (record
*Closure of the first full pass*). Figures that rest on the SRAMs'
typical-only Liberty are estimates.

Outline and orientation
-----------------------

============================  ==========================  ============================
figure                        value                       run
============================  ==========================  ============================
partition die                 101.952 x 108.000 um        RTL freeze
partition layers              M1 to M6                    all runs
top die                       923.832 x 129.060 um        release 45bb1b9
top layers                    M1 to M7, M8 and M9 power   all runs
partition origins at the top  x = 25.488 + 113.616 i um,  release 45bb1b9
                              y = 17.280 um
channels between partitions   11.664 um                   release 45bb1b9
north port-buffer rows        8 rows (2.16 um) from       release 45bb1b9
                              y = 125.820 um
============================  ==========================  ============================

All eight partitions use the same abstract, placed unflipped (R0, ``N`` in
DEF). The spine wiring and the clock trunk are built for the unflipped pin
positions, and flat timing covers only that placement.

The partition's pins are on M5. The spine, clock, reset and scan pins are
on the south edge and the readout pins on the north edge.

=================================  =====  ==================
pins                               side   x range (um)
=================================  =====  ==================
spine in (``spi_*``)               south  21.5 to 65.2
spine return (``spo_*``)           south  36.2 to 82.4
``clk``, ``rst_n``                 south  50.5, 51.5
scan (``scan_*``)                  south  22.9 to 79.1
readout (``rdo_*``)                north  28.7 to 37.2
=================================  =====  ==================

The partition abstract blocks M1 to M6 over its whole outline, and leaves
M7 and above free for the top. The top's abstract has its signal pins on M4
along the west edge (``clk``, ``rst_n``, ``cmd_*``, ``rsp_*``, ``strobe``,
``scan_*``) and on M5 along the north edge (``rdo<i>_*`` directly above
partition ``i``). It blocks M1 to M9 over the die, and its supply pins are
the M9 straps.

Power
-----

The partition's VDD and VSS pins are its M6 straps, 0.288 um wide at a
5.4 um pitch, running east to west across the core. The top's grid has:

- M1 and M2 rails in the west region and the spine, with M5 and M6 straps at
  the partition's pitch.
- M7 straps (0.544 um at a 5.4 um pitch) over the whole core. Over the
  partitions they land on the partition's M6 pins through V6.
- An M8 and M9 mesh (1.6 um straps at a 10.8 um pitch), which forms the
  top's supply pins on M9.

The chip must feed the M9 straps from bumps. We analysed the drop with VDD
and VSS bumps at a 50 um pitch, each rail's bumps on a grid of its own
offset by half a pitch, and each bump feeding the straps under its 16 um
pad. The sources are written by the top's final stage and listed in the
top's sign-off configuration. No signal of the chip may cross the block
above M7.

=====================================  ==============  ==========================
static IR drop                         measured        limit
=====================================  ==============  ==========================
partition alone                        0.50%           1%
top                                    1.70%           2%
=====================================  ==============  ==========================

Both figures are sign-off's, from the release run of 45bb1b9. Each SRAM
is counted active (1.5 mW per ``fakeram_256x64``, 1.0 mW per
``fakeram7_128x64``). The two limits add up to the specification's 3% per
rail.

Clock
-----

``clk`` enters on M4 at the south end of the west edge (1.788 um above the
southwest corner). The chip should bring it there with a short stub, since
the block's trunk starts at that pin. The trunk runs LVT buffers on M6 and
M7 along the spine to its midpoint, splits twice to the partition pairs and
once more to each partition's ``clk`` pin. The top's registers hang on two
taps of the trunk, delayed until they meet the partitions' registers.

Arrivals from the top's ``clk`` port, in ps. The pins and registers come
from the top's final clock report (router's extraction, partition views) and
from our clock report on the flat netlists with sign-off's parasitics, both
on the layouts of the release run:

===============================  ================  ================  ================
point                            SS, router        FF, router        SS, sign-off
===============================  ================  ================  ================
partition ``clk`` pins           304.4 to 306.7    210.0 to 211.8    339.5 to 349.8
partition insertion (view)       161.0             95.2              n/a
partition registers, mean        465.4 to 467.8    305.2 to 306.9    509.5 to 520.4
top registers                    465.1 to 468.2    303.0 to 308.6    516.7 to 520.5
top registers, mean              466.7             306.3             518.4
===============================  ================  ================  ================

The top's port budgets count from the mean of its own registers, which the
taps place where the partitions' registers are clocked. A chip that times
the block from its ports should expect the partitions' pins within 2.3 ps of
each other in the router's extraction and within 10.4 ps in sign-off's,
the western ones later.

Measured flat at every flip-flop by our clock report, the insertion is at
most 530.7 ps at SS (limit 595 ps), and the skew is 33.9, 23.6 and 19.2 ps
at SS, TT and FF (at most 100 ps). These figures reach the flip-flops behind
the lane clock gates inside the partitions.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of its
level, as the sign-off command measures it once the tree is built, and not
from the clock port. The SDC files take that arrival from the sign-off
command's SDC procedures (``at_mean_arrival``), found through ``signoff`` on
``PATH`` or ``signoff_home``, so a session that reads them needs that
command. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 4 fF.
Setup has 25 ps of uncertainty and hold 8 ps, and cells and wires are
derated by 5% either way, the SRAMs by 10%.

Top, ``palila_ttd``:

===============================  =====  ===============  ===============
ports                            dir    func, max / min  shift, max / min
===============================  =====  ===============  ===============
``rst_n``                        in     375 / 0          3000 / 0
``cmd_valid``, ``cmd_data``      in     375 / 0          3000 / 0
``cmd_ready``                    out    375 / 0          3000 / 0
``rsp_ready``                    in     375 / 0          3000 / 0
``rsp_valid``, ``rsp_data``      out    375 / 0          3000 / 0
``strobe``                       in     415 / 0          3000 / 0
``rdo<i>_ready``                 in     295 / 0          3000 / 0
``rdo<i>_*`` outputs             out    295 / 0          3000 / 0
``scan_en``, ``scan_in``         in     375 / 0          3000 / 0
``scan_out``                     out    100 / 0          3000 / 0
===============================  =====  ===============  ===============

Partition, ``ttd_partition``:

===============================  =====  ===============  ===============
ports                            dir    func, max / min  shift, max / min
===============================  =====  ===============  ===============
``rst_n``, ``spi_*``             in     480 / 0          3000 / 0
``spo_*``                        out    480 / 0          3000 / 0
``rdo_ready``                    in     315 / -20        3000 / -20
``rdo_*`` outputs                out    315 / 0          3000 / 0
``scan_en``                      in     480 / 0          5500 / 0
``scan_in``                      in     480 / 0          3000 / 0
``scan_out``                     out    480 / 0          3000 / 0
===============================  =====  ===============  ===============

All values are in ps. The scan ports are held to the specification's budget
in shift only. In func the top gives its scan inputs the west edge's 375 ps
and ``scan_out`` 100 ps, because nothing samples it there. The partition's
readout budget of 315 ps is the top's 295 ps plus about 20 ps for the top's
port buffer and wire. One set of partition budgets serves all eight
placements.

Rebudget
--------

The first flat run (layouts of 2e28515 and c355099, run record *First flat
run and the rebudget*) missed hold at FF in the four western partitions, on
the path from ``rdo<i>_ready`` into the readout buffer. Their clock arrives
later than the top's mean, against which ``rdo<i>_ready`` is budgeted with
a minimum of 0. We kept 20 ps of hold inside the partition on
``rdo_ready`` (a minimum input delay of -20 ps in both modes), and rebuilt
both levels with it in the clean rebuild of 97ab5c6.

Worst slack through the ports of each instance, in ps, before and after the
rebudget:

========  ==================  ==================  ==================
instance  setup, SS func      hold, FF func       hold, FF shift
========  ==================  ==================  ==================
u_part0   +58.3 to +43.2      -5.8 to +0.1        -3.8 to +4.8
u_part1   +57.5 to +42.1      -5.0 to +1.0        -3.0 to +5.7
u_part2   +58.6 to +43.9      -5.7 to -0.5        -3.8 to +4.3
u_part3   +57.1 to +43.6      -4.4 to -0.1        -2.5 to +4.6
u_part4   +42.9 to +26.5      +7.6 to +15.1       +9.5 to +19.8
u_part5   +42.8 to +26.2      +7.7 to +15.3       +9.6 to +20.1
u_part6   +41.3 to +25.0      +9.1 to +16.5       +11.0 to +21.2
u_part7   +25.8 to +24.1      +9.8 to +17.3       +11.8 to +22.0
========  ==================  ==================  ==================

The path into the readout buffer now meets. The worst hold after the
rebudget runs from ``rdo<i>_ready`` to ``spo_busy`` in ``u_part2`` and
``u_part3``, and flat timing still misses by 0.5 ps at FF in func.

Flat timing
-----------

Flat timing reads the top's netlist with the partition's netlist under each
``u_part<i>``, and sign-off's parasitics of each level under its own path,
with the top's constraints. On the layouts of the release run it gave:

=====  ======  ===================  ====================================
mode   corner  worst slack (ps)     path
=====  ======  ===================  ====================================
func   SS      setup +9.6           ``rdo6_ready`` to ``u_part6`` readout entry
func   FF      hold +10.5           lane scan input inside ``u_part3``
func   FF      port hold +17.8      ``rdo3_ready`` to ``u_part3`` ``buffered[1]``
shift  FF      hold +11.7           scan input inside ``u_part2``
=====  ======  ===================  ====================================

The hand-off holds the same figures by instance and mode (see below).

Scan
----

There are eight chains. Chain ``c`` runs from ``scan_in[c]`` through
``u_part0`` to ``u_part7`` in turn, entering each partition at its
``scan_in[c]`` and leaving at its ``scan_out[c]``. It then returns west
through the top's flip-flops and a port buffer to ``scan_out[c]``. The long
return from ``u_part7`` therefore ends on a register input rather than on
the port.

- Shift runs at 100 MHz with ``scan_en`` high. Every port then has 3 ns
  each way at the top. ``scan_en`` is timed in shift as data, from its
  port to every scan enable and clock-gate test enable (section *Scan
  enable in shift*).
- Each partition chain holds 573 or 574 flip-flops, and the top adds 170 or
  171 of its own. The whole chains hold 4,754 to 4,763 (release run).
- ASAP7 scan flip-flops have only ``QN``, so a chain inverts at every stage.
  Our scan-shift run reports for each chain whether it inverts end to end
  (chains 1, 3, 5 and 7 do in release 1.0, and chain 0 as well in release
  1.1).
- The SRAMs are not written while ``scan_en`` is high.

SRAM models
-----------

Each partition holds two ``fakeram7_128x64`` (calibration) and two
``fakeram_256x64`` (code store) from the ASAP7 kit, 32 in all. The kit gives
them one typical Liberty view, with a 218 ps read and 50 ps setup and hold,
which stands in at SS, TT and FF. The constraints derate them by 10% either
way, twice the cells' derate. Every slack through an SRAM is therefore an
estimate, and so are the partition's timing views, the flat timing and the
power and drop figures.

The kit's SRAMs come without layout, so the GDS of both levels holds each of
them as an empty cell of the macro's name, which the chip's GDS must fill.

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts, the partition's
views and the flat timing, and writes the hand-off into ``build/handoff``.
Flat timing reads sign-off's parasitics, so the sign-off command must have
run on the same layouts first (``make signoff``).
``make handoff-views`` gathers the same folder from what is built already
and starts no layout stage. It fails when any view is missing or empty, or
when a flat timing session did not end on its verdict line. A run with
timing misses is handed off, and its tables show them.

==============================================  ===============================================
file                                            contents
==============================================  ===============================================
``ttd_partition/ttd_partition.gds``             partition layout
``ttd_partition/ttd_partition.lef``             partition abstract with its M6 supply pins
``ttd_partition/ttd_partition_SS.lib``          partition timing view at SS (also TT and FF)
``ttd_partition/ttd_partition.v``               final netlist without fill, tap and decap cells
``ttd_partition/ttd_partition_physical.v``      final netlist with them and the supply pins
``ttd_partition/ttd_partition.spef``            parasitics, one file for all corners
``ttd_partition/ttd_partition_func.sdc``        constraints in func (also shift)
``palila_ttd/palila_ttd.gds``                   top layout with the partition merged in
``palila_ttd/palila_ttd.lef``                   top abstract with its M9 supply pins
``palila_ttd/palila_ttd.v``                     final netlist without fill, tap and decap cells
``palila_ttd/palila_ttd_physical.v``            final netlist with them and the supply pins
``palila_ttd/palila_ttd.spef``                  parasitics, one file for all corners
``palila_ttd/palila_ttd_func.sdc``              constraints in func (also shift)
``timing/flat_slack.txt``                       flat slack by instance, mode and corner
``timing/flat_SS_func.txt``                     report of one flat session (also the others)
``MANIFEST.txt``                                size, md5 and make target of each file
==============================================  ===============================================

Each partition timing view was written from the routed database in a
session with its corner alone, from the constraints without driving cells.
Its arcs include the partition's insertion, which it also states as the
clock tree path, and leave out the derates, which the reading level adds.

The kit's extraction rules hold a single model with no corner tables, so one
SPEF per level serves SS, TT and FF. The hand-off takes sign-off's
extraction, which flat timing reads, and fails if its corner files ever
differ. The partition's abstract and its three timing views are also
committed in ``views/`` by ``make handoff-commit-views``, each with a first
line that says it is generated.

Release 1.1
-----------

Release 1.1 changes the status word only: bits 19:16, 20 and 27:24 carry
``active_entry``, ``active_valid`` and ``pending_entry`` (Palila-TTD
interface notes, *Command packets* and *Refresh, streams and the switch*).
No port, pin, outline, supply or partition changes, and the top's abstract
of release 1.1 equals release 1.0's byte for byte, which ``make handoff``
checks. Chip integration keeps release 1.0's LEF and the partition's views,
and takes the top's GDS, netlists and SPEF of release 1.1. The constraints
are unchanged. Software that reads the status word sees the new fields as
zero after reset and must treat bits 31:28, 23:21 and 7:3 as zero.

The change was made as an ECO on release 1.0's routed top, so the
placement of every cell of release 1.0 and the clock tree are as before.
Nine registers join scan chain 0 at its end, just ahead of the
``scan_out[0]`` port buffer, so chain 0 is nine flops longer (4,763 flops
in all) and, since every ASAP7 scan flop gives its data inverted, its
polarity from ``scan_in[0]`` to ``scan_out[0]`` is the opposite of release
1.0's. The other chains are unchanged.

The figures of release 1.1 are those of the release run of e3d9f0f (run
record *Release 1.1*). Partition clock pins moved by 0.1 ps at most, the
top's mean arrival by 0.3 ps, and flat timing at the eight placements gave
setup +9.8 ps at SS and hold +10.5 ps at FF.

==============================================  ===============================================
file                                            contents
==============================================  ===============================================
``palila_ttd_1.1/palila_ttd.gds``               top layout of release 1.1, partition merged in
``palila_ttd_1.1/palila_ttd.v``                 final netlist without fill, tap and decap cells
``palila_ttd_1.1/palila_ttd_physical.v``        final netlist with them and the supply pins
``palila_ttd_1.1/palila_ttd.spef``              parasitics, one file for all corners
``palila_ttd_1.1/palila_ttd_func.sdc``          constraints in func (also shift), unchanged
==============================================  ===============================================

Release 1.2
-----------

Release 1.2 gates the partition's clocks and changes nothing that chip
integration places or wires. The partition's ports, pins, outline, supplies
and abstract are release 1.0's (the LEF is byte-equal), and the top's and the
ECO's routed DEFs are release 1.1's byte for byte, so the top's abstract, GDS
outside the partitions, netlists and SPEF are unchanged. Function, the status
word, the scan chains and the constraints are as in release 1.1.

What changes is inside the partition:

- The partition's GDS, netlists and SPEF, with 55 clock gates (the gate table
  is in the specification, section *Change 2*).
- The partition's three timing views. They differ from release 1.0's at the
  ports, since the clock tree and the port paths were built again. The top
  is laid out against release 1.0's views, kept in ``budget/``, and is timed
  at sign-off with the new ones. The new views are not inside release 1.0's
  at every table entry (the view comparison in ``make signoff`` fails, record
  *Release 1.2 design*), though the top meets timing with them at every
  corner. The pin groups outside, with their cause, are listed in that
  record. A fourth attempt, which clocked the port-facing registers as in
  release 1.0, still left 20 of 34 groups outside and was not released.
- Power. On the workload at TT the partition draws 12.12 mW against 25.42
  mW, and the block 102.4 mW against 208.8 mW, most of the saving in the
  SRAMs' clock pins, which now toggle only in the cycles that enable each
  SRAM. The top's static IR drop falls from 1.70% to 0.81%.

The SRAM gates have their test enable tied low, since the SRAMs are on no
chain and their chip enables are low in ``shift``. The register gates take
``scan_en`` on their test enable, so every flip-flop shifts in ``shift`` as
before.

Release 1.2 is commit f2fbd8b. The figures are those of its release run
(run record *Release 1.2*), which gave SIGNOFF PASS at all three levels
and passed every own check but the view comparison above. With the new views the top's worst setup is +27.6 ps and
the ECO's top's +12.5 ps at SS, hold +14.9 and +14.8 ps at FF, and flat
timing at the eight placements gave setup +18.8 ps (ECO's top +2.8 ps, on
``rsp_ready``) and hold +9.8 ps. ``make handoff`` gathers release 1.2 under
the same names as before: ``ttd_partition/`` holds the gated partition's
GDS, netlists, SPEF and views (the LEF equal to release 1.0's, which the
hand-off checks), ``palila_ttd/`` release 1.0's top and ``palila_ttd_1.1/``
the ECO's top, each merged with the gated partition.

Release 2.0: the 1.4 GHz grade
------------------------------

Release 2.0 adds a speed grade for the 5.6 GS/s converter: ``palila_ttd_fast``
with eight placements of ``ttd_partition_fast``, clocked at 1.4 GHz
(714.286 ps). It has release 1.1's function, release 1.2's clock gating and
release 1.0's outlines, pins, floorplan, bump plan and clock trunk, so it
drops into the same place on the chip as the 1.2 GHz block. The module names
stay ``palila_ttd`` and ``ttd_partition``, so a chip takes one grade or the
other, never both.

Nothing changes at the pins. The grade's partition abstract equals release
1.0's apart from its first line, which ``make handoff`` checks, and the
grade's top has the die and the 698 pins, supply pins included, of release
1.2's top: their final DEFs list them identically. What changes for
integration:

- The clock is 714.286 ps in ``func``. ``shift`` stays at 10 ns.
- Every port budget is 6/7 of the 1.2 GHz one, rounded up to the ps, since
  the command source, the tiles and the strobe source move to the same grade
  (table below).
- The timing views are the grade's own. The partition's Liberty at SS, TT
  and FF belongs to ``ttd_partition_fast`` and is not comparable with
  ``ttd_partition``'s.
- A refresh's response and its stream's first beat come two cycles later,
  375 and 374 cycles after its header at six lanes, and ``armed`` is set one
  edge later after the stream's last beat, which ``STATUS``, the strobe gate
  and the ``BUSY`` check show (Palila-TTD interface notes, *1.4 GHz
  grade*).
- Power rises with the clock (below).

Top, ``palila_ttd_fast``, in ps:

================================  =====  ==================  ================
ports                             dir    func, max / min     shift, max / min
================================  =====  ==================  ================
``rst_n``                         in     322 / 0             3000 / 0
``cmd_valid``, ``cmd_data``       in     322 / 0             3000 / 0
``cmd_ready``                     out    322 / 0             3000 / 0
``rsp_ready``                     in     322 / 0             3000 / 0
``rsp_valid``, ``rsp_data``       out    322 / 0             3000 / 0
``strobe``                        in     356 / 0             3000 / 0
``rdo<i>_ready``                  in     253 / 0             3000 / 0
``rdo<i>_*`` outputs              out    253 / 0             3000 / 0
``scan_en``, ``scan_in``          in     322 / 0             3000 / 0
``scan_out``                      out    100 / 0             3000 / 0
================================  =====  ==================  ================

Partition, ``ttd_partition_fast``, in ps:

================================  =====  ==================  ================
ports                             dir    func, max / min     shift, max / min
================================  =====  ==================  ================
``rst_n``, ``spi_*``              in     412 / 0             3000 / 0
``spo_*``                         out    412 / 0             3000 / 0
``rdo_ready``                     in     273 / -20           3000 / -20
``rdo_*`` outputs                 out    273 / 0             3000 / 0
``scan_en``                       in     412 / 0             5500 / 0
``scan_in``                       in     412 / 0             3000 / 0
``scan_out``                      out    500 / 0             3000 / 0
================================  =====  ==================  ================

The partition's budgets were first 6/7 of the 1.2 GHz ones, and its scan
outputs were set to 500 ps after the grade's first flat run, in which the
returns from ``u_part7`` took 548 ps of the cycle at the top (run record
*1.4 GHz grade: layout, rebudget and sign-off*). In the grade's top the
flops of the spine's stations are shared among all eight chains, so each
chain's return from ``u_part7`` passes a station half way along the spine.
Chain lengths therefore differ from release 1.1's, and a tester should take
them from the grade's netlist.

Clock. The trunk and taps are release 1.0's. Measured flat by our clock
report on the grade's layouts with sign-off's parasitics, the insertion is
at most 540.4 ps at SS (limit 595 ps), the skew is 41.7, 28.3 and 22.8 ps at
SS, TT and FF, and the partitions' ``clk`` pins lie within 12.6 ps of each
other at SS (337.7 to 350.3 ps).

Power. On the workload at TT the grade's partition draws 14.42 mW and the
top 122.36 mW with its eight partitions (goals 17.5 and 150 mW; release 1.2:
12.12 and 102.40 mW). Static IR drop is 0.27% in the partition and 1.00% at
the top, with the bump plan above. The drop analysis counts 1.75 mW per
``fakeram_256x64`` and 1.17 mW per ``fakeram7_128x64``.

``make handoff`` gathers the grade beside the 1.2 GHz views:

================================================  ============================================
file                                              contents
================================================  ============================================
``ttd_partition_fast/ttd_partition.gds``          the grade's partition layout
``ttd_partition_fast/ttd_partition.lef``          its abstract, release 1.0's pins
``ttd_partition_fast/ttd_partition_SS.lib``       its timing view at SS (also TT and FF)
``ttd_partition_fast/ttd_partition.v``            final netlist (also ``_physical.v``)
``ttd_partition_fast/ttd_partition.spef``         parasitics, one file for all corners
``ttd_partition_fast/*.sdc``                      constraints in func and shift
``palila_ttd_fast/palila_ttd.gds``                the grade's top with its partition merged in
``palila_ttd_fast/palila_ttd.lef``                top abstract
``palila_ttd_fast/palila_ttd.v``                  final netlist (also ``_physical.v``)
``palila_ttd_fast/palila_ttd.spef``               parasitics, one file for all corners
``palila_ttd_fast/*.sdc``                         constraints in func and shift
``timing_fast/flat_slack.txt``                    flat slack by instance, mode and corner
================================================  ============================================

Release 2.0 is commit ca2b589. Its release run rebuilt the grade's layouts
byte for byte equal to those of the candidate run of 51c52d0, so the
figures here, from that candidate run (run record *1.4 GHz grade: layout,
rebudget and sign-off*), are the release's (run record *Release 2.0*).

Release 2.1: spare cells
------------------------

Release 2.1 is the 1.4 GHz grade laid out again with spare cells in both
levels, as the base for changes in metal alone. Its function, pins,
outlines, abstracts, port budgets, clock trunk and bump plan are release
2.0's, and it drops into the same place on the chip. Its partition abstract
still equals release 1.0's apart from its first line.

Each spare group holds 14 RVT cells with a tie cell of its own: two
inverters, two NAND2, two NOR2, an AND2, an OR2, an AOI22, an OAI22, an
XOR2, a BUFx4 and a scan flip-flop, named ``spare_<group>_<cell>``. Gate
inputs are tied low and outputs are open. The spare flops are scan flops on
the clock tree and in the scan chains, so chain lengths differ from release
2.0's, and a tester should take them from release 2.1's netlists.

==============================  ==================  ==================
figure                          partition           top, own cells
==============================  ==================  ==================
groups                          42                  33 (18 west, 15 spine)
spare cells                     588 (2.86%)         449 (4.59%)
spare flops                     42                  20
spare power, TT                 0.10 mW             0.05 mW
==============================  ==================  ==================

Release 2.1 is commit 1d57827. The figures are those of the candidate run
(run record *Spare cells and ECO 2*), whose DEFs the release run matched
byte for byte. Timing, clock and power at the release run are in the run
record *Release 2.1*.

Release 2.2: ECO 2, in metal alone
----------------------------------

Release 2.2 is release 2.1's top, ``palila_ttd_fast_eco2``, changed with
its spare cells and wiring alone: the dropped count in bits 15:8 of the
status word counts since the last ``STATUS`` answered ``OK`` instead of
since reset (Palila-TTD interface notes, *Command packets*). Nothing changes at
the pins: the ECO's abstract equals release 2.1's, which ``make handoff``
checks, and the partition is release 2.1's.

Every cell of release 2.1, fill included, keeps its master, place and
orientation. The change uses 20 spare gates of 12 groups in the west end,
and only the 52 nets whose pins changed are routed again, on M2 to M4.
Compared layer by layer with release 2.1's GDS, the ECO changes six masks
and leaves every base layer as it was:

=======================  ==============================================
layers                   ECO 2
=======================  ==============================================
changed                  V1, M2, V2, M3, V3, M4
unchanged                every base layer (M1 included), V4 to M9
=======================  ==============================================

The clock tree's cells, places and wires are release 2.1's. ``make
handoff`` puts the ECO's top beside the grade's, in
``palila_ttd_2.2/``: its GDS, netlists, parasitics and constraints.

Release 2.2 is commit be7cbb1. Its release run gave SIGNOFF PASS at all six
levels, the ECO's frozen check passing with no exception, and the clock
compare against release 2.1 moved every partition ``clk`` pin by +0.0 ps and
the top's mean register arrival by +0.1 ps (run record *Release 2.2*).

Scan enable in shift
--------------------

From commit baa306a on, ``scan_en`` is timed in ``shift`` as data at the
10 ns clock, from its port to every scan flip-flop's scan enable, every
clock gate's test enable and the SRAMs' enable logic; no constraint holds
it at 1. The top gives it 3000 ps each way from the mean clock arrival, as
every port in ``shift``. The partition takes it 5500 ps after its own mean,
since the top's enable tree reaches the far partitions up to about 2 ns
after the top's port at SS. In ``func`` it stays held at 0.

A tester that changes ``scan_en`` between the last shift and the capture
can count on the figures below, which flat timing gives from the top's
port to the farthest and the nearest timed pin, across both levels. The
latest pin is in ``u_part7``: the test enable of its calibration clock gate
at 1.2 GHz, a scan enable of its subband ring in the grade. The earliest
are scan enables of the top's table registers next to the port.

=========================  ===============  ===============  ==============  ==============
level                      latest, SS       earliest, FF     setup, SS       hold, FF
=========================  ===============  ===============  ==============  ==============
``palila_ttd``             2320.8 ps        75.7 ps          +4446.0 ps      +18.5 ps
``palila_ttd_eco1``        2321.2 ps        75.8 ps          +4445.4 ps      +17.7 ps
``palila_ttd_fast``        2476.2 ps        92.4 ps          +4272.8 ps      +18.7 ps
``palila_ttd_fast_eco2``   2476.2 ps        92.5 ps          +4272.8 ps      +18.7 ps
=========================  ===============  ===============  ==============  ==============

Setup and hold are the worst slacks of paths from ``scan_en`` in flat
timing. The 1.2 GHz top's routed ECO repairs its hold in ``shift`` (20
hold buffers in the west end): without them ``scan_en`` missed hold by
15.7 ps at FF at sign-off, into table registers whose clocks arrive after
the mean that its budget counts from. That changes the routed DEFs of
``palila_ttd`` and ``palila_ttd_eco1``, which are no longer release 1.2's;
their synthesized netlists, the partition, and the layouts of the 1.4 GHz
grade, ECO 2 included, are unchanged. Figures of the run of commit dc19019
(run record *scan_en timed in shift*).
