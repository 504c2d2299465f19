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

@@SUMMARY@@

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
setup / hold in the flow          ``release-6``       ``release-7``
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

@@TOPSIGNOFF@@

Project checks
--------------

@@CHECKS@@

Time
----

@@TIME@@
