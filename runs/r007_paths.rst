=============================
R007 Worst paths, routed
=============================

The excerpts below come from ``make figures-paths`` (checks/power/worst_paths.tcl)
on R007's routed layout, with the sign-off run's own parasitics, OpenSTA, the
mode's constraints, propagated clocks and 5% OCV. Paths into or out of a
macro rest on its typical-only view and are estimates. Slacks are in ps.

1 Setup, func, SS
=================

The ten worst core_clk endpoints are given below. The reset pins' maximum
delay group (359.1 ps) and ctl_clk (231.9 ps) lie well above them.

===  ================================================  =====  ==========================
No.  Endpoint                                          Slack  Limited by
===  ================================================  =====  ==========================
1    u_front.u_expander.current_rest[30] D             96.5   select fanout, AND chain
2    u_front.u_expander.current_rest[26] D             96.6   select fanout, AND chain
3    u_back.g_context[1].u_context.reserved[0] D       100.7  arbitration logic, OCV
4    u_back.u_match_out.out_record[31] D               106.0  port budget, select tree
5    u_back.u_match_out.out_record[29] D               106.8  port budget, select tree
6    u_front.u_expander.current_rest[31] D             107.0  select fanout, AND chain
7    u_back.u_match_out.out_record[33] D               107.4  port budget, select tree
8    u_back.g_context[1].u_context.reserved[1] D       107.4  arbitration logic, OCV
9    u_front.u_cand_queue.count[4] D                   107.4  adder chain of the count
10   u_back.g_context[1].u_context.reserved[2] D       108.0  arbitration logic, OCV
===  ================================================  =====  ==========================

Paths 1, 2 and 6 start at the beat-vector buffer's read select, an SLVT flop
with 63 ps from clock to output, whose inverted copy drives 20 loads and then
14 through an INVx1 at 125 ps of slew. The expander's remaining-bits mask then
passes a chain of eleven AND and OR stages:

::

    376.2  read_select[14]/CLK   launch
    439.4  read_select[14]/QN    SDFHx1_ASAP7_75t_SL
    572.5  rebuffer2043/Y        INVx1_ASAP7_75t_L, 14 loads, 125 ps slew
    790.3  _2944_/Y              AND5x1, 3 loads
   1074.2  _3485_/Y              sixth AND stage
   1190.8  current_rest[30]/D, required 1287.3, slack 96.5

Next to try: a larger driver in place of the INVx1 that feeds 14 loads.

Paths 3, 8 and 10 run from context 0's fetch pointer through the back unit's
history arbitration, 18 cells deep, into context 1's reservation bits. The
launch clock at context 0 (373.2 ps, late) and the capture clock at context 1
(307.7 ps, early) share only the tree's first levels, so the 5% derates of
both branches count against the path. Paths 4, 5 and 7 start at
m_axis_tready, as the worst path of R006 did, whose budget of 500 ps is counted
from the mean register arrival; the output register's load condition (OA21)
and a buffer that drives 43 loads carry it to the record bits. Path 9 is the
candidate count, a chain of full adders from the confirm lanes' valid bits.

2 Setup, bist and shift, SS
===========================

=====  ================================================  =======  ==========================
Mode   Worst endpoint                                    Slack    Limited by
=====  ================================================  =======  ==========================
bist   u_front.u_expander.current_rest[30] D             96.5     as func path 1
shift  u_front.u_ingress.guard_end_q[3] SI (scan_clk)    4,787.4  half period of the lock-up
=====  ================================================  =======  ==========================

The bist mode times the same paths as func with the BIST select free, so its
worst path is func path 1. In shift the worst scan path ends behind a lock-up
latch, which leaves half of the 10 ns period.

3 Hold, func, FF
================

The five worst core_clk endpoints are given below. The worst ctl_clk hold
slack is 12.3 ps, at the second stage of the control reset synchronizer.

===  ================================================  =====  ==========================
No.  Endpoint                                          Slack  Limited by
===  ================================================  =====  ==========================
1    u_front.u_filter.u_hash1.u_macro addr_in[6]       8.5    macro hold time, skew
2    u_front.u_filter.u_hash1.u_macro addr_in[7]       8.8    macro hold time, skew
3    u_front.u_filter.u_hash3.u_macro addr_in[2]       10.7   macro hold time, skew
4    u_front.u_filter.u_hash3.u_macro addr_in[3]       10.8   macro hold time, skew
5    u_front.u_ingress.hist_data_q[11] SI              10.8   scan shift across units
===  ================================================  =====  ==========================

The first four are hash table addresses. The stage-1 hash register drives
the address select (INV, AO21) straight into the macro, whose typical-only
view asks 50 ps of hold, 55 ps with the 10% derate:

::

    170.7  stage1_hash[1][6]/CLK   launch, early clock
    212.5  stage1_hash[1][6]/QN    SDFHx1_ASAP7_75t_R
    249.1  u_hash1.u_macro/addr_in[6]
    240.6  required: macro clock 181.1, uncertainty 8.0, pessimism -3.5, hold 55.0

The macro's clock comes through a tap buffer from the stage-2 gate's branch,
10 ps after the launching register's. The flow's own extraction read 12 ps
or more on these ends, so the routed ECO, which repairs below 12 ps, gave
them no hold cell, and the sign-off reads 3.5 to 4 ps less. Next to try: the
ECO's hold repair on the sign-off's parasitics, or a hash macro clock level
nearer the launching registers.
