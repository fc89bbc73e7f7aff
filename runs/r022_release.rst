=================================================
R021, R022 and R025 Release 2.0 sign-off runs
=================================================

1 Runs
======

R021 built the clock stage of R020 (runs/r014_clock_trials.rst) on the
release 1.4 outline and pins, which the floorplan now reads from the
released LEF, and ran the whole sign-off with ``--record`` on commit
1637c9f. It failed the sign-off's clock check, and the run was stopped
before its power, drop, DRC and fault checks, since the layout had to
change. R022 is the layout of the release: commit 9e8adec built by make
from synthesis to the views in the project's build folder, its LEF compared
with release 1.4's, its Liberty views committed, and the whole sign-off run
with ``--record``, followed by the own checks and figures on the routed
layout with the sign-off's parasitics.

2 R021: the clock check
=======================

The sign-off passed its lock, rebuilt, placement, size, structure, grid,
design, crossings, coverage, parasitics, electrical, corners, slack, lvs,
bench, equiv, routing, macros, exceptions, constrained and sdc checks on
R021's layout, and failed its clock check in every mode and corner:

::

  fail port_skew/func/SS/core_clk: 0.086583 ns (at most 0.05), backpressure$_DFFE_PP_/CLK at 0.4931, mean 0.4065
  fail port_skew/func/SS/ctl_clk: 0.24275 ns (at most 0.1), u_ctl_reset.stage2$_DFF_P_/CLK at 0.6649, mean 0.4221
  fail slew/func/TT: 119.86 ps (at most 60), u_front.u_expander.current_valid$_DFF_P_/CLK; 155 of 13336 pins over

The 155 clock pins over 60 ps of slew lay behind gates that drove their
loads directly across their units (95 in the filter, 29 in the expander,
16 in DFA context 1, 9 in the confirm lanes). The clock stage now gives a
tree of the builder to every gate whose loads span more than 30 um. The
port registers on the free trunks came out 87 ps after the core_clk mean
(the STATUS[6] flop and the core reset synchronizer) and 243 ps after the
ctl_clk mean (the control handshake registers): the free trunks had been
aimed 40 ps ahead of core_clk's mean, and the ctl_clk ones were delayed
again by the buffers behind the ctl_clk pin. Each free trunk is now aimed
110 ps ahead of its own clock's mean, and the STATUS[6] flop hangs on the
west free tap with the ingress registers that it samples.

3 R022
======

R022 gave the clock stage a tree of the builder below every gate whose
loads span more than 30 um, and aimed each free trunk 110 ps ahead of its
own clock's mean. The sign-off's clock check then passed its slew items and
the ctl_clk port skew in every mode and corner, and failed the core_clk
port skew at SS only:

::

  fail port_skew/func/SS/core_clk: 0.071495 ns (at most 0.05), u_front.u_ingress.skid_tag[1][12]$_DFFE_PP_/CLK at 0.3254, mean 0.3969; 205 of 238 port registers over

The port registers of the ingress skid and of the match output, which sit
behind their units' root gates, reach 72 ps ahead of the registers' mean at
SS, and pass at TT and FF. The balance pass aims every root gate at the 75th
percentile of the gated registers by the estimate of the clock stage, and
the routed trees of these two units came out earlier than that estimate.
Every other check that had run when the record was written passed (section
4). The clock network now draws 5.30 mW at full load against R021's 4.55,
since 154 gate nets got a tree, with a BUFx16f at each root.

4 R022 results
==============

The figures of R022 against release 1.4 are given below, power in mW at TT.

==========================  ===========  ===========
Figure                      Release 1.4  R022
==========================  ===========  ===========
Full load                   15.89        14.03
Full load, clock network    6.81         5.30
Full load, registers        5.57         5.24
Full load, logic            3.51         3.49
Partial load                5.85         5.00
Partial, share of full      36.8%        35.7%
core_clk register mean, SS  341 ps       397 ps (1)
Cells (flow count)          39,831       39,826
Standard-cell area (um2)    7,971        7,915
==========================  ===========  ===========

(1) The reference mean of the sign-off's clock check.

5 Verdict
=========

The record run ended with SIGNOFF FAIL: 28 checks passed, and clocks and
faults failed (runs/r022_signoff_report.txt). The passed checks include
lock, rebuilt, placement, size, structure, grid, design, crossings,
coverage, bench, gatesim, equiv, rtl, macros, lvs, drc, routing, corners,
parasitics, slack, electrical, sdc, constrained, exceptions, power, ir,
mutants and goals. The record wrote 23 figures to runs/signoff.csv.

Five of the 22 faults failed:

* counters_carry_candidates_only: its patch of the counters no longer
  applies to the nibble-and-carry counters of R013.
* figures_units_unnamed_cells: the clean command, ``make figures-units``,
  fails on R022's layout, whose region gates and clock cells belong to no
  unit of the script's table.
* atpg_flipped_bit and atpg_stil_flipped_bit: their clean runs of the
  pattern generator were stopped from outside during the run, by a command
  that ended another pattern run on this machine, so they were not judged.
* root_gate_idle_open: the planted fault holds the beat-vector buffer's root
  gate open at idle, and its region gate now stops that gate's clock, so the
  root gate check sees no edge and passes. The fault no longer stands for a
  clock that runs at idle.

The mutants check passed with a survivor that inverts the candidate queue's
term of the south region's demand: it changes only when the region's clock
runs, which the bench does not see.

6 Own checks
============

On R022's routed netlist the reset check (14 control outputs known, STATUS
known after both resets and each alone), the idle-enable check (no macro
enable in 8,000 idle cycles) and the BIST check (pass, and stuck bits in
HASH2, LIT1, HIST3 and DFA1 caught) passed. The scan shift check and the
stuck-at patterns were not run on R022; the pattern set of R021's netlist
(same synthesis netlist) has 3,228 patterns and 91.85% test coverage. The
worst-path and macro figures were not read on R022.

7 After R022
============

R023, a trial from R022's commit with trees only below gates whose loads
span more than 45 um and a BUFx8 at each tree's root instead of a BUFx16f,
drew 13.97 mW at full load against R022's 14.03 (clock network 5.22 against
5.30 mW), so the root buffers are not where R022's clock power went; its
clock check was not run to the end. R024 aims the core_clk free trunks 75 ps
ahead of the mean, between R021's 40 ps (free port registers 45 to 87 ps
late) and R022's 110 ps (72 ps early), keeps 110 ps for ctl_clk, whose port
registers passed with it, and hangs the core reset synchronizer on the west
free tap with the ingress registers.

8 R024 and R025
===============

R024 was built and its port registers were read with the flow's parasitics:
the match output's registers lay 63 ps ahead of the core_clk mean at SS. R025
(commit 5d2f8b4, built in R024's folder) aims the root gates of the units
with port registers, the ingress and the match output, at the registers'
mean, which gave each one delay buffer behind its gate; by the flow's
parasitics its sampled port registers then lay within 31.5 ps of the mean.
Its LEF equals release 1.4's, and its views were committed as 78760f3.

The whole sign-off with ``--record`` on 78760f3 passed lock, rebuilt,
placement, size, structure, grid, design, crossings, coverage, parasitics,
electrical, corners, slack, macros, equiv, lvs, routing, power, gatesim, drc,
ir and sdc, and failed the clock check again, by less:

::

  fail port_skew/func/SS/core_clk: 0.076049 ns (at most 0.05), u_front.u_confirm.job_entry_offset[3][7]$_DFFE_PP_/CLK at 0.3255, mean 0.4016; 7 of 238 port registers over
  fail slew/func/TT: 62.274 ps (at most 60), u_back.g_context[1].u_context.class_select[2]$_DFFE_PP_/CLK; 10 of 13360 pins over

Seven port registers of the confirm unit come out 76 ps ahead of the mean at
SS, and ten clock pins of DFA context 1 reach 62 ps of slew at TT. The next
layout adds the confirm unit to the units whose gates are aimed at the mean
and gives a tree to the gate that drives context 1's class_select registers.
R025 draws 14.05 mW at full load and 4.99 mW at partial load (35.5%).

The run ended with SIGNOFF FAIL: 28 checks passed, and clocks and faults
failed (runs/r025_signoff_report.txt). 21 of the 22 faults were caught,
the three taken up after R022 among them; atpg_stil_flipped_bit was not,
since the bit that it flips in the STIL file (pattern 368, chain 10) no
longer fails the pattern bench on R025's pattern set. The record wrote 23
figures to runs/signoff.csv.
