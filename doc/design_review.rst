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
     - clock tree stage (not yet run)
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
