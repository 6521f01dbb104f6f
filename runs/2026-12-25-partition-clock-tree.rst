Partition clock tree and the SRAM clock pins
============================================

The first clock tree of the partition was built from the placed database
(die 99.954 x 108 um, 54% utilization) with LVT buffers (``BUFx4`` to
``BUFx12f``), a slew aim of 60 ps at SS and clock wires estimated on M5. The
question was how to clock the four SRAMs. A tree builder that gives macros a
tree of their own clocks them far from their flops, and the known cure is to
take the SRAM clock pins off before the tree is built and hang them on the
register tree afterwards.

We tried both ways in a scratch session, each followed by setup and hold
repair at SS and FF with a 10 ps hold margin.

Hung by hand
------------

Each SRAM clock pin was taken off the clock net before the tree, and given a
buffer of its own afterwards, placed at the pin and fed from the net above
the nearest leaf buffer. The first try looked for the nearest leaf among all
buffers and hung the calibration SRAM ``u_cal_hi`` on a lane's gated branch,
which would stop its clock whenever the lane is idle. The search was then
held to the ungated tree, and the figures below are from that search.
Hanging each SRAM as a sibling of a leaf left bank B's buffer 55 um from the
leaf it copied, and hanging it one level higher loaded the upper tree nets
with two more buffers each. Both made the latest arrival later.

Left to the tree builder
------------------------

The tree builder kept the SRAM clock pins on the register tree, each on a
leaf buffer of its own (``CTS-0016`` shows four leaves of fanout 1), balanced
with the flops and the six lane clock gates.

Results
-------

Estimated parasitics after placement, before the port buffers were added.
Hold is that of the calibration SRAMs' write data at FF before repair, and
the latest register clock arrival is at SS with the 5% late derate.

=========================  ===========  ===========  =======  ==============  ============
try                        cal_hi hold  cal_lo hold  latest   after repair    hold buffers
=========================  ===========  ===========  =======  ==============  ============
hung as a sibling of leaf  -7.6 ps      -13.1 ps     237 ps   +23.1 / +10.1   647
hung one level higher      +6.2 ps      +4.9 ps      237 ps   not run
left to the tree builder   -8.1 ps      -20.0 ps     209 ps   +20.8 / +10.0   657
=========================  ===========  ===========  =======  ==============  ============

After repair the table gives setup at SS and hold at FF. The tree builder's
own tree reported ``Latency 188.3 - 199.4 ps, skew 11.1 ps, largest slew at a
register 58.9 ps``. The code-store SRAMs had 7 to 20 ps of hold to spare in
every try, and most hold buffers went onto scan inputs.

Decision
--------

Hanging the SRAMs by hand gained nothing after repair and made the tree
later, so the tree stage leaves the SRAM clock pins to the tree builder. It
then fails unless each SRAM clock pin is driven by a tree buffer. That check was
seen to fail on a placed database in which ``u_bank_a``'s clock pin had been
moved behind two inverters from the clock port.

Not checked here: the tree at the top level, and flat timing across the
partition pin.
