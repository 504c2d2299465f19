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

Second build
------------

The second build added a 4 um placement keep-out on the pin side of every
SRAM outside the partitions (2,057 placement blockages against 871), so that
the nearest cell stood 4.0 um from the trackers' pin edges. It was placed at
55.9% with setup +44.4 ps, and stopped at the same point:

==================  =========  ===============================================
stage               time       result
==================  =========  ===============================================
global placement    1,848 s
placement           171 s
clock tree          396 s
shift hold          87 s
global route        915 s      no overflow; setup -55.6 ps
detailed route      402 s      stopped at 60% with 8,693 violations
==================  =========  ===============================================

The ten DRT-0255 errors named the same pins of the same two trackers, so the
cells beside the pins were not the cause, and the keep-out was not kept.

Cause
-----

The routing grid puts the M4 tracks at y = 12 nm modulo the 48 nm pitch. The
hold queue and fence banks stand on a 2.16 um grid in y, and their pin
centres lie at 12, on track. The trackers stood at the band's bottom edge,
which follows the partition's height, at y = 132.84 um, 1.08 um off that
grid, so every tracker pin centre lay at 36, halfway between two tracks. The
mended RTL drew the partition 1.08 um lower than in ``release-4``, which is
how the same floorplan script came to place them there.

Commit babd6c7 snaps the trackers up to the 2.16 um grid. Its floorplan stage,
run on this build's netlist and partition views, places all four trackers at
y = 133.92 um with their pin centres at 12 of 48, keeps the outline
(407.376 x 233.280 um) and places all 12 macros legally. The routed outcome
is that of the next ``make signoff``.
