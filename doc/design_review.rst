Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and again later with a second set of cases. Each finding below is a failing
case worked through the plan, with the fix that the specification now carries and the
test or run that covers it. Bench runs are the plusargs of ``tb/pantin_cgp_tb.sv``;
their state is in ``tb/pending`` and the run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - After an odd number of accesses both toggles are 1; a core reset alone clears only the acknowledge side and the core replays the last write
     - Each reset is synchronized into the other domain and clears that side's half of the handshake; PSLVERR until both sides are out of reset
     - bench ``resets``
   * - R2
     - high
     - One line lost on camera 1 pairs camera 0's line k with camera 1's line k+1 for ever
     - Lists carry their start-of-line time and pair only within 1,024 cycles; an unpaired list is dropped and counted
     - bench ``pairing``, ``resets``
   * - R3
     - high
     - A messenger above a contact wire between the cameras crosses it in the other view, so one monotone path keeps one wire
     - One matcher pass per layer, contact first; the second pass skips candidates that the first matched
     - model test, bench ``geometry``
   * - R4
     - high
     - A right-to-left traceback walks every occlusion before the first point, 112 cycles at N = 16
     - Each cell carries its latest match, so the chain hops from match to match
     - bench ``latency``
   * - R5
     - medium
     - A core reset clears address flops inside a table write's hold window and the write lands on another row
     - Flops at macro pins and holding table addresses have no reset; only enables are reset
     - bench ``resets``
   * - R6
     - medium
     - Two coefficient writes 12 cycles apart give a mixed set with a large DC gain for the rest of the line
     - Shadowed sets copied at the next start of line or match
     - bench ``sets``
   * - R7
     - medium
     - A wire 3.6 m up wraps a signed 16-bit height to -2.95 m
     - Height is unsigned and saturates at 6,553.5 mm
     - model test, bench ``geometry``
   * - R8
     - medium
     - A line with no pair sends no word, so the DMA joins it to the next line
     - Such a line sends one marker word with ``last``
     - bench ``geometry``
   * - R9
     - medium
     - Counting halos as free area gives 55% for the base and 70% for the wear revision after repair
     - Utilization is counted over the core less SRAMs with halos and the keep-out
     - ``make floorplan``, runs/04
   * - R10
     - medium
     - SRAM clock-to-output leaves about 0.7 ns; fast-corner input hold exceeds a flop's clock-to-output
     - Capture flops with no logic in front, rows along pin edges kept for them and for hold delay cells
     - runs/04 (placement)
   * - R11
     - medium
     - Clock insertion to the far capture rows of cal0 is 2.0 to 2.3 ns against a 1.5 ns target
     - ``clk`` enters at the centre of the south pins; the target is 2.2 ns with 250 ps of skew
     - sign-off ``clocks`` on run 6: insertion 1.713 ns and skew 0.196 ns at the slow corner (runs/09_first_signoff.rst)
   * - R12
     - medium
     - The locked ceiling of 62,000 cells passes a netlist three times the planned size
     - Not changed: the ceiling is twice the estimate on purpose. The sizing rule for CANDIDATES holds the size
     - ``make cells`` in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - With no track in a layer, a zero distance term lets crossed M-C and C-M pairs win over C-C at start-up, and they then become tracks that sustain themselves
     - Each layer has a start disparity and a reach written by the host; a pair is scored against the nearest track of its layer when one lies within reach, otherwise against the start disparity, and is refused beyond the reach
     - model test, bench ``geometry``
   * - S2
     - high
     - A line with one contact pair and no messenger pair gets no ``last`` bit, because the contact pass cannot know it is last
     - The last contact pair is held until the messenger pass shows whether a pair follows
     - bench ``latency``
   * - S3
     - high
     - A full output queue either stalls the cameras, which can never catch up, or drops single words, possibly the ``last`` word
     - A line pair is admitted only when the queue has room for N words per line in flight; otherwise it is dropped whole and counted
     - bench ``queue``
   * - S4
     - medium
     - A reset asserted just before a clock edge lets the write enable flop capture a write while some address flops are already cleared; ``presetn`` clears the core half of the handshake asynchronously
     - Both resets are synchronized in assertion as well as release, so every register and macro enable changes only on a clock edge; address, data and mask flops of every table path have no reset, so a write is made with its own row or not at all; the other domain's reset clears the bridge handshake as a synchronous clear
     - bench ``resets``
   * - S5
     - medium
     - Four coefficients need two APB writes; a start of line between them gives a mixed set
     - A COMMIT bit per set; a set is copied only when pending, and COMMIT reads 1 until every user has taken it
     - bench ``sets``

Wear revision
-------------

The wear plan (doc/specification.rst, section Wear revision) was reviewed before its RTL
was written, by a reviewer who had only the requirements and the plan, with the cases
listed in the first column. The plan was then fixed as the table states.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - W1
     - high
     - The width is taken on the ridge response, so with a zero-sum coefficient set a bright face 6 to 16 pixels wide gives two peaks of about 2.2 pixels each, and no set makes the width follow a face wider than about 8 pixels
     - Not changed: the requirements take the width at the candidate's half amplitude, and the candidate is a peak of the response. The specification states the range in which the measure follows the face (faces narrower than the filter's reach, wires of 3 to 5 pixels at the rig's scale)
     - model test of widths of known wires, bench ``wear``
   * - W2
     - high
     - One table step at the rig's scale is about 5 units of 2^-12 and each entry is rounded, so a one-step slope change reads the width up to 25% high or 13% low, and a step of 0 with the other view valid halves the average
     - The slope change is taken over three steps of the row that triangulation reads last (about 7% at worst), and a view counts only when its product u_c is not 0
     - model tests of the wear formula, bench ``wear``
   * - W3
     - high
     - A ridge wider than the window, or clipped for eight pixels, gives no width in both views, so the most worn wire reads wear 0
     - "Wide" is a result of its own (width code 255) and gives wear 1023
     - model test, bench ``wear``
   * - W4
     - high
     - Two ridges of 1,000 and 700 five pixels apart: the weaker one's search runs through the stronger and reads 9.1 pixels against 3.6 alone
     - A side that rises again before reaching half amplitude ends with no width in that view, and the point uses the other view
     - model test, bench ``wear``
   * - W5
     - high
     - A peak clipped at 32,767 lowers H, so a clipped ridge reads 23 to 41% wide
     - A clipped top gives no width
     - model test
   * - W6
     - medium
     - A ridge at pixel 5 cut off by the line start finds a false edge at a pixel with no response and reads 9% narrow
     - A side that reaches a pixel with no response before an edge gives no width
     - model test, bench ``wear`` (candidates at both ends of the line)
   * - W7
     - high
     - The added flops (windows, widths in 64 stored candidates, pipelines, wear path) come to about 2,050, and with the arithmetic about 181,000 um2 against a budget of about 134,000 um2
     - Widths are stored in 8 bits, the budget is stated in flops and area, and the wear netlist's trial synthesis is compared with it before layout
     - ``make wear-utilization`` (scripts/check_utilization.py)
   * - W8
     - medium
     - A copy after the last word of a line applies a limit committed while idle only from the second line pair; a COMMIT[2] write in the cycle of the copy has no defined outcome
     - The copy is taken when the first word of a line pair enters the rotation stage; a write in that cycle is seen at the next line pair (doc/interface.rst, Requests that meet)
     - bench ``wear_limit``
   * - W9
     - low
     - The interface said the copies in use are cleared by the core reset, while WEAR_LIMIT resets to 1023
     - Shadows and copies return to their reset values
     - bench ``wear_limit``
   * - W10
     - low
     - Both edge fractions round outward, so widths read half a unit wide on average
     - Not changed: the bias is stated as part of the measure
     - model test of the width formula
