# Jerash-SPF

Jerash-SPF is a hashed multi-literal search prefilter with literal confirm and
DFA verifier, one of eight search engines of a computational-storage
controller. It takes a decompressed byte stream at 4 bytes per core_clk cycle
over AXI4-Stream, clears most byte positions with a lookup in four replicated
256 x 64 hash tables, confirms the remaining candidates against exact literals
in two lanes, and replays up to 64 bytes of history through a DFA for each
confirmed literal. Matches leave as 64-bit records over AXI4-Stream, and the
tables are loaded over AXI4-Lite. The block is built in ASAP7 at 1.0 GHz with
12 SRAM macros and two DFA contexts.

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
[doc/integration.rst](doc/integration.rst). Releases 1.3, 1.2, 1.1 and 1.0 are described in
[doc/release_notes.rst](doc/release_notes.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

Release 1.3, commit 231cb04, signed off in run R010. The layout is that of
release 1.1 (commit ceafb96, run R007), built from a clean checkout of
commit 34a13bc by make through GDS, the pictures and the hand-off views.
That build folder was copied to the checkout of R008, where make remade the
stages up to placement with a placed database equal byte for byte to
R007's and nothing later, and from there to the checkout of R010, where
make found every stage up to date. In that checkout, on commit c20f85a,
`make signoff SIGNOFF_ARGS=--record` made the power figures, ran the whole
sign-off and then the own checks and figures: SIGNOFF PASS, 30 checks
passed and all 22 faults of the configuration caught
(runs/r010_signoff_report.txt). The figures it wrote to runs/signoff.csv
equal R007's. The release run, `make signoff SIGNOFF_ARGS=--release` in the
same checkout on commit 231cb04, which adds the record, gave SIGNOFF PASS
under the release bars with 31 checks passed, the record among them, and
nothing open (runs/r010_release_report.txt). The later commits change
documents only. R010 adds exact LIT read counts to the bench and writes the
stuck-at patterns as STIL ([runs/r010_tests.rst](runs/r010_tests.rst)).
The power figures are in [doc/power.rst](doc/power.rst) (R007) and the
worst paths in [runs/r007_paths.rst](runs/r007_paths.rst), both unchanged
since, as the layout is. Releases 1.2 (commit 58a27b9, run R008), 1.1 and
1.0 (commit 83c2684, run R006) are described in the release notes.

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
  seeds were chosen for this layout and will not cover another.

## Targets and results

Each target is listed with the run that measured it. Timing, power and IR
drop rest on the typical-only SRAM views, so they are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup, every mode (func, bist, shift) at SS, TT, FF, 5% OCV | >= 0 | +96.5 ps (func, SS) | sign-off slack, R010 |
| Hold, every mode at SS, TT, FF | >= 0 | +8.5 ps (FF) | sign-off slack, R010 |
| Throughput, full-load workload | >= 4.0 bytes/cycle | 4.0 | bench, R010 |
| Static IR drop per rail at full load (3% at 1.25x) | <= 2.4% | 0.99% | sign-off ir, R010 |
| Idle standard-cell power | <= 15% of full load | 7.2% (1.15 of 15.89 mW) | own figure, R010 |
| Partial-load standard-cell power | <= 40% of full load | 36.8% (5.85 of 15.89 mW) | own figure, R010 |
| No SRAM enabled on an idle cycle | 0 cycles | 0 on RTL and routed netlist | own check, R010 |
| SLVT share of cells | <= 32% | 0.36% | own figure, R010 |
| Flops behind clock gates | >= 95% | 97.9% | own figure, R010 |
| Utilization at the floorplan | 53% | 53.0% (58.5% routed) | own figure, R010 |
| Aspect ratio | <= 1.3 | 1.29 | floorplan check |
| Die area (frozen outline, locked goal) | <= 31,491 um2 | 31,490 um2 | sign-off goals, R010 |
| Placed cells (plan 48,000) | about 48,000 | 39,831, 176 of them spare cells | sign-off placement, R010 |
| Hold buffers | by class, at the cause | 1,469 (R006: 4,141); register 1,095 (3,232), macro 65 (385) | own figure, R010 |
| Port register skew | <= 50 ps core_clk, 100 ps ctl_clk | 17.5 ps | sign-off clocks, R010 |
| DRC and LVS | no marker beyond a stock block's | pass; DRC on all 336 windows over 30 draws | sign-off drc, lvs, R010; DRC seeds on R007's GDS |
| Mutants caught, main bench alone | 85% of 30, 70% of 20 control | 30 of 30, 20 of 20 | sign-off mutants, R010 |
| Coverage | 90% lines and branches | 99.5%, 99.1% | sign-off coverage, R010 |
| Own checks and bench catch their faults | every check | 22 faults caught | sign-off faults, R010 |
| Scan shift through all 18 chains | pass | pass, longest chain 766 | own check, R010 |
| Stuck-at patterns, simulated on the routed netlist | none set | 2,948 patterns, test coverage 92.69% (89.58% from capture alone), 8 patterns and 8 forced faults simulated; written as STIL, 8 patterns from the STIL file simulated | own check, R010 |
| Memory BIST on the routed netlist | pass, fault caught | pass; stuck bits in HASH2, LIT1, HIST3, DFA1 caught | own check, R010 |
| No unknown control output after reset | pass | pass, 14 outputs | own check, R010 |
| Hand-off views equal the committed ones | LEF, Liberty | pass | sign-off rebuilt, R010 |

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
| `make place` | floorplan, power grid, scan swap, placement, spare cells and scan stitch |
| `make final gds picture clock-picture` | clock tree, scan re-stitch, routing, ECO, final database, netlist, SPEF, GDS and pictures |
| `make views` | the hand-off views in `build/views`: netlist, GDS, SPEF per corner, an SDC per mode, LEF, Liberty at SS, TT and FF |
| `make signoff SIGNOFF_ARGS=--record` | every stage from a clean checkout, the views and power figures, the whole sign-off, then the own checks and figures on the routed layout |
| `make power-report` | the figures of doc/power.rst |
| `make atpg atpg-validate atpg-inject atpg-stil atpg-stil-validate` | the stuck-at pattern set and coverage of the routed netlist in `build/atpg`, its simulation on the routed netlist, and detected faults forced into that simulation |
| `make drc-seeds drc-coverage` | the sign-off's DRC with further seeds, and the die windows read |
| `make checks-bad figures-bad check-floorplan-bad check-root-gate-bad power-report-bad` | the own checks on their bad inputs, each of which must fail |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
