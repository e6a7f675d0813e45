Budgets of the scan ports
=========================

The early sign-off run on the stitched development netlist judged the constraints of both modes. With
the scan ports left without delays in func, and every data port given a quarter of the shift period in
shift, it failed in two ways:

.. code-block:: text

   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
   fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
   fail input_delay/shift: cam0_tdata[0], ... and 113 more: no [[timing.port]] gives input_ns
   fail load/shift: cam0_tready, cam1_tready: 10 fF (above 0 and at least 20)

Cause
-----

Every port that reaches a timed endpoint must have a delay in every mode, and every delay must have a
budget in the configuration for that mode. The locked limits give budgets to the functional ports in
func only, and in shift they ask for 20 fF on every output.

Fix
---

``func.sdc`` gives the scan ports 4.0 ns against clk, and ``shift.sdc`` gives every data port 10.0 ns
against its clock and 20 fF on every output. The resets are held inactive by case analysis in shift. The
sign-off configuration needs two port entries that grant these budgets: scan ports in func at
[0.0, 4.0] ns, and all data ports in shift at [0.0, 10.0] ns.

===============  =================  =================
Check            Before             After
===============  =================  =================
constrained      14 of 19 items     19 of 19 items
exceptions       2 of 3 items       3 of 3 items
sdc              20 of 23 items     23 of 23 items
===============  =================  =================

The early run leaves out slack, clock latency and reference pins, which only a whole run judges.
