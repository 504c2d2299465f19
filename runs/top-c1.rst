Partition clock pins on one net
===============================

Run ``top-c1`` took ``top-r8``'s placed database through the tree and shift
stages with each partition's ``scan_clk`` pin moved onto the core clock net,
as the top's RTL now connects it (commit 320d242), in ``build/c1`` at three
threads. It checks the change at the tree, before any routing.

Cause
-----

Each partition is signed off with one clock, ``scan_clk``, on both of its
clock pins at once. The top delivered that clock to the two pins by two
different paths: the core tree through the core test multiplexer to the
``core_clk`` pin, and a scan trunk of its own from the ``scan_clk`` port to the
``scan_clk`` pin. The two trunks are built differently, so their delays do
not track over corners, and flat timing derates each whole trunk 5% apart.
On ``top-r10``'s final layout, with the pins set 25 ps apart for SS, flat
shift hold read +2.4 ps at SS and -22.2 ps at FF, on the transmit side's
write code and read reset synchronizers (runs/top-r10.rst).

Fix
---

A first proposal put two matched clock gates on one net ahead of the two
pins. The review of that proposal (design review R24) found that the pins'
loads differ (9.8 fF against 0.64 fF, so 63 ps against 16 ps of gate delay
at SS), that the timer passes no rising edge through a gate whose enable is
held at 1, and that the added cell would break the insertion limit. The
change made instead drives each partition's ``scan_clk`` pin from the core
clock net in the RTL. The tree stage takes both pins off the core tree, and
the partition's tap buffer on the core trunk drives both on one net. The
scan trunk and the alignment of its taps (``scan_pins.tcl``) are gone, and
the branch balance delays a partition ahead of its tap.

Figures
-------

Arrival of ``scan_clk`` at each partition's two clock pins on the shift
stage's database, with placement estimates, ``scan_clk`` pin less
``core_clk`` pin, in ps:

=========  ================  ================  ================  ================
partition  top-r8 SS / FF    top-r10 SS / FF   top-c1 SS         top-c1 FF
=========  ================  ================  ================  ================
u_link0    -15.8 / +85.0     +11.5 / +9.4      -0.19             -0.17
u_link1    -31.2 / +73.4     +4.9 / +7.0       -0.19             -0.17
u_link2    +8.6 / +111.2     +9.6 / +11.2      -0.19             -0.17
u_link3    +24.4 / +123.0    -7.1 / +0.1       -0.19             -0.17
=========  ================  ================  ================  ================

The tree stage's branch balance put 12 buffers ahead of ten branches, the
partitions' among them, and the shift stage added 14 buffers to the register
port's scan input; its hold repair ended at +3.3 ps in shift.

Flat timing on the next routed top
----------------------------------

The change was then built into ``top-r11`` from synthesis (runs/top-r11.rst).
On its shift stage the pins are again 0.19 ps apart at SS and 0.17 ps at FF,
and flat shift-mode hold over the top and all four partitions on its final
layout is +16.1 ps at SS and +4.9 ps at FF, against +2.4 ps and -22.2 ps on
``top-r10`` with its tuned offset.

.. image:: top-r11.png
