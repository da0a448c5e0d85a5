Interface of the ink split block
================================

This is what the block shows at its ports and in its registers. The function
behind it is in the plan, Ink split and drop allocator. All handshakes follow the usual
valid/ready rule: a transfer happens at a rising clock edge where both are
high, and a valid output, once high, holds its data until it is taken.

Ports of ``ink_split``
----------------------

==================  =====  =====  ==========  ==========================================
Port                Dir    Width  Clock       Use
==================  =====  =====  ==========  ==========================================
``clk``             in     1      (core_clk)  core clock, 1.05 GHz
``core_rst_n``      in     1      async       core domain reset, active low
``reg_rst_n``       in     1      async       register domain reset, active low
``test_mode``       in     1      static      0 in function, 1 for scan
``scan_en``         in     1      clk         scan shift enable
``scan_in``         in     16     clk         scan chain inputs
``scan_out``        out    16     clk         scan chain outputs
``pix_valid``       in     1      clk         pixel beat valid
``pix_ready``       out    1      clk         pixel beat ready
``pix_data``        in     512    clk         pixel beat
``drop_valid``      out    1      clk         drop beat valid
``drop_ready``      in     1      clk         drop beat ready
``drop_data``       out    128    clk         drop beat
``axi_clk``         out    1      (reg_clk)   register clock for the bus side
``axi_awvalid``     in     1      axi_clk     write address valid
``axi_awready``     out    1      axi_clk     write address ready
``axi_awaddr``      in     16     axi_clk     write byte address
``axi_wvalid``      in     1      axi_clk     write data valid
``axi_wready``      out    1      axi_clk     write data ready
``axi_wdata``       in     32     axi_clk     write data
``axi_wstrb``       in     4      axi_clk     write byte strobes
``axi_bvalid``      out    1      axi_clk     write response valid
``axi_bready``      in     1      axi_clk     write response ready
``axi_bresp``       out    2      axi_clk     write response (0 OKAY, 2 SLVERR)
``axi_arvalid``     in     1      axi_clk     read address valid
``axi_arready``     out    1      axi_clk     read address ready
``axi_araddr``      in     16     axi_clk     read byte address
``axi_rvalid``      out    1      axi_clk     read data valid
``axi_rready``      in     1      axi_clk     read data ready
``axi_rdata``       out    32     axi_clk     read data
``axi_rresp``       out    2      axi_clk     read response (0 OKAY, 2 SLVERR)
==================  =====  =====  ==========  ==========================================

``axi_clk`` is the register clock, ``clk`` divided by two. Its rising edges
fall on every second rising edge of ``clk``, and it is high for ``clk``'s high
phase. The bus master must be clocked by ``axi_clk``. AXI inputs are sampled
and AXI outputs change at rising edges of ``axi_clk``. The AXI budgets (950 ps
each way) count from the ``axi_clk`` pin.

Scan ports are for test only. In function ``test_mode`` and ``scan_en`` are 0
and ``scan_out`` is not defined.

Pixel beats
-----------

A pixel beat has eight 64-bit slots. Slot ``e`` (bits ``64 * e`` to
``64 * e + 63``) carries one position of engine ``e``'s strip, four 16-bit
channel values. The value of row ``i`` of the row group is in bits
``16 * i`` to ``16 * i + 15`` of the slot.

================  =============================================================
Beat ``b`` slot   Content
================  =============================================================
``e``             position ``b - e * D`` of engine ``e``, when that position is
                  in ``0 .. G * S - 1`` and its column is ``O`` or more, or
                  ``e`` is 0
otherwise         ignored (the DMA may leave it empty)
================  =============================================================

The block copies slot ``e - 1`` into slot ``e`` where engine ``e`` is in its
first ``O`` columns. A page is exactly ``N = G * S + 7 * (S - O)`` beats.

As the DMA sees it, the stagger means that engine 0 starts at the page's
first beat, and each following engine ``S - O`` beats later. The DMA sends
column ``c`` of row group ``g`` of strip ``e`` in beat ``e * (S - O) + g * S + c``.

Drop beats
----------

A drop beat has eight 16-bit slots. Slot ``e`` (bits ``16 * e`` to
``16 * e + 15``) holds engine ``e``'s drops for one position: row ``i``'s
light drop code in bits ``4 * i`` and ``4 * i + 1`` and its dark drop code in
bits ``4 * i + 2`` and ``4 * i + 3``. Drop code 0 is no drop and 3 the largest.

Drop beat ``k`` of a page holds position ``k - e * D`` of engine ``e`` in slot
``e``, or zero when that position is outside ``0 .. G * S - 1``. Every page
gives exactly ``N`` drop beats, in order. The print bar thus receives head
``e``'s rows ``S - O`` beats after head ``e - 1``'s, the same stagger as the
pixel side, and absorbs it.

Stitch mask bit ``j`` (``j`` from 0 to ``O - 1``) decides who prints stitch
column ``j`` of each overlap. When it is 1, engine ``e + 1`` prints it and
engine ``e``'s slot is zero at its column ``S - O + j``. When it is 0, engine
``e`` prints it and engine ``e + 1``'s slot is zero at its column ``j``.
Engine 0's first ``O`` columns and engine 7's last ``O`` columns are never
masked.

Pages and throughput
--------------------

A page starts with a write of 1 to ``CONTROL.START``. The block copies the
settings, passes them to the engines and then raises ``pix_ready``, which may
come before or after the START's response. It takes exactly ``N`` pixel beats
and gives exactly ``N`` drop beats. ``STATUS.BUSY`` is 1 from the START
write's response until the last drop beat has been taken. A STATUS read, START
or curve access taken at the second rising edge of ``axi_clk`` after that
beat is taken, or later, sees BUSY 0.

``pix_ready`` is low while no page runs, after the ``N``-th beat, while the
output buffer has no room for another token in flight, and in a core reset.
It never depends on ``pix_valid`` in the same cycle. With ``pix_valid`` and
``drop_ready`` held high, ``pix_ready`` stays high through the page at
``LANES = 4``, one beat a cycle. At ``LANES = 2`` it is high in every second
cycle. Drop beats leave in order, and none is lost under any pattern of
``drop_ready``.

Throughput is measured over a window in which every engine is busy, from
beat ``7 * D`` to beat ``G * S - 1``. It is counted as pixels taken per lane
and cycle, ``4 * 8 * beats / (8 * LANES * cycles)``, and the goal is 1.0. A
page must have ``G * S > 7 * D`` for such a window to exist.

Registers
---------

Registers are 32 bits at word addresses. A write must set all four strobes;
a write with any strobe clear is refused with SLVERR and changes nothing. An
address that is not in the table is answered with SLVERR, and reads there
return 0. A write to ``ID`` or ``STATUS`` is answered OKAY and changes
nothing. Reserved bits read 0.

==========  ======================  ====  ===========  ========================================
Address     Name                    Type  Reset        Fields
==========  ======================  ====  ===========  ========================================
0x0000      ``ID``                  RO    0x494B0004   bits 31:8 0x494B00, bits 7:0 ``LANES``
0x0004      ``CONTROL``             WO    0            bit 0 START (reads 0)
0x0008      ``STATUS``              RO    0            bit 0 BUSY, bit 1 CORE_RESET
0x000C      ``ERROR``               W1C   0            bit 0 START_REFUSED, bit 1 CURVE_REFUSED,
                                                       bit 2 SETTING_REFUSED
0x0010      ``STRIP_WIDTH``         RW    6144         bits 12:0 ``S``
0x0014      ``OVERLAP``             RW    64           bits 6:0 ``O``
0x0018      ``ROW_GROUPS``          RW    1            bits 15:0 ``G``
0x001C      ``INK_LIMIT``           RW    8191         bits 12:0, the largest ``VL + VD`` allowed
0x0020      ``STITCH_MASK_LOW``     RW    0            mask bits 31:0
0x0024      ``STITCH_MASK_HIGH``    RW    0            mask bits 63:32
0x0040+8k   ``LADDER_VOLUME_k``     RW    0            k = 1..7: bits 11:0 ``VL``, bits 23:12
                                                       ``VD``, bits 25:24 light code, bits
                                                       27:26 dark code, bit 31 enable
0x0044+8k   ``LADDER_THRESHOLD_k``  RW    0            k = 1..7: bits 11:0 ``TL``, bits 23:12
                                                       ``TD``, both signed
0x1000+     ``CURVE_LIGHT``         RW    (memory)     engine ``e``, word ``w`` at
0x800e+8w                                              0x1000 + 0x800 * e + 8 * w: bits 15:0
                                                       ``LB``, bits 31:16 ``LS``
0x1004+     ``CURVE_DARK``          RW    (memory)     same word at + 4: bits 15:0 ``DB``,
0x800e+8w                                              bits 31:16 ``DS``
==========  ======================  ====  ===========  ========================================

Entry 0 of the ladder is fixed and has no registers (0x0040 and 0x0044 are
not mapped).

``ERROR`` bits are set by the refusals below and cleared by writing 1 to them.
``STATUS.CORE_RESET`` is 1 while the core domain is in reset, as the register
domain sees it (up to three ``axi_clk`` cycles late).

Settings
~~~~~~~~

The settings registers (0x0010 to 0x007C) can be written at any time. A page
uses the values that they hold when its START is taken, so a write while a
page runs takes effect at the next page.

A write of a value outside its range is refused with SLVERR, leaves the
register unchanged and sets ``ERROR.SETTING_REFUSED``:

- ``STRIP_WIDTH`` not a multiple of 8, below 64 or above 6,144,
- ``OVERLAP`` above 64,
- ``ROW_GROUPS`` of 0.

``STRIP_WIDTH`` and ``OVERLAP`` are judged on the whole written word, so
0x2040 is refused as above 6,144. ``ROW_GROUPS`` is judged on bits 15:0
alone, so 0x10005 is taken as 5 and 0x10000 is refused as 0. The other
registers ignore reserved bits on a write.

A START is refused with SLVERR, starts nothing and sets
``ERROR.START_REFUSED`` when a page is running (BUSY), when the core domain
is in reset, or when ``O`` is above ``S / 2``. Otherwise its response comes
once the core domain has taken the settings, and BUSY reads 1 from then on. A
write to CONTROL with bit 0 clear does nothing and is answered OKAY.

Curve access
~~~~~~~~~~~~

A curve word is 64 bits: ``{DS, DB, LS, LB}`` from the top bit down. A write
to ``CURVE_LIGHT`` keeps the light half in a holding register and is answered
OKAY at once. A write to ``CURVE_DARK`` writes ``{dark half, holding
register}`` to word ``w`` of every lane's memory of engine ``e``, and is
answered only once the core domain has done it. A read of either half reads
word ``w`` from engine ``e``'s lane 0 memory and returns that half, once the
core domain has answered. The holding register is shared by all engines,
keeps its value through a ``CURVE_DARK`` write and is 0 after a register
reset.

A curve access is refused with SLVERR, sets ``ERROR.CURVE_REFUSED`` and does
nothing while a page runs (BUSY) or while the core domain is in reset. A read
that is refused returns 0. When a core reset comes after a curve access has
been passed to the core domain but before it is answered, the access is
answered with SLVERR, and a write may or may not have reached the memories.
A write answered OKAY is always in the memories.

AXI transfers
~~~~~~~~~~~~~

The slave takes one transfer at a time. ``axi_awready`` and ``axi_wready``
rise together for one cycle once both ``axi_awvalid`` and ``axi_wvalid`` are
high, and ``axi_arready`` rises for one cycle once ``axi_arvalid`` is high.
When a write (address and data both valid) and a read are offered in the same
cycle, the write is taken first and the read after its response has been
taken, so the read sees the write. A write address or write data offered
alone does not hold off a read, which is taken and answered meanwhile. A new
transfer is taken only after the previous response has been taken.

Resets
------

Each reset may fall and rise at any instant. A two-flop synchronizer on the
clock of its domain retimes both edges, so each reset takes effect, and ends,
at a rising edge of its own clock: ``clk`` for ``core_rst_n`` and ``axi_clk``
for ``reg_rst_n``. No output changes between rising edges of its clock
because of a reset, and no memory pin or register changes between edges.
``clk`` must run during a reset. At power-up, with a reset low from the
start, an output may hold any value until the third rising edge of its clock.
The minimum length of each is 16 cycles of
``clk``, which covers both stages of its synchronizer at assertion and at
release, every pipeline stage that it clears, and the time that the register
domain needs to see a core reset. Both may be asserted together, in any
order.

=========================  ==================================================================
Event                      Outcome
=========================  ==================================================================
``core_rst_n`` low         ``pix_ready`` and ``drop_valid`` fall at the second or third
                           rising edge of ``clk`` after the fall. The page, the
                           tokens in flight and the output buffer are dropped. Register
                           settings and curve memories keep their contents. BUSY reads 0
                           and CORE_RESET 1. A START or curve access in progress is
                           answered with SLVERR and sets no ERROR bit. New ones are
                           refused and set START_REFUSED or CURVE_REFUSED.
``core_rst_n`` released    ``pix_ready`` stays low until the next START. The first START is
                           accepted once CORE_RESET reads 0.
``reg_rst_n`` low          ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``
                           and ``axi_rvalid`` fall at the second or third rising edge of
                           ``axi_clk`` after the fall. Registers return to their reset
                           values and a transfer in progress is dropped without a response.
                           A running page goes on with the settings it took, and BUSY
                           stays 1 until it ends, because STATUS follows the core domain.
                           A START that the slave has taken may still start its page
                           although its response is dropped, and BUSY shows whether it
                           did. A curve access already passed to the core domain completes
                           there.
``reg_rst_n`` released     the slave takes no transfer before the third rising edge of
                           ``axi_clk`` after the release. A transfer offered from the first
                           edge on is taken once the slave is ready.
both low                   ``axi_clk`` keeps its phase for 11 rising edges of ``clk`` and
                           is low from the 15th on, counted from the first edge after the
                           later fall, until either is released. Both counts are one edge
                           later when the fall comes too close to that edge for the
                           synchronizer's first stage to take it. With both low from
                           power-up, its last rising edge comes at or before the 14th
                           rising edge of ``clk``, or it gives none, and it is low from
                           the 15th on until either is released.
=========================  ==================================================================

The divider keeps running through either reset alone. When both resets are
low, ``axi_clk`` runs on for 12 cycles of ``clk`` after both pass the
synchronizer, in which the register domain's reset takes effect, and then
stops low. The core domain takes no request from the register domain until
the register domain's reset has acted and been released. Once ``axi_clk`` has
stopped, it rises on the fourth rising edge of ``clk`` after the first of the
two is released, and on every second edge after that. This holds after
power-up too. The register domain's reset register then resets the register
domain from the first ``axi_clk`` edge after the restart, and the AXI outputs
may hold any value until the third, as after any power-up. When both are low together for fewer than 15 edges, ``axi_clk``
either keeps its phase throughout or stops and restarts in that way,
depending on where the release falls against the synchronizer.

In test mode ``axi_clk`` follows ``clk``. When ``test_mode`` falls,
``axi_clk`` rises on the second rising edge of ``clk`` after the fall, and on
every second edge after that. When both resets have by then been low long
enough to stop ``axi_clk`` as above, counted in test mode as in function, it
stays low instead and restarts on the fourth rising edge of ``clk`` after the
first release.

Engine ports
------------

The ports of ``strip_engine`` are all on ``clk``. The engine is driven only
by the top, which keeps the rules below.

================  =====  =====  ===================================================
Port              Dir    Width  Use
================  =====  =====  ===================================================
``clk``           in     1      core clock
``rst_n``         in     1      synchronous reset, active low, already synchronized
``test_mode``     in     1      test mode
``scan_en``       in     1      scan shift enable
``scan_in``       in     4      scan chain inputs
``scan_out``      out    4      scan chain outputs
``px_valid``      in     1      a token (one a cycle at most, at ``LANES = 2`` one
                                every second cycle at most)
``px_live``       in     1      the slot is a position of this engine's page
``px_first``      in     1      the position is 0 (ignored with ``px_live`` low)
``px_data``       in     64     four channel values, row ``i`` in bits ``16 * i`` up
``dr_valid``      out    1      a token leaves
``dr_data``       out    16     the drop slot of the token
``cfg_valid``     in     1      settings write
``cfg_addr``      in     5      settings address
``cfg_data``      in     32     settings data
``crv_req``       in     1      one-cycle curve access request
``crv_we``        in     1      1 for a write
``crv_addr``      in     8      curve word
``crv_wdata``     in     64     curve word to write
``crv_ack``       out    1      one-cycle answer
``crv_rdata``     out    64     curve word read, valid with ``crv_ack``
``st_idle``       out    1      no live position in the pipeline
================  =====  =====  ===================================================

Each token at ``px_valid`` gives exactly one token at ``dr_valid`` a fixed
number of cycles later, in order. The drop slot of token ``t`` holds the
drops of the pixels that entered with token ``t - 9``, and zero where that
slot was not live. A token with ``px_live`` low is a null pixel.

A page must end after column ``S - 1`` of a row group, or with ``rst_n``. The
nine tokens that bring out its last drops may be the next page's own first
tokens, with the same settings and no null token between the pages.
``rst_n`` drops every token in flight with no ``dr_valid`` for it, and the
drop slots of the first nine tokens after the reset are zero. ``st_idle`` is
low by the second rising edge of ``clk`` after a live token is taken, and
high again by the third edge after the token with the last live position's
drops leaves.

Settings are written over ``cfg_*`` only while the engine is idle, before a
page. ``cfg_addr`` 0 is ``S`` (bits 12:0). Addresses 1 to 7 hold ladder entry
``k``'s volume word, in the format of ``LADDER_VOLUME_k``, with bit 31 already
cleared where the ink limit disables the entry. Addresses 9 to 15 hold entry
``k = cfg_addr - 8``'s thresholds in the format of ``LADDER_THRESHOLD_k``.
Other addresses are ignored.

A curve access is one ``crv_req`` cycle with ``crv_we``, ``crv_addr`` and
``crv_wdata``. The engine answers with one ``crv_ack`` cycle. A write goes to
every lane's memory and a read comes from lane 0's. The top sends curve
accesses only while the engine is idle, and one at a time.
