Depth of the clk tree
=====================

The first clock tree was built with ``CTS_CLUSTER_SIZE = 8``, ``CTS_CLUSTER_DIAMETER = 50`` and
``CTS_BUF_DISTANCE = 100``, followed by the timing repair in ``flow/post_cts.tcl`` against the port budgets
of the built tree. Timing met, but the tree missed the insertion target of 2.2 ns:

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 35.
   [INFO CTS-0102]  Path depth 29 - 35

   clock      sinks      count     mean      min      max     skew  verdict
   clk        all        12286    2.759    2.658    2.891    0.232  FAIL (insertion 2.891 > 2.2)

The tree builder's own report of the same tree is quoted in ``tools/README.rst``.

Cause
-----

The tree builder takes the buffer distance as the longest step between two cells of the tree and raises
it to no less than 40 rows (151 um). Held to that step from the south pin group to the far corners, the
tree needed 29 to 35 stages, mostly small inverters, and every register was balanced to the deepest
branch. The 32 clock gates sit at the end of such a branch with a subtree of up to 16 stages of their own
below them (``u_triangulate.u_gate.u_cell`` at 1.26 ns, its registers at 2.84 ns).

Fix
---

The buffer distance is no longer given, so the builder picks its own spacing and cell sizes. The tree then
had 10 to 12 stages. The builder also trades skew for slack unless it is bounded, so its skew is now held
to 150 ps (``CTS_TOOL_ARGS`` from ``tools/tools.mk``). A trial that let the builder copy clock gates copied
none and changed nothing else.

The figures below are from ``make -f checks/checks.mk clock-tree`` at the slow corner. At the tree stage
the wires are estimated from placement with the platform's clock wire values, which read about 0.5 ns
later than the extracted routed wires.

===================================  =====================  =====================  =====================
Figure                               Distance 100 um        No distance            No distance, skew 150
===================================  =====================  =====================  =====================
Tree depth (stages)                  29 to 35               10 to 12               10
Clock buffers                        4,911                  3,525                  3,837
Insertion at the tree stage (ns)     2.891                  2.597                  2.147
Skew at the tree stage (ns)          0.232                  0.373                  0.247
Insertion, routed and extracted      not routed             1.713                  1.708
Skew, routed and extracted           not routed             0.204                  0.216
Setup WNS after repair (ns)          +0.528                 +0.545                 +0.569
===================================  =====================  =====================  =====================

The second column's tree-stage figures come from the trial that allowed copied clock gates, and its routed
figures from the layout of ``08_scan_input_buffers.rst``. The third column is the trial database
``skew150``, taken through routing. In the routed trial the seven SRAM clock
pins arrive 50 ps before the mean of the registers. The worst setup path at sign-off is still an SRAM read
(``u_cal0`` into ``u_triangulate.u_slope0.capture``), so an earlier SRAM clock helps it. The measure ignores
on-chip variation and crosstalk.
