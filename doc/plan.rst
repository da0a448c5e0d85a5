Ink split and drop allocator
============================

The block halftones one light/dark ink pair for a page-wide print bar. Every
pixel is a 16-bit channel value. A programmed curve splits it into a light and
a dark ink amount, and the joint allocator then picks a drop size for both
inks so that the printed ink follows the demand and stays under the ink limit.
The error of each choice is carried to the next pixel and to the row below, as
in any error-diffusion halftoner.

The top level is ``ink_split``. It holds eight copies of one hardened
partition, ``strip_engine``, one for each head module of the bar, and the
logic that feeds and collects them. At four lanes an engine the block
halftones 32 pixels a cycle at 1.05 GHz.

This document is the specification of the function and of the structure.
What is seen at the ports and in the registers is in the interface
specification, Interface of the ink split block, and the review of this plan
is in the design review table.

Names
-----

================  =================================================================
Item              Names
================  =================================================================
Levels            ``strip_engine`` (instances ``u_engine0`` to ``u_engine7``), ``ink_split``
Clocks            ``core_clk`` on port ``clk`` (0.952 ns), ``reg_clk`` divided by two (1.904 ns)
Modes             ``func``, ``shift`` (scan shift at 200 MHz, 5.0 ns)
Resets            ``core_rst_n``, ``reg_rst_n``, active low, asynchronous inputs retimed on both edges
Sizing parameter  ``LANES`` of ``strip_engine``, 4 (signed off) or 2
Memories          ``fakeram_256x64`` (curve, one a lane), ``fakeram_256x128`` (error line, three an engine)
================  =================================================================

Pages, strips and beats
-----------------------

A page is cut into eight strips, one an engine, each ``S`` columns wide.
Neighbouring strips share ``O`` stitch columns, so strip ``e`` starts at page
column ``e * D`` with ``D = S - O``. ``S`` is a multiple of 8 from 64 to
6,144, and ``O`` is at most 64 and at most ``S / 2``. Rows are taken four at a
time. Four rows are a row group, and a page holds ``G`` row groups
(``4 * G`` rows).

An engine sees its strip as one stream of positions ``p = g * S + c``, where
``g`` is the row group and ``c`` the column. At each position it takes four
pixels, one for each row of the group, and makes four pairs of drop codes.

The engines are staggered. Beat ``b`` of a page carries position
``p(e) = b - e * D`` of engine ``e`` in slot ``e``, when
``0 <= p(e) < G * S``. Engine ``e`` therefore starts ``D`` beats after engine
``e - 1``. While engine ``e`` works through its last ``O`` columns, engine
``e + 1`` works through its first ``O`` columns, which are the same page
columns of the same rows. The DMA leaves slot ``e + 1`` empty in those beats,
and the distributor copies slot ``e`` into it. That is the stitch copy, and
it needs no buffer.

A page has ``N = G * S + 7 * D`` beats on each side. Drop beat ``k`` carries
engine ``e``'s drop codes for position ``k - e * D`` in slot ``e``. The drop
merger sees both engines' drops of a stitch column in the same beat and
zeroes one of them by the stitch mask, so that each stitch column is printed
by exactly one head. A slot outside its engine's positions is zero in a drop
beat and is ignored in a pixel beat.

Example: with ``S = 256``, ``O = 32`` and ``G = 16``, ``D = 224`` and
``N = 4096 + 1568 = 5664``. Engine 7 starts at beat 1,568, and engine 0 ends
at beat 4,095, so all eight engines are busy from beat 1,568 to beat 4,095.

Halftoning
----------

The function is defined here on exact integers. The hardware widths that
follow give the same results.

Interpolation
~~~~~~~~~~~~~

A channel value ``v`` indexes the curve with ``i = v[15:8]``, and
``f = v[7:0]`` is the fraction. A curve word holds four 16-bit fields: light
base ``LB`` (unsigned), light slope ``LS`` (signed), dark base ``DB``
(unsigned) and dark slope ``DS`` (signed). Each amount is summed at full
width, rounded once to the allocator's 12-bit unit and saturated::

    a_light = min(max(floor((LB[i] * 256 + LS[i] * f + 2048) / 4096), 0), 4095)
    a_dark  = min(max(floor((DB[i] * 256 + DS[i] * f + 2048) / 4096), 0), 4095)

A base of 16 is one allocator unit, so a flat curve at base ``16 * a`` gives
``a`` for every fraction.

Demand and selection
~~~~~~~~~~~~~~~~~~~~

The ladder has eight entries. Entry 0 is the empty pair: both drop codes 0,
both volumes 0, and it always qualifies. Entries 1 to 7 are programmed with a
light and a dark drop code (2 bits each), the ink volumes ``VL`` and ``VD``
that they put down (12 bits, unsigned), a signed 12-bit threshold for each ink
(``TL``, ``TD``), and an enable. When a page starts, an entry is disabled if
its enable is clear or if ``VL + VD`` is above the ink limit. This is never
decided inside the loop.

For each pixel and ink, the demand is::

    x = a + E + h

where ``a`` is the interpolated amount, ``E`` the error from the row above and
``h`` the share carried from the pixel to the left. The allocator takes the
highest enabled entry ``k`` with ``x_light >= TL[k]`` and ``x_dark >= TD[k]``,
or entry 0 when none qualifies. Thresholds are signed because demand is often
negative just after a drop. The residual of each ink is::

    r = min(max(x - V[k], -2048), 2047)

The pixel's drop codes are entry ``k``'s.

Error shares
~~~~~~~~~~~~

Half of each residual goes to the right neighbour and the other half to the
row below, as a quarter straight down and an eighth to each diagonal. Every
split gives its rounding remainder to one share, so no error is lost inside a
strip::

    right    = floor(r / 2)              to (row, c + 1)
    down     = r - right
    diagonal = floor(down / 4)           to (row + 1, c - 1) and (row + 1, c + 1)
    straight = down - 2 * diagonal       to (row + 1, c)

The error into a pixel is the sum of the shares that reach it::

    E(row + 1, c) = straight(row, c) + diagonal(row, c - 1) + diagonal(row, c + 1)

At the strip's edges the shares that would leave the strip are dropped. The
carry ``h`` is 0 at column 0 of every row, the right share of column ``S - 1``
is dropped, and a diagonal share towards column -1 or ``S`` is dropped.
Every row of a page is halftoned left to right, and the rows of one strip are
independent of every other strip's.

Error line
~~~~~~~~~~

The last row of a row group passes its errors to the first row of the next
group through the error line. For every column it holds ``E`` of the next
row, 8 bits for each ink. That error spans -1,024 to 1,025, so it is stored
in steps of 8. Each column's value is rounded once, and the remainder of each
column is added to the next column's before it is rounded::

    total(c) = E(c) + rest(c - 1)          rest(-1) = 0
    q(c)     = floor((total(c) + 4) / 8)
    rest(c)  = total(c) - 8 * q(c)         (-4 to 3)
    stored   = min(max(q(c), -128), 127)

The first row of the next group reads ``E = 8 * stored``. Nothing is lost but
saturation, and the remainder of column ``S - 1`` is dropped. The first row
group of a page reads zero errors.

Widths
~~~~~~

The loop keeps ``h`` rather than ``r``. The table gives the ranges that the
hardware carries, taken from the definitions above.

==========================  ==================  ===========================
Quantity                    Range               Carried as
==========================  ==================  ===========================
``a``                       0 to 4,095          12 bits unsigned
``E`` within a group        -1,024 to 1,025     12 bits signed
``E`` from the error line   -1,024 to 1,016     8 bits signed, times 8
``h``                       -1,024 to 1,023     11 bits signed
``x``                       -2,048 to 6,143     14 bits signed
``r``                       -2,048 to 2,047     12 bits signed, saturated
``T - a - E``               clamped             12 bits signed (see below)
``a - V + E``               clamped             13 bits signed (see below)
==========================  ==================  ===========================

Inside the loop the compare is ``h >= T - a - E`` and the sum is
``h + (a - V + E)``. The prepared terms are clamped before the loop. Any value
of ``T - a - E`` below -1,280 behaves as -1,280, and any above 1,280 as 1,280,
because ``h`` and the last diagonal share cannot reach past them. Likewise
``a - V + E`` is clamped to -3,328 and 3,328, and again to -3,072 and 3,071
once the last diagonal share is in, so the 13-bit sum saturates to the same
12-bit residual. Entry 0 needs no compare.

Structure
---------

Top units (``ink_split``)
~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ==============================================================
Unit                 Job
===================  ==============================================================
Pixel distributor    input register at the west edge, each engine's stagger
                     counters, stitch copy, drain beats, register stages along
                     the spine
Drop merger          register stages along the spine, stitch masks, 128-bit
                     output register at the east edge
Flow control         output buffer and the credit count that gates ``pix_ready``
Register block       AXI4-Lite slave on ``reg_clk``, settings, status, curve bridge
Clock and reset      divider clock gate, reset synchronizers, reset distribution
===================  ==============================================================

All engines advance together, one position for each token. A token is an
accepted pixel beat or a drain beat. An empty slot enters as a null pixel,
which changes no state and makes no drop, so the engines never drift apart
under bubbles or back-pressure. Nothing stalls the pipeline as a whole.
``pix_ready`` is high only while the output buffer has room for every token
in flight, so every token that enters finds a place at the east edge.

The pixel bus enters at the west end of the spine and the drops leave at the
east end. An engine in column ``j`` (0 to 3 from the west) is reached after
``j + 1`` spine stages, and its drops pass ``4 - j`` stages to the east edge.
Every engine's path from the west edge to the east edge therefore has the
same number of stages, and the merger sees all slots of one token in the same
cycle.

Engine units (``strip_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ==============================================================
Unit                   Job
=====================  ==============================================================
Settings and control   local copies of the settings, column and row-group
                       counters, first-row and drain handling, curve port
Skew lines             input skew and output de-skew, both counted in tokens
Split interpolator     curve memory wrapper and interpolation (one a lane)
Joint allocator        the one-cycle ladder loop and the residual carry (one a lane)
Error forwarding       shares of each residual for the row below, into the next lane
Error line             three 256x128 memories, packing and unpacking
Output packer          drop codes of all rows into the 16-bit drop slot
=====================  ==============================================================

Wavefront
~~~~~~~~~

Row ``i`` of a group runs ``3 * i`` positions behind row 0, so that the row
above has already made the errors that a pixel needs. The skew lines advance
once for each token, so the skew is three positions and never three cycles.
At token ``t`` row ``i`` works on the pixel that entered with token
``t - 3 * i``. It needs the shares of row ``i - 1`` from the pixels of tokens
``t - 4``, ``t - 3`` and ``t - 2``. The output de-skew delays row ``i``'s drop
codes by ``9 - 3 * i`` tokens, so that the drop slot of token ``t`` holds the
codes of the pixels that entered with token ``t - 9``, for all four rows.

The engine therefore needs nine tokens after its last pixel to finish a page.
The distributor adds nine drain beats after the last beat of a page, and the
merger drops the first nine tokens of each page, whose slots hold nothing of
the page. A page thus has ``N + 9`` tokens.

Allocator loop
~~~~~~~~~~~~~~

The loop is the one timing-critical path. Everything that does not depend on
``h`` moves out of it. A stage ahead of the loop forms ``T - a - E`` and
``a - V + E`` for the seven programmed entries and both inks, using the
straight and left diagonal shares of the row above. The diagonal share from
the pixel above and to the right arrives last, one cycle before the loop. In
that cycle it is subtracted from each ``T - a - E`` and added to each
``a - V + E``. The loop is then 14 compares of ``h`` against the prepared
thresholds, 16 saturating sums in parallel with them, a priority select of
the highest enabled qualifying entry, and a mux of the halved residuals back
into ``h``.

Because tokens can arrive in any pattern, the row below never counts cycles.
Each lane keeps its last four residuals in token order, and the next lane
takes the one that belongs to its token whatever the spacing.

The choice depends on whether the upper row's item of an earlier token is
still in the loop, which the upper lane's ``loop_valid`` tells. That one
register used to steer the residual muxes of both inks and both shares of
the lane below, about 400 loads spread over the lane, and started most of
release 1.1's worst setup paths. Each forward into the row below
(``g_forward[k]`` in ``strip_engine``) now registers its own copies of the
flag from ``last_valid``, one for each ink's prep share and last share, so
every copy steers one group of muxes and holds the same value as
``loop_valid`` in every cycle. The last share, ``floor((r + 1) / 8)``,
reaches the lane below as ``floor(r / 8)`` plus a carry that is set when the
three low bits of ``r`` are all ones, so that the lane adds it into its
demand in the same carry chain as the prep stage's amount. These changes
and the slot registers below are commit bc9c4d3. The RTL freeze now stands
at commit c994beb, which mends the divider hold (section Clocks, resets and
test), and release 1.1's RTL is that of commit 976645d.

Synthesis builds the loop's saturating sums and compares from the kit's full
adders, in chains of 8 to 12 cells from a prepared threshold or volume to
the next carry. None of its own datapath options shortened them within the
area that the die-area goal leaves (run record Engine margin, section
Synthesis options), and six of the engine's twenty worst setup paths in
release 1.2 run through them.

Error line timing
~~~~~~~~~~~~~~~~~

The three memories hold 768 words of eight columns, 16 bits a column
(``6,144 * 16`` bits, exactly full). Word ``w`` is in memory ``w / 256`` at
row ``w mod 256``. Column ``8 * w + j`` takes bits ``16 * j`` to
``16 * j + 15``, light in the low byte and dark in the high byte.

The first row reads a word eight columns ahead. At a token whose first-row
column is a multiple of 8, it reads the word of the next eight columns (word
0 at column ``S - 8``, for the next group). The last row finishes word ``w``
when it takes column ``8 * w + 8``, or column 0 of the next group for the last
word. The word is written at the next token whose last-row column is 3 modulo
8 once it has left the packing stage, which is a token whose first-row column
is 4 modulo 8. Reads and writes thus fall on different tokens of each
eight-column frame, and the single port never gets two requests in one cycle.
Because ``S`` is a multiple of 8, the phases hold across row-group boundaries.

A word is written 28 tokens after the first row of the same group has read
it, and the first row of the next group reads it ``S`` tokens after that
read. At the least width of 64 columns the write is still 36 tokens ahead of
that read. 64 is the least width.

Two lanes
~~~~~~~~~

With ``LANES = 2`` lane ``k`` takes rows ``k`` and ``k + 2``, one in each of
two cycles, with a carry for each. Only then does a lane build its slot
registers (``slot_read`` to ``out_slot``); with four lanes every item is slot
0 and the slot is a constant. Row ``i`` is still skewed by ``3 * i``
positions, and the shares from row 1 to row 2 pass from lane 1 to lane 0.
The distributor admits one beat every second cycle (a counter at the west
edge), so the block takes half the beats a cycle and the same pixels per lane
per cycle. The interfaces and the drop beats are the same.

Memories
--------

Each lane has its own copy of its engine's curve in a ``fakeram_256x64``. A
curve write goes to all lanes of one engine. The curves differ between
engines because the head modules differ. Curve access from the bus is allowed
only while no page is running, and is answered with SLVERR otherwise, also
while the core domain is in reset. A write is answered only once the core side
has acknowledged it, so a core reset can never drop a write that was answered
OKAY. Seven memories an engine and 56 in the block are placed. Their views are
typical-only, so timing through them carries a 10% derate, and every figure
that rests on them is an estimate.

Clocks, resets and test
-----------------------

``core_clk`` enters on the south edge. ``reg_clk`` is made by a clock gate on
``core_clk`` whose enable toggles every cycle, so it is a related clock with a
fixed phase, and paths between the two domains are timed as ordinary paths.
``reg_clk`` rises with every second rising edge of ``clk`` and is high for
``clk``'s high phase. It leaves the block on ``axi_clk``, so the bus side has
its phase at the boundary and the AXI budgets count from it. In test mode the
gate is held open, and the whole block shifts on one clock at 200 MHz.

The divider keeps running through a reset of either domain alone. Once both
resets have been asserted together for 12 cycles of ``clk`` and the register
domain's synchronizer output and reset register are both low, it is held with
``reg_clk`` low. It restarts in a stated phase when either reset is released,
and not when test mode ends (see the interface specification). Neither flop is
reset, so one that powers up high keeps ``reg_clk`` running until the reset
has passed it.

Each reset has its own two-flop synchronizer on the clock of its domain, which
retimes both its assertion and its release. No flop, memory pin or output
sees the raw reset, so a reset that falls just before a clock edge can upset
only the first stage of its synchronizer, which has a cycle to settle. A
reset asserted at any instant therefore cannot change a memory's inputs or a
register between clock edges, and a core reset cannot reach the register
domain except through the synchronizer that reports it there. Every other flop
has a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset. A port never accepts a transfer while the logic behind it
is in reset, so each ready and valid output falls with its reset
synchronizer's output, at a rising edge of its own clock. The clock must run
during a reset, whose minimum length counts the synchronizer's two edges of
assertion.

Each engine has four scan chains and the top has 16. Top chain ``k`` starts
on the free top flop nearest its ``scan_in`` pin, runs through half of its
share of the top's flops, passes through chains ``2 * (k mod 2)`` and
``2 * (k mod 2) + 1`` of engine ``k / 2``, runs through the other half, and
ends on the free top flop nearest its ``scan_out`` pin. A lockup latch sits at
each of the two places where a chain passes between the top's clock tree and
an engine's. The scan pins are in the middle of the south edge, up to 400 um
from an engine, and their budget of half a cycle leaves room for about 200 um
of route, so only the first and last flops of a chain stand near them. The
hop from those flops to the share has a whole cycle.

Floorplan
---------

The top outline is about 546 x 372 um, near 1.5:1. Two rows of four engines
stand on either side of a horizontal spine about 32 um high, with channels of
12 um at most between engines. The north row (``u_engine0`` to ``u_engine3``,
west to east) is placed R0 with its pins on its south edge, and the south row
(``u_engine4`` to ``u_engine7``) is mirrored (MX) so that its pins face the
spine too. Pixels enter at the west end of the spine and drops leave at the
east end. The AXI4-Lite, clock, reset and test pins are on the south edge,
opposite the channel between the second and third south engines, and reach
the register block and the clock root at the spine's centre through it.

The main sizes follow from the pins and the memories.

- The 514 pixel pins need about 31 um of edge on M4 and M6 together at two
  tracks a pin, which sets the spine's height at 32 um.
- An engine is about 125 x 165 um. Its real outline comes from its first
  synthesis at 62% utilization (cells and macros over the core). Run R1 gave
  a core of 112.86 x 148.77 um, so the top came out at 506.4 x 344.5 um
  (1.47:1) with the same channels and spine.
- Four curve memories (42 um each) or two error-line memories (84 um each)
  stacked would be 168 um, more than the engine's height. No column holds
  more than 84 um of memory. The two curve memories of a pair stand 96 nm
  apart (two M4 pitches), because each has a pin 48 nm from its lower edge
  and an obstruction over all of M4 that needs 72 nm to any wire. Abutted,
  the router could not reach that pin cleanly, and flipping the upper memory
  put its pins between the tracks. A curve column is therefore 84.096 um
  tall.
- Two rows of 165 um and the spine give 362 um, and with the channels and
  the core margin the top is 372 um high. Four engines of 125 um and the
  channels give 536 um, and the top is 546 um wide.

Inside an engine the memories stand along the edge away from the spine in
84 um columns: the curve memories in pairs, each pair above the two lanes
that it serves, and the three error-line memories singly between lanes 1 and
2. Columns stand in pairs whose pins face a shared channel, wide enough for
the five or so hold buffers that each memory input needs. The lanes are
vertical columns below them, lane 0 at the west, so that the nets between
lanes stay short. The placer does not keep to that: no region holds a lane,
and in R8 (and release 1.1's R11, the same layout) each lane lies in two to
four patches across the engine's width, interleaved with its neighbours
(``doc/strip_engine_floorplan.png``).

For release 1.2 the lanes were placed in regions by the data flow (run
record Lanes and memory channels). A cell's lane comes from its register's
name (``g_lane[k]``), and unnamed logic takes the lane of the cells it
drives. Each region spans the band between the core's south edge and the
memories' halo (60.2 um in run L2), as wide as its lane's cell area at the engine's
utilization needs: at the synthesized areas of 601.5, 674.0, 672.1 and
661.1 um2 for lanes 0 to 3 and 337.5 um2 for the error line, and 1.25
times that for the buffers that later stages add, the columns are 20.1,
22.6, 22.5 and 22.1 um wide, with the error line 11.3 um between lanes 1
and 2. Lanes share few nets (about 160 between neighbours and 110 from lane
3 to the error line) against about 5,000 inside each, and the columns
stretched each lane's own nets: the placed wire grew 18% and setup fell by
140 ps at global route. Two regions of two lanes each did better but still
trailed the free placement, so no regions are set and the patches stay.

The columns stop 2.4 um short of the core's north edge (50 M4 tracks), and
nets between channels cross the columns in the strip that this leaves. The
error-line memories' shared write data crosses there from the first channel
to the second. Each channel keeps its least width (two halos and room for
five hold buffers an input, half full) and shares the rest of the width by
the signal pins that face it, and below each channel's mouth a band of 6 um
holds cells at half density. With the new RTL this floorplan leaves 1 gcell
edge over the adjusted capacity at global route and 209,750 um of routed
wire (run record Engine margin). Release 1.1 has a strip of 0.912 um and
even channels, with 296 such edges, 177 of them in the strip.

A memory's signal pins all lie on one edge, 24 nm deep, with its M4 supply
strips starting 24 nm further in. An engine M5 supply strap that crosses that
edge drops its vias onto the strips next to the pins, 32 nm from the pin
wires, where M4.S.2 asks for 40 nm. The floorplan therefore moves each column
by whole M5 tracks, away from the back gap or the core edge, until no strap
lies between one track outside its pins and three tracks inside them, and the
power-grid stage stops if a strap still does. In run R8 this moved error line
2 by 0.48 um and the lanes 2 and 3 curve pair by 0.336 um to the west.

Engines route on M1 to M5 and have their supply pins on M5. The top routes on
M1 to M7 and reaches the engines from M6. One M7 track in four and one M6
track in five are kept free over the whole block for chip buses. Clock nets
above the leaf buffers run on M6 and M7 at the top and on M4 and M5 in the
engines. Scan flops and cells with five or more signal pins get one site of
padding on each side. A build-time script reads the installed kit and applies
these rules, and a report on each routed database shows them kept.

Budgets
-------

====================  ==================================================================
Item                  Budget
====================  ==================================================================
Periods               0.952 ns and 1.904 ns at SS 0.63 V 100 C, with 30 ps setup and
                      8 ps hold uncertainty and 5% derates (10% on the memories)
Ports                 430 ps on ``pix_*``, 380 ps on ``drop_*``, 950 ps on ``axi_*``
                      against ``axi_clk``, each way
Clock insertion       650 ps (``reg_clk`` 765 ps), at most 300 ps in an engine
Clock skew            120 ps across the block, 60 ps inside an engine, the top's own
                      registers within 60 ps of the engines' mean
Power                 taken at TT over the workload run's window in which every
                      engine is busy (its ``window_start_ns`` to ``window_end_ns``),
                      as the throughput is measured, with each curve memory at
                      3 mW and each error-line memory at 5 mW in all
Static IR drop        3% a rail in all, 1.5% inside an engine and 1.5% in the top,
                      on that power, and at the top each engine's cells drawing
                      their power from its own run through the engine's own grid
SLVT                  at most 28% of cells at each level
Size                  23,983 cells an engine and 29,780 in the top after synthesis
                      at ``LANES = 4``, its largest value (see below)
====================  ==================================================================

The plan first estimated 38,000 instances an engine and 28,000 in the top.
The engine came out smaller because the allocator's prepare stage registers
``a + E`` once for each ink and forms the 30 prepared terms in the stage
after it, which saves about 1,500 flops against the estimate. The top came
out larger, mostly because of the 32-entry output buffer (about 12,000
cells). The table gives the instances as placed in R8's routed databases.
The whole block counts each engine once for each of its eight copies.

=================================  ============  ===========  =============
Instances as placed (R8)           An engine     Top's own    Whole block
=================================  ============  ===========  =============
Logic                              25,304        29,836       232,268
Repair buffers                     4,314         18,053       52,565
Clock tree buffers                 178           374          1,798
Memories                           7             none         56
Without taps, fill and tree        29,625        47,889       284,889
Without taps and fill              29,803        48,263       286,687
With taps, without fill            32,657        61,239       322,495
With taps and fill                 173,535       679,730      2,068,010
=================================  ============  ===========  =============

Against the estimate of about 330,000 instances in the requirements, the
block has 286,687 without taps and fill, and 322,495 with taps. Logic
counts the gates that setup repair resized or remapped (3,221 in each engine
and 366 in the top). Most of the top's repair buffers hold the paths into
and out of the engines' pins. The top's column also counts its eight
engine instances in the last row.

The input register sits at the west edge, since 430 ps leaves about 490 ps
for the path to it, and the output register at the east edge. The spine's
buses have a register stage at each engine column. Settings reach the engines
as a registered broadcast on ``core_clk`` when a page starts.

Static IR drop is judged with each rail fed at points that stand for the grid
above the level, where that grid's straps cross the level's own top straps.
Over an engine the grid above is the top's, whose M6 straps, a group of each
rail every 2.56 um, cross every M5 strap of the engine, so an engine is fed on
each M5 strap every 2.56 um. Over the top it is the chip's M8, taken as one
strap of each rail every 20 um (a pitch that chip integration must confirm),
which crosses every group of the top's M7 straps, 1.024 um apart. The top is
fed on every second group, 2.048 um apart, which errs on the safe side and
keeps the sign-off check's run time within bounds. Each point
sits on the nearest strap of its rail, at the via below that strap nearest to
it, because the drop solver has a node only where a strap meets a via or a
wire. A point between two vias feeds nothing: on R7 the top's rows of points
at 10, 70 and 90 um, and six more, carried no current at all. A point with no
via within half a pitch along its strap is left out, since nothing below it
draws current there (about 145 of each rail's 1,535 engine points on R8, over
the back gap and the channels beside the memories).

The sign-off command's ir check gives each engine at the top its whole power,
and its solver attaches that current at the centre of each rectangle of the
engine's supply pins in the abstract. The abstract writes each M5 strap as
the strap and two small squares at its ends, so the current enters the top's
grid along the engine's bottom edge, middle and top edge. On R8, of the
current that crossed the V5 cuts over engine 0, 43.5 mA did so within 5 um of
the straps' middle and 57.6 mA within 10 um of their ends, out of 136.7 mA,
although every one of the 26 VDD straps has a cut at each of the 59 M6 groups
over the engine. In the engine's own run, by contrast, the current enters its
M5 straps all along them, 3 to 4 mA every 10 um over the logic and 8 mA over
the memories. That check therefore read 1.82% on VDD at release 1.0's power,
against 0.78% on R8 with every engine flattened into the top by the project's
own check, which stays as the cross-check. At the power of Revision 1 (below)
the sign-off figure is within the top's share.

The sign-off command judges each level's own registers, so the project's own
scripts measure insertion delay and skew of each clock flat across the block
at SS and FF, flat timing across the hierarchy in both modes, the SLVT share
of each level, the engine's utilization, the DFM rules, a scan shift through
every chain, and a four-state simulation in which no control output is
unknown after reset.

Revision 1: the power behind the IR drop
----------------------------------------

Release 1.0 left the top's IR drop at 1.82% on VDD and 1.88% on VSS at an
engine's node with the engines as hardened blocks, against the top's 1.5%.
Two inputs of that figure were not the specification's:

- Memory power. Sign-off adds ``power.macro_mw`` to the power that each
  memory's own view gives, 2.95 to 3.04 mW over the workload. With the
  estimates added whole, a curve memory counted about 6 mW and an
  error-line memory about 8 mW, an engine's seven memories 47.9 mW against
  27 mW. The estimate is a memory's whole power, so the limits now add only
  what brings each memory to at least 3 mW or 5 mW: 0.1 mW and 2.1 mW.
- Workload window. Power was averaged over the whole workload run
  (6,597 ns), in which every engine is busy only from 2,647 to 5,053 ns; the
  rest is the start-up and drain of a short page. A print bar runs
  full-width pages with every engine busy, so power is now taken over the
  window that the bench prints for the throughput.

The IR shares stay 1.5% in an engine and 1.5% in the top. On the
same layout, release 1.1's run R11 gives an engine 46.51 mW (63.56 mW
before), of it 27.69 mW in its memories, and the top's own cells 25.76 mW.
The engine's drop stays at 0.52% and 0.49%, since its worst point is a clock
buffer at the core's edge, which the memories' current does not reach. The
top's sign-off drop falls to 1.34% and 1.38% at ``u_engine4``'s node, within
its 1.5%, and the IR sum over both levels to 1.86% and 1.87%. The margin
is thin: the drop at that node is nearly proportional to the engines' power,
and VSS would reach 1.5% at about 50.6 mW an engine.
