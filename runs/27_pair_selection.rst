Pair selection by whole cycles
==============================

Two faults of the pair selector were found by RTL simulation at the ports, on every level. A
list held through a pause was compared with fresh lists by a 16-bit start time that wrapped
and never aged, so a pause that ended within 1,024 cycles of a multiple of 65,536 cycles
paired a stale list with a fresh one, and a pause of 32,769 to 64,511 cycles dropped the
first fresh line pair. And when both cameras finished a list in one cycle while camera 1 held
two, camera 1's arrival pushed out its oldest list before camera 0's list was compared with
it.

Fix. The rule now compares start-of-line times in whole cycles (doc/specification.rst,
section Pair selection). The selector keeps no time stamps: each camera's line in progress
has an age counter that stops at 1,025, and each line, from its start, carries the number of
the other camera's lines that started more than 1,024 cycles before it. The number falls as
those lines leave. The cycle counter and the start-time registers of the receivers, the peak
detectors and the selector are gone (commit ``e6328cd``). Camera 1's arrival waits one cycle
when it would push out a list in the cycle of camera 0's arrival. The wear, change 1 and grade
patches were rebased on the mended base; the grade loses the cycle counter's reset copy (28
copies). Each level was laid out once with the mended RTL: runs 51 (base), 52 (wear), 53
(change 1, the metal-only stage on run 52's database) and 54 (grade), each judged by a whole
sign-off run and the own checks.

Tests
-----

========================================== ===================================== ==========================
Run                                        Before the mend                       After
========================================== ===================================== ==========================
``held_pause`` (port bench, every level)   fail, 22 errors: a fresh pair          pass on all four levels
                                           dropped after 40,000 cycles, the held
                                           list paired after 65,836
``pair_order`` (port bench, every level)   written on the mended RTL; fails       pass on all four levels
                                           on the three selector mutants
``finish_tie`` (unit bench)                fail: no pair, UNPAIRED 1 and 1        pass on all four levels
``held_pause`` (unit bench)                fail in both rounds                    pass on all four levels
``random`` seeds 1 to 24 (unit bench)      every seed fails                       pass on all four levels
========================================== ===================================== ==========================

The port bench delays a line by at most one idle cycle per beat, so a camera 0 line that
starts within 1,024 cycles of camera 1's first line and ends with its third can't be driven
through the ports; ``finish_tie`` runs in the selector's unit testbench
(tb/pair_select_tb.sv), whose reference holds start times as 64-bit counts. 240 more seeds of
the unit bench passed on the base's selector. The port runs' latency figures stay 72 (base),
90 (wear, change 1) and 91 cycles (grade), and the line figure 2,048 cycles.

The mutant draws on the mended sources left two changes of the new logic: the oldest list
reloaded in every cycle (base mutant 98) and the count of camera 1's second held list set to 2
when it should fall (base 8, wear and change 1 9, grade 11). ``pair_order`` kills both. It is
in the base's sign-off bench; the other levels' benches hold twelve runs, so there the
second change stays a survivor of the draw and is killed by hand in copies of the sources
(tb/README.rst, section Mutants).

Layouts
-------

The flow settings did not change. The figures are sign-off's (runs 51 to 54) and the own
checks'; release 1.7's are runs 47 to 50.

======================== ================= ================= ================= =================
Figure                   Base              Wear              Change 1          Grade
======================== ================= ================= ================= =================
setup, slow corner       +0.636 / +0.790   +0.599 / +0.426   +0.599 / +0.426   +0.114 / +0.081
hold, fast corner        +0.076 / +0.046   +0.087 / +0.094   +0.087 / +0.094   +0.085 / +0.091
power (mW)               23.4 / 23.0       29.0 / 29.1       29.0 / 29.2       22.7 / 22.5
IR drop                  0.06% / 0.07%     0.06% / 0.07%     0.06% / 0.07%     0.11% / 0.08%
logic cells              70,700 / 70,878   74,106 / 74,211   74,106 / 73,900   74,757 / 75,359
utilization, floorplan   50.0% / 49.8%     52.2% / 52.0%     as wear           53.3% / 53.0%
placed share             54.0% / 53.6%     58.0% / 57.6%     58.0% / 57.6%     58.1% / 57.6%
scan chains              1,546-1,547 /     1,631-1,632 /     1,631-1,649 /     1,656-1,657 /
                         1,530-1,531       1,616-1,617       1,616-1,633       1,641
======================== ================= ================= ================= =================

The grade's clock tree check reads 0.198 ns of skew among the other registers and the SRAM
clock pins (mean 1.371 ns), its capture flops 0.711 to 0.841 ns after their SRAM, and its
port registers 0.093 ns from the mean. Its SRAM path check gives the reset's assertion into
the macro enables +0.860 ns of setup (``u_cal0.u_macro/A_WEN``) and +0.661 ns of hold
(``u_hist1.u_macro/A_MEN``). Every own check passed on every level.

Change 1. The spare plan stopped on the new wear layout, because the repair had rebuilt two
registers' holds (``u_matcher.result_track[0]`` with its Q on the a21o's A2, and
``u_triangulate.request_info[53]`` through an a22oi and an inverter), and the plan's failure
was hidden by a pipe into ``tee`` until the change stage missed its edit file. The plan now
takes the hold net from either and-input and stops the make when it fails. It used 23 spares
in 11 groups (17 flops, three multiplexers, a NAND, a NOR and a tie-low cell), at 22 to 468 um
from their stage; ``layer_pipe[13]`` and ``point_layer`` came from group g028 at 445 and 468
um. The flops join chain 6 (1,616 to 1,633 flops). Sign-off's ``frozen`` check counted 0
cells added, removed, resized and moved, and 73 nets routed again.

Sign-off notes
--------------

* Scan chain 7 now ends on ``u_apb_bridge.prdata[27]`` (base), ``prdata[28]`` (wear, change
  1) and ``prdata[29]`` (grade), which the crossing entries name.
* The lock moved the list of open items to tb/pending, and sign-off refused two lists, so
  the empty signoff/pending was removed. The locked pair-selection row left tb/pending once
  the runs passed.
* ``record`` failed on the wear revision's setup slack (0.426 against 0.599 ns recorded, 2%
  of the period allowed) and the grade's excepted endpoints (340 against 342). ``--only slack
  --record`` on the wear revision and change 1, and ``--only exceptions --record`` on the
  grade, renewed those rows of runs/signoff.csv.
* The first sign-off runs of the wear revision and change 1 were killed by the machine's
  memory limit while four sign-off runs and two testbench builds shared it; both were run
  again alone with the base's and the grade's.

``make g140-setup-gap`` on run 54 fails by its rule: the largest gap between the flow's estimate
at global route and sign-off, within 0.3 ns of the worst end, is 0.182 ns (``u_peak0.width_b[6]``,
flow +0.280 ns, sign-off +0.098 ns) against the margin of 0.17 ns; the worst ends read +0.168 ns in
the flow and +0.081 ns at sign-off. Release 1.7's grade failed it by 0.279 ns.

Mutant 109 of the wear levels (the unreset ``capture_info``) survived in the draw of change 1's
whole sign-off run and of ``make wear-function``, but not in ``make eco1-function``'s or the
release run's; why the outcomes differ was not examined. The
mutant is argued in the wear revision's copy of tb/README.rst.

Not run: the extra-rules DRC on the new layouts, ``make g140-power-units``, and gate-level
simulation of ``held_pause`` and ``pair_order`` beyond sign-off's gate-level runs.
