140 MHz grade
=============

Runs 24 to 26 lay out the shipping revision (the wear revision with change 1) at a core period
of 7.142 ns in the base's frame (doc/specification.rst, section 140 MHz grade). Each was made with
``NUM_CORES=8`` from ``eco/grade_140.mk`` and judged by sign-off with ``-D stage=grade_140`` on its
routed layout, before the hold repair, with ``--only slack,clocks`` or more. Run 26 is the
configuration of the release: its hold-repaired layout was signed off in full, and a second
``--record`` run on the same layout gave the same figures.

Before: the 1.4 layout at 7.142 ns
----------------------------------

Every setup slack of the 1.4 base falls by 1.191 ns at 7.142 ns, which left about 820 endpoints
failing, 256 of them at SRAM outputs. A 512-word read takes 6.80 + 0.34 + 0.25 = 7.39 ns before
any wire, so no layout on a balanced tree meets it.

Run 24: resynthesis and the capture delay
-----------------------------------------

Cause. The 1.4 netlists were synthesized and repaired for 8.333 ns, so their slack at 7.142 ns is
not what a layout made for 7.142 ns gives. Change 1's RTL synthesized at 7.142 ns came out at
79,134 cells with the clock "missed by 0.08 ns, by an estimate of the layout". The reads alone
cannot be met by synthesis.

Fix. The grade's flow synthesizes at ``CORE_PERIOD=7.142`` and, after the tree, delays the leaves
of the 256 capture flops of the five 512-word macros by a ``sg13g2_dlygate4sd3_1`` and a
``sg13g2_buf_4`` (``eco/grade_post_cts.tcl``)::

    skew u_cal0.u_macro macro clock 2.029 ns, capture registers 2.758 to 2.812 ns, mean 2.779 ns, 0.749 ns after the macro

Result. Placement read -0.211 ns (3% of the period), all of it on the reads that the tree then
fixes. After the tree one endpoint failed by 0.004 ns. At sign-off the routed layout had::

    fail setup/func/slow_1p08V_125C: -0.022916 ns (at least 0), u_triangulate.u_slope1.capture[1]$_DFF_PP0_/Q to u_triangulate.interpolate_spread[14]$_DFF_PP0_/D; 1 of 26679 endpoints miss

a capture flop's own path into the wear spread, which starts 0.75 ns late. The reset still reached
its 11,000 pins through a repair chain of 20 buffers (5.3 ns).

Run 25: the grade's RTL
-----------------------

Cause. Run 24 leaves the paths that the plan names: the matcher rows, the reset chain and the ready
outputs, ``pts_tready`` into 64 enables and the IMU inputs.

Fix. ``eco/grade_140.patch`` (specification, section RTL changes): a fourth score stage, the IMU pin
stage, 29 reset copies with ready outputs from their own copies, and the point-stream word behind one
clock gate. Synthesis gave 78,646 cells and an estimated miss of 0.03 ns.

Result. Setup after the tree +0.192 ns. At sign-off::

    fail setup/func/slow_1p08V_125C: -0.032706 ns (at least 0), u_peak1.ahead_odd[0][2]$_DFF_PP0_/Q to u_peak1.right_search_a[15]$_DFF_PP0_/D; 1 of 27044 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.69486 ns (at most 0.5), u_history1.read_capture[17]$_DFF_P_/CLK at 2.516, mean 1.822; 4 of 242 port registers over

The second is a scan chain that began or ended on a capture flop: a chain end drives ``scan_out`` or
is fed from ``scan_in``, so it is a port register, and a delayed one. The reset copies also still
reached their flops through repair chains, 27 buffers and 7.43 ns under ``triangulate_reset_copy``.

Run 26: reset tree, chain ends, repair margin
---------------------------------------------

Fix.

* ``eco/reset_tree.tcl`` removes the buffers that repair had put under the core reset and each copy
  and builds a tree from the placed loads, parts of eight at each level, with dont_touch nets:
  ``reset tree: 30 roots, 1761 buffers, 1791 nets held``.
* ``eco/scan_ends.tcl`` swaps a capture flop at a chain's first or last place with the nearest other
  flop of its chain: six were moved, in chains 0, 5, 6 and 7, and each chain kept its length.
* ``SETUP_SLACK_MARGIN = 0.1``, because sign-off read runs 24 and 25 up to 0.09 ns slower than the
  flow's own routed estimate (+0.04 and +0.06 ns).

Result. Sign-off on the routed layout passed slack (+0.117 ns, hold +0.077 ns) and clocks. The hold
repair on the routed layout then added five buffers, and the whole sign-off of the final layout
passed every check but two: ``frozen`` ran before the base's final DEF was built and passed when run
alone, and ``record`` needed the grade's rows, which the ``--record`` run then wrote. The worst
recovery is +3.78 ns.

======================================= =========== =========== ====================
Figure (sign-off, slow or fast corner)  Run 24      Run 25      Run 26, final layout
======================================= =========== =========== ====================
setup                                   -0.023 ns   -0.033 ns   +0.117 ns
failing setup endpoints                 1           1           0
hold                                    met         +0.085 ns   +0.085 ns
port register skew (at most 0.5 ns)     not run     0.695 ns    0.048 ns
reset, largest repair chain             20 buffers  27 buffers  none (tree, 3 levels)
======================================= =========== =========== ====================

The own checks on the final layout: scan shift through the eight chains (1,656 to 1,657 flops)
passed, the four-state reset passed, and the clock tree check passed with these groups at the slow
corner::

    u_cal0.u_macro capture registers       64    2.395    2.351    2.427    0.675  PASS
    u_outq.u_macro capture registers       64    2.427    2.391    2.485    0.738  PASS
    port registers                        229    1.711    1.669    1.738    0.056  PASS
    other registers and SRAM clock pins  12683    1.711    1.632    1.791    0.160  PASS (insertion <= 2.2, skew <= 0.25)

The same check fails, as it should, on change 1's balanced layout, where every capture group sits
0.016 to 0.036 ns after its macro. Utilization by the rule (``make g140-utilization``) is 53.28%
against 55%. The floorplan check's own count at the floorplan printed 53.8% (1,479,799 um2 over
2,751,326 um2), which also counts the tie cell that the floorplan gives each constant pin (about
1,920 cells, 14,000 um2).

Failed or not checked
---------------------

* The floorplan check fails on the placed share: 1,653,651 um2 of cells over 2,751,326 um2 is 60.1%,
  over the 58.8% that the base's growth gives. The grade grows by 11.7% from the floorplan, against
  8.0% for the wear revision, from the reset tree, the capture delay cells, the repair at
  7.142 ns with its 0.1 ns margin, and the spares: the wear revision's spare plan placed 332 groups
  (5,256 cells, 56,900 um2) in the grade against 194 groups (34,876 um2) in the wear revision, since
  its regions follow the registers that the patterns name. No layout with a smaller margin or a
  trimmed spare plan was tried.
* A trim buffer aimed at 0.80 ns of capture delay was tried on run 26's configuration and gave 0.85
  to 0.94 ns at the tree, close to the band's top, so it was dropped unjudged.
* Runs 24 and 25 were not kept: their layouts were overwritten, and their overflow and router
  figures were not read.
* The reset's assertion path to the macro enables is not a sign-off item. Read once with the
  timer's clear arcs on run 26's routed database with estimated wires: +0.354 ns of setup at cal0's
  ``A_MEN`` (slow) and +1.657 ns of hold at hist0's (fast).
* Sign-off's mutant draw on the grade caught 28 of 30 and 18 of 20 (control). The survivors are 2
  (``u_peak0.precedes`` never reset), 14 (``u_roll_kalman.imu_taken`` never reset), 92 (the line
  receiver's error count, argued in tb/README.rst) and 96 (``matcher_lower_reset_copy`` never reset).
  The rows behind the lower reset copy rewrite their registers at the start of each pass, so the
  missing reset of 96 does not show at a port. Survivor 2 was not analysed, and neither has a test.
  For 14 the run ``imu_handshake`` (``eco/imu_cases.py``, added after run 26) lands the filter's
  reset on the edge that takes a sample and fails on that mutant, but sign-off's twelve runs can't
  hold it, so ``make g140-bench`` runs it.
