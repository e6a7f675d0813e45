Pantin-CGP specification
========================

Pantin-CGP is the catenary geometry processor of a train-roof overhead-line inspection
ASIC. Two upward-looking line-scan cameras each deliver a 4,096-pixel line every 2,048
cycles of the 120 MHz core clock. The block finds the contact and messenger wires in each
line, pairs the two views, triangulates each pair into height and stagger, rotates the
result by the carbody roll from a Kalman filter fed by an IMU, and sends the points out as
64-bit words. It is one hard block in IHP SG13G2 with seven single-port SRAMs, implemented
flat as the level ``pantin_cgp``. The ports, registers and the outcome of requests that
meet are given in doc/interface.rst.

The sizing parameter is ``CANDIDATES`` (N below), the number of wire candidates kept per
line and camera. It lies between 8 and 16 and is set in ``rtl/cgp_pkg.sv``.

Data flow
---------

Each camera has its own front end. Beats are registered at the port, the ridge filter
computes two responses per cycle, and the peak detector keeps the N strongest local
maxima of the line in position order. At the end of a well-framed line the list is handed
to the pair selector with the line's start-of-line time and line number, and the front
end starts the next line. The pair selector pairs lists whose start-of-line times lie
within 1,024 cycles of each other and admits the pair to the matcher when the output
queue has room for it. The matcher aligns the two lists by dynamic programming, one
anti-diagonal per cycle, once for the contact layer and once for the messenger layer, and
emits the matched pairs. Each pair is triangulated through the two calibration tables,
rotated by the current roll estimate and written to the output queue.

=================== ====================== ========================================================
Unit                Module                 Function
=================== ====================== ========================================================
line receiver       ``cgp_line_rx``        AXI4-Stream slave, line framing, framing error count
ridge filter        ``cgp_ridge_filter``   7-tap symmetric filter, two lanes, coefficient set copy
peak detector       ``cgp_peak_detect``    local maxima, threshold profile, subpixel centre, candidate list
candidate history   ``cgp_history``        writes each line's candidates to a ring, freezes on request
pair selector       ``cgp_pair_select``    two lists per camera, pairing by start-of-line time, queue room
matcher             ``cgp_matcher``        score units, N-row add-compare-select array, match chain, two layer passes
track table         ``cgp_track_table``    eight tracks, snapshot per line pair, update from points
triangulation       ``cgp_triangulate``    calibration lookup and interpolation, division, height and stagger
roll filter         ``cgp_roll_kalman``    IMU link, three-state Kalman filter, CORDIC
rotation            ``cgp_rotate``         rotation of stagger and height by roll
output queue        ``cgp_out_queue``      512 x 64 SRAM FIFO, AXI4-Stream master, room accounting
APB bridge          ``cgp_apb_bridge``     APB3 slave on ``pclk``, toggle handshake into the core
register file       ``cgp_regs``           control and status registers, table access
=================== ====================== ========================================================

Wrappers isolate the kit cells: ``cgp_sram_512x64``, ``cgp_sram_512x32`` and
``cgp_sram_256x16`` for the SRAMs, ``cgp_clock_gate`` for ``sg13g2_slgcp_1``, ``cgp_sync``
for two-flop synchronizers and ``cgp_reset_sync`` for the reset synchronizers.

Processing
----------

The rules below define every bit of the point stream. Arithmetic is on integers of
unlimited width unless a width is stated. ``>>>`` is an arithmetic shift right (rounding
toward minus infinity), ``sat_s(v, n)`` limits v to the signed n-bit range,
``sat_u(v, n)`` to the unsigned n-bit range, and ``wrap(v, n)`` takes v modulo 2^n as a
signed n-bit number. A division written ``div0(a, b)`` truncates toward zero.

Ridge filter
~~~~~~~~~~~~

The pixels of a line are p[0] to p[4095], unsigned 10-bit. With the coefficients c0 to c3
(signed 12-bit) of the set in use for the line, the response at pixel n, for n from 3 to
4092, is::

    r[n] = c0*p[n] + c1*(p[n-1] + p[n+1]) + c2*(p[n-2] + p[n+2]) + c3*(p[n-3] + p[n+3])
    R[n] = sat_s(r[n] >>> 4, 16)

Pixels 0 to 2 and 4093 to 4095 have no response.

Peak detector
~~~~~~~~~~~~~

The threshold profile T[0..255] (signed 16-bit) gives one threshold per 16 pixels. Pixel
n, for n from 4 to 4091, is a peak when::

    R[n] > R[n-1]  and  R[n] >= R[n+1]  and  R[n] > T[n >> 4]

Two neighbouring pixels can never both be peaks. The subpixel centre of a peak comes from
the parabola through its three responses a = R[n-1], b = R[n], c = R[n+1]::

    D = 2*b - a - c          (D > 0)
    M = c - a                (|M| <= D)
    f = div0(8*M, D)         (-8 <= f <= 8)
    position  = 16*n + f     (unsigned 16-bit, 1/16 pixel)
    amplitude = b            (signed 16-bit)

The candidate list holds up to N candidates in increasing position. Peaks arrive in
increasing position. A new peak is appended while the list has fewer than N entries. When
the list is full, the entry with the smallest amplitude is found (the lowest index among
equals). If the new amplitude is greater than that, the entry is removed, the entries
after it move down one place and the new peak is appended; otherwise the new peak is
discarded.

At the end of a well-framed line the list, its count (0 to N), the line's start-of-line
time and its line number are handed on. A malformed line hands nothing on and gets no
line number, but a pending filter set is still copied at its first beat when that beat
carried ``tuser``.

Pair selection
~~~~~~~~~~~~~~

Each camera holds up to two finished lists, oldest first. A list is finished a fixed
number of cycles after its line's last beat is accepted, the same on both cameras and
whatever the gaps in the line. When both cameras finish a list in the same cycle, camera
0's is taken first. When a camera finishes a list while holding two, its oldest is dropped
and counted in UNPAIRED of that camera. When both cameras hold a list, the oldest of each
are compared. With ``dt = s0 - s1``, the difference of the two lines' start-of-line times
in whole cycles, with no wrap whatever the pause between the lines:

* if ``|dt| <= 1024`` the two form a line pair;
* otherwise the list with the earlier time (camera 0 if ``dt < 0``, else camera 1) is
  dropped and counted in UNPAIRED of its camera.

The selector keeps no time stamps, so the length of a pause can't affect it. It counts the
age of each camera's line in progress up to 1,025 cycles. A line that starts is given the
number of the other camera's lines, in progress, finishing or held, that started more than
1,024 cycles before it, which is all of them but a line in progress younger than that. The
number falls by one when the other camera's oldest list leaves, and when the other camera's
line in progress is lost while all its lines are counted. Of the two oldest lists, one with
a nonzero number started more than 1,024 cycles after the other, which is dropped. Two
oldest lists with a zero number each form a line pair. When both cameras finish a list in
the same cycle while camera 1 holds two, camera 1's list joins one cycle later, after camera
0's has been compared. The selector decides once a cycle, so a line pair formed after drops
is admitted one cycle later for each dropped list, and one more when camera 1's list joined
late.

A line pair waits until the matcher is free. It is then admitted if the output queue has
room for it::

    512 - words_in_queue - N * lines_in_flight >= N

where ``words_in_queue`` counts every word written into the queue and not yet taken at the
port, the word on ``pts_tdata`` included, and ``lines_in_flight`` counts the admitted line
pairs whose last word has not yet been written into the queue. Otherwise the pair is
dropped whole and counted in QUEUE_DROP. Either way both lists leave the selector. Because
a line pair never produces more than N words, the queue never overflows and a line is
never cut. An admitted pair is counted in LINES.

Matcher
~~~~~~~

Camera 0's list of a pair has n0 candidates (x0[i], a0[i]) and camera 1's has n1
candidates (x1[j], a1[j]), with i and j counted from 1. When the pair is admitted, the
matcher copies a pending matcher set and takes a snapshot of the track table. The pair is
matched in two passes over the same candidates: pass L = 0 (contact layer) and then
L = 1 (messenger layer). A candidate matched in pass 0 is used.

Score. For each i and j, with ``d = x0[i] - x1[j]`` (signed 17-bit)::

    dist_start = |d - start[L]|
    dist_track = min over valid snapshot tracks t of layer L of |d - disparity[t]|
    t_best     = the lowest t that reaches dist_track
    if the layer has a valid track and dist_track <= reach[L]:
        dist = dist_track, track = t_best, new = 0
    else:
        dist = dist_start, track = 0,      new = 1

    pa = (min(|a0[i] - a1[j]| >> 4, 4095) * w_amp)  >> 4
    pd = (min(dist, 4095)              * w_disp) >> 4
    s  = bonus - pa - pd

A track within reach is always preferred to the start disparity, so a wire that is
tracked keeps its track number and creates no second track near the start disparity.

The pair (i, j) is allowed when ``s > 0``, ``dist <= reach[L]``, and in pass 1 neither
candidate i of camera 0 nor candidate j of camera 1 is used.

Without tracks, crossed wires pair correctly only if each layer's reach is less than half
the distance between the two start disparities. When camera 0 sees the messenger a
distance e to the left of the contact wire and camera 1 sees it e to the right, the two
false pairs lie at disparities dc - e and dm + e, where dc and dm are the true contact and
messenger disparities. When both lie within the contact reach, the contact pass takes them
instead of the true pair.

Alignment. D and L are defined for 0 <= i <= n0 and 0 <= j <= n1. D(i, 0) = D(0, j) = 0 and
L(i, 0) = L(0, j) = none. For i, j >= 1::

    up   = D(i-1, j) - occlusion
    left = D(i, j-1) - occlusion
    if allowed(i, j) and D(i-1, j-1) + s(i, j) >= max(up, left):
        D(i, j) = D(i-1, j-1) + s(i, j);  L(i, j) = (i, j);  prev(i, j) = L(i-1, j-1)
    else if up >= left:
        D(i, j) = up;    L(i, j) = L(i-1, j)
    else:
        D(i, j) = left;  L(i, j) = L(i, j-1)

D fits in 20 bits, signed. L is the latest match on the best path to (i, j), and prev
links each match to the one before it on its path.

Pairs. The pairs of a pass are found by following the chain from ``L(n0, n1)`` through
prev until none. They come out right to left. Each carries i, j, its track, its new flag
and its score s. After pass 0, the candidates of its pairs are marked used, and pass 1
runs with the messenger layer's start, reach and tracks. A pass with n0 = 0 or n1 = 0 has
no pairs.

Output. The line pair's words are pass 0's pairs in chain order, then pass 1's pairs in
chain order. The last of them carries ``last``. A line pair with no pair in either pass
sends one marker word (doc/interface.rst). The quality of a pair is::

    q = max(1, min(15, s >> 8))

and is replaced by 0 as stated under Triangulation.

Track table
~~~~~~~~~~~

The table has eight entries, each with a valid bit, a layer, a predicted camera 0 position
``position`` (unsigned 16-bit), a predicted disparity ``disparity`` (signed 16-bit), both
in 1/16 pixel, and a miss count (4 bits).

Snapshot. When a line pair is admitted, each valid track that had no update since the
previous snapshot first has its miss count raised by one, and a track whose count then
reaches the miss limit is invalidated (a limit of 0 invalidates none). Then the valid bit,
layer and disparity of every entry are copied into the matcher's snapshot, which is used
for both passes of the pair.

Update. Each point of quality 1 or more updates the table, in the order in which the
points are computed, with its camera 0 position x0, its disparity
``ds = sat_s(x0 - x1, 16)`` and its height h before rotation:

* with ``new = 0``, track t gets ``position += (x0 - position) >>> 2`` and
  ``disparity += (ds - disparity) >>> 2``, its miss count is cleared and it is marked
  updated (both results stay between the old value and the new one, so nothing wraps);
* with ``new = 1``, the lowest invalid entry, if there is one, becomes valid with
  ``position = x0``, ``disparity = ds``, miss count 0, marked updated, and layer 1
  (messenger) when h is greater than the layer boundary, else 0.

A line pair is admitted to the matcher only after every point of the previous pair has
left the triangulation, so its snapshot holds every update of the previous pair.

A miss count saturates at 15, and a track is invalidated when its count is equal to or
greater than a nonzero limit. Every snapshot clears the updated marks after the ageing,
so a track created or updated since the previous snapshot is not aged. A track clear
resets the valid bits only. Position, disparity and miss count keep their values and
read back. A line pair dropped for queue room neither copies a pending matcher set nor
ages the tracks.

Triangulation
~~~~~~~~~~~~~

Each calibration table holds 2,048 ray slopes T[k] (signed 16-bit, 2^-12 units), four to a
64-bit row: entry k is bits ``16*(k mod 4) + 15`` to ``16*(k mod 4)`` of row ``k >> 2``.
Entry k belongs to pixel 2k. For a candidate at position x::

    k     = x >> 5
    frac  = x & 31
    k1    = min(k + 1, 2047)
    slope = T[k] + (((T[k1] - T[k]) * frac) >>> 5)

The interpolated slopes of the pair are t0 (camera 0's table and position) and t1
(camera 1's). With the baseline B::

    q = t0 - t1
    if q <= 0:  h = 65535, y = 0, invalid geometry
    else:
        h = min(floor(B * 4096 / q), 65535)
        y = sat_s((h * (t0 + t1)) >>> 13, 16)

A pair with invalid geometry, or any pair whose calibration read starts while
``CTRL.cal_update`` is set, gets quality 0. A marker word is not triangulated.

Rotation
~~~~~~~~

With the sine s and cosine c (signed 16-bit, 2^-14 units) in effect::

    y' = sat_s((y*c - h*s) >>> 14, 16)
    h' = sat_u((y*s + h*c) >>> 14, 16)

y' and h' are the stagger and height of the point word.

Roll filter
~~~~~~~~~~~

The state is the roll phi, the roll rate w and the gyro bias b, each signed 24-bit, in
units of 2^-24 turn (rates per sample). A sample carries the gyro reading g and the
accelerations ay (lateral) and az (vertical), each signed 16-bit. With the gains K0, K1,
K2 and the gyro scale G (unsigned 16-bit)::

    gs  = sat_s((g * G) >>> 8, 24)
    wp  = sat_s(gs - b, 24)
    pp  = wrap(phi + wp, 24)
    z   = atan2_cordic(ay, az) << 4
    e   = wrap(z - pp, 24)
    phi = wrap(pp + ((e * K0) >>> 16), 24)
    w   = sat_s(wp + ((e * K1) >>> 16), 24)
    b   = sat_s(b - ((e * K2) >>> 16), 24)
    (c, s) = sincos_cordic(phi >>> 4)

The gains are the steady-state Kalman gains for the filter's noise model, computed off
line and loaded by the host, so the block needs no divider. After reset phi, w and b are 0,
c is 16,384 and s is 0.

Both CORDIC functions work on 20-bit angles in units of 2^-20 turn, with the table
``A[i] = round(atan(2^-i) * 2^20 / (2*pi))`` for i = 0 to 15 (131072, 77376, 40884,
20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5). Every shift is ``>>>``
and every update within an iteration uses the values from before it.

``atan2_cordic(y, x)``, with x = az and y = ay::

    z = 0
    if x < 0 and y >= 0:  (x, y, z) = (y, -x, 262144)
    if x < 0 and y < 0:   (x, y, z) = (-y, x, -262144)
    for i in 0..15:
        if y >= 0:  (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
        else:       (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
    return wrap(z, 20)

``sincos_cordic(theta)``, theta a 20-bit angle::

    negate = 0
    if theta > 262144:   theta = theta - 524288, negate = 1
    if theta < -262144:  theta = theta + 524288, negate = 1
    (x, y, z) = (9949, 0, theta)
    for i in 0..15:
        if z >= 0:  (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i])
        else:       (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i])
    if negate:  (x, y) = (-x, -y)
    return (min(max(x, -16384), 16384), min(max(y, -16384), 16384))

Timing and latency
------------------

The matcher spends one cycle per anti-diagonal and one cycle per pair on the chain. Its
score units run four register stages ahead of the rows, and the sorted track snapshot
takes two cycles after admission. The last contact pair is held until the messenger
pass shows whether a messenger pair follows, so its ``last`` bit is right. The worst case
for latency is a line pair whose only pairs belong to the messenger layer, with full
candidate lists.

========================================================== ================ ======================
Step (worst case, full lists, empty queue)                 Base             Wear, fold F
========================================================== ================ ======================
last beat accepted to the finished candidate list          9                13
list to admission in the pair selector                     2                2
admission to the first matcher result (messenger only)     4N + 8           2 (F + 1)(N - 1) + 12
result to the triangulated point (second read included)    17               17
rotation                                                   3                3
queue bypass to ``pts_tvalid``                             1                1
total                                                      4N + 40          2 (F + 1)(N - 1) + 48
========================================================== ================ ======================

At N = 8 this is 72 cycles for the base and 90 for the wear revision (F = 2), which the
testbench's ``latency`` run measures, against the limit of 112. The limit allows N up to 18
for the base and 11 for the wear revision. The base's matcher is busy for about 4N + 10
cycles plus one per pair, far inside the 2,048-cycle line. The wear revision's peak detector
adds four cycles of lookahead, and its matcher shares each score unit between F rows
(section Matcher fold).

Size
----

``CANDIDATES`` moves the size most. Synthesis at the slow corner gave:

=========== ============== ============ =====================
N           Logic cells    Registers    Cell area (um2)
=========== ============== ============ =====================
8           70,872         12,372       1,863,446 with SRAMs
10          79,613         14,368       2,029,115 with SRAMs
12          88,460         16,542       2,208,196 with SRAMs
=========== ============== ============ =====================

N = 8 lies nearest the planned 31,000 cells and is the setting. The planned figure is
still exceeded 2.3 times. Trial synthesis of single units at N = 12 put about 42,000
cells in the matcher (12 score units with two penalty multipliers each, the N x N match
tables and the rows), 11,000 in the two ridge filters (eight 12 x 11 bit products per
camera for two pixels a cycle), 9,000 in the two peak detectors, 4,700 in the pair
selector (two lists per camera and the admitted pair, 2,500 flops), and 15,800 in
triangulation, rotation and the roll filter.

The final RTL drop (the wear revision) has a budget in area, not in cells. Its standard-cell
area with scan flops, counted exactly as for the base by ``scripts/check_utilization.py``
(the rule of section Floorplan, in the frozen outline), must keep utilization at or below
55%. The base netlist of the RTL freeze counts 1,376,523 um2 over 2,751,574 um2 of free
core area, which is 50.0%, so the drop may add about 136,800 um2 (9.9%) of cell area with
scan flops. The design is neither padded nor cut to meet a cell count.

Floorplan
---------

Utilization is the standard-cell area of the base netlist with scan flops, over the core
area less the seven SRAMs with their 20 um halos (clipped at the core edge) and the
keep-out. ``flow/outline.py`` sizes the core at an aspect of 1.3 so that this is 50%.
For the netlist at N = 8 (1,379,693 um2 of cells with scan flops) it gives the outline
that section RTL freeze states, from ``flow/outline.mk``. The SRAMs are placed
as in the plan's table: hist0 north-west, cal0 on the north edge short of the keep-out,
thr0 and thr1 back to back on the west edge, cal1 below cal0 with its pins facing it,
hist1 south-west and outq south-east. Camera 0's pins are on the west edge between thr0
and hist0, camera 1's between thr1 and hist1, the point stream on the east edge south of
the keep-out, and the APB, IMU, test, clock and reset pins on the south edge with ``clk``
at the centre of the group.

Layout adds the clock tree, the scan enable's buffer tree, hold and timing repair, port
buffers and tie cells to the netlist. The base's cells grew by 7.0% from the floorplan to
the routed layout (1,388,891 to 1,485,549 um2, 50.5% to 54.0% of the free area). The
floorplan check holds the placed share (every cell of the routed layout but fill, over the
same free area) to 58.8%, which is the 55% of the rule grown by that 7.0%. A revision at
the limit of the rule passes it only if its layout grows no faster than the base's.

The grid is the Metal1 rails, TopMetal1 straps at a 75.6 um pitch that are also the
block's supply pins, and Metal5 straps over each SRAM's VDD!, VDDARRAY! and VSS! pins.
The rails join the TopMetal1 straps by via stacks at every crossing. Core Metal5 straps
along the rails were tried and left out, because their full-length via stacks blocked
vertical routing (runs/07_core_grid_via_walls.rst).

Memories
--------

================ ================================== =============== ==================== ==================
Instance         Macro                              Size (um)       Written by           Read by
================ ================================== =============== ==================== ==================
u_cal0, u_cal1   RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34 APB                  triangulation, APB
u_thr0, u_thr1   RM_IHPSG13_1P_256x16_c2_bm_bist    236.80 x 118.78 APB                  peak detector, APB
u_hist0, u_hist1 RM_IHPSG13_1P_512x32_c2_bm_bist    416.64 x 191.34 peak detector        APB
u_outq           RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34 rotation             output port
================ ================================== =============== ==================== ==================

A macro's clock-to-output at the slow corner is about 6.5 ns for the 512-word macros and
5.0 ns for the 256-word ones, so every data output is captured by a flop with no logic in
front of it, and addresses, write data and enables come straight from flops. The flops
that drive macro pins, and the flops that hold a table access's address and data, have
no reset. Only the enables are reset.

An APB table write reaches its macro as one cycle of enable and write: the table's unit
registers them at one ``clk`` edge, together with the row, data and mask, and the macro
takes the write at the next edge. The core reset clears the enables and the register
file's table request right after the second ``clk`` edge that follows the fall of
``rst_n``, when ``core_rst_n`` falls. A core reset therefore decides a write in flight as
follows:

========================================================== ===================================
Enable and write registered                                Outcome
========================================================== ===================================
before the second edge after ``rst_n`` falls               made, the macro takes it at that edge at the latest
at that edge                                               not made, the enables are cleared before the next edge
not yet                                                    not made, the request is cleared and never issued
========================================================== ===================================

A made write has its own row, data and mask. The reset itself sets no macro enable, so
every other word of the calibration, threshold and history tables keeps its content. The
APB response to the access is given in doc/interface.rst, section Requests that meet.

The RTL's SRAM models are behavioural and take the enable at the clock edge. At gate level
the rule rests on the reset's assertion path: from the clock pin of the synchronizer's
second flop through ``core_rst_n`` and the clear of each enable flop to the macro's
``A_MEN`` and ``A_WEN``. At the deciding edge the enable must fall after the macro's hold
window, and it must be low before the macro's setup window at the next edge. Sign-off does
not time this path. It was timed once for the 140 MHz grade, in a separate report (section
Reset distribution), and it has no report for the released levels. The bench run
``table_reset`` checks the rule at the ports on change 1 and the grade.

Clocks, resets and modes
------------------------

========= ====== ============ ====================================================
Clock     Port   Period       Domain
========= ====== ============ ====================================================
``clk``   clk    8.333 ns     every datapath, register and SRAM
``pclk``  pclk   20 ns        APB side of the bridge, asynchronous to ``clk``
========= ====== ============ ====================================================

``rst_n`` and ``presetn`` are asynchronous, active low, and pass through a two-flop
reset synchronizer in their own domain, which synchronizes assertion as well as release.
A reset pin that falls just before a clock edge therefore never clears some flops of a
table write's path while others capture the write, and no macro enable falls inside the
macro's setup or hold window. The clock must run while its reset is low. Each reset is also synchronized into the other domain,
where it clears that side's half of the bridge handshake as a synchronous clear. Crossings
use the bridge's request and acknowledge toggles through two-flop synchronizers, with
address and data held stable while a toggle crosses. Every crossing and asynchronous input
is bounded by a maximum delay of one core period.

In the functional mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the scan shift
mode ``shift`` both are 1, ``clk`` and ``pclk`` are driven in phase at 25 MHz, and the
resets are held inactive. Every flop is a scan flop, in eight chains balanced within 10%,
but for the wear revision's unused spare flops (section Spare cells).
The ``pclk`` flops end chain 7 behind a lockup latch. No chain ends on a synchronizer's
first stage. Clock gates with a test enable serve the matcher, the triangulation and
rotation pipeline, the roll filter, the candidate lists, the track table and the
configuration registers.

The block is implemented flat as one level, so timing across a hierarchy does not arise.

RTL freeze
----------

The RTL is frozen at commit ``e6328cd``, the last commit that changed rtl/. The outline
that the utilization rule gives for its netlist is fixed in ``flow/outline.mk``: a die of
2172.96 x 1678.32 um (3,646,922 um2) with a core of 2152.80 x 1655.64 um. Every later
revision is laid out in that outline. After the freeze an RTL change needs a reason from
a report, a review or a failing test.

Wear revision
-------------

The wear revision is the final RTL drop. It adds the measurement of contact-wire wear and
changes nothing else: every port, SRAM, register and field of the base keeps its address,
reset value and meaning, and a point word differs from the base's only in bits 57:48 and
58, which the base leaves 0. It is built as a patch on the frozen base (``eco/``) and laid
out in the frame of the base's routed database: the same outline, rows, pins, macros,
blockages and grid, with its own placement and routing of the cells.

Measure. The pantograph wears a flat face into the underside of the contact wire. That
face reflects the illumination straight back to the upward-looking cameras, so the wire's
bright ridge widens as the wire wears. The block measures the width of each candidate's
ridge at half its amplitude, scales it to millimetres at the triangulated height, and
averages the two views. A measure above the programmed limit means wear.

Width at half amplitude
~~~~~~~~~~~~~~~~~~~~~~~

For a peak at pixel n with amplitude b, the width is searched outward from n over the
responses R, at most eight pixels each way::

    if b <= 0 or b = 32767:  no width          (no ridge, or a clipped top)
    H = b >>> 1
    left:  the smallest j in 1..8 with R[n-j] <= H, where R[n-j'] <= R[n-j'+1] for every j' <= j
    right: the smallest j in 1..8 with R[n+j] <= H, where R[n+j'] <= R[n+j'-1] for every j' <= j

A side ends with one of three results:

* an edge at j, where R[n-j] (or R[n+j]) is at most H and the samples fall or stay level
  from n out to it;
* a rise, where a sample rises above its inner neighbour before any sample reaches H (a
  neighbouring ridge), or the search reaches a pixel with no response (k < 3 or k > 4092)
  before an edge: the view then has no width;
* wide, where all eight samples fall or stay level and stay above H: the ridge is wider
  than the window.

The rules are taken in that order at each step: a sample with no response ends the side
with no width, a rise ends it with no width, and a sample at most H ends it with an edge.
With edges on both sides, at jl and jr::

    left edge:   o = R[n-jl], i = R[n-jl+1], L = 16*(n-jl) + floor(16*(H-o) / (i-o))
    right edge:  o = R[n+jr], i = R[n+jr-1], R' = 16*(n+jr) - floor(16*(H-o) / (i-o))
    w = min(R' - L, 254)                       (1/16 pixel)

The width field of a candidate is 8 bits: 0 for no width, 1 to 254 for a width, and 255
when either side is wide and neither side gives no width. In each edge i > H >= o, so the
fraction lies in 0 to 15. Both fractions are rounded toward the outside, which widens w
by half a unit on average; this bias is part of the measure. A flat top (b = R[n+1]) needs
no rule of its own, because the peak test picks its left pixel and a level sample
continues the search.

The width is a third field of each candidate, next to its position and amplitude. It
moves with the candidate through the candidate list, the pair selector and the matcher,
and does not take part in the list's order, the pairing or the score. The history ring
is unchanged.

The measure is of the ridge response, not of the raw pixels, so it follows the reflecting
face only while the face is narrower than the ridge filter's own reach. With the
coefficient sets of the testbench's workload and wires about 3 to 5 pixels wide at the
rig's scale, the width grows with the face. A wider face can split into two peaks or give
a wide result, and a ridge that meets a neighbouring ridge above half amplitude, or the
line's end, gives no width in that view.

Wear of a point
~~~~~~~~~~~~~~~

For the pair's camera c, with width w_c and the calibration row that triangulation reads
last for that camera (row ``k1 >> 2``, with k1 as in section Triangulation)::

    D_c = min(|T_c[4*row + 3] - T_c[4*row]|, 255)   (slope change over six pixels)
    u_c = w_c * D_c                                  (for a width 1 to 254; 0 otherwise)

A width of w_c/16 pixels spans the slope D_c * w_c / (6 * 16 * 4096), which is
h * u_c / (3 * 2^17) at the height h of the pair (before rotation), in h's unit of
0.1 mm. The difference over three table steps is used, not one step, because each entry
is rounded to 2^-12 and one step at the rig's scale is only about 5 units. The wear field
of the point word is::

    if the point's quality is 0:        wear = 0      (marker word, invalid geometry, cal_update)
    elif w_0 = 255 or w_1 = 255:        wear = 1023   (wider than the window)
    elif u_0 != 0 and u_1 != 0:         U = min(u_0 + u_1, 65535)
    elif exactly one u_c != 0:          U = min(2 * u_c, 65535)
    else:                               U = 0
    wear = min(floor(h * U / (3 * 2^18)), 1023)   (where U was formed)

``worn`` follows the table of section Change 1, for each revision. The unit is 0.1 mm, like
height and stagger, and the field saturates at 1023 (102.3 mm).
D_c and U saturate to keep the products at 8 x 8 and 16 x 16 bits. Neither limit is
reached in normal use (D_c is about 14 at the rig's scale), and at a height above 1.23 m
a saturated U gives the saturated wear of 1023 anyway.
A new contact wire's full width (about 12 to 13 mm) is about a tenth of the range. A point
with a width in one view only carries that view's width, and a point with none carries 0.
A ridge wider than the window in either view reads as saturated, so the widest faces are
flagged at any limit below 1023. A tracked point, a point that starts a new track
(bit 35) and a point of either layer carry their wear alike; the line-end marker word
carries 0 in both fields. A pair that the block does not make produces no point, so an
unpaired candidate's width is never sent. With the reset value 1023 of WEAR_LIMIT,
``worn`` is never set.

Limit
~~~~~

WEAR_LIMIT forms the wear set, shadowed like the filter and matcher sets, with COMMIT[2]
(doc/interface.rst). The rotation stage copies a pending wear set when the first word of
a line pair enters it (the first word after reset, or after a word with the last-of-line
bit), and compares that word and the rest of the line with the copy. COMMIT[2] then
clears. The marker word of a line pair with no point passes the rotation stage like a
point and takes a pending set too. A limit committed before a line pair's first word
reaches the rotation stage (while the pipeline is idle, or while the pair's camera lines
still arrive) applies to that line pair, and one committed while its words pass the
rotation stage applies from the next line pair. A COMMIT[2] write in
the cycle in which a first word enters is not seen by that line pair. The core reset
returns the shadow and the copy to their reset value 1023 and clears COMMIT[2]; a write
cut short by the reset ends with ``pslverr`` and is not made. A line pair dropped for
queue room sends no word through the rotation stage, so a pending set stays pending.

Change 1: worn on the contact layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pantograph wears only the contact wire. The messenger wire's ridge width is its own
diameter, not wear, so in the wear revision a messenger point can set ``worn`` at a limit
chosen for the contact wire. The wear revision, change 1, sets ``worn`` only on points of
the contact layer. It is made in the metal and via layers alone, from the spare cells of the
wear revision's layout, and is signed off as the level ``pantin_cgp_wear_eco1``.

================================= ================================ ================================
Word                              Wear revision                    Wear revision, change 1
================================= ================================ ================================
contact point, quality 1 to 15    wear, worn = (wear > WEAR_LIMIT) wear, worn = (wear > WEAR_LIMIT)
messenger point, quality 1 to 15  wear, worn = (wear > WEAR_LIMIT) wear, worn = 0
point of quality 0, marker word   wear = 0, worn = 0               wear = 0, worn = 0
================================= ================================ ================================

A point's layer is the matcher pass that matched it: the first pass is the contact layer,
and its words leave first in each line pair. The layer bit of the track table entry is not
used, for three reasons. A point that starts a new track has no entry yet. An entry's bit
follows the track's height against the boundary in TRACK_CFG, which a tracking error or a
boundary write can move between the match and the compare. And the pass is what chose the
start disparity and reach that the point was scored with. The messenger field keeps its
measure, so a later change can give the messenger wire a limit of its own.

The matcher writes the pass with each word into ``result_layer``: 0 for a word that a contact
chain step writes and 1 for one that a messenger step writes. The bit is written with the
word's track, so the last contact word keeps 0 while it is held for the messenger decision,
and the marker word, which the messenger decision writes, takes 1. Triangulation takes the
bit with the word into ``request_layer`` and moves it beside the point's information, one
stage a cycle of its clock, through ``layer_pipe`` (14 stages) into ``point_layer``. The
rotation stage then compares on entry as before, with the table above. The limit copy,
COMMIT[2], the reset values and the latency do not change. A core reset clears the bit in
every stage with the rest of the pipeline.

The change adds 17 registers and five gates. Each is made from a spare of the wear
revision's layout (section Spare cells), chosen by ``eco/wear_eco1_plan.py``:

* each register from the nearest free spare flop to the register that its stage already
  holds (``result_marker`` for ``result_layer``, ``request_info`` for ``request_layer``, the
  stage's ``*_info`` for each bit of ``layer_pipe`` and ``point_marker`` for
  ``point_layer``), with its clock, reset and scan enable taken from the nearest register
  behind the same clock gate whose net has room under the fanout limit of 8;
* ``state != CONTACT_CHAIN`` from a NOR and a NAND of the state register, near it;
* the hold of ``result_layer`` and of ``request_layer`` from a multiplexer each, on the
  hold nets that the result and request registers already use;
* the compare from a multiplexer before ``partial_worn``, whose A1 input stays on its
  group's tie-low net.

The 17 flops join the scan chain of ``request_info[53]`` after it, in pipeline order. In the
wear revision's layout of run 52 that is chain 6, which grows to 1,633 flops against 1,616 and
1,617 for the others.

Targets. The change keeps every cell of the wear revision's final database: the cells
added, removed, moved and resized are all 0, as sign-off's ``frozen`` check counts them
against the wear revision's final DEF, fill cells included. Setup slack must stay
positive at the slow corner, and hold at the fast corner must be +0.074 ns or more, the
wear revision's bar.

Budgets
~~~~~~~

The wear revision adds no port and no SRAM. Its line rate stays one line pair in 2,048
cycles and its latency at most 112 cycles, both measured by the testbench's ``workload``
and ``latency`` runs. Its standard-cell area with scan flops, counted at the floorplan as
for the base, keeps utilization in the frozen outline at or below 55%, which allows about
9.7% more cell area than the base.

The arithmetic is shared where the schedule allows. Each camera has one width unit on its
response stream (a window of responses, the half-amplitude compares and two 4-bit edge
divisions), not one per candidate, because at most one peak arrives in a cycle. Each
point needs two 8 x 8-bit products, one 16 x 16-bit product and a division by three of
a 12-bit value, made once per point in the triangulation pipeline, which handles one
point a cycle at most. The window holds responses up to eight pixels past the peak, which
delays the candidate list by about four cycles at the end of a line.

The budget of 9.7% more cell area is about 134,000 um2, or about 2,100 scan flops at
64 um2 each if it were flops alone. A count of the plan's added state (two windows, an
8-bit width in each of the 64 stored candidates, the width unit's pipelines, the wear
path through triangulation and the limit set) gives about 1,900 flops, so the
arithmetic must stay small and the flops few; the wear netlist's trial synthesis is
compared with the budget before layout (section Size of the wear revision).

Matcher fold
~~~~~~~~~~~~

The wear revision shares each score unit of the matcher between F rows, F being
``MATCHER_FOLD`` in ``rtl/cgp_pkg.sv`` of the patched sources (F = 2). There are
ceil(N / F) score units, and unit k serves rows kF to kF + F - 1. Camera 1's candidates
enter row 0 every F cycles and still move down one row a cycle, so cell (i, j) is worked
F j + i cycles after its pass starts, and the rows of one unit are never worked in the
same cycle. A unit takes the one row whose column slot holds a valid candidate, and that
row's valid bit travels with the cell through the four stages, so only that row's
alignment step is clocked. A flush clears the column slots, so a speculative column is
never taken after a restart. The rows, match tables, chain, sort and result path are
those of the base, and the words are the same bit for bit.

With SWEEP = F (N - 1) + N - 1, the events of a line pair fall at these cycles after
admission:

======================================  =================  ==============
Event                                   Cycle              F = 2, N = 8
======================================  =================  ==============
contact feed                            2                  2
layer switch of the sorted snapshot     SWEEP + 3          24
messenger feed                          SWEEP + 5          26
contact decision                        SWEEP + 7          28
messenger decision                      2 SWEEP + 10       52
first word, messenger pairs only        2 SWEEP + 12       54
======================================  =================  ==============

F = 1 gives the base's schedule. The messenger stream starts two cycles before the contact
decision for every F and N, and a contact chain of two or more pairs restarts it at the
messenger feed. The revision's latency is 2 (F + 1)(N - 1) + 48 cycles, 90 at N = 8, which
the ``latency`` run measures. The largest N within 112 cycles is 17 at F = 1, 11 at F = 2 and
9 at F = 3. Synthesis stops with an error for a fold and N beyond the limit (F = 4 at N = 8
gives 118). The matcher is busy 2 SWEEP + 12 cycles plus one a pair, 56 plus pairs at N = 8,
and a few cycles more after a restart, against the 2,048-cycle line.

Trial synthesis of the revision with each module kept gave, for each fold at N = 8:

====  ===================  ===============  ===============  ==========  =======
F     Score units (um2)    Matcher (um2)    All units (um2)  Registers   Latency
====  ===================  ===============  ===============  ==========  =======
1     228,885              457,474          1,561,732        13,755      76
2     117,586              336,465          1,437,839        13,055      90
3     90,757               311,048          1,413,541        12,881      104
4     synthesis stops                                                    118
====  ===================  ===============  ===============  ==========  =======

The matcher counts its score units, rows, control and sort. At F = 1 the shared first
stage costs 8,700 um2 over release 1.1's matcher. F = 2 was chosen because it brings the
revision to 52.2% (1,436,279 um2 by ``make wear-utilization``) with 22 cycles of latency to
spare. F = 3 would save about 24,000 um2 more but leave 8 cycles and allow N up to 9 only.

Size of the wear revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The wear revision must fit 55% of the free core area of the frozen outline (1,513,366 um2
of cells with scan flops, ``make wear-utilization``). Four passes were made on the RTL, and
the fourth meets the limit:

=========  ===============  ===========  ================================================
Pass       Cell area (um2)  Utilization  Change
=========  ===============  ===========  ================================================
first      not kept         over 55%     widths, searches and wear products as planned
second     1,570,704        57.08%       operands saturated to 8 x 8 and 16 x 16 bits
                                         (release 1.0, 82,690 logic cells)
third      1,551,455        56.38%       edge samples picked by window position in the
                                         peak detector, narrower wear arithmetic in
                                         triangulation (release 1.1)
fourth     1,436,279        52.20%       two matcher rows share each score unit
                                         (section Matcher fold, release 1.2)
=========  ===============  ===========  ================================================

The floorplan check counts the cells of the layout after the floorplan and read 57.5% for
the second pass, 56.4% for the third and 52.3% for the fourth (runs 10, 13 and 14 of
runs/table.rst). By trial synthesis with each module kept (``make wear-unit-area``):

=======================  ============  ============  ============  =========
Unit                     Base (um2)    Third pass    Fourth pass   Registers
=======================  ============  ============  ============  =========
peak detectors (2)       173,997       288,339       288,133       2,644
triangulation            128,881       166,141       165,718       1,760
pair selector            123,764       150,630       150,765       2,115
ridge filters (2)        153,125       148,110       148,479       704
matcher score units      225,996       223,988       117,586       732
matcher rows             124,848       124,549       116,894       1,359
matcher control, chain   54,885        56,714        55,082        433
matcher sort             46,769        46,263        46,903        293
rotation                 71,719        73,561        73,855        430
roll filter              56,366        56,050        55,682        332
track table              46,103        46,120        45,616        456
slope units (2)          42,788        42,972        43,254        422
register file            39,934        40,790        41,065        425
history rings (2)        31,645        31,340        31,660        316
output queue             25,179        25,153        25,209        311
line receivers (2)       14,717        14,621        14,655        166
APB bridge               10,778        10,935        10,951        125
top, clock gates, syncs  6,594         6,716         6,330         32
all units                1,378,086     1,552,992     1,437,839     13,055
=======================  ============  ============  ============  =========

Registers are those of the fourth pass (12,372 in the base, 13,734 in the third pass).
The matcher rows hold the match tables, 64 entries of 15 bits (960 flip-flops, about
61,000 um2 with scan). The matcher had time to spare, so its score units were shared.
The other units with slack in their schedule (triangulation, rotation, the roll filter)
were not folded, because the matcher alone reached the limit with margin.

The wear logic itself would not shrink much further. The peak detector keeps a left and a
right search with a divider each, because a line can hold a peak in every slot (a rising
series of alternating responses), and each such peak needs a division on both sides, so
one divider would have to give 4,088 divisions in 2,044 cycles. The pair selector holds a
list's widths beside its positions in the same three places per camera, because a list
can wait there while the matcher works on the pair before it. In triangulation U needs its
full 16 bits, and the product of height and U cannot be cut below 16 x 15 bits without
changing a floor. Smaller exact changes in the peak detector were not made.

Layout grows the cells from 1,438,309 um2 at the floorplan to 1,552,840 um2 routed, 8.0%,
so the placed share is 56.4% against the limit of 58.8% (section Floorplan). By
``make wear-layout-growth`` the clock tree adds 46,498 um2 (3,873 cells), setup repair
67,922 um2 of buffers where synthesis's 47,869 um2 were removed (2,128 of the buffers
form the scan enable's tree), remapped gates 11,691 um2, electrical repair 12,919 um2,
hold repair 17,377 um2 (1,416 cells) and tie cells 6,924 um2. Release 1.1 repaired hold
with 0.15 ns on every endpoint and placed 2,572 hold cells (26,775 um2), most of them on
scan shift and list copy paths whose hold was already met at the base's margin. The
fourth pass keeps the base's 0.1 ns and gives only the SRAM inputs 0.1 ns more, which
halved the hold cells. Release 1.1's routed layout had a placed share of 61.0%. The spare
cells of release 1.3 bring the placed share to 58.0% (section Spare cells).

The peak detector's lookahead adds four cycles of latency and the matcher fold 14, so the
testbench's ``latency`` run gives 90 cycles against the limit of 112, and the line rate
stays 2,048 cycles.

Spare cells
~~~~~~~~~~~

The wear measurement awaits the rail operator's acceptance of its method, so a change to
the wear logic after the masks are made is likely. The wear revision's layout therefore
holds groups of spare cells, with which such a change is made in the metal and via layers
alone. The base holds none: its database is the frozen start of every revision. The delays
and leakage below come from ``scripts/spare_pitch.py`` (the kit's Liberty and the flow's
wire RC). The distances and slacks come from ``scripts/check_spares.py`` on the layout of
run 17, with that run's sign-off timing.

Kinds. A logic group holds fourteen spare cells and one tie-low cell, 139.7 um2. A full group
adds a buffer, a delay cell and two flops, 292.1 um2:

======================== ===== ===== ========== ==================================================
Cell                     Logic Full  Area (um2) What a change uses it for
======================== ===== ===== ========== ==================================================
``sg13g2_nand2_1``       2     2     7.3        a term added to a compare or an enable
``sg13g2_nor2_1``        2     2     7.3        the same, in the other polarity
``sg13g2_inv_1``         2     2     5.4        an inverted select, enable or compare result
``sg13g2_xor2_1``        1     1     14.5       an equality bit, a sum bit, a conditional inversion
``sg13g2_xnor2_1``       1     1     14.5       the same, in the other polarity
``sg13g2_mux2_1``        1     1     18.1       a changed selection in a width unit
``sg13g2_a21oi_1``       1     1     9.1        a carry or a compare step (AND-OR, inverted)
``sg13g2_o21ai_1``       1     1     9.1        the same (OR-AND, inverted)
``sg13g2_buf_4``         1     1     14.5       a long ECO net, after a gate of weak drive
``sg13g2_tiehi``         1     1     7.3        a constant 1, the reset pin of a flop without reset
``sg13g2_antennanp``     1     1     5.4        a diode on a long ECO net
``sg13g2_buf_2``         0     1     9.1        a restored slew
``sg13g2_dlygate4sd3_1`` 0     1     16.3       hold on a short ECO path (0.28 ns at fast)
``sg13g2_sdfrbpq_1``     0     2     63.5       an added register or pipeline stage
``sg13g2_tielo``         1     1     7.3        holds every input of the group
======================== ===== ===== ========== ==================================================

The delay cell is there because hold at the fast corner is the wear revision's thinnest
margin. The spare flop is ``sg13g2_sdfrbpq_1``, the scan flop with reset that every flop
of the design is. An added register is then the same cell as its neighbours, with the same
timing, and it can join a scan chain by metal alone. Its SCD takes the previous flop's Q,
its Q feeds the next flop's SCD, and its SCE goes to the nearest net of the scan enable's
tree. That chain grows by one flop, 1,632 to 1,633, which is still within the 10% balance,
and the tester's chain order changes. A plain ``sg13g2_dfrbpq_1`` would save 29 um2 a full
group (10% of it). But an added register would then sit outside every chain, untested by
scan, and it would break the rule that every flop is a scan flop.

Count and pitch. The groups stand on three square grids, taken in this order:

========= ===== ======= ==============================================================
Grid      Group Pitch   Regions
========= ===== ======= ==============================================================
``wear``  full  150 um  the width units of each peak detector (edge searches with
                        their dividers, the width stages, the widths of the list),
                        the wear arithmetic in triangulation (captured and
                        requested widths, spreads, scaled product, point wear),
                        the rotation compare, and the limit and pending registers
``tight`` logic 65 um   the width units of each peak detector, and the wear product
                        in triangulation (scaled product, height and interpolation
                        spreads)
``core``  logic 350 um  the whole core
========= ===== ======= ==============================================================

Each region is one unit: the middle 90%, in x and in y, of the registers that its pattern
names in ``eco/wear_config.mk``, after global placement. Each grid's lattice is centred on
its region. A lattice point takes a group if all of these hold:

* The group, grown by 10 um, lies inside the core.
* The grown group is clear of every macro's 20 um halo, every placement blockage and the
  keep-out.
* The group stands in no channel. A channel is a place where such an edge, or the core's
  edge, lies within 40 um on both sides of the group, across or along. These are the
  narrow strips that carry the SRAM pins' wiring.
* Its two rows hold it.
* It lies at least half the grid's pitch (Manhattan) from every group taken before.

Where the lattice point fails, the nearest place within a sixth of the pitch that passes
takes it, and where none does, the point stays empty. The gaps between outq and cal1 and
between cal0 and cal1 are each about 150 um wide outside the halos. They hold rotation and
triangulation, and they are not channels by this rule. The XOR, XNOR and multiplexer stand
in the middle of their row, within 4 um of the group's centre.

A change point at Manhattan distance d from a spare gets two new nets of length d: one
from the source to the spare cell, and one from the spare cell back to the sink. The source
net is a new branch of an existing net, so the source's other sinks lose the source's part
of the delay too. With the flow's signal wire (2.07 ohm and 0.173 fF per um) and a
``sg13g2_a22oi_1`` source, the change adds at the slow corner (ns):

==================== ======= ======= ======= ======= ======= ======= =======
Spare cell           25 um   50 um   65 um   75 um   100 um  150 um  300 um
==================== ======= ======= ======= ======= ======= ======= =======
``nand2_1``          0.194   0.275   0.324   0.357   0.438   0.589   1.029
``nor2_1``           0.223   0.310   0.362   0.397   0.484   0.650   1.148
``inv_1``            0.159   0.232   0.276   0.306   0.378   0.510   0.889
``xor2_1``           0.295   0.378   0.429   0.463   0.546   0.710   1.208
``xnor2_1``          0.275   0.349   0.394   0.424   0.498   0.642   1.081
``mux2_1``           0.311   0.375   0.414   0.440   0.504   0.624   0.984
``a21oi_1``          0.235   0.322   0.374   0.409   0.495   0.662   1.160
``o21ai_1``          0.275   0.367   0.423   0.460   0.552   0.731   1.268
``buf_4``            0.254   0.303   0.333   0.353   0.401   0.497   0.793
``nand2_1``, buf_4   0.380   0.430   0.459   0.479   0.528   0.623   0.919
``inv_1`` to 16 S    0.586   0.650   0.690   0.716   0.780   0.907   1.297
==================== ======= ======= ======= ======= ======= ======= =======

The last row is an inverter that drives the select pins of a 16-bit multiplexer word
directly. No width path allows that, so an inverted select is made first by swapping the
A0 and A1 nets of each multiplexer, or by taking the complement that the netlist already
has. Failing that, the inverter goes at the root of the select's buffer tree, where it
sees one sink (the ``inv_1`` row). A ``buf_4`` after a gate pays off only beyond about
200 um.

Static timing of run 16's routed database, the last without spares, with that run's
parasitics at the slow corner, gives these worst slacks for the wear paths:

* The width units: +0.537 ns from their registers and +0.594 ns into them. These are also
  the worst paths of the block.
* The wear arithmetic in triangulation, without the product: +1.797 ns and +2.487 ns.
* The rotation compare: +2.658 ns and +3.809 ns.

The pitches follow from these slacks:

* ``tight`` (65 um). Under this lattice, with a point moved by at most a sixth of the
  pitch, no point dropped and the XOR within 4 um of its group's centre, a register lies
  within about 80 um of an XOR. The XOR then adds 0.48 ns, or 0.50 ns with 5% for on-chip
  variation. That leaves +0.03 ns on run 16's worst width path. At 75 um the XOR would have
  added 0.54 ns with variation and missed.
* ``wear`` (150 um). A change adds at most about 0.8 ns, against 1.797 ns of slack. In a
  first layout with spares the wear product (scaled product and its spreads) read only
  +0.64 ns, so it was given the tight grid too.
* ``core`` (350 um). This serves the rest of the core, where no change is planned, among it
  the widths that the pair selector holds and that the matcher passes on. At 350 um a
  change adds about 1.2 to 1.5 ns.

Run 17's layout holds the spares, and its own timing is the one that a change meets. There
the block's worst setup slack at the slow corner is +0.599 ns, a width register's +0.741 ns
and the wear product's +0.970 ns. ``scripts/check_spares.py`` takes each register of a
region and the nearest spare of each kind. It gives the distance within which 95% of the
registers and all of them lie. With ``--slack`` it also gives the least slack that a change
through that spare leaves, with 5% added to the change's delay:

=============================== ===== ========== ========== ========== =============
Region                          Regs  NAND (um)  XOR (um)   Flop (um)  Left, XOR (ns)
=============================== ===== ========== ========== ========== =============
width units, peak detector 0    369   75 / 119   77 / 123   131 / 158  +0.265
width units, peak detector 1    369   63 / 93    64 / 88    130 / 147  +0.379
wear product in triangulation   44    59 / 76    58 / 72    188 / 220  +0.487
triangulation wear arithmetic   246   96 / 190   99 / 186   188 / 525  +0.487
rotation compare                33    75 / 91    78 / 94    92 / 96    +2.164
limit and pending registers     11    35 / 36    41 / 46    35 / 59    +3.242
pair selector widths            128   218 / 236  222 / 235  324 / 347  +5.685
matcher result widths           16    222 / 312  226 / 307  437 / 444  +0.464
=============================== ===== ========== ========== ========== =============

Where lattice points were dropped, along the halos and at the edges of a region, a
register lies farther than the bound, up to 123 um from an XOR in peak detector 0. Even so,
a change of one gate level through the nearest NAND, XOR or multiplexer leaves positive
setup slack on every register of these regions in run 17. The least is on
``u_peak0.right_search_a``, the edge search's divider, at 113 um from the nearest XOR. The
farthest point of the rows is 412 um from a group, at (1620, 1455) just below cal0's halo,
and 95% of the rows' points lie within 277 um. A change there is served only on a
path with about 1.6 ns of slack.

Capacity. A change of a few bits is served. Within 150 um of 95% of the width registers
stand at least eight NAND, four XOR, four multiplexer cells and two flops, and within
150 um of every rotation compare register at least three NAND cells and two flops. The
wear product has two XOR and two multiplexer cells within 150 um of each register, and its
nearest flops lie 188 to 220 um away. A stage of more than two bits, such as the 10-bit
wear value with the point word that carries it, is not served: it needs a revision of the
base layers. Each RTL change in a width unit lands twice, once in each peak detector, and
the two detectors have their own groups.

Hold at the fast corner. An ECO net only lengthens the path that it lies on. At fast the
same changes add 0.077 ns (a NAND gate at 25 um) to 0.541 ns (an OAI gate at 300 um), so
the changed path's hold slack grows. A rewire without a spare, such as an input swap, can
shorten a path, so the change's sign-off times hold on every path that it touches. The
hold risks of a change lie at an added flop:

* Its data may come straight from a neighbouring flop. The group's delay cell then adds
  0.28 ns at fast.
* Its clock pin joins a leaf net of the tree. It takes the leaf of the stage's own flops,
  which sit behind the same clock gate, and for a flop that joins a chain, the leaf of its
  chain neighbours. That leaf lies within the distance from the group to those flops.

On a ``buf_2`` leaf, which drives 2,366 of the tree's 3,182 leaf nets, the added wire and
pin delay the leaf's sinks by 8 ps at fast and 17 ps at slow for 25 um, and by 12 ps and
28 ps for 50 um. On a ``buf_8`` leaf they are 2 to 7 ps. The spare flop itself arrives up
to 1 ps after those sinks. So the tree's skew grows by at most that much where the leaf
was the latest. Hold into the leaf's other sinks loses as much, and setup from them loses
as much at slow. The change must keep, on every sink of the leaf, hold of at least
+0.074 ns at both corners and in both modes and setup of at least 0 at slow. The +0.074 ns
is release 1.1's worst hold, which every later release keeps. A leaf that clocks a port
register is not taken, because the port budgets follow the tree.

Area. Run 52, the wear revision laid out with the mended pair selector, placed 182 groups: 43
full groups on the wear grid and 139 logic groups on the tight and core grids (run 17 placed
194 on the same plan). That is 2,902 cells and 31,981 um2, 2.0% of the routed cell area, at
the top of the customary 1 to 2%, because the tight grid serves every wear path with less
than 1 ns of slack. The placed share is 57.6%, against the 58.8% that section Floorplan
allows. Spares come after synthesis, so utilization by the rule of section Size of the wear
revision is not changed by them.

Leakage. Sign-off's power check runs the workload at the typical corner (1.20 V, 25 C).
There a logic group leaks 1.8 nW and a full group 3.8 nW, by the library's mean over
states. The spares hold one state, every input low and each flop in reset, and the
largest state value of each cell bounds it. Run 17's 194 groups leaked 0.45 uW (0.55 uW at
most), against 21.3 uW of leakage and 29.0 mW in all in that run. That is 2.1% of the leakage and
0.0016% of the power. At the slow corner they leak 1.9 uW. The spares do not switch, so
they add no other power.

How they are kept:

* When. ``eco/post_global_place.tcl`` runs after global placement. It first runs the
  base's scan stitching, then ``eco/spares.tcl``, and only then come electrical repair and
  legalization. So the placer's spread up to that point is the same as without spares.
  The groups go onto legal sites as FIRM cells, so legalization, the clock tree and every
  repair see them as fixed.
* Inputs. Every input pin is on the group's tie net ``spare_gNNN_tie``, driven by its
  ``sg13g2_tielo``. For the flop these are D, CLK, RESET_B, SCD and SCE. The outputs have
  no net. With RESET_B held low the spare flop holds 0, so gate-level simulation sees no
  X there, and no spare switches.
* Removal and repair. The gates, the tie cells and the tie net are dont_touch in the
  database, so nothing resizes, buffers or removes them, and no other net can be joined
  to the tie net.
* The flop. It is not dont_touch, because the tree builder stops on a dont_touch flop.
  FIRM keeps it in its place. Its clock pin is on the tie net, so no clock reaches it and
  the tree builder has no sink to take there. Repair has no timed path through it, so it
  leaves it alone.
* Clock, reset and scan pins. They are all on the tie net. The scan chains are stitched
  before the spares exist. ``scripts/check_floorplan.py`` still holds every scan flop to
  a chain, except a flop named as a spare whose every input is on its group's tie net and
  whose outputs are open. ``flow/checks.tcl`` accepts an unclocked register only for such
  a flop.
* Hold after routing. The flow repairs hold against estimated wires. ``eco/hold_eco.tcl``
  then mends, on the routed layout, every end that sign-off's own parasitics put under
  +0.085 ns at the fast corner, without moving any other cell (runs/16_spare_cells.rst).
* After routing. ``make views`` writes ``spares.csv`` beside the wear revision's views,
  from a query of the final database that finds spare cells by their connections.
  ``scripts/check_spares.py`` holds that list to what ``eco/spares.tcl`` inserted: the same
  cells with the same masters, places and orientations, still FIRM, the cells of one kind
  in every group, inputs on the tie net, outputs open, and no cell in a halo or the
  keep-out.
* The checks stay clean. Release 1.3's sign-off runs all of them on the layout with
  spares, with no entry for the spares (runs/16_spare_cells.rst and
  runs/17_release_1_3.rst):

  - Equivalence compares the final netlist with the RTL. The spare flops feed nothing, so
    no output or register of the RTL depends on them.
  - LVS: the spares, tie cells and tie nets are in the netlist and in the layout alike.
  - Scan shift: the chains are unchanged.
  - Four-state: this check simulates the RTL, which has no spares. The scan shift
    simulation of the routed netlist holds the spare flops at 0.

A metal-only change and the masks that it changes are in doc/integration.rst.

140 MHz grade
-------------

The 140 MHz grade is the shipping revision (the wear revision with change 1) laid out again
for a core period of 7.142 ns. At that clock the block takes one line pair every 2,048
cycles at 68.4 kHz instead of 58.6 kHz. It is signed off as its own level,
``pantin_cgp_140``, with the limits of change 1 at the new period: the port budgets stay in
nanoseconds, the latency bound stays 112 cycles, and the outline goal and the size bar do not
change. APB stays at 50 MHz and scan shift at 25 MHz. The grade keeps the base's outline,
pins, pin order, keep-out, macro places and TopMetal1 grid, so the chip can take either
grade in the same place, and it carries the wear revision's spare plan with the same number
of groups (section Area). The released levels
are not touched. The grade's RTL differences are ``eco/grade_140.patch``, applied to a copy
of the sources after ``eco/wear.patch`` and ``eco/wear_eco1.patch``, and its layout is made by
``eco/grade_140.mk``. The constraints are the same files, with ``CORE_PERIOD`` = 7.142.

Budgets
~~~~~~~

Every figure below is at the slow corner (1.08 V, 125 C) with the constraints' 5% derates and
0.25 ns of setup uncertainty, or at the fast corner (1.32 V, -40 C) with 0.05 ns of hold
uncertainty, unless stated. Setup slack falls by 1.191 ns from 8.333 ns to 7.142 ns.

SRAM reads. A 512-word macro (cal0, cal1, hist0, hist1, outq) gives its read data 6.80 ns
after its clock pin with the late derate, and the capturing flop needs 0.34 ns of setup, so
a read takes 6.80 + 0.34 + 0.25 = 7.39 ns before any wire, 0.25 ns more than the period. In
the 1.4 base the macro clock also arrived 0.20 ns after its capture flops, which left cal0's
read at -0.555 ns at 7.142 ns. A delay S on the capture flops' clock counts as 0.95 S after
the early derate, so S must be at least 0.58 ns to meet that read. The plan takes S = 0.75 ns
between each 512-word macro's clock pin and its capture flops, which leaves about 0.16 ns
for the spread of the capture flops' arrivals and the wire. A 0.5 ns advance, the first plan,
left four reads short by up to 0.08 ns. Most of S comes from delaying the capture flops'
branch, because cal0's clock pin is already the latest sink of the tree, 2 mm from the
clock pin. The 256-word macros (thr0, thr1) read in less than the period and take no delay.

The capture flops' own paths start S late, so each must fit in 7.142 - 0.75 = 6.39 ns. The
macro inputs (address, data, mask and enables) are launched by flops on the balanced tree
and keep about 3.4 ns. At the fast corner the read data leaves a macro about 1.8 ns after its
clock, far behind the capture flops' delayed clock, so the read paths have no hold risk. The
macro inputs keep the wear revision's 0.1 ns of extra hold margin on the macro clock pins.

Ports. Sign-off counts port budgets from the mean clock arrival of the registers and holds
every port register within 0.5 ns of that mean (3% of the period, or 0.5 ns, with macros). The
capture flops, clocked about 0.75 ns late, must therefore never be port registers, and a scan
chain's first or last flop is one (section Clock plan). The budgets left inside the block are:

==================================== ============ ================================================
Port                                 Outside (ns) Inside the block at 7.142 ns
==================================== ============ ================================================
camera inputs                        3.0          3.89 ns to the first register
``cam0_tready``, ``cam1_tready``     3.0          a register, through the test-mode bypass
``pts_tready``                       4.5          2.39 ns to one clock-gate enable and three flops
``pts_tdata``, ``tvalid``, ``tlast`` 4.5          2.39 ns from the output registers
``imu_data``, ``imu_valid``          4.2          2.69 ns to the pin registers
``imu_ready``                        4.2          2.69 ns from its register
==================================== ============ ================================================

Recovery and removal. The core reset and its copies are released by flops on the balanced
tree, so a reset pin has the period less the recovery time (about 0.29 ns) and the
uncertainty, about 6.6 ns, from the copy's clock. Removal is met by the tree's own delay, but
for the slope units' 128 capture flops, the only capture flops with a reset: their clock comes
about 0.29 ns late at the fast corner, which counts against removal one for one (+0.258 ns on
the routed trial of run 26).

Hold in shift mode. Scan shift runs at 40 ns, so setup is never at risk, but a chain link
into a capture flop must carry at the fast corner the delay S that its clock has there, and
the hold repair of the flow mends it. The resets are held inactive in shift mode by the
test-mode bypass of every reset copy.

Latency. The matcher's score unit gains one stage (section RTL changes), so the contact and
messenger decisions of section Matcher fold each fall one cycle later. The worst case of
section Timing and latency becomes 2 (F + 1)(N - 1) + 49 cycles, 91 at N = 8 and F = 2, which the
``latency`` run gives against the bound of 112. The line figure stays 2,048 cycles.

Clock plan
~~~~~~~~~~

The tree builder balances every sink of ``clk`` as for the released levels. After the tree
is built, ``eco/grade_post_cts.tcl`` finds the flops that capture each 512-word macro's read
data (every flop that the read data reaches within the cycle) and drives them from new leaves.
Each new leaf is a delay cell and a ``sg13g2_buf_4`` in front of one old leaf's capture flops,
chosen so that the group's mean arrival is the macro's clock arrival plus
``SRAM_CAPTURE_SKEW`` (0.75 ns). Timing repair then runs on the built tree.

The clock gates of section Power put most registers one level below a gate, and the tree
balances a gate's clock pin with the other sinks of its branch, so the registers arrive later
than the SRAM clock pins on the root's branches. Before the capture delay is added, an SRAM
clock pin that leads the registers' mean arrival by more than ``SRAM_CLOCK_LEAD`` (0.1 ns)
takes a ``sg13g2_buf_4`` in front of it, and again until it does not. In run 46 cal0's pin
led by 0.124 ns and took one buffer. Without it, cal0's pin came 0.271 ns before the latest
register on the routed layout of run 44.
``checks/clock_tree.tcl`` measures the groups of the final layout:

====================================== ======= ===============================================
Group                                  Sinks   Target at the slow corner
====================================== ======= ===============================================
SRAM clock pins                        7       with the other registers (insertion 2.2 ns or
                                               less, skew 0.25 ns or less)
capture flops of the 512-word macros   256     0.65 to 0.95 ns after their macro's clock pin
port registers                         about   within 0.5 ns of the mean register arrival
                                       240
other registers                        about   insertion 2.2 ns or less, skew 0.25 ns or less
                                       13,000
====================================== ======= ===============================================

The capture flops are 64 for cal0, cal1 and outq each and 32 for hist0 and hist1. The tree gives
the delay in coarse steps, and the routed layout of run 26 gives 0.675 to 0.738 ns (cal0 the
least), about 0.03 ns less than the estimate at the tree. The clock is
never given a latency or an ideal arrival in the constraints: the delay exists only in the
tree and sign-off measures it. The scan stitching is that of the released levels, and
``eco/scan_ends.tcl`` then swaps a capture flop at a chain's first or last place with the
nearest other flop of its chain, so every chain keeps its length and no capture flop is a port
register.

Reset distribution
~~~~~~~~~~~~~~~~~~

``core_rst_n`` from the reset synchronizer clears 28 registered reset copies, one for each
unit and several for the large ones (about 1,000 flops at most each), and each camera's ready
output has a copy of its own. A copy is cleared asynchronously by ``core_rst_n`` and loads 1,
so every unit leaves reset on the same edge, one cycle later than in the released levels, and
is cleared at once when ``core_rst_n`` falls. Test mode bypasses each copy with the core reset
pin, as it bypasses the synchronizer. The layout builds a buffer tree under ``core_rst_n`` and
under each copy (``eco/reset_tree.tcl``, before placement's repair): each level cuts the loads
along the longer side of their box into parts of eight and puts a buffer at each part's
centre. The tree's nets are dont_touch, so repair does not string buffers along them as it did
in the released levels (a chain of about 35 small buffers, 6.7 ns at placement).

The parts are sized by the limit that binds first. A leaf part is eight ``RESET_B`` pins of
4.8 fF each and at most about 100 um of wire at 0.173 fF/um, about 0.06 pF. The smallest
buffer, ``sg13g2_buf_1``, is allowed 0.3 pF by Liberty and reaches about 0.8 ns of
transition at that load (2.2 times its 6.3 kohm drive resistance), against the library's
2.507 ns. A part of a higher level is eight buffer inputs of 2.2 fF over a wider box. So
Liberty's fanout limit of 8 binds before capacitance or transition does, and each level has
the least number of buffers, one for every eight loads or fewer: 1,761 buffers under 30 roots
for about 12,200 reset pins. Each buffer is the smallest whose estimated transition (2.2
times its drive resistance times the part's pin and wire load) stays within
``RESET_TREE_SLEW``, 1.25 ns, half the library's maximum so that wire resistance and the 5%
derate fit: 1,627 ``sg13g2_buf_1``, 104 ``sg13g2_buf_2`` and 30 ``sg13g2_buf_4``, 13,107 um2.
Recovery has about 6.6 ns at a reset pin (section Budgets), so the tree's delay of a few
tenths of a nanosecond does not bind either.

A table write that a core reset meets is decided at the same edge as in the released levels
(section Memories), because the copies of the table units and of the register file
(``triangulate_slope_reset_copy`` for CAL0 and CAL1, ``peak0_reset_copy`` and
``peak1_reset_copy`` for the thresholds, ``history0_reset_copy`` and ``history1_reset_copy``
for the history rings, ``regs_reset_copy`` for the request) fall in the cycle in which
``core_rst_n`` falls. At gate level the assertion path runs through the copy and its tree,
so it is longer than in the released levels. Sign-off does not time it. ``make
g140-sram-paths`` times it on the final layout with sign-off's parasitics and the timer's clear
arcs enabled, and fails on a miss (checks/README.rst). On run 37 the assertion reached cal0's
``A_MEN`` with +1.352 ns of setup at the slow corner, and hist1's with +0.526 ns of hold at the
fast corner.

Area
~~~~

The grade's netlist fills 53.28% of the free core area by the rule, against the wear
revision's 52.20%, so its layout can grow by about 10% of the netlist before the placed share
reaches the 58.8% of section Floorplan. The grade's first layout grew by 11.7% and placed
60.1%. The layout keeps the growth down at each of its causes:

* Spare cells. The grade carries the wear revision's plan in count: at most 51 full groups
  on the ``wear`` grid and 130 and 13 logic groups on the ``tight`` and ``core`` grids
  (``SPARE_COUNTS``). A metal-only change of the grade is the same change of the same wear
  logic as in the wear revision, so it needs the same cells. The grade's width registers
  spread wider after placement than the wear revision's, and on the wear revision's pitches
  the grade placed 332 groups (56,900 um2). Each grid's pitch therefore starts at the wear
  revision's and grows in steps of 2% until the grid holds no more groups than the count.
* Tie cells. The floorplan gives every constant pin a tie cell of its own (about 1,920 cells,
  14,000 um2, most on the SRAMs' unused inputs and the reset pins of flops without reset).
  After global placement the pins of each kind are cut into parts of eight along the longer
  side of their box, and one tie cell at each part's centre drives the part
  (``eco/tie_share.tcl``). Its nets are dont_touch, because repair would otherwise plan the
  ties anew, one to a load. Spare groups keep their own tie cells.
* Scan enable. The layout flow leaves ``scan_en`` free so that the shift paths get hold
  repair and the enable gets a buffer tree. No sign-off mode times it at the core period:
  ``func`` holds it at 0, and ``shift`` gives it 30 ns at 40 ns. The released levels give it
  the flow's input delay of 4.0 ns, which at 7.142 ns leaves 3.1 ns for a tree to every scan
  enable pin, and repair at placement and after the tree then upsized and buffered that tree
  and the clock gates' test enables. The grade gives it 0 ns (``SCAN_ENABLE_DELAY``), which
  saved about 28,000 um2 of routed cells (runs/22_grade_area.rst).
* Clock leaves. The tree builder clusters up to eight sinks within 100 um instead of 50 um, so
  that the leaves come nearer the count that the fanout limit needs.
* Repair. The router's repairs give slack beyond the repair margin back as area
  (tools/README.rst). The margin is 0.17 ns on the flow's nominal estimate, the gap to
  sign-off on the worst end of run 37's layout (0.168 ns), which sign-off's 1.12 times
  capacitance at the slow corner causes (runs/24_flow_signoff_gap.rst). The estimate keeps
  the nominal capacitance, because the flow can scale it only at both corners at once, and a
  scale of 1.12 multiplied the hold repair sixfold (runs/25_grade_power.rst).

The reset tree is already at its least count, and the capture delay takes about 2,400 um2.
In run 54, the grade laid out with the mended pair selector, it places 1,585,504 um2, 57.6%, with
182 spare groups (44 full and 138 logic, 2,906 cells, 32,133 um2); release 1.7 placed 58.1%. Its
slack is thin on the peak detectors' right search and the triangulation's interpolation, so there
a change of one gate level through the nearest spare would miss 7.142 ns by up to 0.33 ns (the
spare list check's report on run 54). A change there needs the slack of the wear revision's
clock, or a revision of the layout.

RTL changes
~~~~~~~~~~~

Each change answers a path of the 1.4 base's slow-corner report at 8.333 ns (slack there, and
on the same layout at 7.142 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Change
     - Path that asks for it
     - Slack at 8.333 / 7.142 ns
   * - ``score = score_base - score_penalty`` registered in a fourth score stage, so the row adds one addend in its loop
     - matcher score registers to the rows' recursion registers ``u_row.total`` and ``latest`` (289 endpoints)
     - +0.680 / -0.511
   * - IMU inputs registered at the pins (``imu_taken``, ``imu_beat``)
     - ``imu_valid`` (4.2 ns) into ``u_roll_kalman.y``
     - +1.26 / +0.07
   * - 28 registered reset copies, ready outputs from their own copies
     - ``u_core_reset.stage2`` to about 11,000 reset pins and ``cam*_tready``
     - recovery misses on 8 pins at 7.142
   * - ``pts_tdata`` clocked through one clock gate whose enable is the load condition
     - ``pts_tready`` (4.5 ns) to the enables of ``pts_tdata[55..63]``
     - +0.974 / -0.217

No register is put inside the matcher's add-compare-select loop. One there would double the
cycles per anti-diagonal (19 to 34 per pass at N = 8), and latency would rise from 90 to about
120 cycles. The subtraction moves one diagonal earlier instead, into the score unit, so each
pass takes one cycle more. The IMU's pin stage keeps the handshake exact: a sample is taken in
the cycle in which ``imu_valid`` and ``imu_ready`` are both high, and ``imu_ready`` falls on
that edge. The roll filter works on the sample one cycle later, and it is off the latency
path. The rotation and the triangulation divider (+0.72 and +0.78 ns at 8.333 ns) take no
stage. Synthesis for 7.142 ns met them with the rest, and the grade's routed layout has no
failing path there.

The patch adds 181 registers (13,128 in all): 26 in each of the four score units, 49 in the
IMU pin stage and the 28 reset copies. Every unit and both camera ready outputs leave reset one
``clk`` cycle later than in the released levels (doc/interface.rst, section Resets).

Power
~~~~~

The grade's power goal is the shipping revision's: at most 29.0 mW at the sustained
workload, on the typical corner. Release 1.6 took 33.16 mW, of which 19.80 mW was
sequential, because about 2,850 flops were clocked every cycle while they held their value
through most of a line. A clocked flop costs about 6 uW at the workload and one behind a
closed gate a few tenths of a uW, so each bank that loads only now and then is clocked
through a gate (``eco/grade_140_power.patch``, applied after ``eco/grade_140.patch``). The
gate is ``cgp_clock_gate``, the latch-based ``sg13g2_slgcp_1``, whose test enable
``scan_en`` opens it in shift. Its enable is exactly the bank's load condition, so the bank
loads on the same cycles as before, and the multiplexer that held the value goes away.

Registers that load with every pixel stay on the free clock: the ridge filters' sums and
windows, the peak detectors' lookahead, response history and left search, and the line
receivers. At the workload a camera sends a pixel pair in 31% of cycles.

.. list-table:: Gated banks of the grade (share of clock cycles in which the gate is open, at the workload, from sign-off's activity on the final netlist of run 46)
   :header-rows: 1
   :widths: 20 34 28 8 10

   * - Unit
     - Bank
     - Enable
     - Flops
     - Open
   * - out queue
     - ``mem_write_data``
     - ``store``
     - 64
     - 0.005%
   * - out queue
     - ``capture_data``
     - ``read_returning``
     - 64
     - 0.005%
   * - out queue
     - ``spare_data``
     - ``push`` with a word held
     - 64
     - 0.015%
   * - each history
     - ``mem_address``, ``mem_write_data``, ``mem_write_mask``
     - ``writing`` or ``table_issue``
     - 73
     - 0.079%
   * - each history
     - ``read_capture``
     - ``table_read[2]``
     - 32
     - 0.004%
   * - each history
     - ``tab_read_data``
     - ``table_read[3]``
     - 32
     - 0.004%
   * - registers
     - ``access_word``, ``access_write``, ``access_data``
     - ``start``
     - 47
     - 2.5%
   * - registers
     - ``core_read_data``
     - a decode or a table's answer
     - 32
     - 5.0%
   * - APB bridge (``pclk``)
     - ``core_address``, ``core_write``, ``core_write_data``
     - ``launch``
     - 49
     - 7.0%
   * - APB bridge (``pclk``)
     - ``prdata``
     - APB reset, ``pready`` or ``answer``
     - 32
     - 14.1%
   * - APB bridge
     - ``response_data``, ``response_error``
     - ``core_done`` of a transfer not dropped
     - 33
     - 2.5%
   * - each peak detector
     - stage a data and the width registers ``*_a``
     - a crest passes the peak test
     - 104
     - 0.085%
   * - each peak detector
     - stage b data and ``width_b``
     - ``peak_a``
     - 83
     - 0.085%
   * - each peak detector
     - stage c data
     - ``peak_b``
     - 40
     - 0.085%
   * - each peak detector
     - threshold memory port
     - a pipeline read or ``table_issue``
     - 40
     - 4.1%
   * - each peak detector
     - ``read_capture``
     - a read tag in its second cycle
     - 16
     - 4.1%
   * - each peak detector
     - ``threshold_current``, ``threshold_next``
     - a threshold read returns, or a segment ends
     - 32
     - 7.7%
   * - each peak detector
     - ``tab_read_data``
     - a table read returns
     - 32
     - 0.3%

The enables come from registers with a reset, so none is unknown after reset, which the
four-state reset check tests on every gate. A gate's enable must meet the latch's setup at
the gate, which the tree places above its own sinks' leaf buffers and so clocks about one
leaf level earlier than its flops. No new gate is on the width paths: the width registers
take the peak test's result as their enable, and their data paths are unchanged.

With the gates, 11,756 of the 13,255 flops (88.7%) are behind a gate (``make g140-power-units``). The clock tree keeps
the Liberty fanout limit of 8, so its cost follows the count of sinks on the free clock. The
1,499 ungated flops and the 63 gates need at least 196 leaf buffers. In run 46 the tree
builder, which clusters sinks within 100 um, uses 310 (248 of them ``sg13g2_buf_4``), which take 2.75 mW, and
their trunk of 119 buffers of sizes 1 to 16 takes 2.79 mW. The 2,088 buffers below the gates
take 0.95 mW, and the capture delay's 49 chains, now below the out queue's and the histories'
capture gates, take 0.06 mW. Sign-off's power check gives 22.51 mW for the layout of run 54, the
grade laid out again with the mended pair selector: clock 6.77 mW, sequential 12.08, combinational
2.92 and the SRAMs 0.74. They are estimates at the typical corner, with the SRAMs on their Liberty
models.
