Trial synthesis and first placement
===================================

Run R1, on 2026-12-25, synthesized both levels at full size from the first
complete RTL (the tree that became commit 20468c7, less the last reset fix)
and placed them on their designed floorplans. Synthesis ran at the slow
corner with the LVT, RVT and SLVT cells, keeping every register.

=============  ==========  ========  =====  ==========  ===========  ==========
Level          Planned     Cells     Flops  Cell area   Placed WNS   SLVT share
=============  ==========  ========  =====  ==========  ===========  ==========
strip_engine   38,000      23,983    4,355  3,394 um2   +30.4 ps     8.5%
ink_split      28,000      29,127    8,397  4,314 um2   +8.2 ps      2.6%
=============  ==========  ========  =====  ==========  ===========  ==========

The engine came out 37% under its estimate. The prepare stage of the
allocator registers ``a + E`` once for each ink and forms the 30 prepared
terms in the following stage, which saves about 1,500 flops against the plan's
count. The top is 4% over its estimate, mostly the 32-entry output buffer
(about 12,000 cells). The whole block is about 221,000 synthesized cells,
counting each engine once for each copy.

Both counts lie well under the size ceilings (76,000 and 56,000) and under
the sign-off command's reach of about 110,000 cells a level on this machine,
so ``LANES`` stays at 4, as planned. Four lanes carry a four-row beat at one
pixel per lane and cycle, which the workload run confirms (1.0).

The engine's outline follows from its synthesized area at 62% utilization:
a core of 112.86 x 148.77 um, against the plan's estimate of 125 x 165 um.
The top shrinks with it to 506.4 x 344.5 um (1.47:1), with channels of
11.99 um and a spine of 32.13 um. Memory channels in the engine are 9.09 um
wide, against a least width of 6.48 um for five hold buffers a memory input.

Placed timing at SS, with scan flops, OCV and uncertainty in, was met at both
levels (the goal was a WNS no worse than -48 ps). Across the runs of that day
the top's placed WNS moved between -82 ps and +14 ps as the RTL changed.
Its worst path then was ``drop_ready`` into the output buffer's registers.
In the later run R2 the top's placed WNS read -108 ps, on a path from
``scan_in[4]`` through seven repeaters to a scan input across the die. The
chains are stitched by location after a first placement, and this port path
was closed by the clock tree stage (+13.5 ps after it). It was not looked into
further at placement.
