First pass to GDS and sign-off
==============================

Runs R2 and R3 took both levels from the placed databases through the clock
tree, routing, an ECO stage and the GDS merge. The sign-off command then ran
whole on the engine (``strip_engine_r1`` on R2's layout, ``strip_engine`` on
R3's) and on the top (``ink_split_r1`` on the layout of 13:20, between R2 and
R3, and ``ink_split`` on R3's, without ``drc``, ``gatesim``, ``coverage`` and
``mutants``, which ``ink_split_r1`` had run on the same RTL).

Engine
------

Run ``strip_engine`` (R3, commit cd0b8eb) passed 25 checks and failed two::

    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 3 ... _04548_ and inst:g_lane[0].u_lane.u_interpolator.u_curve_ram.u_ram at 17.815 107.832 um
            fail rules/Short/M4: 1 ... _04548_ and inst:g_lane[1].u_lane.u_interpolator.u_curve_ram.u_ram at 17.803 107.868 um
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew9537/A 0.4749 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.028101 hold_slack_ns=0.005972 power_mw=63.533 cell_area_um2=4202.4

The four router markers sit where the two curve memories of a pair abut. The
upper memory's ``rd_out[0]`` pin lies 48 nm above the lower memory's
obstruction on M4, and the rule wants 72 nm, so no wire can reach that pin
cleanly. Moving the lower memory 0.144 um down routed clean in a trial, but
makes the curve columns 84.144 um tall, over the plan's 84 um. Flipping the
upper memory of each pair, so that its pins start further from the shared
edge, was tried next in a trial run (R4, not committed). It moved the markers
rather than removing them: two spacing markers between the two memories'
own M4 obstructions, which then face each other, and no slew miss. So the
stacked memories need a gap, and the plan's 84 um column rule has to be
stated for the memories' own height before that fix goes in.

The slew miss is one repair buffer on a net that detours around the memory
columns. The ECO stage's three rounds bring the count from 14 after routing
to between 0 and 5, depending on the run, and did not converge in one trial
of six rounds.

Earlier, run ``strip_engine_r1`` also failed ``structure`` (unread inputs
``cfg_data[30:28]`` and ``test_mode``, now listed with reasons) and
``mutants`` (24 of 30, answered with better tests, see the record Bench, coverage and mutants).

Top
---

Run ``ink_split_r1`` failed three checks besides ``levels``:

- ``structure``: the 32 lockup latches were not listed. They are now allowed,
  with the reason.
- ``equiv`` and ``rtl``: 16 engine chain inputs differ from the RTL, which
  wires each top chain straight into its engine. The scan stage inserts the
  top's flops and a latch in front of them, so the configuration now holds
  those pins at 0 in the comparison, as it holds ``scan_en``.
- ``electrical``: ``core_rst_n`` met the reset synchronizers with no buffer
  between. The clock tree stage now gives every port a buffer and protects
  it.

``slack``, ``clocks``, ``routing``, ``lvs``, ``ir``, ``power``, ``gatesim``
and ``mutants`` passed there. Its ``drc`` had not finished after an hour.

Run ``ink_split`` on R3's layout then passed all 21 checks that it ran, and
left ``levels`` open because the engine's run is not PASS::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.077264 hold_slack_ns=0.001604 power_mw=531.36 all_levels_cells=221009

Its ``electrical`` item failed only on a pending row that nothing failed
under any more, which was then removed, and ``goals`` could not be judged
because ``bench`` was left out of that run (the workload run gives 1.0 in
``ink_split_r1``).

Not run on R3's top: the DRC deck (unfinished in ``ink_split_r1``), gate
simulation, coverage and mutants (all passed on the same RTL in
``ink_split_r1`` and ``mut_top2``).

IR drop was fed over each level's own block pins (the engine's M5 pins, the
top's M7 pins), not at points that stand for the chip's grid above the block.
The engine read 0.43% and the top 1.02% with the engines' power in, 1.45% in
all against 3%.

Project scripts
---------------

``make signoff-scripts`` ran on R3's layouts, with the sign-off runs
``strip_engine`` and ``ink_split`` above for the IR sum.

==================  =======  =============================================================
Check               Result   Figures
==================  =======  =============================================================
floorplan           pass     engine 65.0% placed, columns 84.000 um, pins south;
                             top 506.41 x 344.52 um, channels 11.99 um, spine 32.13 um
scan shift          pass     engine 4 chains of 1,088 to 1,089 flops; top 16 chains,
                             43,242 flops with the engines'
four-state          pass     every control output known after both resets, RTL and
                             routed netlists
SLVT share          pass     engine 4.9%, top 2.0%
flat timing         FAIL     setup +28.1 ps at SS; hold -13.0 ps at SS and -5.9 ps at FF,
                             one path, ``scan_in[2]`` to a distributor scan input
clock tree          pass     core_clk 388 to 461 ps at SS, skew 73.0 ps across the block,
                             27.6 ps inside an engine, top registers within 51.3 ps of
                             the engines' mean; reg_clk 434 to 449 ps
DFM report          FAIL     engine clean; top clock trunk off M6 and M7 on 22 nets
                             (363 um beyond pin access), padding kept, reserved tracks
                             empty
IR sum              pass     VDD 0.43% + 0.96% = 1.38%, VSS 0.37% + 1.02% = 1.39%
==================  =======  =============================================================

The hold miss is a port path: ``scan_in[2]`` has a minimum input delay of 0
and reaches a scan input close to the pins. The top alone passes hold
(+1.6 ps at FF) because it times the engines by their Liberty views, while
the flat run reads every engine's parasitics. The top's tree runs down to M2
where a branch turns towards a leaf cluster, and the flow does not hold the
tree's upper nets to M6 and M7 in the router.

Equivalence
-----------

Besides sign-off's own ``equiv`` and ``rtl`` checks, which pass at both
levels, the equivalence checker of ``tools/`` proves the routed engine netlist
equal to the engine's RTL: 800 of 800 points (83 outputs and 717 memory pin
bits) in 14 s, with ``scan_en`` and ``test_mode`` held at 0 and the scan
outputs left out. It failed, as it must, on a copy of the netlist with one
XOR2 swapped for an XNOR2. The top is not proved yet: its best run used up
its time after 446 s without an answer.
