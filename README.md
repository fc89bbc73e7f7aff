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

![Placed units and macros of R027's routed layout](doc/layout.png)

The picture shows R027's layout, each unit's cells in the colour of its legend
and the macros hatched: hash tables at the west edge, literal stores north and
south of them, history banks at the centre and DFA tables at the east corners.
It is drawn by `make picture` (flow/picture.py) from the final DEF, and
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
Review, section 7). The first whole sign-off runs of the release, R021, R022
and R025, failed the clock check on port skew and clock slew
([runs/r022_release.rst](runs/r022_release.rst)).

The layout of R027 ([runs/r026_bist_reset_shift.rst](runs/r026_bist_reset_shift.rst))
adds three changes. A BIST start that a core reset cuts once the core may
have begun the march now ends with SLVERR and clears TABLES_VALID
(Jerash-SPF Interface, section 5.5), and the testbench's resets run cuts a
start at every edge from its acceptance to its response. The shift mode
leaves scan_en free with its 400 ps budget, so that every scan chain, the
scan enable tree and the capture cycle are timed at scan_clk (Specification,
section 6). The clock stage sizes clock drivers by their loads' slew and
brings the port registers to their clock's mean (Specification, section 4.2).

R027, on commit 372e6df, is signed off: `make signoff SIGNOFF_ARGS=--record`
built it from the committed files in the project's build folder, and the
whole sign-off ended with SIGNOFF PASS, 30 checks passed and all 23 faults
caught ([runs/r027_signoff_report.txt](runs/r027_signoff_report.txt)). The
own checks and figures that make signoff runs after it passed (make exit
0). The release run of 2.0 under the release bars has not been made, so
release 1.4 remains the released layout. The RTL has not changed since commit
1e1498a.

The layout of each release is given below.

| Release | Commit | Layout | Sign-off run |
|---|---|---|---|
| 2.0 (not released) | 372e6df | R027's layout, region clock plan | R027 |
| 1.4 | 6fba40c | R007's layout with the metal-only change of R011, configuration jerash_spf-eco1 | R011 |
| 1.3 | 231cb04 | R007's layout, configuration jerash_spf | R010 |
| 1.2 | 58a27b9 | R007's layout | R008 |
| 1.1 | ceafb96 | R007's layout | R007 |
| 1.0 | 83c2684 | R006's layout | R006 |

These items stay open or are estimates:

* Full load is 13.83 mW on R027 against 13.5 mW asked (14.05 mW on R025).
  R021, whose gates drove their loads directly, drew 13.42 mW but failed
  the clock slew limit; the gate trees that R022 added for that limit took
  the clock network from 4.55 to 5.30 mW (5.18 mW on R027). Smaller root
  buffers and fewer trees (R023) gave 13.97 mW, so the cost lies in the
  trees' levels.
* core_clk's register mean at SS is 421.5 ps on R027 against 250 ps asked
  and 341 ps in release 1.4. Three gate levels and a trunk of up to 190 um
  from the south pin stand between the pin and every gated register
  (Specification, section 4.3), and the port aim adds delay buffers. Root
  gate copies beside their clusters reached 336 ps (R015), but raised
  partial load over its limit (R015, R018, R019).
* Macro clock pins against their aim, the register mean less 25 ps
  (396.5 ps at SS on R027): the latest HASH table is clocked at 404.2 ps
  and the latest LIT replica at 414.7 ps, 8 and 18 ps late; the history
  banks (396.6 ps) and the DFA tables (393.5 ps) are at the aim. Setup and
  hold at every macro pin pass.
* These targets of the specification that the sign-off does not judge are
  listed in tb/pending with their best figures.
* The port pass of the clock stage ends after its sixth pass with three
  single registers still moving between a delay buffer and the level above,
  each about 24 ps from the mean by the flow's estimate; the sign-off
  reads the core_clk port skew at 40.2 ps at SS against 50 ps allowed.
* A table commit cut by a core reset leaves TABLES_VALID as it was and the
  rows of its range undefined, as the Interface gives in section 5.4; the
  SLVERR response is what tells software. The testbench cuts BIST starts at
  every edge, and offers them with AW and W together only.
* Hold buffers rose from 947 (release 1.4) to 1,890 (R027), since the free
  trunks and the gated registers reach their clocks at different times at
  FF.
* The mutants check's control survivor (mutant 94, the candidate queue's
  term of the south region's demand inverted) changes only when the
  region's clock runs, which the bench cannot see; the root gate check
  catches it (make check-root-gate-rtl, fault
  root_gate_south_request_inverted).
* The full-load window never uses confirm lane 1, which the locked bench
  keeps; the IR case at full enable covers that lane.
* No bench run counts past bit 16 of a counter (Design Review, C9), and the
  review's per-cycle check of region and root enables was not added (C8).
* Timing, power and IR drop rest on the kit's typical-only SRAM views and are
  estimates.
* The stuck-at pattern set treats the macros' read data, the lock-up latches
  and the reset synchronizers as unknown, and covers no transition faults.
  Only 8 of its 3,169 patterns are simulated on the routed netlist, and its
  STIL file has been read only by its own bench.
* The sign-off's rtl check rests 179 of 41,423 compare points on random
  cycles and says that this is not a full proof.
* DRC: the sign-off's deck reads 68 of the die's 336 windows a run; on the
  release 2.0 GDS only the sign-off's own draw was read.

## Targets and results

Each target is listed with the run that measured it, for release 2.0 (R027,
commit 372e6df) beside release 1.4 (R011). Timing, power and IR drop rest on
the kit's typical-only SRAM views, so they are estimates. Power is
standard-cell power at TT from the routed netlist's traced windows of the
locked testbench (the same stimulus as release 1.4's), setup and hold are
the sign-off's with its own parasitics, the register mean is taken by the
clock-tree figure on the flow's extraction (the sign-off's clock check
reads 420.6 ps at SS on its own), and the macro clock arrivals by the path
figures on the sign-off's parasitics. Every R027 figure below comes from `make signoff
SIGNOFF_ARGS=--record` on 372e6df unless another command is named.

The targets of release 2.0 are given below.

| Target | Limit | Release 1.4 | Release 2.0 (R027) | Measured by |
|---|---|---|---|---|
| Full-load standard-cell power at TT | <= 13.5 mW | 15.89 mW | 13.83 mW, missed (R021: 13.42 mW, failed clock slew) | own figure (make figures-power) |
| Partial load, share of full load | <= 40% | 36.8% | 35.6% (4.92 of 13.83 mW) | own figure (make figures-power) |
| Idle, share of full load | <= 15% | 7.2% | 6.0% (0.833 of 13.83 mW) | own figure (make figures-power) |
| core_clk insertion at SS, register mean | <= 250 ps | 341 ps | 421.5 ps, missed (R015 with root gate copies: 336 ps) | own figure (make figures-clock-tree) |
| Macro clock pins against the aim (register mean less 25 ps) | every macro at or ahead | two 13 to 15 ps late | HASH 7.7 ps and LIT 18.2 ps late, history and DFA at or ahead | own figure (make figures-paths) |
| Worst setup slack, func at SS | >= +50 ps | +96.5 ps | +58.9 ps (m_axis_tready to the match output register) | sign-off slack |
| Hold at SS and FF, every mode | >= 0 | +8.5 ps | +9.9 ps at FF, +31.1 ps at SS | sign-off slack |
| Outline, pin names, layers, shapes and places | release 1.4's LEF | | equal, 264 pins | make lef-match |

The targets of the specification are given below.

| Target | Limit | Result (R027) | Measured by |
|---|---|---|---|
| Setup and hold, every mode (func, bist, shift) at SS and FF, 5% OCV | >= 0 | pass, 54 of 54 items; shift mode with scan_en free, hold +31.1 ps at SS and +9.9 ps at FF | sign-off slack |
| Every endpoint constrained, every mode | 0 unconstrained | pass, 26 of 26 items (0 in shift) | sign-off constrained |
| Throughput, full-load workload | >= 4.0 bytes/cycle | 4.0 | bench |
| Static IR drop per rail at full load (3% at 1.25x) | <= 2.4% | pass, VDD 0.99%, VSS 0.97% | sign-off ir |
| No SRAM enabled on an idle cycle | 0 cycles | 0 (routed netlist, 8,000 idle cycles) | own check |
| Flops behind clock gates | >= 95% | 98.6% (12,987 of 13,172) | own figure (make figures-gated) |
| Die area (frozen outline, locked goal) | <= 31,491 um2 | 31,490 um2 | sign-off goals |
| Placed cells (plan 48,000) | about 48,000 | 39,656 (flow count), 176 of them spare cells and their ties | layout |
| Port register skew | <= 50 ps core_clk, 100 ps ctl_clk | pass: core_clk 40.2 ps, ctl_clk 15.4 ps at SS | sign-off clocks |
| Clock slew at register pins | <= 60 ps | pass, 52.6 ps at TT | sign-off clocks |
| DRC and LVS | no marker beyond a stock block's | pass, DRC on the sign-off's 68 windows; LVS pass | sign-off drc, lvs |
| Mutants caught, main bench alone | 85% of 30, 70% of 20 control | pass, 30 of 30 and 19 of 20; the survivor inverts a term of the south region's demand, which the bench cannot see | sign-off mutants |
| Mutants of the STATUS[6] logic | every one caught or argued | 13 of 14 caught; 1 (BIST_BUSY dropped from the CTRL strobe) argued to change no output | own check (make mutants-backpressure) on 372e6df |
| Coverage | 90% lines and branches | pass, lines 99.5%, branches 99.4% | sign-off coverage |
| Equivalence of the routed netlist with the synthesized netlist and the RTL | pass | pass (equiv 6 of 6, rtl 7 of 7, with 179 of 41,423 points on random cycles) | sign-off equiv and rtl |
| Own checks and bench catch their faults | every check | pass, 23 of 23 | sign-off faults |
| Root gates and region gates | open in shift and reset, closed at idle, no edge lost | pass, 38 gates | own check (make check-root-gate-rtl), in CI |
| Scan shift through all 18 chains | pass | pass, 13,156 flops, longest chain 760 | own check (make check-scan-final) |
| Stuck-at patterns | none set | 3,169 patterns, test coverage 92.19% (capture alone 88.92%); 8 patterns simulated on the routed netlist, from the pattern file and from the STIL file | own check (make atpg, atpg-validate, atpg-stil-validate) |
| Memory BIST on the routed netlist | pass, fault caught | pass; stuck bits in HASH2, LIT1, HIST3, DFA1 caught | own check |
| No unknown control output after reset | pass | pass, 14 outputs; STATUS known after both resets and each alone | own check |
| Hand-off views equal the committed ones | LEF, Liberty | pass, 4 of 4 items | sign-off rebuilt |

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
its metal-only change and signs off both configurations. The files of that
metal-only change stay in the tree as they stood at 6fba40c (eco/,
flow/eco_backpressure.tcl, flow/eco_picture.py, checks/power/eco_slack.tcl,
signoff/jerash_spf_eco1.toml and tests/cases/eco_spare_input_open.patch).
They run only at that commit: no make target or CI step of this one
includes them, since STATUS[6] is now in the RTL.

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
