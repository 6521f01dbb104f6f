Release 1.2 design: the gated partition
=======================================

Release 1.2 gates the partition's clocks (specification, section *Change 2*).
The runs here were made in the working build on the sources of 7d204b6 to
987b0fe, each level's sign-off with ``--only`` and its own output folder, so
no figure here is a release figure. The candidate's whole run comes next.

RTL and synthesis
-----------------

The RTL places 55 clock gates. Synthesis keeps them as instantiated:

=================  ==============  ==============
figure             release 1.0     gated RTL
=================  ==============  ==============
cells              19,370          17,840
registers          4,586           4,586
clock gates        6               55
=================  ==============  ==============

The bench (locked, twelve runs) passed in both simulators on the first build.

Mutants before layout
---------------------

The first mutant run of the partition failed:

::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model

The subband ring's entries were unpacked arrays, each entry written under its
own gate, and the mutant tool's front end read each field as one memory with
sixteen write clocks, which its prover could not model, so no survivor was
tried for equivalence. Two of the survivors of that run pointed at a real gap
of the bench: a constant inverted in the index of the arriving entry in the
ring's write match (``rotate ? index[(i + 1) % 16] : index[i]``) goes unseen,
because no run writes a subband while the ring turns. The bench is locked, so
that gap stays, and it is listed in the README.

With the entries as packed arrays (51d9428) the draw changed, since the
text of the ring's declarations changed, and the run passed:

::

    all: 86.667 % (at least 85), 26 of 30 caught
    control: 95 % (at least 70), 19 of 20 caught

Coverage reached 100% of lines and branches. The survivors, each read:

========  ============================================  ==================================================
mutant    change                                        reading
========  ============================================  ==================================================
6         ``round_cycle`` bit 3 inverted in its start   release 1.0's survivor 5, not on a gating line
          arm
20        ``phase_valid`` stuck at 1 in a code slot's   release 1.0's survivor 20, not on a gating line
          write
21        the lane's ``holding`` loses its reset        no run starts a lane holding without a load; not
                                                        on a gating line
22        ``~bank`` stuck at 1 in bank A's enable       gating line (bank A's SRAM gate). Bank A is then
                                                        written and read with bank B. Its words are
                                                        rewritten by the next refresh into it before any
                                                        stream reads them, and its reads while B is
                                                        selected are unused, so only power changes.
                                                        Release 1.0's survivor 23.
106       the ring's ``rotate`` stuck at 1              gating line (the ring's 17 gates). The ring then
                                                        turns in every cycle. Each entry carries its index
                                                        and lanes place codes by it (DR-1), so only power
                                                        changes. The gating check on the netlist fails
                                                        such a gate.
========  ============================================  ==================================================

The top's configuration, whose draw covers the partition's RTL too, caught 27
of 30 and 18 of 20 (survivors 5, 21, 25 and 105, 109).

Equivalence with release 1.0
----------------------------

``make equivalence-release-1.0`` compared the synthesized netlist with
release 1.0's partition RTL, gates read as enables, and did not decide:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With paired registers it ended the same way, with the 45 new gates as
registers without a partner. The delay unit's stages now hold between valid
tags, so their states differ from release 1.0's while the outputs agree.

Layout against the budget
-------------------------

The first layout of the gated netlist moved 155 of the 178 pins, because the
pin placer follows the netlist, and the top's routing then ended on the old
pin positions (sign-off's routing check of the top: 1,240 of 10,284 signal
nets open). The floorplan now places every pin as the budget's abstract draws
it, and the abstract equals release 1.0's byte for byte.

The view comparison then failed. Three attempts were made:

==============================================  ==============  ======================================
attempt                                         groups outside  worst change
==============================================  ==============  ======================================
pins from the budget's abstract                 26 of 34        +176.9 ps, ``rdo_data`` late at SS
release 1.0's output buffer on every output,    24 of 34        +57.6 ps, ``scan_in`` setup at SS
kept from resizing
release 1.0's buffer chain on every input as    25 of 34        +30.6 ps, ``spi_data`` setup at SS
well
==============================================  ==============  ======================================

The third is the committed state. What is left comes from the clock and the
placement, not from the port cells. The gated tree reaches the port-facing
registers later than release 1.0's (``rst_n_q`` at 111.4 ps at FF against
82.8 ps), which raises hold at FF by 4 to 14 ps at every input, and where hold
repair then adds a buffer, setup at SS rises by about 27 ps. Chain buffers sit
on longer wires than in release 1.0, and the output registers see other loads
and clock slews. Matching the clock arrival of the port-facing registers to
release 1.0's was not tried. The misses are measured at every table entry,
most of them at the largest input slews and loads.

The frozen top does not see the misses at its own operating points. With the
new views:

==========================================  ============  ============
figure                                      release 1.1   gated views
==========================================  ============  ============
top setup, sign-off (SS)                    +5.8 ps       +27.6 ps
top hold, sign-off (FF)                     +14.9 ps      +14.9 ps
flat setup, SS func, eight placements       +9.8 ps       +18.8 ps
flat hold, FF func, eight placements        +10.5 ps      +9.8 ps
==========================================  ============  ============

Power and gating
----------------

Sign-off's power of the partition (``--only power``, TT, the workload's
power window):

====================  ============  ============
figure                release 1.0   gated
====================  ============  ============
power                 25.42 mW      12.12 mW
clock tree            1.40 mW       0.91 mW
sequential            3.85 mW       2.12 mW
combinational         1.71 mW       1.56 mW
macro                 18.45 mW      7.53 mW
leakage               0.53 mW       0.53 mW
====================  ============  ============

The macro figure holds the fixed 5.0 mW of the *Power* section. The gating
check on the final netlist (``make gating-check``) found every gate closed in
every cycle without an access or load, in all eight placements. Over the
window the SRAMs were enabled in 19.0% (each calibration SRAM), 31.6% (bank
A) and 44.3% (bank B) of the cycles, 28.5% on average; the lane gates were
open in 51 to 53%, the load-once gates in about 3%, the delay unit's and the
calibration word's in 19.0%, the ring's in 52.6% and the readout's address
gate in 38.1%. On average 1,571 of the 4,586 flops (34.2%) are clocked in a
cycle.

Partition timing at sign-off (``--only slack``): setup +25.3 ps, hold +9.8 ps.
The clock report of the flat top gave insertion at most 537.5 ps at SS and
skew of 40.5, 27.6 and 22.1 ps at SS, TT and FF.

Cause of the view misses, by pin group
--------------------------------------

The table below compares release 1.2's routed partition and views with
release 1.0's (the release 1.1 build, whose partition is release 1.0's) at
every pin group of the view comparison. ``make port-paths`` made it, with
``PORT_REFERENCE`` naming release 1.0's final folder and ``PORT_LABELS="1.0
1.2"``; the generator is ``scripts/port_table.py``. The change and the worst
pin, arc and table entry are those of ``make compare-views``. The parts of
the path are read from the same pin's worst path at that corner, timed with
the constraints' own operating point (no input slew, 4 fF load), so their
sum need not equal the change at the worst entry. "Register" is the setup or
hold time of the capturing register for an input and the clock-to-output
time of the launching register for an output. "Moved" lists the parts that
moved against the budget by 1 ps or more.

.. Generated by scripts/port_table.py: 34 pin groups, 25 outside the budget.

======  =====  ==========  ======  ===================================================================  ===================================================================  ===============  =============  ===========  =============  ===========
corner  check  group       change  worst pin and table entry                                            moved against 1.0                                                    clock 1.0 / 1.2  register       port cell    cells          wire
======  =====  ==========  ======  ===================================================================  ===================================================================  ===============  =============  ===========  =============  ===========
SS      late   rdo_addr    -16.90  rdo_addr[8] cell fall, slew 307.789 ps, load 0.3332 fF               clock +26.9, register +49.5, port cell +1.7, 6 to 3 cells            154.6 / 181.5    98.1 / 147.6   22.2 / 23.9  240.6 / 124.7  9.6 / 10.5
SS      late   rdo_bank    -31.22  rdo_bank cell rise, slew 307.789 ps, load 0.2082 fF                  clock +2.8                                                           161.6 / 164.4    143.2 / 111.2  30.9 / 27.4  45.7 / 41.9    5.7 / 4.2
SS      late   rdo_data    +30.40  rdo_data[53] cell rise, slew 307.789 ps, load 92.16 fF               clock +15.3, register +7.6, cells +6.5                               154.6 / 169.9    98.1 / 105.7   22.1 / 22.3  175.5 / 182.0  9.3 / 9.7
SS      late   rdo_valid   -48.43  rdo_valid cell fall, slew 307.789 ps, load 46.08 fF                  clock +15.3, register +7.6, port cell +2.7                           154.6 / 169.9    98.1 / 105.7   28.7 / 31.4  195.5 / 115.6  11.5 / 7.2
SS      late   scan_out    +22.04  scan_out[2] cell rise, slew 307.789 ps, load 92.16 fF                clock +6.2, register +9.1, cells +4.9                                166.7 / 172.9    106.4 / 115.5  23.1 / 23.5  54.5 / 59.4    0.8 / 0.9
SS      late   spo_busy    +18.94  spo_busy cell fall, slew 307.789 ps, load 92.16 fF                   register +14.5, port cell +1.2, cells +3.6, wire +1.9                168.1 / 165.0    100.4 / 114.9  28.8 / 30.0  48.9 / 52.5    2.2 / 4.1
SS      late   spo_data    +9.18   spo_data[12] cell fall, slew 307.789 ps, load 11.52 fF               clock +1.7, register +7.1                                            166.1 / 167.8    95.6 / 102.7   23.5 / 23.5  21.6 / 21.6    0.8 / 0.7
SS      late   spo_valid   -7.23   spo_valid cell rise, slew 307.789 ps, load 0.1872 fF                 clock +2.5                                                           163.7 / 166.2    106.1 / 100.2  24.5 / 23.8  27.4 / 23.7    1.0 / 1.0
SS      setup  rdo_ready   -31.40  rdo_ready fall constraint, clock slew 5 ps, slew 319.783 ps          none over 1 ps                                                       132.7 / 137.5    28.9 / 17.9    17.5 / 16.8  334.1 / 318.6  14.4 / 12.9
SS      setup  rst_n       +14.01  rst_n fall constraint, clock slew 5 ps, slew 80 ps                   cells +66.3, 1 to 3 cells                                            131.7 / 136.5    51.8 / 28.2    60.4 / 37.9  0.0 / 66.3     16.8 / 2.5
SS      setup  scan_in     +29.44  scan_in[6] fall constraint, clock slew 307.789 ps, slew 80 ps        clock +2.4, cells +29.3, 4 to 5 cells                                139.8 / 137.4    10.7 / 9.2     36.3 / 35.5  97.9 / 127.2   0.4 / 0.3
SS      setup  spi_addr    +18.90  spi_addr[3] rise constraint, clock slew 0 ps, slew 319.814 ps        register +3.7, port cell +3.0, cells +8.6, wire +1.1                 135.2 / 135.5    13.7 / 17.4    25.0 / 28.0  80.0 / 88.6    0.5 / 1.6
SS      setup  spi_data    +30.58  spi_data[16] fall constraint, clock slew 20 ps, slew 319.836 ps      register +3.0, cells +27.1, 3 to 4 cells                             133.7 / 133.8    13.3 / 16.3    35.6 / 36.1  60.4 / 87.5    0.5 / 0.5
SS      setup  spi_op      +4.26   spi_op[1] fall constraint, clock slew 160 ps, slew 80 ps             clock +5.6, register +1.6                                            139.8 / 134.2    14.6 / 16.2    37.7 / 35.8  112.1 / 111.3  0.7 / 0.3
SS      setup  spi_sel     +3.81   spi_sel fall constraint, clock slew 307.789 ps, slew 80 ps           clock +5.7, register +1.6                                            139.8 / 134.1    14.7 / 16.3    37.8 / 36.0  113.0 / 111.6  0.7 / 0.3
SS      setup  spi_strobe  -16.45  spi_strobe rise constraint, clock slew 5 ps, slew 5 ps               clock +1.2, port cell +9.6, wire +2.6, 3 to 2 cells                  135.5 / 134.3    27.7 / 27.9    33.9 / 43.5  74.4 / 44.4    2.1 / 4.7
SS      setup  spi_valid   -5.01   spi_valid rise constraint, clock slew 160 ps, slew 80 ps             clock +5.7                                                           139.8 / 134.1    16.2 / 16.3    38.1 / 35.9  100.4 / 88.2   0.7 / 0.3
FF      early  rdo_addr    +0.70   rdo_addr[2] cell rise, slew 40 ps, load 92.16 fF                     register +3.7, cells +2.4                                            81.8 / 87.8      44.0 / 40.3    10.7 / 10.7  27.3 / 24.9    0.9 / 0.7
FF      early  rdo_bank    +15.52  rdo_bank cell fall, slew 0 ps, load 11.52 fF                         register +13.2, cells +2.0, wire +1.3                                81.8 / 83.9      57.8 / 44.6    14.0 / 13.9  15.1 / 13.1    5.0 / 3.7
FF      early  rdo_data    +1.40   rdo_data[57] cell rise, slew 20 ps, load 5.76 fF                     register +3.0, cells +2.2                                            82.6 / 86.8      41.1 / 38.1    10.7 / 10.7  24.0 / 21.8    0.8 / 0.7
FF      early  rdo_valid   +17.13  rdo_valid cell rise, slew 80 ps, load 0.2135 fF                      cells +18.9, wire +2.9                                               82.8 / 87.1      42.6 / 42.2    14.2 / 16.5  59.3 / 40.4    8.1 / 5.2
FF      early  scan_out    +1.82   scan_out[0] cell fall, slew 80 ps, load 2.88 fF                      register +4.7, cells +1.2                                            81.3 / 85.5      47.1 / 42.4    10.8 / 10.9  21.9 / 20.7    0.8 / 0.8
FF      early  spo_busy    -9.59   spo_busy cell fall, slew 20 ps, load 2.88 fF                         none over 1 ps                                                       85.2 / 84.5      39.9 / 46.4    13.3 / 15.6  17.8 / 17.7    2.0 / 3.7
FF      early  spo_data    +1.90   spo_data[27] cell rise, slew 160 ps, load 0.1881 fF                  register +2.0                                                        84.9 / 86.8      41.0 / 39.0    11.5 / 11.2  7.5 / 6.6      0.7 / 0.6
FF      early  spo_valid   -0.84   spo_valid cell rise, slew 160 ps, load 92.16 fF                      register +1.8, cells +1.3                                            82.9 / 87.5      42.8 / 41.0    11.8 / 11.4  8.7 / 7.4      0.9 / 0.8
FF      hold   rdo_ready   +3.99   rdo_ready rise constraint, clock slew 306.705 ps, slew 0 ps          clock +6.9, 5 to 6 cells                                             96.8 / 103.7     7.8 / 7.7      8.4 / 8.4    60.9 / 63.5    1.0 / 0.9
FF      hold   rst_n       +6.44   rst_n rise constraint, clock slew 306.705 ps, slew 319.804 ps        clock +6.0, register +8.9, port cell +4.3, wire +12.4, 1 to 3 cells  96.8 / 102.8     -5.7 / 3.2     19.5 / 15.2  0.0 / 27.1     14.5 / 2.1
FF      hold   scan_in     +13.61  scan_in[3] rise constraint, clock slew 0 ps, slew 319.803 ps         clock +13.1                                                          98.4 / 111.5     9.7 / 6.4      14.8 / 14.7  44.3 / 44.3    0.2 / 0.2
FF      hold   spi_addr    +8.43   spi_addr[2] fall constraint, clock slew 306.705 ps, slew 319.802 ps  clock +4.1, port cell +2.9, wire +1.2                                96.7 / 100.8     7.8 / 7.4      14.4 / 11.5  31.6 / 32.5    2.7 / 1.5
FF      hold   spi_data    +10.70  spi_data[8] rise constraint, clock slew 306.705 ps, slew 319.757 ps  clock +6.4, port cell +1.8                                           95.7 / 102.1     7.9 / 7.7      11.8 / 10.0  33.5 / 32.7    0.5 / 0.2
FF      hold   spi_op      +7.17   spi_op[0] rise constraint, clock slew 0 ps, slew 319.782 ps          clock +5.1                                                           98.7 / 103.8     8.1 / 8.1      15.5 / 14.7  45.3 / 44.9    0.5 / 0.2
FF      hold   spi_sel     +6.98   spi_sel rise constraint, clock slew 0 ps, slew 319.786 ps            clock +4.8                                                           98.8 / 103.6     8.1 / 8.1      15.6 / 14.8  45.6 / 45.0    0.5 / 0.2
FF      hold   spi_strobe  +12.90  spi_strobe fall constraint, clock slew 306.705 ps, slew 20 ps        clock +3.3, cells +13.9, 3 to 2 cells                                96.8 / 100.1     7.7 / 7.8      14.4 / 17.2  32.3 / 18.4    1.8 / 3.9
FF      hold   spi_valid   +11.82  spi_valid fall constraint, clock slew 0 ps, slew 319.764 ps          clock +4.9, cells +5.2                                               98.8 / 103.7     7.8 / 8.1      15.6 / 14.7  40.3 / 35.1    0.5 / 0.2
======  =====  ==========  ======  ===================================================================  ===================================================================  ===============  =============  ===========  =============  ===========

Three causes stand out:

- At FF, the gated tree clocks the input-capturing registers 3 to 13 ps later
  than release 1.0's did (``scan_in[3]`` by 13.1 ps, behind the calibration
  word's gate). Hold at every input group rises by about as much.
- Hold repair then added buffers behind the input chains (``rst_n`` 1 to 3
  cells, ``spi_data[16]`` and ``scan_in[6]`` one more). They cost 27 to
  66 ps of setup at SS.
- The output paths changed with the netlist. The readout's ``rdo_valid`` path
  has low-Vt inverters where release 1.0 had two buffers, and is 18.9 ps
  faster at FF. The clock-to-output times moved by
  4 to 15 ps with other loads and clock slews (``rdo_bank`` 13.2 ps faster
  at FF, ``spo_busy`` 14.5 ps slower at SS). ``rdo_data`` and ``scan_out``
  at SS add the later clock to that.

Release 1.2 has 293 port-facing registers, every register that captures from
an input pin or launches to an output pin through any logic, scan ports
included. ``runs/2026-12-26-port-registers-1.2.tsv`` (generated by the same
target) lists each one with its clock arrival, early and late, at SS and FF in
both releases, and the gate in front of it. Seven are behind a clock gate:
``refresh_bank`` (``u_beam_gate``, to ``rdo_addr[8]``), and six scan-chain
ends on the calibration word, calibration part and delay-unit product gates.
By role:

.. Port-facing registers: 293 in 1.2, 7 behind a clock gate.

====  ======  =======  =========  =========  ==============  ==============  ===========
role  corner  arrival  1.0 count  1.2 count  1.0 ps          1.2 ps          mean change
====  ======  =======  =========  =========  ==============  ==============  ===========
in    SS      early    179        178        130.7 to 140.5  133.0 to 154.9  +4.6
in    SS      late     179        178        154.6 to 167.6  162.7 to 189.4  +9.2
in    FF      early    179        178        80.7 to 84.9    83.4 to 93.2    +4.3
in    FF      late     179        178        95.0 to 99.8    100.0 to 111.5  +6.9
out   SS      early    36         35         132.2 to 139.9  134.6 to 155.2  +0.2
out   SS      late     36         35         156.3 to 167.1  164.4 to 189.8  +3.0
out   FF      early    36         35         79.3 to 85.0    83.3 to 92.4    +3.5
out   FF      late     36         35         92.5 to 100.0   99.9 to 110.4   +5.7
both  SS      early    79         80         130.3 to 140.8  133.4 to 140.0  +5.7
both  SS      late     79         80         154.0 to 168.1  163.3 to 170.0  +10.6
both  FF      early    79         80         81.2 to 85.2    84.5 to 88.7    +4.4
both  FF      late     79         80         94.7 to 100.2   101.3 to 106.4  +7.1
====  ======  =======  =========  =========  ==============  ==============  ===========

Fourth attempt: a clock branch for the port-facing registers
------------------------------------------------------------

Commit bcb5c36 holds the attempt, and 357b503 reverts it, so release 1.2's
flow stays on the main line. ``git checkout bcb5c36``, then ``make
views-partition compare-views``, rebuilds it.

- The 290 ungated port-facing registers leave the tree before it is built.
  After the gated tree, they get a branch of their own from the clock pin: a
  root buffer beside the pin, one delay buffer (``BUFx4_ASAP7_75t_R``), and a
  tree from the tree builder at a 75 ps slew aim. The latency was set from
  release 1.0's arrivals. ``refresh_bank`` keeps its gate.
- The port-facing registers, the cells of the input chains and the output
  port cells stand where release 1.0 placed them. The places are in a table
  generated from release 1.0's routed partition (``make
  port-places-partition``).
- Each scan chain starts and ends on release 1.0's flop. Where that flop is
  now behind a gate, an ungated flop of the chain takes its end and its
  place, so every scan port reaches a register on the branch.
- The net between an input chain and its register is closed to hold repair,
  since the chain already holds release 1.0's hold buffers. Branching inputs
  stay open to it, as in release 1.0.

Each step was judged on the routed views, since a partition layout took
about a minute. The intermediate steps ran from the working tree and were
not committed:

============================================================  ==============  ==============================
step                                                          groups outside  worst change
============================================================  ==============  ==============================
release 1.2, the third attempt                                25 of 34        +30.58 ps, spi_data setup, SS
own branch built by hand (three levels), no delay             21 of 34        +45.87 ps, rdo_valid early, FF
own branch from the tree builder, no delay                    21 of 34        +63.31 ps, rdo_data late, SS
with release 1.0's places for registers and port cells        16 of 34        +65.44 ps, scan_in setup, SS
with the scan ends on release 1.0's flops                     17 of 34        +51.25 ps, rdo_valid early, FF
one delay buffer, 60 ps slew aim                              22 of 34        +35.10 ps, rdo_valid early, FF
the same with release 1.0's scan-out buffers kept             24 of 34        +53.44 ps, scan_out late, SS
one delay buffer, 75 ps slew aim (committed)                  20 of 34        +33.53 ps, rdo_valid early, FF
============================================================  ==============  ==============================

With no delay, the branch reached the registers 30 to 40 ps earlier than
release 1.0's tree at SS and about 20 ps earlier at FF. One delay buffer
brought it to release 1.0's arrival. A slower slew aim lowered the setup time
of the input registers at SS and raised their hold time at FF less, so the
inputs gained on both sides, while the outputs' clock-to-output time rose.
Keeping release 1.0's scan-out buffers moved the placement around them and
made ``scan_out`` worse, so that step was dropped.

The attempt against release 1.0, from the same target (``PORT_LABELS="1.0
attempt"``):

.. Generated by scripts/port_table.py: 34 pin groups, 20 outside the budget.

======  =====  ==========  ======  ===============================================================  ====================================================================  ===================  =============  ===========  =============  ===========
corner  check  group       change  worst pin and table entry                                        moved against 1.0                                                     clock 1.0 / attempt  register       port cell    cells          wire
======  =====  ==========  ======  ===============================================================  ====================================================================  ===================  =============  ===========  =============  ===========
SS      late   rdo_addr    -17.04  rdo_addr[8] cell fall, slew 80 ps, load 0.3301 fF                clock +4.8, wire +18.0, 6 to 4 cells                                  154.6 / 159.4        98.1 / 90.7    22.2 / 23.1  240.6 / 187.2  9.6 / 27.6
SS      late   rdo_bank    -5.27   rdo_bank cell rise, slew 160 ps, load 92.16 fF                   cells +3.9                                                            161.6 / 162.1        143.2 / 125.6  30.9 / 31.6  45.7 / 49.6    5.7 / 5.8
SS      late   rdo_data    +12.58  rdo_data[33] cell fall, slew 160 ps, load 0.2457 fF              clock +13.5, register +10.8, port cell +1.1, wire +3.1, 5 to 4 cells  154.6 / 168.1        98.1 / 108.9   22.1 / 23.2  177.9 / 146.4  5.9 / 9.0
SS      late   rdo_valid   -52.54  rdo_valid cell fall, slew 160 ps, load 46.08 fF                  clock +13.5, register +13.0, port cell +1.8, 5 to 3 cells             154.6 / 168.1        98.1 / 111.1   28.7 / 30.5  195.5 / 96.2   11.5 / 10.7
SS      late   scan_out    +33.17  scan_out[3] cell rise, slew 160 ps, load 0.1657 fF               register +38.2, wire +1.5                                             166.1 / 164.3        106.4 / 144.6  23.0 / 22.7  54.5 / 42.1    0.8 / 2.3
SS      late   spo_busy    +1.88   spo_busy cell rise, slew 160 ps, load 46.08 fF                   cells +4.2                                                            168.1 / 162.5        100.4 / 100.5  28.8 / 29.6  48.9 / 53.1    2.2 / 2.2
SS      late   spo_data    +11.74  spo_data[15] cell fall, slew 160 ps, load 11.52 fF               register +6.4, cells +2.9                                             163.9 / 163.6        98.2 / 104.6   23.3 / 23.8  21.0 / 23.9    0.7 / 0.7
SS      late   spo_valid   -10.44  spo_valid cell rise, slew 160 ps, load 92.16 fF                  none over 1 ps                                                        163.7 / 163.8        106.1 / 98.5   24.5 / 23.6  27.4 / 22.4    1.0 / 0.9
SS      setup  rdo_ready   +27.41  rdo_ready fall constraint, clock slew 0 ps, slew 319.783 ps      cells +59.5, 8 to 10 cells                                            132.7 / 143.8        28.9 / 16.1    17.5 / 15.1  334.1 / 393.6  14.4 / 6.8
SS      setup  rst_n       -16.83  rst_n fall constraint, clock slew 0 ps, slew 80 ps               none over 1 ps                                                        131.7 / 143.1        51.8 / 49.7    60.4 / 56.7  0.0 / 0.0      16.8 / 15.7
SS      setup  scan_in     +1.74   scan_in[6] rise constraint, clock slew 0 ps, slew 319.824 ps     cells +1.3                                                            139.8 / 139.7        10.7 / 10.3    36.3 / 36.4  97.9 / 99.2    0.4 / 0.6
SS      setup  spi_addr    +2.59   spi_addr[4] rise constraint, clock slew 0 ps, slew 319.823 ps    port cell +1.0                                                        140.5 / 139.6        14.5 / 13.9    40.8 / 41.8  114.1 / 114.9  1.5 / 1.7
SS      setup  spi_data    -3.58   spi_data[8] rise constraint, clock slew 0 ps, slew 319.766 ps    port cell +1.3                                                        134.1 / 140.3        15.4 / 15.3    29.1 / 30.4  82.5 / 83.2    0.6 / 0.7
SS      setup  spi_op      -0.31   spi_op[2] rise constraint, clock slew 0 ps, slew 319.823 ps      none over 1 ps                                                        139.7 / 140.6        14.7 / 13.9    37.7 / 38.2  112.1 / 112.7  0.5 / 0.6
SS      setup  spi_sel     +1.03   spi_sel rise constraint, clock slew 0 ps, slew 319.787 ps        port cell +1.0, cells +1.0                                            139.8 / 140.6        14.7 / 13.8    37.8 / 38.8  113.0 / 114.0  0.7 / 0.9
SS      setup  spi_strobe  -2.06   spi_strobe rise constraint, clock slew 0 ps, slew 319.809 ps     cells +6.8                                                            135.5 / 140.5        27.7 / 26.0    33.9 / 31.4  74.4 / 81.2    2.1 / 1.9
SS      setup  spi_valid   -1.64   spi_valid rise constraint, clock slew 0 ps, slew 0 ps            cells +1.6                                                            139.8 / 140.5        16.2 / 13.8    38.1 / 37.8  100.4 / 102.0  0.7 / 0.7
FF      early  rdo_addr    +1.67   rdo_addr[4] cell fall, slew 0 ps, load 0.2813 fF                 cells +4.5                                                            81.6 / 83.9          39.5 / 40.8    10.7 / 10.7  30.3 / 25.8    0.9 / 0.8
FF      early  rdo_bank    +3.38   rdo_bank cell fall, slew 0 ps, load 0.2204 fF                    register +6.3                                                         81.8 / 82.3          57.8 / 51.5    14.0 / 14.6  15.1 / 17.1    5.0 / 5.1
FF      early  rdo_data    +4.83   rdo_data[14] cell fall, slew 0 ps, load 92.16 fF                 cells +4.3                                                            83.5 / 83.3          39.1 / 39.8    10.8 / 10.8  25.5 / 21.2    1.0 / 0.9
FF      early  rdo_valid   +33.53  rdo_valid cell rise, slew 0 ps, load 0.1991 fF                   register +4.5, cells +26.5, 5 to 3 cells                              82.8 / 83.4          42.6 / 38.1    14.2 / 14.0  59.3 / 32.8    8.1 / 7.5
FF      early  scan_out    +13.44  scan_out[2] cell fall, slew 0 ps, load 0.1639 fF                 clock +3.6, register +4.0, cells +4.6                                 84.6 / 81.0          43.1 / 39.1    10.7 / 10.7  20.1 / 15.5    0.7 / 0.7
FF      early  spo_busy    +2.45   spo_busy cell fall, slew 0 ps, load 0.1828 fF                    clock +3.9                                                            85.2 / 81.3          39.9 / 39.6    13.3 / 13.6  17.8 / 19.5    2.0 / 1.9
FF      early  spo_data    +7.40   spo_data[31] cell rise, slew 0 ps, load 0.1784 fF                clock +1.3, register +4.8                                             83.0 / 81.7          42.9 / 38.1    11.4 / 11.1  7.5 / 7.4      0.7 / 0.7
FF      early  spo_valid   +7.35   spo_valid cell rise, slew 0 ps, load 5.76 fF                     clock +1.1, register +3.1, cells +1.8                                 82.9 / 81.8          42.8 / 39.7    11.8 / 11.2  8.7 / 6.9      0.9 / 0.8
FF      hold   rdo_ready   -4.68   rdo_ready rise constraint, clock slew 310.204 ps, slew 0 ps      5 to 6 cells                                                          96.8 / 97.3          7.8 / 7.1      8.4 / 7.6    60.9 / 68.4    1.0 / 0.7
FF      hold   rst_n       +4.70   rst_n rise constraint, clock slew 310.204 ps, slew 0 ps          port cell +1.0, wire +1.0                                             96.8 / 96.3          -5.7 / -5.2    19.5 / 18.5  0.0 / 0.0      14.5 / 13.5
FF      hold   scan_in     +0.89   scan_in[1] fall constraint, clock slew 310.204 ps, slew 20 ps    none over 1 ps                                                        95.7 / 94.0          9.8 / 10.0     7.2 / 7.3    38.5 / 38.6    0.3 / 0.3
FF      hold   spi_addr    +0.81   spi_addr[2] rise constraint, clock slew 310.204 ps, slew 0 ps    none over 1 ps                                                        96.7 / 94.2          7.8 / 7.6      14.4 / 14.3  31.6 / 31.4    2.7 / 2.5
FF      hold   spi_data    +1.33   spi_data[21] fall constraint, clock slew 310.204 ps, slew 10 ps  none over 1 ps                                                        95.7 / 94.4          8.1 / 8.3      9.9 / 9.9    34.4 / 34.5    0.3 / 0.3
FF      hold   spi_op      -3.15   spi_op[0] fall constraint, clock slew 160 ps, slew 0 ps          none over 1 ps                                                        98.7 / 93.5          8.1 / 8.1      15.5 / 15.6  45.3 / 45.5    0.5 / 0.5
FF      hold   spi_sel     -4.16   spi_sel fall constraint, clock slew 160 ps, slew 5 ps            none over 1 ps                                                        98.8 / 93.4          8.1 / 8.2      15.6 / 16.0  45.6 / 46.0    0.5 / 0.8
FF      hold   spi_strobe  -1.86   spi_strobe fall constraint, clock slew 310.204 ps, slew 160 ps   none over 1 ps                                                        96.8 / 93.1          7.7 / 7.8      14.4 / 13.7  32.3 / 34.2    1.8 / 1.6
FF      hold   spi_valid   -3.25   spi_valid fall constraint, clock slew 160 ps, slew 319.753 ps    none over 1 ps                                                        98.8 / 93.4          7.8 / 8.2      15.6 / 15.5  40.3 / 40.8    0.5 / 0.6
======  =====  ==========  ======  ===============================================================  ====================================================================  ===================  =============  ===========  =============  ===========

.. Port-facing registers: 291 in attempt, 1 behind a clock gate.

====  ======  =======  =========  =============  ==============  ==============  ===========
role  corner  arrival  1.0 count  attempt count  1.0 ps          attempt ps      mean change
====  ======  =======  =========  =============  ==============  ==============  ===========
in    SS      early    179        177            130.7 to 140.5  139.0 to 144.0  +9.0
in    SS      late     179        177            154.6 to 167.6  160.2 to 168.4  +7.1
in    FF      early    179        177            80.7 to 84.9    80.2 to 84.4    +0.5
in    FF      late     179        177            95.0 to 99.8    91.9 to 97.6    -1.0
out   SS      early    36         34             132.2 to 139.9  132.6 to 140.8  +0.5
out   SS      late     36         34             156.3 to 167.1  159.4 to 163.8  -3.5
out   FF      early    36         34             79.3 to 85.0    76.8 to 82.3    -3.5
out   FF      late     36         34             92.5 to 100.0   90.4 to 94.4    -5.9
both  SS      early    79         80             130.3 to 140.8  139.4 to 143.9  +10.3
both  SS      late     79         80             154.0 to 168.1  162.2 to 168.5  +9.5
both  FF      early    79         80             81.2 to 85.2    80.5 to 84.8    +1.2
both  FF      late     79         80             94.7 to 100.2   92.7 to 98.2    +0.3
====  ======  =======  =========  =============  ==============  ==============  ===========

The registers and their arrivals in the attempt are in
``runs/2026-12-26-port-registers-attempt-4.tsv``.

The clock is no longer the cause. The input-capturing registers are clocked
no later than in release 1.0 at FF (mean change -1.0 ps) and later at SS (+9
ps), which is the side that helps. Apart from the setup of ``rdo_ready``,
every input group is now within 5 ps of the budget, and five of nine are
inside at each corner. What is left comes from the data paths that the
gated netlist and its repair built:

- ``rdo_valid`` early at FF (+33.5 ps). The cone from ``rst_n_q`` and the
  readout's ``buffered`` flag lost two of its five cells to repair's
  restructuring, and is 26.5 ps faster than release 1.0's.
- ``scan_out`` late at SS (+33.2 ps). The last flop of chain 3 is release
  1.0's flop in release 1.0's place, but 38.2 ps slower from clock to
  output, so the difference lies in what its output drives.
- ``rdo_ready`` setup at SS (+27.4 ps). The path into the readout entries
  has ten cells where release 1.0 had eight, 59.5 ps more.
- ``rdo_data`` late at SS (+12.6 ps). The readout's ``buffered`` flag is
  clocked 13.5 ps later than in release 1.0 and is 10.8 ps slower from clock
  to output, and its fanout tree has one cell fewer.
- The outputs early at FF (+1.7 to +13.4 ps) and several inputs (+0.8 to
  +4.7 ps). The outputs follow clock-to-output times 3 to 6 ps shorter,
  cells a few ps faster and port clocks up to 4 ps earlier at FF. The
  inputs differ by a few ps at the extreme table entries (largest input or
  clock slew).

The attempt's partition passed sign-off's slack, electrical and power checks
(``--only``, its own output folder): setup +24.8 ps, hold +9.0 ps, 12.17 mW,
against release 1.2's +25.3 ps, +9.8 ps and 12.12 mW. The tops' layouts do
not depend on the partition's, so the attempt was also timed flat in the
ECO's top (func, the top's sign-off parasitics and the partition's own
extraction from the flow, for both partitions alike):

==========================  =======================  =======================
flat timing, ECO's top      release 1.2              fourth attempt
==========================  =======================  =======================
setup, SS                   +1.6 ps, ``rsp_ready``   -21.2 ps, 18 misses
hold, FF                    +10.2 ps                 +9.5 ps
==========================  =======================  =======================

Every miss of the attempt is ``rdo<i>_ready`` into ``u_readout.entry[1][50]``
of each placement (-11.2 to -21.2 ps), the same path that the view
comparison finds 27.4 ps slower at SS. Because the comparison still fails,
and the attempt would also break the top's flat timing, it is not released,
``views-budget`` stays in the pending list, and release 1.2 stays the
release. A fifth attempt would have to keep
the port-facing logic as release 1.0 built it: the output cones kept from
restructuring, the scan ends' loads, and the readout's input logic.

The ECO's top and rsp_ready
---------------------------

The flat setup of the ECO's top fell from +15.3 ps on ``rsp_ready`` (release
1.1, where the worst path was ``rdo6_ready`` at +9.8 ps) to +2.8 ps with the
gated partition. Timing that path alone in both builds at SS (flat, both
netlists and their sign-off parasitics) shows the same cells, the same data
arrival from the port (318.3 ps) and the same capture clock. Only the
start moved. The top's port budgets count from the mean clock arrival at its
registers, found at a register clock pin closest to the mean, and the flat
design's registers include the partitions'. With the gated partitions that
pin moved from ``u_part5/g_lane[2].u_lane.coarse[5]`` at 516.1 ps to
``u_part4/u_subband_ring.weight[60]`` at 528.6 ps, so ``rsp_ready`` starts
12.5 ps later against an unchanged capture.

The fourth attempt changes that start too. With the port-facing registers
on their own branch, the gated tree is built without them and comes out
shorter, and the reference pin moved from 529.8 ps to 521.9 ps (flat timing
with the flow's partition parasitics, in which release 1.2 gives +1.6 ps).
``rsp_ready`` then met by +9.5 ps, 7.9 ps better, with the same cells. The
attempt is not released, so release 1.2's +2.8 ps stands.

Equivalence by unit
-------------------

Because the whole partition did not decide against release 1.0's RTL, ``make
equivalence-units-1.0`` checks each unit on its own against release 1.0's
unit (commit 45bb1b9), with the clock gates read as enables and ``scan_en``
held at 0. The candidate is the unit synthesized from the current RTL, and a
second check proves that netlist equal to the current RTL of the unit. The
partition's own logic (spine registers, bank, refresh beam, return registers
and the beam gate) is checked with every unit as a box, compared at its pins.
The whole run took 3 min 19 s at four threads; the log excerpts are in
``tools/``.

==============================  =============  ==============  =============
unit                            registers 1.0  registers 1.2   result
==============================  =============  ==============  =============
``ttd_clock_gate``              1 gate         1 gate          proved
``ttd_sram_128x64``             0              1 gate          proved
``ttd_sram_256x64``             0              1 gate          proved
``ttd_cal_store``               229            229, 6 gates    proved
``ttd_code_store``              0              2 gates         proved
``ttd_element_issue``           12             12              proved
``ttd_subband_ring``            496            496, 17 gates   proved
``ttd_lane``                    532, 1 gate    532, 4 gates    proved
``ttd_readout``                 213            213, 1 gate     proved
``ttd_partition``, units boxed  116            116, 1 gate     proved
``ttd_delay_unit``              377            377, 4 gates    not equal
``ttd_delay_unit``, at loads    377            377, 4 gates    undecided
==============================  =============  ==============  =============

Registers are counted in bits. The 55 gates of release 1.2 all fall in these
rows. Where the port lists differ, release 1.0's delay unit, subband ring and
readout are compared through a wrapper that adds ``scan_en`` unread, and
each SRAM's gated clock is taken from its gate's input in a copy of the
candidate, only where the gate's enable is the macro's chip enable. ``make
equivalence-units-1.0-bad-input`` inverts one readout address bit and must
fail the readout alone.

The delay unit stays on the locked bench alone. Its four valid tags pair with
release 1.0's, but its other 373 register bits now load only when their
stage's gate opens on a valid tag, where release 1.0 loaded them in every
cycle. Its data outputs (``element_number``, ``coarse``, ``residual``,
``points``) therefore differ in cycles that load no lane, which the checker
finds, and agree in every cycle that loads one, the only cycles a lane reads
them. With the outputs seen only in load cycles, the registers agree only
under their tags, and the checker found no relation between them. The unit
proofs therefore do not add up to a proof of the whole partition.

Not done here
-------------

- The whole sign-off of any level, and the record figures of
  ``runs/signoff.csv``, which still hold release 1.1's.
- A release of the fourth attempt, whose view comparison still fails.
