Closure of the first full pass
==============================

The first full pass (clean rebuild of 97ab5c6) left the partition OPEN on
mutants, the top OPEN on electrical, equiv, rtl and levels, and flat timing
missing hold at FF by 0.5 ps. This record gives each class with the report
lines before, the cause, the fix and the figures after. The figures after
come from the sign-off runs on the layouts of 2c5c31c (layouts unchanged up
to 45bb1b9), and were read again in the release run of 45bb1b9 (record
*Release 1.0*). The layout steps are fast on this machine (partition and
top each reach GDS in about a minute on four threads), so every idea below
was judged on a full routed run of the top, with the router's extraction,
before sign-off saw it.

Mutants
-------

Before (partition, ``mutants/mutants.csv``)::

    24 of 30 caught (80%, at least 85); 18 of 20 in control logic
    5   survived  ttd_element_issue.sv:30 bit 3 of round_cycle inverted
    7   survived  ttd_clock_gate.sv:9 scan_en inverted at pin SE
    20  survived  ttd_lane.sv:173 phase_valid stuck at 1
    22  survived  ttd_lane.sv:34 rst_n_q stuck at 1 in the logic of holding
    23  survived  ttd_code_store.sv:45 '~bank' stuck at 1
    24  survived  ttd_lane.sv:67 reset inverted in gate_enable
    95  survived  ttd_lane.sv:67 reset stuck at 1 in gate_enable

The lane clock gate's enable had a ``reset`` term that served nothing. Every
flop behind the gate is without reset, and each is loaded only while the
lane holds an element or a stage holds valid data, which the other terms
cover. The term was removed as a finding of this review (4f2af52). The
bench, both simulators and the four-state run pass without it. The draw then
moved, and a fresh run caught 25 of 30 and 18 of 20.

Every top port and every partition's ``spo_*`` were then compared in every
cycle of all runs, with and without each survivor, in scratch builds. Only
the holding flop without reset (22) can show at a port, and only from a
power-up state in which a lane holds element 127. After the first reset
that lane writes the element, the partition takes the write for the end of a
refresh, and a stream appears that no refresh asked for. The bench already
fails that. A third random-start reset run, whose seed (139) was picked from
400 because it sets this state up, now shows it. It fails on mutant 22's
build at cycle 14 ("partition 4 presents beat 100 with no stream
expected"). The catch rests on how Verilator lays random values onto the
netlist, which is a weakness of this test. dr2's reset while the lanes
drain had been placed for four lanes and fell mid-stream at six, so a second
reset at 350 cycles was added. It catches no mutant.

After::

    ttd_partition  PASS mutants: 26 of 30 (86.7%), 20 of 20 in control logic
    palila_ttd     PASS mutants: 26 of 30, 18 of 20

Four survivors remain, none seen at any port in any cycle of the runs. The
issue round count's bit 3 moves only on cycles without a read. The lane
clock gate's test enable inverted opens the gate in func, which changes only
power. A lane's ``phase_valid`` stuck in the code compare writes outside the
element's window, which rewrites all 16 slots before the word is copied.
Bank A's enable in bank B's cycles writes a bank that a refresh rewrites
before it is streamed. ``patience = 4`` settled no proof (the proofs end on
frame limits, not on time), so it was not kept.

Top electrical: port buffers
----------------------------

Before::

    electrical  608 readout ports (rdo<i>_*) are driven straight from the
                partitions' own port buffers

The top had no rows under its north edge. A strip of eight rows now runs a
halo (0.54 um) above the partitions, and placement puts a BUFx3 (LVT) for
every readout port into it, packed over the rows at most 0.21 um beside its
port, fixed, and held with both of its nets (08f7327). The die grows from
923.832 x 126.360 to 923.832 x 129.060 um (119,230 um2, goal at most
120,000). BUFx4 was tried first and took 31.8 ps at SS on ``rdo7_ready``
(top setup -6.4 ps), more than the 20 ps that the partition's 315 ps
readout budget leaves for buffer and stub. On the same routed layout the
sizes compared as follows (router's extraction, SS):

==========  ======================  ========================
buffer      ``rdo7_ready`` slack    ``rdo7_data[0]`` slack
==========  ======================  ========================
BUFx4       -6.4 ps                 +88.9 ps
BUFx2       +2.2 ps                 +90.5 ps
BUFx3       +4.1 ps                 +95.1 ps
BUFx4f      +3.7 ps                 +96.5 ps
BUFx6f      +4.8 ps                 +98.6 ps
==========  ======================  ========================

After: electrical passes (14 of 14 items with the pending row removed). The
routed picture of the strip is ``doc/images/top_north_strip.png``.

Top equiv and rtl
-----------------

Before::

    equiv  8 of 472 macro inputs differ, u_part0/scan_in[0..7]
    rtl    the same 8 inputs of u_part0

These rows had been listed as *tool*, but the cause was our chain order: the
top's own flops came ahead of partition 0, so u_part0's scan inputs were
rewired away from the ports. Each chain now runs from ``scan_in[c]``
through partitions 0 to 7 as the RTL wires them, and from partition 7
through the top's own flops and a port buffer to ``scan_out[c]``. Only the
``scan_out`` ports are rewired, which ``[[inserted]]`` lists. The scan
return from partition 7 now ends on the first of the top's flops.

After: equiv 6 of 6 and rtl 6 of 6 pass. The scan shift run of the routed
top flushes all eight chains (4,754 to 4,763 flops, partitions first).

Flat hold and the clock trunk
-----------------------------

Before (flat timing, FF func)::

    FAIL  hold ports u_part2    -0.5 ps  rdo2_ready -> u_part2/spo_busy$_SDFF_PP0_/D
    FAIL  hold ports u_part3    -0.1 ps  rdo3_ready -> u_part3/spo_busy$_SDFF_PP0_/D

The western partitions were clocked after the eastern ones: 20 ps at
sign-off (flops 528 to 545 ps against 508 to 525 ps at SS), 9 ps in the
router's extraction. Reading the routed trunk with sign-off's parasitics
showed three causes:

- Westward trunk buffers had their input on the west side and their output
  on the east, so each westward segment was 1.8 um longer than an eastward
  one.
- The root from the west edge ran on the branches' row, and coupled with the
  western branches alone (up to 6.5 fF on ``clock_trunk_root_2_out``).
- Signal nets of the western spine (the command and table nets to the
  station) and the station tap's own wire coupled up to 7.1 fF onto the
  western trunk wires (``clock_trunk_half0_0_out`` 7.13 fF against 1.59 fF
  on ``clock_trunk_half1_0_out``).

Westward buffers are now mirrored, the root runs on its own row 4 um below,
the trunk keeps eight times the least spacing on M6 and M7, and the taps
stand 1 um off its row (2c5c31c). Coupling on every trunk wire is then below
0.05 fF at sign-off.

Two more faults were found on the way. With the new partition views the
flow stopped in the tap balance (``ODB-0373 Attempt to connect iterm to
dont_touch net clock_trunk_pair0_0_out``): removing the last delay buffer
reconnects the tap to a held trunk net, whose hold is now lifted for that
change alone. And the balance after detailed routing measured each delay
buffer on nets that had no wires yet, so it left the top's registers 20 ps
late, which broke the readout ready setup by 20 ps (``u_part7/rdo_ready
-20.3 (VIOLATED)``). Each change is now routed before it is measured, and
the tap buffer's size trims the last step.

The partition budgets were left as they are. No report showed a budget
itself to be wrong: the misses came from the clock.

================================  =====================  =====================
figure                            97ab5c6                45bb1b9
================================  =====================  =====================
partition pins, router, SS        306.3 to 316.6 ps      304.4 to 306.7 ps
partition pins, sign-off, SS      n/a                    339.5 to 349.8 ps
flops of u_part0 to 3, SS         528.0 to 544.9 ps      505.5 to 530.7 ps
flops of u_part4 to 7, SS         507.9 to 525.4 ps      496.8 to 522.8 ps
top registers, SS                 527.3 to 538.0 ps      516.7 to 520.5 ps
top mean against partitions, SS   n/a                    518.4 against 509.5
                                                         to 520.4 ps
skew at every flop, SS / FF       37.1 / 26.8 ps         33.9 / 19.2 ps
================================  =====================  =====================

At sign-off the partition pins still spread over 10.4 ps. The western trunk
wires carry 1.7 to 2.5 fF more capacitance to ground in sign-off's
extraction than the eastern ones, where the router's extraction sees none
of it. We take this for the denser low-layer wiring under the western spine,
which we have not measured, and left it: flat timing now meets with room.

Worst port slack per instance in flat timing (sign-off's parasitics):

========  ================  ================  ================
instance  setup, SS func    hold, FF func     hold, FF shift
          before / after    before / after    before / after
========  ================  ================  ================
u_part0   +43.2 / +17.5     +0.1 / +19.1      +4.8 / +19.0
u_part1   +42.1 / +17.4     +1.0 / +19.1      +5.7 / +19.0
u_part2   +43.9 / +17.7     -0.5 / +19.0      +4.3 / +18.8
u_part3   +43.6 / +19.4     -0.1 / +17.8      +4.6 / +17.7
u_part4   +26.5 / +12.2     +15.1 / +23.4     +19.8 / +23.3
u_part5   +26.2 / +12.1     +15.3 / +23.5     +20.1 / +23.3
u_part6   +25.0 / +9.6      +16.5 / +25.4     +21.2 / +25.3
u_part7   +24.1 / +9.7      +17.3 / +25.5     +22.0 / +25.3
========  ================  ================  ================

The worst port setup is now ``rdo<i>_ready`` into the readout entries, which
carries the port buffer that the budget allows for. The worst port hold is
``rdo<i>_ready`` into ``u_readout.buffered[1]``. The whole design meets
setup by +9.6 ps at SS and hold by +10.5 ps at FF, in both modes.

Worst paths at sign-off
-----------------------

Each level alone, with sign-off's parasitics, three worst of each kind.

Partition, setup at SS func::

    g_lane[3].u_lane.frequency[2] -> g_lane[3].u_lane.product_low[23]: +24.0 ps
        _28966_/Y (OA21x2_ASAP7_75t_L)  0.8932
        _28969_/Y (OAI21x1_ASAP7_75t_L) 0.9123
        _28972_/Y (XOR2x1_ASAP7_75t_L)  0.9390
    g_lane[3].u_lane.frequency[2] -> g_lane[3].u_lane.product_low[16]: +25.7 ps
        _28888_/Y (AO21x1_ASAP7_75t_L)  0.8880
        _28891_/Y (OA21x2_ASAP7_75t_R)  0.9227
        _28892_/Y (AO21x1_ASAP7_75t_L)  0.9404
    g_lane[0].u_lane.weight[2] -> g_lane[0].u_lane.calibration_phase[15]: +27.9 ps
        _26435_/Y (OAI21x1_ASAP7_75t_L) 0.8679
        _26446_/Y (AO21x1_ASAP7_75t_L)  0.9046
        _26453_/Y (XOR2x1_ASAP7_75t_R)  0.9448

Partition, hold at FF func (scan inputs of the lanes' chains)::

    g_lane[0].u_lane.tap_index_q[0]/QN -> g_lane[1].u_lane.tap_index_q[2]/SI: +10.5 ps
    g_lane[4].u_lane.tap_index_q[1]/QN -> g_lane[2].u_lane.tap_index_q[1]/SI: +10.9 ps
    g_lane[2].u_lane.coarse[5]/QN -> g_lane[5].u_lane.coarse[5]/SI: +11.0 ps

Top, setup at SS func (partition views)::

    rdo6_ready -> u_part6/rdo_ready: +5.8 ps
        rdo6_ready (in)                         0.8153
        port_rdo6_ready/Y (BUFx3_ASAP7_75t_L)   0.8375
    rdo7_ready -> u_part7/rdo_ready: +5.9 ps
    rdo5_ready -> u_part5/rdo_ready: +8.3 ps

Top, hold at FF func::

    u_sequencer.spi_data[28]/QN -> u_sequencer.spi_data[15]/SI: +14.9 ps
    u_sequencer.return_data[25]/QN -> u_decoder.buffer_q[3][25]/SI: +15.0 ps
    u_beam_table.entry_q[3][27]/QN -> u_beam_table.entry_q[3][11]/SI: +16.0 ps

The top's worst setup, +5.8 ps, is on the eastern partitions' ready inputs,
whose clock pins come 6 to 10 ps before the western ones at sign-off.

Not done
--------

- The remaining east-west spread at sign-off (10.4 ps) was not taken out.
- The partition's readout pins still sit in a 9 um band of its north edge.
  The strip holds their 76 buffers in four of its eight rows.
- The clock trunk keeps the minimum width. The kit's M6 and M7 have no legal
  width at twice the minimum.
