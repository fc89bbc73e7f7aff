=========================================
R009 Trial of delay-buffered macro clocks
=========================================

1 Run
=====

On R007's layout two macros lie 13 to 15 ps after the clock aim of the
Jerash-SPF Specification, section 9.4 (history bank 2 and DFA 1). This trial
tested a fix in the clock tree stage. It was not adopted, so its change,
given in section 2, is not in the project's history. The change was applied
to commit d6f202c in a checkout whose build folder was copied from R008's,
and make redid the clock tree, routing, ECO, final, GDS and views from
R008's placement at 8 threads. ``make signoff SIGNOFF_ARGS=--record`` then
made the power figures and ran the whole sign-off, which was stopped in its
faults check after every other check had reported. The tree stage was also
run alone at 4 threads on the same placement, with the same result as at 8.

2 Change tried
==============

The levels of the tree land a macro about 30 ps apart, which the tree
stage's own trace of every level shows (history bank 2: 333.6 ps from one
level, 300.9 ps from the next, against an aim of 319.0 ps). Where the
nearest level missed the aim by more than the 10 ps tolerance, each earlier
level that passed the 5 ps feed tolerance was tried through one or two small
buffers beside the macro (BUFx2, BUFx3, BUFx4 or two BUFx2), and the nearest
result was kept.

At the tree stage, with the flow's estimate at SS, every macro then landed
within 7 ps of the aim, as the table below shows.

=================  ===================  ===================  ===============
Macro              R008 (ps)            Trial (ps)           Delay buffers
=================  ===================  ===================  ===============
DFA 0              318.2                318.2
DFA 1              332.2                319.5                BUFx2
History 0          313.0                313.0
History 1          318.1                318.1
History 2          333.7                317.4                BUFx4
History 3          304.8                322.2                BUFx4
LIT 0              318.5                318.4
LIT 1              313.7                313.6
HASH 0             313.2                313.1
HASH 1             305.8                316.7                two BUFx2
HASH 2             314.9                318.6
HASH 3             326.2                312.1
=================  ===================  ===================  ===============

3 Result
========

The sign-off failed its slack check. Hold at FF missed by 3.9 ps at three
address pins of LIT 0, in func and in shift, where R008 holds 8.5 ps at the
block's worst end. The other checks that reported passed. The figures below
are the sign-off's own, from its timing folder, against R008.

============================  ============  ============
Figure                        R008          Trial
============================  ============  ============
Setup slack (func, SS)        +96.5 ps      +70.4 ps
Hold slack (FF)               +8.5 ps       -3.9 ps
Placed cells                  39,831        40,457
Flow setup slack after ECO    +67.6 ps      +50.4 ps
============================  ============  ============

The latest macro clock of each group, read with the sign-off's parasitics by
``checks/power/macro_slack.tcl``, moved as below, in ps. R008's register
mean is 340.9 ps at SS and 189.4 ps at FF.

=========  ============  ============  ============  ============
Group      SS, R008      SS, trial     FF, R008      FF, trial
=========  ============  ============  ============  ============
Hash       322.6         335.6         179.7         191.7
Literal    327.2         349.4         186.2         203.4
History    336.6         327.9         180.3         177.9
DFA        331.5         321.2         185.8         192.4
=========  ============  ============  ============  ============

4 Cause
=======

The miss is on LIT 0, whose feed the trial did not change. Its tap stands at
the south edge beside the confirm unit's root gate and drives a wire of
about 190 um on M7 to the macro's clock buffer at the north edge. The
sign-off's extraction holds that straight run as one resistor of 2,370 ohm,
with the wire's capacitance at its ends, where the flow's extraction splits
it into 54 pieces of under 50 ohm. With nearly the same total resistance and
capacitance (2.57 and 2.56 kohm, 33.9 and 32.8 fF), the sign-off reads the
buffer 105 ps after the tap at FF and the flow 84 ps. On R008 the same wire
carried 7 fF of coupling and on the trial 17 fF, from a new neighbour, so
the sign-off's reading moved further from the flow's, whose ECO then saw
12 ps of hold margin where the sign-off saw none. The trial's taps on the
filter's root net also changed the repair at the tree: 327 buffers removed
and 870 inserted, against 864 and 560 on R008, for 626 more cells.

5 Decision and next steps
=========================

The trial was not adopted, and release 1.2's layout stays. The aim is met at
the tree but not where the sign-off measures it, since feeds of 100 um or
more are read differently by the two extractions. The next attempt would put
a repeater halfway along every macro feed longer than about 100 um, so that
both extractions read it alike, and would then aim with the delay buffers
again. The ECO stage reads the flow's extraction only, and would need the
sign-off's parasitics to see such a miss.

6 Not checked
=============

The faults and record checks of the trial's sign-off did not run, and its
own checks and figures were not made. Its power report was made and not
read.
