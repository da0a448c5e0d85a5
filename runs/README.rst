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
===================  ============  ============  =========  =========  ==========  ========  =====  ==============

TNS was 0 at every level and stage listed. R1 ran on the tree that became
commit 20468c7, before its last reset fix. Each R run's figures are in
``build/flow/LEVEL/reports/STAGE.rpt``.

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
``strip_engine``       R3            strip_engine  FAIL: routing (4), electrical (1 pin); 25 passed;
                                                   figures recorded in ``signoff.csv``
``ink_split``          R3            ink_split     21 passed, levels open (drc, gatesim, coverage,
                                                   mutants, bench left out)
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

RTL freeze
----------

The RTL was frozen at commit 20468c7, after runs R3, ``strip_engine`` and
``ink_split``: none of their open items lies in the RTL. A later RTL change
needs a reason from a report, a review or a failing test.

Records
-------

- ``trial-synthesis.rst``: cell counts against the estimates, LANES, first
  placement (R1).
- ``mutants.rst``: bench, coverage and mutants at both levels, and the
  survivors.
- ``signoff-first-pass.rst``: the first whole sign-off runs of both levels
  and what they left open (R2, R3).
