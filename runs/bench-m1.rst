Bench coverage and mutants
==========================

This run measured the testbench's coverage and mutant score at both levels
and added the tests that the first mutant draw called for. The RTL is that of
9e1ac1d. Coverage and mutants both need every run of the bench to pass with
no mutant on, and ``workload`` still fails at 999.5 accepted transfers per
1000 cycles (see bench-w1). Both were therefore run on a copy of the tree
outside the repository in which the only change is the workload floor, set to
999 instead of 1000. The stimulus and every other check are the same, so the
figures below are those of the committed bench. The committed bench keeps the
floor at 1000.

Mutants on the word-level netlist
---------------------------------

The first mutant run stopped before drawing any mutant, because nine of the
eleven runs failed on the RTL as Yosys reads it, all with the same kind of
error::

    774.4 ns ERROR link 0: flag #39 of stream 8 arrived before write #37 of stream 8 had completed

Replacing one module at a time by its Yosys netlist isolated ``pob_fence``.
Yosys writes the merge of a write's tag into its link's field
(``merged[8*update_link +: 8] = update_tag``) as a part-select with a
negative base. Verilator reads that select as zero for links 1 to 3, so the
fence word loses the tag and a flag passes its data. A ten-line module with
the same statement gives the same result in Verilator and the right one in
Icarus, so the fault lies in the simulation of the netlist and not in the
design. For the runs below ``pob_fence`` was simulated as written
(``[[mutants.keep]]``), which left it out of the draw. The merge is now a loop
over the links with constant part-selects (commit 67311c1), and the keep has
been removed, so ``pob_fence`` is back in the draw. The mutant check has not
been run again since, because it stops while ``workload`` fails.

Coverage
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level and measure
     - Before (bench of 9e1ac1d)
     - After (bench of 5b5547f)
   * - ``pob_top`` lines
     - 96.3% (1318 of 1368)
     - 97.3% (1314 of 1351)
   * - ``pob_top`` branches
     - 95.2% (535 of 562)
     - 96.2% (531 of 552)
   * - ``pob_link`` lines
     - 99.6% (235 of 236)
     - 100% (235 of 235)
   * - ``pob_link`` branches
     - 98.1% (106 of 108)
     - 99.1% (106 of 107)

Both levels were above the specification's 90% from the start. The gain after
is mostly the exclusions of points that no input reaches: the default arm of
the FIFO reset state machine, and the fence and tracker parity paths, which
need a word with bad parity that the SRAM models never return. These points
are still open at ``pob_top``:

* The read table's handling of a read completion whose length differs from
  the read (``pob_read_table``, 16 branches). The specification matches a
  completion "by requester tag and length", which makes such a completion
  unmatched, while the RTL matches by tag alone and pads or cuts the response.
  No test was written until the specification settles which is meant.
* The tracker's capture of a queued lookup whose tag is written again
  (``pob_tracker``, 3 branches). It needs a completion lookup still queued
  when its tag comes round again, which no run arranges.
* Three waits of the abort sequence (``pob_link_state`` lines 143, 153 and
  181). Line 143 was reached by ``link_abort`` before and is not now. The
  read sweep added to that run moved the timing of the later abort of link 2,
  which is the likely cause. Lines 153 and 181 appear to need a busy tracker
  during the walk.
* The test clock multiplexer's ``scan_clk`` arm, which only ``shift`` uses.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``pob_top`` draw
     - Before
     - After
   * - all modules (bar 26 of 30)
     - 25 of 30, 1 proved equivalent
     - 30 of 30, 1 proved equivalent
   * - control logic (bar 14 of 20)
     - 18 of 20
     - 18 of 20

Each survivor of the first draw got a test, and each test is seen to fail on
its mutant in the second run:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant
     - Test
     - Failure with the mutant on
   * - 3, ``fence < retire`` with fence bit 3 inverted, link 1
     - ``wrap``: R three tags into the lap, the flag's stream on the youngest
       tags, link 0 completing first
     - ``flag #517 of stream 5 arrived before write #502 of stream 5 had
       completed``
   * - 8, ``read_entry_return`` stuck at 1, link 1
     - ``reads``: 64 reads with links 0, 2 and 3 loaded must go to link 1
     - ``read #13 of stream 328 not answered within 3000 ns``
   * - 12, ``octet_full_next[20]`` stuck at 1, link 1
     - ``wrap``: tag 163 held while the run before and after it completes
     - ``flag #1142 of stream 402 arrived before write #1134 of stream 402
       had completed``
   * - 22, mark of stream 269 set by every other stream
     - ``link_abort``: a read of every stream while the abort's marks stand
     - ``read #466 of stream 269 answered as poisoned, but its stream lost
       nothing``
   * - 26, bit 6 of the cycle counter's increment inverted
     - ``registers``: one write per idle link, LINK_LATENCY within 40 cycles
       above the time at the partner
     - ``LINK_LATENCY_0 = 02f00011 for a write that spent 121.5 cycles at
       the partner``

Two control mutants survive both draws, 101 (``~full`` stuck at 1 in the
write enable of link 1 lane 1's elastic buffer) and 107 (``write_lap !=
read_lap_seen`` stuck at 0 in the full flag of link 1 lane 0). The buffer
fills only when a lane's words arrive more than its depth ahead of the
others, which needs more lane skew than the buffer absorbs (8.1 ns at
``EB_DEPTH`` 10, against the 6 ns that the link partner keeps to) or a lane
that stops sending. The specification gives only alignment lost at the next
marker as the outcome at the ports, and a partner outside those bounds was
not tried.

The partition's own draw (``signoff run signoff/pob_link.toml --only
mutants``, bench of 5b5547f) catches 24 of 30 over
all modules, under the bar of 26, and passes the control bar. Its survivors
are in deskew (the hold timeout compare, one bad-control bit), the transmit
FIFO's read-half reset handshake (``leave`` stuck at 1, twice), a pointer
synchronizer stage, ``u_decode.enable`` stuck at 1, and the packer's data
accept (twice, control). ``u_decode.enable`` stuck at 1 lets completions
through while ``cfg_enable`` is low. A test that releases held completions
after the enable bit is cleared, then aborts and expects their streams to be
poisoned, should catch it. It was not written in this run.

The link choice check of ``reads`` was also run once against a copy of the
RTL whose release lane ignores the loads. The reads then went to link 0 and
the run failed.

Run time
--------

``signoff run signoff/pob_top.toml --only lock,design,bench -j 3`` reports
``rtl_simulation_s`` 26.7 s for the eleven runs of 5b5547f and 23.7 s for
those of the final commit, against the 40 s allowed. The machine was shared,
so the two figures differ by its load. ``workload`` fails as before and
every other run passes.

Not run
-------

Gate-level simulation, and the whole sign-off run, were not part of this
work. ERROR_STATUS bits 14 and 15 stay unexercised.
