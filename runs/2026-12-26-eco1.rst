ECO 1 on the released top
=========================

Release 1.1 adds the beam entry fields to the status word as an ECO of
release 1.0's routed top. The patched RTL synthesizes to 4,663 cells (1,373
registers) against release 1.0's 4,657 (1,364). The ECO's layout steps in
``flow/eco1`` start from ``route/10_eco.odb`` of the top, the last database
before extraction. The figures here are from the ECO's runs in the working
build: the first on scripts that were never committed, the others on the
sources of a215551 and 9bb0d6d, which the release run rebuilt unchanged
(record *Release 1.1*).

What the patch script found
---------------------------

``eco_patch.py`` simulates the start database and the patched netlist on
16,384 random patterns of every register, port and partition pin, and
compares the next state of each register:

::

    eco1 patch: 9 new and 9 changed registers, 104 cells to copy, 179 cut points

The nine new registers are ``u_strobe.pending_entry[3:0]``,
``u_strobe.active_entry[3:0]`` and ``u_strobe.active_valid``. The nine
changed ones are ``u_decoder.buffer_q[0][16..20]`` and ``[24..27]``, the
response buffer's first word at the new status bits. No other register's
next state differs. The copied cones include the beam table's read
multiplexer at those nine bits, because synthesis of the patched RTL built
that multiplexer differently and no net of it matches a net of the start
database. The 79 gates of the old cones then drive nothing and are removed.

First run: equivalence failed on the new registers
--------------------------------------------------

In the first run a cut point was accepted on its simulated value alone.
Sign-off's equiv and rtl both failed on the nine new registers:

::

    fail registers: 9 of 1373 registers' next states differ from the synthesised netlist:
         u_strobe.active_entry[0], u_strobe.active_entry[1], ... and 4 more

The cone of ``active_valid`` had been cut at ``net17115``, a net of the
decoder whose value is the reset term ORed with a decoded condition of
``address_q``, ``opcode_q`` and ``state_q``. That condition was never true in
16,384 patterns, so the net looked equal to the reset term. A cut point now
also needs the same support, the set of registers, ports and partition pins
in its fan-in. Two cut points changed, and equiv and rtl passed. The script
still relies on simulation, so sign-off's equiv is the proof.

Repair and routing
------------------

The copied multiplexer cones missed setup at SS by 17 ps on extracted wires
once the touched nets were routed (``4_repair.before``), on
``u_decoder.buffer_q[0][16]`` to ``[27]``. Estimates from global routes read
up to 33 ps slower than extraction on nets the ECO never touched
(``rdo<i>_ready``), so the
repair step routes the touched nets first and repairs on extracted wires.
Every cell and net of release 1.0 is held during repair:

::

    repair: 31 cells added, 20 resized, 112 nets to route
    router: no markers left

The 20 resized cells are all copied cells. The router's own extraction then
gave setup +1.9 ps and hold +14.7 ps; sign-off gave +5.4 ps and +14.8 ps.

Figures
-------

The ECO's own sign-off run (9bb0d6d, whole run) passed every check but
levels, which wants the partition's GDS judged by a run of its own first:

=====================================  ===============  ===============
figure                                 release 1.0      ECO 1
=====================================  ===============  ===============
cells added                            n/a              144
cells removed                          n/a              79
cells resized, cells moved             n/a              0, 0
nets rerouted                          n/a              471
setup slack, func, SS                  +5.8 ps          +5.4 ps
hold slack, func, FF                   +14.9 ps         +14.8 ps
clock arrival mean at SS (sign-off)    483.6 ps         483.9 ps
wire length                            198,802 um       201,804 um
top's placed cells                     9,294            9,359
mutants                                26 of 30, 18/20  26 of 30, 19/20
=====================================  ===============  ===============

Of the 144 cells added, 9 are registers, 104 are copied gates and 31 come
from repair. The ECO's layout steps took 22 s in the router against 64 s for
release 1.0's top from floorplan to its final database, both on four
threads, without synthesis and the tables.

Three worst paths before and after (sign-off, release 1.0 and the ECO):

=======================================================  ===========  ========
setup, func, SS                                          release 1.0  ECO 1
=======================================================  ===========  ========
``rdo6_ready`` to ``u_part6``                            +5.8 ps      +5.4 ps
``rdo7_ready`` to ``u_part7``                            +5.9 ps      +5.4 ps
``rdo5_ready`` to ``u_part5``                            +8.3 ps      +7.9 ps
=======================================================  ===========  ========

=======================================================  ===========  ========
hold, func, FF                                           release 1.0  ECO 1
=======================================================  ===========  ========
``u_sequencer.spi_data[28]`` to ``spi_data[15]``         +14.9 ps     +14.9 ps
``u_sequencer.return_data[25]`` to ``buffer_q[3][25]``   +15.0 ps     +14.8 ps
``u_beam_table.entry_q[3][27]`` to ``entry_q[3][11]``    +16.0 ps     +16.0 ps
=======================================================  ===========  ========

The readout ports lose 0.4 ps. The ports are budgeted from the register
whose clock arrival lies nearest the mean, and the nine new sinks on the
strobe unit's leaf make that leaf about 4 ps later, which moves the mean,
and the reference with it, by about 0.3 ps. The clock compare of make
signoff found the partition clock pins moved by 0.1 ps at most and the top's
mean by 0.3 ps (SS, sign-off parasitics).

Not checked
-----------

- The patch script's matching rests on simulation; only sign-off's equiv and
  rtl prove the result.
- The removed gates are listed by name in the frozen table. They are the
  names that release 1.0's database rebuilds to, and a change of the 1.0
  sources would move them.
- Nothing checks that chain 0 grew by exactly nine flops; the scan shift
  traces every chain from the netlist and shows 179 own flops in chain 0
  against 170.
