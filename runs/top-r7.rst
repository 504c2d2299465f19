Top global route with resistance-aware layers
=============================================

Run ``top-r7`` took the tree database of ``top-r6`` (``build/t6``, copied to
``build/t7``) through global route again, with resistance-aware layer
assignment and the worst tenth of the nets routed first, at seven threads.
It was judged at global route. Its placement is that of ``top-r6`` (picture in
runs/top-r6.png); it has no final layout picture, since it has no final
database.

Cause
-----

After ``top-r6`` spread the top's cells, its worst paths still lost up to
111 ps in single wires. A 10-pin net of 117 um half-perimeter routed 198 um,
mostly on M2 to M4, and reached its far pins with a slew of 334 ps. The
platform's signal estimate at placement (32 ohm/um) lies between M3 and M4,
while M2 and M3 have 46 and 36 ohm/um, so the placed database met setup and
the routed one did not. The stock layer assignment left such nets on M2 to M4.

Fix
---

The top's global route runs with ``-resistance_aware
-critical_nets_percentage 10`` (commit 69ab8c9). The partition keeps the
stock assignment that its signed-off layout was built with. Before changing
the flow, the same database was routed once by hand with the two options::

    experiment -resistance_aware -critical_nets_percentage 10: setup WNS -59.7 ps, TNS -404.4 ps, worst hold -3.6 ps

Figures
-------

=====================  ==========  ==========  ===========  ==================================
global route           setup WNS   TNS         worst hold   note
=====================  ==========  ==========  ===========  ==================================
``top-r6``, stock      -243.1 ps   -80.7 ns    -98.6 ps     1,041,351 um, 10 extra passes
``top-r7``             -59.7 ps    -0.40 ns    -3.6 ps      1,015,895 um, 10 extra passes
``top-r7``, balanced   -75.6 ps    -3.09 ns    -12.4 ps     36 balance buffers
=====================  ==========  ==========  ===========  ==================================

The top's registers spread from 519.1 to 637.2 ps at SS (118.1 ps) after the
balance at global route, against 581.4 to 686.2 ps in ``top-r6``. Global route
took 1,322 s instead of about 700 s.

The balance at global route, which delays the early gate branches, cost
16 ps of setup and 2.7 ns of TNS here, because it moves capture registers of
paths that were already short of time. It should be judged again against the
flat clock check before the next run keeps it.

What stopped
------------

The first detailed route of this run was ended by the kernel's out-of-memory
killer at 80% of its second pass (5,435 violations, 10.6 GB), while two
sign-off runs and a scan simulation shared the machine::

    Out of memory: Killed process 6458 (openroad.bin) total-vm:11433936kB, anon-rss:10988600kB

Started again from ``grouted.odb`` with nothing else running, at eight
threads, it routed to 0 violations, and the flow's extraction read::

    routed, extracted: setup WNS -79.8 ps, TNS -4384.0 ps, worst hold -349.0 ps

against -250.7 ps and -70.1 ns in ``top-r6``. The hold figure is the shift-mode
D paths from the register port's tree to the core tree, with the test pins
free. The routed repair (commit 99f5ed9) then inserted 118 buffers for slew
and load and 1,163 hold buffers, and stopped the session at the buffer limit
of its hold repair with 312 ps still missing::

    final |       0 |    1163 |            0 |    +0.2% | -312.202 | -9425.602 | u_regs.access_addr[14]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

So ``top-r7`` has a routed database (``build/t7/pob_top/routed.odb``) but no
final database, GDS or sign-off run. Those shift-mode paths need about 14
buffers each to gain 312 ps, so the next step is to balance the register
port's tree against the core tree under scan_clk rather than to fill the gap
with hold buffers.
