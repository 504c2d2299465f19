Top built on the mended RTL: stopped in the detailed route
=========================================================

Run ``rel5-top`` builds ``pob_top`` on the partition of ``rel5-link``, as the
``build-top`` step of ``make signoff`` does (``make BUILD=build/release
THREADS=12 top-final``), from the RTL of commit 2cd80b4. It ran beside the
partition's sign-off ``so-link-13``.

First build
-----------

==================  =========  ===============================================
stage               time       result
==================  =========  ===============================================
global placement    1,562 s    (``release-4``: 1,456 s)
placement           182 s
clock tree          356 s      setup +1.2 ps, hold +0.6 ps after the repairs
shift hold          96 s       hold +3.4 ps
global route        1,194 s    no overflow; setup -24.7 ps, and -51.5 ps after
                               the branch balance (``release-4``: -19.7 ps)
detailed route      479 s      stopped at 60% with 8,445 violations
==================  =========  ===============================================

The detailed route stopped on ten errors of one kind, all at pins of the
tracker SRAMs of slices 0 and 1::

    [ERROR DRT-0255] Maze Route cannot find path of net u_slice0.u_tracker.ram_rdata\[21\] in worker of routeBox ( 11970 143640 ) ( 15960 147630 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_slice1.u_tracker.ram_rdata\[10\] in worker of routeBox ( 115710 135660 ) ( 119700 139650 ).
    Error: detail_route.tcl, 11 DRT-0255

The SRAMs' pins lie off the routing grid (DRT-0418 for every tracker pin,
as in earlier builds). Both trackers are mirrored, with their 75 signal pins
on their east edge. The taps keep the first 2 um of that edge free, and the
placement put cells from 2.1 um on (352 cells within 2.5 um of the
slice 0 tracker, 434 of the slice 1 tracker). ``release-4`` routed the same
floorplan with the RTL before the mends.

.. image:: rel5-top.png

The picture is the placement of the first build. The slice 0 tracker stands
at the west edge and the slice 1 tracker is the second macro from the west.

Setup at global route
---------------------

The worst path after the branch balance runs from the splitter's stage 2
(``u_order.u_split.second_len_m1[2]``) through the link eligibility of a
waiting write header into the enable of the skid register's clock gate
(``u_order.u_split.u_skid_gate``), -51.5 ps. The scan engines' decisions
follow at -24.7 ps (``g_scan[1]``, ``next_passed``) and the response merge at
-28.7 ps. The routed repairs and the threshold swap of the setup ECO took
``release-4`` from -37.6 ps to +15.6 ps; they did not run here.
