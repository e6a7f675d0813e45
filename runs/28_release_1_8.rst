Release 1.8
===========

Runs 55 to 58 are release 1.8: one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a fresh
clone of ``dcbc06e`` in the workspace, with an empty build folder. It took 6,122 s (102
minutes), and the peak memory in use on the machine, sampled every 10 s, was 37.4 GB, with the
density DRC of change 1 and the views of runs 51 to 54 sharing the machine for part of that time. The four sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_140: 31 passed; not applicable: rebuilt, levels, faults

The command exited 0. Every own check passed on every level:

* Scan shift through the eight chains of each level (1,530 to 1,531 flops in the base, 1,616 to
  1,617 in the wear revision, 1,616 to 1,633 in change 1 and 1,641 in the grade), and the
  four-state reset check with every clock gate's enable (``clock gate enables unknown at 0
  rising edges, in 0 of 63 gates`` on the grade).
* The clock tree report with the grade's sink groups::

      other registers and SRAM clock pins  12589    1.371    1.249    1.447    0.198  PASS (insertion <= 2.2, skew <= 0.25)

* The floorplan checks, among them the grade's placed share::

      pass  utilization at placed: 1585504 um2 of cells over 2751326 um2 free is 57.6% (limit 58.8%)

* Utilization by the rule and the layout comparisons with the base.
* Each level's bench target with ``held_pause`` and ``pair_order`` (the grade's 19 runs at 7.142 ns,
  latency 91 cycles) and the pair selector's unit testbench on each level's sources.
* The grade's SRAM paths with the reset's assertion into the macro enables (+0.860 ns setup,
  +0.661 ns hold).
* The views' comparison, abstract check and spare list checks of all four levels.

The final DEFs equal those of runs 51 to 54, laid out with six to eight cores, byte for byte
(SHA-256 ``56ccc5d4`` base, ``bc706cc3`` wear, ``54fd2b7c`` change 1 and ``3453d458`` grade). The commits after ``dcbc06e`` change documents, run records and the layout
pictures.

A first start of the same command, from a clone outside the workspace, was stopped after its
base level had passed with 29 checks, because sign-off's lock check had nothing to compare
there. Its killed wear run printed a failing verdict into the same log file as the release run
after the release had started; that verdict is not the release's.

The grade's sign-off report of run 54 (build/so_140/report.json), whose final DEF the release's
equals and whose figures the release repeated, gave::

    pass setup/func/slow_1p08V_125C: 0.080673 ns (at least 0), u_peak0.right_search_a[17]$_DFF_PP0_/Q to u_peak0.width_b[4]$_DFF_PP0_/D
    pass hold/func/fast_1p32V_m40C: 0.091429 ns (at least 0), pwdata[8] to u_apb_bridge.core_write_data[8]$_DFF_P_/D
    pass drop/VDD: 0.08025 % (at most 3), 0.963 mV at clkbuf_9_4__f_clk (461.04, 967.172)
    pass total: 22.51 mW on the run test=workload,cases=cases,period_ns=7.142, mode func, corner typ_1p20V_25C
    pass power_mw: 22.507 (at most 29)

The grade's sign-off figures: setup +0.081 ns and hold +0.091 ns at 7.142 ns, power 22.51 mW
(clock 6.77, sequential 12.08, combinational 2.92, SRAMs 0.74) against the goal of 29.0 mW, IR drop
0.08%. The spare list check passed with ``44 full groups, at most 51 by the plan`` and ``138 logic
groups, at most 143 by the plan``; its report of what a one-gate change through the nearest spare
leaves is negative on the grade's tightest logic, for example::

    slack left after a change through the nearest spare: nand2_1 -0.208 ns (u_peak0.right_search_a[17]$_DFF_PP0_: +0.081 ns, 48 um); xor2_1 -0.334 ns (...)

while the rotation compare and the limit registers keep +1.2 ns and more. The figures are a report,
not a bar.

Density. ``make density`` ran the deck's density rules on change 1's GDS of run 53, whose final DEF
the release's equals, in 22 minutes alongside the release. The main rules found nothing, and the
density rules fail on the block alone as they did on release 1.4's layout: Activ 33.95% (AFil.g),
Metal1 29.14%, Metal2 13.55%, Metal3 15.72%, Metal4 14.91%, Metal5 8.63% (global and 20 windows
each on Metal2 to Metal5), TopMetal1 5.68%, TopMetal2 0.00%; GatPoly 21.42% passes.

Local CI (``.ci/run`` with an empty HOME on a clean clone of ``13a4f46``, whose code and tests
equal the release's) passed in 15.7 minutes.

Open after this release: tb/pending has no rows. ``make g140-setup-gap`` fails by its rule on the
grade (runs/27_pair_selection.rst). The other points that stay open are listed in the README,
section What is open.
