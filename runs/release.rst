Release run R9
==============

R9 is the run behind release 1.0. ``make signoff`` ran from a clean checkout
of commit 7ebd2fb with an empty build folder, from 05:21 to 08:37 on
2026-12-26, and ``make handoff`` followed in the same checkout. The lock at
that commit holds the outline goals (17,400 um2 for the engine, 174,500 um2
for the top).

Flow
----

Both levels were rebuilt from RTL to GDS in about 5 minutes. Each level's
``final.def``, the engine's abstract and every flow report came out the
same as R8's, apart from synthesis's run time, so R8's figures and pictures
hold for R9 as they stand.

Sign-off
--------

The engine ended SIGNOFF PASS with 28 checks passed, and the top SIGNOFF OPEN
with 28 checks passed and ir open as the ``tool:`` item of
``signoff/pending``::

    SIGNOFF PASS strip_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ink_split (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the reports:

::

    OPEN  ir           0 of 2 items passed, 9610 s
            fail drop/VDD: 1.8239 % (at most 1.5), 12.8 mV at u_engine4 (61.452, 80.595) [open: tool: ...]
            fail drop/VSS: 1.879 % (at most 1.5), 13.2 mV at u_engine4 (61.26, 80.595) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3492 s
            note: the deck ran on 357 of the die's 1785 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=29780 die_area_um2=1.7447e+05 ... power_mw=532.52 period_ns=0.952
             setup_slack_ns=0.056977 hold_slack_ns=0.024444 ...

The engine's figures were setup +44.7 ps, hold +18.6 ps and 63.561 mW, and
its deck ran on 39 of 192 windows. Coverage was 100% of lines and branches
in the engine and 100% of lines (695) and 99.3% of branches (299 of 301) at
the top; mutants 26 of 30 and 18 of 20 in the engine, 29 of 30 and 16 of 20
at the top, the same survivors as before. Both runs rewrote
``runs/signoff.csv`` with ``--record``, and it came out the same bytes as the
committed file of R8.

A separate ``signoff run signoff/strip_engine.toml --release`` in its own
folder ended SIGNOFF PASS with 29 checks passed, ``record`` among them. The
top was not run with ``--release``, since it has an open item.

Project checks
--------------

All nine of the project's checks in ``make signoff`` passed, and the target
ended::

    PASS ink_split chains: 43260 flops on the chains, 43260 scan flops in the netlist
    PASS ink_split slvt: 846 of 48263 cells SLVT (1.8%, limit 28%), ...
    PASS func SS setup: WNS 44.7 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func FF hold: WNS 18.6 ps, TNS 0.0 ps, 0 failing endpoints, ...
    ink_split DFM report: 5 items, 0 failed
    PASS ir VDD: strip_engine 0.52% + ink_split 1.82% = 2.34% (at most 3%)
    PASS ir VSS: strip_engine 0.49% + ink_split 1.88% = 2.37% (at most 3%)
    PASS ir_spread VDD 0.784% (5.49 mV) <= 1.5%
    PASS ir_spread VSS 0.748% (5.24 mV) <= 1.5%
    signoff scripts: all passed
    make signoff: SIGNOFF PASS strip_engine
    make signoff: SIGNOFF OPEN ink_split
    make signoff: project scripts all passed
    make signoff: NOT signed off, open: ink_split

The target exited 1, as it must while a level is OPEN.

Hand-off
--------

``make handoff`` then finished in 46 s, since the Liberty views and the
clock report had been built at 05:52 and the rest at 06:55, while sign-off
ran (the GDS step had failed then, as it must, because sign-off had not yet
judged the GDS). It copied ``ink_split.gds`` (SHA-256 f175cd56...) after
matching it with sign-off's record, and every read-back item passed::

    PASS readback outline: LEF 506.412 x 344.520 um, GDS die 506.412 x 344.520 um at (0.000, 0.000), ...
    PASS readback pins: 798 LEF pins with 3752 shapes, each over a GDS pin shape and label of its name on its layer
    PASS readback ports: 796 netlist ports, 796 LEF signal pins, the same names and directions
    PASS sdc ink_split_func_ss.sdc stands alone: 2399 lines, no source or helper call
    PASS readback func_ss pins: 798 pins in both (796 signal, 2 supply), each of the same direction

The bad inputs were then run in the same checkout, and each was caught::

    caught drop_pin: FAIL readback ports: 796 netlist ports, 795 LEF signal pins; ... axi_araddr[0]
    caught other_layer: FAIL readback pins: ... drop_data[100] on M4 in the LEF, on M6 in the GDS
    caught outline: FAIL readback outline: LEF 506.844 x 344.520 um, ...
    caught helper_call: FAIL sdc ink_split_func_ss.sdc stands alone: 1 lines need more: ...
    caught unknown_pin: FAIL sdc ink_split_func_ss.sdc read: stopped: Error 130: ...
    caught drop_pin (drop_ready taken out of the Liberty) by pins,connections,constrained

The clock report and the abstracts' comparison are the same as on R8's
databases, and the integration notes give them.

CI
--

``.ci/run`` ran at commit 7ebd2fb in a clean checkout, with an empty build
folder and an empty home folder, from 05:22 to 05:58 (35 min 55 s), beside
the release run. It ended with exit code 0.

What failed or went unchecked
-----------------------------

- The first ``make handoff-timing`` in the release checkout stopped, because
  no rule made ``build/handoff`` before the first Liberty view was written.
  Commit 2b617eb makes the rules create it, and the hand-off was then built
  at that commit, whose design, flow and checks equal 7ebd2fb's.
- The top's ir check stays open as a ``tool:`` item. The check that stands
  in is the project's own, with the engines flattened into the top.
- The top was not run with ``--release``.
- The decks ran on the windows that the sign-off command drew (357 of 1,785
  at the top, 39 of 192 in the engine), and no other draw was run on R9.
- The hand-off's LEF was read by the timer and compared with the GDS, but not
  routed against by a chip-level router in this run.
