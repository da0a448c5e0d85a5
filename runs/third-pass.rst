Third pass: memory pin edges, slew round the columns, IR feed, trunk and equivalence
===================================================================================

R7 left the top with 28 markers of M4.S.2 inside every engine, a clock trunk
off its layers, no answer from the equivalence checker, and an IR drop with
the engines' current that had not been measured. This record covers the
trials that found the causes and the final run, R8, which ``make signoff``
built from a clean checkout. Trials T1 to T4 are flow runs at four threads in
build folders of their own.

Memory pin edges
----------------

An engine M5 supply strap at x = 97.248 to 97.368 um lay over the west pin
edge of the lanes 2 and 3 curve memories (pins at 97.200 to 97.224 um, supply
strips from 97.248 um). Its vias onto the strips ended 32 nm from the pin
wires, and the deck asks 40 nm. The floorplan now predicts the strap pairs
and moves each memory column by whole M5 tracks until no strap lies between
one track outside its pins and three tracks inside them. The power-grid stage
stops if one still does. On R7's floorplan that stage now fails::

    strap VDD at x 97.248-97.368 um crosses the pin band 97.152-97.368 um of g_lane\[2\].u_lane.u_interpolator.u_curve_ram.u_ram
    ...
    Error: pdn_strip_engine.tcl, 73 5 M5 straps cross a memory pin edge

The lanes 2 and 3 pair moved 0.336 um west and error line 2 0.48 um west. On
T1 the top's deck drew 357 of its 1,785 windows and found nothing beyond the
stock rules (run ``so_drc_r8``, which also reported that the pending row no
longer had anything under it).

Slew round the memory columns
-----------------------------

T1's engine then failed sign-off's electrical check on one memory enable::

    hold9609/A      0.320000    0.380511   -0.060511 (VIOLATED)
    rebuffer165/A   0.320000    0.320330   -0.000330 (VIOLATED)

The net ran from a buffer at the top of channel 2 to lane 1's curve memory in
channel 1, 45 um apart, but the router led it east along the die's edge, down
the east side, west below all the memories and up again, about 360 um. The
global router's report showed why: the strip above the columns, the only way
across them, held 44 nets where it had room for 41. Seven more pins, on the
scan enable's tree, were 0.3 ps over.

The columns now stop 0.912 um short of the core's north edge, which leaves
about 2 um above them with the core margin. Each ECO round also upsizes, one
size at a time, the driver of every net that the extracted wires put within
``ECO_SLEW_CHECK`` percent of the limit, since repair works on its own wire
estimates and does not see such a route. A trial that upsized at 5% grew the
misses from 4 to 26 in one round, because larger drivers load the nets before
them, and it was stopped; the engine uses 2%. With a 0.96 um strip (T2) the
engine passed sign-off whole, setup +40.6 ps and hold +11.3 ps. The strip was
then set to 0.912 um, because with 0.96 um and the track snapping the column
tops stood 1.002 um below the core's edge, where the floorplan check allows 1.

IR feed points and the M7 straps
--------------------------------

The drop solver has a node only where a strap meets a via or a wire. On R7
nine of the top's 17 rows of feed points fell between the vias of the M7
straps and carried no current at all::

    row y (um)      10    30    50    70    90    110   130   150   170   190
    current (mA)    0     93.3  82.5  0     0     39.3  79.6  0     0     191.1

The top with the engines' 531 mW then read 5.29% on VDD. Each point now sits
on the via below its strap nearest to it (at most 1.18 um away).

=====================================  =========  ==============  ===========
Trial                                  Power      M7 groups       VDD drop
=====================================  =========  ==============  ===========
R7, old feed points                    531 mW     every 32        5.29%
T2, feed on vias, top alone            23.7 mW    every 32        1.54%
T2, feed on vias, with the engines     531 mW     every 32        3.55%
T3, feed on vias, top alone            24.0 mW    every 16        1.19%
=====================================  =========  ==============  ===========

The top alone was limited by the thin M7 straps (one track, 12.5 ohm/um),
which carry the current between the chip's feed rows 20 um apart. With a
group of each rail every 16 M7 tracks the top alone is under its 1.5%, and
the top still routed clean with setup +61.3 ps in the flow.

With the engines on, the current that the solver draws from each engine
enters its M5 pins in three narrow rows, not over its area. On T2, of engine
0's 90 mA, 40.6 mA crossed the V5 cuts between y = 250 and 270 um (its
centre row is at 263.7 um) and 26.3 mA between 320 and 340 um (near its north
edge), and the V5 cuts over the rest of the engine carried little. An engine
draws its current through every crossing of the top's M6 straps with its M5
pins, so the solver's figure with the engines is pessimistic. No own check
of the drop with the engines' current spread over their pins has been
written yet.

Top clock trunk
---------------

The tree's 60 nets above the leaf buffers carry a double-spacing rule, which
fits only the middle track between two kept tracks. Their guides were on M6
and M7, but the detailed router reached them after the spine's buses had
taken most of those tracks, and 32 nets left M6 and M7 (431 um). Routing those
60 nets alone on M6 and M7 first, with every other net held as special for
that pass, cleared the DFM report on R7's placement (T4)::

    PASS ink_split clock layers: 60 nets above the leaf nets, 3631.3 um on M6/M7 and 70.0 um on other layers, of which 70.0 um pin access

Sign-off's slack, electrical and routing checks passed on that trial (setup
+63.5 ps, hold +25.8 ps). Neither taking the rule off nor building the tree
with a thinner rule kept all the nets on M6 and M7.

Port buffer names
-----------------

On T1 the top's power and IR checks stopped with ``the parasitics do not fit
the layout (instance port_buffer_scan_in\[10\]8007:A not found)``. The flow
named a port's buffer after its port, brackets included, and T1 was the first
layout in which a scan input got one. The brackets now become underscores.

Equivalence of the top
----------------------

The checker now proves the top, and CI runs it at both levels. Two settings
of the top's job made the difference (``tools/README.rst``, section
Equivalence): unknown reads of the reference may take any value, since the
only one that the findings name is the store's entry 31, which the read index
never reaches, and the top's scan flops go in as plain flops once every scan
enable pin is traced to ``scan_en``. On R7 the engine proved 800 of 800
points and the top 1,639 of 1,639, against no answer after 1,195 s before.
The scan path is left to the scan shift simulation, and why the checker needs
the plain flops at the top and not in the engine is not known.
