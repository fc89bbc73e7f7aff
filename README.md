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
built the release from a clean checkout and signed it off.

@@RELEASE@@

The layout of each release is given below.

| Release | Commit | Layout | Sign-off run |
|---|---|---|---|
| 2.0 | @@COMMIT@@ | R022's layout, region clock plan | R022 |
| 1.4 | 6fba40c | R007's layout with the metal-only change of R011, configuration jerash_spf-eco1 | R011 |
| 1.3 | 231cb04 | R007's layout, configuration jerash_spf | R010 |
| 1.2 | 58a27b9 | R007's layout | R008 |
| 1.1 | ceafb96 | R007's layout | R007 |
| 1.0 | 83c2684 | R006's layout | R006 |

The RTL is frozen again at @@FREEZE@@, the commit of R022's record run.

These items stay open or are estimates:

@@OPEN@@

## Targets and results

Each target is listed with the run that measured it. The results are those
of release 1.4, the ECO's layout (configuration jerash_spf-eco1), and where
release 1.3's layout (jerash_spf) gives another figure it is named too.
Timing, power and IR drop rest on the typical-only SRAM views, so they are
estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup, every mode (func, bist, shift) at SS, TT, FF, 5% OCV | >= 0 | +96.5 ps (func, SS), as in 1.3 | sign-off slack, R011 |
| Hold, every mode at SS, TT, FF | >= 0 | +8.5 ps (FF), as in 1.3 | sign-off slack, R011 |
| Slack through the change, every mode at SS and FF | >= 0 | +298.9 ps setup (clear, SS), +23.3 ps hold (set, FF); the read path is untimed in shift | own figure (make eco-slack), R011 |
| Metal-only change of the 1.3 layout | no cell added, removed, moved or resized | 0, 0, 0, 0; ports, pins, pin order, outline, placement and base layers kept | sign-off frozen and goals, R011 |
| Nets routed again by the change | at most the 21 that it touches | 21 | sign-off frozen and goals, R011 |
| Throughput, full-load workload | >= 4.0 bytes/cycle | 4.0 | bench, R011 |
| Static IR drop per rail at full load (3% at 1.25x) | <= 2.4% | 0.99% | sign-off ir, R011 |
| Idle standard-cell power | <= 15% of full load | 7.2% (1.149 of 15.888 mW; 1.3: 1.148 of 15.886) | own figure, R011 |
| Partial-load standard-cell power | <= 40% of full load | 36.8% (5.852 of 15.888 mW; 1.3: 5.849) | own figure, R011 |
| No SRAM enabled on an idle cycle | 0 cycles | 0 on RTL and routed netlist | own check, R011 |
| SLVT share of cells | <= 32% | 0.36% | own figure, R010 (no cell changed) |
| Flops behind clock gates | >= 95% | 97.9% (R010; the change adds one ungated flop) | own figure, R010 |
| Utilization at the floorplan | 53% | 53.0% (58.5% routed) | own figure, R010 (no cell changed) |
| Aspect ratio | <= 1.3 | 1.29 | floorplan check |
| Die area (frozen outline, locked goal) | <= 31,491 um2 | 31,490 um2 | sign-off goals, R011 |
| Placed cells (plan 48,000) | about 48,000 | 39,831, 176 of them spare cells, 11 of those used by the change | sign-off placement, R011 |
| Hold buffers | by class, at the cause | 1,469 (R006: 4,141); register 1,095 (3,232), macro 65 (385) | own figure, R010 (no cell changed) |
| Port register skew | <= 50 ps core_clk, 100 ps ctl_clk | 17.5 ps | sign-off clocks, R011 |
| DRC and LVS | no marker beyond a stock block's | pass; DRC on 68 windows of the 1.4 GDS, and on all 336 windows of the 1.3 GDS over 30 draws | sign-off drc, lvs, R011; DRC seeds on R007's GDS |
| Mutants caught, main bench alone | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 (1.3 and 1.4 RTL) | sign-off mutants, R011 |
| Mutants of the changed lines | every one caught or argued | 13 of 14 caught; 1 (BIST_BUSY dropped from the CTRL strobe) argued to change no output | own check (make eco-mutants), R011 |
| Coverage | 90% lines and branches | 99.5%, 99.1% | sign-off coverage, R011 |
| Equivalence of the routed netlist with the RTL | pass | sign-off equiv and rtl pass; the equivalence checker proves the patched synthesis netlist equal to the patched RTL, and the routed netlist equal to that netlist from a reset | sign-off, R011; make eco-equiv, R011 |
| Patched bench on the routed netlist | pass | 12 runs (sign-off gatesim); workload, resets and tables (make eco-gatesim) | sign-off gatesim, own check, R011 |
| Own checks and bench catch their faults | every check | 22 faults (1.3), 1 fault (1.4: a spare input left on its tie net) | sign-off faults, R011 |
| Scan shift through all 18 chains | pass | pass, longest chain 766 | own check, R011 |
| Stuck-at patterns, simulated on the routed netlist | none set | 2,923 patterns for 1.4, test coverage 92.68% (89.57% from capture alone); 1.3: 2,948, 92.69%; 8 patterns and 8 forced faults simulated; written as STIL, 8 patterns from the STIL file simulated | own check, R011 |
| Memory BIST on the routed netlist | pass, fault caught | pass; stuck bits in HASH2, LIT1, HIST3, DFA1 caught | own check, R011 |
| No unknown control output after reset | pass | pass, 14 outputs; STATUS known and the flag clear after both resets and each alone | own check, R011 |
| Hand-off views equal the committed ones | LEF, Liberty | pass, views/ (1.3) and views/eco1 (1.4) | sign-off rebuilt, R011 |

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
