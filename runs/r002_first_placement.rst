=====================================
R002 First placement of the full netlist
=====================================

1 Result
========

The R001 netlist was floorplanned at 53.0% utilization (core 152.5 x 194.4
um, aspect 1.275), swapped to scan flops, globally placed, stitched and
placed in detail. Cell area grew from 6,164 to 7,528 um2 and utilization to
57.6%. The placed netlist holds 36,662 instances.

========================== ========= =========
Figure                     Before    After
========================== ========= =========
core_clk WNS (ps)          -34.7     -43
core_clk TNS (ps)          n/a       -62
ctl_clk WNS (ps)           n/a       +159
Scan flops                 n/a       12,908
Longest chain (16 chains)  n/a       845
========================== ========= =========

2 Diagnosis
===========

The worst path runs from ``u_front.u_confirm.stage1_offset`` to
``stage2_record_start``, a 16-bit ripple chain of eleven FAx1 cells (about
650 ps) behind the literal-store read. The next one is the ingress history
guard (``protect_position``). Both are RTL structure, not placement.

The 12,908 scan flops do not fit 16 chains of at most 800 flops with the
ctl_clk flops on a chain of their own. The floorplan and scan check failed on
chain length (845).

Synthesis tied the test enable of 786 of its 802 inferred clock gates low, so
a shift would stop at every gated register. Equivalence and sign-off hold
scan_en at 0 and cannot see it.

3 Fixes that followed
=====================

* K rises from 16 to 18 (17 core_clk chains of at most 760 flops, one ctl_clk
  chain), with scan_in and scan_out 18 bits wide.
* The scan swap joins every clock-gate test enable to scan_en and fails if
  one is left off it.
* The confirm and guard adders are restructured in the RTL.

4 Not checked
=============

Hold was not timed before the clock tree. The IR drop on this placement was
read only on a trial route without a clock tree (1.01% on VDD, 0.97% on VSS,
macros at full enable), an estimate for the later runs.
