Parity faults, elastic-buffer overflow, release rate and hold-queue peaks
==========================================================================

Four open items of the top's testbench are settled or bounded here, on the
frozen RTL (commit 4dee83c). No design file was changed; the SRAMs'
simulation models in ``rtl/macros`` were. The bench was built with ``make
bench-build``, and single runs used the same binary.

Parity errors (ERROR_STATUS bits 14 and 15)
-------------------------------------------

The SRAM models ``fakeram7_256x34`` and ``fakeram7_256x32`` now take a plusarg
that flips the top bit of their read data. The fence model flips it on every
read of one address (``+fakeram7_256x34_bad_addr=200``, streams 400 and 401 in
both banks), and the tracker model on every read of a word whose bits [8:0]
hold a given value (``+fakeram7_256x32_bad_low=402``, the tracker words of
stream 402). Only the ``errors`` run gets these plusargs, in ``design.json``
and in ``mk/bench.mk``, and no other step of it uses those streams. The bench
does not reach into the design.

Three steps were added to ``errors``. A flag of stream 400 whose fence word is
bad must wait for a held write of stream 20 on another link, and ERROR_STATUS
bit 14 must be set. A 4-beat write of stream 402 whose completion meets a bad
tracker word must set bit 15, leave LINK_LOAD at 4, count in LINK_COUNT and
leave LINK_LATENCY unchanged. A 1-beat write of stream 402 held on a second
link is then met by that link's abort walk, which must mark all 512 streams,
and the abort of the first link must clear its load::

    6823.3 ns errors: fence parity error on stream 400
    7503.3 ns errors: tracker parity errors on stream 402
    8473.3 ns errors: abort of link 1 with a bad tracker word outstanding
   11493.3 ns errors: unknown control word on link 3 lane 1

Each check was seen to fail with its injection left out::

    7240.2 ns ERROR flag of stream 400 with a bad fence word left before a write of stream 20    (no plusargs)
    8153.3 ns ERROR tracker parity error not reported (ERROR_STATUS 00000000)                   (fence plusarg only)

The first build of the new steps left the completions of two links held after
the tracker step, and a read of the ``marker missing`` step was never answered
(``14534.6 ns ERROR read #985 of stream 6 was never answered``). The step now
holds only the link whose write the abort must meet.

The coverage exclusions of ``pob_fence`` (``read_bad``) and of the abort
walk's sweep in ``pob_link_state`` were removed from ``signoff/pob_top.toml``,
since the bench now reaches both.

Elastic-buffer overflow (mutant 103)
------------------------------------

The plan said that a word finding its buffer full is dropped, but not when a
partner can fill a buffer. The specification now states it (Link partition,
Elastic-buffer overflow): the lanes of a link share the partner's transmit
clock, so only a partner whose lanes run at different word rates, outside the
requirements' +/-300 ppm, lets a lane's lead grow until its buffer overflows.
The word is dropped and never written over a stored word, the next marker is
out of step, and the link goes DOWN. The buffer overflows once the lead is
between 8.1 and 13.5 ns, and the check allows 15 ns.

The bench's partner now has an own ppm offset per lane (``lane_ppm``). The
last step of ``errors`` runs lane 1 of link 1 at +2,000 ppm against its other
lanes, with completions outside the window in every word position, and reads
LINK_STATE until the link is DOWN. Mutant 103 was run on the sign-off flow's
mutated netlist of run ``so-top-4`` (``+signoff_mutant=103``), built with this
bench, at the same seed::

    29193.8 ns errors: link 1 down with lane 1 11.7 ns ahead, 2.4 ns of it from the lane delays   (RTL)
    32234.2 ns errors: link 1 down with lane 1 17.8 ns ahead, 2.4 ns of it from the lane delays   (mutant 103)

The mutant writes the word over the oldest entry, so the lane keeps its word
count and stays in step until an overwritten word is a marker, three words
later at this seed. The mutant's run was made with a first limit of 11 ns,
which the RTL missed by 0.7 ns. The limit is now 15 ns from the derivation
above. The simulation before the check does not depend on the limit, so the
mutant run at 15 ns fails the same way (17.8 ns), but it was not repeated.

Release rate
------------

The plan said that releases can follow each other every cycle. From the hold
queue's RTL a run of freed requests leaves in pairs, two releases in every
three core cycles, because each later entry's decisions come back two cycles
after it enters the next register (plan, Release rate). That is about twice
what the flag table and the read credits can use (0.36 per cycle), so the plan
now states it and the ``release_mix`` check holds the run of 16 reads to it,
with the same 6 ns for the transmit crossings::

    13796.1 ns release_mix: first read 29.5 ns after the completion, last 27.7 ns after the first, model 26.7 ns  (RTL)
    13832.7 ns ERROR 16 freed reads took 52.0 ns to reach the links, 26.7 ns at two per 3 core cycles              (mutant 25)

The ordering unit test has a new case that frees 16 reads with one completion
and compares each release cycle with the pairs.

Hold-queue peaks
----------------

The ``workload`` run now reads HOLD_COUNT through the measurement window and
prints its peak. Record ``bench-w2`` did not name the two seeds at which the
hold queue filled. On this tree the workload passed at seeds 1 to 160, all at
1000.0 transfers per 1000 cycles, and the hold queue never filled:

=====================  ==================
hold queue peak        seeds (of 160)
=====================  ==================
22 to 49               76
50 to 79               63
80 to 99               17
104 to 111             4
=====================  ==================

The highest peaks were 111 at ``+seed=140`` and 109 at ``+seed=131``. The
workload sends one flag in 20 transfers, 0.05 per cycle, against the 0.073
that the released-flag table sustains with the assumed far end and an empty
transmit FIFO. At the workload's 92% link load a flag also waits behind the
rows already in its link's FIFO, which lengthens the time it holds its table
entry. The flags therefore run close to the table's rate, and the queue's
depth follows their random arrival. The plan (Flag rate) now states this
bound, and ``make bench-hold-seeds`` runs the two seeds and fails if either
reaches 128 entries. With ``BENCH_HOLD_LIMIT=100`` it fails at ``+seed=140``.

Results
-------

``make bench`` on the tree of the last commit, then ``make order`` and
``make bench-hold-seeds``::

    bench errors         PASS    4.4 s
    bench release_mix    PASS    2.4 s
    FIGURE accepted_beats_per_kcycle 1000.0
    order:   run of 16 reads, first at the iss port 5 cycles after the completion, last 22 cycles after the first
    bench workload +seed=140  PASS  hold queue peak 111

================================================  ================  ================
check                                             before            after
================================================  ================  ================
``make bench``, eleven runs                       11 of 11, 37.8 s  11 of 11, 28.2 s
``errors`` run                                    PASS              PASS, 4.4 s
ERROR_STATUS bits 14 and 15 in the bench          not reached       tested in errors
coverage exclusions for parity                    2                 0
sign-off coverage, lines and branches             98.4%, 97.2%      98.4%, 97.6%
mutant 103                                        survives          caught (errors)
mutant 25                                         caught            caught
release run model, 16 reads                       35.3 ns           26.7 ns
``release_mix`` on the RTL                        PASS, 27.7 ns     PASS, 27.7 ns
``make order``                                    PASS              PASS, new case
workload hold queue peak, seeds 1 to 160          not measured      22 to 111
================================================  ================  ================

The sign-off coverage check ran on the bench and models of commit cf1756d,
without the two exclusions (``signoff run signoff/pob_top.toml --only
coverage``, 180 s)::

    PASS  coverage     4 of 4 items passed, 180 s
    lines     98.412 % (at least 90), 1425 of 1448 covered
    branches  97.623 % (at least 90), 575 of 589 covered

None of the formerly excluded lines of ``pob_fence`` and ``pob_link_state``
is in its list of uncovered points. Run ``so-top-2`` had 98.4% of lines and
97.2% of branches with the exclusions.

The "before" bench time is from runs/bench-m4.rst on a more loaded machine.
The new check of the ordering unit test failed as expected on a copy that
expected one release per cycle (``read 2 of the run released 3 cycles after
the first, expected 2``), and the workload seed check failed at
``BENCH_HOLD_LIMIT=100``.

Not checked
-----------

The tool's own mutant draw (``signoff run --only mutants``) and the gate-level
runs were not run on this bench. Mutants 103 and 25 were run one at a time on
the mutated netlist of ``so-top-4``, whose RTL is the frozen RTL. The
``errors`` run was not tried from a random register start. It was checked at
its own seed, and at ``+seed=7`` for the parity steps only. The overflow step's margin was
seen at one seed (11.7 ns against 15 ns), and at other seeds a mutant that
overwrites a marker early could pass it. The two workload seeds at which run
``bench-w2`` saw the hold queue fill were not found.
