Bench, coverage and mutants
===========================

Runs ``fn_top``, ``fn_engine``, ``mut_top`` and ``mut_better`` of the
sign-off command (``--only lock,design,bench``, then ``--only
mutants,coverage``), on 2026-12-25.

The nine runs of the top bench pass at both levels. At the engine level the
same bench tests all eight copies where they stand. The workload run prints
``FIGURE pixels_per_lane_cycle 1.0000`` over beats 1,568 to 4,095 of a page
with S = 256, O = 32 and G = 16, so the throughput goal of 1.0 is met.
Coverage was 100% of lines and 99.3% of branches in ``mut_top``.

One fault was found by an assertion rather than by the bench's port checks.
With both resets asserted from a random start, ``reg_clk`` stops, so the
register domain kept a random request flop until its reset acted on the
first ``reg_clk`` edges. The core domain had already left reset and took that
request as a START, and broadcast random settings. The engine's assertion on
the width setting fired at 20.5 ns of ``+test=reset_min``. The core domain
now takes no request until the register domain's reset, passed through a
two-flop synchronizer, has been seen released. The bench alone would not have
seen this, because the spurious page ended before the first checked page.

Mutants
-------

==========================  ============  ============
Draw                        ``mut_top``   ``mut_better``
==========================  ============  ============
All modules (bar 26 of 30)  26 caught     29 caught
Control logic (bar 14/20)   16 caught     16 caught
==========================  ============  ============

Three survivors of ``mut_top`` got better tests in run ``extremes``: pages
whose curve words put each amount next to a rounding step, read out exactly
by a ladder with one entry a unit, and pages that disable each entry once by
its enable bit and once by the ink limit. These catch mutants 19 and 27 (a
carry-save bit of the interpolator) and 29 (an enable bit written on any
settings address). A sweep of register resets over curve accesses was added
to run ``reg_reset``.

Five survivors remain. No test at the ports can show them.

===  ==========================================  ==============================================
#    Mutant                                      Why no test catches it
===  ==========================================  ==============================================
0    page start no longer clears the engine     Engines 1 to 7 are never live when a page
     live flags (pixel distributor)              starts. Each flag has fallen by the page's last
                                                 beat, and START is refused until then.
92   the abandoned-access flag is never cleared  The core answers a curve access 5 cycles after
     (register block)                            taking it. A new request needs at least a
                                                 16-cycle reset and three ``axi_clk`` edges.
100  the column counter loses its reset         Position 0 of every page carries ``px_first``,
     (engine control)                            which reloads the count before it is used.
101  bit 14 of a row-group counter stuck at 0   Needs G of 16,385 or more, over a million beats,
                                                 about 70 s of simulation.
104  a threshold register written on every      The broadcast always ends with that entry's own
     settings address (engine control)           word, so it holds the right value before any
                                                 pixel enters.
===  ==========================================  ==============================================
