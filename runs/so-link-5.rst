Partition with setup margin at global route, and its sign-off
=============================================================

Run ``link-f5`` reran the partition of ``link-f4`` from global route in
``build/p8`` (``make link-final views THREADS=7``), with the repair at global
route keeping 10 ps of setup instead of 0. Everything before global route is
the database of ``link-f4``, on the RTL of commit 8a073fe.

.. image:: link-f5.png

============================  ============  ============
figure                        ``link-f4``   ``link-f5``
============================  ============  ============
repair at global route WNS    +1.8 ps       +23.4 ps
final WNS, flow's extraction  +4.2 ps       +15.4 ps
sign-off setup SS             -0.19 ps      +11.9 ps
sign-off hold (worst)         +5.3 ps       +5.6 ps
cell area, final utilization  5,990.6 um2   5,990.1 um2, 58.6%
power                         5.49 mW       5.49 mW
============================  ============  ============

Run ``so-link-5`` (``signoff run signoff/pob_link.toml -D
layout=build/p8/pob_link -j 6 --record --out build/so_link5``) passed 25
checks and failed only the pending row for the setup miss, which no longer
failed::

    SIGNOFF FAIL pob_link (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
            fail pending/setup/func/SS: nothing fails under the pending row pob_link:slack:setup/func/SS: remove the row

The row was removed and the whole run repeated as ``so-link-6``
(``--out build/so_link6``).

The repeated run passed::

    SIGNOFF PASS pob_link: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with setup +11.9 ps at SS, hold +5.6 ps, both modes and every corner, and the
figures recorded in ``runs/signoff.csv``. ``link-f5`` is the partition of
record. On it, ``make check-scan-shift-link`` passes (four chains of 2,715,
200 bits each), and ``make sta-gray sta-clock-link`` with
``STA_LINK_DIR=build/so_link5`` passes: Gray buses at most 96.7 ps of spread
and 301.2 ps of datapath, lane and transmit trees at most 67.1 ps of skew and
205.7 ps of insertion. The routed outline is unchanged: 92.88 x 115.56 um
(10,733 um2), 58.6% final utilization.
