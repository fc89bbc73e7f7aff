========================
Jerash-SPF Design Review
========================

The plan was reviewed before design work, against the requirements and the
plan only, and then fixed. The review worked concrete cases through the plan
in ordinary operation (O), at limits, errors and mode changes (E), and against
its budgets (B), and reported only faults that a failing case could show. A
second review of the fixed plan found the cases marked S. Every fix below is
part of the Jerash-SPF Specification and the Jerash-SPF Interface. Testbench
runs are named by their ``+test`` argument. Later changes to the architecture
are reviewed the same way and added here.

1 Plan review
=============

The findings of the first review are given below.

====  ========  ==================================  ==================================  ==================
ID    Severity  Failing case                        Fix or reason for none              Covered by
====  ========  ==================================  ==================================  ==================
O1    high      One beat in four raises 3           Only beats with candidates make     ``filters`` (tready
                candidates and the others none.     vectors, and the expander takes 2   never drops),
                Empty vectors cost the expander a   candidates a cycle across vectors.  ``workload``
                cycle each, giving 3.2 bytes a
                cycle.
O2    high      Lanes at one candidate per 2        Each candidate carries its 8        ``filters`` (twice
                cycles match the bound exactly, so  bytes, each lane takes one per      the bound for 40
                40 beats at twice the bound slow    cycle, and history serves only the  beats)
                ingress to 3.56 bytes a cycle.      DFA contexts.
O3    high      A table write during traffic moves  Commits are refused with SLVERR     ``tables``
                a DFA address mid-job and returns   unless the engine is disabled and
                the written row to hash readers.    drained.
O4    high      The kit's macro models OR a write   The project's own models replace    ``tables`` (reload),
                into the old word, so a written 0   the word under the mask.            ``bist`` on RTL and
                is never stored.                                                        routed netlist
O5    medium    Lanes win the history ports, a DFA  Lanes no longer read history, and   ``workload``
                job's first word waits 3 cycles     each context fetches its next       (longest job)
                and a job takes 81 to 82 cycles.    job's first two words early.
E1    high      Root enables ignore table loads,    Each root enable adds reset, table  Four-state reset
                BIST, reset and held outputs, so    write, BIST, upstream valid_next    check, ``tables``,
                loads are lost, flops stay X and a  and the unit's own busy state.      ``out_stall``
                held record repeats.
E2    high      The DFA state exists only on the    A state register copies the         ``out_stall``,
                macro's read data and is lost when  address, and the address mux holds  ``random``
                a context pauses.                   it.
E3    high      A registered ready accepts a        Ready and valid outputs are gated   ``resets``
                transfer at the first reset edge,   by their domain's synchronized
                and the beat or the write response  reset, and the control domain
                is lost.                            refuses commits and BIST in core
                                                    reset.
E4    high      A vector buffer as deep as the 5    Depth is the credit loop plus 8     ``workload`` (at
                beats in flight gives 5/8 of a      vectors (Jerash-SPF                 least 4.0 bytes a
                beat a cycle, 2.5 bytes a cycle.    Specification, section 2.3).        cycle)
E5    medium    BIST started over live jobs         BIST starts only when drained, and  ``bist``
                rewrites their history, and the     clears TABLES_VALID, which holds
                zero masks it leaves make every     ingress until a reload.
                position a candidate.
B1    high      An enable register that samples     The enable register samples         ``idle`` on RTL and
                valid opens its gate an edge late,  valid_next, readies are qualified   routed netlist
                and a lane pops a candidate with    by the unit's own enable, and the
                its clock stopped.                  skid is ungated.
B2    high      The size check allows 1.5 times     No change. Synthesis settings       Cell count of every
                the 96,000-cell setting, so a       alone move the count by half, so    synthesis and
                144,000-cell netlist passes.        the setting is a ceiling. The       placement in the
                                                    48,000-cell plan is held by the     run table
                                                    project's own count and by
                                                    DFA_CONTEXTS.
B3    high      One feed point per bump at 1.7 to   Each bump feeds the M9 straps       Static IR on the
                2.1 W/mm2 gives 2.9 to 3.5% drop    under its pad, the mesh is sized    placed database and
                against 2.4%.                       to 16.8 mV, and each macro master   every routed one
                                                    takes its higher duty.
B4    medium    Five hold buffers on each of 1,424  Macro clocks are skewed early,      Hold buffers per
                macro inputs plus scan shift hold   write buses get their hold delay    class in the run
                take about 8,800 of the 9,000       before the replica fan-out, and     table
                buffers planned.                    hold, tree and repair have their
                                                    own budget lines.
B5    medium    A 4,094-byte record at full rate    Workload records are multiples of   ``workload`` figure
                gives 3.998 bytes a cycle.          4 bytes, and the figure counts the
                                                    cycles inclusively.
====  ========  ==================================  ==================================  ==================

2 Second review
===============

The cases of the second review are given below. Each held for the fixed plan.

====  ========  ==================================  ==================================  ==================
ID    Severity  Failing case                        Fix or reason for none              Covered by
====  ========  ==================================  ==================================  ==================
S1    high      With the output stalled and four    Every unresolved beat and           ``history``
                jobs queued with replay 0, a        candidate protects 71 bytes before
                candidate in a lane needs 64 bytes  its end position (a beat from its
                before its literal, but only jobs   first byte), and every job its
                held back the write pointer.        replay start.
S2    high      A core reset cleared the CLASS and  The map flops have no reset, and    ``resets`` (traffic
                ACCEPT maps while the tables still  every table survives a core reset.  after a core reset
                counted as valid.                                                       without reload)
S3    high      Reset assertion reached running     Assertion and release both pass     ``resets``, reset
                logic and port handshakes on        the two synchronizer flops, and     path timing in
                untimed paths.                      the synchronized reset gates the    sign-off
                                                    ports and feeds the status.
S4    high      DRAINED was true while beats were   DRAINED needs every ingress credit  ``tables`` (drain)
                still in the skid or filter.        returned and the skid empty.
S5    high      BIST could run inside an open       Clearing ENABLE stops ingress only  ``bist``
                record and destroy history that     at a record end, and commits and
                the record still needed.            BIST are refused while a record is
                                                    open.
====  ========  ==================================  ==================================  ==================

3 Changes found in verification
===============================

The cases below were found by the benches and the power figures after the
RTL was written. They change the design as the table says. The clock-gating
change alters the clock structure of section 4 of the specification, and
section 4 below gives its review.

====  ========  ==================================  ==================================  ==================
ID    Severity  Failing case                        Fix or reason for none              Covered by
====  ========  ==================================  ==================================  ==================
V1    medium    A commit accepted while the last    The control unit records the        ``tables`` (drain
                record sat in the output register   refusal conditions in the cycle     race)
                was judged three core edges later,  that completes the request.
                found the engine drained and wrote
                its rows.
V2    high      At 25% input duty some filter and   Stage and storage gates behind      partial-load power
                confirm stage is busy every cycle,  their own root gates, opened only   figure, ``partial``
                so their single root gates stayed   on the edge at which they load.     and every bench run
                open and partial load drew 43.9%
                of full-load cell power (limit
                40%).
====  ========  ==================================  ==================================  ==================

4 Review of the stage root gates
================================

The stage and storage root gates of V2 were reviewed by an engineer who did
not design them, from the RTL, the enable registers, the constraints and the
clock-tree script, with static timing on R005's routed layout at SS and FF and
a new RTL check (``make check-root-gate-rtl``, checks/root_gate_tb.sv). The
check covers the override in shift, the gates at idle and in BIST, idle entry
and exit against the bench's model, and a reset of either domain alone. It
passed on 60 seeds, and each of its five bad inputs (tests/cases/root_gate_*)
makes it fail for the intended reason (``make check-root-gate-bad``).

The review points and their outcome are given below.

==========================  ================================================
Point                       Outcome
==========================  ================================================
Enable timing at SS         Met at all 27 gates: ENA setup 288.0 ps and hold
                            140.1 ps at worst, enable register D setup
                            85.9 ps (R005, func, SS).
Glitch-free gating          Met. Every gate is a latch-based ICG cell whose
                            enable comes from its register through buffers
                            and inverters only, and no gated clock reaches a
                            data pin.
Override in shift           Met. All 834 gates take scan_en on SE in the
                            routed netlist, and each root gate passes every
                            shift edge in the check.
Gates during BIST           Met. Every macro sees all its BIST operations.
Idle entry and exit         Met. No gate passes an edge in 600 quiet cycles,
                            and traffic with gaps of 0 to 24 cycles matches
                            the model.
Reset of one domain         Met at the specified 4 cycles.
==========================  ================================================

The findings are given below.

====  ========  ==================================  ==================================  ==================
ID    Severity  Failing case                        Fix or reason for none              Covered by
====  ========  ==================================  ==================================  ==================
G1    low       Section 4 of the specification      Section 4 now gives the measured    sign-off timing
                budgeted 700 ps for an enable path  lead (285 ps) and flop time
                from a planned 200 ps lead and      (180 ps). From R006 the enable
                70 ps of flop time. A 627 ps        registers are clocked on the tree,
                enable cone, within that budget,    which gives the path into them the
                misses setup by about 114 ps.       whole period (790 ps) and leaves
                                                    535 ps from register to gate.
G2    low       Placement-order scan chains joined  Chains are stitched again after     hold buffer count
                20 of the 27 enable registers to    the clock tree along the leaf       of R006
                flops of other units, and hold      nets, with lock-up latches where
                cells on those shift paths also     the clock moves later (R006).
                delayed functional enable paths
                (worst ENA setup 288.0 ps).
G3    none      BIST and table commits open 15      Kept. No flop behind them changes,  root-gate check
                gates that hold no macro.           so the cost is power during BIST
                                                    and loads only.
G4    none      The control unit's enable register  Kept, and from R006 every enable    sign-off timing
                is clocked on the ctl_clk tree      register is so clocked. Its enable
                and not at its gate.                still changes while the clock is
                                                    high (ENA setup 1,522.3 ps, hold
                                                    353.5 ps on R005).
G5    low       The valid_next terms are supersets  Section 4 now says so.              documentation only
                of the next valid, where the
                specification said equal.
G6    none      Late macros get a copy of their     The copy shares the gate's enable   sign-off timing
                unit's gate, whose clock is no      and test enable. Its enable timing  (gating checks)
                longer the enable register's (R006  is checked as a clock-gating check
                onwards). Not in the reviewed       by sign-off.
                layout.
====  ========  ==================================  ==================================  ==================

What was not checked: the check runs on the RTL only, since its monitor binds
to the root-gate module that the flat netlists lack; glitch-freedom rests on
the cell structure and the timing tool's gating checks, not on an analog
simulation; the BIST-mode constraints and the TT corner were not timed for
the review; reset pulses shorter than 4 cycles were not tried.

5 Mutant survivors
==================

The sign-off's mutants that survived the bench of R005 are given below, each
with the test that now catches it. The bench of R006 caught 29 of 30 mutants
and 19 of 20 in control logic on its own. With the macro activity checks
added after it, the bench catches all 30 and all 20, with one more mutant in
each draw proved equivalent (tb/README.rst, section 4).

====  ========  ==================================  ==================================  ==================
ID    Severity  Failing case                        Fix or reason for none              Covered by
====  ========  ==================================  ==================================  ==================
M1    medium    History write select stuck, so      The macro models count history      Every bench run
                that a bank is written again on     bank writes, and at every DRAINED   (history write
                cycles without a beat (mutant 93).  status the bench requires one per   count, idle macro
                                                    accepted beat and 1,280 per bank    check)
                                                    for each BIST run since the last
                                                    core reset. The write enable held
                                                    at idle also fails the idle macro
                                                    check.
M2    medium    History-guard term held low         A history run with the output       ``history``
                (mutant 98). Only an output stall   stalled until the guard must hold
                longer than the bench's held the    the write pointer.
                write pointer at the guard.
M3    low       A root gate's reset path inverted   The BIST run now runs with          ``bist``
                (mutant 108), which only test_mode  test_mode high. Gate-open cycles
                reaches.                            at idle are counted by the own
                                                    root-gate check, since the bench
                                                    watches macro enables but not
                                                    the root gates.
M4    low       High bits of the 32-bit counters    The filters run drives              ``filters``
                (mutant 18).                        CNT_CANDIDATES past 65,536. The
                                                    other counters, which share its
                                                    logic, would need 65,536 cycles
                                                    and are listed as not driven.
M5    low       Chip enable of HASH3 stuck at 1     The macro models sample every       Every bench run
                (mutant 19).                        enable on the ungated core clock,   (idle macro check)
                                                    and the bench allows none in the
                                                    16 cycles after every DRAINED
                                                    status and in the idle run's
                                                    2,000-cycle window.
====  ========  ==================================  ==================================  ==================
