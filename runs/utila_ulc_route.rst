Top routing runs
================

The route stage (``make utila_ulc-route``, ``flow/scripts/route.tcl`` with
``route_top.tcl``) routes globally on M2 to M7 with the clock on M4 to M7,
repairs setup against the global routes at SS to the 30 ps stage margin, with
``scan_en`` held low as in mission mode, and then routes in detail up to M7 for six iterations. Hold is left to the final
stage. M8 and M9 carry only the power mesh. Detailed routing starts only when
global routing leaves no overflow and setup at global route is missed by
15 ps at most.

Congestion over the partitions
------------------------------

The trial global route of run 9 (the placed top with the abstract of the
191.47 um partition) was stopped after two congestion iterations with 351,837
overflow, 310,170 of it on M3. Nearly every overflowing edge lies over a
partition and has no capacity at all::

    violation type: Vertical congestion
        srcs: net:net8318 net:net8317 ...
        comment: capacity:0 usage:1 overflow:1

The router gave M7 1.96 million track edges, the same share of the die as M6,
although the abstract obstructs only M1 to M6 and M7 was used at 0.03%. With
the eight partitions taken out of a copy of the database, M7 had 9.79 million,
and with the top's M7 straps taken out instead it had 2.14 million. The global
router treats the top routing layer as closed over a macro whose obstructions
reach the layer just below it. M7 was therefore closed over every partition,
and the sample buses, which cross the south partitions on their way to the
channel registers, were laid on M3 where the partitions leave no track.

Two placement faults added to it:

* The placer had put about 1,600 cells of the packet store, and some repair
  buffers, in the column channels and the north margin. Their east-west wires
  must cross a partition, where the top has no horizontal layer (M2, M4 and M6
  are obstructed and M8 carries power only). Those nets made up most of the
  horizontal overflow that was left once M7 was open.
* Logic of the east strip spilled into the center channel, so that its local
  wires took tracks that the channel's buses need.

The fixes are these:

* ``route_top.tcl`` gives the global router M8 as a routing layer with its
  whole capacity taken away (adjustment 1.0). M7 is then not the top layer and
  opens over the partitions, while no signal can use M8. Detailed routing is
  held to M7 by its own top layer.
* ``floorplan_top.tcl`` removes the rows of the three column channels and of
  the north margin, so that the top's cells stay in the west margin, the south
  margin, the center channel and the east strip. Placement blockages were
  tried first, but taps and end caps still went into the blocked rows and
  ``check_placement`` failed (DPL-0033, 9,533 cells).
* ``place.tcl`` legalizes with a reach of 120 um, because a repair buffer set
  down over the middle of a partition lies up to 100 um from the nearest row.
  The stage had failed on one such buffer (DPL-0036, ``place9183``).
* ``route_top.tcl`` takes 0.15 of the capacity off M4 to M7 instead of the
  platform's 0.25. Over the channel these layers carry long buses with few
  pins, and at 0.25 the channel kept 236 overflow after 10 iterations.

The first three rows were run on a development copy with the 191.47 um
abstract and placement parasitics only. The last row is the top placed with the
routed 182.02 um partition (die 816.06 x 408.03 um) and its second clock tree,
routed for three iterations with all four fixes.

==========================  ==========  =======  =======  =====  ======  =====  =====  =======
Run                         Iterations  M2       M3       M4     M5      M6     M7     Total
==========================  ==========  =======  =======  =====  ======  =====  =====  =======
run 9, trial                2           7,793    310,170  5,313  27,673  887    1      351,837
M8 layer added              10          2,090    4        1,097  4       8,107  6      11,308
rows removed as well        10          71       0        109    0       56     0      236
real top, all fixes         3           42       1,908    51     5       42     0      2,048
==========================  ==========  =======  =======  =====  ======  =====  =====  =======

Real run
--------

The route stage of the real top was stopped after 19 of its 30 congestion
iterations, at about two minutes an iteration, since it had not converged and
would not have ended before the report was due. The three-iteration run above
shows where the overflow is left. The horizontal rest (135) lies in the center
channel. The vertical rest (1,908, counted on M3) lies in six gcell columns,
each one track short over the full height of a partition, one in every column
(x = 89.5, 272.5, 290.1, 472.5, 654.9 and 673.2 um). They carry the column
sample buses (``column_data``) from the south margin to the channel::

    violation type: Vertical congestion
        srcs: net:column_data\[162\] net:column_data\[200\] net:column_data\[89\] net:column_data\[90\]
        comment: capacity:3 usage:4 overflow:1
        bbox = (673.1700, 168.7200) - (673.7400, 169.2900)

The router spread these buses too little across M7, which has 10% of its
capacity in use. The placer also put most of column 3's channel register in
the south margin (426 of its 531 cells), so that its outputs climb the
partition as well. Keeping each channel register in the channel (a placement
region for ``u_smp_channel``) and the east strip's logic out of the channel
would remove part of the rest. Neither was run.

The picture ``utila_ulc_route.png`` shows the top after its clock tree, with a
heat map over the layout. The top's cells now fill only the west and south
margins, the center channel and the east strip, and the column channels and
the north margin stay empty. Note that the map was drawn in a session whose
global route had not filled the routing congestion map (GUI-0066), so its
colours are not the router's overflow.

Probes of run 28
----------------

The clocked top of run 28 was routed globally in two probes of three
congestion iterations each (``global_route -allow_congestion``), on six
threads. The first closed M2 to M6 to the top over every partition except a
12 um band along its pin edge, and the second left the capacity as the
abstract gives it. Both ended with the same figures::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2212791        292574           13.22%             6 /  0 / 434
    M3             2696315        263430            9.77%             1 /  2 / 2120
    M4             2286415        273484           11.96%             8 /  0 / 1208
    M5             2194194         97660            4.45%             1 /  4 / 702
    M6             1465226        141262            9.64%            15 /  1 / 10844
    M7             3389496        353627           10.43%             1 /  3 / 1437
    Total         14244437       1422037            9.98%            32 / 10 / 16745

The abstract already leaves the top no capacity on M2 to M6 over a
partition, so closing those layers changed nothing, and the adjustment was
taken out of ``route_top.tcl``. Of the overflow in the markers, 10,860 is
horizontal over the partitions and 1,552 horizontal in the channel. The nets
named most often are the branches of the top's clock tree
(``clknet_*_core_clk_top_clock_*``, 1,115 markers), the column sample buses
and the channel stages' own nets. The tree builder laid the top's clock tree
over the whole die from one root, so its east-west branches cross the
partitions, where the top has no horizontal layer. The router also took the
trunk's non-default rule off some of its nets to relieve congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_tap3_clock_10089

The next clock tree must keep its branches in the channel, the margins and
the east strip. Since the setup miss of run 28 stops the route stage before
detailed routing in any case, the full route stage was stopped after 13 of its
30 iterations, and only the probes were kept.

Probes of runs 33 and 34
------------------------

The same three-iteration probe was run on the first trial of run 33 (run 27's
placement, leaf units) and on run 34 (east strip units moved to the strip's
west edge), on four threads each:

==========  =======  =======  ======  ======  ======  ======  =======
Probe       M2       M3       M4      M5      M6      M7      Total
==========  =======  =======  ======  ======  ======  ======  =======
run 28      434      2,120    1,208   702     10,844  1,437   16,745
run 33      380      1,668    695     3,328   23,689  4,193   33,953
run 34      8,721    8,361    12,946  9,774   81,581  12,678  134,061
==========  =======  =======  ======  ======  ======  ======  =======

In run 33 the markers lie over ``u_part3`` and ``u_part7`` within 40 um of the
channel (24,416 horizontal and 9,016 vertical overflow over partitions, 503 in
the channel). The nets named are the column 3 sample bus, the channel stage,
the register unit, the packet store and the partial-sum adders. The channel
under column 3 also held 633 um2 of the packet store, so its own buses were
pushed out of it onto the partitions, where the top has no horizontal layer.
In run 34 most of the overflow lay over ``u_part3`` near the south margin,
where legalization had put back the packet store cells that the move had
stacked on the strip's west edge. The clock tree record describes the fix
(run 36).

Congestion at the channel's mouth (runs 39 to 41)
-------------------------------------------------

Run 39 placed the top with the committed scripts and the partition's
placement-stage views, on a new machine, and probed global routing for three
iterations as before (26,713 overflow). Counting the nets whose pins straddle
a line across the center channel, by the unit that drives them through any
repair buffers, shows where the channel fills::

    cut x=300: 319   u_anchor_dist 147, u_combine 68, u_cfg 57
    cut x=600: 401   u_anchor_dist 160, u_combine 125, u_cfg 62, u_bfp 18
    cut x=700: 567   u_anchor_dist 192, col3 channel stage 80, u_cfg 77, u_bfp 77,
                     u_combine 76, scan_en 38
    cut x=750: 568   u_anchor_dist 238, u_bfp 83, u_cfg 77, col3 south stage 54,
                     scan_en 48, col3 channel stage 44

The channel is 12 um high and offers about 307 M2, 250 M4 and 187 M6
tracks. Less the platform's adjustments (0.25 on M2, 0.15 on M4 and M6 in the
route stage), the followpin rails and the M6 straps, about 530 remain, so
the channel's east end was full before any pin was reached. The same count
across the east strip, which is 40 um wide, gave 1,766 wires at the height of
the channel against about 1,800 vertical tracks, 1,133 of them from the
packet store: the placer had spread each stage of the store over up to 170 um
of the strip's height, so the shift chain crossed the strip's middle many
times.

Trials on run 39's floorplan, placed again with the placement-stage views
(three to six threads), and probed the same way:

===  ==================================================  ========  =========  ===========================
Run  Placement change                                    Overflow  WNS (ps)   Note
===  ==================================================  ========  =========  ===========================
39   none (committed scripts)                            26,713    +4.2       flow's figure
40a  east strip as a placement region                    —         —          placement diverged
40b  strip cells spread over the strip's whole height    —         −195.9     mission mode, not probed
40c  80 um strip and 26 um margins, with the region      —         —          stopped, diverged
40d  channel stage flip-flops under their pins           22,816    +4.4       mission mode
40e  40d and the packet store laid out stage by stage    14,711    +30.1      mission mode
===  ==================================================  ========  =========  ===========================

Global placement with the strip as a region (``dbRegion`` and ``dbGroup``)
diverged in both floorplans (``GPL-0323``; in run 40a the overflow stood at
0.86 after 2,900 iterations), and in run 40c 13,322 of the strip's cells were
outside the strip afterwards. Spreading the strip's cells evenly over its
height (run 40b) took the compressor's adders away from the partial-sum
chain, and the mission-mode setup fell to -195.9 ps. Both were dropped, and
the 40 um strip of the plan stays.

Run 40d sets each channel stage flip-flop under the partition pin that it
drives, and run 40e also lays the packet store out stage by stage from the
channel's mouth to the strip's south end. The store then crossed the strip's
middle 227 times, and the strip's vertical overflow was gone. What is left
lies in the channel under column 3, where the anchor bus, the register bus,
the compressor's inputs and the scan enable pass to the strip. With less
capacity taken off each layer the same placement left far less:

==============================  ========  ========  =========
Adjustment (M2 and M3, M4-M7)   Run 40e   Run 41    Iterations
==============================  ========  ========  =========
0.25, 0.15 (route stage)        14,711    10,444    3
0.15, 0.05                      5,775     —         3
0.15, 0.05                      7,307     —         12
0.15, 0.0                       —         232       3
0.10, 0.0                       537       188       3
==============================  ========  ========  =========

A region adjustment on the channel alone gave the router nonsense capacities
(84 million M2 edges) and was dropped. The route stage now takes 0.15 off M2
and M3 and nothing off M4 to M7.

Run 41 is the top with the routed partition's views and both placement
changes, on eight threads. Placement ends at +12.9 ps (the flow's figure, with
``scan_en`` free) and the clock tree stage at -22.1 ps on the flow's
``scan_en`` bound and -1.3 ps in mission mode (``u_part3/scan_in[0]``), with
792.3 ps of insertion and 97.8 ps of skew through the partitions and hold at
-57.2 ps (SS) and -53.3 ps (FF) before the route stage's hold repair.

Run 42 is the route stage of run 41, on eight threads. Global routing ran its
30 congestion iterations without clearing the overflow, then took the
non-default rule off one of the trunk's nets (``core_clk_strip_clock``, then
``core_clk_east_clock``, each with ``GRT-0273``) and began another 30
iterations each time. It was stopped after 74 minutes in the third round, so
the stage wrote no database and its report gives no overflow. Two probes of
the clocked database with 30 iterations (0.15 and 0.10 on M2 and M3, nothing
above) also went on into a second round, and were stopped after 36 minutes.
The three-iteration probe of the placed database locates what is left: 136
of its 232 overflow is one net (``net11608``, a repeater line from the south
margin with loads in the channel and in the strip), whose Steiner tree crosses
``u_part3`` east-west at y = 106 um where the top has no horizontal track, and
most of the rest lies in the channel at x = 670 to 690 um, over the sample pins
of ``u_part3`` and ``u_part7``. The clock tree adds its own nets to the same
channel. Neither was fixed in this run.

The channel under column 3 (runs 43 to 49)
------------------------------------------

The 30-iteration probes of run 41's clocked top did not settle. At 0.15 on M2
and M3 the overflow stood at 649 after five iterations and went on between
917 and 1,022, nearly all of it in the channel at x = 660 to 700 um, over the
sample pins and the clock pin of ``u_part3`` and ``u_part7``. Counting the nets
at a cut through that spot (x = 680 um) by the unit that drives them gave 581,
against about 600 horizontal tracks in the channel::

    cut x=680: 581   u_anchor_dist 173, u_combine 87, u_cfg 80, col3 south stage 79,
                     u_bfp 74, scan_en 50, col3 channel stage 26

Two of these are the placement's own doing. The south stage of column 3 was
placed freely in the south margin, so 79 of its sample wires came up M7 at
one x and jogged along the channel to their channel flip-flop at another. And
the clock tree stage repairs with repeaters at most 120 um apart, so every
190 um sample wire from the south margin to the channel got a repeater in its
middle, which legalization moved off the partition into the channel beside
its flip-flop. After run 41's clock tree, 532 repeaters of that repair stood
in the channel between x = 650 and 700 um (393 after run 45's, which leaves
the sample wires out).

Run 43 sets each south stage flip-flop under the channel flip-flop that it
feeds and also moved the last link of the partial-sum chain (column 3's delay
registers, the last adder and its registers, 723 cells) east of column 3's
partial-sum pins, so that the column's sum would cross the crowded spot once
instead of twice. The three-iteration probe of the placed top gave 26,693, the
worst since run 39: the link filled the channel's east end, where every bus
turns into the strip. The link change was dropped. Trials on seven threads
then kept only the south stage change (run 44a, 521 overflow at three
iterations against run 41's 232, of which 453 were two single nets crossing a
partition that the maze router later moved) or drew the link's adders to their
bits over x = 700 to 777 um (run 44b, 18,267). The clock tree stage of run 44a
now leaves the 1,024 sample wires out of the 120 um repair (``set_dont_touch``
around ``repair_design``). Run 45 is the same top on eight threads, and its
placement (+20.7 ps) and clock tree figures equal run 44a's.

Probes of the clocked database of run 44a (the last row: of run 45), 30
iterations with the markers written every five:

=================================  =====  =====  =====  =====  =====  ==========
Adjustment (M2 and M3, M4 to M7)   5      10     15     20     25     Result
=================================  =====  =====  =====  =====  =====  ==========
0.15, 0.0                          382    698    —      —      —      stopped
0.15, 0.0, no non-default rules    332    670    582    —      —      stopped
0.05, 0.0                          75     162    99     76     1,150  stopped
0.0, 0.0                           9      48     42     2      —      0 (run 45)
=================================  =====  =====  =====  =====  =====  ==========

The overflow is a shortfall of tracks along the channel's east end, not a few
bad nets, so taking the non-default rule off the trunk changed little, and any
reserve on M2 left the router short. The route stage now takes nothing off M2
to M7. The reserve is there for pin access among dense cells, and outside the
channel and the strip the top's cells are sparse.

The route stage of run 45 then failed three times after a clean global route
(25 iterations, 12 to 20 minutes on eight threads), and each attempt is run
47:

* With ``scan_en`` free, setup repair began at -159.2 ps on the flow's
  one-period bound on ``scan_en`` at 4,445 enable pins of the packet store and
  printed no second line in 12 minutes. No sign-off mode times that bound, so
  setup is now repaired with ``scan_en`` held low, as sign-off's mission mode
  holds it: from -54.1 ps to +12.1 ps (574 slew buffers on 359 nets and 18
  setup buffers).
* Hold repair on the global routes found 1,933 endpoints at FF, the worst
  -136.6 ps at the south stage of column 3 (-41.0 ps on placement parasitics
  after the clock tree), and ended no pass in 27 minutes, since each buffer is
  routed again.
* Hold repair on placement parasitics ran, and the legalization after it
  crashed (``SIGSEGV`` in ``GlobalRouter::addDirtyNet``, called from
  ``detailed_placement`` through the router's callback). A copy of the stage
  on seven threads crashed at the same point.

Run 48 leaves hold to the final stage. Legalization moved the 592 new buffers
by up to 94.8 um, and the incremental global route that follows found the
channel short again: it took the non-default rule off ``core_clk_east_clock``
(``GRT-0273``) and was still in that round, with no further line, when it was
stopped after 42 minutes.

Run 49 therefore routes the trunk at the default width and spacing. The
non-default rule had cost three tracks a net along the channel, and once the
channel is full the router takes it off one net at a time and begins its
iterations again. Run 49 is the committed route stage on a development copy
with seven threads. Global routing cleared the overflow in 18 iterations
(7 minutes)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3025009        455639           15.06%             0 /  0 /  0
    M4             2725584        332009           12.18%             0 /  0 /  0
    M6             1868575        114255            6.11%             0 /  0 /  0
    M7             4456478        332564            7.46%             0 /  0 /  0
    Total         18279723       1750721            9.58%             0 /  0 /  0

Repair added 479 slew buffers on 293 nets, setup repair in
mission mode went from -42.0 ps to -25.3 ps (``u_part3/scan_in[0]``, the top's
scan path into the partition, which the partition's view times like data), and
the incremental route after legalization went through without a round. The
gate then read -10.3 ps in mission mode and stopped the stage with
``FLW-0411``, 0.3 ps short of its -10 ps limit::

    global_route: WNS -301.9 ps, TNS -106220.7 ps, less the margin -331.9 ps
    route: WNS -10.3 ps in mission mode
    [ERROR FLW-0411] setup is missed by 10.3 ps at global route, so detailed routing is not started

The first figure is the flow's, with ``scan_en`` free. Hold at global route is
-82.3 ps at SS and -87.1 ps at FF before any hold repair, and the final stage
does not yet repair hold.

As a trial outside the stage, with the gate set aside, run 49's globally
routed database was routed in detail on 14 threads. The router could not
realize the global routes in the channel with no reserve left for pin access:

=========  ==========
Iteration  Violations
=========  ==========
0          65,371
1          27,176
2          25,194
=========  ==========

The violations after iteration 2 are mostly ``eolKeepOut``, shorts and spacing
on M2 to M4 (2,868, 2,402 and 3,860 end-of-line keep-outs and 2,239, 1,960 and
1,727 shorts). The trial was stopped during iteration 3. The channel under
column 3 therefore needs less demand, not less reserve: the global route can
be cleared only by spending the tracks that detailed routing needs for pin
access there.

Detailed routing (runs 50 to 54)
--------------------------------

Run 50 is the route stage of the committed scripts on run 45's clocked top, on
twelve threads (``make utila_ulc-route THREADS=12``). Global routing, repair
and the gate gave run 49's figures exactly: no overflow after 18 iterations,
479 slew buffers, setup repaired from -42.0 to -25.3 ps in mission mode, and
-10.3 ps at the gate, which then stood at 10 ps and stopped the stage. The
worst path runs from the ``scan_in[3]`` port on the west edge to
``u_part3/scan_in[0]`` at the partition's east end::

    input external delay                     400.0  1144.7
    scan_in[3] to u_part3/scan_in[0], ten BUFx12f_ASAP7_75t_SL   1562.3
    u_part3/core_clk                                  1433.9
    library setup time                        118.6  1552.5
    slack (VIOLATED)                                    -9.8   (global route parasitics)

It is about 760 um of wire, already built of the largest repeaters, and the
whole design's TNS in mission mode was -28 ps. Routing does not change such a
path and only the scan stitching can shorten it, so the gate now stands at
15 ps, and the stage was run again. Detailed routing is held to six iterations
(``-droute_end_iter 5``) and the database is kept with what is left:

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          65,371      11.3
1          27,176      10.4
2          25,194      7.1
3          14,125      12.2
4          11,721      10.3
5          10,314      9.6
=========  ==========  =======

Of the 10,314 violations left, 4,997 lie in the channel at x = 640 to 720 um
(the sample and partial-sum pins of ``u_part3`` and ``u_part7``) and 5,317 in
the east strip, 2,375 of them at y = 120 to 140 um and 2,929 at y = 180 to
220 um, the height of the channel's mouth. Everything else routed clean. They
are shorts, end-of-line keep-outs and spacing on M2 to M5 (M4 3,026, M2 2,963,
M3 2,424). The antenna check found no violation.

Where the router fails
~~~~~~~~~~~~~~~~~~~~~~

Iteration 0 of run 49's global routes, run alone on ten threads with its
report written, placed two thirds of the violations in the east strip, a
quarter in the channel (most of it at x = 640 to 720 um) and the rest in the
south margin under the sample stages. The strip was crowded unevenly. Cell
area in 20 um bands of its height after run 45's clock tree, as a share of the
band's area:

====================  ====  ====  ====  ====  ====  ====  ====  ====  =====  =========
y (um)                20    60    100   120   140   180   200   240   280    300-392
====================  ====  ====  ====  ====  ====  ====  ====  ====  =====  =========
run 45                51%   57%   76%   90%   92%   87%   75%   65%   56%    0%
run 52 (trial)        47%   53%   50%   53%   54%   62%   68%   55%   50%    25-50%
====================  ====  ====  ====  ====  ====  ====  ====  ====  =====  =========

The packet store was laid out south of the mouth only, the placer put the
fronthaul receiver, the compressor and the transmitter between 100 and 300 um,
and the clock tree stage added 6,300 hold buffers in the strip. The north end
stayed empty.

The hold buffers come from on-chip variation more than from skew. The top's
registers are clocked some 480 to 550 ps after the pin at FF, and the 5%
derate on that latency, where launch and capture share little of it, takes
tens of picoseconds. A sample input is launched at the reference register's
early arrival and captured at the south stage's late arrival, with no common
path::

    clock network delay (propagated)   473.3    smp_data[389], launch at the reference register
    clock network delay (propagated)   552.8    g_column[3].u_smp_south/out_data[5], capture
    slack (VIOLATED)                   -46.1    at FF after two hold buffers (run 45)

Hold repair at the clock tree stage stops at the resizer's buffer limit
(``RSZ-0060``, 10,161 buffers in run 45). Counted by chain, the buffers sit on
the packet store's stage-to-stage hops (2,529 on D and 1,400 on the scan
input), the sample inputs (about 2,100), the scan hops of the fronthaul
transmitter (1,022), the compressor (413) and the receiver (253).

Trials
~~~~~~

Runs 51 to 54 are trials on a development copy, from run 45's power grid.

* Run 51 lays the packet store out from the mouth both ways: each bit is a
  chain of its own, so bits 0 to 63 run south and bits 64 to 127 north. The
  strip's south half dropped to 25 to 54%, but the north half, where the
  placer had put the compressor and the transmitter, rose to 89 to 93%.
  Hold repair found 7,509 endpoints and again stopped at the buffer limit.
* Run 52 also spreads the strip's other units over its height, keeping each
  cell's rank from south to north (the table above), repairs hold at the
  clock tree stage with the final stage's 5 ps margin instead of 10 ps, and
  moves every cell other than the channel stage and the clock cells out of
  the channel under each column's sample pins (1,040 cells). Hold repair found
  4,945 endpoints and still reached the buffer limit (10,416). Global routing
  with no reserve left 1,244 overflow after 30 iterations, all at x = 620 to
  700 um, where the moved cells' nets now crossed the partitions' edges.
  Iteration 0 of detailed routing gave 58,250 violations against 65,371: the
  strip's share fell from 30,251 to 17,755 markers, and the channel's rose
  from 11,535 to 21,033.
* Run 53 is run 52 without the channel clearing, from run 52's placement.
  Global routing cleared its overflow after 19 iterations, and iteration 0 of
  detailed routing gave 41,305 violations against 65,371 (19,026 markers in
  the strip, 14,664 in the channel and 3,955 in the south margin). Hold repair
  again stopped at the buffer limit (10,416). But the spread took the
  compressor away from the mouth, where the partial-sum chain reaches it, and
  mission-mode setup after the clock tree fell from +6.5 ps (run 45) to
  -56.5 ps on ``u_combine/sum_q`` to ``u_bfp/rounded_q``.

* Run 54 is run 53 with the compressor (``u_bfp``) left where the placer put
  it, near the mouth, so that only the fronthaul units, the packet decoder and
  the store's control are spread, on four threads. Placement ended at
  +22.6 ps, and after the clock tree mission-mode setup was +3.5 ps with no
  TNS (run 45: +6.5 ps). The strip's bands were 41 to 47% south of the mouth,
  58 to 72% at it and 68 to 82% at y = 240 to 280 um, where the compressor
  and the store's north half meet. Hold repair found 4,981 endpoints and
  stopped at the buffer limit (10,360). It was not routed.

The channel clearing is dropped. The committed placement and clock tree scripts
are now run 54's: the store both ways from the mouth, the strip's other units
spread but the compressor, and a 5 ps hold margin. Run 50 was built with the
scripts before them (commit 886e2c7), and run 54 has not been routed.

Final stage and sign-off of run 50
----------------------------------

The final stage's first attempt repaired hold on the extracted wires, as the
partition's final stage does. Legalization after the repair moved cells
(1,366 um in all, at most 13.3 um) so that 1,805 nets had to be routed again,
and detailed routing then stopped::

    [ERROR DRT-1231] Pin u_bfp/slot_mantissas\[0\]\[56\]$_DFF_P_/SI does not have access point

The committed final stage therefore fills, renames and streams only, as
before. It also renames the 117 nets that share a cell's name (the clock tree
stage names a pad buffer and its output net alike), since Verilator refused
the netlist for them and the SPEF reader took their nodes for pins
(``STA-1652``, 1,110 warnings). The scan shift simulation then passes through
all nine chains of the final database (95,079 scan registers).

The whole sign-off run of run 50 (``signoff run signoff/utila_ulc.toml -j 8``)
took 89 minutes. Every logic, structure, grid, macro, placement, power,
parasitics and corner check passes. What fails:

==============  ==================================================================
Check           Figure
==============  ==================================================================
routing         34 of 38 rule items, at the router's 10,314 violations
lvs             211 shorts, VDD to VSS among them, at the same places
drc             15 of 18 rule items on the 673 of 3,362 windows run, all there
slack           setup -223.2 ps (func, SS), hold -123.3 ps (SS) and -119.5 ps (FF)
clocks          sample port registers 102.7 ps from the mean against 50 ps
electrical      989 pins over the 320 ps slew limit at SS, worst 1.894 ns
ir              2.47% (VDD) and 2.58% (VSS) against 2.0%
crossings       3,146 crossings without an entry; with six entries now listed it passes
mutants         25 of 30 against the required 85%
==============  ==================================================================

The crossing entries (two Gray pointer synchronizers of each fronthaul FIFO,
the reset pins, each domain's reset into the other and the FIFO words as
qualified data) were then checked alone on the same database
(``signoff run --only crossings``), which passes.

Flat timing across the hierarchy (``flow/checks/flat_timing.sh``, on the
sign-off run's netlists and parasitics of both levels) gives at SS an
insertion delay of 669.5 to 926.5 ps and 257.1 ps of skew, setup -258.3 ps in
func and hold -123.2 ps. The latest leaf is ``u_combine/column_q[2][5]``,
whose clock net runs through the router's violations in the channel; 2,724
of the top's drivers carry no parasitics in the flat session.

Not done
--------

The top is routed with violations, so its sign-off figures mostly measure the
two crowded places rather than the design. The next changes are the strip's
layout (the store both ways from the mouth, the fronthaul units spread, the
compressor at the mouth), hold repair that does not move placed cells after
routing, and a cure for the channel under column 3, whose through-traffic was
not reduced. The clock tree's pad buffers and their nets should get different
names. The 2,724 drivers without parasitics in the flat session were not
traced.

Global routing with the trunk on M6 and M7 (run 60)
---------------------------------------------------

Run 60's route stage (``make utila_ulc-route THREADS=8``) starts from the
clock tree of run 60, in which every clock net that drives only buffers had
the trunk's rule of twice the width and spacing, and the route stage gives
non-leaf clock nets M6 and M7. Global routing did not settle in 30 iterations
and then took the rule off one net and started again, as in run 42::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_channel3_clock_12636

That net is the tree builder's first level under column 3's channel root. The
run was stopped after about 25 minutes. The route stage now keeps the rule
only on the trunk and on the delay chains ahead of its taps and roots (78
nets) and takes it off the builder's nets and the leaf units' delay chains
(166 nets). Run again, global routing went through three rounds of 30
iterations, taking the rule off the east half of the H-tree and then off the
line to the east strip, and stopped with overflow::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_east_clock_12639
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_strip_clock_12642
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

=====  =========  ======  ========
Layer  Demand     Usage   Overflow
=====  =========  ======  ========
M2     478,318    15.81%  1
M4     344,257    12.63%  3
M6     118,774    6.36%   14
M7     325,122    7.30%   293
total  2,021,615  11.06%  311
=====  =========  ======  ========

All six congestion markers lie in one column of gcells at x = 654.4 um and
y = 197.2 to 209.2 um, the channel between ``u_part3`` (top edge at
198.3 um) and ``u_part7`` (bottom edge at 210.3 um), about 31 um west of
column 3's tap. The nets listed there are the channel's east-west buses
(``column_data``, ``sum_i``, ``u_combine``), column 3's channel stage and the
builder's clock nets under column 3's channel root
(``clknet_0_core_clk_channel3_clock_12636``, leaf nets). The overflow is on
M7, which is vertical there, so it is demand that crosses the channel at that
place, not the buses along it. Run 50 routed the same channel without
overflow with clock nets on M4 to M7 at the default width. The cause at x =
654.4 um was not read further in this run: which nets turn there, and whether
the non-leaf clock nets, now held to M6 and M7, took the channel's vertical
M3 and M5 capacity away from them, is the next thing to measure, for example
with the clock layers at M4 to M7 and the rule on the trunk alone.

A probe then ran global routing alone on run 60's clock tree database, on six
threads, with the clock layers at M4 to M7 and the rule kept only on the
trunk's own 23 nets (the trunk, the H-tree, the line to the east strip and
the lines to the south roots). It routed without overflow after 18
iterations, with M7 at 7.89% and M6 at 6.07% of their resources. The route
stage now does the same. Which layers the trunk took in the probe was not
read, and repair and detailed routing have not run with these settings.

Run 60 therefore has no globally routed database, and its route, ECO and
final stages have not run. The ECO stage was tried on the routed partition of
run 60 instead, as the top's stage would run it (``flow/scripts/eco.tcl`` with
the partition's environment, on four threads), with this result from its
``eco.rpt``::

                                             before        after
    Hold WNS at FF                             -2.6          5.2
    Hold TNS at FF                            -19.1          0.0
    Hold violating endpoints                     15            0
    Setup WNS at SS                            21.4         21.4
    Pins over the slew limit                    251           35
    Router violations                             0            0
    Cells added                                  47
    Cells moved by legalization                   0
    Nets rerouted                                94

Its first attempt crashed in ``repair_design`` (signal 11 in
``GlobalRouter::getPinGridPositions``) because the global router had no
routes in the session, so incremental global routing now starts before the
repair. Its second left one router violation after three iterations, so on
a database without violations the routing now goes on until none is left
(four iterations here). The slew figure is in mission mode; the 35 pins left
were not read.

The top on the fitted RC table (runs 62 and 63)
-----------------------------------------------

Run 62 rebuilt both levels from a clean checkout at commit d748762 on eight
threads, the first top built with its fitted RC table and on the partition
views of the new tree. The partition's figures equal run 61's, and its whole
sign-off run passed. The top's table raises the signal wire estimate from
0.171 to 0.204 fF/um, after run 50's extraction read the old estimate
at 75 to 94% of the extracted C per layer. The top then missed setup by far
more than run 60 had shown on the old estimate:

=======================================  ============  ============  ============
Figure at SS                             Run 60        Run 62        Run 63
=======================================  ============  ============  ============
placement, flow's figure (scan_en free)  +22.6 ps      −171.0 ps     —
placement, mission mode                  —             −134.6 ps     −2.4 ps
clock tree, mission mode                 —             −133.9 ps     −118.6 ps
clock tree, flow's figure                +0.5 ps       −172.2 ps     −373.8 ps
insertion through the partitions         628.2 ps      631.9 ps      632.3 ps
skew through the partitions              107.2 ps      98.9 ps       99.3 ps
hold buffers                             5,850         4,426         4,685
=======================================  ============  ============  ============

The placement's repair ran with ``scan_en`` free. The flow's one-period bound
on ``scan_en`` at the packet store's enable pins made 12,036 violating
endpoints at −171.0 ps, and the repair spent itself on them. The worst
mission paths were left at the anchor bus from ``u_anchor_dist`` in the east
strip to ``u_part0`` and ``u_part4``, about 700 um west, through a chain of
``BUFx6f`` repeaters at about 77 ps each. The placement report's worst
mission path, and two of the worst after the clock tree (a session of its own
on ``cts.odb`` with placement parasitics and ``scan_en`` held low)::

    placement   -134.6   u_anchor_dist/anc_port[1]$_SDFFE_PN0P_ to u_part0 (anc_port[1])
    clock tree  -129.1   u_part4/anc_data[115]
    clock tree  -118.8   u_core_reset_sync/sync_stage1$_DFF_P_/D, from core_rst_n

Run 63 repairs setup in mission mode at placement and after the clock tree,
as the route stage already did (commit 12dbfa8). Placement repair then
started from −560.9 ps on 2,557 endpoints (``u_bfp/rounded_q[5]``) and ended
at −2.4 ps with 775 cells fewer. After the clock tree, mission setup reads
−118.6 ps. The worst paths are the reset input into its synchronizer
(−118.6 ps, from the port's reference pin at 828.3 ps against the one-period
bound), the top's scan paths into the partitions' ``scan_in`` pins (−111.0 ps
at ``u_part3``, which the partitions' views time like data, while sign-off's
modes hold ``scan_en``), and the anchor bus into column 0 (−78.1 ps). The
flow's figure with ``scan_en`` free falls to −373.8 ps, since the bound on
``scan_en`` is no longer repaired. No sign-off mode times that bound.

Global routing of run 62 did not converge. After 30 iterations it took the
rule off ``core_clk_east_clock_15709`` (GRT-0273) and began again, and it was
its make was stopped after 25 more. The router itself went on without a
log, since run 63's route stage took over the log file, alongside run 63
until both were stopped at the end of the session, and neither wrote a
globally routed database, so run 62 gives no final figure. A three-iteration probe of
the same database on four threads, with the route stage's settings, left
5,260 overflow, 4,175 of it on M6 and 4,082 of all of it in gcells without
horizontal capacity over ``u_part3`` and ``u_part7`` at x = 650 to 700 um and
y = 160 to 240 um. That is where the channel under column 3 runs full, so the
router sent east-west pieces over the partitions. The nets most often named
there are repair buffers' nets (13,026 markers), ``column_data`` (1,403),
``cfg_rdata`` (661) and the combiner's column 3 inputs ``u_combine/column_i``
and ``column_q`` (888). Run 63's global routing went the same way: it took
the rule off ``core_clk_east_clock_14699`` after 30 iterations and off
``core_clk_strip_clock_14701`` after 30 more, and was in its third round
when it was stopped. Both routers shared the machine from run 63's start, so
their iterations took longer, but at a fixed thread count their results do
not depend on it. The same probe on run 63's clock tree left 6,151,
and with every non-default rule taken off, 5,475, so neither the repair in
mission mode nor the trunk's rule moves it. Three iterations are not
comparable with a converged route, and run 60's database, whose 30-iteration
probe converged after 18 iterations, no longer exists, so what in run 62 fills
the channel at that place was not found.
