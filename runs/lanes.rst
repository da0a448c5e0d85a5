Lanes and memory channels
=========================

Runs of 2026-12-26 (evening) towards a release 1.2 whose engine places its
lanes by the data flow, for more setup slack, less power and a global route
without overflow (the targets are the project's own, not the specification's).
The RTL is release 1.1's (commit 976645d) throughout. Each run below was a
``make BUILD=build/NAME SETTINGS strip_engine`` (or ``ink_split``) in a build
folder of its own, on the tree that became commit 3cb55bd, whose flow has
every setting named here at release 1.1's default; the runs were not repeated
on that commit. The settings are those of ``flow/strip_engine.mk`` and
``flow/ink_split.mk``. Slack is setup at SS and hold at FF. "Flow" figures
are the router's own (``reports/eco.rpt``, after the ECO stage); "sign-off"
figures are from ``signoff run ... -D flow=build/NAME --only slack,power``
(C1 and C2 with ``electrical`` too) on that layout, each in an output folder
of its own.

Each picture is drawn by ``flow/floorplan_picture.py --congestion`` from the
DEF that global route started from (the clock-tree stage's), with the cells
coloured by unit and each gcell edge of the first global route over the
adjusted capacity marked (red horizontal, black vertical). The routed
layouts keep those places; the repair on the global routes and the ECO add
buffers and resize cells.

Outcome: no layout tried was better than release 1.1 (run R11) on every
figure. The floorplan changes of runs C1 to C3 took global route from 296
edges over capacity to 4 or fewer and shortened the routed wire, but at R11's
share of SLVT cells they lost setup slack in sign-off (32.2 ps against
44.7 ps); the lane regions of runs L1 to L3 lengthened the wires and broke
timing at global route. R11's placement therefore stays the default, no goal
was added to the engine's configuration, and release 1.1 remains the release.

Baseline (run L0)
-----------------

``make BUILD=build/base strip_engine views`` at commit d621a70 rebuilt R11's
engine: its GDS has R11's digest (24fe844a709d9397...). The figures below are
R11's sign-off figures, read from its reports, and the flow's reports of L0.

The 20 worst setup endpoints at SS in sign-off (its table of endpoint
slacks), each with the worst path to it traced again on R11's layout and
sign-off's SS parasitics by ``flow/worst_paths.tcl``: the unit of each end
(from the register's name), the full adders on the path and its longest
routed net.

==  ==========  =============================================================  ======  =========================================================  ======  ===  ================
#   Slack (ps)  Endpoint (register)                                            End     Startpoint (register)                                      Start   FAs  Longest net (um)
==  ==========  =============================================================  ======  =========================================================  ======  ===  ================
1   44.7        ``g_lane[3].u_lane.u_allocator.loop_volume[177]$_DFF_P_``      lane 3  ``g_lane[2].u_lane.loop_valid$_SDFF_PP0_``                 lane 2  4    37.1
2   46.3        ``g_lane[0].u_lane.u_allocator.residual[15]$_DFFE_PP_``        lane 0  ``g_lane[0].u_lane.u_allocator.loop_volume[13]$_DFF_P_``   lane 0  10   6.4
3   47.8        ``g_lane[3].u_lane.u_allocator.loop_volume[39]$_DFF_P_``       lane 3  ``g_lane[2].u_lane.loop_valid$_SDFF_PP0_``                 lane 2  5    37.1
4   47.9        ``g_lane[1].u_lane.u_allocator.loop_volume[101]$_DFF_P_``      lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  5    30.7
5   48.3        ``g_lane[1].u_lane.u_allocator.loop_volume[80]$_DFF_P_``       lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  2    45.0
6   49.2        ``g_lane[0].u_lane.u_allocator.residual[17]$_DFFE_PP_``        lane 0  ``g_lane[0].u_lane.u_allocator.loop_volume[13]$_DFF_P_``   lane 0  10   6.4
7   49.5        ``g_lane[2].u_lane.u_allocator.loop_volume[88]$_DFF_P_``       lane 2  ``g_lane[1].u_lane.loop_slot$_DFF_P_``                     lane 1  4    5.6
8   49.5        ``g_lane[2].u_lane.u_interpolator.level_carry_in[1]$_DFF_P_``  lane 2  ``g_lane[2].u_lane.u_interpolator.double[2]$_DFF_P_``      lane 2  7    32.2
9   49.6        ``g_lane[0].u_lane.u_allocator.residual[12]$_DFFE_PP_``        lane 0  ``g_lane[0].u_lane.u_allocator.loop_volume[13]$_DFF_P_``   lane 0  10   10.9
10  49.8        ``g_lane[0].u_lane.u_allocator.carry[15]$_SDFFE_PP0P_``        lane 0  ``g_lane[0].u_lane.u_allocator.carry[11]$_SDFFE_PP0P_``    lane 0  11   19.5
11  50.3        ``g_lane[0].u_lane.u_allocator.carry[13]$_SDFFE_PP0P_``        lane 0  ``g_lane[0].u_lane.u_allocator.loop_volume[13]$_DFF_P_``   lane 0  10   6.4
12  50.4        ``g_lane[3].u_lane.u_allocator.carry[5]$_SDFFE_PP0P_``         lane 3  ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    7.1
13  50.8        ``g_lane[3].u_lane.u_allocator.loop_volume[101]$_DFF_P_``      lane 3  ``g_lane[2].u_lane.loop_valid$_SDFF_PP0_``                 lane 2  5    37.1
14  51.0        ``g_lane[2].u_lane.u_allocator.carry[18]$_SDFFE_PP0P_``        lane 2  ``g_lane[2].u_lane.u_allocator.loop_volume[66]$_DFF_P_``   lane 2  10   9.1
15  51.8        ``g_lane[1].u_lane.u_allocator.loop_volume[134]$_DFF_P_``      lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  3    23.0
16  52.8        ``g_lane[3].u_lane.u_allocator.residual[6]$_DFFE_PP_``         lane 3  ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    7.1
17  52.8        ``g_lane[1].u_lane.u_allocator.loop_volume[138]$_DFF_P_``      lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  3    23.0
18  52.9        ``g_lane[1].u_lane.u_allocator.loop_volume[137]$_DFF_P_``      lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  3    23.0
19  53.1        ``g_lane[1].u_lane.u_allocator.loop_volume[83]$_DFF_P_``       lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  2    45.0
20  54.2        ``g_lane[1].u_lane.u_allocator.loop_volume[132]$_DFF_P_``      lane 1  ``g_lane[0].u_lane.loop_slot$_DFF_P_``                     lane 0  3    23.0
==  ==========  =============================================================  ======  =========================================================  ======  ===  ================

Eleven of the twenty start in the lane before (a lane's ``loop_valid`` or
``loop_slot`` register, which fans out to about 200 allocator registers of
the next lane), with a longest net of 23 to 45 um. The other nine lie inside
one lane, behind 7 to 11 ripple full adders of the allocator or the
interpolator, seven of them with no net longer than 11 um: those are set by
the logic's depth, and placement can take little from them. A target of
+60 ps needs every one of the twenty to gain 6 to 15 ps.

Power over the busy window, by sign-off's groups: 46.51 mW, of which the
clock network 2.58 mW, registers 8.03 mW, combinational logic 8.22 mW and
the memories 27.69 mW (leakage, counted within the groups, 0.92 mW).
Hold buffers: 1,922 (cells named ``hold*`` in ``final.def``). Routed wire:
216,363 um (M2 35,754, M3 69,726, M4 55,709, M5 55,174). SLVT share 4.2%
(1,253 cells), clock spread 30.6 ps at SS, utilization 67.1%.

Global route (first pass, before repair): the router counts 447 gcell edges
over the capacity that the 0.10 adjustment leaves, by 681 tracks, and its
congestion report lists 296 places; every one has free tracks, so no edge
is over the raw capacity. By layer (tracks over): M2 283, M3 90, M4 229, M5
79. By place (``flow/floorplan_picture.py --congestion``, horizontal and
vertical):

==================================  ==========  ========
Place                               Horizontal  Vertical
==================================  ==========  ========
strip above the memory columns      177         0
memory channels (39 in a halo)      0           83
at the memory columns' feet         2           29
over a memory (the curve pairs)     0           5
among the logic below the memories  0           0
along the port edge                 0           0
==================================  ==========  ========

.. image:: lanes/baseline.png

So the lanes' patches cause none of the 296. The strip above the columns
(0.912 um) carries 90 nets, most of them the error-line memories' shared
write data: 59 nets join the ``wd_in`` pins of all three error-line memories
and 13 of two, 8 join their address pins, and 4 the write data of all four
curve memories. Error line 0's pins face the first channel and error lines
1 and 2 the second, so those nets cross over the columns. The first two
channels face 542 and 532 signal pins (the lanes 0 and 1 curve pair with
error line 0, and error lines 1 and 2) and the third only 276, but all three
were 8.6 to 9.2 um wide, and the first two overflow at their mouths.

Lane regions (runs L1 to L3)
----------------------------

``flow/floorplan_strip_engine.tcl`` can place the units in regions
(``LANE_ARRANGEMENT``, default none). A cell's unit comes from its name where
synthesis kept one (registers and memories: ``g_lane[k]``, ``u_error_line``,
``u_control``, ``g_skew``, ``u_packer``); unnamed logic takes the unit most
frequent among the cells it drives, a stage back from the registers at a
time, then among the cells it shares a net with (nets of more than 12 pins,
the clock, scan-enable and scan-in pins left out). Each region spans the band
below the memories' halo, lanes 0 and 1 from the west edge, lanes 2 and 3
from the east edge and the rest centred under the error-line columns, and is
as wide as its unit's cell area (times ``LANE_GROWTH``) at the engine's
utilization needs. The router's regions are closed to every other cell
(GPL-9040), so the scan stage, which makes each scan flop anew, now puts it
in its flop's region, and ``regions_follow`` (``flow/report.tcl``) adds each
buffer that a later stage inserts to the region of the cells it serves.
Before those two changes, a run with the lanes' cells fenced had its
registers outside the regions (setup -129.7 ps after placement), and one with
only the registers fenced could not fit the logic outside them (GPL-0301,
122.6%).

======================  ======  ========  ========  =========  ==========
Run                     Place   GR slack  GR edges  GR tracks  GR wire
======================  ======  ========  ========  =========  ==========
L0 (R11)                +37.0   +3.6      296       681        271,966
L1 columns at 62%       +21.1   -135.0    262       556        384,880
L2 columns, 1.25 times  +2.3    -137.1    135       163        352,774
L3 halves               +31.2   -4.7      97        119        305,145
======================  ======  ========  ========  =========  ==========

Settings: L1 ``strip_engine_LANE_ARRANGEMENT="lane0 lane1 line lane2
lane3"`` with ``strip_engine_LANE_GROWTH=1.0``; L2 the same arrangement
with ``strip_engine_TOP_CHANNEL=2.4 strip_engine_CHANNEL_WIDTHS=pins``
(growth 1.25, no feet); L3 ``"lane0+lane1 line lane2+lane3"`` with the same
channels. None was routed on: each is far behind L0 at global route. The
cause is the wire: the lanes share few nets (167, 159 and 165 between
neighbours, 110 from lane 3 to the error line) against about 5,000 inside
each, and a column 17 to 22 um wide and 60 um tall stretches a lane's own
nets. L2's placed nets measured 18% longer (half-perimeter, signal nets,
214,444 um against 181,039 um), its routes detoured, and its overflow moved
into the logic (82 horizontal edges there, and 92 in L3). The free placer's
patches follow the memories' pins and the ports and give shorter wire.

.. image:: lanes/columns.png

.. image:: lanes/halves.png

Channels, strip and feet (runs C1 to C3)
----------------------------------------

From the baseline's causes: ``TOP_CHANNEL`` 2.4 um (50 M4 tracks) above the
columns; ``CHANNEL_WIDTHS = pins``, where each channel keeps its least width
(five hold buffers an input, half full) and shares the rest by the signal
pins it faces; and ``FOOT_HEIGHT`` bands below each channel's mouth, in which
cells fill at most ``FOOT_DENSITY`` (50%) of the area, inset by a halo from
the channel's sides and two rows from its halo so that no tap cell lies under
them. The channels came out 9.91, 10.01 and 6.75 um (were 9.10, 8.62 and
9.20).

=====================  ========  =================  ==========  ==============  =============  ==========  ============  ========  ===========  =========  ============
Run                    GR slack  GR edges (tracks)  Flow setup  Sign-off setup  Sign-off hold  Power (mW)  Hold buffers  SLVT (%)  Routed wire  Cell area  Clock spread
=====================  ========  =================  ==========  ==============  =============  ==========  ============  ========  ===========  =========  ============
L0 (R11)               +3.6      296 (681)          +35.7       +44.7           +18.61         46.51       1922          4.2       216,363      4245.0     30.6
C1 strip and channels  +22.7     17 (18)            +35.2       +40.6           +18.65         46.34       1655          6.4       216,679      4142.5     24.6
C2 C1 and 6 um feet    -7.3      4 (4)              +40.3       +46.1           +18.85         46.32       1618          8.1       213,415      4154.4     24.1
C3 C1 and 9 um feet    +17.5     1 (1)              +30.2       n/a             n/a            n/a         1655          6.6       210,671      4177.9     26.5
=====================  ========  =================  ==========  ==============  =============  ==========  ============  ========  ===========  =========  ============

Settings: C1 ``strip_engine_TOP_CHANNEL=2.4 strip_engine_CHANNEL_WIDTHS=pins``;
C2 adds ``strip_engine_FOOT_HEIGHT=6`` and C3 ``strip_engine_FOOT_HEIGHT=9``.
Wider bands without the inset put tap cells under them, which the detailed
placer's check refuses (DPL-0033).

C2 is better than R11 on every figure in the table but one: its SLVT share
doubled. Its global route read -7.3 ps, and the repair on the global routes,
which in the flow may use every flavour at once, put 1,041 cells into SLVT
(4.4% to 8.0%). Its +46.1 ps is therefore bought with SLVT cells, which the
targets rule out, and its SLVT share is worse than R11's. In C2's sign-off
the second worst endpoint is a configuration register of engine control
(``u_control.width_last[12]``, +46.3 ps from ``cfg_data[1]``, a 70 um net),
which the flow reads 196 ps better than sign-off (below, Weaknesses).

.. image:: lanes/channels.png

.. image:: lanes/feet6.png

.. image:: lanes/feet9.png

Draws at R11's SLVT share (runs D0, D1 and F0)
----------------------------------------------

``ROUTE_SLVT_FIRST = 1`` makes the repair on the global routes try without
SLVT first and add it only where paths still miss, as the clock-tree stage
already does. With it, each floorplan was routed with three draws of the
placer (``PLACE_SEED`` 1 to 3; 1 is the placer's default, and release 1.1's
layout is unchanged with it given):

==================  ====  =================  ==========  ==============  =============  ==========  ============  ========  ===========
Run                 Seed  GR edges (tracks)  Flow setup  Sign-off setup  Sign-off hold  Power (mW)  Hold buffers  SLVT (%)  Routed wire
==================  ====  =================  ==========  ==============  =============  ==========  ============  ========  ===========
D0 R11's floorplan  1     296 (681)          +38.9       +46.0           +18.93         46.51       1866          4.2       216,583
D0                  2     340 (825)          +35.8       n/a             n/a            n/a         1776          4.7       219,967
D0                  3     346 (664)          +42.9       n/a             n/a            n/a         1819          4.4       219,182
D1 C2's floorplan   1     4 (4)              +26.3       +32.2           +18.51         46.46       1656          3.7       214,744
D1                  2     4 (4)              +33.1       n/a             n/a            n/a         1748          3.6       215,271
D1                  3     2 (2)              +32.7       n/a             n/a            n/a         1666          4.5       215,801
F0 strip of 2.4 um  1     62 (79)            +27.5       n/a             n/a            n/a         1677          4.7       212,682
F0                  2     14 (14)            +23.9       n/a             n/a            n/a         1912          3.7       213,062
==================  ====  =================  ==========  ==============  =============  ==========  ============  ========  ===========

Settings: D0 ``strip_engine_ROUTE_SLVT_FIRST=1 strip_engine_PLACE_SEED=N``;
D1 adds ``strip_engine_TOP_CHANNEL=2.4 strip_engine_CHANNEL_WIDTHS=pins
strip_engine_FOOT_HEIGHT=6``, and F0 only ``strip_engine_TOP_CHANNEL=2.4``
(two draws). Over the draws C2's floorplan keeps its
overflow of 2 to 4 edges and 0.9 to 2.1% less wire, but its flow setup slack
is lower in every draw (+30.7 ps on average against +39.2 ps), and D1's first draw is 13.8 ps short of D0's in
sign-off. D1's 20 worst endpoints in sign-off (the same table as the
baseline's):

==  ==========  ===========================================================  =======  =========================================================  ======  ===  ================
#   Slack (ps)  Endpoint (register)                                          End      Startpoint                                                 Start   FAs  Longest net (um)
==  ==========  ===========================================================  =======  =========================================================  ======  ===  ================
1   32.2        ``u_control.width_last[12]$_DFFE_PP_``                       control  ``cfg_data[0]``                                            port    0    71.0
2   33.4        ``g_lane[0].u_lane.u_allocator.residual[9]$_DFFE_PP_``       lane 0   ``g_lane[0].u_lane.u_allocator.carry[0]$_SDFFE_PP0P_``     lane 0  7    17.9
3   41.6        ``g_lane[3].u_lane.u_allocator.residual[7]$_DFFE_PP_``       lane 3   ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    6.6
4   43.2        ``g_lane[3].u_lane.u_allocator.loop_threshold[31]$_DFF_P_``  lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  5    28.7
5   44.1        ``g_lane[2].u_lane.u_allocator.residual[22]$_DFFE_PP_``      lane 2   ``g_lane[2].u_lane.u_allocator.carry[11]$_SDFFE_PP0P_``    lane 2  8    26.4
6   44.3        ``g_lane[3].u_lane.u_allocator.loop_threshold[32]$_DFF_P_``  lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  5    28.7
7   44.9        ``g_lane[3].u_lane.u_allocator.residual[5]$_DFFE_PP_``       lane 3   ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    8.6
8   45.5        ``g_lane[2].u_lane.u_allocator.loop_volume[68]$_DFF_P_``     lane 2   ``g_lane[1].u_lane.loop_slot$_DFF_P_``                     lane 1  5    27.8
9   45.7        ``g_lane[0].u_lane.u_allocator.residual[7]$_DFFE_PP_``       lane 0   ``g_lane[0].u_lane.u_allocator.loop_volume[78]$_DFF_P_``   lane 0  7    7.3
10  46.2        ``g_lane[3].u_lane.u_allocator.loop_volume[182]$_DFF_P_``    lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  4    28.7
11  46.4        ``g_lane[3].u_lane.u_allocator.carry[8]$_SDFFE_PP0P_``       lane 3   ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    5.4
12  46.5        ``g_lane[3].u_lane.u_allocator.carry[6]$_SDFFE_PP0P_``       lane 3   ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    6.6
13  46.6        ``g_lane[3].u_lane.u_allocator.loop_threshold[33]$_DFF_P_``  lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  5    28.7
14  46.7        ``g_lane[3].u_lane.u_allocator.loop_threshold[27]$_DFF_P_``  lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  5    28.7
15  46.9        ``g_lane[3].u_lane.u_allocator.loop_threshold[24]$_DFF_P_``  lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  5    28.7
16  47.0        ``u_control.width_last[11]$_DFFE_PP_``                       control  ``cfg_data[0]``                                            port    0    71.0
17  47.7        ``g_lane[3].u_lane.u_allocator.residual[9]$_DFFE_PP_``       lane 3   ``g_lane[3].u_lane.u_allocator.loop_volume[156]$_DFF_P_``  lane 3  9    5.4
18  47.8        ``g_lane[3].u_lane.u_allocator.loop_threshold[25]$_DFF_P_``  lane 3   ``g_lane[2].u_lane.loop_slot$_DFF_P_``                     lane 2  5    28.7
19  48.1        ``g_lane[2].u_lane.u_allocator.residual[14]$_DFFE_PP_``      lane 2   ``g_lane[2].u_lane.u_allocator.carry[11]$_SDFFE_PP0P_``    lane 2  8    26.4
20  48.9        ``g_lane[2].u_lane.u_allocator.loop_volume[76]$_DFF_P_``     lane 2   ``g_lane[1].u_lane.loop_slot$_DFF_P_``                     lane 1  5    27.8
==  ==========  ===========================================================  =======  =========================================================  ======  ===  ================

Its worst endpoint is the control register above, now +32.2 ps (R11
+92.7 ps, D0 +87.9 ps). Without it, D1's worst is +33.4 ps inside lane 0,
behind 7 full adders with a longest net of 17.9 um. With the taller strip the
band of logic below the memories is 1.5 um lower, and the foot bands take
three more areas of 6 um from it. The strip alone (F0) already loses setup
in both its draws (+27.5 and +23.9 ps in the flow, worst paths again from
one lane's ``loop_slot`` into the next), while it takes the overflow to 62
and 14 edges and the wire down 1.7%; so the loss is not the channels' or the
bands' alone. Why a lower band costs the cross-lane paths was not found.

D1's first draw and F0's first draw (F0's 62 edges are all in and at the
mouths of the channels, none in the strip any more):

.. image:: lanes/draw_d1_seed1.png

.. image:: lanes/draw_f0_seed1.png

Stronger timing weights in placement (run E0)
---------------------------------------------

Eleven of the baseline's twenty worst paths cross from one lane into the
next on a net of 23 to 45 um, so E0 let slack weight the placer's nets more:
``PLACE_NET_WEIGHT`` 10 and ``PLACE_CRITICAL_NETS`` 20 (the placer's defaults
are 5 and 10), on R11's floorplan with ``ROUTE_SLVT_FIRST = 1``, over the
same three draws as D0.

====================  ====  =================  ==========  ========  ===========
Run                   Seed  GR edges (tracks)  Flow setup  SLVT (%)  Routed wire
====================  ====  =================  ==========  ========  ===========
E0 weights 10 and 20  1     250 (581)          +27.3       5.1       219,575
E0                    2     281 (745)          +29.6       4.5       218,872
E0                    3     348 (942)          +30.6       6.0       219,444
====================  ====  =================  ==========  ========  ===========

Setup came out 6 to 12 ps below D0's draw for draw, with more wire and a
higher SLVT share; the weights were not taken further, and stay at the
placer's defaults.

E0's second draw: the stronger weights leave the strip's 177 edges as
they were.

.. image:: lanes/draw_e0_seed2.png

Top (runs T5 to T8)
-------------------

R11's top: 201 of its congestion report's places, by 229 tracks (218 edges
by the router's count), all with free tracks; by layer M2 59, M4 132, M6 37,
M7 1. 196 horizontal and 1 vertical lie in the spine, over the register
block, the AXI slave and the drop merger, which the placer packs into the
spine's western half where the pixel buses of the eastern engines pass on M2
and M4; 4 lie over an engine. The kept tracks are on M6 and M7 only, and
those layers hold 38 of the 229 tracks over, so they are not the cause.

============================  ======  ========  =========  ======  =====  ========
Run                           Engine  Density   GR edges   Flow    Flow   Routed
                                                (tracks)   setup   hold   wire
============================  ======  ========  =========  ======  =====  ========
R11                           L0      0.6       201 (229)  +63.7   +25.4  531,793
T8                            C2      0.6       307 (347)  +85.8   +27.4  532,480
T5 routability-driven         C2      0.6       307 (347)  +85.8   +27.4  532,480
T6                            C2      0.5       133 (138)  +68.9   +27.2  547,669
T7                            C2      0.45      54 (60)    +63.8   +25.9  566,535
============================  ======  ========  =========  ======  =====  ========

Settings: C2's engine settings with ``ink_split_PLACE_DENSITY=0.5`` (T6) or
``0.45`` (T7). T5 added ``-routability_driven`` to the placement and changed nothing (the
same reports); the option was not kept. A lower density spreads the spine's
logic: T7 leaves 51 horizontal edges in the spine, still at the register
block and the drop merger, mostly on M4, for 6.5% more wire. Since the engine
stays as it was, the top keeps release 1.1's density of 0.6; with a new
engine, 0.45 is the setting to try first.

.. image:: lanes/top_release_1_1.png

.. image:: lanes/top_density045.png

Best figure of each target
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Target
     - R11
     - Best seen, and in which run
   * - 1. setup at SS, every mode
     - +44.7 ps
     - +46.1 ps (C2, with SLVT 8.1%); +46.0 ps at R11's SLVT share (D0, draw 1)
   * - 2. power over the busy window
     - 46.51 mW
     - 46.32 mW (C2); 46.46 mW (D1, draw 1)
   * - 3. global-route edges over the adjusted capacity; routed wire
     - 296 edges; 216,363 um
     - 1 edge (C3), 4 (C2, D1); 210,671 um (C3)
   * - 4. the rest at least as good
     - as released
     - no run: C2 doubles the SLVT share, D1 loses setup

Weaknesses found
----------------

- The flow times the engine's input ports about 196 ps more kindly than
  sign-off: the configuration path from ``cfg_data`` to
  ``u_control.width_last`` reads +226.8 ps in the flow and +32.2 ps in
  sign-off on D1: sign-off starts the input's external delay at the
  reference register's clock arrival (194.7 ps), and the router at zero. In
  R11 the path has +92.7 ps in sign-off, so it does not bind release 1.1,
  but a new floorplan can move such registers away from their ports unseen.
  Not worked round. Later measurement (run record Engine margin, section
  Port timing) showed that the stages that repair read input ports as
  sign-off does; the 196 ps came from ``flow/worst_paths.tcl``, which read
  the constraints before the clock-tree flag, and the D1 figure above is that
  script's.
- The flow's setup slack moves by about 10 ps from one draw of the placer to
  the next (D0 and D1), as much as the changes judged here, so a single run
  decides nothing; three draws were run for each floorplan, one of each
  signed off.
- The repair on the global routes uses every flavour at once in the default
  flow (``ROUTE_SLVT_FIRST = 0``), so a layout that misses at global route
  can double its SLVT share there (C2), although the placement and
  clock-tree stages keep SLVT for paths that still miss.
