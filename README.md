# Pantin-CGP

Pantin-CGP is the catenary geometry processor of a train-roof overhead-line inspection
ASIC. It takes one 4,096-pixel line from each of two upward-looking line-scan cameras every
2,048 cycles of its 120 MHz core clock, finds the contact and messenger wires in each line,
pairs the two views by dynamic programming, triangulates each pair through per-camera
calibration tables, rotates the result by the carbody roll from an IMU-fed Kalman filter,
and sends height and stagger as 64-bit points on an AXI4-Stream port. Tables and settings
load over APB3 on their own clock. The block is one flat hard block in IHP SG13G2 with seven
single-port SRAMs.

![Routed layout](runs/layout.png)

The picture is the routed block (seven SRAMs, keep-out at the north-east corner, pins on
the west, east and south edges) from run 7 of runs/table.rst.

**The base revision is signed off.** One `make signoff NUM_CORES=8` from a fresh clone of commit
`f624a00` with an empty build folder (run 7 of runs/table.rst, 42 minutes) rebuilt the layout from
committed files and ended `SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, and the project's own checks (scan shift through all eight chains, the four-state
reset check, the clock tree report and the floorplan check) passed (runs/10_clean_signoff.rst). Its
figures equal those of run 6. The block is one flat level, so its flat timing is the level's own
timing. The wear revision is in progress (eco/).

Still open: the wear revision's sign-off, and the size, which is 2.3 times the planned 31,000
cells (section Targets).

The RTL is frozen at commit `9b5f2b9`, and the outline at 2172.96 x 1678.32 um
(3,646,922 um2) in flow/outline.mk (doc/specification.rst, section RTL freeze).

## Targets

Figures are from the sign-off run of run 7 (commit `f624a00`, runs/signoff.csv holds the same
figures from run 6) unless another source is named.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.333 ns | setup slack +0.636 ns (func, slow) | sign-off `slack` |
| Hold at the fast corner, 50 ps uncertainty | met | +0.076 ns (func, fast) | sign-off `slack` |
| APB clock 50 MHz, scan shift 25 MHz | met | both modes pass at every corner | sign-off `slack` |
| Line rate, one line pair per 2,048 cycles | 2,048 | 2,048 cycles per line pair | bench run `workload` |
| Latency, last pixel to first point | 112 cycles | 72 cycles | bench run `latency` |
| Static IR drop per rail | 3% | 0.06% (0.74 mV) from TopMetal2 crossings at 100 um | sign-off `ir`, doc/integration.rst |
| Power at the workload | | 23.4 mW (typical corner) | sign-off `power` |
| Clock `clk` insertion and skew (plan) | 2.2 ns, 250 ps | 1.71 ns, 196 ps (slow) | sign-off `clocks` |
| DRC, LVS, antennas, router violations | none | 0, clean, 0, 0 | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Cells | about 31,000 | 70,700 logic cells (228%) | `make cells` |
| Utilization at the floorplan, base netlist | 50% | 50.1% | build/flow/outline.txt |
| Outline, about 1.3 to 1 | | die 2172.96 x 1678.32 um, 3.647 mm2 | sign-off `placement` |
| Keep-out 140 x 140 um, north-east | no cells, no routing | placement and routing blockages | `make check-floorplan` |
| Scan, eight chains balanced within 10% | 10% | 1,546 to 1,547 flops (0.1%) | `make scan-shift` |
| Coverage, lines and branches | 90% | 99.3%, 98.1% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |

The cell count is 2.3 times the planned 31,000 at the smallest accepted CANDIDATES. The
count at N = 8, 10 and 12 was 70,872, 79,613 and 88,460. The matcher's score units and
match tables, the two-lane ridge filters and the pair selector's list storage carry most
of it (doc/specification.rst, section Size). The outline follows from that count by the
utilization rule.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the model's own tests, sign-off's
function group on the RTL (lock, design, bench, coverage and mutants; the locked goals need the layout and are judged by `make signoff`),
the flow through global placement with the floorplan checks, the equivalence of that
netlist with the RTL, `signoff run --early` on the placed DEF, the synthesized cell count,
the four-state reset check and the scan shift simulation.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist under build/flow/synth/ |
| `make floorplan`, `make global-place`, `make place` | databases and DEFs under build/flow/ |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains, layers |
| `make equivalence` | the last flow netlist proved equal to the RTL |
| `make early` | sign-off's constraint checks on the placed DEF |
| `make bench` | the eight testbench runs in Verilator |
| `make function` | sign-off's function group |
| `make signoff` | every result from a clean checkout to GDS, the whole sign-off and the own checks |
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
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run records and the layout picture |
| tools/ | everything that names the team's tools |
