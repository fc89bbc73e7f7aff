# Jerash-SPF

Jerash-SPF is a hashed multi-literal search prefilter with literal confirm and
DFA verifier, one of eight search engines of a computational-storage
controller. It takes a decompressed byte stream at 4 bytes per core_clk cycle
over AXI4-Stream, clears most byte positions with a lookup in four replicated
256 x 64 hash tables, confirms the remaining candidates against exact literals
in two lanes, and replays up to 64 bytes of history through a DFA for each
confirmed literal. Matches leave as 64-bit records over AXI4-Stream, and the
tables are loaded over AXI4-Lite. The block is built in ASAP7 at 1.0 GHz with
12 SRAM macros and two DFA contexts. Release 1.4 adds STATUS[6]
BACKPRESSURE, which tells software whether the engine refused a beat while
enabled, by a metal-only change of the release 1.3 layout.

![Placed units and macros of the routed layout](doc/layout.png)

The picture shows each unit's cells in the colour of its legend and the
macros hatched: hash tables at the west edge, literal stores north and south
of them, history banks at the centre and DFA tables at the east corners. It is
drawn by `make picture` (flow/picture.py) from the final DEF, and
[doc/clock_tree.png](doc/clock_tree.png) shows every clock net from its driver
to its sinks (`make clock-picture`). The metal-only change of release 1.4
moves no cell, so the picture holds for it too, and
[doc/eco_layout.png](doc/eco_layout.png) shows the 21 nets that it routed
again over the macros and the spare cells (`make eco-picture`).

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
search function are in [doc/interface.rst](doc/interface.rst), the reviews are
in [doc/design_review.rst](doc/design_review.rst), the power report is
[doc/power.rst](doc/power.rst) and the notes for chip integration are
[doc/integration.rst](doc/integration.rst). Releases 1.4, 1.3, 1.2, 1.1 and 1.0 are
described in [doc/release_notes.rst](doc/release_notes.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

Release 1.4 adds STATUS[6] BACKPRESSURE (Jerash-SPF Interface, section 5.7)
by a metal-only change of the release 1.3 layout, made by the scripted ECO
stage from eleven spare cells, with 21 nets routed again and no cell added,
removed, moved or resized. The RTL of release 1.3 stays as released, frozen
by the lock; the change is kept as a patch of the RTL and the testbench in
eco/, applied to a copy under build/eco/src. Run R011
([runs/r011_eco.rst](runs/r011_eco.rst)) built the base from a clean
checkout and signed off both layouts.

Release 1.4 is commit 6fba40c. Its release run, `make signoff
SIGNOFF_ARGS=--release` in a checkout of that commit whose build folder was
made by make on this machine (the base from a clean checkout), gave SIGNOFF
PASS for jerash_spf under the release bars with 31 checks passed, the record
and all 22 faults among them (runs/r011_base_release_report.txt), and the
base's own checks and figures passed after it. The same run then gave
SIGNOFF PASS for jerash_spf-eco1 under the release bars with 32 checks
passed, the record and its fault among them
(runs/r011_eco_release_report.txt), and the ECO's own checks passed after it; make ended with status 0. The record
run of the ECO on commit 7aafdf7 gave SIGNOFF PASS with 31 checks passed and
its fault caught (runs/r011_eco_signoff_report.txt). Commits after 6fba40c
change documents, the routed-netlist equivalence steps and their bad input,
none of which `make signoff` runs.

The layout of each release is given below.

| Release | Commit | Layout | Sign-off run |
|---|---|---|---|
| 1.4 | 6fba40c | R007's layout with the metal-only change of R011, configuration jerash_spf-eco1 | R011 |
| 1.3 | 231cb04 | R007's layout, configuration jerash_spf | R010 |
| 1.2 | 58a27b9 | R007's layout | R008 |
| 1.1 | ceafb96 | R007's layout | R007 |
| 1.0 | 83c2684 | R006's layout | R006 |

`make signoff` builds and signs off the base (jerash_spf) and then the ECO
(jerash_spf-eco1), each followed by its own checks and figures. The base
was rebuilt on this machine from a clean checkout with the release 1.3
scripts; its sign-off figures passed the record of R010, and its power
figures equal R010's.

Run R009 tried to bring the last two macros to the clock aim with delay
buffers and was not adopted: the aim was met at the tree, but the sign-off
found hold at FF 3.9 ps short at LIT 0
([runs/r009_macro_clock_trial.rst](runs/r009_macro_clock_trial.rst)).

The RTL is frozen at commit 9452fd1 with this outline, which the locked limits
hold as a goal (die area at most 31,491 um2). The project's configuration no
longer repeats that goal.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 156.762 | 200.880 | 31,490 |
| Core | 152.442 | 196.560 | 29,964 |

The worst setup path (func, SS) runs from the beat-vector buffer's read select
`u_front.u_vector_buffer.read_select[14]` into the expander's
`current_rest[30]`, +96.5 ps, limited by a 14-load select inverter and a chain
of eleven AND and OR stages ([runs/r007_paths.rst](runs/r007_paths.rst)).

R007 took the two largest hold classes to their cause. The hold repair had
also padded ends that already met its margin, and the macro clock feeds had
loaded the register tree, which held the 689 registers of DFA context 0 about
50 ps late. Hold cells fell from 4,141 to 1,469, and every macro is now
clocked 10 to 39 ps ahead of the register mean
([runs/r007_closure.rst](runs/r007_closure.rst)).

These items stay open or are estimates:

* The equivalence checker proves the ECO's routed netlist only in two
  steps (`make eco-equiv`): the patched synthesis netlist against the
  patched RTL, and the routed netlist against that synthesis netlist from a
  reset of both domains, since the routed netlist keeps the cell names of
  release 1.3's synthesis, which the patched synthesis's hints do not know.
  Both proofs read a copy of the routed netlist with the scan lock-up
  latches replaced by wires and the clock tree's copies of clock gates
  joined to their originals. These steps were added after the release
  commit and are not part of `make signoff`.
* The flag's clear one core edge before the response of a CTRL write that
  waited for a commit or BIST handshake is not exercised, since the ports do
  not show that state and the flag is 0 there. The flag before both resets
  have been applied is not checked.
* The ECO routes the flag's clock leaf again whole; the sign-off's clock
  checks pass, and the latency of each sink of that leaf is not compared
  with release 1.3's.
* Two macros lie 13 to 15 ps after the clock aim of the specification
  (history bank 2 and DFA 1), where no level of the tree came nearer without
  delaying the registers on it. Delay buffers brought every macro within
  7 ps of the aim at the tree in R009, but the sign-off's extraction reads
  LIT 0's 190 um feed 20 ps later than the flow's, and hold there failed;
  a repeater on long macro feeds would be tried next.
* The bench counts macro accesses as totals at each drain, so an access in
  the wrong cycle but in the right number is not found. DFA reads are held
  only to a range, which allows up to 8 extra reads a job. The counters are
  driven past 65,536 but no higher bit.
* Timing, power and IR drop rest on the kit's typical-only SRAM views and are
  estimates.
* The stuck-at pattern set treats the macros' read data, the lock-up latches
  and the reset synchronizers as unknown, credits 102,964 faults to the chain
  flush and the scan-enable implication without simulating them, and covers
  no transition faults. Its STIL file has been read only by its own bench,
  and a strict reader may refuse its padded short chains or its cell names.
* The sign-off's rtl check rests 174 of its 41,636 compare points (the
  beat-vector buffer's entry bit counts) on 20,000 random cycles and says
  that this is not a full proof.
* DRC: the sign-off's deck reads 68 of the die's 336 windows a run. With the
  R007 release run's draw and 29 seeds, every window of the layout has been
  read, each run with no marker beyond those of a stock block
  ([runs/r008_drc_coverage.txt](runs/r008_drc_coverage.txt)). 24 of the
  seeds were chosen for this layout and will not cover another. On the GDS
  of release 1.4 only the sign-off's own draw of 68 windows was read, in the
  record and release runs of R011.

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the ECO configuration's lock, design and bench checks on the patched copy, synthesis, placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, and the own checks on the RTL and the placed netlist |
| `make synth` | synthesis to `build/synth/jerash_spf.v` |
| `make place` | floorplan, power grid, scan swap, placement, spare cells and scan stitch |
| `make final gds picture clock-picture` | clock tree, scan re-stitch, routing, ECO, final database, netlist, SPEF, GDS and pictures |
| `make views` | the hand-off views in `build/views`: netlist, GDS, SPEF per corner, an SDC per mode, LEF, Liberty at SS, TT and FF |
| `make signoff SIGNOFF_ARGS=--record` | every stage from a clean checkout, the views and power figures, the whole sign-off, then the own checks and figures on the routed layout, for the base and then for the ECO |
| `make power-report` | the figures of doc/power.rst |
| `make atpg atpg-validate atpg-inject atpg-stil atpg-stil-validate` | the stuck-at pattern set and coverage of the routed netlist in `build/atpg`, its simulation on the routed netlist, and detected faults forced into that simulation |
| `make drc-seeds drc-coverage` | the sign-off's DRC with further seeds, and the die windows read |
| `make checks-bad figures-bad check-floorplan-bad check-root-gate-bad power-report-bad` | the own checks on their bad inputs, each of which must fail |
| `make eco-src` | the copy of the RTL, bench and design list under `build/eco/src` with eco/rtl.patch and eco/bench.patch applied |
| `make eco-final eco-build` | the ECO stage on the base's routed database, then the patched synthesis, picture and views in `build/eco` |
| `make eco-signoff SIGNOFF_ARGS=--record` | the ECO's power figures, its whole sign-off (jerash_spf-eco1) and its own checks (`make eco-checks`) |
| `make eco-mutants eco-slack eco-picture eco-equiv` | the mutants of the changed lines, the slack through the change, the picture of the rerouted nets, and the equivalence proofs of the patched synthesis and the ECO's routed netlist |
| `make eco-reset-x-bad eco-slack-bad proof-netlist-bad` | the ECO's own checks and the proof copy on their bad inputs, each of which must fail |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
