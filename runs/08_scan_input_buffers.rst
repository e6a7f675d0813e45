Buffers on the scan inputs
==========================

The first routed layout passed every slack item of the sign-off timing checks, and failed one electrical
item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 223 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7]

Cause
-----

Global placement buffers the ports before the scan chains exist, and the RTL reads no ``scan_in``, so
those ports got no buffer. The stitching script then joined each ``scan_in`` straight to the first scan
data pin of its chain. Repair later buffered six of the eight nets for their length, but not the two
short ones.

Fix
---

``flow/scan_stitch.tcl`` now puts an ``sg13g2_buf_2`` (``scan_in_buffer_K``) behind each scan input,
20 um inside the pin, and starts the chain from its output. The chain lengths are unchanged (1,546 and
1,547 flops).

==========================  ============================  ============================
Figure                      Before                        After
==========================  ============================  ============================
``port_buffers``            fails on scan_in[6], [7]      passes
Setup WNS, sign-off (ns)    +0.595                        see ``runs/table.rst``
Hold WNS, sign-off (ns)     +0.025 (scan_in[6] path)      see ``runs/table.rst``
==========================  ============================  ============================
