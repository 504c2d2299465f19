Top size, third attempt: synthesis settings
============================================

With the RTL frozen, run ``top-s5`` tried to bring the top's own logic under
the size ceiling of 36,000 logic cells by synthesis settings alone. Each
variant is a flat synthesis of the frozen RTL (``make top-synth`` with the
settings on the command line and a build folder of its own, two threads),
counted by sign-off's own size check (``signoff run signoff/pob_top.toml
--only size``), which leaves out buffers, ties and the macros and counts
inverters. The netlist of ``top-r7`` gives today's figure::

    fail cells: 37908 cells (at most 36000), buffers and ties aside; 24000 planned
    figures: synth_cells=42956 logic_cells=37908 registers=6781

The flow's synthesis always ends in an ABC mapping run, with its speed script
while ``ABC_AREA = 0``. The project's ``SYNTH_ARGS = -noabc`` only leaves out
the generic ABC pass inside Yosys's ``synth``, so the levers are the generic
pass and the mapping script.

Variants
--------

=========  ================================  ===========  =======  ==========  ===============  ============
variant    settings                          logic cells  flops    inverters   cell area (um2)  setup (SS)
=========  ================================  ===========  =======  ==========  ===============  ============
today      ``SYNTH_ARGS=-noabc ABC_AREA=0``  37,908       6,781    3,318       5,527.9          +257.3 ps
V1         ``SYNTH_ARGS=-noabc ABC_AREA=1``  40,856       6,781    5,544       5,555.4          +265.2 ps
V2         ``SYNTH_ARGS= ABC_AREA=1``        39,178       6,781    5,673       5,390.7          +273.6 ps
V3         ``SYNTH_ARGS= ABC_AREA=0``        37,455       6,781    3,363       5,477.1          +221.5 ps
=========  ================================  ===========  =======  ==========  ===============  ============

Setup is OpenSTA on the synthesized netlist at SS with the functional SDC,
ideal clocks and no wire parasitics, so it only compares the variants. Area
counts standard cells only. Every variant keeps the two test clock
multiplexers as modules by name.

The area script trades gates for inverters: V2 has 1,085 fewer gates than
today's netlist and 2,355 more inverters, which the size check counts. The
generic ABC pass saves about 450 cells with the speed script (V3), and its
worst path, the scan engine's ``next_passed``, reads 36 ps worse at synthesis
on a path that the placed top already misses.

Result
------

No setting reaches the ceiling. The best, V3, is 1,455 cells over it, and was
not adopted, since 1.2% of the count does not pay for the slower retire path
and a new layout. This is the third attempt after the two RTL changes of
``top-s4``, so the size miss stays in signoff/pending with its best figure.
No placement, equivalence or gate-level run was made on these netlists.
