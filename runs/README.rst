Runs
====

Every run that decided something, in order. Flow runs are named R and
sign-off runs by their output folder under ``build/signoff``. WNS is setup
at SS, hold at FF, both after the last stage reached. Overflow is the number
of global-route edges over their adjusted capacity, and DRC the router's own
markers on the final database. Area is the die.

===================  ============  ============  =========  =========  ==========  ========  =====  ==============
Run                  Commit        Level         Stage      WNS (ps)   Hold (ps)   Overflow  DRC    Area (um2)
===================  ============  ============  =========  =========  ==========  ========  =====  ==============
R1 trial             (20468c7)     strip_engine  placed     +30.4      n/a         n/a       n/a    17,360
R1 trial             (20468c7)     ink_split     placed     +8.2       n/a         n/a       n/a    174,460
R2 first route       1fbf8c2       strip_engine  GDS        +28.3      +9.9        449       5      17,360
R2 first route       1fbf8c2       ink_split     GDS        +58.8      +7.4        169       0      174,460
R3 final             cd0b8eb       strip_engine  GDS        +11.8      +10.1       471       5      17,360
R3 final             cd0b8eb       ink_split     GDS        +76.0      +1.3        100       0      174,460
R5 trial             (037bcf4)     strip_engine  route      n/a        n/a         n/a       n/a    17,360
R6 trial             (037bcf4)     strip_engine  GDS        +35.2      +2.9        287       0      17,360
R7 final             f264944       strip_engine  GDS        +31.8      +19.2       263       0      17,360
R7 final             f264944       ink_split     GDS        +65.7      +26.1       237       0      174,460
===================  ============  ============  =========  =========  ==========  ========  =====  ==============

TNS was 0 at every level and stage listed. R1 ran on the tree that became
commit 20468c7, before its last reset fix. R5 and R6 ran on copies of commit
037bcf4 with the curve memories of each pair placed as ``second-pass.rst``
says: R5 stopped in detailed routing with 278 memory pins that had no access
point, and R6 is the gap that the floorplan then took. R7 was built in a
build folder of its own at commit f264944, whose flow files HEAD still has,
and ``make all`` afterwards found nothing to redo. Each R run's figures are
in ``build/flow/LEVEL/reports/STAGE.rpt``.

Sign-off runs
-------------

=====================  ============  ============  ========================================================
Run                    Layout        Level         Verdict and failed checks
=====================  ============  ============  ========================================================
``fn_top``             none          ink_split     lock, design, bench pass
``fn_engine``          none          strip_engine  lock, design, bench pass
``mut_top``            none          ink_split     mutants 26 and 16, coverage pass
``mut_better``         none          ink_split     mutants 29 and 16
``strip_engine_r1``    R2, 11:48     strip_engine  FAIL: structure, routing (4), electrical (24 pins),
                                                   mutants (24 of 30)
``mut_engine2``        none          strip_engine  mutants 26 and 18
``mut_top2``           none          ink_split     mutants 29 and 16, coverage 100% and 99.3%
``ink_split_r1``       13:20         ink_split     FAIL: structure, equiv, rtl, electrical; levels open;
                                                   drc unfinished after an hour
``strip_engine``       R3            strip_engine  FAIL: routing (4), electrical (1 pin); 25 passed
(first pass)
``ink_split``          R3            ink_split     21 passed, levels open (drc, gatesim, coverage,
(first pass)                                       mutants, bench left out)
``strip_engine``       R6's floor-   strip_engine  FAIL: hold at FF (-7.1 ps at a memory input), and the
at 16:00               plan, 15:57                 function checks (bench not yet on the reset change);
                                                   routing and electrical pass
``engine_pre``         16:05         strip_engine  20 passed; ir 24.6% with feed points on a 20 um array
``strip_engine``       16:30         strip_engine  26 passed; gatesim fails at power-up (bench window)
at 16:37
``top_pre``            16:14         ink_split     FAIL: routing (2 nets open), electrical (41 pins),
                                                   ir (5.21% with a 20 um array)
``top_b3``             R7            ink_split     routing, electrical, parasitics, slack pass
``wb_top``,            R7            both          bench, coverage (with the extra bench) and gatesim
``wb_engine``                                      pass
``top_ir``             R7            ink_split     power passes; ir 1.49% on VDD fed on every group of
                                                   M7 straps, stopped in the VSS step after 21 minutes
``top_ir2``            R7            ink_split     ir 1.65% on VDD fed on every fourth group (a trial)
``strip_engine``       R7            strip_engine  PASS: 27 passed, figures recorded in ``signoff.csv``
``ink_split_drc``      R7            ink_split     OPEN: drc (28 of M4.S.2 inside the engines)
``ink_split``          R7            ink_split     FAIL: levels (flow folder named by variable), mutants
                                                   (white-box bench); 26 passed, figures recorded
``ink_split_mutants``  R7            ink_split     mutants 29 and 16
``strip_engine``       R7, default   strip_engine  PASS: 28 passed
again                  folder
``top_levels``         R7, default   ink_split     levels passes; each engine counted at 63.37 mW
                       folder
=====================  ============  ============  ========================================================

CI
--

``make ci`` ran on this machine at commit 2b8ed09 from 14:37 to 15:06, with
the build folder holding R3, so the flow had nothing to redo. Every step
passed: ``lock``, ``design`` and ``bench`` at both levels and ``mutants`` at
the top, the early sign-off of both placed levels, the routed layouts (the
engine's routing item open under ``signoff/pending``), and the floorplan check
with all 19 bad inputs caught. Coverage (added to CI at the RTL freeze) passed in
``mut_top2``, and the equivalence step, added after that run, passed alone in
19 s. A run from an empty build folder also rebuilds both
levels, which took 6 to 10 minutes at four threads in the flow's own runs.

The CI command has not been run again on the second pass's commits. Its
parts ran one at a time on R7: the flow, the sign-off checks of both levels
(``strip_engine``, ``ink_split`` and its two other parts), the floorplan check
with its bad inputs, and the RTL bench with ``reset_start``.

RTL freeze
----------

The RTL was frozen at commit 20468c7, after runs R3, ``strip_engine`` and
``ink_split``: none of their open items lay in the RTL. Two changes since had
a review case and a failing test each, both in the clock and reset unit:
a5e9a89 retimes both edges of each reset (bench run ``reset_edge``), and
976645d holds the divider only once the register domain's reset register is
low (run ``reset_start``). The RTL is frozen again at 976645d, and a later
change needs a reason from a report, a review or a failing test.

Records
-------

- ``trial-synthesis.rst``: cell counts against the estimates, LANES, first
  placement (R1).
- ``mutants.rst``: bench, coverage and mutants at both levels, and the
  survivors.
- ``signoff-first-pass.rst``: the first whole sign-off runs of both levels
  and what they left open (R2, R3).
- ``second-pass.rst``: resets, the engine's memory gap, hold margins, the
  top's scan ports, ECO and clock tree, the IR feed, and the final runs on R7
  (R5 to R7).
