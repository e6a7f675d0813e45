Integration notes
=================

Pantin-CGP is delivered as one flat hard block, ``pantin_cgp``, with its GDS, netlist,
LEF, a Liberty timing model per corner, the SDC of each mode and the pin order. This note
gives what the top level needs to place, feed, clock and time it.

Outline and keep-out
--------------------

The outline follows from the utilization rule of the specification (section Floorplan) and
is frozen in ``flow/outline.mk``: a die of 2172.96 x 1678.32 um with a core of
2152.80 x 1655.64 um, for both revisions. A keep-out of 140 x 140 um at the
north-east corner holds the chip's process and temperature monitor. The block has a
placement blockage and a routing blockage on every layer there, so the top level may
route into it from TopMetal2 only as its own rules allow.

Pins
----

The pin order is ``flow/pin_order.cfg``, which the floorplan script places from.

========== ================================================ ============================================
Edge       Pins                                             Between
========== ================================================ ============================================
west       ``cam0_*``                                       thr0 and hist0
west       ``cam1_*``                                       hist1 and thr1
east       ``pts_*``                                        outq and cal1, south of the keep-out
south      APB, ``imu_*``, ``test_mode``, ``scan_*``,       hist1 and outq, ``clk`` at the centre
           ``clk``, ``rst_n``, ``pclk``, ``presetn``
========== ================================================ ============================================

Signals and clocks use Metal1 to Metal5. The block's supply pins are its TopMetal1
straps. TopMetal2 belongs to the top level.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. Both resets are
asynchronous at the pins and synchronized inside the block in assertion and release, so
each clock must run for at least three cycles while its reset is low. A reset of one
domain alone is allowed at any time (doc/interface.rst, section Resets).

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) the tester drives ``clk`` and ``pclk``
in phase at 25 MHz and holds both resets inactive. The eight chains run from
``scan_in[k]`` to ``scan_out[k]``. The ``pclk`` flops end chain 7 behind a lockup latch.

Port timing
-----------

The budgets are the specification's, counted from the mean clock arrival at the
block's registers. Every output comes from a flop with only buffers after it. The block is
one flat level with no hardened blocks inside, so its flat timing at sign-off is the
level's own timing, and the Liberty views carry it to the top level.

================================== ======== ======= ================ ===========
Ports                              Clock    Budget  Driver           Load
================================== ======== ======= ================ ===========
``cam0_*``, ``cam1_*``             clk      3.0 ns  sg13g2_buf_4     10 fF
``imu_*``                          clk      4.2 ns  sg13g2_buf_4     20 fF
``pts_*``                          clk      4.5 ns  sg13g2_buf_4     50 fF
APB3 ports                         pclk     8.0 ns  sg13g2_buf_4     20 fF
``rst_n``, ``presetn``             none     asynchronous, synchronized inside
``test_mode``, ``scan_en``         none     static in each mode
================================== ======== ======= ================ ===========

Power
-----

The static IR-drop limit of 3% per rail applies to the block's own grid, measured from the
points where the top level's TopMetal2 straps cross the block's TopMetal1 straps. The top
level's own drop adds to it, so the top must keep its share of the rail budget apart.

The block's sign-off assumes TopMetal2 straps at a 100 um pitch for each net, VDD from y = 50 um and VSS
from y = 100 um, fed at every crossing with the block's TopMetal1 straps. The drop measured there was
0.74 mV (0.06%) at 23.4 mW.
