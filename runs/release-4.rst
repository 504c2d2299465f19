Fourth make signoff from a clean checkout
=========================================

``make signoff`` was started from a fresh clone of commit eef4391, with an
empty build folder, at 23:08:24, three minutes into the session. The commit
carries the flow of ``release-3`` (runs/release-3.rst) with three changes:
the routed driver sizing buffers a driver once a session (2ed7dbb), the
floorplan step checks each level on its placed and its final database with
the partition's utilization band judged on the placed one (8bc7829), and
both sign-off steps run with ``--release`` (eef4391). The sign-off of this
build is therefore also the release sign-off.

Steps
-----

::

    signoff: started at 23:08:24 on commit eef4391
    signoff build-link         PASS   4215 s
    signoff signoff-link       PASS   3144 s
    signoff build-top          PASS   9810 s
    signoff signoff-top        PASS   5502 s
    signoff checks-sim         PASS   1574 s
    signoff checks-sta         PASS   2616 s
    signoff checks-ir          PASS      0 s
    signoff checks-floorplan   PASS    502 s
    signoff: wall time 19527 s
    SIGNOFF RUN PASS

Every step passes, and the run's verdict is SIGNOFF RUN PASS. Both levels
give SIGNOFF PASS with the release bars, and every project check passes on
the final layouts. The run took 19,527 s (5 h 25 min), over the five hours
it must fit in.

.. image:: release-4.png

The partition
-------------

The partition was built at 14 threads in 4,215 s (3,875 s in
``release-3``). Its flow figures are those of ``release-3`` to the last
digit, since nothing it runs changed: the shift hold stage starts from
-45.6 ps on 174 endpoints and adds 844 hold buffers, and the final database
has 29,135 cells at 58.3% of the core, with the flow's setup at +12.9 ps and
hold at +5.2 ps and no router violation. The stage times came out 5 to 30%
longer than in ``release-3`` (clock tree 266 s against 205 s, detailed route
1,125 s against 1,063 s) with nothing else on the machine.

Its sign-off with the release bars (3 jobs, beside the top's build, 3,144 s)
gives::

    PASS  slack        30 of 30 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 3135 s
    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +9.0 ps (``func`` at SS) and hold +3.4 ps (``shift`` at FF) over
both modes at SS, TT and FF, 5.47 mW, a drop of 0.31%, 100% of lines and
99.1% of branches covered and 86.7% of the mutant draw (100% in control
logic). The report carries ``release: true``.

.. image:: release-3-link.png

The partition's picture is the one of ``release-3``, since the layout is
the same.

The top
-------

The top was built at 12 threads in 9,810 s (9,813 s in ``release-3``).
Up to its detailed route it is ``release-3``'s top again: the same five
root delay buffers, 14 shift hold buffers and a global route with no
overflow. The routed repair is where the two builds part. Its load sizing
finds ``_47665_/Y`` within 5% of its limit and buffers it once, where
``release-3`` buffered it twice, and a later round of the same session
sizes the driver to SLVT instead::

    route hold: _47665_/Y drives its loads through load_buffer_routed_1
    route hold: 0 driver pins still within 5% of their load limit, 1 buffered in this session
    route hold: _47665_ AOI21x1_ASAP7_75t_L to AOI21x1_ASAP7_75t_SL, slew 251.6 ps

==================  =======  ==========  =====================================
stage               time     release-3   result
==================  =======  ==========  =====================================
global placement    1,456 s  1,415       beside the partition's sign-off
placement           152 s    139
clock tree          391 s    306         5 root delay buffers; hold -0.3 ps
shift hold          131 s    78          14 hold buffers, hold +3.0 ps
global route        1,240 s  1,215       no overflow; setup -19.7 ps
detailed route      1,776 s  1,683       0 violations
routed repair       1,391 s  1,596       2,342 cells added; 0 violations
setup ECO           1,346 s  1,393       -37.6 ps to +15.6 ps after the
                                         threshold swap; 0 violations
closing ECO         1,027 s  1,069       0 violations
fill, extraction    273 s    295         setup +15.2 ps, hold +5.3 ps
==================  =======  ==========  =====================================

The third column gives ``release-3``'s time for the same stage, in seconds.
Each routed stage routed clean in one pass.

=================================  ====================  ====================
flow figure, final                 ``release-3``         ``release-4``
=================================  ====================  ====================
setup WNS, SS                      +16.5 ps              +15.2 ps
hold WNS, FF                       +5.5 ps               +5.3 ps
router violations                  0                     0
cells                              60,978                60,981
cell area (utilization)            52,946.8 um2 (56.5%)  52,947.5 um2 (56.5%)
=================================  ====================  ====================

The floorplan step now checks both levels placed and final, and passes all
four::

    PASS utilization: 53.9% of a 10288 um2 core (50 to 58)
    FLOORPLAN CHECK PASS: 20 items
    note utilization: 58.3% of a 10288 um2 core after the tree and repairs, the 50 to 58% band is judged when placed
    FLOORPLAN CHECK PASS: 19 items
    FLOORPLAN CHECK PASS: 58 items

The top's 58 items (the port-buffer strip and one buffer beside each lane
and transmit port among them) pass on the placed and on the final database.

The top's sign-off
------------------

The top's sign-off with the release bars (``-j 11``, 5,502 s)
passes every check::

    PASS  slack        36 of 36 items passed, 2528 s
    PASS  drc          3 of 3 items passed, 3109 s
    PASS  ir           2 of 2 items passed, 5112 s
    PASS  routing      6 of 6 items passed, 5485 s
    SIGNOFF PASS pob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +15.2 ps and hold +5.6 ps over both modes at SS, TT and FF,
84.18 mW, 0 router and deck violations, 98.4% and 97.6% of lines and branches
covered, and 100% of the mutant draw, with 90% in control logic against 95%
in ``release-3`` (survivors 96 and 99, pending row ``top_mutants_unseen``).
The report carries ``release: true``.

The project's checks
--------------------

=====================================  ===============  ===============
flat figure                            ``release-3``    ``release-4``
=====================================  ===============  ===============
core_clk insertion, SS                 586.7 ps         587.0 ps
core_clk skew, SS                      92.1 ps          92.2 ps
func setup WNS, SS                     +9.7 ps          +8.4 ps
func hold WNS, FF                      +5.3 ps          +5.3 ps
shift hold WNS, SS                     +10.5 ps         +10.9 ps
shift hold WNS, FF                     +5.3 ps          +5.3 ps
SLVT cells at the top                  64 of 52,008     67 of 52,011
IR sum, VDD and VSS                    1.07%, 1.05%     1.07%, 1.05%
=====================================  ===============  ===============

The Gray-bus spread (at most 83.6 ps and 207.0 ps of datapath at SS), the
partitions' lane and transmit trees (at most 70.3 ps of skew and 208.2 ps
of insertion), the routing layers (33.6% of the M7 tracks free), four-state
reset, release latency (5 cycles against 7) and scan shift through all 20
chains pass as well.

The hand-off
------------

``make handoff THREADS=3`` was started on this build at 03:35, once the
simulation checks had ended, beside the top's sign-off and the timing
checks. It built every view of both levels and read each one back in
1,695 s, with the layout, port layout and port timing checks passing (23,
13 and 97 items, doc/handoff.rst).

Wall time
---------

The run took 19,527 s (5 h 25 min), against 19,784 s in ``release-3`` and 21,384 s in
``release-2``, and the five hours it must fit in. The critical path is the
partition's build (4,215 s at 14 threads), the top's build (9,810 s at 12)
and the top's sign-off (5,502 s). The partition's build ran 340 s
longer than in ``release-3`` with the same result, so about that much of
the time varies from run to run on this machine. After the top's DRC had
passed, 3,109 s into its sign-off, the load on the machine was about one
core until the end.

The partition's sign-off took 3,144 s with the release bars, against
2,847 s without them in ``release-3``. That is about as much longer as the
partition's build (9%), so the run does not separate the cost of the bars
from the machine's variation.

What was not checked
--------------------

No change to shorten the run was tried. The candidates stay those of
``release-3``: the top's three routed repairs, each with a detailed route
of its own (3,764 s together here), and its global placement (1,456 s).
The top's own tree report gives 105.8 ps of core clock spread at SS, where
the flat clock check reads 92.2 ps. The two measure differently (midway
arrivals over sign-off's clock sinks, SRAM pins included, against late
latency at the registers), and the gap has not been traced to pins.
