========================
Ruteng-POB design review
========================

The plan was reviewed against the requirements by working concrete cases
through it. R1 to R14 are the findings of the review of the architecture
plan, R15 to R20 came from a second review, R21 was found while planning
the issue path, and R22 and R23 came with the first bench and synthesis
results. R24 came from a review of the change to the partitions' clock pins,
made after flat timing of the routed top. Each fix is part of *Ruteng-POB specification* and
*Ruteng-POB interface*. The two protocol models have been run and report no
error (*Protocol models*). The other covering checks have no recorded result
yet. Names such as ``poison_clear_held_flag`` are the directed tests made from
the model counterexamples, which are listed there.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane reset clears the elastic buffer's write pointer, several Gray
       bits at once, while the core half still reads. The core pops a stale
       word that can retire a write in flight. Core reset does the same to
       the transmit FIFO.
     - serious
     - A FIFO half that enters reset stops, keeps its pointer and clears it
       only after it sees the far half in reset. The minimum reset lengths
       cover this handshake.
     - ``reset_min``, ``reset_each``
   * - R2
     - With two links busy at full tag windows, the head's fence passes on
       one link at a time and is reissued there before the other passes, so
       the head waits as long as traffic lasts.
     - serious
     - One passed bit per link in the head and next registers, set at the
       first passing compare and held until the entry leaves.
     - ``wrap``, message model
   * - R3
     - A read completion lost in a lane reset gets no answer and its
       credits do not return. An unrequested read completion returns credits
       that no read owns.
     - serious
     - Outstanding-read table per link, matched by requester tag and length.
       Unmatched completions are counted and dropped. The abort answers each
       outstanding read with status 2 and restores the credits.
     - ``link_abort``, ``errors``
   * - R4
     - A link that lost completions realigns and takes new tags, and a later
       abort retires the new writes too, so a flag passes its data. After
       core reset a stale completion retires a new tag.
     - serious
     - A DOWN link, and each link after core reset, stays unused until
       software aborts it (only while DOWN) and enables it again after its
       partner was reset or drained.
     - ``link_abort``, ``reset_each``, ``registers``
   * - R5
     - A transmit reset after three beats of an 8-beat write stops issue to
       all links, and after the reset the packer frames data as a header.
     - serious
     - The top does not wait on a down link's issue port, and the request's tag
       stays outstanding. The packer starts at a header after any reset.
     - ``reset_each``
   * - R6
     - One-beat writes of different streams to one fence bank on consecutive
       cycles need a read and a write of the bank each cycle. The write-back
       buffer overflows and a later flag passes its data.
     - serious
     - A same-stream write-back replaces the buffered word. Otherwise stages
       1 and 2 hold for one cycle, so one bank runs one-beat writes at one
       per two cycles.
     - ``short_writes``, ``writeback_hold_even_bank``, pipeline model
   * - R7
     - At an elastic-buffer depth of 20 a pointer that wraps from 39 to 0
       changes three bits, and the far side can read a wrong value.
     - moderate
     - ``EB_DEPTH`` is even, and the pointer code changes one bit on each
       step, the wrap included.
     - pointer unit test
   * - R8
     - On a drained link a stale bit from the last lap lets R pass a tag that
       stage 2 has allocated but stage 4 has not yet cleared, and a flag
       fenced on it leaves early.
     - serious
     - Tags are allocated in stage 2 and published in stage 4, and the
       retire clamp uses the published pointer.
     - ``wrap``, ``stale_bit_after_lap``, pipeline model
   * - R9
     - One-beat writes need 3 flits per cycle against the 2.35 that the links
       carry. Each FIFO fills in about 200 cycles and the next write is
       lost.
     - serious
     - Transmit credits at the top for the whole request, one Gray step per
       row, and the sustained rate stated for each write length.
     - ``short_writes``, ``workload``
   * - R10
     - With one flag in five transfers on many streams, each flag waits for
       the one before, the hold queue fills and the bridge falls to 28% of
       its rate.
     - serious
     - An 8-entry released-flag table, so only a head of the same stream
       waits, or a flag head while the table is full. At the assumed 100 ns
       far end this sustains one flag per 13.6 cycles, so the case's rate
       holds only for a far end under about 19 ns.
     - ``workload``, ``release_mix``
   * - R11
     - A release and a posted write reach link choice in one cycle and both
       take link 2 tag 40. One completion lets a flag fenced on the other
       pass.
     - serious
     - Both lanes choose links in the same stage 2, and a link allocates at
       most one tag per cycle, since a release does not share a link with a
       write header. The write header waits one cycle for each release in a
       row that takes its only eligible link.
     - ``release_mix``, ``release_beside_header``, pipeline model
   * - R12
     - Tags 1 to 254 complete before tag 0. R moves eight tags a cycle, so a
       head fenced at 254 leaves in cycle 38.
     - serious
     - Each slice decides passed from the bitmap (octet-full flags and end
       masks) in the cycle after the bit is set.
     - latency script
   * - R13
     - With four beats of read credit, one 4-beat read holds all of its
       link's credit for a round trip, and reads back up behind the hold
       queue.
     - moderate
     - An 8-beat read-completion buffer per partition. The stated rate is
       0.26 beats per cycle for the bridge at a 100 ns far end.
     - ``reads``
   * - R14
     - 8,500 scan flip-flops and the smallest gates fill 60% of the planned
       7,250 um2 core before repair and tree growth.
     - moderate
     - The outline is drawn from the cell estimate with 10% growth at 58%,
       now 90 x 111 um (top 410 x 205 um), and redrawn from the first
       synthesis.
     - first synthesis, floorplan check
   * - R15
     - A posted write is lost in a lane reset while its stream's flag waits.
       The abort retires the tag, the fence passes and the flag leaves on
       another link before its data exists.
     - serious
     - Before retiring, the abort poisons the stream of each incomplete tag,
       released flags included. A poisoned flag is dropped and a poisoned
       read gets status 3 until software writes POISON. The message model
       found two ways to lose a mark, now closed: POISON writes are ignored
       during an abort, and software clears POISON only after the held
       requests of poisoned streams have left.
     - ``link_abort``, ``poison_clear_held_flag``,
       ``poison_write_during_abort``, ``lost_released_flag``, message model
   * - R16
     - During an 8-beat write on a link, a release goes to the same link and
       its header lands inside the write. Waiting for the write's end would
       break the 7-cycle bound.
     - serious
     - A header-only request may stand between two beats of a write, and the
       far end keeps the write open across it.
     - ``release_mix``
   * - R17
     - Flags A and B of one stream have passed. A is released but gets its
       tag only later, so B finds no blocking entry and leaves on another
       link before A completes.
     - serious
     - The entry is written in the cycle of A's release decision, so it
       blocks B's decision, and is freed only by A's own completion or by an
       abort.
     - ``release_mix``, ``ordering``, ``released_flags_same_stream``, both
       models
   * - R18
     - Ten one-beat writes to a just re-enabled link arrive one per cycle.
       With rows of two flits each write needs two rows, 20 in all where 16
       exist.
     - serious
     - A row is one issue row with three valid bits, and credits are charged
       and returned per row. The FIFO grows to 6,192 flip-flops.
     - ``short_writes``
   * - R19
     - Flag B is held only by the entry of flag A at R + 200, with the tags
       up to A complete. When tag R completes, the entry waits about 26
       cycles for R to pass A.
     - serious
     - The entry is freed when A's own completion is accepted, in time for
       the release decision in cycle 3.
     - latency script, ``release_mix``
   * - R20
     - The rules said a flag completes before any later held request leaves,
       but the release logic checks only the head's stream, so a model built
       from the rules disagrees with the RTL.
     - moderate
     - The rule covers the same stream only, and completion order between
       streams is free.
     - ``ordering``, message model
   * - R21
     - A release that takes stage 2 for a cycle costs a fabric transfer, so a
       workload with flags cannot reach one transfer per cycle.
     - serious
     - A release lane beside the fabric lane, and an issue bus that carries a
       fabric row and a released header in one cycle. The worst vertical cut
       grows to about 850 signals.
     - ``workload``, ``release_mix``
   * - R22
     - At the workload's mix the links carry 92% of their flit rate. The
       choice by outstanding beats counts beats that have left the FIFO, so
       it steers 8-beat writes to links whose FIFO is backing up, until no
       link has 8 free rows. A release also takes the only link with rows
       for a waiting write header although other links could take it. The
       bridge accepts 999.5 transfers per 1,000 cycles.
     - moderate
     - The choice compares the outstanding beats plus two for each row in
       use. A release leaves a waiting header its only eligible link when it
       has another.
     - ``workload``, ``short_writes``, run ``bench-w2``
   * - R23
     - The top's own logic synthesizes to 67,480 cells against a ceiling of
       36,000. Each slice copies the 256-bit beat and the header into an
       issue port register a cycle after the bus register, and each
       outstanding-read table copies the read beat before the merge.
     - moderate
     - The issue bus runs from the stage 3 registers straight to the
       ``iss`` ports, and the release path shortens from 7 to 5 cycles. Read
       beats go from ``rdc`` straight into the merge, whose port register
       takes one beat every two cycles. Both fence tests share one search for
       the first incomplete tag.
     - ``make order`` (release latency), ``reads``, ``top-shell``, runs
       ``top-s3`` and ``top-p5``
   * - R24
     - In shift each partition took its ``core_clk`` pin from the core tree
       and its ``scan_clk`` pin from a separate scan trunk. The two trunks
       do not track over corners, and flat timing derates each whole trunk
       5% apart, so flat shift hold between the two pins missed by 22.2 ps
       at FF with the pins set for SS (run ``top-r10``). The change first
       proposed fed the two pins through two matched clock gates on one
       net. The review found that the gates see loads of 9.8 fF and 0.64 fF
       at the two pins (63 ps against 16 ps of gate delay at SS), that the
       timer passes no rising edge through a gate whose enable is held at
       1, that the added cell would break the 595 ps insertion limit, and
       that the floorplan check fails a gate whose test enable is not
       ``scan_en``.
     - serious
     - No gate. The top drives each partition's ``scan_clk`` pin from the
       core clock net, and the partition's tap buffer on the core trunk
       drives both pins on one net. The pins then differ by about a micron
       of wire at every corner. In func the ``scan_clk`` pin carries the
       core clock into the partition's test multiplexers, which select the
       lane and transmit clocks there. The scan trunk and its alignment are
       removed, and the branch balance delays a partition ahead of its tap.
     - flat timing (``make sta-flat``) on the next routed top
