Palila-TTD design review
========================

The plan was reviewed before design work from the requirements and the plan
alone, by reviewers who had no part in it. They worked concrete cases through
it and reported only faults they could show. A second reading of the plan
later added DR-7, which changed the architecture of the readout, and that
change was reviewed in the same way. Release 1.1, which adds the beam entries
to the status word as an ECO of the released top, got the same review as the
plan and added DR-8 to DR-12. Release 1.2, the low-power partition, added
DR-13 to DR-19 in the same way, and release 2.0, the 1.4 GHz grade, added
DR-20 to DR-24. Releases 2.1 and 2.2, the spare cells and the first change in
metal alone, added DR-25 to DR-29. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.

=====  ===========================================  ========  ===============================================  ==============================================
id     failing case                                 severity  fix                                              covered by
=====  ===========================================  ========  ===============================================  ==============================================
DR-1   Lanes read subband ``(cycle - 2k) mod 16``   high      Every ring entry carries its 4-bit index. Lanes  Bench run ``dr1``: refreshes back to back
       from a fixed tap, which holds only if the              place codes by it and writes match on it, so     without reset, different subband tables and a
       ring starts each refresh at phase 0. At                the ring's phase never matters.                  subband write between, every code compared
       four lanes it ends 6 entries on, so a                                                                   with the model.
       second refresh without reset uses another
       subband's frequency for every code.
DR-2   The lane clock gate was enabled only while   high      Enable also while any pipeline, assembly or      Bench run ``dr2`` (last element of every
       the lane held an element. Element 127's                write stage is valid and during reset. Valid     lane, a reset in mid-refresh) and the gate-level
       codes leave the pipeline after that, so                and write-request flip-flops stay on the free    runs from random start states.
       the last word of every lane is stale, done             clock.
       may never come, and reset never reaches
       the gated flip-flops.
DR-3   Point ``p = 7`` asked for a point 8 and      high      The difference is taken modulo one turn as a     Bench run ``dr3``: ``p = 7`` with every weight,
       wrapped to ``P[0]``. Plain subtraction made            signed 10-bit value, and point 7 takes ``P[7]``  and neighbouring points on either side of zero,
       ``P[3] = 1000``, ``P[4] = 30`` at half                 alone.                                           against the model. The model's self-test holds
       weight give 515 instead of 3.                                                                           both numbers of the failing case.
DR-4   ``rdo_bank`` came straight from the bank     medium    Each beat carries its bank in ``rdo_addr``,      Bench run ``dr4``: ``rdo_ready`` held low for
       select, so a switch under a held beat                  stable while ``rdo_valid`` is high. Since DR-7   long stretches, an assertion that held beats
       labelled bank B's word as bank A's.                    no switch can happen during a stream at all.     do not change, and the bank of every beat.
DR-5   A 2-entry readout buffer with ``rdo_ready``  medium    A 3-entry buffer, which sustains one beat per    Bench run ``dr5`` and the workload: 256 beats in
       off the address path gives 2/3 beat per                cycle.                                           256 cycles with ``rdo_ready`` high.
       cycle, about 386 cycles a stream.
DR-6   The clock trunk to the partition pins is     high      LVT trunk buffers on M6 with a double-spacing    The project's own flat clock script
       about 806 um. RVT buffers on M6 at SS give             rule, 350 ps trunk and 190 ps inside the         (``make clock-report``): insertion at every flop
       410 to 440 ps of trunk, and the gated lane             partition. Double width is not in the kit's      at SS and skew at every corner, across the top
       flip-flops land at 610 to 640 ps, over the             table of M6 and M7 widths, so the trunk keeps    and all eight partitions.
       595 ps limit.                                          the minimum width.
DR-7   The switch instant came at least 256         high      The partition streams the shadow bank right      Bench: every run that strobes checks, at each
       cycles before the tiles had the new codes.             after its refresh. The top sets ``armed`` only   ``rdo_bank`` change, that a tile model holding a
       ``rdo_bank`` changed at cycle 4 after the              when all eight streams have been accepted,       copy per bank already has every word of the new
       strobe and only then did the stream of the             reports it apart from refresh done (status bit   beam. Run ``strobe`` checks that a strobe
       new bank start, so element 127 kept the old            ``streaming``), and answers a ``REFRESH`` with   during a stream is dropped, and run ``errors``
       beam for about 213 ns, longer under                    ``BUSY`` until then. Tiles keep a copy per       that a ``REFRESH`` then gets ``BUSY``.
       backpressure.                                          bank.
DR-8   The response buffer's registers load on      high      Only the new registers' cones and the changed    ECO sign-off, electrical and timing checks.
       ``buffer_shift``, a function of                        status inputs of the read multiplexer are        The ECO's logic step stops on a new cell pin
       ``rsp_valid`` and ``rsp_ready``. If the ECO            copied. The copy stops at the first net that     on a port net.
       copied their complete input cone from the              the database holds with the same function and
       patched netlist, new gates would hang on               support, found by simulating both netlists, and
       the ``rsp_ready`` net between the pin and              a net ahead of a port buffer is never taken.
       its port buffer. The port would fail the
       electrical check as unbuffered, and its 375
       ps input path would change.
DR-9   The top's final database is saved after      high      The ECO starts from the routed database before   ECO sign-off, routing, placement and frozen
       extraction and no longer holds the router's            extraction (or the final DEF with the LEFs),     checks.
       patches, and fillers occupy every free                 which is also the start of the frozen
       site. Rerouting only the changed nets from             comparison. Fillers are removed first and put
       there fails on the unpatched nets, and once            back last.
       the unchanged cells are locked the new
       cells have nowhere to go.
DR-10  The frozen comparison of the clock tree      low       The frozen table keeps ports, pins, pin order,   The clock compare in make signoff (own-checks-
       looks at clock cells, their places and                 outline, placement and clock tree, and excepts   eco1), on the clock reports of both tops at
       their sinks, never at wires, and the router            only the new registers and the removed gates,    SS.
       may move wires next to the trunk. It also              each with its reason. The clock report is run
       reports the new flip-flops as added sinks              before and after the ECO and must show the
       and the removed gates as removed cells.                partition pins' arrivals and the top's mean
                                                              arrival unchanged within the tolerance that the
                                                              specification sets.
DR-11  The change left bit 28 undefined, so the     low       Bits 31:28 read as zero.                         Every STATUS word in all twelve bench runs of
       testbench had nothing to check it against.                                                              the ECO compared in full with the model.
DR-12  Slot 3 holds ``u = a`` and is refreshed and  low       No stale flag is added. The interface notes      Bench run strobe (seed 9), case with a
       armed. A ``BEAM_WRITE`` then puts ``u = b``            state that each entry names the slot as it was   BEAM_WRITE to the refreshed slot and a
       into slot 3, and a strobe sets                         at its refresh's start, and that software        SUBBAND_WRITE before the strobe, checked
       ``active_entry`` to 3. A ``BEAM_READ`` of              reusing a slot must track this itself.           against the model.
       slot 3 returns ``b``, but the array steers
       with ``a``.
DR-13  Gating the readout's entries and beat count  high      No gate enable depends on ``rdo_ready``. The     The view comparison at SS on ``rdo_ready``,
       by synthesis puts ``rdo_ready`` on a gate              entries and the beat count stay ungated, and     the gate enables' setup and hold in every
       enable, which needs 60 to 70 ps of setup at            only the read address is gated, from the         stage report, and both tops' sign-off and flat
       SS at a clock pin 40 to 60 ps early.                   refresh done and the read enable, both register  timing.
       ``rdo_ready`` into the entries is already              outputs.
       the top's worst path (+5.4 ps).
DR-14  ``views/`` can't be both the budget and the  high      Release 1.0's views are in ``budget/``, the      The partition's ``rebuilt`` check, ``check-
       rebuilt copy. Keeping release 1.0's views              top's layout reads them from there, and          partition-abstract``, and ``check-budget-
       there fails ``rebuilt`` and ``levels``, and            ``views/`` follows the new build. The floorplan  defs``, which compares both tops' routed DEFs
       the top's layout reads the build's views,              takes its pins from the budget's abstract.       with release 1.1's, with its bad input.
       so it would be laid out again.
DR-15  With the SRAMs enabled in 28% of their       high      The target stays at 15.0 mW. The lanes' load-    Sign-off's power at TT on the workload against
       cycles, gated SRAM clocks leave about 16.2             once registers get gates of their own on the     the goal in the partition's configuration,
       mW, and gating only the ring, calibration              free clock, one deep, and the delay unit's       beside the gating check's enabled and open
       store and readout saves under 1 mW.                    stages are gated by their valid tags.            shares.
DR-16  The partition's mutants sit at the bar with  high      No operand holds. Each register gate replaces    Sign-off's mutants on the new RTL before any
       the bench locked. A gate kept beside its               its multiplexer, and each SRAM gate sits inside  layout, with every survivor on a gating line
       hold multiplexer, or an operand hold, gives            its wrapper on the chip enable.                  read (record *Release 1.2 design*).
       a mutant that changes only power.
DR-17  The clock tree stage stops when anything     low       The stage allows exactly the gate of the SRAM's  The stage itself, and ``sram-clocks-bad-
       but a buffer lies between an SRAM clock pin            own wrapper, and still rejects any other gate.   input``: an SRAM on a lane gate and an SRAM on
       and the clock port, so it rejects the SRAM                                                              the free tree both fail.
       gates.
DR-18  The view comparison checked setup only,      low       The FF views are compared too: no clock-to-      ``compare-views`` and its bad inputs, and flat
       while the top is frozen with +14.8 ps of               output delay shorter and no hold time larger     hold timing at all eight placements.
       hold at FF. A later clock in the new                   than the budget's.
       partition at FF can fail hold with no
       repair at the top.
DR-19  A gating-intent check on the RTL bench sees  low       The check runs on the final netlist's workload   ``gating-check`` and ``gating-check-bad-
       no gate that synthesis inserts.                        run, and a netlist with one gate forced open     input`` in make signoff.
                                                              must fail it.
DR-20  A registered rdo_ready can't tell which      high      A beat is taken on valid and ready at the edge.  Bench runs backpressure and dr4 on the grade's
       beats were taken. With ready low at one                The readout holds the current and the next beat  RTL and netlists, and flat timing of rdo<i>_*
       edge and high at the next, a buffer that               in two output registers, and the registered      at all eight placements.
       pops on the registered ready shows the                 ready selects one of them an edge later. The
       taken beat again, and the tile takes it                ready flop is copied per output group, and the
       twice.                                                 select is budgeted on the output side.
DR-21  Three buffer entries sustain a beat per      high      The buffer has as many entries as its credit     The workload run's 256-cycle stream check on
       cycle only while each beat holds its credit            loop is long: three, plus one for the            the grade's RTL and netlists.
       for three cycles. With the registered ready            registered ready, plus one for each register
       the loop is four cycles, and one more stage            between the code-store address and the
       behind the code-store read makes it five,              acceptance. No stage is added behind the code-
       so a stream takes longer than 256 cycles.              store read.
DR-22  The top's port paths lose 66 ps each at      high      rsp_ready goes to a register with the readout's  The grade's top in its first 714.3 ps layout
       714.3 ps, and the bench fixes their cycles.            two-register select. cmd_valid drives one gate   and at sign-off, flat timing, and the bench's
       cmd_valid into the word count and rsp_ready            that loads four registers, without copies, and   command and response runs.
       into the response buffer miss by about 40              the last-word flag comes from registered state.
       to 60 ps, and nothing planned for the                  Later clock taps may be used within the skew
       partition reaches them.                                limit.
DR-23  Five levels take about four hours in one     high      The new levels' rows are recorded one level at   The release run's record check at all five
       make signoff, and the new levels have no               a time on the working build, the two grades'     levels.
       rows in runs/signoff.csv. A recording run              layouts may be built side by side, and the
       and then a release run do not fit in one               release run starts early in a session.
       session.
DR-24  The lock adds the grade's two limits files   low       An older release is rebuilt after those files    The lock check on a checkout of f2fbd8b with
       and release 1.1's bench and vector patches.            are taken from main into its checkout. No older  the files added.
       Older release commits lack some of them, so            configuration reads them, and its own locked
       their sign-off fails the lock check.                   files are unchanged.
DR-25  ECO 1's make rule applies every patch in     high      ECO 2's patches are in ``eco2/``, written        ``check-release-1.2``, and the locked bench on
       ``eco/`` to one copy, which builds both                against the sources with release 1.1's patches   release 2.1's netlists, in make signoff.
       ``palila_ttd_eco1``, held to release 1.2 by            applied. Make applies them after release 1.1's
       sha256, and the grade's top. A patch of                to a copy of their own, which only
       ECO 2 there puts the clear into                        ``palila_ttd_fast_eco2`` and its bench use.
       release 2.1, so the locked bench fails
       after its first ``STATUS`` and ECO 2's
       equivalence has nothing to prove. A patch
       against the plain sources does not apply
       after release 1.1's, which rewrite the same
       lines.
DR-26  The frozen check's clock tree is the tree's  high      Only the changed nets are routed, and every      The ECO level's frozen check, the clock
       cells, places and sinks, never its wires.              other net is held as special wiring from         compare in ``own-checks-eco2``, and
       ECO 1's detailed route rerouted 471 nets               release 2.1's DEF. The frozen layers hold every  ``gds-layers-eco2``, the layer-by-layer
       for 112 changed ones, and the top's trunk              layer that the changed nets don't use, and       comparison of the GDS of 2.1 and 2.2.
       is balanced by hand (1.8 um of asymmetry               ECO 1's clock compare is kept (every partition
       cost 7 ps). An ECO route that moves trunk              ``clk`` pin and the top's mean arrival within
       wires shifts the partition ``clk`` pins                2 ps).
       while every frozen item passes, and the
       changed masks are whatever the router left.
DR-27  The clear needs a decode of its own for a    high      Groups follow the logic, about one per 500       The record's spare count per region and the
       ``STATUS`` load, because the load enable is            logic cells by density, so the west end and the  largest distance from a logic cell to a group,
       shared with the beam and subband reads,                decoder area hold most of the top's groups, and  the rehearsal's timing, and the ECO level's
       then seven AND terms with the inverted                 the mix gains a non-inverting AND and OR.        sign-off timing and flat timing
       clear and a multiplexer on bit 0, about 22             ECO 2's spare assignment is rehearsed on         (``make eco2-rehearsal``,
       mostly inverting cells. One group per 60 um            release 2.1's placed top and timed at SS before  ``own-checks-eco2``).
       gave the 24 um west region two groups. The             release 2.1's release run.
       rest lay about 140 um away on drive-1
       spares, about 100 ps a leg at SS.
DR-28  The scan shift check fails when the netlist  high      The spare flop is a scan flop with D tied low,   ``scan-shift-fast`` through every chain of
       holds more flops than its chains, and the              its clock on the tree and its scan enable on     both levels, and
       placed floorplan check fails on a plain                the tree of ``scan_en``, stitched into a chain   ``check-floorplan-placed-fast``, on
       flop, a scan flop on no chain, or a scan               by location. A group with no other clock sink    release 2.1's layouts.
       enable not driven from ``scan_en``. Spare              within 50 um has no flop.
       flops with no scan connection fail all
       three at both levels.
DR-29  About 7,950 um2 of the partition's           high      The count follows the logic, about one group     The record's spare count and share at each
       10,481 um2 core is cell area. One group per            per 500 logic cells (about 40 groups), with 1%   level, and the partition utilization that
       30 um x 30 um gives about 9 groups, some               of the cells as a floor and the area grid as a   ``check-top-floorplan`` reports on the grade's
       108 cells of the first mix, 0.54% of 20,027            second floor, within the 54% +- 3% utilization.  top in ``own-checks-fast``.
       cells.
=====  ===========================================  ========  ===============================================  ==============================================

Checked and found sound: the refresh length at two to six lanes (about 1,048,
714, 540, 446 and 384 cycles against 1,088, 747, 576, 474 and 405), the strobe
latency of 4 cycles in all eight partitions, the code-store write slots, the
partition area at 54% (about 2,940 um2 for cells), macro fit and pin access,
pin counts on every edge, spine wiring (about 300 wires against about 550
tracks), the spine hop timing, the port budgets after uncertainty, the SRAM
read into the delay unit and the readout, and the split of the IR-drop limit.
