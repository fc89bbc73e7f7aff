======================================================
R010 Exact LIT reads and the stuck-at patterns as STIL
======================================================

1 Run
=====

R010 signs off the routed layout of R007 again, with a bench that counts
LIT and DFA reads apart and with the stuck-at pattern set written as STIL.
The RTL, the constraints and the layout scripts are those of R008. The build
folder of R008 was copied to a new checkout of commit d6f202c, where a first
record call was stopped in its power figures to leave the machine to the
R009 trial. The checkout then moved to commit c20f85a, where make found
every layout stage up to date, so that the final database, DEF, GDS,
netlist and views are R007's files. ``make signoff SIGNOFF_ARGS=--record``
made the power figures again with the new bench, ran the whole sign-off and
then the own checks and figures. The sign-off gave SIGNOFF PASS with 30
checks passed and 22 of 22 faults caught (r010_signoff_report.txt), and
the figures it wrote to runs/signoff.csv equal R008's in every column. The
record was committed as 231cb04, and ``make signoff SIGNOFF_ARGS=--release``
in the same checkout on that commit gave SIGNOFF PASS under the release
bars, 31 checks passed with the record among them and nothing open
(r010_release_report.txt). This is release 1.3.

2 Bench
=======

The LIT and DFA tables share the 256 x 128 macro type, and the bench held
their reads to one range, within which 8 extra reads a job of either table
went unseen. The model of that type now also counts reads and writes by
table, taken from the instance's path (``u_lit`` or ``u_dfa``), which the
RTL and the flat netlists share. LIT reads are exact, one per candidate, and
only the DFA reads keep their range. An access of a 256 x 128 instance whose
path holds neither name fails the run.

Two patches in tests/cases are new faults of the sign-off configuration.
``macro_reads_lit_lane1_rare`` makes LIT replica 1 read also in 1 of 32
lane-0 reads. The former bench passed with it in the workload, filters and
random seed 1 runs, and the new bench fails in the workload run with 2,977
LIT reads for 2,880 owed. ``macro_role_unnamed`` renames LIT replica 1, and
the bench fails on its 256 writes without a table. The whole run planted
both, and the bench failed on each (22 of 22 faults caught). Coverage
and mutants are as before: 99.5% of lines, 99.1% of branches, 30 of 30 and
20 of 20 mutants.

3 Stuck-at patterns as STIL
===========================

``make atpg-stil`` writes the 2,948 patterns of ``make atpg`` as a STIL
file of 85.5 MB, with the 18 chains, a test_setup macro and the
load_unload and capture procedures (Jerash-SPF Integration Notes, section
9.2). ``make atpg-stil-validate`` writes a bench from the STIL file alone
and applies 8 patterns spread over the set to the routed netlist. In R010
it compared 105,476 bits in 6,903 cycles, all as expected, as many as the
pattern bench compares on the same patterns.
All 2,948 patterns had been applied once from the STIL file to the same
netlist before this run, with 38,980,487 bits as expected. A STIL file with
one expected bit inverted is a fault of the sign-off configuration, on which
the STIL bench must fail.

4 Still open
============

The DFA reads are held to their range, so up to 8 extra DFA reads a job go
unseen. The STIL file has been read only by its own bench. Its scan data of
the chains shorter than 766 flops are longer than their ScanLength, and its
cells carry the flat netlist's names, either of which a strict reader may
refuse. The sign-off's rtl check rests 174 of its 41,636 compare points on
20,000 random cycles, as in R008.
