Top mutants after RTL freeze
============================

The top's mutant draw left four survivors, one in the draw over all modules
and three in control logic::

    25 (all): rtl/top/pob_scan_fence.sv:27: u_order.g_scan[0].u_scan.u_next_fence.outside stuck at 0
              in '!fence_valid || zero_none || outside', in the logic of u_order.g_scan[0].u_scan.u_next_fence.passed
    96 (control): rtl/top/pob_read_table.sv:198: u_slice0.u_reads.accept stuck at 1 as the condition of
              'if (accept) begin', in the logic of u_slice0.u_reads.discard_rest_next
    99 (control): rtl/top/pob_regs.sv:336: 'step == 2'd2' stuck at 1, in the logic of u_regs.u_read_gate.enable
    103 (control): rtl/link/pob_link_lane.sv:133: '~full' stuck at 1, in the logic of
              u_link1.g_lane[1].u_lane.write_enable

Each was judged against the interface document and the plan. Where a check
was written, the bench was built on a copy of the one RTL file outside the
repository with the change made by hand, switched on only in the named
instance (the copy compares its own ``%m`` path), and the run was compared
with the same run on the unchanged RTL.

=========  ============================================  ==========================================
mutant     change                                        verdict
=========  ============================================  ==========================================
25         the next entry's fence on link 0 never        caught by a new check in ``release_mix``
           passes as outside [R, I)
96         ``discard_rest`` is cleared in RD_BODY on a   equivalent, ``discard_rest`` is already 0
           last beat that the merge does not take        in RD_BODY
99         the register read value is captured in        not visible at the ports
           every step of the access, so the last
           capture is one core cycle later
103        lane 1 of link 1 writes into a full elastic   not visible with a conforming partner
           buffer
=========  ============================================  ==========================================


Fence of the next entry (mutant 25)
-----------------------------------

A hold-queue entry carries its stream's last tag on each of the four links
under one valid bit, so a stream that has not written on link 0 lately has a
link 0 fence that was retired long ago. That fence lies outside [R, I), and
only ``outside`` passes it while the link has an incomplete tag. The next
entry's decision comes back two cycles after the entry reaches the next
register, and the entry moves up to the head with its passed bits. With the
mutant the link 0 bit is missing, and the head's own test sets it two cycles
after the entry has become the head. Nothing is lost or reordered. Each
release that follows another is only later, so the mutant shows as the rate
at which a run of freed requests leaves.

If every tag of link 0 is complete, the stale bits of the earlier lap leave
no incomplete tag to find (``zero_none``) and the fence passes without
``outside``. The first version of the check ran after the earlier steps of
``release_mix`` had taken link 0 round its tags, and the mutant then added
only 2 ns to a run of 16 reads.

The new last step of ``release_mix`` holds the completions of all links,
sends an 8-beat write of stream 300 (which goes to link 0), a one-beat write
of stream 90 (which goes to another link) and 16 one-beat reads of stream 90.
Once the reads are held, the completions are let go except that of the
8-beat write, so link 0 keeps an incomplete tag while one completion frees
all 16 reads. The check models the transmit pins: read i leaves 2i core
cycles after the first, and each link sends one header per transmit cycle
(2 ns). The last read must reach its partner within 6 ns of the model, which
covers the different transmit crossings of two links.

The plan (Splitter stages) says that releases can follow each other every
cycle, and the first version of the check held a run of reads to one per
core cycle. It failed on the RTL, on the run with link 0 wrapped::

    13790.3 ns ERROR 16 freed reads took 25.0 ns to reach the links, 18.5 ns at one per core cycle   (RTL)
    13798.5 ns ERROR 16 freed reads took 27.0 ns to reach the links, 18.5 ns at one per core cycle   (mutant)

Two releases can follow each other in consecutive cycles when the head and
the next entry have both waited, but a later entry reaches the next register
only when the one ahead moves up, and its decisions come back two cycles
later (plan, Scan engine and Release latency). The plan gives no sustained
release rate, so the check holds a run to the rate that this pipeline
guarantees, one release per two core cycles. On the RTL the run passes::

    13796.1 ns release_mix: 16 reads freed by one completion, on links 2211331122321133
    13796.1 ns release_mix: first read 29.5 ns after the completion, last 27.7 ns after the first, model 35.3 ns
    BENCH PASS

On the copy with ``outside`` forced to 0 in ``g_scan[0].u_scan.u_next_fence``
it fails::

    MUTANT on in pob_tb.dut.u_order.g_scan[0].u_scan.u_next_fence
    13832.7 ns release_mix: first read 31.5 ns after the completion, last 52.0 ns after the first, model 35.3 ns
    13832.7 ns ERROR 16 freed reads took 52.0 ns to reach the links, 35.3 ns at one per 2 core cycles

The margin is 13.6 ns on the RTL side and 10.7 ns on the mutant side. Note
that the sustained rate of about 1.4 cycles per release that the RTL reaches
here is not written in the plan, and that a run held to one per cycle would
fail on it.


Read table after a refused beat (mutant 96)
-------------------------------------------

The state machine enters RD_BODY only from RD_FIRST, by the branch that also
clears ``discard_rest``, and inside RD_BODY it changes ``discard_rest`` only
on the transitions to RD_FILL. ``discard_rest`` is therefore 0 in every cycle
in RD_BODY. The mutant touches only the logic of ``discard_rest_next``, and
there it adds one case: in RD_BODY, a beat of the current read that the merge
does not take, that is marked last and that still has beats due, clears
``discard_rest_next`` while the state stays in RD_BODY. It writes 0 over 0,
so the mutant is equivalent. The tool's proof did not finish in its time,
which leaves it a survivor. No test can catch it.

The wider reading, with the whole ``if (accept)`` of RD_BODY taken (a beat
that the merge refuses returns its credit, advances the count and frees the
entry), was built as well. The existing bench catches it in its first
multi-beat response, because the port register refuses the beat that
follows each one taken::

    MUTANT on in pob_tb.dut.u_slice0.u_reads
    2740.6 ns ERROR response beat with tag 82 inside the response of read #86 of stream 53    (reads)
    1137.4 ns ERROR last on beat 2 of 3 in the response of read #22 of stream 12 (status 0)    (ordering)

``errors`` and ``link_abort`` fail the same way. The survivor is therefore
the narrower change in the logic of ``discard_rest_next`` alone, as the tool
line says.


Register read capture (mutant 99)
---------------------------------

The read holding register loads in every cycle of the access instead of only
in step 2. Steps 0 and 1 load values that step 3 overwrites, so the value
that crosses to ``reg_rdata`` is the one selected in step 3, one core cycle
later than in the RTL. ``done`` rises at the end of step 3 in both versions
and needs two ``reg_clk`` stages to reach the port, so the holding register
is stable before the register side samples it in either version.

The interface document (Register port and register map) only asks that the
access is performed in the core domain between the request and the
acknowledge. Both capture cycles lie inside that window, after the access
has selected its register in step 0. A register that moves by itself
(LINK_PTRS_N, LINK_LOAD_N, LINK_LATENCY_N, LINK_COUNT_N, HOLD_COUNT,
LINK_STATE, ERROR_STATUS) can read one core cycle newer, which is an equally
correct value. A write takes effect in step 0 and a later read is a separate
access, so no read of the same access can see it in one version and miss it
in the other. A core reset in the access clears ``busy`` and ``done`` in both
versions, and the register side then repeats the access after the reset.
The only visible difference is the core cycle at which a moving register is
sampled, which the specification does not fix and which the bench's fixed
clock phases would only show by chance. The mutant is taken as not visible at
the ports.


Full elastic buffer (mutant 103)
--------------------------------

The buffer fills only while its lane is held with its head on a marker, since
the core side pops every lane at the core clock, faster than words arrive.
The plan (Sizes and margins) gives the skew that ten entries absorb as
8.1 ns, above the 6 ns allowed between lanes, so a lane that waits for the
same marker on the late lanes never fills its buffer. A longer wait happens
only in search, when the other lanes do not show that marker at all (one of
the link's lanes in reset while ``cfg_enable`` is high, or ``cfg_enable``
rising between the early and the late copies), and it ends at the hold limit
(13 core cycles, 15.3 ns). Idle words are not stored, so the buffer fills only
with data words behind the held marker. From the marker's write to the write
side seeing the first pop takes about 4.7 + 15.3 + 7.2 ns, so at most the
words 11 to 13 positions behind the marker find the buffer full.

The RTL drops those words. The mutant writes them over the oldest entries,
and the read side then delivers the newest words first and again in their
place, in exchange for the words 1 to 3 behind the marker. Its lane keeps the
right word count, the RTL's lane is short by the dropped words. Both streams
are the same from word 14 on, and after the timeout search discards every
word up to the lane's next marker, at least 16 positions later. The two
versions therefore align on the same marker with the same words behind it.

Two further ways to a full buffer are also closed. A lane reset on an ACTIVE
link that is up takes the link DOWN, and with ``cfg_enable`` low search pops
every word without holding a marker. On a link that is enabled but not yet
up, nothing has been steered to it, so a drained partner sends only idles and
markers and the buffer holds one or two markers at most. Only a partner that
breaks the receive format (markers fewer than 14 word positions apart, or
more than 8 ns of skew) could show the mutant. The mutant is taken as not
visible at the ports, and no test was written.


Result
------

=========================================  ==============  ==============
figure                                     before          after
=========================================  ==============  ==============
survivors at pob_top                       25, 96, 99,     96, 99, 103
                                           103             (judged, not run)
``release_mix`` on the RTL                 PASS, 2.7 s     PASS, 3.5 s
``release_mix`` on mutant 25               PASS            FAIL
``make bench``, eleven runs, 2 threads     11 of 11        11 of 11, 37.8 s
=========================================  ==============  ==============

``make bench BUILD=/var/cache/ruteng-pob/wt-mut`` passes all eleven runs on
the RTL in 37.8 s together, with ``release_mix`` at 3.5 s. No run was added.
The "after" survivors are a judgement: the tool's own draw (``signoff run
signoff/pob_top.toml --only mutants``) was not run on this commit. Not
checked here: other seeds, the new step on the netlists, and a bench run on
copies with mutants 96 (as drawn), 99 and 103, whose verdicts rest on the
reasoning above.
Each bench build took about 13.5 minutes on the loaded machine, which limited
the number of builds.
