Second pass: resets, engine routing, scan ports, hold and IR feed
=================================================================

The first pass left the engine with router markers between its stacked curve
memories and a slew miss, the top with scan port paths that missed at
placement, a flat hold miss, and an IR drop fed over every block pin. A second
review of the plan added two cases: reset assertion between clock edges, and
the engines' current in the top's IR drop. This record covers the runs that
closed or moved those items. Runs R5 to R7 are flow runs at four threads.

Resets
------

The design asserted each reset asynchronously through its synchronizer, so a
reset falling just before a clock edge reached synchronous resets, the ready
and valid ports and the curve bridge between edges. The new bench run
``reset_edge`` drops each reset 1 to 100 ps either side of an edge in a
running page and checks in every run that ports change only at their clock's
rising edges. On the old design it failed at once::

    ERROR at 1340.882 ns: pix_ready 0, drop_valid 0 or drop_data changed 0.942 ns after a rising edge of clk
    ERROR at 9292.938 ns: AXI output changed 0.942 ns after a clk edge, axi_clk 0 ...

Each reset now passes a two-flop synchronizer on its own clock for both
edges. The divider runs on for 12 cycles once both are low, so that the
register domain's reset acts before ``reg_clk`` stops. It also stops only
once the register domain's reset register is low, since a run-on register
that powered up full would otherwise stop ``reg_clk`` before the register
domain saw its reset. The equivalence checker's reset analysis pointed at
this, as it found the register domain's reset register unset after a reset
of any length. The
``reset_min`` run now starts from that state and failed on the design before
that fix (``axi_arready high without axi_arvalid at 18.564 ns``; with another
seed the settings read back their power-up values).

Outputs may now keep their start state until the third edge of a power-up
reset. The bench had judged them from the second edge, and sign-off's
gate-level runs from random and all-ones start states failed there (``drop
beat with none expected`` at 1.428 ns); the bench now judges each output from
the value that the third edge leaves.

Engine routing
--------------

================  ==========================================  ===============================
Run               Curve memory pair                           Router markers
================  ==========================================  ===============================
R3                abutted, both upright                       4 (M4 spacing and short)
R4 (trial)        upper flipped, 24 nm apart (pin snapping)   2 (the two obstructions)
R5 (trial)        upper flipped, abutted                      none: 278 pins without access
R6 (trial)        lower 96 nm down, both upright              0
================  ==========================================  ===============================

Each memory has its ``rd_out[0]`` pin 48 nm above its lower edge and an
obstruction over all of M4, which counts as wide metal and needs 72 nm. A
flipped upper memory that abuts has its pins half an M4 pitch off the tracks,
and the router stopped (``DRT-0073 No access point``). Two M4 pitches between
the memories keep every pin on a track and clear the rule, so a curve column
is now 84.096 um tall and holds 84 um of memory. The plan and the floorplan
check state the column rule that way, and the check's bad case of a stacked
column still fails.

Hold at the memory inputs
-------------------------

With the gap in place, sign-off read one error-line memory input at
-7.1 ps of hold at FF where the flow's own extraction read +2.9 ps::

    fail hold/func/FF: -0.00713 ns (at least 0), u_error_line.ram_address[3]$_DFF_P_/QN to u_error_line.g_ram[0].u_line_ram.u_ram/addr_in[3]

The engine now keeps 20 ps of hold through the clock tree and route stages,
and every ECO round keeps 12 ps instead of repairing misses only. The next
engine run read +15.9 ps. The top keeps 30 ps before routing, because flat
timing read a scan port path 13 ps worse than the top alone.

Top scan ports and the ECO
--------------------------

Top chains began on the far side of their shares, up to 400 um from the
scan pins, whose budget is half a cycle, and the top's placement stage read
-97.6 ps on ``scan_in`` paths. Each chain now begins and ends on the free
top flop nearest its pins, and the placement stage reads +49.3 ps in R7.

Run ``top_pre`` on the layout of 16:14 found two nets open and 41 pins over
the slew limit::

    fail opens: 2 of 56759 signal nets open: net9206 (u_pixel_distributor.slot[3]$_DFF_P_/D ... does not reach hold9528/Y), net9224 (...)
    fail slew/func/SS: 41 pins over; worst u_flow_control.store[2705]$_DFFE_PP_/SE 0.3658 ns (at most 0.32)

The last ECO round had rewired two nets without changing a cell, so it
counted as unchanged and no detailed route followed. A round now counts as a
change while any net lacks wires, and the stage fails if one is left. The
slew miss was one scan enable net of 43 loads, which met the limit on
placement estimates; the top now keeps fanout at 20 when the clock tree
stage repairs limits.

IR drop feed
------------

Sign-off fed each level over all of its block pins. Feed points now stand for
the grid above, where its straps cross the level's own: the top's M6 straps
over an engine (every M5 strap, every 2.56 um) and the chip's M8 straps over
the top (every group of M7 straps, every 20 um, an assumed pitch). Points on a
20 um square array, which stand for bumps rather than straps, read 24.6% in
the engine and 5.21% in the top, which no real grid above gives.

================  ============  ===========================================
Level             Run           Drop (VDD / VSS)
================  ============  ===========================================
strip_engine      R3, pins      0.43% / 0.43%
strip_engine      20 um array   24.59% / 23.30%
strip_engine      strip_engine  0.41% / 0.39%, points on straps
ink_split         R3, pins      1.02%
ink_split         top_pre       5.21% on VDD, 20 um array
================  ============  ===========================================

Sign-off already charges each engine instance at the top with the power of
the engine's own run (63.4 mW, eight of them 507 mW of the top's 533 mW), so
the second review's IR case was handled. The IR sum check now fails if the
top's macro power falls short of eight engines.

Equivalence of the top
----------------------

The checker still ends without an answer on the top. Two causes were found.
The output buffer reads ``store[read_index]`` with a 5-bit index into 31
entries, which the reference reads as unknown at index 31; the index never
gets there from reset, but the checker does not find that, and with unknowns
taken as don't-care the synthesized netlist was proved (1,639 of 1,639
points, 15 s). The netlist after the scan stage still gets no answer, for a
reason not yet found. Longer budgets, longer resets and hand-written hints
did not help.

Weaknesses found
----------------

- Two checks of the bench cannot fail: "pixel beat(s) taken after the core
  reset with no START" in ``core_reset`` and ``start_with_reset``, since
  beats are only counted after a START. The check that pix_ready stays low
  with no page is the one that guards this.
- ``reset_min`` now always starts from the worst power-up state above, so
  other partial start states (run-on register full with the register domain
  already in reset) are not run.
- RTL simulation cannot show a synchronizer's first stage settling late, so
  ``reset_edge`` shows only the port timing and the data that survive a
  reset, not metastability itself.
- The restart phase of ``axi_clk`` after a short overlap of both resets
  depends on where the release falls against the synchronizer; the
  interface specification states both outcomes.

Final runs on R7
----------------

Run ``strip_engine`` on R7 ended SIGNOFF PASS, the engine's first::

    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... power_mw=63.369 ... setup_slack_ns=0.039528 hold_slack_ns=0.015896
    SIGNOFF PASS strip_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top ran in three parts on the same layout: ``ink_split_drc`` (the deck
alone), ``ink_split`` (every other check) and ``ink_split_mutants`` (mutants
again, after the first part's mutants could not build the white-box bench)::

    OPEN  drc          3 of 4 items passed, 1584 s
            fail rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm' at (356.42, 255.11) ... (102.44, 75.32) ...
            note: the deck ran on 357 of the die's 1785 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 691 s  (29 of 30, 16 of 20)

Run ``ink_split`` passed 26 checks (bench, coverage, gatesim, equivalence,
crossings, routing, slack at setup +63.9 ps and hold +24.9 ps, electrical,
lvs, power, ir and the rest) and failed ``levels``, with its mutants run
replaced by ``ink_split_mutants``::

    FAIL  levels       0 of 1 items passed
            fail strip_engine: no run of its own has judged this GDS
    figures: ... synth_cells=29212 ... power_mw=23.755 ... setup_slack_ns=0.063881 hold_slack_ns=0.02494
    SIGNOFF FAIL ink_split (not signed off): 26 passed; failed: mutants, levels; not run: drc

The top's three runs named R7's build folder through the configuration's
flow variable. The levels check then found no run of the engine that had
judged the engine GDS at the configuration's own path, so the top counted no
power for its engines, and its ir check (0.71% on VDD, 0.90% on VSS) judged
the top's own 23.8 mW only. That ir figure does not stand. The IR sum check,
run on these reports, fails too, since they name no layout. A run of the top
on the default build folder holding R7, after the engine's own run there, is
what is left to do. With R7 copied into the default build folder, the
engine's whole run there ended SIGNOFF PASS again, and run ``top_levels``
(levels and power only) passed ``levels`` and counted each engine at
63.37 mW, 530.7 mW in all; the top's ir check on those terms was not run,
since the ir check took 79 minutes at 4,200 feed points a rail.

The 28 deck markers lie at the west pins of the lanes 2 and 3 curve memories
in the engines. An M5 supply strap of the engine (x = 97.12 to 97.24 um)
lies over that memory edge, and its vias onto the memories' M4 supply strips
end 32 nm from the signal pins beside them, where the deck asks 40 nm and
the technology LEF, which the router follows, 24 nm. The engine's own run
drew 39 of its 192 windows and met none of them, so its PASS does not clear
this; moving that memory column or that strap is the fix.

Flat timing on R7 (work folder ``build/checks_b3``) met setup by 39.5 ps at
SS and hold by 18.5 ps at FF in both modes, and the flat clock check found
skew of 42.3 ps across the block at SS and the top's registers within 26.7 ps
of the engines' mean.

