Release 1.4
===========

Release 1.4 adds a third level, the wear revision's change 1 (``pantin_cgp_wear_eco1``), made
in the metal and via layers of the wear revision's final database from its spare cells
(doc/specification.rst, section Change 1). The base and the wear revision are unchanged.

Runs 21 (base), 22 (wear) and 23 (change 1) of ``runs/table.rst`` come from one command on a
fresh clone of commit ``14e4540`` in the workspace, with an empty build folder (a link to a new
folder under /var/cache)::

    make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release

It started at 15:14 and took 79 min 10 s of wall time, and exited 0. Its memory was not measured.
The release commit differs from ``14e4540`` in README.md, the documents, runs/, tb/README.rst
and the line numbers of the tb/README.rst hunks in eco/wear.patch and eco/wear_eco1_test.patch,
which follow the README's new lines. The patched RTL, model and testbench of both wear levels
equal the run's. The flow, the constraints, the configurations and the patched RTL are
those of the run.

The sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear_eco1: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on all three against runs/signoff.csv, whose change 1 rows run 20 had
written. The final DEFs equal release 1.3's (base ``1bea115b``, wear ``824458db``) and run
20's (change 1 ``dea655d3``) byte for byte, and the change's plan equals run 20's edit for
edit. Its stage routed 79 nets again. Change 1's ``frozen`` check passed on every item:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 82

The own checks passed on the three levels:

* The scan shift check traced eight chains on each: 1,546 to 1,547 flops on the base,
  1,631 to 1,632 on the wear revision with 102 spare flops counted apart, and 1,631 to
  1,649 on change 1 with 85 spare flops counted apart, chain 5's length taken from the
  change's own log.
* The four-state reset check passed on each level's RTL.
* The clock tree report passed on each: skew 0.216 ns on the base and 0.166 ns on both wear
  levels, with 12,986 sinks on change 1 against 12,969 (17 more registers).
* The floorplan check passed on each, and ``make wear-utilization`` gave 52.20%.
* ``compare_layouts`` passed for both wear levels against the base.
* ``make eco1-bench`` passed all 13 runs, ``wear_widths`` among them.

Lines from the run's own checks, base, wear and change 1 in that order:

.. code-block:: text

   balance: longest 1547, shortest 1546, 0.1% apart (limit 10%)
   clk        all        12286    1.609    1.492    1.708    0.216  PASS (insertion <= 2.2, skew <= 0.25)
   pass  utilization at placed: 1485549 um2 of cells over 2751326 um2 free is 54.0% (limit 58.8%)
   balance: longest 1632, shortest 1631, 0.1% apart (limit 10%)
   clk        all        12969    1.783    1.692    1.858    0.166  PASS (insertion <= 2.2, skew <= 0.25)
   pass  utilization at placed: 1594493 um2 of cells over 2751326 um2 free is 58.0% (limit 58.8%)
   utilization: PASS 52.20% against 55%
       5    1649   1649      1649      0  PASS
   balance: longest 1649, shortest 1631, 1.1% apart (limit 10%)
   clk        all        12986    1.784    1.692    1.858    0.166  PASS (insertion <= 2.2, skew <= 0.25)
   pass  utilization at placed: 1594493 um2 of cells over 2751326 um2 free is 58.0% (limit 58.8%)

``make check-views`` ended:

.. code-block:: text

   compare_views: PASS
   compare_layouts: PASS
   compare_views: PASS
   compare_layouts: PASS
   check_abstract: PASS
   pass  the list names the 3114 inserted spare cells that are left (0 differ)
   pass  the 23 used spares were inserted and are off the list
   pass  the list names the 3091 inserted spare cells that are left (0 differ)

Before and after
----------------

======================================= ============ ============ ================
Figure                                  Run 19       Run 20       Run 23
                                        (wear, 1.3)  (change 1)   (change 1, 1.4)
======================================= ============ ============ ================
setup slack, slow (ns)                  +0.599       +0.599       +0.599
hold slack, fast (ns)                   +0.087       +0.087       +0.087
power (mW)                              29.03        29.04        29.04
clock skew (ns)                         0.166        0.166        0.166
spare cells left                        3,114        3,091        3,091
scan chains (flops)                     1,631-1,632  up to 1,649  up to 1,649
mutants caught                          29/30, 19/20 29/30, 18/20 29/30, 19/20
======================================= ============ ============ ================

Density
-------

The density rules ran once, with ``make density`` on change 1's GDS, in 18 min 47 s
(runs/18_wear_change_1.rst). The main rules passed. AFil.g, M1.j to M5.j, TM1.c and TM2.c
failed on the block's global densities, and M2Fil.h to M5Fil.h on 20 windows each of
800 um. GFil.g, M1Fil.h and every maximum density passed. doc/integration.rst (section Fill
and density) gives how the chip meets them.

Not run
-------

The release DRC leaves out the deck's extra rules and its density rules, as on every release
of this size. Run 20 ran the extra rules on change 1's layout (no marker), and ``make
drc-extra`` ran them on the base and the wear revision for release 1.3, whose layouts these
are.
