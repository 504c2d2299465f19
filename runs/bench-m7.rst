Top mutants 90 and 100 on the register port
===========================================

The top's draw on the mended RTL leaves two survivors on the register port::

    90 (control): rtl/top/pob_regs.sv:147: u_regs.done_seen inverted as the condition of
                  'if (done_seen) begin', in the logic of u_regs.port_req
    100 (control): rtl/top/pob_regs.sv:341: 'step == 2'd2' stuck at 1, in the logic of
                  u_regs.u_read_gate.enable

With the mutant, ``port_req`` falls one ``reg_clk`` cycle after it rises
instead of staying high until the core's ``done`` is seen. ``port_state``,
``reg_ack`` and ``reg_rdata`` keep the real condition. The bench was built on
a copy of ``pob_regs.sv`` outside the repository with the change made by
hand, and every run was compared with the same run on the unchanged RTL. The
port alone was also simulated in a small harness outside the repository, with
the core clock and ``reg_clk`` set freely.

==========  ============================================  ==========================================
mutant      change                                        verdict
==========  ============================================  ==========================================
90          the register side holds its request for one   not visible at the ports at the 850 MHz
            ``reg_clk`` cycle, and the core side's        core clock. No check was written
            ``done`` becomes a pulse of 4.7 to 5.9 ns
100         the read value is captured in every step of   not visible at the ports, as mutant 99
            the access, so the last capture is one core   of release 1.0's draw
            cycle later
==========  ============================================  ==========================================


Cause
-----

The request reaches the core side 2 to 3 core cycles after it rises. The
access then takes 4 steps, and ``done`` rises 7.06 to 8.23 ns after
``port_req``. With the mutant, ``port_req`` falls at the next ``reg_clk``
edge, 10 ns after it rose. ``done`` falls two core cycles after the request
crossing sees it low, which is 12.35 to 13.53 ns after ``port_req`` rose. So
the pulse always spans the ``reg_clk`` edge 10 ns after the request. It is
taken there with at least 1.77 ns of margin before the edge and 2.35 ns after
it, whatever the phase between the clocks. Its timing is set by the request's
own edge, so a few hundred ppm on ``reg_clk`` does not move it. The harness
measured these bounds over 5,000 accesses at periods of 10.000, 10.003 and
9.997 ns.

The bench's ``reg_clk`` does not have a fixed phase. Its period is exactly
10 ns against 1.176 ns, so its rising edge takes 147 phases to the core
clock, 8 ps apart, every 1.47 us. A sweep of the phase therefore adds nothing.
The harness saw no missed ``done`` at any phase, with ``reg_clk`` at 10.000,
10.003, 9.997, 10.05 and 9.95 ns and four start phases, 3,000 accesses
each.

The pulse would be missed only if the access ended after that ``reg_clk``
edge, which needs a core period above 10/7 ns (below 700 MHz). In the
harness at 1.45 ns, 2,894 of 3,000 accesses were never acknowledged. At
1.40 ns and faster, none were missed. The interface document and the
requirements fix the core clock at 850 MHz, so that case is outside the
specification.

What the mutant changes at the ports at 850 MHz is time alone. ``done`` falls
earlier, so software that raises ``reg_req`` again in the cycle after
``reg_ack`` falls is acknowledged in 4 ``reg_clk`` cycles instead of 5. After
a core reset, the repeated access is mostly one cycle earlier. With a 16-cycle
core reset placed at 400 offsets into an access, 399 accesses were
acknowledged with the same or fewer cycles than on the RTL and every one
returned the right data. One took 5 cycles longer, where the two runs had
drifted apart in time, and was not looked into. With a 4-cycle register reset
at 400 offsets, both versions cut the same 341 accesses and the access after
each reset read correctly. The interface gives no access latency. So a check
that fails the mutant would hold the RTL to a turnaround that is not
specified. The bench's software waits one more ``reg_clk`` edge after
``reg_ack`` falls, so it does not see even that difference.


Read capture (mutant 100)
-------------------------

Mutant 100 is the change that release 1.0's draw numbered 99, at line 336
then (runs/bench-m4.rst). The mend of the register port left the read gate,
the read value and ``read_hold`` as they were, so that verdict stands and no
bench run was made for it here. A read has no side effect on any register,
so the value one core cycle later differs only where a counter or status
bit changes in that cycle, which the port, asynchronous to the core clock,
cannot tell from a read a cycle later. With the mutant ``read_hold`` changes
in the core cycle that sets ``done``, and it is still stable for at least a
``reg_clk`` period before ``reg_rdata`` takes it, because ``done`` crosses
through a two-flop synchronizer first.


Bench runs
----------

All twelve runs give the same output on both versions, timestamps included,
apart from the copy's ``MUTANT 90 on in pob_tb.dut.u_regs`` line. On the
unchanged RTL (``make bench`` in a build folder of its own)::

    bench workload       PASS    3.3 s
    bench ordering       PASS    3.2 s
    bench short_writes   PASS    2.9 s
    bench reset_each     PASS    4.5 s
    bench reset_min      PASS    3.9 s
    bench link_abort     PASS    2.0 s
    bench errors         PASS    4.6 s
    bench wrap           PASS    2.1 s
    bench release_mix    PASS    1.9 s
    bench reads          PASS    1.6 s
    bench registers      PASS    3.1 s
    bench reset_core_alone,stale_fences,hold_count,latency_max,state_reads,read_overflow PASS    5.5 s
    FIGURE read_beats_per_kcycle 261.5
    FIGURE short_writes_per_kcycle 750.2
    FIGURE accepted_beats_per_kcycle 1000.0

On the mutated copy::

    bench registers      PASS    3.0 s
    18593.3 ns registers: 337 requests, 1090 transfers, 54 response beats, 193 register accesses

The other eleven runs also passed on the copy, in 37.1 s all together.


Result
------

===================================  ==============  ==============
figure                               RTL             mutant 90
===================================  ==============  ==============
``make bench``, twelve runs          12 of 12,       12 of 12,
                                     38.6 s          37.1 s
``registers`` run output             identical       identical
back-to-back turnaround (harness)    5 reg cycles    4 reg cycles
missed ``done`` at 850 MHz           none            none
===================================  ==============  ==============

The testbench is unchanged. Mutant 90 stays a survivor, judged not visible at
the ports within the specification. A check at a core clock below 700 MHz
would catch it, but only if the specification first gave the register port a
lower core clock. Not checked here: the tool's own draw on this commit, and
netlists.
