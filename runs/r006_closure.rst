=====================================================
R006 Closure: repair classes at their cause, release
=====================================================

1 Run
=====

Commit 8174d54 was checked out clean, with an empty build folder, and built
by ``make signoff`` from synthesis to GDS, the hand-off views and the power
figures. The sign-off cannot record and apply the release bars in one run,
so that first call stopped at the sign-off (SIGNOFF ERROR). The checkout
then moved to 4c1e069, which changes the floorplan check's script and
documents only, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt nothing
of the layout, whose inputs were unchanged by content, and ran the whole
sign-off: SIGNOFF PASS, 30 checks passed, 12 faults caught, figures recorded
in runs/signoff.csv. The report lines are in r006_signoff_report.txt beside
this record. The release run, ``make signoff SIGNOFF_ARGS=--release`` in the same checkout
moved to 83c2684, which adds that record, gave SIGNOFF PASS under the release
bars with 31 checks passed, the record among them (r006_release_report.txt). The same layout, rebuilt
in the working checkout at the same commit and thread count, gave an
identical DEF, and the own figures below were made on it.

2 Hold buffers
==============

Hold buffers were counted by ``make figures-hold`` (checks/power/hold_buffers.tcl)
by the class of path that each delays, after the tree and on the routed
layout. The R005 column is that commit rebuilt. Area is cell area; power is
the cells' own at TT, vectorless at 10% input activity, with exact leakage.

==================== ====================== ======================
Class, routed        R005 (9452fd1)         R006 (8174d54)
==================== ====================== ======================
Scan shift           3,742, 243.4 um2,      373, 22.9 um2,
                     0.137 mW               0.013 mW
Register to register 2,031, 129.2 um2,      3,232, 202.3 um2,
                     0.076 mW               0.132 mW
Macro inputs         321, 24.3 um2,         385, 25.9 um2,
                     0.046 mW               0.039 mW
Ports                91, 7.7 um2,           151, 11.5 um2,
                     0.004 mW               0.021 mW
Total                6,185 (13.9% of        4,141 (9.8% of
                     cells), 404.6 um2      cells), 262.6 um2
After the tree       3,884 (2,508 scan)     1,481 (203 scan)
==================== ====================== ======================

Scan shift. Placement-order chains joined flops on different leaf clock
nets, and on the R005 tree 2,272 of 9,298 such joins needed hold cells
against 8 of 3,689 joins within one leaf net. The chains are now stitched
again after the tree, leaf net by leaf net (flow/scan_restitch.tcl), with
the same 18 chains of 765 or 766 core flops (longest 4.0% over the mean) and
246 ctl_clk flops. Where a chain moves to a leaf net that the clock reaches
more than 5 ps later at FF, a lock-up latch (DLLx1) on the launching clock
holds the bit for half a period (flow/scan_lockup.tcl): 95 after the tree
and 39 more on the global routes, whose clock wires move the arrivals, 134
in all. A first version put a second latch behind 37 latches that repair had
resized; the latches are now found by name.

Register to register. Sampled paths on the routed layout are almost all
direct stage-to-stage transfers (stage1 to stage2 of the filter and the
confirm lanes, dispatch entries to the context slots, filter to the
beat-vector buffer, ctl_clk table data to the maps), where the capturing
stage's gated branch of the tree arrives 30 to 75 ps after the launching
one at FF. The tree is balanced at SS, where its own skew is 20 ps, and
branches behind different stage gates spread at FF. The R006 count also
includes the routed ECO's hold margin, raised from 5 to 12 ps because the
flow's extraction read 9 ps more hold slack than the sign-off's on the
worst shift path of an earlier layout (+1.2 ps at sign-off). This class
was not brought down. What would be tried next: balance the stage gates'
branches at FF as well as SS, by building the gated branches with the same
depth, or a useful-skew step on the capturing stages ahead of hold repair.

Macro inputs. Most are the table-write buses from ctl_clk registers into the
replicated macros, and ctl_clk reaches its registers 30 to 55 ps ahead of
core_clk's macros at FF, since its delay buffers match the means at SS. Not
brought down; next would be the same balance at FF for ctl_clk.

Ports. The input budgets count from the mean register arrival. The rise from
91 to 151 was not traced path by path; the higher ECO margin is the likely
cause.

The enable registers of the root gates were also moved onto the tree (the
review finding G1 of doc/design_review.rst), which removed their early
launch into their units' logic and raised the slack after the tree from
2.5 to 38.4 ps in the flow's own figures.

3 Macro clock arrival
=====================

The history banks sat behind their unit's root gate, which the tree placed
at its ninth level, so every branch of that gate reached the banks 55 to
61 ps after the register mean (R005 rebuilt: 403 to 410 ps against
348.6 ps). A late macro now gets a copy of its unit's gate beside its clock
buffer, with the same enable and test enable, and the copy's clock climbs
the main tree (flow/cts.tcl). The arrivals after the tree, at SS with the
flow's estimate, are given below against a register mean of 346.3 ps and an
aim of 319.0 ps.

=========  =================  =================
Group      R005 (ps)          R006 (ps)
=========  =================  =================
Hash       323.5 to 335.7     312.6 to 326.0
Literal    308.3 to 323.0     309.9 to 324.3
History    403.0 to 409.6     336.7 to 355.8
DFA        325.0 to 326.0     319.0 to 324.4
=========  =================  =================

The history banks now arrive within 10 ps of the register mean, not 25 ps
ahead of it: the copies' climb stopped at the first level whose branch did
not bring them closer. The slack at the macro pins by group is in section
9.4 of the specification.

4 Spare cells
=============

16 groups of spare cells stand on a 4 x 4 grid over the core, placed with the
rest after global placement: two DFFHQNx1, two NAND2xp5, two NOR2xp33, two
INVx2 and two BUFx2 each, every input tied to the group's TIELOx1, named
spare_rRcC_KIND_N. Groups that fell on a macro were moved west or east off
it, so four pairs stand close together. They add 176 cells, which are not
counted in the design's size.

5 Result
========

SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and record not
applicable), with the figures below. The worst paths are in
r006_paths.rst.

============================== ============ ============
Figure                         R005         R006
============================== ============ ============
Setup slack (func, SS)         +83.1 ps     +60.5 ps
Hold slack (FF)                +10.8 ps     +14.0 ps
Port register skew, SS         27.0 ps      18.3 ps
IR drop, VDD                   0.99%        0.99%
Workload power at TT           63.4 mW      63.5 mW
Placed cells                   44,641       42,487
Cell area                      8,235 um2    8,121 um2
Wire length                    376,410 um   410,207 um
Mutants caught (main bench)    25 of 30     29 of 30
Control mutants (main bench)   17 of 20     19 of 20
Faults of the own checks       none listed  12 of 12
============================== ============ ============

Setup slack fell by 22.6 ps: the worst path is now an input budget
(m_axis_tready, 500 ps) into the output record, with the root enable
registers on the tree. Wire length rose 9%, mostly from the spare groups,
the lock-up latches and the gate copies; it was not broken down.

6 Not checked
=============

The register and macro hold classes were not brought down, as set out
above. Power per hold buffer is vectorless. The DRC coverage over further
seeds is in the README.
