Partition mutant 99 after the idle-position mend
================================================

The partition's draw in ``so-link-14`` (release-5, commit babd6c7) left one
mutant in control logic that earlier draws did not have, since the line it
changes is new in commit c78c946::

    survivor 99 (control): rtl/link/pob_link_deskew.sv:66: u_deskew.run stuck at 1 in 'aligned & run',
                           in the logic of u_deskew.bad_word

The control score is 95% (19 of 20, at least 70), and the draw over all
modules keeps the four survivors of ``so-link-13``. This record judges
mutant 99 against the interface document by reading the RTL. No check was
written and no simulation was run for it.

==========  ============================================  ==========================================
mutant      change                                        verdict
==========  ============================================  ==========================================
99          an unknown control word raises the control    not visible at the ports within what the
            error while aligned even in the cycle the     specification fixes
            enable or a lane's activity has fallen
==========  ============================================  ==========================================

``run`` is the registered ``cfg_enable`` and the four lanes' active bits.
While ``run`` is low, ``aligned`` falls at the next edge, so ``aligned`` high
with ``run`` low lasts exactly one core cycle: the first cycle after the
registered enable or a lane's active bit falls. An unknown control word
reaching a lane head before that cycle has already raised the error with
``run`` high, the same in both designs. So the mutant differs only for a word
that reaches its lane head in that one cycle, where it pulses
``sts_error[1]`` and the design does not.

For ``cfg_enable`` this moves the last position that still reports an
unknown control word one core cycle later, so that errors are reported for
words reaching the deskew up to two core cycles after ``cfg_enable`` falls
at the pin. The interface (Link receive) fixes the same window for read
beats, stored when received up to two cycles after ``cfg_enable`` falls, and
fixes neither bound for receive errors. The lane crossing between a word at
the pins and the same word at its lane head varies by more than a core cycle
with the lane clock's phase, so the pins cannot place a word in that cycle.
For a lane reset, the lane's active bit comes through the lane's reset
synchronizer, and the interface asks only that the reset itself pulse no
bit; a control word on another lane in the same cycle is a separate error
and may be reported.
