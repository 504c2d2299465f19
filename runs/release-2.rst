Second make signoff from a clean checkout
=========================================

``make signoff`` was started from a fresh clone of commit efbd38c, with an
empty build folder, at 09:19:38. It rebuilt both levels from synthesis to
GDS in ``build/release``, signed off each, and ran the project's checks. The
partition built at 14 threads, the top at 12 beside the partition's
sign-off at three jobs, and the top's sign-off ran at 11 jobs beside the
checks. The release runs of both levels (``signoff run --release``) ran
beside it on the same layouts, the partition's beside the top's build and
the top's beside the top's sign-off.

.. image:: release-2.png

Steps
-----

::

    signoff: started at 09:19:38 on commit efbd38c
    signoff build-link         PASS   4397 s
    signoff signoff-link       PASS   3443 s
    signoff build-top          PASS  10101 s
    signoff checks-floorplan   PASS    111 s
    signoff checks-sim         PASS   1867 s
    signoff checks-sta         FAIL   3341 s
    signoff signoff-top        FAIL   6885 s
    signoff checks-ir          PASS      1 s
    signoff: wall time 21384 s
    SIGNOFF RUN FAIL

The IR sum of both levels passes, VDD 1.07% and VSS 1.20% against 2%
(the top 0.77% and 0.88%, the partition 0.30% and 0.32%).

The partition and its sign-off
------------------------------

The partition's rebuild repeats ``link-r3`` (runs/link-r3.rst) exactly,
although its stages ran at 14 threads, where ``link-r3`` ran at four up to
the routed repair and at eight after it. Every stage reports the same
figures, the router touches the same 780 nets in the routed repair, and the
final database has the same 28,603 cells, with setup +17.8 ps and hold
+1.3 ps in the flow's timing. Its sign-off gives the same result as
``so-link-9``::

    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +12.2 ps and hold +2.6 ps over both modes and SS, TT and FF,
5.45 mW and a drop of 0.32%. Its release run (``--release``, 3 jobs,
3,469 s) gives SIGNOFF PASS as well.

.. image:: release-2-link.png

The top
-------

The top's build took 10,101 s. It reaches GDS with no router violation,
each routed stage in one pass, and meets the flow's timing with a little
more setup room than ``top-r13``:

==================  =======  =================================================
stage               time     result
==================  =======  =================================================
synthesis to grid   451 s    synthesis, floorplan, scan swap and power grid
global placement    1,978 s  39 routability rounds, beside the partition's
                             two sign-off runs
placement           207 s    setup +43.3 ps
clock tree          454 s    5 delay buffers at the root; setup -18.2 ps,
                             hold -0.3 ps after repair
shift hold          115 s    shift hold +3.4 ps
global route        1,265 s  no overflow after 13 extra iterations; setup
                             -27.6 ps after the branch balance
detailed route      1,775 s  0 violations
routed repair       1,421 s  203 slew violations, 1,191 hold endpoints;
                             1,551 cells added; 0 violations in one pass
setup ECO           1,091 s  -19.9 ps to +15.9 ps after the threshold swap;
                             0 violations in one pass
closing ECO         862 s    27 buffers on 11 slow nets; 0 violations
fill, extraction    262 s    setup +13.5 ps, hold +4.2 ps
==================  =======  =================================================

=================================  ====================  ====================
flow figure, final                 ``top-r13``           ``release-2``
=================================  ====================  ====================
setup WNS, SS                      +12.4 ps              +13.5 ps
hold WNS, FF                       +4.6 ps               +4.2 ps
router violations                  0                     0
cells                              60,301                60,464
cell area (utilization)            52,901.8 um2 (56.4%)  52,920.9 um2 (56.4%)
=================================  ====================  ====================

The top's sign-off
------------------

The top's sign-off (``-j 11``) fails one check, electrical, on one pin at
every corner and in both modes::

    FAIL  electrical   7 of 13 items passed, 3275 s
            fail capacitance/func/SS: 1 pins over; worst _64681_/Y 23.18 fF (at most 23.04)
            fail capacitance/func/FF: 1 pins over; worst _64681_/Y 23.49 fF (at most 23.04)

The cell is an ``AOI21x1`` that the routed repair's driver sizing moved to
its SLVT twin for slew::

    route hold: _64681_ AOI21x1_ASAP7_75t_L to AOI21x1_ASAP7_75t_SL, slew 279.1 ps

The flow's own timer saw no capacitance violation there. Run again on the
final database with the flow's SPEF at SS, the LVT cell put back and the
sizing called with a 270 ps target, OpenSTA's count of capacitance
violators stays at zero before and after the same move, so a check of that
count alone would not have stopped it.

Correction, from the next session's reading of the Liberty files and of the
final database (runs/release-3.rst): the LVT and SLVT ``AOI21x1`` have the
same limit, 23.04 fF at SS and FF, so the swap did not lower it. The net
carries 21.65 fF of wire and reads 23.18 fF with the flow's own SPEF as
with sign-off's. OpenSTA's verbose report shows the pin over its limit,
while its count and list of violators stay empty, so no stage of the flow
saw the miss. Every other check passes, with setup +13.5 ps and hold
+5.6 ps over both modes and SS, TT and FF, 84.11 mW, and a drop of 0.77%
on VDD and 0.88% on VSS::

    PASS  slack        36 of 36 items passed, 3280 s
    PASS  drc          3 of 3 items passed, 3797 s
    PASS  ir           2 of 2 items passed, 6495 s
    PASS  routing      6 of 6 items passed, 6866 s
    SIGNOFF FAIL pob_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The release run of the top (``--release``, 3 jobs) fails the same
electrical items on the same pin.


Flat clock insertion
--------------------

The project's flat clock check fails at SS by 5.1 ps, on the core clock's
insertion, and its skew stands 0.3 ps inside the limit::

    func_ss   core_clk tree skew                   99.7 ps  <= 100 ps  PASS    42482 registers
    func_ss   core_clk tree insertion             600.1 ps  <= 595 ps  FAIL    from the core_clk pin

``top-r13`` read 565.2 ps and 90.4 ps there (runs/checks-7.rst). The check
now names the earliest and latest register (commit 391bf29); run
again on this layout at SS, it gives::

    clock_tree: core_clk tree: earliest 500.4 ps at u_link3/u_deskew/flit[44]$_DFFE_PP_/CLK, latest 600.1 ps at u_order.u_holdq.u_ram_high.u_ram/rclk

The latest pin is the clock pin of the hold queue's upper SRAM, not a
register. The tree script hangs each SRAM from its own buffer beside the
nearest leaf buffer, and then delays the root of the top's tree until the
mean of the top's registers meets the latest partition register. The
partition's own insertion is 290.9 ps at SS here, against 287.8 ps in
``link-f5``, whose views ``top-r13`` was built on, and the root delay took
the top's registers to 432.6 to 575.0 ps in the tree script's estimate
(443.5 to 565.3 ps in top-r12, whose tree top-r13 kept). In ``top-r13`` the
flat insertion, 565.2 ps, was set by a register. Here the upper SRAM's
buffer stands 12.1 um from its leaf buffer (5.9 um in top-r12), and the
SRAM is clocked 25 ps after the latest top register of the estimate::

    macro clocks: u_order.u_holdq.u_ram_high.u_ram beside clkbuf_leaf_167_clk_regs, 12.1 um away
    macro clocks: top registers 432.6 to 575.0 ps, mean 499.0, latest partition 514.3 ps
    macro clocks: 5 delay buffers at the root of the top's tree

The fix belongs in the tree script, which must bound the SRAMs' clock pins
by the latest register and keep the whole tree under the insertion limit
with a margin. It needs the top rebuilt from its clock tree, which did not
fit in this session.

Flat shift hold
---------------

The project's flat timing meets the functional mode at both corners (setup
+13.5 ps at SS, hold +5.1 ps at FF) and misses shift hold on the
partitions' lane inputs::

    shift_ss  hold WNS                               -1.3 ps  >= 0 ps  FAIL
    shift_ff  hold WNS                              -20.1 ps  >= 0 ps  FAIL
    shift_ff  hold TNS                            -5148.5 ps  >= 0 ps  FAIL
    u_link0/g_lane[1].u_lane/data_pin[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  380.98  360.93  -20.05 (VIOLATED)

In shift the lane registers take ``scan_clk`` through the partition's pin,
and their data comes from the top's lane ports through one strip buffer.
The top's flow times the partition by its merged view, which takes only
the scan ports' arcs from the shift model, so it never sees these checks
and cannot repair them. The partition's own repair covers them against its
own budget, and in ``top-r13`` they met (flat shift hold +4.3 ps at FF, set
by a top register). Which part of the 20 ps comes from the top's clock to
the partitions' pins and which from the partition has not been traced yet.

Wall time
---------

The run took 21,384 s (5 h 56 min), against the five hours that it must
fit in. The critical path is the partition's build (4,397 s), the top's
build (10,101 s) and the top's sign-off (6,885 s). The partition's sign-off
(3,443 s) and the checks (3,341 s the longest) ran beside them. The top's
largest stages are global placement (1,978 s, 39 routability rounds whose
weighted congestion stopped improving near 1.09 after about the 25th),
detailed route (1,775 s), global route (1,265 s with 13 extra iterations)
and the three routed repairs (3,374 s together). The run did not have the
machine to itself: the two release runs and a CI dry run were started
beside it, which put the load at about 16 to 18 on 15 cores during the
top's global placement and its sign-off. The partition's build shows what
threads give where the machine is free: 4,397 s at 14 threads, against
about 8,200 s for ``link-r2`` and ``link-r3`` at four and eight.

What was not checked
--------------------

The hand-off views were not written from this build, and the top's
misses were not mended by ECO on it, since a fix belongs in the flow and
needs the top rebuilt. The flat shift hold miss has not been traced to its
cause. The partition's checks (Gray-bus spread, lane and transmit trees)
pass on this build.
