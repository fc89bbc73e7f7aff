=====================================
R003 First clock tree, route and GDS
=====================================

1 Result
========

The 06:28 netlist (18 scan chains, before the adder changes) was taken from
placement through the clock tree, routing and the final stage to GDS in four
rounds (A to E). Each round changed one cause found in the previous one. The
last round met the sign-off timing checks.

===== ============================= ========= ======= ======== ===== ========
Round Stage reached                 WNS (ps)  TNS     Hold     DRC   Cells
===== ============================= ========= ======= ======== ===== ========
A     clock tree repair             -506.2    -215.8  -348.0   n/a   n/a
B     clock tree                    +0.1      0       +14.9    n/a   42,919
C     final, extracted              +22.9     0       +6.8     0     41,305
D     final, extracted              +31.8     0       +10.3    0     43,120
E     final, extracted              +11.8     0       +6.5     0     41,946
E     sign-off slack, electrical    +43.4     n/a     +6.3     n/a   n/a
===== ============================= ========= ======= ======== ===== ========

TNS is in ns. Round E's sign-off runs of slack, electrical, clocks, placement,
routing, drc and lvs passed. The antenna check is not applicable, as the kit
has no antenna rules.

2 Diagnosis and fixes
=====================

Round A hung the macro clock pins on the tree nets directly, and the history
banks' read clocks came out 1,368 ps late, so hold repair ran out of buffers.
Round B gave each macro group its own buffer on the register tree, which
brought the enable registers to 376 ps and hold to +14.9 ps with 5,682 hold
buffers, 3,009 of them on scan inputs.

Round C freed the kit's hold buffers (HB cells) and placed each root gate's
enable register on its gate's clock net. The first sign-off timing run then
failed on 54 ports without a buffer (electrical) and on hold in shift mode by
0.27 ps at an s_axil input. Round D buffered the ports, and electrical
passed. Shift-mode hold still failed at 11 endpoints (-1.29 ps) because in
shift the s_axil inputs count from the mean arrival over all registers, and
the ctl_clk flops sit about 45 ps later at FF. Round E times the shift mode
beside the flow constraints in every stage, and the check passed at +6.3 ps.

3 Figures
=========

The clock figures are from sign-off's clocks check on round E.

============================= ==============
Figure                        Value
============================= ==============
core_clk mean arrival, SS     317.0 ps
ctl_clk mean arrival, SS      327.5 ps
Port register skew            21.3 ps at most
Clock slew at TT              36.5 ps (limit 60)
Hold buffers                  4,913 (11.7% of cells)
SLVT share                    0.1%
Utilization after routing     59.3%
============================= ==============

4 Open
======

* 3,102 hold buffers sit on scan inputs. Stitching after the tree, by leaf
  clock net, should remove most of them.
* The history banks are clocked about 55 ps after the register mean, where
  25 ps before it was the aim, which costs 169 hold buffers.
* The DRC check read 64 of the die's 320 windows, as the check does on a die
  of this size.
* Grid, IR drop and power were not run on this round.
