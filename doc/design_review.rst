Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and again later with a second set of cases. Each finding below is a failing
case worked through the plan, with the fix that the specification now carries and the
test or run that covers it. Bench runs are the plusargs of ``tb/pantin_cgp_tb.sv``;
their state is in ``tb/pending`` and the run records are in ``runs/``.

First review
------------

===== ======== ================================================================ =============================================================== ===============================
Id    Severity Failing case                                                     Fix                                                             Test or run
===== ======== ================================================================ =============================================================== ===============================
R1    high     After an odd number of accesses both toggles are 1; a core       Each reset is synchronized into the other domain and clears     bench ``reset_core``, ``reset_apb``
               reset alone clears only the acknowledge side and the core        that side's half of the handshake; PSLVERR until both sides
               replays the last write                                           are out of reset
R2    high     One line lost on camera 1 pairs camera 0's line k with camera    Lists carry their start-of-line time and pair only within       bench ``pairing``, ``reset_core``
               1's line k+1 for ever                                            1,024 cycles; an unpaired list is dropped and counted
R3    high     A messenger above a contact wire between the cameras crosses     One matcher pass per layer, contact first; the second pass      model test, bench ``geometry``
               it in the other view, so one monotone path keeps one wire        skips candidates that the first matched
R4    high     A right-to-left traceback walks every occlusion before the       Each cell carries its latest match, so the chain hops from      bench ``latency``
               first point, 112 cycles at N = 16                                match to match
R5    medium   A core reset clears address flops inside a table write's hold    Flops at macro pins and holding table addresses have no         bench ``reset_core``
               window and the write lands on another row                        reset; only enables are reset
R6    medium   Two coefficient writes 12 cycles apart give a mixed set with a   Shadowed sets copied at the next start of line or match         bench ``sets``
               large DC gain for the rest of the line
R7    medium   A wire 3.6 m up wraps a signed 16-bit height to -2.95 m          Height is unsigned and saturates at 6,553.5 mm                  model test, bench ``geometry``
R8    medium   A line with no pair sends no word, so the DMA joins it to the    Such a line sends one marker word with ``last``                 bench ``geometry``
               next line
R9    medium   Counting halos as free area gives 55% for the base and 70% for   Utilization is counted over the core less SRAMs with halos and  floorplan stage report, ``runs/``
               the wear revision after repair                                   the keep-out
R10   medium   SRAM clock-to-output leaves about 0.7 ns; fast-corner input      Capture flops with no logic in front, rows along pin edges      placement report, ``runs/``
               hold exceeds a flop's clock-to-output                            kept for them and for hold delay cells
R11   medium   Clock insertion to the far capture rows of cal0 is 2.0 to 2.3    ``clk`` enters at the centre of the south pins; the target is   clock tree stage (not yet run)
               ns against a 1.5 ns target                                       2.2 ns with 250 ps of skew
R12   medium   The locked ceiling of 62,000 cells passes a netlist three times  Not changed: the ceiling is twice the estimate on purpose. The   ``make cells`` in CI
               the planned size                                                 sizing rule for CANDIDATES holds the size
===== ======== ================================================================ =============================================================== ===============================

Second review
-------------

===== ======== ================================================================ =============================================================== ===============================
Id    Severity Failing case                                                     Fix                                                             Test or run
===== ======== ================================================================ =============================================================== ===============================
S1    high     With no track in a layer, a zero distance term lets crossed      Each layer has a start disparity and a reach written by the     model test, bench ``geometry``
               M-C and C-M pairs win over C-C at start-up, and they then        host; a pair is scored against the nearer of its tracks and the
               become tracks that sustain themselves                            start disparity and refused beyond the reach
S2    high     A line with one contact pair and no messenger pair gets no       The last contact pair is held until the messenger pass shows    bench ``latency``
               ``last`` bit, because the contact pass cannot know it is last    whether a pair follows
S3    high     A full output queue either stalls the cameras, which can never   A line pair is admitted only when the queue has room for N      bench ``queue_full``
               catch up, or drops single words, possibly the ``last`` word      words per line in flight; otherwise it is dropped whole and
                                                                                counted
S4    medium   A reset asserted just before a clock edge lets the write enable  Address, data and mask flops of every table path have no        bench ``reset_core``
               flop capture a write while some address flops are already       reset, so a write is made with its own row or not at all; the
               cleared; ``presetn`` clears the core half of the handshake       reset of the other domain is applied as a synchronous clear
               asynchronously
S5    medium   Four coefficients need two APB writes; a start of line between   A COMMIT bit per set; a set is copied only when pending, and    bench ``sets``
               them gives a mixed set                                           COMMIT reads 1 until every user has taken it
===== ======== ================================================================ =============================================================== ===============================
