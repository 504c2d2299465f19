Partition rebuild with the closing ECO
======================================

Run ``link-r3`` took the routed repair's result of ``link-r2``
(``build/route/r2``, runs/link-r2.rst) through the closing ECO and fill, at
eight threads, with the flow of commit c7655bd, in ``build/r3``. ``link-r2``
had missed shift hold in sign-off's slack check by 0.8 ps at FF on two lane
inputs (``rx_data_2[30]`` into ``g_lane[2].u_lane/data_pin[30]``), because
the partition's flow times its inputs in ``shift`` only before routing. The
partition now runs the closing ECO of the top as well, from its routed
repair's database, since it has no setup ECO.

.. image:: link-r3.png

The flow's timer, with the shift SDC and ``scan_en`` free, finds the same
endpoint as the worst, 5.7 ps better than sign-off read it on ``link-r2``,
and the 6 ps margin takes it and eleven others::

    routed, extracted: setup WNS 4428.3 ps, TNS 0.0 ps, worst hold 4.9 ps
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   4.923 |   0.000 | g_lane[2].u_lane/data_pin[30]$_DFF_P_/D
        final |       0 |      11 |            0 |    +0.0% |   6.010 |   0.000 | u_tx/g_row[12].hdr_stored[113]$_DFF_P_/SI
    route hold: u_tx/net966, 15 loads 85.8 um from the driver, 1 buffers
    route hold: u_tx/net966, 2 loads 51.3 um from the driver, 1 buffers
    route hold: 0 violations

The stage also split one transmit-row net whose loads read over 288 ps (90%
of the limit). It took 1,279 s, most of it in routing again the 5,250 nets
whose wires lie on M2 pins.

=================================  ==============  ==============  ==============
flow figure, final                 ``link-f5``     ``link-r2``     ``link-r3``
=================================  ==============  ==============  ==============
setup WNS, SS                      +15.4 ps        +18.9 ps        +17.8 ps
hold WNS, FF                       +5.7 ps         +1.0 ps         +1.3 ps
cells                              29,635                          28,603
utilization                        58.6%           57.9%           57.9%
router violations                  0               0               0
=================================  ==============  ==============  ==============

Its whole sign-off run, ``so-link-9`` (``-j 12``, from commit c7655bd),
gives SIGNOFF PASS::

    PASS  slack        30 of 30 items passed, 530 s
    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +12.2 ps and hold +2.6 ps over both modes and SS, TT and FF, a
drop of 0.32% and 5.45 mW. It was run without ``--record``, since the top
of record is built on ``link-f5``'s views, and ``link-f5`` stays the
partition of record. The stages before the closing ECO ran at four threads
in ``link-r2``, while ``make signoff`` builds the partition at eight, so a
``make signoff`` rebuild need not repeat this layout exactly. The project's
partition checks (Gray-bus spread, lane and transmit trees) were not run on
it.
