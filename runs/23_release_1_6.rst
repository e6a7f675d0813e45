Release 1.6
===========

Runs 38 to 41 are release 1.6: one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a fresh
clone of ``9804255`` in the workspace, with an empty build folder. It took 5,978 s (100
minutes), and the peak memory in use on the machine, sampled every 10 s from the second minute
on, was 22.8 GB. The four sign-off runs ended::

    SIGNOFF PASS pantin_cgp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_wear_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS pantin_cgp_140: 31 passed; not applicable: rebuilt, levels, faults

The command exited 0. Every own check passed on every level.

* Scan shift through the eight chains of each level, the four-state reset check and the clock
  tree report (with the grade's sink groups).
* The floorplan checks, among them the grade's placed share::

      pass  utilization at placed: 1606811 um2 of cells over 2751326 um2 free is 58.4% (limit 58.8%)

* Utilization by the rule (the wear revision 52.20%, the grade 53.28%, against 55%) and the layout
  comparisons with the base.
* The grade's 17 bench runs at 7.142 ns, latency 91 cycles.
* The grade's SRAM paths with the reset's assertion into the macro enables: at least +1.352 ns
  of setup (``u_cal0.u_macro/A_MEN``) and +0.526 ns of hold (``u_hist1.u_macro/A_MEN``).
* The views' comparison, abstract check and spare list checks of all four levels, the grade's
  with ``41 full groups, at most 51 by the plan`` and ``141 logic groups, at most 143 by the
  plan``.

Change 1's runs ``track_reach``, ``messenger_straddle`` and ``table_reset`` are not in
``make eco1-signoff``; they passed in the local CI run of ``a25c74d`` (``make eco1-ci``).

The final DEFs of the base, the wear revision and change 1 equal release 1.5's byte for byte
(SHA-256 ``1bea115b``, ``824458db``, ``dea655d3``), and the grade's equals run 37's
(``cef1c1b8``). The commits after ``9804255`` add the report target ``g140-layout-growth``, documents and run
records, and take the grade's placed share off signoff/pending.

The grade's sign-off report (build/so_140/report.json of the release run) gave::

    pass setup/func/slow_1p08V_125C: 0.030009 ns (at least 0), u_ridge1.response_has_odd$_DFF_PP0_/Q to u_peak1.left_search[15]$_DFF_PP0_/D
    pass hold/func/fast_1p32V_m40C: 0.072519 ns (at least 0), imu_data[21] to u_roll_kalman.imu_beat[21]$_DFF_P_/D
    pass recovery/func/slow_1p08V_125C: 3.9317 ns (at least 0), peak0_list_reset_copy$_DFF_PP0_/Q to u_peak0.entry_amplitude[7][11]$_DFFE_PP0P_/RESET_B
    pass removal/func/fast_1p32V_m40C: 0.2483 ns (at least 0), u_apb_reset.stage2$_DFF_P_/Q to u_apb_bridge.waiting$_DFFE_PP0P_/RESET_B
    pass port_skew/func/slow_1p08V_125C/clk: 0.10222 ns (at most 0.5), u_line_rx0.pixel_odd[9]$_DFFE_PP0P_/CLK at 1.732, mean 1.834; 0 of 240 port registers over
    pass drop/VDD: 0.12283 % (at most 3), 1.47 mV at skew_78_buf25833 (2148.94, 234.851)
    pass total: 33.16 mW on the run test=workload,cases=cases,period_ns=7.142, mode func, corner typ_1p20V_25C

======================================= ============== ==============
Grade (sign-off)                        Release 1.5    Release 1.6
======================================= ============== ==============
placed share                            60.1%          58.4%
setup, slow corner                      +0.117 ns      +0.030 ns
hold, fast corner                       +0.085 ns      +0.073 ns
recovery, slow corner                   +3.78 ns       +3.93 ns
removal, fast corner                    not recorded   +0.248 ns
power at the workload                   34.3 mW        33.2 mW
IR drop                                 0.12%          0.12%
spare groups                            332            182
reset tree buffers                      1,761          1,761
======================================= ============== ==============

The spare list check reports what a change through the nearest spare leaves of setup slack.
At 7.142 ns it is negative on the width paths of both peak detectors and the wear product in
triangulation, for example::

    slack left after a change through the nearest spare: nand2_1 -0.242 ns (u_peak1.left_search[15]$_DFF_PP0_: +0.030 ns, 40 um)

so a metal-only change of one gate level on those paths would miss the grade's clock. The
rotation compare, the limit registers and the pair selector's widths keep +1.159 to +4.466 ns.
The check passes, because these figures are a report, not a bar.

Open after this release: signoff/pending has no rows. The points that stay open are listed in
the README, section What is open: the setup gap between the flow and sign-off on the grade, the
spares' negative slack on the grade's width paths, the locked change 1 testbench patch applying
at an offset, change 1's added runs outside ``make eco1-signoff``, no extra-rules DRC and no
gate-level reset simulation on the new grade layout.
