==============================================================
R026 and R027 BIST start cut by a core reset, shift mode timed
==============================================================

1 Changes
=========

Two faults of release 2.0's RTL and constraints went into one new layout.

A BIST start that the core took at the edge of a core reset left the tables
marked valid. The BIST unit begins its march at the edge at which it takes
the request, two core cycles before the control side can see the
acknowledge, and the core reset clears the acknowledge. The control unit
ended the waiting start with SLVERR and kept TABLES_VALID, so HASH row 0,
already written with zeros by the march's first step, was searched as
valid. The control unit now clears TABLES_VALID whenever a start ends by a
core reset as well as on an acknowledge (commit 1e1498a), which is the
outcome given in the Jerash-SPF Interface, section 5.5. The resets run of the
testbench offers a BIST start and begins a core reset at each core edge from
its acceptance to its response, then sends a record that reads every HASH
row. On the earlier RTL it fails with

::

  BENCH FAIL resets: ... left CTRL.TABLES_VALID at 1 after 8 writes

and on the new RTL it gives SLVERR with TABLES_VALID 1 and no write for a
reset at the first two edges, SLVERR with TABLES_VALID 0 at edges 2 to 5 and
OKAY with TABLES_VALID 0 at edge 6.

The shift mode held scan_en at 1 by case analysis, and the timer passes no
clock edge through a clock gate whose test enable is held at 1, so shift
mode timed the 96 ungated flops only, and scan_en's own paths were timed in
no mode. scan_en is now free in the shift mode file with its 400 ps input
budget (commit 34f21da), and the mode file handed to chip integration is
written from it.

2 R026
======

R026 is the layout of commit 1008284, which adds the confirm unit to the
units whose root gates are aimed at the register mean and sizes leaf gates
by their slew. Its sign-off with ``--only`` passed slack (54 of 54 items,
shift mode included) and constrained (26 of 26 items), and failed the clock
check in a new way:

* the ingress skid registers behind a free-trunk clock gate with a tree of
  its own came 73 ps after the core_clk mean at SS;
* the first and last flops of several scan chains in other units came up to
  69 ps ahead of the mean, since the scan ports make them port registers;
* the last delay buffer behind the expander's root gate, a BUFx4 driving
  twelve clock gates and five registers, gave 92 ps of slew at TT.

The leaf gates could not grow within R026's list, since synthesis gives
them ICGx5.

3 R027
======

R027 is the layout of commit 6c399ca, described in the Jerash-SPF
Specification, section 4.2. After the scan chains are stitched again, every
clock gate and clock buffer whose slew at its loads exceeds 80 ps at SS is
sized up, and the 335 registers that a data or scan port reaches through
logic are grouped by clock net and brought within 20 ps of their clock's
mean by the flow's estimate, early groups by delay buffers and late ones by
moving up a level. The clock stage's log gives

::

  cts: 10 clock drivers sized up
  cts: 335 port registers
  cts: port pass 0, worst group 109.9 ps from the mean, 19 groups changed
  cts: port pass 5, worst group 24.5 ps from the mean, 3 groups changed
  cts: warning, u_back.g_context\[1\].u_context.clockgate$_25 (ICGx8DC_ASAP7_75t_R) at 106.5 ps has no larger size

The port passes do not settle: from pass 2 on, three single registers of the
candidate queue and the confirm unit move down by a buffer and back up a
level in turn, each about 24 ps from the mean, and the sixth pass ends the
loop. The gate of DFA context 1 named in the warning drives a tree of the
builder, whose buffers keep its registers' slew within the limit.

The layout was rebuilt from the committed files on commit 372e6df in the
project's build folder, with the same cell count and area as the first
build of commit 6c399ca, and its LEF equals release 1.4's.

4 Results
=========

The figures of R027 against R025 and release 1.4 are given below, power in
mW at TT from the locked testbench's windows (make figures-power).

==============================  ===========  ===========  ===========
Figure                          Release 1.4  R025         R027
==============================  ===========  ===========  ===========
Full load                       15.89        14.05        13.83
Partial load                    5.85         4.99         4.92
Partial, share of full          36.8%        35.5%        35.6%
Idle                            1.14         n/a          0.833
Idle, share of full             7.2%         n/a          6.0%
core_clk port skew at SS        n/a          76.0 ps      40.2 ps
Clock slew at TT, worst pin     n/a          62.3 ps      52.6 ps
Worst setup slack, func at SS   +96.5 ps     n/a          +58.9 ps
Worst hold slack                +8.5 ps      n/a          +9.9 ps
Cells (flow count)              39,831       39,856       39,656
Standard-cell area (um2)        7,971        7,918        7,894
==============================  ===========  ===========  ===========

5 Verdict
=========

``make signoff SIGNOFF_ARGS=--record`` on commit 372e6df built the layout,
its views and power figures from the committed files, and the whole
sign-off ended with

::

  PASS  slack        54 of 54 items passed, 224 s
  PASS  constrained  26 of 26 items passed, 604 s
  PASS  clocks       21 of 21 items passed, 604 s
  PASS  faults       23 of 23 items passed, 938 s
  SIGNOFF PASS jerash_spf: 30 passed; not applicable: frozen, antenna, levels, record

(runs/r027_signoff_report.txt). The record wrote 23 figures to
runs/signoff.csv. In shift mode the worst hold is +31.1 ps at SS and
+9.9 ps at FF, the worst setup 4.1 ns, and no endpoint is unconstrained,
so every chain through every clock gate and scan_en's paths are timed at
scan_clk. The clock check reads the core_clk port registers 40.2 ps from
the mean at SS (at most 50) and the ctl_clk ones 15.4 ps (at most 100),
and the worst clock pin 52.6 ps of slew at TT (at most 60).

The first record run on 39dce5a had failed only the fault
figures_units_unnamed_cells, since the unit figure counted neither the port
delay buffers nor three tie copies of placement repair; commit 372e6df
counts them.

6 Own checks and figures
========================

After the sign-off, make signoff ran the own checks and figures on the
routed layout, which passed (make exit 0): control outputs known after
reset, no macro enable in 8,000 idle cycles, BIST pass with stuck bits in
HASH2, LIT1, HIST3 and DFA1 caught, a shift through all 18 chains (13,156
flops, longest 760), and a new stuck-at pattern set of 3,169 patterns with
92.19% test coverage, 8 of them simulated on the routed netlist from the
pattern file and the STIL file. The figures give 98.6% of flops gated,
0.37% SLVT cells, 1,890 hold buffers and a core_clk register mean of
421.5 ps at SS against 250 ps asked.

The macro clock aim, the register mean less 25 ps, is missed by two
groups: the latest HASH table is clocked at 404.2 ps and the latest LIT
replica at 414.7 ps at SS, against 396.5 ps; the history banks (396.6 ps)
and the DFA tables (393.5 ps) meet it. Full-load power of 13.83 mW still
misses the 13.5 mW asked.
