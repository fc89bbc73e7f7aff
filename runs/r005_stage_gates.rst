==========================================
R005 Stage clock gates for partial load
==========================================

1 Cause
=======

The own power figures on the 07:09 layout gave partial load (the bench's
``partial`` run, 25% tvalid duty) at 6.12 mW of standard-cell power against
13.93 mW at full load, 43.9% against the limit of 40%. Clock power made up
3.26 mW of it. Nearly every flop already sat behind an inferred leaf gate, so
the cost lay in the root gates that stayed open: with a beat every four
cycles, some stage of the filter and of the confirm lanes loads in every
cycle, and their single root gates were open in 100% and 97% of cycles.

2 Fix
=====

Commit 9452fd1 puts each pipeline stage of the filter and the confirm lanes,
the storage of the beat-vector buffer and of the candidate queue, and the
expander's slots behind root gates of their own, opened only on the edge at
which they load, and makes the front units' next-state valids exact. The
valid bits and pointers stay on a control gate per unit. The core clock now
has 26 root gates and ctl_clk one. An RTL proxy (open cycles times flops
behind each gate) fell from 84.7% to 27.2% of full load at partial load. The
port traces of every bench run were unchanged.

3 Result
========

The commit was rebuilt from a clean checkout and signed off with
``--record``: SIGNOFF PASS, 28 checks passed. The report lines are in
r005_signoff_report.txt beside this record.

============================== ============ ============
Figure                         R004         R005
============================== ============ ============
Setup slack                    +49.8 ps     +83.1 ps
Hold slack                     +8.3 ps      +10.8 ps
Port register skew, SS         13.1 ps      27.0 ps
IR drop, VDD                   0.98%        0.99%
Workload power at TT           62.8 mW      63.4 mW
Clock power at TT (workload)   1.64 mW      2.27 mW
Placed cells                   44,342       44,641
Flops behind gates             n/a          97.9%
SLVT share                     0.1%         0.28%
Mutants caught                 27 of 30     28 of 30
============================== ============ ============

The own power figures ran on each routed layout at TT with its extracted
parasitics and the bench's activity (standard cells only).

============================== ============ ============
Figure                         07:09 layout R005
============================== ============ ============
Full load                      13.93 mW     15.66 mW
Partial load                   6.12 mW      5.70 mW
Partial / full                 43.9%        36.4%
Idle / full                    2.9%         6.2%
============================== ============ ============

Partial load now meets its limit of 40%. Full-load power rose by 12%, since
the new gates and their trees toggle at full load too, which also lifts the
idle share, still far under its limit of 15%. The own checks on the routed
netlist passed: no unknown control output after reset, no macro enabled in
8,000 idle cycles, BIST passing and catching a stuck bit in each macro type,
and a pattern shifted through all 18 chains (longest 766 flops).

Timing, power and IR drop rest on the typical-only SRAM views and are
estimates.
