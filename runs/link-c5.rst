Partition clock trees and hold
==============================

Runs ``link-c1`` to ``link-c5`` are ``make link-cts THREADS=6`` on the placed
partition of ``link-p7``. The stage builds the trees (``cts.tcl``, writing
``cts.odb``) and then repairs hold in the shift mode (``shift_hold.tcl``,
writing ``hold.odb``). Each run changed the scripts after the one before.

Two clocks on one net (``link-c1``)
-----------------------------------

With the test pins free, the flow's SDC puts ``scan_clk`` on the ``core_clk``
pin beside ``core_clk``, and the tree builder stopped::

    [ERROR CTS-0114] Clock scan_clk overlaps a previous clock.

``link-c2`` deleted ``scan_clk`` for the tree and read the SDC again after it.

Hold in three modes at once (``link-c2``, ``link-c3``)
--------------------------------------------------------

``link-c2`` built the trees, but hold repair ran out of buffers::

    [INFO RSZ-0046] Found 13874 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5399 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its worst miss was at the lane capture registers (-103.6 ps at
``g_lane[1].u_lane/data_pin[1]``), which sat on the balanced lane tree at
186 ps while their inputs hold for only 100 ps after the edge at the pin.
``link-c3`` hung those registers on a buffer beside the test multiplexer and
stopped again at 8,100 buffers. Its database before hold repair, timed alone,
had 10,043 hold misses:

==================================  ===========  =============================================
group                               misses       cause
==================================  ===========  =============================================
core_clk                            about 5,800  SI paths between neighbours on different leaf
                                                 buffers, -5 to 0 ps at FF; ``iss_data`` into
                                                 the gated transmit rows, -27 ps
scan_clk                            about 4,000  D paths between the core tree and the lane
                                                 trees (-74.5 ps), which scan_clk reaches
                                                 through the long wire to the multiplexers
lane and transmit clocks            about 250    SI paths inside the trees
==================================  ===========  =============================================

With ``scan_en`` free the flow timed a capture mode that sign-off does not
have, and it timed the shift paths against the functional clocks. From
``link-c4`` on, the tree stage reads the functional SDC with the test pins held,
as sign-off does, and a stage of its own reads the shift-mode SDC and repairs
hold there. Before hold repair the chains are reordered inside each tree by
leaf clock net, so that neighbours share a leaf buffer. The hold margin went
from 15 ps to 3 ps.

============================  ===============  ===============  ==========================
figure                        ``link-c2``      ``link-c3``      ``link-c5``
============================  ===============  ===============  ==========================
hold endpoints before repair  13,874           not kept         2,872 func, 196 shift
hold buffers                  5,399 (stopped)  8,100 (stopped)  1,099 func, 500 shift
worst hold after repair       -66.6 ps         -53.1 ps         0.0 ps func, +3.4 ps shift
============================  ===============  ===============  ==========================

Capture branches (``link-c4``, ``link-c5``)
-------------------------------------------

With one buffer the capture branch ran 92 to 110 ps ahead of the rest of its
lane tree, so the tree's skew (92 to 108 ps at SS) broke the 80 ps target.
``link-c5`` adds a BUFx4 at the head of a branch until it runs at most 70 ps
ahead of its tree at SS::

    capture branch of rx_clk_0: 92.5 ps ahead of its tree with 0 head buffers
    capture branch of rx_clk_0: 67.4 ps ahead of its tree with 1 head buffers
    capture branch of rx_clk_3: 110.1 ps ahead of its tree with 0 head buffers
    capture branch of rx_clk_3: 85.3 ps ahead of its tree with 1 head buffers
    capture branch of rx_clk_3: 61.1 ps ahead of its tree with 2 head buffers
    capture branch of tx_clk: 60.7 ps ahead of its tree with 0 head buffers

Trees of ``link-c5``
--------------------

Insertion counts from the partition pin to each register's clock pin, midway
between early and late arrival, with placement estimates (M5 for clock wires).

==========  ======  =======  =======  =======  =======
clock       corner  min      mean     max      skew
==========  ======  =======  =======  =======  =======
core_clk    SS      227.5    244.0    260.8    33.3
core_clk    FF      131.7    141.6    153.3    21.6
rx_clk_0    SS      122.6    182.2    189.2    66.6
rx_clk_1    SS      131.8    188.0    196.3    64.5
rx_clk_2    SS      120.7    180.7    187.8    67.1
rx_clk_3    SS      141.1    179.2    200.5    59.4
tx_clk      SS       62.5    120.5    123.2    60.7
==========  ======  =======  =======  =======  =======

Every lane and transmit tree is within 80 ps of skew and 350 ps of insertion.
The core tree is 244 ps on average inside the partition, above the plan's
200 ps, which the top must allow for when it balances to the 595 ps insertion.
After the tree and its repair, setup is +9.8 ps at SS and hold 0.0 ps at SS
and FF, with 5,800.3 um2 of cells (56.4%) and 28,102 instances. The tree stage
took 121 s and the shift stage 45 s.

Not checked
-----------

The figures rest on placement estimates. The capture registers run ahead
of their trees by design, so they are listed under ``[[timing.offset]]`` of the
sign-off configuration.
