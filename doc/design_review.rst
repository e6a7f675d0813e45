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

Width unit, area recovery
-------------------------

The plan of the width unit for the third area pass (keep one left and one right search per
slot, pick the edge samples by window position) was reviewed before it was adopted, by a
reviewer who had only the requirements, doc/specification.rst and the plan, and who worked
the cases of the first column through it with sample values. The review opened no RTL. The
present RTL already handles the line ends, the flush and the stream gaps that the plan did
not describe, so most rows are fixed in the plan's text and the design's description, and
are covered by existing runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - gap
     - Peaks at p and p + 2 (R = 20, 100, 40, 200, 60) need four divisions with four operand pairs, and a rising series with a peak in every slot from 2 to 2045 needs 4,088 divisions in 2,044 cycles. The plan's reason (an edge at j = 1 or 2 beside the valley) is wrong in detail: across a flat top the far peak's edge can lie at j = 3 (width 48) or j = 4 (width 63)
     - The argument now rests on the division count of the rising series. Two searches and two dividers stay
     - model tests of the width rule; bench ``wear_widths`` (flat-top pairs and lines with a peak in every slot, added beside the locked bench for release 1.2)
   * - P2
     - gap
     - A queue that keeps H - o and i - o with each list entry and divides only for the final list drops no width, so "a queue would drop widths" is not the reason
     - Rejected on cost: about 256 flops per detector (16,400 um2) and N more cycles at the line end, 124 cycles at N = 16 against the limit of 112
     - none needed
   * - P3
     - remark
     - Running both searches at the test adds about 144 flops (eight samples with their compare bits and flags), against the 36 of the left results
     - Count corrected in the specification
     - none needed
   * - P4
     - gap
     - A left search from pixel 4 or 5 can stop on pixel 2, which has no response, and must then give no width
     - Already so: a side whose first stop lies at a pixel below 3 or above 4092 gives no width, which also covers a stop beyond such a pixel and a wide side
     - bench ``wear``, ridges on pixels 4 and 4091
   * - P5
     - gap
     - A right search from pixel 4090 or 4091 can reach pixel 4093, and the next line's pixels may already stand behind it
     - As P4, by pixel index, so the next line's samples are never taken
     - bench ``wear``, ridges on pixels 4 and 4091; ``workload`` lines back to back
   * - P6
     - gap
     - Pushing empty slots must not collide with the next line's first slots, the end marker must follow the last peak's width into the list, and the aborted line must be the one discarded
     - Already so: the lookahead advances on an arriving slot, or without one while an end or abort is in it. The end and abort travel as tokens beside the peak and width pipeline, and the list is handed on one stage after the last peak's update
     - ``workload`` (back to back), ``pairing`` (early ``tlast``, cut by ``tuser``, gaps), ``resets``
   * - P7
     - remark
     - A stronger peak replacing the weakest entry of a full list must take its width along
     - Already so: width, position and amplitude are written in one update
     - ``workload`` and ``latency`` (full candidate lists)
   * - P8
     - gap
     - With ``tvalid`` low inside a line, the left result written two edges after its slot arrives must find the slot's lookahead entry
     - Already so: the result goes to the newest entry, or to the one below when the lookahead has advanced in between
     - ``pairing``, gap before every second or third beat
   * - P9
     - remark
     - The latency margin is 36 cycles at N = 8 but 4 at N = 16
     - No stage added: the latency stays 76 cycles at N = 8
     - bench ``latency``
   * - P10
     - remark
     - The pick by window position equals the lane-selected pick only when one lane signal drives H, the stop bits and the move, and it adds a 2:1 step after the priority pick on a near-critical path
     - One lane signal (the even pixel on a tie) drives all three. Synthesis of the whole revision shows +0.06 ns on this path
     - bench ``wear``; equivalence of the two versions would compare widths, not the registered H - o and i - o
   * - P11
     - gap
     - Cheaper exact forms not weighed: a stop found directly over window positions, nine compares a side, an 8-bit left result, a wider timing margin
     - Not taken in this pass. By the reviewer's own estimate they are worth a few hundred um2 each. A wider margin did not pay in trial synthesis (the unit at twice the period was 5,300 um2 smaller, against about 4,000 um2 for a pipeline stage)
     - none
   * - P12
     - gap
     - The plan recovers about 6,600 um2 of a 57,300 um2 miss and does not say so
     - The specification's Size section gives the figures of this pass and the item stays open
     - ``make wear-utilization``

Matcher fold
------------

The plan of the fourth area pass (score units shared by F rows of the matcher) was reviewed
before its RTL was written, by a reviewer who had only the requirements, doc/specification.rst
and the plan. The cases were worked by hand at N = 8 with F = 2, and with F = 3 where the
result differs. The review ran no RTL, model or simulation. It confirmed that ties, full
and empty lists, a pair admitted as the previous pair's points leave, a dropped pair, the
track snapshot, a reset in mid-pass and the busy time hold with the fold.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - F1
     - fault
     - The plan rounded the messenger feed up to a multiple of F from the contact feed. At F = 3 and N = 9 that adds a cycle and gives 113 cycles of latency, over the limit, where the plan's table allowed N = 9
     - No rounding. A score unit takes the row whose column slot holds a valid candidate, so the phase needs no alignment between the streams. In every unit the last contact cell enters N + 3 - F cycles before the first messenger cell
     - bench ``latency`` (90 cycles at F = 2), ``matcher_ties`` back to back
   * - F2
     - remark
     - At F = 4 the rounding gave 120 cycles, not the plan's 118
     - Without rounding the latency is 118, which synthesis refuses (F3)
     - bench ``latency`` at F = 4 in a scratch copy: 118 cycles, BENCH FAIL
   * - F3
     - gap
     - F = 2 limits N to 11, where the base allowed 18 on latency alone
     - The specification gives the largest N for each fold, and synthesis stops with an error for a fold and N whose latency exceeds 112 cycles
     - synthesis of the revision at F = 4 stops with the error
   * - F4
     - gap
     - The figures that verification reads change: first matcher result at 54 cycles, latency 90, busy time 56 cycles plus pairs, and a column enters every F cycles
     - The wear revision's matcher times are in the specification's section Matcher fold, and the base's table is kept for the base. The reference model has no cycle timing, so its results do not change
     - bench ``latency`` and ``matcher_ties`` (``FIGURE latency_cycles``)
   * - F5
     - gap
     - With the rounding, the messenger feed and the contact decision fall in one cycle at F = 3 and N = 8
     - Without rounding the decision comes two cycles after the messenger feed for every F and N
     - every run with a contact chain of two or more pairs (``geometry``, ``queue``, ``wear``, ``matcher_ties`` restart the messenger stream)
   * - F6
     - remark
     - The busy time left out the rounding and the restart after a contact chain of two or more pairs
     - Stated with the restart term; at most about 66 cycles at F = 2, against 2,048
     - bench ``workload`` (line rate 2,048 cycles)
   * - F7
     - remark
     - After a flush the phase selects a row whose column slot still holds a speculative column, which must not be scored
     - The first stage takes its valid from the column slots, which the flush clears, so a stale column is never selected
     - runs that restart the messenger stream (F5)
   * - F8
     - remark
     - A score unit is about 28,000 um2, so four units save about 106,000 um2, more than the plan's 100,000
     - The floorplan count gave 1,436,279 um2 (52.20%)
     - ``make wear-utilization``

Spare cells
-----------

The spare cell plan of release 1.3 was reviewed before the layout that is released, by a
reviewer who had only the requirements and doc/specification.rst with the plan (a first
form with one kind of group at pitches of 75, 150 and 300 um). The seven cases were worked
by hand from the figures of the specification: a gate in the wear compare, an inverted
multiplexer select in a width unit, an added pipeline flop with its clock and reset, a
change at the point farthest from any group, setup and hold on the longest ECO net, the
skew that a spare flop's clock adds, and the spares' leakage. The review ran no layout or
timing. It found the compare case and the leakage served.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - fault
     - The 75 um width pitch left +0.074 ns after an XOR at the farthest point against run 16's +0.537 ns, and that margin was gone once on-chip variation (5%), the cell's place in its group and a moved lattice point were counted. The pitch was derived from run 16, which had no spares
     - Two kinds of group. Logic groups on a 65 um grid over the width units, full groups on a 150 um grid over every wear region. A lattice point moves by a sixth of the pitch at most, and the XOR, XNOR and multiplexer stand in the middle of their row. ``scripts/check_spares.py --slack`` gives, from run 17's own timing, the slack that a change through the nearest spare of each kind leaves on every register of each region, with 5% added to its delay. A first layout of this form showed the wear product in triangulation at +0.64 ns and 183 um from a NAND, which a change missed by 0.05 ns, so the 65 um grid covers it too. In run 17 the least left is +0.265 ns (an XOR on the edge search of peak detector 0)
     - run 17, ``make check-views``
   * - S2
     - fault
     - A flop without reset (one that drives a macro pin) and an OR made from a multiplexer need a constant 1, and a group held only a tie-low cell
     - Each group holds a ``sg13g2_tiehi``. The specification names the reset source of an added flop and lists recovery and removal among the checks of a change
     - ``scripts/check_spares.py`` (kinds of every group)
   * - S3
     - fault
     - Wear logic outside the regions, the limit register in the register file, was served only by the 300 um grid, and the rotation compare shared a region with triangulation, whose trimmed box could drop it
     - Each unit has a region of its own: both width units, the triangulation's wear arithmetic, the rotation compare and the limit and pending registers. The widths in the pair selector and the matcher are served by the 350 um core grid, and the specification gives their distances and the slack that a change leaves there (+5.685 ns and +0.464 ns in run 17)
     - run 17, ``scripts/check_spares.py``
   * - S4
     - fault
     - One flop per group cannot add a stage to a bus, and an added stage needs the clock of its own clock gate
     - Full groups hold two flops. The specification states the largest stage that the spares serve in each region, and that an added flop takes the leaf net of the stage's own flops
     - run 17, ``scripts/check_spares.py`` (distance to the nearest spare flop)
   * - S5
     - fault
     - The bound "no point is more than P from a group" did not hold as built: moved and dropped lattice points and the strips along macro edges give more
     - The rule for a dropped point is stated (it stays empty), and the specification gives the measured distances of run 17 in place of the bound, for every region and kind
     - ``scripts/check_spares.py``
   * - S6
     - gap
     - An inverted select drives a whole multiplexer word, which the delay table did not cover, and such a change often needs no spare
     - The specification names an input swap or an existing complement first, else an inverter at the root of the select's buffer tree. The table has a row for an inverter into 16 select pins
     - ``scripts/spare_pitch.py``
   * - S7
     - gap
     - The delay table covered four kinds, with no gate followed by a buffer
     - Every gate kind is tabled, and a gate with a ``buf_4`` beside it. The slowest kind is ``o21ai_1``, not the XOR
     - ``scripts/spare_pitch.py``
   * - S8
     - gap
     - A metal-only change cannot add an antenna diode, and a long ECO net on a small gate can break the antenna rule
     - Each group holds a ``sg13g2_antennanp``
     - ``scripts/check_spares.py`` (kinds)
   * - S9
     - gap
     - The hold on an added flop's scan links and on a rewire without a spare was not covered
     - An added flop takes the leaf net of its chain neighbours. The change's sign-off times hold in both modes on every path that it touches
     - doc/integration.rst, section Spare cells
   * - S10
     - gap
     - The clock rule covered hold at fast only, and leaves of gated clocks and of port registers were not named
     - The rule covers hold at both corners, both modes and setup, and it bars the leaves of port registers. The stage's own leaf is taken
     - doc/integration.rst, section Spare cells
   * - S11
     - gap
     - Nothing showed that a change leaves the front-end layers alone
     - The integration notes keep the fill cells in place. The sign-off of a change holds it to the released layout with ``frozen`` (``base_layers``: the same cells, fill included, in the same places), and ``drc`` holds the GDS to that database
     - run 20 (change 1, ``frozen``)
   * - S12
     - gap
     - Sign-off's own checks might flag the unclocked spare flops, and equivalence might report unmatched registers
     - Sign-off passes with the spares (run 17): equivalence, crossings, structure, constrained, clocks and electrical, with no entry for them
     - run 17
   * - S13
     - remark
     - A tie net holds up to 37 input pins
     - Sign-off's electrical check passes it. The net is constant and has no transition to limit
     - run 17 ``electrical``
   * - S14
     - remark
     - The specification said every flop is a scan flop, and that the wear revision is laid out from the base's routed database
     - The section Clocks, resets and modes names the spare flops as the exception. The wear revision takes its frame from the base's routed database and places its own cells
     - doc/specification.rst
   * - S15
     - remark
     - The leakage should be that of the tied state and compared with the layout that holds the spares
     - The library's mean and its worst state bound it, and run 17's leakage is the reference
     - run 17 ``power``
   * - S16
     - remark
     - ``scripts/check_spares.py`` fails by design once a spare is used, and integration must regenerate test patterns after a flop joins a chain
     - A change's record lists the spares that it used. The integration notes say that the tester's chain order changes, and that the spares' own faults are untestable
     - doc/integration.rst

Change 1 of the wear revision
-----------------------------

The change that sets ``worn`` on contact points only (doc/specification.rst, section
Change 1) was reviewed before its layout by a reviewer who had only the requirements, the
changed specification, interface and integration notes, and the RTL patch with the wear
revision's RTL for context. The eight cases were worked through the RTL cycle by cycle,
and a short simulation of the matcher alone (eight line pair shapes, three patterns of
``result_ready``, a core reset at nine points) checked 100 words with no layer error.
Triangulation and rotation were reasoned from the RTL and not simulated. Every case gave
the right word: a contact point and a messenger point above the limit, one line pair
holding both (with the held last contact word and the flushed speculative messenger
stream), new-track points of each layer, the marker word, a limit committed mid line pair,
a limit of 0 with a wear of 0, and a core reset between the passes. The request stage's
hold during a second calibration read and the ``cal_update`` path keep the bit with its
point.

The review read the first form of the patch, in which the bit travelled inside each
stage's point information. The released form moves it in a shift register of its own
beside that information, on the same gated clock (``request_layer``, ``layer_pipe``), because
sign-off's equivalence could not decide the wear spread's multipliers against the first
form's synthesis (C9). The review was not repeated on the released form. Its 13 testbench
runs, ``wear_layers`` among them, pass on it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - fault
     - The rule for ``worn`` stood in four places, and the one in section Wear of a point had no layer term, so it was wrong for change 1
     - The specification gives ``worn`` in one table, with a column for each revision, in section Change 1. Section Wear of a point defines only the wear field and refers to that table
     - doc/specification.rst
   * - C2
     - gap
     - The interface did not say what a contact point is, and it also shows a track's layer bit (``TRACK_STAT[1]``) that follows the track's height
     - Bit 58 names a contact point as one that the matcher's first pass made, the leading words of the line pair, whatever its track's layer
     - doc/interface.rst; run ``wear_layers`` (a contact point on a track of layer 1, a messenger point on one of layer 0)
   * - C3
     - fault
     - The specification claimed spares for the 17 registers without listing them, and the nearest spare flop to the matcher's result register lies over 400 um away
     - ``eco/wear_eco1_plan.py`` lists every spare used, with its distance to the register of its stage. ``result_layer`` is made from a flop 389 um away, clocked from the nearest leaf of the matcher's gated clock. Sign-off times every new path with the change's own parasitics
     - run 20 (``slack``, ``electrical``); runs/18_wear_change_1.rst
   * - C4
     - remark
     - The load enable of ``result_layer`` contains ``final_latest``, the output of the matcher's array, and a long new wire there would slow it
     - The layout does not tap that term. The multiplexer that holds ``result_layer`` takes its select from the hold net that the result register's track bits already use, which carries the same enable
     - run 20 (``equiv``)
   * - C5
     - gap
     - The integration notes said nothing of change 1: the vehicles, the views, the new chain lengths and the leaves that gain sinks
     - doc/integration.rst names the level, its views under build/views/eco1, and gives the chain lengths and the leaves in section Spare cells
     - doc/integration.rst
   * - C6
     - remark
     - The ID register reads the same in the wear revision and in change 1, so software cannot tell whether a messenger point can be worn
     - The interface states that the host software must know which revision it drives. A change of ID through tie cells was not made
     - doc/interface.rst
   * - C7
     - remark
     - No testbench change was in the review's inputs
     - eco/wear_eco1_test.patch changes the model's rule, and eco/wear_eco1_cases.py adds the run ``wear_layers`` with the cases of this review
     - run ``wear_layers``
   * - C8
     - remark
     - The comment on ``result_layer`` restated the specification in four lines
     - Two short lines remain
     - eco/wear_eco1.patch
   * - C9
     - fault
     - Found at the first sign-off of the layout, not by the review: with the bit inside the point information, synthesis restructured the wear spread's two multipliers, and sign-off's equivalence left 16 registers (``interpolate_spread``) undecided against the layout, which keeps the wear revision's structure
     - The bit moves in a shift register beside the point information. Equivalence then decides every register, in 104 s
     - run 20 (``equiv``)

140 MHz grade
-------------

The budget review of the grade's plan found three faults before any layout (G1 to G3), and
the plan in doc/specification.rst (section 140 MHz grade) was written with their fixes. A
reviewer who had written neither the plan, the RTL change nor the scripts then read that
section, ``eco/grade_140.patch``, the grade's layout scripts, constraints and sign-off files,
and change 1's released RTL (the form that C9 says was not reviewed). The reviewer ran the
14 testbench runs at 7.142 ns on a copy with counters added, the clock tree check and the
layout comparison on a routed trial of the grade (run 26 before its hold repair), and read
the trial's sign-off reports. The reviewer did not read the testbench source, tools/, the
flow scripts shared with the released levels, ``eco/spares.tcl`` or ``eco/hold_eco.tcl``,
and ran neither gate-level simulation nor equivalence.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - fault
     - A 0.5 ns macro clock advance left the cal0, cal1, hist0 and hist1 reads short by up to 0.08 ns at 7.142 ns
     - About 0.75 ns between each 512-word macro's clock pin and its capture flops, made by delaying the capture flops' leaves after the tree (``eco/grade_post_cts.tcl``)
     - run 26: every read meets setup at the slow corner, the worst cal0's at +0.248 ns; the clock tree check's capture groups 0.675 to 0.738 ns
   * - G2
     - fault
     - An early clock branch for the point-stream port registers would fail sign-off's port register check and take time from ``pts_tready``, the path that fails
     - No early branch. ``pts_tdata`` is clocked through one gate whose enable is the load condition, so ``pts_tready`` reaches one gate enable and three flops
     - run 26: ``clocks`` port skew 0.048 ns of 0.5, ``pts_tready`` to the gate at +0.757 ns
   * - G3
     - fault
     - A register inside the matcher's add-compare-select loop doubles the cycles per anti-diagonal and raises latency from 90 to about 120 cycles, over 112
     - The subtraction moves into a fourth score stage, one diagonal ahead of the loop, which then adds one addend
     - runs ``latency`` and ``matcher_ties``: 91 cycles; ``equiv`` of run 26
   * - R1
     - gap
     - On the routed trial cal0's capture flops sit 0.660 ns after its clock pin, 0.010 ns inside the own check's band of 0.65 to 0.95 ns, and the plan's 0.75 ns is not reached on any macro (0.66 to 0.73 ns)
     - The final layout gives 0.675 to 0.738 ns, which the specification now states. The band's floor stays at 0.65 ns, since the worst read needs 0.58 ns. A trim buffer aimed at 0.80 ns was tried and overshot to 0.85 to 0.94 ns at the tree, so it was not kept
     - the clock tree step of ``make g140-signoff``
   * - R2
     - remark
     - The worst removal is on the delayed slope capture flops (+0.258 ns at the fast corner), whose reset tree repair cannot reach, and the specification's removal sentence did not name them
     - The specification names them and the figure
     - ``slack`` removal at the fast corner
   * - R3
     - gap
     - The trial's sign-off ran only electrical, slack and clocks
     - Run 26 was signed off in full: every check passed but ``frozen``, whose base DEF was not built yet and which passed when run alone, and ``record``, which needs the grade's rows
     - run 26; the release run
   * - R4
     - remark
     - The layout comparison reports seven routing blockages over the keep-out that the base lacks. They come from the frame, as for the wear revision
     - None. ``g140-match`` compares with the base's routed DEF (build/flow/routed.def), which has them
     - ``g140-match``; sign-off's ``frozen``, ``macros`` and ``grid``
   * - R5
     - remark
     - ``pts_tready`` reaches four endpoints (the gate, ``spare_valid``, ``pts_tvalid``, ``popped``), not a gate and two flops
     - The specification's port table says three flops
     - ``slack`` setup at the slow corner
   * - R6
     - remark
     - The crossing entry for chain 7 names the pclk flop that this placement ends the chain with
     - None, as for the other levels
     - ``crossings``
   * - R7
     - gap
     - The reset's assertion through the copies and their trees is not timed, so no figure shows when the macro enables fall after the edge
     - Measured once, with the timer's clear arcs enabled, on run 26's routed database with estimated wires: the assertion reaches cal0's ``A_MEN`` through ``triangulate_slope_reset_copy``, its tree and ``mem_enable`` with +0.354 ns of setup at the slow corner, and hist0's with +1.657 ns of hold at the fast corner. Sign-off does not time this path. ``make g140-sram-paths`` (in ``make g140-signoff``) now repeats the report on the final layout with sign-off's parasitics and fails on a miss: +1.352 ns of setup at cal0's ``A_MEN`` (slow) and +0.526 ns of hold at hist1's (fast) on run 37
     - ``make g140-sram-paths``; run ``table_reset`` holds the rule of doc/specification.rst, section Memories, at the ports on the RTL of change 1 and the grade; a gate-level simulation of a reset during a table write (not run)
   * - R8
     - gap
     - The IMU pin stage holds by reading and by counters, but the failure of a first version with ``imu_ready`` on the free clock was never explained, and no run is known to hold ``imu_valid`` high back to back across a sample
     - The run ``imu_handshake`` (``eco/imu_cases.py``) offers chains of two to four samples back to back and lands the filter's reset on the edge that takes a sample. It passes on the grade and fails when ``imu_taken`` loses its reset or ``imu_ready`` stays high after a take. The first version's failure stays unexplained
     - run ``imu_handshake`` in ``make g140-bench``
   * - R9
     - remark
     - The specification's schedule (four score stages, latency 2 (F + 1)(N - 1) + 48) did not follow the grade
     - The grade's section gives + 49 and names the later decisions
     - runs ``latency``, ``matcher_ties``
   * - R10
     - remark
     - ``spare_data`` is now also written when the head is popped with the spare empty. The written word is never read
     - None
     - runs ``queue``, ``workload``
   * - R11
     - remark
     - Test mode bypasses every reset copy, so scan test does not cover the copies or their release
     - None. The ``resets`` run is their only coverage
     - run ``resets``
   * - R12
     - remark
     - Hold in both modes and the moved scan chain ends hold (+0.077 ns, scan links into capture flops +0.109 ns)
     - None
     - ``slack`` hold, ``clocks`` port skew
   * - R13
     - remark
     - Each 512-word macro's read data reaches only its own capture bank, and no macro input is launched from a delayed flop
     - None
     - ``slack`` setup

On change 1's released form the reviewer found the rule of section Change 1 met:
``result_layer`` is written on the result track's enable with ``state != CONTACT_CHAIN``, so a
contact step writes 0, a messenger step and the marker word write 1, and the held last
contact word keeps 0. Every triangulation stage after the request stage loads on every edge
of the same gated clock, and ``layer_pipe`` does the same, so the bit stays with its point
through the second read of a straddled pair and is cleared by a core reset with the rest.
One gap stays open: no run is known to hold a messenger point over the limit that also takes
the second read.
The run ``messenger_straddle`` (eco/messenger_straddle_cases.py) was added for it. It holds
17 messenger words over the limit that take the second read on camera 0, camera 1 or both,
and it passes on change 1 and the grade. The one-line mutation that clears the layer bit of a
point on its second read fails it, and passes every other run of both levels.
