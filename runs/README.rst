Runs
====

Every run that decided something, in order. Flow runs are named R and
sign-off runs by their output folder under ``build/signoff``. WNS is setup
at SS, hold at FF, both after the last stage reached. Overflow is the number
of places in the first global route's congestion report, each a gcell edge
over the capacity that the level's adjustment leaves (0.10 in the engine,
0.25 at the top). In R8 to R11 and in every run of the lanes record, the
router reported each of them with free tracks: none was over the raw capacity, so they are crowded
places, not routes that cannot fit. DRC is the router's own markers on the
final database. Area is the die.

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
T1 trial             (7bd5881)     strip_engine  GDS        +28.3      +18.8       n/a       0      17,360
T1 trial             (7bd5881)     ink_split     GDS        n/a        n/a         n/a       0      174,460
T2 trial             (4485689)     strip_engine  GDS        +33.5      +19.1       301       0      17,360
T2 trial             (4485689)     ink_split     GDS        +75.5      +24.9       214       0      174,460
T3 trial             (61c123a)     ink_split     GDS        +61.3      +25.1       201       0      174,460
T4 trial             (18c6ecf)     ink_split     GDS        +64.8      +26.9       237       0      174,460
R8 final             c45511e       strip_engine  GDS        +35.7      +19.2       296       0      17,360
R8 final             c45511e       ink_split     GDS        +63.7      +25.4       201       0      174,460
R9 release           7ebd2fb       strip_engine  GDS        +35.7      +19.2       296       0      17,360
R9 release           7ebd2fb       ink_split     GDS        +63.7      +25.4       201       0      174,460
R10 stopped          d8c81db       strip_engine  GDS        +35.7      +19.2       296       0      17,360
R10 stopped          d8c81db       ink_split     GDS        +63.7      +25.4       201       0      174,460
R11 release 1.1      3b8dc9f       strip_engine  GDS        +35.7      +19.2       296       0      17,360
R11 release 1.1      3b8dc9f       ink_split     GDS        +63.7      +25.4       201       0      174,460
L0 baseline          d621a70       strip_engine  GDS        +35.7      +19.2       296       0      17,360
L1 lane columns      (3cb55bd)     strip_engine  global rt  -135.0     n/a         262       n/a    17,360
L2 lane columns      (3cb55bd)     strip_engine  global rt  -137.1     n/a         135       n/a    17,360
L3 lane halves       (3cb55bd)     strip_engine  global rt  -4.7       n/a         97        n/a    17,360
C1 strip, channels   (3cb55bd)     strip_engine  GDS        +35.2      +18.8       17        0      17,360
C2 C1 and feet       (3cb55bd)     strip_engine  GDS        +40.3      +18.9       4         0      17,360
C3 C1, wider feet    (3cb55bd)     strip_engine  GDS        +30.2      +19.2       1         0      17,360
D0 draw 1            (3cb55bd)     strip_engine  GDS        +38.9      +19.6       296       0      17,360
D0 draw 2            (3cb55bd)     strip_engine  GDS        +35.8      +18.5       340       0      17,360
D0 draw 3            (3cb55bd)     strip_engine  GDS        +42.9      +18.6       346       0      17,360
D1 draw 1            (3cb55bd)     strip_engine  GDS        +26.3      +18.8       4         0      17,360
D1 draw 2            (3cb55bd)     strip_engine  GDS        +33.1      +19.3       4         0      17,360
D1 draw 3            (3cb55bd)     strip_engine  GDS        +32.7      +19.0       2         0      17,360
E0 draw 1            (3cb55bd)     strip_engine  GDS        +27.3      +19.3       250       0      17,360
E0 draw 2            (3cb55bd)     strip_engine  GDS        +29.6      +19.3       281       0      17,360
E0 draw 3            (3cb55bd)     strip_engine  GDS        +30.6      +19.5       348       0      17,360
F0 draw 1            (3cb55bd)     strip_engine  GDS        +27.5      +19.2       62        0      17,360
F0 draw 2            (3cb55bd)     strip_engine  GDS        +23.9      +19.0       14        0      17,360
T6 density 0.5       (3cb55bd)     ink_split     GDS        +68.9      +27.2       133       0      174,460
T7 density 0.45      (3cb55bd)     ink_split     GDS        +63.8      +25.9       54        0      174,460
r1 flag copies       (7ade102)     strip_engine  GDS        +34.3      +19.3       282       0      17,535
r2 and slots         (7ade102)     strip_engine  GDS        +40.1      +19.0       251       0      17,470
r4 late choice       (7ade102)     strip_engine  GDS        +21.6      +19.0       326       0      17,352
r6 last share        (bc9c4d3)     strip_engine  GDS        +45.2      +18.6       216       0      17,233
p6 outputs           (17ed6a1)     strip_engine  GDS        +34.2      +18.3       263       0      17,233
p6c draw 1           (17ed6a1)     strip_engine  GDS        +45.4      +18.5       1         0      17,233
p6c draw 2           (17ed6a1)     strip_engine  GDS        +35.4      +19.2       1         0      17,233
p6c draw 3           (17ed6a1)     strip_engine  GDS        +26.5      +19.0       3         0      17,233
Q3 ECO hold 20       (7fa36f1)     strip_engine  GDS        +45.5      +22.7       1         0      17,233
Q3 top draw 3        (7fa36f1)     ink_split     GDS        +78.2      +22.7       325       0      173,329
Q4 clock first       (7fa36f1)     strip_engine  GDS        +45.4      +22.6       1         0      17,233
Q4 top draw 3        (7fa36f1)     ink_split     GDS        +53.7      +25.6       318       0      173,329
K draw 1             (410f773)     strip_engine  GDS        +32.0      +22.7       1         0      17,233
K draw 2             (410f773)     strip_engine  GDS        +32.0      +22.7       1         0      17,233
K3 candidate         (410f773)     strip_engine  GDS        +45.2      +22.8       1         0      17,233
K3 candidate top     (410f773)     ink_split     GDS        +76.5      +24.9       242       0      173,329
R12 release run      28aa01f       strip_engine  GDS        +45.2      +22.8       1         0      17,233
R12 release run      28aa01f       ink_split     GDS        +76.5      +24.9       242       0      173,329
R13 stopped          b7e668f       strip_engine  GDS        +45.2      +22.8       1         0      17,233
R13 stopped          b7e668f       ink_split     GDS        +58.5      +26.9       235       0      173,329
R14 mended top       c994beb       strip_engine  GDS        +45.2      +22.8       1         0      17,233
R14 mended top       c994beb       ink_split     GDS        +33.4      +27.6       275       0      173,329
===================  ============  ============  =========  =========  ==========  ========  =====  ==============

TNS was 0 at every level and stage listed. R1 ran on the tree that became
commit 20468c7, before its last reset fix. R5 and R6 ran on copies of commit
037bcf4 with the curve memories of each pair placed as ``second-pass.rst``
says: R5 stopped in detailed routing with 278 memory pins that had no access
point, and R6 is the gap that the floorplan then took. R7 was built in a
build folder of its own at commit f264944, whose flow files HEAD still has,
and ``make all`` afterwards found nothing to redo. Each R run's figures are
in ``build/flow/LEVEL/reports/STAGE.rpt``. R9 rebuilt both levels from an
empty build folder, and its ``final.def`` of each level, its engine abstract
and its reports (but for synthesis's run time) are the same bytes as R8's. R10
and R11 did the same at the commits named, and with the GDS written at a
fixed time, R10, R11 and the CI build at commit d452325 gave one digest for
each level's GDS (30c0123d... for the top, 24fe844a... for the engine).

L0 to F0 are the runs of the run record Lanes and memory channels, each in a
build folder of its own on the tree that became the commit in parentheses,
with the settings that the record names; L1 to L3 were judged at global
route and not routed on. L0 rebuilt R11's engine (the same GDS digest). The
default build at that commit is still R11's, both levels to the byte. T8
(the top at 0.6 on C2's engine) is in the record.

r1 to K3 are the runs of the run record Engine margin, each in a build
folder of its own on the tree that became the commit in parentheses (r1, r2
and r4 with RTL that no commit holds, on top of 7ade102), with the settings
that the record names. r1 and r2 synthesized to dies over the locked goal of
17,400 um2 and were judged for their paths only. K3 is the default build at
commit 410f773 (the placer's third draw), and its engine signed off whole
with SIGNOFF PASS (``build/signoff/strip_engine``). R12 rebuilt K3 from a
clean checkout of commit 28aa01f (the same GDS digests) and ran ``make
signoff SIGNOFF_RUN=release``: both levels ended SIGNOFF PASS at
``--release`` and every project check passed, the top with a higher IR
drop than release 1.1's (run record Engine margin, section Release run).

R13 and R14 are ``make signoff`` from clean checkouts of the commits named,
each with an empty build folder (run record Power-up with both resets low).
Both rebuilt K3's engine (the same GDS digest) and laid the top out again
with the mended clock and reset unit. R13 was stopped once the top's
crossings check had failed on the first attempt at the mend. R14, at the
final mend, signed off both levels and passed every project check.

The trials of the third pass ran in build folders of their own on the tree
that became the commit in parentheses: T1 with the straps kept off the
memories' pin edges, T2 with a 0.96 um strip above the memory columns (later
0.912 um) and the ECO's upsizing, T3 with the denser M7 straps on T2's
engine, and T4 with the trunk routed first on R7's placement. R8 is the
layout of ``make signoff`` from a clean checkout of commit c45511e
(``third-pass.rst``).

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
``so_drc_r8``          T1            ink_split     drc: nothing beyond the stock rules on 357 of 1785
                                                   windows (fails only on the stale pending row)
``strip_engine``       T1            strip_engine  FAIL: electrical (``hold9609/A`` 0.381 ns, seven pins
                                                   0.3 ps over 0.32 ns); 27 passed
``so_ir_r8``           T1            ink_split     ERROR: ir (port buffer names with brackets)
``strip_engine``       T2            strip_engine  PASS: 28 passed
``so_ir_r8b``          T2            ink_split     ir 1.54% on VDD, the top alone (flow folder named by
                                                   variable, so no engine power); stopped after VDD
``so_ir``              T2, folder    ink_split     ir 3.55% on VDD with the engines' 531 mW; stopped
                       of its own                  after VDD
``so_ir_m7``           T3            ink_split     ir 1.19% on VDD, the top alone; stopped after VDD
``strip_engine``       R8            strip_engine  PASS: 27 passed, figures recorded in ``signoff.csv``
``engine_drc_seed2``,  R8            strip_engine  drc passes on two more draws of 39 of 192 windows
``engine_drc_seed3``
``ink_split``          R8            ink_split     OPEN: ir (1.82% VDD, 1.88% VSS at an engine's node);
                                                   28 passed, figures recorded in ``signoff.csv``
``fn/top``             R8, folder    ink_split     ERROR: mutants (a white-box extra run at the top does
                       of its own                  not build on the flattened design); bench passed
``fn/engine``          R8, folder    strip_engine  bench and mutants pass with the engine checkers in the
                       of its own                  white-box runs; the same six survivors
``strip_engine``       R9            strip_engine  PASS: 28 passed (``goals`` among them), figures
                                                   recorded in ``signoff.csv`` unchanged
``strip_engine_``      R9            strip_engine  PASS at ``--release``: 29 passed, ``record`` among them
``release``
``ink_split``          R9            ink_split     OPEN: ir as a ``tool:`` item (1.82% VDD, 1.88% VSS);
                                                   28 passed, figures recorded in ``signoff.csv``
                                                   unchanged
``strip_engine``       R10           strip_engine  PASS: 28 passed at the new lock; power 46.51 mW, the
                                                   only figure recorded anew
``ink_split``          R10           ink_split     stopped after 16 minutes (no verdict), so that one
                                                   run with ``--release`` could follow
``record_ink_split``   R10           ink_split     power passes, 397.85 mW, recorded (``--only power``)
``strip_engine``       R11           strip_engine  PASS at ``--release``: 29 passed, ``record`` among them
``ink_split``          R11           ink_split     PASS at ``--release``: 30 passed, ``record`` and ``ir``
                                                   (1.34% VDD, 1.38% VSS) among them
``so/b1``              C1            strip_engine  slack, electrical, power pass: setup +40.6 ps, hold
                                                   +18.65 ps, 46.34 mW (``--only``, folder of its own)
``so/b3``              C2            strip_engine  slack, electrical, power pass: setup +46.1 ps, hold
                                                   +18.85 ps, 46.32 mW
``so/c0``              D0 draw 1     strip_engine  slack, power pass: setup +46.0 ps, hold +18.93 ps,
                                                   46.51 mW
``so/c1``              D1 draw 1     strip_engine  slack, power pass: setup +32.2 ps, hold +18.51 ps,
                                                   46.46 mW
``drc_engine_seed4``,  R11's layout  strip_engine  drc passes on two more draws of 39 of 192 windows;
``drc_engine_seed5``                               74 windows over the three draws with R11's
``drc_top_seed2``,     R11's layout  ink_split     drc passes on two more draws of 357 of 1785 windows;
``drc_top_seed3``                                  684 windows over the three draws with R11's
``so/r1``              r1            strip_engine  slack, power pass: setup +39.4 ps, hold +18.27 ps,
                                                   46.50 mW
``so/r2``              r2            strip_engine  slack, power pass: setup +40.8 ps, hold +18.81 ps,
                                                   46.24 mW
``so/r2c``             r2, C2 plan   strip_engine  slack, power pass: setup +35.8 ps, hold +18.30 ps,
                                                   46.28 mW
``so/p6c1``            p6c draw 1    strip_engine  slack, power pass: setup +52.2 ps, hold +17.30 ps,
                                                   45.98 mW
``so/q3e``             Q3            strip_engine  SIGNOFF PASS, 28 checks: setup +52.3 ps, hold
                                                   +21.78 ps, 46.24 mW (``--record``)
``so/q3t``             Q3 top        ink_split     8 checks pass: setup +67.3 ps, hold +17.34 ps
``so/cand``            K draw 1      strip_engine  slack, power pass: setup +43.1 ps, hold +21.9 ps
``strip_engine``       K3            strip_engine  SIGNOFF PASS, 28 checks: setup +51.8 ps, hold
                                                   +21.80 ps, 46.25 mW (``--record``)
``so/c3t``, ``c3tp``   K3 top        ink_split     bench, size, placement, routing, slack, constrained,
                                                   exceptions, power pass: +80.7 ps, +26.5 ps, 396.33 mW
                                                   (``--record``)
engine deck draws      R12           strip_engine  drc passes on two more draws (``drc_r12_engine_s2``,
                                                   ``_s3``); 72 of 192 windows over three draws
top deck draws         R12           ink_split     drc passes on two more draws (``drc_r12_top_s2``,
                                                   ``_s3``); 692 of 1785 windows over three draws
R12 (``rel13``)        R12           strip_engine  SIGNOFF PASS at ``--release``, 29 checks
R12 (``rel13``)        R12           ink_split     SIGNOFF PASS at ``--release``, 30 checks; IR drop
                                                   1.35% VDD, 1.50% VSS
R13 (``r13``)          R13           strip_engine  SIGNOFF PASS, 28 checks, K3's figures
R13 (``r13``)          R13           ink_split     FAIL: crossings (the register synchronizer's first stage
                                                   feeds the clock gate); stopped after mutants
R14 (``r14``)          R14           strip_engine  SIGNOFF PASS, 28 checks, K3's figures (``--record``)
R14 (``r14``)          R14           ink_split     SIGNOFF PASS, 29 checks: setup +50.5 ps, hold +25.7 ps,
                                                   398.36 mW, IR drop 1.35% VDD, 1.499% VSS (``--record``)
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

On this pass ``.ci/run`` ran on this machine at commit c45511e, in a clean
checkout with an empty build folder and an empty home folder, from 01:17 to
01:49 (31 min 42 s). Every step passed, the equivalence checker now at both
levels (800 and 1,639 points).

For release 1.0, ``.ci/run`` ran at commit 7ebd2fb, with the new lock, in a
clean checkout with an empty build folder and an empty home folder, from
05:22 to 05:58 (35 min 55 s) beside the release run R9, and passed.

For release 1.1, ``.ci/run`` ran the same way at commit d452325 from 13:47
to 14:23 (35 min 32 s) and at the release commit 3b8dc9f from 14:44 to 15:20
(35 min 43 s), beside R10 and R11, and passed both times. It passed once
more at commit 8417042, which changes only documents and run records, from
18:09 to 18:40 (30 min 54 s).

After the lanes record, ``.ci/run`` ran at commit a91ecdd (the lock with the
testbench, the flow settings at release 1.1's defaults and the equivalence
folder inside the build folder), in a clean checkout with an empty build
folder and an empty home folder, from 21:04 to 21:36 (31 min 45 s), and
passed. Its build gave R11's GDS digest at both levels, and the equivalence
checker ran in ``build/equivalence`` of that checkout. Later commits change
only documents and run records.

For the mend of the power-up fault, ``.ci/run`` ran in a clean checkout with
an empty build folder and an empty home folder at commit b7e668f, from 14:07
to 14:49 (41 min 56 s), and at commit c994beb, from 14:58 to 15:34 (35 min
34 s), beside R13 and R14, and passed both times. The build at c994beb gave
R14's GDS digest at both levels. Later commits change only documents and run
records.

RTL freeze
----------

The RTL was frozen at commit 20468c7, after runs R3, ``strip_engine`` and
``ink_split``: none of their open items lay in the RTL. Two changes since had
a review case and a failing test each, both in the clock and reset unit:
a5e9a89 retimes both edges of each reset (bench run ``reset_edge``), and
976645d holds the divider only once the register domain's reset register is
low (run ``reset_start``). The RTL was frozen again at 976645d (release
1.1). Commit bc9c4d3 changed the engine at three causes that release 1.1's
sign-off endpoint tables show (run record Engine margin, section RTL at the
causes). Commit c994beb holds the divider until the register domain's
synchronizer output and reset register are low (bench run
``reset_request``, which fails on the RTL before it, and the crossings check
of run R13, which failed on the first attempt at b7e668f; run record
Power-up with both resets low), and the RTL is frozen there; a later change needs a reason from a report, a review or a failing
test.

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
- ``third-pass.rst``: the memories' pin edges, slew round the memory columns,
  feed points on vias, the top's M7 straps, trunk and equivalence, and the
  final run R8 of ``make signoff`` (T1 to T4, R8).
- ``ir-drop.rst``: where the top's ir check draws the engines' current, the
  small solver case and the check with the engines flattened (on R8), and
  the figures at release 1.1's power (R11) with the top's margin.
- ``release.rst``: the release run R9 of release 1.0, its sign-off, checks,
  hand-off and CI.
- ``release-1.1.rst``: R10 and the release run R11 of release 1.1, its
  sign-off at ``--release``, checks, hand-off, GDS digests and CI.
- ``lanes.rst``: the lanes and memory channels for a release 1.2: release
  1.1's worst paths, power by group and global-route congestion, the lane
  regions, the channels, strip and feet, the draws, the placer's timing
  weights, the strip alone and the top's density (L0 to F0, T5 to T8), and
  why release 1.1 stays.
- ``engine-margin.rst``: release 1.1's endpoints under +60 ps and hold
  buffers by cause, the engine's RTL at those causes, the flow's port
  budgets as sign-off reads them, the wider strip and pin-sized channels on
  the new RTL, and the release run R12 of its candidate K3 (r1 to K3, R12).
- ``power-up.rst``: the divider hold that could stop ``reg_clk`` before the
  register domain's reset reached its synchronizer, its mend in the clock
  and reset unit, and run R13, which laid out both levels with it and
  signed them off.
