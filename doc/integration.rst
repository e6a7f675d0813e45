Integration notes
=================

Pantin-CGP is delivered as one flat hard block, ``pantin_cgp``, in three revisions with the
same outline, pins, keep-out, macro placements and power grid. The ``base`` revision goes
into the measurement-only vehicles. The ``wear`` revision adds the contact-wire wear fields
of the point word (doc/specification.rst, section Wear revision) and goes into every other
vehicle. The wear revision, change 1 (level ``pantin_cgp_wear_eco1``), sets ``worn`` on
contact points only (section Change 1 of the specification). It is made in the metal and
via layers of the wear revision, so it takes the wear revision's front-end masks, and it
replaces the wear revision in the vehicles that take it once the rail operator accepts the
wear method. The 140 MHz grade (level ``pantin_cgp_140``) is change 1's function laid out
again for a 7.142 ns ``clk`` in the same frame (section 140 MHz grade of the specification).
It has its own cells and its own front-end masks. Any revision or grade can replace another in
a top level without a change of floorplan, power or routing at the top.

Views
-----

``make views`` writes the views of each revision under ``build/views/base``,
``build/views/wear`` and ``build/views/eco1``, from the final layout and the sign-off run's
parasitics. None of them is committed.

============================== ==============================================================
File                           Content
============================== ==============================================================
``pantin_cgp.gds``             signed-off layout, with the SRAMs' GDS merged in
``pantin_cgp.v``               final netlist
``pantin_cgp.def``             final layout database
``pantin_cgp.lef``             abstract: pins, Metal1 to Metal5 blocked, the footprint as OVERLAP
``pantin_cgp_slow.lib``        timing model at slow_1p08V_125C with maximum RC
``pantin_cgp_typ.lib``         timing model at typ_1p20V_25C
``pantin_cgp_fast.lib``        timing model at fast_1p32V_m40C with minimum RC
``pantin_cgp_CORNER.spef``     parasitics of each corner, as extracted by the sign-off run
``func.sdc``, ``shift.sdc``    the constraints of each mode
``pin_order.cfg``              the pin order that the floorplan places from
``spares.csv``                 wear revision and change 1: every spare cell left (section Spare cells)
============================== ==============================================================

Each timing model is written in a session that has loaded that corner alone, from an SDC
without driving cells, so that every arc is the block's own and the fast model has its own
clock-to-output. ``make check-views`` compares each revision's views with the base's:
size, pin names, directions, layers and shapes, pin order along each edge, obstructions
and the pin order file from the LEF, and die, rows, pins, keep-out, macros and grid from
the final DEFs. It fails on any difference. It also holds each revision's abstract to its
final DEF (``scripts/check_abstract.py``, section Outline and keep-out): no obstruction on
TopMetal2; none in the keep-out on any layer, and no pin or other shape there that the
layout does not have; no TopMetal1 or TopVia2 obstruction over the supply pins; TopMetal1
obstructed exactly where the block has shapes besides its pins; and the footprint without
the keep-out as OVERLAP. It fails on any of these, as on the abstract of release 1.0, which
blocked every layer up to TopMetal2 over the whole die.

Outline and keep-out
--------------------

The outline follows from the utilization rule of the specification (section Floorplan) and
is frozen in ``flow/outline.mk``: a die of 2172.96 x 1678.32 um with a core of
2152.80 x 1655.64 um, for both revisions. A keep-out of 140 x 140 um at the north-east
corner (x 2032.96 to 2172.96 um, y 1538.32 to 1678.32 um) holds the chip's process and
temperature monitor. The block's layout has a placement blockage and a routing blockage on
every layer there, and no cell, wire or pin.

The abstract leaves the keep-out and the upper layers to the top level. ``make views`` writes
it in two steps (``flow/handoff/views.mk``): ``write_abstract_lef -bloat_occupied_layers``
(``flow/handoff/views.tcl``) gives the pins, and ``flow/handoff/abstract_lef.py`` replaces its
obstructions with these, from the final DEF:

- Metal1 to Metal5 blocked over the footprint, the die without the keep-out, as two
  rectangles on each layer;
- TopMetal1, TopVia2 and TopMetal2 blocked only where the block has shapes besides its pins.
  Both revisions have none: their only TopMetal1 shapes are the supply straps and the vias
  on them, all inside the pins VDD and VSS, so these layers carry no obstruction;
- nothing blocked in the keep-out on any layer;
- the footprint given as two OVERLAP rectangles, so that the top level's placer may use the
  keep-out.

What the top level may use:

=================== ============================================ ======================
Layer               Over the block                               In the keep-out
=================== ============================================ ======================
Metal1 to Metal5    no                                           yes
TopMetal1           where the abstract leaves it free, with      yes
                    TopVia2 onto the supply straps
TopMetal2           yes, everywhere                              yes
placement           no                                           yes, any cell or macro
=================== ============================================ ======================

``make check-views`` checks each of these in both revisions' abstracts (section Views).

Pins
----

The pin order is ``flow/pin_order.cfg``, which the floorplan script places from. The wear
revision takes its pins from the base's routed database, so both have the same 298 pins in
the same places.

========== ================================================ ============================================
Edge       Pins                                             Between
========== ================================================ ============================================
west       ``cam0_*``                                       thr0 and hist0
west       ``cam1_*``                                       hist1 and thr1
east       ``pts_*``                                        outq and cal1, south of the keep-out
south      APB, ``imu_*``, ``test_mode``, ``scan_*``,       hist1 and outq, ``clk`` at the centre
           ``clk``, ``rst_n``, ``pclk``, ``presetn``
========== ================================================ ============================================

Signals and clocks use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps. TopMetal2 belongs to the top level.

Power
-----

The block's supply pins are vertical TopMetal1 straps of VDD and VSS at a 75.6 um pitch.
The top level joins them with horizontal TopMetal2 straps and vias at every crossing. Both
revisions were signed off with TopMetal2 straps at a 100 um pitch for each net, VDD from
y = 50 um and VSS from y = 100 um, fed at every crossing. The abstract blocks neither
TopMetal2 nor the straps (section Outline and keep-out), so the top level can build this
grid over the block as it was signed off.

The specification's static drop limit is 3% per rail, and the drops of the levels add. The
block's own share, measured from the crossings at the workload's power, is small, and the
top keeps the rest.

Figures are from the sign-off runs of runs 51 (base) and 52 (wear) of runs/table.rst.

========== ============ ================= =================================
Revision   Power        Drop in block     Left to the top of the 3% limit
========== ============ ================= =================================
base       23.0 mW      0.87 mV (0.07%)   2.93%
wear       29.1 mW      0.78 mV (0.07%)   2.93%
========== ============ ================= =================================

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. Both resets are
asynchronous at the pins and synchronized inside the block in assertion and release, so
each clock must run for at least three cycles while its reset is low. A reset of one
domain alone is allowed at any time (doc/interface.rst, section Resets).

Clock insertion from the pin to the registers, from the timing models of runs 51 and 52
(``min_clock_tree_path`` to ``max_clock_tree_path``, at an ideal input edge), in ns:

========= ======= ================ ================ ================
Revision  Clock   slow             typical          fast
========= ======= ================ ================ ================
base      clk     1.656 to 1.873   1.072 to 1.202   0.731 to 0.819
base      pclk    0.364 to 0.368   0.236 to 0.242   0.166 to 0.173
wear      clk     1.707 to 1.879   1.106 to 1.201   0.763 to 0.823
wear      pclk    0.454 to 0.464   0.289 to 0.303   0.194 to 0.210
========= ======= ================ ================ ================

The grade's views are under build/views/g140. Its timing models and SDC take ``clk`` at
7.142 ns: the constraints read ``CORE_PERIOD``, which the top level sets to 7.142 for the grade.
Inside the grade, the flops that capture the 512-word SRAMs' read data are clocked 0.71 to
0.84 ns after their SRAM (run 54), which its models carry. Its reset copies release every unit one
``clk`` cycle later than in the other levels, and the camera ready outputs with them.

The top level balances its own ``clk`` tree against these figures. The wear revision's
``clk`` tree is about 50 ps longer at its shortest branch and its ``pclk`` tree about 90 ps
longer than the base's, so a top built for the base must be checked again with the wear
revision's models. The layouts of runs 51 to 54 differ from those of release 1.7 and earlier,
so a top built with the earlier views must take these.

Port timing
-----------

The budgets are the specification's, counted from the mean clock arrival at the
block's registers. Every output comes from a flop with only buffers after it. The block is
one flat level with no hardened blocks inside, so its flat timing at sign-off is the
level's own timing, and the Liberty views carry it to the top level.

================================== ======== ======= ================ ===========
Ports                              Clock    Budget  Driver           Load
================================== ======== ======= ================ ===========
``cam0_*``, ``cam1_*``             clk      3.0 ns  sg13g2_buf_4     10 fF
``imu_*``                          clk      4.2 ns  sg13g2_buf_4     20 fF
``pts_*``                          clk      4.5 ns  sg13g2_buf_4     50 fF
APB3 ports                         pclk     8.0 ns  sg13g2_buf_4     20 fF
``rst_n``, ``presetn``             none     none    sg13g2_buf_4     input
``test_mode``, ``scan_en``         none     none    sg13g2_buf_4     input
================================== ======== ======= ================ ===========

The resets have no budget, because they are synchronized inside the block in assertion and
release, and ``test_mode`` and ``scan_en`` are static in each mode.

Scan
----

Every flop is a scan flop, in eight chains from ``scan_in[k]`` to ``scan_out[k]``,
balanced within 10%. In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the tester drives
``clk`` and ``pclk`` in phase at 25 MHz and holds both resets inactive. The ``pclk`` flops
end chain 7 behind a lockup latch (``sg13g2_dllrq_1``). The chains are stitched by place,
so their order differs between the revisions; the base's chains hold 1,530 and 1,531 flops,
the wear revision's 1,616 and 1,617, and the grade's 1,641 each.

Spare cells
-----------

The wear revision's layout holds 182 groups of spare cells for changes that touch only the
metal and via layers (doc/specification.rst, section Spare cells). The base holds none.
``make views`` writes ``build/views/wear/spares.csv`` from a query of the final database. It
finds the spares by their connections: every input driven by a tie cell, and no load on any
output, and each tie cell that drives only spares or nothing. Each row gives the instance,
the cell, the x and y of its lower left corner in um, its orientation and its placement
status (FIRM). A group's cells share the name prefix ``spare_gNNN_``, and its tie-low cell
``spare_gNNN_tielo_0`` drives the tie net ``spare_gNNN_tie``. ``make check-views`` holds the
list to what the flow inserted (``scripts/check_spares.py``), and ``runs/layout_wear.png``
marks the groups in yellow.

A metal-only change to the wear revision goes like this:

1. Synthesize the changed RTL and prove it against the released netlist's logic, to find
   the gates and registers that change. Look first for a change without a spare, such as
   swapping two multiplexer inputs for an inverted select. Then, for each new cell, pick
   the spare of that kind nearest the change, in Manhattan distance, from ``spares.csv``.
2. On the wear revision's final database, as a scripted stage of its own, start an
   incremental global route. Take each chosen spare's inputs off the tie net and onto the
   change's nets, and connect its outputs. The tie net is dont_touch, so clear that first.
   For a spare flop, also connect:

   - CLK to the leaf net of the clock tree that clocks the stage's own flops, behind the
     same clock gate, and for a flop that joins a chain, the leaf of its chain
     neighbours. Never take the leaf of a port register;
   - RESET_B to the synchronized reset that the stage's own flops use, or to the group's
     tie-high cell for a flop without reset, such as one that drives a macro pin;
   - SCD to the previous flop's Q and SCE to the scan enable's tree, and the next flop's
     SCD to its Q, so that it joins a chain.

   Destroy the wires of every touched net, end the incremental global route, and route in
   detail. Leave the fill cells in place: removing and placing them again would change the
   front-end layers. On a long ECO net, connect the group's antenna diode beside the gate.
3. No cell is added, moved or resized: every cell of the changed database keeps the
   released one's master and place. Prove the new netlist equal to the changed RTL, and run
   the whole sign-off with the release bars. It times hold at both corners and in both
   modes, so it covers the paths that a rewire shortens and the sinks of a leaf that a
   spare flop joins. The change must keep hold at +0.074 ns or more.
4. The sign-off of the changed level compares its layout with the released one. Its
   ``frozen`` check, with ``base_layers`` against the released final DEF, requires the
   same cells, fill cells included, with the same masters, places and orientations, and
   its ``drc`` check holds the GDS to that database. The front-end layers come only from
   the cells, so this is the front-end comparison, and the project writes none of its own.
   The change's record lists the spares that it used, since ``scripts/check_spares.py``
   then finds them no longer spare (``--used``).

Such a change redraws only Metal1 to Metal5 and Via1 to Via4, the layers of the signal
routing and of the cells' pins. The front-end layers do not change: wells, active,
implants, gate poly and contacts. Neither do TopVia1, TopMetal1, TopVia2 and TopMetal2,
which carry the power grid and the supply pins. So a metal-only change needs new masks for
those nine layers only. The block carries no fill shapes of its own; the chip's fill over
it is the subject of section Fill and density.

Change 1 of the wear revision used 23 spares in 11 groups: 17 flops, three multiplexers,
a NAND, a NOR and a tie-low cell (``eco/wear_eco1_plan.py``, listed in
runs/27_pair_selection.rst). Its flops take clock leaves of the matcher's and of
triangulation's gated clocks and join the scan chain of ``u_triangulate.request_info[53]``,
chain 6 in the layout of run 52, which is then 1,633 flops long against 1,616 and 1,617 for
the others. Its spare list, ``build/views/eco1/spares.csv``, holds the 2,879 spares left, 69
of them flops, and a second change picks from that list.

Each spare flop that joins a chain makes that chain one flop longer, so the tester's chain
order and its scan patterns must be generated again. The spares' own inputs are tied, so
their stuck-at faults cannot be tested, and a fault coverage of the block leaves out its
2,902 spare cells (2,879 after change 1).

Fill and density
----------------

IHP's density rules apply to the whole chip and to every 800 um window of it, and the block
does not meet them alone. The deck's density rules were run once on change 1's GDS of run 53
(``make density``, runs/28_release_1_8.rst):

=========== ============ ================ ==============================================
Layer       Block        Chip bound       Rule that fails on the block alone
=========== ============ ================ ==============================================
Activ       33.95%       35% to 55%       AFil.g (global)
GatPoly     21.42%       at least 15%     none
Metal1      29.14%       35% to 60%       M1.j (global)
Metal2      13.55%       35% to 60%       M2.j (global), M2Fil.h (20 windows under 25%)
Metal3      15.72%       35% to 60%       M3.j, M3Fil.h (20 windows)
Metal4      14.91%       35% to 60%       M4.j, M4Fil.h (20 windows)
Metal5      8.63%        35% to 60%       M5.j, M5Fil.h (20 windows)
TopMetal1   5.68%        25% to 70%       TM1.c (global)
TopMetal2   0.00%        25% to 70%       TM2.c (global)
=========== ============ ================ ==============================================

The chip meets these rules with fill that the top level draws over the block, in the merged
GDS, after the blocks are placed. The block's abstract blocks Metal1 to Metal5 for routing,
but not for fill: the fill step reads the merged layout and keeps its spacing to every shape
of the block, so it lands in the free tracks between the block's wires, over the SRAMs' free
metal and in the keep-out. Every 800 um window over the block must reach 25% on Metal2 to
Metal5 with that fill. The block's Metal5 stands at 8.63%, so most of its windows need fill
on that layer. Activ and GatPoly fill can go only where the block has no cells: the keep-out,
the halos and the SRAMs' edges. The global Activ shortfall of 1% is made up over the rest of
the chip. The top level's own TopMetal1 and TopMetal2 fill, outside the block's supply pins
and straps, meets TM1.c and TM2.c.

The front-end fill (Activ and GatPoly) over the block is drawn once, with the masks of the
first revision that a chip takes, and kept unchanged after. A metal-only change redraws
Metal1 to Metal5 and Via1 to Via4 in any case, so the chip's fill on Metal1 to Metal5 over the
block is removed and drawn again around the changed wires, and the density rules are run
again on the chip. TopMetal1, TopMetal2 and their fill do not change. No chip has been filled
or checked here, so these steps are not yet tested.
