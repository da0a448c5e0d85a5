Integration of the ink split block
==================================

The chip takes ``ink_split`` as a hard macro. It is one routed block that
holds the eight ``strip_engine`` instances and the distributor, drop merger,
register block and clock logic around them. The function is given in the
specification (Ink split and drop allocator) and the ports and registers in
the interface document (Interface of the ink split block). The notes are for
the design of run R14 and its sign-off and hand-off. R14 is ``make signoff``
from a clean checkout of commit c994beb, which laid out both levels again
after a mend in the clock and reset unit. Its engine is byte for byte that
of run K3. The
outline, pin, supply, track, register and scan figures below are taken from
R14's routed top and engine.

Outline and pins
----------------

In R14 the block is 504.684 x 343.440 um. The abstract's origin is the lower
left corner of the outline (``FOREIGN ink_split 0 0``), and the GDS outline
lies at the same place. The abstract has no ``SYMMETRY`` statement, so the
block is placed R0 only. The edges named below are those of R0.

The block uses M1 to M7. The engines route on M1 to M5 and the top on M1 to
M7 (the specification, section Floorplan). The abstract obstructs M1 to M5
over the whole outline, M6 and M7 everywhere except the kept tracks (see
below), and the threshold-voltage implant layers over the whole outline.
M8 and the layers above it are free for the chip.

The 796 signal pins are single rectangles on the outline. Every pin lies
under the obstruction of its layer, so the chip reaches it from outside the
outline. Pins on the west and east edges are M4 (84 x 24 nm) and M6
(70 x 32 nm), and pins on the south edge are M5 (24 x 84 nm) and M7
(32 x 70 nm). The pins of an edge take every second track of its two layers,
counted from the first and with the kept tracks left out, in order along the
edge, so the bits of a bus fall on both layers. Pins of one layer stand two
tracks apart (96 nm on M4 and M5, 128 nm on M6). Where a kept track lies
between two M6 pins they stand four tracks apart, and on M7, where every
fourth track is kept, always four tracks (256 nm). No pin sits on a kept
track, and the north edge has no pins. The table gives the pin centres from
the routed DEF of R14.

===================================  =====  ================  ===================  ==========================
Ports                                Edge   Layers (pins)     Centres (um)         Order
===================================  =====  ================  ===================  ==========================
``pix_valid``                        west   M4                y 187.020            northmost pin
``pix_ready``                        west   M4                y 186.924
``pix_data[511:0]``                  west   M4 (320), M6      y 186.828 to         bit 0 at the north,
                                            (192)             156.204              index rising southwards
``drop_valid``                       east   M4                y 175.500            northmost pin
``drop_ready``                       east   M4                y 175.404
``drop_data[127:0]``                 east   M4 (80), M6 (48)  y 175.308 to         bit 0 at the north,
                                                              167.724              index rising southwards
``axi_araddr[15:0]``                 south  M5 (12), M7 (4)   x 247.116 to         bit 0 at the west,
                                                              248.172              index rising eastwards
``axi_arready``, ``axi_arvalid``     south  M7, M5            x 248.208, 248.268
``axi_awaddr[15:0]``                 south  M5 (12), M7 (4)   x 248.364 to         as ``axi_araddr``
                                                              249.420
``axi_awready``, ``axi_awvalid``     south  M7, M5            x 249.488, 249.516
``axi_bready``                       south  M5                x 249.612
``axi_bresp[1:0]``                   south  M5, M7            x 249.708, 249.744   bit 0 (M5) at the west
``axi_bvalid``, ``axi_clk``          south  M5                x 249.804, 249.900
``axi_rdata[31:0]``                  south  M5 (23), M7 (9)   x 249.996 to         as ``axi_araddr``
                                                              252.108
``axi_rready``                       south  M5                x 252.204
``axi_rresp[1:0]``                   south  M5, M7            x 252.300, 252.304   bit 0 (M5) at the west
``axi_rvalid``                       south  M5                x 252.396
``axi_wdata[31:0]``                  south  M5 (23), M7 (9)   x 252.492 to         as ``axi_araddr``
                                                              254.608
``axi_wready``                       south  M5                x 254.700
``axi_wstrb[3:0]``                   south  M5 (3), M7 (1)    x 254.796 to         as ``axi_araddr``
                                                              254.988
``axi_wvalid``                       south  M5                x 255.084
``clk``, ``core_rst_n``              south  M7, M5            x 255.120, 255.180
``reg_rst_n``                        south  M5                x 255.276
``scan_en``                          south  M5                x 255.372
``scan_in[15:0]``                    south  M5 (11), M7 (5)   x 255.376 to         as ``axi_araddr``
                                                              256.428
``scan_out[15:0]``                   south  M5 (12), M7 (4)   x 256.524 to         as ``axi_araddr``
                                                              257.580
``test_mode``                        south  M5                x 257.676            eastmost pin
===================================  =====  ================  ===================  ==========================

The south group spans 10.6 um in the middle of the south edge, and the ports
follow each other west to east in the order of the table. The read-back in
the hand-off of R14 found each of the 796 signal pins over a GDS pin shape
and label of its name on its layer, on the outline, and with the same name
and direction as the netlist port.

Supply
------

``VDD`` and ``VSS`` are the block's M7 straps, 1,472 of ``VDD`` and 1,473 of
``VSS`` in the routed DEF of R14. A strap is 32 nm wide and runs north to
south from y = 1.08 um to y = 342.36 um. The straps stand in groups of
three, 64 nm apart, and each rail has one group every 1.024 um, the ``VSS``
group 0.256 um east of the ``VDD`` group. The first ``VDD`` group holds two
straps, because a strap within a pitch of the core's edge is left out. Below
them the top has M6 straps on its free tracks, joined to the M7 straps and
to the engines' M5 supply pins.

The block's IR figures assume that the chip feeds it from M8, with one strap
of each rail every 20 um running east to west across the block and crossing
every M7 group (the specification, section Budgets). The top's feed points
of R14 lie where those straps cross every second M7 group of each rail,
2.048 um apart (4,182 a rail), which errs on the safe side. The chip must
give at least that feed over the whole block, with M8 straps of each rail
20 um apart or closer and vias onto at least every second M7 group of their
rail. With a sparser feed the IR figures below no longer hold and must be
solved again.

The budget is 3% of the 0.7 V supply for each rail in all, of which 1.5% is
inside an engine and 1.5% in the top. The figures rest on the power of R14
(see Power), whose memory power is estimated.

===============================  =================  =================  =====  =================================
Static drop (R14)                VDD                VSS                Share  Source
===============================  =================  =================  =====  =================================
Engine alone                     0.31% (2.16 mV)    0.30% (2.08 mV)    1.5%   sign-off, ``strip_engine``
Top, engines as blocks           1.35% (9.45 mV)    1.499% (10.49 mV)  1.5%   sign-off, ``ink_split``
Top, engines flattened into it   0.617% (4.32 mV)   0.619% (4.33 mV)   1.5%   project check ``check-ir-spread``
Both levels                      1.66%              1.80%              3%     project check ``check-ir``
===============================  =================  =================  =====  =================================

Sign-off's ir check of the top gives each engine the power of its own run
and attaches that current at the centres of the engine's supply pin shapes
in its abstract, so the current enters the top's grid along three rows of
each engine's M5 straps instead of over its area (the run record Top IR drop
with the engines). Its figure is therefore the pessimistic one. The
project's check with every engine flattened into the top, each cell at its
power in the engine's own run, reads 0.617% on VDD and 0.619% on VSS, with
both worst points at clock buffers of the top's own near its west edge
(``clkbuf_leaf_10_clk`` and ``clkbuf_leaf_9_clk``). Both worst points of the
sign-off check lie at ``u_engine0``'s node.

The top's margin is used up: VSS reads 1.499% against its 1.5% share, 10.49 mV
of 10.5 mV. At ``u_engine0``'s node the drop is nearly proportional to the
engines' power (superposing sign-off's solves of release 1.0 and release 1.1
gave the top's own cells about 0.01 points of it), so an engine that draws
more than the 46.25 mW of R14, or a workload that keeps more of the logic
busy, takes the top past its share. The IR sum over both levels keeps 1.2
points to the 3% budget. Release 1.1 read 1.34% and 1.38% at ``u_engine4``'s
node; the rise came with the engine of run K3 and was not traced.

Kept tracks for chip buses
--------------------------

One M7 track in four and one M6 track in five are kept free over the whole
block for the chip's buses (the specification, section Floorplan). They are
counted from the first track of each layer's grid. The abstract obstructs M6
and M7 everywhere but on a band reaching 48 nm either side of each kept
track's centre. The obstruction carries ``DESIGNRULEWIDTH 0.032``, the width
of one wire, so a chip wire of that width on the centre of a kept track
keeps its spacing to the block. The table gives the tracks of the routed DEF
of R14.

=====  ===========  ======  =====  =====  ================  ===============  =========
Layer  Direction    Tracks  Every  Kept   First kept (um)   Last kept (um)   Step (um)
=====  ===========  ======  =====  =====  ================  ===============  =========
M6     east-west    5,366   5      1,074  y 0.016           y 343.376        0.320
M7     north-south  7,886   4      1,972  x 0.016           x 504.592        0.256
=====  ===========  ======  =====  =====  ================  ===============  =========

The kept-tracks report in the hand-off of R14 found none of the block's
shapes on a band (947,915 shapes on M6 and 803,303 on M7). The tracks
between the kept ones carry the block's supply straps and signal wires, so
the chip has no other track on M6 or M7.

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
timed flat in the hand-off of R14 with every engine's own netlist and
parasitics. It is the late arrival of the rising edge at the registers on
port paths and at all registers, memories and the divider's gate left out.
Block skew is the spread of all registers, and engine skew the worst spread
inside one engine. The shift sessions gave the same figures as the function
sessions. The register counts are those of R14's routed top and engine
netlists. ``reg_clk`` clocks no engine register, so it has no engine skew.
For ``axi_clk`` the columns under all registers give its early and late
arrival at its port.

=============  ======  =========  =========  ============  =====================  ======  =================
Modes          Corner  Clock      Registers  Port regs     All regs, least /      Block   Engine skew
                                             (ps)          mean / greatest (ps)   skew    (ps)
=============  ======  =========  =========  ============  =====================  ======  =================
func, shift    SS      core_clk   42,568     439.3-450.6   419.5 / 442.5 / 471.5  51.9    24.9 (u_engine1)
func, shift    SS      reg_clk    620        445.9-458.8   445.3 / 449.4 / 458.8  13.5    none
func, shift    SS      axi_clk    port                     427.1 / - / 493.5
func, shift    FF      core_clk   42,568     240.6-256.8   234.4 / 251.3 / 277.1  42.7    17.2 (u_engine5)
func, shift    FF      reg_clk    620        245.1-256.7   244.6 / 247.8 / 256.7  12.0    none
func, shift    FF      axi_clk    port                     239.2 / - / 275.2
=============  ======  =========  =========  ============  =====================  ======  =================

The specification allows 650 ps of insertion (765 ps on ``reg_clk``), 300 ps
of it in an engine, and 120 ps of skew across the block and 60 ps inside an
engine. The project's clock tree check on R14 also found every one of the
top's own registers within 12.7 ps (SS) and 12.5 ps (FF) of the engines'
mean.

The budgets of ``pix_*``, ``drop_*`` and ``scan_*`` count from the clock's
mean arrival at the block's registers, not from the ``clk`` pin. The
hand-off constraints name a register near that mean as the reference pin of
each such budget. The chip should therefore clock the registers that face
these ports at about the block's mean insertion, 442.5 ps at SS and
251.3 ps at FF in the hand-off of R14.

Port budgets
------------

The budgets of the specification (section Budgets) are the chip's share of
the cycle, outside the block, each way. An input must reach its pin within
the budget after the clock edge as the block's registers see it, and an
output leaves the chip that much time to its register. Every minimum delay
is 0. Inside the block, 430 ps on the pixel inputs leaves about 490 ps for
the path to the input register at the west edge, and the drop outputs come
from the register at the east edge. The resets have no clock, and each is
bounded to 952 ps from its pin to its synchronizer with no hold requirement.
The constraints assume that every input, ``clk`` included, is driven by
``BUFx4_ASAP7_75t_R`` and that every output drives 10 fF. The chip should
buffer at the pins where it cannot keep to these. The slacks are the routed
block's worst in function mode in the hand-off of R14.

=========  ===================================  ========  ========  =======  ===========  ==========
Group      Ports                                Clock     Function  Shift    Setup slack  Hold slack
                                                          (ps)      (ps)     SS (ps)      FF (ps)
=========  ===================================  ========  ========  =======  ===========  ==========
pixel in   ``pix_valid``, ``pix_data``          core_clk  430       2,500    75.8         30.3
pixel out  ``pix_ready``                        core_clk  430       2,500    42.7         145.2
drop in    ``drop_ready``                       core_clk  380       2,500    92.0         32.0
drop out   ``drop_valid``, ``drop_data``        core_clk  380       2,500    56.6         61.7
bus in     ``axi_*`` inputs                     axi_clk   950       2,500    383.7        42.1
bus out    ``axi_*`` outputs but ``axi_clk``    axi_clk   950       2,500    472.4        45.4
scan in    ``scan_in``                          core_clk  476       2,500    134.2        33.4
scan out   ``scan_out``                         core_clk  476       2,500    38.1         39.1
reset in   ``core_rst_n``, ``reg_rst_n``        none      952 max   952 max  819.5        not timed
=========  ===================================  ========  ========  =======  ===========  ==========

The Liberty abstracts were compared with the routed block on every port
group. On every group but the resets they agree within 1.1 ps or read less
slack, by up to 61.5 ps. On the resets the two figures measure different
things, and the difference is not an error of the abstract (see Reset timing
below).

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
divider running. At power-up, with a reset low from the start, an output may
hold any value until the third rising edge of its clock. With both resets
low from power-up, ``axi_clk`` gives its last rising edge at or before the
14th rising edge of ``clk``, or none at all, and stays low until the fourth
rising edge of ``clk`` after the first release. The register domain's reset
acts from the first ``axi_clk`` edge after that restart, and the AXI outputs
may hold any value until the third. The project's four-state check on
R14's netlist held both resets low together for 16 cycles from unknown
state, and every control output was known after the release.

Reset timing
~~~~~~~~~~~~

Inside the block each reset runs from its pin through buffers and gates to
the D pins of the first stages of its synchronizers, and the constraints
bound that path to 952 ps with ``set_max_delay -ignore_clock_latency`` and
no hold requirement. Timed flat in the hand-off of R14, the worst of these
for ``core_rst_n`` ends at ``u_clock_reset.u_divider_reset_sync.stage1``:
102.0 ps to the D pin and 30.4 ps of setup at SS (47.4 ps and 16.0 ps at
FF), which leaves 819.6 ps (888.6 ps) of the bound. The routed block timed
with the engines' abstracts, as in the table under Port budgets, reads
819.5 ps at SS. For ``reg_rst_n`` the worst is 40.8 ps and 34.9 ps at SS
(slack 876.3 ps).

The Liberty abstracts carry each reset as a ``setup_rising`` arc against
``clk``, the block's only clock input (the register domain's synchronizers
are clocked by ``reg_clk``, which the block makes from ``clk``). A timing
model counts such an arc from the clock at the block's pin, so its value is
the data path and the setup less the clock's early insertion to the
synchronizer's flop. The SS abstract in the hand-off of R14 gives the arc of
``core_rst_n`` as -249 ps at its smallest slews, and -185 to -313 ps over
its rise and fall tables. With the block's unclocked bound put on the
abstract, the arc lends the reset the clock's insertion, which is why the
comparison read 382.2 ps (SS) and 217.1 ps (FF) more slack on the resets.
That difference is the early insertion at the synchronizer's flop together
with the table's interpolation and the input slew. The hand-off of R14 does
not report the early insertion at that flop on its own, so the two parts are
not given here. The arc is right for what it describes, a reset that the
chip launches from a register on the block's clock. It is not the block's
bound.

The chip should time the resets by the routed figures above. Where a reset
comes from a source that is asynchronous to the block's clocks, as the block
assumes, the chip bounds its path to each reset pin with
``set_max_delay -ignore_clock_latency``, and the block's own bound is kept
if that path takes at most 819 ps at SS (888 ps at FF) for ``core_rst_n``
and 876 ps for ``reg_rst_n``. The abstract's setup arc must not be used for
that bound. Where the chip launches a reset from a register on ``clk``, the
arc is the right check for that path.

Scan
----

The block has 16 scan chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``,
and shifts with ``test_mode`` and ``scan_en`` at 1 on ``clk`` at 200 MHz.
Chain ``k`` runs through top flops, through chains ``2 * (k mod 2)`` and
``2 * (k mod 2) + 1`` of engine ``k / 2`` (integer division), and through
more top flops (the specification, section Clocks, resets and test). A
lockup latch (``DLLx1``) sits where a chain enters an engine and where it
leaves it, 32 in all, and adds no shift cycle.

The lengths below were counted along the nets of R14's routed top and engine
netlists. The project's scan shift check on R14 passed on all 16
chains with these lengths. The scan flop ``SDFHx1`` has only a ``QN``
output, so a chain of odd length inverts (Project checks, section Scan
shift).

===================  ================  =========  ====================  ======  =========
Chains               Engine chains     Top flops  Engine flops          Length  Output
===================  ================  =========  ====================  ======  =========
0, 2, 4, 6           0 and 1           524        1,087 + 1,087         2,698   as loaded
1, 3, 5, 7           2 and 3           527        1,087 + 1,085         2,699   inverted
8, 10, 12, 14        0 and 1           527        1,087 + 1,087         2,701   inverted
9, 11, 13, 15        2 and 3           527        1,087 + 1,085         2,699   inverted
===================  ================  =========  ====================  ======  =========

The chains hold 43,188 scan flops, 8,420 in the top and 4,346 in each
engine.

Power
-----

Power is taken by sign-off at TT in function mode on R14, over the window of
the workload run (``test=workload,seed=1``) in which every engine is busy:
2,647.0 to 5,052.7 ns of its 6,596.9 ns, the window over
which the throughput is measured (the specification, section Revision 1: the
power behind the IR drop).

==============================  ================================
Part (R14, TT, busy window)     Power (mW)
==============================  ================================
An engine                       46.25
of it, its seven memories       27.68
Eight engines                   370.00
The top's own cells             28.36
Whole block                     398.36
==============================  ================================

The memories have typical-only views. Each memory's power is its view's
power over the window plus what the sign-off limits add to reach the
specification's estimate, 3 mW a curve memory (``fakeram_256x64``,
0.1 mW added) and 5 mW an error-line memory
(``fakeram_256x128``, 2.1 mW added). In R14 the four
curve memories of an engine draw 3.09 to 3.13 mW each and the
three error-line memories 5.06 to 5.13 mW each. Release 1.0 (run
R9) averaged power over the whole workload run and added the whole estimate
to each view's own power, so that an engine counted 63.56 mW, of it 47.86 mW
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
the same files: the top's GDS in the hand-off of R14 has the SHA-256
``b72c6880d40e6162063ded2ded40cf77eb532340106fa3fd5c43cbe323e275d0``, the
same as the CI build's and as a second stream of R14's DEF.

==========================================  ==============================================================
File                                        Content
==========================================  ==============================================================
``ink_split.gds``, ``.gds.sha256``          merged layout of R14 and its SHA-256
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

The DFM report in the hand-off of R14 reads each level's routed database
with the rules that the flow generated for it. The summary lines of both
levels::

    PASS ink_split clock layers: 56 nets above the leaf nets, 3847.7 um on M6/M7 and 83.1 um on other layers, of which 83.1 um pin access
    PASS ink_split padding: 18874 padded cells of 77 masters in use, one site 0.054 um; every one has a free site on each side
    PASS ink_split reserved tracks: M6 1074 of 5366, M7 1972 of 7886 tracks kept, 1751218 shapes on those layers, none on a kept track
    ink_split DFM report: 5 items, 0 failed

    PASS strip_engine clock layers: 19 nets above the leaf nets, 1540.5 um on M4/M5 and 8.2 um on other layers, of which 8.2 um pin access
    PASS strip_engine padding: 11819 padded cells of 80 masters in use, one site 0.054 um; every one has a free site on each side
    PASS strip_engine reserved tracks: none at this level
    strip_engine DFM report: 5 items, 0 failed
