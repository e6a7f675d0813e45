Release 1.3
===========

Release 1.3 gives the wear revision spare cells for metal-only changes, repairs its hold on
the routed layout against sign-off's own parasitics, and runs the DRC deck's extra rules on
both revisions. There is no RTL change, and the base revision is unchanged.

Runs 18 (base) and 19 (wear) of ``runs/table.rst`` come from one command on a fresh clone of
commit ``9b8e4d0`` in the workspace, with an empty build folder (a link to a new folder under
/var/cache)::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It took 48 min 56 s of wall time and at most 10.6 GB of memory, and exited 0. The release
commit differs from ``9b8e4d0`` in README.md, the documents, runs/ and the spare list check's
place in ``make check-views``. The flow, the constraints, the configurations and the patched
RTL are those of the run.

The sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on both against runs/signoff.csv, whose wear rows run 17 had renewed. The
base's final DEF equals release 1.2's byte for byte, and the wear revision's equals run 17's.
The own checks passed on both:

* The scan shift check traced the base's eight chains, and the wear revision's eight with
  102 spare flops counted apart.
* The four-state reset check passed.
* The base's clock tree was 1.492 to 1.708 ns (skew 0.216 ns), and the wear revision's 1.692 to 1.858 ns (skew
  0.166 ns).
* The floorplan check gave 50.5% at the floorplan and 54.0% placed for the base, and 52.3%
  and 58.0% for the wear revision.
* ``make wear-utilization`` gave 52.20%, and ``compare_layouts`` passed.

``make check-views`` ended ``compare_views: PASS``, ``compare_layouts: PASS`` and
``check_abstract: PASS``. The spare list check joined ``make check-views`` after this run.
Run on the run's own output, it passed with no failure on the list that ``make views``
wrote, 3,114 cells in 194 groups::

    pass  each of 194 groups holds the cells of one kind ({'full': 51, 'logic': 143})
    pass  inputs on the group's tie net, outputs open
    pass  no spare in a macro halo or the keep-out
          194 groups, 3114 cells; farthest row point from a group: 412 um at (1620, 1455); 95% of row points within 277 um
    0 failure(s)

The DRC deck's extra rules
--------------------------

A release run of over 10,000 cells leaves the extra rules out. ``make drc-extra`` ran them
once on each revision, each run with ``--only drc`` and an output folder of its own, on GDS
streamed from the release's final DEFs (the base's ``1bea115b``, the wear revision's
``824458db``):

=========  ======  ========  ===========
Revision   Rules   Markers   Duration
=========  ======  ========  ===========
base       862     0         2,285 s
wear       862     0         2,904 s
=========  ======  ========  ===========

Each run's ``gds/wires`` and ``gds/cells`` items passed, so the GDS was the database's.
Neither run timed out, and both read their reports. Details are in runs/16_spare_cells.rst.

The extra-rules DRC runs of ``make drc-extra`` ended, base first::

    PASS  drc          3 of 3 items passed, 2285 s
    SIGNOFF PARTIAL pantin_cgp (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    PASS  drc          3 of 3 items passed, 2904 s
    SIGNOFF PARTIAL pantin_cgp_wear (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Before and after
----------------

============================================ ================= ================= =================
Figure                                       Base, runs 15, 18 Wear, run 16      Wear, run 19
============================================ ================= ================= =================
Spare groups, cells                          none              none              194, 3,114
Spare cell area                              0                 0                 34,876 um2
Placed share (floorplan check, routed)       54.0%             56.4%             58.0%
Cell area after layout                       1,485,549 um2     1,552,840 um2     1,594,493 um2
Setup slack, func, slow                      +0.636 ns         +0.537 ns         +0.599 ns
Hold slack, func, fast                       +0.076 ns         +0.079 ns         +0.087 ns
Power (func, workload, typical)              23.4 mW           28.7 mW           29.0 mW
Leakage at the workload                      19.9 uW           20.7 uW           21.3 uW
clk latency and skew, slow (sign-off)        1.713, 0.196 ns   1.761, 0.168 ns   1.895, 0.188 ns
Clock tree report, skew                      0.216 ns          0.186 ns          0.166 ns
Static drop (VDD)                            0.74 mV           0.66 mV           0.69 mV
DRC with the extra rules                     0                 not run           0
Mutants caught                               28/30, 19/20      29/30, 18/20      29/30, 19/20
============================================ ================= ================= =================

Run 18 equals runs 9, 12 and 15 in every figure, and run 19 equals run 17 but for the mutants,
whose control draw differed (run 17 caught 18 of 20). The spares leak 0.45 uW by the library's
mean; the rest of the added leakage comes from the placement and tree that the spares moved.
The wear mutant survivors are 20 and 92, argued in tb/README.rst. The release DRC left out
the deck's extra rules, which ``make drc-extra`` ran, and its density rules. Not run here: a
gate-level simulation with delays, a flat timing run of a top level with the views, and a
metal-only change through the spares.

Report excerpts
---------------

The check lines of the base's sign-off run (run 18), as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        12 of 12 items passed, 17 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  placement    3 of 3 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  crossings    8 of 8 items passed, 121 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  parasitics   3 of 3 items passed, 162 s
    PASS  electrical   19 of 19 items passed, 164 s
    PASS  corners      12 of 12 items passed, 167 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 337 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  clocks       16 of 16 items passed, 338 s
    PASS  sdc          23 of 23 items passed, 352 s
    PASS  macros       15 of 15 items passed, 522 s
    PASS  power        4 of 4 items passed, 816 s
    PASS  routing      6 of 6 items passed, 850 s
    PASS  lvs          12 of 12 items passed, 888 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  gatesim      16 of 16 items passed, 924 s
    PASS  mutants      2 of 2 items passed, 969 s
    PASS  rtl          7 of 7 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1065 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults

and of the wear revision's (run 19)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        16 of 16 items passed, 21 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  crossings    8 of 8 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   19 of 19 items passed, 198 s
    PASS  corners      12 of 12 items passed, 216 s
    PASS  slack        36 of 36 items passed, 221 s
    PASS  frozen       4 of 4 items passed, 271 s
    PASS  macros       15 of 15 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  exceptions   3 of 3 items passed, 392 s
    PASS  constrained  19 of 19 items passed, 392 s
    PASS  clocks       16 of 16 items passed, 392 s
    PASS  sdc          23 of 23 items passed, 410 s
    PASS  routing      6 of 6 items passed, 583 s
    PASS  power        4 of 4 items passed, 630 s
    PASS  lvs          12 of 12 items passed, 903 s
    PASS  gatesim      24 of 24 items passed, 1038 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  rtl          7 of 7 items passed, 1318 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults

The wear revision's own checks, from the same command::

    scan_shift: 102 spare flops with every input on their group's tie net, off the chains
    scan_shift: PASS
    xprop: PASS
    clk        all        12969    1.783    1.692    1.858    0.166  PASS (insertion <= 2.2, skew <= 0.25)
    clock_tree: PASS
    pass  utilization at floorplan: 1438309 um2 of cells over 2751326 um2 free is 52.3% (limit 55%)
    pass  utilization at placed: 1594493 um2 of cells over 2751326 um2 free is 58.0% (limit 58.8%)
    utilization: PASS 52.20% against 55%
    compare_layouts: PASS
    compare_views: PASS
    compare_layouts: PASS
    check_abstract: PASS
