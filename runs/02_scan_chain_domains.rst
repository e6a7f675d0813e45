Scan chains and the pclk flops
==============================

The first early sign-off run on a stitched placement of the development netlist failed the crossing
bound in shift mode:

.. code-block:: text

   fail crossings/shift: pclk to clk: no bound on the paths to acc[10][2]$_DFF_PP0_/SCD,
        acc[25][1]$_DFF_PP0_/SCD and 1287 more

Cause
-----

The stitching script takes the pclk flops from the timer (``all_registers -clock pclk``) and compares
their names with the database. The timer prints ``apb_data[0]$_DFFE_PP0P_`` where the database holds
``apb_data\[0\]$_DFFE_PP0P_``, so no pclk flop was recognised. They were stitched by location into the
clk chains, and pclk data then reached clk scan inputs.

Fix
---

The script now maps each timer instance to its database instance (``sta::sta_to_db_inst``). Chain 7 ends
with the 71 pclk flops of that netlist behind the lockup latch, and the early run passed its crossing
bounds.

==================================  ======================  ======================
Item                                Before                  After
==================================  ======================  ======================
pclk flops at the end of chain 7    0                       71
SCD endpoints behind pclk flops     1,289                   0
Chain lengths                       383 to 384              383 to 384
==================================  ======================  ======================

The chains are traced by ``scripts/check_floorplan.py``. No shift simulation was run on them.
