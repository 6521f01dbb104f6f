Palila-TTD specification
========================

Palila-TTD computes the true-time-delay steering weights of a 1,024-element
phased array. For each element it forms a delay from the beam direction and the
element's position, splits the delay into a 10-bit coarse delay-line code and a
residual, and turns the residual into sixteen 7-bit phase-shifter codes, one for
each subband, corrected by the element's calibration. The codes of a new beam
are written to a shadow bank, streamed to the element-channel tiles, and made
active by the beam-switch strobe.

The block is built in ASAP7 at 1.2 GHz. It holds eight placements of one
hardened partition, ``ttd_partition``, with 128 elements each, and the top
logic of ``palila_ttd`` on a south spine and at the west end. Ports and
registers, with their timing, are in *Palila-TTD interface*.

Levels
------

=========  =================  ==========================  =======================  ======
level      module             instances                   planned cells            SRAMs
=========  =================  ==========================  =======================  ======
top        ``palila_ttd``     1                           10,000 of its own logic  0
partition  ``ttd_partition``  ``u_part0`` to ``u_part7``  24,000 at four lanes     4
=========  =================  ==========================  =======================  ======

``LANES`` (2 to 6) is the only sizing parameter of the partition. The plan
expected about 24,000 cells at four lanes. The first synthesis gave 14,482 at
four and 19,276 at six, so the default, which is the built value because the
top instantiates the partition without an override, is 6. At six lanes the
refresh limit is ``2048 / 6 + 64 = 405`` cycles.

Clock, reset and modes
----------------------

There is one clock, ``clk``, at 1.2 GHz (833.333 ps), the 4.8 GS/s converter
clock divided by four. It enters at the southwest corner of the die.

There is one reset, ``rst_n``, active low and synchronous. It is registered at
the west edge, passes the spine midpoint station, and is registered again next
to each partition's ``rst_n`` pin. Nothing is asynchronous, so the design has no
clock-domain crossing.

The design has two modes. In ``func`` the clock runs at 833.333 ps. In
``shift`` the scan enable ``scan_en`` is 1 and ``clk`` runs at 10 ns. Capture
runs in ``func``. In ``shift`` the constraints time ``scan_en`` as data at the
10 ns clock, from its port to every scan enable and test enable, so that its
change between the last shift and the capture is bounded (Palila-TTD
integration notes, *Scan enable in shift*). Every flip-flop is a scan flip-flop. Each partition has eight
chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. At the top, chain ``c``
enters partition 0 from ``scan_in[c]`` and passes partitions 0 to 7 in turn, as
the RTL wires them. From partition 7 it returns along the spine through the
top's own flip-flops and a port buffer to ``scan_out[c]``, so scan insertion
rewires only the ``scan_out`` ports. The SRAMs' chip enables are held low while ``scan_en`` is
1, so shifting writes nothing into them. The lane clock gates take ``scan_en``
on their test enable.

Data flow
---------

A beam is computed in four steps.

#. The host writes the beam table, the subband table and the calibration words
   over the command link.
#. A ``REFRESH`` command picks one beam entry. The sequencer broadcasts its
   direction cosines along the spine, and every partition computes the codes of
   its 128 elements and writes them into its shadow bank. The command's
   response is sent when all eight partitions have written their last word.
#. Each partition then streams the shadow bank to the tiles on its readout port,
   256 beats of 64 bits, each beat tagged with its bank. When all eight streams
   have been accepted, the top sets ``armed``.
#. A strobe that finds ``armed`` set swaps the banks in all eight partitions in
   the same cycle. ``rdo_bank`` changes in that cycle, and the tiles take it as
   the beam-switch instant. They already hold the new bank's codes.

The tiles keep one copy of the codes for each bank and select the copy that
``rdo_bank`` names. Streaming the shadow bank before the switch means that
every element changes beam in the same cycle. Streaming after the switch, as
the first plan did, would have left element 127 on the old beam for about 256
cycles.

Number formats
--------------

All fields are two's complement where signed. A product or sum below is exact
unless a bit range is taken.

===================  ======  ========  ===================================================
quantity             bits    signed    unit
===================  ======  ========  ===================================================
``u``, ``v``         16      yes       direction cosine, Q1.15 (2^-15)
``x``, ``y``         16      yes       element position, ``q = T_c / 64``
``offset``           16      yes       element delay offset, ``q``
coarse code          10      no        ``T_c`` = 208.33 ps, one converter sample
residual ``r``       16      no        ``T_c / 2^16``
frequency ``F``      16      no        ``f_s / 2^14`` = 292.97 kHz, ``f_s`` = 4.8 GHz
calibration point    3       no        index ``p`` of the lower phase point
weight ``w``         8       no        ``w / 256`` of the way from ``P[p]`` to ``P[p+1]``
phase points ``P``   10      no        one turn / 1024
phase sums           18      no        one turn / 2^18
fine code            7       no        one turn / 128
===================  ======  ========  ===================================================

Delay. For element ``e`` with position ``(x, y)`` and offset, and a beam
``(u, v)``::

    D      = x*u + y*v + offset * 2^15          (34-bit signed, unit q * 2^-15)
    coarse = D[30:21]
    r      = D[20:5]

The coarse code is ``floor(D / 2^21) mod 1024``. The calibration offsets must
keep ``D`` within ``[0, 2^31)``, since outside that range the coarse code wraps.
The residual drops the five lowest bits of ``D`` by truncation.

Phase of the residual. For a subband with frequency word ``F``::

    a = (r * F)[29:12]                          (18 bits, modulo one turn)

The residual delay ``r * T_c / 2^16`` at frequency ``F * f_s / 2^14`` is
``r * F / 2^30`` turns, so bits 29:12 of the 32-bit product are that phase in
units of 2^-18 turns, modulo one turn.

Calibration phase, with the subband's point ``p`` and weight ``w``::

    p < 7:   d = (P[p+1] - P[p]) mod 1024, read as a signed 10-bit value
             c = (P[p] * 256 + w * d) mod 2^18
    p = 7:   c = P[7] * 256                     (the weight is ignored)

The difference taken modulo one turn makes the interpolation take the short
way across zero. Point 7 has no upper neighbour.

Fine code::

    t    = (a + c) mod 2^18
    code = ((t + 2^10) >> 11) mod 128           (rounded to the nearest 1/128 turn)

Examples (from the plan review): ``P[3] = 1000``, ``P[4] = 30``, ``w = 128``
give ``d = 54`` and ``c = 768``, which is 3 in units of ``P``. With ``p = 7``,
``P[7] = 600`` and ``P[0] = 100``, ``c = 600 * 256`` whatever ``w`` is.

Words
-----

Calibration word, 128 bits per element, held in the two calibration macros
(bits 63:0 in ``u_cal_lo``, bits 127:64 in ``u_cal_hi``, both at the element's
address):

===============  ===========================
bits             field
===============  ===========================
15:0             ``x``
31:16            ``y``
47:32            ``offset``
57:48            ``P[0]``
48+10i+9:48+10i  ``P[i]``, i = 0 to 7
127:118          ``P[7]``
===============  ===========================

Element word, 128 bits per element, in the code store at addresses
``{element, half}``. Half 0 holds bits 63:0 and half 1 bits 127:64.

===========  ===================================
bits         field
===========  ===================================
7s+6:7s      fine code of subband ``s``, s = 0 to 15
121:112      coarse code
127:122      zero
===========  ===================================

Subband entry (table word): ``F`` in bits 15:0, ``p`` in 18:16, ``w`` in 31:24.
Bits 23:19 are not stored and read back as zero.

Beam entry (table word): ``u`` in bits 31:16, ``v`` in bits 15:0.

Partition
---------

The spine interface registers every spine input next to its pin. Data flows
from the spine pins on the south edge to the readout pins on the north edge.

Calibration store. Two ``fakeram7_128x64`` behind ``ttd_sram_128x64`` wrappers,
at the same address. A calibration write arrives as four spine beats (bits 31:0
first). The partition holds the first three and writes the whole word to both
macros in one cycle when the fourth arrives. A calibration read returns the
four words on the spine return in four consecutive cycles.

Element issue. A refresh runs in ``R = ceil(128 / LANES)`` rounds of 16 cycles.
In each round lane ``k`` is given element ``round * LANES + k`` at cycle ``2k``
of the round, unless that number is 128 or more. The calibration read, the
delay unit and the code-store write port are therefore each used at most once
every two cycles.

Delay unit. Two signed 16 by 16 multiplies and the offset, over three pipeline
stages, then the split into coarse code and residual.

Subband ring. The partition's copy of the subband table, 16 entries, each
carrying its own 4-bit subband index. During a refresh the ring rotates by one
entry per cycle, and every lane reads the same tap, so over any 16 consecutive
cycles a lane sees each subband once. A lane places each code by the index that
came with the entry. A subband write finds its entry by comparing indices. The
ring's rotation at the end of a refresh therefore never matters. Reset puts
entry ``i`` at position ``i`` with all fields zero.

Lanes. A lane holds one element for 16 cycles and produces one fine code each
cycle, from two multiplies (``r * F`` and ``w * d``), the modulo sum and the
rounding. The codes are gathered in the lane's assembly register, and the
complete element word moves to the lane's write register and is written to the
shadow bank as two halves in two consecutive cycles. Each lane has its own
clock gate (``ttd_clock_gate``). Its enable is true while the lane holds an
element, or while any of its pipeline, assembly or write stages holds valid
data. The valid and write-request flip-flops stay on the free clock and take
the reset. Every flip-flop behind the gate is without reset and is loaded only
in cycles that the enable already covers, so the gate stays closed during
reset.

Code store. Two ``fakeram_256x64`` behind ``ttd_sram_256x64`` wrappers, bank A
(bank 0) and bank B (bank 1). The bank-select register names the active bank;
the other is the shadow bank. A refresh writes the shadow bank, and the stream
that follows reads the same macro. The top admits no refresh while a stream
runs and no switch before the stream ends, so a macro's single port never sees
a write and a read in one cycle.

Readout. When a refresh has written its last word, the partition streams the
bank it wrote: 256 beats in element order, half 0 first, with
``rdo_addr = {bank, element, half}``. A 3-entry output buffer takes
``rdo_ready`` off the SRAM address path and still gives one beat per cycle, so a
stream takes 256 cycles while ``rdo_ready`` is high. A read is issued only while
the beats buffered and in flight number fewer than three.

Return. ``spo_valid`` and ``spo_data`` carry calibration readback words and the
refresh-done beat. ``spo_busy`` is high from the refresh start until the last
beat of the stream that follows it has been accepted.

Top
---

Command decoder and response link. Parses the command packets and answers each
with exactly one response packet. It is blocking: after the last word of a
packet ``cmd_ready`` stays low until the last word of the response has been
accepted.

Beam table. 16 entries of ``u`` and ``v`` in flip-flops.

Subband table. 16 entries of ``F``, ``p`` and ``w`` in flip-flops. Every write
is also broadcast to the partitions' rings.

Sequencer. Turns commands into spine beats, collects the returns, and keeps the
``armed`` and ``streaming`` flags. ``streaming`` is set when a refresh is done
and cleared, with ``armed`` set, once no partition reports ``spo_busy``.
``armed`` is cleared by a refresh start and by a forwarded strobe.

Strobe unit. Registers ``strobe`` next to its pin and forwards it through the
midpoint station only while ``armed`` is set. A strobe that finds ``armed``
clear is dropped and counted.

Spine stations. One register stage at the spine midpoint carries the outbound
beats, the strobe and the reset, and one carries the return bus (the OR of the
eight partitions' ``spo_valid`` and ``spo_data``, and of their ``spo_busy``).
Each partition gets its own ``spi_sel`` wire, decoded at the top, so that every
instance is identical.

Latency and throughput
----------------------

Strobe to bank select. Cycle 1 is the west input register, cycle 2 the midpoint
station with the ``armed`` gate in front of it, cycle 3 the partition's input
register and cycle 4 the bank-select register, which drives ``rdo_bank``. That
is 4 cycles against the 6 allowed, and the same cycle in all eight partitions,
because all of them are fed from the one midpoint station. No station may be
added toward the far end.

Refresh. The last element is issued at cycle ``16 (R - 1) + 2 (LANES - 1)`` and
finishes 16 cycles plus the pipeline later. The requirement is
``2048 / LANES + 64`` cycles, from the accepted ``REFRESH`` header to the first
word of its response. At four lanes we budget:

=============================  ======
step                           cycles
=============================  ======
rounds and last issue slot     518
command decoding               3
spine out (station, input)     2
calibration read, delay unit   5
lane pipeline                  5
element word write             2
return (output, station, top)  3
response                       2
total                          540
=============================  ======

That leaves 36 cycles against 576. At six lanes the same pipeline needs about
384 cycles against 405. The stream then adds 256 cycles or more (more while a
tile holds ``rdo_ready`` low) before ``armed`` is set.

Code-store port. A lane's two writes fall in its own two-cycle slot of the
round, and refresh writes go only to the shadow macro, which no read uses until
the refresh is done.

Floorplan
---------

The die is a strip of about 7:1, first sized at about 846 x 120 um and now
923.8 x 129.1 um, which follows from the partition outline. The eight
partitions stand in one row along the north edge, each the same abstract placed
unflipped, with plain channels of at most 12 um between them. A west region of about 24 um
holds the command decoder, the tables and the sequencer, and a south spine of
about 16 um runs under the partitions.

North port-buffer rows. Every top port has a buffer of the top's own. For the
readout ports, a strip of eight rows (2.16 um) runs along the north edge a
0.54 um halo above the partitions, and each ``rdo<i>_*`` buffer stands in it
below its port and above its partition pin. The strip adds 2.7 um to the die
height. The readout buffers are BUFx3 (LVT), which the partition's readout
budget allows for with 20 ps for buffer and stub. The channels stay plain.

The partition outline was first about 92 x 102 um, and at RTL freeze it was
set to 101.952 x 108.000 um (102 x 109 um before rounding to the grid) for 54%
utilization (cells, taps and macros over the core) after routing. Code-store bank A
stands at the northwest corner (mirrored, pins facing east) and bank B at the
northeast corner (pins facing west). The calibration macros stand at the
southwest and southeast corners, facing inward in the same way. All macros are
flush with the core edge and have a 2 um halo. The spine interface and delay
unit sit at the south centre, the lanes across the middle, and the code-store
multiplexers and readout registers at the north centre between the banks.

Pins. West edge: ``clk`` at the south end, then ``rst_n``, ``cmd_*``,
``rsp_*``, ``strobe`` and the scan ports. North edge: ``rdo<i>_*`` directly
above partition ``i``. The partition has its spine, clock, reset and scan pins
on its south edge and its readout pins on its north edge.

Layers. Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. M6 is horizontal and M7 vertical, so every east-west wire of the
top, the clock trunk too, runs in the spine.

Clocking
--------

The top's clock tree is a balanced trunk in the spine. It runs from the
southwest corner to the spine midpoint, splits twice to the partition pairs and
once more to each partition's ``clk`` pin, so every partition sees the same
arrival. The top's own registers get taps delayed to the partitions' arrival
plus their internal insertion, which the top reads from the partition's timing
view. The top's port budgets count from its registers' mean arrival, so this
places that mean where the partitions' registers are clocked.

The trunk is symmetric east to west only if its wires are. Buffers that drive
westwards are mirrored, so that every segment runs from an output to the next
input over the same length. The root from the west edge to the midpoint runs on
a row of its own, 4 um below the branches, and the trunk keeps eight times the
least spacing on M6 and M7, which keeps the command and table nets of the
western spine off its wires. The taps stand 1 um off the trunk's row.

The path to each partition pin is about 806 um. RVT buffers on M6 take about
45 ps per 100 um at SS, so an RVT trunk would take 410 to 440 ps and land the
gated lane flip-flops past 595 ps. The trunk therefore uses LVT buffers on M6
with a wide-spacing rule, at about 32 to 38 ps per 100 um. The plan asked
for double width as well, but the kit's M6 and M7 allow no width at twice the
minimum, and the next legal width extracts at several times the router's
resistance, so the trunk keeps the minimum width. Our
budget at SS is 350 ps for the trunk and 190 ps inside a partition to its gated
lane flip-flops, 545 ps in all, which leaves 50 ps against the 595 ps limit.
Skew is held to 100 ps at every corner.

Power
-----

Partition grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6. Top grid:
the same in the west region and the spine, M7 straps over the partitions landing
on their M6 straps, and an M8 and M9 mesh. VDD and VSS bumps at about 50 um
pitch on M9 are the power sources for the drop analysis.

Static IR drop is at most 3% per rail, shared as 1% inside a partition and 2% at
the top. SRAM power for the drop is 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
``fakeram7_128x64``, every macro counted active.

Flip-flops are RVT. Synthesis uses RVT and LVT, the clock trunk LVT, so SLVT
comes only from timing repair. SLVT is held to at most 32% of the cells.

Memories
--------

=============  =====================  ================  ==============  ================================
memory         macro                  per partition     size (um)       role
=============  =====================  ================  ==============  ================================
calibration    ``fakeram7_128x64``    2                 16.72 x 21.60   one 128-bit word per element
code store     ``fakeram_256x64``     2                 16.72 x 42.00   one bank each, 256 x 64
=============  =====================  ================  ==============  ================================

Both are single-port (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``,
``rd_out``), with a 218 ps read and 50 ps setup and hold. Their pins are on the
west edge on M4. They have only a typical Liberty view, so sign-off derates them
by 10%, and every figure that rests on them is an estimate. Our own
behavioural models write the word (the kit's fakeram model ORs it in) and read
the old word in a write cycle; with ``ce_in`` low ``rd_out`` holds.

Change 1 (release 1.1): beam entries in the status word
-------------------------------------------------------

In release 1.0 the status word tells system software whether a beam is armed
and which bank is active, but not which beam entries the banks hold. After a
dropped strobe the controller cannot tell which beam the array applies.
Release 1.1 adds ``active_entry``, ``active_valid`` and ``pending_entry`` to the
status word. Their bits and rules are in the *Palila-TTD interface* notes,
sections *Command packets* and *Refresh, streams and the switch*.

Only the top changes. The strobe unit gains nine registers (two 4-bit entries
and ``active_valid``), loaded from the sequencer's refresh start, the
``REFRESH`` address and the forwarded strobe, and the command decoder's read
multiplexer takes them on its status inputs. The partition and its views are
unchanged.

We make the change as an ECO of the released top rather than as a new build.

- Sources. The RTL, testbench, model, vectors, constraints, layout scripts and
  configurations of release 1.0 stay as they are, so make still rebuilds
  release 1.0. The RTL, testbench, model and vector changes are patches in
  ``eco/``, which make applies in name order to a copy of the sources under
  the build folder (``make eco1-source``). The testbench, the four-state run
  and synthesis then run on the copy with the same scripts, and the patched
  netlist is the ECO's reference for equivalence.
- Start. The ECO script edits release 1.0's routed top database before
  extraction, because that database still holds the router's patches. Fillers
  are removed first and put back last.
- Cells. Only the new registers and the changed status inputs are copied from
  the patched netlist. They are cut at nets that the database already holds
  with the same function, found by simulating both netlists, and never joined
  to a port net ahead of its port buffer. Gates left without loads are removed.
  The new cells go next to their loads in the west region, and every other
  cell is locked in place. Timing repair works only on the nets that the ECO
  touched, and the router redoes only the nets whose pins changed.
- Scan and clock. The new registers are scan flip-flops, appended to chain 0
  after the top's other flip-flops, just ahead of the ``scan_out[0]`` port
  buffer. They are clocked from the leaf buffer that already clocks the strobe
  unit.
- Untouched. The partitions, macros, die, pins, power grid, clock trunk and
  north port-buffer rows are left as they are.

The ECO is signed off at its own level, ``palila_ttd_eco1``, with the same
limits as the top. Its frozen table compares ports, pins, pin order, outline,
placement and the clock tree with the ECO's start database, and excepts only
the new registers and the removed gates. The level has goals of its own for
the cells added, removed and moved. The frozen comparison sees clock cells
and sinks but not clock wires, so the clock report is run on the top before
and after the ECO. The partition pins' arrivals and the top's mean arrival
must agree within 2 ps.

Change 2 (release 1.2): low-power partition
--------------------------------------------

Release 1.0's sign-off puts the block at 208.8 mW on the workload at TT, 203.3
mW of it in the eight partitions. Of a partition's 25.4 mW, the four SRAMs'
clock pins take 12.9 mW (their Liberty charges every clock edge, enabled or
not), the fixed SRAM figure of the *Power* section 5.0 mW, flip-flops 3.9 mW,
the clock tree 1.4 mW, combinational logic 1.7 mW and leakage 0.5 mW. In the
power window (6,089 to 12,841 ns, the twelve refreshes and streams of the
workload) the SRAMs are enabled in about 28% of their cycles, and 3,161 of the
4,586 flip-flops hold through a feedback multiplexer while clocked in every
cycle. Release 1.2 is a partition that drops into the released top and gates
those clocks. Function, ports, pins, outline, abstract and port budgets stay
as they are.

Targets, on the same workload and window (sign-off's ``power_mw`` at TT):

=====================  ============  =================
level                  release 1.0   release 1.2 goal
=====================  ============  =================
``ttd_partition``      25.4 mW       at most 15.0 mW
``palila_ttd_eco1``    208.8 mW      at most 130 mW
=====================  ============  =================

Both are goals in the levels' own sign-off configurations. Every other limit
of releases 1.0 and 1.1 holds as it stands.

Gating intent
~~~~~~~~~~~~~

A clock gate is closed in every cycle in which its bank is neither accessed
nor loaded. Each gate is one ``ttd_clock_gate`` (the kit's ``ICGx1``), placed in
the RTL, and replaces the hold multiplexer of its bank, so that a gate stuck
open changes function. The register gates take ``scan_en`` on their test
enable, and their flip-flops stay on the scan chains. The table gives every
gate and the condition that opens it. Conditions are register outputs or
simple functions of them, and none depends on ``rdo_ready``.

=========================================  =====  ========  =================================================
gate (in ``ttd_partition``)                count  flops     open when
=========================================  =====  ========  =================================================
SRAM wrapper ``u_clock_gate``              4      (macro)   the wrapper's chip enable (test enable tied low)
lane ``u_clock_gate``                      6      253 each  load, holding, or any stage, word or write valid
lane ``u_held_gate``                       6      113 each  the lane's element load
lane ``u_word_gate``                       6      17 each   last cycle of the held element
lane ``u_write_gate``                      6      129 each  the assembled word is valid
delay unit ``u_read_gate``                 1      10        a calibration read is issued
delay unit ``u_word_gate``                 1      10        its tag one stage on
delay unit ``u_product_gate``              1      202       the calibration word is valid
delay unit ``u_sum_gate``                  1      150       the products are valid
ring ``u_index_gate``                      1      64        reset, or the ring turns
ring ``g_entry[i].u_entry_gate``           16     27 each   reset, the ring turns, or a write lands in entry i
``u_beam_gate``                            1      33        a ``REFRESH`` beat
calibration ``g_assembly[b].u_part_gate``  3      32 each   reset, or a ``CAL_BEAT`` to part b
calibration ``u_word_gate``                1      128       read data pending
readout ``u_address_gate``                 1      8         refresh done, or a stream read
=========================================  =====  ========  =================================================

That puts 4,205 flip-flops behind gates and leaves 381 on the free clock.
The lanes' load-once registers (held element, assembly word and write
register) hang on gates of their own from the free clock, so no flip-flop is
more than one gate deep. The rest of a lane stays behind the lane gate, as in
release 1.0. The delay unit's stages now hold between valid tags, where they
loaded in every cycle before; their outputs are read only under a valid tag.

Left ungated:

- The readout's three entries and its beat count, which load on
  ``rdo_ready``. A gate on them would put ``rdo_ready``, already the top's
  worst path, on a gate enable.
- The spine input registers and the return registers, which load in every
  cycle.
- Banks of fewer than 8 bits (counters, tags and valid flags).

The SRAMs' chip enables are register outputs, as before, and are held low in
``shift``, so an SRAM gate needs no test enable.

Power budget
~~~~~~~~~~~~

Gating the SRAM clocks alone was estimated at about 16.2 mW, because the SRAM
clock edges of the enabled cycles remain. The register gates have to save the
rest, which the lanes' load-once registers, the delay unit and the ring do.
Our gating check reports, over the power window, each SRAM's enabled share
and each gate's open share beside sign-off's power breakdown.

Implementation budget of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top and the ECO of release 1.1 are not laid out again. Release 1.0's
partition abstract and timing views are kept in ``budget/``, and the top's
layout reads them from there (``TOP_PART_LEF``, ``TOP_PART_LIB`` and
``TOP_PART_LIB_FAST``), so the top's routed DEF and the ECO's final DEF stay
those of release 1.1, byte for byte. ``views/`` follows the new build, and
sign-off times both tops with the new views and GDS.

The partition's floorplan takes every pin shape from the budget's abstract,
so the new abstract equals release 1.0's byte for byte. The new timing views
must stay inside the budget at every pin:

=====  ====================================  ==================================
view   outputs                               inputs
=====  ====================================  ==================================
SS     no clock-to-output delay longer       no setup time larger
FF     no clock-to-output delay shorter      no hold time larger
=====  ====================================  ==================================

Tables are compared at every entry. The comparison and the DEF check run in
``make signoff``, each with its bad-input case.

Verification
~~~~~~~~~~~~

The bench and its vectors are those of release 1.1 and are not changed.
Sign-off's equivalence and RTL checks prove each netlist against the new RTL,
and its mutants run on the new RTL. The equivalence of the new partition
with release 1.0's RTL, with the gates read as enables, is attempted by
``make equivalence-release-1.0``, which does not decide: the delay unit's
stages now hold between valid tags, so their states differ from release
1.0's while the outputs agree. ``make equivalence-units-1.0`` proves every
unit but the delay unit equal to release 1.0's, one at a time. The locked
bench stands in for the delay unit and for the whole. The gating check runs the workload on the
final netlist of the partition and fails if any gate opens in a cycle in which
the table above does not open it, or stays closed when it does.

Change 3 (release 2.0): the 1.4 GHz grade
------------------------------------------

The converter family gains a 5.6 GS/s member, and the block's clock is the
converter clock divided by four, so the block needs a 1.4 GHz grade
(714.286 ps). The grade is release 1.2's gated partition with release 1.1's
function (the status word's beam entries), in release 1.0's outlines, pins
and floorplan, so that the faster block drops into the same place on the
chip. It is built as two more levels beside the 1.2 GHz ones:

======================  ===================  ============================================
sign-off level          module               built from
======================  ===================  ============================================
``ttd_partition_fast``  ``ttd_partition``    the partition RTL with ``TTD_FAST`` defined
``palila_ttd_fast``     ``palila_ttd``       the top RTL with release 1.1's patch applied,
                                             and ``TTD_FAST`` defined
======================  ===================  ============================================

The grade's pipeline is selected by the define when a level is built. Each
change is written as ```ifdef TTD_FAST`` with release 1.2's text unchanged
in the other branch, so the 1.2 GHz levels (``ttd_partition``,
``palila_ttd``, ``palila_ttd_eco1``) keep their synthesized netlists and
the partition's routed DEF byte for byte, and ``make check-release-1.2``
compares them with release 1.2's by sha256. The tops' routed DEFs stayed
release 1.2's until their routed ECO came to repair hold in ``shift``
(Palila-TTD integration notes, *Scan enable in shift*). Clock, modes, ports, pins, port prefixes, ``LANES``
(6) and the cell ceilings (48,000 and 20,000) are unchanged.

The number formats keep their meaning in units of the converter sample.
At 5.6 GS/s the coarse step ``T_c`` is 178.57 ps and the frequency unit
``f_s / 2^14`` is 341.80 kHz. The block computes the same codes from the
same words.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 714.286 ps in ``func`` and 10 ns in ``shift``, with 25 ps of
setup and 8 ps of hold uncertainty, setup at SS with 5% OCV and hold at SS
and FF, as at 1.2 GHz. The command source, the element-channel tiles and the
strobe's source move to the same grade, so each side of a port keeps its
share of the cycle. The port budgets are therefore 6/7 of the 1.2 GHz
figures, rounded up to the ps:

================================  =========  =========
port group                        1.2 GHz    1.4 GHz
================================  =========  =========
command, response, ``rst_n``      375 ps     322 ps
``strobe``                        415 ps     356 ps
readout ``rdo<i>_*``              295 ps     253 ps
scan ports, ``shift``             3 ns       3 ns
================================  =========  =========

The partition's own budgets follow the same rule for their first layout:
412 ps for the spine inputs, returns and scan ports (480 ps at 1.2 GHz) and
273 ps for the readout, the top's 253 ps plus about 20 ps of port buffer and
wire. They are set again once, from the grade's first flat run. That run
(run record *1.4 GHz grade: layout, rebudget and sign-off*) met every port
group with 80 ps or more at SS but the scan returns from ``u_part7``, whose
wire at the top took 548 ps, so the partition's scan outputs take 500 ps in
``func`` and every other budget stays.

Budget at SS. Of 714.3 ps, 25 ps is uncertainty, about 15 ps is OCV on the
clock paths' divergent part and about 20 ps is register setup, which leaves
about 650 ps from clock pin to data pin. An SRAM read is 218 ps in its
Liberty, 240 ps with the 10% derate, and its output slew grows to 227 ps at
500 fF, so read data must reach a register within about 400 ps of logic and
wire through a short, lightly loaded net. Release 1.2 closed with +25 ps at
833.3 ps, so it has paths of up to about 780 ps, and about 95 ps had to be
found.

Release 1.2's RTL laid out at 714.3 ps (record *1.4 GHz grade: release 1.2's
RTL at 714.3 ps*) meets the clock in the partition at clock tree by the
flow's estimate (+19.1 ps), but only with 1,830 more cells and twice the LVT
cells, and its worst paths are the lanes' multiplies and modulo sum, the
delay unit and the calibration read into it. Flat at the top,
``rdo<i>_ready`` into the readout buffer misses by up to 53 ps,
``rsp_ready`` into the response link by 38 ps and ``cmd_data``/``cmd_valid``
into the word count by up to 33 ps.

Cycle behaviour
~~~~~~~~~~~~~~~

Every port behaves as in release 1.1 but in a refresh. Its response and its
stream's first beat come two cycles later, 375 and 374 cycles after the
header at six lanes (the response's limit is 405), and ``armed`` is set one
edge later after the stream's last beat, which ``STATUS``, the strobe gate
and the ``BUSY`` check show. The strobe reaches the bank select in exactly 4
cycles in all eight partitions, a stream takes 256 cycles with
``rdo<i>_ready`` held high, ``cmd_ready`` is low in the cycle after a
packet's last word, a response's words come back to back, and every response
word is the same. The locked bench, with release 1.1's bench and vector
patches, runs unchanged at the grade's period. All other added latency is
inside the block.

Power
~~~~~

On the workload at TT, with release 1.2's gating kept, the goals are
release 1.2's scaled with the clock: ``ttd_partition_fast`` at most 17.5 mW
and ``palila_ttd_fast`` at most 150 mW. Both are goals in the levels' own
sign-off configurations. SRAM power for the drop scales with the clock too,
1.75 mW per ``fakeram_256x64`` and 1.17 mW per ``fakeram7_128x64``. Timing
repair may use SLVT within the 32% cap, but leakage counts against the goal,
so Vt is spent only where the RTL cannot help.

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

The stages go where the measurement put the worst paths and where no port
sees the cycles. The synthesized multipliers stayed near 480 ps of logic
even at 16 x 4 bits, because their final carry add dominates, so each cut
falls between a carry-save reduction and its final add.

=====================  ===========================================================  ========  =========
unit                   stage at 1.4 GHz                                             flops     latency
=====================  ===========================================================  ========  =========
delay unit, stage 0    new: copy of the calibration word, Booth digits of u and v   187       +1
delay unit, stage 1    the products as four carry-save rows, the offset folded in   94        0
delay unit, stage 2    coarse code and residual registered from the rows            30        0
lane, stage A          ``r x F`` in carry-save from 0, r, 2r and 3r                 48        0
lane, stage B          the product's carry add, the point step, weight recoding     55        0
lane, stage C          new: ``base + w x step`` plus the residual phase, rounded    36        +1
=====================  ===========================================================  ========  =========

``3r`` is formed once per element with the held registers. The stage 0 copy
lives in the delay unit, so a ``CAL_READ`` keeps its cycle count to the
spine and to the response. The delay unit gains 134 flip-flops and each lane
81. Every added register loads under the gate of its stage's valid tag: the
delay unit's new ``u_calibration_gate`` opens on the calibration word's tag
and its ``u_delay_gate`` on the products' tag (which replaces
``u_sum_gate``), and a lane's gate also opens while its new stage is valid.
No stage is added behind the code-store read or on the code-store write.

Refresh. The two added cycles make a refresh 375 cycles at six lanes in the
workload run (373 at 1.2 GHz, 405 allowed), and 539 at four lanes (576
allowed).

Readout and its output buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rdo_ready`` goes only to flip-flops next to its pin: seven copies, one for
the buffer and one each for ``rdo_valid``, ``rdo_addr`` and the four 16-bit
groups of ``rdo_data``. A beat is still taken on ``rdo_valid`` and
``rdo_ready`` at the edge, but the readout learns of the take from the
registered ready one edge later. Entries 0 and 1 of the buffer are the
output registers, holding the beat shown before the last edge and the beat
after it, with their beat numbers. Each group of pins shows entry 1 where
the beat shown before the last edge was taken at that edge (the beat was on
the pins and its ready copy is high), and entry 0 otherwise. The buffer pops
at the edge after a take. Data and address are zero while ``rdo_valid`` is
low, and ``rdo_valid`` is low in reset, as before.

The buffer has as many entries as its credit loop is long. A read issued at
edge ``e`` is in the buffer at ``e + 1``, can be taken at ``e + 2``, is
popped at ``e + 3``, and the entry can be read into again at ``e + 4``. That
is release 1.2's three cycles plus one for the registered ready, so the
grade's buffer has four entries and issues a read while buffered and
in-flight beats number fewer than four. With ``rdo_ready`` held high a
stream takes 256 consecutive cycles, and its first beat comes two cycles
later than at 1.2 GHz, as the refresh's response does. Each register added between the code-store address
and the acceptance that the readout sees would add an entry, which is why
no stage is added behind the code-store read.

``finish`` (last beat taken) is known one edge after the take, so
``spo_busy`` falls one cycle later than at 1.2 GHz and the top's
``streaming`` and ``armed`` follow a cycle later, at edge ``t + 4`` after
the edge ``t`` that takes the last beat. ``STATUS``, the strobe gate and the
``BUSY`` check show this. ``armed`` still waits for all eight streams, and
the locked bench passes.

Command and response links
~~~~~~~~~~~~~~~~~~~~~~~~~~

``rsp_ready`` goes only to six flip-flops next to its pin, for
``rsp_valid``, each 16-bit half of ``rsp_data``, the link release, and the
current and next registers. The link has the readout's two-register select.
The current register holds the word shown before the last edge and the next
register the word after it, and the pins show the next register where the
shown word was taken at the last edge. Words move on, and the response
buffer shifts, at the edge after a take. A response loads its header into
the current register and its first payload word into the next one at the
following edge, before the header can be taken, so words still go back to
back. The link is released at the edge after the last word's take, and
``cmd_ready`` rises already in the cycle between, as at 1.2 GHz.

``cmd_valid`` drives one gate, the take (``cmd_valid`` and ``cmd_ready``),
which loads four registers: the link's ready, the header flag, the
last-word flag and the word register's valid. The last-word flag is a
register that says the next payload word is the last, set at a header from
its length field (``L = 1``) and at a payload word from the word count. Only
a header's own length field (``L = 0``) comes straight from ``cmd_data``, so
a header-only packet still ends at its header. The word count loads one edge
after the take, from the word register. Splitting the take's loads into
copied registers was tried first and doubled the take's fanout, so the
command side has no copies.

Equivalence with the 1.2 GHz forms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the delay unit, the lane, the readout and the command decoder have
```ifdef TTD_FAST`` text, and every other unit is the same RTL in both
grades. Each of the four gains registers (the delay unit 134 flip-flops, each
lane 81, the readout a buffer entry and its ready copies, the decoder its
``rsp_ready`` copies and registered take), and its later stages hold
different values in a given cycle than at 1.2 GHz. Their registers
therefore do not pair one to one with the 1.2 GHz forms, so no equivalence
run is made between the grades' units, and the locked bench, at the grade's
period, stands for them. Sign-off still proves each level's netlist against
its own RTL.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade is laid out by the 1.2 GHz flows with its own constraints, and
three settings of its own, all off at 1.2 GHz:

- Repair keeps to RVT and LVT at both levels. The only SLVT cells are the
  partition's readout output buffers.
- The flops of the spine's two stations are dealt out to all eight scan
  chains ahead of the top's west flops, so each chain's return from
  ``u_part7`` stops half way along the spine. A direct return crosses about
  880 um of spine, which at 714.3 ps missed setup in ``func``.
- The scan enable's leaf groups within 60 um keep the buffer and net they
  get after placement, since later repairs had merged groups beyond the
  cells' 320 ps slew limit.

The partition's outline is release 1.0's, sized for 54% at RTL freeze. The
grade's stages add about 700 flip-flops to release 1.2's netlist, and the
floorplan checks hold the grade's partition to 54% +- 3% (release 1.2: 50%).

Change 4 (release 2.1): spare cells
-----------------------------------

A block that is built again and again changes after its masks are made, and
the cheapest change is one in metal alone, made with cells that the base
layers already hold. Release 2.0 has no such cells. Release 2.1 is therefore
the 1.4 GHz grade laid out again with spare cells in both levels, as a new
base for metal-only changes. Its RTL, constraints, port budgets, clock,
modes, ports, pins, port prefixes and outlines are those of release 2.0, and
every target of the grade holds as it stands (period, port budgets,
insertion, skew, SLVT, IR drop, the power goals of 17.5 and 150 mW,
utilization, a refresh of at most 405 cycles at six lanes, and a strobe of
exactly 4 cycles). The 1.2 GHz levels are not laid out again, and ``make
check-release-1.2`` holds their netlists and the partition's DEF to
release 1.2's.

=======  ========================  ===================  ==============================================
release  sign-off level            module               built from
=======  ========================  ===================  ==============================================
2.1      ``ttd_partition_fast``    ``ttd_partition``    the grade's RTL, laid out again with spares
2.1      ``palila_ttd_fast``       ``palila_ttd``       the grade's RTL, against the new partition
2.2      ``palila_ttd_fast_eco2``  ``palila_ttd``       release 2.1's routed top, in metal alone
=======  ========================  ===================  ==============================================

Release 2.1 is signed off as release 2.0 was. The grade's rebudget is done
again only if a port's slack in the first flat run asks for it. The release
is one clean ``make signoff`` with the release bars and the lock in place
from its start, and it needs SIGNOFF PASS at all five levels and every own
check of both grades passing, with release 1.2's listed view comparison
aside.

Spare group
~~~~~~~~~~~

Every group holds the same 14 RVT cells, its own tie cell among them.

=================  ============  =====  ==================
cell               master        count  names
=================  ============  =====  ==================
inverter           ``INVx1``     2      ``inv0``, ``inv1``
2-input NAND       ``NAND2x1``   2      ``nand0``, ``nand1``
2-input NOR        ``NOR2x1``    2      ``nor0``, ``nor1``
2-input AND        ``AND2x2``    1      ``and``
2-input OR         ``OR2x2``     1      ``or``
AND-OR-invert      ``AOI22x1``   1      ``aoi22``
OR-AND-invert      ``OAI22x1``   1      ``oai22``
exclusive OR       ``XOR2x2``    1      ``xor``
buffer             ``BUFx4``     1      ``buf``
scan flip-flop     ``SDFHx1``    1      ``flop``
tie low            ``TIELOx1``   1      ``tie``
=================  ============  =====  ==================

The group's tie drives every gate input and the flop's D. Gate outputs are
left open. Each cell is named ``spare_<group>_<cell>``, with the groups
numbered from 0 in each level (``spare_12_nand1`` is the second NAND of group
12), so that an ECO script and a frozen list can name the cells.

The mix has a non-inverting AND and OR because the decode of a change is
mostly AND terms. Built from NAND and inverter pairs, they would take twice
the cells and twice the stages (DR-27).

No cell of the mix is an ``xp`` size, which the layout's repairs never use
either. A group with its flop takes 5.83 um of one row (1.57 um2), and 4.48
um without it.

Count and spread
~~~~~~~~~~~~~~~~

A change needs gates near the logic that it changes, so the groups follow
the logic cells as global placement leaves them. Logic cells here are the
placed standard cells that are not fixed, without taps, fill, macros and
partitions. The number of groups is one per 500 of the cells that release
2.0's layouts hold, since repair adds about a fifth to the cells that global
placement has: 40 in the partition (20,027 cells) and 19 at the top (9,354
of its own). The logic cells are split in two across the longer side of
their spread, in proportion to the groups that each half gets, until every
part has one group, which goes to the logic cell nearest the middle of its
part. Two floors apply on top of this:

- At least 1% of the level's cells are spares, counted at 13 cells a group.
- In the partition, every 30 um x 30 um tile of the core that holds logic
  cells holds a group. At the top, every 60 um of spine holds a group. Where
  a tile has none, a group is added at its logic cell nearest the middle of
  its logic cells, and where a spine segment has none, one is added at the
  segment's middle.

Groups stay out of the macro halos, the north port-buffer rows and the
channels, because they go where logic cells stand.

Partition. Forty groups give about 560 spare cells, near 2.8% of the level.
The 1% floor alone would ask for about 15 groups. The 30 um grid alone would
give about 9 groups over the roughly 7,950 um2 of the core that cells
cover, about 126 cells or 0.6%, which is why the grid is only a floor
(DR-29). Forty groups take about 63 um2, 0.6% of the 10,481 um2 core, so
utilization stays within 54% +- 3% in the fixed outline.

Top. At the top, nearly all the logic that global placement sees is in the
west region, since the other cells are fenced there, so the 19 groups by
density fall in the west end and the decoder area, where the top's control
logic lies and where a change of the command link or the status word needs
its gates. The spine adds its floor of one group per 60 um, about 15
segments. The 1% floor (about 7 groups) is below both. Spine groups stand
in the spine's southern rows, 14 um below the partitions' edge, away from
the rows under the partitions' pins, where global routing is tightest, and
at least 1.5 um off the rows that the clock trunk, its root and its taps
take later, since a fixed spare there would push a trunk buffer off its
place.

Insertion and placement
~~~~~~~~~~~~~~~~~~~~~~~

A scripted step inserts the groups right after global placement and before
the scan chains are stitched. Each group is put down as one run of cells on
the row at its centre, and the detailed placer legalizes the spares with the
rest. After legalization every spare is fixed (placement status ``FIRM``),
so that later repair, the clock tree and the router leave it where it is.
The gates and ties are ``dont_touch``. The flop is not, because the clock
tree builder must be free to drive its clock pin.

Spare flop. It is a scan flop with D tied low. Its clock pin goes on the
level's clock net before the tree is built, so the tree drives it like every
other sink. Its scan enable goes on ``scan_en``, whose buffer tree is built
after the chains. The chains are stitched by location and take the spare
flops with the rest, so the scan checks hold and a spare flop that a change
uses is already scanned (DR-28). A group with no other clock sink
within 50 um has no flop, so that no spare stretches the tree. At the top
these are the west end's groups, the group of the spine station and the
first spine group east of the west region. A spine floor group is moved
along its segment out of the 50 um reach of the station's registers where
it can be:
spare flops in the spine changed the station's chains and its clock tap's
sinks, and in the layouts where they did, a few spine nets came out some
400 ps slow after global routing.

What an ECO may change
~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO on this base may change the connections of spare cells and
of existing cells, and the wiring. It adds, removes, moves and resizes no
cell, fill included. A spare gate that a change uses loses its tie. Gates
that a change leaves dead stay where they are, disconnected or tied.

Verification and power
~~~~~~~~~~~~~~~~~~~~~~

Spares are dead logic. Function, the equivalence of each netlist with the
grade's RTL, mutants and coverage are the same as in release 2.0, and the
locked bench runs unchanged. The spares' leakage, and the clock power of the
spare flops, count against the grade's power goals.

Change 5 (release 2.2): dropped strobes since the last status read
-------------------------------------------------------------------

Up to release 2.1 ``dropped_strobes`` counts from reset and saturates at 255,
so once 255 strobes have been dropped software can't tell whether another
one was. From release 2.2 the count restarts at every ``STATUS`` answered
``OK``, and each ``STATUS`` reports the strobes dropped since the one
before. We make the change as ECO 2, the first change in metal alone on
release 2.1's base. Only ``palila_ttd_fast_eco2`` has it. The 1.2 GHz
levels and release 2.1 keep the count from reset.

Dropped count
~~~~~~~~~~~~~

The load edge of a ``STATUS`` is the edge at which the decoder loads the
payload of a ``STATUS`` answered ``OK`` into the response buffer. The count
changes as follows:

- At a load edge the count becomes 1 if a strobe is dropped at that edge,
  and 0 otherwise.
- At every other edge a dropped strobe adds one, and the count stops at 255,
  as before.
- The payload carries the count as it stood before the load edge.

Each dropped strobe is therefore reported by exactly one ``STATUS``
response while fewer than 255 fall between two reads. A payload of 255
means 255 or more.

By edge numbers, a ``STATUS`` answered ``OK`` whose header is taken at edge
``h`` is loaded at edge ``h + 2``, whatever ``rsp_ready`` does, because the
decoder takes no header while a response is still on the link. A strobe taken by its
input register at edge ``n`` and dropped is counted at edge ``n + 1``. Unless
the count saturates first, it is reported by the first ``STATUS`` answered
``OK`` whose header is taken at an edge ``h >= n``.

Cases:

- A strobe taken at ``h + 1`` is dropped at the load edge itself. It is not
  in that payload, and the count is 1 after the edge.
- A ``STATUS`` held on the link by ``rsp_ready`` keeps the payload it was
  loaded with. Strobes dropped while it waits count toward the next read.
- A ``STATUS`` answered with a nonzero code (``MALFORMED`` or
  ``BAD_ADDRESS``) has no payload and leaves the count.
- ``BEAM_READ`` and ``SUBBAND_READ`` leave the count, although they load the
  same response word at the same point of the command. The clear must decode
  ``STATUS`` itself. ``CAL_READ`` and every other command leave it too.
- With 255 or more drops between two reads the count stops at 255, the next
  ``STATUS`` reports 255, and the count restarts at its load edge.
- Reset clears the count, as before.

Nothing else changes at any port. The other status bits, the response
header and every cycle of the links are those of release 2.1.

Sources
~~~~~~~

The RTL, bench, model and vector changes of ECO 2 are patches in ``eco2/``.
They are written against the sources with release 1.1's patches applied,
because those rewrite the same lines, and make applies them after release
1.1's to a copy of their own. Only ``palila_ttd_fast_eco2`` and its bench
use that copy. The copy that release 1.1's patches make also builds the
1.2 GHz ECO level and the grade's top, so a patch of ECO 2 among them would
reach release 2.1 and release 1.2 (DR-25).

Layout
~~~~~~

The ECO starts from release 2.1's routed top and uses spare cells and wiring
alone. Every cell of release 2.1, fill included, keeps its master, place and
orientation.

- The change is mapped onto the spare gates of the west end. The decode of a
  ``STATUS`` answered ``OK`` reads the decoder's ``state_q``, ``code_q`` and
  ``opcode_q`` registers, and the dropped strobe at the load edge reads
  ``top_rst_n``, ``strobe_q`` and ``armed_q``. Every register is an SDFH,
  whose QN gives its complement to the first gate.

  =============  ===========================================================
  count bits     next state
  =============  ===========================================================
  1 to 7         ``d_old & ~status_load``, one AND2 a bit
  0              ``status_load ? top_rst_n & strobe_q & ~armed_q : d_old``,
                 an AOI22 and an inverter
  =============  ===========================================================

  ``d_old`` is release 2.1's next state, its synchronous reset included. The
  decode takes four NAND2, three NOR2 and an AND2 and NAND2 pair for
  ``status_load`` and its complement, and the drop a NOR2 and an AND2: 20
  spares in all. A gate goes to the free spare nearest the cells that it
  connects, and a count bit's gate goes beside the gate that drives
  ``d_old``, so that the spare drives the wire to the flop.
- Every net whose pins changed loses its wires. Only those nets are routed,
  on M2 to M4, in a scratch design read from the patched DEF in which every
  other net is special wiring that draws its shapes exactly. Their new wires
  are spliced into the patched DEF, so no wire of the clock trunk or of any
  other net can move, and the DEF is checked to differ from release 2.1's
  in the changed nets alone (DR-26).

The spare assignment is rehearsed on release 2.1's placed top and timed at
SS before release 2.1's release run. If it misses timing there, the base's
spare density is changed, not the function of the ECO (DR-27).

Sign-off
~~~~~~~~

``palila_ttd_fast_eco2`` includes the locked limits of ``palila_ttd_fast``,
as ``palila_ttd_eco1`` includes those of the 1.2 GHz top, and every target of
the grade holds. Its partition is release 2.1's, unchanged.

- ``files.synth`` is the patched RTL synthesized again, so that sign-off's
  equivalence and RTL checks prove the change.
- The frozen check compares the ECO with release 2.1's routed top. It keeps
  ports, pins, pin order, outline, base layers and clock tree, and its
  layers hold every layer that the changed nets don't use, V4 to M9.
- The clock report is run on release 2.1's top and on the ECO, as for ECO 1.
  Every partition ``clk`` pin and the top's mean arrival must agree within
  2 ps.
- The GDS of releases 2.1 and 2.2 are compared layer by layer, which gives
  the masks that the change needs.
- Flat timing runs at all eight placements in both modes.

The patched bench, model and vectors gain these cases: a drop at the load
edge, two reads with drops between them, a read held under ``rsp_ready``
backpressure while strobes are dropped, a ``STATUS`` answered ``MALFORMED``
between drops, beam and subband reads between drops, and saturation between
reads. The locked bench keeps running unchanged on release 2.1.

Release 2.2 is the release run of release 2.1 with the ECO level added, six
levels in all.
