Palila-TTD design review
========================

The plan was reviewed before design work from the requirements and the plan
alone, by reviewers who had no part in it. They worked concrete cases through
it and reported only faults they could show. A second reading of the plan
later added DR-7, which changed the architecture of the readout, and that
change was reviewed in the same way. Release 1.1, which adds the beam entries
to the status word as an ECO of the released top, got the same review as the
plan and added DR-8 to DR-12. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it.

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
=====  ===========================================  ========  ===============================================  ==============================================

Checked and found sound: the refresh length at two to six lanes (about 1,048,
714, 540, 446 and 384 cycles against 1,088, 747, 576, 474 and 405), the strobe
latency of 4 cycles in all eight partitions, the code-store write slots, the
partition area at 54% (about 2,940 um2 for cells), macro fit and pin access,
pin counts on every edge, spine wiring (about 300 wires against about 550
tracks), the spine hop timing, the port budgets after uncertainty, the SRAM
read into the delay unit and the readout, and the split of the IR-drop limit.
