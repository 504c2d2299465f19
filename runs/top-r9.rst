Top with a scan clock trunk, judged flat before its setup ECO
===========================================================

Run ``top-r9`` took ``top-r8``'s placed database through the tree, shift,
routing and routed repair stages with the flow of commit 1476b37: the
partitions' ``scan_clk`` pins on a trunk of their own and aligned to their
``core_clk`` pins in shift (371e49b), and the tester's top-level ports timed
on ``scan_clk`` in the flow's test-pins-free mode (1476b37). It ran in
``build/t9`` at eight threads at the lowest priority beside the sign-off runs
and CI. Its routed repair's result was filled as it was (``build/t9a``) and
timed flat with the partition of record, as ``top-r8`` was in
runs/checks-4.rst. No sign-off run was made on it.

.. image:: top-r9.png

It was started before commit 6617018, so its root delay counted five buffers
instead of four, and its top registers came out 25 ps later than ``top-r8``'s.

Figures
-------

=============================  ==================  ==================
figure                         ``top-r8`` (t8a)    ``top-r9`` (t9a)
=============================  ==================  ==================
root delay buffers             4                   5
registers at global route      479.2-570.9 ps      500.9-597.8 ps
routed, setup WNS (flow)       -39.2 ps            -25.2 ps
final, setup / hold (flow)     -25.0 / -0.8 ps     -19.6 / -8.5 ps
flat clock, SS                 89.9 / 576.1 ps     94.7 / 612.0 ps
flat timing, func SS setup     -35.1 ps            -25.6 ps
flat timing, func FF hold      -0.4 ps             -6.3 ps
flat timing, shift SS hold     -86.1 ps, -3.22 ns  -54.8 ps, -0.84 ns
=============================  ==================  ==================

Skew and insertion are listed as skew / insertion. The flat insertion misses
595 ps by the fifth root buffer, which commit 6617018 removes on the same
placement (runs/top-r8.rst).

The partitions' shift-mode hold inside their transmit side improved from
-86.1 to -54.8 ps and its total from -3.22 to -0.84 ns, but did not close::

    u_link0/u_tx/u_write_reset/u_sync/stage[0][2]$_DFF_P_/D   620.56  565.77  -54.80 (VIOLATED)

The pins were aligned on placement estimates, 7.2 to 19.7 ps apart, and
neither the global route balance nor the routed repair looks at them again.
The next step is to align them once more on the routed estimate, as the
branch balance does for the ``core_clk`` pins, or to sign the partition off
in shift with a stated skew between its two clock pins.

The setup ECO stage of ``build/t9`` was stopped before it finished, so this
run has no final database with its ECO and no sign-off run. Its flat figures
come from the flow's own extraction of the top (``build/chk_t9``,
``build/chk_t9f``).
