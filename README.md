# Palila-TTD

Palila-TTD is the true-time-delay steering weight generator of a 1,024-element
wideband phased-array ASIC. For every element it forms a delay from the beam
direction and the element position, splits it into a 10-bit coarse
delay-line code and a residual, and turns the residual into sixteen 7-bit
phase-shifter codes, one per subband, corrected by the element's calibration.
A new beam is computed into a shadow bank, streamed to the element-channel
tiles, and made active in all 1,024 elements at once by the beam-switch
strobe.

The block is built in ASAP7 as eight placements of one hardened partition
(`ttd_partition`, 128 elements, six lanes) plus the top logic of
`palila_ttd` on a south spine and at the west end, in two speed grades:
1.2 GHz and, since release 2.0, 1.4 GHz.

## Release 2.2: ECO 2 in metal alone

ECO 2 changes the dropped count in bits 15:8 of the status word: from
release 2.2 it counts the strobes dropped since the last `STATUS` answered
`OK` instead of since reset, so each dropped strobe is reported by exactly
one `STATUS` while fewer than 255 fall between two reads. It is made on
release 2.1's routed top with that release's spare cells and new wires
alone, as the level `palila_ttd_fast_eco2`: no cell is added, moved, removed
or resized, fill included, and only the 52 nets whose pins changed are
routed again, on M2 to M4, while every other net keeps its wiring. Nothing
changes at the pins. The masks to make again are V1, M2, V2, M3, V3 and M4;
every base layer and V4 to M9 stay release 2.1's. The plan's section
*Change 5 (release 2.2)* gives the rule and its cases, and the integration
notes what the ECO changes.

Release 2.2 is commit be7cbb1. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it, with the lock in place, built all six levels
and gave **SIGNOFF PASS** at each, the lock check passing at every level
and the ECO's frozen check passing on all 16 items with no exception. Every
own check of both grades and both ECOs passed but release 1.2's listed view
comparison, and `make handoff` in the same checkout put the ECO's views
beside the grade's (record *Release 2.2*). The ECO's DEF and netlists equal
those of its candidate run in a working build of 1d57827 (record *Spare
cells and ECO 2*), and the other levels' those of release 2.1.

![West end of ECO 2's top: used spares and the dropped count's flops highlighted, the change's nets drawn](doc/images/eco2_west.png)

| target | specification | measured (release run of be7cbb1) | from |
|---|---|---|---|
| clock | 1.4 GHz (714.3 ps), setup at SS | top +16.0 ps; the new paths +65.2 ps | sign-off; router's extraction |
| hold | met at SS and FF | top +14.8 ps; the new paths +73.5 ps (FF) | sign-off; router's extraction |
| flat timing, all eight placements | met at SS and FF, both modes | setup +15.2 ps (SS), hold +7.7 ps (FF) | flat timing |
| metal only | no cell added, moved, removed or resized | 0, 0, 0, 0; 52 nets rerouted | sign-off frozen |
| frozen | ports, pins, pin order, outline, base layers, clock tree, wires of unused layers | held, no exception; V4 to M9 | sign-off frozen |
| clock unchanged | partition pins and the top's mean within 2 ps of release 2.1 | pins +0.0 ps, mean +0.1 ps | clock compare |
| masks changed | metal only | V1, M2, V2, M3, V3, M4; no base layer | GDS layer comparison |
| function | the patched RTL, proved | equivalence and RTL checks passed | sign-off |
| rehearsal before release 2.1 | meets at SS on 2.1's placed top | +28.7 ps setup, +81.9 ps hold, 20 spares | rehearsal, working build of 1d57827 |
| block power | at most 150 mW (goal) | 125.53 mW | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 28 and 19 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| static IR drop | at most 2% at the top | 1.08% | sign-off |

## scan_en timed in shift

From commit baa306a on, the shift constraints time `scan_en` as data at
the 10 ns clock, from its port to every scan enable and clock-gate test
enable; the partition takes it 5.5 ns after the clock, since the top's
enable tree takes up to 2.2 ns to the far partitions. The 1.2 GHz top's
routed ECO repairs hold in `shift` with 20 hold buffers in the west end,
where the enable reached table registers with late clocks 15.7 ps too
early. The routed DEFs of `palila_ttd` and `palila_ttd_eco1` are therefore
no longer release 1.2's; their synthesized netlists and the partition are
release 1.2's, and the grade's routed DEFs, ECO 2's included, equal those
built from 8c07790 byte for byte.

One `make signoff THREADS=4 SIGNOFF_FLAGS=--record` of commit dc19019 gave
**SIGNOFF PASS** at all six levels (record *scan_en timed in shift*).
Flat timing, from the top's port across both levels:

| level | sign-off | `scan_en` latest at a pin (SS) | earliest (FF) | flat setup (SS) | flat hold (FF) |
|---|---|---|---|---|---|
| `palila_ttd` | PASS, 29 | 2320.8 ps | 75.7 ps | +4446.0 ps | +18.5 ps |
| `palila_ttd_eco1` | PASS, 30 | 2321.2 ps | 75.8 ps | +4445.4 ps | +17.7 ps |
| `palila_ttd_fast` | PASS, 29 | 2476.2 ps | 92.4 ps | +4272.8 ps | +18.7 ps |
| `palila_ttd_fast_eco2` | PASS, 30 | 2476.2 ps | 92.5 ps | +4272.8 ps | +18.7 ps |

The partitions met sign-off alone (PASS, 29 and 28), with `scan_en` at
+3.8 and +3.9 ns of setup at SS and +65 and +53 ps of hold at FF.

`make check-budget-defs`, and `make check-release-1.2` with
`RELEASE_12_FILES` naming all six files, hold the tops' routed DEFs to
releases 1.1 and 1.2. They run on builds of commit 96a9338 and earlier and
passed last in release 2.2's release run; `make signoff` no longer runs the
first, and runs the second on the three netlists and the partition's DEF.

Not done or not checked: the partitions' timing views are written in
`func`, where `scan_en` is held, so sign-off of a top times the enable up
to the partitions' pins and not through them; only flat timing covers the
whole path. No release was made of this change and `make handoff` was not
run, so the hand-offs of releases 2.1 and 2.2 still hold shift constraints
that hold `scan_en` at 1.

## Release 2.1: spare cells

Release 2.1 is the 1.4 GHz grade laid out again with spare cells in both
levels, as the base for changes in metal alone. Each group holds 14 RVT
cells with a tie of its own (two inverters, two NAND2, two NOR2, an AND2, an
OR2, an AOI22, an OAI22, an XOR2, a BUFx4 and a scan flop), inserted after
global placement where the logic lies, then legalized and fixed. The
partition holds 42 groups (588 cells, 2.86%), and the top 33 (449 cells,
4.59%), 18 of them in the west end where its control logic lies and 15
along the spine. The spare flops are on the clock tree, `scan_en` and the
chains. Function, pins, outlines, budgets and the clock trunk are release
2.0's; the plan's section *Change 4 (release 2.1): spare cells* gives the
rules.

Release 2.1 is commit 1d57827. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it, with the lock in place, built all five levels
and gave **SIGNOFF PASS** at each, the lock check passing at every level,
and every own check of both grades passed but release 1.2's listed view
comparison (record *Release 2.1*). Its layouts of the grade are those of
the candidate runs, byte for byte in the DEFs.

| target | specification | measured (release run of 1d57827) | from |
|---|---|---|---|
| clock | 1.4 GHz (714.3 ps), setup at SS with 5% OCV and 25 ps | partition +29.4 ps, top +16.0 ps | sign-off |
| hold | met at SS and FF, 8 ps | partition +9.5 ps, top +14.8 ps (FF) | sign-off |
| flat timing, all eight placements | met at SS and FF, both modes | setup +15.2 ps (SS), hold +7.7 ps (FF) | flat timing |
| port budgets | the grade's, unchanged | met, no rebudget | sign-off |
| clock insertion at every flop | at most 595 ps at SS | 548.1 ps | clock report |
| partition clock pins | the same arrival | 343.1 to 358.3 ps at SS | clock report |
| partition power | at most 17.5 mW (goal) | 14.79 mW (release 2.0: 14.42), spares 0.10 mW | sign-off, spares power |
| block power | at most 150 mW (goal) | 125.52 mW (release 2.0: 122.36), spares 0.84 mW | sign-off, spares power |
| spares | at least 1% of each level's cells | 2.86% partition, 4.59% top | spares check |
| spare floors | a group per 30 x 30 um tile with logic, per 60 um of spine | met at both levels | spares check |
| farthest logic cell from a group | | 17.1 um partition, 38.3 um top (127.4 um to the north port buffers) | spares check |
| partition utilization | 54% +- 3% in release 1.0's outline | 54.3% | top floorplan |
| full refresh | at most 405 cycles at six lanes, 576 at four | 375 and 539 | bench |
| strobe to bank select | at most 6 cycles, same cycle in all eight | 4 cycles, all eight together | bench |
| mutants | 26 of 30, 14 of 20 in control logic | partition 26 and 19, top 28 and 19 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| static IR drop | at most 1% partition, 2% top | 0.26% + 1.08% | sign-off |
| 1.2 GHz netlists and DEFs | release 1.2's byte for byte | equal | release 1.2 check |

## Release 2.0: the 1.4 GHz grade

Release 2.0 adds a 1.4 GHz grade (714.286 ps) for the 5.6 GS/s converter,
built as two more levels beside the 1.2 GHz ones: `palila_ttd_fast` with
eight placements of `ttd_partition_fast`. The grade has release 1.1's
function and release 1.2's clock gating in release 1.0's outlines, pins,
floorplan and bump plan, and its ports behave as before but in a refresh:
its response and its stream come two cycles later, and `armed` is set one
edge later after the stream's last beat. Its pipeline is
selected by the `TTD_FAST` define when a level is built, so the 1.2 GHz
levels keep release 1.2's netlists and routed DEFs byte for byte (`make
check-release-1.2`). The plan's section *Change 3* gives the added stages,
the readout's and the response link's registered ready, and the budgets.

Release 2.0 is commit ca2b589. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it built all five levels, the two grades side by
side, and gave **SIGNOFF PASS** for `ttd_partition_fast` and
`palila_ttd_fast`, with the release bars and their power goals, and for
`ttd_partition`, `palila_ttd` and `palila_ttd_eco1`. Every own check of
both grades passed but the one that release 1.2 lists: the view comparison
of the 1.2 GHz partition, under *Open items*. The 1.2 GHz levels' netlists
and DEFs are release 1.2's byte for byte, and the grade's equal those of its
candidate run (record *Release 2.0*). Both partitions' lock checks read N/A
in that run, since the clone had no lock beside it when it began; the lock
check passed at the other three levels, and at both partitions when run
again on the same clone.

![Routed top of the 1.4 GHz grade](doc/images/top_fast_routed.png)

| target | specification | measured (release run of ca2b589) | from |
|---|---|---|---|
| clock | 1.4 GHz (714.3 ps), setup at SS with 5% OCV and 25 ps | partition +16.9 ps, top +19.9 ps | sign-off |
| hold | met at SS and FF, 8 ps | partition +10.2 ps, top +13.1 ps (FF) | sign-off |
| flat timing, all eight placements | met at SS and FF, both modes | setup +16.9 ps (SS), hold +8.4 ps (FF) | flat timing |
| port budgets | command, response and reset 322 ps, strobe 356, readout 253 | met | sign-off |
| clock insertion at every flop | at most 595 ps at SS | 540.4 ps | clock report |
| clock skew | at most 100 ps | 41.7 ps at SS, 28.3 at TT, 22.8 at FF | clock report |
| partition power | at most 17.5 mW (goal) | 14.42 mW (release 1.2: 12.12) | sign-off |
| block power | at most 150 mW (goal) | 122.36 mW (release 1.2's ECO top: 102.40) | sign-off |
| full refresh | at most 405 cycles at six lanes | 375 | bench |
| strobe to bank select | at most 6 cycles, same cycle in all eight | 4 cycles, all eight together | bench |
| SLVT share | at most 32% of cells | 0.6% in all (the readout's 120 output buffers a partition) | SLVT share |
| gating intent | no gate open without an access or load | met, all 56 gates in all eight placements | gating check |
| partition abstract | release 1.0's | equal but its first line | abstract check |
| 1.2 GHz netlists and DEFs | release 1.2's byte for byte | equal | release 1.2 check |
| mutants | 26 of 30, 14 of 20 in control logic | partition 26 and 19, top 28 and 19 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| partition utilization | 54% +- 3% in release 1.0's outline | 53.6% | top floorplan |
| static IR drop | at most 1% partition, 2% top | 0.27% + 1.00% | sign-off |

The layouts of the release run are byte-equal to those of the candidate
run of 51c52d0, whose record *1.4 GHz grade: layout, rebudget and sign-off*
gives the figures' causes.

## Releases 1.2, 1.1 and 1.0

![Routed top level](doc/images/top_routed.png)

Release 1.2, the low-power partition, is commit f2fbd8b. Its partition
gates its clocks with 55 clock gates: each SRAM's clock by its chip enable,
and the registers that held through a multiplexer by what loads them. The
partition drops into the released top unchanged: its pins, outline and
abstract are release 1.0's byte for byte, and the top and the ECO of release
1.1 are laid out against release 1.0's partition views in `budget/`, so
their routed DEFs are release 1.1's. One `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it gave **SIGNOFF PASS**
for `ttd_partition`, `palila_ttd` and `palila_ttd_eco1`, with the release
bars, power goals included, and passed every own check but one: the view
comparison, which fails and is listed under *Open items*. Release 1.2 is
therefore **not signed off** as a whole; the release goes on with that miss
listed, after four attempts (records *Release 1.2* and *Release 1.2
design*). Its figures:

| target | specification | measured (release run of f2fbd8b) | from |
|---|---|---|---|
| partition power | at most 15.0 mW (goal) | 12.12 mW (release 1.0: 25.42) | sign-off |
| block power | at most 130 mW (goal, ECO's top) | 102.40 mW (release 1.1: 208.77) | sign-off |
| clock | 1.2 GHz, setup at SS | partition +25.3 ps, top +27.6 ps, ECO's top +12.5 ps | sign-off |
| hold | met at SS and FF | partition +9.8 ps, top +14.9 ps, ECO's top +14.8 ps (FF) | sign-off |
| flat timing, all eight placements | met at SS and FF, both modes | setup +18.8 ps (SS; ECO's top +2.8 ps), hold +9.8 ps (FF) | flat timing |
| clock insertion at every flop | at most 595 ps at SS | 545.0 ps | clock report |
| clock skew | at most 100 ps | 41.0 ps at SS, 29.3 at TT, 28.5 at FF | clock report |
| gating intent | no gate open without an access or load | met, all 55 gates in all eight placements | gating check |
| SRAM enabled share | | 28.5% (19.0, 19.0, 31.6, 44.3%) | gating check |
| partition abstract | release 1.0's byte for byte | equal | abstract check |
| tops' routed DEFs | release 1.1's byte for byte | equal | DEF check |
| partition views | inside release 1.0's at every pin | **missed**: 25 of 34 pin groups, worst +30.6 ps | view comparison |
| mutants | 26 of 30, 14 of 20 in control logic | partition 26 and 19, top 27 and 18, ECO's top 27 and 18 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| SLVT share | at most 32% of cells | 4.5% in all | SLVT share |
| static IR drop | at most 1% partition, 2% top | 0.32% + 0.81% | sign-off |

![Gated partition, clock gates highlighted](doc/images/partition_gates.png)

Release 1.1 is commit e3d9f0f. It adds the beam entry fields to the status
word (`active_entry`, `active_valid`, `pending_entry`), made as an ECO of
release 1.0's routed top: the partition, the ports, the pins, the outline,
the power grid, the clock trunk and the placement of every cell of release
1.0 are unchanged, and the top's abstract equals release 1.0's byte for
byte. One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it
rebuilt release 1.0 and then the ECO, gave **SIGNOFF PASS** for
`ttd_partition`, `palila_ttd` and `palila_ttd_eco1`, and passed every one of
our own checks (record *Release 1.1*). The first release run, of ae5090c,
had failed the ECO's record of its power, a figure written from a working
build; e3d9f0f carries the renewed figure (fbc05f5) and rebuilt the same
layouts. The ECO's own figures are in the record *ECO 1 on the released top*.

| target | specification | measured, ECO's top (release run of e3d9f0f) | from |
|---|---|---|---|
| clock | 1.2 GHz (833.3 ps), setup at SS with 5% OCV and 25 ps | top +5.4 ps (partition unchanged, +24.0 ps) | sign-off |
| hold | met at SS and FF, 8 ps | top +14.8 ps (FF) | sign-off |
| flat timing, all eight placements | met at SS and FF, both modes | setup +9.8 ps (SS), hold +10.5 ps (FF) | flat timing |
| clock insertion at every flop | at most 595 ps at SS | 530.7 ps (u_part3); the top's own flops at most 524.8 ps | clock report |
| clock skew | at most 100 ps | 33.9 ps at SS, 23.6 at TT, 19.2 at FF | clock report |
| clock unchanged by the ECO | partition pins and the top's mean within 2 ps of 1.0 | pins within 0.1 ps, mean +0.3 ps (518.7 ps) | clock compare |
| frozen | ports, pins, pin order, outline, placement, clock tree | held; 9 new registers and 79 removed gates excepted | sign-off |
| ECO size | at most 169 cells added, 98 removed, none of 1.0 moved or resized | 144 added, 79 removed, 0 moved, 0 resized, 471 nets rerouted | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 26 and 19 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off |
| SLVT share | at most 32% of cells | 4.1% in all | SLVT share |
| static IR drop | at most 2% at the top | 1.70% | sign-off |

![West end of the ECO's top, new cells highlighted](doc/images/eco1_west.png)

Release 1.0 is commit 45bb1b9. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of it rebuilt both levels from synthesis to GDS and
gave **SIGNOFF PASS** at both levels, with the release bars and nothing
open, and every one of our own checks passed (record: *Release 1.0*). The
figures below come from that run. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

| target | specification | measured (release run of 45bb1b9) | from |
|---|---|---|---|
| clock | 1.2 GHz (833.3 ps), setup at SS with 5% OCV and 25 ps | partition +24.0 ps, top +5.8 ps | sign-off |
| hold | met at SS and FF, 8 ps | partition +10.5 ps, top +14.9 ps (FF) | sign-off |
| flat timing, all eight placements | met at SS and FF, both modes | setup +9.6 ps (SS), hold +10.5 ps (FF); worst port hold +17.8 ps | flat timing |
| port budgets | command and response 375 ps, strobe 415, readout 295 | met (sign-off sdc and slack) | sign-off |
| port buffers | every top port | every port, readout buffers in the north rows | sign-off electrical |
| clock insertion at every flop | at most 595 ps at SS | 530.7 ps (latest flop, u_part3) | clock report |
| clock skew | at most 100 ps | 33.9 ps at SS, 23.6 at TT, 19.2 at FF | clock report |
| partition clock pins | the same arrival | within 10.4 ps at SS (2.3 ps in the router's extraction), top mean 518.4 ps against partition means of 509.5 to 520.4 | clock report |
| SLVT share | at most 32% of cells | 4.3% partition, 0.0% top, 4.1% in all | SLVT share |
| strobe to bank select | at most 6 cycles, same cycle in all eight | 4 cycles, all eight together | bench |
| full refresh | at most 405 cycles at the built six lanes | 373 (537 at four lanes, patched copy, own limit 576) | bench |
| static IR drop | at most 3% per rail (1% partition, 2% top) | 0.50% + 1.70% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | partition 26 and 20, top 26 and 18 | sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |
| partition outline | 10,900 to 11,120 um2 (54%) | 101.952 x 108.000 um, 54.0% | sign-off |
| top outline | at most 120,000 um2 | 923.832 x 129.060 um (119,230 um2) | sign-off |
| channels | plain, at most 12 um | 11.664 um, no cells | top floorplan |
| cells | about 24,000 per partition, 10,000 top | 19,366 per partition (six lanes), 4,657 top; 159,513 in all | sign-off |
| SRAMs | 32 | 32 | sign-off |

![North port-buffer rows over u_part0](doc/images/top_north_strip.png)

![Routed partition](doc/images/partition_routed.png)

The pictures in `doc/images/` are drawn by `flow/partition/picture.tcl` and
`flow/top/picture_routed.tcl` (and `picture.tcl` for the placed ones) from the
release run's layouts, and reduced for this page. The close view of the
north rows shows 30 um of u_part0's north edge: its readout pins, their port
buffers in the strip and the ports above. The view of the west end is drawn by
`flow/eco1/picture.tcl` from the ECO's final layout of the release 1.1 run:
the 60 um west of u_part0 over the full height, with the copied gates in
green and the nine new registers in yellow among the locked cells of
release 1.0. The view of the gated partition is drawn by
`flow/partition/picture_gates.tcl` from the partition's final layout, which
the release run of f2fbd8b rebuilt unchanged, with the 55 clock gates
highlighted: the lanes' and the ring's in the middle, and each SRAM's gate at
its macro's clock pin. The view of ECO 2's west end is drawn by
`flow/eco2/picture.tcl` from the ECO's final layout of the working build of
1d57827: the 30 um west of u_part0 over the full height, with the 20 spares
that the ECO uses and the eight flops of the dropped count highlighted and
the ECO's new nets drawn, over the fixed cells of release 2.1.

## Rebuilding a release

Releases 2.1 and 2.0 rebuild from their commits with `make signoff
THREADS=4 SIGNOFF_FLAGS=--release`, which builds both grades, all five
levels, side by side; from the commit after release 2.1's on, the same
command adds ECO 2, the sixth level. Run it in a clone that has the
project lock beside it, so that the lock check runs at every level. The older releases rebuild from their own commits, but the lock
that `signoff` compares has since gained the grade's two limits files, so
those are taken from main into the older checkout first (release 1.1's
bench and vector patches, which the lock also holds, are unchanged since):

```
git checkout 45bb1b9 && git checkout main -- signoff/ttd_partition_fast.limits.toml signoff/palila_ttd_fast.limits.toml eco/3_bench.patch eco/4_cases.patch
make signoff THREADS=4 SIGNOFF_FLAGS=--release   # release 1.0; likewise e3d9f0f for 1.1 and f2fbd8b for 1.2
```

Release 1.1's checkout rebuilds release 1.0's top first, and release 1.2's
ends with status 2 from its listed view comparison. The recipe was tried
once, with the lock check alone, on a checkout of f2fbd8b: `signoff lock`
failed on the two missing limits files as checked out and passed with the
files taken from main. No full rebuild of an older release was run with
them. Start each from an empty build folder. The layouts repeat exactly at
four threads, which is what the releases were built with; the top's and the
ECO's routed DEFs of release 1.1 are recorded by their sha256 in
`scripts/budget_defs.sha256`, and those of release 1.2 in
`scripts/release_1.2.sha256`.

## Build and test

```
make test        # the bench on the RTL, in Verilator and in the simulator
make test-fast   # the bench on the 1.4 GHz grade's RTL at its period
make signoff     # all six levels from synthesis to GDS, the sign-off command and our own checks
make handoff     # after make signoff: hand-off views of both grades and of release 1.1 in build/handoff
make eco1-test   # the bench of release 1.1 on the patched copy of the sources
make gds-eco1    # the ECO of release 1.1 on release 1.0's routed top, to GDS
make eco2-test   # the bench of release 2.2 on its own patched copy, at the grade
make eco2-rehearsal  # ECO 2's spares on the grade's top after its clock tree, timed with estimated wires
make gds-eco2    # ECO 2 on release 2.1's routed top, in metal alone, to GDS
make spares-fast # the spare cells of both grade levels, read back from their routed DEFs
```

On every landing, CI (`.ci/run`) runs `make test` and the other bench runs,
sign-off's lock, design, bench, coverage and mutants groups at all six
levels, each ECO level on its own patched copy of the sources, and
sign-off's early check at all six: on the placed DEFs of both partitions
and on the synthesized netlists of both tops and both ECO tops. It also
takes the partition through global placement for equivalence, scan and
floorplan checks.

`make test` is the test command that CI runs. The project needs the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
KLayout, and the machine's `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` signs a level off. The team's synthesis, layout,
simulation and equivalence tools are named only in `tools/`, whose README
gives their versions and the step each one runs.

| folder | contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module per file; our own models of the two SRAMs and of the clock-gate cell |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated vectors (`make cases`) |
| `constraints/` | SDC per level and mode |
| `flow/partition/`, `flow/top/` | layout stages, one script each, with a checkpoint after each |
| `eco/`, `flow/eco1/` | release 1.1: patches of the RTL, bench, model and vectors, and the ECO's layout steps |
| `designs/`, `flow/fast/` | the 1.4 GHz grade's level descriptions, settings, bench run and own checks |
| `flow/spares.tcl` | spare cell groups, inserted after global placement in the grade's levels |
| `eco2/`, `flow/eco2/` | release 2.2: patches of the RTL, bench, model and vectors, the ECO's logic, its held-wire route, checks and hand-off |
| `budget/` | release 1.0's partition abstract and timing views, which the top is laid out against |
| `scripts/` | our own checks: floorplan, scan shift, four-state, flat timing, clock, SLVT share, bench figures, gating, view comparison, and the port paths report |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `doc/` | specification, interface notes, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | the partition's abstract and timing views, generated (`make handoff-commit-views`) |
| `flow/handoff/` | the hand-off views and tables (`make handoff`) |
| `tools/` | tool commands, synthesis script and equivalence job |

## Open items

Known weaknesses of releases 2.1 and 2.2:

- The grade's top is sensitive to small placement changes in the spine.
  Over the spare layouts that were tried, its routed setup slack ranged from
  -386.7 to +26 ps in the router's extraction, with the worst paths between
  the spine station and the end partitions and on the command link's
  inputs. The grade's top now repairs to a 15 ps setup margin, and its spine
  spares stay out of the station registers' reach (record *Spare cells and
  ECO 2*), but the cause, spine nets left to the lower layers after
  global routing, is not removed.
- Every spine group east of the station's reach has no flop, by the plan's
  50 um rule, so a change in the spine has gates but no spare register
  there. The north port-buffer rows hold no spares; their buffers are 127 um
  from the nearest group.
- The ECO's route holds the clock trunk's wide spacing with keep-outs grown
  around its wires in the scratch design. The router reports 459 markers
  between held wires and those keep-outs, which are not part of the layout
  and are not judged; the router's check of the spliced layout found no
  marker, and sign-off's DRC of the ECO passed.
- ECO 2's spares were picked nearest first, one gate at a time. No other
  assignment was timed.

Known weaknesses of release 2.0:

- The grade's retimed units (delay unit, lanes, readout, decoder) have no
  register pairing with their 1.2 GHz forms, so they are not proved
  equivalent to them; the locked bench stands, at the grade's period. The
  other units are the same RTL.
- Sign-off's mutants leave four survivors in the grade's partition and two
  in its top, none seen at a port in any run: a lane's gate enable and bank
  A's enable held high (power only), bit 3 of the element issue's round
  count after a start, and a lane's `phase_valid` held in the code compare;
  at the top, the calibration store's read issue held high and a bit of the
  write compare's constant 255. Among the control mutants the ring's turn
  (partition) and the hold count's reload (top) survive. The third reset
  run takes seed 236 at the grade, picked from 1,000 because its power-up
  state exposes a lost reset of the lane's new holding flag.
- The grade's bench runs at six lanes only. Its refresh at four lanes (539
  cycles, 576 allowed) is in the specification but no own check reads it.
  From release 2.1 on, `make test-lanes4-fast` reads it in `make signoff`.
- Flat hold through `rdo<i>_ready` is +10.2 to +20.1 ps at FF, 8 to 13 ps
  less than in the grade's first layout, whose hold repair on those inputs
  came out heavier.
- The grade's scan chains differ from release 1.1's: the stations' flops
  are shared among all eight chains.


Release 1.2 has one listed miss, in `signoff/pending` as `views-budget`,
and so is not signed off as a whole, though sign-off passed every level:

- The gated partition's timing views are not inside release 1.0's at every
  table entry. `make compare-views` fails at 25 of 34 pin groups, worst
  +30.6 ps (setup of `spi_data` at SS), after three attempts on the port
  cells: the budget's pins (+176.9 ps), release 1.0's output buffers
  (+57.6 ps) and release 1.0's input buffer chains as well (+30.6 ps). A
  fourth attempt (commit bcb5c36, reverted) put the port-facing registers on
  a clock branch of their own at release 1.0's arrival, placed them and
  their port cells as release 1.0 did, and left 20 of 34 groups outside,
  worst +33.5 ps (`rdo_valid` early at FF), and its readout input path
  missed flat setup in the ECO's top by 21.2 ps. The clock is no longer the
  cause there: what is left comes from the data paths that the gated netlist
  and its repair built (the `rdo_valid` cone, the scan-out flops' loads, the
  readout's input logic). `make port-paths` gives the cause of each group.
  Both tops meet timing with release 1.2's views at every corner (record
  *Release 1.2 design*).

Known weaknesses of release 1.2:

- Equivalence of the new partition with release 1.0's RTL is undecided
  (`make equivalence-release-1.0`, exit 2): the delay unit's stages now hold
  between valid tags, so no register pairing exists. Unit by unit (`make
  equivalence-units-1.0`), every unit but the delay unit is proved equal to
  release 1.0's; the delay unit stays on the locked bench alone.
- No bench run writes a subband while the ring turns. A first mutant draw
  found that a wrong arriving-entry index in the ring's write match goes
  unseen; the bench is locked, so the gap stays.
- Two mutant survivors sit on gating lines and change only power: bank A's
  enable in bank B's cycles, and the ring's turn stuck on. The gating check
  on the netlist fails such gates, the bench can't.
- The gate enables' test-enable pins have no timed path in `func`, where
  `scan_en` is held low. With `scan_en` released against the functional
  clock they would miss setup by about 234 ps at SS; the scan enable only
  changes in `shift`, at 10 ns, where it is timed (section *scan_en timed
  in shift*).

- Flat timing of the ECO's top gives setup +2.8 ps at SS, on `rsp_ready`
  into the response buffer's first word, against +9.8 ps in release 1.1 and
  +12.5 ps at the ECO's sign-off. The top's port budgets count from the mean
  clock arrival of the registers, which in the flat run includes the
  partitions' registers, now clocked later by the gated tree. That is the
  likely cause; it was not measured.

Known weaknesses of releases 1.0 and 1.1:

- The ECO's patch script finds the registers to change and the nets to cut
  at by simulating both netlists on random patterns. Only sign-off's equiv
  and rtl prove the result; a first version that matched nets on their
  values alone joined a reset cone to a decoded net, and equiv failed on it.
- The ECO's frozen table lists the 79 removed gates by name. They are the
  names that release 1.0's database rebuilds to.
- The ECO's level leaves five mutants standing (26 of 30 and 19 of 20 are
  caught): the calibration store's read issue stuck at 1, the lane clock
  gate's test enable inverted, bit 3 of the phase sum stuck at 0, the write
  compare's constant 255 changed in a lane that element 127 never reaches at
  six lanes, and bit 3 of the hold count's reload inverted. All are in the
  unchanged partition, and none was seen at a port in any run.
- The readout ports of the ECO's top lose 0.4 ps of setup, because the new
  registers make the strobe unit's clock leaf about 4 ps later and move the
  mean arrival that the ports are budgeted from by 0.3 ps.

- Mutant 22 of the partition (a lane's holding flop without reset) is caught
  only by the third random-start reset run, whose seed was picked from 400
  because its power-up state exposes it. Four survivors remain, none seen at
  any port in any cycle: the issue round count's bit 3, the lane clock
  gate's test enable inverted, a lane's `phase_valid` stuck in the code
  compare, and bank A's enable in bank B's cycles.
- The partition clock pins spread over 10.4 ps at sign-off, the western ones
  later, against 2.3 ps in the router's extraction. The western trunk wires
  carry 1.7 to 2.5 fF more capacitance in sign-off's extraction; the cause
  under them was not measured. The top's worst setup (+5.8 ps) is on the
  eastern partitions' `rdo<i>_ready`.
- The clock trunk keeps the minimum wire width, at eight times the least
  spacing. The kit's M6 and M7 have no legal width at twice the minimum, and
  the next legal width was extracted by sign-off at 3.6 times the router's
  resistance.
- The partition's readout pins sit in a 9 um band of the north edge, not
  spread between the banks. Their buffers fill four of the eight north rows.
- The four-lane refresh figure comes from a patched copy of the RTL
  (`make test-lanes4`), since the bench may not override `LANES`.
- The cell counts are below the plan's (19,366 against 24,000 per partition
  at the nearest lane count, 4,657 against 10,000 at the top). Nothing was
  added to reach a size.
