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
added after it, the bench caught all 30 and all 20 of release 1.4's draws.
The region clock gates of release 2.0 brought mutant 94, which inverts the
candidate queue's term of the south region's clock request. That term is
covered by the expander's and the confirm unit's terms, so the mutant only
keeps the south region's clock running at idle. No port or macro pin
changes, and the bench catches 19 of 20 control mutants. The root gate
check fails on it (tb/README.rst, section 4).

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

6 Release 1.4 change review
===========================

Section numbers in this section refer to the specification of release 1.4
(commit 6fba40c), whose section 12 described the metal-only change.

Release 1.4 adds STATUS.BACKPRESSURE by a metal-only change of the release
1.3 layout (Jerash-SPF Interface, section 5.7, and Jerash-SPF Specification,
section 12). The findings below come from reading section 5.7 of the
interface with sections 2.2, 5.1, 5.2, 6 and 7, sections 3, 10 and 12 of the
specification, the RTL patch and the top level, control unit, ingress and
reset synchronizer that it touches, the ECO stage and its tap finder, the
spare-cell settings, the three mode constraint files and the ECO's sign-off
configuration. The patched RTL was linted and gave no warning on the
design's own files. No simulation, layout, timing, power or sign-off run was
made for the review, so every slack, slew, power and coverage effect below is
an estimate or is left to those runs.

Severity is must-fix where sign-off should wait for the fix, should-fix where
the design, its text or its checks fall short with no wrong result on
silicon shown, and note otherwise. Every fix and test below is proposed, and
none has been made or run. The run ``backpressure`` named below does not
exist yet.

The review points and their outcome are given below.

==========================  ==============================================================
Point                       Outcome
==========================  ==============================================================
Interface text              Complete on the set condition, the three clears, the shared
                            edge and the start-up refusals, but the edges of section 5.2
                            disagree with section 5.7 and the RTL (R2), and the first edge
                            of a reset is ambiguous (R3).
RTL patch against the text  Matches section 5.7 (R4), except at the first edge of a reset
                            (R3) and in the shape of the clear strobe (R5).
Timing of the new paths     Every path is a timed single-cycle path in func and bist mode.
                            The margins are not known and cannot be repaired by sizing
                            (R6, R7).
Reset and unknown states    The flop is 0 in either reset. The own reset check does not
                            see it (R8).
Clock net                   The whole leaf is routed again with a new sink (R9).
Idle power                  No effect of note (R10).
Scan and test               The 1.3 pattern set no longer fits the netlist (R11). Shift is
                            unaffected (R12). The routed-netlist equivalence has not been
                            seen to pass (R13).
What users expect           The bit is lost at the end of a query (R14) and set at the
                            start of one (R15).
==========================  ==============================================================

The findings are given below. A time such as H + 1 ns names the core_clk edge
that follows the ctl_clk edge H by that much.

====  ==========  ========================================  ==================================  ========================
ID    Severity    Failing case                              Fix (proposed)                      Test (proposed)
====  ==========  ========================================  ==================================  ========================
R1    must-fix    The ECO's build names a testbench patch   Add the testbench patch, with the   A new run
                  that the change does not hold, so making  flag in the reference model as      ``backpressure`` on the
                  the patched copy stops at once and no     Interface section 5.7 gives it and  RTL and the ECO's routed
                  ECO stage, simulation or sign-off can     STATUS reads compared on bits 6:0.  netlist, with the cases
                  run. Without it the bench compares                                            of R2, R3, R14 and R15,
                  STATUS reads on bits 5:0 only, so no run                                      refusals as in
                  checks bit 6 or any rule of Interface                                         ``out_stall`` and
                  section 5.7.                                                                  ``history``, CTRL writes
                                                                                                answered SLVERR (wstrb
                                                                                                4'b0111, and during
                                                                                                BIST) and each reset
                                                                                                alone. A bad input that
                                                                                                drops the clear by a
                                                                                                CTRL write must make it
                                                                                                fail.
R2    must-fix    AW and W complete their handshakes at     In section 5.2, a write takes       ``backpressure`` with a
                  ctl_clk edge H, writing CTRL = 3.         effect at the edge at which its     refusal at each core
                  Interface section 5.2 has CTRL take the   write response valid rises, and a   edge from H - 1 ns to H
                  value at H, so a checker expects the      read returns the values held        + 3 ns around a CTRL
                  clear at the core edges H - 1 ns and H.   before the edge at which its read   write and around a
                  The RTL, like section 5.7, changes CTRL   valid rises. Section 5.7 then       STATUS read.
                  at the edge at which bvalid rises, H + 2  refers to these edges alone.
                  ns at the earliest and later while a
                  commit or BIST acknowledge is still
                  high, and clears at H + 1 ns and H + 2
                  ns. A STATUS read whose AR handshake is
                  at H returns the values held before H +
                  2 ns, the edge at which rvalid rises, so
                  a refusal at H + 1 ns reads as 1 where
                  section 5.2 gives 0.
R3    must-fix    A core reset begins at core edge C, one   State that the bit is 0 after       ``backpressure`` with a
                  core cycle before a ctl_clk edge, and a   every core_clk edge before which    refusal in the cycle
                  beat is refused with ENABLE =             the domain's reset was already      before a core reset
                  TABLES_VALID = 1 in the cycle before C.   asserted, that the set rule still   begins, at both phases
                  The set rule reads the reset as held      applies at the edge at which a      of ctl_clk, and STATUS
                  before C, so the RTL sets the bit at C    reset begins, and that one STATUS   reads at the next three
                  and clears it at C + 1 ns. A STATUS read  read can show both bits at 1.       ctl_clk edges.
                  whose rvalid rises at C + 1 ns returns    Specification section 12.3 should
                  CORE_RESET = 1 with BACKPRESSURE = 1,     say the same.
                  which the rule that the bit is 0 at
                  every core_clk edge while the core
                  domain is in reset forbids. A control
                  reset has the same first edge, which no
                  read can show.
R4    note        None found beyond R2, R3 and R5. The      None.                               ``backpressure`` (R1)
                  patch was read against section 5.7 for                                        and the routed-netlist
                  the set term, the clear by a CTRL write                                       equivalence (R13).
                  answered OKAY (no strobe for a wstrb
                  other than 4'b1111 or for BIST_BUSY =
                  1), the clear winning at a shared edge,
                  the control reset through the strobe,
                  the core reset through the data input,
                  and the start-up refusals after an
                  enable and after a core reset, which
                  follow from the registered tready. The
                  mapping of specification section 12.2
                  gives keep & (flag | refused) at QN and
                  read data 6 | (STATUS decode & flag) at
                  the read-data register, and the tap
                  functions equal the patch, test_mode
                  bypass included.
R5    note        The strobe holds three core-domain terms  Name the core-launched sources and  A bench assertion that
                  (BIST_BUSY and the commit and BIST        their paths in section 12.4. With   ENABLE = 0 holds the bit
                  acknowledges), which can change at the    R14's fix, either state in section  at 0, and a CTRL write
                  core edge inside a control cycle. A CTRL  5.7 that the earlier clear edge is  queued behind a commit
                  write held back by a commit acknowledge   not given or take the clear from a  in ``backpressure``.
                  that falls at that edge has the strobe    term that only control registers
                  in the second core cycle only, so it      drive.
                  clears at one edge, not two. This is not
                  visible now, because commits and BIST
                  starts are accepted only with ENABLE =
                  0, and ENABLE = 0 holds the bit at 0.
                  With the fix of R14 the bit outlives
                  ENABLE = 0, and a STATUS read at the
                  CTRL edge would return 1 where section
                  5.7 gives 0. Specification section 12.4
                  names only control registers as sources
                  of the clear, though these three launch
                  on core_clk and cross the control unit
                  and both spare groups in 1 ns.
R6    should-fix  No new path is untimed or under an        Correct section 12.4. Accept the    Sign-off timing of the
                  exception in func or bist mode. The       mapping only with the setup and     ECO in every mode at SS
                  clear is a ctl_clk to core_clk path of 1  hold slack at SS and FF of the      and FF, and a
                  ns to the core edge inside the control    paths that the ECO stage reports    before-and-after table
                  cycle, with hold at the shared edge, and  and of the existing paths through   of the worst slack on
                  the read a core_clk to ctl_clk path of 1  the seven tapped nets. If the       the s_axis inputs,
                  ns. The margins are not known, and a      tvalid margin is short, remap so    s_axis_tready and the
                  miss cannot be repaired by sizing or      that tvalid passes three gates,     three new paths in the
                  buffering. The set path from              with flag | (tvalid & x) as         ECO's run record.
                  s_axis_tvalid crosses five spare gates,   NAND(flag_n, NAND(tvalid, x)).
                  not the four of specification section
                  12.4, inside the 570 ps left after the
                  400 ps input delay, and the tapped
                  tvalid and tready nets gain a load and
                  new wires on the block's port paths.
R7    note        In shift mode the clear and read paths    Extend the written reason of the    Sign-off timing in shift
                  start or end at registers on the control  hold waiver on the reset pins to    mode on the ECO layout.
                  unit's gated clock, which the shift       the test_mode bypass, which the
                  timing leaves unconstrained (Jerash-SPF   tester holds static during shift.
                  Integration Notes, section 11). Neither
                  path has a function in shift. The raw
                  reset pins reach the flag's D through
                  the test_mode bypass under the 5,000 ps
                  bound, with hold waived for a reason
                  (the synchronizer takes any arrival)
                  that does not hold on the bypass, as for
                  every synchronous reset in test_mode.
                  The capture cycle (test_mode 1, scan_en
                  0) is timed by no mode, as before the
                  change.
R8    should-fix  The flop is 0 after the first core edge   State in Interface section 6 that   The extended four-state
                  with either synchronized reset high, so   both resets are applied after       check on the RTL and the
                  each reset alone clears it at the         power-up. Extend the check to read  ECO's routed netlist,
                  specified length. In test_mode a reset    STATUS after both resets and after  with a bad input that
                  pin clears it at the first core edge      each reset alone, requiring bit 6   drops the core reset
                  after the pin falls, through the bypass   known and 0.                        from the clear.
                  that the tap functions include. The own
                  four-state reset check watches only
                  ready, valid and response outputs, which
                  the flag does not reach, so a flag left
                  unknown after reset passes it. After
                  power-up a core reset alone leaves the
                  flag unknown once it ends, because the
                  strobe stays unknown until the control
                  domain has been reset, so the rule that
                  the bit is 0 when either reset ends
                  needs both resets after power-up.
R9    should-fix  The flop joins the ungated leaf of the    Keep the leaf's wire and route      The insertion-delay and
                  ingress acceptance register. The ECO      only the new branch. Pick the       skew figure and the
                  stage deletes that leaf's whole wire and  ungated core_clk leaf nearest the   sign-off's clock
                  routes it again with the signal router,   flag group, trace it to the clock   transition checks on the
                  with one more sink in the spare group,    root to show that it is ungated,    ECO layout, with the
                  which can lie tens of microns from the    and record the latency and slew of  leaf's before-and-after
                  other sinks, and no clock buffer can be   every sink of the leaf before and   table in the run record.
                  added or resized. Every register on the   after.
                  leaf gets a new latency, and the leaf's
                  slew can pass the 60 ps clock limit. The
                  check that the leaf is ungated looks
                  only at its driver, so a leaf behind a
                  buffer below a clock gate would pass. In
                  shift mode scan_clk reaches the flop on
                  the same leaf with no other change.
R10   note        None found. At idle the flop's clock pin  None.                               The ECO's power figures
                  toggles every cycle and its D is still,                                       for the three load cases
                  since no beat is offered and CTRL is not                                      and the gated-flop share
                  written. The clock pin and the added                                          on the ECO layout.
                  leaf wire are estimated at under 10 uW,
                  against 1.15 mW of standard-cell power
                  at idle on R007 and a limit of 15% of
                  full load. The flop adds one ungated
                  flop against the 95% gated share.
R11   must-fix    The ECO's checks make no stuck-at         Make the pattern set, its           ``atpg-validate``,
                  pattern set for its netlist. In the 1.3   validation, its fault injection,    ``atpg-inject`` and
                  set, a pattern that loads ar_addr = 0x08  the STIL file and the STIL bench    ``atpg-stil-validate``
                  with a read pending expects 0 from        on the ECO's routed netlist, with   on the ECO netlist. The
                  read-data register bit 6, which STATUS    the flag as an unknown source, and  1.3 STIL file applied to
                  bit 6 drove in 1.3. On a 1.4 die the      update Integration Notes sections   the ECO netlist with the
                  flag starts at its power-up value, since  9.1 and 9.2 (five flops off the     flag at 1 should fail,
                  the test setup pulses no reset, and the   chains and the new coverage).       which shows the case.
                  shifted and captured states then set or
                  clear it in ways that the 1.3 set does
                  not model, so a die whose flag is 1 at
                  such a capture fails the pattern. How
                  many such patterns the set holds was not
                  counted.
R12   note        None found. In shift the flag changes     None.                               ``check-scan-final`` on
                  only when the shifted state forms a                                           the ECO netlist, which
                  refusal or a CTRL write, and the read                                         the ECO's checks run.
                  path also with the shifted address. Both
                  reach only the functional input of
                  read-data register bit 6, which the scan
                  mux ignores while scan_en = 1, and no
                  port. The shift check lists scan flops
                  only, and the spare flop was a DFFHQN in
                  1.3 as well. In capture the pattern
                  model takes the flag as an unknown
                  source, and the faults of the ten cells
                  fall in its non-scan class.
R13   should-fix  The equivalence of a routed netlist is    Prove the 1.3 routed netlist        The routed-netlist
                  new with this change and has not been     against the 1.3 RTL first, then     equivalence on both
                  seen to pass, for the base or the ECO.    the ECO netlist against the         netlists, then the fault
                  The flag is a spare flop under another    patched RTL, and settle each of     case.
                  name that stores the complement, the      the three points in the job's
                  netlist holds 31 unused spare flops with  settings in tools/.
                  no reset that nothing reads, and
                  test_mode is left free. The fault case
                  eco_spare_input_open expects equivalence
                  to fail, which it would also do for any
                  of these reasons, so it shows nothing
                  until the good ECO netlist passes.
R14   should-fix  A query runs with m_axis_tready low long  Clear on a CTRL write answered      ``backpressure`` with a
                  enough for tready to fall, so the bit     OKAY only when the written ENABLE   stall, a stop, a drain
                  sets. Software then stops ingress as in   is 1, and on either reset. This     and a STATUS read, then
                  Interface section 5.5 (CTRL.ENABLE = 0,   takes two or three more taps (the   a new enable and a read.
                  then DRAINED polled) and reads STATUS,    written ENABLE bit and the control
                  which returns BACKPRESSURE = 0. The       reset) and about two more gates,
                  write that ends a query clears the        from the free cells of the read
                  record of it, and refusals in the rest    group and a neighbouring group.
                  of an open record after ENABLE = 0 are    Otherwise state in section 5.7
                  never recorded.                           that STATUS must be read before
                                                            the CTRL write that stops ingress.
R15   should-fix  A source asserts tvalid before ENABLE is  Count a refusal only once a beat    ``backpressure`` with a
                  set, as AXI4-Stream allows, since a       has been accepted since the last    stream offered before
                  source must not wait for tready. Its      clear, with the flag group's free   ENABLE and one offered
                  first beat is refused in the cycle after  spare flop holding that state on    after tready rises, each
                  CTRL takes 3 and the bit sets, although   the same leaf and about four more   also after a core reset.
                  no beat after the first accepted one is   gates. Otherwise state in sections
                  refused and the figure of section 7,      5.7 and 7 that the bit includes
                  counted from the first accepted beat, is  start-up refusals, which do not
                  met. The same follows every core reset    lower the figure of section 7.
                  with a beat waiting, so the bit is 1
                  after nearly every query and says
                  nothing about the rate.
R16   note        Specification section 12.3 gives 12,908   Correct the count, state that the   Documentation, and the
                  scan flops, where Integration Notes       groups are those the ECO stage      sign-off's comparison of
                  section 9.1 counts 13,260 on the chains.  chose and logs, update the          committed and rebuilt
                  Specification section 12.2 names the      documents and commit the views      views.
                  groups spare_r2c2 and spare_r3c2, which   from the ECO's run.
                  the ECO stage picks at run time by
                  distance. Integration Notes sections
                  9.1, 9.2 and 10, the power figures and
                  the release notes do not yet describe
                  release 1.4, and the 1.4 views that the
                  sign-off configuration compares are not
                  committed.
R17   note        Interface section 5.1 ignores address     Correct section 5.1 for release     ``tables`` with
                  bits 1:0, but the control unit decodes    1.4, since the RTL is frozen, or    unaligned addresses.
                  all eight bits, so a CTRL write to 0x05   decode bits 7:2 in a later
                  is answered SLVERR and does not clear     release.
                  the bit, and a STATUS read at 0x09 is
                  answered SLVERR. This is in the base,
                  outside the change, and the tap
                  functions follow the RTL.
====  ==========  ========================================  ==================================  ========================

What was not checked: no build of the base was at hand, so the place of the
ingress acceptance register, the distances to the spare groups, the nets that
the ECO stage taps and the slack of every path are not known. The testbench
and the reference model were read only for their STATUS masks and their
stream driver. The 1.3 pattern set was not searched for the patterns of R11.

6.1 Disposition
---------------

The findings were taken up as given below before the change was signed off.
Where the text changed, the testbench follows the new text.

====  ===========================================  ========================================
ID    Done                                         Covered by
====  ===========================================  ========================================
R1    Testbench patch added. The model follows     Every run checks bit 6 at every STATUS
      section 5.7, and every STATUS read is        read. out_stall, tables, resets and
      checked on bit 6. The flag's cases are       bist hold the flag's cases. The patched
      folded into the twelve runs, since the       bench fails out_stall, tables and
      sign-off takes twelve at most.               resets on the base RTL. 13 of 14 ECO
                                                   mutants are caught, and the fourteenth
                                                   is argued in eco/mutants.mk.
R2    Section 5.2 gives the edge at which a        tables: edge trials around CTRL writes
      write takes effect and a read samples as     and STATUS reads, each planned by the
      the rise of its response or read valid.      rise of the read valid.
R3    Section 5.7 states that the set rule         tables and resets: a refusal at the
      applies at the edge at which a reset         edge at which a core reset begins, read
      begins, and that one read can show           as CORE_RESET = 1 with BACKPRESSURE = 1.
      CORE_RESET and BACKPRESSURE both 1.
R4    No change.                                   As R1, and the sign-off's equiv and rtl
                                                   checks on the ECO's layout.
R5    Section 5.7 exempts the earlier clear        Not exercised: no run makes a CTRL write
      edge where the write waited for a            wait at that edge, which the ports do
      handshake or a BIST run, and the             not show, and the flag is 0 there. The
      specification names the core-domain          testbench's limits list it.
      sources of the clear.
R6    Specification section 12.4 counts five       The sign-off's slack in every mode at
      gates on the tvalid path.                    SS, TT and FF on the ECO's layout, and
                                                   the slack through each path of the
                                                   change (make eco-slack), in run R011.
R7    No change. The capture cycle and the         Sign-off timing of the shift mode.
      reset bypass in shift are as in release
      1.3.
R8    Section 5.7 states that the flag is          The reset check reads STATUS after both
      unknown after power-up until both resets     resets and after each alone on the RTL
      have been applied.                           and the routed netlists. It fails on a
                                                   flag that no reset clears
                                                   (make eco-reset-x-bad).
R9    The ECO script traces the leaf through       The sign-off's clocks and electrical
      buffers to core_clk and stops on any         checks on the ECO's layout. The leaf is
      other cell. The leaf is routed whole         routed again, as the finding says, and
      again, as the router gives no other way.     its latencies are not compared sink by
                                                   sink.
R10   No change.                                   The ECO's power figures (run R011).
R11   The ECO's own checks make the stuck-at       make eco-checks: atpg, atpg-validate,
      pattern set, its STIL file and their         atpg-inject, atpg-stil and
      benches for the changed netlist.             atpg-stil-validate on the ECO netlist.
R12   No change.                                   check-scan-final on the ECO netlist.
R13   The proof reads a copy of the routed         make equiv-final proves the base's
      netlist with the lock-up latches as wires    routed netlist against its RTL. make
      and the clock tree's copies of clock gates   eco-equiv proves the patched synthesis
      joined to their originals, each shown to     netlist against the patched RTL and the
      be safe first. The ECO's netlist is proved   ECO's routed netlist against that
      in two steps, through the patched            netlist from a reset (run R011). The
      synthesis netlist.                           fault case is caught by the sign-off's
                                                   equiv check.
R14   Section 5.7 tells software to read STATUS    out_stall reads STATUS before the CTRL
      before the CTRL write that stops ingress.    write that clears the flag.
      The clear on every CTRL write answered
      OKAY is the flag's definition and stays.
R15   Section 5.7 states that a start-up           tables: nine start-up trials.
      refusal sets the flag and does not lower
      the figure of section 7.
R16   Documents updated for release 1.4, and the   The sign-off's rebuilt check on
      views of release 1.4 committed in            views/eco1.
      views/eco1.
R17   Section 5.1 states that all eight address    out_stall: CTRL and STATUS accesses at
      bits are decoded.                            unaligned addresses answered SLVERR.
====  ===========================================  ========================================


7 Release 2.0 clocking and power review
=======================================

Release 2.0 puts a clock gate at the entry of each of four regions of
core_clk and feeds every root gate from its region's gated clock, and it
changes the registers of the counters, the ingress skid, the confirm head
and the dispatch positions to cut register power. Its targets are 13.5 mW of
standard-cell power at full load at TT, partial load at most 40% and idle at
most 15% of full load, a core_clk register mean of at most 250 ps at SS,
every macro clock pin at or ahead of its aim, setup slack of at least +50 ps
at SS, hold of at least 0 at SS and FF in every mode, and the outline and
pins of release 1.4.

The findings below come from reading sections 2, 4, 5, 6, 8, 9 and 10 of the
Jerash-SPF Specification, section 6 of the Jerash-SPF Interface, the RTL
changes since release 1.4, the clock-tree stage with its layout settings, and
the power and clock figures of runs R003, R006 and R007. The sign-off's lock,
design and bench checks were run on this RTL and passed (14 of 14 design
items, 16 of 16 bench items). The RTL was linted, which warned only of the
four unconnected enable outputs of the region gates. Two monitors were bound
into the testbench outside the repository: one counted the cycles
with each region enable and the skid's load enable high in the workload,
partial-load and idle windows, and one checked in every cycle of the twelve
runs that no root enable is high while its region enable is low. No
synthesis, layout, timing or power run was made, so every delay, slack and
power figure below other than the monitors' counts is an estimate from the
specification's cell delays and the figures of run R007.

Severity is must-fix where sign-off should wait for the fix, should-fix where
the design, its text or its checks fall short with no wrong result on
silicon shown, and note otherwise. Every fix and test below is proposed, and
none has been made or run.

The review points and their outcome are given below.

============================  ============================================================
Point                         Outcome
============================  ============================================================
Region demand                 Each unit's request is the OR of exactly the enable_next
                              terms of its own root gates, and each region gate takes the
                              OR of its units' requests, the eight counter gates, the
                              BIST, the table writer and the maps included. No edge is
                              dropped in any of the twelve runs (C8).
Idle entry and exit           A beat accepted into the skid at edge N raises the ingress
                              and west demands, both enable registers load at N + 1, and
                              edge N + 2 passes the region gate and the root gate, whose
                              latch was open while the region clock stood low. The skid
                              pops at N + 2, as in release 1.4. Entry closes the region on
                              the edge after the last root gate closes. The idle run
                              passes. The skid itself keeps loading through idle (C4).
Wake by table write or BIST   tw_valid_next and bist_run_next are in common_next of every
                              unit that holds a table or macro, so a closed region opens
                              on the same edge as the unit. The tables and bist runs pass
                              with no dropped edge.
Partial load                  Every region gate stays open for most of the window, so the
                              region gates give little at 25% duty (C3).
Scan shift                    scan_en reaches the test enable of the region gates, root
                              gates, their copies and the leaf gates, so every flop sees
                              every shift edge. Not simulated on a scan netlist.
Resets                        Every enable_next holds the domain's reset, and a reset
                              lasts at least four edges of the synchronizer output
                              (Jerash-SPF Interface, section 6), so the gated flops see at
                              least three reset edges behind both gate levels. The resets
                              run, with a core reset in mid-traffic, a control reset alone
                              and an access after each, passes.
Timing budgets                The 490 ps from a region enable register to its gate holds
                              for the place that section 4.3 gives, but section 8 gives
                              another (C6). The 250 ps insertion target is out of reach of
                              the structure (C1), and the free trunks are matched at SS
                              only (C5). The skew left after the balance has no bound
                              (C7).
Power targets                 Neither the full-load nor the partial-load target is shown
                              to be reached (C2, C3).
RTL power changes             No changed result at the ports or registers was found (C9).
============================  ============================================================

The findings are given below.

====  ==========  ==============================================  ====================================  ============================
ID    Severity    Failing case                                    Fix (proposed)                        Test (proposed)
====  ==========  ==============================================  ====================================  ============================
C1    must-fix    Insertion delay at SS against the 250 ps        Take levels out of the gated path     The insertion delay and skew
                  target. Section 4.3 sums six cells on the       until its sum at SS is under 250 ps   script on the database after
                  gated path to 295 ps before any delay buffer,   with the balance (for example root    the clock-tree stage, with
                  estimates 383 ps after the balance on the       gate copies hung on the taps without  the register mean at SS
                  first trial placement, and leaves the target    branch buffers, and the balance       reported against 250 ps.
                  open. The balance raises the mean further,      aimed at the median), and derive the
                  since it delays every copy up to the 75th       sum again in section 4.3. If no such
                  percentile of the copies' means.                structure is found, list the target
                                                                  in signoff/pending with its figure.
C2    must-fix    Full load against 13.5 mW. Release 1.4 drew     Add a release 2.0 budget to section   The power figures of the
                  15.89 mW, so 2.39 mW must go. In the workload   9: the clock network by level with    three load windows on the
                  window every region gate is open in at least    its cells and toggle rate, and the    routed netlist, with the
                  3,063 of 3,070 cycles, so the region gates      register saving of each RTL change,   clock network, registers and
                  save nothing at full load. The RTL changes      at full, partial and idle load.       logic given apart as in
                  touch units that drew 2.07 mW in all in run     Measure the register part on a        Jerash-SPF Power, section
                  R007 (ingress 0.61, confirm 1.04, dispatch      synthesized netlist with the bench's  3.1.
                  0.08, control with the counters 0.34), and the  activity before layout.
                  skid change saves nothing (C4). Most of the
                  cut must therefore come from the new
                  distribution, for which the plan gives no
                  power figure, while the region gates, four
                  free trunks and their delay buffers add cells
                  that toggle on every edge.
C3    must-fix    Partial load against 40% of full load. At 13.5  Give the partial-load budget with     As C2, with the partial
                  mW full load the limit is 5.40 mW, 0.45 mW      C2's. The west and south regions are  share computed against the
                  under R007's 5.85 mW. In the partial window of  open because some stage is busy in    same run's full load.
                  12,284 cycles the west region is open in        every cycle at one beat in four, so
                  12,282, south in 11,891 (96.8%), east in 7,396  a saving there must come from the
                  (60.2%) and north in 5,975 (48.6%). The tree    stage gates and leaf gates, not from
                  above the root gates drew 0.78 mW at idle in    the region gates.
                  R007, so even if all of it lay in the north
                  region the region gates could save at most
                  0.78 x 0.514 = 0.40 mW at partial load, short
                  of 0.45 mW. The skid change saves nothing
                  there (C4), and any cut at full load that is
                  not matched at partial load raises the share.
C4    should-fix  The ingress skid load rule loads the entry      Load on accept (s_axis_tvalid and     A bench assertion that the
                  under the write index whenever tready is high   tready_q), with the input port timed  skid's leaf enable is low in
                  and the entry is free, with or without tvalid.  to the skid's leaf gate: the gate     every idle cycle, the idle
                  The leaf gate of the skid is open in 3,070 of   sees the clock about 55 ps before     run, and the out_stall and
                  3,070 workload cycles, 12,284 of 12,284         the registers, near 330 ps at SS, so  random runs for the skid's
                  partial-load cycles and 2,000 of 2,000 idle     the port path keeps about 1,000 +     contents.
                  cycles, so the change saves nothing in any of   330 - 400 - 30 - 40 = 860 ps.
                  the three load cases and adds a gate. In R007   Otherwise drop the change.
                  the ingress drew 0.30 mW of the 1.15 mW at
                  idle.
C5    should-fix  Hold at FF between the free and gated clocks.   Match the free trunks at both         The clock-tree stage reports
                  The enable registers and ungated registers      corners, for example with an always-  the free-minus-gated mean at
                  hang on four free trunks whose BUFx2 delay      enabled clock gate at the head of     SS and FF per region. Hold
                  buffers are matched to the gated mean at SS     each free trunk so that it has the    at FF in func, bist and
                  only, while the gated path is made of clock     same cell types as the gated path,    shift in the sign-off
                  gates and large buffers. Run R006 found         and give the hold budget of both      timing.
                  ctl_clk, brought to the core_clk mean in the    paths at FF in section 4.3.
                  same way, reaching its registers 30 to 55 ps
                  ahead of core_clk's macros at FF. With the
                  free trunk that much early at FF, an enable
                  register launches into a copy that drives
                  registers directly, which leads them only by
                  its own delay (about 28 ps at FF, 50 ps scaled
                  by 189.4 / 340.9), so the hold margin is about
                  28 + t_cq - 8 - t_hold - (30 to 55) ps, under
                  0 for t_cq under about 35 ps. The ungated skid
                  and event registers feed gated registers with
                  the same loss. Section 4.3 gives a setup
                  budget for these paths and no hold budget.
C6    should-fix  The place of the region enable registers is     Choose one place, give both budgets   Setup at SS on the paths
                  given twice. Section 8 puts them just inside    (into the register and out to the     into and out of the four
                  the south edge beside the gates, while          gate) in section 4.3, and have the    region enable registers,
                  sections 4.2 and 4.3 have them beside their     clock-tree stage place the four       listed by name in the run
                  logic, 380 ps after their gates and up to 190   registers and report their distance   record.
                  um away. The clock-tree stage does not place    to the gate and to their demand
                  them. Beside the gates, the OR of the north     sources.
                  region's demands (counters, maps, table writer
                  and BIST at the north edge) crosses the whole
                  188 um core height into the register, on top
                  of the late enable decode of the known risks,
                  and no budget is given for that path.
C7    note        The skew left after the balance has no stated   State the largest spread of gated     The insertion delay and skew
                  bound. Copies above the 75th percentile aim     register arrivals and of region       script on the database after
                  keep their lateness, and the builder's 30 ps    means after the balance, and use one  the clock-tree stage.
                  bound applies within one tree only. Section     figure for the buffer step.
                  4.2 gives about 24 ps for one delay buffer,
                  while the layout settings start the balance
                  with 15 ps.
C8    note        None found. A per-cycle check that no root      None.                                 Add the check to the bench
                  enable of the 33 core_clk root gates is 1                                             as an assertion, so that a
                  while its region enable is 0 ran in all twelve                                        later change to a root
                  bench runs (from 445,401 to 6,385,269 checks a                                        enable is caught.
                  run) and found no case. On a copy of the top
                  level with the counters' request left out of
                  the north OR it found 6,053 in the workload
                  run, and the bench failed on CNT_BEATS.
C9    note        None found in the RTL power changes. The        None.                                 A bench run or a formal
                  counter nibble and carry gate were worked                                             property that takes a
                  through at 15 + 1, 14 + 2 and 15 + 2, and                                             counter across a carry out
                  through a reset, where the carry gate may open                                        of bit 15 and bit 31.
                  once on the first edge after the reset and
                  then adds nothing. The confirm head and the
                  dispatch positions hold stale values only
                  while their valid flags are 0, and every
                  reader is masked by those flags. The twelve
                  runs pass. No run counts past about 3,100
                  events, so bits 13 to 31 of every counter are
                  never exercised.
====  ==========  ==============================================  ====================================  ============================

What was not checked: the scan shift was read and not simulated, the macro
clock pins were not timed against their aim, and the free and gated trunks
were not built, so the arrivals behind C5 and C7 are not known. No mutant
run was made on the changed RTL.

7.1 Disposition
---------------

The findings were taken up in the layouts R014 to R020 (runs/r014_clock_trials.rst)
and in the release run, as given below.

====  ==============================================================================
ID    Disposition
====  ==============================================================================
C1    Open. No structure tried reached 250 ps. With root gate copies the estimate
      was 351 to 365 ps and the routed mean 336 ps (R015), but every such layout
      missed the partial-load limit (C3). Without copies the mean is 421.5 ps
      on R027, since a root gate reaches its leaf gates through the builder's
      buffers. Section 4.3 gives the sum, and the target stands as an open
      item with its best figure.
C2    Measured. The clock network fell from 6.81 mW (release 1.4) to 4.49 mW in
      the first layout, where the builder's BUFx16f below every clock gate was
      left out; the register changes took about 0.3 mW off the registers. Full
      load was 13.40 mW in R017 and 13.42 mW in R021, and 14.03 mW in R022,
      whose gate trees for the clock slew limit cost 0.75 mW, and 13.83 mW in
      R027. The target is open.
C3    Fixed. Everything between a region gate and a root gate toggles while the
      region is open, which at partial load is nearly always. The root gate
      copies and the balance buffers in front of them took partial load to 41.0
      to 41.6% of full load (R015, R018). Without copies the root gate stops its
      whole tree, and partial load is 37.0% (R017).
C4    Not changed. A load on accept puts s_axis_tvalid into the skid entries'
      enable, and synthesis keeps a multiplexer for an enable from a port, so the
      entries would be clocked in every cycle again. The registered rule loads
      one entry per cycle where release 1.4 clocked both, which halves the
      skid's clock edges in every window, as R013 counted. The skid stays open
      at idle.
C5    Measured and repaired. On R015 the free registers came out 45 to 90 ps
      after the gated ones at SS, not ahead, and a free register of the ingress
      hung on another region's tap 60 ps away. The free trunks are now aimed
      75 ps (core_clk) and 110 ps (ctl_clk) ahead and carry each unit's
      registers on its own region's tap; hold at FF is repaired in the flow and
      is within the sign-off's bar in every mode. The port registers among
      them are held to the mean by the sign-off's clock check, which R021,
      R022 and R025 failed (runs/r022_release.rst). The port register pass of
      the clock stage (Specification, section 4.2) brought them within
      40.2 ps of the mean at SS on R027, which passes it.
C6    Fixed in section 8: the region gates stand at the pin and their enable
      registers beside the logic whose demands they take.
C7    The spread after the balance is given in the run record, and the buffer
      step is measured in the first pass and used in the second.
C8    No change. The root gate check was extended to the four region gates (38
      gates, all open in shift and in reset, closed at idle). The per-cycle
      check of the review was not added.
C9    Open as a weakness of the bench: no run counts past bit 16 of a counter.
====  ==============================================================================
