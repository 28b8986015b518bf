.. ============================================================================
.. table.rst
.. Results of the runs that decided something
.. ============================================================================

=====================================
Run Results
=====================================

1. Figures
==========

Runs 1 to 17 are read at placement, at the SS corner for setup and the FF
corner for hold, on ideal clocks with the scan flops swapped in and
stitched, from the func constraints, before any hold repair. Overflow
counts the gcells of a trial global route that overflow, which the router
reports up to 20,000, and DRC the legality violations of
``check_placement``. From run 18 on the clocks are propagated through the
built trees and hold is repaired. Stage ``grt`` figures are read on the
global route's estimate, stage ``route`` figures on the extracted finished
layout, where DRC counts the detailed router's violations. Stage ``drt``
gives the global route's timing with the detailed router's count, for a
layout that was not finished. Stage ``eco`` gives the extraction of an ECO
pass's routed database before the finish stage, and the Overflow column
of runs 36 to 45 counts the top's global route overflow itself. Runs 39
and 40 were stopped after the global route, and their figures are read
before its repair. Area is the standard cell area over the core area.

The runs are listed below in the order in which they were made.

===  =============  =======================================  =========  ========  ========  =========  ========  ===  ===============
Run  Level          Change                                   Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
===  =============  =======================================  =========  ========  ========  =========  ========  ===  ===============
1    path_slice     test inputs free (SDC_TEST_FREE=1)       repair     -221      -371,192  n/a        n/a       n/a  n/a
2    path_slice     first placement, func mode               placement  +60.7     0         -19.4      235       0    3,200 of 8,673
3    path_slice     pins every second track, density 0.56    placement  +51.4     0         -19.4      12        0    3,206 of 8,673
4    list_manager   first placement                          placement  -52.9     -95       -19.5      850       0    7,411 of 15,956
5    list_manager   as run 3, density 0.58, later RTL        placement  -99.3     -388      -19.5      0         0    7,630 of 16,368
6    polar_decoder  5.4 um channels, abstracts shut at pins  placement  +191.0    0         +4.3       20,000    0    2,286 of 79,091
7    polar_decoder  abstracts open along the pin edges       placement  +181.9    0         +3.7       20,000    0    2,300 of 79,928
8    polar_decoder  12 um channels                           placement  +151.1    0         +4.0       20,000    0    2,321 of 85,112
9    polar_decoder  early views with zero clock tree path    placement  +125.0    0         -15.3      20,000    0    2,340 of 85,112
10   path_slice     as run 3, latest RTL                     placement  +6.6      0         -19.5      3         0    2,654 of 7,500
11   list_manager   as run 5, latest RTL, 20 chains          placement  -46.5     -49       -19.4      0         0    7,734 of 16,563
12   polar_decoder  as run 9, latest partitions              placement  +61.5     0         -15.3      20,000    0    2,319 of 77,369
13   list_manager   shallow input logic, rst_n pins west     placement  +33.9     0         -19.5      0         0    7,699 of 16,487
14   polar_decoder  as run 12, partitions of runs 10, 13     placement  +52.1     0         -15.3      20,000    0    2,318 of 77,296
15   path_slice     lanes and broadcast buses at die centre  placement  +28.2     0         -19.4      0         0    2,664 of 7,500
16   list_manager   100.6 x 169.6 um, east-slice buses east  placement  +16.9     0         n/a        n/a       0    n/a
17   polar_decoder  runs 15 and 16, spine channels kept      placement  +15.1     0         -15.3      306       0    2,292 of 88,650
18   path_slice     tree, repair in two modes, route         route      -22.4     -182.3    -10.4      0         65   55.4%
19   list_manager   as run 18, route stopped after pass 1    grt        -7.1      -40.8     -6.9       0         n/a  n/a
20   polar_decoder  views of runs 18, 19 at global route     grt        -42.6     -206      +2.9       0         n/a  n/a
21   path_slice     M5 tracks, scan_en tree, padding         route      -85.1     -272.0    -24.5      0         133  56.2%
22   path_slice     ECO on run 21, routed again              route      -33.2     -114.3    +2.2       0         8    56.3%
23   list_manager   padding, M2 0.45 and M3 0.35 held back   grt        failed    n/a       n/a        183       n/a  n/a
24   list_manager   as run 23, 0.25 on every layer           grt        -19.7     -69.5     -3.8       0         n/a  n/a
25   polar_decoder  views of runs 21, 24, new M5 tracks      grt        -103.9    -824.2    +2.7       0         0    n/a
26   path_slice     SRAM clock taps, port buffers, blockage  drt        -10.0     -41.7     -3.4       0         374  n/a
27   list_manager   as run 26, port buffers                  grt        stopped   n/a       n/a        n/a       n/a  n/a
28   path_slice     port buffers moved in, lane corner 50%   grt        failed    n/a       n/a        26        n/a  n/a
29   list_manager   as run 26, no port buffers, partial ECO  route      -12.0     -13.9     +2.6       0         0    59.5%
30   path_slice     as run 26, 20 router iterations          drt        -10.0     -41.7     -3.4       0         239  n/a
31   path_slice     lane pins spread evenly, ECO slew sizes  route      -5.4      -14.4     -1.5       0         0    n/a
32   list_manager   ECO on run 29 with port buffers          eco        cut off   n/a       n/a        n/a       n/a  n/a
33   path_slice     rebuild, second ECO pass                 route      -13.4     -27.1     -1.6       0         0    56.9%
34   path_slice     ECO keeps swapped cells, no pin swaps    route      -14.5     -33.2     -1.5       0         0    56.9%
35   list_manager   rebuild, ECO port buffers, no rebuffer   route      -32.5     -914.3    +2.6       0         0    59.6%
36   polar_decoder  views of runs 33, 35, port buffers       grt        stopped   n/a       n/a        51,565    n/a  n/a
37   polar_decoder  as run 36, no top port buffers           grt        -190.0    -931.5    +3.2       0         n/a  n/a
38   polar_decoder  scan ports cut, pin slew limit, LM bufs  grt        -1,691.4  -35,328   +3.0       0         n/a  n/a
39   polar_decoder  list manager output buffers alone        grt        -323.7    n/a       -305.7     0         n/a  n/a
40   polar_decoder  run 37's settings, scan ports cut        grt        -248.6    n/a       -285.6     0         n/a  n/a
41   polar_decoder  run 40, 0.10 held back, no ECO           route      -20.7     -101.8    -1.7       0         0    58.0%
42   polar_decoder  notched abstracts, taps, repeaters, ECO  route      +62.5     0         -18.8      0         0    57.9%
43   polar_decoder  repeater nets kept, M8 and M9 denser     route      -7.1      -7.1      -9.6       0         0    58.0%
44   polar_decoder  views with slope tables, 200 ps limit    route      +14.2     0         +2.4       0         0    58.2%
45   polar_decoder  run 44, broadcast branch nets repaired   drt        +3.7      0         +1.3       0         0    n/a
46   path_slice     wide M6 pins, operand register region    grt        failed    n/a       n/a        8,570     n/a  n/a
47   list_manager   survivor copies, M6 pins 0.544 um        grt        -101.4    -6,886.1  -21.1      39        n/a  n/a
48   path_slice     M6 pins 0.544 um, slew margin 30%        grt        -3.3      -3.3      -17.8      0         n/a  n/a
49   polar_decoder  west margin rows, leaf clusters, grid    cts        +6.9      0         -4.2       n/a       n/a  n/a
50   list_manager   survivor copies, M6 pins 0.288 um        grt        -14.5     -71.1     -4.7       0         n/a  n/a
51   path_slice     rebuild of 48, last ECO pass mends       route      -0.9      -0.9      +8.0       0         7    57.4%
52   list_manager   rebuild of 50, two ECO passes            drt        -14.5     -71.1     -4.7       0         0    n/a
53   polar_decoder  views of 51 and 52 before routing        grt        stopped   n/a       n/a        n/a       n/a  n/a
54   polar_decoder  spine channels under soft blockages      grt        -29.1     -83.1     +3.3       0         n/a  n/a
55   polar_decoder  run 54, clock wires cut at 50 um         grt        -21.8     -65.3     +3.0       0         n/a  n/a
56   polar_decoder  run 55, clock wires cut at 30 um         grt        -26.5     -75.9     +3.3       0         n/a  n/a
57   list_manager   rebuild of 52, three ECO passes          route      +11.5     0         +1.5       0         0    58.9%
58   path_slice     rebuild of 51, 64 router iterations      drt        -3.3      -3.3      -17.8      0         12   n/a
59   path_slice     no M6 bands over the macro row, 3 ECOs   route      +6.8      0         +8.0       0         0    57.2%
60   polar_decoder  views of 59 (second ECO) and 57 (grt)    grt        +22.0     0         +3.1       0         n/a  n/a
61   polar_decoder  final views of 59 and 57                 grt        -45.7     -230.1    +3.2       0         n/a  n/a
62   list_manager   fixed outline 100.602 x 169.560 um       route      +11.4     0         +3.1       0         0    59.2%
63   polar_decoder  one broadcast repeater for each slice    grt        +21.7     0         +3.0       0         n/a  n/a
64   polar_decoder  63, slice rows moved 0.24 um             grt        -45.0     -160.8    +3.1       0         n/a  n/a
65   list_manager   62, wires buffered every 60 um           grt        stopped   n/a       n/a        84        n/a  n/a
66   polar_decoder  63 and input buffers, views of 59, 62    route      +38.3     0         +2.8       0         0    58.4%
67   path_slice     59 rebuilt on a new machine, 3 ECOs      route      +10.7     0         +2.1       0         0    57.2%
68   list_manager   RTL of A15, routing holds back 0.20      grt        stopped   n/a       n/a        over 0    n/a  n/a
69   polar_decoder  trial on the partitions' placed views    cts        -12,019   n/a       -12,551    n/a       n/a  n/a
70   list_manager   68 with 40% cells east of the node list  grt        -33.9     -143.9    -0.1       0         n/a  n/a
71   polar_decoder  trial, slice 67 final, 70 tree views     grt        +9.2      0         +3.0       0         n/a  n/a
72   list_manager   70 on the RTL of A16                     drt        -21.7     -193.5    -1.8       0         0    n/a
73   polar_decoder  71 with port register clocks balanced    grt        +11.1     0         +3.1       0         n/a  n/a
74   path_slice     67 rebuilt on a new machine, 3 ECOs      route      +10.8     0         +2.1       0         0    57.2%
75   list_manager   72 rebuilt on a new machine, 3 ECOs      route      +9.7      0         +7.6       0         0    59.5%
76   path_slice     74, SDC read again on parasitics         route      +9.7      0         +4.3       0         0    57.1%
77   list_manager   75, SDC read again on parasitics         route      +1.8      0         +7.4       0         0    59.6%
78   polar_decoder  final views of runs 76 and 77, 1 ECO     route      +33.7     0         +8.0       0         0    58.4%
79   path_slice     76 rebuilt from an empty build folder    route      +11.1     0         +4.2       0         0    57.1%
80   list_manager   77 rebuilt from an empty build folder    route      +1.8      0         +7.4       0         0    59.6%
81   polar_decoder  79, 80; port clocks to the mean of all   route      +40.5     0         +7.9       0         0    58.5%
===  =============  =======================================  =========  ========  ========  =========  ========  ===  ===============

2. Records
==========

Each record below gives the cause and the fix of its runs.

=========================================  ===========================
Record                                     Runs
=========================================  ===========================
Scan Enable Timing at Placement            1, 2
Path Slice Placement                       2, 3, 10
List Manager Placement                     4, 5, 11, 13
Decoder Top Placement                      6 to 9, 12, 14, 17
Floorplan Check and Design Gates           check and gates on run 3
Partition Clock Trees and Repair           18, 19
First Routing Pass                         18 to 20
Path Slice First Sign-off Run              18
Second Routing Pass                        21 to 25
Third Routing Pass                         26 to 30
Fourth Routing Pass                        31 to 37
Fifth Routing Pass                         38 to 41
Sixth Routing Pass                         42, 43
Seventh Routing Pass                       44, 45
Eighth Routing Pass                        45 to 50
Ninth Routing Pass                         51 to 56
Tenth Routing Pass                         57 to 61
Eleventh Routing Pass                      62 to 66
Twelfth Routing Pass                       67 to 70
Thirteenth Routing Pass                    70 to 73
Fourteenth Routing Pass                    74, 75
Fifteenth Routing Pass                     76 to 78
Sixteenth Routing Pass                     79 to 81
Hand-off Views                             44 (with 34 and 35)
=========================================  ===========================
