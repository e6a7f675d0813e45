Release 1.0
===========

Runs 9 (base) and 10 (wear) of ``runs/table.rst`` come from one command on a fresh clone of commit
``1ffe61c`` with an empty build folder (a link to a new folder under /var/cache)::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It built the base from the frozen RTL to GDS, ran its whole sign-off with the release bars and
its own checks, built the wear revision from ``eco/wear.patch`` in the frame of the base's routed
database, ran its whole sign-off with the release bars and its own checks, and then wrote the
hand-off views of both revisions and compared them. It took 55 min 35 s of wall time and at most
11.0 GB of memory. The release commit differs from ``1ffe61c`` only in README.md, the documents
and runs/, none of which the build reads.

The sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both against runs/signoff.csv. The own checks of the base passed: scan shift
through all eight chains, the four-state reset check, the clock tree (1.492 to 1.708 ns, skew
0.216 ns) and the floorplan check with 0 failures. Those of the wear revision passed but for
utilization: scan shift (1,717 and 1,718 flops a chain), the four-state reset check, the clock
tree (1.507 to 1.718 ns, skew 0.211 ns), and ``compare_layouts: PASS`` against the base (die,
rows, pins, pin order, keep-out, macros and grid). The floorplan check failed with::

    FAIL  utilization at floorplan: 1582186 um2 of cells over 2751326 um2 free is 57.5% (limit 55%)
    FAIL  utilization at placed: 1688081 um2 of cells over 2751326 um2 free is 61.4%

and ``make wear-utilization`` with ``utilization: FAIL 57.08% against 55%``, so the command
exited 2. This is the open item of signoff/pending. The views of both revisions were written
under build/views, and ``make check-views`` ended ``compare_views: PASS`` and
``compare_layouts: PASS``.

================================= ================ ================
Figure                            Base, run 9      Wear, run 10
================================= ================ ================
Setup slack, func, slow           +0.636 ns        +0.508 ns
Hold slack, func, fast            +0.076 ns        +0.023 ns
clk latency and skew, slow        1.713, 0.196 ns  1.736, 0.179 ns
Synthesized cells                 74,174           86,723
Cell area after layout            1,485,549 um2    1,688,081 um2
Power (func, workload, typical)   23.4 mW          29.0 mW
Static drop (VDD)                 0.74 mV          0.80 mV
DRC markers, router violations    0, 0             0, 0
Coverage, lines and branches      99.3%, 98.1%     99.4%, 98.0%
Mutants caught                    28/30, 19/20     28/30, 18/20
Bench latency                     72 cycles        76 cycles
================================= ================ ================

Every figure equals that of run 7 or run 8, but for the mutants, which the later bench scenarios
raised. The DRC of a release leaves out the deck's extra rules at this size; runs 7 and 8 ran them
and found nothing. Not run here: a gate-level simulation with delays, and a flat timing run of a
top level with the views.

Report excerpts
---------------

The check lines of the base's sign-off run, as printed (notes left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        12 of 12 items passed, 16 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  crossings    8 of 8 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  corners      12 of 12 items passed, 186 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  exceptions   3 of 3 items passed, 359 s
    PASS  clocks       16 of 16 items passed, 359 s
    PASS  constrained  19 of 19 items passed, 359 s
    PASS  sdc          23 of 23 items passed, 373 s
    PASS  macros       15 of 15 items passed, 447 s
    PASS  power        4 of 4 items passed, 591 s
    PASS  routing      6 of 6 items passed, 829 s
    PASS  gatesim      16 of 16 items passed, 946 s
    PASS  drc          3 of 3 items passed, 1002 s
    PASS  rtl          7 of 7 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1039 s
    PASS  lvs          12 of 12 items passed, 1198 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The check lines of the wear revision's sign-off run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        14 of 14 items passed, 16 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 68 s
    PASS  crossings    8 of 8 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  macros       15 of 15 items passed, 209 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  electrical   19 of 19 items passed, 224 s
    PASS  corners      12 of 12 items passed, 237 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  frozen       4 of 4 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 388 s
    PASS  constrained  19 of 19 items passed, 459 s
    PASS  exceptions   3 of 3 items passed, 459 s
    PASS  clocks       16 of 16 items passed, 460 s
    PASS  sdc          23 of 23 items passed, 507 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 1078 s
    PASS  lvs          12 of 12 items passed, 1156 s
    PASS  gatesim      20 of 20 items passed, 1179 s
    PASS  mutants      2 of 2 items passed, 1233 s
    PASS  rtl          7 of 7 items passed, 1741 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
