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

The check solves each rail twice and judges the second solve. The trials'
figures below are from the first solve's log, read before the check ended, so
they are higher than the check's own figure: on R8 the first solve read
2.65% on VDD and the check judged 1.82%.

=====================================  =========  ==============  ===========
Trial, first solve                     Power      M7 groups       VDD drop
=====================================  =========  ==============  ===========
R7, old feed points                    531 mW     every 32        5.29%
T2, feed on vias, top alone            23.7 mW    every 32        1.54%
T2, feed on vias, with the engines     531 mW     every 32        3.55%
T3, feed on vias, top alone            24.0 mW    every 16        1.19%
R8, with the engines                   532 mW     every 16        2.65%
=====================================  =========  ==============  ===========

On R8 the check judged 1.82% on VDD and 1.88% on VSS, both at an engine's own
node, where the worst pin of the top's own cells was at 1.13%.

The top alone was limited by the thin M7 straps (one track, 12.5 ohm/um),
which carry the current between the chip's feed rows 20 um apart. With a
group of each rail every 16 M7 tracks the top alone read 1.19% in the first
solve, and the top still routed clean with setup +61.3 ps in the flow.

With the engines on, the current that the solver draws from each engine
enters its M5 pins in three narrow rows, not over its area. On T2, of engine
0's 90 mA, 40.6 mA crossed the V5 cuts between y = 250 and 270 um (its
centre row is at 263.7 um) and 26.3 mA between 320 and 340 um (near its north
edge), and the V5 cuts over the rest of the engine carried little. R8's
judged solve shows the same: of the 102 mA that crossed the V5 cuts over
engine 0, 67 mA did so between 260 and 270 um and between 330 and 340 um. An engine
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

Final run R8
------------

``make signoff`` ran on a clean checkout of commit c45511e from 00:10, with
the build folder empty. The flow rebuilt both levels in seven minutes, and
the engine's run ended::

    SIGNOFF PASS strip_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's run ended::

    OPEN  ir           0 of 2 items passed, 9310 s
            fail drop/VDD: 1.8239 % (at most 1.5), 12.8 mV at u_engine4 (61.452, 80.595)
            fail drop/VSS: 1.879 % (at most 1.5), 13.2 mV at u_engine4 (61.26, 80.595)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ink_split (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures were setup +57.0 ps at SS, hold +24.4 ps at FF, 532.5 mW
with the engines (24.0 mW of the top's own), the deck clean on 357 of 1,785
windows, and mutants 29 of 30 and 16 of 20 (the five survivors of
``mutants.rst``). The ir check took 9,310 s, most of the run's time.
The project's checks then ran on the same build:
floorplan, scan shift, four-state, SLVT (4.2% and 1.8%), flat timing (setup
+44.7 ps at SS and hold +18.6 ps at FF, in both modes), clock tree (core_clk
at 428.4 to 471.1 ps at SS, 42.7 ps of skew across the block, 28.4 ps inside
an engine, the top's registers within 28.8 ps of the engines' mean), DFM
(5 items at each level, the trunk 90.6 um off M6 and M7, all pin access) and
the IR sum::

    PASS ir VDD: strip_engine 0.52% + ink_split 1.82% = 2.34% (at most 3%)
    PASS ir VSS: strip_engine 0.49% + ink_split 1.88% = 2.37% (at most 3%)
    signoff scripts: all passed
    make signoff: all passed

``make signoff`` passes with the top open, because an OPEN verdict exits 0.

Two more draws of the engine's deck (``--seed`` 2 and 3, 39 of 192 windows
each) passed as well. The equivalence checker proved R8's netlists, 800 of
800 points in the engine and 1,639 of 1,639 in the top.
