First placement of the link partition
=====================================

Run ``link-p1`` was the first ``make link-place`` of ``pob_link``, on the
36,790-cell netlist of ``link-s1`` (``EB_DEPTH`` 16). The outline came out at
101.52 x 125.28 um, and global placement, repair and detailed placement all
completed. The run then stopped in the report step, and its timing summary
was wrong in two ways.

Cause
-----

The report step failed on ``report_checks -corner``::

    Error: place.tcl, 69 STA-0562

This OpenSTA selects corners with ``-scenes``, and the field is called
``input_pin``. The per-stage summary also printed ``WNS -0.0 ps`` at every
stage, because it formatted the slack in seconds.

Once the report was rerun on the saved database, the worst setup slack was
-150.2 ps, and the worst hold slack was -4,935 ps. Neither was in a functional
path. Both came from the test clock multiplexers (``u_tx_clkmux`` and
``g_lane[L].u_clkmux``)::

    u_tx_clkmux/_3_/B (AND2x4_ASAP7_75t_L) 5010.00   74.90 -4935.10 (VIOLATED)
    g_lane[2].u_clkmux/_4_/A2 (AO21x2_ASAP7_75t_L) 4965.00 5115.21 -150.21 (VIOLATED)

The flow reads the functional SDC with ``test_mode`` and ``scan_en`` free, so
that repair also sees the shift paths. The timer then infers clock gating
checks where ``test_mode`` meets the clocks in the multiplexer gates, and
times ``test_mode`` against them with its 5 ns input delay on ``scan_clk``.
``test_mode`` is static in every mode, and sign-off holds it, so the checks
have no meaning. They also sent ``repair_timing`` after five endpoints that it
could not fix.

Fix
---

``place.tcl`` drops the inferred gating checks on the multiplexer cells. This
OpenROAD has no ``set_disable_clock_gating_check`` command, so the script calls
``sta::disable_clock_gating_check_inst`` for each cell. The reports use
``-scenes`` and print slack in ps. ``placed.odb`` is now written only after
the reports, so a failed report leaves no database that make would take as
current.

Results
-------

=====================  ===============  ===============
figure                 ``link-p1``      ``link-p2``
=====================  ===============  ===============
netlist cells          36,790           34,919
worst setup slack      -150.2 ps        +30.8 ps
core_clk setup slack   +49.9 ps         +30.8 ps
worst hold slack       -4,935.1 ps      +11.2 ps
cell area              6,577.8 um2      6,447.8 um2
utilization            53.8%            53.8%
=====================  ===============  ===============

``link-p2`` is the next run with the fix, on a newer RTL.

Not checked
-----------

No picture was kept of ``link-p1``, and its final overflow was not recorded.
Global placement stops once the overflow is below 0.10.
