Ninth sign-off run, a whole make signoff of the mended release decision
=======================================================================

``release-9`` is ``make signoff`` from a fresh clone of commit df2df9e, the
RTL of 74490b0 (the release decision mend) with the bench part
``held_behind_writes`` and the top's timing ECO stage, started at 05:45:30
in an empty build folder. It is the first whole run of that RTL:
``release-8`` ran the same steps apart, and its machine was shut down before
the top's sign-off ended (runs/release-8.rst).

The machine of this run has 15 cores of an Intel Xeon at 2.0 GHz. Its
stages took longer than ``release-8``'s on the same inputs (the partition's
build 4,160 s against 2,936 s, the top's global placement 1,722 s against
923 s), and gave the same figures where both were read: the partition's
final timing (+16.7 ps setup, +4.5 ps hold, 29,801 cells at 59.3%) and the
top's global route (-114.3 ps setup at SS).

Steps
-----

================  ========  =========================
step              time      result
================  ========  =========================
build-link        4,160 s   PASS
signoff-link      3,645 s   SIGNOFF PASS (so-link-18)
build-top         11,150 s  PASS
signoff-top       5,330 s   SIGNOFF PASS (so-top-18)
checks-sim        1,219 s   PASS
checks-sta        2,431 s   PASS
checks-ir         1 s       PASS
checks-floorplan  299 s     PASS
the run           20,641 s  SIGNOFF RUN PASS
================  ========  =========================

Report excerpts::

    SIGNOFF PASS pob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       18 of 18 items passed
    func_ss   setup WNS      5.1 ps  >= 0 ps  PASS   (flat timing)
    func_ff   hold WNS       5.9 ps  >= 0 ps  PASS   (flat timing)
    func_ss   core_clk tree skew 60.3 ps <= 100 ps, insertion 564.4 ps <= 595 ps
    release_latency: run of 254 tags 5 cycles, one tag 5 cycles, bound 7

The partition
-------------

``so-link-18`` gives SIGNOFF PASS with the release bars, 28 checks passed
and 6 not applicable, in 3,645 s: setup +13.7 ps (``func`` at SS), hold
+4.5 ps (``shift`` at FF), clock-pin slew at most 39.9 ps at TT, core-clock
port skew at most 24.7 ps against 58.8 ps, IR drop 0.23% (VDD) and 0.22%
(VSS) against 0.5%, 5.41 mW on the workload at TT, 100% of lines and 98.2%
of branches, mutants 86.7% (26 of 30) and 95% in control logic (19 of 20),
survivors 1, 3, 23, 26 and 99 as before, and its recorded figures within 2%
(18 of 18)::

    figures: synth_cells=23951 die_area_um2=10633 core_area_um2=10190 cell_area_um2=6000.6
             power_mw=5.4142 setup_slack_ns=0.013707 hold_slack_ns=0.004529 timed_endpoints=44436
    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top
-------

The top's flow gave the figures of release-8 (-114.3 ps at global route,
timing ECO of nine cells, final +11.1 ps setup, +5.0 ps hold, 61,984 cells
at 56.5%); its layout picture is byte for byte the same file as release-8's.

.. image:: release-8.png
 so-top-18
gives SIGNOFF PASS with the release bars: setup +11.1 ps, hold +5.9 ps,
cell area 7,206 um2, 44,737 synthesized cells, 84.1 mW, recorded figures
within 2% (18 of 18), mutant survivors 9, 90 and 100.

