# Pantin-CGP

Pantin-CGP is the catenary geometry processor of a train-roof overhead-line inspection
ASIC. It takes one 4,096-pixel line from each of two upward-looking line-scan cameras every
2,048 cycles of its 120 MHz core clock (140 MHz in its faster grade), finds the contact and messenger wires in each line,
pairs the two views by dynamic programming, triangulates each pair through per-camera
calibration tables, rotates the result by the carbody roll from an IMU-fed Kalman filter,
and sends height and stagger as 64-bit points on an AXI4-Stream port. Tables and settings
load over APB3 on their own clock. The block is one flat hard block in IHP SG13G2 with seven
single-port SRAMs.

![Routed layout of the wear revision](runs/layout_wear.png)

The picture is the routed wear revision of run 52, with its 182 spare cell groups marked in
yellow: seven SRAMs, the keep-out at the north-east corner, pins on the west, east and
south edges. The base revision has the same outline, pins, keep-out, macros and grid
(runs/layout.png, run 51), and no spares. runs/layout_wear_eco1.png marks the 11 groups whose
spares change 1 used. runs/layout_140.png is the 140 MHz grade of run 54, with the 256 flops that
capture the 512-word SRAMs' read data in white and the point-stream output bank in cyan.

The block comes in three revisions and a faster grade in one frozen outline. The **base** revision (the RTL
frozen at commit `e6328cd`) goes into measurement-only vehicles. The **wear** revision adds
the contact-wire wear measurement of the specification's late change: each candidate's
width at half amplitude, scaled to millimetres at the triangulated height, averaged over
the two views into bits 57:48 of the point word, with bit 58 set above a limit that the host
programs (doc/specification.rst, section Wear revision). It is kept as a patch on the
frozen base (eco/wear.patch) and laid out in the frame of the base's routed database,
keeping its outline, pins, pin order, keep-out, macro placements and grid. Its layout holds
spare cells for a metal-only change of the wear logic (doc/specification.rst, section Spare
cells; doc/integration.rst, section Spare cells). The **wear revision, change 1** (level
`pantin_cgp_wear_eco1`) sets bit 58 on contact points only, since a messenger wire's ridge
width is its diameter and not wear (doc/specification.rst, section Change 1). It is a second
patch (eco/wear_eco1.patch) made in the metal and via layers of the wear revision's final
database from 23 of its spare cells, so it takes the wear revision's front-end masks. The
rail operator's acceptance of the wear method would ship change 1 in place of the wear
revision. The **140 MHz grade** (level `pantin_cgp_140`) is change 1's function laid out again
for a 7.142 ns core clock in the base's frame, with the wear revision's spare plan, so that the
block takes a line pair every 2,048 cycles at 68.4 kHz (doc/specification.rst, section 140 MHz
grade). It changes the RTL by a third patch (eco/grade_140.patch): the matcher's score
subtraction moves into a fourth score stage so that the rows' loop adds one addend (latency 90
to 91 cycles), the IMU inputs are registered at the pins, every unit is reset from a registered
copy of the core reset and the camera ready outputs from copies of their own, and the
point-stream word is clocked through one gate that `pts_tready` enables. A fourth patch
(eco/grade_140_power.patch) clocks 28 register banks that hold their value through most of a
line through gates whose enables are their load conditions, which brings the grade's power at
the workload under the shipping revision's (doc/specification.rst, section 140 MHz grade,
Power). Its layout delays the
clock of the 256 flops that capture the 512-word SRAMs' read data by about 0.75 ns, builds a
buffer tree under every reset copy and keeps the scan chain ends off those flops. It keeps its
growth within the floorplan's bar by carrying the wear revision's number of spare groups,
sharing tie cells, giving the scan enable no budget that no mode needs, and giving slack beyond
the repair margin back as area (doc/specification.rst, section 140 MHz grade, Area).

**What is signed off.** Release 1.8 is this commit. Its figures come from one `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a fresh clone of commit `dcbc06e` (runs 55 to 58,
102 minutes, peak memory 37.4 GB with the density DRC and the views of runs 51 to 54 alongside,
runs/28_release_1_8.rst). The commits after it change only
documents, run records and the layout pictures. It ended `SIGNOFF PASS pantin_cgp: 30
passed` for the base, `SIGNOFF PASS pantin_cgp_wear: 31 passed` for the wear revision, `SIGNOFF
PASS pantin_cgp_wear_eco1: 31 passed` for change 1 and `SIGNOFF PASS pantin_cgp_140: 31
passed` for the 140 MHz grade, all with the release bars, and the command exited 0. Every level
was laid out again for this release with the mended pair selector, which pairs lines by their
start-of-line times in whole cycles whatever the pause between them (doc/specification.rst,
section Pair selection), in the base's frozen outline, pins, pin order, keep-out, macro
placements and grid. The final DEFs equal runs 51 to 54 byte for byte. Every own check passed
on all four levels: scan shift through all eight chains, the four-state reset check (with every
clock gate's enable), the clock tree report (with the grade's sink groups), the floorplan checks
(the grade's placed share 57.6% against 58.8%), utilization, the layout comparison with the
base, the levels' bench targets with `held_pause` and `pair_order`, the pair selector's unit
testbench, the grade's SRAM paths with the reset's assertion into the macro enables, and the
comparison, abstract check and spare list checks of the views. The line figure is 2,048 cycles
on every level, and the latency 72 (base), 90 (wear, change 1) and 91 cycles (grade). The grade
meets 7.142 ns with +0.081 ns of setup and +0.091 ns of hold, at 22.5 mW against its goal of
29.0 mW. Release 1.7's layouts, with the 16-bit pair selector, stay buildable from tag `v1.7`.

Change 1 adds 17 registers and five gates. `eco/wear_eco1_plan.py` makes each from the
nearest spare of its kind (17 flops, three multiplexers, a NAND, a NOR and a tie-low cell, 23
spares in 11 groups), and `eco/wear_eco1.tcl` reconnects them and routes the touched nets
again on the wear revision's final database (73 nets by sign-off's `frozen` count). Setup stays
at +0.426 ns and hold at +0.094 ns, as in the wear revision, and no hold repair was needed. The
flops join scan chain 6, which grows to 1,633 flops. The change's own paths were not timed
apart from the level. The deck's density rules, run once on change 1's GDS of run 53 (`make
density`), fail on the block alone for Activ, Metal1 to Metal5 and both top metals, which the
chip's fill over the block must meet (doc/integration.rst, section Fill and density).

**What is open.** Nothing is listed in tb/pending, the one list of open items. The pair
selector's rule for a list finished by camera 0 in the cycle of camera 1's third list, while
camera 1 holds two, is checked only by the selector's unit testbench (`finish_tie`), because the
block testbench delays a line by at most one idle cycle per beat and can't drive that case at
the ports; the unit testbench is not run at gate level and never makes a pair wait for a busy
matcher. The locked case generator schedules a line with an idle cycle before every beat one
cycle before the testbench starts it; no run is near the 1,024-cycle limit with such a line.
The grade's setup slack at sign-off in release 1.6 was 0.168 ns under the flow's own figure at
global route, because sign-off times the slow corner with 1.12 times the extracted capacitance
and the flow estimates with nominal values (runs/24_flow_signoff_gap.rst). The flow can scale
its estimate only at both corners at once, and at 1.12 its hold repair grew sixfold and setup
repair stalled, so the estimate stays nominal and the repair margin is set from the measured
gap, 0.17 ns. `make g140-setup-gap` fails by its rule on the grade of run 54: the largest gap
within 0.3 ns of the worst end is 0.182 ns, at `u_peak0.width_b[6]`, over the margin of 0.17 ns.
The banks that load with every pixel (the ridge filters, the peak detectors' lookahead and left
search, the line receivers) stay on the free clock; in run 46 their 1,499 flops took 9.1 mW of
the grade's 22.7 mW, and the split by unit was not measured again. The four-state reset check
holds every clock gate's enable to a known value for 400 cycles after reset with idle inputs
only. The grade's clock gates were not put through a design review of their own
(doc/design_review.rst has none for them); the checks above and runs/25_grade_power.rst are
their only record. The reset's assertion into the SRAM enables is not a sign-off item: `make
g140-sram-paths` times it on the grade's final layout (+0.860 ns setup, +0.661 ns hold) but on no
released level, and the rule for a table write that a core reset meets (doc/specification.rst,
section Memories) rests on it at gate level, while the run `table_reset` checks that rule on the
RTL only. At 7.142 ns a one-gate metal-only change through the nearest spare would miss the
clock on the peak detectors' right search and the triangulation's interpolation (down to -0.334
ns by the spare list check's report), so the grade's spares serve only the wear logic with more
slack, such as the rotation compare and the limit registers. All revisions are 2.2 to 2.3 times
the planned cell counts of 31,000 and 33,500 (section Targets). The rtl check rests on random
cycles for part of its compare points, and equivalence is proved with `scan_en` at 0 only.
Mutants 20, 26 and 92 of the base's draw, 20 and 92 of the wear's and change 1's, and 3, 92 and
96 of the grade's survive with written arguments (tb/README.rst, section Mutants). The wear
levels' mutant 109, argued in the wear revision's copy of tb/README.rst, was caught in the
release's draws but survived in other draws of the same sources. The pair selector's count
mutant (9 of the wear levels, 11 of the grade) and the grade's mutant 15 are killed only by runs
that the levels' sign-off benches of twelve runs can't hold (`pair_order`, `imu_handshake`); the
base's bench of ten runs holds `held_pause` and `pair_order`. Sign-off's bench leaves out
`wear_widths` on change 1, and `wear_widths`, `track_reach` and `imu_handshake` on the grade,
and no level but the base holds `held_pause` or `pair_order`, nor `messenger_straddle` or
`table_reset`; `make wear-bench`, `make eco1-bench`, `make eco1-added-runs` and `make
g140-bench` run them. The chip's fill over the block and its density are not checked here. The
largest N within the latency limit is 11 for the wear revisions and the grade, against 18 for the
base. The spares take 2.0% of the wear revision's routed cell area and of the grade's, and a
stage of more than two bits is not served by them. The routing detour of an ECO net was not
measured. The release DRC leaves out the deck's extra rules and its density rules; `make
drc-extra` and `make drc-extra-grade` were not run on the present layouts (they ran on release
1.7's and earlier, all 0).

The outline is frozen at 2172.96 x 1678.32 um (3,646,922 um2) in flow/outline.mk
(doc/specification.rst, section RTL freeze).

## Targets

Figures are from the release run of commit `dcbc06e` (runs 55 to 58 of runs/table.rst), unless
another source is named; they equal those of runs 51 to 54. The block is one flat level, so its
flat timing is the level's own timing.

| Target (specification) | Limit | Base | Wear | Wear, change 1 | 140 MHz grade | Where |
|---|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns; 7.142 ns for the grade | +0.790 ns | +0.426 ns | +0.426 ns | +0.081 ns at 7.142 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps uncertainty | met | +0.046 ns | +0.094 ns | +0.094 ns | +0.091 ns | sign-off `slack` |
| APB clock 50 MHz, scan shift 25 MHz | met | every mode and corner | every mode and corner | every mode and corner | every mode and corner | sign-off `slack` |
| Line rate, one line pair per 2,048 cycles | 2,048 | 2,048 | 2,048 | 2,048 | 2,048 | bench run `workload` |
| Latency, last pixel to first point | 112 cycles | 72 | 90 | 90 | 91 | bench run `latency` |
| Static IR drop per rail | 3% | 0.07% (0.87 mV) | 0.07% (0.78 mV) | 0.07% (0.78 mV) | 0.08% (0.96 mV) | sign-off `ir`, doc/integration.rst |
| Power at the workload (typical corner, SRAMs on their Liberty models: an estimate) | 29.0 mW for the grade | 23.0 mW | 29.1 mW | 29.2 mW | 22.5 mW: clock 6.8, sequential 12.1, combinational 2.9, SRAMs 0.7 | sign-off `power`, `goals` |
| Clock `clk` insertion and skew (plan) | 2.2 ns, 250 ps | 1.82 ns, 216 ps | 1.86 ns, 171 ps | 1.86 ns, 173 ps | 1.52 ns, 853 ps with the capture delay; 198 ps among the other registers and the SRAM clock pins, capture flops 0.71 to 0.84 ns after their SRAM (own check) | sign-off `clocks` |
| DRC, LVS, antennas, router violations | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| DRC with the deck's extra rules | none | not run | not run | not run | not run | `make drc-extra`, `make drc-extra-grade` |
| Metal-only change: cells added, removed, moved, resized | 0 | | | 0, 0, 0, 0 |  | sign-off `frozen` (`base_layers`) |
| Spare cells, metal-only changes | | none | 182 groups, 2,902 cells, 31,981 um2 | 2,879 cells left | 182 groups, 2,906 cells, 32,133 um2 | `scripts/check_spares.py` |
| Cells | 31,000; 33,500 | 70,878 logic cells | 74,211 logic cells | 73,900 logic cells | 75,359 logic cells | sign-off `size` |
| Utilization at the floorplan | 50%; at most 55% | 49.8% | 52.0% | as the wear revision | 53.0% | `make check-floorplan` |
| Placed share of the routed layout | at most 58.8% | 53.6% | 57.6% | 57.6% | 57.6% | `make check-floorplan` |
| Outline, about 1.3 to 1 | frozen | 2172.96 x 1678.32 um | the same | the same | the same | sign-off `placement`, `frozen` |
| Pins, pin order, keep-out, macros, grid | as the base | | equal | equal | equal | `make wear-match`, `make eco1-match`, `make g140-match`, `make check-views` |
| Keep-out 140 x 140 um, north-east | no cells, no routing | blockages | blockages | blockages | blockages | `make check-floorplan` |
| Scan, eight chains within 10% | 10% | 1,530 to 1,531 | 1,616 to 1,617 | 1,616 to 1,633 | 1,641 | `make scan-shift` |
| Coverage, lines and branches | 90% | 99.3%, 98.2% | 99.4%, 98.2% | 99.4%, 98.0% | 99.4%, 94.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |

The cell count is 2.3 times the
planned 31,000 at the smallest accepted CANDIDATES. The count at N = 8, 10 and 12 was
70,872, 79,613 and 88,460. The matcher's score units and match tables, the two-lane ridge
filters and the pair selector's list storage carry most of it (doc/specification.rst,
section Size). The outline follows from that count by the utilization rule.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the model's own tests, the tests of
the floorplan, revision and spare checks, sign-off's function group on the base RTL (lock, design,
bench, coverage and mutants; the locked goals need the layout and are judged by `make
signoff`), the flow through global placement with the floorplan checks, the equivalence of
that netlist with the RTL, `signoff run --early` on the placed DEF, the synthesized cell
count, the four-state reset check, the scan shift simulation, and the patches of the wear
revision, of change 1 and of the 140 MHz grade applied, each with its lock, design and bench
checks and `signoff run --early` on its synthesized netlist, the wear revision's runs with
`held_pause` and `pair_order`, all 15 testbench runs of change 1 and the runs `track_reach`,
`messenger_straddle` and `table_reset` on it, all 19 runs of the grade at 7.142 ns, and the pair
selector's unit testbench on the base, the wear revision, change 1 and the grade.

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the base, stage by stage, under build/flow/ |
| `make wear-src`, `make wear-synth`, `make wear-place` ... `make wear-finish` | the wear revision under build/wear/, laid out in the base's frame |
| `make check-floorplan`, `make wear-utilization`, `make wear-match` | utilization, keep-out, pins, macros and grid checks |
| `make wear-unit-area` | the cell area and registers of each unit, base against wear, by trial synthesis |
| `make layout-growth`, `make wear-layout-growth` | the cell area that layout adds to the netlist, by kind of cell |
| `make equivalence`, `make early` | the last flow netlist proved equal to the RTL; sign-off's constraint checks on the placed DEF |
| `make bench`, `make wear-bench` | the testbench runs of each revision in Verilator |
| `make pair-select-bench` | the pair selector's unit testbench (`finish_tie`, `held_pause` and 24 random seeds) on the RTL of `UNIT_ROOT` (default the base) |
| `make function`, `make wear-function` | sign-off's function group of each revision |
| `make eco1-src`, `make eco1-synth`, `make eco1-plan`, `make eco1-finish` | change 1 under build/eco1/: its sources, the reference synthesis, the spare plan and the metal-only stage on the wear revision's final database |
| `make eco1-bench`, `make eco1-function`, `make eco1-match` | change 1's 15 testbench runs, its function group, and its layout against the base |
| `make eco1-track-reach`, `make eco1-added-runs` | the runs `track_reach`, and `messenger_straddle` and `table_reset`, each on a copy of change 1's sources |
| `make g140-src`, `make g140-synth`, `make g140-place` ... `make g140-finish` | the 140 MHz grade under build/g140/, synthesized and laid out at 7.142 ns in the base's frame |
| `make g140-bench`, `make g140-function`, `make g140-match`, `make g140-sram-paths` | the grade's 19 testbench runs at 7.142 ns, its function group, its layout against the base, and each SRAM's read, write and hold slack with the reset's assertion into its enables |
| `make g140-setup-gap` | the grade's setup slack at global route in the flow's estimate against sign-off's on the final layout, end by end; fails where sign-off reads an end within 0.3 ns of its worst slower than the estimate by more than the repair margin |
| `make g140-unit-area`, `make g140-layout-growth` | the grade's unit areas against change 1's by trial synthesis, and the cell area that its layout adds, by kind of cell |
| `make g140-picture` | the grade's layout with the SRAM capture flops and the point-stream output bank marked (runs/layout_140.png) |
| `make density` | the DRC with the deck's density rules on change 1's GDS, once, under build/so_density/ |
| `make signoff` | the four levels from a clean checkout to GDS, their whole sign-off runs, the own checks on each, and the views; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views`, `make check-views` | hand-off views of the four levels under build/views/ with the spare lists, their comparison with the base, the abstract check for the top level and the spare list checks (doc/integration.rst) |
| `make drc-extra`, `make drc-extra-grade` | the DRC with the deck's extra rules on the base's, the wear revision's and the grade's final GDS, once each, under build/so_drc_extra/ |
| `make g140-power`, `make g140-power-units` | the grade's sign-off power check in its own folder, and its per-instance power summed by unit and kind of cell, with each clock gate's open share (`POWER_BEFORE` compares with another run) |
| `make wear-picture` | the wear layout with its spare groups marked (runs/layout_wear.png) |
| `make scan-shift`, `make xprop`, `make clock-tree` | the project's own checks (checks/README.rst) |

The project needs the machine's `signoff` command (the sign-off), the team's synthesis,
place-and-route, simulation and equivalence tools (tools/README.rst gives them, their
versions and which step each runs), OpenROAD-flow-scripts with its ihp-sg13g2 platform,
OpenROAD, Yosys, Verilator, KLayout, the IHP SG13G2 PDK, and Python 3 with pytest.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `pantin_cgp` |
| tb/ | the self-checking testbench, its case generators, the pair selector's unit testbench, and tb/pending, the list of open items |
| model/ | the bit-true reference model and the scene generator |
| tests/cases/ | generated testbench cases |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | floorplan, power grid, pin, scan and check scripts, flow settings |
| checks/ | own checks: scan shift, four-state reset, clock tree |
| eco/ | the wear revision, change 1 and the 140 MHz grade: their patches, own testbench cases, design files, frame, flow settings, spare plan and metal-only stage |
| signoff/ | sign-off configurations of the four levels and their locked limits; the locked limits of a tall-slot grade (`pantin_cgp_140_tall.limits.toml`) have no configuration or layout yet |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records and the layout picture |
| tools/ | everything that names the team's tools |
