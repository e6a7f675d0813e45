First placement of the full RTL
===============================

The full RTL was taken through synthesis, floorplan, global placement with scan stitching, repair,
detailed placement and timing repair with ``make place`` at ``NUM_CORES=4``. The layout flow used
``func.sdc`` with ``SCAN_PATHS_TIMED`` set, which then left both ``test_mode`` and ``scan_en`` free with
a 4.0 ns input budget.

.. code-block:: text

   setup wns -0.174 ns
   setup tns -0.246 ns
   Startpoint: test_mode (input port clocked by clk)
   Endpoint: cam0_tready (output port clocked by clk)
     4.00    4.00 ^ input external delay
     0.34    4.62 v _085839_/X (sg13g2_mux2_2)
   ...
            -0.17   slack (VIOLATED)

Cause
-----

Every failing path and the worst recovery paths started at ``test_mode``. It selects the bypass of the
reset synchronizers, so with a 4.0 ns input budget its paths ran through the reset trees to about 16,500
reset pins and to the ready outputs, which the core reset gates. In both sign-off modes ``test_mode`` is
a constant, so these paths do not exist there. The repair spent a chain of about twenty buffers on the
reset tree for them.

Fix
---

``func.sdc`` now holds ``test_mode`` at 0 in the flow as well, and leaves only ``scan_en`` free, which is
all that the shift paths need for hold repair and what gives ``scan_en`` its buffer tree. The RTL changed
between the two runs (``CANDIDATES`` went from 12 to 8), so the figures below compare two revisions and
not the constraint alone.

==========================================  ====================  ====================
Figure (slow corner, placed, repaired)      Before                After
==========================================  ====================  ====================
Logic cells, buffers and ties aside         88,460                70,873
Registers                                   16,542                12,372
Cell area with scan flops at the outline    1,783,096 um2         1,379,693 um2
Die                                         2406.24 x 1859.76 um  2174.88 x 1678.32 um
Utilization at the floorplan                50.4%                 50.5%
Utilization after placement and repair      52.2%                 52.3%
Setup WNS                                   -0.174 ns             +0.361 ns
Setup TNS                                   -0.246 ns             0.000 ns
Hold WNS (fast corner)                      +0.018 ns             +0.022 ns
==========================================  ====================  ====================

SRAM paths of the second run, worst slack at the slow corner:

========  ============  =============
Macro     Read (ns)     Write (ns)
========  ============  =============
cal0      0.378         5.556
cal1      0.542         5.680
outq      0.960         6.975
hist0     0.414         6.499
hist1     0.402         6.690
thr0      2.006         6.804
thr1      2.117         6.950
========  ============  =============

The read path is the macro's clock-to-output into its capture flop, and the write path ends at the
macro's address, data, mask and enable pins. Both rest on the kit's slow Liberty of the SRAMs. Timing
here is with ideal clocks and placement parasitics, before the clock tree. The logic is 2.3 times the
planned 31,000 cells, so the outline is far larger than the plan's 1,650 x 1,270 um core. Routing, the
clock tree, IR drop and the shift simulation were not run.
