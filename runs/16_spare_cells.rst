Spare cells
===========

Run 17 is the wear revision with its spare cells, laid out in the base's frame with
``NUM_CORES=8`` and judged by one whole sign-off run with ``--record``::

    make wear-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

Its layout inputs are those of commit ``9b8e4d0``. The run ended::

    SIGNOFF PASS pantin_cgp_wear: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not compared when it writes. It renewed the wear rows of runs/signoff.csv: cell
area, hold and setup slack, power and wire length. The DRC ran the deck's extra rules, because
this is not a release run, and found nothing in 3,215 s. Every own check passed:

* The scan shift check traced eight chains, with 102 spare flops counted apart:

  .. code-block:: text

     scan_shift: 102 spare flops with every input on their group's tie net, off the chains
     scan_shift: PASS

* The four-state reset check passed.
* The clock tree report gave 1.692 to 1.858 ns on 12,969 sinks (skew 0.166 ns).
* The floorplan check gave chains of 1,631 and 1,632 flops and these shares:

  .. code-block:: text

     pass  utilization at floorplan: 1438309 um2 of cells over 2751326 um2 free is 52.3% (limit 55%)
     pass  utilization at placed: 1594493 um2 of cells over 2751326 um2 free is 58.0% (limit 58.8%)

* ``make wear-utilization`` gave 52.20%, and ``compare_layouts`` passed.

``scripts/check_spares.py`` passed on the spare list that ``make views`` writes. The
distances, and the slack that a change leaves, are in doc/specification.rst (section Spare
cells).

Cause and fix
-------------

The wear revision's layout had no spare cells, so a change of the wear logic after the masks
would have needed every mask. ``eco/spares.tcl`` places groups of spare cells after global
placement and scan stitching (doc/specification.rst, section Spare cells). The plan was
reviewed before this layout (doc/design_review.rst, section Spare cells).

The plan's first form had one kind of group on grids of 75, 150 and 300 um (143 groups,
30,876 um2). Its layout was at +0.058 ns of hold at the fast corner after the flow's repair,
on a scan path between the free and the gated branches of peak detector 1's tree:

.. code-block:: text

   u_peak1.right_a[3]  ->  u_peak1.ahead_even[0][2]/SCD   0.0579   slack (MET)

The flow repairs hold against estimated wires. ``eco/hold_eco.tcl`` therefore repairs hold
once more on the routed layout, against the parasitics of sign-off's own extraction
(``--only parasitics`` on the routed layout, flow variant ``wear_eco``). It mends every end
under +0.085 ns and leaves every other cell in place. On that layout it inserted 62 buffers.
On run 17 the layout before it read +0.07 ns, and it mended 14 ends with 10 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 14 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0940] hold repair added 10 cells and touched 20 nets

The review's findings gave the two kinds of group, a tie-high cell and an antenna diode in
each group, and a region for each unit. A first layout of that form (172 groups, 31,803 um2)
left the wear product in triangulation at +0.64 ns and 183 um from the nearest NAND spare.
A change through it would have missed by 0.05 ns, so the 65 um grid covers the product too.
The core grid went from 300 to 350 um. A trial with the regions taken over 98% of their
registers gave 222 groups and 41,532 um2 (2.6% of the cell area), and was not kept. These
trials ran in the main work tree and are not kept. Run 17 is the committed flow.

The DRC deck's extra rules
--------------------------

``make drc-extra`` runs the DRC with ``decks.extra_rules = true`` on each revision, with
``--only drc`` and an output folder of its own. It ran once on each:

=========  ============================  ==========  ========  =================================
Revision   GDS                           Rules       Markers   Duration
=========  ============================  ==========  ========  =================================
base       final DEF equal to release    862         0         2,285 s (4 threads, alone)
           1.2's (``1bea115b``)
wear       run 17                        862         0         2,904 s (6 threads, beside run
                                                               17's sign-off)
=========  ============================  ==========  ========  =================================

Both items ``gds/wires`` and ``gds/cells`` passed, so each GDS was the database's. The deck's
density rules were not checked, as in every run of this block.

Before and after
----------------

=================================  ==================  ==================
Wear revision                      Run 16 (1.2)        Run 17
=================================  ==================  ==================
spare groups, cells                none                194, 3,114
spare cell area                    0                   34,876 um2
placed share                       56.4%               58.0%
routed cell area                   1,552,840 um2       1,594,493 um2
setup, slow corner                 +0.537 ns           +0.599 ns
hold, fast corner                  +0.079 ns           +0.087 ns
power at the workload              28.74 mW            29.03 mW
leakage at the workload            20.7 uW             21.3 uW
clock latency, skew (sign-off)     1.761 ns, 0.168 ns  1.895 ns, 0.188 ns
clock tree report, skew            0.186 ns            0.166 ns
IR drop                            0.66 mV             0.69 mV
mutants caught                     29 of 30, 19 of 20  29 of 30, 18 of 20
=================================  ==================  ==================

The spares leak 0.45 uW by the library's mean. The rest of the 0.6 uW of added leakage, and
of the 0.29 mW of added power, comes from the placement and tree that the spares moved. The
mutant survivors are 20, 92 and 109, as in release 1.2's own run, argued in tb/README.rst. The
rtl check rests on 20,000 random cycles for 783 of its 40,484 compare points, and
equivalence was checked with ``scan_en`` at 0 only. No metal-only change has been made with
the spares, so the integration notes' procedure and its front-end layer comparison have not
been run.
