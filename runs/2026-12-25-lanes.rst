First synthesis and the choice of LANES
=======================================

The partition was synthesized at every accepted lane count, at the slow
corner with RVT and LVT cells, registers kept and the lane clock gates kept
(``make synth-partition SYN_LANES=N``, commit 380c973 with the top of
c41e45a). The counts are before the scan swap and placement repair.

=====  ==========  =====================  ======  ==========================  ==================
LANES  all cells   without buffers, ties  flops   synthesis layout estimate   ideal-clock worst
=====  ==========  =====================  ======  ==========================  ==================
2      10,086      10,077                 2,490   met, 2 ps spare             -14.9 ps
3      12,336      12,327                 3,014   met, 4 ps spare             -20.5 ps
4      14,482      14,473                 3,538   met, 8 ps spare             -47.0 ps
5      17,070      17,061                 4,062   met, 1 ps spare             -31.4 ps
6      19,276      19,267                 4,586   met, 9 ps spare             -38.4 ps
=====  ==========  =====================  ======  ==========================  ==================

The plan expects about 24,000 cells per partition at four lanes. We measured
14,482, so the plan's estimate of the lane and its word registers was high.
No lane count reaches 24,000, and six lanes comes nearest, so the built value
is 6. The scan swap and timing repair usually add 8 to 24% in this kit, which
would bring six lanes to about 21,000 to 24,000 cells after layout. Nothing
was added to the design to reach a size.

At six lanes a refresh needs about 384 cycles against the 405 that the
requirement gives for six lanes, and the four-lane requirement of 576 cycles
stays met as well. The top's own logic synthesized to 4,665 cells against
the planned 10,000, for the same reason.

The worst ideal-clock path at four lanes ran from the beam register to the
delay unit's upper product (``beam_u`` to ``u_delay_unit.xu_high``), which
placement repair is expected to recover. Placed timing is in the placement
record.
