Runs
====

One row per layout run, newest last. Setup figures are at the slow corner and hold figures at the fast
corner. Where a sign-off run judged the layout its figures are given, otherwise the flow's own after its
last repair (placement or global-route wires). Overflow is the global router's count of tracks over the
derated capacity, and router DRC the detailed router's count of violations at its end. Area is the
flow's design area with the seven SRAMs (675,748 um2). Every run used ``NUM_CORES=8`` except the first and runs 51 to 54 (six to eight).

===  ======================  ===============  ========  =======  ========= =========  ======  ==============  ============================
Run  State                   Stage reached    WNS (ns)  TNS      Hold (ns) Overflow   DRC     Area (um2)      Record
===  ======================  ===============  ========  =======  ========= =========  ======  ==============  ============================
1    61ffdc8                 placement        +0.361    0        +0.022    not run    —       2,107,785       ``04_first_placement.rst``
2    f8b9b2a, tree 100 um    clock tree       +0.528    0        met       not run    —       2,143,360       ``06_clock_tree_depth.rst``
3    f8b9b2a, no distance    global route     +0.623    0        met       69,418     —       2,145,819       ``07_core_grid_via_walls.rst``
4    f8b9b2a, no M5 straps   GDS              +0.595    0        +0.025    2          0       2,145,835       ``08_scan_input_buffers.rst``
5    f8b9b2a, scan buffers   GDS              +0.681    0        met       2          0       2,146,724       stopped sign-off, see below
6    c7f5280, skew bound     GDS              +0.636    0        +0.076    1          0       2,151,550       ``09_first_signoff.rst``
7    f624a00, clean clone    GDS              +0.636    0        +0.076    1          0       2,151,550       ``10_clean_signoff.rst``
8    8222beb, wear revision  GDS              +0.508    0        +0.023    4          0       2,354,083       ``11_wear_signoff.rst``
9    1ffe61c, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``12_release.rst``
10   1ffe61c, wear release   GDS              +0.508    0        +0.023    4          0       2,354,083       ``12_release.rst``
11   75d4ec8, wear pass 3    GDS              +0.516    0        +0.074    5          0       2,343,298       ``13_release_1_1.rst``
12   e5280a8, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``13_release_1_1.rst``
13   e5280a8, wear release   GDS              +0.516    0        +0.074    5          0       2,343,298       ``13_release_1_1.rst``
14   f223548, wear pass 4    GDS              +0.537    0        +0.079    2          0       2,218,841       ``14_matcher_fold.rst``
15   fe36fa2, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``15_release_1_2.rst``
16   fe36fa2, wear release   GDS              +0.537    0        +0.079    2          0       2,218,841       ``15_release_1_2.rst``
17   9b8e4d0, wear spares    GDS              +0.599    0        +0.087    3          0       2,260,494       ``16_spare_cells.rst``
18   9b8e4d0, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``17_release_1_3.rst``
19   9b8e4d0, wear release   GDS              +0.599    0        +0.087    3          0       2,260,494       ``17_release_1_3.rst``
20   b94f8a7, change 1       GDS              +0.599    0        +0.087    not shown  0       2,260,494       ``18_wear_change_1.rst``
21   14e4540, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``19_release_1_4.rst``
22   14e4540, wear release   GDS              +0.599    0        +0.087    3          0       2,260,494       ``19_release_1_4.rst``
23   14e4540, change 1 rel.  GDS              +0.599    0        +0.087    not shown  0       2,260,494       ``19_release_1_4.rst``
24   grade, change 1 RTL     routed           -0.023    -0.023   met       —          —       not kept        ``20_grade_140.rst``
25   grade, grade RTL        routed           -0.033    -0.033   +0.085    —          —       not kept        ``20_grade_140.rst``
26   grade, reset tree       GDS              +0.117    0        +0.085    8          0       2,319,653       ``20_grade_140.rst``
27   6aa7a33, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``21_release_1_5.rst``
28   6aa7a33, wear release   GDS              +0.599    0        +0.087    3          0       2,260,494       ``21_release_1_5.rst``
29   6aa7a33, change 1 rel.  GDS              +0.599    0        +0.087    not shown  0       2,260,494       ``21_release_1_5.rst``
30   6aa7a33, grade release  GDS              +0.117    0        +0.085    8          0       2,319,653       ``21_release_1_5.rst``
31   grade, spares in count  routed           +0.190    0        +0.100    7          0       2,320,480       ``22_grade_area.rst``
32   grade, shared ties      placement        -0.208    -49.4    +0.020    not run    --      not kept        ``22_grade_area.rst``
33   grade, scan_en budget   routed           +0.199    0        +0.100    2          0       2,287,320       ``22_grade_area.rst``
34   grade, slack returned   routed           +0.210    0        +0.101    3          0       2,281,580       ``22_grade_area.rst``
35   grade, clock clusters   routed           +0.143    0        not kept  3          0       not kept        ``22_grade_area.rst``
36   grade, all three        routed           +0.198    0        +0.100    2          0       2,272,290       ``22_grade_area.rst``
37   5c838f0, grade          GDS              +0.030    0        +0.073    2          0       2,272,812       ``22_grade_area.rst``
38   9804255, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``23_release_1_6.rst``
39   9804255, wear release   GDS              +0.599    0        +0.087    3          0       2,260,494       ``23_release_1_6.rst``
40   9804255, change 1 rel.  GDS              +0.599    0        +0.087    not shown  0       2,260,494       ``23_release_1_6.rst``
41   9804255, grade release  GDS              +0.030    0        +0.073    2          0       2,272,812       ``23_release_1_6.rst``
42   grade, clock gates      routed           +0.166    0        +0.100    22         0       2,261,149       ``25_grade_power.rst``
43   gates, cap. scale 1.12  global route     -0.082    -0.7     +0.100    not kept   --      not kept        ``25_grade_power.rst``
44   gates, margin 0.17      GDS              +0.119    0        +0.086    2          0       2,262,905       ``25_grade_power.rst``
45   run 42 again            GDS              +0.045    0        +0.096    22         0       2,261,149       ``25_grade_power.rst``
46   grade, SRAM clock lead  GDS              +0.114    0        +0.085    3          0       2,265,435       ``25_grade_power.rst``
47   1f5b9ba, base release   GDS              +0.636    0        +0.076    1          0       2,151,550       ``26_release_1_7.rst``
48   1f5b9ba, wear release   GDS              +0.599    0        +0.087    3          0       2,260,494       ``26_release_1_7.rst``
49   1f5b9ba, change 1 rel.  GDS              +0.599    0        +0.087    not shown  0       2,260,494       ``26_release_1_7.rst``
50   1f5b9ba, grade release  GDS              +0.114    0        +0.085    3          0       2,265,435       ``26_release_1_7.rst``
51   e6328cd, base           GDS              +0.790    0        +0.046    8          0       2,141,762       ``27_pair_selection.rst``
52   e6328cd, wear           GDS              +0.426    0        +0.094    4          0       2,250,444       ``27_pair_selection.rst``
53   39a7237, change 1       GDS              +0.426    0        +0.094    not shown  0       2,250,444       ``27_pair_selection.rst``
54   e6328cd, grade          GDS              +0.081    0        +0.091    2          0       2,251,506       ``27_pair_selection.rst``
55   dcbc06e, base release   GDS              +0.790    0        +0.046    8          0       2,141,762       ``28_release_1_8.rst``
56   dcbc06e, wear release   GDS              +0.426    0        +0.094    4          0       2,250,444       ``28_release_1_8.rst``
57   dcbc06e, change 1 rel.  GDS              +0.426    0        +0.094    not shown  0       2,250,444       ``28_release_1_8.rst``
58   dcbc06e, grade release  GDS              +0.081    0        +0.091    2          0       2,251,506       ``28_release_1_8.rst``
===  ======================  ===============  ========  =======  ========= =========  ======  ==============  ============================

Run 1 is the placement of record 04 at ``NUM_CORES=4``. Runs 2 to 5 were made on the commit named with
the flow changes of records 06 to 08 in the working tree, and with the RTL's two array-read fixes, which
were committed later as 9b5f2b9. "met" means the flow's hold repair ended with every endpoint at its
0.1 ns margin. Run 3 stopped at global route, and its WNS is the flow's before that stage. Run 4's
figures are from the sign-off timing checks (``--only slack,electrical,clocks,sdc,constrained,exceptions``).
A whole sign-off run on run 5 was stopped after 13 minutes, because its inputs were rebuilt under it when
the skew bound was added. Run 6 is the same layout as the trial ``skew150`` of record 06, rebuilt from
the committed RTL. Run 7 is one ``make signoff`` from a fresh clone with an empty build folder; its
figures equal run 6's. Run 8 is the wear revision, laid out in run 7's frame, with the figures of its
whole sign-off run. Runs 9 and 10 are the release: one ``make signoff SIGNOFF_FLAGS=--release`` from
a fresh clone, which rebuilt both revisions with the figures of runs 7 and 8.
Run 11 is the wear revision after the third area pass, with the hold margin of 0.15 ns, judged by a
whole sign-off run with ``--record`` that renewed the wear rows of runs/signoff.csv. That run failed
only ``crossings``, because scan chain 7 now ends on ``prdata[31]``. The entry was mended and the check
passed alone. Runs 12 and 13 are release 1.1: one ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of ``e5280a8``, whose base equals runs 7 and 9 and whose wear revision equals run 11.
Run 14 is the wear revision after the fourth area pass (two matcher rows share each score unit, and
hold repair with the base's margin and 0.1 ns more on the SRAM inputs), judged by a whole sign-off run
with ``--record`` that renewed the wear rows of runs/signoff.csv. It failed only ``crossings``, because
scan chain 7 now ends on ``prdata[24]``. The entry was mended and the check passed alone.
Runs 15 and 16 are release 1.2: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
``fe36fa2``, whose base equals runs 7, 9 and 12 and whose wear revision equals run 14.
Run 17 is the wear revision with its 194 spare groups and the hold repair on the routed layout
against sign-off's parasitics (flow variant ``wear_eco``), judged by a whole sign-off run with
``--record`` that renewed the wear rows of runs/signoff.csv. Its overflow and router DRC are
those of the routed layout before that repair, whose own detailed route left no violation.
Runs 18 and 19 are release 1.3: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
``9b8e4d0``, whose base equals runs 7, 9, 12 and 15 and whose wear revision equals run 17.
Run 20 is change 1 of the wear revision, made in the metal and via layers of run 17's final database
from its spare cells (flow variant ``wear_eco1``), judged by a whole sign-off run with ``--record`` that
wrote the level's rows of runs/signoff.csv. Its stage routes the touched nets in an incremental global
route, which prints no overflow table, and its detailed route ended with no violation. Runs 21 to 23 are
release 1.4: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of ``14e4540``.
Runs 24 to 26 are the 140 MHz grade at 7.142 ns, judged by sign-off on the routed layout before the hold
repair (runs 24 and 25) or in full on the final layout (run 26), whose hold is given. Runs 24 and 25 were
overwritten before their router figures were read. Runs 27 to 30 are release 1.5: one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of ``6aa7a33``. Runs 31 to 36 are area trials of the grade, judged by the
floorplan check and by the flow's own timing at global route (run 32 at placement, where its
placed setup figure is before the capture delay). Run 37 is run 36's configuration from a clean
grade folder, hold-repaired on its routed layout and judged by a whole sign-off run with
``--record`` that renewed the grade's rows of runs/signoff.csv. Runs 38 to 41 are release 1.6: one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of ``9804255``.
Runs 42 to 45 put the grade's banks behind clock gates. Run 42 was judged by the sign-off power check
alone and by the flow's own timing; its folder was rebuilt under another setting, and run 45 is the same
configuration again, with DEFs equal to run 42's, timed by sign-off. Run 43 was stopped after global
route, where its figures are the flow's with the capacitance scale of 1.12. Run 44 is judged by a whole
sign-off run and the own checks. Run 46 adds the SRAM clock lead and is judged by the sign-off power,
slack and IR checks with ``--record``, which renewed the grade's rows of runs/signoff.csv, and by the
own clock tree, scan shift and SRAM path checks.
Runs 47 to 50 are release 1.7: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
``1f5b9ba``, whose final DEFs equal runs 38 to 40 and run 46.
Runs 51 to 54 lay out the four levels once each with the mended pair selector (commit ``e6328cd``),
with six to eight cores (the results do not depend on the count) and the flow's settings unchanged; change 1's run uses the plan of
``39a7237``. Each is judged by a whole sign-off run and the own checks; the wear revision's and change
1's sign-off runs were repeated after the machine's memory limit killed the first ones.
Runs 55 to 58 are release 1.8: one ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of
``dcbc06e``, whose final DEFs equal runs 51 to 54.
