==============================================
R013 Register power of release 1.4 in the RTL
==============================================

1 Cause
=======

Release 1.4's routed layout spends 15.89 mW of standard-cell power at TT in
the workload window: 6.81 mW in the clock network, 5.57 mW in registers and
3.51 mW in logic. Each flop of its netlist was traced through the clock
buffers to the nearest clock gate, and the flops were grouped by the source
of that gate's enable. For every group the rising edges at the flops' clock
pins and the changes of their outputs were counted in the traced workload
(3,071 cycles) and partial (12,284 cycles) windows of R011, and the
per-instance power report was summed over the group's flops, its gates and
the leaf buffers between them.

In the filter, the beat-vector buffer, the expander and the candidate queue
the edges follow the loads. Each filter stage is clocked on 3,068 to 3,070
of 3,071 workload edges and on 3,071 partial edges, one per beat, and the
vector registers on 2,875, one per beat with a candidate. Each of the 17
buffer entries is clocked on 169 or 170 edges (2,873 pushes), each of the 16
queue entries on 179 or 180 (2,880 candidates), and the expander's slot
fields on 2,873. All 256 mask bits of stage 3 are read by the shift-or. The
power of these units is the work of the workload itself, so no change was
made there. The wasted edges lie in four groups outside them, listed below
with their release 1.4 figures.

=========================== ===== ============== ============== ============ =============
Group                       Flops Edges, work.   Edges, partial Q changes    Power, work.
=========================== ===== ============== ============== ============ =============
Statistics counters         244   3,070          5,975          1.7%         0.476 mW
Ingress skid entries        106   3,071 (clock)  12,284 (clock) n/a          0.206 mW
Confirm head end and start  32    3,062          11,508         2.1%         0.062 mW
Dispatch oldest positions   32    3,028          5,708          1.4%         0.061 mW
=========================== ===== ============== ============== ============ =============

Power is that of the flops with their share of gates and leaf buffers. The
statistics counters share one gate, opened by any event, so all four are
clocked on every beat, although the confirm and match counters count on 2.4%
and 0.8% of the workload cycles. The skid entries sit on the root clock,
because their enable holds s_axis_tvalid, which synthesis does not gate. The
confirm head registers load on every edge of the confirm gate while a job is
held or landing on at most 146 of them. The dispatch positions load on every
edge of their gate, and the queue position is read on 4.8% of the workload
cycles.

Synthesis infers no leaf gate for an enable that holds the reset or the pop
of the job handshake (SEQ-011 counts them as late or untimed). The first two
commits of this run put such enables on the statistics counters, the confirm
head and the ingress back positions, and synthesis built them as multiplexers
with no gate. The third commit replaces them, and the fourth takes the
counters' upper bits off the beat clock.

2 Changes
=========

The changes below are those of commit 2734e57 over release 1.4 (ead2175).

=============================== ===================================== =====================================================
File                            Registers                             Fix
=============================== ===================================== =====================================================
rtl/jspf_stats.sv               count value, masks, full flag         Nibble behind a gate opened by the counter's events,
                                                                      bits 31:4 behind a gate opened by its carries
rtl/jspf_ingress.sv             skid data, keep, last, tag            Entry loads while tready and free or leaving
rtl/jspf_confirm.sv             head end, head start                  Load while a job is held or landing
rtl/jspf_dispatch.sv            queue and back oldest position        Load only while the position's valid term is set
=============================== ===================================== =====================================================

Each counter's upper gate takes as its enable the carry of the edge after
next, from the nibble, the held event and the event arriving, so it opens on
exactly the edges at which the nibble carries. Bits 31:4 then take a plain
increment, and the 116 mask and flag flops of release 1.4 are gone. The
counters hold 128 flops behind 8 root gates instead of 244 behind one. In
the first edge of a reset the upper bits may still hold their old value,
which release 1.4 also did whenever no event had opened its gate, and from
the second edge on they read 0. The skid entry loads the held tdata in gaps,
which is never popped. In a gap the beat offered to the filter now stays at
the last beat instead of turning to an old entry and back, which spares the
filter's hash logic one change per beat at partial load. The head registers
hold a stale value while no job is held, and the dispatch positions while
their valid bit is low. No reader takes them then.

The estimate below counts flop-edges (flops times clock edges) for each
group in R011's traces. After the change, the edges are those at which the
new enable is set, taken from the same traces, which the changes leave
cycle-exact. One flop-edge is 1.94 fJ, 1.27 fJ in the flop and 0.67 fJ in the
gate and leaf buffers, fitted to the statistics group in both windows (0.476
and 0.231 mW). The added gates and enable registers are charged at 2.4 uW for
each root gate and 2 to 4 uW for each leaf gate. All figures are estimates at
TT until the layout run.

=========================== ============== ============== ============== ============= =============== ==========
Change                      Workload       Partial        Idle           Before, work. After, work.    Test
=========================== ============== ============== ============== ============= =============== ==========
Statistics counters         -0.434 mW      -0.208 mW      +0.017 mW      749 k         35 k            counters
Ingress skid entries        -0.073 mW      -0.073 mW      -0.073 mW      326 k         163 k           all runs
Confirm head                -0.055 mW      -0.053 mW      0              98 k          5 k             matches
Dispatch positions          -0.025 mW      -0.012 mW      0              97 k          51 k            matches
Total                       -0.587 mW      -0.346 mW      -0.056 mW
=========================== ============== ============== ============== ============= =============== ==========

The flop-edge columns are for the workload window. At partial load the
counters fall from 1,458 k to 35 k flop-edges, the skid from 1,302 k to 651
k, the head from 368 k to 5 k and the positions from 183 k to 91 k. Against
release 1.4's 15.89 mW at full load and 5.85 mW at partial load, the
estimate gives 15.30 and 5.50 mW, so partial load falls with full load, from
36.8% to 36.0% of it. The bench reads the four counters against its model
after every run (counters), and every run with a match passes through the
confirm head and the dispatch positions (matches). The skid is exercised by
every run, and the skid enable of the first commit, which dropped a beat
when both entries were full and one was leaving, failed 11 of the 12 bench
runs. The bench counts never reach bit 16, so the new counters were also run
beside the release 1.4 counters on the same random events for 5.9 M cycles,
past bit 20 and through two resets, with equal values after every edge
outside reset. With a reset of a single cycle the two differed, because the
upper gate, like every root gate of the design, opens only from the second
edge of a reset.

3 Result
========

Synthesis at the slow corner, from the same script and constraints, gave the
counts below.

=========================== ============== ==============
Figure                      ead2175        2734e57
=========================== ============== ==============
Cells                       34,085         33,686
Registers                   13,265         13,156
Inferred leaf gates         806            819
Root gates                  27             34
Bits behind leaf gates      12,102         12,280
Estimated setup slack       -4 ps          -3 ps
=========================== ============== ==============

The worst estimated path ends at m_axis_tvalid in both builds, in logic
that this run did not change, and the estimate moves by a few picoseconds
between builds. The vector buffer and the expander are unchanged, and the
path from read_select to current_rest is estimated at +7.7 ps. The root gate
check found 34 gates, open in shift and in reset and closed at idle. The
function checks of the sign-off gave the following lines, with no surviving
mutant (30 of 30 caught over all modules and 20 of 20 in control logic).

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  bench        16 of 16 items passed, 80 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  mutants      2 of 2 items passed, 187 s
  SIGNOFF PARTIAL jerash_spf (not signed off): 5 passed

4 Not checked
=============

No gate-level run measured the new netlist. The figures above rest on R011's
traces and instance power, and the layout run will give the real ones. The
remaining ungated ingress registers (guard, distances, protected position
and acceptance state, 161 flops) are still clocked on every edge, because
the guard is valid in nearly every cycle of both windows. The registers whose
enables hold the reset (ingress offset and position, 49 flops, and the buffer
pointers, 27) are still clocked on every edge of their root gate, because a
leaf gate would need their reset out of the enable. The side-by-side counter
run is a scratch bench of this run and is not among the project's checks.
