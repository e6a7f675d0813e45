Wear revision, change 1
=======================

Run 20 is change 1 of the wear revision (doc/specification.rst, section Change 1), made in the
metal and via layers of run 17's final database and judged by one whole sign-off run with
``--record``::

    make eco1-finish NUM_CORES=8
    signoff run signoff/pantin_cgp_wear_eco1.toml --record -j 8 --out build/so_eco1

Its inputs are those of commit ``b94f8a7``. The layout was made before the
stage named each touched net once (``b93cd5b``) and before the plan listed the tie cell of a
used multiplexer (``14e4540``): the edits and the routed layout are the same. The run ended::

    SIGNOFF PASS pantin_cgp_wear_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote the level's 17 rows of runs/signoff.csv. The DRC ran the deck's extra rules,
because this is not a release run, and found nothing in 862 rules (2,585 s).

The change
----------

``eco/wear_eco1_plan.py`` compares the registers of the wear revision's synthesis with those
of the changed RTL's: the change adds exactly ``u_matcher.result_layer``,
``u_triangulate.request_layer``, ``layer_pipe[0]`` to ``layer_pipe[13]`` and ``point_layer``,
and removes none. It stops when the synthesis adds any other set (seen on the synthesis of another
form, whose registers have other names). Each register is made from the nearest free
spare flop to the register of its stage, and each gate from the nearest spare of its kind:

========================== =========== =============================== ============================= ========
Spare                      Kind        Makes                           Joins                         Distance
========================== =========== =============================== ============================= ========
``spare_g035_sdfrbpq_1_0`` flop        ``u_matcher.result_layer``      ``u_matcher.result_marker``   389 um
``spare_g039_sdfrbpq_1_1`` flop        ``u_triangulate.request_layer`` ``request_info[53]``          55 um
``spare_g040_sdfrbpq_1_0`` flop        ``layer_pipe[0]``               ``macro_info[53]``            60 um
``spare_g040_sdfrbpq_1_1`` flop        ``layer_pipe[1]``               ``capture_info[53]``          44 um
``spare_g036_sdfrbpq_1_1`` flop        ``layer_pipe[2]``               ``interpolate_info[53]``      115 um
``spare_g037_sdfrbpq_1_1`` flop        ``layer_pipe[3]``               ``slope_info[53]``            132 um
``spare_g037_sdfrbpq_1_0`` flop        ``layer_pipe[4]``               ``divisor_info[53]``          73 um
``spare_g038_sdfrbpq_1_1`` flop        ``layer_pipe[5]``               ``g_divide[1].info[53]``      98 um
``spare_g038_sdfrbpq_1_0`` flop        ``layer_pipe[6]``               ``g_divide[2].info[53]``      71 um
``spare_g034_sdfrbpq_1_0`` flop        ``layer_pipe[7]``               ``g_divide[3].info[53]``      28 um
``spare_g034_sdfrbpq_1_1`` flop        ``layer_pipe[8]``               ``g_divide[4].info[53]``      29 um
``spare_g030_sdfrbpq_1_1`` flop        ``layer_pipe[9]``               ``g_divide[5].info[53]``      130 um
``spare_g030_sdfrbpq_1_0`` flop        ``layer_pipe[10]``              ``g_divide[6].info[53]``      70 um
``spare_g049_sdfrbpq_1_1`` flop        ``layer_pipe[11]``              ``g_divide[7].info[53]``      123 um
``spare_g049_sdfrbpq_1_0`` flop        ``layer_pipe[12]``              ``height_info[53]``           95 um
``spare_g048_sdfrbpq_1_1`` flop        ``layer_pipe[13]``              ``product_info[53]``          209 um
``spare_g048_sdfrbpq_1_0`` flop        ``u_triangulate.point_layer``   ``point_marker``              245 um
``spare_g188_nor2_1_1``    NOR         ``state[2]`` nor ``state[0]``   ``u_matcher.state[2]``        128 um
``spare_g188_nand2_1_1``   NAND        ``state != CONTACT_CHAIN``      ``u_matcher.state[1]``        124 um
``spare_g179_mux2_1_0``    multiplexer hold of ``result_layer``        ``u_matcher.result_track[0]`` 78 um
``spare_g039_mux2_1_0``    multiplexer hold of ``request_layer``       ``request_info[53]``          82 um
``spare_g049_mux2_1_0``    multiplexer ``worn`` on the contact layer   ``u_rotate.partial_worn``     61 um
``spare_g049_tielo_0``     tie-low     the multiplexer's A1 (0)        ``u_rotate.partial_worn``     69 um
========================== =========== =============================== ============================= ========

Distances are Manhattan, between lower left corners. The flops take clock, reset and scan
enable from the nearest register behind the same clock gate whose net drives fewer than eight
pins. A first plan took them from the nearest register alone, and its trial sign-off failed
``electrical`` with nine nets over the fanout limit of 8 (``rebuffer11586/X 10 (at most 8)``).
No flop lies more than 100 um from its clock leaf's nearest sink, so none needed a spare buffer
on its clock. The flops join scan chain 5 after ``request_info[53]``, in pipeline order.

``eco/wear_eco1.tcl`` starts an incremental global route, makes the 121 connections of the
plan, removes the wires of every net that gained or lost a pin, ends the global route and
routes in detail. Those are 79 nets: the 22 new ones, 13 clock leaves, 12 tie nets, 25 scan
enable and reset nets of the new flops, the two hold nets, the compare's input, the three state
bits and ``request_info[53]``'s output, which the chain now leaves for the new flops. Run
20's log named that last net twice, once with its brackets escaped, and counted 80; the stage
now takes each name from the database. The
router left no violation in two
passes, ``check_antennas`` found none, and no cell changed. Sign-off's ``frozen`` counts 82 nets
with other wires, since the router also moves a few neighbours. The fill cells stayed.

=============== ===== ===========================================================
Frozen figure   Value Check
=============== ===== ===========================================================
cells_added     0     ``base_layers``: the same cells in the same places, fill too
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   82
=============== ===== ===========================================================

``ports``, ``pins``, ``pin_order`` and ``outline`` passed too, against run 17's final DEF.

Before and after
----------------

=========================================== ================= =================
Figure                                      Run 19 (wear)     Run 20 (change 1)
=========================================== ================= =================
setup slack, slow (ns)                      +0.599            +0.599
hold slack, fast (ns)                       +0.087            +0.087
least setup slack on the change's paths     none              +1.161
least hold slack on the change's paths      none              +0.155
power (mW)                                  29.03             29.04
leakage (uW)                                21.3              21.3
clock insertion, skew (ns)                  1.692 to 1.858,   1.692 to 1.858,
                                            0.166             0.166
clock tree sinks                            12,962 registers  12,979 registers
spare cells left                            3,114             3,091
spare flops left                            102               85
scan chains (flops)                         1,631 to 1,632    1,631 to 1,632,
                                                              chain 5 1,649
IR drop (mV)                                0.69              0.69
mutants caught                              29 of 30,         29 of 30,
                                            19 of 20          18 of 20
=========================================== ================= =================

The slacks on the change's paths are the trial sign-off's of the same edits
(``--only timing``): setup from ``u_pair_select.pair_count1[3]`` into ``result_layer``'s flop at
+1.161 ns, hold from ``request_layer`` into ``layer_pipe[0]`` at +0.155 ns. No hold repair was
needed, so the spare delay cells stay unused. The mutants that survive are 20, 92 and 109,
those of the wear revision (tb/README.rst).

Every own check passed on run 20's layout:

.. code-block:: text

   chain  traced   flow simulated errors  verdict
       5    1649   1649      1649      0  PASS
   balance: longest 1649, shortest 1631, 1.1% apart (limit 10%)
   scan_shift: PASS
   xprop: PASS
   clk        all        12986    1.784    1.692    1.858    0.166  PASS (insertion <= 2.2, skew <= 0.25)
   pass  every scan flop is on a chain (0 left out)
   compare_layouts: PASS

Without the change's log, which gives chain 5's new length, the scan check fails as it should
(``chain 5: flow reports 1632``).

Cause and fix
-------------

The first sign-off of the layout, on the first form of the RTL (the layer bit inside each
stage's point information), left 16 registers undecided in ``equiv``:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 609 s
           error registers: 16 of 13072 registers' next states are undecided: u_triangulate.interpolate_spread[0], ...

Those registers take the wear spread, the sum of two 8 x 8 products. The changed RTL's
synthesis had built them with another structure than the wear revision's, which the layout
keeps, and the proof gave up. Two other forms of the RTL were synthesized and proved against
the wear revision's layout: the bit in a shift register of its own inside triangulation, and
the bit in a module of its own on the free clock. Both decided every register but the changed
ones. The shift register was kept, because its flops stay behind triangulation's clock gate,
with the stage's own leaves. The review read the first form (doc/design_review.rst, C9).

Density
-------

``make density`` ran the DRC once on the change's GDS as it ships, with the deck's density
rules and without its extra rules, in 18 min 47 s (1,124 s in the check, 775 s of it in the
density deck). The main rules found nothing. The density rules found:

================ ============================================== ======== ======= ========
Rule             Bound                                          Block    Result  Markers
================ ============================================== ======== ======= ========
AFil.g           Activ, global, at least 35%                    34.00%   fail    1
GFil.g           GatPoly, global, at least 15%                  21.37%   pass
M1.j, M1.k       Metal1, global, 35% to 60%                     29.22%   fail    1
M2.j to M5.j     Metal2 to Metal5, global, at least 35%         13.56%,  fail    1 each
                                                                15.89%,
                                                                14.82%,
                                                                8.86%
M1Fil.h          Metal1 and fill, any 800 um window, 25%                 pass
M2Fil.h to       Metal2 to Metal5 and fill, any 800 um window,           fail    20 each
M5Fil.h          at least 25%
TM1.c            TopMetal1, global, at least 25%                5.68%    fail    1
TM2.c            TopMetal2, global, at least 25%                0.00%    fail    1
================ ============================================== ======== ======= ========

The maximum densities, the other Activ rules, the slot rules and LBE.i passed. The block alone
cannot meet these rules, and doc/integration.rst (section Fill and density) says how the chip
meets them over the block.

Not checked
-----------

* The review read the first form of the RTL and was not repeated on the released one.
* The routing detour of the ECO nets over their Manhattan length was not measured.
* Density after the chip's fill was not run, since the block has no top level here.
* The mutant that removes ``result_layer``'s reset survives the testbench, and no port
  sequence shows it: the bit is written with every word before it is read (tb/README.rst).
