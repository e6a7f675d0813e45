Wear revision, first layout and sign-off
========================================

Run 8 of ``runs/table.rst`` is the wear revision (``eco/wear.patch`` on the frozen base) laid out
in the frame of run 7's routed database: outline, rows, pins, macros and blockages read from it,
the grid built by the base's script, and every standard cell placed and routed again, because the
patch touches the peak detectors, the pair selector, the matcher, triangulation and rotation. The
layout from ``make wear-finish NUM_CORES=4`` took under two minutes from the floorplan to GDS. Its
flow figures were judged at placement (setup +0.319 ns, hold +0.018 ns at the flow's margin)
before routing went on.

``make wear-signoff NUM_CORES=8`` ran the whole ``signoff run signoff/pantin_cgp_wear.toml`` in
53 minutes (the DRC deck with its extra rules 50 of them) and ended::

    SIGNOFF FAIL pantin_cgp_wear (not signed off): 29 passed; failed: crossings, record; not applicable: rebuilt, levels, faults

Two checks failed, both on settings, not on the layout:

- ``crossings``: ``unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_bridge.prdata[28]
  (pclk) to scan_out[7] (clk)``. The chains are stitched by place, and in this layout chain 7
  ends on ``prdata[28]``, where the base's ends on ``prdata[31]``. The entry moved from the
  shared settings to each revision's configuration with its own flop; ``--only crossings``
  then passed, 8 of 8.
- ``record``: ``runs/signoff.csv has no row for pantin_cgp_wear``. A run with ``--record`` of
  the checks that give the main figures wrote it.

``frozen`` passed on ports, pins, pin order and outline against the base's final DEF, and the
own checks passed but for the area: scan shift through all eight chains (1,717 and 1,718
flops), the four-state reset check, the clock tree (insertion 1.507 to 1.718 ns, skew
0.211 ns), and the layout comparison with the base (die, rows, pins, pin order, keep-out,
macros and grid equal). ``make wear-utilization`` and the floorplan check failed on
utilization, 57.1% and 57.5% against 55%, which stays open (doc/specification.rst, section
Size of the wear revision).

================================= ================ ================
Figure                            Base, run 7      Wear, run 8
================================= ================ ================
Setup slack, func, slow           +0.636 ns        +0.508 ns
Hold slack, func, fast            +0.076 ns        +0.023 ns
clk latency and skew, slow        1.713, 0.196 ns  1.736, 0.179 ns
Synthesized cells                 74,174           86,723
Cell area after layout            1,485,549 um2    1,688,081 um2
Power (func, workload, typical)   23.4 mW          29.0 mW
Static drop (VDD)                 0.74 mV          0.80 mV
DRC markers, router violations    0, 0             0, 0
Coverage, lines and branches      99.3%, 98.1%     99.4%, 98.0%
Mutants caught                    27/30, 19/20     27/30, 18/20
Bench latency                     72 cycles        76 cycles
================================= ================ ================

The wear mutants of this run left 20, 26, 27, 92 and 108. Mutant 26 is killed since by a rise of
one sample in the ``wear`` run, and 108 is argued in tb/README.rst. The rtl check rests on random
cycles for 866 of 42,548 compare points, of the same kinds as the base's (runs/10_clean_signoff.rst).
