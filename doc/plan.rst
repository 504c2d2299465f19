========================
Ruteng-POB specification
========================

Ruteng-POB is the posted-write ordering bridge of one quadrant of the server
I/O die's root complex. Producers send posted writes, flag writes and reads
over the die fabric. The bridge spreads the posted writes over four x4 links
and holds each flag write and read until all earlier posted writes of its
stream have completed, so a consumer never sees a flag before its data. It is
built in ASAP7 with an 850 MHz core clock, in two hardened levels.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Module and instances
     - Contents
   * - Top
     - ``pob_top``
     - Fabric request and response ports, the ordering core ``pob_order``
       (splitter, fence table, hold queue, released-flag table, poison marks
       and four scan engines ``pob_scan``), one slice per link, the response
       merge, the register port and all eight SRAMs.
   * - Link partition
     - ``pob_link``, placed as ``u_link0`` to ``u_link3``
     - Four receive lanes with elastic buffers, lane deskew, completion
       decode, the read-completion buffer, the flit packer and the transmit
       FIFO.

The modes are ``func`` and ``shift`` (scan shift). Ports, formats, registers
and the port-visible effect of each reset are given in *Ruteng-POB
interface*. The ordering rules have been model-checked (*Protocol models*),
and the rates below name the reference-model command that produced them. No
other figure here has been run. They are derived from the pipeline and the
cell estimates below, and a figure marked *planned* is replaced by the value
that the RTL or the first synthesis fixes. Figures that rest on the
typical-only SRAM view are marked *estimate*.


Ordering rules
==============

The bridge orders requests of one stream as follows. Requests of different
streams are not ordered against each other.

#. Posted writes are unordered among themselves, including two writes to one
   address. A posted write can pass an earlier flag write or read.
#. A flag write or read is ordered after every posted write of its stream
   that was accepted before it. It leaves the bridge only after the
   completions of those writes have been received.
#. Held requests (flag writes and reads) leave the hold queue in arrival
   order.
#. A flag write must have received its own completion before any later held
   request of the same stream leaves.
#. Completion order between streams is free. Flag writes of two streams can
   complete in either order.

The rules rely on one property of the link partner: a write completion means
that the write is visible to all later requests on any link. If you need two
writes to one address to land in order, wait for the response of a read of
the same stream between them. *Ruteng-POB interface*, section Where requests
meet, gives the outcome for each pair of requests that can collide.


Top units and pipeline
======================

The top takes one fabric transfer per core cycle, in order. Posted writes go
straight to a link through the fabric lane of the splitter. Flag writes and
reads pass through the same lane into the hold queue and leave later through
the release lane, which runs beside the fabric lane in stages 2 to 4. Both
lanes drive the broadcast issue bus from their stage 3 registers, and each
link slice selects its share of the bus onto its partition's ``iss`` port.

Port register and skid
----------------------

The fabric request port is registered at the north edge (stage 1).
``fab_req_ready`` is a register output that is high only while the skid entry
is empty. When stage 2 begins to hold, the transfer accepted in that cycle
lands in the skid entry and ready falls in the next cycle.

Splitter stages
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Fabric lane
     - Release lane
   * - 1
     - Port register with one skid entry.
     - (none)
   * - 2
     - Decode and request-error checks. For a write header, choose the link
       and allocate its tag (A advances) and rows. Read the fence bank
       (bank by stream bit 0, index by stream bits 8 to 1). For a flag or
       read, check for hold-queue space.
     - Take the head chosen by the release decision. Choose its link. A flag
       allocates a tag and a row, a read takes read credits, an
       outstanding-read entry and a row. The released-flag entry receives
       its link and tag.
   * - 3
     - Fence data returns through forwarding. A write puts its tag into its
       link's field and schedules the write-back. A flag or read takes the
       fence word as it stands and is written into the hold queue. The row
       (link header and beat) is on the issue bus and at the ``iss`` port.
     - Header on the issue bus and at the ``iss`` port. Tracker word formed.
       No fence access.
   * - 4
     - Fence write-back, tracker write, tag published (bitmap bit cleared, I
       advances).
     - Tracker write (flag) or outstanding-read entry (read), tag published.

A row therefore reaches its partition a cycle before its tag is published.
Its completion takes at least the far end's round trip, so it cannot meet a
tag that is not yet published.

Stages 3 and 4 and the release lane do not hold, except that stage 2 of the
release lane waits when a link has gone down after its release decision and
no other link is usable for it. HOLD_COUNT counts a request in stage 2 of the
release lane as held. Stages 1 and 2 of the fabric lane hold for
one cycle at a time when one of these is true:

* a fence bank conflict occurs (see Fence table),
* a write header finds no eligible link,
* the release lane takes the only link that is eligible for a waiting write
  header, because the release has no other eligible link,
* a head popped in the same cycle needs the link that the write header would
  take, and the header has no other eligible link (see Link choice and dual
  issue),
* a flag or read finds no room in the hold queue (128 entries) for itself and
  for a flag or read already in stage 3, which cannot hold.

Two releases can follow each other in consecutive cycles, and a run of held
requests freed together leaves at least two in every three cycles (see
Release rate). A write header whose only eligible link is taken therefore waits one
cycle for each release in a row, not one cycle in all.

The later beats of a multi-beat write follow its header to the same link as
the fabric delivers them and need neither fence nor tag. If the fabric pauses
inside a write, the write stays open and its reserved rows stay reserved.

Link choice and dual issue
--------------------------

A posted write goes to the least-loaded usable link that has a free tag
(A - R < 255 and its tracker not busy, see Write trackers) and free transmit rows for the whole request (n rows for an
n-beat write). The load of a link is its outstanding beats, added when the
write is allocated in stage 2 and removed when the tracker returns the write's
length after its completion. The choice compares a cost per link, the load
plus two for every transmit row in use, taken from the counters of the
previous cycle. Ties go to the lowest-numbered link. A released flag is
steered in the same way and needs one row. A released read goes to the usable
link of least cost with read credits for its length and a free
outstanding-read entry, and needs one row.

The rows in the cost keep every FIFO able to take a long write. The load alone
counts beats that have already left the FIFO and wait at the far end, so at
the workload's 92% link load it steered 8-beat writes to links whose FIFO was
backing up, until no link had 8 free rows (run ``bench-w2``). A link that has
just rejoined still takes the following writes, because its cost starts at
zero.

When a release and a write compete for a link's last rows or tags in one
cycle, the release wins. A release never takes the only link that is
eligible for a write header waiting in stage 2 while another link is eligible
for the release.

The release decision pops the head only when the head will find a link in
stage 2 in the next cycle. The link choice of stage 2 comes too late for the
decision, so the decision counts what stage 2 can take in its own cycle
against the registered counters. A release in stage 2 is counted on every
link, with a row and its read credits and outstanding-read entry or its tag.
Where stage 2 holds a flag, a flag head needs room for a second tag, from a
flag registered like the free-tag flag. A flag head also needs a tracker that
is not busy in the decision cycle. A link whose data-only beat will be in
stage 2 in the next cycle needs no row.

A write header waiting in stage 2 of the fabric lane is not counted, so a
steady run of writes never keeps a held request from its links. Instead, when
the popped head has exactly one eligible link and the header's rows or tag on
that link would leave the head none, the header avoids that link in the
decision cycle and takes its runner-up link or waits. A header whose next beat
is already in stage 1 may still take the last rows of the link, because the
head then shares the row of that beat in stage 2. The hold does not wait for
stage 2 of the release lane to move, which is known late and fails only after
a link has gone down, so in such a cycle the header can wait without need.

In one cycle the issue bus carries one fabric row for one link and one
released header for a different link. The released header can go to the link
of the fabric row only when that row is a data-only beat of an open write. The
header then stands between two beats of the write and the write stays open
across it. A data-only beat in stage 2 always moves on, so stage 2 of the
release lane knows in the same cycle that the row is shared, and such a
release takes no row. A release does not share a row with a write's first
beat. The bus selects ``bus_hdr_link``, ``bus_data_link`` and
``bus_rel_link`` are one-hot or zero, and ``bus_rel_link & bus_hdr_link`` is
always zero.

Each link allocates at most one tag per cycle, and both lanes take
two cycles from stage 2 to stage 4, so each link publishes its tags in
allocation order and at most one per cycle. The release lane keeps a stage 3
register for this reason although it has no fence to read.

Fence table
-----------

Two ``fakeram7_256x34`` banks hold the even and odd streams. An entry holds
four 8-bit tags (the stream's last posted write on each link), one valid bit
and even parity. After core reset a sweep writes all 256 entries of both banks
with zero tags and valid 0, one entry of each bank per cycle, while
``fab_req_ready`` stays low.

A read in stage 2 returns in stage 3. There the word of the stream is taken
from the youngest of the stage 4 register, the bank's write-back buffer and
the SRAM data, in that order. A posted write then replaces its link's field,
sets valid and carries the word to stage 4.

The write-back goes to the SRAM in stage 4 when its bank has no read in that
cycle. Otherwise it enters the bank's one-entry write-back buffer, which is
forwarded to reads and is overwritten by a later write-back of the same
stream. The buffer drains to the SRAM in any cycle without a read of its
bank. When the buffer holds another stream's word and a new write-back and a
read of the same bank are both due, stages 1 and 2 hold for one cycle. In that
cycle the SRAM takes the buffered word and the new write-back takes the
buffer, so the buffer always holds the newest word of its stream. One-beat
writes of different streams in one bank therefore run at one per two cycles.
Released flags do not touch the fence table.

A word read with bad parity sets the fence parity error (ERROR_STATUS bit 14).
The word is replaced by the last published tag (I - 1) of each link with valid
set, so the request waits for all writes outstanding at that moment.

The table holds 8-bit tags only. The lap bit of each field (Tag rule 7) is
formed in stage 3 from the link's I, its lap bit and its publication in the
same cycle, for the replacement word as for any other, and is written into the
hold-queue entry with the fence.

Hold queue
----------

The hold queue is one 128-entry FIFO of 128-bit entries, held in two
``fakeregfile_128x64`` register files (low and high halves). An entry holds the
four fence tags with a lap bit each and their valid bit, kind, stream, address,
and either the requester tag with the length or the flag value. Entries are
written in stage 3 in arrival order. The head and the next entry are prefetched
into registers, and each register carries one passed bit per link. When the
head leaves, the next entry becomes the head with its passed bits. At most one
held request leaves per cycle.

For each link and each value p of the lap bit, the queue keeps two counts
(Tag rule 8):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Count
     - Contents
   * - ``lap_count``
     - Queued entries with a valid fence and lap bit p on the link, 0 to 128.
   * - ``stale_count``
     - How many of the oldest of those entries have passed. It is loaded
       with ``lap_count`` when I's lap bit becomes p and decremented when
       one of them leaves.

An entry pushed in the cycle that I's lap bit becomes p has the other lap bit,
so it is never counted as passed. Entries leave in order, so the head has
passed on the link when its lap bit is p and ``stale_count`` is at least 1,
and the next entry when the count is at least 1 more if the head is also
counted. The result is ORed into the registered passed bits. Push, pop and the
lap toggle are registered before they reach the counts, which keeps the counts
off the release decision, so the counts act one cycle late and the test takes
last cycle's pop into account.

Released-flag table
-------------------

The table has eight entries of stream, link and tag. A flag's entry is
written in the cycle of its release decision, before the flag has a link or
tag, so it blocks its stream from the next release decision on. It receives
its link and tag in stage 2. An entry written only in stage 2 would let a
second flag of the stream leave one cycle after the first. It is freed when the
completion with its own link and tag is accepted, or by the abort of its link.
A full table holds a flag head. Reads take no entry.

Poison marks
------------

The top keeps one poison mark per stream (512 marks) and their count. A link
abort marks the stream of each write or flag it cannot confirm (see Link
states and abort). Marks stay until software writes POISON, which clears all
of them.

A write to POISON is ignored while any link is ABORTING, because it would
remove a mark that the walk has just set and let a flag pass its lost data.
Clearing the marks while a flag or read of a poisoned stream is still held has
the same effect, since the held flag is then released as usual. Clear POISON
only by the procedure in *Ruteng-POB interface*, section Link states.

Scan engine
-----------

Each link has a ``pob_scan`` with a 256-bit completion bitmap, the retire
pointer R and the published issue pointer I. The retire loop stays in one
cycle. It takes the window of eight bits from R out of the two octets chosen
by R[7:3] and a funnel shift by R[2:0], finds the run of set bits from R,
clamps it to I - R and adds it to R. It is estimated at 0.85 ns (about 22
gates at 24 to 37 ps).

Each cycle the engine also finds the first incomplete tag Z at or after R.
It looks in the octet at R from R up, then in the first octet above R that is
not full, then in the first such octet below R after the wrap, and last in the
octet at R below R. The octet at R is selected
once, by the one-hot copy of R[7:3], for the retire step and for Z. A fence F
of the head or the next entry has passed when F, taken with its lap bit, lies
outside [R, I), or when it comes before Z counting up from R. Both tests share
Z, so each adds only three 8-bit compares and a check of the lap bit.
``head_passed`` and ``next_passed`` are registered and
are valid in the cycle after the bitmap register holds the completion's bit.
No SRAM output feeds the retire loop or this decision. On the synthesized
engine alone the decision takes 744 ps at SS without wires (*estimate*).

Write trackers
--------------

Each link has a ``fakeram7_256x32`` tracker addressed by tag. Stage 4 writes
it for each posted write and released flag with the word below. Each accepted
completion reads it to return the write's length to the load counter (0 for a
flag), to count the completion and to record its latency. The abort walk reads
it for the stream of each incomplete tag.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [8:0]
     - stream
   * - [11:9]
     - len_m1
   * - [13:12]
     - kind
   * - [29:14]
     - issue time (16-bit free-running core cycle count in stage 3, when the
       header is on the issue bus)
   * - [30]
     - 0
   * - [31]
     - even parity over [30:0]

The tracker is a single-port SRAM and stage 4 writes take it first. Accepted
completions wait for the port in a queue of 8 tags per link, with the cycle
each one arrived. While four or more lookups wait, the tracker is busy and the
link gets no new tag in either lane. The busy flag and the free-tag flag are
both registers, and a tag taken in stage 2 writes the tracker three cycles
later, so at most four writes follow once the queue holds four lookups. A
completion arrives at most once a cycle and every cycle without a write serves
one lookup, so the queue never holds more than 8 tags. ``make tracker-bound``
proves this bound on the tracker with a model of the allocator, and shows that
a refusal one cycle later lets the queue overflow. While a lookup waits, the
slice also holds back the link's transmit credits.

A word with bad parity sets the tracker parity error (ERROR_STATUS bit 15) and
returns no beats and no latency. If the abort walk meets a bad word, it marks
all 512 streams, because the stream whose write was lost is unknown.

Reads and responses
-------------------

Each link has an outstanding-read table of 8 entries (requester tag and
length), filled in stage 4 of the release lane. The first beat of a read
completion on ``rdc`` is matched by its requester tag alone, because ``rdc``
carries no length. An unmatched completion sets ERROR_STATUS bit 13 and its
beats are accepted and dropped, returning no credits. A completion of M beats
for a read of L beats gives a response of L beats. When M > L the response
carries the first L beats and the rest are dropped. When M < L it carries the
M beats and then L - M beats of status 1 with data 0. Neither case sets an
error bit, and a later completion with that requester tag is unmatched. A matched beat is offered to the response merge straight
from the partition's ``rdc`` port and leaves the partition only in a cycle in
which the merge takes it. Each such beat returns one read credit, and the last
beat frees the entry. A slice asks the merge for a grant whenever a beat waits
in its partition, also one that will be dropped, because ``rdc_ready`` follows
the grant and never the beat.

The merge is a two-level tree with round-robin arbitration: links 0 and 1 and
links 2 and 3 at the first level, then the two pairs and the error responses
made by the top at the second. A grant lasts for the whole response, so the
beats of one response stay together. The fabric response port is registered at
the north edge. That register takes a beat only while it is empty, so the
ready that the tree sees is a register and ``fab_rsp_ready``, which arrives
late from across the die, goes no further. The port therefore carries at most
one beat every two cycles, against the 0.28 beats per cycle that the links
return at most (see Read bandwidth).

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``reg_clk``. ``reg_req`` passes a two-stage synchronizer into the core, where
the registers live. The core performs the access, holds ``reg_rdata`` and
raises its acknowledge, which passes a two-stage synchronizer back to
``reg_ack``. Address and data need no synchronizer because the handshake holds
them stable.

Core reset clears both sides, the ``reg_clk`` side through a two-stage
synchronizer. The core side leaves core reset as if it had just acknowledged
an access, so it starts the next one only after it has seen the request low.
A request that was up across the reset, or that a random start state left up,
is therefore never performed with the held address and data.


Link partition
==============

Receive
-------

Each lane's ``rx_data_L``, ``rx_ctrl_L`` and ``rx_rst_L`` are captured on
``rx_clk_L`` by registers at the pins on a shallow tree (about 120 ps). Idle
words are dropped there, and the other words (data, markers and unknown
control words, 33 bits each) are written into the lane's elastic buffer of
``EB_DEPTH`` entries (10, even, 8 to 24). The core side reads it through Gray
pointers. A pointer has 2 x ``EB_DEPTH`` states taken from the middle of a
reflected Gray code, so each step changes one bit, the wrap included.

Deskew starts in search after any reset of the link, after ``cfg_enable``
rises and after alignment is lost. In search it discards each lane's words up
to that lane's next marker and holds each lane at its marker until all four
show one. It then pops the four lanes together, one flit per core cycle, and
removes markers from the flit stream. A later marker that is not on all four
lanes in the same pop means alignment lost (``sts_error[0]``), and an unknown
control word pulses ``sts_error[1]`` as soon as it reaches its lane's head,
whatever the other lanes hold at that position. Both send deskew back to
search.

Elastic-buffer overflow
~~~~~~~~~~~~~~~~~~~~~~~

The core side reads every lane at the core clock, faster than a lane delivers
words, so a buffer fills only while its lane runs ahead of the latest lane of
its link. The requirements give each lane clock 500 MHz +/-300 ppm. The
design takes this as the partner's transmit clock, which the four lanes of a
link share, so a lane's lead is its skew, at most 6 ns, within the 8.1 ns
that ten entries hold (see Sizes and margins). A partner whose lanes do not
share one word rate is outside the specification. One lane 2,000 ppm faster
than the others, for example, gains 2 ns on them every microsecond and fills
its buffer within a few microseconds.

A word that finds its elastic buffer full is dropped, and it is never
written over a stored word. The stored words are read in their order, so the
lane falls one word out of step with the others. The next marker is then not
on all four lanes in the same pop, which is alignment lost, and an ACTIVE
link goes DOWN. Flits formed between the drop and that marker, at most 64
word positions later with a conforming marker spacing, are decoded as they
come and can carry a wrong word from that lane. Software must abort the link
and can enable it again only once the partner is back within the
specification.

Idle words are not stored, so a buffer fills only while data words arrive.
Ten entries hold 20 ns of words. The pointers' shortest round trip, from a
word's write on the lane side to the lane side seeing its pop, takes two core
cycles and three lane cycles (about 6.5 ns), and the longest about 11.9 ns.
With every word position busy, the buffer therefore overflows once the lead
is between ``EB_DEPTH`` x 2 ns - 11.9 ns and ``EB_DEPTH`` x 2 ns - 6.5 ns,
8.1 to 13.5 ns at 10. Deskew holds a marker on an early lane for at most 12
core cycles (14.1 ns) while a late lane is empty, so a lead beyond that
loses alignment whatever the depth and the traffic. How far
beyond depends on when each lane's words reach the core side through its
pointer synchronizer. The tolerated lead is therefore the smaller of
``EB_DEPTH`` x 2 ns - 11.9 ns and 14.1 ns. The deskew hold sets it from 14
entries up, and at every depth when the link carries only idles and markers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``EB_DEPTH``
     - Tolerated lead
     - Alignment lost, every word position busy
   * - 8
     - 4.1 ns
     - 4.1 to 9.5 ns
   * - 10
     - 8.1 ns
     - 8.1 to 13.5 ns
   * - 12
     - 12.1 ns
     - from 12.1 ns
   * - 14 to 24
     - 14.1 ns
     - beyond 14.1 ns

The bench's ``errors`` run keeps every word position busy at depth 10 and
checks that the link is DOWN, with ERROR_STATUS bit 8 + N set, before the
fast lane leads the others by 15 ns, which adds 1.5 ns for the next marker and
the read of LINK_STATE.

Completion decode turns each flit into a write completion on ``cpl``
(registered, at most one per cycle) or a read completion header with its data
flits. Two data flits, low half first, form one 256-bit beat. A flit of any
other type is a bad flit (``sts_error[1]``) and is dropped. Each beat of a
read completion is written into the 8-beat read-completion buffer and offered
on ``rdc`` as soon as it is there, so ``rdc`` can carry the first beats of a
read before its last beat has arrived. The buffer takes or drops each read
whole, when its header arrives. If the beats then held, with the one on
``rdc``, leave too little room for all of the read's beats, the whole read is
discarded and ``sts_error[2]`` pulses once. A read completion cut off
when the link loses alignment, enters a lane reset or sees ``cfg_enable``
fall ends there. The beats already received stay in the buffer and are
offered, and the rest never come. While ``cfg_enable`` is low, received flits
are discarded, and the beats in the buffer stay there and are offered
whenever ``rdc_ready`` rises.

Transmit
--------

The flit packer writes each issue row into the transmit FIFO of 16 rows. A
row is one issue row, a header slot and two data slots of 128 bits with one
valid bit each. The write pointer moves one row per core cycle, and both
pointers are 5-bit Gray codes. The ``tx_clk`` side sends the valid flits of a
row in the order header, data low, data high, one per cycle, on the registered
outputs ``tx_valid``, ``tx_head`` and ``tx_data``. When a row's last flit has
left, the freed row is returned to the top as one ``sts_tx_credit`` pulse.

The packer tracks the open write. After any reset it starts at a header. Until
the first row with a header it drops data-only rows, and it drops the data
slots of a header-only row that arrives with no write open. Each dropped row
still returns its credit.


Tag, fence, bitmap and hold-queue rules
=======================================

These rules hold per link L. All tag arithmetic is modulo 256, or modulo 512
on tags extended by their lap bit (rule 7).

#. A is the allocation pointer, I the published issue pointer and R the
   retire pointer. A tag is allocated in stage 2 only when A - R < 255.
#. A tag is published in stage 4 by clearing its bitmap bit and advancing I,
   for both lanes, at most one per cycle and in allocation order.
#. A completion of tag T is accepted when (T - R) < (I - R) and bit T is
   clear. It then sets bit T. Any other completion is a completion error and
   is dropped.
#. Each cycle R advances over the run of set bits from R, at most 8 tags and
   not past I. Retiring does not clear bits. A bit from an earlier lap stays
   set until its tag is published again, and the clamp to I keeps it from
   retiring a tag that is allocated but not yet published.
#. A fence tag F has passed when (F - R) >= (I - R) on the 9-bit tags of
   rule 7, or when every tag from R to F is complete in the bitmap. A fence
   whose valid bit is 0 has passed on
   all links.
#. A held request's fence is compared first in the cycle after its
   stage 3, and not earlier. By then the write that set the fence has been
   published. A tag that is allocated but not published would pass rule 5, so
   a bypass into the head register must keep this spacing.
#. Tags are extended to 9 bits by a lap bit. I's lap bit toggles when tag 255
   is published, and R's lap bit is I's, inverted while I < R. When a flag or
   read is written into the hold queue in stage 3, each fence field F gets the
   lap bit of the newest tag of its number: I's lap bit if the link publishes
   F in that cycle or F < I, else the inverted bit. A field that names no
   write of the stream (left at 0 by the sweep, or from a lap ago) then names
   a tag no newer than the current holder of its number, which was accepted
   before the request, so the request never waits for a later write. Rule 5
   is applied to the 9-bit tags. A fence inside [R, I) by its low eight bits
   has passed when its lap bit is not the one that the window gives its
   number (R's lap bit at or above R, the inverted bit below R). This test is
   exact while the fence is less than 512 tags behind I.
#. A passed bit is set at the first compare that shows its link passed and
   holds until the entry leaves. Only the head and next entries are compared,
   and a link can publish 512 tags while an entry waits behind them. When I's
   lap bit becomes p, every queued entry with a valid fence and lap bit p on
   that link lies at least 257 tags behind I and has passed. The hold queue
   counts these entries (see Hold queue) and sets the link's passed bit of the
   head or next entry when it is one of them.
#. The head is released when its four passed bits are set, the released-flag
   table holds no entry of its stream, and a link is eligible for it. A flag
   head also needs a free table entry.
#. A head of a poisoned stream is removed once its four passed bits are set
   and the released-flag table holds no entry of its stream. It needs no
   eligible link and no free table entry. A flag is dropped (ERROR_STATUS
   bit 16) and a read is answered with a one-beat response of status 3.
#. A released-flag entry is written in the cycle of its flag's release
   decision and blocks its stream in every later decision, until the
   completion with its link and tag is accepted or its link is aborted.


Link states and abort
=====================

A link is DISABLED after core reset and becomes ACTIVE when you set its bit
in LINK_ENABLE. It is usable, and new requests are steered to it, while it is
ACTIVE and its partition reports ``sts_up``. It goes DOWN when ``sts_up``
falls after it had been up, or when you clear its enable bit. The state table
and register rules are in *Ruteng-POB interface*, section Link states.

Nothing new is steered to a DOWN link, and the top does not wait on its issue
port. A request already on the bus for it runs to its last beat, and its tag
stays outstanding. Held requests fenced on the link keep waiting until you
abort it.

You start an abort by writing 1 to the link's bit in LINK_ABORT while it is
DOWN and no other abort runs. The link is ABORTING while these steps run in
order:

#. The walk waits until A equals I on the link, so that every allocated tag
   has been published. It then visits each tag in [R, I). For each tag whose
   completion bit is clear, a posted write or a released flag, it reads the
   stream from the tracker and marks that stream poisoned. A lost flag never
   completes, so its stream must be marked too.
#. ``abort_retire`` sets R := I, clears the link's load count, restores 8
   read credits and 8 outstanding-read entries, and frees the link's
   released-flag entries.
#. Each outstanding read of the link that has not started its response gets a
   one-beat error response with status 2. A response already under way
   finishes normally.
#. The sticky "link aborted" bit is set, and the link goes DISABLED once its
   last error response has entered the merge.

The walk takes one tag per cycle, so an abort takes at most about 270 core
cycles (planned), 512 more if the walk meets a tracker parity error, plus the
time the fabric takes to accept the error responses. All marks of the walk are
visible to the release decision before ``abort_retire`` can set a passed bit,
because a passed bit needs at least two cycles after R moves. A flag whose data
was lost with the link is therefore dropped at release instead of passing,
whether it was held before the abort or arrives after it. Re-enable the link
only after its partner has been reset or drained.

The partition discards every completion that arrives after ``cfg_enable``
falls, and only a completion already past the partition can still set a bit.
The abort therefore poisons every stream with a write or flag still
outstanding on the link, even one whose completion was already on its way.
This is why the interface asks you to clear a link's enable bit only when the
link is drained.

The condition A = I was reasoned out and is not covered by the protocol
models. It always holds by the time the walk starts, because nothing is
allocated to a DOWN link and publication follows allocation by two cycles,
while a register write needs many more cycles to reach LINK_ABORT. The
hardware still waits for it.


Resets
======

Each reset is active high and synchronous to its clock. The minimum
lengths, the port behaviour and the planned latencies are given in
*Ruteng-POB interface*, section Resets. This section gives what each reset
clears inside the design and why its minimum length is enough.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Clears
     - Passed on to, with its effect
   * - ``core_rst``
     - All core-domain registers of the top and the partitions: pointers,
       bitmaps, link states (all DISABLED), credits (16 rows, 8 read beats,
       8 read entries per link), hold queue and tables, poison marks,
       counters and ERROR_STATUS. The fence sweep follows.
     - Lane and transmit halves of all FIFOs, and the ``reg_clk`` side of
       the register handshake.
   * - ``linkN_rx_rst_L``
     - Lane L's capture register and the write half of its elastic buffer.
     - The core half of that buffer. Deskew of link N returns to search,
       ``sts_up`` falls and link N goes DOWN.
   * - ``linkN_tx_rst``
     - The read half of link N's transmit FIFO and the ``tx`` output
       register.
     - The core half, which drops the rows in the FIFO and the rows arriving
       at ``iss``, returning a credit for each. ``sts_up`` falls and link N
       goes DOWN.
   * - ``reg_rst``
     - The ``reg_clk`` side of the register handshake.
     - The core side, which drops an access that it has not yet performed.
       Core registers are kept.

Core reset passes two register stages in the top. The second stage resets
the top's logic and drives each partition's ``core_rst``, which passes two
more stages in the partition. The top therefore enters and leaves core reset
two cycles before the partitions. No transfer is lost by this, because a
partition's outputs stay at their reset values for those two cycles and the
top sends nothing to the partitions during the fence sweep, while
``fab_req_ready`` is low.

At each clock crossing a FIFO half that enters reset, its own or the
forwarded one, stops at once and keeps its outgoing pointer. It clears the
pointer only after it has seen through a synchronizer that the far half is in
reset too. A half that enters reset through the forwarded reset sees this at
once. Each half leaves reset when both resets are low, and the port behind it
stays not ready until then. The minimum lengths cover the whole handshake
while the reset is still asserted. A two-stage synchronizer takes at most
three cycles of its receiving clock, the first of which absorbs the phase.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Step
     - Cycles
     - ns
   * - **core_rst**, minimum 16 core cycles (18.82 ns)
     -
     -
   * - two stages in the top, two in the partition
     - 4 core
     - 4.70
   * - forwarded reset reaches the lane or transmit half
     - 3 lane
     - 6.00
   * - far half clears its pointer and flags its reset
     - 1 lane
     - 2.00
   * - flag returns to the core half
     - 3 core
     - 3.53
   * - core half clears its pointer
     - 1 core
     - 1.18
   * - pin to last pointer cleared
     - 14.8 core
     - 17.41
   * - **rx_rst_L**, minimum 8 lane cycles (15.99 ns)
     -
     -
   * - capture register at the pin, write half stops
     - 1 lane
     - 2.00
   * - reset reaches the core half
     - 3 core
     - 3.53
   * - core half clears its read pointer and flags its reset
     - 1 core
     - 1.18
   * - flag returns to the write half
     - 3 lane
     - 6.00
   * - write half clears its pointer
     - 1 lane
     - 2.00
   * - pin to last pointer cleared
     - 7.4 lane
     - 14.70
   * - **tx_rst**, minimum 8 tx cycles (16.00 ns)
     -
     -
   * - the rx_rst_L steps with the transmit clock, pin to last pointer
       cleared
     - 7.4 tx
     - 14.70
   * - **reg_rst**, minimum 4 reg cycles (40 ns)
     -
     -
   * - reg side holds ``reg_ack`` low and flags its reset
     - 1 reg
     - 10.0
   * - core side sees the flag, drops a pending access, clears its
       acknowledge and flags its reset, in time for the next reg edge
     - 1 reg
     - 4.7 of 10
   * - flag returns through the two-stage reg synchronizer
     - 2 reg
     - 20.0
   * - pin to reg side seeing the core side in reset
     - 4 reg
     - 40.0

Core reset also passes to the ``reg_clk`` side, which samples it at 100 MHz.
The 16-cycle minimum (18.8 ns) is longer than one reg period, so the reg side
always sees it.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 18 28 16 12 26

   * - Clock
     - Source ports
     - Period
     - Setup uncertainty
     - Drives
   * - core
     - ``core_clk``
     - 1.176 ns
     - 35 ps
     - top logic, partition core halves
   * - lane receive (16)
     - ``linkN_rx_clk_L``, in the partition ``rx_clk_L``
     - 1.9994 ns (500 MHz + 300 ppm)
     - 60 ps
     - lane capture, elastic-buffer write halves
   * - link transmit (4)
     - ``linkN_tx_clk``, in the partition ``tx_clk``
     - 2.0 ns
     - 60 ps
     - transmit FIFO read half, ``tx`` outputs
   * - register
     - ``reg_clk``
     - 10 ns
     - 35 ps
     - ``reg_clk`` side of the register handshake
   * - scan
     - ``scan_clk``
     - 10 ns (``shift`` only)
     - 35 ps
     - all registers in ``shift``

Hold uncertainty is 10 ps on all clocks. All clocks except scan are
asynchronous to each other, and each SDC clock is named after its source
port. The four lanes of one link carry the same word rate (the partner's
transmit clock), each with its phase.

In ``shift``, ``test_mode`` and ``scan_en`` are 1 and a test clock multiplexer
(``pob_clkmux``) at each clock root selects ``scan_clk``. There are two in the
top, at the core root and at the register port's root, and five in each
partition (four lane clocks and the transmit clock), 22 in all. The partition's ``core_clk`` arrives already
multiplexed, and its ``scan_clk`` pin is driven from the same net. In
``func`` that pin carries the core clock into the partition's test
multiplexers, which select the lane and transmit clocks. Clock gates are ``pob_icg`` cells with the test enable on
``scan_en``. They are planned on each transmit-FIFO row slot (48 per
partition), each read-buffer beat (8), each elastic-buffer entry (4 x
``EB_DEPTH``), and in the top on every register that loads only on an
enable: the fabric port register and skid, the splitter and release stages,
each tracker queue entry, released-flag and outstanding-read entry, the fence
write-back buffers, the hold queue's copy of a pushed entry, the register
block's holding registers and the response port register.

The core tree is built across the hierarchy. The specification's limits are
100 ps of skew over the top and all partitions and 595 ps of insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment (planned)
     - Insertion
   * - ``core_clk`` pin to each partition's ``core_clk`` pin, test multiplexer
       included, matched over the four pins
     - 195 to 205 ps
   * - partition pin to its registers (internal skew at most 40 ps)
     - 190 to 230 ps
   * - partition registers in total
     - 385 to 435 ps
   * - ``core_clk`` pin to the top's registers
     - 400 to 450 ps
   * - worst skew and insertion
     - 65 ps and 450 ps

This leaves 35 ps of the skew limit and 145 ps of the insertion limit for
on-chip variation and the slow corner.

The top's tree is built in four steps, because the tree builder would
otherwise balance the top's registers to the partitions' own insertion with
long chains of delay buffers:

#. The partitions' ``core_clk`` pins and the SRAMs' clock pins are taken off
   the core clock, and the builder makes the tree of the top's registers and
   clock gates alone.
#. Each SRAM is clocked by a buffer beside its nearest leaf buffer, driven
   from that leaf buffer's input, so that it shares the leaf's timing.
#. The partitions get a trunk of their own from the test multiplexer, with a
   buffer at least every 80 um and a tap above each partition. The tap
   drives both the ``core_clk`` and the ``scan_clk`` pin of its partition on
   one net, so that in ``shift`` the two pins see the one clock about a
   micron of wire apart at every corner. The top's tree is then
   delayed at its root until its registers' mean arrival meets the latest
   partition's registers (pin arrival plus the partition's mean insertion).
#. Early gate branches and partitions are delayed to the free registers'
   mean (a partition ahead of its tap), and gate branches more than 30 ps late take their clock one level
   further up. The balance is done again on the global routing estimate.

In ``shift`` the register port's tree, which is built apart from the core
tree, is delayed by buffers on its multiplexer's ``scan_clk`` input to the
core tree's mean arrival, so that the scan flip-flops' D paths between the
two trees hold. This does not move either tree in ``func``.

On the layout of ``top-r8`` the flat check over the top and all four
partitions reads 89.9 ps of skew and 576.1 ps of insertion at SS, 68.6 and
425.2 ps at TT, and 56.5 and 338.8 ps at FF (runs/top-r8.rst).

The lane and transmit trees are limited to 80 ps of skew and 350 ps of
insertion from the partition pin. The lane capture registers sit on a shallow
branch of about 120 ps and the elastic-buffer storage on the rest of the tree
at up to about 200 ps. The lane inputs are valid 800 ps after the clock edge
at the pin and hold 100 ps, so the capture path needs about 40 ps of
delay for hold, which the pin wire and an input buffer give.

Each Gray pointer bus, in both directions, has at most 1.0 ns of datapath
delay and 250 ps of bit-to-bit spread at its first synchronizer stage. Each
partition has ten such buses (two per elastic buffer, two for the transmit
FIFO), and each bus is placed together with its synchronizers.


Timing budgets
==============

The core period is 1,176 ps at SS 0.63 V 100 C with 5% OCV and 35 ps
uncertainty. The SRAM outputs take 218 ps plus 10% for their typical-only view
(*estimate*) and feed registers only. The fabric ports have 590 ps outside,
so they are registered at the pin and leave 551 ps inside before setup. The
register port has 3.5 ns outside on ``reg_clk``. Lane inputs have 800 ps and
transmit outputs 900 ps outside, both timed from the clock pin.

The outputs of a partition are registered. Each interface between the top and
a partition splits the core period by what each side must do in it. The
outside figure is the input or output delay that the partition's own
constraints and sign-off configuration give the port, counted from the mean
clock arrival, and the inside figure is what the partition keeps of the
1,176 ps after the 35 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 38 18 22 22

   * - Partition port
     - Direction
     - Outside (top), max
     - Inside (partition)
   * - ``iss_*``, ``cfg_enable``
     - in
     - 600 ps
     - 541 ps to the first register
   * - ``rdc_ready``
     - in
     - 700 ps, the merge's grant in the same cycle
     - 441 ps to the read buffer's pointer
   * - ``core_rst``
     - in
     - 600 ps
     - 541 ps to the first retiming stage
   * - ``cpl_*``
     - out
     - 850 ps, the window test and bitmap set at the top
     - 291 ps from the clock, registered at the pin
   * - ``rdc_*``, ``sts_*``
     - out
     - 600 ps
     - 541 ps from the clock
   * - ``tx_rst``
     - in
     - 800 ps after ``tx_clk`` at the pin, 100 ps hold
     - 1,200 ps to the first register
   * - ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - 5.0 ns (50%) of ``scan_clk``
     - 5.0 ns

The core budgets count from the mean clock arrival, with minimum delays of 0.
At the top the interface is timed through each partition's Liberty. The top
drives ``iss_*`` from the stage 3 registers in the centre column and takes
``rdc_*`` straight into the response merge, so those two budgets carry the
longest wires of the band (placed arrivals in run ``top-p5``). On the
cycle-0 path from ``cpl`` to the bitmap the top has the 850 ps outside the
partition, less the 35 ps of uncertainty and the setup time, for the window
test and the bitmap set.

The partition's lane and transmit pins stand 2.16 um above the top's south
edge (the core margin and a 1.08 um strip of port buffers), with one buffer
beside each port, clocks included. Clock and data therefore see the same buffer and a few micrometres
of wire from the top's pins, and ``linkN_tx_rst`` keeps the same 800 ps and
100 ps as the lane inputs, from the transmit clock pin. At the top,
``core_rst`` comes from the die's reset controller and gets the fabric's
590 ps. The top's scan ports get 5.0 ns outside on ``scan_clk``, half the
scan period. ``test_mode`` and ``scan_en`` are constant in each mode and are
set by case analysis.

Each level's timing view is written by OpenSTA from the routed database, its
SPEF and one mode's SDC at one corner, so it repeats the layout's port timing
up to the lookup of its tables. Its output arcs are tables over load alone, at
seven points from 1.44 to 92.16 fF, and the SDC's 5 fF falls between 2.88 and
5.76 fF, so an interpolated clock-to-output time can differ from the timed one
by about a picosecond. Setup and hold arcs are read at the same input slew
as they were written and need no margin of their own. A view must therefore
agree with its layout within 2 ps on every port quantity that it carries: the
input setup and hold constraints without OCV, and the late clock-to-output
time with and without it. It carries no OCV on its check arcs and no early
clock-to-output time of its own, and a parent that times it must add what
these leave out. *Hand-off views*, section Read-back, gives the figures for
each corner and mode.


Floorplan
=========

Partition
---------

The partition outline is drawn from the first synthesis at 58% utilization,
planned at 90 um wide and 111 um tall (see Sizes and margins). The lane and
transmit pins are on the south edge. Each lane's group (data, control, reset
and clock) lies on M3 in its quarter with its clock pin in the middle, and the
transmit group lies on M5 along the edge with ``tx_clk`` at the centre. The
capture registers and elastic-buffer write sides sit next to their lane
pins. Deskew, decode, the read buffer, the packer and the FIFO storage fill
the middle. The ``iss``, ``cpl``, ``rdc``, ``sts``, ``cfg``, core clock,
core reset and test pins (about 680) are on the north edge on M3 and M5. The
partition routes M1 to M6.

Top
---

The top is about 2:1, planned at 410 x 205 um. The four partitions sit side by
side just above the south edge, ``u_link0`` in the west, with 10.8 um channels
between them, facing their PHYs. Under them a strip of four rows (1.08 um)
holds one buffer for each lane and transmit port, beside its port. The row
that touches the partitions is left empty, so that the top's rails stay clear
of the partition edge. The SRAM stacks start 16.2 um above the partitions, to
leave the issue bus a band of its own. Each stands on a 1.728 um grid in x, the least common
multiple of the site and the M3, M5 and M7 pitches, so that its pins meet the
top's routing tracks as they meet its own. The band of about 94 um above
the partitions holds the top's logic.

* Above each partition lies its link slice: tracker SRAM, bitmap and retire
  logic, load counter, credits, the selection of its share of the issue bus,
  outstanding-read table and the core reset stages for that partition.
* The centre column, above the channel between partitions 1 and 2, holds the
  fence banks, the hold queue, the splitter and the release logic. The SRAMs
  stand in two columns 40 um apart with their pins facing the logic between
  them.
* The fabric and register port registers lie along the north edge over the
  centre, with the second merge level. The fabric, register, core clock,
  core reset and scan pins (about 790) are on the north edge on M5.

The issue bus is one broadcast bus with a select per link, and read data
merges in the tree above the slices. The worst vertical cut, between slice 0
and slice 1 or between slice 1 and the centre, carries about 850 signals (the
448 used bus bits, tracker writes, credits and status, and one link's 269
read-data bits). The band's horizontal M4 and M6 tracks number about 3,400,
so the cut takes about a quarter of them.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - SRAM
     - Macro
     - Count
     - Place and orientation
   * - write tracker
     - ``fakeram7_256x32``
     - 4
     - In its slice. MY for links 0 and 1 (pins east), R0 for links 2 and 3
       (pins west), so the pins face the slice logic.
   * - fence bank, even and odd
     - ``fakeram7_256x34``
     - 2
     - Centre column, even bank west of the splitter (MY), odd bank east
       (R0).
   * - hold queue, low and high
     - ``fakeregfile_128x64``
     - 2
     - Centre column, low half west (MY), high half east (R0).

The SRAM pins are on the macro's west edge in R0, so only R0 and MY are used.
The top routes M1 to M7. M7 routing blockages in a regular vertical stripe
over the whole outline keep a third of the M7 tracks free for the die's
fabric buses (planned as 4 um blocked per 12 um), and the top's M7 power
straps lie in the other two thirds.


Power
=====

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top has the same lower grid, M7 straps over the whole outline
as its supply pins, M6 to M7 connections over each partition and M4 to M5
rings around the SRAMs. The static drop of 2% per rail is shared between the
levels because their drops add: 0.5% (3.5 mV at 0.7 V) inside a partition and
1.5% (10.5 mV) in the top. The drop analysis counts 3 mW for each SRAM, 24 mW
in all.


Sizes and margins
=================

Cells per partition
-------------------

The partition is planned at about 23,000 cells with ``EB_DEPTH`` = 16. The
flip-flop count below is planned and is replaced by the per-unit count of the
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Unit
     - Basis
     - Flip-flops
   * - transmit FIFO rows
     - 16 x 384 + 16 x 3 valid
     - 6,192
   * - elastic buffers
     - 4 x ``EB_DEPTH`` x 33
     - 2,112
   * - read-completion buffer
     - 8 x 256 + 8 x 11 (tag, status, last)
     - 2,136
   * - ``rdc`` output register
     - 256 + 12
     - 268
   * - deskew and flit register
     -
     - 200
   * - completion decode and beat assembly
     - 128-bit half beat and control
     - 320
   * - elastic-buffer pointers, synchronizers, reset handshake
     - 4 x 40
     - 160
   * - lane capture
     - 4 x 34
     - 136
   * - transmit output register and flit select
     -
     - 131
   * - transmit FIFO pointers and synchronizers
     -
     - 50
   * - status, credits, core reset stages
     -
     - 40
   * - **total flip-flops**
     -
     - **about 11,750**
   * - other cells: selection for the transmit FIFO (48 to 1 over 128 bits),
       read buffer and elastic buffers about 4,600, decode and control about
       3,000, buffering and clock tree about 3,650
     -
     - **about 11,250**

``EB_DEPTH`` moves the count most. One entry adds 132 flip-flops and about 70
other cells, about 200 cells in all, so 8 gives about 21,400 cells and 24 about
24,600. The depth does not change throughput, only the skew that the buffer
tolerates. A word waits in the early lane's buffer for the skew, the late
lane's write-pointer synchronizer and pop (about 4.7 ns), and the read
pointer's return to the write side (about 7.2 ns). At 2 ns per word the
buffer tolerates ``EB_DEPTH`` x 2 ns - 11.9 ns of skew, and the deskew hold
caps the tolerated skew at 14.1 ns from 14 entries up (see Elastic-buffer
overflow). The 6 ns of skew in the requirements needs at least 10 entries, so
of the allowed even values from 8 to 24 only 10 and above meet it with the
worst phases.
The first synthesis (run ``link-s2``) gave 22,718 cells at depth 8, 23,974 at
10 and 26,310 at 16. ``EB_DEPTH`` is therefore 10, the depth nearest 23,000
cells that meets the skew.

Area and outline
----------------

A scan flip-flop takes 0.36 um2 and another cell about 0.09 um2, because the
platform bars the xp cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Partition (planned)
     - Value
   * - flip-flops, 11,750 x 0.36 um2
     - 4,230 um2
   * - other cells, 11,250 x 0.09 um2
     - 1,010 um2
   * - with 10% growth for repair and the clock tree
     - 5,770 um2
   * - core area at 58%
     - 9,940 um2
   * - outline
     - 90 x 111 um

The top's logic was planned at about 9,000 flip-flops and 11,000 other
cells. Run ``top-s4`` synthesizes it to 42,891 cells, 37,834 of them logic
cells (buffers and ties aside), with 6,773 flip-flops and 5,980 um2 of
standard cells counted at scan flip-flop size. The largest parts are the four
scan engines (about 3,400 cells each), the four write trackers, the
splitter's four copies of the request and the poison marks. The eight SRAMs
take 2,716 um2. The top's outline follows from the partitions: 4 x 90 um +
3 x 12 um + 2 x 7 um = 410 um wide, and 205 um tall at 2:1.

The planned size of the top's own logic is corrected to 38,000 logic cells.
The first estimate of 12,000 cells was low for the frozen RTL, which gives
37,908 logic cells in the sign-off count after three attempts to reduce it
(runs ``top-s4`` and ``top-s5``, and ``so-top-4``). With the four partitions
at 22,220 logic cells each (23,949 synthesized, ``so-link-6``), the block
holds 126,788 logic cells in the sign-off count, or about 134,000 when the
partitions are counted as synthesized, where the requirements estimated
about 104,000 placed cells.

The outlines have goals on die area. The partition is held to 10,800 um2,
which is 58% utilization of its cells. The top is held to 95,500 um2: four
92.88 um partitions with 12 um channels give 407.4 um of width, and the
partitions' 115.6 um, a strip of port buffers under them and the band for
the SRAM stacks give about 234 um of height.

Transmit FIFO depth
-------------------

A row's credit is held for the row's transmission plus about 11 core cycles
of loop: 1 cycle from stage 2 to the ``iss`` port, the write pointer's
crossing (3 ``tx_clk`` cycles), the read pointer's crossing (3 core cycles)
and 2 cycles to the top's counter. To keep a link busy the top needs this many
rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Traffic on one link
     - Rows per core cycle
     - Loop (cycles)
     - Rows needed
   * - one-beat writes (3 flits a row)
     - 0.196
     - 16.2
     - 3.2
   * - eight-beat writes (2.1 flits a row)
     - 0.277
     - 14.7
     - 4.1
   * - header-only requests (1 flit a row)
     - 0.588
     - 12.8
     - 7.5

Sixteen rows cover the worst case with 8 rows to spare. Ten one-beat writes
sent back to back to one link need 10 rows and fit.

Sustained rate
--------------

The four links carry 4 x 500 / 850 = 2.35 flits per core cycle. An n-beat
write needs 2n + 1 flits and n fabric transfers, so the bridge accepts
min(1, 2.35 n / (2n + 1)) beats per cycle. One-beat writes of different
streams in one fence bank are held to one per two cycles by the fence
write-back. The beats per cycle below are printed by ``python3
model/pob_ref.py rates``, which also runs the reference model at full offered
load with completions 40 cycles after issue and reaches the same rates to
within 0.001.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Beats n
     - Beats per cycle
     - Link load at that rate
     - Limit
   * - 1
     - 0.784 (0.5 in one bank)
     - 100%
     - links, or fence bank
   * - 2
     - 0.941
     - 100%
     - links
   * - 3
     - 1
     - 99.2%
     - fabric port
   * - 4
     - 1
     - 95.6%
     - fabric port
   * - 6
     - 1
     - 92.1%
     - fabric port
   * - 8
     - 1
     - 90.3%
     - fabric port

At three beats the links have under 1% headroom, so any stall shows. The
throughput workload uses writes of 4 to 8 beats.

Link partner assumption
-----------------------

The read bandwidth and the flag rate depend on the far end. This
specification assumes 100 ns from the request's last flit at ``tx_data`` to the
first word of its completion at ``rx_data`` of the last lane, for reads and
writes alike.

Read bandwidth
--------------

Each link has 8 beats of read credit, held from the release in stage 2 until
the beat leaves the partition, and 8 outstanding-read entries. For 4-beat
reads the round trip is as follows (pipeline steps planned).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Cycles
     - ns
   * - stage 2 to the ``iss`` port
     - 1 core
     - 1.2
   * - write pointer crossing, ``tx`` output register and header flit
     - 5 tx
     - 10.0
   * - far end (assumed)
     -
     - 100.0
   * - header and 8 data flits on the lanes, lane capture
     - 10 lane
     - 20.0
   * - pointer crossing (3), deskew and decode (2), read buffer (2), merge
       grant (1), one beat every two cycles at the response port (3 more for
       the last of four beats), credit return (1)
     - 12 core
     - 14.1
   * - round trip
     -
     - 145.3

Two 4-beat reads fit in the credit, so the loop carries 8 beats per round
trip. For a far end of latency T the rate per link is 8 beats per (T + 45.3
ns). The figures below are printed by ``python3 model/pob_ref.py rates`` for
the assumed 100 ns far end (``--far-end-ns`` sets another).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Read beats
     - Reads in flight
     - Round trip (ns)
     - Per link (Gb/s)
     - Bridge (beats per cycle)
   * - 1
     - 8
     - 133.3
     - 15.4
     - 0.28
   * - 2
     - 4
     - 137.3
     - 14.9
     - 0.27
   * - 3
     - 2
     - 141.3
     - 10.9
     - 0.20
   * - 4
     - 2
     - 145.3
     - 14.1
     - 0.26

Three-beat reads leave two beats of credit unused and are the slowest. For
4-beat reads the bridge carries 56.4 Gb/s in all.

Flag rate
---------

A released flag holds its table entry from the release decision to its
accepted completion, about 128 ns or 109 core cycles with the assumed far end.
The eight entries therefore sustain one flag per 13.6 core cycles (0.073 per
cycle) for the bridge. A faster rate waits in the hold queue, and posted
writes continue until the queue fills. The workload stays at one flag in 20
transfers.

That rate assumes an empty transmit FIFO. At the workload's 92% link load a
released flag also waits behind the rows already in its link's FIFO, so it
holds its entry longer, and the workload's 0.05 flags per cycle come close to
what the table sustains. The hold queue's depth then follows the random
arrival of flags. Over seeds 1 to 160 of the ``workload`` run its peak is 22
to 111 entries, and it never fills (run ``bench-v1``). A queue that does fill
holds stages 1 and 2 when a flag or read reaches stage 2, so the accepted rate
falls below one transfer per cycle until a release makes room, and nothing is
lost or reordered. ``make bench-hold-seeds`` runs the two seeds with the
highest peaks and fails if either fills the queue.

Release rate
------------

The head leaves in the cycle in which its last passed bit arrives. A
decision comes back two cycles after its fence leaves the head or next
register, and an entry enters the next register from the register files only
in the cycle after the entry ahead of it moves up. When one completion frees a
run of held requests, the head and the next entry have both waited and leave
in cycles 0 and 1. The third entry enters the next register in cycle 1, its
decision arrives in cycle 3, and it leaves then. The fourth enters in cycle 2,
its decision arrives in cycle 4, and it leaves in cycle 4 behind the third.
From there the pattern repeats, so the run leaves in pairs, two releases in
every three core cycles (0.67 per cycle). A run of 16 freed requests takes 22
cycles (25.9 ns) from its first release to its last, and the ordering unit
test (``make order``) measures this pattern. Held requests whose fences have
passed before they reach the head leave at up to one a cycle, so a freed run
leaves at least two in every three cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Release
   * - 0, 1
     - head and next entry, both waited
   * - 3, 4
     - third and fourth entry
   * - 3k, 3k + 1
     - entries 2k + 1 and 2k + 2

The held requests never need more. Every held request is a flag write or a
read. The released-flag table holds flags to one per 13.6 cycles (0.073 per
cycle, see Flag rate), and read credits hold reads to 0.28 per cycle at most,
for one-beat reads (see Read bandwidth). Together that is 0.36 per cycle,
about half of the rate that the release lane keeps up in a run. The release
lane runs beside the fabric lane, so the accepted rate of one transfer per
cycle does not depend on it, except when a release takes the only link that a
waiting write header can use. The workload sends one flag in 20 transfers and
one read in 40, 0.075 held requests per cycle. A rate of one release per
cycle would need the third entry's decision in the cycle it is read, which
the scan engines' registered decisions and the transport register do not
give, and the release latency bound would be unchanged by it.

Release latency
---------------

The requirement is at most 7 core cycles from a completion valid at the top's
partition port (cycle 0) to the released request valid at a partition's
``iss`` port, however many tags the completion lets retire.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Register holding the event
     - Work in the cycle
   * - 0
     - partition ``cpl`` output register
     - window test, bitmap set, octet-full update
   * - 1
     - slice bitmap and octet-full flags
     - passed decision for head and next (``cpl_accepted`` pulses)
   * - 2
     - slice ``head_passed``
     - transport to the centre (and of ``cpl_accepted``)
   * - 3
     - centre passed bits (released-flag entry cleared)
     - release decision
   * - 4
     - release lane stage 2
     - link choice, tag allocation, table entry gets link and tag
   * - 5
     - release lane stage 3, issue bus
     - request valid at the ``iss`` port, tracker word formed

The path takes 5 cycles, two fewer than the requirement allows, because the
issue bus is driven from the stage 3 registers straight to the ``iss`` ports.
The bitmap decision makes it independent of how far R has to move. When only a
released-flag entry holds the head, the completion of the entry's flag is
accepted in cycle 1, reaches the centre in cycle 2 and clears the entry in
time for the release decision in cycle 3, so that case takes no longer. The
ordering unit test (``make order``) measures 5 cycles for one tag and for a
run of 254, and 4 for a head held only by a released-flag entry. The bound
assumes that a link is eligible for the head when the completion arrives.

Test plan
=========

The self-checking testbench drives the top and models each link partner:
out-of-order completion within a link, lane skew up to 6 ns, alignment markers
at most every 64 flits, idle words, and lane clocks at +/-300 ppm. The
partner returns each completion 80 to 120 ns after the request's last flit
unless a run says otherwise. It checks order at the consumer against the
ordering rules. Each run has a watchdog and the runs take under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - What it does and checks
     - Findings
   * - ``workload``
     - Offers one transfer per core cycle: posted writes of 4 to 8 beats on
       64 streams, one flag in 20 transfers and one read (1 to 4 beats) in
       40, all four links up. Prints ``FIGURE accepted_beats_per_kcycle N``
       (accepted transfers per 1,000 core cycles over 10,000 cycles after
       2,000 of warm-up), which must be at least 1,000, and gives the activity
       for power.
     - R9, R10, R21
   * - ``ordering``
     - Random stress over few addresses and many streams, with completion
       latency spread from 20 to 400 ns. Checks that no flag or read passes
       an earlier write of its stream, that flags of one stream complete in
       order while flags of two streams may not, and that nothing is lost or
       repeated.
     - R17, R20
   * - ``short_writes``
     - One-beat writes at full offered load over both banks (at least 745
       per 1,000 cycles) and in one bank (at least 475), back to back to one
       bank with a flag behind each stream, and ten one-beat writes to a
       link just re-enabled while the others are loaded.
     - R6, R9, R18
   * - ``reset_each``
     - Each reset alone in mid-traffic (core, register, each lane, each
       transmit clock) with an access in the first cycle after it ends. A
       transmit reset during an 8-beat write keeps the other links running and
       sends no malformed flit. A stale completion after core reset is dropped.
     - R1, R4, R5
   * - ``reset_min``
     - All resets at their minimum length, alone and together, from a random
       start state, and started in each cycle of a transfer between clocks.
       Checks that no word, flit or row is repeated or invented.
     - R1
   * - ``link_abort``
     - Lane reset in mid-traffic, abort and re-enable with ordering checked
       throughout. A flag behind a lost write is dropped (poison), a read lost
       across the reset gets status 2, a read of a poisoned stream status 3,
       and POISON clears the marks. A write whose completion arrives after its
       link's enable bit is cleared is poisoned, and read beats left in the
       partition when the link went down never reach the fabric after
       re-enable.
     - R3, R4, R15
   * - ``errors``
     - Request errors (kind 3, long read, wrong last), completions out of
       window and duplicated, an unrequested read completion, unknown control
       words, bad flits, a misplaced marker and a full read buffer. Parity
       errors injected at the SRAM models' read data (run plusargs
       ``+fakeram7_256x34_bad_addr=200`` for streams 400 and 401 and
       ``+fakeram7_256x32_bad_low=402`` for tracker words of stream 402): a
       flag with a bad fence word waits for a write of another stream, a
       completion with a bad tracker word is counted but returns no beats and
       no latency, and an abort walk that meets one marks all 512 streams.
       Last, one lane of link 1 runs 2,000 ppm ahead of the others, with
       every word position busy, until its elastic buffer overflows, and the
       link must go down before that lane leads by 15 ns.
     - R3
   * - ``wrap``
     - Two links with 255 tags in flight and a held flag, released within one
       lap. Writes to a drained link after its first lap with a flag right
       behind.
     - R2, R8
   * - ``release_mix``
     - Releases during sustained posted writes (tags unique per link), a
       release to the only link during an 8-beat write (framing checked at the
       partner), two flags of one stream back to back, a flag held only by a
       released-flag entry, and flags that must not cost fabric transfers.
       Last, 16 reads freed by one completion must reach their links at two
       releases in three core cycles, with 6 ns for the transmit crossings.
     - R11, R16, R17, R19, R21
   * - ``reads``
     - Reads of 1 to 4 beats on all links. Measures read bandwidth for
       4-beat reads against the stated figure (within 10%) and checks that
       beats of a response stay together.
     - R13
   * - ``registers``
     - Register map, reset values, RW1C, LINK_ENABLE and LINK_ABORT rules,
       POISON during an abort, writes during an abort, ``reg_rst`` in mid
       handshake, and no access completing during core reset.
     - R4
   * - ``reset_core_alone``, ``stale_fences``, ``hold_count``,
       ``held_behind_writes``, ``latency_max``, ``state_reads``,
       ``read_overflow``
     - One run in that order, with a core reset between two parts, from a
       power-up state of all ones. Core reset alone for 16 cycles with
       ``reg_rst`` low, then ID at once and after ``fab_req_ready`` rises,
       and the writable registers at 0. A held read of a stream whose fence
       field of link 1 is the sweep's 0, a lap old, or (for a read deeper
       than the next register) four laps old must leave within the release
       latency of one completion plus 12 ns while a later write of another
       stream holds that tag number and the fabric pauses inside it.
       HOLD_COUNT reads 2 with a read of 1 to 4 beats waiting for read
       credits on one or two links and a flag behind it. With every
       completion 60 ns after its request, one-beat writes of other streams
       offered in every cycle keep the transmit rows of link 0, and then of
       all four links, full. A flag or a one-beat read held behind one write
       of its stream must reach its partner within 200 core cycles of the
       write's completion while the writes go on. LINK_LATENCY_0 is
       read 40 times while each completion comes later than the one before,
       and its maximum never reads below its last. LINK_STATE is read back to
       back while lane resets take four links down and a LINK_ENABLE write
       brings them back, with the resets and the first markers timed into
       single reads, and a link reads usable exactly when it is ACTIVE with
       ``sts_up`` high.
       Last, with the fabric response port stalled, the run fills the
       read-completion buffer of link 0 with one-beat reads, frees 0 to 3
       beats of it and sends a read completion of 1 to 4 beats that does
       not fit, unrequested or with the rtag of a waiting read. The
       partition must report it, the held completions that fit the room
       left must not be reported, and no beat of it may reach the top.
       Every read before and after it is answered intact once the port
       opens.
       ``make bench-parts`` runs each part alone and
       ``reset_core_alone`` from four random start states.
     - R3
   * - pointer unit test
     - Steps the elastic-buffer pointer code over a full wrap at each even
       depth from 8 to 24, checking one bit per step. It is seen to fail once
       on a binary code.
     - R7
   * - partition receive errors (``make link-tb-receive``)
     - Drives ``pob_link`` alone, because the top's ports do not show which
       ``sts_error`` bit pulsed. Control word 0x1234_5678 on all four lanes
       and on one lane with data on the others must pulse ``sts_error[1]``
       once and not ``sts_error[0]``, and ``sts_up`` must rise again on the
       next marker. With ``rdc_ready`` held low, a read completion of 1 to 4
       beats that does not fit must pulse ``sts_error[2]`` once, with no beat
       of it on ``rdc``, while the reads before it and a read that fits the
       room left are delivered whole.
     - R3

Each counterexample of the protocol models is also a directed test, listed
with its setup and outcome in *Protocol models*, section Bench tests from the
counterexamples. Other checks cover the rest of the findings. The message
model and the fence-pipeline model in ``model/murphi`` (``make model``) check
order, loss and deadlock, and both report no error. The latency script
measures the release path on the layout for a completion that frees one tag,
one that frees a run of 254, and one that frees a released-flag entry (R12,
R19). The first synthesis gives the per-unit cell count that sets
``EB_DEPTH`` and the outline (R14).
