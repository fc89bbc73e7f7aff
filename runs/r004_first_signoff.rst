======================================
R004 First whole sign-off: PASS
======================================

1 Result
========

Commit 77f63f9 (the RTL with the adder and array-index fixes, commits judged
at acceptance, and the flow's hold margin at 14 ps) was built from a clean
checkout through synthesis, placement, clock tree, routing and GDS, and then
run through the whole sign-off with ``--record``. The verdict was SIGNOFF PASS
with 28 checks passed. Frozen, antenna, rebuilt, levels and faults were not
applicable, and record wrote runs/signoff.csv. The report lines are kept in
r004_signoff_report.txt beside this record.

The main figures are below. Timing, power and IR drop rest on the
typical-only SRAM views and are estimates.

============================== ==================================
Figure                         Value
============================== ==================================
Setup slack, worst mode/corner +49.8 ps (func, SS)
Hold slack, worst mode/corner  +8.3 ps
Clock latency, mean            337 ps
Port register skew             13.1 ps core_clk, 18.8 ps ctl_clk at SS
Clock slew at TT               37.7 ps (limit 60)
IR drop                        0.98% VDD, 0.96% VSS (limit 2.4%)
Power, workload at TT          62.8 mW (58.7 mW macros)
Placed cells                   44,342
Synthesized cells              33,913
Utilization after routing      59.6%
Die                            31,469 um2 (156.7 x 200.9 um)
Mutants caught                 27 of 30, control 17 of 20
Coverage                       99.5% lines, 98.5% branches
bench_bytes_per_cycle          4.0
============================== ==================================

2 Not checked here
==================

* The DRC deck ran on 68 of the die's 336 windows, as the check does on a
  die of this size, and does not look inside the macros, which have no GDS.
* LVS traced metal and vias to the cells' pins; ASAP7 has no device-level
  deck.
* The rtl check proved all but 85 of 41,309 compare points; those rest on
  20,000 random cycles.
* Macro power is the plan's figure at full enable for every macro, a
  conservative estimate for the IR drop.
* The own figures (partial and idle power, gated flops, SLVT) were not
  rerun on this layout. The previous layout gave partial load at 43.9% of
  full load, over the 40% limit, which R005 addresses.
