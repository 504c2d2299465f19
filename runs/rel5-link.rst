Partition built and signed off on the mended RTL
================================================

Run ``rel5-link`` builds ``pob_link`` to GDS with its views from the RTL
that mends the seven defects of release 1.0, as the ``build-link`` step of
``make signoff`` does (``make BUILD=build/release THREADS=14 link-final
views``), in a fresh clone with an empty build folder. ``so-link-13`` is the
``signoff-link`` step on that layout (``signoff run --release`` at 3 jobs),
run beside the top's build. The partition's RTL changes are the read buffer's
whole-read decision (16 cells and one flip-flop in ``u_rdc``) and the unknown
control word's own error pulse. The bench that ``so-link-13`` ran is the one
of that RTL before the top-level defect tests were merged (twelve runs, with
``read_overflow`` on its own).

The routed repair
-----------------

The first build stopped in the routed repair. The routed extraction read hold
at -36.4 ps, and the repair found 1,325 endpoints short of its 6 ps margin.
Timed alone on ``routed.odb`` at zero margin, 182 endpoints fail, and 164 of
them are ``iss_*`` inputs into the transmit rows' D pins, whose gated branch
reaches the rows 58.5 ps after the mean arrival that the port budget counts
from (SS, worst -7.5 ps). The stage's log::

    routed, extracted: setup WNS 17.6 ps, TNS 0.0 ps, worst hold -36.4 ps
    route hold: 401 cells added, 27419 held in place
    route hold: 4975 nets with wires on M2 pins to route again
    [ERROR GRT-0116] Global routing finished with congestion.

The 401 hold buffers left the incremental route over capacity, and the stage
stopped before the detailed router could try. ``release-4`` needed fewer
buffers at this stage on the same flow; the small RTL change moved the
placement and the tree enough to need more. The stage now lets the
incremental route end over capacity and leaves the overflow to the detailed
router, whose violations the stage counts and sign-off fails on. On the
second try the incremental route ended with an overflow of 1 and the
detailed router with 0 violations::

    route hold: overflow 1 after the incremental route
    route hold: 0 violations

Only the routed repair and the stages after it ran again (2,204 s). The first
try took 2,431 s up to the stop.

Stages
------

==================  =========  ========================================
stage               time       result
==================  =========  ========================================
global placement    204 s      54.4% placed
clock tree          285 s      942 hold buffers, hold +2.2 ps
shift hold          62 s       839 hold buffers, hold +3.1 ps
global route        126 s      no overflow; setup +0.7, hold -0.7 ps
detailed route      1,360 s    0 violations
routed repair       1,038 s    401 buffers; overflow 1; 0 violations
closing ECO         753 s      40 cells; 0 violations
final               109 s      setup +5.7 ps, hold +3.6 ps
==================  =========  ========================================

The final database has 29,319 cells at 58.9% of the core (``release-4``:
29,135 cells, 58.3%, setup +12.9 ps, hold +5.2 ps).

.. image:: rel5-link.png

Sign-off
--------

``so-link-13`` gives::

    SIGNOFF PASS pob_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

in 3,022 s, with the release bars.

=================================  ==============  ==============
figure                             so-link-13      so-link-12
=================================  ==============  ==============
setup (func, SS)                   +1.2 ps         +9.0 ps
hold (shift, FF)                   +2.5 ps         +3.4 ps
synthesized cells                  23,941          23,949
power                              5.43 mW         5.47 mW
IR drop                            0.28%           0.31%
clock-pin slew                     46.2 ps         40.1 ps
lines / branches covered           100% / 98.2%    100% / 99.1%
mutants (control logic)            86.7% (100%)    86.7% (100%)
router and deck violations         0               0
=================================  ==============  ==============

Setup at SS keeps 1.2 ps, against 9.0 ps on the release-1.0 layout. The four
surviving mutants are the sites judged in runs/bench-m3.rst (survivors 0, 2,
23 and 26 there), numbered 1, 3, 23 and 26 in this draw::

    survivor 1 (all): rtl/link/pob_link_deskew.sv:36: bit 1 of 'timer[lane]' inverted in 'timer[lane] == TIMER_BITS'(HOLD_LIMIT)'
    survivor 3 (all): rtl/link/pob_fifo_reset.sv:44: u_tx.u_read_reset.leave stuck at 1
    survivor 23 (all): rtl/common/pob_sync.sv:21: bit 0 of a constant inverted in 'stage[STAGES-1]'
    survivor 26 (all): rtl/link/pob_fifo_reset.sv:55: u_tx.u_read_reset.leave stuck at 1 in 'leave ? RUN : CLEAR'

Not checked
-----------

The project's own checks (flat timing, trees, Gray buses, IR sum, floorplan)
need the top and were not run on this partition. ``make signoff`` has not
been run on the mended RTL.
