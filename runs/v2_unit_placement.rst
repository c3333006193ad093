.. ==========================================================================
.. v2_unit_placement.rst : where each unit sits in the signed-off layout
.. ==========================================================================

==============================================
V2: unit placement in the signed-off layout
==============================================

1 Run
=====

Run V2 measured where the placer put the cells of each unit. It read the
final DEF of the signed-off layout at commit 2823607 (DEF md5
``d3517065e2df8521e2c53fbe2578a897``) with the cell LEF and the three SRAM
LEFs, and ran no placement or routing. ``scripts/unit_placement.py`` wrote
every table in this record and the picture in figure 1, in 7 s.

The specification (section 9, Floorplan) says that each stream slice holds
its stream's two lanes, transform registers and butterflies between its two
delay lines, and that the centre holds the sequencer, the map and the
register file. The flow places only the macros and the pins. No region,
guide or check places the logic, so this run is the first measure of that
statement.

2 Columns
=========

The column edges are taken from the macros in the DEF. The centre column is
the routing buffer with its 40 um keep-out on each side. Slice 1 starts at
the west edge of its analysis line, slice 2 ends at the east edge of its
analysis line, and slices 0 and 3 end at the core edges. The script checks
that every line macro lies inside its own slice and the coefficient memory
inside the centre column. The columns are the following.

=======  =========  =========  ========  ==========================================
Column   From um    To um      Width um  Macros
=======  =========  =========  ========  ==========================================
slice 0  10.08      673.92     663.84    analysis and synthesis line 0, west side
slice 1  673.92     1337.60    663.68    analysis and synthesis line 1, west side
centre   1337.60    2120.43    782.83    coefficient memory, routing buffer
slice 2  2120.43    2784.00    663.57    analysis and synthesis line 2, east side
slice 3  2784.00    3447.84    663.84    analysis and synthesis line 3, east side
=======  =========  =========  ========  ==========================================

3 Attribution of cells
======================

Registers, clock gates and the tie cells of the hierarchy carry their
unit's name. The combinational cells of the flat synthesis (``_NNN_``) and
the buffers of repair (``rebufferN``, ``holdN``, ``fanoutN`` and so on) do
not, and they are given a unit by connectivity. Every unnamed cell is given
the unit of the named cells that its fan-out cone reaches first, counted in
cell stages over signal nets, with scan pins and clock nets left out. Where
the named cells at that depth belong to several units, the unit with the
most of them is taken. A cell whose fan-out reaches no named cell, or splits
evenly between units, takes the unit that its fan-in cone reaches first by
the same rule, with tie cells left out. A cell that finds no single unit
either way is counted as unattributed. The scan pins are left out because
the chains are stitched by location, which would make the rule follow the
placement that it measures. The components of the final DEF fall into the
classes below.

=========================================================  ======  ==============================
Cells                                                      Count   Treatment
=========================================================  ======  ==============================
Filler                                                     97496   excluded
Tap                                                        0       excluded
Clock tree buffers and inverters                           2101    excluded
Macros                                                     10      drawn as outlines, not counted
Named by hierarchy                                         14132   counted in their unit
Unnamed, by fan-out cone                                   33698   counted in their unit
Unnamed, by fan-in cone                                    401     counted in their unit
Unnamed, fan-out split evenly, by fan-in cone              429     counted in their unit
Unnamed, split evenly both ways                            16      unattributed
Unnamed, buffers of the ``scan_en`` and ``scan_in`` ports  2417    unattributed
Unnamed, no named cell in either cone                      1       unattributed
Components in the DEF                                      150701
=========================================================  ======  ==============================

The 2,417 unattributed buffers are the ``scan_en`` tree and the
``scan_in`` port buffers, whose only sinks are scan pins. The kit has no
tap cell, and the clock tree cells are the buffers and inverters that drive
a clock net.

4 Units
=======

The table below gives each unit. Its home is its stream's slice, or the
centre column for the centre units. The APB slave and the core reset are
not placed by the specification and are counted against the centre with
the register file. The routing stage is given whole and as its map
(``g_entry``, 768 flops and 64 clock gates) and the rest (routing-buffer
wrapper, lookup and sign correction). The box is that of the cells, the
centroid the mean of their centres, and a cell is inside a column when its
centre is. Named home is the share of the unit's named cells alone, which
does not rest on the attribution rule.

=====================  ==================================  =======  =====  =====  ============  ==========  ===========  ======  ============  ===============
Unit                   Instance                            Home     Cells  Named  Box x um      Box y um    Centroid um  Home %  Named home %  Most cells in
=====================  ==================================  =======  =====  =====  ============  ==========  ===========  ======  ============  ===============
Lanes 0, 1             u_mac_array.g_slice[0]              slice 0  3,844  432    297 to 1365   189 to 537  565, 341     74.0    69.4          slice 0 (74 %)
Analysis transform 0   u_analysis_bank.g_stream[0]         slice 0  2,397  893    489 to 2021   185 to 529  1448, 287    0.1     0.0           centre (57 %)
Synthesis transform 0  u_synthesis_bank.g_stream[0]        slice 0  2,289  899    21 to 1914    178 to 801  1112, 524    0.1     0.0           slice 1 (95 %)
Stream in 0            g_stream[0].u_stream_in             slice 0  354    117    10 to 626     174 to 873  536, 810     100.0   100.0         slice 0 (100 %)
Stream out 0           g_stream[0].u_stream_out            slice 0  849    346    360 to 697    11 to 457   534, 161     99.5    100.0         slice 0 (100 %)
Analysis line 0        u_analysis_bank.u_analysis_line0    slice 0  491    201    11 to 833     548 to 760  251, 704     98.8    99.0          slice 0 (99 %)
Synthesis line 0       u_synthesis_bank.u_synthesis_line0  slice 0  494    200    10 to 1162    121 to 397  417, 206     72.9    82.0          slice 0 (73 %)
Lanes 2, 3             u_mac_array.g_slice[1]              slice 1  3,836  435    25 to 2414    178 to 726  790, 601     63.6    66.0          slice 1 (64 %)
Analysis transform 1   u_analysis_bank.g_stream[1]         slice 1  2,375  894    944 to 1989   231 to 624  1638, 446    0.9     0.0           centre (99 %)
Synthesis transform 1  u_synthesis_bank.g_stream[1]        slice 1  2,303  900    28 to 1875    181 to 813  1412, 547    39.7    24.1          centre (60 %)
Stream in 1            g_stream[1].u_stream_in             slice 1  361    117    1131 to 1338  491 to 873  1227, 831    100.0   100.0         slice 1 (100 %)
Stream out 1           g_stream[1].u_stream_out            slice 1  864    348    616 to 1345   11 to 748   1225, 150    99.7    100.0         slice 1 (100 %)
Analysis line 1        u_analysis_bank.u_analysis_line1    slice 1  491    198    615 to 1170   669 to 813  898, 712     97.8    97.5          slice 1 (98 %)
Synthesis line 1       u_synthesis_bank.u_synthesis_line1  slice 1  520    202    629 to 1915   121 to 442  968, 217     98.8    99.5          slice 1 (99 %)
Lanes 4, 5             u_mac_array.g_slice[2]              slice 2  3,837  423    982 to 3221   446 to 726  2962, 611    11.4    14.9          slice 3 (88 %)
Analysis transform 2   u_analysis_bank.g_stream[2]         slice 2  2,309  898    11 to 2757    181 to 552  2353, 419    77.3    72.9          slice 2 (77 %)
Synthesis transform 2  u_synthesis_bank.g_stream[2]        slice 2  2,323  897    966 to 2737   465 to 820  2263, 634    55.0    44.6          slice 2 (55 %)
Stream in 2            g_stream[2].u_stream_in             slice 2  358    116    1191 to 2326  457 to 873  2232, 824    99.4    100.0         slice 2 (99 %)
Stream out 2           g_stream[2].u_stream_out            slice 2  860    352    1103 to 2987  11 to 711   2493, 260    98.5    100.0         slice 2 (98 %)
Analysis line 2        u_analysis_bank.u_analysis_line2    slice 2  489    198    1379 to 2841  684 to 801  2539, 713    98.4    97.0          slice 2 (98 %)
Synthesis line 2       u_synthesis_bank.u_synthesis_line2  slice 2  533    201    1400 to 2830  125 to 556  2575, 254    98.3    99.5          slice 2 (98 %)
Lanes 6, 7             u_mac_array.g_slice[3]              slice 3  3,837  425    1427 to 3445  181 to 627  3215, 411    98.5    100.0         slice 3 (98 %)
Analysis transform 3   u_analysis_bank.g_stream[3]         slice 3  2,332  901    14 to 3046    57 to 480   2450, 247    24.9    22.1          slice 2 (62 %)
Synthesis transform 3  u_synthesis_bank.g_stream[3]        slice 3  2,278  898    1044 to 3016  333 to 748  2551, 529    36.4    24.4          slice 2 (62 %)
Stream in 3            g_stream[3].u_stream_in             slice 3  366    115    2200 to 2990  450 to 873  2906, 808    99.5    100.0         slice 3 (99 %)
Stream out 3           g_stream[3].u_stream_out            slice 3  850    347    1963 to 3120  11 to 457   2963, 196    99.9    100.0         slice 3 (100 %)
Analysis line 3        u_analysis_bank.u_analysis_line3    slice 3  471    197    1093 to 3448  673 to 794  3194, 709    98.9    98.0          slice 3 (99 %)
Synthesis line 3       u_synthesis_bank.u_synthesis_line3  slice 3  550    194    24 to 3447    121 to 469  3142, 222    98.7    99.0          slice 3 (99 %)
Routing stage          u_routing_stage                     centre   2,831  1,283  29 to 2248    147 to 688  800, 408     33.2    28.8          slice 0 (63 %)
Routing stage, map     u_routing_stage.g_entry[*]          centre   1,194  832    29 to 526     265 to 688  219, 487     0.0     0.0           slice 0 (100 %)
Routing stage, rest    u_routing_stage                     centre   1,637  451    132 to 2248   147 to 612  1224, 350    57.4    82.0          centre (57 %)
Frame sequencer        u_frame_sequencer                   centre   1,049  222    267 to 2532   181 to 741  856, 482     7.6     0.0           slice 1 (76 %)
Register file          u_register_file                     centre   1,382  86     31 to 2926    253 to 771  266, 517     0.4     0.0           slice 0 (98 %)
APB slave              u_apb_slave                         centre   237    78     10 to 414     249 to 703  51, 498      0.0     0.0           slice 0 (100 %)
Coefficient memory     u_coefficients                      centre   278    114    203 to 2228   510 to 767  1332, 661    60.1    75.4          centre (60 %)
Core reset             u_core_reset                        centre   22     5      656 to 2804   401 to 869  1088, 542    31.8    0.0           slice 1 (45 %)
=====================  ==================================  =======  =====  =====  ============  ==========  ===========  ======  ============  ===============

.. figure:: v2_unit_placement.png
   :width: 100%

   Figure 1. Run V2: placed cells of the final DEF coloured by unit, with
   one shade per stream for the stream units. Macros are outlined and the
   column edges are drawn as vertical lines.

Only the cells that hang on a macro or on the pins keep to their slice.
Every stream-in, stream-out and line wrapper has 97% or more of its cells
at home, except synthesis line 0 (73%). The lane pairs of streams 0, 1 and
3 sit mostly at home (74%, 64% and 98%), but lanes 4 and 5 sit 88% in
slice 3. The eight transform units lie between slice 1 and slice 2.
Analysis transforms 0 and 1 have less than 1% of their cells at home and
sit in the centre, synthesis transform 0 sits 95% in slice 1, and both
transforms of stream 3 sit 62% in slice 2. Only the transforms of stream 2
are mostly at home (77% and 55%).

The centre column holds 8,367 unit cells, of which 1,198 belong to centre
units. The APB slave, the register file and the routing map sit at the west
end of slice 0 (98% to 100%), and the frame sequencer sits 76% in slice 1.
Only the coefficient wrapper (60%) and the rest of the routing stage (57%)
are mostly in the centre. Slice 0 holds 3,523 cells of the centre units,
a third of its unit cells.

The columns hold the unit cells, the flops and the clock tree cells as
below.

=======  ========  ==================  ==============  ========  ================  ===========  ============  ================
Column   Width um  Cells of its units  Of them inside  Inside %  Unit cells in it  Flops in it  Flops per um  Clock tree cells
=======  ========  ==================  ==============  ========  ================  ===========  ============  ================
slice 0  664       10,718              4,893           45.7      9,828             1,893        2.85          356
slice 1  664       10,750              5,590           52.0      10,906            2,315        3.49          441
centre   783       5,799               1,198           20.7      8,367             2,800        3.58          521
slice 2  664       10,709              5,707           53.3      8,738             2,589        3.90          492
slice 3  664       10,684              7,410           69.4      10,821            1,581        2.38          291
=======  ========  ==================  ==============  ========  ================  ===========  ============  ================

The transforms are the densest in flops (transform registers and butterfly
sums), the lanes the least (multiplier trees). Slices 0 and 3, which hold
the lanes of streams 0, 2 and 3, have 2.85 and 2.38 flops per um of width
against 3.5 to 3.9 in the middle three columns. That is why the clock
wiring of the layout picture is packed into the middle half of the strip
and sparse over slices 0 and 3.

5 What pulls the units
======================

For each unit whose share at home is lowest (units of 100 cells or more),
the table below gives the number of signals that join it to other units and
the share of the far ends of those signals in each column. A signal is a
driver with its buffers and inverters. Its far ends are its sinks in other
units, or its driver when the unit is on the receiving side.

=====================  =======  =======  =========  =========  ========  =========  =========
Unit                   Home     Signals  slice 0 %  slice 1 %  centre %  slice 2 %  slice 3 %
=====================  =======  =======  =========  =========  ========  =========  =========
Routing stage, map     centre   801      100        0          0         0          0
APB slave              centre   94       98         2          0         0          0
Synthesis transform 0  slice 0  208      7          69         24        0          0
Analysis transform 0   slice 0  110      4          14         45        36         0
Register file          centre   953      95         3          2         0          0
Analysis transform 1   slice 1  131      2          6          58        35         0
Frame sequencer        centre   190      40         20         16        17         7
Lanes 4, 5             slice 2  190      0          6          6         88         0
Analysis transform 3   slice 3  117      0          11         37        37         16
=====================  =======  =======  =========  =========  ========  =========  =========

The signals behind these shares are grouped below by the name of their
driving net, or by the registers nearest behind an unnamed driver, with
the three largest groups for each unit. The fan-out counts every sink, the
span is the x extent of driver and sinks, and far x is the mean x of the
ends in the other units.

=====================  ===  ==============================================================  ==================================  =======  =======  =======  ======  ========
Unit                   Dir  Signal group                                                    Other side                          Signals  Fan-out  Span um  Max um  Far x um
=====================  ===  ==============================================================  ==================================  =======  =======  =======  ======  ========
Routing stage, map     out  u_routing_stage.g_entry[].active_entry[]                        Register file, Routing stage, rest  384      768      40       128     228
Routing stage, map     out  u_routing_stage.g_entry[].shadow_entry[]                        Register file                       384      768      33       120     220
Routing stage, map     out  logic after u_register_file.address[]                           Register file                       14       89       40       85      238
APB slave              in   u_register_file.response_data[]                                 Register file                       32       64       313      402     389
APB slave              in   pwdata[]                                                        ports                               16       16       0        0       -
APB slave              out  u_apb_slave.request_data[]                                      Register file                       16       32       155      427     187
Synthesis transform 0  in   u_mac_array.g_slice[].g_lane[].u_lane.result[]                  Lanes 0, 1                          32       352      699      810     546
Synthesis transform 0  out  u_synthesis_bank.g_stream[].u_transform.u_register.read_data[]  Lanes 0, 1                          32       64       59       644     1163
Synthesis transform 0  in   logic after u_routing_stage.routed_word[]                       Routing stage, rest                 21       79       1327     1491    1793
Analysis transform 0   out  u_analysis_bank.g_stream[].u_transform.u_register.read_data[]   Lanes 0, 1, Routing stage, rest     32       96       669      829     1369
Analysis transform 0   in   u_mac_array.g_slice[].g_lane[].u_lane.result[]                  Lanes 0, 1                          32       352      699      810     546
Analysis transform 0   in   logic after u_frame_sequencer.analysis_window_word[]            Analysis transform 1                12       870      544      793     1846
Register file          in   u_routing_stage.g_entry[].active_entry[]                        Routing stage, map                  384      768      40       128     224
Register file          in   u_routing_stage.g_entry[].shadow_entry[]                        Routing stage, map                  384      768      33       120     213
Register file          out  u_register_file.response_data[]                                 APB slave                           32       64       313      402     81
Analysis transform 1   out  u_analysis_bank.g_stream[].u_transform.u_register.read_data[]   Lanes 2, 3, Routing stage, rest     32       96       389      510     1547
Analysis transform 1   in   u_mac_array.g_slice[].g_lane[].u_lane.result[]                  Lanes 2, 3                          32       352      642      915     854
Analysis transform 1   out  logic after u_frame_sequencer.analysis_window_word[]            3 units                             12       872      601      793     2034
Frame sequencer        out  logic after u_frame_sequencer.period[]                          Routing stage, rest                 15       34       24       48      459
Frame sequencer        out  u_frame_sequencer.period[]                                      Register file                       15       78       51       93      439
Frame sequencer        out  u_frame_sequencer.analysis_line_address[]                       4 units                             8        40       2912     3014    1748
Lanes 4, 5             in   u_analysis_bank.g_stream[].u_transform.u_register.read_data[]   Analysis transform 2                32       96       364      498     2204
Lanes 4, 5             in   u_analysis_bank.u_analysis_line2.read_data[]                    Analysis line 2                     32       32       44       125     2581
Lanes 4, 5             out  u_mac_array.g_slice[].g_lane[].u_lane.result[]                  3 units                             32       352      409      616     2534
Analysis transform 3   out  u_analysis_bank.g_stream[].u_transform.u_register.read_data[]   Lanes 6, 7, Routing stage, rest     32       96       585      693     2476
Analysis transform 3   in   u_mac_array.g_slice[].g_lane[].u_lane.result[]                  Lanes 6, 7                          32       352      410      447     3124
Analysis transform 3   in   logic after u_frame_sequencer.analysis_window_word[]            Analysis transform 1                11       866      654      793     1783
=====================  ===  ==============================================================  ==================================  =======  =======  =======  ======  ========

Over the whole strip, the groups of signals that join two or more units and
span the most in sum are the following.

==============================================================  ==================  ============  =======  =======  =======  ======  ==============
Signal group                                                    Driven by           Units joined  Signals  Fan-out  Span um  Max um  Summed span mm
==============================================================  ==================  ============  =======  =======  =======  ======  ==============
u_mac_array.g_slice[].g_lane[].u_lane.result[]                  4 units             16            128      1408     540      915     69.1
u_analysis_bank.g_stream[].u_transform.u_register.read_data[]   4 units             9             128      384      502      829     64.2
logic after u_routing_stage.routed_word[]                       4 units             5             31       111      1298     1491    40.2
u_synthesis_bank.g_stream[].u_transform.u_register.read_data[]  4 units             8             128      256      297      756     38.0
logic after u_frame_sequencer.synthesis_window_word[]           4 units             5             41       2114     796      1392    32.6
logic after u_coefficients.read_data[]                          Coefficient memory  6             13       49       2131     2354    27.7
u_frame_sequencer.analysis_line_address[]                       Frame sequencer     5             8        40       2912     3014    23.3
u_frame_sequencer.synthesis_line_address[]                      Frame sequencer     5             8        40       2607     2975    20.9
u_coefficients.read_data[]                                      Coefficient memory  3             16       33       1278     1470    20.4
logic after u_frame_sequencer.analysis_window_word[]            5 units             5             34       1746     516      863     17.5
logic after u_frame_sequencer.stage_kind[][]                    5 units             15            12       533      1440     2718    17.3
u_routing_stage.g_entry[].active_entry[]                        Routing stage, map  3             384      768      40       128     15.3
==============================================================  ==================  ============  =======  =======  =======  ======  ==============

Three effects account for the placement.

**APB at the west edge.** The map's 768 registers are read back through
the register file (384 signals from the active copy and 384 from the
shadow copy, 768 sinks each group) and written from it, and the register
file exchanges 58 signals with the APB slave, whose pins are on the west
edge. For the map, the register file and the APB slave, 95% to 100% of the
far ends lie in slice 0. The placer therefore built the APB slave, the
register file, the map and its lookup as one block of about 3,400 cells at
the west end. The frame sequencer sits between that block and the
transforms, with 40% of its far ends in slice 0.

**Shared transform controls and the routing buffer.** Each analysis
transform sends its 32 read-data signals to its own lanes and to the
routing-buffer write path in the centre (for transform 0 a mean span of
669 um, far x 1,369 um). Each synthesis transform takes the routed word
from the centre (31 signals over the four streams, mean span 1,298 um). The
sequencer's read-word decode of the transform registers is shared by the
four streams of a bank (34 signals with 1,746 sinks in the analysis bank,
41 signals with 2,114 sinks in the synthesis bank), so every one of these
signals has about 50 sinks spread over 500 to 800 um in all four
transforms. These ties pull the eight transforms towards each other and the
centre. With slice 0 a third taken by the APB block, the stream 0
transforms moved into slice 1 and the centre, and the stream 1 analysis
transform into the centre. The shared decode is counted in the transform
whose registers it reaches first (for example analysis transform 1), so it
shows in the table as coming from that transform.

**Displacement rather than pull.** Lanes 4 and 5 have 88% of their far
ends in slice 2 (their own stream's transforms and delay lines), so
nothing pulls them east. The transforms of streams 2 and 3, packed into
slice 2 (about 2,900 cells of stream 3 alone), left no room, and the lanes
were pushed into slice 3 beside lanes 6 and 7.

The long broadcasts of the plan span the strip as intended but pull no
unit, because their sinks lie in every slice. The coefficient broadcast
(13 signals after the coefficient read register, mean span 2,131 um), the
delay-line addresses (8 signals each, 2,607 to 2,912 um) and the stage
decode of the sequencer (12 signals, 533 sinks) are of this kind. The
largest wiring group is the result return of the lanes to the transform
registers of both banks (128 signals, 1,408 sinks, mean span 540 um,
69 mm in sum).

6 Proposed wording for the specification
========================================

The floorplan paragraph of the specification (section 9) should describe
the columns as a frame for the macros and pins only, and the logic as it
was placed. The following text is proposed in place of its paragraph
that begins "The core is cut into a centre column".

   The core is cut into a centre column, as wide as the routing buffer and
   its two halos, and four stream slices that share the rest, from west to
   east slice 0, slice 1, centre, slice 2 and slice 3. Each slice holds its
   stream's analysis line on the north edge and its synthesis line on the
   south edge, and the centre holds the coefficient memory (north) and the
   routing buffer (south). The macros of slices 0 and 1 sit on the west
   side of their slices and those of slices 2 and 3 on the east side, so
   the stream pins lie between a macro and the centre. Every macro sits
   flush with the core's north or south edge with a 40 um halo, north
   macros in R0 and south macros in MX, so that their pins face the logic.

   The logic is placed by the placer alone, with no region or guide. In
   the signed-off layout (run V2 in ``runs/``) the stream ports and the
   delay-line wrappers lie in their own slices, and the lanes of streams
   0, 1 and 3 mostly in theirs. The eight transform units, which share the
   sequencer's read-word decode and exchange data with the routing buffer,
   lie between slice 1 and slice 2, and the lanes of stream 2 lie in
   slice 3. The APB slave, the register file and the map sit together at
   the west end of slice 0 beside the APB pins, and the sequencer sits in
   slice 1.

7 Checks and limits
===================

The script was seen to fail on bad input. The faulty DEFs were made from
the final DEF with ``awk`` and ``head``. Each trial below exited with
status 1, printed the line shown and wrote no table or picture.

.. code-block:: text

   every second component record removed, END COMPONENTS kept
     components_cut.def:75824: COMPONENTS declares 150701 records, 75350 found
   DEF cut at line 80,000, inside COMPONENTS
     components_truncated.def:80001: COMPONENTS section has no END COMPONENTS
       (79527 of 150701 records read)
   COMPONENTS section removed
     components_removed.def:995844: no COMPONENTS section
   one stray line in NETS
     garbage_line.def:600000: unreadable DEF line in NETS: garbage that is no
       DEF statement
   missing DEF, missing LEF
     cannot read DEF fault/missing.def: No such file or directory
     cannot read LEF .../missing.lef: No such file or directory

The following is not measured or rests on assumptions.

* The unit of an unnamed cell rests on the attribution rule. The named
  shares, which do not, differ from the totals by 10 points or less for
  every unit but these: synthesis transforms 1, 2 and 3 (named 24%, 45%
  and 24% against 40%, 55% and 36%), the rest of the routing stage (82%
  against 57%), the coefficient wrapper (75% against 60%) and the core
  reset (5 named cells). None of these changes the findings.
* Shares count cells, not area, and use only the x of each cell centre.
* The homes of the APB slave and the core reset are assumed, since the
  specification places neither.
* The run measured no timing, congestion or wire length. Span is the x
  extent of a signal's pins, not its routed length.
* The run changed nothing in the flow or the layout, which passed sign-off
  as it is (run F3).

8 Regenerating
==============

The tables and figure 1 are regenerated from the final DEF with the
command below.

.. code-block:: bash

   $PYTHON_EXE scripts/unit_placement.py --def build/final/carrier_router.def \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
     --groups 3 --table build/v2_unit_placement.rst --picture runs/v2_unit_placement.png
