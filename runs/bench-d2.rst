Unknown control word at an idle position
========================================

Run ``bench-d2`` runs the partition's receive-error test (``make
link-tb-receive``, ``EB_DEPTH`` 10, lane clocks +300 ppm, seed 5) with four
new cases: the unknown control word 0x1234_5678 with ``rx_ctrl_L`` high on
one lane and idle words on the other three, once for each lane. It ran on the
RTL of commit 2cd80b4 under the testbench of commit c78c946, and on the RTL
of c78c946.

Cause
-----

Idle words are dropped at the lane, so at an idle position the lane with the
unknown word holds the only valid head. Deskew raised its control error only
when it took a flit, which needs all four heads valid, so the word stayed at
its lane's head until the 12-cycle hold ran out and the timeout reported
alignment lost. The control error is now raised from the head alone while
aligned.

Results
-------

On 2cd80b4 the four cases with data on the other lanes pass and the four
idle cases fail, each with an ``sts_error[0]`` pulse in place of the
``sts_error[1]`` pulse::

    control word 12345678 on lanes 0001, idles on the others
    ERROR at 3090.528 ns: sts_error[1] high in 0 cycles for the control word on lanes 0001, expected 1
    ERROR at 3090.528 ns: sts_error[0] high in 1 cycles for the control word on lanes 0001, expected none
    ...
    error pulses 4 4 6
    FAIL: 8 errors

On c78c946 every case passes, and each word gives one ``sts_error[1]``
pulse and realigns on the next marker::

    control word 12345678 on lanes 1000, idles on the others
    ...
    error pulses 0 8 6
    PASS

``make link-test`` (the four smoke runs, the pointer code and its failing
case) and ``make bench`` (twelve runs) pass on c78c946. The top's bench does
not show which ``sts_error`` bit pulsed, so the case has no top-level test.
