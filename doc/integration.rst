============================
Jerash-SPF Integration Notes
============================

Jerash-SPF is a flat ASAP7 block with top module ``jerash_spf``, placed eight
times in the computational-storage controller, each behind a decompressor.
It runs core_clk at 1.0 GHz and ctl_clk at 500 MHz, holds 12 SRAM macros and
is supplied from bumps over its own M9 mesh. These notes give what the chip
needs to place, connect, clock, supply and test the block. Its ports,
registers and search function are given in the Jerash-SPF Interface.

1 Block and views
=================

The die is 156.762 x 200.880 um and the core 152.442 x 196.560 um. Signals
route on M1 to M7, and the supply mesh runs up to M9. Release 1.4 is the
release 1.3 layout with a metal-only change (section 12). Its hand-off views
are built by ``make eco-build`` from the changed layout into build/eco/views,
and those of the unchanged layout by ``make views`` into build/views. Both
sets hold the files listed below. The LEF abstract and the Liberty views of
release 1.4 are committed in views/eco1, and those of release 1.3 in views/.

================================  ==================================================
File                              Content
================================  ==================================================
``jerash_spf.v``                  Routed netlist, without tap, decap and filler
                                  cells
``jerash_spf.gds``                Layout, merged with the standard cells' GDS
``jerash_spf_CORNER.spef``        Parasitics for SS, TT and FF
``jerash_spf_MODE.sdc``           Stand-alone constraints of func, bist and shift
``jerash_spf.lef``                Abstract with pins, M1 to M8 blockages and the M9
                                  supply pins
``jerash_spf_CORNER.lib``         Timing model of the functional mode at SS, TT
                                  and FF
================================  ==================================================

The three SPEF files hold one extraction with the platform's rules, since
ASAP7 ships one set of extraction rules for every corner. The mode files were
written from each mode's own constraints on the routed netlist, with the SS
and FF parasitics loaded. They name internal registers as the reference pins
of the port delays, so they are read with the routed netlist. The Liberty
views are for SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
written in a session with only its own corner loaded, from the functional
constraints without the input driving cell. That cell would otherwise be
counted into every arc from an input, the clocks' included.

2 Pins
======

Each signal pin is a stub on the die edge, 84 nm deep on M4 and M5 and 69 nm
deep on M6 and M7. The pins of each edge are given below, with their span
along the edge measured from the south-west corner of the die.

=====  ======  ===========================================  ====  ==================
Edge   Layers  Ports                                        Pins  Span (um)
=====  ======  ===========================================  ====  ==================
West   M4, M6  s_axis_tdata, tkeep, tlast, tuser, tvalid,   55    y 92.940 to 108.432
               tready
East   M4, M6  m_axis_tdata, tvalid, tlast, tready          67    y 93.324 to 111.660
North  M5, M7  s_axil (every port of the control port)      98    x 95.120 to 108.688
South  M5, M7  Clocks, resets, test_mode, scan              42    x 72.012 to 106.188
=====  ======  ===========================================  ====  ==================

The south edge carries the single pins given below, east of the 36 scan pins,
which take x 72.012 to 75.372 on M5.

==========  =====  ========
Pin         Layer  x (um)
==========  =====  ========
core_clk    M7     76.688
scan_en     M5     92.076
ctl_clk     M7     98.704
ctl_rst_n   M5     101.676
test_mode   M5     104.460
core_rst_n  M5     106.188
==========  =====  ========

The supply pins VDD and VSS are the M9 straps of the block's mesh, 1.6 um
wide on a 5.4 um pitch per net, from y 2.151 to 198.729 um.

3 Clocks
========

The block takes the clocks given below. In the functional and BIST modes
ctl_clk is core_clk divided by two, and their rising edges must be aligned at
the block's pins, because the two domains are timed together with 1.0 ns from
an edge of one to the next edge of the other.

=========  =============  ======  ==========
Clock      Pin            Period  Modes
=========  =============  ======  ==========
core_clk   core_clk       1.0 ns  func, bist
ctl_clk    ctl_clk        2.0 ns  func, bist
scan_clk   both pins      10 ns   shift
=========  =============  ======  ==========

The chip's tree must treat each clock pin as a sink with the block's
insertion delay, so that its own registers are clocked with the block's port
registers. The figures below were read on R007's routed layout with the
sign-off's extracted parasitics, in the functional mode. The mean is that of
the rising-edge registers, macros and clock gates left out, read by OpenSTA
one corner at a time, and is the reference of the port budgets in section 4.
Minimum and maximum are the Liberty views' clock tree paths at the smallest
input slew.

=========  ======  =============  ================  ================
Clock      Corner  Mean (ps)      Minimum (ps)      Maximum (ps)
=========  ======  =============  ================  ================
core_clk   SS      340.9          276.0             353.6
core_clk   FF      189.4          148.8             193.0
ctl_clk    SS      339.3          312.2             343.5
ctl_clk    FF      196.7          173.9             188.9
=========  ======  =============  ================  ================

At TT the means are 244.3 ps (core_clk) and 249.6 ps (ctl_clk). In shift mode
the mean arrival of scan_clk at SS is 345.1 ps. The mean is taken midway
between the early and late arrival with the 5% derates, so it can lie above
the Liberty maximum, which has none.

4 Port timing
=============

Every port is registered inside the block. Port delays count from the mean
clock arrival at the block's registers (section 3), and the time left inside
the block is the period less the external delay and the 30 ps of setup
uncertainty. Inputs are driven by BUFx4_ASAP7_75t_L and outputs loaded with
10 fF. The budgets are given below.

======  ==============================  ========  ===========  ========  ======
Edge    Ports                           Clock     External     Minimum   Inside
                                                  delay (ps)   (ps)      (ps)
======  ==============================  ========  ===========  ========  ======
West    s_axis inputs and tready        core_clk  400          0         570
East    m_axis outputs and tready       core_clk  500          0         470
North   s_axil inputs and outputs       ctl_clk   1,000        0         970
South   scan_in, scan_en, scan_out      core_clk  400          0         570
        at rest (func, bist)
South   scan_in, scan_en, scan_out      scan_clk  400          0         9,570
        (shift)
======  ==============================  ========  ===========  ========  ======

A minimum delay of 0 gives no hold credit outside the block. The reset pins
are asynchronous and have no port budget. Each path from a reset pin is
bounded instead by one period of its domain in the functional and BIST modes
(1,000 ps for core_rst_n, 2,000 ps for ctl_rst_n) and by 5,000 ps in shift
mode. test_mode is static.

The Liberty views of R007 give the arcs below at the block's pins, in ps,
with an ideal input slew and no load beyond the pin. Setup is the latest arrival
after the clock edge at the block's clock pin and hold the earliest, and the
output figures are the clock-to-output times, the block's insertion delay
included.

=====================  ===============  ======  ======  ======
Arc                    Check            SS      TT      FF
=====================  ===============  ======  ======  ======
s_axis_tvalid          Setup, latest    939.9   960.7   967.0
s_axis_tvalid          Hold, earliest   235.4   167.9   130.0
m_axis_tready          Setup, latest    988.3   994.4   996.2
m_axis_tready          Hold, earliest   229.6   165.9   127.8
s_axil_awvalid         Setup, latest    2023.7  2029.5  2028.3
s_axil_awvalid         Hold, earliest   196.7   149.4   120.2
s_axis_tready          Output, late     637.8   440.9   328.4
s_axis_tready          Output, early    547.1   386.7   293.3
m_axis_tvalid          Output, late     506.2   354.0   267.0
m_axis_tvalid          Output, early    443.4   315.9   242.0
s_axil_rdata[0]        Output, late     483.3   340.0   257.8
s_axil_rdata[0]        Output, early    451.0   321.8   245.8
=====================  ===============  ======  ======  ======

The setup and hold figures hold the block's own 5% derates on cells and
nets (10% on the macros), while the clock-to-output figures were seen to
come out the same with and without them. No clock uncertainty is in the
views. The chip therefore applies its uncertainty to the block's arcs, and
no further derate.

5 Resets
========

Each domain has its own active-low reset pin, which passes through a
two-flop synchronizer of that domain for assertion and release. The chip
resets a domain as follows:

* keep test_mode at 0 and the domain's clock running,
* drive the reset pin low for at least 4 cycles of the domain's clock,
* release it at any time, since the synchronizer takes the pin
  asynchronously.

The domain's reset begins at the second edge of its clock after the pin
falls and ends at the second edge after the pin rises. While a domain is in
reset, every ready and valid output of that domain is 0. The two resets are
independent and may be applied in either order or together.

After power-up both domains are reset. Once STATUS.CORE_RESET reads 0, the
tables are loaded through the control port, and CTRL is then written with
ENABLE and TABLES_VALID set. A core reset alone clears the work in flight,
the counters and the BIST status, and keeps the tables, so traffic resumes
without a reload. A control reset alone clears the registers, CTRL included,
so ingress stops at the next record end until software sets CTRL again. The
effects of each reset are given in the Jerash-SPF Interface, section 6.

In test_mode the raw reset pins replace the synchronizer outputs and act at
once, so the tester holds them steady during shift.

6 Modes
=======

Three modes are timed. The pin settings and the control port actions that
enter each of them are given below.

======  =========  =======  ============================  =========================
Mode    test_mode  scan_en  Clock pins                    Entry
======  =========  =======  ============================  =========================
func    0          0        core_clk 1.0 ns, ctl_clk      Resets released, tables
                            2.0 ns, rising edges aligned  loaded, CTRL = 3
bist    0          0        As in func                    CTRL.ENABLE = 0, then
                                                          BIST_START = 1 once
                                                          STATUS.DRAINED = 1
shift   1          free     scan_clk 10 ns on both pins   Set from the tester
======  =========  =======  ============================  =========================

The BIST mode lasts from the accepted start to STATUS.BIST_DONE = 1, and the
block then returns to the functional mode with TABLES_VALID cleared. The
tables must then be reloaded, since the march overwrites the macros. The
shift mode file leaves scan_en free with its 400 ps budget, so it times the
shift paths, the scan enable tree and the capture cycle of a scan test
(scan_en 0 with test_mode 1) at scan_clk.

7 Supplies and bumps
====================

The block has one supply, VDD, and ground VSS, with the corner voltages of
the ASAP7 libraries (0.63 V at SS, 0.70 V at TT and 0.77 V at FF). The mesh
runs from the M1 and M2 rails through M5, M6 and M7 straps to M8 and M9
straps of 1.6 um on a 5.4 um pitch, and the macros' M4 supply pins are joined
by M5 and M6 straps. The bumps sit on a 50 um grid at (25 + 50 i, 25 + 50 j)
um from the die origin, VDD where i + j is even, with 20 um landing pads on
the M9 straps of their own net. The 12 sites are given below.

======  =========  =========  ==========
y (um)  x = 25 um  x = 75 um  x = 125 um
======  =========  =========  ==========
175     VSS        VDD        VSS
125     VDD        VSS        VDD
75      VSS        VDD        VSS
25      VDD        VSS        VDD
======  =========  =========  ==========

Each pad covers four M9 straps of its net. The static drop limit is 3% per
rail at 1.25 times full-load power, which is 2.4% (16.8 mV per rail) at the
full-load workload, and the block holds the whole of it with bumps over the
block. The macros alone draw 46 mW at full enable, 66 mA per rail or 11 mA
per bump, as an estimate from their typical-only views. A chip that feeds
the block another way must keep within the same drop.

8 Power
=======

The power figures of the block at full load, partial load and idle are given
in the Jerash-SPF Power.

9 Test
======

9.1 Scan
--------

Every functional flop is a scan flop (SDFHx1) in one of 18 chains, with
core_clk and ctl_clk flops on separate chains. The four reset synchronizer
flops, the STATUS.BACKPRESSURE flop of release 1.4 (section 12) and the
other spare flops of section 10 are the only flops outside the chains. The chains were stitched after the clock tree, leaf clock net by
leaf net, and where a chain moves to a leaf net that the clock reaches later,
a lock-up latch (DLLx1, scan_lockup_N, 132 in all on R007) on the launching clock
passes the bit on the low phase. A latch adds no shift cycle. Each flop's
inverted output drives the next scan input, so a bit is inverted once per
flop, and a bit leaves a chain of length L inverted when L is odd. The
chains are given below, and their order is written by the layout to
build/layout/scan_chains_cts.txt.

========  ======  ==============================================
Clock     Length  Chains, each from scan_in[k] to scan_out[k]
========  ======  ==============================================
core_clk  765     0, 2, 4, 6, 8, 11, 13, 15
core_clk  766     1, 3, 5, 7, 9, 12, 14, 16, 17
ctl_clk   246     10
========  ======  ==============================================

The chains hold 13,260 of the 13,264 functional flops of release 1.3
(99.97%), and of the 13,265 of release 1.4 (99.96%). The four left off in
both are the two stages of each reset synchronizer, which a chain must not
join, since a scan bit shifted into a first stage would be a crossing that
the synchronizer cannot guard. Release 1.4 adds the STATUS.BACKPRESSURE flop,
a spare flop that has no scan input. A load takes 766 shift cycles (7.66 us
at 10 ns). During shift every clock gate passes the clock on its test enable
and the macros are held disabled. A pattern is shifted through every chain
of the routed netlist by ``make check-scan-final``.

9.2 Stuck-at patterns
---------------------

A stuck-at pattern set for the routed netlist is made by ``make atpg``. Each
pattern is loaded through the chains in shift mode and captured by one pulse
of core_clk and ctl_clk together, with scan_en low, test_mode high and both
resets inactive, and it is unloaded while the next pattern is loaded. The
macros' read data is taken as unknown, so the patterns neither write nor
read the macros, which the memory BIST covers. The faults are stuck-at 0 and
1 on every signal pin of the kit cells, without the macro pins and the
block's ports. The classes and coverage below are from runs R008 and R010,
which gave the same set on the routed netlist of R007, in faults before and
after equivalence collapsing.

=========================================================  =======  =========
Class                                                      Faults   Collapsed
=========================================================  =======  =========
Detected by the capture patterns                           216,911  124,865
Detected by the chain flush (scan path and scan clocks)     88,676   87,084
Scan enable at its capture value, detected by implication   14,288   13,752
Undetectable: tied in test mode, redundant, blocked,        25,730   25,121
unused
No test with macro read data unknown, or seen only at       21,161   12,062
macros or unscanned flops
Not detected (clock pins off the chains, search aborted)     4,058    2,707
Total                                                      370,824  265,591
=========================================================  =======  =========

The coverage figures are given below. Test coverage leaves the undetectable
faults out, and the capture figure leaves out, besides, the faults detected
by the flush and by implication, which no capture pattern simulates.

=================================  ===========  =========
Coverage                           Faults       Collapsed
=================================  ===========  =========
Fault coverage                     86.26%       84.98%
Test coverage                      92.69%       93.86%
Capture test coverage              89.58%       89.42%
=================================  ===========  =========

The set holds 2,948 patterns after compaction, from 8,192 random patterns
and a search on the faults left, or about 2.26 million shift cycles
(22.6 ms at 10 ns). The pattern program writes them to
build/atpg/patterns.txt, in the project's own text format, with load and
unload values by chain position and X on every unload bit that is not to be
compared. ``make atpg-validate`` simulates 8 patterns spread over the set on
the routed netlist with the kit's cell models and compares every known
unload bit, and ``make atpg-inject`` forces 8 detected faults on their nets
during the capture of their detecting pattern, each of which must change the
unload. All 2,948 patterns were also simulated once in the same way, with
every known bit as expected.

``make atpg-stil`` writes the same set as STIL (IEEE 1450-1999) to
build/atpg/jerash_spf_stuck_at.stil, a file of 85.5 MB. It declares every
port of the block as a signal, and the 18 chains with their flops in order
from scan_in and the inversion of each chain. The test_setup macro holds
test_mode, both resets and scan_en at 1 for one cycle, with every other
input at 0. The load_unload procedure holds scan_en at 1 and pulses both
clock pins in each of 766 shift cycles, and the capture procedure sets
scan_en to 0, applies the inputs, strobes every output and pulses both clock
pins once. Each pattern is a load_unload call, which also unloads the
pattern before it, and a capture call, and a last load_unload unloads the
final pattern. The scan data are the values at the pins in shift order, the
inversion of the chains applied. A chain shorter than 766 flops is loaded
with padding bits of 0 first, and its unload data end in X.

The shift and capture waveform tables have a period of 10 ns and the edges
below. The capture cycle is as slow as the shift, since the patterns target
stuck-at faults only.

=================  =========  ==================================
Signals            Time (ns)  Event
=================  =========  ==================================
Inputs             0          Driven to 0 or 1
Outputs            4          Strobed for L or H, none for X
core_clk, ctl_clk  5          Rise of the pulse
core_clk, ctl_clk  9          Fall of the pulse
=================  =========  ==================================

The STIL bench of ``make atpg-stil-validate`` takes the patterns from the
STIL file alone and expands test_setup and the procedures into cycles. The
STIL bench applies 8 patterns read from the STIL file to the routed netlist
and compares every expected bit. In run R010, on the routed netlist of R007,
it compared 105,476 bits in 6,903 cycles, all as expected, as many as the
pattern bench compares. All 2,948 patterns were also applied once from the
STIL file to the same netlist, 38,980,487 bits in 2,261,883 cycles, all as
expected.
``make atpg-stil-bad`` inverts one expected bit in the STIL file, and the
bench must fail on it. The file holds no CTL and no tester-specific
statements, and its edges are those of the simulation rather than a
tester's limits. The reader of the STIL bench and the writer were made
together, and no other STIL reader has read the file. The scan data of the
chains shorter than 766 flops are longer than their ScanLength, and the
ScanCells are the flat netlist's instance names, which hold dots and
brackets. A tool that reads either strictly may refuse the file.

The figures rest on a capture model without timing, so they say nothing of
transition faults. The chain flush covers the scan path, and the scan-enable
faults are credited by implication rather than simulated. The 1,024 macro
read-data bits, the 132 lock-up latch outputs and the four reset
synchronizer outputs are unknown in capture, and stuck-at 0 on the test
enables of the 839 clock gates has no capture test.

9.3 Memory BIST
---------------

The memory BIST tests all 12 macros at once with a March C- sequence and is
run through the control port, as given in section 6. A run takes 2,568
core_clk cycles (2.57 us) from the ctl_clk edge that completes the later of
the AW and W handshakes of the start write to the edge that sets BIST_DONE,
and BIST_RESULT then holds one fail bit per macro. The registers, the
sequence and the result bits are given in the Jerash-SPF Interface,
section 5.5.

10 Spare cells
==============

The block holds 16 groups of spare cells for a later metal-only change,
placed with the rest of the layout after global placement on a 4 x 4 grid
over the core. Each group holds the cells given below, with every input tied
to the group's own TIELOx1 and every output open. The flops' clock pins are
tied low too, so they are on no tree and no scan chain, and the logic cells
are marked dont_touch. The instances are named spare_rRcC_KIND_N, with R
the row from the south and C the column from the west.

======  ====================  =====
Kind    Cell                  Count
======  ====================  =====
dff     DFFHQNx1_ASAP7_75t_R  2
nand2   NAND2xp5_ASAP7_75t_R  2
nor2    NOR2xp33_ASAP7_75t_R  2
inv     INVx2_ASAP7_75t_R     2
buf     BUFx2_ASAP7_75t_R     2
tie     TIELOx1_ASAP7_75t_R   1
======  ====================  =====

The place of each group's tie cell, which its cells surround, is given below
in um from the die's south-west corner. Groups whose grid point fell on a
macro were moved west or east off it, so rows 1 and 2 have two groups close
together near x = 28 um.

===========  =======  =======
Group        x        y
===========  =======  =======
spare_r0c0   20.628   26.730
spare_r0c1   45.468   26.730
spare_r0c2   96.930   27.000
spare_r0c3   131.328  27.000
spare_r1c0   26.352   75.870
spare_r1c1   29.430   75.600
spare_r1c2   81.756   76.140
spare_r1c3   131.544  76.140
spare_r2c0   26.406   125.280
spare_r2c1   29.268   125.010
spare_r2c2   81.702   125.280
spare_r2c3   131.382  125.010
spare_r3c0   21.060   174.150
spare_r3c1   45.468   174.150
spare_r3c2   97.200   174.420
spare_r3c3   131.328  174.420
===========  =======  =======

11 What the views leave out
===========================

The views do not carry the items listed below:

* The three SPEF files hold one extraction, because ASAP7 has no separate
  RC corners, and their couplings are lumped to ground.
* The Liberty views hold the functional mode only. The BIST and shift modes
  are timed flat, from their mode files with the netlist and SPEF. scan_en
  and test_mode are held at 0 in the functional mode, so they have no arcs.
* Figures that pass through the macros rest on the macros' typical-only
  views and are estimates.
* The Liberty views hold no power, leakage or noise data, and the LEF no
  antenna data.
* The GDS holds no layout for the macros, whose kit views are empty.
* The mode files keep the constraints but not the written reasons of the
  mode's own files for their exceptions.
* The netlist holds no tap, decap or filler cells and no supply connections.

12 STATUS[6] BACKPRESSURE
=========================

Release 1.4 added STATUS[6] BACKPRESSURE (Jerash-SPF Interface, section 5.7)
by a metal-only change, on a spare flop that no chain reached. From release
2.0 the flag is an ordinary scan flop of the RTL on a core_clk chain: a core
reset clears it through its data input, and a control reset through the
CTRL update strobe. The abstract is unchanged: the outline and every signal
pin's layer, shape and place are those of release 1.4, and ``make
lef-match`` compares the new LEF with release 1.4's, kept in
views/release_1.4. The timing and power views change with the new layout.
