=========================================
R021 and R022 Release 2.0 sign-off runs
=========================================

1 Runs
======

R021 built the clock stage of R020 (runs/r014_clock_trials.rst) on the
release 1.4 outline and pins, which the floorplan now reads from the
released LEF, and ran the whole sign-off with ``--record`` on commit
1637c9f. It failed the sign-off's clock check, and the run was stopped
before its power, drop, DRC and fault checks, since the layout had to
change. R022 is the layout of the release: commit @@R022_COMMIT@@ built by make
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

@@R022_RESULTS@@
