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

Not done here
-------------

- The whole sign-off of any level, and the record figures of
  ``runs/signoff.csv``, which still hold release 1.1's.
- Matching the port-facing registers' clock arrival to release 1.0's.
