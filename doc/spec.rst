========================
Jerash-SPF Specification
========================

1 Design
========

Jerash-SPF is one of eight search engines in a computational-storage
controller, each placed behind a decompressor. It takes the decompressed byte
stream at 4 bytes per core_clk cycle, clears most byte positions with a hashed
table lookup, confirms the remaining candidates against exact literals, and
verifies each confirmed literal with a DFA replayed from a history ring. Every
match leaves as one 64-bit record towards the result DMA. Tables are loaded,
and status and counters read, over an AXI4-Lite port on ctl_clk.

The block is built in ASAP7 for core_clk at 1.0 GHz, with about 48,000 placed
cells and 12 SRAM macros at the planned two DFA contexts. It is flat, with one
sign-off level and top module ``jerash_spf``. The ports, registers and search
function are given in the Jerash-SPF Interface.

The units are listed below in data-flow order, west to east. Ingress to
confirm form the front group (jspf_front) and history to match output the
back group (jspf_back).

=================  ==========================================================
Unit               Function
=================  ==========================================================
Ingress            Stream slave, ungated skid, credits and tready, record
                   tracking, history write
Filter             4 filter and confirm hashes, 4 HASH reads, shift-or,
                   beat vectors
Candidate queue    Beat-vector buffer, expander, 16-entry candidate queue
Confirm            2 lanes, each with its LIT replica
History            4 KB ring in four two-port banks
Dispatch           4-entry DFA job queue, oldest replay start
DFA                DFA_CONTEXTS contexts with their DFA replicas, CLASS and
                   ACCEPT maps
Match output       Match FIFO, m_axis output register
Control            AXI4-Lite registers on ctl_clk, and on core_clk the table
                   writer, BIST and counters
=================  ==========================================================

2 Units and pipeline
====================

2.1 Ingress
-----------

A beat is taken into an ungated two-entry skid register, so that a beat
arriving while the filter's root gate is closed is held until the gate opens.
The entry under the write index loads while tready is high and the entry is
free or leaving, whether tvalid is high or not, so that its leaf gate opens
on registers alone. A load that is not accepted is never read.
s_axis_tready is registered and follows the acceptance rule of the
Jerash-SPF Interface, section 2.2. The ingress keeps a 16-bit global byte
position that advances by 4 on every accepted beat. B denotes the position of
a beat's first byte. Each beat is written to the history ring as it leaves the
skid, before any candidate it raises can become a job.

2.2 Filter
----------

For each of the four byte positions of a beat the filter forms the filter
hash and the confirm hash from the trailing four bytes, with bytes before the
record start taken as 0. Each position reads its own HASH replica in the same
cycle. The four 64-bit mask buses meet in the shift-or, which uses a running
form of the candidate rule. For bucket b, with M_b(p) = M(p)[8b+7:8b]:

::

  D_b(p)  = (D_b(p-1) >> 1) | M_b(p)        D_b = 0 before the record start
  candidate(e, b)  =  (D_b(e)[0] == 0)

Expanding the recursion gives D_b(e)[0] = OR over k of M(e-k)[8b+k], which
is the rule of the Jerash-SPF Interface, section 3.2. A beat that raises at
least one candidate produces one beat vector of about 210 bits (32 candidate
bits, 4 confirm hashes, the 11 bytes that end at the beat's last byte, B, the
record offset, the tag and flags). A beat without candidates produces none.

2.3 Beat-vector buffer and credit loop
--------------------------------------

Every accepted beat takes a credit for the vector it may produce. A beat
without candidates returns its credit at the end of the filter, and a vector
returns it when the expander takes the vector from the buffer. Let L be the
number of edges from the edge that accepts a beat to the edge that writes its
vector into the buffer. The expander takes the vector at the next edge,
which returns the credit to the count, the registered tready rises at the
edge after, and the beat that reuses the credit is accepted at the edge after
that. The credit loop is therefore

::

  R = L + 3 edges,   and full rate needs at least R credits

Beyond the loop the buffer holds the vectors that arrive while the expander
is busy. The expander takes 2 candidates per cycle, so a beat with 16
candidates holds it for 8 cycles, and a slack of S = 8 vectors lets every
beat in that time raise a candidate of its own without a drop of tready. The
depth is

::

  D = R + S = L + 11

With L = 5 beats in flight, R = 8 and D = 16 vectors. This depth is to be
confirmed once the filter's depth is fixed in the RTL. A depth equal to L
would give only L / R of a beat per cycle, or 2.5 bytes per cycle at L = 5.

2.4 Expander and candidate queue
--------------------------------

The expander moves up to 2 candidates per cycle from the head vectors into
the 16-entry candidate queue, in order of offset and then bucket, across
vector boundaries. Each entry holds the record offset e, the global end
position, the bucket, the confirm hash, the 8 bytes that end at e and the
tag, about 136 bits. When the queue is full the expander waits, the buffer
fills, the credits run out and tready drops.

2.5 Confirm lanes
-----------------

Each of the two lanes takes one candidate per cycle, the older one going to
lane 0, reads its LIT replica at {bucket, confirm hash} and compares the
candidate's own 8 bytes under the literal's length. The two lanes confirm up
to 2 candidates per cycle against a sustained need of 1, so a burst at twice
the candidate bound does not back up. Confirmed candidates leave as DFA jobs
in candidate order, one per cycle, and a lane holds its result while the job
stream is blocked. A job carries the record offset e, the tag, the rule, the
start state, the global end position and the global replay start, which is
the end position minus (e - r).

2.6 History ring
----------------

The ring holds the last 4,096 bytes of the stream in four 128x64 two-port
banks, interleaved by 8-byte word. Global position p lies in bank p[4:3], row
p[11:5] and byte p[2:0]. Each beat writes 4 bytes, half a word, under the
write mask. The four read ports serve only the DFA contexts. Each bank serves
one read per cycle, the lower-numbered context first, and a read of the word
that is written in the same cycle waits one cycle.

Every unresolved item protects the oldest position it may still need, and the
ring never overwrites a protected byte. The protected positions are set out
below.

=========================================  ==================================
Item                                       Protected from
=========================================  ==================================
Beat in the skid or filter, or its vector  B - 71, with B its first byte
Candidate in the expander, queue or lane   e - 71, with e its end position
Queued or running DFA job                  Its replay start r
=========================================  ==================================

A job starts no earlier than e - (8 - 1) - 64 = e - 71, so the candidate's
bound covers any literal entry it may read. A beat's candidates end at B or
later, so B - 71 covers every candidate the beat can raise. Taking P as the
oldest protected position, the writer holds a beat at W..W+3 while

::

  (W + 4 - P) mod 65536 > 4096

The write of W..W+3 replaces the bytes at W - 4096 to W - 4093, and the rule
keeps W - 4093 < P. An item made from another protects no older position
than its source, and a new beat protects B - 71, just behind the writer. The
minimum may therefore be taken over registered copies a few cycles old,
provided that each item is counted from the edge that creates it until it
resolves, with no cycle of gap as it passes from one unit to the next. A gap
would let P jump forward while the writer waits at the limit.

The following case shows the rule at work. The output is stalled, and the
contexts and the four dispatch entries hold jobs with replay distance 0 from
literals of length 8 ending at positions 1,000 to 1,003, so every job
protects position 993 or later. A candidate ending at 1,003 waits in a lane,
and its entry has length 8 and replay distance 64, so its job will start at
932. Clean beats keep arriving. The figures with and without the candidate's
own protection are given below.

==================================  ====================  ====================
Figure                              Jobs only             Jobs and candidate
==================================  ====================  ====================
Oldest protected position P         993                   932
Last beat written, W                5,084                 5,024
Newest old position replaced        991                   931
Bytes the candidate's job loses     60 (932 to 991)       0
==================================  ====================  ====================

2.7 Dispatch and DFA contexts
-----------------------------

The dispatch queue holds 4 jobs. A free context takes the head job, an idle
context before one that has room for a next job, and the lower-numbered one
first. Each context holds its current job and the next, fetches history words
into a 4-word buffer and looks up each byte's class a cycle before the
transition. The transition loop is the DFA macro's read data, a 16-way select
of the 8-bit next state by the registered class, and the macro's address
pins. A state register copies the address on every active cycle, and the
address mux holds it when the context must pause. The macro is read with the
held address in every cycle of a job's overhead and of a pause, since its
read data is defined only after an enabled cycle, so a job reads the DFA
table once per replayed byte, at most 8 more times in its overhead, and once
in each cycle of a pause. After the last byte the accept flag is read, and an
accepting job sends its record to the match FIFO.

A job replays at most 72 bytes, since e - r + 1 <= E.len + 64. It takes one
cycle per byte plus a fixed overhead O for taking the job, the first history
word and the final accept lookup. The first two words of the next job are
fetched while the current job runs, which keeps O within the budget below.

::

  T_job = (e - r + 1) + O <= 72 + 8 = 80 cycles

N contexts finish at least N jobs in 80 cycles, while the stream brings 320
bytes in that time. The sustained bound is one confirmed candidate per
320 / N input bytes, 160 bytes for N = 2, 320 for N = 1 and about 107 for
N = 3. The workload run reports the longest job in cycles.

The loop has the following budget at SS, as an estimate from the macro's
typical-only view. The macro gives its read data 218 ps after the clock
(240 ps with the 10% derate) and needs 50 ps of setup (55 ps), and the clock
uncertainty is 30 ps. That leaves 1,000 - 240 - 55 - 30 = 675 ps for the
select, the hold mux and the wires between the macro's output and address
pins, which sit on the same edge of the macro.

2.8 Match output
----------------

The contexts' records enter a 4-entry match FIFO. When two contexts offer a
record in one cycle, the one granted less recently goes first (round robin),
so neither context can be starved. The head moves to the m_axis output
register, which holds its record until m_axis_tready is 1. When the FIFO is
full, a context holds its record and pauses, and the backpressure reaches
ingress through the dispatch queue, the lanes and the credits.

2.9 Control, table write and statistics
---------------------------------------

The AXI4-Lite slave and the registers run on ctl_clk. A commit or BIST start
passes to the core as a level request, answered by a level acknowledge, after
the refusal checks of the Jerash-SPF Interface, sections 5.4 and 5.5. The
table writer sends one row per core cycle, with a write-valid flag announced a
cycle ahead so that the root gates open in time, into every replica of the
selected table. Status and the core counters are read by the control domain
directly, over timed paths.

3 Memories and sizes
====================

The macros are the kit's fakeram views, each behind a wrapper that holds the
table-write and BIST muxes and holds its enables low while scan_en = 1. The
kit's simulation models OR each write into the old word and the two-port
model lacks its write mask, so the project's own models, with replacing
writes under the mask, stand in for them in simulation. The macros are listed
below.

=============  ==================  =====  ============  ==========================
Memory         Macro               Count  Size (um)     Contents
=============  ==================  =====  ============  ==========================
Hash table     fakeram_256x64      4      16.72 x 42.0  Mask, 8 buckets x 8 end
                                                        offsets
Literal store  fakeram_256x128     2      16.72 x 84.0  Literal entry
History bank   fakeregfile_128x64  4      8.36 x 33.6   4 KB ring
DFA table      fakeram_256x128     N      16.72 x 84.0  256 states x 16 classes
=============  ==================  =====  ============  ==========================

N is DFA_CONTEXTS, 2 as planned and 1 to 3 after trial synthesis, giving 11
to 13 macros. The macros cover 9,551 um\ :sup:`2` at N = 2, and each context
adds 1,404 um\ :sup:`2` and about 4,000 cells.

The largest flop arrays are the beat-vector buffer (about 3,400 flops), the
candidate queue (about 2,200), the CLASS and ACCEPT maps (1,280), the
dispatch queue (416) and the match FIFO (256), with widths as estimates.

The placed cells of each unit, measured on the signed-off layout (R007), are
given below. They replace the plan's budget, which came to 48,000 before the
first synthesis. Cells that the layout adds carry no unit in their name and
have lines of their own. Taps, fill, decap and the macros are left out, as in
sign-off's count; the spare cells are listed but are not part of the design's
size.

==========================================  ============
Unit or cell class                          Placed cells
==========================================  ============
Ingress                                     1,185
Filter                                      2,193
Beat-vector buffer                          4,172
Expander                                    2,943
Candidate queue                             5,517
Confirm, 2 lanes                            5,572
Front, shared logic                         657
History                                     147
Dispatch                                    1,117
DFA maps                                    1,385
DFA contexts, 2                             4,494
Match output                                704
Back, shared logic                          477
Control and table write                     1,038
Statistics                                  816
BIST                                        818
Reset synchronizers                         8
Top level                                   618
Clock tree, macro clock buffers and gates   849
Hold buffers                                1,469
Scan outputs, enable tree, lock-up latches  389
Port buffers                                258
Setup, slew and fanout repair               2,829
Total of the design                         39,655
Spare cells (16 groups)                     176
==========================================  ============

The counts come from ``make figures-units`` (checks/unit_cells.py) on the
routed DEF. With two DFA contexts the design stays about 8,300 cells under
the 48,000 of the plan, since the tables, not the logic, set its size; the
reasons for two contexts are in the record of R001.

4 Clocks and clocking
=====================

The clocks are given below.

=========  ====================================================  ======  ==========
Clock      Source                                                Period  Modes
=========  ====================================================  ======  ==========
core_clk   Port core_clk                                         1.0 ns  func, bist
ctl_clk    Port ctl_clk, a synchronous divide-by-two of the      2.0 ns  func, bist
           chip clock, rising edges aligned with core_clk
scan_clk   Both clock ports, from the chip clock controller      10 ns   shift
=========  ====================================================  ======  ==========

core_clk and ctl_clk are related and timed together, with no asynchronous
crossing. Both trees are built to the same insertion delay, so every path
between them has 1.0 ns, from a ctl_clk edge to the next core_clk edge or
from a core_clk edge to the next ctl_clk edge. Requests and acknowledges
between the domains are levels, so the phase of ctl_clk does not matter.
Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock, with 5%
OCV on cells and nets and 10% on the typical-only macro views. Setup is closed
at SS (0.63 V, 100 C) and hold at SS and FF.

4.1 Gating
----------

Every flop of a unit is clocked through a root clock gate of the unit, and
every root gate through the region gate of its region. In the filter, the
beat-vector buffer, the expander, the candidate queue and the confirm lanes
the valid bits and pointers sit behind a control gate, and each pipeline
stage's registers or each storage array behind a gate of its own that opens
only on the edge at which that stage loads. With one beat in four some stage
is busy in every cycle, so a single gate per unit would stay open at partial
load. The filter and the confirm unit have five gates each, the buffer,
expander and queue two each, and the statistics two for each of its four
counters, 34 root gates in all. Synthesis infers leaf gates
(ICGx5_ASAP7_75t_R) on register enables, about 820 of them, each over 9 to
16 registers. An enable that holds the reset keeps its multiplexer instead,
so the registers with a reset load on every edge of their root gate. Each
root enable is a register whose input is

::

  enable_next = reset | table write pending | BIST active
              | upstream valid_next | own busy_next

where valid_next is 1 whenever the producer's valid can be 1 after the next
edge, so the gate opens on the edge at which the data lands. A consumer's
ready is qualified by its own enable register.

The units are grouped into four regions of core_clk by their place in the
floorplan, each with a region gate at the clock entry. A region's gate takes
the OR of its units' enable_next terms into its own enable register on the
same edge as theirs, so it is open exactly when one of its root gates is.
The root gates pass the region's clock, and their enable registers stay on
the free-running clock, so a gate still opens on the edge after its demand
when its region was closed before. The regions are given below.

=======  ===========================================  ==========  ===========
Region   Units                                        Root gates  Registers
=======  ===========================================  ==========  ===========
West     Ingress, filter, beat-vector buffer          8           about 4,900
South    Expander, candidate queue, confirm lanes     9           about 4,300
East     History, dispatch, DFA contexts, match out   5           about 2,200
North    DFA maps, table write, BIST, counters        11          about 1,600
=======  ===========================================  ==========  ===========

ctl_clk has one root gate, in the control registers, and it serves as that
clock's region gate.

4.2 Distribution
----------------

Both clock pins are on the south edge (core_clk at x = 76.7 um, ctl_clk at
x = 98.7 um). Each region has two trunks from its pin:

::

  pin - region gate - repeater - tap - branch - root gate - tree - leaf gate - register
  pin - free root   - repeater - free tap - delay - tree         - register

The region gates stand in a row just north of the pin. Each drives a trunk
through one repeater (BUFx12f) to the taps (BUFx12f) of its region. Every
trunk of a pin has the same number of repeaters, one for each 100 um of the
longest trunk less one, standing at equal steps along an L-shaped path that
keeps clear of the macros, so that the taps see the clock at nearly one
time. A tap drives up to six branch buffers (BUFx8), and each branch stands
beside a cluster of at most 8 root gates within 30 um. Each root gate
(ICGx5) stands at the centroid of the registers behind it, and the builder
grows a tree from it to its leaf gates and registers, so that nothing below
a root gate toggles while it is closed. The leaf gates (ICGx5) drive their
registers directly, since a tree below each of them would add a buffer, a
level and its power to every leaf; the few with more than 24 loads get a
tree from the builder.

The free trunk carries the clock that never stops: the root and region
enable registers, which stand beside their logic, and the ungated registers
(the ingress skid and its credit and acceptance state, the counters' event
registers, the STATUS[6] flop, the AXI4-Lite handshake and the reset
synchronizers). Each register hangs on the free tap of its own unit's
region; the few of no unit take the nearest. A free root buffer at the pin
drives one trunk with the same repeater count to a free tap beside each
region's taps, and the builder grows a tree from that tap to its registers.

The trunks and trees are laid out by place, so their registers see the
clock at different times. After the trees are built the script times the
registers behind each root gate and sets BUFx4 delay buffers where they
stop with a gate: behind a region gate, so that each region's 75th
percentile meets the block's, and behind each root gate that lies more than
one buffer under that aim. The root gates of the ingress, the confirm lanes
and the match output, which hold port registers, are aimed at the mean
instead. The free trunks get BUFx4 delay buffers in front of their taps,
aimed ahead of their own clock's register mean by 75 ps for core_clk and
110 ps for ctl_clk, since their small cells and the builder's leaf nets
route on the lower metals and came out 45 to 90 ps later than the estimate
once routed (R015, R021).

The port budgets of section 7 count from the mean clock arrival at the port
registers, so each must lie within 50 ps of that mean for core_clk and 100
ps for ctl_clk. These are the registers that a port reaches or that drive a
port through logic alone: the AXI4-Stream and AXI4-Lite registers and the
first and last flop of every scan chain. Once the chains are stitched again
after the tree, the script groups them by the clock net that feeds them and
times each group against its clock's mean at SS. A group more than 20 ps
early gets a chain of BUFx4 delay buffers at its centroid, one for each 33
ps, and a group more than 20 ps late moves up a level, onto the input of
the buffer that drives it. This is repeated until no group moves, six times
at most.

Every clock driver is then sized so that the worst slew at its loads stays
under 80 ps at SS, which keeps the clock pins under the 60 ps limit at TT:
a gate may grow from ICGx2 to ICGx8DC, and a buffer from BUFx4 to BUFx16f.
The region gates, whose places are fixed, keep their size.

The macro clock pins are taken off before the builder runs and put back on
their own buffers (section 9.4). The ctl_clk trunk goes to the control
registers at the north edge in the same way, and delay buffers behind its pin
bring its register mean to that of core_clk, since the two clocks are timed
together.

4.3 Insertion delay and enable budget
-------------------------------------

At SS each cell of the gated path takes 35 to 60 ps with its wire: the
region gate and the repeater with up to 100 um of wire each about 50 ps, the
tap and the branch about 45 ps each, the root gate about 45 ps, its tree two
or three levels of the builder's buffers at about 40 ps each, and a leaf gate
with 16 registers about 55 ps. The registers therefore see core_clk about

::

  region gate + repeater + tap + branch + root gate + tree + leaf gate
  50 + 50 + 45 + 45 + 45 + 100 + 55  =  390 ps

after the pin, and 420 to 440 ps after the balance and the port aim (R017,
R020, 421.5 ps on R027), against 341 ps through 11 levels in release 1.4
and the 250 ps planned. Copies of each root gate beside its clusters of
leaf gates took the tree's levels out and reached 336 ps (R015), but the
copies and everything feeding them toggle while their region is open, which
at partial load is nearly always, and partial load rose to 41.6% of full
load. The 250 ps target stays open: three gate levels take about 150 ps at
SS, and the trunk to a region up to 190 um from the pin about 100 ps more.

The lead L of a root gate is the time from its clock pin to its registers,
its tree and the leaf gate, about 150 ps. Its enable register hangs on the
free trunk, about 75 ps ahead of the registers' mean, as the other free
registers. The path from the enable register to the gate has

::

  T - uncertainty - t_cq - t_setup(gate) + L - 75  =  1,000 - 30 - 60 - 40 + 150 - 75 = 945 ps

for a wire and the gate's setup, and the path into the enable register runs
between registers of one clock and has the whole period less the 75 ps. A
region gate's enable register hangs on its region's free tap likewise and
drives its gate at the pin, about 345 ps earlier, across up to 190 um, so
that path has 1,000 - 345 - 30 - 60 - 40 = 525 ps for the wire and a few
repeaters. The path into it takes the OR of the region's demands.

At idle every region gate is closed. What still toggles is the pin's net to
the five entry gates, the free trunks with their delay buffers and trees,
the root and region enable registers and the ungated registers, which the
ingress skid and its acceptance state dominate.

The ungated flops are the ingress skid with its credit, guard and tready
registers, the counters' event registers, the AXI4-Lite handshake registers,
the root and region enable registers and the reset synchronizers. The first
routed layout had 96 ungated flops of 12,924 (99.3% gated), against the 5%
that the 95% target allows.

5 Resets
========

Each domain has its own reset pin (core_rst_n, ctl_rst_n, active low). The
pin passes through a two-flop synchronizer in its own domain for both
assertion and release, and the synchronizer output is the domain's
synchronous active-high reset. No flop has an asynchronous clear, and every
path from the synchronizer output is timed. In test_mode the raw pin replaces
the synchronizer output. Every ready and valid output of a domain is gated
after its register by the synchronizer output, so a port is closed from the
edge at which the reset begins. Every root enable includes the reset, so the
gates are open while a domain is in reset.

A core reset alone clears all work in flight, the counters and the BIST
status, and the next accepted beat starts a new record. The table macros and
the CLASS and ACCEPT flops have no reset and keep their contents, so traffic
resumes without a reload. The control domain keeps running, reads the core's
synchronizer output as STATUS.CORE_RESET on a timed path, and refuses commits
and BIST starts.

A control reset alone returns the registers to their reset values and drops
any AXI4-Lite transfer in progress. CTRL becomes 0, so ingress stops at the
next record end and the core drains. The tables, counters and BIST status
are held in the core domain and are kept.

6 Modes
=======

Three modes are timed, with the case analysis given below.

======  ===================  =================================================
Mode    Clocks               Case analysis
======  ===================  =================================================
func    core_clk, ctl_clk    test_mode 0, scan_en 0, BIST select register 0
bist    core_clk, ctl_clk    test_mode 0, scan_en 0, BIST select register 1
shift   scan_clk             test_mode 1, scan_en free with its port budget
======  ===================  =================================================

The BIST select register drives the wrapper muxes. In func mode the table
write and read paths of the macros are timed, and in bist mode the BIST
paths. In shift mode the reset synchronizers are bypassed. scan_en is left
free there, because a timer passes no clock edge through a clock gate whose
test enable is held at 1. Shift mode therefore times the scan paths of every
chain through every clock gate, the scan enable tree to each SE pin, test
enable and macro enable, and the capture cycle of a scan test, all at
scan_clk.

7 Port budgets
==============

Every port is registered at the boundary. Port delays count from the mean
clock arrival at the port registers, and the time left inside the block is
the period less the external delay and the 30 ps of uncertainty. The budgets
are given below.

======  ==============================  ========  ================  ==========
Edge    Ports                           Clock     External delay    Inside
======  ==============================  ========  ================  ==========
West    s_axis inputs                   core_clk  400 ps input      570 ps
West    s_axis_tready                   core_clk  400 ps output     570 ps
East    m_axis outputs                  core_clk  500 ps output     470 ps
East    m_axis_tready                   core_clk  500 ps input      470 ps
North   s_axil inputs and outputs       ctl_clk   1,000 ps          970 ps
South   scan_in, scan_out, scan_en      scan_clk  400 ps            9,570 ps
======  ==============================  ========  ================  ==========

Minimum delays are 0, which gives no hold credit outside the block. Inputs
are driven by BUFx4_ASAP7_75t_L and outputs loaded with 10 fF. The clocks,
resets and test_mode sit on the south edge and are asynchronous or static.

8 Floorplan
===========

The outline is portrait, because the two 84 um DFA tables stack on the east
edge with a gap between them for the match output. It follows from the
synthesized cell area, the macro area and 53% utilization, with an aspect
ratio of at most 1.3.

::

  core area = (cells + macros) / 0.53 = (5,000 + 9,551) / 0.53 = 27,455 um2
  146 x 188 um = 27,448 um2,   aspect 188 / 146 = 1.29

The outline is set from the first synthesis and fixed at RTL freeze. Until
then the figures below are the planned ones.

==========================  ==================  =========
Figure                      Value               Status
==========================  ==================  =========
Synthesized cell area       5,000 um\ :sup:`2`  planned
Macro area (N = 2)          9,551 um\ :sup:`2`  planned
Utilization                 53%                 planned
Core                        146 x 188 um        planned
Aspect ratio                1.29                planned
==========================  ==================  =========

The macro groups are placed as given below, west to east along the data flow.

===================  ============================================  ======================
Group                Place                                         Pins face
===================  ============================================  ======================
H0 to H3             2 x 2 cluster flush with the west edge, a     A central vertical
                     gap of 14 um or more at mid-height for the    channel with the
                     ingress path                                  shift-or
L0, L1               West of centre, L0 flush with the north       East, to their lanes
                     edge and L1 with the south edge
B0 to B3             2 x 2 cluster at the centre                   A central channel
                                                                   shared by the write
                                                                   path and the contexts
D0, D1               Flush with the east edge, D0 at the north     West, to their
                     corner and D1 at the south corner             contexts
===================  ============================================  ======================

Every pin of the kit's macros lies on its west side at R0, so H0, H2, L0, L1,
B0 and B2 are mirrored (MY) and the rest stay at R0. No macro is rotated. Each
macro lies flush with the core edge or 14 um or more from it, since narrower
rows beside a macro get no tap cells. A third DFA table does not fit on the
east edge, so N = 3 needs a new outline.

The pins are placed on the edges given below, on M4 for the east and west
edges and M5 for the north and south edges.

======  =====================================  ====  ============================
Edge    Ports                                  Pins  Room
======  =====================================  ====  ============================
West    s_axis                                 55    Gap at mid-height of the
                                                     hash cluster
East    m_axis                                 67    20 um gap between D0 and D1
North   s_axil                                 98    About 112 um between L0 and
                                                     D0
South   Clocks, resets, test_mode, scan        42    Whole edge
======  =====================================  ====  ============================

At four M4 tracks (0.19 um) a pin, the 67 east pins take 13 um of the 20 um
gap. The region clock gates sit just inside the south edge at the clock
entry, and their enable registers beside the logic whose demands they take.

9 Power
=======

9.1 Load cases
--------------

Power is measured at TT from the activity of the routed netlist with
extracted parasitics. Full load is the workload run, at 4 bytes per cycle
with candidates evenly spaced just under both bounds and every DFA context
busy. Partial load is the same stream at 25% tvalid duty. Idle is the stream
stalled, the control port quiet and the clocks running, after the engine has
drained. Standard-cell power must be at most 15% of full load at idle and at
most 40% at partial load. At idle every root gate is closed and no macro is
enabled, since macro enables are asserted only in cycles that read or write.

9.2 Macro power
---------------

Macro power is taken at 256x64 3.0 mW, 256x128 5.0 mW and 128x64 two-port
3.5 mW at full enable, scaled by enable duty in the workload. At full enable
the 12 macros draw

::

  4 x 3.0 + 4 x 5.0 + 4 x 3.5 = 46 mW

which is about 1.7 W/mm\ :sup:`2` over the planned core. The literal stores
and DFA tables share one master, so both take the higher duty of the two.

9.3 Power grid and IR drop
--------------------------

The static drop limit is 3% per rail at 1.25 times full-load power. Static
drop is linear in current, so the limit at the full-load workload is

::

  3% / 1.25 = 2.4%,   2.4% x 0.7 V = 16.8 mV per rail

The block is one level with bumps over it, so it holds the whole of this
budget. Bumps sit on a 50 um grid at (25 + 50 i, 25 + 50 j) um from the die
origin, VDD and VSS in a checkerboard, landing on M9. Over the planned
outline that gives 12 sites, 6 per rail, and the macros alone at full enable
draw 46 mW / 0.7 V = 66 mA per rail, or 11 mA per bump. Each bump feeds the
M9 straps under its landing pad, taken as 20 um square, which chip
integration is to confirm. The grid runs from the M1 and M2 rails through M5
and M6 straps, joined to the macros' M4 pins, to a dense M8 and M9 mesh sized
against 16.8 mV. Signals route on M1 to M7 only. The drop is first run on the
placed database and then on every routed one.

9.4 Macro hold
--------------

The macro views give 50 ps of hold on every input at their single typical
corner, and the same view serves SS and FF. With the 10% derate every macro
input needs 55 ps of hold at every corner, and with the 8 ps hold uncertainty
a path into a macro needs 63 ps beyond the skew between its clocks. These
figures are estimates until the macros have views per corner. The macro clock
pins are aimed 25 ps ahead of the register mean at SS, so that paths into
them gain that much hold, and the channels leave room for the remaining
buffers. A macro whose unit's root gate sits deep in the tree gets a copy of
that gate beside its clock buffer, fed higher up the main tree. A feed above
the level of the tree nearest the macro is taken through a tap buffer beside
that level's driver, and only where the level's other loads are delayed by
5 ps at most, so that no macro's wire holds registers late.

The worst slack at each group's pins on R007's routed layout is given below,
from ``make figures-paths`` with the sign-off's parasitics, in ps. Inputs are
the paths into the macros and outputs the paths from their read data. The
clock column is the latest clock arrival at a macro of the group, midway
between early and late; the register mean is 340.9 ps at SS and 189.4 ps at
FF.

=========  ======  ========  ========  =========  =========  ========
Group      Corner  In setup  In hold   Out setup  Out hold   Clock
=========  ======  ========  ========  =========  =========  ========
Hash       SS      239.8     78.7      246.0      90.4       322.6
Literal    SS      253.3     82.9      141.0      117.6      327.2
History    SS      148.0     113.7     340.9      156.5      336.6
DFA        SS      147.0     110.7     164.2      193.9      331.5
Hash       FF      561.8     8.5       507.5      139.3      179.7
Literal    FF      557.0     11.4      404.0      148.7      186.2
History    FF      503.0     32.7      546.8      164.2      180.3
DFA        FF      450.1     22.9      445.4      193.2      185.8
=========  ======  ========  ========  =========  =========  ========

Hold into the macros binds at FF, where 65 hold buffers carry it (R007,
against 385 on R006). Every group's latest macro clock lies ahead of the
register mean at both corners, and ten of the twelve macros lie within 10 ps
of the aim after the tree (runs/r007_closure.rst, section 4). The hash
address inputs are the block's worst hold paths (8.5 ps), since the
stage-1 hash registers drive them through two cells only. The aim is kept.

10 Test
=======

The design has full scan. Flops are swapped for SDFHx1 scan flops after the
floorplan and stitched by location after global placement into K = 18
chains of at most 800 flops each, with core_clk and ctl_clk flops on separate
chains. The first synthesis gave 12,908 scan flops, 12,663 on core_clk and 245
on ctl_clk. The plan's 16 chains would need 845 flops a chain, so K was raised
to 18: 17 core_clk chains of at most 745 flops and one ctl_clk chain. Every functional flop
uses a synchronous reset, since the kit's scan flops have none. The four
reset-synchronizer flops are the only flops outside the chains. Clock gates
take scan_en on their test enable, and the macro wrappers hold the macro
enables low during shift. A simulation shifts a pattern through every chain.
A stuck-at pattern set with one capture pulse per pattern is made for the
routed netlist and checked against its simulation, with the macros' read data
taken as unknown. The set is also written as STIL, which a bench applies to
the routed netlist from the STIL file alone. Its coverage is given in the
Jerash-SPF Integration Notes, section 9.2.

Memory BIST is written in RTL and runs at core_clk. It runs a March C-
sequence (10 operations per word) on every macro in parallel, covering every
word and bit, with the history banks written through their write ports and
read through their read ports. A run takes about 2,600 cycles (2.6 us). It
starts from the control port only on a drained engine, leaves TABLES_VALID
clear and reports a fail bit per macro. It is shown working in simulation of
the routed netlist, and an injected macro fault is shown to set its fail bit.

11 Sign-off
===========

The block is signed off by the installed ``signoff`` command, configured in
signoff/, together with the project's own scripts for the targets that the
command does not measure. The targets and their checks are given below.

======================================================  =====================
Target                                                  Checked by
======================================================  =====================
Setup and hold in every mode at SS and FF, 5% OCV       Sign-off command
Static IR drop at most 2.4% per rail at full load       Sign-off command
Workload rate at least 4.0 bytes per cycle              Sign-off command
SLVT at most 32% of cells                               Project script
Idle standard-cell power at most 15% of full load       Project script
Partial-load power at most 40% of full load             Project script
At least 95% of flops behind clock gates                Project script
No macro enabled on an idle cycle                       Project script
Utilization, outline, pin sides and chains              Project script
Insertion delay and skew                                Project script
Scan shift through every chain                          Project script
No control output unknown after reset (four states)     Project script
======================================================  =====================

The testbench runs, and the findings each one covers, are listed in the
Jerash-SPF Design Review.

12 STATUS[6] BACKPRESSURE
=========================

Release 1.4 added STATUS[6] BACKPRESSURE (Jerash-SPF Interface, section 5.7)
by a metal-only change of the release 1.3 layout, with the flag on a spare
flop. From release 2.0 the flag is ordinary RTL in the top level, built and
tested with the rest of the design.

The flag is one flop on the free-running core_clk:

.. code-block:: systemverilog

   if (core_rst) begin
     backpressure <= 1'b0;
   end else if (ctl_write) begin
     backpressure <= 1'b0;
   end else if (s_axis_tvalid & !s_axis_tready & ctl_enable & ctl_tables_valid) begin
     backpressure <= 1'b1;
   end

ctl_write is the control domain's CTRL update strobe. It is high through the
control cycle that ends at the edge where CTRL takes a written value, and
through every cycle of a control reset. The STATUS read mux adds the flag as
bit 6.

Like every core register, the flop takes the synchronized core reset through
its data input, so it is 0 from the first core_clk edge of a core reset, and
a control reset clears it through ctl_write. It is a scan flop on a core_clk
chain, so the stuck-at patterns control and observe it like any other
register. It hangs on the free trunk of the west region, with the ingress
registers that it samples, and toggles its clock pin in every cycle.

The set path runs from the s_axis_tvalid input (400 ps external delay) and
from the ingress acceptance register to the flop, and the clear from the
control registers through the control unit's strobe, launched at a ctl_clk
edge and captured at the next core_clk edge, 1 ns later. The read runs from
the flop through the read mux to the read-data register at the next ctl_clk
edge, at least 1 ns later. All are single-cycle paths of the existing
clocks.
