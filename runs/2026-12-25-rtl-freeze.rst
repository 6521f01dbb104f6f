RTL freeze and the partition outline
====================================

The RTL is frozen at commit 04dd15f. From here on an RTL change needs a reason
from a report, a review or a failing test, and its commit names it.

The last changes before the freeze came from the runs: the readout port now
idles as soon as the reset reaches the partition (the bench's reset run saw
a beat taken in that cycle), and the code slots and calibration beats are
written at constant indices (the mutant check could not run on the RTL as
Yosys writes a variable part-select). The lane count is six, from the cell
counts in the record of the first synthesis.

Coverage of the RTL over all bench runs, as sign-off counts it:

=========  =====  ========
level      lines  branches
=========  =====  ========
partition  100%   100%
top        100%   100%
=========  =====  ========

No exclusion was needed.

Outline
-------

The partition outline sets the utilization (cells, taps and macros over the
core) at 54%. The first outline of about 92 x 102 um placed at 62.7%. At
100 x 109 um the placed partition read 54.0% and the routed one 55.0%, since
the clock tree, port buffers and hold repair add about one point. The outline
is therefore 102 x 109 um as set (101.952 x 108.000 um on the grid), which
placed at 52.8% and routed at 53.8% in the clean rebuild of 97ab5c6. The die follows from the partition: eight partitions, seven
channels of at most 12 um, and the west region give the die its width.

=================  ===============  =============  ============
outline (die)      core             placed         routed
=================  ===============  =============  ============
92 x 102 um        91.1 x 97.2 um   62.7%          not routed
100 x 109 um       99.1 x 103.7 um  54.0%          55.0%
102 x 109 um       101.1 x 103.7    52.8%          53.8%
=================  ===============  =============  ============
