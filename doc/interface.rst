Pantin-CGP interface
====================

Pantin-CGP has one core clock (``clk``, 120 MHz), one APB clock (``pclk``, 50 MHz,
asynchronous to ``clk``) and two asynchronous active-low resets. Every output is driven
from a flop with only buffers after it. This document gives what is seen at the ports
and registers. The processing that produces the point words is defined in the
specification (doc/specification.rst), to which the reference model (model/) is
bit-true.

Ports
-----

=================== ====== ===== ======= ==================================================
Port                Dir    Width Clock   Function
=================== ====== ===== ======= ==================================================
``clk``             in     1             core clock
``rst_n``           in     1     async   core reset, active low
``cam0_tdata``      in     32    clk     camera 0 beat: pixel 2k in [9:0], pixel 2k+1 in [25:16]
``cam0_tvalid``     in     1     clk     camera 0 beat valid
``cam0_tready``     out    1     clk     camera 0 ready, low only while the core is in reset
``cam0_tuser``      in     1     clk     start of line, on the first beat of a line
``cam0_tlast``      in     1     clk     end of line, on the last beat of a line
``cam1_*``          \      \     clk     camera 1, as camera 0
``pts_tdata``       out    64    clk     point word
``pts_tvalid``      out    1     clk     point word valid
``pts_tready``      in     1     clk     point word accepted by the DMA
``pts_tlast``       out    1     clk     last word of a line (equal to ``pts_tdata[63]``)
``imu_data``        in     48    clk     gyro roll rate [47:32], lateral acceleration [31:16], vertical acceleration [15:0], each signed
``imu_valid``       in     1     clk     IMU sample valid
``imu_ready``       out    1     clk     IMU sample accepted when both are high
``pclk``            in     1             APB clock
``presetn``         in     1     async   APB reset, active low
``paddr``           in     16    pclk    byte address; bits 1:0 are ignored
``psel``            in     1     pclk    APB select
``penable``         in     1     pclk    APB enable
``pwrite``          in     1     pclk    APB write
``pwdata``          in     32    pclk    APB write data
``prdata``          out    32    pclk    APB read data
``pready``          out    1     pclk    APB ready
``pslverr``         out    1     pclk    APB error response
``test_mode``       in     1             0 in functional mode, 1 in scan shift
``scan_en``         in     1             scan enable, 0 in functional mode
``scan_in``         in     8     clk     scan chain inputs
``scan_out``        out    8     clk     scan chain outputs
=================== ====== ===== ======= ==================================================

Both AXI4-Stream ports follow the AXI4-Stream rules: a transfer takes place in a cycle in
which ``tvalid`` and ``tready`` are both high, and a valid word is held unchanged until it
is taken. ``tdata`` bits 15:10 and 31:26 of the camera beats are not read.

Camera lines
------------

A line is 2,048 beats (4,096 pixels). Its first beat carries ``tuser`` and its last beat
carries ``tlast``. The receivers accept a beat in every cycle in which the core is out of
reset. A line is well-framed when it starts with ``tuser``, has no ``tuser`` after its
first beat and ends with ``tlast`` on beat 2,047. Beats before the first ``tuser`` are
discarded. A malformed line is counted in the camera's framing error counter and produces
no candidate list. In detail:

================================================================ =============================================
Event                                                            Outcome
================================================================ =============================================
``tuser`` on a beat                                              the beat is beat 0 of a new line; a line in progress is malformed
``tlast`` on beat 2,047                                          the line is well-framed and ends
``tlast`` on any other beat                                      the line is malformed and ends; beats up to the next ``tuser`` are discarded
beat 2,047 without ``tlast``                                     the line is malformed and ends; beats up to the next ``tuser`` are discarded
beat without ``tuser`` outside a line, with or without ``tlast`` discarded, not counted
================================================================ =============================================

Each camera numbers its well-framed lines from 0 after a core reset, modulo 4,096. The
start-of-line time of a line is the cycle in which its beat 0 is accepted. Lines are
compared by these times in whole cycles, whatever the pause between them.

Point stream
------------

Each matched pair of wire candidates leaves as one 64-bit word. A line pair with no
matched pair leaves one marker word. The last word of each line pair has bit 63 and
``pts_tlast`` set.

=========== ===== ===========================================================================
Bits        Name  Content
=========== ===== ===========================================================================
15:0        h     height above the camera plane, unsigned, 0.1 mm units, saturating at 65,535
31:16       y     stagger, signed, 0.1 mm units, saturating at -32,768 and 32,767
34:32       trk   track number (0 when bit 35 is set)
35          new   no track was within reach: the match was scored against the layer's start disparity
47:36       line  camera 0's line number of the pair
57:48       wear  base: 0. Wear revision: width of the wire at half amplitude, averaged over the two views, unsigned, 0.1 mm units, saturating at 1,023; 0 when q is 0 or neither view has a width
58          worn  base: 0. Wear revision: 1 when wear is above WEAR_LIMIT. Wear revision, change 1: the same for a contact point, which the matcher's first pass made (the leading words of the line pair, whatever its track's layer), and 0 for a messenger point
62:59       q     match quality, 1 to 15; 0 for a marker word, a pair with invalid geometry, or a pair computed while ``CTRL.cal_update`` was set
63          last  last word of the line pair
=========== ===== ===========================================================================

A marker word has h, y, trk, q, wear and worn equal to 0, ``new`` set, its line number and
``last`` set. The wear fields are defined in doc/specification.rst, section Wear revision,
and change 1's rule in its section Change 1. The ID register reads the same in the wear
revision and in change 1, so the host software must know which of the two it drives.

Words of one line pair leave in this order: the contact-layer pairs from right to left
(decreasing camera 0 position), then the messenger-layer pairs from right to left. Line
pairs leave in the order in which they were admitted to the matcher.

Latency
~~~~~~~

The latency of a line pair is counted from the cycle in which the later of its two last
beats is accepted to the first cycle in which ``pts_tvalid`` is high with its first word.
With full candidate lists on both cameras, an empty queue and ``pts_tready`` high, it is
at most 112 cycles (the specification's limit). The testbench reports the largest value as
``FIGURE latency_cycles``.

IMU link
--------

A sample is taken in a cycle in which ``imu_valid`` and ``imu_ready`` are both high.
``imu_ready`` then falls for the processing of the sample, at most 200 cycles, and rises
again in the cycle after the roll filter has replaced its sine and cosine pair. A point
is rotated by the pair in effect in the cycle in which it enters the rotation stage.
While the core is in reset ``imu_ready`` is low.

APB
---

The bridge is an APB3 slave. ``pclk`` may run at any frequency up to 50 MHz, and may stop
between transfers while ``presetn`` is high. Every transfer is carried into the core domain
by a request toggle and answered by an acknowledge toggle, so ``pready`` is low for a few
``pclk`` cycles of every access phase. A transfer made while either domain is in reset has
no effect. It is answered with ``pslverr`` high, ``pready`` high and ``prdata`` 0 in its
first access cycle, except a transfer whose setup phase ends at the third ``pclk`` edge
after ``presetn`` rises, which is answered so after one wait state. An access to an
unmapped address is answered with ``pslverr`` high and has no effect. A write to a
read-only register or field is ignored without an error.

Resets
------

Both resets are synchronized in assertion as well as release, so ``clk`` must run for at
least three cycles while ``rst_n`` is low, and ``pclk`` while ``presetn`` is low. No
register or macro enable then changes inside a setup or hold window when a reset pin
falls, and a table write is either made with its own row and data or not made.

=================================== ==============================================================
Event                               Outcome
=================================== ==============================================================
``rst_n`` low                       from the third ``clk`` edge after ``rst_n`` falls, every core register, counter, list, track, queue word and the roll filter state is cleared, and configuration registers return to their reset values. Until then the core runs on, and whatever it accepted is lost to the reset. ``cam0_tready``, ``cam1_tready``, ``imu_ready`` and ``pts_tvalid`` fall just after the second ``clk`` edge after ``rst_n`` falls, so they are low at the third
``rst_n`` rises                     the camera ready outputs rise just after the second ``clk`` edge after ``rst_n`` rises, so a beat offered then is accepted at the next edge. ``imu_ready`` rises one ``clk`` cycle after the camera ready outputs. Beats before the next ``tuser`` are discarded
``rst_n`` rises, 140 MHz grade      as above, but the camera ready outputs rise just after the third ``clk`` edge, because each unit's reset passes a registered copy
``presetn`` low                     from the third ``pclk`` edge after ``presetn`` falls, the APB side is cleared; the core keeps running with its configuration; a core response to a transfer that the reset cut short is dropped
either reset low                    the bridge's request and acknowledge toggles on both sides are cleared, so no transfer is replayed or lost; every transfer is answered with ``pslverr`` until both sides are out of reset
either reset                        table contents (calibration, threshold, history) are kept
``rst_n`` during a table write      the write is made with its own address and data if its macro takes it at or before the second ``clk`` edge after ``rst_n`` falls, and is not made otherwise. No other word of any table changes. The access ends as given under Requests that meet
``rst_n`` in a write, 140 MHz grade as above, at the same edge, because the reset copies fall at once with the synchronized reset
=================================== ==============================================================

Register map
------------

Addresses are byte addresses on ``paddr``. Registers are 32 bits. Fields not listed read 0.
Reset values are 0 unless stated.

=========== ============= ====== ========================================================================
Address     Name          Access Fields
=========== ============= ====== ========================================================================
0x0000      ID            RO     0x4347_5001
0x0004      CTRL          RW     [0] hist_freeze, [1] cal_update, [2] track_clear (write 1, reads 0)
0x0008      COMMIT        RW1S   [0] filter set pending, [1] matcher set pending, [2] wear set pending (wear revision; reads 0 in the base)
0x0010      COEF01        RW     [11:0] c0, [27:16] c1 (signed)
0x0014      COEF23        RW     [11:0] c2, [27:16] c3 (signed)
0x0018      MATCH_W       RW     [11:0] bonus (unsigned), [23:16] amplitude weight, [31:24] disparity weight
0x001C      MATCH_OCC     RW     [9:0] occlusion cost
0x0020      LAYER0        RW     [15:0] contact start disparity (signed, 1/16 pixel), [27:16] contact reach (1/16 pixel)
0x0024      LAYER1        RW     [15:0] messenger start disparity (signed, 1/16 pixel), [27:16] messenger reach (1/16 pixel)
0x0028      BASELINE      RW     [15:0] camera baseline B (0.1 mm)
0x002C      TRACK_CFG     RW     [15:0] layer boundary height (0.1 mm), [19:16] miss limit
0x0030      KF_GAIN0      RW     [15:0] K0 roll gain, [31:16] K1 rate gain (unsigned, 2^-16 units)
0x0034      KF_GAIN1      RW     [15:0] K2 bias gain, [31:16] gyro scale G
0x0038      WEAR_LIMIT    RW     wear revision only: [9:0] wear limit (0.1 mm), reset 0x3FF; unmapped in the base
0x0040      FRAME_ERR0    RO     [15:0] camera 0 malformed lines, saturating
0x0044      FRAME_ERR1    RO     [15:0] camera 1 malformed lines, saturating
0x0048      UNPAIRED0     RO     [15:0] camera 0 lists dropped without a partner, saturating
0x004C      UNPAIRED1     RO     [15:0] camera 1 lists dropped without a partner, saturating
0x0050      QUEUE_DROP    RO     [15:0] line pairs dropped for lack of queue room, saturating
0x0054      LINES         RO     [15:0] line pairs admitted to the matcher, wrapping
0x0058      HIST_PTR0     RO     [8:0] next history address of camera 0
0x005C      HIST_PTR1     RO     [8:0] next history address of camera 1
0x0060      ROLL          RO     [23:0] roll estimate (signed, 2^-24 turn)
0x0064      RATE          RO     [23:0] roll rate estimate (signed, 2^-24 turn per sample)
0x0068      BIAS          RO     [23:0] gyro bias estimate (signed, 2^-24 turn per sample)
0x006C      SINCOS        RO     [15:0] cosine, [31:16] sine (signed, 2^-14 units); resets to cosine 16,384, sine 0
0x0080+8t   TRACK_POS t   RO     [15:0] predicted camera 0 position, [31:16] predicted disparity (1/16 pixel), track t = 0 to 7
0x0084+8t   TRACK_STAT t  RO     [0] valid, [1] layer (1 = messenger), [7:4] lines missed
0x2000      CAL0          RW     1,024 words; word w is bits 31:0 (w even) or 63:32 (w odd) of calibration row w/2 of camera 0
0x3000      CAL1          RW     as CAL0, camera 1
0x4000      THR0          RW     256 words; [15:0] threshold of segment w of camera 0 (signed)
0x4400      THR1          RW     as THR0, camera 1
0x5000      HIST0         RW     512 words; history ring of camera 0
0x5800      HIST1         RW     512 words; history ring of camera 1
=========== ============= ====== ========================================================================

Every other address is unmapped.

Shadowed sets
~~~~~~~~~~~~~

COEF01 and COEF23 form the filter set, and MATCH_W, MATCH_OCC, LAYER0 and LAYER1 the
matcher set. In the wear revision WEAR_LIMIT forms the wear set. Writes go to shadow registers, which read back. Writing 1 to a COMMIT bit
marks the set pending. Each camera's ridge filter copies a pending filter set at the first
beat of its next well-started line (a beat with ``tuser``), and COMMIT[0] reads 1 until
both cameras have copied it. The matcher copies a pending matcher set when it admits its
next line pair, and COMMIT[1] then clears. The rotation stage copies a pending wear set when
the first word of a line pair enters it, and COMMIT[2] then clears, so every word of a line
pair is compared with one limit. A set that is not pending is never copied, so
a line is never processed with a mixed set. The host must not write a set while its
COMMIT bit reads 1. The core reset returns the shadows and the copies in use to their reset values.

BASELINE, TRACK_CFG, KF_GAIN0 and KF_GAIN1 are not shadowed. A write to one of them takes
effect at once, and a line pair or an IMU sample in processing may use either value, point
by point (step by step for the gains).

Tables
~~~~~~

Table contents have no reset value. The calibration, threshold and history tables are
single-port memories shared between the pipeline and the APB.

=============== ======================================= ====================================================
Table           Pipeline use                            Outcome when both meet
=============== ======================================= ====================================================
CAL0, CAL1      triangulation reads                     the triangulation read goes first; the APB access waits for a free cycle
THR0, THR1      peak detector reads, one per 16 pixels  the peak detector read goes first; the APB access waits
HIST0, HIST1    history writes at each line end         the history write goes first; the APB access waits
=============== ======================================= ====================================================

An APB read of a table returns the word as it was after every earlier write. A table
write takes effect before the response. A table write cut by a core reset ends with
``pslverr`` and leaves its word with either the old or the written value, because the edge
that decides it (doc/specification.rst, section Memories) lies behind the bridge's
synchronizers. The host therefore writes the word again after the reset. Every other table
word keeps its content through either reset. While ``CTRL.cal_update`` is set, every point
that the triangulation computes carries quality 0 and does not update the track table.

History ring
~~~~~~~~~~~~

At the end of each well-framed line the camera's history ring receives one record: a
header word ([31:20] line number, [4:0] candidate count, other bits 0) and one word per
candidate in position order ([31:16] amplitude, [15:0] position). Words are written at
HIST_PTR, which then advances modulo 512. While ``CTRL.hist_freeze`` is set no record is started; a
record in progress is completed. Clearing the bit lets the next record start.

Tracks
~~~~~~

Writing 1 to ``CTRL.track_clear`` invalidates every track. A track update from the
triangulation in the same cycle is lost. Track updates otherwise need no host action.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== =======================================================
Case                                            Outcome
=============================================== =======================================================
queue write and queue read in one cycle         both take place; a word written into an empty queue can leave in the next cycle
line pair ready with too little queue room      the whole pair is dropped and counted in QUEUE_DROP (see the specification)
two candidate lists pending on one camera       the older is dropped as unpaired when a third arrives
pending filter set and a start of line          the set is used for the whole line that starts
APB write to a shadow and the set's copy        the copy takes the shadow as it was before the write
track clear and track update                    the clear wins
COMMIT[2] write and a line pair's first word    wear revision: the line pair uses the copy it had; the new set is copied at the next line pair's first word
``rst_n`` with an APB access in flight          the access ends with ``pslverr`` and is not replayed after the reset. An access that the core finished before its reset took effect can still end with OKAY, up to the fourth ``pclk`` edge after ``rst_n`` falls at the rated clocks. A write so answered was made, and a register write is then cleared by the reset
``presetn`` with an APB access in flight        the core completes or drops the access; its response is discarded
first cycle after either reset                  an APB transfer started then is answered with ``pslverr`` until both sides are out of reset, and is carried normally afterwards
=============================================== =======================================================
