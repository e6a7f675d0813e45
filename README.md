# Pantin-CGP

Pantin-CGP is the catenary geometry processor of a train-roof overhead-line inspection
ASIC. It takes one 4,096-pixel line from each of two upward-looking line-scan cameras every
2,048 cycles of its 120 MHz core clock, finds the contact and messenger wires in each line,
pairs the two views by dynamic programming, triangulates each pair through per-camera
calibration tables, rotates the result by the carbody roll from an IMU-fed Kalman filter,
and sends height and stagger as 64-bit points on an AXI4-Stream port. Tables and settings
load over APB3 on their own clock. The block is one flat hard block in IHP SG13G2 with seven
single-port SRAMs.

![Routed layout of the wear revision](runs/layout_wear.png)

The picture is the routed wear revision of run 17, with its 194 spare cell groups marked in
yellow: seven SRAMs, the keep-out at the north-east corner, pins on the west, east and
south edges. The base revision has the same outline, pins, keep-out, macros and grid
(runs/layout.png), and no spares.

The block comes in two revisions in one frozen outline. The **base** revision (the RTL
frozen at commit `9b5f2b9`) goes into measurement-only vehicles. The **wear** revision adds
the contact-wire wear measurement of the specification's late change: each candidate's
width at half amplitude, scaled to millimetres at the triangulated height, averaged over
the two views into bits 57:48 of the point word, with bit 58 set above a limit that the host
programs (doc/specification.rst, section Wear revision). It is kept as a patch on the
frozen base (eco/wear.patch) and laid out in the frame of the base's routed database,
keeping its outline, pins, pin order, keep-out, macro placements and grid. Its layout holds
spare cells for a metal-only change of the wear logic (doc/specification.rst, section Spare
cells; doc/integration.rst, section Spare cells).

**What is signed off.** Release 1.3 is this commit. Its figures come from one `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a fresh clone of commit `9b8e4d0`, which differs from
this commit only in documents, run records and the spare list check's place in `make
check-views`, which passed on the run's output (runs 18 and
19, 49 minutes, runs/17_release_1_3.rst). It ended `SIGNOFF PASS pantin_cgp: 30
passed` for the base and `SIGNOFF PASS pantin_cgp_wear: 31 passed` for the wear revision, both
with the release bars, and the command exited 0. The wear revision's `frozen` check held its
ports, pins, pin order and outline to the base's database. The own checks passed on both:
scan shift through all eight chains, the four-state reset check, the clock tree report, the
floorplan check, the wear revision's utilization, the layout comparison of the wear revision
with the base, and the comparison and abstract check of their views. The spare list check,
run on the same output, passed.
The base's figures equal those of releases 1.0 to 1.2 (runs 9, 12 and 15). The DRC deck's
extra rules, which a release run of this size leaves out, ran once on each revision with
`make drc-extra` and found no marker in 862 rules (runs/16_spare_cells.rst).

Release 1.3 makes the wear revision's database ready for metal-only changes. After global
placement the flow places 194 groups of spare cells (3,114 cells, 34,876 um2): full groups
with two scan flops on a 150 um grid over every wear region, logic groups on a 65 um grid
over the width units and the wear product, and a 350 um grid over the core. Every input is
tied low, the outputs are open, and the gates and tie nets are kept from repair. A change of
one gate level through the nearest spare leaves positive setup slack on every register of
the wear regions (the least +0.265 ns). After routing, a hold repair against sign-off's own
parasitics mends the ends under +0.085 ns. The wear revision's placed share is 58.0%
against 58.8%, and its hold +0.087 ns. `make views` writes the spare list beside the wear
revision's views.

**What is open.** Nothing is listed in signoff/pending. Both revisions are 2.2 to 2.3 times
the planned cell counts of 31,000 and 33,500 (section Targets). The rtl check rests on
random cycles for 757 (base) and 783 (wear) of its compare points, all arithmetic or state
fed by it (runs/10_clean_signoff.rst), and equivalence is proved with `scan_en` at 0 only.
Mutants 20, 26 and 92 of the base's draw and 20 and 92 of the wear's (and 109 in run 17) survive with
written arguments (tb/README.rst, section Mutants), whose mutation table still refers to the
release 1.1 RTL. The largest N within the latency limit is 11 for the wear revision with its
fold of two, against 18 for the base. The spares take 2.2% of the routed cell area, a little
above the customary 2%. A stage of more than two bits is not served by them, and no
metal-only change has been made, so the integration notes' procedure and its front-end
layer comparison have not been run. The routing detour of an ECO net over its Manhattan
length was not measured. The release DRC leaves out the deck's extra rules and its density
rules; `make drc-extra` ran the extra rules.

The outline is frozen at 2172.96 x 1678.32 um (3,646,922 um2) in flow/outline.mk
(doc/specification.rst, section RTL freeze).

## Targets

Figures are from the release run of commit `9b8e4d0` (runs 18 and 19 of runs/table.rst), unless
another source is named. The base's equal those of runs 7, 9, 12 and 15, and the wear revision's
those of run 17. The block is one
flat level, so its flat timing is the level's own timing.

| Target (specification) | Limit | Base | Wear | Where |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | +0.636 ns | +0.599 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps uncertainty | met | +0.076 ns | +0.087 ns | sign-off `slack` |
| APB clock 50 MHz, scan shift 25 MHz | met | every mode and corner | every mode and corner | sign-off `slack` |
| Line rate, one line pair per 2,048 cycles | 2,048 | 2,048 | 2,048 | bench run `workload` |
| Latency, last pixel to first point | 112 cycles | 72 | 90 | bench run `latency` |
| Static IR drop per rail | 3% | 0.06% (0.74 mV) | 0.06% (0.69 mV) | sign-off `ir`, doc/integration.rst |
| Power at the workload (typical) | | 23.4 mW | 29.0 mW | sign-off `power` |
| Clock `clk` insertion and skew (plan) | 2.2 ns, 250 ps | 1.71 ns, 196 ps | 1.89 ns, 188 ps | sign-off `clocks` |
| DRC, LVS, antennas, router violations | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| DRC with the deck's extra rules | none | 0 | 0 | `make drc-extra` (runs/16_spare_cells.rst) |
| Spare cells, metal-only changes | | none | 194 groups, 3,114 cells, 34,876 um2 | `scripts/check_spares.py` |
| Cells | 31,000; 33,500 | 70,700 logic cells | 74,106 logic cells | `make cells`, `make wear-cells` |
| Utilization at the floorplan | 50%; at most 55% | 50.0% | 52.2% | `scripts/check_utilization.py` |
| Placed share of the routed layout | at most 58.8% | 54.0% | 58.0% | `make check-floorplan` |
| Outline, about 1.3 to 1 | frozen | 2172.96 x 1678.32 um | the same | sign-off `placement`, `frozen` |
| Pins, pin order, keep-out, macros, grid | as the base | | equal | `make wear-match`, `make check-views` |
| Keep-out 140 x 140 um, north-east | no cells, no routing | blockages | blockages | `make check-floorplan` |
| Scan, eight chains within 10% | 10% | 1,546 to 1,547 | 1,631 to 1,632 | `make scan-shift` |
| Coverage, lines and branches | 90% | 99.3%, 98.1% | 99.4%, 98.1% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |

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
count, the four-state reset check, the scan shift simulation, and the wear revision's
patch applied with its lock, design and bench checks.

| Target | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the base, stage by stage, under build/flow/ |
| `make wear-src`, `make wear-synth`, `make wear-place` ... `make wear-finish` | the wear revision under build/wear/, laid out in the base's frame |
| `make check-floorplan`, `make wear-utilization`, `make wear-match` | utilization, keep-out, pins, macros and grid checks |
| `make wear-unit-area` | the cell area and registers of each unit, base against wear, by trial synthesis |
| `make layout-growth`, `make wear-layout-growth` | the cell area that layout adds to the netlist, by kind of cell |
| `make equivalence`, `make early` | the last flow netlist proved equal to the RTL; sign-off's constraint checks on the placed DEF |
| `make bench`, `make wear-bench` | the testbench runs of each revision in Verilator |
| `make function`, `make wear-function` | sign-off's function group of each revision |
| `make signoff` | both revisions from a clean checkout to GDS, both whole sign-off runs, the own checks on both, and the views; `SIGNOFF_FLAGS=--release` gives the release bars |
| `make views`, `make check-views` | hand-off views of both revisions under build/views/ with the wear revision's spare list, their comparison, the abstract check for the top level and the spare list check (doc/integration.rst) |
| `make drc-extra` | the DRC with the deck's extra rules on both revisions' final GDS, once, under build/so_drc_extra/ |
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
| tb/ | the self-checking testbench and its case generator |
| model/ | the bit-true reference model and the scene generator |
| tests/cases/ | generated testbench cases |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | floorplan, power grid, pin, scan and check scripts, flow settings |
| checks/ | own checks: scan shift, four-state reset, clock tree |
| eco/ | the wear revision: its patches, its own testbench cases, design file, frame and flow settings |
| signoff/ | sign-off configurations of both revisions, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records and the layout picture |
| tools/ | everything that names the team's tools |
