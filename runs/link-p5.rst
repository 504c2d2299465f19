Link partition at EB_DEPTH 10
=============================

Run ``link-s3`` synthesizes ``pob_link`` with ``EB_DEPTH`` 10, the depth chosen
from ``link-s2``, and run ``link-p5`` places it (``make link-place
BUILD=build/rel THREADS=8``). The outline was redrawn from the new synthesis.

.. image:: link-p5.png

==================================  ========================================
figure                              value
==================================  ========================================
synthesized cells, flip-flops       23,974, 10,860
die                                 92.88 x 115.56 um
core                                90.72 x 113.40 um (10,288 um2)
worst setup slack, core_clk (SS)    +55.9 ps
worst hold slack (SS and FF)        +10.9 ps
final global placement overflow     0.0988
cell area                           5,447.2 um2
utilization                         52.9%
placed instances                    26,128
==================================  ========================================

The worst core path is unchanged from ``link-p4``: from the issue port, whose
600 ps budget leaves the rest of the cycle inside the partition, to the
transmit FIFO's write pointer::

    Endpoint: u_tx/u_write_ptr/addr[2]    54.8   slack (MET)

Utilization is below the 58% that the outline is drawn for, because the
outline allows 10% growth for the clock tree and repair, which are not built
yet. Clock trees, scan chains and routing were not run.
