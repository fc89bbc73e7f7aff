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

The picture shows each unit's cells in its own colour and the macros hatched:
hash tables at the west edge, literal stores north and south of them, history
banks at the centre and DFA tables at the east corners. It is drawn by
`make picture` (flow/picture.py) from the final DEF.

The specification is [doc/spec.rst](doc/spec.rst), the ports, registers and
search function are in [doc/interface.rst](doc/interface.rst), and the plan
review is [doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/runs.rst](runs/runs.rst).

## Status

The figures below come from commit 9452fd1, rebuilt from a clean checkout
through GDS and run through the whole sign-off (run R005 in runs/), and from
the own checks and figures on that routed layout. The sign-off command gave
SIGNOFF PASS with 28 checks passed, and runs/signoff.csv records its figures.
The project's own checks and figures are listed with their results in the
table. The documents after that commit change no source, script or figure.

The RTL is frozen at commit 9452fd1 with this outline, set at 53.0%
utilization from that commit's synthesis. A later RTL change needs a reason
from a report, a review finding or a failing test.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 156.762 | 200.880 | 31,490 |
| Core | 152.442 | 196.560 | 29,964 |

The design is signed off: the whole sign-off run passed and every own check
and figure in the table below passed on the same routed layout. These items
stay open:

* The stage clock gates of R005 change the clock structure of the
  specification's section 4. They were checked by the benches, by a
  gate-open monitor and by the sign-off run, but have not yet had a review by
  engineers outside their design (doc/design_review.rst, V2).
* Full-load cell power rose from 13.9 to 15.7 mW with the extra gates, and
  the history banks are clocked later than the 25 ps early that the plan aims
  at. Hold buffers per class were counted only on R003 (4,913, 3,102 of them
  on scan inputs); stitching the chains after the clock tree should remove
  most of the scan ones.
* The Makefile builds the GDS, netlist, SPEF and constraints for hand-off,
  but not yet the LEF abstract and Liberty timing views.
* Two of 30 drawn mutants survive: the high bits of the 32-bit counters,
  which no short run reaches, and a hash-table enable held high on idle
  cycles, which only the own idle-enable check sees. Three of 20 control
  mutants survive. One writes every history bank on each beat, and the
  benches' DFAs do not read the bytes it corrupts, which is a gap in the
  tests. The other two are a history-guard term held low, which only a
  longer output stall would show, and a context's root gate held open, which
  costs power only.
* Timing, power and IR drop rest on the kit's typical-only SRAM views and
  are estimates. The DRC deck reads 68 of the die's 336 windows.
* The die-area goal was added after R005 and checked on R005's layout with
  the sign-off's placement and goals checks alone.

## Targets and results

Each target is listed with the run that measured it. Timing, power and IR
drop rest on the typical-only SRAM views, so they are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Setup, every mode (func, bist, shift) at SS, TT, FF, 5% OCV | >= 0 | +83.1 ps (func, SS) | sign-off slack, R005 |
| Hold, every mode at SS, TT, FF | >= 0 | +10.8 ps | sign-off slack, R005 |
| Throughput, full-load workload | >= 4.0 bytes/cycle | 4.0 | bench, R005 |
| Static IR drop per rail at full load | <= 2.4% | 0.99% VDD, 0.97% VSS | sign-off ir, R005 |
| SLVT share of cells | <= 32% | 0.28% | own figure, R005 layout |
| Flops behind clock gates | >= 95% | 97.9% | own figure, R005 layout |
| Idle standard-cell power | <= 15% of full load | 6.2% (0.97 of 15.66 mW) | own figure, R005 layout |
| Partial-load standard-cell power | <= 40% of full load | 36.4% (5.70 of 15.66 mW) | own figure, R005 layout |
| No SRAM enabled on an idle cycle | 0 cycles | 0 on RTL and routed netlist | own check, R005 layout |
| Utilization at the floorplan | 53% | 53.0% | own figure, floorplan check |
| Aspect ratio | <= 1.3 | 1.29 | floorplan check |
| Placed cells (plan 48,000) | about 48,000 | 44,641 | sign-off placement, R005 |
| Die area (frozen outline) | <= 31,491 um2 | 31,490 um2 | sign-off goals, R005 layout |
| Port register skew | <= 50 ps core_clk, 100 ps ctl_clk | 27.0 ps, 8.2 ps | sign-off clocks, R005 |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off drc, lvs, R005 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | sign-off mutants, R005 |
| Coverage | 90% lines and branches | 99.5%, 98.5% | sign-off coverage, R005 |
| Scan shift through all 18 chains | pass | pass, longest chain 766 | own check, R005 layout |
| Memory BIST on the routed netlist | pass, fault caught | pass; stuck bits in HASH2, LIT1, HIST3, DFA1 caught | own check, R005 layout |
| No unknown control output after reset | pass | pass, 14 outputs | own check, R005 layout |

## Building

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout,
Verilator and the ASAP7 platform of the installed flow scripts
(`$FLOW_HOME/platforms/asap7`). `build/` may be a link to a cache folder;
a stage is redone when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, synthesis, placement, equivalence of the placed netlist, the early sign-off, the floorplan and scan check, and the own checks on the RTL and the placed netlist |
| `make synth` | synthesis to `build/synth/jerash_spf.v` |
| `make place` | floorplan, power grid, scan swap, placement and scan stitch |
| `make final gds picture` | clock tree, routing, final database, netlist, SPEF, GDS and picture |
| `make signoff` | every stage from a clean checkout to GDS, `signoff run signoff/jerash_spf.toml`, the own checks on the routed netlist and the figures |
| `make checks-bad figures-bad check-floorplan-bad` | the own checks on their bad inputs, each of which must fail |

CI runs `.ci/run`, which installs what is missing and calls `make ci`.
