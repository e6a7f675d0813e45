Setup gap between the flow and sign-off at 140 MHz
==================================================

Run 37 of the grade signed off with a setup slack of +0.030 ns (``func``, slow corner), while
the repair at global route had ended at +0.198 ns and the stage's report read ``worst slack max
0.20``. The repair aims at ``SETUP_SLACK_MARGIN`` past the period on the flow's estimate, so a
gap larger than that margin can leave sign-off short. The same ends were timed again on run 37's
databases, each view in a session of its own at the slow corner, and compared end by end. No
layout was run.

Views
-----

=============== ============================= =========================================================== ===========
View            Database                      Parasitics                                                  Worst setup
=============== ============================= =========================================================== ===========
A, global route ``grade_140/5_1_grt.odb``     estimate from the global routes, with the platform's values +0.179 ns
B, routed       ``grade_140_eco/6_final.odb`` the flow's own extraction, ``6_final.spef``                 +0.097 ns
C, sign-off     sign-off's ``final.odb``      sign-off's ``slow_1p08V_125C.spef``                         +0.030 ns
C, nominal      sign-off's ``final.odb``      sign-off's ``typ_1p20V_25C.spef``                           +0.177 ns
B, sign-off RC  ``grade_140_eco/6_final.odb`` sign-off's ``slow_1p08V_125C.spef``                         +0.029 ns
A, scaled       ``grade_140/5_1_grt.odb``     estimate with capacitance times 1.12                        +0.045 ns
=============== ============================= =========================================================== ===========

A and B run in the router with the flow's written SDC of the stage (``5_1_grt.sdc``,
``6_final.sdc``) and the flow's libraries. C follows sign-off's own script: OpenSTA in
``openroad`` on sign-off's database, ``constraints/func.sdc`` read with the clock tree built, clocks
propagated, on-chip variation, and the SPEF read again after the SDC. C reproduces sign-off's
figure exactly (0.030009 ns in both).

Path by path
------------

Slack in ns at six of sign-off's worst ends, one per group of paths:

===================================================== ====== ========= ====== ========== ======
Endpoint                                              A      A, scaled B      C, nominal C
===================================================== ====== ========= ====== ========== ======
``u_peak1.left_search[15]$_DFF_PP0_/D``               +0.206 +0.068    +0.097 +0.177     +0.030
``u_matcher.u_sort.boundary[106]$_DFF_PP0_/D``        +0.308 +0.175    +0.155 +0.237     +0.082
``u_triangulate.interpolate_spread[3]$_DFF_PP0_/D``   +0.180 +0.062    +0.130 +0.199     +0.093
``u_matcher.u_sort.sorted_disparity[34]$_DFF_PP0_/D`` +0.419 +0.265    +0.242 +0.297     +0.114
``u_rotate.yc_low[24]$_DFF_PP0_/D``                   +0.242 +0.066    +0.232 +0.299     +0.122
``u_peak1.right_search_a[31]$_DFF_PP0_/D``            +0.233 +0.104    +0.179 +0.264     +0.139
===================================================== ====== ========= ====== ========== ======

The parts of the worst path (``u_ridge1.response_has_odd`` to ``u_peak1.left_search[15]``), in ns.
Clock arrivals are at the register clock pins after the source edge:

================== ======== ========= ======== ========
Part               A        A, scaled B        C
================== ======== ========= ======== ========
launch clock       1.8231   1.9031    1.7630   1.9171
capture clock      1.6719   1.7411    1.6313   1.7590
CRPR               0.1126   0.1185    0.1089   0.1185
data path          6.3023   6.4362    6.4347   6.4853
setup time         0.3446   0.3446    0.3373   0.3371
slack              +0.2064  +0.0677   +0.0971  +0.0300
================== ======== ========= ======== ========

Every view applies the SDC's 5% early and late derates on cells and nets, the setup uncertainty
of 0.25 ns and the same Liberty views (sign-off's 512x64 copy differs from the kit's only in a
``max_capacitance`` attribute). Between A and C the launch clock grows by 0.094 ns and the
capture clock by 0.087 ns, so the tree adds only 0.001 ns net of CRPR. The rest is in the data
path, 0.183 ns on 6.3 ns. A's worst path to this end runs through ``_129278_``, B's and C's
through ``rebuffer15537``. The netlist is the same, since detailed routing added only diodes and
the hold repair 15 buffers.

Cause
-----

The gap is in the parasitics alone. The router timing the final layout with sign-off's slow SPEF
(B, sign-off RC) reads +0.029 ns, and over sign-off's 200 worst ends it stays within 0.0014 ns of
sign-off. Libraries, constraints, derates, clock propagation and CRPR therefore agree.

Sign-off extracts the layout once and writes its slow corner with every capacitance scaled by
1.12 (max RC), its fast corner by 0.88, and the typical one unscaled. The three SPEF files differ
only in their unit line::

    *C_UNIT 1.12 PF

The flow estimates every stage with the platform's nominal values. Over sign-off's 200 worst ends:

=========================================== ======== ======== ======== ========
Slack difference (ns)                       min      median   mean     max
=========================================== ======== ======== ======== ========
A, estimate, less C, nominal extraction     -0.198   -0.031   -0.018   +0.149
C, nominal, less C, slow extraction         +0.076   +0.128   +0.134   +0.185
A less C (the whole gap)                    -0.098   +0.088   +0.117   +0.315
=========================================== ======== ======== ======== ========

The estimate at global route has no bias against sign-off's nominal extraction (worst +0.179
against +0.177), only scatter from end to end. The slow corner's capacitance scale costs every
end 0.08 to 0.19 ns. Of the 0.168 ns in run 37, 0.149 ns is worst against worst on the saved
database. The other 0.020 ns lies between the repair's own last figure (+0.198) and a new
estimate on the saved ``5_1_grt.odb`` (+0.179), with the same layer settings and routing layers,
and was not traced.

The flow's own extraction (B) gives those ends 0.04 to 0.10 ns less slack than sign-off's nominal
one.
On the worst path its data nets carry about 3% more capacitance and its clock branches less wire
delay, so the flow's final report (``worst slack max 0.10``) does not give sign-off's figure
either.

Fix
---

``eco/grade_layer_rc.tcl`` sources the platform's ``setRC.tcl`` and sets each layer and wire
capacitance again, scaled by ``WIRE_CAP_SCALE = 1.12``. The grade passes it to every stage as
``LAYER_PARASITICS_FILE``. The other levels keep the platform's values.

The scale is set for both corners. Values for one corner alone (``set_layer_rc -corner``) were
tried first, but with them the router's global-route estimate falls back to gcell centres: a change of 0.1% on one layer of the slow corner moved the worst slack from +0.179 to
-0.696 ns, and the wire capacitance of ``clk`` from 0.0222 to 0.0298 pF. The fast corner thus
reads 1.12 where sign-off's reads 0.88. On the global-routed database the 500 tightest hold ends
move by -0.008 to +0.027 ns (median +0.001 ns) and the worst hold from +0.100 to +0.104 ns.
Hold is repaired again on the routed layout with sign-off's parasitics, as before.

With the scale, the estimate on run 37's ``5_1_grt.odb`` reads +0.045 ns against sign-off's
+0.030 ns. The margin is then set from the largest gap among the ends within 0.3 ns of sign-off's
worst (197 ends), rounded up to the next 10 ps. ``make g140-setup-gap`` times the global-routed
database with the grade's layer file and fails where that gap exceeds the margin:

=============================================== =========== ===========
Run 37, func, slow corner                       Nominal     Scaled
=============================================== =========== ===========
flow's worst at global route (fresh estimate)   +0.179 ns   +0.045 ns
sign-off's worst                                +0.030 ns   +0.030 ns
gap, worst against worst                        0.149 ns    0.015 ns
gap over the 200 worst ends, median             +0.088 ns   -0.035 ns
gap over the 200 worst ends, mean               +0.117 ns   -0.018 ns
largest gap within 0.3 ns of the worst          0.315 ns    0.170 ns
margin by that rule                             0.32 ns     0.18 ns
=============================================== =========== ===========

``SETUP_SLACK_MARGIN`` is therefore 0.18 ns. The check's report with the grade's settings::

    flow worst +0.045 ns, sign-off worst +0.030 ns
    gap over the worst 200 ends: min -0.228, median -0.035, mean -0.018, max +0.170 ns
    largest gap within 0.3 ns of the worst: +0.170 ns (197 ends), at u_matcher.u_sort.sorted_disparity[47]$_DFF_PP0_/D
    setup_gap: PASS (margin 0.18 ns)

and with the platform's nominal values (``G140_LAYER_RC=$PLATFORM_DIR/setRC.tcl``)::

    flow worst +0.179 ns, sign-off worst +0.030 ns
    largest gap within 0.3 ns of the worst: +0.315 ns (197 ends), at u_matcher.u_sort.sorted_disparity[47]$_DFF_PP0_/D
    setup_gap: FAIL (gap 0.315 ns over the margin of 0.18 ns)

Run 37's repair aimed at 0.1 ns on an estimate that read 0.117 ns above sign-off on the mean, so
about 0.22 ns over sign-off's reading. With the scale and 0.18 ns it aims at about 0.16 ns on the
mean, and the margin covers the scatter instead of the corner's scale.

Failed or not checked
---------------------

* No layout was run with the scale or the new margin. The repair's area at global route and
  sign-off's figures for them are unknown, and the next grade layout must confirm them.
* The scatter and the margin come from one layout, run 37. The check passes there by
  construction. Only its failure on the nominal estimate shows that it separates the two.
* The 0.020 ns between the repair's last figure at global route and a new estimate on the saved
  database was not traced.
* Hold at the fast corner with the scale was timed on the global-routed database only, and no hold
  repair was run with it. The typical corner was not compared.
* The flow's own extraction in its final report still reads above sign-off's slow corner and was
  not changed. Detailed placement sources the platform's values itself, but it repairs nothing.
* Per-corner layer values stay unusable until the router's global-route estimate keeps its routes
  with them.

Later
-----

Run 43 (runs/25_grade_power.rst) laid the clock-gated grade out with the scale of 1.12 and the
margin of 0.18 ns. Hold repair after global route added 1,060 buffers instead of 170, and setup
repair stalled 0.082 ns short, so the grade went back to the nominal estimate (``WIRE_CAP_SCALE``
= 1.0) with a margin of 0.17 ns, the gap on run 37's worst end. ``make g140-setup-gap`` fails by
its rule on the layouts made so.
