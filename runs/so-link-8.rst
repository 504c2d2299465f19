Partition sign-off on the current constraints
=============================================

Run ``so-link-8`` is the whole ``signoff`` run of ``pob_link`` on the layout
of record (``link-f5``, ``build/p8/pob_link``) at four jobs, after commit
5ae2e63, in 43 minutes beside a top layout run.

Two inputs changed since ``so-link-6``. The partition's functional SDC now
defines the core clock on the ``scan_clk`` pin as well, since the top drives
that pin from the core clock net (design review R24). Without it the power
check failed, because the workload ran the pin at the core period while the
functional mode signed it off at the scan period::

    FAIL  power        8 of 9 items passed, 1567 s
            fail period/scan_clk: the workload test=workload runs scan_clk at 1.178 ns, and the mode func signs it off at 10 ns

The bench's ``errors`` run gained the parity-fault plusargs, and the
partition's design file states that the bench clocks ``scan_clk`` at the
core period. A first start with ``tx_rst`` timed from the pin failed its lock
check and was stopped (runs/so-link-7.rst).

Result: **SIGNOFF PASS**, 27 checks passed, with frozen, macros, antenna,
rebuilt, levels, faults and record not applicable.

=========================  ======================================
figure                     so-link-8
=========================  ======================================
setup / hold slack         +11.9 ps / +5.6 ps
die area                   10,733 um2 (goal at most 10,800)
power                      5.51 mW
static IR drop             VDD 0.29%, VSS 0.32% (limit 0.5%)
coverage                   100% of lines, 99.1% of branches
mutants                    26 of 30, 20 of 20 in control logic
=========================  ======================================

The layout and its views are unchanged from ``link-f5``, so the top keeps
reading the same partition views.

.. image:: link-f5.png
