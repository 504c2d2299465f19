Project checks on the routed partition and the merged RTL
=========================================================

Run ``checks-1`` is the project's own checks beside sign-off, on the routed
partition of ``link-f1`` (``build/pob_link/final.odb`` with its SPEF per
corner) and on the RTL of commit 11988a3:
``make sta-gray sta-clock-link sta-slvt THREADS=2``, then
``make check-four-state check-release-latency``. All of them pass. The flat
clock check, flat timing and the IR-drop sum were not run, because the top
has no routed database and no whole sign-off run has judged power.

Gray pointer buses
------------------

Ten buses at SS, TT and FF, found by query, read from the final database and
its SPEF. The worst of each figure::

    ss  g_lane[3].u_lane/u_read_ptr (core_clk -> rx_clk_3) spread     99.4 ps  <= 250 ps   PASS
    ss  g_lane[3].u_lane/u_read_ptr (core_clk -> rx_clk_3) datapath  274.2 ps  <= 1000 ps  PASS

This report is the hand-off's Gray-bus skew report
(``build/checks_sta/gray_skew.rpt``, rebuilt by ``make sta-gray``).

Lane and transmit trees
-----------------------

=============  =========  ==============
clock (SS)     skew       insertion
=============  =========  ==============
rx_clk_0       74.7 ps    197.7 ps
rx_clk_1       73.2 ps    203.5 ps
rx_clk_2       75.5 ps    197.9 ps
rx_clk_3       50.2 ps    192.6 ps
tx_clk         63.6 ps    128.7 ps
=============  =========  ==============

Against 80 ps and 350 ps from the partition pin. The partition's core tree
reads 45.6 ps of skew and 284.6 ps of insertion at SS from its own pin; it is
judged only flat, across the top.

SLVT, reset and latency
-----------------------

* SLVT share: 0% in the partition (27,139 cells), in the top's placed cells
  and over all levels with the partition counted four times.
* Four-state reset check: both levels pass, with no unknown sample in 600
  (partition) and 720 (top) core cycles after reset.
* Release latency at the top's partition ports: 5 core cycles for a
  completion that frees one tag and for one that frees a run of 254, against
  the bound of 7::

      release_latency: run of 254 tags 5 cycles, one tag 5 cycles, bound 7
