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
