Top IR drop with the engines
============================

Run R8 left the top's ir check open at 1.82% on VDD and 1.88% on VSS,
against the top's 1.5%, both at the node of ``u_engine4``. The record of
that pass (``third-pass.rst``) put this down to the solver drawing each
engine's current through a few rows of its M5 pins, but did not show it.
This record shows the cause and what stood in. No layout changed, so
every figure here is of R8's routed databases and sign-off reports, but for
the section Release 1.1, which gives R11's on the same layout.

Earlier attempts
----------------

The third pass made two changes to the metal and the feed, both recorded
there: feed points on the via below each strap (on R7, nine of the top's 17
feed rows fed nothing), and M7 straps twice as dense (one group of each rail
every 1.024 um). They took the top's own drop from 1.54% to 1.19% in a first
solve, but left the figure with the engines over the limit.

Where the current enters an engine
----------------------------------

We read ``ir/VDD.current.csv`` of R8's top run for the V5 cuts over
``u_engine0`` (x 5.2 to 120.2 um, y 188.2 to 339.1 um), against the grid the
top has there and against the engine's own run.

- Grid: the top's M6 has a group of four one-track VDD wires (0.032 um wide,
  64 nm apart) every 2.56 um, 59 groups over the engine. The engine has 26 VDD
  straps on M5, 0.12 um wide and 4.32 um apart. The current file has a cut at
  every one of the 26 x 59 crossings, evenly spread (416 links in every
  10 um band), so no cut is missing and no group is thinner than another.
- Current: of 136.7 mA through those cuts (the file gives magnitudes, so
  opposite currents within a group add), 43.5 mA crossed in the band
  70 to 80 um above the engine's foot, which holds the straps' middle at
  75.5 um, and 57.6 mA in the bands 0 to 10 and 140 to 150 um, next to the
  straps' ends. The other twelve bands carried 0.5 to 11.5 mA each.
- The engine's own run: its V4 cuts feed its M5 straps all along them,
  2.9 to 3.9 mA in every 10 um band over the logic (0 to 60 um) and 5.1 to
  8.2 mA in every band over the memories (60 to 150 um), 90.8 mA in all.

The solver attaches each instance's current to one node, joined without
resistance to the centre of every rectangle of the instance's supply pins.
The engine's abstract writes each strap as the strap itself and two
0.024 um squares at its ends, so those centres are the straps' middle and
ends, where the current above concentrates.

Small case
----------

``tests/cases/ir_solver/run.sh`` builds one 40 um macro with nine M5 VDD
straps under the top's M6/M7 grid (cuts at every crossing, sources every
20.48 um on every second M7 group) and solves it with 60 mW in four variants.
The metal is identical in all of them.

=======  ============================================  ========  ===============
Variant  Abstract and load                              Drop      Largest V5 row
=======  ============================================  ========  ===============
full     each strap and two end squares, 60 mW          6.09%     22.0 mA
split    each strap in 16 abutting pieces, 60 mW         2.53%     13.2 mA
cells    the same 60 mW over 558 taps on the straps      3.38%     12.9 mA
=======  ============================================  ========  ===============

Written as the engine's abstract writes it, the macro drops 2.7 points more
than the spread load. Split into pieces, it drops 0.85 points less, because
the one node joins all 144 piece centres and so acts as a perfect conductor
between them. Neither way of writing the abstract gives the drop of a load
spread over the macro, so the figure cannot be mended in the abstract. The
case also showed that within a strap the solver links each node only to its
nearest unvisited neighbour, so a cut 29 nm off the strap's centre line can
lose its link along the strap (a variant with centred cuts read 5.62%).

Stand-in
--------

``make check-ir-spread`` (``checks/README.rst``) flattens each engine's
routed supply grid and powered cells into the top, with every cell at its
power in the engine's own sign-off run, and solves each rail with sign-off's
feed points and layer resistances. On R8::

    worst VDD: 0.784% (5.49 mV) at u_engine0/clkbuf_memory_15585 (25.5420, 336.9600), in the area of u_engine0
    worst VDD of the top's own cells: 0.617% (4.32 mV) at clkbuf_leaf_43_clk (4.3200, 181.1700)
    PASS ir_spread VDD 0.784% (5.49 mV) <= 1.5%
    PASS ir_spread VSS 0.748% (5.24 mV) <= 1.5%

Each rail took about 17 s and 2 GB. Its bad inputs (feed points only within
40 um of one corner, and the engine's cells without the memories' power)
both fail.

The same flattened database was also solved by OpenROAD's solver, which
sign-off's ir check runs, in a separate trial: 0.763% on VDD and 0.727% on
VSS, in about 11 minutes and 15 GB a rail. With every engine kept as one
block, that solver repeats sign-off's 1.824%. The router's solver reads the
block model at 0.64%, so its figure is only used with no blocks left.

===============================  ==========  ==========  =====================
Figure on R8                     VDD         VSS         Source
===============================  ==========  ==========  =====================
Sign-off ir, engines as blocks   1.82%       1.88%       sign-off, ``ink_split``
Engines flattened, OpenROAD      0.763%      0.727%      trial session
Engines flattened, the router    0.784%      0.748%      ``check-ir-spread``
Top's own cells, sign-off        1.13%                   sign-off, ``ink_split``
Top's own cells, flattened       0.617%      0.625%      ``check-ir-spread``
Engine alone                     0.52%       0.49%       sign-off, ``strip_engine``
===============================  ==========  ==========  =====================

Release 1.1: the power of Revision 1
------------------------------------

Revision 1 of the specification changed the power behind the drop, not the
metal: power over the workload's busy window (2,647.0 to 5,052.7 ns), and
each memory at its estimate in all. The engine's run then gives 46.51 mW
(63.56 mW before), of it 27.69 mW in its memories (47.86 mW), and the top's
own cells 25.76 mW (24.04 mW). R11's layout is R9's, byte for byte. The
lines below are from sign-off's reports of R9 (before) and R11 (after)::

    R9   total 63.56 mW on the run test=workload,seed=1, mode func, corner TT       (strip_engine)
    R11  total 46.51 mW on the run test=workload,seed=1, mode func, corner TT       (strip_engine)
         activity is counted from 2647.04 to 5052.74 ns of the run's 6596.88
    R9   fail drop/VDD: 1.8239 % (at most 1.5), 12.8 mV at u_engine4 (61.452, 80.595)
    R9   fail drop/VSS: 1.879 % (at most 1.5), 13.2 mV at u_engine4 (61.26, 80.595)
    R11  pass drop/VDD: 1.3373 % (at most 1.5), 9.36 mV at u_engine4 (61.452, 80.595)
    R11  pass drop/VSS: 1.3789 % (at most 1.5), 9.65 mV at u_engine4 (61.26, 80.595)
    R11  PASS ir VDD: strip_engine 0.52% + ink_split 1.34% = 1.86% (at most 3%)
    R11  PASS ir VSS: strip_engine 0.49% + ink_split 1.38% = 1.87% (at most 3%)
    R11  power: 3 fakeram_256x128 in strip_engine at 5.055 to 5.129 mW each, 2.1 mW of it added by the limits
    R11  power: 4 fakeram_256x64 in strip_engine at 3.088 to 3.136 mW each, 0.1 mW of it added by the limits
    R11  PASS ir_spread VDD 0.696% (4.87 mV) <= 1.5%
    R11  PASS ir_spread VSS 0.666% (4.66 mV) <= 1.5%

===============================  ==========  ==========  ==========  ==========
Figure                           VDD, R9     VSS, R9     VDD, R11    VSS, R11
===============================  ==========  ==========  ==========  ==========
Engine alone, sign-off           0.52%       0.49%       0.52%       0.49%
Top, engines as blocks           1.82%       1.88%       1.34%       1.38%
Top, engines flattened           0.784%      0.748%      0.696%      0.666%
Both levels (``check-ir``)       2.34%       2.37%       1.86%       1.87%
===============================  ==========  ==========  ==========  ==========

The engine's drop did not move: its worst point is a memory clock buffer at
the core's north edge, which the memories' current does not reach. The
top's drop fell with the engines' power. Each rail's worst point stayed at
``u_engine4``'s node, and at that node the drop is nearly proportional to the
engines' power: solving ``d = a * P_top + b * P_engine`` from the two runs
gives the top's own cells about 0.01 points, so VSS would reach 1.5% at
about 50.6 mW an engine and VDD at 52.2 mW.

Before the release run, the two rails were also solved on their own (in a
scratch folder, not a sign-off run) with R11's powers and the feed points
that sign-off's check had moved onto the solver's nodes in R9: 1.34% on VDD
and 1.38% on VSS in about 4 minutes and 8 GB a rail. Sign-off's check spends
most of its two hours moving the feed points onto nodes before the last
solve.

Release 1.0's record
--------------------

In release 1.0 the top's ir item was in ``signoff/pending`` as a ``tool:``
row with R8's figures, and the top ended SIGNOFF OPEN. The grid was not
changed, then or for release 1.1: with the engines drawing as in their own
runs, the top read half its limit, and the worst point lay in an engine. The
chip's M8 pitch of 20 um behind the feed points is still an assumption,
which the integration notes state as a requirement on the chip. The
project's IR sum (``check-ir``) added sign-off's 1.82% to the engine's 0.52%,
and passed at 2.34%. ``tests/cases/ir_solver`` stays, since it shows how
sign-off draws a hardened block's current, which is why the top's sign-off
figure remains the pessimistic one.
