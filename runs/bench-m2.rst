Partition mutants and the unknown control word
==============================================

The partition's own mutant draw (``signoff run signoff/pob_link.toml --only
mutants``) caught 24 of 30 mutants on commit ea571e4, against the
specification's bar of 26, with two more survivors in control logic. New
checks in the ``errors`` run answer three of them:

=========  ==============================================  ==========================================
mutant     what it changes at the ports                    check
=========  ==============================================  ==========================================
14         an unknown control word on lane 3 no longer     a bad control word on lane 3, then a
           marks its flit as bad                           write completion outside the window: the
                                                           link goes down, ERROR_STATUS[8] set, [4]
                                                           clear
101, 106   after a transmit reset the rest of a write      an 8-beat write held before its fourth
           goes out with no header                         beat, a transmit reset, then the rest;
                                                           the partner fails a first flit after a
                                                           transmit reset that is not a header
8          the decoder's framing is not cleared while      a read completion cut by a lane reset,
           the link is unaligned                           then write completions: none reaches the
                                                           top; passes on the mutant as well
=========  ==============================================  ==========================================

With these, the draw caught 25 of 30 (20 of 20 in control logic), in 352 s
at three threads. Mutant 0 (the deskew hold limit moved from 12 to 14 core
cycles) and 23 (one synchronizer stage fewer on a read pointer) change
nothing that the specification fixes; 2 and 26 (the transmit FIFO's read half
leaving reset early) would need a second reset within a few transmit cycles,
which no check builds yet.

A first form of the mutant 14 check sent two unrequested read completions
after the bad word, and it failed on the unmutated RTL::

    12843.3 ns ERROR read completion after an unknown control word on link 0 lane 3 was taken

Deskew stayed aligned after an unknown control word and went on decoding,
while the interface document (Link receive format) and the plan say that the
word loses alignment and sends deskew back to search. ``pob_link_deskew`` now
counts an unknown control word as lost alignment, and the ``errors`` run
keeps both forms of the check. All eleven runs pass on the fixed RTL, and the
``errors`` run of the same bench on a copy with the old deskew fails again::

    13913.3 ns ERROR read completion after an unknown control word on link 0 lane 3 was taken The
routed partition of run ``link-f1`` predates this fix, and the mutant figure
above was taken before it.
