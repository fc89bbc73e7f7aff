=========================================================
R014 to R020 Layouts of the region clock plan
=========================================================

1 Runs
======

Runs R014 to R020 took the release 2.0 RTL (region gates, the STATUS[6]
flop, the register power changes of R013) through the whole flow, each from
synthesis to the final database, with the clock stage of the plan in the
Jerash-SPF Specification, section 4, as it stood at that run. Each was
judged by the power figures of its three load windows (``make
figures-power``, routed netlist, extracted parasitics, TT) and by the flow's
own timing report; R015 was also timed with the sign-off's parasitics
(``signoff run --only parasitics,slack,clocks,electrical`` and ``make
figures-paths`` on them). Trial runs R016 to R020 were built in build
folders of their own from the commit named below, with the one setting
changed that the table gives. Release 1.4 (R011) is the reference.

2 Results
=========

The runs and their figures are given below, power in mW at TT. The core_clk
mean is the flow's estimate after the clock stage at SS; the setup figure is
the flow's worst register path on the routed database, which leaves out the
scan lock-up latches.

=====  ======================================  =======  =======  =====  ========  =========  ======  ==========
Run    Clock stage                             Full     Partial  Idle   Share of  core_clk   Setup   Cells
                                                                        full (%)  mean (ps)  (ps)
=====  ======================================  =======  =======  =====  ========  =========  ======  ==========
R011   release 1.4, root gates at the pin      15.89    5.85     1.15   36.8      341 (1)    +96.5   39,831 (2)
R014   copies, 100 ps slew limit, scan_en      14.06    5.63     n/a    40.0      359        n/a     50,438
       timed at core_clk
R015   copies of 8 leaf gates, no slew         13.65    5.68     0.88   41.6      351        +56.3   38,722
       limit, scan_en setup left to shift                                                    (3)
R016   free trunks 40 ps ahead                 n/a      n/a      n/a    n/a       352        +16.8   38,804
R017   no copies, builder trees below the      13.40    4.96     0.90   37.0      430        +42.7   40,925
       root gates (from R015's commit)
R018   copies, balance buffers behind them     13.61    5.58     n/a    41.0      357        +75.4   38,730
R019   R018 with BUFx8 branches, BUFx12f       13.41    n/a      n/a    n/a       365        +44.4   38,773
       taps
R020   no copies, with R016 to R019's changes  n/a      n/a      n/a    n/a       440        +17.3   40,255
=====  ======================================  =======  =======  =====  ========  =========  ======  ==========

(1) Routed, sign-off parasitics. (2) Without taps and fill, as in the run
table. (3) With the sign-off's parasitics; the flow's own figure was +43.2.

3 Causes
========

R014, the first layout, removed the BUFx16f that the tree builder had put
below each of release 1.4's 839 clock gates, and the clock network fell
from 6.81 to 4.49 mW at full load. Its logic rose from 3.51 to 4.55 mW,
since the setup repair after the tree worked on 2,305 ends, led by scan_en
into the region gates' test enables 349 ps late (only the flow times scan_en
at core_clk), and the 100 ps slew limit made repair_design add 5,800
buffers. R015 left scan_en's setup to the shift mode and dropped the limit:
logic returned to 3.41 mW and full load to 13.65 mW, but partial load rose
to 41.6% of it. At partial load the taps, branches, root gate copies and the
balance buffers in front of the copies drew 1.14 of the clock network's 2.74
mW (``make clock-power`` on R015's partial window), since the west and south
regions are open in nearly every cycle at one beat in four, and everything
between a region gate and a root gate toggles then.

R016 aimed the free trunks 40 ps ahead, after they had come out 45 to 90 ps
late on R015; it also showed the ingress's ungated registers split between
two free taps by distance, 60 ps apart, which later runs assign by unit.
R018 moved the balance buffers behind the copies, where they stop with the
gate, and R019 used smaller branch and tap buffers; full load fell to 13.41
mW, and partial load stayed at 41.0% in R018. R017 left each root gate one
tree of the builder instead of copies, so that nothing below a root gate
toggles while it is closed: full load 13.40 mW, partial 37.0%, idle 6.7%,
at a register mean of 430 ps.

4 Decision
==========

The copies of the root gates are left out (``root_gate_copies 0``): every
structure with copies missed the partial-load limit, and R017's missed none
of the power limits. The price is the insertion delay, 430 to 440 ps
against 341 ps in release 1.4 and the 250 ps asked, since a root gate
reaches its leaf gates through two or three levels of the builder's
buffers. The release layouts R021 and R022 (runs/r022_release.rst) start
from the clock stage of R020.

5 Not checked
=============

R014's idle window was not traced, and R016, R019 and R020 were not traced
at every window. Only R015 was timed with the sign-off's parasitics. No
trial was signed off whole.
