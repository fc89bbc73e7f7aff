=====================================================
R007 Hold repair and macro clock feeds at their cause
=====================================================

1 Run
=====

Commit 34a13bc was checked out clean, with an empty build folder, and built
by make from synthesis through GDS, the pictures and the hand-off views
(``make final gds picture clock-picture views``). Its LEF and Liberty views
were committed as 423ce7e. The checkout then moved to 423ce7e, which changes
the committed views only, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
nothing of the layout, whose inputs were unchanged by content. It made the
power figures, ran the whole sign-off and then the own checks and figures on
the routed layout with the sign-off's parasitics. The verdict and figures are
in section 5, and the report lines in r007_signoff_report.txt. The record was
committed as ceafb96, and ``make signoff SIGNOFF_ARGS=--release`` in the same
checkout on that commit gave SIGNOFF PASS under the release bars, 31 checks
passed with the record among them (r007_release_report.txt). This is
release 1.1. A first release call had been started by mistake on 423ce7e,
with the record's figures not yet committed, and was stopped within a
minute, after its lock and rebuilt checks.

2 Causes
========

2.1 Hold cells on ends that met the margin
------------------------------------------

All 3,232 register-to-register hold cells of R006's routed layout were
traced to the path through each at FF, with the sign-off's parasitics; 3,079
were traced before the run was stopped. None of these paths had less than
18.7 ps of hold slack, 2,841 had more than 27 ps and 2,187 more than 35 ps,
against the flow's margin of 14 ps and about 13 ps for one HB1 cell. The
repair logs show where they came from: on the global routes 1,048 endpoints
were under the margin and 2,186 cells went in, and the ECO added 474 cells
for 2 endpoints under its margin of 12 ps. The router's hold repair also pads
ends that meet the margin narrowly. It now runs so that only ends that miss
the margin get hold cells (tools/README.rst, section 4).

2.2 Macro clock feeds that loaded the register tree
---------------------------------------------------

On R006's routed layout the 689 registers of DFA context 0 were clocked at
422 ps on average at SS, against 370 ps for context 1 (section 4). The DFA 0 macro's
clock buffer had climbed to the net just below the context's root gate,
which stands beside the clock pin, and the buffer's wire, about 250 um long
from the south edge to the macro, made that net's one other load 81 ps later
at FF by the tree's own estimate and 118 ps later on the global routes. Every path from the dispatch unit into
context 0 then needed hold cells (91 of the first 984 traced). The history
banks' gate copies had climbed the main tree in the same way. The check
below measures what such a level costs its other loads: 28 to 35 ps at the
level the copies reached.

The feed is now chosen among all levels up to the root. A level above the
first is reached through a tap buffer (``macro_clock_tap_N``) beside that
level's driver, so that the tap and not the tree drives the long wire, and a
level is taken only if its other loads' clock moves by at most 5 ps
(``macro_feed_tolerance``). The level that lands the macro nearest the aim
is kept. A gate copy is kept only if it brings the macro nearer the aim.

3 Trials
========

Both fixes were first tried on R006's placed database, one at a time, and
judged with ``make figures-hold`` and ``signoff run --only slack``. Trial A
had only the hold repair change and trial B both. B is the flow of R007,
whose layout came out identical to B's.

==================== ============ ============ ============
Figure               R006         Trial A      Trial B
==================== ============ ============ ============
Hold cells, routed   4,141        1,958        1,469
Register to register 3,232        1,388        1,095
Macro inputs         385          310          65
Scan shift           373          192          221
Ports                151          68           88
Cells, routed        42,461       40,278       39,805
Setup slack, SS      +60.5 ps     +73.5 ps     +96.5 ps
Hold slack, FF       +14.0 ps     +9.4 ps      +8.5 ps
==================== ============ ============ ============

Cells here are the routed database's count without taps and fill, as the
hold figure reads it.

4 Hold cells and macro clocks
=============================

Hold cells are counted by class with ``make figures-hold`` on the routed
layout. Area is cell area and power the cells' own at TT, vectorless at 10%
input activity, with exact leakage.

==================== ====================== ======================
Class, routed        R006 (8174d54)         R007 (423ce7e)
==================== ====================== ======================
Scan shift           373, 22.9 um2,         221, 14.1 um2,
                     0.013 mW               0.008 mW
Register to register 3,232, 202.3 um2,      1,095, 71.5 um2,
                     0.132 mW               0.043 mW
Macro inputs         385, 25.9 um2,         65, 4.6 um2,
                     0.039 mW               0.009 mW
Ports                151, 11.5 um2,         88, 7.9 um2,
                     0.021 mW               0.009 mW
Total                4,141 (9.8% of         1,469 (3.7% of
                     cells), 262.6 um2      cells), 98.0 um2
After the tree       1,481 (203 scan)       1,080 (235 scan)
==================== ====================== ======================

The macro clocks after the tree are given below, at SS with the flow's
estimate, against a register mean of 343.9 ps and an aim of 318.9 ps (R006:
346.3 and 319.0 ps).

=========  =================  =================
Group      R006 (ps)          R007 (ps)
=========  =================  =================
Hash       312.6 to 326.0     305.8 to 326.2
Literal    309.9 to 324.3     313.7 to 318.5
History    336.7 to 355.8     304.8 to 333.7
DFA        319.0 to 324.4     318.2 to 332.2
=========  =================  =================

The register clocks on the routed layouts, latest rising arrival at SS read
by OpenSTA, are given below (R006 with the sign-off's parasitics, R007 with
the flow's extraction, which use the same rules).

=====================  =======================  =======================
Registers              R006 mean, range (ps)    R007 mean, range (ps)
=====================  =======================  =======================
DFA context 0 (689)    422.2, 385.0 to 434.9    365.7, 357.4 to 388.4
DFA context 1 (689)    370.2, 363.3 to 384.5    372.7, 363.8 to 386.4
All registers          374.4, 361.0 to 465.4    371.7, 357.4 to 391.8
=====================  =======================  =======================

Every macro is now clocked 10 to 39 ps ahead of the register mean, and the
history banks reach the aim through their gate copies without delaying the
main tree. Ten of the twelve lie within 10 ps of the aim. History bank 2 and
DFA 1 lie 14.8 and 13.3 ps after it, where no level came nearer within the
tolerance.

5 Result
========

SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and record not
applicable), with the figures below. The worst paths are in r007_paths.rst.

============================== ============ ============
Figure                         R006         R007
============================== ============ ============
Setup slack (func, SS)         +60.5 ps     +96.5 ps
Hold slack (FF)                +14.0 ps     +8.5 ps
Port register skew, SS         18.3 ps      17.5 ps
IR drop, VDD                   0.99%        0.99%
Workload power at TT           63.5 mW      63.6 mW
Placed cells                   42,487       39,831
Cell area                      8,121 um2    7,971 um2
Wire length                    410,207 um   409,897 um
Lock-up latches                134          132
Mutants caught (main bench)    29 of 30     30 of 30
Control mutants (main bench)   19 of 20     20 of 20
Faults of the own checks       12 of 12     12 of 12
============================== ============ ============

Hold slack fell from 14.0 to 8.5 ps, because the flow no longer pads ends
above its margin of 14 ps at the tree and on the global routes, and the ECO
holds 12 ps by the flow's own extraction. The block keeps 8.5 ps for the
chip's flat timing, which may read hold inside a block some ps worse. Setup
gained 36 ps: the worst path is now inside the block (section 1 of
r007_paths.rst), and the output register's port path, the worst of R006,
gained 45 ps; that gain was not traced to its cause. The own power figures at TT on this layout give 36.8% for
partial load and 7.2% for idle, against 36.6% and 6.8% on R006
(doc/power.rst).

The bench of this run adds the macro activity checks, which catch the two
mutants that survived R006 (tb/README.rst, section 4).

6 Not checked
=============

The trials ran the clock tree at 4 threads and the later stages at 8, and
were judged on the sign-off's slack check alone. The hold cells of R006 were
traced for 3,079 of the 3,232 register-to-register cells; the run was
stopped before the last 153. The macro-input class was not traced path by
path on R007. The DRC coverage of this layout over further seeds is in the
README. Power per hold cell is vectorless.
