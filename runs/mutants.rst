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

===  ============================================  ==============================================
#    Mutant                                        Why no test catches it
===  ============================================  ==============================================
0    page start no longer clears the engine        Engines 1 to 7 are never live when a page
     live flags (pixel distributor)                starts. Each flag has fallen by the page's last
                                                   beat, and START is refused until then.
92   the abandoned-access flag is never cleared    The core answers a curve access 5 cycles after
     (register block)                              taking it. A new request needs at least a
                                                   16-cycle reset and three ``axi_clk`` edges.
100  the column counter loses its reset            Position 0 of every page carries ``px_first``,
     (engine control)                              which reloads the count before it is used.
101  bit 14 of a row-group counter stuck at 0      Needs G of 16,385 or more, over a million beats,
                                                   about 70 s of simulation.
104  a threshold register written on every         The broadcast always ends with that entry's own
     settings address (engine control)             word, so it holds the right value before any
                                                   pixel enters.
===  ============================================  ==============================================

Engine level
------------

The engine's own draw (``strip_engine_r1``) caught 24 of 30 over all modules,
below the bar of 26. Run ``extremes`` then got pages with volumes near 4,095
taken on negative demand, where a sum without its lower clamp wraps from
-2,048 to 2,047, and exact readout pages with slopes up to the full 16-bit
range. Run ``mut_engine2`` then caught 26 of 30 over all modules and 18 of 20
in control logic. ``mut_top2`` repeated the top's figures (29 and 16).

The six engine survivors do not change the ports.

===  ============================================  ==============================================
#    Mutant                                        Why no test catches it
===  ============================================  ==============================================
16   a sum bit of the interpolator's last adder    The bit equals the full sum's bit, and no carry
     stuck at 1                                    reaches the rounding point. A solver proof
                                                   shows the amount unchanged for every input.
19   bit 0 of a constant of the interpolator       The flip stays below the rounding point
     inverted                                      (4,096). Same proof.
18   a Booth digit's sign stuck at 0               It turns a zero digit into minus zero, so the
                                                   product is the same. The solver timed out
                                                   after 10 minutes, so this rests on the algebra.
7    curve memory chip enable always on            Idle reads reach ``crv_rdata`` only after the
                                                   cycle in which the register block takes it.
104  reset of a lane's valid flag removed          The engine's reset lasts at least two cycles,
                                                   and the flag takes a cleared value by then.
105  reset of the error line's request pipe        The pipe empties before any page can start, and
     removed                                       real data overwrites what a stray write leaves.
===  ============================================  ==============================================

Assertions for the survivors
----------------------------

Where a survivor's argument is a property of the design, the bench now
states it as an assertion on the design's state, under ``BENCH_WHITE_BOX``
(``tb/ink_split_tb.sv`` and the checkers that ``tb/strip_engine_checks.sv``
binds into every lane, error line and engine control). ``make bench``, ``make
bench-engine``, ``make sim`` and ``make sim-engine`` passed with them on the
frozen RTL. Each assertion was then tried once on a copy of the RTL with the
survivor's change made by hand, outside the repository.

=========  ======================  ==================================================  =======================
Survivor   Assertion               States                                              On the mutated copy
=========  ======================  ==================================================  =======================
top 0      ``page_start_idle``     a page start finds every engine's live flag low     does not fire: the
                                                                                       flags are low at every
                                                                                       reachable page start,
                                                                                       so the mutant's state
                                                                                       equals the design's
top 92     ``abandoned_set``,      the flag is high in the cycle after one with no     fires in ``workload``
           ``abandoned_answer``    request and no curve access; an engine's answer     and ``reg_reset``
                                   never finds it high under a new request
top 100    ``column_reset``,       every column counter is 0 one edge into reset;      fires in ``core_reset``
           ``column_reload``       a row's first advance carries its first flag        and ``reset_min``
top 104    ``threshold_word``      each threshold equals the last word sent to its     fires in ``registers``
                                   own address                                         and ``bubbles``
engine 7   ``curve_memory_idle``   a curve memory's enable is high only for a lookup   fires in ``workload``
                                   or a curve read or write
engine 104 ``lane_valid_reset``    every lane valid flag is 0 one edge into reset      fires in ``core_reset``
                                                                                       and ``reset_min``
engine 105 ``error_pipes_reset``   the error line's pipes are empty one edge into      fires in ``core_reset``
                                   reset                                               and ``reset_min``
=========  ======================  ==================================================  =======================

The sign-off command's mutants check does not see these assertions, so its
counts above stand. Its design benches do not reach inside the design, its
extra runs at the top cannot, because it flattens the design, and at the
engine level the flattened engine leaves the checkers no module to bind to.
Every survivor therefore stays listed with its reason. Two descriptions in
the tables above are loose: mutant 92 holds the flag's next value at 0, so
the flag is never set rather than never cleared, and mutant 105 removes the
reset of the share pipe's valid flag (``pipe_valid``), where the request pipe
was named. The reset assertions fire only in runs that reset the core in
the middle of traffic (``core_reset``, ``reset_min``, ``reset_edge``), since
the engine bench resets only between pages.
