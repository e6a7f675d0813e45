Clean sign-off of the base
==========================

Run 7 of ``runs/table.rst`` rebuilt the base from a fresh clone of commit ``f624a00`` with an empty
build folder (a link to a new folder under /var/cache), in one command::

    make signoff NUM_CORES=8

It synthesized the frozen RTL, floorplanned, placed with scan stitching, built the clock tree, routed,
filled, wrote the GDS, ran the whole ``signoff run signoff/pantin_cgp.toml`` and then the project's own
checks. It took 41 min 51 s of wall time (the DRC deck 39 min of it, inside the sign-off run) and at
most 8.4 GB of memory, and exited 0. The sign-off run ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults

and the own checks ended ``scan_shift: PASS`` (eight chains of 1,546 and 1,547 flops, no errors),
``xprop: PASS``, ``clock_tree: PASS`` (clk insertion 1.609 to 1.708 ns, skew 0.216 ns at the
registers) and the floorplan check with 0 failures. ``record`` compared the figures with
``runs/signoff.csv`` and passed, so the file was not renewed.

The rebuilt layout has the figures of run 6 to the last digit that the report gives, so flow and RTL
rebuild the signed-off database from committed files alone.

======================================= ================== ==================
Figure                                  Run 6 (b77c833)    Run 7 (f624a00)
======================================= ================== ==================
Setup slack, func, slow                 +0.636 ns          +0.63643 ns
Hold slack, func, fast                  +0.076 ns          +0.076097 ns
clk latency and skew, slow              1.713, 0.196 ns    1.7127, 0.1956 ns
Cell area                               1,485,549 um2      1,485,549 um2
Power (func, workload, typical)         23.4 mW            23.44 mW
Static drop (VDD)                       0.74 mV            0.743 mV
DRC markers, router violations          0, 0               0, 0
Coverage, lines and branches            99.3%, 98.1%       99.3%, 98.1%
Mutants caught                          27/30, 19/20       27/30, 19/20
Die area (goal at most 3,646,923 um2)   not a goal         3,646,922 um2
======================================= ================== ==================

Unproven compare points
-----------------------

The ``rtl`` check proved 37,750 of the 38,507 compare points and ran the remaining 757 over 64 random
runs of 20,000 cycles. ``points.txt`` of the check lists them, all as undecided register next states:

================================================ ======= ===================================================
Registers                                        Points  Kind
================================================ ======= ===================================================
``u_matcher.g_row[*].u_score.amplitude_penalty``  128    product of the amplitude weight and difference
``u_matcher.g_row[*].u_score.score_penalty``      128    product of the disparity weight and distance
``u_ridge0``, ``u_ridge1`` ``partial01/23``       176    coefficient products of the ridge filters
``u_rotate`` ``yc/ys/hc/hs`` ``_low/_high``       168    rotation products, split in halves
``u_roll_kalman.partial_high/_low``               52     the filter's shared multiplier
``u_triangulate.product_high/_low``               40     stagger product, height times slope sum
``u_triangulate.u_slope0/1.slope``                32     slope interpolation, step times fraction
``u_matcher.g_row[*].u_row.total``                13     add-compare-select sum of the score recursion
``u_matcher.g_row[*].u_row.latest``               7      position of the last match, chosen by that compare
``u_peak0/1.position_c``                          6      subpixel fraction from the compares with j * D
``track_disparity``, ``track_position``           7      track state, updated from the triangulated point
================================================ ======= ===================================================

724 points are products that synthesis built as restructured multiplier trees, and 19 more are sums
and quotients of the same kind. The 14 control or state points (``latest``, and the track state) are
registers with their RTL names that select or load on a compare or an update whose inputs are the
undecided arithmetic above; the proof cannot settle them while it cannot settle their inputs, and
keeping names does not help, since the names are already kept (``set_register_policy keep``). They rest
on the random cycles, which found no difference. The equivalence of the final netlist with the
synthesized one (``equiv``) proved every point.

Not run here: the wear revision, and ``signoff run --release``.
