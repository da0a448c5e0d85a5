Engine margin
=============

Runs of 2026-12-26 and 27 towards a release 1.2 whose engine has more setup
margin, fixed at the causes that release 1.1's reports show, whose flow
times the ports as sign-off does, and whose engine floorplan routes without
crowding. The targets are the project's own, not the specification's. Each
run was a ``make BUILD=build/NAME SETTINGS all`` (or ``strip_engine``) in a
build folder of its own on the tree that became the commit named, with the
settings named; sign-off figures are from ``signoff run ... -D
flow=build/NAME`` in an output folder of its own (``--only slack,power``
unless the text says a whole run). Slack is setup at SS and hold at FF.
"Flow" figures are the router's own (``reports/eco.rpt``).

Outcome: the RTL now hands the loop flags and the last share over to the
row below as the reports asked, and the flow reads both port directions as
sign-off does. The default build (run K3, the candidate for release 1.2) signed off whole at
the engine with SIGNOFF PASS at +51.8 ps setup and +21.8 ps hold, 1 gcell
edge over the adjusted capacity, 209,750 um of wire and 46.25 mW, against
release 1.1's +44.7 ps, +18.6 ps, 296 edges, 216,363 um and 46.51 mW. The
target of +60 ps was missed. The release run of the candidate (R12) ended
SIGNOFF PASS at ``--release`` at both levels, but the top's IR drop rose to
1.35% on VDD and 1.50% on VSS at ``u_engine0`` (release 1.1: 1.34% and
1.38%, the limit 1.5%), so the layout is not at least as good as release
1.1's on every figure, no release 1.2 was made and release 1.1 remains the
release (section Release run). The default build at the last commit of
these runs is the candidate.

Baseline (release 1.1, run R11)
-------------------------------

R11's engine timed again at SS with sign-off's own parasitics, in both
modes. OpenROAD on sign-off's export of the layout reproduces sign-off's
table of endpoint slacks to 0.0 ps on every endpoint; the router on the same
parasitics reads the worst endpoint 1.7 ps worse (one AO32 arc, 69.2 ps
against 59.6 ps), so the counts below use OpenROAD's paths.

Setup endpoints under +60 ps: 61 in func (the router finds 86), none in
shift (5 ns). By unit of the endpoint and cause of its worst path, taken in
the order port, cross-lane start, adder depth (7 or more full adders and no
net over 15 um), other:

==========  ==========  ===========  ====  =====  ===
Endpoint    Cross-lane  Adder depth  Port  Other  All
==========  ==========  ===========  ====  =====  ===
lane 0      0           6            0     2      8
lane 1      25          0            0     2      27
lane 2      5           3            0     2      10
lane 3      12          3            0     1      16
All         42          12           0     7      61
==========  ==========  ===========  ====  =====  ===

The 42 cross-lane endpoints start at four registers: lane 0's ``loop_slot``
(25), lane 2's ``loop_valid`` (12), lane 1's ``loop_slot`` (4) and lane 1's
``loop_valid`` (1); 41 end at ``u_allocator.loop_volume``. With four lanes
``loop_slot`` only ever holds 0. Each flag register drives 1 to 3 cells on a
net of 0.2 to 2.1 um; the long wires (20 to 55 um) are the outputs of the
first gates behind it, which fan out to 404 D pins in the next lane. The
seven "other" endpoints are adder-deep too, with one net over 15 um each
(the first buffer after the start register in six of them).

R11's 1,922 hold buffers (2,047 inserted, 125 later removed or resized away),
each classed by the worst hold path through it at FF with sign-off's
parasitics:

=================================  =======  ==========  ===============================
Class                              Buffers  Worst FF    FF slack without the path's
                                            slack, ps   hold buffers, median (ps)
=================================  =======  ==========  ===============================
Into memory pins                   875      +26.0       -15.2
From input ports                   533      +20.0       -17.0
Scan shift (QN to SI)              504      +21.1       +14.3
Register to register (functional)  10       +25.7       +21.1
To output ports                    0        n/a         n/a
=================================  =======  ==========  ===============================

Memory pins need them because the memories' Liberty asks 50 ps of hold and
each memory's clock arrives 132 to 172 ps at FF, against 90 to 98 ps at the
flops that drive their write data (725 of the 875 on ``wd_in``). Input ports
need them because the port budget's minimum is 0 at the reference register's
early arrival. The scan hops would pass without buffers (+14.3 ps) but not
the flow's 20 ps hold margin. By an estimate that takes out each path's
buffers smallest first while the slack stays positive, about 30 of the
input-port buffers are owed to the difference between the router's timing
and sign-off's.

RTL at the causes
-----------------

Three changes, each judged with the release 1.1 flow (R11's floorplan) and
then in sign-off on the first draw; the second and third draws of each are
flow figures:

- C1 (run r1): each forward into the row below registers its own copies of
  the upper lane's ``loop_valid`` and ``loop_slot``, one for each ink's prep
  and last share.
- C2 (run r2): the slot pipeline is built only when a lane has two slots; the
  copies of ``loop_slot`` go with it.
- C3 (run r6): the forward hands the last share over as a shift and a
  rounding carry, so that the lane below adds it into its demand in one carry
  chain. A first form (run r4) chose between the two rounded candidates after
  rounding instead; it made the prep stage's adder the worst path in synthesis
  and was replaced.

==========  ===========  =========  ========  ===============  ===============  ==============  ==========  ========
Run         Synthesized  GR slack   GR edges  Flow setup,      Sign-off setup   Sign-off hold   Power (mW)  SLVT (%)
            area (um2)                        draws 1/2/3                                                   draw 1
==========  ===========  =========  ========  ===============  ===============  ==============  ==========  ========
R11         3,393.9      +3.6       296       +35.7            +44.7            +18.6           46.51       4.2
r1 (C1)     3,493.7      +22.6      282       +34.3            +39.4            +18.3           46.50       4.6
r2 (C1-2)   3,458.5      +33.7      251       +40.1/39.7/42.5  +40.8            +18.8           46.24       4.9
r4          3,389.0      +8.2       326       +21.6/35.8/37.4  n/a              n/a             n/a         13.5
r6 (C1-3)   3,317.4      +16.2      216       +45.2/30.5       n/a              n/a             n/a         8.4
==========  ===========  =========  ========  ===============  ===============  ==============  ==========  ========

The synthesized area moves by up to 3% with each change of the text while
the registers added or removed account for a few um2; synthesis aims every
path at its own estimate of zero slack, so which paths come out worst after
layout moves too. After C1 the worst path of r1 started at a copy of
``loop_slot`` and ran 24 cells deep with no long net. After C2, r2's worst
sign-off endpoint was a port path (``cfg_data[0]`` to
``u_control.width_last[12]``, +40.8 ps), and 32 of its 57 endpoints under
+60 ps started at an upper lane's residuals, through the rounding of the last
share ("g_lane[3]...loop_volume[205] from g_lane[2]...residual[37], +49.5
ps"), which C3 takes out of the path.

Synthesis options
-----------------

The synthesis's own datapath options were tried on release 1.1's RTL first
(the tool's names and settings are in ``tools/README.rst``), judged by cell
area, the number of full adders and the router's timing of the netlist, and
the promising ones at placement and global route over three draws:

- rebuilding adders that the text writes out costs 2.3% of cell area, over
  the budget of 0.2% that the die-area goal leaves, and removes one or two
  full adders from the loop's chains;
- rebuilding chains alone, and four tries at the default effort, give release
  1.1's netlist unchanged;
- the higher effort saves 2.9% of cell area; after the clock tree its three
  draws were no better than release 1.1's (means +33.0 against +34.7 ps), and
  after the ECO the same (+32.1 ps);
- layout-estimate figures closer to the flow's clock tree gave slower or
  larger netlists; aiming synthesis at 95% of the period (with the higher
  effort, +5 ps after the ECO in each draw, 434 to 437 gcell edges) changes
  what synthesis is constrained to and was not taken.

None shortens the allocator's chains of 8 to 12 full adders, which stay as
the text's one-cycle loop builds them. Synthesis stays as it was.

Port timing
-----------

The lanes record stated that the router times input ports from the clock's
edge at zero, about 195 ps more kindly than sign-off. Measured again on R11's
layout, the stages that repair (clock tree, route, ECO) read input ports as
sign-off does (``cfg_data[0]`` to ``u_control.width_last[12]``: +93.4 ps in
the flow, +92.7 ps in sign-off); ``flow/worst_paths.tcl`` read the
constraints before setting the clock-tree flag, so the port budgets lost
their reference register there (+283.7 ps), and that was where the 195 ps
came from. Two real differences remained:

- at outputs the router takes the reference register's arrival on the
  capture side with reconvergence credit, so the flow read output setup 16 to
  31 ps worse than sign-off and output hold about 11 ps worse;
- the router picks the reference register over both corners at once and
  sign-off in a session of one corner, 10 ps apart at SS on the new engine
  (201.1 against 191.1 ps), which moved every input path by that much.

``flow/port_delays.tcl`` now sets each output delay, and each input ``-max``
delay, again on the bare clock with the arrival of the register that sign-off
would take (late at SS for ``-max``, early at FF for output ``-min``); input
``-min`` delays keep their reference. The first form (outputs only, commit
17ed6a1) was used for every run from p6 on; the input ``-max`` part came last.
``flow/port_paths.tcl`` lists the ten worst port endpoints of each kind in
the flow beside sign-off's slack of the same endpoints.

==========================  ===================  ============================  ==========================
Layout, flow reading        Input setup          Output setup                  Hold (inputs, outputs)
==========================  ===================  ============================  ==========================
R11, as before              -1.5 to +0.7         16 to 31 worse                about 11 worse at outputs
R11, outputs corrected      8 of 10 within 6.6,  within 8.5                    within 1.5 and 2.4
                            two at 15.3, 15.5
Q3 engine, outputs          11.5 to 21.5 worse   -0.5 to +6.6                  within 3.2
Q3 engine, both             3.2 to 13.2 worse    1.7 to 7.8 worse              within 3.2
Q3 top, both                +10.5 to -3.0        one 17.2 worse                within 6.5
==========================  ===================  ============================  ==========================

Figures are flow less sign-off in ps over the ten worst endpoints of each
kind. On Q3's engine every one of the 40 rows is within 15 ps with both
corrections; on Q3's top 39 of 40, and ``drop_data[14]`` stays 17.2 ps
pessimistic, of which about 10 ps is the router's own extraction against
sign-off's. The two reset paths of R11 that stayed 15.3 and 15.5 ps apart
come to 6.5 ps with sign-off's parasitics read into the router, so the rest
is delay calculation on the reset's heavily loaded net.

Floorplan and draws
-------------------

On the new RTL (C1 to C3) and the output correction, release 1.1's
floorplan (run p6, first draw) reached +34.2 ps in the flow with 10% SLVT
cells and 263 edges. The floorplan of the lanes record's runs C1 to C3 (a
2.4 um strip above the memory columns, channels sized by the pins that face
them, 6 um bands of half density below their mouths) with the repair on the
global routes trying without SLVT first (run p6c) gave:

==========  ====  ========  ==========  ==============  =============  ==========  ========  ==========
Run         Draw  GR edges  Flow setup  Sign-off setup  Sign-off hold  Power (mW)  SLVT (%)  Cell area
==========  ====  ========  ==========  ==============  =============  ==========  ========  ==========
p6c         1     1         +45.4       +52.2           +17.3          45.98       4.5       4,097.1
p6c         2     1         +35.4       n/a             n/a            n/a         3.4       4,148.4
p6c         3     3         +26.5       n/a             n/a            n/a         5.0       4,063.1
Q3          1     1         +45.5       +52.3           +21.8          46.24       4.3       4,196.5
==========  ====  ========  ==========  ==============  =============  ==========  ========  ==========

p6c's first draw left the memories' write data at +17.3 ps of hold in
sign-off, below release 1.1's +18.6 ps: the ECO stage kept 12 ps where the
earlier stages keep 20, and sign-off's extraction reads those pins about 5 ps
worse than the flow's. Q3 is the same draw with the ECO keeping 20 ps
(``ECO_HOLD_MARGIN``), for 99 um2 of hold buffers and 0.26 mW.

Q3's engine signed off whole (``build/so/q3e``): SIGNOFF PASS with 28
checks, mutants and coverage among them::

    PASS  mutants      2 of 2 items passed, 610 s
    PASS  gatesim      20 of 20 items passed, 614 s
    PASS  ir           2 of 2 items passed, 730 s
    figures: ... synth_cells=23162 die_area_um2=17233 core_area_um2=16665 cell_area_um2=4196.5
      wire_length_um=2.0624e+05 power_mw=46.244 period_ns=0.952 setup_slack_ns=0.052253
      hold_slack_ns=0.021784 timed_endpoints=18950 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS strip_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its die is 17,233 um2 (17,360 um2 in release 1.1) at 62% utilization of the
synthesized area at the floor plan; it has 3,220 hold buffers (1,922).

The project's DFM report failed on Q3 at both levels: one clock net above
the engine's leaf nets took a 0.14 um jog on M3 in mid-route, and at the top
(every one of three draws) short pieces of M4 and M5 at leaf buffers lay
just beyond the 1 um that the report counts as pin access. Routing the
engine's clock nets above the leaf nets first on M4 and M5
(``CLOCK_FIRST``, as the top already does; run Q4) cleared the engine, and
the top built on Q4's engine passed too.

The 20 worst setup endpoints of the candidate K3 in sign-off, each traced by
``flow/worst_paths.tcl`` with sign-off's parasitics ("Router" is its slack
of the same path, a few ps lower on rows 7, 8, 13 and 16 from its delay
calculation on those parasitics):

==  ==========  ======  ==========================================  =======  ==========================================  =======  ===  ================
#   Slack (ps)  Router  Endpoint (register)                         End      Startpoint (register)                       Start    FAs  Longest net (um)
==  ==========  ======  ==========================================  =======  ==========================================  =======  ===  ================
1   +51.8       +51.7   ``u_allocator.loop_threshold[149]``         lane 2   ``u_allocator.residual[26]``                lane 1   10   25.4
2   +55.1       +54.8   ``u_allocator.loop_threshold[153]``         lane 2   ``g_forward[2].near_valid[1]``              forward  10   25.4
3   +55.3       +55.2   ``u_allocator.loop_threshold[116]``         lane 3   ``u_allocator.residual[14]``                lane 2   8    26.3
4   +56.0       +56.0   ``u_allocator.residual[16]``                lane 0   ``u_allocator.loop_volume[169]``            lane 0   8    14.7
5   +56.0       +56.0   ``u_allocator.carry[14]``                   lane 0   ``u_allocator.loop_volume[169]``            lane 0   8    14.7
6   +56.2       +56.0   ``u_allocator.loop_threshold[151]``         lane 2   ``g_forward[2].near_valid[1]``              forward  10   25.4
7   +56.6       +52.5   ``u_allocator.loop_volume[36]``             lane 2   ``u_allocator.residual[26]``                lane 1   11   24.2
8   +56.7       +52.0   ``u_allocator.loop_threshold[53]``          lane 1   ``last_end``                                lane 1   6    25.4
9   +56.9       +56.3   ``u_interpolator.level_carry_in[0]``        lane 0   ``u_interpolator.single[2]``                lane 0   7    44.5
10  +57.8       +57.7   ``u_allocator.loop_threshold[117]``         lane 3   ``u_allocator.residual[14]``                lane 2   8    26.3
11  +57.9       +57.6   ``u_allocator.prep_demand[26]``             lane 0   ``u_interpolator.level_carry_in[1]``        lane 0   8    6.2
12  +58.1       +58.1   ``u_allocator.residual[21]``                lane 0   ``u_allocator.loop_volume[169]``            lane 0   8    14.7
13  +58.3       +55.4   ``u_allocator.residual[6]``                 lane 2   ``u_allocator.loop_volume[0]``              lane 2   9    20.4
14  +58.3       +58.2   ``u_allocator.loop_threshold[110]``         lane 3   ``u_allocator.residual[14]``                lane 2   8    26.3
15  +58.4       +58.2   ``u_allocator.loop_threshold[88]``          lane 2   ``g_forward[2].near_valid[3]``              forward  4    38.7
16  +58.6       +53.1   ``u_allocator.loop_volume[199]``            lane 2   ``g_forward[2].near_valid[3]``              forward  6    38.7
17  +59.2       +59.0   ``u_allocator.loop_threshold[157]``         lane 2   ``g_forward[2].near_valid[3]``              forward  8    33.2
18  +59.3       +59.1   ``u_allocator.loop_threshold[160]``         lane 2   ``g_forward[2].near_valid[3]``              forward  8    33.2
19  +59.3       +59.1   ``u_allocator.loop_threshold[161]``         lane 2   ``g_forward[2].near_valid[3]``              forward  8    33.2
20  +59.5       +59.3   ``u_allocator.loop_volume[192]``            lane 2   ``u_allocator.residual[26]``                lane 1   10   24.2
==  ==========  ======  ==========================================  =======  ==========================================  =======  ===  ================

Registers in a lane are named ``g_lane[N].u_lane.`` and the copies of the
loop flags ``g_forward[N].``. 26 endpoints are under +60 ps (61 in release
1.1, 13 in Q3), none of them at a lane's own loop flags. Six of the twenty
sit inside one lane behind 7 to 10 full adders (the loop's ``residual`` and
``carry``, the interpolator's ``level_carry_in`` and the prep stage), set by
the adders' structure; six run from the upper lane's residuals into the next
lane's thresholds and volumes on nets of 24 to 26 um; seven start at the
copies of ``loop_valid`` in the forward into lane 2, on nets of 25 to 39 um,
whose loads the placer spread over lane 2 in this draw; and one starts at
lane 1's ``last_end`` (the forward's mask). In Q3 (first draw of the flow
before the input correction, +52.3 ps) the same kinds held: nine inside a
lane, six from lane 0's residuals, four from copies of the flag.

With the copies in place, the floorplan of runs C1 to C3 no longer trails
release 1.1's on these draws: on the same RTL and flow, release 1.1's
floorplan read +34.2 ps in the flow (p6, one draw) and the C floorplan +45.4,
+35.4 and +26.5 ps (p6c), where in the lanes record it trailed in every
draw. The lanes record's cross-lane paths started at one flag register whose
first gates spanned the lane below, so a band of logic moved down lengthened
those nets; now each copy and each residual register is placed by the lane
it serves, and the worst paths of both floorplans are inside a lane or one
residual net of 24 to 28 um. One draw of release 1.1's floorplan is too few
to say more.

Candidate
---------

The input ``-max`` correction (commit 410f773) changes what the clock-tree
stage repairs, so the layout moved again; the engine's clock nets above the
leaf nets are now routed first. Three draws of the placer (runs K1 to K3):

====  ========  ==========  ==============  =============  ==========  ========  ==========  ============
Draw  GR edges  Flow setup  Sign-off setup  Sign-off hold  Power (mW)  SLVT (%)  Cell area   Hold buffers
====  ========  ==========  ==============  =============  ==========  ========  ==========  ============
1     1         +32.0       +43.1           +21.9          n/a         4.0       4,194.0     n/a
2     1         +32.0       n/a             n/a            n/a         3.3       4,249.6     n/a
3     1         +45.2       +51.8           +21.8          46.25       4.7       4,182.9     3,221
====  ========  ==========  ==============  =============  ==========  ========  ==========  ============

The third draw is the default (``PLACE_SEED = 3``). Its engine signed off
whole with ``--record`` (``build/signoff/strip_engine``)::

    PASS  coverage     3 of 3 items passed, 126 s
    PASS  drc          3 of 3 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 545 s
    PASS  ir           2 of 2 items passed, 716 s
    figures: ... synth_cells=23162 die_area_um2=17233 core_area_um2=16665 cell_area_um2=4182.9
      wire_length_um=2.0975e+05 power_mw=46.249 period_ns=0.952 setup_slack_ns=0.051767
      hold_slack_ns=0.021801 timed_endpoints=18950 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS strip_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst endpoint is ``g_lane[2].u_lane.u_allocator.loop_threshold[149]``
from lane 1's ``residual[26]`` (+51.8 ps), then one from a forward's copy of
``loop_valid`` (+55.1 ps). The project's DFM report passes at both levels
(the engine's clock nets above the leaf nets 1,563.5 um on M4 and M5 and
8.1 um of pin access). Its ten worst input and ten worst output endpoints
in the flow lie within 9.4 ps of sign-off's slack (setup at SS and hold at
FF, 40 of 40 rows; ``flow/port_paths.tcl``):

=========================================  ==================  ======  ========
Endpoint (worst of each kind)              Start               Flow    Sign-off
=========================================  ==================  ======  ========
``u_control.width_last[12]`` setup         ``cfg_data[2]``     +57.4   +59.9
``u_control.width_last[2]`` setup          ``cfg_valid``       +118.0  +127.4
``scan_out[0]`` setup                      lane 2              +198.0  +197.9
``crv_rdata[53]`` setup                    lane 0              +265.2  +269.2
``u_control.volume[95]`` hold              ``cfg_data[23]``    +31.8   +27.8
``dr_data[4]`` hold                        packer              +64.2   +64.0
=========================================  ==================  ======  ========

The rows shown are the worst endpoint of each kind and those with the
largest difference; the whole table is written by the script.

.. image:: engine-margin/engine_candidate.png

The picture is drawn by ``flow/floorplan_picture.py --congestion`` from K3's
clock-tree DEF, with the one gcell edge of the first global route over the
adjusted capacity marked, at the mouth of the second channel (between the
second and third error-line memories).

Top
---

The top keeps its floorplan and density; only its draw of the placer was
chosen. Global-route edges over the adjusted capacity (tracks), flow slack,
and sign-off slack where a run was made:

==========================  ====  =========  ==========  =========  ==============  ===========  =========
Engine                      Draw  GR edges   Flow setup  Flow hold  Sign-off setup  Routed wire  DFM clock
                                                                    and hold        (um)         layers
==========================  ====  =========  ==========  =========  ==============  ===========  =========
R11 (release 1.1)           1     201 (229)  +63.7       +25.4      +57.0, +24.4    531,793      pass
Q3                          1     359        +48.4       +24.4      n/a             n/a          fail
Q3                          2     267        +55.8       +26.2      n/a             n/a          fail
Q3                          3     325        +78.2       +22.7      +67.3, +17.3    533,127      fail
Q4 (engine clock first)     3     318        +53.7       +25.6      n/a             n/a          pass
K3 (the candidate)          3     242 (286)  +76.5       +24.9      +80.7, +26.5    542,298      pass
K3, bus corridor of 97 um   3     117 (122)  +47.8       +25.4      n/a             n/a          not run
==========================  ====  =========  ==========  =========  ==============  ===========  =========

On Q3's engine every draw failed the DFM report's clock layers: short
pieces of M4 and M5 where the trunk reaches leaf buffers lay just beyond the
1 um that the report counts as pin access (0.5 um in all on
``clknet_8_16__f_clk``, still there at 1.5 um). The tops on Q4's and K3's
engines pass. Q3's third draw had +17.3 ps of hold in sign-off at
``u_pixel_distributor.slot[508]`` from ``pix_data[508]``, which the flow read
at +22.7 ps before the input correction; K3's top reads its ten worst input
hold endpoints within 2.7 ps of sign-off.

K3's top keeps its edges in the spine over the register block and the AXI
slave, west of the centre, where the eastern engines' pixel buses pass
(picture below), with 2.0% more wire than release 1.1. The cause is the one
that the lanes record found; placing those units by query away from the
buses was tried on release 1.1's engine (section Spine) and not taken into
the candidate.

.. image:: engine-margin/top_candidate.png

Spine
-----

On release 1.1's engine and the top's settings, the placer at density 0.6
stretches the register block over about 100 um of the spine (x 153 to 252
um) and puts the drop merger at x 226 to 265 um, where the eastern engines'
pixel buses cross from about x 150 um. At x 180 um some 670 register-block
nets and 290 pixel nets cross, 446 routed M4 wires against about 500 usable
tracks; the kept tracks on M6 and M7 are not the cause. Each try below was
judged at global route on release 1.1's engine (build folders of their own
on the tree that became commit 54376ac), edges over the adjusted capacity
with their tracks:

=====================================================  ==========  =========  ===================  ===========
Try                                                    GR edges    GR setup   Flow setup and hold  Routed wire
=====================================================  ==========  =========  ===================  ===========
release 1.1's settings                                 201 (229)   +62.0      +63.7, +25.4         531,793
partial blockage at 30% density, x 120 to 247 um       stopped     n/a        n/a                  n/a
the same made soft at 30%                              139 (176)   +57.1      +59.2, +24.3         558,698
region for the register block in the spine             283 (414)   -111.8     +5.9, +19.8          586,972
region for register block and AXI slave by their pins  66 (86)     +31.3      +66.3, +26.6         550,730
soft blockage, whole spine height, x 150 to 247 um     13 (14)     +37.9      +53.4, +26.6         537,303
soft blockage, southern half, x 150 to 247 um          80 (84)     +61.3      +83.3, +26.8         532,924
=====================================================  ==========  =========  ===================  ===========

The partial blockage stopped at the placement check with 294 taps under it
(DPL-0033). The last is ``ink_split_CORRIDOR_LENGTH = 97`` (commit 54376ac): the
blockage ends at the middle channel, found from ``u_engine5``'s outline, so
the drop merger moves east, the register block keeps the spine's northern
half and the AXI slave stays by its south pins. Over five draws of the
placer it left 41 to 80 edges and 0.2 to 2.2% more wire, with a mean flow
setup of +65.3 ps against +68.5 ps for release 1.1's settings over the same
draws, and one draw at +38.8 ps (a ``pix_data`` input path at the west edge
with eight hold buffers, away from the corridor). Regions act as fences in
this router: they broke the clock tree through the south channel and
pulled repair buffers into the region. On the candidate's engine, after its
top had gone into the release run, the corridor left 117 edges against 242
but +47.8 ps of flow setup against +76.5 ps (section Top), so the setting
stays 0, which builds the top as before.

Best figure of each target
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Best figure
     - Cause where missed
   * - 1. Engine setup at SS in sign-off of +60 ps or more, at no more SLVT
       than release 1.1 (4.2%)
     - +52.3 ps at 4.3% (Q3), +51.8 ps at 4.7% (K3); release 1.1 +44.7 ps
     - missed: nine of the twenty worst paths are the one-cycle loop's
       chains of 7 to 11 full adders inside a lane, which no option of the
       synthesis shortened; the rest cross into the next lane from its
       residuals or from a copy of the loop flag on a 28 to 42 um net
   * - 2. At most 4 gcell edges over the adjusted capacity, less wire than
       216,363 um
     - 1 edge, 209,750 um (K3)
     - met
   * - 3. Flow within 15 ps of sign-off on the ten worst input and output
       endpoints
     - engine 40 of 40 rows within 9.4 ps; top 40 of 40, the largest 15.0
       ps (``drop_data[13]``, output setup) (K3)
     - met on the engine; at the top one row sits on the bound, from the
       router's own extraction
   * - 4. Engine power no higher than 46.51 mW
     - 46.25 mW (K3); 45.98 mW with the ECO's hold at 12 ps (p6c draw 1)
     - met
   * - 5. Everything else at least as good as release 1.1
     - engine hold +21.8 ps (+18.6), DFM report clean at both levels, flat
       timing +51.8 / +21.8 ps (+44.7 / +18.6), skew 37.0 / 24.9 ps (42.7 /
       28.4), throughput 1.0, mutants and coverage as release 1.1's or
       better, 62% utilization at the floor plan on a 17,233 um2 die (17,360)
     - missed on one figure: the top's IR drop, 1.35% / 1.50% against 1.34% /
       1.38% (R12)
   * - 6. Top under 201 edges, wire at most 3% above 531,793 um
     - 242 edges at +2.0% wire (K3)
     - missed: the register block and AXI slave still sit in the eastern
       engines' pixel buses (section Spine)

Release run
-----------

Run R12: ``make signoff SIGNOFF_RUN=release`` in a clean checkout of commit
28aa01f with an empty build folder, started at 01:44. It rebuilt both levels
with K3's GDS digests (50f615e8... for the engine, 06aab98a... for the top).
The engine ended SIGNOFF PASS at ``--release`` with 29 checks, ``record``
among them (18 of 18 figures within 2% of ``runs/signoff.csv``), mutants 28
of 30 and 18 of 20 with the survivors of release 1.1 less two that are now
proved equivalent, and coverage of 288 of 288 lines and 113 of 113 branches.

The top ended SIGNOFF PASS at ``--release`` with 30 checks, ``levels``,
``goals`` and ``record`` (19 of 19) among them::

    PASS  mutants      2 of 2 items passed, 2202 s
    PASS  ir           2 of 2 items passed, 13721 s
            pass drop/VDD: 1.3486 % (at most 1.5), 9.44 mV at u_engine0 (61.452, 262.845)
            pass drop/VSS: 1.4977 % (at most 1.5), 10.5 mV at u_engine0 (61.26, 262.845)
    SIGNOFF PASS ink_split: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slack +80.7 ps and +26.5 ps, power 396.3 mW with each engine at the 46.25
mW of its own run, mutants 29 of 30 and 16 of 20 (release 1.1's survivors),
coverage 693 of 693 lines and 298 of 300 branches. The top's IR drop is the
one figure that is worse than release 1.1's: its worst node moved from
``u_engine4`` to ``u_engine0`` and VSS rose from 1.38% to 1.50%, at the
limit, although each engine draws 0.26 mW less. The engine's own drop fell
from 0.52% to 0.31%, so the rise is in the top; it was not traced
further. All nine of the project's checks then passed,
and the target ended::

    PASS func SS setup: WNS 51.8 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func FF hold: WNS 21.8 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func SS core_clk skew: 37.0 ps across the block (at most 120 ps)
    PASS ir VDD: strip_engine 0.31% + ink_split 1.35% = 1.66% (at most 3%)
    PASS ir VSS: strip_engine 0.30% + ink_split 1.50% = 1.80% (at most 3%)
    PASS ir_spread VDD 0.575% (4.02 mV) <= 1.5%
    PASS ir_spread VSS 0.805% (5.64 mV) <= 1.5%
    make signoff: the design is signed off (release run)

The IR sum over both levels fell (1.86% and 1.87% in release 1.1), but with
the engines flattened into the top VSS rose from 0.666% to 0.805%, which
points at the top's own grid near the new engines rather than at the way
the sign-off command draws their current. ``make handoff`` was not run,
since the layout does not qualify. The same checks had also been run on
K3's build folder, which holds the same layout, with the same results
(scan chains: 43,188 flops on the 16 chains; the top's registers within
10.6 ps of the engines' mean).

Further draws of the deck on R12's layout, each in an output folder of its
own (``signoff run signoff/NAME.toml -D flow=... --only drc --seed N``),
found nothing; with R12's own draw they cover 72 of the engine's 192
windows and 692 of the top's 1,785 (``flow/drc_windows.py``).

``.ci/run`` passed at commit 28aa01f in a clean checkout with an empty build
folder and an empty home folder, in 55 min 46 s beside R12 and the draws.

What failed or was not done
---------------------------

- Pictures of the runs before K3 were not kept: asking the Makefile for a
  congestion picture of r2 and Q3 rebuilt their folders with the flow of the
  moment, since a stage is redone when its inputs change. The figures above
  were read before that; only K3's pictures are committed.
- The synthesized area moved by up to 3% with each change of the RTL, and
  which paths came out worst moved with it, so each change was judged on
  its paths rather than its slack alone. r1 and r2 would not have fitted
  the locked die-area goal.
- On sign-off's own parasitics the router reads some arcs up to 5 ps slower
  than sign-off's timer (an AO32 arc 69.2 against 59.6 ps on R11, rows 7 and
  9 of Q3's table); the flow's port comparison is otherwise within the
  figures above. Shift mode and TT were not compared.
- ``flow/handoff_wrapper.tcl`` folds output arrivals into the hand-off's
  Liberty; whether it does so on the same side as sign-off was not checked.
- K3 has 3,221 hold buffers against release 1.1's 1,922: the ECO now keeps
  20 ps of hold, and the memories' inputs take most of them.
- The engine's SLVT share is 4.7% against 4.2%.
