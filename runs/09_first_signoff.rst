First whole sign-off
====================

Run 6 of ``runs/table.rst`` was judged by the whole sign-off run
(``signoff run signoff/pantin_cgp.toml --out build/so_full -j 8 --record``), which took 90 minutes, most
of it in the DRC deck with its extra rules. The verdict was ``SIGNOFF PASS`` with 29 checks passed and
frozen, rebuilt, levels, faults and record not applicable. The run wrote ``runs/signoff.csv``.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, func, slow         +0.636 ns
Hold slack, func, fast          +0.076 ns
clk latency and skew, slow      1.713 ns, 0.196 ns
Cell area, utilization          1,485,549 um2, 60.4%
Power (func, workload)          23.4 mW
Static drop (VDD)               0.74 mV (0.06%)
DRC markers, router violations  0, 0
==============================  ==========================================

The drop is fed at 474 VDD and 463 VSS points where TopMetal2 straps at a 100 um pitch for each net (VDD
from y = 50 um, VSS from y = 100 um) cross the block's TopMetal1 straps. The rtl check rests on 20,000
random cycles for 757 of 38,507 compare points, equivalence holds only with ``scan_en`` at 0, and
``scan_out[7]``'s crossing from the last pclk flop is listed without being verified.
