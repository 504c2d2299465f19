Third make signoff from a clean checkout
========================================

``make signoff`` was started from a fresh clone of commit 23d391b, with an
empty build folder, at 16:28:02, 38 minutes into the session, after the
fixes below had been tried. The commit carries one fix for each of the three
top misses of ``release-2`` (runs/release-2.rst), each first tried on
``release-2``'s own databases. Nothing else ran on the machine but the
partition's release run (3 jobs, beside the top's build).

.. image:: release-3.png

Steps
-----

::

    signoff: started at 16:28:02 on commit 23d391b
    signoff build-link         PASS   3875 s
    signoff signoff-link       PASS   2847 s
    signoff build-top          PASS   9813 s
    signoff checks-floorplan   FAIL     51 s
    signoff checks-sim         PASS   1587 s
    signoff checks-sta         PASS   2886 s
    signoff signoff-top        PASS   6096 s
    signoff checks-ir          PASS      0 s
    signoff: wall time 19784 s
    SIGNOFF RUN FAIL

Both levels give SIGNOFF PASS, and every project check passes but the
floorplan step, which judged the partition's placement utilization band on
the final database (see below). The run's verdict is SIGNOFF RUN FAIL. The
IR sum of both levels passes, VDD 1.07% and VSS 1.05% against 2% (the top
0.77% and 0.74%, the partition 0.29% and 0.31%).

The partition
-------------

The partition was built at 14 threads in 3,875 s. Its shift hold stage
started from -45.6 ps on 174 endpoints and added 844 hold buffers, against
270 in ``release-2``, because the lane inputs and ``tx_rst`` are now
held 40 ps before the mean arrival (see below). The final database has
29,135 cells at 58.3% of the core, with the flow's setup at +12.9 ps and
hold at +5.2 ps and no router violation. Its sign-off gives::

    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +9.0 ps and hold +3.4 ps (shift at FF) over both modes at SS, TT
and FF, 5.47 mW and a drop of 0.31%. ``signoff run --release`` on the same
layout (3 jobs, beside the top's build) gives SIGNOFF PASS as well.

.. image:: release-3-link.png

The floorplan step failed on the partition's utilization alone::

    FAIL utilization: 58.3% of a 10288 um2 core (50 to 58)

The check's band is defined for the placed partition, whose outline is
drawn at 58% with room for the tree and the repairs, and CI judges it on
the placed database. ``make signoff`` ran it on the final one, where it
passed in ``release-2`` at 57.9% and fails here after the extra hold
buffers. Run by hand on this build's databases, the check passes on the
placed partition (53.9%, 20 items) and on the final one with the
utilization as a note (19 items), and the top passes its 58 items placed
and final. The step stopped at the partition, so the top's floorplan was
first checked by hand. ``make signoff`` now runs the check on both
databases of each level, with the band judged on the placed one (commit
8bc7829). The verdict of this run's step stays FAIL.

The top
-------

The top was built at 12 threads in 9,813 s (10,101 s in ``release-2``,
which shared the machine with two release runs). It reaches GDS with no
router violation, each routed stage in one pass:

==================  =======  ===============================================
stage               time     result
==================  =======  ===============================================
global placement    1,415 s  beside the partition's two sign-off runs
placement           139 s
clock tree          306 s    5 root delay buffers; SRAM pins 519.8 to
                             545.8 ps and registers up to 575.3 ps in the
                             estimate; setup +3.8 ps, hold -0.3 ps
shift hold          78 s     14 hold buffers, hold +3.0 ps
global route        1,215 s  no overflow; setup -19.7 ps after the branch
                             balance
detailed route      1,683 s  0 violations
routed repair       1,596 s  2,343 cells added; 0 violations in one pass
setup ECO           1,393 s  -37.8 ps to +15.0 ps after the threshold swap
closing ECO         1,069 s  0 violations
fill, extraction    295 s    setup +16.5 ps, hold +5.5 ps
==================  =======  ===============================================

The routed repair's load sizing found one driver within 5% of its limit,
``_47665_/Y``, and buffered it. It buffered it a second time in the same
session, because the driver's net keeps its extracted wire until it is
routed again, so the driver still read as loaded. The second buffer is in
the final layout. The sizing now buffers a driver once a session (commit
cec88cf, reworked in 2ed7dbb, after this run).

=================================  ====================  ====================
flow figure, final                 ``release-2``         ``release-3``
=================================  ====================  ====================
setup WNS, SS                      +13.5 ps              +16.5 ps
hold WNS, FF                       +4.2 ps               +5.5 ps
router violations                  0                     0
cells                              60,464                60,978
cell area (utilization)            52,920.9 um2 (56.4%)  52,946.8 um2 (56.5%)
=================================  ====================  ====================

The top's sign-off
------------------

The top's sign-off (``-j 11``, 6,096 s) passes every check::

    PASS  electrical   13 of 13 items passed, 2572 s
    PASS  slack        36 of 36 items passed, 2575 s
    PASS  drc          3 of 3 items passed, 4013 s
    PASS  ir           2 of 2 items passed, 5710 s
    SIGNOFF PASS pob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +16.5 ps and hold +5.8 ps over both modes at SS, TT and FF,
84.18 mW, 0 router and deck violations, 98.4% of lines and 97.6% of
branches covered, and 100% of the mutant draw (95% in control logic). Its
``--release`` run was not made in this session.

The project's checks
--------------------

Flat timing and the flat clock now pass where ``release-2`` failed:

===================================  ===============  ===============
flat figure                          ``release-2``    ``release-3``
===================================  ===============  ===============
core_clk insertion, SS               600.1 ps         586.7 ps
core_clk skew, SS                    99.7 ps          92.1 ps
func setup WNS, SS                   +13.5 ps         +9.7 ps
func hold WNS, FF                    +5.1 ps          +5.3 ps
shift hold WNS, SS                   -1.3 ps          +10.5 ps
shift hold WNS, FF                   -20.1 ps         +5.3 ps
===================================  ===============  ===============

The latest core clock pin is now a register
(``u_order.u_split.third_link[2]``, 586.7 ps), and the earliest is
``u_link3/u_deskew/flit[44]`` at 494.6 ps. The worst shift hold path at FF
is a scan input inside the partitions (``g_lane[3].u_lane/g_entry[8].stored[29]/SI``,
+5.29 ps), no longer a lane input. The Gray-bus spread, the partitions'
own trees and the simulation checks pass.

The SLVT share is 64 of 52,008 top cells (0.1%) and none in the
partition, and the M7 reserve keeps 33.6% of the tracks free.

Wall time
---------

The run took 19,784 s (5 h 30 min), against 21,384 s in ``release-2`` and
the five hours it must fit in. The critical path is the partition's build
(3,875 s at 14 threads), the top's build (9,813 s at 12) and the top's
sign-off (6,096 s). At 4,530 s into the top's sign-off, after its DRC had
passed, the machine's load was about one core, so more jobs would not have
shortened its tail.
The top's routed stages (routed repair, setup ECO and closing ECO, 4,058 s
together, each with a detailed route of its own) and its global placement
(1,415 s) are where the build can be shortened.

Capacitance at the top
----------------------

``release-2``'s top sign-off failed electrical on one pin::

    fail capacitance/func/SS: 1 pins over; worst _64681_/Y 23.18 fF (at most 23.04)
    fail capacitance/func/FF: 1 pins over; worst _64681_/Y 23.49 fF (at most 23.04)

The net carries 21.65 fF of routed wire to three loads 43 um from the
driver. The flow's own SPEF gives the same 23.18 fF as sign-off's. The LVT
and SLVT ``AOI21x1`` have the same limit, 23.04 fF, and the family has no
stronger cell. OpenSTA does not report the miss as a violation. On the
final database with the flow's SPEF at SS and FF, its verbose report shows
the pin over its limit, while its count and its list of violators stay
empty::

    count 0
    ---- violators
    ---- verbose
    Pin _64681_/Y ^ (corner ff)
    max capacitance   23.04
    capacitance       23.49
    Slack             -0.45 (VIOLATED)

Every stage that relied on that count or list therefore passed the pin. The
routed driver sizing (``size_slow_drivers`` in flow/scripts/route_hold.tcl,
run in all three routed repairs of the top) now reads each cell's
``max_capacitance`` from the Liberty files and measures every output's load
over the loaded corners. It sizes up drivers whose load comes within 5% of
their limit and takes no candidate whose limit the load would come that
close to. Where no cell of the family can drive the load, it moves the loads
behind one BUFx4 at the driver. Run on ``release-2``'s final database, it
finds the one pin and buffers it::

    route hold: 1 driver pins within 5% of their load limit
    route hold: _64681_/Y drives its loads through load_buffer_1

Flat core clock insertion
-------------------------

``release-2`` failed the flat core clock insertion at SS by 5.1 ps, on the
hold queue's upper SRAM::

    func_ss   core_clk tree insertion             600.1 ps  <= 595 ps  FAIL    from the core_clk pin

A dump of every late arrival in the same check gives the latest top
register at 581.6 ps (``u_slice3.u_state.state[1]``), so the SRAM pin alone
was over. The tree script hung each SRAM from a BUFx12 placed at its
nearest leaf buffer, which took that leaf buffer's input. For the upper
SRAM that buffer stood 12.1 um from the pin, at the end of 33 ps of wire
from its level-4 driver, and it drove 14.7 ps of wire to the pin. The top's
own timing at SS, as the mid of early and late arrival, gave::

    u_order_u_holdq_u_ram_high_u_ram_clock/A   488.0  <- clkbuf_4_12_0_clk_regs out 455.0
    u_order.u_holdq.u_ram_high.u_ram/rclk       564.5  <- u_order_u_holdq_u_ram_high_u_ram_clock out 549.8
    leaf 167 sinks: 544.8 to 546.2

The SRAM was clocked about 20 ps after the registers of the leaf it was
meant to match. The tree script also left the SRAM pins out of its
estimate, so nothing showed it. Three changes were made in
flow/scripts/macro_clocks.tcl:

- the SRAM's buffer stands at the SRAM's clock pin;
- the estimate counts the SRAM clock pins with the top's registers;
- the delay at the root of the top's tree stops where the latest register
  or SRAM pin would pass 575 ps. Flat late insertion came out 0 to 7 ps above
  that estimate's latest register in ``top-r13`` and ``release-2``.

Run again from ``release-2``'s placed database, the tree stage puts in the
same five root buffers, since the cap does not bind there, and the SRAM
pins now stand inside the registers' range::

    macro clocks: top registers 432.6 to 575.0 ps, mean 499.1, SRAM pins 515.4 to 554.7 ps, latest partition 514.3 ps
    macro clocks: 5 delay buffers at the root of the top's tree

The stage's timing stayed close to ``release-2``'s (setup -18.2 ps against
-18.2 ps, hold -1.9 ps against -0.3 ps before the shift hold stage, 59,088
cells against 58,727).

Flat shift hold on the lane inputs
----------------------------------

``release-2`` missed flat shift hold on 546 endpoints at FF (TNS
-5,148.4 ps) and 3 at SS. All of them were lane inputs and ``tx_rst`` of
the partitions: 510 ``rx_data``, 16 ``rx_ctrl``, 16 ``rx_rst`` and 4
``tx_rst``. The worst path at FF, traced in flat timing::

    302.41 ^ u_order.u_holdq.next_entry[51]$_DFFE_PP_/CLK      (register the input delay refers to)
    316.76 v port_link0_rx_data_1_29_buffer/Y (BUFx4)
    360.54 v u_link0/hold2195/Y (BUFx2)
    197.67 ^ u_link0/input_scan_clk_buffer2126/A               (scan_clk at the partition's pin)
    366.96 ^ u_link0/g_lane[1].u_lane/data_pin[29]$_DFF_P_/CLK
    380.98 required, 360.93 arrival, -20.05 (VIOLATED)

=========================================  ==============  ===========  ======
segment at FF (ps)                         ``top-r13``     release-2    change
=========================================  ==============  ===========  ======
launch, early clock of the reference       295.14          302.41       +7.3
top port and strip buffer                  14.61           14.46        -0.2
partition pin to D                         93.55           44.06        -49.5
scan_clk to the partition's pin            187.56          197.67       +10.1
partition pin to the capture clock pin     171.38          169.29       -2.1
slack                                      +30.24          -20.05       -50.3
=========================================  ==============  ===========  ======

The partition's shift constraints take the lane inputs against the mean
arrival of ``scan_clk`` with a minimum delay of 0, on ideal clock pins.
The top brings ``scan_clk`` to those pins through about 190 ps (FF) to
330 ps (SS) of its own tree, and the 5% derates on that share are not
seen inside the partition. Timed against the same rule, the top's data
arrive 9 to 18 ps early at FF and 16 to 26 ps at SS in ``release-2``, and
4 to 25 ps at FF in ``top-r13``. ``link-f5``'s shift hold repair had
overshot by about 50 ps, which hid the shortfall in ``top-r13``. ``link-r3``,
which ``release-2`` repeats, kept about 2 ps. The top's flow cannot repair
these checks, because the partition's merged view carries only
``rx_clk`` arcs on the lane pins.

The partition's shift SDC and its sign-off configuration now start the
hold side of ``rx_data_*``, ``rx_ctrl_*``, ``rx_rst_*`` and ``tx_rst`` 40 ps
before the mean arrival. That covers the largest shortfall seen, 25 ps,
and about 10 ps of difference in the register that a session takes as the
reference. The port budget table in doc/interface.rst and its check
follow. With the new SDC, ``link-r3``'s own timing sees every lane capture
register fail at FF (worst -42.08 ps), so the partition's shift hold
stage now repairs them. In this run that stage starts from -45.6 ps on
174 endpoints and adds 844 hold buffers, against -40.2 ps, 159 endpoints
and 270 buffers in ``release-2``, and ends at +3.9 ps.

Two weaknesses remain. The merged view still carries no shift arcs on
the lane pins, so the top's own timing and its sign-off do not see these
checks, and flat timing is the only check of them. Adding the arcs was
tried on ``release-2``'s views. The top then saw 381 of the 548 pins fail
at FF, with a worst of -12.58 ps where flat timing reads -20.05 ps,
because ``write_timing_model`` writes the same arc with and without the
derates. With the test pins free, as in the flow's repairs, it also made
false checks from the lane clocks into ``core_clk``. For both reasons the
arcs were not adopted. The 40 ps figure rests on two top layouts.
