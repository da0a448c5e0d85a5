Integration of the ink split block
==================================

The chip takes ``ink_split`` as a hard macro. It is one routed block that
holds the eight ``strip_engine`` instances and the distributor, drop merger,
register block and clock logic around them. The function is given in the
specification (Ink split and drop allocator) and the ports and registers in
the interface document (Interface of the ink split block). The notes are for
release 1.1, run R11, the release run of both levels with its full sign-off
and the hand-off (``runs/release-1.1.rst``). R11 rebuilt the same layout as
release 1.0's runs R9 and R8, byte for byte, so the timing, clock, scan and
outline figures that were taken on R9 hold for it as they stand; power and
IR drop are R11's.

Outline and pins
----------------

The block is 506.412 x 344.520 um. The abstract's origin is the lower left
corner of the outline (``FOREIGN ink_split 0 0``), and the GDS outline lies
at the same place. The abstract has no ``SYMMETRY`` statement, so the block
is placed R0 only. The edges named below are those of R0.

The block uses M1 to M7. The engines route on M1 to M5 and the top on M1 to
M7 (the specification, section Floorplan). The abstract obstructs M1 to M5
over the whole outline, M6 and M7 everywhere except the kept tracks (see
below), and the threshold-voltage implant layers over the whole outline.
M8 and the layers above it are free for the chip.

The 796 signal pins are single rectangles on the outline. Every pin lies
under the obstruction of its layer, so the chip reaches it from outside the
outline. Pins on the west and east edges are M4 (84 x 24 nm) and M6
(70 x 32 nm), and pins on the south edge are M5 (24 x 84 nm) and M7
(32 x 70 nm). A bus alternates its bits between its two layers, and pins of
one layer stand two tracks apart. No pin sits on a kept track, and the north
edge has no pins. The table gives the pin centres from the hand-off LEF of R9.

===================================  =====  ================  ===================  ==========================
Ports                                Edge   Layers (pins)     Centres (um)         Order
===================================  =====  ================  ===================  ==========================
``pix_valid``                        west   M4                y 187.500            northmost pin
``pix_ready``                        west   M6                y 187.408
``pix_data[511:0]``                  west   M4 (320), M6      y 187.404 to         bit 0 at the north,
                                            (192)             156.688              index rising southwards
``drop_valid``                       east   M4                y 175.980            northmost pin
``drop_ready``                       east   M6                y 175.888
``drop_data[127:0]``                 east   M4 (80), M6 (48)  y 175.884 to         bit 0 at the north,
                                                              168.208              index rising southwards
``axi_araddr[15:0]``                 south  M5 (11), M7 (5)   x 247.952 to         bit 0 at the west,
                                                              248.976              index rising eastwards
``axi_arready``, ``axi_arvalid``     south  M5                x 249.036, 249.132
``axi_awaddr[15:0]``                 south  M5 (11), M7 (5)   x 249.228 to         as ``axi_araddr``
                                                              250.256
``axi_awready``, ``axi_awvalid``     south  M5                x 250.284, 250.380
``axi_bready``                       south  M5                x 250.476
``axi_bresp[1:0]``                   south  M7, M5            x 250.512, 250.572   bit 0 (M7) at the west
``axi_bvalid``, ``axi_clk``          south  M5                x 250.668, 250.764
``axi_rdata[31:0]``                  south  M5 (23), M7 (9)   x 250.768 to         as ``axi_araddr``
                                                              252.972
``axi_rready``                       south  M5                x 253.068
``axi_rresp[1:0]``                   south  M7, M5            x 253.072, 253.164   bit 0 (M7) at the west
``axi_rvalid``                       south  M5                x 253.260
``axi_wdata[31:0]``                  south  M5 (23), M7 (9)   x 253.328 to         as ``axi_araddr``
                                                              255.468
``axi_wready``                       south  M5                x 255.564
``axi_wstrb[3:0]``                   south  M5 (3), M7 (1)    x 255.632 to         as ``axi_araddr``
                                                              255.852
``axi_wvalid``                       south  M7                x 255.888
``clk``, ``core_rst_n``              south  M5                x 255.948, 256.044
``reg_rst_n``                        south  M5                x 256.140
``scan_en``                          south  M7                x 256.144
``scan_in[15:0]``                    south  M5 (12), M7 (4)   x 256.236 to         as ``axi_araddr``
                                                              257.292
``scan_out[15:0]``                   south  M5 (12), M7 (4)   x 257.388 to         as ``axi_araddr``
                                                              258.444
``test_mode``                        south  M7                x 258.448            eastmost pin
===================================  =====  ================  ===================  ==========================

The south group spans 10.5 um in the middle of the south edge, and the
ports follow each other west to east in the order of the table. The hand-off
read-back on R9 found each of the 796 signal pins over a GDS pin shape and
label of its name on its layer, on the outline, and with the same name and
direction as the netlist port.

Supply
------

``VDD`` and ``VSS`` are the block's M7 straps, 1,478 of each. A strap is
32 nm wide and runs north to south from y = 1.08 um to y = 343.44 um. The
straps stand in groups of three, 64 nm apart, and each rail has one group
every 1.024 um, the ``VSS`` group 0.256 um east of the ``VDD`` group. The
first ``VDD`` group and the last ``VSS`` group hold two straps each, because
a strap within a pitch of the core's edge is left out. Below them the top
has M6 straps on its free tracks, joined to the M7 straps and to the
engines' M5 supply pins.

The block's IR figures assume that the chip feeds it from M8, with one
strap of each rail every 20 um running east to west across the block and
crossing every M7 group (the specification, section Budgets). The top was
solved with feed points where those straps cross every second M7 group of
each rail, 2.048 um apart, which errs on the safe side. The chip must give
at least that feed over the whole block, with M8 straps of each rail 20 um
apart or closer and vias onto at least every second M7 group of their rail.
With a sparser feed the IR figures below no longer hold and must be solved
again.

The budget is 3% of the 0.7 V supply for each rail in all, of which 1.5% is
inside an engine and 1.5% in the top. The figures rest on the power of R11
(see Power), whose memory power is estimated.

===============================  ================  ================  =====  =================================
Static drop (R11)                VDD               VSS               Share  Source
===============================  ================  ================  =====  =================================
Engine alone                     0.52% (3.63 mV)   0.49% (3.45 mV)   1.5%   sign-off, ``strip_engine``
Top, engines as blocks           1.34% (9.36 mV)   1.38% (9.65 mV)   1.5%   sign-off, ``ink_split``
Top, engines flattened into it   0.696% (4.87 mV)  0.666% (4.66 mV)  1.5%   project check ``check-ir-spread``
Both levels                      1.86%             1.87%             3%     project check ``check-ir``
===============================  ================  ================  =====  =================================

Sign-off's ir check of the top gives each engine the power of its own run
and attaches that current at the centres of the engine's supply pin shapes
in its abstract, so the current enters the top's grid along three rows of
each engine's M5 straps instead of over its area (the run record Top IR drop
with the engines). Its figure is therefore the pessimistic one; the
project's check with every engine flattened into the top, each cell at its
power in the engine's own run, reads 0.696% on VDD and 0.666% on VSS, with
its worst point at a memory clock buffer in ``u_engine0`` and the top's own
cells at 0.631% and 0.640%. Both worst points of the
sign-off check lie at ``u_engine4``'s node.

The top's margin is thin. At that node the drop is nearly proportional to
the engines' power: superposing sign-off's solves of release 1.0 (engines at
63.56 mW, the top's own cells at 24.04 mW) and R11 (46.51 mW and 25.76 mW)
gives the top's own cells about 0.01 points of it. VSS would reach 1.5% at
about 50.6 mW an engine and VDD at about 52.2 mW, 9% and 12% above R11's
46.51 mW. An engine whose memories draw more than their estimates, or a
workload that keeps more of the logic busy, can take the top past its share;
the IR sum over both levels keeps some 1.1 points to the 3% budget.

Kept tracks for chip buses
--------------------------

One M7 track in four and one M6 track in five are kept free over the whole
block for the chip's buses (the specification, section Floorplan). They are
counted from the first track of each layer's grid. The abstract obstructs M6
and M7 everywhere but on a band reaching 48 nm either side of each kept
track's centre. The obstruction carries ``DESIGNRULEWIDTH 0.032``, the width
of one wire, so a chip wire of that width on the centre of a kept track
keeps its spacing to the block.

=====  ===========  ======  =====  =====  ================  ===============  =========
Layer  Direction    Tracks  Every  Kept   First kept (um)   Last kept (um)   Step (um)
=====  ===========  ======  =====  =====  ================  ===============  =========
M6     east-west    5,383   5      1,077  y 0.016           y 344.336        0.320
M7     north-south  7,913   4      1,979  x 0.016           x 506.384        0.256
=====  ===========  ======  =====  =====  ================  ===============  =========

The kept-tracks report of R9 found none of the block's shapes on a band
(966,265 shapes on M6 and 815,389 on M7). The tracks between the kept ones
carry the block's supply straps and signal wires, so the chip has no other
track on M6 or M7.

Clocks
------

==========  =================================  ============================  ===================
Clock       Where                              Function mode                 Shift mode
==========  =================================  ============================  ===================
core_clk    port ``clk``, in                   0.952 ns (1.05 GHz)           5.0 ns (200 MHz)
reg_clk     divider clock gate in the block    1.904 ns, ``clk`` divided by  5.0 ns, gate held
                                               two                           open
axi_clk     port ``axi_clk``, out              1.904 ns, ``reg_clk``         5.0 ns
==========  =================================  ============================  ===================

``clk`` enters on the south edge. ``reg_clk`` is made by a clock gate on
``clk`` whose enable toggles every cycle, so it rises with every second
rising edge of ``clk`` and is high for the high phase of ``clk``. Paths
between the two are timed as ordinary paths (the specification, section
Clocks, resets and test). ``reg_clk`` leaves the block on ``axi_clk``, and
the hand-off constraints define ``axi_clk`` at that port as a copy of
``reg_clk``. The chip must clock the bus master with ``axi_clk``, and the AXI
budgets count from the ``axi_clk`` pin (the interface document, section Ports
of ``ink_split``). In test mode the gate is held open, ``axi_clk`` follows
``clk``, and the whole block shifts on one clock at 200 MHz.

The table gives the insertion delay of each clock from the ``clk`` pin,
timed flat on R9 with every engine's own netlist and parasitics. It is the
late arrival of the rising edge at the registers on port paths and at all
registers, memories and the divider's gate left out. Block skew is the
spread of all registers, and engine skew the worst spread inside one engine.
The shift sessions gave the same figures as the function sessions.
``reg_clk`` clocks no engine register, so it has no engine skew. For
``axi_clk`` the columns under all registers give its early and late arrival
at its port.

=============  ======  =========  =========  ============  =====================  ======  =================
Modes          Corner  Clock      Registers  Port regs     All regs, least /      Block   Engine skew
                                             (ps)          mean / greatest (ps)   skew    (ps)
=============  ======  =========  =========  ============  =====================  ======  =================
func, shift    SS      core_clk   42,640     449.3-466.6   428.4 / 445.2 / 471.1  42.7    28.4 (u_engine0)
func, shift    SS      reg_clk    620        454.7-466.9   454.7 / 463.4 / 468.2  13.5    none
func, shift    SS      axi_clk    port                     425.0 / - / 496.0
func, shift    FF      core_clk   42,640     245.1-264.1   240.8 / 255.4 / 281.0  40.2    22.8 (u_engine4)
func, shift    FF      reg_clk    620        254.4-263.3   253.9 / 260.3 / 263.6  9.7     none
func, shift    FF      axi_clk    port                     242.3 / - / 282.1
=============  ======  =========  =========  ============  =====================  ======  =================

The specification allows 650 ps of insertion (765 ps on ``reg_clk``), 300 ps
of it in an engine, and 120 ps of skew across the block and 60 ps inside an
engine. The project's clock tree check on R9 also found every one of the
top's own registers within 28.8 ps (SS) and 10.6 ps (FF) of the engines'
mean.

The budgets of ``pix_*``, ``drop_*`` and ``scan_*`` count from the clock's
mean arrival at the block's registers, not from the ``clk`` pin. The
hand-off constraints name a register near that mean as the reference pin of
each such budget. The chip should therefore clock the registers that face
these ports at about the block's mean insertion, 445 ps at SS and 255 ps at
FF on R9.

Port budgets
------------

The budgets of the specification (section Budgets) are the chip's share of
the cycle, outside the block, each way. An input must reach its pin within
the budget after the clock edge as the block's registers see it, and an
output leaves the chip that much time to its register. Every minimum delay
is 0. Inside the block, 430 ps on the pixel inputs leaves about 490 ps for
the path to the input register at the west edge, and the drop outputs come
from the register at the east edge. The
resets have no clock, and each is bounded to 952 ps from its pin to its
synchronizer with no hold requirement. The constraints assume that every
input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R`` and that every
output drives 10 fF. The chip should buffer at the pins where it cannot keep
to these. The slacks are the routed block's worst in function mode on R9.

=========  ===================================  ========  ========  =======  ===========  ==========
Group      Ports                                Clock     Function  Shift    Setup slack  Hold slack
                                                          (ps)      (ps)     SS (ps)      FF (ps)
=========  ===================================  ========  ========  =======  ===========  ==========
pixel in   ``pix_valid``, ``pix_data``          core_clk  430       2,500    56.6         33.8
pixel out  ``pix_ready``                        core_clk  430       2,500    124.5        122.6
drop in    ``drop_ready``                       core_clk  380       2,500    121.0        24.1
drop out   ``drop_valid``, ``drop_data``        core_clk  380       2,500    131.0        63.2
bus in     ``axi_*`` inputs                     axi_clk   950       2,500    600.8        41.7
bus out    ``axi_*`` outputs but ``axi_clk``    axi_clk   950       2,500    568.0        69.3
scan in    ``scan_in``                          core_clk  476       2,500    105.5        27.8
scan out   ``scan_out``                         core_clk  476       2,500    144.8        56.7
reset in   ``core_rst_n``, ``reg_rst_n``        none      952 max   952 max  804.9        not timed
=========  ===================================  ========  ========  =======  ===========  ==========

The Liberty abstracts were compared with the routed block on every port
group. On every group but the resets they agree within 0.3 ps or read less
slack, by up to 63.9 ps. On the resets the two figures measure different
things, and the difference is not an error of the abstract (see Reset
timing below).

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may fall and rise at any
instant. Each has a two-flop synchronizer on the clock of its domain, which
retimes both edges, so each takes effect and ends at a rising edge of its own
clock (``clk`` for ``core_rst_n``, ``axi_clk`` for ``reg_rst_n``). The chip
must keep ``clk`` running during a reset. Each reset must be held low for at
least 16 cycles of ``clk``, which covers both stages of its synchronizer at
assertion and release, every pipeline stage that it clears and the time the
register domain needs to see a core reset. The two may be asserted together
and in any order (the interface document, section Resets). After a core
reset the first START is taken once ``STATUS.CORE_RESET`` reads 0.

While both are low, ``axi_clk`` keeps its phase for 11 rising edges of
``clk`` and is low from the 15th on, counted from the first edge after the
later fall. It rises again on the fourth rising edge of ``clk`` after the
first of the two is released. A reset of either domain alone leaves the
divider running. At power-up, with a reset low from the start, an output
may hold any value until the third rising edge of its clock. The project's
four-state check on R9's netlist held both resets low together for 16 cycles
from unknown state, and every control output was known after the release.

Reset timing
~~~~~~~~~~~~

Inside the block each reset runs from its pin through buffers and gates to
the D pins of the first stages of its synchronizers, and the constraints
bound that path to 952 ps with ``set_max_delay -ignore_clock_latency``
and no hold requirement. On R9's routed block the worst of these is
``core_rst_n`` to ``u_clock_reset.u_divider_reset_sync.stage1``: 119.3 ps
to the D pin and 27.8 ps of setup at SS (59.9 ps and 15.9 ps at FF), which
leaves 804.9 ps (876.2 ps) of the bound. For ``reg_rst_n`` the worst is
105.9 ps and 27.8 ps at SS (slack 818.3 ps).

The Liberty abstracts carry each reset as a ``setup_rising`` arc against
``clk``, the block's only clock input (the register domain's synchronizers
are clocked by ``reg_clk``, which the block makes from ``clk``). A timing model
counts such an arc from the clock at the block's pin, so its value is the
data path and the setup less the clock's early insertion to the
synchronizer's flop: 119.3 + 27.8 - 393.4 ps, about -246 ps, at SS, which
the abstract's table gives as -247 ps at its smallest slews (-167 to -312 ps
over the table). With the block's unclocked bound put on the abstract, the
arc lends the reset the clock's insertion, which is why the comparison read
386.3 ps (SS) and 216.8 ps (FF) more slack on the resets: the early
insertion at that flop is 393.4 ps and 220.7 ps, and the rest is the table's
interpolation and the input slew. The arc is right for what it describes,
a reset that the chip launches from a register on the block's clock; it is
not the block's bound.

The chip should time the resets by the routed figures above. Where a reset
comes from a source that is asynchronous to the block's clocks, as the block
assumes, the chip bounds its path to each reset pin with
``set_max_delay -ignore_clock_latency``, and the block's own bound is kept if
that path takes at most 804 ps at SS (876 ps at FF) for ``core_rst_n`` and
818 ps for ``reg_rst_n``. The abstract's setup arc must not be used for
that bound. Where the chip launches a reset from a register on ``clk``,
the arc is the right check for that path.

Scan
----

The block has 16 scan chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``,
and shifts with ``test_mode`` and ``scan_en`` at 1 on ``clk`` at 200 MHz.
Chain ``k`` runs through top flops, through chains ``2 * (k mod 2)`` and
``2 * (k mod 2) + 1`` of engine ``k / 2`` (integer division), and through
more top flops (the specification, section Clocks, resets and test). A
lockup latch (``DLLx1``) sits where a chain enters an engine and where it
leaves it, 32 in all, and adds no shift cycle.

The lengths below were counted along the nets of R9's routed top and engine
and agree with the project's scan shift check on R9, which passed on all 16
chains. The scan flop ``SDFHx1`` has only a ``QN`` output, so a chain of odd
length inverts (Project checks, section Scan shift).

===================  ================  =========  ====================  ======  =========
Chains               Engine chains     Top flops  Engine flops          Length  Output
===================  ================  =========  ====================  ======  =========
0, 2, 4, 6           0 and 1           524        1,089 + 1,089         2,702   as loaded
1, 3, 5, 7           2 and 3           527        1,089 + 1,088         2,704   as loaded
8, 10, 12, 14        0 and 1           527        1,089 + 1,089         2,705   inverted
9, 11, 13, 15        2 and 3           527        1,089 + 1,088         2,704   as loaded
===================  ================  =========  ====================  ======  =========

The chains hold 43,260 scan flops, 8,420 in the top and 4,355 in each engine.

Power
-----

Power was taken by sign-off at TT in function mode on R11, over the window
of the workload run (``test=workload,seed=1``) in which every engine is
busy: 2,647.0 to 5,052.7 ns of its 6,596.9 ns, the window over which the
throughput is measured (the specification, section Revision 1: the power
behind the IR drop).

==============================  ==========
Part (R11, TT, busy window)     Power
==============================  ==========
An engine                       46.51 mW
of it, its seven memories       27.69 mW
Eight engines                   372.10 mW
The top's own cells             25.76 mW
Whole block                     397.85 mW
==============================  ==========

The memories have typical-only views. Each memory's power is its view's
power over the window plus what the sign-off limits add to reach the
specification's estimate, 3 mW a curve memory (``fakeram_256x64``, 0.1 mW
added) and 5 mW an error-line memory (``fakeram_256x128``, 2.1 mW added).
In R11 the four curve memories of an engine draw 3.09 to 3.14 mW each and
the three error-line memories 5.06 to 5.13 mW each. Release 1.0 (run R9)
averaged power over the whole workload run and added the whole estimate to
each view's own power, so that an engine counted 63.56 mW, of it 47.86 mW
in its memories, and the block 532.5 mW.

Estimates and hand-off
----------------------

Three things in the figures above are estimates:

- The memories have typical-only timing views. Timing through them carries
  a 10% derate in place of slow and fast views.
- The memories' power is brought to the estimate above, and the IR figures
  rest on it.
- The IR figures assume the chip's M8 feed of 20 um a rail described under
  Supply.

The SPEF files of SS and FF are the same, because the kit's extraction rules
hold one RC model. ``make handoff`` builds the hand-off from the routed
databases of both levels into ``build/handoff/``. It takes the GDS only when
its digest is the one that sign-off judged. The GDS carries a fixed time
(``GDS_TIME``, 2026-12-26 00:00:00) in its library and structure records,
and each SPEF the same time in ``*DATE``, so two builds of one commit give
the same files: the top's GDS of R11 has the SHA-256 30c0123d...,
the same as the CI build's and as a second stream of R9's DEF.

==========================================  ==============================================================
File                                        Content
==========================================  ==============================================================
``ink_split.gds``, ``.gds.sha256``          merged layout of R11 and its SHA-256
``ink_split.lef``                           abstract with the kept tracks open
``ink_split.v``                             netlist, the ``strip_engine`` module and then ``ink_split``
``ink_split_MODE_CORNER.lib``               Liberty abstracts of the routed block, ``func`` and ``shift`` at
                                            SS and FF
``spef/LEVEL_CORNER.spef``                  parasitics of ``ink_split`` and ``strip_engine`` at SS and FF
``sdc/ink_split_MODE_CORNER.sdc``           constraints of ``func`` and ``shift`` at SS and FF, with the
                                            port budgets resolved to their reference registers
``clock_report.txt``                        insertion delay and skew (see Clocks)
``timing_compare.txt``                      worst slack of each port group, routed block and abstract
``timing_readback.txt``                     each abstract read back with the LEF around one instance
``reports/dfm_LEVEL.rpt``                   DFM report of ``ink_split`` and of ``strip_engine``
``reports/kept_tracks.rpt``                 kept tracks of M6 and M7
``reports/readback.rpt``                    abstract against GDS and netlist, each SDC in a clean session
``reports/gds_repeat.rpt``                  the GDS streamed a second time from the same DEFs, one digest
``MANIFEST``                                every file with its size and SHA-256
==========================================  ==============================================================

DFM report
----------

The DFM report reads each level's routed database of R9 with the rules that
the flow generated for it. The summary lines of both levels::

    PASS ink_split clock layers: 54 nets above the leaf nets, 4135.8 um on M6/M7 and 90.6 um on other layers, of which 90.6 um pin access
    PASS ink_split padding: 18807 padded cells of 74 masters in use, one site 0.054 um; every one has a free site on each side
    PASS ink_split reserved tracks: M6 1077 of 5383, M7 1979 of 7913 tracks kept, 1781654 shapes on those layers, none on a kept track
    ink_split DFM report: 5 items, 0 failed

    PASS strip_engine clock layers: 19 nets above the leaf nets, 1575.6 um on M4/M5 and 14.8 um on other layers, of which 14.8 um pin access
    PASS strip_engine padding: 11639 padded cells of 85 masters in use, one site 0.054 um; every one has a free site on each side
    PASS strip_engine reserved tracks: none at this level
    strip_engine DFM report: 5 items, 0 failed
