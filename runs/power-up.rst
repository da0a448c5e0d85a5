Power-up with both resets low
=============================

At power-up with ``core_rst_n`` and ``reg_rst_n`` both low, the divider could
stop ``reg_clk`` before the register domain's reset had reached its
synchronizer's output. ``reg_running`` then stayed high, and once the core
reset ended the core took a START request that the register block held
from power-up: it copied the power-up settings and started a page that the
bus had never asked for. Every START and curve access after that was refused
until a core reset. This record gives the cause, the mend in the clock and
reset unit, and run R14, which laid the top out again with it and signed
off both levels.

Cause
-----

No flop of the reset structure is reset, since ASAP7's scan flops have no
asynchronous reset, so at power-up each of them holds any value. The divider
hold was::

    divider_run_n = either_sync_n | ~&both_low | reg_reset_n;

It rested on three such flops. The run-on register ``both_low`` can power up
full and the reset register ``reg_reset_n`` low while the register
synchronizer's output ``reg_rst_sync_n`` powers up high. The hold then stops
``reg_clk`` at the first ``clk`` edge, the synchronizer cannot pass the
reset while the clock is stopped, and ``reg_running``, its copy on ``clk``,
stays high through the reset. When ``core_rst_n`` rises, ``core_take`` in
the register block sees ``core_request`` and ``reg_running`` high and takes
the request before ``reg_clk`` has restarted. The register domain's reset
then acts only at the first ``reg_clk`` edge after the restart, with
``reg_reset_n`` still low, too late to stop the take.

Mend
----

The hold now also waits for the register synchronizer's output (commit
c994beb, where the RTL freeze now stands)::

    divider_run_n = either_sync_n | ~&both_low | reg_rst_sync_n | reg_reset_n;

With the synchronizer's output and the reset register both low, the register
domain's ports are closed and ``reg_running`` falls within two ``clk``
edges. After the restart the reset register resets the register domain at
the first ``reg_clk`` edge, which is the first edge at which the
synchronizer's output can rise, so the core domain takes no request before
the register domain's reset has acted. A flop that powers up high keeps
``reg_clk`` running until the reset has passed it. The engine's logic does
not change.

The first attempt, commit b7e668f, put the synchronizer's first stage into
the hold as well, to cover a first stage that powers up high. The top's
crossings check in run R13 failed on it::

    fail reset/core_rst_n: reg_rst_n to u_clock_reset.u_reg_reset_sync.stage1:
    stage 1 of 2 (u_clock_reset.u_reg_reset_sync.stage1) must feed one flip-flop
    of its own clock and nothing else, and feeds u_clock_reset.divider_phase,
    u_clock_reset.u_reg_clock_gate.u_icg.ENA, u_clock_reset.u_reg_reset_sync.sync_rst_n

A first stage may be metastable and must not reach the clock gate's enable,
so R13 was stopped and c994beb leaves the first stage out. The case it was
meant to cover remains: with the first stage high from power-up, the divider
stopped and ``core_rst_n`` released before ``reg_rst_n``, the stale 1
reaches the synchronizer's output for one ``reg_clk`` cycle after the
restart, with ``reg_rst_n`` still low. That cycle falls within the first
three ``axi_clk`` edges since power-up, in which the interface document
(section Resets) lets the outputs hold any value. The register domain is
reset at the edges on either side of it, and no request reaches the core.

Checks
------

Bench run ``reset_request`` (``+test=reset_min +seed=12 +start=request``)
forces the power-up state above, holds both resets low for 20 cycles and
then reads STATUS, writes START and reads ERROR. It is in ``make bench``, in
CI beside ``reset_start``, and in the engine sign-off's white-box bench.

================================  ==============================================
RTL                               ``reset_request``
================================  ==============================================
Before (commit 13b9d95)           fails at 20 ns: the engine's width assertion
                                  (``engine_control.sv``, line 94) fires on the
                                  power-up settings that the START copied
After (commits b7e668f, c994beb)  BENCH PASS; the other eleven runs pass
================================  ==============================================

A cycle model of the clock and reset unit's flops (written for this study
and not kept in the repository) was run from 1,000,000 random power-up
states for each hold, with both resets low for 20 cycles of ``clk``, then
released together or ``core_rst_n`` 20 cycles first. It counts a start in
which the core could take a request before the register domain's reset had
acted on a ``reg_clk`` edge, and one in which a synchronizer output of 1
opened the AXI ports after the core's release while ``reg_rst_n`` was still
low.

=====================================  ==============  ==============================
Hold                                   Core takes a    Ports open during the
                                       stale request   register reset (core first)
=====================================  ==============  ==============================
Before                                 72              111
Output and reset register (c994beb)    0               12, one cycle each
All three chain flops (b7e668f)        0               0
=====================================  ==============  ==============================

In every state the last rising edge of ``axi_clk`` came at or before the
14th rising edge of ``clk`` (15 of the 1,000,000 gave none), and ``axi_clk``
rose again on the fourth rising edge of ``clk`` after the first release, as
before the mend. The model is not the RTL: it covers the unit's flops and
the clock gate's latch, not the register block or the bench's assertions.

Run R14
-------

R14 is ``make signoff`` from a clean checkout of commit c994beb with an
empty build folder. It laid out both levels from RTL to GDS and ran the
sign-off command whole at each level, with ``--record``, and then the
project's checks.

The engine's layout is K3's, byte for byte (GDS 50f615e8...). The top's
flow is unchanged, and the one term in the hold changed its synthesis by
125 cells (29,341 against R13's 29,216). The placer's draw then differed:
after global route R14 read -39.8 ps of setup with -740.6 ps TNS, against
R13's -72.4 ps and -214.2 ps, and the repair there added about 9,900
buffers (1,480 in R13). The routed top has 56,936 cells, 5.6% of them SLVT,
and +33.4 ps of setup in the flow (R13: 48,758 cells, 1.9%, +58.5 ps).

===============================  ===============  ===============
Figure                           K3 / R12 top     R14 top
===============================  ===============  ===============
Setup, SS (sign-off)             +80.7 ps         +50.5 ps
Hold, FF (sign-off)              +26.5 ps         +25.7 ps
Global route, edges over         242              275
Routed wire                      542,298 um       555,490 um
Own power                        26.33 mW         28.36 mW
IR drop, VDD / VSS               1.35% / 1.50%    1.35% / 1.499%
===============================  ===============  ===============

Both levels ended SIGNOFF PASS with ``--record``: the engine with 28 checks
and the same figures as K3's run, the top with 29. The top's ir check
reads::

    drop/VDD  1.3497 % (at most 1.5), 9.45 mV at u_engine0 (61.452, 262.845)
    drop/VSS  1.499 % (at most 1.5), 10.5 mV at u_engine0 (61.26, 262.845)

The top's crossings check, which failed in R13, passed (3 of 3 items). The
mutants and coverage of both levels are K3's: 28 of 30 and 18 of 20 in the
engine, 29 of 30 and 16 of 20 at the top, and 100% of lines at both levels.
Bench runs ``reset_request`` and ``reset_start`` also pass in the
four-state simulator (``make sim-reset_request sim-reset_start``).

All nine of the project's checks in ``make signoff`` passed, and the target
ended after 232 minutes::

    PASS func SS setup: WNS 50.5 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func FF hold: WNS 21.8 ps, TNS 0.0 ps, 0 failing endpoints, ...
    PASS func SS core_clk skew: 51.9 ps across the block (at most 120 ps)
    PASS func SS core_clk top offset: 7800 top registers at 438.1 to 454.1 ps, up to 12.7 ps ...
    PASS ir VDD: strip_engine 0.31% + ink_split 1.35% = 1.66% (at most 3%)
    PASS ir VSS: strip_engine 0.30% + ink_split 1.50% = 1.80% (at most 3%)
    PASS ir_spread VDD 0.617% (4.32 mV) <= 1.5%
    PASS ir_spread VSS 0.619% (4.33 mV) <= 1.5%
    make signoff: SIGNOFF PASS strip_engine
    make signoff: SIGNOFF PASS ink_split
    make signoff: project scripts all passed
    make signoff: the design is signed off (record run)

The four-state check held both resets low together for 16 cycles from
unknown state on the RTL and on R14's netlist, and every control output was
known after the release. ``runs/signoff.csv`` holds R14's figures.

``.ci/run`` passed at commit c994beb in a clean checkout with an empty build
folder and an empty home folder, in 35 min 34 s, beside R14; at b7e668f it
had passed in 41 min 56 s. The equivalence checker proved both levels'
routed netlists against the RTL there.

Not done
--------

- No release run at ``--release`` was made of R14, so it is not a release.
- The cycle model is not part of the repository and is not a check of the
  RTL. The bench runs force two power-up states, not every one.
- The top's IR rise with K3's engine was not traced.
- Only one draw of the top was laid out with the final mend. No attempt was
  made to bring back R13's smaller repair, since the layout signs off.
