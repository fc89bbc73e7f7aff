==============================
Jerash-SPF Release Notes
==============================


1 Release 2.0
=============

Release 2.0 of Jerash-SPF is a new layout on the outline and pins of
release 1.4, with a clock distribution designed for power and STATUS[6]
BACKPRESSURE in the RTL. Its layout, R027 at commit 372e6df, passed the
whole sign-off in a record run (SIGNOFF PASS, 30 checks, 23 faults caught),
but the release run under the release bars has not been made, so it is not
released yet. Its figures are in the README and the record of R026 and
R027, and its open items, among them full-load power of 13.83 mW against
13.5 mW, are listed in the README under Status and in tb/pending.

2 Changes since release 1.4
===========================

The outline, the pin names, layers, shapes and places and the ports' timing
budgets are those of release 1.4 (its LEF is kept in views/release_1.4 and
``make lef-match`` holds the new one to it). The changes are given below.

===========================  ===================================================
Area                         Change
===========================  ===================================================
Clocking                     Four region clock gates at the core_clk entry
                             stop their regions' trunks at idle; the 34 root
                             gates stand at the centroids of their registers,
                             fed by one trunk per region through taps and
                             branch buffers; the leaf gates drive their
                             registers with no buffer below them; free trunks
                             carry the enable and ungated registers; a balance
                             pass sets delay buffers behind early gates
                             (Specification, section 4).
Register power               The counters count by a nibble and a carry gate,
                             the ingress skid loads one entry per cycle, and
                             the confirm head and dispatch positions load only
                             with a job (runs/r013_rtl_power.rst).
STATUS[6]                    An ordinary flop in the RTL: reset through its
                             data input by a core reset, cleared by the CTRL
                             update strobe, on a core_clk scan chain
                             (Specification, section 12). Its mutants run
                             against the RTL (make mutants-backpressure).
BIST start                   A start that a core reset cuts once the core
                             may have begun the march ends with SLVERR and
                             clears TABLES_VALID (Interface, section 5.5).
Clock stage                  Clock gates and buffers sized by their loads'
                             slew; the port registers brought to their
                             clock's register mean by delay buffers or by
                             moving up a level (Specification, section 4.2).
Modes                        The shift mode leaves scan_en free with its
                             400 ps budget, so every chain, the scan enable
                             tree and the capture cycle are timed at
                             scan_clk, in sign-off and in the hand-off mode
                             file (Specification, section 6).
Flow                         10 ps more hold margin at the macro clock pins;
                             the ECO configuration and its recipes stay in
                             the tree but run only at commit 6fba40c.
Views                        LEF, Liberty and the hand-off views rebuilt from
                             the new layout; the LEF equals release 1.4's.
===========================  ===================================================

Release 1.4 stays buildable from its own commit, 6fba40c, with ``make
signoff`` in a checkout of that commit.

3 Release 1.4
=============

Release 1.4 of Jerash-SPF is commit 6fba40c: the release 1.3 layout with a
metal-only change that adds STATUS[6] BACKPRESSURE (Jerash-SPF Interface,
section 5.7). It is signed off by two whole sign-off runs under the release
bars, one of the unchanged layout (configuration jerash_spf) and one of the
changed layout (jerash_spf-eco1), both made by ``make signoff`` (run R011
in runs/). The RTL
of release 1.3 stays as released; the change is a patch of it and of the
testbench, applied to a copy. The figures of the release are in the README
and the record of R011, and its open items and estimates are listed in the
README under Status.

4 Changes since release 1.3
===========================

The base layers, the ports and pins, the outline and every cell's place are
unchanged. The changes are given below.

===========================  ===================================================
Area                         Change
===========================  ===================================================
Function                     STATUS[6] BACKPRESSURE, read-only and sticky: set
                             when a beat is refused while ingress is enabled,
                             cleared by a CTRL write answered OKAY and by
                             either reset (Interface, section 5.7). Sections
                             5.1 and 5.2 now give the address decoding and the
                             edges of a write and a read as the control unit
                             has them.
Layout                       Eleven spare cells of two groups wired on metal
                             alone, with 21 nets routed again; no cell added,
                             removed, moved or resized (Specification, section
                             12; Integration Notes, section 12).
Testbench                    The model holds the flag, every STATUS read checks
                             bit 6, and the flag's cases run in out_stall,
                             tables, resets and bist. 14 mutants of the changed
                             lines, 13 caught and one argued.
Own checks                   The reset check reads STATUS after both resets
                             and each alone. The scan, BIST, reset, idle-enable
                             and stuck-at checks, the power figures and the
                             slack through the change run on the changed
                             netlist too.
Sign-off                     A second configuration, jerash_spf-eco1, holds
                             the release 1.3 layout frozen as the start of the
                             change, with a fault that leaves one spare input
                             on its tie net.
Views                        LEF and Liberty of release 1.4 in views/eco1; the
                             LEF equals release 1.3's.
===========================  ===================================================

5 Release 1.3
=============

Release 1.3 of Jerash-SPF is commit 231cb04, signed off by the whole
sign-off run under the release bars in a checkout whose layout was built by
make from a clean checkout (run R010 in runs/). The RTL, the outline, the
layout and the hand-off views are those of release 1.1, file for file. The
figures of the release are in the README, the power report and the records
of R007 and R010. Its open items and estimates are listed in the README
under Status.

6 Changes since release 1.2
===========================

The RTL and the layout are unchanged. The changes are given below.

===========================  ===================================================
Area                         Change
===========================  ===================================================
Testbench                    The 256 x 128 macro model counts LIT and DFA
                             accesses apart, and the bench holds LIT reads
                             exact at every drain, where LIT and DFA reads were
                             one range before. Only DFA reads keep a range.
Faults                       Two bench patches (an extra LIT read in 1 of 32
                             lane-0 reads, a LIT replica without its name) and
                             a STIL file with an inverted bit are faults of the
                             sign-off configuration, 22 in all.
Stuck-at patterns            ``make atpg-stil`` writes the pattern set as STIL,
                             and ``make atpg-stil-validate`` applies 8 patterns
                             read from the STIL file to the routed netlist.
Macro clocks                 Delay buffers on the macro clock feeds were tried
                             in run R009 and not adopted, since the sign-off
                             then found hold 3.9 ps short at LIT 0.
===========================  ===================================================

7 Release 1.2
=============

Release 1.2 of Jerash-SPF is commit 58a27b9, signed off by the whole
sign-off run under the release bars in a checkout whose layout was built by
make from a clean checkout (run R008 in runs/). The RTL, the outline, the
layout and the hand-off views are those of release 1.1, file for file. The
figures of the release are in the README, the power report and the records
of R007 and R008. Its open items and estimates are listed in the README
under Status.

8 Changes since release 1.1
===========================

The RTL and the layout are unchanged. The changes are given below.

===========================  ===================================================
Area                         Change
===========================  ===================================================
Testbench                    At every drain the bench compares the reads and
                             writes of each macro type with those owed by the
                             accepted beats, committed rows and BIST starts,
                             exactly for HASH, history and all writes, within a
                             range for LIT and DFA reads. The filters run takes
                             all four counters past 65,536.
Faults                       Six bench patches and a flipped ATPG bit are
                             faults of the sign-off configuration, 19 in all.
Stuck-at patterns            ``make atpg`` makes 2,948 patterns for the routed
                             netlist, test coverage 92.69%, and simulates 8 of
                             them and 8 forced faults on the routed netlist.
DRC coverage                 The sign-off's own draw and 29 further seeds, 24
                             of them chosen for this layout, have read all 336
                             windows.
===========================  ===================================================

9 Release 1.1
=============

Release 1.1 of Jerash-SPF is the layout of commit ceafb96, built from a
clean checkout by ``make signoff`` and signed off by the whole sign-off run
under the release bars (run R007 in runs/). The RTL, the outline and the
hand-off set are those of release 1.0. The figures of the release are in the
README, the power report and the records of R007. Its open items and
estimates are listed in the README under Status.

10 Changes since release 1.0
============================

The RTL is unchanged. The changes are given below.

===========================  ===================================================
Area                         Change
===========================  ===================================================
Hold repair                  Only ends that miss the hold margin get hold cells.
                             Before, the repair also padded ends that met it,
                             and most register-to-register hold cells of R006
                             sat on paths with 35 ps or more to spare.
Macro clocks                 A macro's clock is fed from a tree level above the
                             nearest one through a tap buffer beside the level's
                             driver, and only where the level's other loads move
                             by 5 ps at most. Release 1.0 held the registers of
                             DFA context 0 about 50 ps late. Every macro is now
                             clocked 10 to 39 ps ahead of the register mean.
Hold cells                   4,141 on R006, 1,469 on R007: register to
                             register 3,232 to 1,095, macro inputs 385 to 65,
                             scan shift 373 to 221 and ports 151 to 88.
Testbench                    The macro models count reads, writes and enabled
                             cycles, and the bench checks that no macro is
                             enabled at idle and that the history banks are
                             written once per accepted beat. The bench alone
                             catches 30 of 30 and 20 of 20 mutants.
Tools hooks                  The layout's repair commands moved into
                             tools/layout_hooks.tcl.
Views                        LEF and Liberty renewed from the new layout.
===========================  ===================================================

11 Release 1.0
==============

Release 1.0 of Jerash-SPF is the layout of commit 83c2684, built from
a clean checkout by ``make signoff`` and signed off by the whole sign-off run
under the release bars (run R006 in runs/). Its RTL is that of the RTL freeze
(commit 9452fd1), with two DFA contexts and 12 SRAM macros in the outline of
156.762 x 200.880 um. The figures of the release are in the README, the
power report and the records of R006.

The hand-off consists of the views built by ``make views`` from the routed
layout (GDS, netlist, SPEF at SS, TT and FF, an SDC per mode, the LEF
abstract and the Liberty models at SS, TT and FF, of which the LEF and the
Liberty files are committed under views/) and the notes in the integration
document.

12 Changes since R005
=====================

The RTL is unchanged. The changes are given below.

===========================  ===================================================
Area                         Change
===========================  ===================================================
Scan                         Chains stitched again after the clock tree, leaf
                             net by leaf net, with 134 lock-up latches where the
                             clock moves later; hold buffers on scan inputs fell
                             from 3,742 to 373.
Clock tree                   Root enable registers clocked on the tree; late
                             macros get a copy of their unit's gate fed higher
                             in the tree, which brought the history banks from
                             55 to 61 ps late to within 10 ps of the mean.
Spare cells                  16 groups of tied-off spare cells on a 4 x 4 grid,
                             176 cells, named spare_rRcC_KIND_N.
Routed ECO                   Hold repaired to 12 ps, the gap measured between
                             the flow's extraction and the sign-off's.
Views                        LEF abstract and Liberty at SS, TT and FF built by
                             make, committed and held equal to the rebuilt ones
                             by the sign-off.
Testbench                    The extra bench folded into the main bench, a third
                             random seed, counter checks after every drain, and
                             cases for the history guard, the counter high bits
                             and test-mode BIST: 29 of 30 and 19 of 20 mutants
                             by the main bench alone.
Own checks                   A root-gate check from an independent review of
                             the stage gates; every own check registered as a
                             sign-off fault; figures for hold buffers by class,
                             cells by unit, worst paths, macro slack and DRC
                             window coverage.
Documents                    Power report, integration notes, BIST and counter
                             registers, measured cells per unit, the enable-path
                             budget and the macro hold figures.
===========================  ===================================================

13 Known limits of release 1.0
==============================

The open items and estimates of the release are listed in the README under
Status. The main ones are the register and macro-input hold buffer classes,
which were not brought down, the history banks' clock aim, which was met
only to within 10 ps of the register mean, the typical-only SRAM views, and
the DRC deck's coverage of the die's windows.
