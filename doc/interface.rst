====================
Jerash-SPF Interface
====================

Jerash-SPF takes a byte stream on an AXI4-Stream slave, finds the literals
that its tables select and that a DFA confirms, and sends one 64-bit record
per match on an AXI4-Stream master. Tables are loaded, and status and
counters read, over an AXI4-Lite slave. This document gives every port,
register and rule that the testbench and the reference model check.

1 Ports
=======

The top module is ``jerash_spf`` with one parameter, ``DFA_CONTEXTS``
(default 2, legal 1 to 3). Its ports are listed below. Every output is driven
from a register, or from a register gated by the reset of its domain.

=================  ===  =====  =========  ==========================================
Port               Dir  Width  Clock      Description
=================  ===  =====  =========  ==========================================
core_clk           in   1                 Core clock, 1.0 ns
ctl_clk            in   1                 Control clock, 2.0 ns, rising edges
                                          aligned with core_clk
core_rst_n         in   1      async      Core domain reset, active low
ctl_rst_n          in   1      async      Control domain reset, active low
test_mode          in   1      static     0 in function
scan_en            in   1                 Scan shift enable, 0 in function
scan_in            in   18                Scan chain inputs
scan_out           out  18                Scan chain outputs
s_axis_tdata       in   32     core_clk   Bits 7:0 hold the first byte of the beat
s_axis_tkeep       in   4      core_clk   Byte qualifiers
s_axis_tlast       in   1      core_clk   Last beat of a record
s_axis_tuser       in   16     core_clk   Record tag
s_axis_tvalid      in   1      core_clk
s_axis_tready      out  1      core_clk
m_axis_tdata       out  64     core_clk   Match record
m_axis_tvalid      out  1      core_clk
m_axis_tready      in   1      core_clk
m_axis_tlast       out  1      core_clk   1 whenever tvalid is 1
s_axil_awaddr      in   8      ctl_clk    Byte address
s_axil_awvalid     in   1      ctl_clk
s_axil_awready     out  1      ctl_clk
s_axil_wdata       in   32     ctl_clk
s_axil_wstrb       in   4      ctl_clk
s_axil_wvalid      in   1      ctl_clk
s_axil_wready      out  1      ctl_clk
s_axil_bresp       out  2      ctl_clk    00 OKAY, 10 SLVERR
s_axil_bvalid      out  1      ctl_clk
s_axil_bready      in   1      ctl_clk
s_axil_araddr      in   8      ctl_clk    Byte address
s_axil_arvalid     in   1      ctl_clk
s_axil_arready     out  1      ctl_clk
s_axil_rdata       out  32     ctl_clk
s_axil_rresp       out  2      ctl_clk    00 OKAY, 10 SLVERR
s_axil_rvalid      out  1      ctl_clk
s_axil_rready      in   1      ctl_clk
=================  ===  =====  =========  ==========================================

The scan outputs are tied to 0 in the RTL and are connected to the chains in
the layout.

2 Input stream
==============

2.1 Records
-----------

A record is the sequence of beats up to and including a beat with tlast = 1.
The record offset counts the bytes of a record from 0, and beat j of a record
holds offsets 4j to 4j + 3, byte 0 of the beat at offset 4j. Within a record
tkeep is 4'b1111 on every beat except the last, which carries 4'b0001,
4'b0011, 4'b0111 or 4'b1111. A byte is kept when its tkeep bit is 1. Bytes
before the first byte of a record read as 0x00 wherever the functions of
section 3 look back, so no function ever reads into an earlier record.

The tag of a match is the tuser of the beat that holds the match's last byte.
tuser is expected to be constant within a record, and this rule gives a
defined tag where it is not.

A beat with any other tkeep value makes the matches of its record undefined.
The engine never hangs on such a beat, and the records after that record's
last beat are processed as specified.

2.2 Acceptance
--------------

s_axis_tready is registered. A beat is accepted only when all of the
following hold:

* the core domain is out of reset,
* a credit is free for the beat vector that the beat may produce,
* the history ring has room for the beat without overwriting a byte that
  unresolved work still needs,
* a record is open, or CTRL.ENABLE = 1 and CTRL.TABLES_VALID = 1.

A record is open from the acceptance of its first beat until the acceptance
of its last. Clearing ENABLE or TABLES_VALID therefore stops ingress at the
next record end, and a record is never cut. After a CTRL write that clears
either bit, the first beat of a new record can still be accepted up to the
first core_clk edge after the edge at which the write response valid rises,
and at no later edge until both bits are 1 again. tready can fall at any
cycle for lack of credit or history room.

3 Search function
=================

3.1 Hashes
----------

The functions below use the four bytes that end at a record offset e. Byte
x0 is the byte at e, x1 at e - 1, x2 at e - 2 and x3 at e - 3, and rotl is an
8-bit rotate left. The filter hash selects a HASH row and the confirm hash
selects a LIT row within a bucket.

::

  h(e) = x0 ^ rotl(x1,1) ^ rotl(x2,3) ^ rotl(x3,5)          8 bits
  y    = rotl(x0,4) ^ x1 ^ rotl(x2,6) ^ rotl(x3,2)
  c(e) = y[4:0] ^ {2'b00, y[7:5]}                            5 bits

3.2 Candidates
--------------

Each kept offset p of a record has a 64-bit mask M(p) = HASH[h(p)], and
M(p) = 0 for p < 0. Bit 8b + k of a mask belongs to bucket b (0 to 7) and end
offset k (0 to 7). Offset e with bucket b is a candidate (e, b) when every
bit that the eight preceding masks give it is clear:

::

  candidate(e, b)  =  ( OR over k = 0..7 of M(e-k)[8*b + k] ) == 0

Only kept offsets are candidates. CNT_CANDIDATES counts every candidate.

3.3 Confirm
-----------

A candidate (e, b) reads the literal entry E = LIT[{b, c(e)}], with the
bucket in row bits 7:5 and the confirm hash in bits 4:0. It is confirmed when

::

  1 <= E.len <= 8   and   e >= E.len - 1   and
  byte(e - i) == E.byte[i]   for every i < E.len

CNT_CONFIRMED counts every confirmed candidate, and each becomes one DFA job.

3.4 DFA
-------

The job of a confirmed (e, b) with entry E replays the record from offset r
to e through the DFA tables:

::

  d  = min(E.replay, 64)
  ls = e - E.len + 1
  r  = max(0, ls - d)
  s  = E.start
  for o = r .. e:  s = DFA[s][CLASS[byte(o)]]
  match  =  ACCEPT[s]

A job therefore covers at most 72 bytes.

3.5 Match records
-----------------

A job that ends in an accepting state sends one record, in a one-beat packet
with m_axis_tlast = 1. Its fields are given below.

=======  ====================================================
Bits     Field
=======  ====================================================
31:0     e, the record offset of the literal's last byte
47:32    E.rule
63:48    Tag (section 2.1)
=======  ====================================================

Every confirmed candidate whose DFA job accepts gives exactly one record.
Two records with equal fields come only from distinct candidates, such as two
buckets that select equal literal entries. The order of records is free, since
jobs finish out of order across DFA contexts, and the testbench compares them
as a multiset. m_axis_tdata is held while m_axis_tvalid = 1 and
m_axis_tready = 0, and CNT_MATCHES counts each record transferred.

4 Tables
========

Every table is written through the commit of section 5.4, one TBL_SELECT code
per table, and each commit writes all replicas of that table together. Rows
hold up to 128 bits, of which TBL_DATA0 holds bits 31:0 and TBL_DATA3 bits
127:96. The table layouts are given below.

==========  ======  ========  ====  ==============================================
TBL_SELECT  Table   Replicas  Rows  Row layout
==========  ======  ========  ====  ==============================================
0           HASH    4         256   Bit 8b + k is the mask bit of bucket b, end
                                    offset k (bits 63:0)
1           LIT     2         256   Literal entry, laid out as given below
2           DFA     N         256   Row s, bits 8c+7:8c is the next state for
                                    class c (c = 0 to 15)
3           CLASS   1         16    Bits 4j+3:4j is the class of byte value
                                    16 x row + j (bits 63:0)
4           ACCEPT  1         2     Bit j is the accept flag of state
                                    128 x row + j
==========  ======  ========  ====  ==============================================

The literal entry E has the fields given below.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
63:0       byte        Byte i, at bits 8i+7:8i, is the byte at e - i
67:64      len         Literal length, confirmed only for 1 to 8
83:68      rule        Rule ID sent in the match record
91:84      start       DFA start state
98:92      replay      Replay distance, used up to 64
127:99                 Written as 0, ignored
=========  ==========  ==================================================

N is DFA_CONTEXTS. CLASS rows use address bits 3:0 and ACCEPT rows bit 0,
and the higher address bits are ignored. Row bits beyond a table's width are
ignored. Every table, CLASS and ACCEPT included, keeps its contents through a
core reset and a control reset. Only a commit or a BIST run changes a table,
and BIST destroys the contents of HASH, LIT and DFA but not of CLASS and
ACCEPT, which are held in flops.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide, at the byte addresses below, on ctl_clk.
All eight address bits are decoded, so an access whose address bits 1:0 are
not 0 is to an unmapped address. Unlisted bits read 0 and ignore writes, and
every writable field resets to 0.

===========  ==============  ======  ================================================
Address      Name            Access  Fields
===========  ==============  ======  ================================================
0x00         ID              RO      0x4A535046
0x04         CTRL            RW      [0] ENABLE, [1] TABLES_VALID
0x08         STATUS          RO      [0] DRAINED, [1] RECORD_OPEN, [2] CORE_RESET,
                                     [3] BIST_BUSY, [4] BIST_DONE, [5] BIST_PASS,
                                     [6] BACKPRESSURE (section 5.7)
0x0C         CONFIG          RO      [1:0] DFA_CONTEXTS
0x10         TBL_SELECT      RW      [2:0] table code (section 4)
0x14         TBL_ADDR        RW      [7:0] first row of the next commit
0x18         TBL_COUNT       RW      [7:0] number of rows minus 1
0x20..0x2C   TBL_DATA0..3    RW      Row data, bits 31:0 to 127:96
0x30         TBL_COMMIT      WO      Any write commits (section 5.4)
0x34         BIST_START      WO      Bit 0 = 1 starts BIST (section 5.5)
0x38         BIST_RESULT     RO      [12:0] fail bit per macro
0x40         CNT_BEATS       RO      Accepted beats
0x44         CNT_CANDIDATES  RO      Candidates (section 3.2)
0x48         CNT_CONFIRMED   RO      Confirmed candidates (section 3.3)
0x4C         CNT_MATCHES     RO      Match records transferred
===========  ==============  ======  ================================================

RECORD_OPEN follows section 2.2, and CORE_RESET is 1 while the core domain is
in reset. TABLES_VALID is set by software once the tables are loaded, and it
is cleared by an accepted BIST start. BIST_RESULT is given in section 5.5 and
the counters in section 5.6.

5.2 Responses
-------------

The slave takes one write and one read at a time. AW and W may arrive in
either order or together, and each is held until the write completes. A
response is given only after the effect of its access. The responses are
given below, and a refused write changes nothing.

=============================================  ========  ==============
Access                                         Response  Read data
=============================================  ========  ==============
Write with wstrb other than 4'b1111            SLVERR
Write to an RO or unmapped address             SLVERR
Write to CTRL while BIST_BUSY = 1              SLVERR
Refused TBL_COMMIT or BIST_START write         SLVERR
Any other write                                OKAY
Read of an unmapped address                    SLVERR    0
Read of TBL_COMMIT or BIST_START               OKAY      0
Any other read                                 OKAY      Register value
=============================================  ========  ==============

A write to a RW register takes effect at the ctl_clk edge at which its write
response valid rises, one or more control cycles after the later of its AW
and W handshakes. A read returns the values held before the edge at which its
read valid rises. When that edge is also the edge at which a write of the same
register takes effect, the read returns the old value, and a read whose valid
rises at a later edge returns the new one.

5.3 Draining
------------

STATUS.DRAINED is 1 when ingress is stopped (ENABLE = 0 or TABLES_VALID = 0),
no record is open, every ingress credit has been returned, and the skid,
filter, beat-vector buffer, candidate queue, confirm lanes, dispatch queue,
DFA contexts, match FIFO and the m_axis output register are all empty. A
drained engine holds no beat, candidate or match.

5.4 Table commit
----------------

A write to TBL_COMMIT writes TBL_DATA0..3 to rows TBL_ADDR to TBL_ADDR +
TBL_COUNT, wrapping at 256, of every replica of the table that TBL_SELECT
names. Its response is OKAY once the rows are written. TBL_ADDR keeps its
value while the commit runs and advances by TBL_COUNT + 1, modulo 256, at the
ctl_clk edge at which the OKAY response valid rises. Loading distinct rows in
sequence therefore takes a data write and a commit per row. The commit is
refused with SLVERR, writing nothing, when any of the following holds as the
write is accepted, the core reset at the first ctl_clk edge after the later
of the AW and W handshakes:

* CTRL.ENABLE = 1,
* STATUS.DRAINED = 0,
* the core domain is in reset,
* BIST_BUSY = 1,
* TBL_SELECT > 4.

A commit that is waiting on the core when a core reset asserts ends with
SLVERR, and the rows of its range are then undefined. A commit answered
SLVERR, one cut by a core reset included, leaves TBL_ADDR unchanged.

5.5 Memory BIST
---------------

The memory BIST runs a March C- test on core_clk on every macro at once,
both ports of each history bank included. It is started and read over the
control port with the registers and status bits given below.

=============  =======  ======  ==============================================
Register       Bits     Access  Function
=============  =======  ======  ==============================================
BIST_START     [0]      WO      1 starts a run, 0 has no effect
STATUS         [3]      RO      BIST_BUSY, 1 from an accepted start to the end
                                of the run
STATUS         [4]      RO      BIST_DONE, 1 once a run has ended
STATUS         [5]      RO      BIST_PASS, 1 when a run has ended with every
                                fail bit at 0
BIST_RESULT    [12:0]   RO      Fail bit per macro, given below
CTRL           [1]      RW      TABLES_VALID, cleared by an accepted start
=============  =======  ======  ==============================================

A write to BIST_START with bit 0 = 1 is refused with SLVERR on the conditions
of section 5.4 except the TBL_SELECT one, and a write with bit 0 = 0 has no
effect and gets OKAY. An accepted start clears TABLES_VALID, BIST_DONE,
BIST_PASS and BIST_RESULT and sets BIST_BUSY, and its response is then given.
A start that is waiting on the core when a core reset begins ends with SLVERR
and clears TABLES_VALID, and the contents of HASH, LIT, DFA and the history
banks are then undefined. Software therefore starts a run by clearing
CTRL.ENABLE, polling STATUS.DRAINED until it is 1 and writing 1 to
BIST_START, and then polls STATUS until BIST_BUSY is 0. BIST_DONE is then 1,
unless a core reset ended the run, which leaves it at 0.

The march has the six elements given below. Each word is written and
compared whole, with all bits 0 or all bits 1.

=======  ==========  ==========
Element  Address     Operations
=======  ==========  ==========
M0       Ascending   w0
M1       Ascending   r0, w1
M2       Ascending   r1, w0
M3       Descending  r0, w1
M4       Descending  r1, w0
M5       Ascending   r0
=======  ==========  ==========

Each element takes 256 steps, one operation per cycle. Step s addresses word
{s[0], s[7:1]} of a 256-word macro and word s[7:1] of a history bank, so a
bank sees each word on two steps in a row. Its read port acts on the first of
the two in the direction of the element, and the second write repeats the
value just written, so every word of a bank gets the full march in both
orders. The operations of a run on each macro are given below. They run in
the same 2,560 cycles on every macro.

=========================  =====  =====  ======  ======
Macro                      Count  Words  Reads   Writes
=========================  =====  =====  ======  ======
HASH (fakeram_256x64)      4      256    1,280   1,280
LIT (fakeram_256x128)      2      256    1,280   1,280
DFA (fakeram_256x128)      N      256    1,280   1,280
History (fakeregfile)      4      128    640     1,280
=========================  =====  =====  ======  ======

A run keeps BIST_BUSY at 1 for 2,564 core_clk cycles, the 2,560 cycles of the
march and 4 cycles of pipeline around it, which cover the compare of the last
reads. From the ctl_clk edge that completes the later of the AW and W
handshakes of a BIST_START write to the edge that sets BIST_DONE, a run takes
2,568 core_clk cycles (2.57 us at 1 GHz). These figures were measured in a
simulation of the RTL with DFA_CONTEXTS = 2, and the run length does not
depend on DFA_CONTEXTS.

Each read is compared with the value expected by the march, and any bit that
differs sets the fail bit of its macro, which then stays set to the end of
the run. The fail bits of BIST_RESULT are given below. The bits of absent
contexts read 0.

=======  =============================
Bits     Macro
=======  =============================
3:0      HASH0 to HASH3
5:4      LIT0 and LIT1
9:6      HIST0 to HIST3
12:10    DFA0 to DFA(N-1)
=======  =============================

At the end of the run BIST_BUSY clears, BIST_RESULT holds the fail bits,
BIST_DONE sets, and BIST_PASS sets when every fail bit is 0. BIST_DONE,
BIST_PASS and BIST_RESULT clear at the next accepted start or a core reset,
and keep their values through a control reset. The run destroys the contents
of HASH, LIT, DFA and the history banks, and leaves CLASS and ACCEPT, which
are held in flops, unchanged. Traffic needs the tables to be reloaded and
TABLES_VALID set again. While a run is in progress, a CTRL write, a commit
and another start are refused with SLVERR, and reads are served.

5.6 Counters
------------

The four counters are 32 bits wide and wrap. They are held in the core domain
and read by the control domain without a copy, so they clear on a core reset
and keep their values through a control reset. The events are given below.
A candidate is counted as the expander moves it into the candidate queue, and
a confirmed candidate as its DFA job leaves the confirm lanes for dispatch.
CNT_CONFIRMED includes a job from the first core_clk edge after the edge at
which it leaves, and CNT_BEATS and CNT_MATCHES include a beat or a record
from the second core_clk edge after the edge at which it is transferred. The counts are exact once the
engine has drained.

==============  ======================================  =================
Counter         Event                                   Step per cycle
==============  ======================================  =================
CNT_BEATS       Beat accepted on s_axis                 0 or 1
CNT_CANDIDATES  Candidate (section 3.2)                 0 to 2
CNT_CONFIRMED   Confirmed candidate (section 3.3)       0 or 1
CNT_MATCHES     Match record transferred on m_axis      0 or 1
==============  ======================================  =================

5.7 Backpressure flag
---------------------

STATUS[6] BACKPRESSURE, read-only, is defined here as of release 1.4; in
earlier releases the bit reads 0. It tells software, after a query, whether
the engine refused a beat while it was enabled, since the throughput of
section 7 holds only while no beat is refused.

The bit is held in the core domain. It is set at a core_clk edge at which
s_axis_tvalid = 1 and s_axis_tready = 0 while CTRL.ENABLE = 1,
CTRL.TABLES_VALID = 1 and the core domain is out of reset, all as held just
before that edge. Once set it stays set until one of the following clears it:

* A write to CTRL that is answered OKAY. CTRL takes the written value at the
  ctl_clk edge at which the write response rises (section 5.2), and the write
  clears the bit at that edge and at the core_clk edge one core cycle before.
  A CTRL write answered SLVERR leaves the bit unchanged.
* A core reset. The bit is 0 after every core_clk edge before which the core
  domain was already in reset, and the set condition still applies at the
  edge at which the reset begins (section 6).
* A control reset. It returns CTRL to 0 as a write would, and the bit is 0
  after every core_clk edge before which the control domain was already in
  reset.

When a set condition and a clear meet at one core_clk edge, the clear wins
and the bit is 0 after that edge. A refusal counts only from the first
core_clk edge after CTRL has taken its new value. The bit is 0 when either
reset ends, and a read of STATUS follows section 5.2. After power-up it is
unknown until both resets have been applied.

Since the CTRL write that stops ingress clears the bit, software reads STATUS
at the end of a query before that write. Refusals after ENABLE or
TABLES_VALID is cleared are not recorded, also while ingress finishes an open
record.

Ingress refuses a beat while enabled for any of the reasons of section 2.2,
and every such refusal sets the bit, whatever its cause:

* No credit is free. Credits return as beat vectors leave the filter and the
  expander, so this happens when candidates exceed the bound of section 7,
  or when m_axis_tready = 0 backs the match path up into the candidate queue.
  Because tready is registered, it falls while the last credit is still
  free.
* The history ring has no room, while unresolved candidates and DFA jobs
  hold bytes that a new beat would overwrite.
* Start-up. tready is registered, so it rises at the first core_clk edge
  after CTRL takes a value with ENABLE = 1 and TABLES_VALID = 1, and at the
  first core_clk edge after a core reset ends. A beat offered in the core
  cycle before that edge is refused and sets the bit. A stream whose first
  beat is offered once tready is 1 is never refused for start-up. A start-up
  refusal comes before the first accepted beat, so it does not lower the
  figure of section 7, which is counted from that beat.

Ingress has no other refusal while enabled: the end of a record, and the
stop after ENABLE or TABLES_VALID is cleared, refuse no beat with both bits
at 1.

6 Resets
========

Each reset pin passes through a two-flop synchronizer of its own domain, for
assertion and release alike, and there is no asynchronous clear. The domain's
reset therefore begins at the second edge of its clock after the pin falls
and ends at the second edge after the pin rises. Transfers completed at or
before the edge at which it begins are accepted normally. After that edge and
until the reset ends, every ready and valid output of the domain is 0, so no
transfer is accepted. In test_mode the raw pin acts at once in place of the
synchronizer. A reset pin must stay low for at least 4 cycles of its domain's
clock, because the gated units and the other domain see the reset only when
the synchronizer output is high for 2 cycles or more. STATUS.DRAINED reads 0
while the core domain is in reset. The response codes s_axil_bresp and
s_axil_rresp are defined only while their valid is 1.

A core reset alone loses all work in flight and every match not yet
transferred, and clears the counters, the BIST status and STATUS.BACKPRESSURE
(section 5.7). The tables, CLASS and ACCEPT included, keep their contents. The
control domain keeps running, shows STATUS.CORE_RESET and refuses commits and
BIST starts. For up to two core cycles after the edge at which the reset
begins, a read can show CORE_RESET = 1 with RECORD_OPEN, the BIST status,
BACKPRESSURE and the counters not yet cleared. After the reset ends, the next
accepted beat starts a new record at offset 0, and with ENABLE and
TABLES_VALID still 1 traffic resumes without a reload. A BIST run ends, as
does a start still waiting on the core (section 5.5), leaving the macro
contents undefined and TABLES_VALID at 0.

A control reset alone returns every register to its reset value, clears
STATUS.BACKPRESSURE (section 5.7) and drops an AXI4-Lite transfer in
progress without a response. CTRL becomes 0, and a new record can still
start up to the fifth core_clk edge after the edge at which the control reset
begins. Ingress then stops at the next record end and the core drains. The
counters and BIST status are held in the core domain and keep their values.
A commit in progress leaves the rows of its range undefined, and a BIST run
goes on to its end. A BIST start that the reset drops may have begun its run,
and STATUS.BIST_BUSY then reads 1 until the run ends. Software sets ENABLE
and TABLES_VALID again with no reload, unless such a run has begun, after
which the tables are reloaded first.

When both resets are asserted the outcome is that of both. A transfer offered
in the first cycle after a reset ends is accepted when its ready rises, and is
processed as the first transfer after that reset.

7 Throughput
============

The engine takes 4 bytes per cycle, with s_axis_tready held at 1, while the
candidates stay under one per 4 input bytes and the confirmed candidates under
one per 320 / DFA_CONTEXTS input bytes (160 with two contexts) and
m_axis_tready stays at 1. Bursts of 40 beats at two candidates a beat,
followed by clean beats, are absorbed without backpressure. Above these rates
the engine applies backpressure through s_axis_tready. The workload run
measures bytes accepted over the cycles from the first to the last accepted
beat, inclusive, on records whose length is a multiple of 4 bytes, and the
figure must be at least 4.0.

8 Concurrent requests
=====================

Where requests can meet on one address or resource, the outcome is as listed
below.

==========================================  ======================================
Requests that meet                          Outcome
==========================================  ======================================
Commit or BIST start, ENABLE = 1            SLVERR, nothing changes
Commit or BIST start, DRAINED = 0           SLVERR, nothing changes (an open
                                            record keeps DRAINED at 0)
Commit or BIST start while BIST runs        SLVERR, nothing changes
Commit or BIST start, CORE_RESET = 1        SLVERR, nothing changes
Any write while a commit runs               Accepted after the commit's response
CTRL write while BIST runs                  SLVERR, CTRL unchanged
Read while a commit or BIST runs            Served with the current values
Read and write of one register, one edge    The read returns the old value
AW before W, W before AW, or together       One write with the same effect
Both lanes confirm in one cycle             Both jobs run, record order free
Two contexts finish in one cycle            Both records sent, order free
Two contexts read one history bank          Served in turn, no visible effect
History write and read of one word          The read waits a cycle, no visible
                                            effect
Records from different contexts             Order free, each record once
Beat with an illegal tkeep                  Matches of its record undefined,
                                            later records as specified
Last beat with tkeep 0001, 0011 or 0111     Record ends after the kept bytes
CTRL write clearing ENABLE mid-record       Record completes, then ingress stops
Control reset mid-record                    Record completes, then ingress stops
Core reset mid-record                       Record cut, the next beat opens a
                                            new record at offset 0
Core reset during a commit                  SLVERR, rows of the range undefined
Core reset during a BIST start              SLVERR, TABLES_VALID cleared, HASH,
                                            LIT, DFA and history undefined
Control reset during a commit               No response, rows of the range
                                            undefined
==========================================  ======================================
