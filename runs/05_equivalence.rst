Equivalence of the placed netlist
=================================

The placed netlist, with its scan flops, chains and repair buffers, is proved against the RTL with
``scan_en`` held at 0 and the scan outputs taken off both designs. The first two attempts gave no
answer:

.. code-block:: text

   diagnosis: 320 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
   reset, which may be presetn=0, rst_n=0

Cause
-----

With free registers and no reset, the check found no relation between the reference's registers and the
netlist's. Naming both resets alone was not enough: that run was still searching after 2,340 s of its
3,600 s budget and was stopped.

Fix
---

The job now names ``rst_n`` and ``presetn`` as resets, and synthesis writes its hints beside its stages,
which guide the search. The netlist and the hints must come from the same synthesis run, which the
Makefile gives because both are written together.

====================================  ==================  ==============
Job                                   Result              Time
====================================  ==================  ==============
stages only                           no answer (exit 2)  2 min 35 s
stages, resets named                  stopped, no answer  over 39 min
stages and hints, resets named        equal (exit 0)      about 80 s
====================================  ==================  ==============

The same job proved the global-placement netlist of the CI flow equal as well. The proof holds with
``scan_en`` at 0, so shift mode is not covered, and with ``control_rule: off``, so glitches on clocks and
resets are not looked for. The reference holds unknown values from reads past the end of an array
(``cgp_matcher.sv`` line 301, ``row_latest``, and ``cgp_regs.sv`` line 198, ``config_word``), so the job
lets an unknown of the reference take any value. Those reads are for the RTL to close.
