Top's own logic cut from 40,679 to 37,834 logic cells
=====================================================

On the RTL of 7053009, flat synthesis of the top (``make top-synth``) gives
40,679 logic cells, counted as the size check counts them (all synthesized
cells but buffers and ties, inverters included). This is 301 more than the
40,378 of run ``top-s3``, whose RTL came before the merge of the link choice
that weighs transmit rows (1f05678). The ceiling
is 36,000. Run ``top-s4`` is the second attempt. It synthesizes the top to
37,834 logic cells, so the ceiling is still missed, by 1,834 cells::

    fail cells: 40679 cells (at most 36000), buffers and ties aside; 24000 planned   (7053009)
    fail cells: 37834 cells (at most 36000), buffers and ties aside; 24000 planned   (top-s4)

Changes
-------

Three commits, each measured by a flat synthesis of the whole top:

========  =====================================================  ============  =======
commit    change                                                 logic cells   gain
========  =====================================================  ============  =======
7053009   start                                                  40,679
dd371f3   register the order of each pair of link costs          40,384        -295
9807f18   tracker lookup queue of 8, with a busy refusal         38,178        -2,206
3174cfe   tag at I found from the distance I - R                 37,834        -344
========  =====================================================  ============  =======

The allocator registered four 13-bit costs, and both link choices compared
them in pairs. It now compares the costs before the register and keeps only
the six pair results, a cycle behind the counters as before, so the choices
see the same order in the same cycle.

Each tracker held up to 16 completions waiting for its single-port SRAM. The
queue is now 8 entries deep. A tracker is busy while four or more lookups
wait, and the allocator's free-tag flag is then low, so neither lane takes a
tag on that link. A tag taken in stage 2 before the refusal arrives still
writes the tracker three cycles later, so the queue can grow by four after it
reaches four. ``make tracker-bound`` proves with ``abc pdr`` that the queue
never holds more than 8 lookups, on the tracker with a model of the allocator
in which a tag is taken only while the registered flag allows it and reaches
the tracker two cycles later. Its second task delays the refusal by one cycle
and finds the overflow in 13 steps, so the bound is tight. The refusal only
acts while four lookups wait on one link. The workload run still accepts 1000
transfers per 1000 cycles and the release latency is still 5 cycles.

The retire step clamped the run at I by comparing each of R to R + 7 with I.
It now takes the distance I - R once and decodes it. This is the only change
inside the scan engine. The path from R through the search for the first
incomplete tag to ``next_passed`` is not touched.

Per unit
--------

Hierarchical runs of the same settings (``make top-synth
SYNTH_HIERARCHICAL=1`` with a build folder of its own), logic cells and
flip-flops of each unit with its submodules:

=============================================  ===============  ===============
unit                                           7053009          ``top-s4``
                                               cells, flops     cells, flops
=============================================  ===============  ===============
scan engines, 4                                13,828  1,296    13,308  1,296
slices (issue port, read table, state), 4       6,296    768     6,308    768
write trackers, 4                               7,284  1,512     5,111  1,056
splitter, stages 1 to 4 and link choice         3,579  1,503     3,339  1,503
poison marks                                    2,940    523     2,940    523
hold queue                                      2,299    431     2,299    431
link counters                                   1,715    188     1,771    142
fence table                                     1,244    144     1,244    144
response merge and port register                1,216    285     1,216    285
release lane                                    1,024    262       804    262
released-flag table                               920    164       920    164
register block                                    838    188       838    188
ordering core and top glue                        525     34       525     34
total, hierarchical                            43,708  7,298    40,623  6,796
total, flat                                    40,679  7,275    37,834  6,773
=============================================  ===============  ===============

The link counters gained the cost compares that the two link choices (in
the splitter and the release lane) lost. The flat count is 2,845 lower, and
the hierarchical one 3,085.

Timing of the synthesized netlist
---------------------------------

The flow's placement was not run on this RTL. As a first look, OpenSTA timed
the flat netlists of each step at SS without wires or clock tree, against the
top's SDC. The arrival of the worst endpoint of each kind, in ps:

==================================  =======  =======  =======
endpoint                            7053009  9807f18  top-s4
==================================  =======  =======  =======
``next_passed`` (search for Z)      920.5    843.0    898.6
``retire_ptr`` (retire loop)        854.4    729.2    768.3
``octet_select``                    814.5    724.3    846.2
tracker ``latency_last``            966.7    < 819    864.2
==================================  =======  =======  =======

The same logic comes out up to 80 ps apart in two runs of the mapper, so
these figures only show that no path became the worst one. In the final
netlist the retire loop stays 50 ps below the search for Z. The decode of
I - R is deeper than the eight compares it replaces (31 against 22 generic
gates in ``make scan-depth``), so the placed timing of the retire loop must
be checked in the next placement. If it fails there, commit 3174cfe can be
reverted alone.

Tried and not taken
-------------------

Each of these was synthesized as a unit alone, with the top's synthesis
settings and a 1,176 ps clock (``pob_scan`` starts at 3,364 logic cells and ``pob_poison`` at 2,940):

=================================================  =========  ===================
variant                                            cells      note
=================================================  =========  ===================
bitmap update with set and clear kept apart        3,721      worse
bitmap stored inverted                             3,405      worse
duplicate check by one-hot octet select            3,332      -32, not worth it
prefix OR of the octet search as a Sklansky tree   3,442      worse
tag at I by a split 3-bit and 5-bit compare        3,275      less than taken
completion window check by distance                3,217      worse than taken
fence outside test by distance                     3,354      worse than taken
poison marks gated per group of eight              3,001      worse
new-mark test by decoded AND-OR                    3,009      worse
=================================================  =========  ===================

Removing parts of ``pob_scan`` in turn shows where its cells go: the
duplicate-completion read of the bitmap takes 357, the search for the first
incomplete tag 737 and the retire step with its two-octet window about 970.
The rest is the bitmap with its set and clear (about 3 cells a bit, reset
included) and the fence tests. In ``pob_poison`` each of the two 512-way
reads takes about 865 cells. No cheaper form of these was found that keeps
the function, so the remaining 1,834 cells need a change of the structure,
such as a retire step that cannot cross an octet or a count of poisoned
streams that is not exact in every cycle, and both would change what
software sees in a register.

The hold queue keeps its copy of a pushed entry. Without it, a pop in the
cycle after a push to the third place would wait for the repeated read, and
that entry's release could take a cycle longer.

Checks
------

On 3174cfe, each with ``BUILD=`` a folder outside the checkout:

===================================  ===============================================
check                                result
===================================  ===============================================
``make bench``                       11 of 11 runs pass, 1000.0 accepted beats per
                                     1000 cycles in ``workload``
``make order``                       ORDER PASS
``make check-release-latency``       5 cycles for one tag and for a run of 254
``make scan-unit``                   scan and hold-queue tests pass, bound proved,
                                     late refusal fails as it must
``make check-four-state``            both levels pass
``signoff ... --only size``          37,834 logic cells, open
===================================  ===============================================

``make top-shell`` passes with the step for tag reuse that 5d8d04f adds (see
Open). The sign-off run of the lock, design, bench, coverage and mutant checks
gave (``signoff run signoff/pob_top.toml --only
lock,design,bench,coverage,mutants -j 2``, on 3174cfe with this record's
edits to documents and ``signoff/pending`` not yet committed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        36 of 36 items passed, 357 s
    PASS  coverage     9 of 9 items passed, 363 s
    PASS  mutants      2 of 2 items passed, 1250 s
            note: survivor 99 (control): rtl/top/pob_regs.sv:336: 'step == 2'd2' stuck at 1, in the logic of u_regs.u_read_gate.enable
            note: survivor 103 (control): rtl/link/pob_link_lane.sv:133: '~full' stuck at 1, in the logic of u_link1.g_lane[1].u_lane.write_enable
    SIGNOFF PARTIAL pob_top (not signed off): 5 passed; not run: gatesim, size, ...

Coverage is 97.2% of lines (1321 of 1359) and 95.8% of branches (530 of
553), and the mutants score 30 of 30 and 18 of 20 in control logic. The
bench does not reach the three branches of the tracker that capture a reused
tag (``pob_tracker.sv`` lines 142, 179 and 251 in the coverage list), as on
the RTL before this work.

Open
----

The busy refusal is a new rule of the link choice, and it has not been
through a design review.

The top-shell queue test now peaks at 6 lookups and sees no tag reuse while
a lookup waits (11 and 8 before), because its stand-in refuses tags as the
ordering core does. A new top-shell step keeps link 0 at its tag limit and
completes the oldest tag in every cycle, so that each freed tag is taken again
at once. It sees 2 tags reused while their lookups wait and checks the
completion count, load and latency after them. The bench still does not reach
this case.

The retire loop's placed timing is not known (see above).
