First flat run and the rebudget
===============================

The first flat run (``make flat-timing``, layouts of commits 2e28515 and
c355099, sign-off's parasitics read under each instance) timed the top with
all eight partitions at SS and FF in both modes. Setup was met everywhere.
Hold at FF missed on one path in the four western partitions, from
``rdo<i>_ready`` into the readout buffer's first entry.

Worst port slack of each instance, before the rebudget:

========  ==============  =============  =============
instance  setup, SS func  hold, FF func  hold, FF shift
========  ==============  =============  =============
u_part0   +58.3 ps        -5.8 ps        -3.8 ps
u_part1   +57.5 ps        -5.0 ps        -3.0 ps
u_part2   +58.6 ps        -5.7 ps        -3.8 ps
u_part3   +57.1 ps        -4.4 ps        -2.5 ps
u_part4   +42.9 ps        +7.6 ps        +9.5 ps
u_part5   +42.8 ps        +7.7 ps        +9.6 ps
u_part6   +41.3 ps        +9.1 ps        +11.0 ps
u_part7   +25.8 ps        +9.8 ps        +11.8 ps
========  ==============  =============  =============

The western partitions see the trunk's later arrival, so their readout flops
are clocked after the top's mean, against which ``rdo<i>_ready`` is
budgeted with a minimum of 0. The partition alone had met that path with
its 10 ps hold margin, and flat timing with sign-off's extraction read it
about 7 ps worse than the flow's own, as the closing notes warn for blocks.

The rebudget keeps 20 ps of hold inside the partition on ``rdo_ready``
(``set_input_delay -min -20`` in both modes). Setup on that port had 41 ps
or more at SS, so the repair has room. The figures after the rebudget are in
the sign-off record of the run that rebuilt both levels with it.

The worst setup port path of u_part7 is the scan return to ``scan_out``
over about 870 um, which in func has the top's own 100 ps output budget.
