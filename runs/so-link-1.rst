Sign-off of the routed partition
================================

Run ``so-link-1`` is ``signoff run signoff/pob_link.toml --out build/so_link
-j 6`` on the routed partition of ``link-f1`` (``build/pob_link/final.odb``
and ``final.gds``), every check, both modes and every corner. It took 24 min.
A first start was stopped after its lock check failed on an
``against = "pin"`` that the configuration had set for ``tx_rst``, which may
not move a locked budget::

    fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/pob_link.toml

The verdict::

    SIGNOFF FAIL pob_link (not signed off): 16 passed; failed: coverage, mutants, gatesim, power, ir, slack, clocks, electrical, sdc, record; open: bench; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Passed: lock, design, size, structure (the five lockup latches listed), equiv,
rtl, crossings (no chain ends on a first synchronizer stage), placement, grid,
routing, drc, lvs, corners, parasitics, constrained and exceptions.

Figures
-------

=============================  ==============================
figure                         value
=============================  ==============================
die                            92.88 x 115.56 um (10,733 um2)
core                           90.72 x 113.40 um (10,288 um2)
cell area, utilization         5,794.9 um2, 56.7%
placed cells                   27,143
setup slack func SS / TT / FF  +5.7 / +115.2 / +155.9 ps
hold slack func SS / TT / FF   -0.3 / +0.6 / -1.5 ps
setup slack shift SS           +4,424.6 ps
hold slack shift SS / TT / FF  -54.7 / -41.7 / -33.9 ps
mean core clock arrival SS     244.2 ps
worst clock-pin slew at TT     65.4 ps
router and deck violations     0 and 0
wire length, vias              236,464 um, 355,496
=============================  ==============================

Misses
------

=======================  ====================================================  =========================================================================================================================================
item                     figure                                                cause and state
=======================  ====================================================  =========================================================================================================================================
slack hold/func          -0.3 ps SS (3 endpoints), -1.5 ps FF (9)              ``iss_data`` into late gated rows; the routed hold repair stopped (``link-e1``)
slack hold/shift         -54.7 ps SS, 5 to 32 endpoints                        ``scan_in`` to a first flip-flop that the reorder hung ahead of the input buffer, and the capture branch into its tree; fixed in the flow
clocks slew              65.4 ps at TT on 19 lane capture registers            BUFx8 at the branch; now a BUFx16f
electrical port_buffers  ``scan_clk``, ``scan_in[3:0]``                        ``buffer_ports`` skips ``scan_clk``, and the reorder bypassed the scan-input buffers; both fixed in the flow
sdc input_delay          ``tx_rst`` [-0.015, 0.685] ns against the mean        SDC counted from the pin; it now uses ``at_mean_arrival``
gatesim                  every run, synthesized and final netlists             assertion of the top's link allocation at 49 ns from random starts
bench and what needs it  workload run fails (999.5 transfers per 1000 cycles)  open bench item; no coverage, mutants, activity, power or drop
record                   no row in ``runs/signoff.csv``                        first whole run
=======================  ====================================================  =========================================================================================================================================

The fixes for the shift hold, the clock slew, the port buffers and ``tx_rst``
went into the flow and the SDC after this run. They are checked only by the
flow run ``link-f2`` (``runs/link-f2.rst``), not by sign-off. Every miss stands
in ``signoff/pending``. The static IR drop against the specification's 0.5%
was not measured, because the power check needs the workload run.
