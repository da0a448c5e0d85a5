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
       away from the spine. The plan drew the lanes as vertical columns
       below the memories; as built (release 1.1, run R11), no region holds a
       lane and the placer puts each lane in two to four patches across the
       engine (the specification, section Floorplan). Lanes fenced in
       columns or in halves were tried and lengthened the wire, with setup
       far behind at global route (run record Lanes and memory channels,
       runs L1 to L3), so the patches stay. The engine of the candidate for
       release 1.2 (run record Engine margin, section Candidate) places its
       lanes the same way, below columns that stop 2.4 um short of the
       core's north edge.
     - floorplan check in CI (macros inside the core with halos,
       orientation, pin sides, the strip above the columns), the committed
       placement pictures, and the lane runs L1 to L3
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
       both resets are low, and stops only once the register domain's
       synchronizer output and reset register are both low. Neither flop is
       reset, so from any power-up state the register domain's ports are
       closed when ``reg_clk`` stops, and its reset acts at the first
       ``reg_clk`` edge after the restart, before the core domain can take a
       request from it.
     - bench run ``reset_edge`` (resets 1 to 100 ps either side of an edge,
       alone and together) and the check in every run that ports change only
       at their clock's rising edges; the run fails on the design before the
       fix. Runs ``reset_start`` and ``reset_request`` start ``reset_min``
       from the two power-up states of the divider hold that failed earlier
       designs (run record Power-up with both resets low).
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

Review of Revision 1 (the power behind the IR drop)
---------------------------------------------------

Revision 1 of the specification (section Revision 1: the power behind the IR
drop) changed the power that the IR drop rests on, after release 1.0. Its
review read the requirements, the specification, the locked limits and
release 1.0's run records. Run R11 is release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Power was averaged over the whole workload run (6,597 ns), while
       every engine is busy only from 2,647 to 5,053 ns. A print bar runs
       full-width pages with every engine busy, so power and IR drop were
       understated outside the memories.
     - medium
     - Both levels take power over the bench's ``window_start_ns`` to
       ``window_end_ns`` (limits, ``[power] from_ns`` and ``to_ns``), the
       window over which throughput is measured.
     - sign-off's power check at both levels in R11 ("activity is counted
       from 2647.04 to 5052.74 ns of the run's 6596.88")
   * - R2
     - Each memory counted its view's own power plus the estimate: about
       6 mW a curve memory and 8 mW an error-line memory, 47.9 mW an engine
       against the specification's 27 mW. The top's IR drop with the
       engines read high by the same ratio.
     - medium
     - The limits add only what brings each memory to at least its
       estimate: 0.1 mW to a curve memory, 2.1 mW to an error-line memory.
     - sign-off's power report of the engine in R11: each curve memory
       3.09 to 3.14 mW, each error-line memory 5.06 to 5.13 mW, 27.69 mW of
       memory power; ``check-ir-spread`` prints the same powers
   * - R3
     - With the new power the top's margin is thin: about 1.34% on VDD and
       1.38% on VSS were expected against 1.5%, and VSS would reach 1.5% at
       about 50.6 mW an engine, 9% above 46.5 mW.
     - medium
     - A whole sign-off run at the new settings decides; a miss stays
       listed with its figure and cause. The integration notes give the
       sensitivity.
     - R11's top ir check: 1.34% on VDD and 1.38% on VSS at
       ``u_engine4``'s node; the sensitivity in the run record Top IR drop
       with the engines and the integration notes
   * - R4
     - The limits' copies, ``runs/signoff.csv`` (engine power 27% lower),
       the pending row and the documents stated release 1.0's figures.
     - low
     - The lock copied, the power figures recorded on R10's layout (which
       is R11's), the top's ir row
       removed on its pass, and README, specification, integration notes,
       release page and run records restated from R11.
     - the ``lock`` check of both levels and the ``record`` check of both
       levels' ``--release`` runs in R11

Review of release 1.0
---------------------

Findings on release 1.0's hand-off and documents.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The integration notes called the Liberty abstracts' reset arcs
       optimistic by 217 to 386 ps, without showing why.
     - low
     - The cause was read from the views' arcs: each reset is a
       ``setup_rising`` arc against ``clk``, whose value takes off the
       synchronizer's early clock insertion (393 ps at SS, 221 ps at FF),
       while the block bounds the reset without clock latency. The arc is
       right for a clocked reset and is not the block's bound; the notes say
       to time the resets by the routed figures.
     - integration notes, section Reset timing; the timing comparison's
       header
   * - H2
     - Row 1 of this table said that the lanes are vertical columns, which
       the placer does not keep to.
     - low
     - Row 1 says what was built.
     - row 1
   * - H3
     - The GDS carried its write time in its library and structure records,
       and each SPEF its write time in ``*DATE``, so a clean rebuild gave
       another GDS digest and ``MANIFEST`` could not be rebuilt from the
       committed files.
     - low
     - The GDS is written with a fixed time (``GDS_TIME``), and each SPEF's
       ``*DATE`` is set to it.
     - ``make handoff``'s ``gds_repeat.rpt`` (the GDS streamed a second
       time, one digest) and its bad input, and R11's GDS digest against
       the GDS of the CI build
   * - H4
     - The README named only release 1.0.
     - low
     - The README names release 1.1, its commit and its run; release
       1.0's figures stay on the release page.
     - README
