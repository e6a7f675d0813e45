Matcher fold
============

Run 14 is the wear revision after its fourth area pass, laid out in the base's frame with
``NUM_CORES=8`` and judged by one whole sign-off run with ``--record``::

    make wear-signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

The run ended ``SIGNOFF FAIL pantin_cgp_wear (not signed off): 29 passed; failed: crossings``
(``record`` is not compared when it writes). The crossing entry of scan chain 7 named
``prdata[31]``, and the new layout ends the chain on another ``pclk`` flop::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_bridge.prdata[24] (pclk) to scan_out[7] (clk)

The entry now names ``prdata[24]``, and ``signoff run signoff/pantin_cgp_wear.toml --only
crossings`` then passed 8 of 8 items. Every own check passed: scan shift through the eight
chains (1,631 and 1,632 flops), the four-state reset check, the clock tree (1.564 to 1.750 ns,
skew 0.186 ns), the floorplan check, ``make wear-utilization`` and ``compare_layouts: PASS``::

    pass  utilization at floorplan: 1438309 um2 of cells over 2751326 um2 free is 52.3% (limit 55%)
    pass  utilization at placed: 1552840 um2 of cells over 2751326 um2 free is 56.4% (limit 58.8%)
    utilization: PASS 52.20% against 55%

Cause and fix
-------------

The wear logic had shrunk little over three passes (56.38% after the third), and the largest
unit was the matcher, whose eight score units were busy for about 42 cycles in 2,048. Two rows
now share each score unit, which takes a column every two cycles (doc/specification.rst,
section Matcher fold). The score units went from 223,988 to 117,586 um2 by trial synthesis,
the netlist with scan flops from 1,551,455 to 1,436,279 um2, and the latency from 76 to 90
cycles.

The first layout of the folded RTL kept release 1.1's hold margin of 0.15 ns on every
endpoint. It placed 2,572 hold cells (26,775 um2), more than half of them on scan shift and list
copy paths, and still ended at +0.057 ns at sign-off, on history1's SRAM write data::

    u_history1.mem_write_data[11]  ->  u_hist1.u_macro/A_DIN[11]   0.0571   slack (MET)

So the SRAM inputs need more margin than the flow's estimate shows, and the other endpoints
need none beyond the base's. Hold repair now keeps the base's 0.1 ns, and the SRAM clock pins
carry 0.1 ns more hold uncertainty in the layout's post-tree step (eco/post_cts.tcl). The
trial with 0.05 ns more ended at +0.083 ns (on register file banks). With 0.1 ns the hold
cells fell to 1,416 (17,377 um2), the placed share from 56.9% to 56.4%, and the worst hold path
moved to the pair selector's list copy at +0.079 ns. These trials ran in separate work trees
and are not kept; run 14 is the committed flow.

Before and after
----------------

=================================  ==================  ==================
Wear revision                      Run 11 (pass 3)     Run 14 (pass 4)
=================================  ==================  ==================
netlist with scan flops            1,551,455 um2       1,436,279 um2
utilization, rule                  56.38%              52.20%
utilization, floorplan check       56.4%               52.3%
placed share                       61.0%               56.4%
synthesized cells                  85,087              77,037
logic cells                        81,969              74,106
registers                          13,734              13,055
hold cells                         2,516 (tree)        1,416 (routed)
setup, slow corner                 +0.516 ns           +0.537 ns
hold, fast corner                  +0.074 ns           +0.079 ns
power at the workload              28.5 mW             28.7 mW
IR drop                            0.64 mV             0.66 mV
latency                            76 cycles           90 cycles
mutants caught                     28 of 30, 18 of 20  29 of 30, 19 of 20
=================================  ==================  ==================

The mutant survivors are 20 and 92, the base's mutants of those numbers, argued in the wear
section of tb/README.rst. The rtl check rests on 20,000 random cycles for 796 of its 40,484
compare points, and equivalence was checked with ``scan_en`` at 0 only. The picture
runs/layout_wear.png is this run's routed layout.
