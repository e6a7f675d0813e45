Power grid channels
===================

The first power grid placed the Metal5 straps of the core grid at a 45.36 um pitch between the Metal1
rails and joined the rails to the TopMetal1 straps through via stacks. The grid generator stopped on the
floorplan of the development netlist (die 1660.80 x 1285.20 um):

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 219.0200) - (1650.7200, 234.5800) on Metal1 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Metal5 runs east-west like the rails, so its straps never cross a rail. The stacks from Metal1 to TopMetal1
pass through Metal5, and between two straps the generator left the VDD rails without a stack. Without the
Metal5 straps the same floorplan had no channel.

Fix
---

Each Metal5 strap pair now lies right over a VSS and a VDD rail (offset 44.26 um, spacing 1.58 um, so
that the centres sit on row boundaries 12 and 13) and joins them along its length, and the rails also keep
their stacks to TopMetal1. With the SRAM grid at a halo of 2 um one VDD rail at y = 650.16 um, in the gap
between thr0 and thr1, was still cut off (PSM-0069). The SRAM grid now has no halo.

==================================================  ========  ===============================
Grid                                                Channels  ``check_power_grid``
==================================================  ========  ===============================
Metal5 straps between rails                         72        not reached
Metal5 straps over rails, SRAM grid halo 2 um       0         VDD fails (one rail cut off)
Metal5 straps over rails, SRAM grid halo 0 um       0         VDD and VSS pass
==================================================  ========  ===============================

The grid was checked for connection only. Static IR drop was not analysed.
