=============================
R006 Worst paths, routed
=============================

The excerpts below come from ``make figures-paths`` (checks/power/worst_paths.tcl)
on R006's routed layout, with the sign-off run's own parasitics, OpenSTA, the
mode's constraints, propagated clocks and 5% OCV. Paths into or out of a
macro rest on its typical-only view and are estimates. Slacks are in ps.

1 Setup, func, SS
=================

The ten worst core_clk endpoints are given below. The reset pins' maximum
delay group (210.0 ps) and ctl_clk (224.9 ps) lie well above them.

===  ================================================  =====  ==========================
No.  Endpoint                                          Slack  Limited by
===  ================================================  =====  ==========================
1    u_back.u_match_out.out_record[23] D               60.5   port budget, select tree
2    u_back.u_match_out.out_record[21] D               61.5   port budget, select tree
3    u_front.u_confirm.u_lit0.u_macro addr_in[0]       61.6   select tree, hold cells
4    u_back.u_match_out.out_record[17] D               63.7   port budget, select tree
5    u_back.u_match_out.out_record[31] D               64.2   port budget, select tree
6    u_back.u_match_out.out_record[29] D               64.5   port budget, select tree
7    u_back.u_match_out.out_record[19] D               64.6   port budget, select tree
8    u_back.u_match_out.out_record[45] D               65.0   port budget, select tree
9    u_back.u_match_out.out_record[18] D               65.0   port budget, select tree
10   u_back.u_match_out.out_record[47] D               65.2   port budget, select tree
===  ================================================  =====  ==========================

Nine of the ten start at m_axis_tready, whose budget of 500 ps is counted
from the mean register arrival (375 ps at SS), so the path inside has
about 320 ps. It runs through the port buffer, the output register's load
condition (AND3, OA21) and a repair buffer that drives 42 loads, then the
record mux into each of the 64 record bits:

::

    875.0  input external delay (500 ps after the reference register's clock)
    896.9  input3446/Y     BUFx6f_ASAP7_75t_L
   1012.0  _0635_/Y        OA21x2_ASAP7_75t_L   load condition, 8 loads
   1076.1  rebuffer2347/Y  BUFx6f_ASAP7_75t_L   42 loads
   1194.4  out_record[23]/D, required 1254.9, slack 60.5

Next to try: a copy of the load condition for each half of the record, placed
beside its bits, in place of the 42-load buffer.

Path 3 starts at u_table_write.tw_valid, which selects the table-write
address into the literal store, and carries two hold cells (150 ps) that the
table-write path into the macro needs at FF:

::

    491.6  tw_valid/QN                 SDFHx1_ASAP7_75t_R
    803.8  rebuffer1506/Y              16 loads, address select
   1027.2  rebuffer1640/Y              BUFx2, 16.4 fF of wire to the macro
   1175.9  hold5173/Y                  second of two hold cells
   1176.5  u_lit0.u_macro/addr_in[0], required 1238.1, slack 61.6

Next to try: the macro-input hold cells on the lookup side of the select,
where the ctl_clk skew that calls for them does not apply.

2 Setup, bist and shift, SS
===========================

=====  ================================================  =======  ==========================
Mode   Worst endpoint                                    Slack    Limited by
=====  ================================================  =======  ==========================
bist   u_back.u_match_out.out_record[23] D               60.5     as func path 1
shift  u_front.u_ingress.guard_end_q[3] SI (scan_clk)    4,805.7  half period of the lock-up
=====  ================================================  =======  ==========================

The bist mode times the same paths as func with the BIST select free, so its
worst path is func path 1. In shift the worst scan path ends behind a lock-up
latch, which leaves half of the 10 ns period.

3 Hold, func, FF
================

The five worst core_clk endpoints are given below. The worst ctl_clk hold
slack is 20.0 ps.

===  ================================================  =====  ==========================
No.  Endpoint                                          Slack  Limited by
===  ================================================  =====  ==========================
1    u_back.g_context[1].u_context.final_state[6] SI   14.0   OCV on a shared leaf
2    u_front.u_vector_buffer.read_select[1] SI         14.4   OCV on a shared leaf
3    u_front.u_vector_buffer.read_select[13] SI        14.6   OCV on a shared leaf
4    u_back.g_context[1].u_context.load_ptr[1] SI      14.8   OCV on a shared leaf
5    u_back.g_context[1].u_context.final_tag[12] SI    15.0   OCV on a shared leaf
===  ================================================  =====  ==========================

All five are scan shift paths between flops of one leaf clock net, where the
scan output drives the next scan input directly:

::

    176.0  final_state[1]/CLK  launch, early clock
    205.6  final_state[1]/QN   SDFHx1_ASAP7_75t_L, 29.6 ps
    205.7  final_state[6]/SI
    191.6  required: capture clock 209.0 less pessimism, plus 7.5 ps hold

The margin is the flop's clock to output against the hold time and the 5%
early and late derates on the leaf's own branch. These paths got no hold
cell, since the routed ECO repairs below 12 ps. Nothing further is planned.
