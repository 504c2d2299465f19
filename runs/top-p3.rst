Top hold misses on the transmit outputs
=======================================

Run ``top-p3`` is ``make top-place`` after the fix of ``top-p1`` (``BUILD=build``,
four threads). It ran beside ``top-p2``, on the partition views of ``link-p3``
(96.12 x 119.88 um). The nets that join a ``link*`` port straight to a
partition pin are marked do-not-touch, so neither port buffering nor hold
repair can put cells on them. The top RTL now registers ``reg_rst`` on
``reg_clk`` before its synchronizer, which removes the failing path of
``top-p1``.

.. image:: top-p3.png

No logic cell now stands in the lower 50 um of any channel, where ``top-p1``
had 1,902 port and hold buffers in the channel between partitions 0 and 1
alone.

Results
-------

=====================================  =================  =================
figure                                 ``top-p1``         ``top-p3``
=====================================  =================  =================
die                                    439.94 x 238.68    422.66 x 234.36
worst setup slack, core_clk (SS)       +55.2 ps           +38.8 ps
worst setup slack, all groups (SS)     -2,547.8 ps        +38.8 ps
worst hold slack (SS and FF)           +8.8 ps            -122.2 ps
port buffers inserted                  1,786              716
hold buffers inserted                  5,461              652
placed instances                       84,192             77,896
utilization                            60.6%              59.8%
=====================================  =================  =================

The worst core path is the same allocator loop as in ``top-p1``, now 1,074 ps
at SS. The hold figure, also seen in ``top-p2`` (-138.5 ps), is not a real
miss::

    0.0    0.00    0.00 ^ u_link0/tx_clk (pob_link)
    5.19   17.40 -112.52 -112.52 ^ u_link0/tx_data[81] (pob_link)
                          -122.20   slack (VIOLATED)

The partition view gives ``tx_data`` a clock-to-output of 68 ps at FF and a
clock tree path of 105 to 126 ps. The top takes the tree path off the arc, but
``views.tcl`` wrote the arcs from ideal clocks, so they left out the test
multiplexer and clock gate delays that the tree path counts. In ``top-p1`` hold
repair answered the same error with buffers in the channels, which is where
most of the 4,809 hold buffers that this run no longer has went.

Fix
---

``views.tcl`` now propagates the clocks before ``write_timing_model``. A view
written that way gives ``tx_data[81]`` 21.5 ps at FF at the top and 11.8 ps of
hold slack on the same database. The global placement step also marks the
link nets before it starts, since its own timing-driven repair can buffer
them too.

Not checked
-----------

``top-p4`` is the top placement on the fixed views. The die is 1.80:1, because
the centre SRAM stack and the port strip need about 100 um above the
partitions.
