Seventh make signoff from a clean checkout
==========================================

``release-7`` is ``make signoff`` from a fresh clone of commit 7d87def in an
empty build folder, started at 21:52:19. The commit differs from
``release-6`` (25bec93) only in the clock tree stage, which moves a lockup
latch beside the flip-flop whose leaf clocks it when placement left the
latch more than 20 um away.

Steps
-----

The run's summary reads::

    signoff: started at 21:52:19 on commit 7d87def
    signoff build-link         PASS   4833 s
    signoff signoff-link       PASS   3377 s
    signoff build-top          PASS  10287 s
    signoff signoff-top        FAIL   6445 s
    signoff checks-sim         PASS   1521 s
    signoff checks-sta         PASS   2742 s
    signoff checks-ir          PASS      1 s
    signoff checks-floorplan   PASS    407 s
    signoff: wall time 21566 s
    SIGNOFF RUN FAIL

The top's sign-off failed electrical and record, and every other step
passed.

Lockup latch
------------

In ``release-6`` the top's sign-off failed one item of its clocks check::

    fail slew/func/TT: 62.045 ps (at most 60), scan_lockup_1_0/CLK; 1 of 7014 pins over
    fail slew/shift/TT: 62.045 ps (at most 60), scan_lockup_1_0/CLK; 1 of 7014 pins over

The top has one lockup latch, between the chain segments of two clock
trees on chain 1. Placement put it between the two trees, 51.3 um from the
flip-flop whose output it takes. The clock tree stage then reorders each
segment by leaf and hangs the latch on the leaf of the segment's last
flip-flop, so the latch sat 54.2 um from that leaf's BUFx8 and the wire gave
its clock pin 62.0 ps of slew at TT. The stage now moves such a latch onto
the last flip-flop's location before it legalizes the tree::

    lockup latch scan_lockup_1_0: moved 51.3 um to u_order.u_split.third_beat_n\[6\]$_DFF_P_

After the move it sits 4.3 um from its leaf buffer and 0.3 um from the
flip-flop. The partition's five lockup latches were all within 5.5 um of
their flip-flops in ``release-6``, so none moved and the partition's build
repeats ``release-6`` exactly (same cells, slack and sign-off figures). The
top's clock tree stage, run alone on ``release-6``'s placed top before this
run, gave the same setup and hold after its repairs as in ``release-6``
(-7.1 ps and +0.8 ps in the stage's own timing).

The partition
-------------

The partition was built at 14 threads in 4,833 s (3,986 s in ``release-6``,
the difference being other work on the machine). Its final database and
its sign-off with the release bars (``so-link-16``, 3 jobs, 3,377 s) repeat
``so-link-15``: SIGNOFF PASS with 28 checks, setup +13.4 ps (``func`` at SS),
hold +4.5 ps (``shift`` at FF), clock-pin slew at most 40.8 ps at TT, IR
drop 0.23% (VDD) and 0.22% (VSS), 5.415 mW, 100% of lines and 98.2% of
branches, mutants 86.7% (26 of 30) and 95% in control logic. The layout
picture is that of ``release-6`` (release-6-link.png).

The top
-------

The top was built at 12 threads in 10,287 s (9,473 s in ``release-6``). Its
stages took (s)::

    global_place 1,713   place 155   cts 536   global_route 1,206
    detail_route 1,829   route_hold 1,333   setup_eco 1,347
    close_eco 1,172      final 273

===============================  ==================  ==================
setup (/ hold) in the flow        ``release-6``       ``release-7``
===============================  ==================  ==================
global route, after balance       -25.9 ps            -26.5 / -9.0 ps
routed, extracted                 -13.8 ps            -29.8 / -21.9 ps
after the routed repair           -14.2 ps            -22.0 / -4.8 ps
setup ECO (own timing)            41 cells            +17.3 ps, 38 cells
closing ECO                       31 cells            154 cells
final                             +15.7 / +5.9 ps     +14.8 / +6.1 ps
cells, utilization                61,602, 56.4%       61,623, 56.4%
===============================  ==================  ==================

Every routing pass ended with no violation, and no repair met RSZ-0074.

.. image:: release-7.png

The top's sign-off with the release bars (``so-top-13``, 11 jobs, 6,445 s)
passed 28 checks, found 4 not applicable, and failed two::

    FAIL  electrical   11 of 13 items passed, 2399 s
            fail slew/func/FF: 17 pins over; worst _44717_/A 0.3416 ns (at most 0.32), _44715_/A1 0.3414 ns (at most 0.32)
            fail slew/shift/FF: 17 pins over; worst _44717_/A 0.3416 ns (at most 0.32), _44715_/A1 0.3414 ns (at most 0.32)
    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 7177.2, recorded as 6997.7 (within 140)
            fail timed_endpoints: 33726, recorded as 32790 (within 656)
    SIGNOFF FAIL pob_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

The clocks check passes all 13 items (clock-pin slew at most 40.1 ps at
TT), so the moved lockup latch is within the 60 ps limit. Slack passes with
setup +14.8 ps (``func`` at SS) and hold +5.0 ps (``shift`` at FF, +6.4 ps
in ``func``). IR drop is 0.77% (VDD) and 0.73% (VSS) of 1.5%, power is
84.17 mW at TT, and coverage is 99.0% of lines and 98.4% of branches. The mutant draw, on the bench of 7d87def, leaves 3 and 9
over all modules and 90 and 100 in control logic, as in ``release-6``.

The record check compares the main figures with those recorded for release
1.0. The mends of 2cd80b4 and c78c946 added logic to the top (the hold
queue's lap counts among them), and its own cell area and timed endpoints
now lie 2.6% and 2.9% above the recorded ones. The placement and slack
figures were renewed from this run's layout with ``--record``
(``so-top-15``), which leaves the timed endpoints, a figure of the
constrained check, still to renew.

Both failing pins are on net9676, which placement's repair put behind a
BUFx24 in SLVT (``place9677``) for 91 loads, all within 25 um of it. The
closing ECO found the net over its 288 ps target and reported::

    route hold: net9676 has no load beyond 50.0 um of its driver, left to sizing
    route hold: net9676 has no load beyond 25.0 um of its driver, left to sizing

No larger driver exists, and the ECO split only nets with far loads, so the
net stayed as it was. The slew is that of the load: 91 pins and their wire
on one driver. The closing ECO now cuts the loads of such a net into
columns of at most 24 by x, each behind a BUFx12f. Run alone on this run's
setup ECO result at 4 threads (``top-k7``), it split the net into four::

    route hold: net9676, 23 loads 13.4 um from the driver, 1 buffers
    route hold: net9676, 23 loads 13.5 um from the driver, 1 buffers
    route hold: net9676, 23 loads 8.9 um from the driver, 1 buffers
    route hold: net9676, 21 loads 17.5 um from the driver, 1 buffers

The stage routed its changes with no violation, and the final stage then
gave setup +15.5 ps and hold +6.1 ps in the flow's final timing (+14.8 ps
and +6.1 ps in ``release-7``). The project's own reading of slew, OpenSTA on
the final database and its FF extraction with cell pins only, gives::

    release-7   _44717_/A      341.61 ps   (17 cell pins over 320 ps)
    top-k7      _76911_/C      285.39 ps   (none over 320 ps)

This is not a sign-off result; only the next ``make signoff`` will judge
the change.

.. image:: top-k7.png

Project checks
--------------

``checks-sim`` passed in 1,521 s (four-state reset, release latency of 5
cycles against 7, scan shift, at both levels), ``checks-floorplan`` in
407 s, and ``checks-sta`` in 2,742 s:

==========================================  ==================================
check                                       ``release-7``
==========================================  ==================================
flat timing, top and partitions             func setup +12.6 ps at SS, hold
                                            +6.4 ps at FF; shift hold +5.0 ps
                                            at FF
flat core clock, 42,718 registers           skew 83.0 / 61.7 / 53.3 ps and
                                            insertion 567.2 / 420.2 / 339.5 ps
                                            at SS / TT / FF
Gray pointer buses                          spread at most 77.3 ps, datapath
                                            at most 193.8 ps
partition lane and transmit trees           insertion at most 204.7 ps
SLVT share                                  94 of 52,681 top cells (0.2%),
                                            none in the partition
==========================================  ==================================

Time
----

The run took 21,566 s (5 h 59 min), over the five hours it must fit in.
The partition's build took 4,833 s, 847 s longer than in ``release-6``,
while bench builds and a clock tree stage ran beside it at low priority, and
the top's sign-off took 6,445 s.
