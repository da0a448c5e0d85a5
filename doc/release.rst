Release 1.0
===========

Release 1.0 of ``ink_split`` is the routed block of run R9, built by ``make
signoff`` from a clean checkout of commit 7ebd2fb with an empty build
folder, followed by ``make handoff`` in the same checkout once it was
brought to commit 2b617eb. That commit only lets the hand-off's timing rules
make their output folder. Later commits change only documents and run
records (``runs/release.rst``). The RTL is that of commit 976645d, and R9's
layout is byte for byte that of the earlier run R8.

Contents
--------

=============================  ==============================================================
Part                           Where
=============================  ==============================================================
RTL of both levels             ``rtl/``, with the reference model in ``model/``
Testbenches                    ``tb/``, runs in ``tests/bench.mk``
Constraints by mode            ``constraints/ink_split/``, ``constraints/strip_engine/``
Flow, both levels              ``flow/``, settings in ``flow/LEVEL.mk``
Sign-off configuration         ``signoff/``, with the locked limits and ``pending``
Project checks                 ``checks/``, bad inputs in ``tests/cases/``
Hand-off views                 built by ``make handoff`` into ``build/handoff/``, listed in
                               the integration notes
Documents                      the specification, the interface document, the design review,
                               the integration notes and this page
Run records                    ``runs/``, with ``runs/signoff.csv`` recorded from R9
=============================  ==============================================================

No netlist, routed database, GDS, SPEF or log is committed. The hand-off
files are rebuilt from the committed files, and ``build/handoff/MANIFEST``
gives the size and SHA-256 of each.

Verdicts
--------

=================  ==============  ================================================================
Level              Verdict (R9)    Checks
=================  ==============  ================================================================
``strip_engine``   SIGNOFF PASS    every check passed or had nothing to judge
``ink_split``      SIGNOFF OPEN    every check passed but ir, which is pending as a tool item
=================  ==============  ================================================================

The project's checks in ``make signoff`` all passed in R9. The design is not
signed off, because the top's verdict is OPEN, and ``make signoff`` ended
with "NOT signed off, open: ink_split". ``.ci/run`` passed at commit 7ebd2fb
with the locked outline goals.
``signoff run --release`` was run on the engine only, since the top has an
open item.

Open and pending items
----------------------

=================  ===========================================================================
Item               Figure and reason
=================  ===========================================================================
``ink_split:ir``   1.82% on VDD and 1.88% on VSS at an engine's node, against the top's 1.5%.
                   The sign-off command's solver draws each engine's current at the centres
                   of its abstract's pin rectangles, three rows of each M5 strap, where the
                   engine draws over its whole area. With each engine's cells and grid
                   flattened into the top, the project's check reads 0.784% and 0.748%, and
                   OpenROAD's solver 0.763% and 0.727%. The row starts with ``tool:``, and
                   the run record Top IR drop with the engines gives the evidence.
=================  ===========================================================================

Known weaknesses
----------------

- Mutant survivors: five at the top and six in the engine (the run record
  Bench, coverage and mutants). Six of them now have a bench assertion that
  fires on a mutated copy, which the sign-off command's mutants check cannot
  see. Survivor 0 of the top changes no reachable state.
- Equivalence: the top is proved with ``golden_x: dont_care``. The output
  buffer's read at entry 31 rests on a bench assertion, not a proof, and the
  top's scan flops are compared only after they are rewritten as plain
  flops, for a reason not known (``tools/README.rst``).
- Estimates: the memories have typical-only timing views with a 10% derate,
  their power is estimated (3 mW a curve memory, 5 mW an error-line memory),
  and the IR figures assume the chip's M8 feed of 20 um a rail.
- Liberty abstracts: the two reset inputs read 217 to 386 ps more slack in
  the abstracts than in the routed block, and the bus inputs' hold at FF
  reads 5.6 ps against 41.7 ps. The integration notes give the routed
  figures to use.
- The hand-off abstracts are written on OpenROAD's extraction, as sign-off
  extracts, and the engine's views that the top's flow reads on the
  router's, which read about 11% more capacitance on the top.
- The engine's lanes are not placed in columns as the specification's
  floorplan describes. The placer interleaves them, and timing and routing
  closed that way.
- The top's deck was run on 357 of its 1,785 windows and the engine's on 39
  of 192, as the sign-off command draws them.
