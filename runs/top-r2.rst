Top trial through global route on the merged RTL
================================================

Run ``top-r2`` took ``pob_top`` at commit 7053009 (before the read-abort and
area changes) from synthesis through global route, in ``build/tt``, on the
views of the routed partition of ``link-f1`` (same outline and pins as later
runs), with ``make top-place`` and ``make top-groute`` at four threads. It was
stopped in the repair at global route, after 25 minutes without a pass, and the
global route was repeated in a session of its own to read the paths.

.. image:: top-r2.png

Stages
------

=====================  ==========  ==========  ===========  ===============================
stage                  setup WNS   TNS         worst hold   note
=====================  ==========  ==========  ===========  ===============================
placed                 +42.2 ps    0           -15.9 ps     56.6%, 55,014 instances
clock tree, repaired   +3.8 ps     0           -6.5 ps      80 balance buffers
shift-mode hold        +4,335 ps   0           +2.8 ps
global route           -596.0 ps   -269.3 ns   -170.4 ps    overflow 0 after 17 extra passes
=====================  ==========  ==========  ===========  ===============================

Clock gate branches
-------------------

The tree builder gave the branches behind clock gates fewer levels than the
free registers. On the database of ``top-r1`` the registers' arrival at SS by
depth below the root was::

    depth  gated  sinks   min_ps  mean_ps  max_ps
       11      1    534    420.4    423.3   429.6
       13      1   1176    474.5    486.1   504.8
       17      0   5620    515.9    532.4   575.3

A new step after the tree (``balance_gates.tcl``) puts buffers ahead of each
early gate and partition clock pin. On ``top-r1``'s database it took the top's
own skew from 155 to 72 ps; in this run the top's registers spanned 524 to
575 ps after the tree, with one lockup latch at 623 ps.

Global route
------------

The global router needed 17 extra iterations to clear overflow, and its wires
came to 1,024,339 um against 595,918 um of placed wire length. The clock tree
moved most::

    clock      corner  sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk   ss       7200     544.9     617.8     822.8     277.9

The worst path launches from a register behind the release lane's second
gate, whose branch the macro tree reaches over a long wire and which the
balance step had delayed by three buffers on the placement estimate::

     46.1   56.9   39.1  105.8 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
      8.9   25.9  106.4  212.1 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
                        768.0 ^ u_order.u_release.second_read$_DFF_P_/CLK
     32.8  458.8  297.1 1966.2 ^ _67267_/Y (NOR2x1_ASAP7_75t_L)
    ...
                       -596.0   slack (VIOLATED)

against a capture register at 525 ps. The tree builder had clustered the
macro tree (126 clock gates, 8 SRAMs and 4 partitions) 231 um wide, and the
placed logic clumped around the centre column with empty space at both ends.

Fixes taken into the next run
-----------------------------

* The top places at a density of 0.52 instead of 0.62, routability driven.
* The top's macro tree is clustered at most 60 um wide, with buffers every
  60 um.
* The balance step keeps a 35 ps margin after the tree and runs again on the
  routed estimate at global route, with 15 ps.

Not done
--------

The repair at global route did not finish, so how much of the miss it would
recover is not known. The database was not routed.
