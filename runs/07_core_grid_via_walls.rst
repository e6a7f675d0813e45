Via walls of the core grid
==========================

The first global route, on the tree of ``06_clock_tree_depth.rst`` and with the layer adjustments of
``flow/pre_global_route.tcl`` (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), stopped with congestion
although only a third of the derated tracks were in use:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          195527        114460           58.54%             0 / 14 / 28460
   Metal4          567561        173457           30.56%             0 / 12 / 39515
   Total          2001800        689748           34.46%            10 / 26 / 69418
   [ERROR GRT-0116] Global routing finished with congestion.

The router's own diagnosis is quoted in ``tools/README.rst``.

Cause
-----

Nearly all of the overflow was on the vertical layers, in bands across the whole die every 45 um. The
core grid put a pair of Metal5 straps over a VSS and a VDD rail every twelfth row and joined each strap
to its rail along its length (``add_pdn_connect -layers {Metal1 Metal5}``). Because the strap and the rail
overlap over the full width, the grid generator drew one via stack per strap, 2,152.8 um long, with
Via1 to Via4 and their landing metal (``via1_2_2152800_220_1_5251_410_410``, 37 of them on each of
Via1 to Via4, and shorter ones beside the macros). Each is a wall on Metal2 to Metal4 that no vertical
wire can cross.

Fix
---

The core grid no longer has Metal5 straps. The rails keep their stacks to the TopMetal1 straps at every
crossing (a 75.6 um pitch), which is all that joined them before as well, and each SRAM keeps its own
Metal5 straps. The rest of the flow was unchanged.

==============================  ======================  ======================
Figure                          Metal5 straps on rails  No core Metal5 straps
==============================  ======================  ======================
Overflow after global route     69,418                  2 (0 beyond free tracks)
Metal2 usage                    58.5%                   37.2%
Metal4 usage                    30.6%                   27.3%
Tightest area                   165%                    109%
Detailed route violations       not reached             0
Detailed route time             not reached             10 s
==============================  ======================  ======================

The grid passes the flow's ``check_power_grid`` on VDD and VSS. Static drop was then judged by the
sign-off run (see ``runs/table.rst``).
