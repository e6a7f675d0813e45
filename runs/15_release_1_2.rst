Release 1.2
===========

Release 1.2 brings the wear revision within its area budget by sharing each matcher score unit
between two rows, holds the routed layout's cells to a stated share, and adds testbench runs
beside the locked bench. The base revision is unchanged.

Runs 15 (base) and 16 (wear) of ``runs/table.rst`` come from one command on a fresh clone of commit
``fe36fa2`` in the workspace, with an empty build folder (a link to a new folder under /var/cache)::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 46 min 18 s of wall time and at most 10.5 GB of memory, and exited 0. The release commit
differs from ``fe36fa2`` in README.md, the documents, runs/ and the tb/README.rst hunk of
eco/wear.patch; the patched RTL, model and testbench are byte for byte those of the run.

The sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both against runs/signoff.csv, whose wear rows run 14 had renewed, and the
wear revision's routed DEF equals run 14's byte for byte. The own checks passed on both. The
base's clock tree was 1.492 to 1.708 ns (skew 0.216 ns) and its floorplan check 50.5% at the
floorplan and 54.0% placed. The wear revision's scan shift traced eight chains of 1,631 and 1,632
flops, its clock tree was 1.564 to 1.750 ns (skew 0.186 ns), and::

    pass  utilization at floorplan: 1438309 um2 of cells over 2751326 um2 free is 52.3% (limit 55%)
    pass  utilization at placed: 1552840 um2 of cells over 2751326 um2 free is 56.4% (limit 58.8%)
    utilization: PASS 52.20% against 55%
    compare_layouts: PASS

``make check-views`` ended ``compare_views: PASS``, ``compare_layouts: PASS`` and
``check_abstract: PASS`` on both revisions' abstracts.

Area
----

Trial synthesis with each module kept (``make wear-unit-area``), for the units that changed most:

========================  ============  ============  ============
Unit (um2)                Base          Release 1.1   Release 1.2
========================  ============  ============  ============
peak detectors (2)        173,997       288,339       288,133
triangulation             128,881       166,141       165,718
pair selector             123,764       150,630       150,765
matcher score units       225,996       223,988       117,586
matcher rows              124,848       124,549       116,894
matcher control, sort     101,654       102,977       101,985
all units                 1,378,086     1,552,992     1,437,839
========================  ============  ============  ============

Every unit, with its registers, is in doc/specification.rst, section Size of the wear revision.

Before and after
----------------

============================================ ================= ================= =================
Figure                                       Base, runs 12, 15 Wear, run 13      Wear, run 16
============================================ ================= ================= =================
Utilization (``make wear-utilization``)      50.0%             56.38%            52.20%
Utilization at the floorplan (floorplan      50.5%             56.4%             52.3%
check)
Placed share (floorplan check, routed)       54.0%             61.0%             56.4%
Synthesized cells, logic cells               74,174; 70,700    85,087; 81,969    77,037; 74,106
Registers                                    12,372            13,734            13,055
Cell area after layout                       1,485,549 um2     1,677,297 um2     1,552,840 um2
Setup slack, func, slow                      +0.636 ns         +0.516 ns         +0.537 ns
Hold slack, func, fast                       +0.076 ns         +0.074 ns         +0.079 ns
clk latency and skew, slow (sign-off)        1.713, 0.196 ns   1.707, 0.146 ns   1.761, 0.168 ns
Power (func, workload, typical)              23.4 mW           28.5 mW           28.7 mW
Static drop (VDD)                            0.74 mV           0.64 mV           0.66 mV
DRC markers, router violations               0, 0              0, 0              0, 0
Coverage, lines and branches                 99.3%, 98.1%      99.4%, 98.0%      99.4%, 98.1%
Mutants caught                               28/30, 19/20      28/30, 18/20      29/30, 18/20
Bench latency                                72 cycles         76 cycles         90 cycles
============================================ ================= ================= =================

Run 15 equals runs 9 and 12 in every figure. The wear revision's worst hold path is now the pair
selector's list copy (+0.079 ns), after hold repair went back to the base's margin with 0.1 ns
more on the SRAM inputs (runs/14_matcher_fold.rst). The wear mutant survivors are 20, 92 and 109,
argued in tb/README.rst. The DRC of a release leaves out the deck's extra rules at this size, and
no run of this release ran them. Not run here: a gate-level simulation with delays, and a flat
timing run of a top level with the views.

Report excerpts
---------------

The check lines of the base's sign-off run, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        12 of 12 items passed, 16 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  crossings    8 of 8 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 187 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        36 of 36 items passed, 191 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  macros       15 of 15 items passed, 332 s
    PASS  constrained  19 of 19 items passed, 345 s
    PASS  clocks       16 of 16 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 345 s
    PASS  sdc          23 of 23 items passed, 346 s
    PASS  power        4 of 4 items passed, 536 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 850 s
    PASS  gatesim      16 of 16 items passed, 872 s
    PASS  lvs          12 of 12 items passed, 880 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1025 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines of the wear revision's sign-off run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  crossings    8 of 8 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   19 of 19 items passed, 186 s
    PASS  corners      12 of 12 items passed, 187 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  macros       15 of 15 items passed, 312 s
    PASS  frozen       4 of 4 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  exceptions   3 of 3 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 366 s
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  sdc          23 of 23 items passed, 367 s
    PASS  routing      6 of 6 items passed, 744 s
    PASS  power        4 of 4 items passed, 774 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  lvs          12 of 12 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  rtl          7 of 7 items passed, 1324 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
