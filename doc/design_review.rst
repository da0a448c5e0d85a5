Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
comes with the case that fails, and the plan carries the fix.
The last column names the test or run that covers it. Bench runs are named by
their ``+test=`` plusarg (tb/ink_split_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Memory columns taller than the engine. Four 42 um curve memories or
       two 84 um error-line memories stacked make 168 um in a 165 um engine,
       before halos.
     - high
     - No memory column holds more than 84 um of memory. Curve memories
       stand in pairs above the lanes they serve, 96 nm apart so that the
       router can reach the pins next to their shared edge (a pair's column
       is 84.096 um tall), and the error-line memories singly, along the edge
       away from the spine. Lanes are vertical columns.
     - floorplan check in CI (macros inside the core with halos,
       orientation, pin sides) and the committed placement picture
   * - 2
     - Engines draining alone break the stitch merge. With S = 6,144 and
       O = 64, engine 0 takes its last column at beat B while engine 1 is at
       its column 63. When drop_ready falls, engine 0 drains alone and the
       merger masks slots of different columns.
     - high
     - All engines advance together, one position a token. An empty slot is
       a null pixel. The distributor adds drain beats after a page and counts
       them in flight.
     - bench run ``bubbles``: input bubbles and drop back-pressure across
       page ends and stitch columns, against the model
   * - 3
     - LANES = 3 cannot carry a four-row beat at one pixel per lane per cycle
       (0.67), and LANES = 2 with a skew of 3l per lane gives row 2 its error
       seven cycles late.
     - high
     - LANES is 4 or 2. At 2, lane k takes rows k and k + 2 with a carry
       each, row i is skewed 3i positions, and a west-edge counter admits one
       beat every second cycle.
     - engine bench at LANES = 2 against the model (tb/strip_engine_lanes2_tb.sv),
       beside the signed-off LANES = 4
   * - 4
     - The 8-bit error line clips. A residual of 650 sends 325 down, stored
       as 127, so every fourth row loses error and bands.
     - high
     - Each ink's error is stored in steps of 8 (to 1,024), rounded once,
       with each column's remainder carried into the next.
     - bench run ``extremes``: light tint and a ladder that leaves large
       residuals, every row compared with the model bit for bit
   * - 5
     - The error-line slots collide at a row-group boundary when S is not a
       multiple of 8 (S = 2,041: read of word 1 and write of word 253 in one
       memory in one cycle).
     - high
     - S is a multiple of 8 with a least width of 64, O is at most S / 2,
       and the register block refuses other values.
     - bench runs at S = 64, a middle width and 6,144 (``extremes``,
       ``workload``), an assertion in the memory wrapper that the port never
       gets two requests, and run ``registers`` for refused settings
   * - 6
     - No port gives the register clock's phase. With the bus side in the
       opposite phase, AXI inputs have 0.952 - 0.950 - 0.030 = -28 ps.
     - high
     - The register clock leaves the block on axi_clk, and the AXI budgets
       count from it. The divider takes a stated phase while both resets are
       asserted and when test mode ends.
     - sign-off timing of the AXI ports in func mode, and bench run
       ``divider`` for the phase after each reset and after test mode
   * - 7
     - The top's own registers clocked at the engine clock pins' latency are
       325 ps ahead of the engines' registers, giving skew over 120 ps and
       about 4,400 hold buffers on the pixel bus.
     - high
     - The top's own registers are clocked at the engines' register latency
       as their timing views give it, and engine insertion is at most 300 ps.
     - project script for insertion and skew of each clock, flat at SS and
       FF, and flat timing across the hierarchy
   * - 8
     - 514 pixel pins do not fit the west end of a 24 um spine (500 M4
       tracks, 300 free M6 tracks).
     - medium
     - The spine is about 32 um high, with pixel pins on M4 and M6 at two
       tracks a pin.
     - floorplan check of pin sides and layers, and global route of the top
       without overflow at the west edge
   * - 9
     - Demand is often negative after a drop. With unsigned thresholds no
       entry qualifies and the residual is lost.
     - medium
     - Entry 0 always qualifies, and thresholds are signed.
     - bench run ``extremes`` with negative demand, and the mutants on the
       qualify logic
   * - 10
     - The last diagonal share must be subtracted from T - a and added to
       a - V. Subtracting it from both counts it twice.
     - medium
     - The signs are stated in the plan.
     - model and RTL compared bit for bit on random images in every run
   * - 11
     - The in-loop sum needs 13 bits before saturation.
     - medium
     - A saturating 12-bit result of a 13-bit sum, with the prepared terms
       clamped so that the saturated result is unchanged.
     - bench run ``extremes`` at full demand with high entries disabled by
       the ink limit
   * - 12
     - A ready output with a synchronous reset stays high up to one clock
       after the reset asserts, so a transfer offered then is lost.
     - medium
     - Each ready and valid output falls with its reset synchronizer's
       output.
     - bench runs ``core_reset`` and ``reg_reset``, asserting each reset
       between clock edges in mid-transfer
   * - 13
     - A curve write answered OKAY can be cut off by a core reset before it
       reaches the memories.
     - medium
     - The write is answered once the core side has acknowledged it, and with
       SLVERR if the reset came first.
     - bench run ``reset_min``, with a core reset in each cycle of a curve
       write
   * - 14
     - The stagger lowers the page-average rate (0.70 for a 64-row page at
       S = 6,144), so the throughput goal depends on where it is measured.
     - medium
     - Throughput is measured over a window in which every engine is busy,
       and the print bar absorbs the stagger, as the interface specification
       states.
     - the ``FIGURE pixels_per_lane_cycle`` line of run ``workload``
   * - 15
     - The locked limits have no goal on clock latency or skew.
     - not a fault
     - The sign-off figures count one level's registers, so insertion and
       skew are measured flat by the project's script (finding 7), and the
       SLVT share by another.
     - those scripts in ``make signoff``
   * - 16
     - The cells settings are twice the estimates, so the size check allows
       three times them.
     - not a fault
     - The setting is a ceiling at twice each level's estimate, since
       synthesis settings alone move the count by half. The trial synthesis
       record compares the count with the estimate and sets LANES from it.
     - trial synthesis record in runs/
   * - 17
     - A reset that falls just before a clock edge reaches synchronous
       resets, the ready and valid ports and the curve bridge between edges.
       A curve address flop or the bridge's acknowledge can settle late, so a
       stored curve word or the register domain can be disturbed, and
       ``pix_ready`` falls in mid-cycle. Timing covers only the release.
     - high
     - Each reset passes a two-flop synchronizer on its own clock for both
       edges, and nothing else sees the raw input. Ports fall at the second
       or third edge of their clock. The divider runs on for 12 cycles once
       both resets are low, and stops only once the register domain's reset
       register is low, so that the register domain's reset acts before
       ``reg_clk`` stops, from any power-up state.
     - bench run ``reset_edge`` (resets 1 to 100 ps either side of an edge,
       alone and together) and the check in every run that ports change only
       at their clock's rising edges; the run fails on the design before the
       fix. Run ``reset_min`` starts from the worst power-up state of the
       divider hold.
   * - 18
     - The top's IR analysis might draw only its own cells' current, with
       each engine fed ideally, so that both levels pass while the real drop
       is over 3%. The plan gave the engines no power at the top.
     - medium
     - Sign-off charges each engine instance at the top with the power of
       the engine's own run (its memories and logic, from the sustained
       workload) at its supply pins. The plan's budget now says so, and the
       IR sum fails where the top's macro power is missing or short of eight
       engines. Sign-off's solver draws that power at the centres of the
       abstract's pin rectangles, so the top's drop is also judged with
       every engine's cells and grid flattened into the top, at the powers
       of the engine's own run.
     - ``make check-ir`` (item engine power), ``make check-ir-spread`` and
       their bad cases
