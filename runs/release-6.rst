Sixth make signoff from a clean checkout
========================================

``release-6`` is ``make signoff`` from a fresh clone of commit 25bec93 in an
empty build folder, started at 15:08:48, 47 minutes into the session. The
commit has the mended RTL of 2cd80b4 and c78c946, the partition's closing
ECO with 14 ps of hold margin and a second split at 25 um (2a1283f), the
four-state check's rewrite of the hold queue for Icarus 13 (5592a85) and the
routed repairs' reconnection of a net whose stored global route misses pins
(25bec93, ``top-k4`` in runs/release-5.rst).

Steps
-----

The run was stopped at 20:22:46, before the top's sign-off had ended, so it
has no result as a whole. Its summary and step files read::

    signoff: started at 15:08:48 on commit 25bec93
    signoff build-link         PASS   3986 s
    signoff signoff-link       PASS   2885 s
    signoff build-top          PASS   9473 s
    signoff checks-floorplan   PASS    353 s
    signoff checks-sim         PASS   1332 s
    signoff checks-sta         PASS   2480 s

make reported the top's sign-off (``so-top-12``) as killed, and
``checks-ir``, which waits for it, did not run.

The partition
-------------

The partition was built at 14 threads in 3,986 s (4,312 s in
``release-5``). Its routed repair added 374 cells and its closing ECO 588,
both routed with no violation, and the final database has 29,797 cells at
59.3% of a 92.88 x 114.48 um die, with the flow's setup at +16.9 ps and hold
at +4.2 ps. These are the figures of ``link-k2``, the closing ECO run
alone on ``release-5``'s routed repair.

Its sign-off with the release bars (``so-link-15``, 3 jobs, beside the top's
build, 2,885 s) gives SIGNOFF PASS with 28 checks::

    setup/func/SS   0.013433 ns, rdc_ready to u_rdc/rdc_data[31]$_DFFE_PP_/D
    hold/func/FF    0.00765 ns
    hold/shift/FF   0.004528 ns, rx_data_1[22] to g_lane[1].u_lane/data_pin[22]$_DFF_P_/D
    slew            at most 0.2912 ns (limit 0.32), u_tx/_13275_/B1 at SS
    power           5.415 mW, workload at TT
    ir              0.23% on VDD, 0.22% on VSS
    coverage        100% of lines, 98.2% of branches
    mutants         86.7% (26 of 30), control 95% (19 of 20)
    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The survivors of the draw are those of ``so-link-14``: 1, 3, 23 and 26 over
all modules and 99 in control logic (runs/bench-m6.rst).

.. image:: release-6-link.png

The top
-------

The top was built at 12 threads in 9,473 s (9,810 s in ``release-4``),
beside the partition's sign-off. Its stages took (s)::

    global_place 1,742   place 158   cts 389   global_route 951
    detail_route 1,693   route_hold 1,391   setup_eco 1,170
    close_eco 996        final 277

At global route, after the branch balance, setup read -25.9 ps (-37.7 ps in
``release-5``). Extracted after detailed routing, it read -13.8 ps, and
-14.2 ps after the routed repair, which added 1,452 cells (``release-5``:
-70.9 and -67.1 ps, 2,030 cells). The setup ECO met no RSZ-0074 here; it
added 41 cells, and the closing ECO 31, each routed with no violation. The
extraction of the setup ECO's result, timed outside the run on the same
files at SS and FF (the script of ``top-k4``), read setup +15.5 ps and hold
+5.4 ps. The final database has 61,602 cells at 56.4% of the
407.376 x 233.28 um die, with the flow's final setup at +15.7 ps and hold at
+5.9 ps.

Why the top came out of routing 57 ps better than in ``release-5`` was not
looked into; the two runs differ in the partition's closing ECO, and so in
the partition's views, and in the routed repairs' reconnection, which did
not act in this run.

.. image:: release-6.png

The top's sign-off with the release bars (``so-top-12``, 11 jobs, started
at 18:53:07) had run 5,352 s when the run was stopped. By then 25 checks had
passed (lock, design, size, structure, bench, coverage, equiv, placement,
crossings, gatesim, mutants, grid, rtl, lvs, electrical, parasitics, slack,
corners, power, drc, exceptions, constrained, sdc, ir and macros), 3 were
not applicable, and routing and record had not ended. One check failed::

    FAIL  clocks       11 of 13 items passed, 4645 s
            fail slew/func/TT: 62.045 ps (at most 60), scan_lockup_1_0/CLK; 1 of 7014 pins over
            fail slew/shift/TT: 62.045 ps (at most 60), scan_lockup_1_0/CLK; 1 of 7014 pins over

The top's one lockup latch sat 54.2 um from the leaf buffer that clocks it
and 51.3 um from the flip-flop whose output it takes. Placement put it
between the two trees that it joins, and the clock tree stage then hung it
on the leaf of its segment's last flip-flop. The clock tree stage now
moves such a latch beside that flip-flop (``release-7``).

Its timing reports read setup +15.7 ps (``func`` at SS) and hold +6.2 ps (at
FF, both modes), and its mutant draw leaves 3 and 9 over all modules and 90
and 100 in control logic, as in ``release-5``.

``checks-sta`` passed in 2,480 s: flat timing over the top and its
partitions reads ``func`` setup +9.9 ps at SS and hold +4.2 ps at FF in both
modes, and the flat core clock's skew is at most 59.7 ps over 42,718
registers (insertion 335.6 ps at FF). ``checks-sim`` passed in 1,332 s,
with the four-state reset check at both levels, and ``checks-floorplan``
in 353 s.
