Release 1.7
===========

Runs 47 to 50 are release 1.7: one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a fresh
clone of ``1f5b9ba`` in the workspace, with an empty build folder. It took 7,712 s (129
minutes), and the peak memory in use on the machine, sampled every 10 s, was 30.1 GB. The extra-rules
DRC of the grade and one local CI run shared the machine with it for part of that time. The four
sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_140: 31 passed; not applicable: rebuilt, levels, faults

The command exited 0. Every own check passed on every level.

* Scan shift through the eight chains of each level, the four-state reset check with every clock
  gate's enable (``clock gate enables unknown at 0 rising edges, in 0 of 63 gates`` on the grade)
  and the clock tree report with the grade's sink groups::

      other registers and SRAM clock pins  12683    1.749    1.646    1.856    0.210  PASS (insertion <= 2.2, skew <= 0.25)

* The floorplan checks, among them the grade's placed share::

      pass  utilization at placed: 1599434 um2 of cells over 2751326 um2 free is 58.1% (limit 58.8%)

* Utilization by the rule and the layout comparisons with the base.
* The grade's 17 bench runs at 7.142 ns, latency 91 cycles.
* The grade's SRAM paths with the reset's assertion into the macro enables.
* The views' comparison, abstract check and spare list checks of all four levels.

The final DEFs of the base, the wear revision and change 1 equal release 1.6's byte for byte
(SHA-256 ``1bea115b``, ``824458db``, ``dea655d3``), and the grade's equals run 46's
(``ebcf06d0``). The commits after ``1f5b9ba`` change documents, run records and the layout
picture, and take the grade's power off signoff/pending.

The grade's sign-off report (build/so_140/report.json of the release run) gave::

    pass setup/func/slow_1p08V_125C: 0.11367 ns (at least 0), u_triangulate.u_slope0.capture[1]$_DFF_PP0_/Q to u_triangulate.interpolate_spread[7]$_DFF_PP0_/D
    pass hold/func/fast_1p32V_m40C: 0.085127 ns (at least 0), paddr[12] to u_apb_bridge.core_address[12]$_DFF_P_/D
    pass recovery/func/slow_1p08V_125C: 3.7261 ns (at least 0), triangulate_reset_copy$_DFF_PP0_/Q to u_triangulate.point_height[5]$_DFF_PP0_/RESET_B
    pass removal/func/fast_1p32V_m40C: 0.28835 ns (at least 0), u_apb_reset.stage2$_DFF_P_/Q to u_apb_bridge.u_core_alive_sync.stage2$_DFF_PP0_/RESET_B
    pass port_skew/func/slow_1p08V_125C/clk: 0.064083 ns (at most 0.5), u_line_rx0.pixel_even[8]$_DFFE_PP0P_/CLK at 1.803, mean 1.867; 0 of 242 port registers over
    pass drop/VDD: 0.11325 % (at most 3), 1.36 mV at _120156_ (280.836, 945.399)
    pass total: 22.66 mW on the run test=workload,cases=cases,period_ns=7.142, mode func, corner typ_1p20V_25C
    pass power_mw: 22.662 (at most 29)

======================================= ============== ==============
Grade (sign-off)                        Release 1.6    Release 1.7
======================================= ============== ==============
power at the workload                   33.16 mW       22.66 mW
  clock                                 9.03 mW        6.74 mW
  sequential                            19.80 mW       12.24 mW
  combinational                         3.59 mW        2.94 mW
  SRAMs                                 0.74 mW        0.74 mW
flops behind a clock gate               78.5%          88.7%
placed share                            58.4%          58.1%
setup, slow corner                      +0.030 ns      +0.114 ns
hold, fast corner                       +0.073 ns      +0.085 ns
recovery, slow corner                   +3.93 ns       +3.73 ns
removal, fast corner                    +0.248 ns      +0.288 ns
IR drop                                 0.12%          0.11%
mutants caught                          28 of 30,      28 of 30,
                                        18 of 20       18 of 20
======================================= ============== ==============

The power figures are estimates at the typical corner, with the SRAMs on their Liberty models.

The grade's SRAM path check gave the reset's assertion into the macro enables at least +1.123 ns of
setup (``u_cal0.u_macro/A_WEN``) and +0.594 ns of hold (``u_hist1.u_macro/A_WEN``). The spare list
check passed with ``47 full groups, at most 51 by the plan`` and ``131 logic groups, at most 143 by
the plan``. Its report of what a one-gate change through the nearest spare leaves is still negative
on the grade's tightest logic, for example::

    slack left after a change through the nearest spare: nand2_1 -0.175 ns (u_triangulate.interpolate_spread[7]$_DFF_PP0_: +0.114 ns, 46 um); xor2_1 -0.301 ns (...)

while the rotation compare and the limit registers keep +0.9 ns and more. The figures are a
report, not a bar.

Extra-rules DRC. ``make drc-extra-grade`` ran the deck's 862 rules on run 46's GDS, whose final DEF
the release's equals, with ``--only drc`` and its own folder::

    PASS  drc          3 of 3 items passed, 3213 s
    deck pass ran 862 KLayout rules; markers in build/so_drc_extra/grade/drc

Local CI (``.ci/run`` with an empty HOME on a clean clone of ``d908ec8``) passed in 10.6 minutes.

Open after this release: signoff/pending has no rows. ``make g140-setup-gap`` fails by its rule on
the grade (runs/25_grade_power.rst). The other points that stay open are listed in the README,
section What is open.
