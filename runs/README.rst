Runs
====

One row per run that decided something. Slack is sign-off's where the run
reached it, else the flow's own report; setup at SS, hold at FF, in ps.
Figures that rest on the SRAMs' typical-only Liberty are estimates.

===================================  =========  ==============  ========  =========  ==============  ========  =========  ==================
run                                  commit     stage reached   WNS       TNS        hold            overflow  DRC        area
===================================  =========  ==============  ========  =========  ==============  ========  =========  ==================
first synthesis, LANES 2 to 6        c41e45a    synthesis       -47.0     n/a        n/a             n/a       n/a        19,276 cells at 6
partition placed, 92 x 102 um        7f97d1c    placement       +28.5     0          -9.1 (ideal)    n/a       n/a        62.7% utilization
top placed, first partition views    2713821    placement       -98.5     -24,308    -9.5 (ideal)    n/a       n/a        die 844 x 120 um
partition routed, 100 x 109 um       c355099    GDS, sign-off   +25.4     0          +9.7            0         0          55.0%, 21,232 cells
top routed with the trunk            2e28515    GDS, sign-off   +13.6     0          +4.8            0         0          die 1.15e5 um2
first flat run, both levels          2e28515    flat timing     +22.4     0          -5.8            n/a       n/a        n/a
clean rebuild, partition             97ab5c6    GDS, sign-off   +25.0     0          +8.5            0         0          53.8%, 21,081 cells
clean rebuild, top                   97ab5c6    GDS, sign-off   +15.6     0          +6.2            0         0          die 923.8 x 126.4 um
clean rebuild, flat timing           97ab5c6    flat timing     +19.9     0          -0.5            n/a       n/a        158,761 cells
partition, lane gate term removed    4f2af52    GDS, sign-off   +24.0     0          +10.5           0         0          54.0%, 21,184 cells
top, north rows, balanced trunk      2c5c31c    GDS, sign-off   +5.8      0          +14.9           0         0          die 923.8 x 129.1 um
closing round, flat timing           2c5c31c    flat timing     +9.6      0          +10.5           n/a       n/a        159,513 cells
release 1.0, partition               45bb1b9    GDS, release    +24.0     0          +10.5           0         0          54.0%, 21,184 cells
release 1.0, top                     45bb1b9    GDS, release    +5.8      0          +14.9           0         0          die 923.8 x 129.1 um
ECO 1, cut points by value alone     none       ECO, sign-off   +6.8      0          +14.8           0         0          equiv failed
ECO 1, value and support             9bb0d6d    ECO, sign-off   +5.4      0          +14.8           0         0          144 added, 79 removed
release 1.1, ECO's top               ae5090c    ECO, release    +5.4      0          +14.8           0         0          die 923.8 x 129.1 um
release 1.1, clean run               e3d9f0f    ECO, release    +5.4      0          +14.8           0         0          all three PASS
gated partition, budget's pins       51d9428    GDS, --only     n/a       n/a        n/a             0         n/a        views +176.9 ps out
gated, 1.0's output buffers          e14f9c8    GDS, --only     +22.2     0          +10.2           0         n/a        12.15 mW, +57.6 ps
gated, 1.0's input chains too        4f3b607    GDS, --only     +25.3     0          +9.8            0         0          12.12 mW, +30.6 ps
release 1.2 candidate, partition     0f492e5    GDS, sign-off   +25.3     0          +9.8            0         0          12.12 mW, 51.9%
release 1.2 candidate, ECO's top     0f492e5    ECO, sign-off   +12.5     0          +14.8           0         0          102.40 mW
release 1.2, clean run, partition    f2fbd8b    GDS, release    +25.3     0          +9.8            0         0          12.12 mW, 51.9%
release 1.2, clean run, ECO's top    f2fbd8b    ECO, release    +12.5     0          +14.8           0         0          102.40 mW
fourth attempt, port clock branch    bcb5c36    GDS, --only     +24.8     0          +9.0            0         n/a        +33.5, flat -21.2
1.4 GHz, 1.2's RTL, partition        02447c0    clock tree      +19.1     0          +10.0           n/a       n/a        22,823 cells, 33% LVT
1.4 GHz, 1.2's RTL, flat             02447c0    clock tree      -53.1     n/a        n/a             n/a       n/a        rdo<i>_ready, estimate
1.4 GHz, first sign-off, partition   783b796    GDS, sign-off   +25.7     0          +9.5            0         0          14.53 mW, 17,598 synth cells
1.4 GHz, first sign-off, top         783b796    GDS, sign-off   -5.9      -6.7       n/a             0         n/a        scan return, slew 333 ps
1.4 GHz, first flat run              783b796    flat timing     -2.9      n/a        +4.7            n/a       n/a        scan return of u_part7
1.4 GHz, top, SLVT returns, held     none       GDS, --only     -4.7      n/a        +11.6           0         n/a        enable slew 1,086 ps
1.4 GHz, rebudgeted partition        51c52d0    GDS, sign-off   +16.9     0          +10.2           0         0          14.42 mW, 20,027 cells
1.4 GHz, top, station chains         51c52d0    GDS, sign-off   +19.9     0          +13.1           0         0          122.36 mW
1.4 GHz, flat after the fixes        51c52d0    flat timing     +16.9     0          +8.4            n/a       n/a        169,570 cells
release 2.0, partition fast          ca2b589    GDS, release    +16.9     0          +10.2           0         0          14.42 mW, 20,027 cells
release 2.0, top fast                ca2b589    GDS, release    +19.9     0          +13.1           0         0          122.36 mW
release 2.0, 1.2 GHz levels          ca2b589    GDS, release    +12.5     0          +9.8            0         0          release 1.2's DEFs
2.1, spine spares with flops         none       GDS, flow       -386.7    -42,527    n/a             0         n/a        station nets low
2.1, spine spares out of reach       none       GDS, flow       +3.5      0          +14.9           0         n/a        command link inputs
2.1 candidate, partition             917e602    GDS, sign-off   +29.4     0          +9.5            0         0          14.79 mW, 42 groups
2.1 candidate, top, 15 ps margin     917e602    GDS, sign-off   +16.0     0          +14.8           0         0          125.52 mW, 33 groups
2.1 candidate, flat                  917e602    flat timing     +15.2     0          +7.7            n/a       n/a        all eight placements
ECO 2 rehearsal, placed top          1d57827    clock tree      +28.7     0          +81.9           n/a       n/a        20 spares, new paths
ECO 2 candidate                      1d57827    ECO, sign-off   +16.0     0          +14.8           0         0          52 nets rerouted
release 2.1, partition fast          1d57827    GDS, release    +29.4     0          +9.5            0         0          14.79 mW, 42 groups
release 2.1, top fast                1d57827    GDS, release    +16.0     0          +14.8           0         0          125.52 mW, 33 groups
release 2.1, 1.2 GHz levels          1d57827    GDS, release    +12.5     0          +9.8            0         0          release 1.2's DEFs
release 2.2, ECO 2 top               be7cbb1    ECO, release    +16.0     0          +14.8           0         0          52 nets rerouted
release 2.2, grade levels            be7cbb1    GDS, release    +16.0     0          +9.5            0         0          release 2.1's DEFs
release 2.2, 1.2 GHz levels          be7cbb1    GDS, release    +12.5     0          +9.8            0         0          release 1.2's DEFs
scan_en free, tops of 8c07790        8c07790    timing, --only  +27.6     0          -15.7           n/a       n/a        21 endpoints miss
scan_en timed, 1.2 GHz levels        dc19019    GDS, sign-off   +12.7     0          +9.8            0         0          20 hold buffers
scan_en timed, grade levels          dc19019    GDS, sign-off   +16.0     0          +9.5            0         0          8c07790's DEFs
===================================  =========  ==============  ========  =========  ==============  ========  =========  ==================

Records:

- First synthesis and the choice of LANES
- Partition clock tree
- Partition from placement to GDS, and its first sign-off
- Top layout from placement to GDS
- First flat run and the rebudget
- RTL freeze and the partition outline
- Both levels rebuilt from a clean checkout, and sign-off
- Closure of the first full pass
- Release 1.0
- ECO 1 on the released top
- Release 1.1
- Release 1.2 design: the gated partition
- Release 1.2 candidate run
- Release 1.2
- 1.4 GHz grade: release 1.2's RTL at 714.3 ps
- 1.4 GHz grade: layout, rebudget and sign-off
- Release 2.0
- Spare cells and ECO 2
- Release 2.1
- Release 2.2
- scan_en timed in shift
