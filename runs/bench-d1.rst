Tests of the seven release 1.0 defects
=====================================

Run ``bench-d1`` runs the project's tests of the seven defects found at the
ports of release 1.0 twice: with the RTL of release 1.0 (commit d2c13ef)
under the testbench of commit 2cd80b4, and with the RTL of 2cd80b4. Every
test fails on the first and passes on the second.

The testbench has twelve runs at most, so the six new top-level parts run as
one bench run, from an all-ones power-up state (``+verilator+rand+reset+1``)
with a core reset between two parts::

    +test=reset_core_alone,stale_fences,hold_count,latency_max,state_reads,read_overflow

``make bench-parts`` runs each part alone, and ``reset_core_alone`` also from
random start states 1 to 4. Which ``sts_error`` bit pulsed cannot be seen at
the top's ports, so the partition's own cases are in the link unit test
(``make link-tb-receive``). The fence cases also have unit tests in the
ordering unit test.

On the RTL of release 1.0
-------------------------

``make bench-parts``::

    bench reset_core_alone     FAIL  83.3 ns ERROR ID right after core reset reads 00000000, expected 504f4231 (mask ffffffff)
    bench stale_fences         FAIL  1863.0 ns ERROR sweep field: read #8 of stream 200 still held 47.1 ns after its last dependency completed, bound 46.0 ns
    bench hold_count           FAIL  543.3 ns ERROR HOLD_COUNT reads 1 with a 1-beat read waiting for credits on 1 links and a flag behind it, expected 2
    bench latency_max          FAIL  1243.3 ns ERROR LINK_LATENCY_0 = 01150117 in read 7, maximum below the last
    bench state_reads          FAIL  1513.3 ns ERROR LINK_STATE = 0000ddd9: link 0 in state 1 with sts_up 0 reads usable 1
    bench read_overflow        FAIL  3663.3 ns ERROR link 0 reported an error for read completions that fit the room left (ERROR_STATUS 00000100)
    bench reset_core_alone/1   FAIL  83.3 ns ERROR ID right after core reset reads 00000000, expected 504f4231 (mask ffffffff)
    bench reset_core_alone/2   FAIL  443.3 ns ERROR register access to 0000 never acknowledged
    bench reset_core_alone/3   FAIL  83.3 ns ERROR ID right after core reset reads 00000000, expected 504f4231 (mask ffffffff)
    bench reset_core_alone/4   FAIL  83.3 ns ERROR ID right after core reset reads 00000000, expected 504f4231 (mask ffffffff)

``make link-tb-receive`` ends ``FAIL: 32 errors``, among them::

    ERROR at 403.368 ns: sts_error[1] high in 0 cycles for the control word on lanes 1111, expected 1
    ERROR at 403.368 ns: sts_error[0] high in 1 cycles for the control word on lanes 1111, expected none

and each read that does not fit gives one ``sts_error[2]`` pulse per beat,
with beats of it offered on ``rdc``. ``make order`` ends ``ORDER FAIL, 6
errors``, with R2 not released within 7 cycles of F's completion in
``sweep_zero_field``, ``lap_old_field`` and ``deep_entry_two_laps``.

On the mended RTL
-----------------

``make bench`` passes all twelve runs (31.8 s of runs, the combined run
4.0 s), ``make bench-parts`` passes every part and start state, and
``make link-test``, ``make link-tb-receive``, ``make order``,
``make scan-unit`` and ``make top-shell`` pass. The figures of the
``workload``, ``short_writes`` and ``reads`` runs are 1000.0, 750.2 and
261.5 per 1,000 cycles (263.8 reads before, see below).

Not covered
-----------

The register port's bad start states with a held access to LINK_ENABLE,
LINK_ABORT, POISON or ERROR_STATUS cannot be set from the ports, and the
bench may not reach inside the design, so they are not tested. The all-ones
start leaves the port idle with its request set, but on address 0xFFFF.
The release bound in ``stale_fences`` is checked at the link pins as the
measured latency of a single release plus 12 ns, because the bench does not
see the partition ports. ``state_reads`` places its lane resets and first
markers by a sweep of one lane cycle per round, found on the RTL of release
1.0, so a design whose timing moved by more than about one lane cycle could
pass it without showing the bits a cycle apart.

The ``reads`` run reads 261.5 beats per 1,000 cycles, against 263.8 before,
because the release decision now counts a read in stage 2 against every
link. No requirement states that figure.
