Hand-off views of top-r13 and link-f5
=====================================

``make handoff`` built every view of both levels from the layouts of
``top-r13`` (``build/t15``) and ``link-f5`` (``build/p8``), at two threads
and commit 8abfc4f, and read each one back::

    make handoff HANDOFF_LINK_LAYOUT=build/p8/pob_link HANDOFF_TOP_LAYOUT=build/t15/pob_top \
      HANDOFF_DIR=build/handoff_t15 THREADS=2
    port_timing: PASS
    handoff: 2154 s wall time, exit 0

The layout check passes at both levels (GDS outline 407.376 x 234.36 um and
92.88 x 115.56 um, LEF with 1,876 and 957 pins), the port layout and port
timing pass in all 12 sessions, and the Gray-bus report passes every bus
(96.7 ps of spread and 301.2 ps of datapath at most, both at SS). Excerpt
of the port timing at the top, FF, ``func``::

    pob_top_ff_func    nominal: input setup                       0.0 ps  <= 2 ps  PASS    view minus layout +0.00 ps at reg_wdata[10]
    pob_top_ff_func    nominal: output late arrival               0.3 ps  <= 2 ps  PASS    view minus layout +0.34 ps at fab_rsp_data[49]
    pob_top_ff_func    derated: input setup                      18.9 ps           INFO    view minus layout +18.92 ps at fab_req_data[0], OCV that the check arcs leave out

The full tables and what the read-back leaves out are in the hand-off
document (section Results on top-r13 and link-f5). The failing case
(``make handoff-check-fails``) was not run again on these views.
