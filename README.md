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

The picture is the routed wear revision of run 14, whose final DEF run 16 rebuilt byte for byte: seven SRAMs, the keep-out
at the north-east corner, pins on the west, east and south edges. The base revision has the
same outline, pins, keep-out, macros and grid (runs/layout.png).

The block comes in two revisions in one frozen outline. The **base** revision (the RTL
frozen at commit `9b5f2b9`) goes into measurement-only vehicles. The **wear** revision adds
the contact-wire wear measurement of the specification's late change: each candidate's
width at half amplitude, scaled to millimetres at the triangulated height, averaged over
the two views into bits 57:48 of the point word, with bit 58 set above a limit that the host
programs (doc/specification.rst, section Wear revision). It is kept as a patch on the
frozen base (eco/wear.patch) and laid out from the base's routed database, keeping its
outline, pins, pin order, keep-out, macro placements and grid.

**What is signed off.** Release 1.2 is this commit. Its figures come from one `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a fresh clone of commit `fe36fa2`, which differs from
this commit only in documents, run records and the testbench notes inside eco/wear.patch
(runs 15 and 16, 46 minutes, runs/15_release_1_2.rst). It ended `SIGNOFF PASS pantin_cgp: 30 passed` for the base and
`SIGNOFF PASS pantin_cgp_wear: 31 passed` for the wear revision, both with the release bars,
and the command exited 0. The wear revision's `frozen` check held its ports, pins, pin order
and outline to the base's database. The own checks passed on both: scan shift through all
eight chains, the four-state reset check, the clock tree report, the floorplan check, the
wear revision's utilization, the layout comparison of the wear revision with the base, and
the comparison and abstract check of their views. The base's figures equal those of
releases 1.0 and 1.1 (runs 9 and 12).

Release 1.2 meets the wear revision's area budget. Two matcher rows now share each score
unit, which takes a column every two cycles (doc/specification.rst, section Matcher fold).
The wear netlist with scan flops went from 56.38% to 52.20% of the free core area (56.4% to
52.3% by the floorplan check), and its latency from 76 to 90 cycles against 112. Hold repair
keeps the base's margin and gives only the SRAM inputs 0.1 ns more, which halved the hold
cells. The floorplan check holds the routed layout's cells to 58.8% (the rule's 55% grown by
the base's 7.0% layout growth); the wear revision is at 56.4%, where release 1.1 was at
61.0%. Two new testbench runs, written beside the locked bench, add flat-top peak pairs, a
peak in every slot of a line, equal scores in the alignment, full and empty lists and
messenger-only pairs back to back.

**What is open.** Nothing is listed in signoff/pending. Both revisions are 2.2 to 2.3 times
the planned cell counts of 31,000 and 33,500 (section Targets). The rtl check rests on
random cycles for 757 (base) and 796 (wear) of its compare points, all arithmetic or state
fed by it (runs/10_clean_signoff.rst), and equivalence is proved with `scan_en` at 0 only.
Mutants 20, 26 and 92 of the base's draw and 20, 92 and 109 of the wear's survive with
written arguments (tb/README.rst, section Mutants). The largest N within the latency limit
is 11 for the wear revision with its fold of two, against 18 for the base. The wear
revision's hold slack of +0.079 ns is 5 ps above release 1.1's +0.074 ns. The release DRC
leaves out the deck's extra rules, and no run of release 1.2 ran them.

The outline is frozen at 2172.96 x 1678.32 um (3,646,922 um2) in flow/outline.mk
(doc/specification.rst, section RTL freeze).

## Targets

Figures are from the release run of commit `fe36fa2` (runs 15 and 16 of runs/table.rst), unless
another source is named. The base's equal those of runs 7, 9 and 12, and the wear revision's those
of run 14. The block is one
flat level, so its flat timing is the level's own timing.

| Target (specification) | Limit | Base | Wear | Where |
|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | +0.636 ns | +0.537 ns | sign-off `slack` |
| Hold at the fast corner, 50 ps uncertainty | met | +0.076 ns | +0.079 ns | sign-off `slack` |
| APB clock 50 MHz, scan shift 25 MHz | met | every mode and corner | every mode and corner | sign-off `slack` |
| Line rate, one line pair per 2,048 cycles | 2,048 | 2,048 | 2,048 | bench run `workload` |
| Latency, last pixel to first point | 112 cycles | 72 | 90 | bench run `latency` |
| Static IR drop per rail | 3% | 0.06% (0.74 mV) | 0.05% (0.66 mV) | sign-off `ir`, doc/integration.rst |
| Power at the workload (typical) | | 23.4 mW | 28.7 mW | sign-off `power` |
| Clock `clk` insertion and skew (plan) | 2.2 ns, 250 ps | 1.71 ns, 196 ps | 1.76 ns, 168 ps | sign-off `clocks` |
| DRC, LVS, antennas, router violations | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Cells | 31,000; 33,500 | 70,700 logic cells | 74,106 logic cells | `make cells`, `make wear-cells` |
| Utilization at the floorplan | 50%; at most 55% | 50.0% | 52.2% | `scripts/check_utilization.py` |
| Placed share of the routed layout | at most 58.8% | 54.0% | 56.4% | `make check-floorplan` |
| Outline, about 1.3 to 1 | frozen | 2172.96 x 1678.32 um | the same | sign-off `placement`, `frozen` |
| Pins, pin order, keep-out, macros, grid | as the base | | equal | `make wear-match`, `make check-views` |
| Keep-out 140 x 140 um, north-east | no cells, no routing | blockages | blockages | `make check-floorplan` |
| Scan, eight chains within 10% | 10% | 1,546 to 1,547 | 1,631 to 1,632 | `make scan-shift` |
| Coverage, lines and branches | 90% | 99.3%, 98.1% | 99.4%, 98.1% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |

The cell count is 2.3 times the
planned 31,000 at the smallest accepted CANDIDATES. The count at N = 8, 10 and 12 was
70,872, 79,613 and 88,460. The matcher's score units and match tables, the two-lane ridge
filters and the pair selector's list storage carry most of it (doc/specification.rst,
section Size). The outline follows from that count by the utilization rule.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the model's own tests, the tests of
the floorplan and revision checks, sign-off's function group on the base RTL (lock, design,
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
| `make views`, `make check-views` | hand-off views of both revisions under build/views/, their comparison, and the abstract check for the top level (doc/integration.rst) |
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
