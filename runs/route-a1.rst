Pin access lost in the routed repair
====================================

Analysis ``route-a1`` took ``top-r10``'s databases (``routed.odb``,
``eco.odb``, ``setup_eco.odb``) and ``top-r8``'s (``routed.odb``,
``eco.odb``) into ``build/route`` and read them with OpenROAD at two threads.
No stage of the flow and no detailed route was run.

Cause
-----

Both stops of ``top-r10`` are on the SE pin of a scan flip-flop, and neither
cell was touched by the repair::

    [ERROR DRT-1231] Pin u_order.u_split.third_beat_n\[196\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_order.g_scan\[2\].u_scan.bitmap\[81\]$_SDFF_PP0_/SE does not have access point

The first came at 60% of the router's third iteration in the routed repair,
the second in the first iteration of the setup ECO. The routed repair added
2,211 cells and resized 17, the setup ECO added 43 and resized 24, and
neither moved a cell that it found placed. Both blocked cells kept their
master and place, no new or resized cell stands within a micron of any cell
on their scan enable nets (``net1631``, 31 pins, and ``net1619``, 28 pins),
and those nets kept their pins. Their stored wires were therefore not
dropped, and the router ripped them up only because new wires nearby broke a
rule.

Pin access itself is complete. Every session's pin access step logged
``#stdCellPinNoAp = 0``, and ``pin_access`` run alone on ``eco.odb`` gave a
preferred access point to all 179,945 signal pins (5 min 55 s). The router
loses the point later, inside a worker.

The SE pin of the SDFH flip-flops is an M2 bar about 1 um long on an M2
routing track, and the stored wires of both nets run onto that bar along its
own track instead of landing on it with a via:

===============================  =======================  ======================================================
pin                              M2 pin bar (x, um)       stored M2 wire on the same track (x, um)
===============================  =======================  ======================================================
``third_beat_n[196]/SE``         271.453 to 272.471       272.457 to 272.538, via to M3 at 272.529 (``routed``)
``bitmap[81]/SE``                307.201 to 308.219       305.532 to 307.230 and 308.205 to 308.286 (``eco``)
===============================  =======================  ======================================================

When a worker holds the end of such a wire on the pin but none of the pin's
access points, the router has nothing to connect the pin to and stops. This
reading rests on the message and on where it arose; the router's source was
not read. It depends on where the workers' boxes fall, so it strikes rarely
and on nets that nobody changed. ``top-r8``'s routed database had as many
such nets (3,589) and its routed repair routed clean.

The retry could not help. Padding the blocked cell moved it by nothing
(``total displacement 0.0 u``), the same wires stayed, and the second run of
the router in the session stayed at 314 and 518 violations.

Fix
---

The routed repair, and so the setup ECO, now also drops the wire of every net
whose stored M2 wire overlaps an M2 pin shape of one of its own cells
(``drop_pin_track_wires`` in ``route_hold.tcl``). Those nets are routed again
from the access points that the session finds. The check reads only the
database and took 9 s on the top.

=============================================  ==================  ==================
nets routed again by the stage                 ``top-r10`` before  with the fix
=============================================  ==================  ==================
changed (routed repair)                        4,227               4,227
neighbours of new cells (routed repair)        2,853               2,853
with a wire on an M2 pin (routed repair)       0                   3,517
with a wire on an M2 pin (setup ECO)           0                   3,510
``net1631`` and ``net1619`` keep stored wires  yes                 no
=============================================  ==================  ==================

The 3,517 nets overlap the other two groups, so the routed repair routes at
most about 10,600 of the top's 54,127 nets again, against 7,080 before. The
setup ECO routes at most about 3,900 instead of 368.

What was not checked
--------------------

- No detailed route was run with the fix, so it is not shown that DRT-1231
  is gone or that the routed repair and the setup ECO route clean in one
  pass, nor how much longer the router takes. A full run of the routed repair
  and setup ECO from ``top-r10``'s ``routed.odb`` at eight threads is needed
  for that.
- ``pin_access`` cannot show the fix, since it finds an access point for
  every pin before it as well.
- A count of the wires that touch an M2 pin away from every access point that
  ``pin_access`` finds was started on ``routed.odb`` and ``eco.odb``. Both
  sessions stopped after the pin access step on an error in the counting
  script (a call of ``dbTransform.apply`` that matched no overload), so there
  is no such figure, and the 3,517 nets include wires that do end on an
  access point.
- Wires that reach an M1 pin away from its access points were not looked for.

Run on top-r10's routed database (top-r10r)
-------------------------------------------

The routed repair and the setup ECO were then run with the fix from
``top-r10``'s ``routed.odb`` and its extraction, in ``build/t10r`` at four
threads, on the flow of commit 3900ce6 (which also carries the threshold
swap in the setup ECO and no longer aligns a scan trunk). Both stages
routed clean in one pass, with no DRT-1231 and no retry:

=====================  ==========================  =========================
figure                 routed repair               setup ECO
=====================  ==========================  =========================
cells added            2,207                       41 (19 swapped to SLVT)
nets routed again      4,219 changed, 2,847        245 changed, 210
                       neighbours, 3,006 on M2     neighbours, 3,235 on M2
                       pins                        pins
router violations      11,869, 933, 410, 4, 0      7,303, 660, 266, 1, 0
stage time             3,123 s                     2,979 s
=====================  ==========================  =========================

``top-r10``'s own stages, without the fix, stopped on DRT-1231 in both and
ended with 314 and 518 violations after their retries. One pass each on
one database is not proof that the cause is removed, since the fault
depends on which worker holds which wire, and the stage times above were
taken at four threads beside other runs. The next full top run repeats the
test on its own layout.

On ``top-r11``, built from synthesis with the fix, the routed repair and the
setup ECO again routed clean in one pass each (10,329, 577, 210, 1 and 0
violations over the routed repair's five router iterations, and 6,495 to 0
over the setup ECO's six, runs/top-r11.rst).

.. image:: top-r11.png
