Area recovery of the 140 MHz grade
==================================

Release 1.5's grade placed 1,653,651 um2 of cells over the free area of 2,751,326 um2, 60.1%
against the 58.8% of the specification's section Floorplan, so at most 1,617,780 um2 may
remain. Its layout grew by 11.7% from the floorplan, against 8.0% for the wear revision. Runs 31
to 36 remove that growth at its causes, one change or two at a time, each judged by the
floorplan check on the placed, clock-tree and routed DEFs and by the flow's own timing at global
route. Run 37 is the chosen configuration, built from a clean grade folder with ``NUM_CORES=8``,
hold-repaired on its routed layout, and signed off in full. Every run used the grade's netlist
as synthesized at 7.142 ns, which is unchanged.

Before: the growth by kind
--------------------------

The 1.5 grade was laid out again from its tag (routed layout, before the hold repair on the
routed database) and compared by kind of cell with its synthesized netlist. The wear revision's
routed layout of this release is given beside it:

============================ ============= ============= =============================================
Kind (routed, um2)           Wear revision Grade, 1.5    Cause in the grade
============================ ============= ============= =============================================
spare cells                  34,876        56,900        332 groups on the wear revision's pitches
tie cells                    6,924         7,033         one tie cell for every constant pin
reset tree                   (none)        13,515        1,761 buffers, the least at a fanout of 8
clock tree                   49,531        46,249
capture delay                (none)        3,362
setup repair, net            32,920        32,428        most of it on the scan enable tree at 7.142 ns
hold repair                  18,520        18,206
fanout and slew repair       13,537        8,609
scan flops                   192,063       192,960
placed share                 58.0%         60.1%
============================ ============= ============= =============================================

Setup repair is counted net: buffers and remapped gates added, less synthesis's buffers that
repair removed, plus resizing. The unit areas (``make g140-unit-area``) put the grade's netlist
31,491 um2 over change 1's: 10,308 in the fourth score stage, 3,835 in the IMU pin stage and
2,034 in the reset copies, which the RTL changes ask for, and about 15,000 in the peak
detectors, the triangulation and the other units that synthesis made faster for 7.142 ns. The
peak detectors' width units are the block's worst paths, so that part was left as it is.

Run 31: the spare plan in count
-------------------------------

Cause. The grids' regions follow the registers that their patterns name, and the grade's width
registers of peak detector 0 spread over 997 x 586 um after placement, where the wear
revision's keep within 480 x 338 um. On the wear revision's pitches the tight grid alone took
254 groups, against 130 in the wear revision.

Fix. ``SPARE_COUNTS`` caps each grid at the wear revision's number of groups, and its pitch grows
in steps of 2% until the regions hold no more::

    [INFO FLW-0933] grid wear pitch 179.3 um: 48 groups
    [INFO FLW-0933] grid tight pitch 87.5 um: 130 groups
    [INFO FLW-0933] grid core pitch 350.0 um: 9 groups
    [INFO FLW-0934] spares: 187 groups, 2997 cells, 33441 um2

A first form of ``eco/tie_share.tcl`` ran in the same layout and shared the tie cells after
global placement, but placement's repair planned the ties anew, one to a load (911 of them
again).

Result. The spares fell by 23,459 um2, but the placed share stayed at 60.1%, because setup
repair grew by 16,900 um2 in the new placement, most of it after the tree on the scan enable's
paths (``u_apb_bridge.pready$_DFFE_PP_/SCE``, ``u_roll_kalman.u_gate.u_cell/SCE`` and others
among the worst ends).

Run 32: shared tie cells
------------------------

Fix. The shared tie nets and their cells are dont_touch, so repair keeps them::

    [INFO FLW-0940] tie cells sg13g2_tiehi: 1154 pins, 1154 cells before, 145 after
    [INFO FLW-0940] tie cells sg13g2_tielo: 761 pins, 761 cells before, 96 after

Result. Placement only: 56.6% at placement against 56.9% in run 31.

Run 33: the scan enable's budget
--------------------------------

Cause. The flow leaves ``scan_en`` free with an input delay of 4.0 ns, so that the shift paths get
hold repair. At 7.142 ns that leaves 3.1 ns for a tree to about 13,500 scan enable pins, and the
repair after the tree started from -0.927 ns with scan enable pins among its worst ends. No
sign-off mode times ``scan_en`` at the core period: ``func`` holds it at 0 and ``shift`` runs at
40 ns.

Fix. ``SCAN_ENABLE_DELAY = 0`` for the grade; the released levels keep 4.0 ns.

Result. The repair after the tree started from -0.805 ns on functional ends and added 16,300 um2
net, against 32,500 in run 31. Routed 58.9%, 3,650 um2 over the bar. Against run 31 the routed
cells fell by 33,145 um2, of which 4,863 are the tie cells of run 32, so about 28,000 um2 come
from the scan enable's budget.

Runs 34 to 36: reset tree, clock leaves, slack given back
---------------------------------------------------------

Fixes.

* The reset tree's buffers are sized by their load (``RESET_TREE_SLEW``): 1,627 ``buf_1``, 104
  ``buf_2`` and 30 ``buf_4`` where the first form put ``buf_2`` at the leaves and ``buf_4`` and
  ``buf_8`` above. Repair had already sized most leaves down, so this saves about 400 um2. The
  count stays at 1,761, the least that the fanout limit of 8 allows for about 12,200 pins.
* Leaf clusters of up to eight sinks within 100 um in place of 50 um. The tree's buffers fell
  from 3,595 to 2,383, but the leaves became ``buf_4``, so its area fell only from 42,326 to
  41,396 um2.
* ``set_opt_config -spend_slack 1`` (tools/README.rst): the repairs give slack beyond the
  margin back as area.

========================== ========= ========= ========= ========= ========= ========= ===========
Kind (routed, um2)         1.5       Run 31    Run 33    Run 34    Run 35    Run 36    Change
========================== ========= ========= ========= ========= ========= ========= ===========
spare cells                56,900    33,441    31,244    31,676    31,244    31,676    -25,224
tie cells                  7,033     6,612     1,749     1,749     1,749     1,749     -5,284
reset tree                 13,515    13,494    13,532    13,107    13,076    13,107    -408
clock tree                 46,249    47,993    42,326    50,368    41,396    41,582    -4,667
capture delay              3,362     3,547     3,023     3,115     2,159     2,406     -956
setup repair, net          32,428    49,344    25,278    20,232    24,124    19,940    -12,488
hold repair                18,206    17,476    19,635    18,182    17,447    18,670    +464
fanout and slew repair     8,609     15,277    17,283    9,977     16,973    9,976     +1,367
scan flops                 192,960   193,277   193,205   192,687   193,649   192,796   -164
ports, antennas, other     3,996     4,009     3,990     4,008     3,986     4,039     +43
all added                  383,258   384,470   351,265   345,101   345,803   335,941   -47,317
placed share (routed)      60.1%     60.1%     58.9%     58.7%     58.7%     58.4%
setup at global route      +0.244    +0.190    +0.199    +0.210    +0.143    +0.198
hold at global route       +0.101    +0.100    +0.100    +0.101    --        +0.100
overflow                   8         7         2         3         3         2
router DRC                 0         0         0         0         0         0
========================== ========= ========= ========= ========= ========= ========= ===========

Run 34 is run 33 with the reset tree sized and the slack given back, run 35 is run 33 with the
reset tree sized and the wider clusters, and run 36 has all three. The setup and hold figures
are the flow's at global route with the repair margin of 0.1 ns (hold's margin is 0.1 ns too);
run 35's hold figure was overwritten before it was read. The clock tree's area moves with the
placement: the wider clusters alone saved little, and the slack given back placed the registers
so that run 34's tree was larger.

Run 37: the grade signed off
----------------------------

Run 36's configuration from a clean grade folder, ``NUM_CORES=8``: its placed and routed DEFs
equal run 36's (made with six threads) byte for byte. The hold repair on the routed layout added
15 buffers. The final layout places 1,606,811 um2, 58.4%, 46,840 um2 less than release 1.5.

Sign-off with ``--record`` (run 37) passed every check but ``crossings``: scan chain 7 now ends
on ``u_apb_bridge.prdata[31]`` in place of ``prdata[11]``. The entry in
signoff/pantin_cgp_140.toml was mended, and the check passed alone::

    setup/func/slow_1p08V_125C: 0.030009 ns (at least 0), u_ridge1.response_has_odd$_DFF_PP0_/Q to u_peak1.left_search[15]$_DFF_PP0_/D
    hold/func/fast_1p32V_m40C: 0.072519 ns (at least 0), imu_data[21] to u_roll_kalman.imu_beat[21]$_DFF_P_/D
    recovery/func/slow_1p08V_125C: 3.9317 ns (at least 0), peak0_list_reset_copy$_DFF_PP0_/Q to u_peak0.entry_amplitude[7][11]$_DFFE_PP0P_/RESET_B
    removal/func/fast_1p32V_m40C: 0.2483 ns (at least 0), u_apb_reset.stage2$_DFF_P_/Q to u_apb_bridge.waiting$_DFFE_PP0P_/RESET_B

The own checks on the final layout: scan shift through the eight chains (1,656 to 1,657 flops),
the four-state reset, utilization by the rule (53.28%), the layout comparison with the base and
the bench's 17 runs at 7.142 ns passed. The floorplan check::

    pass  utilization at placed: 1606811 um2 of cells over 2751326 um2 free is 58.4% (limit 58.8%)

The clock tree check passed with the capture flops 0.763 (hist1) to 0.824 ns (cal1) after their
macro, the port registers within 0.118 ns of the mean, and the other registers and SRAM clock
pins at 1.578 to 1.757 ns (skew 0.178 ns). The reset's assertion into the macro enables
(``make g140-sram-paths``) left +1.352 ns of setup and +0.526 ns of hold. The reset tree's worst
transition, read on the final database with sign-off's slow-corner parasitics over its 15,629
pins, is 0.731 ns at ``u_regs.g_config[4].bank[26]$_DFF_PP0_/RESET_B``, against the estimate's
bound of 1.25 ns and the library's 2.507 ns.

======================================= ============== ==============
Figure (sign-off)                       Release 1.5    Run 37
======================================= ============== ==============
placed share                            60.1%          58.4%
cells placed (um2)                      1,653,651      1,606,811
setup, slow corner                      +0.117 ns      +0.030 ns
hold, fast corner                       +0.085 ns      +0.073 ns
recovery, slow corner                   +3.78 ns       +3.93 ns
removal, fast corner                    not recorded   +0.248 ns
power at the workload                   34.3 mW        33.2 mW
capture delay after the macro           0.675-0.738 ns 0.763-0.824 ns
spare groups, cells, area               332, 5,256,    182, 2,894,
                                        56,900 um2     31,676 um2
reset tree buffers, area                1,761,         1,761,
                                        13,515 um2     13,107 um2
======================================= ============== ==============

The setup slack at sign-off is 0.168 ns under the flow's figure at global route, against about
0.09 ns in release 1.5: with the slack given back, more paths end near the repair margin, and
the worst of them, a width search path of peak detector 1, reads slower extracted. The hold
figure is an IMU input port's path into its pin register.

Failed or not checked
---------------------

* Run 35's layout folder was overwritten by a second build before its hold figure and router
  log were read; its placed share and setup figure come from the reads before that.
* No run with a repair margin under 0.1 ns was made. The margin stays, because no sign-off run
  showed a smaller gap between the flow's estimate and sign-off than release 1.5's 0.09 ns.
* The spares' distances and slacks at 7.142 ns are those of ``scripts/check_spares.py`` in the
  release run (``make check-views``), not of a run of their own.
