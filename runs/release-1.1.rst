Release run R11
===============

R11 is the run behind release 1.1. ``make signoff SIGNOFF_RUN=release`` ran
from a clean checkout of commit 3b8dc9f with an empty build folder, from
14:10 to 17:42 on 2026-12-26, and ``make handoff`` followed in the same
checkout at the same commit, from 17:43 to 18:02. The lock at that commit
takes power over the workload's busy window and counts each memory at its
estimate (the specification, section Revision 1: the power behind the IR
drop).

Before it
---------

Run R10, ``make signoff`` at commit d8c81db from an empty build folder,
rebuilt both levels (13:31 to 13:37) and signed off the engine at the new
lock by 13:48: SIGNOFF PASS with 28 checks, power 46.51 mW, and every other figure
that ``--record`` writes the same as release 1.0's. Its top run was stopped
after 16 minutes, before any verdict, once it was clear that a separate
``--release`` run of the top would not fit after it: the top's ir check
alone takes over two hours, most of it the sign-off command moving feed
points onto the solver's nodes between solves. A power-only run of the top
on R10's layout (``signoff run signoff/ink_split.toml --only power --record``)
then recorded the top's 397.85 mW, and commit 3b8dc9f holds both power
figures in ``runs/signoff.csv`` and lets ``make signoff`` run both levels with
``--release``, whose ``record`` check compares every figure with that file.

Flow
----

Both levels were rebuilt from RTL to GDS. Each level's ``final.def`` and
every flow report came out the same as release 1.0's (R9), apart from
synthesis's run time, and each level's GDS has the digest of R10's and of the
CI build's: 30c0123d8f4c3102... for the top and 24fe844a709d9397... for
the engine.

Sign-off
--------

Both levels ended SIGNOFF PASS at ``--release``, the top for the first
time::

    SIGNOFF PASS strip_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ink_split: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines from the top's reports::

    PASS  power        3 of 3 items passed, 474 s
            note: activity is counted from 2647.04 to 5052.74 ns of the run's 6596.88
            note: each strip_engine counts with the 46.51 mW of its own run
            pass total: 397.9 mW on the run test=workload,seed=1, mode func, corner TT
    PASS  ir           2 of 2 items passed, 10654 s
            pass drop/VDD: 1.3373 % (at most 1.5), 9.36 mV at u_engine4 (61.452, 80.595)
            pass drop/VSS: 1.3789 % (at most 1.5), 9.65 mV at u_engine4 (61.26, 80.595)
    PASS  drc          3 of 3 items passed, 2022 s
            note: the deck ran on 357 of the die's 1785 windows; --seed draws others
    PASS  record       19 of 19 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

The engine's ran in about 15 minutes with the same figures as R10's: setup
+44.7 ps, hold +18.6 ps, 46.51 mW, IR drop 0.519% and 0.493%, its deck on 39
of 192 windows, ``record`` 18 of 18. The top's timing, area, coverage
(100% of 695 lines, 99.3% of 301 branches) and mutants (29 of 30, 16 of 20,
the same survivors) are release 1.0's. Its ir check took almost three hours
of the run: each rail was solved, its feed points moved onto the solver's
nodes, solved again and checked once more. No figure moved by more than the
record check's 2% against ``runs/signoff.csv``.

Project checks
--------------

All nine of the project's checks in ``make signoff`` passed, and the target
ended::

    PASS ink_split chains: 43260 flops on the chains, 43260 scan flops in the netlist
    PASS ink_split slvt: 846 of 48263 cells SLVT (1.8%, limit 28%), ...
    PASS func SS setup: WNS 44.7 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func FF hold: WNS 18.6 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func SS core_clk skew: 42.7 ps across the block (at most 120 ps)
    PASS ir engine power: ink_split charges its macros 372.1 mW, against 8 x strip_engine 46.5 mW = 372.1 mW
    PASS ir VDD: strip_engine 0.52% + ink_split 1.34% = 1.86% (at most 3%)
    PASS ir VSS: strip_engine 0.49% + ink_split 1.38% = 1.87% (at most 3%)
    power: 3 fakeram_256x128 in strip_engine at 5.055 to 5.129 mW each, 2.1 mW of it added by the limits
    power: 4 fakeram_256x64 in strip_engine at 3.088 to 3.136 mW each, 0.1 mW of it added by the limits
    PASS ir_spread VDD 0.696% (4.87 mV) <= 1.5%
    PASS ir_spread VSS 0.666% (4.66 mV) <= 1.5%
    signoff scripts: all passed
    make signoff: SIGNOFF PASS strip_engine
    make signoff: SIGNOFF PASS ink_split
    make signoff: project scripts all passed
    make signoff: the design is signed off (release run)

The target exited 0 after 211 minutes. ``make check-ir-spread-fails`` then
caught both bad inputs in the same checkout: feed points only near one
corner (550.5% on VDD) and the engine's cells without what the limits add to
the memories (39.81 mW against the run's 46.51 mW).

Hand-off
--------

``make handoff`` built every view and read it back; its exit code was 0.
It copied the GDS after matching it with sign-off's record, and streamed both
levels' GDS a second time from the same DEFs::

    handoff gds: 30c0123d8f4c310260b195dd927335cf40ec9f223319b16283adffd8be96a93e, as sign-off judged it
    PASS gds repeat: build/handoff-work/repeat/ink_split.gds has the digest 30c0123d8f4c3102... of ink_split.gds
    PASS readback outline: LEF 506.412 x 344.520 um, GDS die 506.412 x 344.520 um at (0.000, 0.000), ...
    PASS readback ports: 796 netlist ports, 796 LEF signal pins, the same names and directions
    PASS sdc ink_split_func_ss.sdc round trip: 2399 lines written back unchanged
    PASS readback func_ss constrained: every one of 792 data ports on a constrained path

Every file of the hand-off is the same bytes as release 1.0's (R9) but for
these: the GDS and its ``.gds.sha256`` (the fixed time), the four SPEF files
(the fixed ``*DATE``; SS and FF are now one file's bytes, as the kit has one
RC model), ``timing_compare.txt`` (its header now explains the reset row,
whose figures are unchanged) and the new ``reports/gds_repeat.rpt``. The
Liberty abstracts, LEF, netlist, SDC, clock report and DFM reports are
unchanged. ``MANIFEST`` has 24 files and the SHA-256 1bc3c061...

The bad inputs were then run in the same checkout, and each was caught::

    caught drop_pin: FAIL readback ports: 796 netlist ports, 795 LEF signal pins; ...
    caught helper_call: FAIL sdc ink_split_func_ss.sdc stands alone: 1 lines need more: ...
    caught other_layer: FAIL readback pins: ... drop_data[100] on M4 in the LEF, on M6 in the GDS
    caught outline: FAIL readback outline: LEF 506.844 x 344.520 um, ...
    caught unknown_pin: FAIL sdc ink_split_func_ss.sdc read: stopped: Error 130: ...
    caught gds repeat: a GDS with one time changed
    caught drop_pin (drop_ready taken out of the Liberty) by pins,connections,constrained

Reset arcs
----------

The reset row of the timing comparison (abstract 386.3 ps at SS and
216.8 ps at FF more setup slack than the routed block) was traced on R9's
routed top with its SS and FF parasitics, in a scratch session of the
router, not part of any make target::

    core_rst_n -> u_clock_reset.u_divider_reset_sync.stage1$_DFF_P_/D   arrival 119.3 ps, setup 27.8 ps, slack 804.9 ps (SS)
                                                                          arrival  59.9 ps, setup 15.9 ps, slack 876.2 ps (FF)
    reg_rst_n  -> the same D pin                                          arrival 105.9 ps, slack 818.3 ps (SS)
    clock at u_clock_reset.u_divider_reset_sync.stage1$_DFF_P_/CLK      early 393.36 ps, late 459.68 ps (SS)
                                                                          early 220.66 ps, late 257.23 ps (FF)
    abstract, pin core_rst_n: timing_type setup_rising, related_pin clk, -247.24 ps at its smallest slews (SS)

119.3 + 27.8 - 393.4 = -246.3 ps, the abstract's arc. The arc is a clocked
check, so it takes off the synchronizer's early clock insertion, while the
block's ``set_max_delay -ignore_clock_latency 952`` does not; the
differences (386.3 and 216.8 ps) are those insertions less 7 and 4 ps of
table interpolation and input slew. The view was not changed; the
integration notes (section Reset timing) say to time the resets by the
routed figures.

CI
--

``.ci/run`` first ran at commit d452325 in a clean
checkout with an empty build folder and an empty home folder, from 13:47 to
14:23 (35 min 32 s) beside R10 and R11, and ended with exit code 0. Commit
3b8dc9f changes only ``runs/signoff.csv`` and the ``make signoff`` target
after it, neither of which CI runs.
It then ran at the release commit 3b8dc9f itself, in the same way, from
14:44 to 15:20 (35 min 43 s) beside R11, and ended with exit code 0. Its
GDS of each level has R11's digest. A third run at commit 8417042, after the
documents and this record, passed from 18:09 to 18:40 (30 min 54 s).

What failed or went unchecked
-----------------------------

- No plain (non-release) run of the top completed at the new lock: R10's was
  stopped, and R11 ran both levels with ``--release``. The release runs wrote
  to the default folders ``build/signoff/NAME``, not folders of their own,
  because the project's checks and the hand-off read those folders. The
  top's recorded power comes from a power-only run on R10's layout.
- The top's IR margin is 0.12 points on VSS. Its sensitivity (1.5% at about
  50.6 mW an engine) is an estimate from two solves by superposition, not a
  solve at that power.
- The decks ran on the windows that the sign-off command drew (357 of 1,785
  at the top, 39 of 192 in the engine). Two further draws on R11's layout
  followed (below, Further draws of the deck).
- The hand-off's LEF was read by the timer and compared with the GDS, but not
  routed against by a chip-level router.
- The equivalence checker's work folder lay beside the target of the
  ``build`` link (the equivalence rules in ``tools/``), so two checkouts whose build folders
  share a parent shared it. The two CI runs here did not overlap, and make
  signoff does not run it. It now lies inside the build folder.

Further draws of the deck
-------------------------

After release 1.1, the default build of the flow as at commit b2dd16e, whose
flow later commits do not change (R11's layout, both GDS digests as R11's),
was checked by the deck again with two other draws of
windows at each level, each in an output folder of its own:
``signoff run signoff/NAME.toml --only drc --seed N -j 4 --out
build/signoff/drc_LEVEL_seedN``. R11's own draw is the default seed.
``flow/drc_windows.py`` counts the windows of each draw that no draw before
it held, from the window files that each run writes.

============  ============  =======  ====================  =============  ==========
Level         Draw          Windows  New to the draws      Covered        Verdict
============  ============  =======  ====================  =============  ==========
strip_engine  R11           39       39                    39 of 192      pass, 0
strip_engine  seed 4        39       22                    61 (31.8%)     pass, 0
strip_engine  seed 5        39       13                    74 (38.5%)     pass, 0
ink_split     R11           357      357                   357 of 1785    pass, 0
ink_split     seed 2        357      174                   531 (29.7%)    pass, 0
ink_split     seed 3        357      153                   684 (38.3%)    pass, 0
============  ============  =======  ====================  =============  ==========

Each draw found no marker beyond the 10 to 13 rules that stock blocks break
too (the engine 13,511 and 13,595 such markers in seeds 4 and 5, the top
149,480 and 149,470 in seeds 2 and 3), and the GDS matched the database in
wires, vias, pins and cells. The top's draws took 2,190 and 2,142 s, the
engine's 302 and 308 s. Seeds 2 and 3 of the engine had passed on R8's
layout, which is R11's (``engine_drc_seed2`` and ``engine_drc_seed3`` in the
runs table); their window files were not kept, so they are not in the count,
and seeds 4 and 5 were drawn here instead.
