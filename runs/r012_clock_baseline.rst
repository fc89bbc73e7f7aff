========================================================
R012 Clock network power baseline of release 1.4
========================================================

1 Run
=====

R012 takes the clock network power of release 1.4 apart, as the baseline for
the next release. It reads R011's routed layout, the release 1.4 layout
(6_final.def, 6_final.v and 6_final.spef), and the netlist activity of the
three load windows traced on that netlist from the locked testbench
(workload.vcd, partial.vcd and idle.vcd with their window files, scope
bench/jerash_spf_tb/dut), all from /var/cache/jerash_spf/r011_activity.
Nothing was synthesized, placed or traced again.

checks/power/clock_power.tcl sources the power script, so the figures of
the power report stand as they are (TT, extracted parasitics, functional
constraints), and then walks core_clk and ctl_clk from their ports through
buffers and clock gates to the flop, latch and macro clock pins. Each net
is counted in its level (the port net is level 0) and in the branch of its
nearest root gate above it. The switching power of a net, which the power
report books on its driving cell, is split by the net's shares of wire and
pin capacitance; the driving cell's internal power and leakage are added.
Each window ran as its own analysis with four threads, with the command
line of the clock-power target in checks/clock_power.mk. The command below
reproduces all three:

.. code-block:: sh

   make -f Makefile -f checks/clock_power.mk clock-power \
     CLOCK_POWER_LAYOUT=/var/cache/jerash_spf/r011_activity/6_final.def \
     CLOCK_POWER_SPEF=/var/cache/jerash_spf/r011_activity/6_final.spef \
     CLOCK_POWER_NETLIST=/var/cache/jerash_spf/r011_activity/6_final.v \
     CLOCK_POWER_VCD_DIR=/var/cache/jerash_spf/r011_activity \
     CLOCK_POWER_DIR=/var/cache/jerash_spf/h_clock/r012

Every window passed the script's own checks: all 1685 nets of the timer's
clock network were reached from the two ports, every gated clock net took
its activity from the trace (100.00 % of the pins annotated), and the sum of
the walk equals the clock group of the power report within 0.001 %.

2 Clock trees
=============

The two trees hold the cells and sinks below. The sinks are 13,397 flop and
latch clock pins and 16 macro clock pins (the four register files have a
read and a write clock). Wire length is the routed centerline length from
the database.

==========  ====  =======  =====  =====  ======  =======  =======  =======
Clock       Nets  Buffers  Gates  Sinks  Depth   Wire um  Wire fF  Pin fF
==========  ====  =======  =====  =====  ======  =======  =======  =======
core_clk    1635      800    834  13162  6..11     36733     5708     9884
ctl_clk       50       44      5    251  10..10     1079      166      224
==========  ====  =======  =====  =====  ======  =======  =======  =======

Depth is the level of the nets into the registers. Of the 834 gates on
core_clk, 26 are unit root gates; the 27th root gate (u_ctl_regs) is on
ctl_clk. The other gates of core_clk clock register banks, 803 of them
below a root gate and 5 in its ungated branches.

3 Window totals
===============

The clock group and its parts for the three windows are given below. The
port nets have no driving cell, so the power report books no switching for
them; their power is estimated from their capacitance, the clock's own
activity and the 0.70 V supply that the other nets give, and is listed
apart.

=================================  ========  =======  ======
Figure (mW)                        workload  partial    idle
=================================  ========  =======  ======
Clock group of the power report      6.8092   2.6468  0.7814
Sum of the walk                      6.8092   2.6468  0.7814
Difference (%)                        0.000    0.000   0.000
Wire switching                       1.1410   0.4597  0.1546
Clock-pin switching                  2.1622   0.7763  0.1757
Internal of the clock cells          3.5052   1.4099  0.4502
Leakage of the clock cells           0.0008   0.0009  0.0010
core_clk tree                        6.7444   2.5822  0.7168
ctl_clk tree                         0.0669   0.0668  0.0668
Port nets (outside the group)        0.0021   0.0021  0.0021
Sequential internal                  5.1180   1.7696  0.3519
Internal of the clocked registers    5.1179   1.7696  0.3519
Standard cells, all groups          15.8875   5.8524  1.1492
=================================  ========  =======  ======

Sequential internal power is the internal power of every register,
including the energy of its own clock pin. The registers on the two trees
account for all of it, so a stopped clock saves that part as well: the
idle window spends 0.35 mW there against 5.12 mW in the workload window.

4 Power by level
================

The levels of the workload window are listed below. The power columns are
wire switching, clock-pin switching and internal power of the drivers;
leakage (0.0008 mW in all) is in the total only. The level 0 rows hold the
estimate for the port nets, which is outside the clock group.

========  =====  ====  =======  =====  =====  =======  =======  ======  =======  ======  =======  ========
Clock     Level  Nets  Buffers  Gates  Sinks  Wire um  Wire fF  Pin fF  Wire mW  Pin mW  Int. mW  Total mW
========  =====  ====  =======  =====  =====  =======  =======  ======  =======  ======  =======  ========
core_clk      0     1        0      0      0       11      1.6     2.3   0.0008  0.0011   0.0000    0.0019
core_clk      1     1        1      0      0       46      6.9    11.5   0.0034  0.0056   0.0072    0.0162
core_clk      2     7        6      1      0      146     20.5    48.9   0.0101  0.0239   0.0284    0.0624
core_clk      3    24       17      7      0      211     30.1    55.5   0.0143  0.0258   0.0947    0.1348
core_clk      4    26       22      4      0     1250    171.8    75.6   0.0748  0.0352   0.1219    0.2319
core_clk      5    39       32      7      0     2661    375.6   171.0   0.1731  0.0793   0.1756    0.4280
core_clk      6    99       91      8      3     2793    413.9   686.6   0.1837  0.3156   0.4265    0.9257
core_clk      7   328      256     72     11     2537    394.4  1710.5   0.1655  0.7262   1.1731    2.0649
core_clk      8   693      201    492   8278    17598   2793.3  4551.6   0.2325  0.4699   0.8057    1.5086
core_clk      9   286      113    173   3074     6012    956.8  1709.1   0.1862  0.3456   0.4639    0.9959
core_clk     10   127       57     70   1750     3393    529.1   839.3   0.0722  0.1155   0.1526    0.3403
core_clk     11     4        4      0     46       76     14.3    21.9   0.0070  0.0107   0.0161    0.0338
ctl_clk       0     1        0      0      0        3      0.3     0.5   0.0001  0.0001   0.0000    0.0002
ctl_clk       1     1        1      0      0        1      0.2     2.3   0.0000  0.0006   0.0009    0.0015
ctl_clk       2     1        1      0      0        2      0.2     2.3   0.0001  0.0006   0.0035    0.0041
ctl_clk       3     1        1      0      0        1      0.1     2.3   0.0000  0.0006   0.0027    0.0033
ctl_clk       4     1        1      0      0        1      0.2     3.0   0.0000  0.0007   0.0027    0.0035
ctl_clk       5     2        1      1      0        1      0.1     4.7   0.0000  0.0006   0.0019    0.0025
ctl_clk       6     2        2      0      0      214     29.6     2.9   0.0008  0.0001   0.0035    0.0044
ctl_clk       7     2        2      0      0       95     14.1    12.6   0.0020  0.0008   0.0010    0.0038
ctl_clk       8     6        6      0      0      198     32.0    27.7   0.0062  0.0012   0.0054    0.0128
ctl_clk       9    12        9      3      0      262     39.1    45.7   0.0075  0.0021   0.0065    0.0160
ctl_clk      10    21       20      1    251      300     49.7   119.7   0.0015  0.0018   0.0115    0.0147
========  =====  ====  =======  =====  =====  =======  =======  ======  =======  ======  =======  ========

5 Power by root gate
====================

The branches of the workload window are listed below. A root gate's row
holds the gate and every net below it down to the registers. Trunk rows are
the ungated nets above the root gates (with the port net estimate); the
ungated rows are the branches that reach registers without a root gate.
Level is the level of the
gate's output net, depth the level range of its register nets, trunk the
routed wire of the nets that drive clock cells, and distance the Manhattan
distance from the gate to the centroid of its sinks.

===========================================  =====  ======  =====  =======  ========  ========  =======  ======  =======  ========
Branch                                       Level   Depth  Sinks  Wire um  Trunk um  Dist. um  Wire mW  Pin mW  Int. mW  Total mW
===========================================  =====  ======  =====  =======  ========  ========  =======  ======  =======  ========
core_clk trunk                                   -       -      0      307       307         -   0.0228  0.0787   0.2348    0.3363
core_clk ungated                                 -   6..11    282     1579      1154         -   0.1158  0.2004   0.1890    0.5052
ctl_clk trunk                                    -       -      0        9         9         -   0.0002  0.0026   0.0097    0.0126
ctl_clk ungated                                  -  10..10     15      479       442         -   0.0180  0.0065   0.0295    0.0540
u_back.g_context[0].u_context.u_root_gate        4    8..9    713     1516       413     167.1   0.0374  0.0866   0.1512    0.2752
u_back.g_context[1].u_context.u_root_gate        3    7..9    696     1792       607     153.7   0.0529  0.0980   0.1777    0.3286
u_back.u_dispatch.u_root_gate                    4    8..8    443     1020       355     164.4   0.0271  0.0518   0.0835    0.1625
u_back.u_history.u_root_gate                     8  10..10      5      164       160     154.4   0.0112  0.0035   0.0140    0.0286
u_back.u_maps.u_root_gate                        3   9..10   1286     2673       617     199.7   0.0000  0.0000   0.0004    0.0004
u_back.u_match_out.u_root_gate                   5    9..9    333      786       262     168.9   0.0013  0.0025   0.0044    0.0082
u_bist.u_root_gate                               7  10..10     62      268       186     152.9   0.0000  0.0000   0.0004    0.0004
u_ctl_regs.u_root_gate                           5  10..10    236      592       329     182.1   0.0000  0.0000   0.0002    0.0003
u_front.u_cand_queue.u_root_gate                 9  11..11     14      125        80      71.6   0.0104  0.0056   0.0140    0.0300
u_front.u_cand_queue.u_storage_root_gate         3    8..8   2192     6672       815      49.4   0.0772  0.2740   0.5896    0.9409
u_front.u_confirm.u_job_root_gate                5  10..10    631     1592       302     112.8   0.0208  0.0596   0.1023    0.1827
u_front.u_confirm.u_root_gate                    5  10..10     71      304       166     118.8   0.0200  0.0255   0.0614    0.1069
u_front.u_confirm.u_stage1_root_gate             5  10..10    273      807       367      59.7   0.0408  0.0575   0.0763    0.1747
u_front.u_confirm.u_stage2_root_gate             3    6..9    277     1290       721      69.6   0.0652  0.0976   0.1882    0.3510
u_front.u_confirm.u_stage3_root_gate             4  10..10    245      753       360      90.7   0.0196  0.0398   0.1367    0.1961
u_front.u_expander.u_data_root_gate              5   9..10    350     1036       482      50.2   0.0470  0.0745   0.1106    0.2321
u_front.u_expander.u_root_gate                   5    9..9    147      554       272     177.2   0.0281  0.0373   0.0633    0.1287
u_front.u_filter.u_root_gate                     9  11..11      5      112       106     105.8   0.0082  0.0027   0.0119    0.0229
u_front.u_filter.u_stage1_root_gate              3    8..8    269      965       494     126.7   0.0714  0.1003   0.1447    0.3164
u_front.u_filter.u_stage2_root_gate              4    6..9    183     1374      1008     122.1   0.0985  0.1213   0.1386    0.3583
u_front.u_filter.u_stage3_root_gate              3    8..8    445     1146       535     130.5   0.0849  0.1586   0.1881    0.4317
u_front.u_filter.u_stage4_root_gate              3    8..9    267     1032       547     125.5   0.0728  0.1076   0.1925    0.3729
u_front.u_ingress.u_root_gate                    6    9..9     96      359       215     123.8   0.0270  0.0292   0.0326    0.0887
u_front.u_vector_buffer.u_root_gate              6    9..9     29      280       259     163.0   0.0199  0.0119   0.0323    0.0640
u_front.u_vector_buffer.u_storage_root_gate      2    8..9   3578     7572      1153     121.7   0.1083  0.3614   0.4656    0.9355
u_stats.u_root_gate                              6    9..9    245      463       224     183.7   0.0350  0.0687   0.0613    0.1649
u_table_write.u_root_gate                        8  10..10     25      192       161     164.3   0.0000  0.0000   0.0004    0.0004
===========================================  =====  ======  =====  =======  ========  ========  =======  ======  =======  ========

6 Where the clock power goes
============================

In the workload window the 6.81 mW of the clock group divide into 3.51 mW
of internal power in the clock cells (51.5 %), 2.16 mW of switching into
the clock pins (31.8 %) and 1.14 mW of switching into the wires (16.8 %).
The pin load is the larger part of the capacitance on core_clk (9884 fF
against 5708 fF of wire). Levels 8 to 11, where 13,148 of the 13,162
core_clk sinks hang, hold 7122 fF of it. The leaf nets into the registers
carry 24.7 mm of the 37.8 mm of routed clock wire, the nets that drive
clock cells the other 13.1 mm.

All 26 root gates of core_clk are placed within 3.3 um of each other in
x (75.2 to 78.5 um) and 3.5 um in y (2.8 to 6.3 um), next to the core_clk
entry at the south edge (x 76.7 um). The centroids of the root gates'
registers lie 49 to 200 um from them, so every gate drives a long trunk: 11.2 mm of wire behind the 27 root gates,
up to 1153 um for the vector buffer storage and 1008 um for filter stage 2.
The gates sit at levels 2 to 9 and their registers at levels 6 to 11,
with up to 7 levels of buffers and bank gates between a root gate and its
registers.

The two storage branches (candidate queue and vector buffer, 5770 sinks
between them) take 1.88 mW, 28 % of the group. The four filter stages take
1.48 mW and the two DFA contexts 0.60 mW. The DFA maps, BIST, control
register and table write branches stayed stopped in this window and cost
0.0015 mW together.

The trunk above the root gates takes 0.34 mW in every window, since nothing
stops it, and the ungated branches of core_clk take 0.37 mW (idle) to
0.51 mW (workload), the difference being their five bank gates. In the idle
window the group falls to 0.78 mW, and the subtrees of the 27 root gates
take only 0.011 mW of it: the rest is the trunk and the ungated branches of
both clocks.

7 Checks and limits
===================

The script fails on a clock net not reached from the ports, a load that is
neither a clock cell nor a register or macro clock pin, a net that drives
nothing, an unrouted clock net, a gated net without activity from the
trace, fewer than 95 % of the pins annotated, a missing part of the power
reports and a sum more than 0.5 % away from the clock group. The
clock-power-bad target runs it on tests/cases/clock_power_open_gate, a
two-flop layout whose clock gate drives nothing, and it failed as it must
("gated_clk of the core_clk tree drives no clock cell and no register").

Nets with no clock gate above them take their activity from the clock
definition, since the timer gives them no other; for a free-running clock
that is exact. The wire length is decoded from the routed wires and agreed
with the router's own report within 0.15 um on the nine nets compared;
patch shapes are left out. The macro clock pins' capacitance comes from
the typical-only SRAM views, so the pin share on the macro clock nets is an
estimate. The split of each register's internal power between its clock pin
and its data was not made; the sequential figure holds both. The three
windows ran at the same time on a shared machine, which changes no figure.
