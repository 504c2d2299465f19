Routed repair margins on the partition
======================================

After ``so-link-3`` missed setup by 0.19 ps on one path (``iss_hdr[1]`` into a
transmit row's gate enable), the routed repair stage was run again on the
routed database of ``link-f4`` with wider margins, each in a copy of its
folder (``make link-final views``, seven or six threads):

==========  =========================================  ================  ============
run         routed repair                              flow's final WNS  sign-off WNS
==========  =========================================  ================  ============
link-f4     setup margin 5 ps                          +4.2 ps           -0.19 ps
link-e3     setup margin 10 ps                         -2.9 ps           not run
link-e4     setup 10 ps, hold repair keeps 10 ps       -2.9 ps           -7.24 ps
link-e5     setup 25 ps, hold repair keeps 10 ps       -2.9 ps           not run
==========  =========================================  ================  ============

Run ``so-link-4`` (``signoff run ... -D layout=build/p6/pob_link``) was
stopped once its slack check had reported::

    fail setup/func/SS: -0.00724 ns (at least 0), iss_hdr[1] to u_tx/g_row[9].u_data_gate/u_icg/ENA; 7 of 21800 endpoints miss

In ``link-e5`` the setup repair reached +28.2 ps on the extracted database
before routing, by resizing three cells, and the hold repair inserted the
same 364 buffers as in ``link-f4``. The final extraction then read -2.9 ps
on the same path: the input buffer of ``iss_hdr[1]`` (a BUFx3 with 17 loads)
drives a long wire towards the transmit rows, and routing the 732 touched
nets again moved it. The wider margins did not reach the path that routing
moves, so the stage keeps the 5 ps of ``link-f4``, and ``link-f4`` stays the
partition of record with its 0.19 ps miss. Closing it needs a stronger input
buffer or a placement of the gate enables' logic nearer the ``iss_hdr``
pins, not a wider margin.
