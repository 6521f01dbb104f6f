Partition from placement to GDS, and its first sign-off
=======================================================

The partition was taken from its placed database (``make place-partition``,
die 99.954 x 108 um, 54.0% utilization, setup +34.0 ps at SS with ideal
clocks) through the clock tree, global and detailed routing, fill, the ECO
stage and the final files (``make route-partition gds-partition
views-partition picture-partition THREADS=8``), and then signed off with
``signoff run signoff/ttd_partition.toml -j 8``.

Three faults of the first pass
------------------------------

- The fill stage stopped with ``[ERROR DPL-0050] No fillers found for LVTN``,
  because only RVT fillers were offered and timing repair leaves LVT and SLVT
  cells in the rows. Fillers of all three threshold flavours are now given.
- Placement had left every signal port without a buffer (``RSZ-9982 107
  output port(s) have no buffer``), which sign-off's electrical check does
  not accept. The tree stage now runs ``buffer_ports`` before the tree (57
  input and 117 output buffers). ``scan_en`` is held by case analysis and is
  skipped, and its loads are the buffers of its own tree.
- The ECO stage read ``worst hold -4.3 ps`` after extraction and ran a
  round, but the repair then warned ``EST-0328 no estimated parasitics`` and
  found no hold violation. The extraction had not reached the timer. Every
  stage after routing now writes the extraction to SPEF and reads it back,
  and the same database then read ``worst hold 9.8 ps``, so the ECO stage
  has nothing to mend.

The round that ran on estimates was legal and routed clean, so the ECO path
itself has been exercised once.

Stages
------

Each line is the stage's own report, both corners in one session. Up to
global routing the wires are estimated, and from detailed routing they are
extracted.

=========  ============  ==========  ========  ==========  ===========  ======
stage      setup at SS   hold at FF  overflow  DRC         utilization  time
=========  ============  ==========  ========  ==========  ===========  ======
6_cts      +18.9 ps      +10.0 ps                          55%          11 s
7_grt      +13.2 ps      +11.2 ps    0                     55%          6 s
8_drt      +17.7 ps      +9.8 ps               0 markers                5 s
10_eco     +17.7 ps      +9.8 ps               0 markers                3 s
=========  ============  ==========  ========  ==========  ===========  ======

The tree (``Latency 192.0 - 205.4 ps, skew 13.4 ps, largest slew at a
register 58.9 ps``) used 141 LVT buffers, and hold repair added 552 buffers
after the tree and 359 after global routing, most of them for the 10 ps hold
margin on scan inputs. The whole layout from placement to the views took
about 41 s on 8 threads.

Sign-off
--------

The first whole run took 10 minutes and ended ``SIGNOFF FAIL ttd_partition
(not signed off): 26 passed; failed: mutants, record``. Every layout, timing
and deck check passed.

=======================================  ==================================
figure                                   value
=======================================  ==================================
setup slack, func, SS / TT / FF          +25.4 / +191.6 / +227.6 ps
hold slack, func, SS / TT / FF           +22.6 / +15.4 / +9.7 ps
setup slack, shift, SS                   +6.55 ns
hold slack, shift, SS / TT / FF          +22.6 / +15.4 / +9.7 ps
clock arrival, SS / TT / FF              176 / 127 / 100 ps
clock skew                               14.2 ps
port register skew, SS                   7.2 ps (at most 41.7)
clock slew at TT                         39.7 ps (at most 60)
IR drop, VSS / VDD                       0.497 / 0.454% (at most 1)
power, workload at TT                    25.5 mW (SRAMs 18.5)
placed cells, utilization                21,232, 55.0%
router violations, DRC, LVS              0, 0 (13,227 stock markers), clean
=======================================  ==================================

Flow and sign-off agreed on hold at FF (9.8 and 9.7 ps), and sign-off read
setup 7.7 ps better than the flow. The two failures are outside the layout.
In the first run the mutant check's workload run failed with no mutant on
(``BENCH FAIL (24 mismatches)``, element words read back wrong on the RTL as
that check reads it), while the bench, gate simulation and the RTL
comparison passed. The record check needs a first row in
``runs/signoff.csv``.

A second whole run on the same layout (7.7 minutes), after the bench had
changed in the working tree, gave the same layout and timing figures and
``SIGNOFF FAIL ttd_partition (not signed off): 26 passed; failed: mutants;
open: record``. The workload run now passes with no mutant on, and the bench
catches ``24 of 30`` mutants over all modules against the 26 asked for
(control logic ``18 of 20``). Both misses stand in ``signoff/pending``, and
a third whole run (8.2 minutes) with those rows ended ``SIGNOFF OPEN
ttd_partition (not signed off): 26 passed; open: mutants, record``.

Not checked: flat timing with the top, and the views against the top's
tree.
