Clock gating of the 140 MHz grade
=================================

Release 1.6 signed the grade off at 33.16 mW at the sustained workload (typical corner, run
37), against the goal of at most 29.0 mW that its limits now carry. ``make g140-power-units``
sums the power check's per-instance report by unit and by kind of cell. On run 37 it gives
19.80 mW of sequential power and 9.03 mW of clock, and 2,851 flops on the free clock that take
16.94 mW, while the 10,404 flops behind the 35 gates of the released RTL take 2.86 mW. The
largest ungated banks were the out queue's data registers (1.07 mW), the history units' port
and read registers (0.69 mW each), and in each peak detector the candidate stages, the width
registers and the threshold port, about 2.1 mW each. All of them hold their value through
most of a line.

Fix. ``eco/grade_140_power.patch``, applied after the grade's patch, clocks 28 banks through
gates whose enables are their load conditions (doc/specification.rst, section 140 MHz grade,
Power). The per-pixel banks stay on the free clock. All 17 grade runs and the four-state reset
check, which now also requires every gate's enable to be known after reset, passed on the RTL
before any layout.

Runs
----

Run 42 laid the gated grade out with release 1.6's settings (nominal estimate, margin 0.1 ns)
and ran only the power check: 22.37 mW. Its layout was lost when a make chain with a changed
setting rebuilt the folder, and run 45 is the same configuration again (its DEFs equal run 42's
byte for byte), timed by sign-off only.

Run 43 took the estimate at sign-off's slow-corner capacitance (1.12 times nominal, at both
corners, which is all the flow allows) with a margin of 0.18 ns (runs/24_flow_signoff_gap.rst).
The hold repair after global route added 1,060 buffers instead of 170, because the fast corner
was also estimated at 1.12 where sign-off uses 0.88, and setup repair stalled 0.082 ns short of
the period on the triangulation's interpolation (``RSZ-0062``). It was stopped before its hold
repair on the routed layout.

Run 44 keeps the nominal estimate and sets the margin from the measured gap, 0.17 ns (the gap on
run 37's worst end was 0.168 ns). Sign-off read +0.119 ns against the flow's +0.205 ns at
global route on the same end, and passed every check but ``record`` (the power figure). The
same configuration from the committed files in the main grade folder gave a routed DEF equal to
run 44's (SHA-256 ``3a03a00b``). The own clock tree check failed on run 44::

    other registers and SRAM clock pins  12683    1.749    1.576    1.848    0.271  FAIL (insertion 1.848, skew 0.271)

Cause. Most registers now sit one level below a gate, while the SRAM clock pins hang on the
root's branches, so cal0's pin came 0.173 ns ahead of the registers' mean arrival. Fix.
``eco/grade_post_cts.tcl`` puts a ``sg13g2_buf_4`` in front of any SRAM clock pin that leads
the mean by more than ``SRAM_CLOCK_LEAD`` (0.1 ns), before the capture delay is chosen::

    sram clock u_cal0.u_macro   -0.000 ns ahead of the register mean 1.995 ns, 1 buffers

Run 46 is that layout. The own check then reads 0.210 ns (cal0's pin at 1.698 ns, the registers
from 1.667 to 1.856 ns), and sign-off's power, slack and IR checks with ``--record`` renewed the
grade's rows of runs/signoff.csv: 22.662 mW, setup +0.114 ns, hold +0.085 ns. Its scan shift
check passed on all eight chains (1,656 to 1,657 flops) and its SRAM path check passed with the
reset's assertion into the macro enables at +1.123 ns setup and +0.594 ns hold.

========================================= ================ ================ ================ ================
Figure (sign-off, slow and fast corners)  Run 37 (1.6)     Run 45           Run 44           Run 46
========================================= ================ ================ ================ ================
setup, func, slow                         +0.030 ns        +0.045 ns        +0.119 ns        +0.114 ns
hold, fast                                +0.073 ns        +0.096 ns        +0.086 ns        +0.085 ns
recovery, slow                            +3.932 ns        +3.617 ns        +3.675 ns        +3.726 ns
removal, fast                             +0.248 ns        +0.299 ns        +0.291 ns        +0.288 ns
width paths, slow                         +0.030 ns        not read         +0.172 ns        not read
new gates' enables, slow                  (none)           not read         +1.184 ns and up not read
clock skew, other registers (own check)   0.178 ns         not run          0.271 ns         0.210 ns
placed share                              58.4%            58.0%            58.0%            58.1%
power at the workload                     33.155 mW        22.374 (run 42)  22.658 mW        22.662 mW
========================================= ================ ================ ================ ================

The worst setup end of run 37 was ``u_peak1.left_search[15]`` on the width paths. In runs 44 to
46 it is ``u_triangulate.interpolate_spread``.

Power by kind and by unit
-------------------------

From ``make g140-power-units`` on run 37 and run 44 (run 46 differs by less than 0.01 mW in
each row):

============================= ======= ======== =========
Kind                          Run 37  Run 44   Change
============================= ======= ======== =========
flops behind a gate           2.863   3.099    +0.236
flops not behind a gate       16.938  9.144    -7.795
clock gates                   0.077   0.139    +0.062
clock tree                    8.187   6.452    -1.735
capture delay                 0.668   0.056    -0.612
combinational                 3.685   3.031    -0.653
macros                        0.737   0.736    -0.000
total (mW)                    33.155  22.658   -10.497
============================= ======= ======== =========

================== ======= ============ ============ =========
Unit               Flops   Gated, 1.6   Gated, now   mW now
================== ======= ============ ============ =========
u_peak0, u_peak1   1,322   60.5%        86.8%        1.89, 1.88 (4.01 each before)
u_ridge0, u_ridge1 352     0%           0%           2.17, 2.16
u_triangulate      2,198   100%         100%         1.43
u_out_queue        311     20.6%        82.3%        0.34 (1.40 before)
u_history0, 1      158     0%           86.7%        0.13 each (0.86 before)
u_regs             425     75.3%        93.9%        0.21 (0.61 before)
u_apb_bridge       137     0%           81.8%        0.13 (0.45 before)
u_matcher          2,922   100%         100%         0.13
all flops          13,255  78.5%        88.7%
================== ======= ============ ============ =========

The clock tree's leaves on the free clock fell from 466 to 310 and took 2.75 mW instead of 4.84
mW. The capture delay's chains now hang below the out queue's and the histories' capture gates,
which open in 0.005% of cycles. The largest ungated banks left are the ridge filters' partial
sums (0.30 mW each) and the peak detectors' left search (0.26 mW), which load with every pixel.

What was not run
----------------

Run 43 was not routed to the end or signed off, and run 45 was timed only. The flow's
``make g140-setup-gap`` fails on run 44: the largest gap among the ends within 0.3 ns of the
worst is 0.279 ns (``u_matcher.u_sort.sorted_disparity[45]``, +0.4 ns in the estimate, so the
repair never worked on it) against the margin of 0.17 ns, while the ten worst ends have gaps of
0.067 to 0.091 ns. A margin that covers 0.279 ns would ask the repair for more than run 43 could
reach. No mutant of the draw sits on a new gate's enable (tb/README.rst, section Mutants).
