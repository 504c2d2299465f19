Top's own logic cut from 67,480 to 45,677 cells
================================================

Run ``top-s2`` synthesized the top's own logic to 67,480 cells, about 62,300
of them logic cells (buffers and ties aside), against the size check's ceiling
of 36,000 (1.5 times the specification's 24,000) and the goal of 33,000 set for
this work. Run ``top-s3`` (``make top-synth`` on the commit that records it,
flat) gives 45,677 cells, and ``signoff run signoff/pob_top.toml --only
size`` counts 40,378 logic cells::

    fail cells: 40378 cells (at most 36000), buffers and ties aside; 24000 planned
    figures: synth_cells=45677

The ceiling is still missed by 4,378 cells and the goal by 7,378.

Changes
-------

Flip-flops fell from 10,971 to 7,278. In order of gain:

* The issue bus is driven from the stage 3 registers of both lanes straight to
  the ``iss`` ports, and each slice only selects its share. The stage 4 bus
  registers and the four issue port registers (2,048 flip-flops) are gone. A
  row now reaches its partition a cycle before its tag is published, and the
  release path shortens from 7 to 5 cycles (``make order``).
* The scan engine selects the octet at R once for the retire step and both
  fence tests, and the fence tests share a search for the first incomplete tag
  Z, so each test is three 8-bit compares. The octet-full flags are taken
  from the bitmap register. Completions and the abort walk share one bitmap
  read, and the walk waits a cycle when a completion arrives.
* Read beats go from ``rdc`` straight into the merge, without the 269-bit
  stage per link. A slice asks for a grant whenever a beat waits, and
  ``rdc_ready`` follows the grant. The response port keeps one register, which
  takes a beat only while empty, instead of a register and a skid entry, so
  the port carries one beat every two cycles.
* Registers that load on an enable sit behind clock gates instead of a
  feedback multiplexer: the tracker queue entries and write stage, the
  released-flag and outstanding-read entries, the fence buffers, the hold
  queue's copy of a pushed entry and the register block's holding registers.
  The slices' status words are read through a multiplexer, without a
  register.
* Pure pipeline registers of the splitter and the release lane store their
  data inverted in every other stage, and the response port register stores
  it inverted, so that the QN-only flip-flops pass data without inverters.
* The synthesis runs flat (``flow/pob_top/config.mk``). On the RTL before the
  response port and octet-full changes it gave 43,744 logic cells against
  46,334 kept hierarchical.

Per unit
--------

Cells per unit from hierarchical runs of the same settings (``top-s2`` RTL
and the RTL of ``top-s3``), logic cells only, the unit's own cells plus those
of its submodules:

=============================================  ===============  ===============
unit                                           ``top-s2``       ``top-s3``
                                               cells, flops     cells, flops
=============================================  ===============  ===============
scan engines, 4                                21,300  1,424    13,736  1,296
slices (issue port, read table, state), 4      12,723  3,528     6,296    768
write trackers, 4                               9,300  1,664     7,288  1,512
splitter, stages 1 to 4 and link choice         4,486  1,811     3,579  1,503
poison marks                                    2,940    523     2,940    523
hold queue                                      2,559    431     2,301    431
response merge and port register                2,279    553     1,216    285
link counters                                   1,431    136     1,715    188
fence table                                     1,414    147     1,250    147
release lane                                    1,264    368     1,024    262
released-flag table                             1,197    164       920    164
register block                                    953    188       838    188
ordering core and top glue                        422     16       422     16
total, hierarchical                            62,268 10,953    43,525  7,283
total, flat (``top-s3``)                                         40,378  7,278
=============================================  ===============  ===============

The ``top-s2`` column comes from the statistics of that run. The ``top-s3``
column comes from ``make top-synth BUILD=build/units SYNTH_HIERARCHICAL=1``
with the partition views copied into that build folder. The link counters
grew by the registered cost of the link choice (run ``bench-w2``).

Experiments not taken
---------------------

All on the RTL of commit 9e1ac1d, hierarchical, in build folders of this run:

====================================  =========  ==========================
setting                               cells      note
====================================  =========  ==========================
as committed (``top-s2``)             67,364     62,268 logic
``ABC_AREA=1``                        77,904     worse
``SYNTH_ARGS`` without ``-noabc``     67,668     no gain
``ABC_CLOCK_PERIOD_IN_PS=5000``       same       scan engine alone
marks stored inverted in the poison   same       poison unit alone
====================================  =========  ==========================

Not done
--------

The tracker's lookup queue stays at 16 entries. Eight would save about 1,400
cells, but the proof of the bound needs the link to refuse tracker writes
while its queue holds four lookups, and the top-shell test drives the queue
to 9 entries through a stand-in that knows no such rule. The poison marks keep
two 512-way reads, one for the head's stream and one to count new marks. The
hold queue keeps its copy of a pushed entry.

The placed timing of this netlist is in ``top-p5``.
