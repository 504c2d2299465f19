Eighth sign-off run, of the mended release decision
===================================================

``release-8`` lays out the RTL of commit 74490b0, whose release decision no
longer lets one-beat writes of other streams keep a held flag or read waiting,
and signs it off with the release bars. It was run as the steps of
``make signoff`` (the step targets under ``build/release/steps``) in one build
folder, not as one ``make signoff``, so that the partition could be built
while the RTL was being mended:

* ``build-link`` ran at 14 threads from a fresh clone of 8eefbcd, started at
  23:38:03. Commit 74490b0 and every later commit of this run leave the
  partition's inputs (``rtl/common``, ``rtl/link``, the partition's
  constraints, configuration and flow scripts) unchanged, which
  ``git diff 8eefbcd -- rtl/common rtl/link constraints flow`` shows.
* The checkout then moved to c2676aa (74490b0 with the records), and
  ``build-top`` and ``signoff-link`` ran side by side from 01:18:10.
* The top's flow ended at -21.1 ps. The timing ECO stage of commit df2df9e
  ran on that build with the same commands as its make target, and the
  final stage was run again on its result.
* The checkout moved to df2df9e, which adds the bench part
  ``held_behind_writes`` (commit 19bf855) and the timing ECO stage, and
  ``signoff-top`` and the project's checks ran from 03:55:57.

Steps
-----

============================  ========  ===========  ==========================
step                          result    time         checkout
============================  ========  ===========  ==========================
build-link, 14 threads        PASS          2,936 s  8eefbcd
signoff-link, 3 jobs          PASS          1,873 s  c2676aa
build-top, 12 threads         PASS          5,096 s  c2676aa
timing ECO and final          done            247 s  df2df9e's stage, by hand
checks-floorplan              PASS            218 s  df2df9e
checks-sim                    PASS          1,284 s  df2df9e
checks-sta                    PASS          1,774 s  df2df9e
signoff-top, 11 jobs          not seen  over 55 min  df2df9e
checks-ir                     not run            --  df2df9e
============================  ========  ===========  ==========================

The partition
-------------

The partition's RTL and scripts are those of ``release-7``, and its build on
this machine came out close to it but not the same: setup +16.7 ps and hold
+4.5 ps in the flow's final timing, 29,801 cells at 59.3% (``release-7``:
+16.9 ps, +4.2 ps, 29,797 cells). Its sign-off with the release bars (``so-link-17``) gives SIGNOFF PASS with 28
checks: setup +13.7 ps (``func`` at SS), hold +4.5 ps (``shift`` at FF),
clock-pin slew at most 39.9 ps, IR drop 0.23%, 5.41 mW, 100% of lines and
98.2% of branches, mutants 86.7% and 95% in control logic, and its recorded
figures within 2% (18 of 18). It ran the bench of c2676aa, which has no
``held_behind_writes`` part.

The top
-------

The top was built at 12 threads in 5,096 s, on a machine with nothing else
running beside the partition's sign-off. Its stages took (s)::

    global_place 923   place 83   cts 211   global_route 527
    detail_route 769   route_hold 690   setup_eco 785
    close_eco 527      timing_eco 63      final 184

===============================  ==================  ==================
setup (/ hold) in the flow        ``release-7``       ``release-8``
===============================  ==================  ==================
global route, after balance       -26.5 / -9.0 ps     -114.3 / -10.2 ps
routed, extracted                 -29.8 / -21.9 ps    -89.8 / -67.2 ps
setup ECO (own timing)            +17.3 ps            +15.2 ps
closing ECO, extracted            (not read)          -21.1 / +5.0 ps
timing ECO (own timing)           (no stage)          +11.1 ps, 9 cells
final                             +14.8 / +6.1 ps     +11.1 / +5.0 ps
cells, utilization                61,623, 56.4%       61,984, 56.5%
===============================  ==================  ==================

The worst path at global route runs from the hold queue's head entry
through the 512-way poison lookup of the head's stream, the new hold on a
waiting write header (``header_hold``), the fabric lane's link choice and
stall, to the enable of its stage 2 clock gate::

    u_order.u_holdq.head_entry[34]$_DFFE_PP_/CLK    552.1
    ... poison lookup (OA211, OR3 chain)           1158.2
    ... header hold                                 1382.2
    u_order.u_split.u_second_gate.u_icg/ENA        1559.5   slack -114.3 ps

The setup ECO repaired it, and after the closing ECO the extraction read
-21.1 ps at SS on eight endpoints, most of them read-response beats
(``u_merge.out_beat_n``) behind two BUFx2 on long wires. The setup ECO's
own timing had read +15.2 ps, since it times the nets it changes without
their wires. The new timing ECO stage swapped nine cells of those paths to
SLVT (201 SLVT cells, 0.38% of the top's), which keeps footprints, wires and
extraction, and the final stage read +11.1 ps (SS) and +5.0 ps hold (FF),
with no router violation::

    threshold swap: place7583 to BUFx2_ASAP7_75t_SL, 80.4 ps on its stage, endpoint u_merge.out_beat_n[173]$_DFF_P_/D at -21.1 ps
    threshold swap: 9 cells swapped for 6 endpoints, 0 left below the margin with nothing to swap, 201 of 53042 cells on SL (0.38%)
    final: setup WNS 11.1 ps, TNS 0.0 ps, worst hold 5.0 ps

A variant of the release decision that leaves the poison lookup out of the
header hold was written to shorten that path, and was not laid out; it is
not in this tree.

.. image:: release-8.png

Project checks
--------------

``checks-floorplan`` (218 s), ``checks-sim`` (1,284 s) and ``checks-sta``
(1,774 s) ran beside the top's sign-off and passed:

* release latency: 5 core cycles for one tag and for a run of 254, against 7;
  four-state reset and scan shift (20 chains, 2,918 cycles) at both levels;
* flat timing over the top and its partitions: ``func`` setup +5.1 ps at SS,
  hold +14.4 ps at SS and +5.9 ps at FF, ``shift`` hold +14.4 ps and +5.9 ps;
* core clock skew 60.3 ps and insertion 564.4 ps at SS (42.3 ps and
  338.5 ps at FF) over 42,718 registers, against 100 ps and 595 ps;
* lane trees at most 69.2 ps skew and 204.9 ps insertion, Gray pointer
  spread at most 46.4 ps;
* SLVT 201 of 53,042 top cells (0.4%) and none in the partition; no shape
  above M6 in the partition or above M7 at the top.

The top's sign-off
------------------

``so-top-17`` (``signoff run --release`` of the top at ``-j 11``) started at
03:55:57. When its report was last read, at 04:51, 27 checks had reported
and none had failed, among them lock, design, size, structure, equiv, bench
(37 of 37), coverage, placement, gatesim, grid, mutants, crossings, lvs, rtl,
power, parasitics, electrical (13 of 13: the closing ECO's split of nets
with many near loads holds every cell pin under 320 ps at FF), slack (36 of
36), corners, drc, constrained and sdc. Record, clocks, routing and IR had
not reported. The machine was then shut down with the run going, and the
build folder went with it, so the end of ``so-top-17`` and ``checks-ir``,
which waits for it, were not seen. The RTL of 74490b0 has no finished
sign-off from this run.

Mutant 9 on the mended decision
-------------------------------

The top's draw in ``so-top-17`` runs the bench with ``held_behind_writes``
and gives 29 of 30 (96.7%) and 18 of 20 in control logic (90%), with the
survivors of ``so-top-14``::

    survivor 9 (all): rtl/top/pob_release.sv:135: u_order.u_release.row_shared[3] stuck at 1 in 'rows_left[l] || row_shared[l]'
    survivor 90 (control): rtl/top/pob_regs.sv:147: u_regs.done_seen inverted as the condition of 'if (done_seen) begin'
    survivor 100 (control): rtl/top/pob_regs.sv:341: 'step == 2'd2' stuck at 1

Mutant 9 was judged again by reading the mended decision, and then run as a
probe. With it, link 3 counts as having a row for the
decision whenever it is usable, so a head whose tag or credits fit there can
be popped while link 3 has no row. Stage 2 then waits until a row is
registered on link 3, or another link is eligible, and takes it in that
cycle, ahead of a waiting write header, since the header avoids the link
that stage 2 takes. Without the mutant the head is popped in the cycle that
row is registered and takes it one cycle later, while the header hold keeps
a waiting header off it. So the mutant can make a release leave one cycle
earlier, and a write header on link 3 wait a cycle in a decision cycle. No
order rule changes, the request counts in HOLD_COUNT in stage 2 as in the
hold queue, and the release stays within its latency bound, so the mutant
is judged not visible at the ports.

The probe wrote the mutant into both branches of the decision, the read's
and the flag's (``rows_left[l] || row_shared[l] || l == 3``), in case the
synthesized netlist shares that term, on a scratch copy of 787201f. The
ordering core's unit test (``make order``, built with assertions on) passed,
and so did the twelve runs of ``make bench`` built with ``--assert`` added,
``held_behind_writes`` among them, with no assertion failing. The wait in
stage 2 that the reading above describes would break the lane's assertion
that stage 2 waits only after one of its links went down; that assertion
did not fire in either run, so no stimulus of the project holds a popped
head in stage 2 for want of a row on link 3. The bench of the sign-off is built without
assertions, and building it with them would not have caught this mutant.
