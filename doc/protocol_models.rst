Protocol models
===============

The ordering rules of the bridge are checked by two Murphi models before the ordering RTL is
written. The message model (``model/murphi/order_msg.m``) follows requests, fences and completions
as messages between the producer, the splitter, the hold queue, two links and the consumer. The
pipeline model (``model/murphi/fence_pipe.m``) steps the fence pipeline of the top one core cycle
at a time, with both fence banks, their write-back buffers, the bitmap and the release lane. Both
run under Rumur, an explicit-state checker that explores every reachable state.

Running the models
------------------

You run both models with ``make model``. The target installs the Debian package ``rumur`` if it
is missing, translates each model to C under ``build/model/``, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it with at most four threads and a limit of 300 seconds. It
fails when a model reports an error, when a cover property is never reached, or when the limit
is reached. Each log is kept as ``build/model/NAME.log``.

Rumur 2025.02.02 has no command-line option that undefines idle fields. Both models therefore use
the ``undefine`` statement on every field that is idle (empty stage registers, hold-queue entries
past the count, tracker entries of retired tags and fence tags that have already passed). A read
of an undefined field is reported as an error, so this also checks that no logic uses an idle
value.

The figures below come from one ``make model`` run on the project machine with four threads.

============== ========== ============ ========
model          states     rules fired  run time
============== ========== ============ ========
``order_msg``  5,869,593  25,270,033   59 s
``fence_pipe`` 3,337,543  9,437,256    94 s
============== ========== ============ ========

Message model
-------------

The message model contains two streams, two links, 2-bit link tags (four tags, at most three in
flight on a link, the analogue of 255 of 256), a hold queue of two entries (the head and next
registers, each with one passed bit per link), a released-flag table of one entry, one
outstanding-read entry per link and one requester tag for reads. The producer sends posted
writes, flag writes and reads of either stream. A posted write goes to any usable link with a free
tag and updates the fence table. A flag write or read takes the fence word as it stands and is
held.

Completions return in any order. The scan engine accepts a completion only for a tag in [R, I)
whose bit is clear, and any other completion is an error of the model. Retire and the fence
compare are applied after every step, because the hardware does both every cycle and a late
compare can only delay a release. The compare uses the window test and the direct bitmap test of
the plan, and a passed bit holds until its entry leaves. Allocation and publication are one step
in this model, since the pipeline model covers the gap between them.

A link can go down at any time. Completions can still arrive while it is down or aborting, and
whatever has not completed when the abort retires the link is lost. The abort marks the stream of
every incomplete tag in [R, I) as poisoned, then retires the link, answers its outstanding read
with status 2, frees its released-flag entry and goes to DISABLED. The model then discards
everything still in flight on that link, which stands for the rule that software re-enables a
link only after its partner was reset or drained. A held flag of a poisoned stream is dropped at
release and a held read is answered with status 3.

The model keeps reference state beside the design state: for every held request the set of
earlier posted writes of its stream that are still incomplete, whether data of its stream was
lost, and the state of each read. It checks these properties:

* No flag or read leaves the hold queue, and no passed bit is set, while an earlier posted write
  of its stream is incomplete.
* No flag or read leaves after data of its stream was lost. Such a flag is dropped and such a
  read gets an error response.
* A held request leaves only after every earlier released flag of its stream has completed.
* Every loss is covered by a poison mark.
* No tag is given out twice on a link, no completion or read completion is unexpected, and no
  read is answered twice.
* No state without a successor is reached before the producer has finished and the bridge has
  drained.

To keep the run under five minutes the producer has a budget of six requests and two link-down
events, and at most three tags are in flight over both links together. Because of the budget the
state graph has no cycles apart from the final idle rule, so the deadlock check also shows that
the bridge drains from every state. The tracker walk of an abort is one step. Completions can
still arrive between the walk and the retire. The model leaves out the pipeline timing, transmit
and read credits, beat counts and the choice of the least-loaded link (any usable link is
allowed, which covers every choice). Parity errors and register timing are also left out.

Pipeline model
--------------

The pipeline model contains three streams (streams 0 and 2 in the even bank, stream 1 in the odd
bank), two links, 2-bit tags, a hold queue of two entries and a released-flag table of two
entries. Each rule firing is one core cycle, in which the producer may offer one transfer (a
one-beat write, a two-beat write, its data beat or a flag write) and one issued tag on either
link may complete.

The fabric lane has the port register with its skid entry, stage 2 (decode, link choice, tag
allocation and the fence read), stage 3 (fence data, forwarding and the update of a write's own
tag field, or the flag's fence) and stage 4 (write-back, publication of the tag by clearing its
bitmap bit and advancing I). Each bank is a single-port SRAM with a one-entry write-back buffer.
Stage 3 takes the youngest word of its stream from stage 4, the buffer and the SRAM data, in that
order. A write-back that meets a read of its bank goes into the buffer, and replaces it when the
buffer holds the same stream. When the buffer holds another stream's word and a write-back and a
read of that bank are both due, stages 1 and 2 hold for one cycle, the buffered word is written
to the SRAM and the new write-back takes the buffer. In a cycle without a read of the bank, the
buffer drains to the SRAM.

The release lane runs beside the fabric lane from stage 2 to stage 4. A released flag chooses its
link first in stage 2 and is allocated there. A write header in the same cycle takes another link
with a free tag, or waits when there is none. A data beat may share the release's link. The
released-flag entry is written in the release cycle and freed by the completion of the flag's own
link and tag. The retire step uses the old bitmap and clamps the run to the published pointer I.
The model starts either after reset or part way through a later lap with stale fence words, and
with every bitmap bit set as if an earlier lap had completed.

It checks these properties:

* The fence that a flag takes in stage 3 equals the last allocated tag of its stream on each
  link, kept in a reference table that is updated in allocation order.
* For every stream without a write in stage 3 or 4, the buffer or the SRAM holds the reference
  word, so no update is lost. The buffer is never overwritten with another stream's word.
* A tag is allocated only when free, published in allocation order, and retired only after its
  completion.
* A passed bit is set only after every earlier write of the flag's stream has completed, so no
  fence passes on a tag that is allocated but not yet published.
* A release never shares stage 4 with a write header on its link, and a flag is released only
  after every earlier released flag of its stream has completed.
* No cycle repeats the same state forever before the run has finished and drained.

Seven cover properties show that the model reaches the write-back hold, a same-stream buffer
replacement, releases on consecutive cycles, a release beside a write header and beside a data
beat on its own link, a fence of an earlier lap, and a stale bitmap bit at the issue pointer. The
producer has a budget of four transfers, and at most one completion is accepted per cycle over
both links. The model leaves out reads (they take the fence path of a flag and no tag at release),
link down and abort, poison marks, transmit and read credits, the load-based link choice, writes
of more than two beats and the tracker.

Neither model has the fence lap bits of the specification (Tag, fence, bitmap and hold-queue
rules 7 and 8). Both hold two entries and compare them in every cycle, so no entry waits behind
the next register for its first compare. The properties above check that no request leaves
early, and the deadlock checks do not count a pause that the producer can end, so a request that
waits for a later write of another stream would not be flagged. The order unit test (``tests/unit/order_tb.sv``) covers these cases with
``sweep_zero_field``, ``lap_old_field`` and ``deep_entry_two_laps``, and the hold-queue unit test
checks the lap counts against a model of the queue.

Findings and decisions
----------------------

These rules follow from the models and belong in the specification.

* POISON must not clear a mark while a request of a poisoned stream is still held. With the
  contract as first written, the message model found a flag whose data had been lost and that was
  released because software cleared the marks before the flag reached the head. Software clears
  POISON only after it has stopped the producers of the poisoned streams, sent one read of each
  poisoned stream and received its status 3 response (held requests leave in order, so every older
  request of the stream has then left), and written the lost data again.
* A write to POISON is ignored while a link is ABORTING. The message model found a clear between
  the tracker walk and the retire, which removed the mark that the walk had just set and let a
  flag pass its lost data.
* The tracker walk marks the stream of every incomplete tag, released flags included. A lost
  flag never completes, so a later read of its stream must be answered with status 3 and a later
  flag dropped. A variant that skipped flags lost the mark.
* The released-flag entry is written in the release cycle, before the flag has a link and tag.
  A variant that wrote it in stage 2 released a second flag of the same stream one cycle after the
  first.
* A flag or read waits in stage 2 while the hold queue has no room for it and for a flag already
  in stage 3, because stage 3 cannot stall. The plan did not state this stall.
* In the write-back hold cycle the buffered word is written to the SRAM and the new write-back
  takes the buffer. A cycle without a read of the bank drains the buffer. With this rule the
  buffer always holds the newest word of its stream, and stage 3 needs to forward only from stage
  4 and the buffer.
* A write header can wait for more than one cycle. It waits one cycle for each release that takes
  its only eligible link, and two releases can follow each other in consecutive cycles (a longer
  run leaves two releases every three cycles). The bound is the number of releases in a row, not
  one cycle.

Variants with one rule removed were checked by hand (not part of ``make model``) to show that the
checks detect each fault: the retire clamped to A instead of I, no write-back hold, no forwarding
from stage 4, the released-flag entry written in stage 2, a release allowed on the link of a write
header, and the POISON changes above.

Bench tests from the counterexamples
------------------------------------

Each counterexample is added to the testbench as a directed test.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - test
     - setup
     - expected outcome
   * - ``poison_clear_held_flag``
     - Enable link 1 only. Send a posted write of stream 0, then a flag write of stream 0. Reset
       the lanes of link 1 before its completion returns, abort link 1, and keep the flag held by
       a write of stream 0 on link 0 whose completion is delayed. Follow the clear procedure
       above, with a read of stream 0 before POISON is written.
     - The read is answered with status 3 and the flag is dropped (ERROR_STATUS bit 16). No flag
       of stream 0 reaches the link partner. POISON reads 0 after the clear.
   * - ``poison_write_during_abort``
     - Enable link 1 only. Send a posted write of stream 0 and take link 1 down before its
       completion. Write LINK_ABORT and write POISON in every cycle until LINK_STATE shows
       DISABLED. Then send a flag write of stream 0.
     - POISON still reads 1 after the abort, the flag is dropped and ERROR_STATUS bit 16 is set.
   * - ``lost_released_flag``
     - Release a flag of stream 0 on link 0 and take link 0 down before its completion. Abort
       link 0, then send a read and a flag write of stream 0.
     - POISON reads 1. The read is answered with status 3 and the flag is dropped.
   * - ``released_flags_same_stream``
     - With every fence passed and both links idle, send two flag writes of stream 0 back to back.
     - The second flag header reaches a link only after the completion of the first has been
       accepted.
   * - ``stale_bit_after_lap``
     - Run link 0 through a full lap of 256 tags and drain it. Send a one-beat write and a flag
       write of the same stream right behind it.
     - R does not pass the write's tag before its completion, and the flag leaves only after it.
   * - ``writeback_hold_even_bank``
     - Send one-beat writes of streams 0, 2, 0 and 2 on consecutive cycles, each followed later
       by a flag write of its stream.
     - The writes are accepted at one per two cycles, as the specification states. Each flag
       waits for the last write of its own stream on every link.
   * - ``flag_behind_write``
     - Send a one-beat write of stream 5 and a flag write of stream 5 on the next cycle.
     - The flag's fence holds the write's tag, and the flag leaves only after that completion.
   * - ``release_beside_header``
     - Leave only link 2 with a free tag and make a flag release due in the cycle in which a
       posted write header reaches stage 2.
     - The release goes to link 2 and the write header follows one cycle later on the same link.
       No tag is used twice and the issue port never carries two headers in one row.
