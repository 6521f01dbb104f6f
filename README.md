# Palila-TTD

Palila-TTD is the true-time-delay steering weight generator of a 1,024-element
wideband phased-array ASIC. For every element it forms a delay from the beam
direction and the element position, splits it into a 10-bit coarse
delay-line code and a residual, and turns the residual into sixteen 7-bit
phase-shifter codes, one per subband, corrected by the element's calibration.
A new beam is computed into a shadow bank, streamed to the element-channel
tiles, and made active in all 1,024 elements at once by the beam-switch
strobe.

The block is built in ASAP7 at 1.2 GHz as eight placements of one hardened
partition (`ttd_partition`, 128 elements, six lanes) plus the top logic of
`palila_ttd` on a south spine and at the west end.

![Routed top level](doc/images/top_routed.png)

The design is **not signed off**. Both levels reach GDS and pass every
layout, timing and deck check of the sign-off command; the verdicts are OPEN
on the items listed below. Figures come from the run that rebuilt both
levels from a clean checkout of commit 97ab5c6 (record: *Both levels rebuilt
from a clean checkout, and sign-off*), unless the table names another run.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.2 GHz (833.3 ps), setup at SS with 5% OCV and 25 ps | partition +25.0 ps, top +15.6 ps | 97ab5c6, sign-off |
| hold | met at SS and FF, 8 ps | partition +8.5 ps, top +6.2 ps (FF) | 97ab5c6, sign-off |
| flat timing, all eight placements | met at SS and FF, both modes | setup +19.9 ps; hold -0.5 ps at FF (u_part2) | 97ab5c6, flat timing |
| port budgets | command and response 375 ps, strobe 415, readout 295 | met (sign-off sdc and slack) | 97ab5c6, sign-off |
| clock insertion at every flop | at most 595 ps at SS | 544.9 ps (latest flop, u_part2) | 97ab5c6, clock report |
| clock skew | at most 100 ps | 37.1 ps at SS, 30.2 at TT, 26.8 at FF | 97ab5c6, clock report |
| SLVT share | at most 32% of cells | 4.6% partition, 0.0% top, 4.4% in all | 97ab5c6, SLVT share |
| strobe to bank select | at most 6 cycles, same cycle in all eight | 4 cycles, all eight together | 97ab5c6, bench |
| full refresh | at most 576 cycles at four lanes | 537 at four lanes (patched copy), 373 at the built six (limit 405) | 97ab5c6, bench |
| static IR drop | at most 3% per rail (1% partition, 2% top) | 0.50% + 1.70% | 97ab5c6, sign-off |
| partition utilization | 54% | 53.8% (outline 101.952 x 108 um) | 97ab5c6, sign-off |
| channels | plain, at most 12 um | 11.664 um, no cells | 97ab5c6, top floorplan |
| cells | about 24,000 per partition, 10,000 top | 19,272 per partition (six lanes), 4,657 top; 158,761 in all | 97ab5c6, sign-off |
| SRAMs | 32 | 32 | 97ab5c6 |

![Routed partition](doc/images/partition_routed.png)

The pictures in `doc/images/` are drawn by `flow/partition/picture.tcl` and
`flow/top/picture_routed.tcl` (and `picture.tcl` for the placed ones) from the
run of commit 97ab5c6, and reduced for this page.

## Build and test

```
make test        # the bench on the RTL, in Verilator and in the simulator
make signoff     # both levels from synthesis to GDS, the sign-off command and our own checks
```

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
| `scripts/` | our own checks: floorplan, scan shift, four-state, flat timing, clock, SLVT share, bench figures |
| `signoff/` | sign-off configurations, the specification's limits, and the pending list |
| `doc/` | specification, interface notes, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and equivalence job |

## Open items

- `ttd_partition:mutants`: the bench catches 24 of 30 mutants (at least 26);
  the six survivors change no port in any run we found (the lane clock
  gate's enable terms, a shifted issue schedule, overwritten codes, a write
  into a bank that is rewritten before it is streamed, a lane flop without
  reset). This is listed as a weakness of the bench.
- `palila_ttd:electrical`: the 608 readout ports have no buffer at the top,
  since the top has no rows under its north edge. A row strip above the
  partitions is the planned fix.
- `palila_ttd:equiv` and `palila_ttd:rtl`: *tool*. The scan inputs of
  u_part0 are fed by the top's own scan flip-flops, as the plan's chain order
  asks, and the sign-off command can list only ports as rewired. The scan
  shift run of the top netlist flushes every chain and stands in.
- `palila_ttd:levels`: open while the partition's own run is OPEN.
- Flat timing misses hold at FF by 0.5 ps from `rdo2_ready` and `rdo3_ready`
  to `spo_busy` after the first rebudget.
- The clock trunk keeps the minimum wire width with double spacing. The kit's
  M6 and M7 have no legal width at twice the minimum, and the next legal
  width was extracted by sign-off at 3.6 times the router's resistance.
- The partition's readout pins sit in a narrow band of the north edge, not
  spread between the banks.
- The four-lane refresh figure comes from a patched copy of the RTL
  (`make test-lanes4`), since the bench may not override `LANES`.
- The cell counts are below the plan's (19,272 against 24,000 per partition
  at the nearest lane count, 4,657 against 10,000 at the top). Nothing was
  added to reach a size.
