Top global route with resistance-aware layers
=============================================

Run ``top-r7`` took the tree database of ``top-r6`` (``build/t6``, copied to
``build/t7``) through global route again, with resistance-aware layer
assignment and the worst tenth of the nets routed first, at seven threads.
It was judged at global route.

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

Detailed routing of this run was ended by the kernel's out-of-memory killer
at 80% of its second pass (5,435 violations, 10.6 GB), while two sign-off runs
and a scan simulation shared the machine::

    Out of memory: Killed process 6458 (openroad.bin) total-vm:11433936kB, anon-rss:10988600kB

So ``top-r7`` has no routed figures. Its global-route database
(``build/t7/pob_top/grouted.odb``) is where the next top run starts.
