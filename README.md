# Jerash-SPF

Jerash-SPF is a hashed multi-literal search prefilter with literal confirm and
DFA verifier, one of eight search engines of a computational-storage
controller. It takes a decompressed byte stream at 4 bytes per core_clk cycle
over AXI4-Stream, clears most byte positions with a lookup in four replicated
256 x 64 hash tables, confirms the remaining candidates against exact literals
in two lanes, and replays up to 64 bytes of history through a DFA for each
confirmed literal. Matches leave as 64-bit records over AXI4-Stream, and the
tables are loaded over AXI4-Lite. The block is built in ASAP7 at 1.0 GHz with
12 SRAM macros and two DFA contexts. Release 2.0 is a new layout on the
release 1.4 outline and pins, with a clock distribution designed for power
and STATUS[6] BACKPRESSURE, which tells software whether the engine refused
a beat while enabled, in the RTL.

![Placed units and macros of the routed layout](doc/layout.png)

The picture shows each unit's cells in the colour of its legend and the
macros hatched: hash tables at the west edge, literal stores north and south
of them, history banks at the centre and DFA tables at the east corners. It is
drawn by `make picture` (flow/picture.py) from the final DEF, and
[doc/clock_tree.png](doc/clock_tree.png) shows every clock net from its driver
to its sinks (`make clock-picture`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
search function are in [doc/interface.rst](doc/interface.rst), the reviews are
in [doc/design_review.rst](doc/design_review.rst), the power report is
[doc/power.rst](doc/power.rst) and the notes for chip integration are
[doc/integration.rst](doc/integration.rst). Releases 2.0, 1.4, 1.3, 1.2, 1.1 and 1.0 are
described in [doc/release_notes.rst](doc/release_notes.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

Release 2.0 is a new layout of the block on the outline and signal pins of
release 1.4, whose LEF it equals (`make lef-match`). Four region clock gates
at the core_clk entry stop their regions' trunks at idle, the 34 root gates
stand beside the registers they gate, each fed by its region's trunk, taps
and branch buffers, and the 820 leaf gates drive their registers with no
buffer below them (Jerash-SPF Specification, section 4). STATUS[6]
BACKPRESSURE is now an ordinary scan flop of the RTL (section 12), and four
RTL changes stop registers clocked without new data
([runs/r013_rtl_power.rst](runs/r013_rtl_power.rst)). The clock network
power of release 1.4 was taken apart first
([runs/r012_clock_baseline.rst](runs/r012_clock_baseline.rst)), and seven
layouts decided the structure
([runs/r014_clock_trials.rst](runs/r014_clock_trials.rst)). The clocking plan and
the RTL changes were reviewed before the first layout (Jerash-SPF Design
Review, section 7). Run R022 ([runs/r022_release.rst](runs/r022_release.rst))
built the layout in the project's build folder and ran the whole sign-off,
whose verdict follows.

Release 2.0 is not signed off yet. Three whole sign-off runs of its layout
failed the sign-off's clock check, each by less than the one before
(runs/r022_release.rst). R022, on commit 9e8adec, failed it on core_clk port
skew at SS (the ingress skid's port registers 72 ps ahead of the mean) and
on five of the 22 faults; three of those faults were taken up on commit
7a6fe50 (the counter fault's patch, the unit figure on the new clock cells,
and the root gate check, which now counts a gate whose enable is high at
idle as open), and two pattern faults were not judged, since their runs
were stopped from outside. R025, on commit 78760f3, aims the gates of the
units with port registers at the registers' mean and passed 22 checks,
among them slack, power, ir, drc, lvs, equiv, gatesim and routing, but
failed the clock check on seven port registers of the confirm unit, 76 ps
ahead of the mean at SS against 50 ps allowed, and on ten clock pins of DFA
context 1 at 62 ps of slew at TT against 60 ps. Its verdict was SIGNOFF
FAIL with 28 checks passed; 21 of its 22 faults were caught, and
atpg_stil_flipped_bit was not, since the STIL bit that it flips no longer
fails the pattern bench on R025's pattern set
(runs/r025_signoff_report.txt). The next layout adds the confirm
unit to those whose gates are aimed at the mean and gives a tree to the gate
of context 1's class_select registers. Release 1.4 remains the released
layout.

The layout of each release is given below.

| Release | Commit | Layout | Sign-off run |
|---|---|---|---|
| 2.0 (not released) | 78760f3 | R025's layout, region clock plan; sign-off fails the clock check | R025 |
| 1.4 | 6fba40c | R007's layout with the metal-only change of R011, configuration jerash_spf-eco1 | R011 |
| 1.3 | 231cb04 | R007's layout, configuration jerash_spf | R010 |
| 1.2 | 58a27b9 | R007's layout | R008 |
| 1.1 | ceafb96 | R007's layout | R007 |
| 1.0 | 83c2684 | R006's layout | R006 |

The RTL is not frozen again yet; it will be at the commit of the release
run of 2.0.

These items stay open or are estimates:

* Release 2.0's layout fails the sign-off's clock check (R025: port skew at
  SS by 26 ps on seven registers, clock slew at TT by 2.3 ps on ten pins),
  and the fault atpg_stil_flipped_bit needs a bit that R025's pattern set
  checks (section above).
* Full load is 14.05 mW on R025 (14.03 mW on R022) against 13.5 mW asked.
  R021, whose gates drove their loads directly, drew 13.42 mW but failed
  the clock slew limit; the gate trees that R022 added for that limit took
  the clock network from 4.55 to 5.30 mW. Smaller root buffers and fewer
  trees (R023) gave 13.97 mW, so the cost lies in the trees' levels.
* core_clk's register mean at SS is about 397 ps against 250 ps asked and
  341 ps in release 1.4. Three gate levels and a trunk of up to 190 um from
  the south pin stand between the pin and every gated register
  (Specification, section 4.3). Root gate copies beside their clusters
  reached 336 ps (R015), but raised partial load over its limit (R015,
  R018, R019). The target is listed in tb/pending.
* The worst setup slack and the macro clock pins against their aim were not
  read on R022 with the sign-off's parasitics; on R020, the same clock stage
  but for the free trunks and the gate trees, the worst setup slack was
  +24.6 ps against +50 ps asked, and the latest macro of each group was
  clocked at 406 to 413 ps at SS, while the register mean was not read
  there.
* Hold buffers rose from 947 (release 1.4) to about 2,150 (R021), since the
  free trunks and the gated registers reach their clocks at different times
  at FF.
* The stuck-at pattern set was made on R021's netlist, not R022's.
* The full-load window never uses confirm lane 1, which the locked bench
  keeps; the IR case at full enable covers that lane.
* No bench run counts past bit 16 of a counter (Design Review, C9), and the
  review's per-cycle check of region and root enables was not added (C8).
* Timing, power and IR drop rest on the kit's typical-only SRAM views and are
  estimates.
* The stuck-at pattern set treats the macros' read data, the lock-up latches
  and the reset synchronizers as unknown, and covers no transition faults.
  Its STIL file has been read only by its own bench.
* The sign-off's rtl check rests part of its compare points on random cycles
  and says that this is not a full proof.
* DRC: the sign-off's deck reads 68 of the die's 336 windows a run; on the
  release 2.0 GDS only the sign-off's own draw was read.

## Targets and results

Each target is listed with the run that measured it, for release 2.0 (R022)
beside release 1.4 (R011). Timing, power and IR drop rest on the kit's
typical-only SRAM views, so they are estimates. Power is standard-cell power
at TT from the routed netlist's traced windows of the locked testbench (the
same stimulus as release 1.4's), setup and hold are the sign-off's with its
own parasitics, and the register mean is taken by the clock-tree figures on
those parasitics.

The targets of release 2.0 are given below.

| Target | Limit | Release 1.4 | Release 2.0 | Measured by |
|---|---|---|---|---|
| Full-load standard-cell power at TT | <= 13.5 mW | 15.89 mW | 14.03 mW, missed (R021: 13.42 mW, failed clock slew) | own figure (make figures-power), R022 |
| Partial load, share of full load | <= 40% | 36.8% | 35.7% (5.00 of 14.03 mW) | own figure, R022 |
| Idle, share of full load | <= 15% | 7.2% | 6.3% (0.885 of 14.03 mW) | own figure, R022 |
| core_clk insertion at SS, register mean | <= 250 ps | 341 ps | 397 ps, missed (R015 with root gate copies: 336 ps) | own figure (make figures-clock-tree), R022 |
| Macro clock pins against the aim (register mean less 25 ps) | every macro at or ahead | two 13 to 15 ps late | not read on R022 | own figure (make figures-paths), R022 |
| Worst setup slack, func at SS | >= +50 ps | +96.5 ps | not read on R022; R020: +24.6 ps, missed | own figure (make figures-paths) on the sign-off's parasitics, R022 |
| Hold at SS and FF, every mode | >= 0 | +8.5 ps | >= 0 in every mode and corner (sign-off slack passes) | sign-off slack, R022 |
| Outline, pin names, layers, shapes and places | release 1.4's LEF | | equal, 264 pins | make lef-match, R022 |

The targets of the specification are given below.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup and hold, every mode (func, bist, shift) at SS and FF, 5% OCV | >= 0 | pass, 54 of 54 items | sign-off slack, R022 |
| Throughput, full-load workload | >= 4.0 bytes/cycle | 4.0 | bench, R022 |
| Static IR drop per rail at full load (3% at 1.25x) | <= 2.4% | pass (sign-off ir, 2 of 2 items) | sign-off ir, R022 |
| No SRAM enabled on an idle cycle | 0 cycles | 0 (routed netlist, 8,000 idle cycles) | own check, R022 |
| Flops behind clock gates | >= 95% | not read on R022 | own figure, R022 |
| Die area (frozen outline, locked goal) | <= 31,491 um2 | 31,490 um2 | sign-off goals, R022 |
| Placed cells (plan 48,000) | about 48,000 | 39,826 (flow count), 176 of them spare cells and their ties | layout, R022 |
| Port register skew | <= 50 ps core_clk, 100 ps ctl_clk | fail: core_clk 71.5 ps at SS (pass at TT and FF); ctl_clk pass | sign-off clocks, R022 |
| Clock slew at register pins | <= 60 ps | pass | sign-off clocks, R022 |
| DRC and LVS | no marker beyond a stock block's | pass, DRC on the sign-off's 68 windows; LVS pass | sign-off drc, lvs, R022 |
| Mutants caught, main bench alone | 85% of 30, 70% of 20 control | pass; one survivor inverts a term of the south region's demand, which the bench cannot see | sign-off mutants, R022 |
| Mutants of the STATUS[6] logic | every one caught or argued | 13 of 14 caught; 1 (BIST_BUSY dropped from the CTRL strobe) argued to change no output | own check (make mutants-backpressure) |
| Coverage | 90% lines and branches | pass, 3 of 3 items | sign-off coverage, R022 |
| Equivalence of the routed netlist with the synthesized netlist and the RTL | pass | pass (equiv 6 of 6, rtl 7 of 7, with 85 of 41,331 points on random cycles) | sign-off equiv and rtl, R022 |
| Own checks and bench catch their faults | every check | fail: 17 of 22; one stale patch, one own figure that fails on the new cell names, two pattern runs stopped from outside, and the root-gate idle fault masked by the region gate (runs/r022_release.rst) | sign-off faults, R022 |
| Root gates and region gates | open in shift and reset, closed at idle, no edge lost | pass, 38 gates | own check (make check-root-gate-rtl) |
| Scan shift through all 18 chains | pass | not run on R022 | own check, R022 |
| Stuck-at patterns | none set | 3,228 patterns, test coverage 91.85% (capture alone 88.51%), on R021's netlist | own check (make atpg), R021 |
| Memory BIST on the routed netlist | pass, fault caught | pass; stuck bits in HASH2, LIT1, HIST3, DFA1 caught | own check, R022 |
| No unknown control output after reset | pass | pass, 14 outputs; STATUS known after both resets and each alone | own check, R022 |
| Hand-off views equal the committed ones | LEF, Liberty | pass, 4 of 4 items | sign-off rebuilt, R022 |

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout,
Verilator, a C++17 compiler (g++) for the stuck-at patterns and the ASAP7
platform of the installed flow scripts (`$FLOW_HOME/platforms/asap7`). `build/` may be a link to a cache folder;
a stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, synthesis, placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, and the own checks on the RTL and the placed netlist |
| `make synth` | synthesis to `build/synth/jerash_spf.v` |
| `make place` | floorplan on release 1.4's outline and pins, power grid, scan swap, placement, spare cells and scan stitch |
| `make final gds picture clock-picture` | region gates, trunks, root gates and trees, balance, scan re-stitch, routing, routed repair, final database, netlist, SPEF, GDS and pictures |
| `make views` | the hand-off views in `build/views`: netlist, GDS, SPEF per corner, an SDC per mode, LEF, Liberty at SS, TT and FF |
| `make lef-match lef-match-bad` | the built LEF against release 1.4's (views/release_1.4), and a pin moved by one track, which must fail |
| `make signoff SIGNOFF_ARGS=--record` | every stage from a clean checkout, the views and power figures, the whole sign-off, then the own checks and figures on the routed layout |
| `make power-report` | the figures of doc/power.rst |
| `make clock-power` | the clock network's power by level and by root gate in the three load windows |
| `make mutants-backpressure mutants-backpressure-bad` | the 14 mutants of the STATUS[6] logic against the bench, and a mutant that changes nothing, which must fail |
| `make atpg atpg-validate atpg-inject atpg-stil atpg-stil-validate` | the stuck-at pattern set and coverage of the routed netlist in `build/atpg`, its simulation on the routed netlist, and detected faults forced into that simulation |
| `make drc-seeds drc-coverage` | the sign-off's DRC with further seeds, and the die windows read |
| `make checks-bad figures-bad check-floorplan-bad check-root-gate-bad power-report-bad clock-power-bad proof-netlist-bad` | the own checks on their bad inputs, each of which must fail |

Release 1.4 (commit 6fba40c) stays buildable from its own commit: in a
checkout of that commit, `make signoff` builds the release 1.3 layout and
its metal-only change and signs off both configurations.

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
