==================================================================
R008 Macro access counts, stuck-at patterns and full DRC coverage
==================================================================

1 Run
=====

R008 signs off the routed layout of R007 again, with the new bench checks,
the stuck-at pattern set and the DRC seeds that read every window. The RTL,
the constraints and the layout scripts are unchanged. The build folder of
R007's clean checkout was copied to a new checkout of commit 9ceff37, and
``make final gds picture clock-picture views`` ran again the stages whose
scripts the fresh checkout had dated later: floorplan to placement gave a
placed database equal byte for byte to R007's, so that the clock tree,
routing and ECO did not run, and the final database, DEF, GDS, netlist and
views are R007's files. The checkout then moved to a97eb46 and
``make signoff SIGNOFF_ARGS=--record`` made the power figures again with the
new bench, ran the whole sign-off and then the own checks and figures. The
sign-off gave SIGNOFF PASS with 30 checks passed and 19 of 19 faults caught
(r008_signoff_report.txt). The figures it wrote to runs/signoff.csv equal
R007's in every column. The record was committed as 58a27b9, and
``make signoff SIGNOFF_ARGS=--release`` in the same checkout on that commit
gave SIGNOFF PASS under the release bars, 31 checks passed with the record
among them and nothing open (r008_release_report.txt). This is release 1.2.

2 Bench
=======

The bench compared history writes with an expected count and checked macro
enables at idle, but an extra HASH, LIT or DFA access made while traffic ran
was not found. At every DRAINED status it now compares each macro type's
reads and writes since the last core reset with those owed by the accepted
beats, the committed rows and the BIST starts. HASH reads (4 per beat),
history reads (one per replayed word) and all writes are exact. LIT and DFA
reads share the 256 x 128 macro type and are held to a range, since a
context reads its DFA table with the held state in each overhead cycle of a
job and each cycle it waits on the output. The filters run now ends with a
stream of 1-byte literals of replay 0 that takes all four counters past
65,536. The largest reads beyond the minimum in each run are given below.

==============  ================  ==========
Run             Beyond minimum    Allowed
==============  ================  ==========
filters         127,925           530,764
out_stall       13,694            27,798
history         8,177             10,120
random 1, 2, 3  1,024, 47, 557
others          0
==============  ================  ==========

Six patches in tests/cases are faults of the sign-off configuration, and the
bench failed on each in the whole run. Bench, coverage and mutants are as
before: 99.5% of lines, 99.1% of branches, 30 of 30 and 20 of 20 mutants.
The filters run grew from 124,615 to 193,493 core cycles, and on the routed
netlist the gate-level starts took up to 11 minutes each, on a
machine that ran three DRC runs beside it.

3 Stuck-at patterns
===================

``make atpg`` ran with the own checks on the routed netlist and gave 2,948
patterns, with the figures below (build/atpg/report.txt).

=================================  ===========  =========
Coverage                           Faults       Collapsed
=================================  ===========  =========
Fault coverage                     86.26%       84.98%
Test coverage                      92.69%       93.86%
Capture test coverage              89.58%       89.42%
=================================  ===========  =========

Of the 370,824 faults, 216,911 were detected by capture patterns, 102,964
were credited to the chain flush and the scan-enable implication, 25,730 are
undetectable, 21,161 have no test while the macro read data is unknown and
4,058 were not detected. ``make atpg-validate`` simulated 8 patterns on the
routed netlist and every known unload bit matched (105,476 bits), and
``make atpg-inject`` forced 8 detected faults, each of which changed the
unload. All 2,948 patterns had been simulated once before on the same
netlist, with 38,980,487 bits as expected. A first validation had shown the
model predicting a known bit where a flop's clock-gate enable was unknown
and its D equal to its output, which the kit's flop model takes as unknown.
The model now does the same.

4 DRC coverage
==============

The sign-off's deck reads 68 of the die's 336 windows a run, drawn by the
seed with a weight that grows with the window's signal wires, so the windows
over the macros and at the die edge are rarely drawn. R007 had read 179
windows with the release run's draw and seeds 1 to 5. The draw depends on
the design name, the seed and the wires per window only, so it was evaluated
outside the project for seeds up to 150,000, and 24 seeds were chosen that
together reach every window left. Each of them passed on R007's GDS, which
is the GDS of R008, with no marker beyond those of a stock block. All 336
windows have been read (r008_drc_coverage.txt). The seeds hold for this
layout only.

5 Still open
============

The sign-off's rtl check rests 174 of its 41,636 compare points, the
beat-vector buffer's entry bit counts, on 20,000 random cycles, and says
that this is not a full proof. It did so on R007 as well. The LIT and DFA
reads are checked only as one sum within its range.
