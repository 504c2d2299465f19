Top spread at a density of 0.30
===============================

Run ``top-r6`` took ``pob_top`` (netlist and floorplan of ``top-r5``, frozen
RTL) from global placement to GDS in ``build/t6``, on the views of the
partition of record (``link-f5``), at seven threads, with two changes: the
top's cells spread at a target density of 0.30 instead of 0.52, and the
routed repair that stopped ``top-r5`` rewritten.

.. image:: top-r6.png

Why the top lost 400 ps at global route
---------------------------------------

In ``top-r5`` the placed top met setup (+5.0 ps) and global route read
-407.1 ps. The routed database showed why. Its wires total 841,198 um against
629,243 um of half-perimeter, and 1,291 nets run more than 50 um beyond theirs.
The broadcast nets from the centre to the four partitions were the worst::

    net             pins   half-perimeter   routed
    bus_data[14]       7       322.8 um     782.5 um
    bus_data[8]        6       322.8 um     773.7 um
    _03089_            5        51.4 um     155.3 um   (on the worst path)

The guides of ``bus_data[14]`` climb from the partition pins at y = 116 um up
to y = 213 um and back, because the rows next to the partitions' north edges
are full: the guides take 60 to 76% of the M2 tracks in the busiest 10 um
tiles of the logic, against the 75% that the layer adjustment leaves. The
top's own cells (about 6,500 um2) fill only 15% of the band above the
partitions, but the placer packed them to its target of 0.52 in the middle
third of the die. On the worst path a flip-flop output carried 27.7 fF, of
which 24.9 fF was wire, with a slew of 361 ps.

At a target of 0.30 the cells cover most of the band (picture), and global
route needs 10 extra passes instead of 13.

The routed repair
-----------------

``top-r5``'s routed repair had stopped at DRT-1231 on a pin beside a new hold
buffer, and the error ended the OpenROAD session before the stage's retry.
The repair now drops the wires of every net on a cell within a micron of a new
or resized cell in its row, and locks FIRM cells as well as PLACED ones. On
``top-r5``'s routed database it then inserted 4,977 hold buffers, routed 9,014
changed and 7,820 neighbouring nets again, and came out with 0 violations
after six passes (``build/t5``, used for ``so-top-1``). In ``top-r6`` it
routed 8,443 changed and 5,100 neighbouring nets to 0 violations as well.

In ``top-r6`` the repair held the test pins as the functional mode does.
That was wrong: sign-off's shift mode times the D paths from the register
port's tree to the core tree on scan_clk (``so-top-1``), so the stage frees
them again from commit 99f5ed9 on.

Figures
-------

=====================  ==========  ==========  ===========  =====================================
stage                  setup WNS   TNS         worst hold   note
=====================  ==========  ==========  ===========  =====================================
placed                 +1.4 ps     0           -15.9 ps     52,852 instances
clock tree, repaired   -43.8 ps    -0.05 ns    +0.1 ps      registers 503.1 to 631.4 ps (SS)
global route           -243.1 ps   -80.7 ns    -98.6 ps     overflow 0, 1,041,351 um of wire
balanced at route      -243.1 ps   -68.9 ns    -87.2 ps     registers 581.4 to 686.2 ps
detailed route                                              0 violations, 2,978 s
routed, extracted      -250.7 ps   -70.1 ns    -91.3 ps     test pins held
routed repair                                               4,853 hold buffers, 0 violations
final                  -247.8 ps   -72.0 ns    -31.9 ps     registers 550.0 to 674.0 ps (SS)
=====================  ==========  ==========  ===========  =====================================

Against ``top-r5`` (final -437.9 ps, registers 563.5 to 760.0 ps at SS) the
top gained 190 ps of setup and 86 ps of clock spread. The worst path at
global route now runs through the hold queue's head entry, and its long nets
still lose up to 111 ps in the wire: a 10-pin net of 117 um half-perimeter
routed 198 um on M2 to M4 with a slew of 334 ps at its far end. That led to
``top-r7``.

Not done here: the top's repair at global route stays off. A bounded one
(repair_design with a 100 um wire limit, then setup on a fifth of the failing
endpoints) was tried on this run's tree database and had not finished its
first pass of repair_design after 28 minutes, so it was stopped.
