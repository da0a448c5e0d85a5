Release 1.1
===========

Release 1.1 of ``ink_split`` is the routed block of run R11, built by ``make
signoff SIGNOFF_RUN=release`` from a clean checkout of commit 3b8dc9f with an
empty build folder, which ran the sign-off command at both levels with
``--release``, followed by ``make handoff`` in the same checkout at
the same commit.
The RTL is that of commit 976645d, and R11's layout is byte for byte that of
release 1.0 (runs R8 and R9). Commits up to 7ade102 add flow settings whose
defaults are R11's, documents and run records (``runs/release-1.1.rst``),
and the default build at each of them gives R11's GDS at both levels.

Release 1.1 has a fault at power-up, mended at commit c994beb (the run
record Power-up with both resets low). With both resets low from power-up,
the divider can stop ``axi_clk`` before the register domain's reset has
reached its synchronizer. The core domain then takes a START request left
from power-up as soon as its reset ends, starts a page with the power-up
settings, and refuses every later START and curve access until a core
reset. In a cycle model of the clock and reset unit, 72 of 1,000,000 random
power-up states led there.

The design at the last commit is run R14: the top with that mend, on the
engine of run K3, signed off by ``make signoff`` from a clean checkout of
commit c994beb (the README's table). R14 was signed off with ``--record``,
not at ``--release``, so it is not a release. K3's engine came from the
work towards a release 1.2 (the run records Lanes and memory channels and
Engine margin). Its own release run R12 ended SIGNOFF PASS at
``--release`` at both levels, but the top's IR drop rose to 1.35% on VDD and
1.50% on VSS against R11's 1.34% and 1.38%, so no release 1.2 was made from
it. The default build no longer gives R11's GDS, and release 1.1 builds from
a checkout of commit 3b8dc9f.

Run R14
-------

=================  ==============  ================================================================
Level              Verdict (R14)   Checks
=================  ==============  ================================================================
``strip_engine``   SIGNOFF PASS    28 passed with ``--record``
``ink_split``      SIGNOFF PASS    29 passed with ``--record``, ``ir`` and ``levels`` among them
=================  ==============  ================================================================

All nine of the project's checks in ``make signoff`` passed in R14, and the
target ended with "the design is signed off (record run)". ``make handoff``
then built the hand-off views in the same checkout and read them back: each
of the 796 signal pins lies over a GDS pin shape of its name, and the GDS
streamed a second time has the same digest, b72c6880... (the integration
notes). ``.ci/run`` passed at commit c994beb with an empty build folder
and an empty home folder (35 min 34 s). Figures that differ from release
1.1:

==============================  ==================  ==================
Figure                          Release 1.1 (R11)   R14
==============================  ==================  ==================
Engine setup, SS                +44.7 ps            +51.8 ps
Engine hold, FF                 +18.6 ps            +21.8 ps
Engine die                      17,360 um2          17,233 um2
Engine power                    46.51 mW            46.25 mW
Engine IR drop, VDD / VSS       0.52% / 0.49%       0.31% / 0.30%
Top setup, SS                   +57.0 ps            +50.5 ps
Top hold, FF                    +24.4 ps            +25.7 ps
Top die                         174,469 um2         173,329 um2
Top's own power                 25.76 mW            28.36 mW
Block power                     397.85 mW           398.36 mW
Top IR drop, VDD / VSS          1.34% / 1.38%       1.35% / 1.499%
Top SLVT share                  1.8%                5.6%
==============================  ==================  ==================

Known weaknesses of R14, beside release 1.1's below that still apply:

- The top's IR drop on VSS is 1.499% against its 1.5% share (README,
  section Status). The rise from release 1.1 came with K3's engine and was
  not traced to its cause.
- The top's layout of this draw needed about 10,000 repair buffers at
  global route (56,936 cells against 48,758 in R13's draw of the same flow),
  which raises its SLVT share and its own power. Its global route has 275
  gcell edges over the adjusted capacity (201 in release 1.1).
- With the divider stopped at power-up, a synchronizer first stage that
  powers up high can open the AXI ports for one ``axi_clk`` cycle after the
  restart while ``reg_rst_n`` is still low. The interface document allows
  it, since it falls within the first three ``axi_clk`` edges since
  power-up (the run record Power-up with both resets low).

What changed from release 1.0
-----------------------------

- Power. Revision 1 of the specification (section Revision 1: the power
  behind the IR drop) takes power over the workload's window in which every
  engine is busy, and counts each memory at its estimate in all; the locked
  limits carry both. An engine now draws 46.51 mW (63.56 mW in release 1.0),
  of it 27.69 mW in its memories (47.86 mW), and the block 397.85 mW
  (532.5 mW).
- IR drop. With that power the top's sign-off ir check passes at 1.34%
  on VDD and 1.38% on VSS at ``u_engine4``'s node (1.82% and 1.88% in release
  1.0), so the ``ink_split:ir`` row is gone and ``signoff/pending`` with it.
  The engine stays at 0.52% and 0.49%, the IR sum over both levels is 1.86%
  and 1.87%, and the check with the engines flattened into the top reads
  0.696% and 0.666%. The grid, the abstract and the feed points did not
  change.
- Hand-off. The GDS is written with a fixed time in its library and
  structure records (``GDS_TIME``), and each SPEF's ``*DATE`` with the same,
  so the hand-off's files and ``MANIFEST`` follow the layout alone;
  ``make handoff`` streams the GDS a second time and needs one digest. The
  integration notes give the cause of the reset inputs' difference between
  the Liberty abstracts and the routed block.
- ``runs/signoff.csv`` holds the new power figures; every other recorded
  figure is as in release 1.0.

Contents
--------

=============================  ==============================================================
Part                           Where
=============================  ==============================================================
RTL of both levels             ``rtl/``, with the reference model in ``model/``
Testbenches                    ``tb/``, runs in ``tests/bench.mk``
Constraints by mode            ``constraints/ink_split/``, ``constraints/strip_engine/``
Flow, both levels              ``flow/``, settings in ``flow/LEVEL.mk``
Sign-off configuration         ``signoff/``, with the locked limits
Project checks                 ``checks/``, bad inputs in ``tests/cases/``
Hand-off views                 built by ``make handoff`` into ``build/handoff/``, listed in
                               the integration notes
Documents                      the specification, the interface document, the design review,
                               the integration notes and this page
Run records                    ``runs/``, with ``runs/signoff.csv`` recorded by R14; release
                               1.1's figures are in it at commit 3b8dc9f
=============================  ==============================================================

No netlist, routed database, GDS, SPEF or log is committed. The hand-off
files are rebuilt from the committed files, and ``build/handoff/MANIFEST``
gives the size and SHA-256 of each.

Verdicts
--------

=================  ==============  ================================================================
Level              Verdict (R11)   Checks
=================  ==============  ================================================================
``strip_engine``   SIGNOFF PASS    29 passed at ``--release``, ``record`` among them
``ink_split``      SIGNOFF PASS    30 passed at ``--release``, ``record``, ``ir`` and ``levels``
                                   among them
=================  ==============  ================================================================

All nine of the project's checks in ``make signoff`` passed in R11, and the
target ended with "the design is signed off (release run)" and exit code 0.
``.ci/run`` passed at commit 3b8dc9f with an empty build folder and an empty
home folder.

Known weaknesses
----------------

- Mutant survivors: five at the top and six in the engine (the run record
  Bench, coverage and mutants). Six of them have a bench assertion that
  fires on a mutated copy, which the sign-off command's mutants check cannot
  see. Survivor 0 of the top changes no reachable state.
- Equivalence: the top is proved with ``golden_x: dont_care``. The output
  buffer's read at entry 31 rests on a bench assertion, not a proof, and the
  top's scan flops are compared only after they are rewritten as plain
  flops, for a reason not known (``tools/README.rst``).
- Estimates: the memories have typical-only timing views with a 10% derate
  and typical-only power, brought to the specification's estimate by the
  limits; the IR figures assume the chip's M8 feed of 20 um a rail.
- The top's IR margin is thin: 1.38% on VSS against 1.5%. At
  ``u_engine4``'s node the drop is nearly proportional to the engines'
  power, and VSS would reach 1.5% at about 50.6 mW an engine, 9% above
  R11's 46.51 mW (integration notes, section Supply).
- Liberty abstracts: the bus inputs' hold at FF reads 5.6 ps in the
  abstract against 41.7 ps routed. The resets' setup arcs count from the
  clock pin, so they are not the block's unclocked bound; the integration
  notes give the routed figures to time the resets by.
- The hand-off abstracts are written on OpenROAD's extraction, as sign-off
  extracts, and the engine's views that the top's flow reads on the
  router's, which read about 11% more capacitance on the top.
- The engine's lanes are not placed in columns as the specification's
  floorplan describes. The placer interleaves them, and timing and routing
  closed that way; lanes fenced in columns lengthened the wire and broke
  setup at global route (the run record Lanes and memory channels).
- The engine's global route has 296 gcell edges over the adjusted capacity,
  all with free tracks: 177 in the strip above the memory columns and most
  of the rest at the mouths of the first two channels. Detailed routing
  clears them, but an ECO there has little room.
- Release 1.1's flow read output port paths 16 to 31 ps worse than
  sign-off, and input paths by the difference between the reference
  registers that the router and sign-off pick (a few ps on R11). An earlier
  note here that the router times input ports from the clock's edge at zero
  was wrong: that reading came from a report script that read the
  constraints before the clock-tree flag (the run record Engine margin,
  section Port timing). Release 1.1's worst input path has +92.7 ps in
  sign-off.
- The decks were run on 357 of the top's 1,785 windows and 39 of the
  engine's 192, as the sign-off command draws them. Two further draws at
  each level on R11's layout found nothing either, and with R11's they
  cover 684 and 74 windows (the run record Release run R11, section
  Further draws of the deck).

Release 1.0
-----------

Release 1.0 was the same routed block, built as run R9 by ``make signoff``
from a clean checkout of commit 7ebd2fb, with ``make handoff`` at commit
2b617eb (``runs/release.rst``). Its figures rested on the limits before
Revision 1: power over the whole workload run, and each memory at its view's
power plus the whole estimate.

=================  ==============  ================================================================
Level              Verdict (R9)    Checks
=================  ==============  ================================================================
``strip_engine``   SIGNOFF PASS    every check passed; also PASS at ``--release``
``ink_split``      SIGNOFF OPEN    every check passed but ir, pending as a tool item
=================  ==============  ================================================================

==============================  ===================  ===================
Figure (R9)                     strip_engine         ink_split
==============================  ===================  ===================
Power, whole workload run       63.56 mW             24.0 mW own, 532.5 mW
Static IR drop, sign-off        0.52% VDD, 0.49%     1.82% VDD, 1.88% VSS
                                VSS
Static IR drop, engines spread  n/a                  0.784% VDD, 0.748% VSS
IR drop, both levels            2.34% VDD, 2.37%     (sum)
                                VSS
==============================  ===================  ===================

Its top ended SIGNOFF OPEN on ir, held as a ``tool:`` row: the sign-off
command's solver draws each engine's current at the centres of its
abstract's pin rectangles (the run record Top IR drop with the engines), and
the project's flattened check stood in. Timing, area and the other figures
were those of release 1.1. The hand-off GDS of release 1.0 (SHA-256
f175cd56...) carried its write time, so a rebuild gave another digest.
