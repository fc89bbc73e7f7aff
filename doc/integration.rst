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
route on M1 to M7, and the supply mesh runs up to M9. Release 2.0 is a new
layout on the outline and signal pins of release 1.4, and these notes
describe its current build, R027. The hand-off views are built by ``make
views`` into build/views and hold the files listed below. The LEF abstract
and the three Liberty views of R027 are committed in views/. Release 1.4's
LEF is kept in views/release_1.4, and ``make lef-match`` holds the new LEF
to its outline and to every pin's name, layer, shape and place. R027's LEF
is identical to it. Release 1.4's own views are kept at its commit 6fba40c.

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
registers. The figures below are of R027's routed layout in the functional
mode. The mean is that of the rising-edge registers, macros and clock gates
left out, read by OpenSTA one corner at a time on the sign-off's extracted
parasitics, and is the reference of the port budgets in section 4. Minimum
and maximum are the Liberty views' clock tree paths at the smallest input
slew. Like every timing figure of the block, they rest on the kit's
typical-only SRAM views and are estimates.

=========  ======  =============  ================  ================
Clock      Corner  Mean (ps)      Minimum (ps)      Maximum (ps)
=========  ======  =============  ================  ================
core_clk   SS      420.8          290.6             550.7
core_clk   FF      226.6          156.5             288.5
ctl_clk    SS      450.7          331.2             460.3
ctl_clk    FF      242.9          180.3             246.2
=========  ======  =============  ================  ================

At TT the means are 296.5 ps (core_clk) and 318.3 ps (ctl_clk). In shift mode
the mean arrival of scan_clk at SS is 421.3 ps. The mean is taken midway
between the early and late arrival with the 5% derates, and it includes the
input driving cell of the constraints (BUFx4_ASAP7_75t_L) at the clock pin,
which the Liberty views leave out (section 1). Without that cell the means at
SS are 393.3 ps (core_clk) and 445.2 ps (ctl_clk).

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

The Liberty views of R027 give the arcs below at the block's pins, in ps,
with an ideal input slew and no load beyond the pin. Setup is the latest arrival
after the clock edge at the block's clock pin and hold the earliest, and the
output figures are the clock-to-output times, the block's insertion delay
included.

=====================  ===============  ======  ======  ======
Arc                    Check            SS      TT      FF
=====================  ===============  ======  ======  ======
s_axis_tvalid          Setup, latest    996.5   1006.3  1007.4
s_axis_tvalid          Hold, earliest   287.3   209.1   161.9
m_axis_tready          Setup, latest    1011.4  1010.6  1006.4
m_axis_tready          Hold, earliest   268.9   187.1   138.6
s_axil_awvalid         Setup, latest    1752.1  1860.4  1909.3
s_axil_awvalid         Hold, earliest   251.4   184.7   145.6
s_axis_tready          Output, late     702.8   493.1   371.8
s_axis_tready          Output, early    607.5   433.8   333.1
m_axis_tvalid          Output, late     592.3   417.8   319.0
m_axis_tvalid          Output, early    513.3   357.2   266.5
s_axil_rdata[0]        Output, late     613.9   420.4   311.6
s_axil_rdata[0]        Output, early    582.4   402.0   299.8
=====================  ===============  ======  ======  ======

The setup and hold figures hold the block's own 5% derates on cells and
nets (10% on the macros), while the clock-to-output figures and the clock
tree paths come out the same with and without them (R027 at SS). No clock
uncertainty is in the arcs. The 30 ps of setup uncertainty is counted only
in the minimum period of each clock pin, 947.2 ps for core_clk and 854.1 ps
for ctl_clk at SS. The chip therefore applies its uncertainty to the block's
arcs, and no further derate.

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

Every functional flop but the four reset synchronizer stages is a scan flop
(SDFHx1) in one of 18 chains, with core_clk and ctl_clk flops on separate
chains. The spare flops of section 10 are on no chain. The chains were
stitched after the clock tree, leaf clock net by leaf net, and where a chain
moves to a leaf net that the clock reaches later, a lock-up latch
(scan_lockup_N, DLLx1 or DLLx2, 191 in all on R027) on the launching clock
passes the bit on the low phase. A latch adds no shift cycle. Each flop's
inverted output drives the next scan input, so a bit is inverted once per
flop, and a bit leaves a chain of length L inverted when L is odd. The
chains of R027 are given below, and their order is written by the layout to
build/layout/scan_chains_cts.txt.

========  ======  ==============================================
Clock     Length  Chains, each from scan_in[k] to scan_out[k]
========  ======  ==============================================
core_clk  759     0, 1, 3, 5, 6, 8, 11, 12, 14, 16
core_clk  760     2, 4, 7, 9, 13, 15, 17
ctl_clk   246     10
========  ======  ==============================================

The chains hold 13,156 of the 13,160 functional flops of R027 (99.97%). The
four left off are the two stages of each reset synchronizer, which a chain
must not join, since a scan bit shifted into a first stage would be a
crossing that the synchronizer cannot guard. STATUS[6] BACKPRESSURE is an
ordinary scan flop on core_clk chain 9 (section 12). A load takes 760 shift
cycles (7.60 us at 10 ns). During shift each of the 856 clock gates (4
region, 34 root and 818 leaf gates) passes the clock on its test enable, and
the macros are held disabled. A pattern is shifted through every chain of
the routed netlist by ``make check-scan-final``.

9.2 Stuck-at patterns
---------------------

A stuck-at pattern set for the routed netlist is made by ``make atpg``. Each
pattern is loaded through the chains in shift mode and captured by one pulse
of core_clk and ctl_clk together, with scan_en low, test_mode high and both
resets inactive, and it is unloaded while the next pattern is loaded. The
macros' read data is taken as unknown, so the patterns neither write nor
read the macros, which the memory BIST covers. The faults are stuck-at 0 and
1 on every signal pin of the kit cells, without the macro pins and the
block's ports. The classes and coverage of the set made for R027's routed
netlist are given below, in faults before and after equivalence collapsing.

=========================================================  =======  =========
Class                                                      Faults   Collapsed
=========================================================  =======  =========
Detected by the capture patterns                           215,657  123,303
Detected by the chain flush (scan path and scan clocks)     86,907   85,657
Scan enable at its capture value, detected by implication   14,514   13,830
Undetectable: tied in test mode, redundant, blocked,        25,158   24,775
unused
No test with macro read data unknown, or seen only at       21,179   12,021
macros or unscanned flops
Not detected (clock pins off the chains, search aborted)     5,681    3,645
Total                                                      369,096  263,231
=========================================================  =======  =========

The coverage figures are given below. Test coverage leaves the undetectable
faults out, and the capture figure leaves out, besides, the faults detected
by the flush and by implication, which no capture pattern simulates.

=================================  ===========  =========
Coverage                           Faults       Collapsed
=================================  ===========  =========
Fault coverage                     85.91%       84.64%
Test coverage                      92.19%       93.43%
Capture test coverage              88.92%       88.73%
=================================  ===========  =========

The set holds 3,169 patterns after compaction, from 8,192 random patterns
and a search on the faults left, or about 2.41 million shift cycles
(24.1 ms at 10 ns). The pattern program writes them to
build/atpg/patterns.txt, in the project's own text format, with load and
unload values by chain position and X on every unload bit that is not to be
compared. ``make atpg-validate`` simulates 8 patterns spread over the set on
the routed netlist with the kit's cell models and compares every known
unload bit, 105,488 on R027, all as expected. ``make atpg-inject`` forces 8
detected faults on their nets during the capture of their detecting pattern,
each of which must change the unload, and on R027 each did. The whole set
has not been simulated on R027. That was done only for the 2,948 patterns
that runs R008 and R010 made on the routed netlist of R007, with every known
bit as expected.

``make atpg-stil`` writes the same set as STIL (IEEE 1450-1999) to
build/atpg/jerash_spf_stuck_at.stil, a file of 91.2 MB for R027. It declares
every port of the block as a signal, and the 18 chains with their flops in
order from scan_in and the inversion of each chain. The test_setup macro
holds test_mode, both resets and scan_en at 1 for one cycle, with every
other input at 0. The load_unload procedure holds scan_en at 1 and pulses
both clock pins in each of 760 shift cycles, and the capture procedure sets
scan_en to 0, applies the inputs, strobes every output and pulses both clock
pins once. Each pattern is a load_unload call, which also unloads the
pattern before it, and a capture call, and a last load_unload unloads the
final pattern. The scan data are the values at the pins in shift order, the
inversion of the chains applied. A chain shorter than 760 flops is loaded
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
and compares every expected bit. On R027 it compared 105,488 bits in 6,849
cycles, all as expected, as many as the pattern bench compares. The whole
set has been applied from a STIL file only on the routed netlist of R007, in
run R010, where its 2,948 patterns gave 38,980,487 bits in 2,261,883 cycles,
all as expected. ``make atpg-stil-bad`` inverts one expected bit in the STIL
file, and the bench must fail on it. The file holds no CTL and no
tester-specific statements, and its edges are those of the simulation rather
than a tester's limits. The reader of the STIL bench and the writer were
made together, and no other STIL reader has read the file. The scan data of
the chains shorter than 760 flops are longer than their ScanLength, and the
ScanCells are the flat netlist's instance names, which hold dots and
brackets. A tool that reads either strictly may refuse the file.

The figures rest on a capture model without timing, so they say nothing of
transition faults. The chain flush covers the scan path, and the scan-enable
faults are credited by implication rather than simulated. The 1,024 macro
read-data bits, the 191 lock-up latch outputs and the four reset
synchronizer outputs of R027 are unknown in capture, and stuck-at 0 on the
test enables of the 856 clock gates has no capture test.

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

The block holds 16 groups of 11 spare cells (176 in all) for a later
metal-only change, placed with the rest of the layout after global placement
on a 4 x 4 grid over the core. Each group holds the cells given below, with
every input tied to the group's own TIELOx1 and every output open. The
flops' clock pins are tied low too, so they are on no tree and no scan
chain, and the logic cells are marked dont_touch. The instances are named
spare_rRcC_KIND_N, with R the row from the south and C the column from the
west.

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

The place of each group's tie cell on R027, which its cells surround, is
given below in um from the die's south-west corner. Groups whose grid point
fell on a macro were moved west or east off it, so rows 1 and 2 have two
groups close together near x = 28 um.

===========  =======  =======
Group        x        y
===========  =======  =======
spare_r0c0   20.736   26.730
spare_r0c1   45.360   26.460
spare_r0c2   96.876   27.000
spare_r0c3   131.274  27.000
spare_r1c0   26.568   75.600
spare_r1c1   29.160   76.140
spare_r1c2   81.162   76.140
spare_r1c3   131.328  75.870
spare_r2c0   26.460   125.280
spare_r2c1   29.214   124.740
spare_r2c2   81.486   125.010
spare_r2c3   131.328  125.280
spare_r3c0   21.060   174.150
spare_r3c1   45.468   174.150
spare_r3c2   96.984   174.420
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
2.0 the flag is an ordinary scan flop of the RTL on a core_clk chain (chain
9 on R027). A core reset clears it through its data input, and a control
reset through the CTRL update strobe. The abstract is that of release 1.4
(section 1), and the timing and power views change with the new layout.
