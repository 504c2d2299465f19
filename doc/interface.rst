====================
Ruteng-POB interface
====================

``pob_top`` connects to the die fabric through a request port and a response
port on ``core_clk``, to software through a register port on ``reg_clk``, and
to four link PHYs, each with four receive lanes and one transmit path. Each
link is served by one ``pob_link`` partition, which the top drives through the
issue port and which reports completions, read data and status back. Each
reset is active high and synchronous to its clock. In the tables below N
is the link and L the lane, both 0 to 3.


Ports of pob_top
================

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 18 45

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 850 MHz.
   * - ``core_rst``
     - in
     - 1
     - ``core_clk``
     - Core reset.
   * - ``fab_req_valid``
     - in
     - 1
     - ``core_clk``
     - Request transfer valid.
   * - ``fab_req_ready``
     - out
     - 1
     - ``core_clk``
     - The bridge takes the transfer in this cycle.
   * - ``fab_req_last``
     - in
     - 1
     - ``core_clk``
     - Last transfer of a request.
   * - ``fab_req_hdr``
     - in
     - 128
     - ``core_clk``
     - Request header, valid on the first transfer of a request.
   * - ``fab_req_data``
     - in
     - 256
     - ``core_clk``
     - Write data beat.
   * - ``fab_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - Response beat valid.
   * - ``fab_rsp_ready``
     - in
     - 1
     - ``core_clk``
     - The fabric takes the beat in this cycle.
   * - ``fab_rsp_last``
     - out
     - 1
     - ``core_clk``
     - Last beat of a response.
   * - ``fab_rsp_tag``
     - out
     - 8
     - ``core_clk``
     - Requester tag of the read.
   * - ``fab_rsp_status``
     - out
     - 2
     - ``core_clk``
     - Response status.
   * - ``fab_rsp_data``
     - out
     - 256
     - ``core_clk``
     - Read data beat.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 100 MHz.
   * - ``reg_rst``
     - in
     - 1
     - ``reg_clk``
     - Register-port reset.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``linkN_rx_clk_L``
     - in
     - 1
     -
     - Recovered lane clock, 500 MHz +/-300 ppm.
   * - ``linkN_rx_rst_L``
     - in
     - 1
     - ``linkN_rx_clk_L``
     - Lane reset.
   * - ``linkN_rx_data_L``
     - in
     - 32
     - ``linkN_rx_clk_L``
     - Lane word.
   * - ``linkN_rx_ctrl_L``
     - in
     - 1
     - ``linkN_rx_clk_L``
     - 1 for a control word.
   * - ``linkN_tx_clk``
     - in
     - 1
     -
     - Transmit clock from the PHY, 500 MHz.
   * - ``linkN_tx_rst``
     - in
     - 1
     - ``linkN_tx_clk``
     - Transmit reset.
   * - ``linkN_tx_valid``
     - out
     - 1
     - ``linkN_tx_clk``
     - Flit valid.
   * - ``linkN_tx_head``
     - out
     - 1
     - ``linkN_tx_clk``
     - 1 for a header flit, 0 for a data flit.
   * - ``linkN_tx_data``
     - out
     - 128
     - ``linkN_tx_clk``
     - Flit.
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock, 100 MHz, used in ``shift`` only.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift``. Selects ``scan_clk`` at each clock root.
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 in ``shift``. Scan enable and clock-gate test enable.
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - Chain inputs.
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - Chain outputs.

Chains 0 to 3 are the top's own. Chains 4N+4 to 4N+7 belong to link N, with
``scan_in[4N+4+k]`` driving ``u_linkN.scan_in[k]`` and ``u_linkN.scan_out[k]``
driving ``scan_out[4N+4+k]``. All scan outputs are tied to 0 in the RTL and
the chains are stitched after synthesis.


Ports of pob_link
=================

All ports not marked otherwise are on ``core_clk``. The partition's outputs
are registered.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 16 49

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, already multiplexed for test in the top.
   * - ``core_rst``
     - in
     - 1
     - ``core_clk``
     - Core reset, retimed by the top.
   * - ``rx_clk_L``, ``rx_rst_L``, ``rx_data_L``, ``rx_ctrl_L``
     - in
     - 1, 1, 32, 1
     - ``rx_clk_L``
     - Lane L, as at the top.
   * - ``tx_clk``, ``tx_rst``
     - in
     - 1, 1
     - ``tx_clk``
     - Transmit clock and reset.
   * - ``tx_valid``, ``tx_head``, ``tx_data``
     - out
     - 1, 1, 128
     - ``tx_clk``
     - One flit per cycle, registered at the pin.
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - Test, as at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk``
     - Chains of this partition.
   * - ``iss_hdr_valid``, ``iss_hdr``
     - in
     - 1, 128
     -
     - Header flit of this row.
   * - ``iss_data_valid``, ``iss_data``
     - in
     - 1, 256
     -
     - Two data flits of this row, low half sent first.
   * - ``cpl_valid``, ``cpl_tag``
     - out
     - 1, 8
     -
     - One write completion per cycle at most.
   * - ``rdc_valid``, ``rdc_last``, ``rdc_tag``, ``rdc_status``,
       ``rdc_data``
     - out
     - 1, 1, 8, 2, 256
     -
     - Read completion beats. Tag and status on each beat, ``rdc_status``
       as received.
   * - ``rdc_ready``
     - in
     - 1
     -
     - The top takes the ``rdc`` beat in this cycle.
   * - ``sts_up``
     - out
     - 1
     -
     - All four lanes aligned, ``cfg_enable`` high, and no lane, transmit or
       core reset in effect.
   * - ``sts_tx_credit``
     - out
     - 1
     -
     - Pulse, one transmit row returned to the top.
   * - ``sts_error``
     - out
     - 3
     -
     - Pulses: [0] alignment lost, [1] bad received flit or control word,
       [2] read completion dropped whole because the buffer had no room
       for it. A lane
       reset, a transmit reset or a cleared ``cfg_enable`` pulses no bit.
   * - ``cfg_enable``
     - in
     - 1
     -
     - Link enabled (state ACTIVE). Low holds deskew in search and discards
       received flits. Beats already in the read-completion buffer stay
       there and are still offered on ``rdc``.


Partition port budgets
======================

Each port of ``pob_link`` is timed in the partition's own constraints and
sign-off run against a budget for the logic and wire outside it. A core-clock
budget counts from the mean arrival of ``core_clk`` at the partition's
registers, and a lane or transmit budget from the clock edge at the
partition's clock pin, because the PHY launches and captures those ports
against that pin. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output carries 5 fF. Minimum delays are the hold side of each budget.

The table is the partition's side of the contract with the top, and the top
must deliver each input and take each output within it. The top-side column
gives the top logic at the other end of each group in the signed-off top
layout, run ``top-r13``, as ``make port-distances`` reports it from that run's
final database. The target reads ``build/pob_top/final.odb`` unless
``PORT_DISTANCES_DB`` names another database, and writes
``build/port_distances.rpt``. The report follows every partition pin through
buffers and inverters to the first other cells and gives the Manhattan
distance from the pin to the farthest of them, or to the top port where only
buffers lie between. Figures are the median and maximum over all four
partitions. The 18 reserved header bits of each partition are tied off at the
top and are left out of the distances. The clock ports (``core_clk``,
``rx_clk_L``, ``tx_clk`` and ``scan_clk``) have no budget. In ``top-r13`` the
``core_clk`` and ``scan_clk`` pins come from the core clock multiplexer
through six buffers of the tree, and each lane and transmit clock from its top
port through one buffer of the port-buffer strip.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 9 6 6 9 12 18 15

   * - Ports
     - Dir
     - Mode
     - Clock
     - Min (ps)
     - Max (ps)
     - Counted from
     - Drive or load
     - Top side in top-r13
     - Reason
   * - ``iss_*``, ``cfg_enable``
     - in
     - func
     - ``core_clk``
     - 0
     - 600
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``
     - ``iss_data`` from the splitter's stage 3 registers, 118 um median
       and 231 um at most, nearest to link 2 and farthest from link 0.
       ``iss_hdr`` and both valids through each slice's selection of its
       share of the issue bus, the header 24 um median and 188 um at most,
       the valids up to 206 um, with the 18 reserved header bits tied low.
       ``cfg_enable`` from the slice's link state register, 84 um median
       and 130 um at most.
     - The issue bus is driven from the stage 3 registers straight to every
       partition in one cycle, so the top's clock-to-output and the route
       across the band take most of the period. 541 ps remain inside.
   * - ``rdc_ready``
     - in
     - func
     - ``core_clk``
     - 0
     - 700
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``
     - The grant logic of the merge's first level, 68 um median and 91 um
       at most.
     - The grant is decided in the same cycle from the partition's own
       ``rdc_valid``, so it arrives late. 441 ps remain to the read
       buffer's pointer.
   * - ``core_rst``
     - in
     - func
     - ``core_clk``
     - 0
     - 600
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``
     - One register of the top's reset pipeline drives all four
       partitions, 135 to 282 um away (208 um median) through four to seven
       buffers.
     - The retimed reset only has to reach the partition's first retiming
       stage.
   * - ``cpl_*``
     - out
     - func
     - ``core_clk``
     - 0
     - 850
     - mean clock arrival
     - 5 fF
     - The window test and bitmap set of the link's scan engine, 155 um
       median and 184 um at most to the farthest of each pin's 13 to 30
       loads, through one to three buffers.
     - The top sets the bitmap bit in the cycle that the completion
       arrives, so the output is registered at the pin and the top keeps
       850 ps.
   * - ``rdc_*``, ``sts_*``
     - out
     - func
     - ``core_clk``
     - 0
     - 600
     - mean clock arrival
     - 5 fF
     - ``rdc_data`` into the merge's first level (61 um median, 164 um at
       most), ``rdc_tag`` into the outstanding-read match (68 um median,
       115 um at most), ``rdc_valid`` and ``rdc_last`` up to 101 um,
       ``sts_up`` into the link state and the register block (157 um
       median, 234 um at most), ``sts_tx_credit`` up to 123 um,
       ``rdc_status`` within 73 um and ``sts_error`` within 13 um.
     - Registered at the pin. The merge and the link state use them on
       arrival.
   * - ``rx_data_*``, ``rx_ctrl_*``, ``rx_rst_*``
     - in
     - func
     - ``rx_clk_L``
     - 100
     - 800
     - clock pin
     - ``BUFx4_ASAP7_75t_L``
     - The top's ``linkN`` lane ports on the south edge straight below the
       pins, 2.2 um away, each through one buffer of the port-buffer strip.
     - The lane timing of the requirements, valid 800 ps after the lane
       clock edge with 100 ps hold.
   * - ``tx_rst``
     - in
     - func
     - ``tx_clk``
     - 100
     - 800
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``
     - The top's ``linkN_tx_rst`` port straight below the pin, 2.2 um
       away through one strip buffer.
     - It comes from the PHY beside the lane pins and keeps the lane
       inputs' timing. The requirements count it from the transmit clock
       pin, and the top's SDC does. The partition counts it from the mean
       arrival of its transmit tree, because sign-off refuses a pin
       reference that the locked limits do not give (pending row
       ``tx_rst_budget``).
   * - ``tx_valid``, ``tx_head``, ``tx_data``
     - out
     - func
     - ``tx_clk``
     - 0
     - 900
     - clock pin
     - 5 fF
     - The top's ``linkN`` transmit ports straight below the pins, 2.2 um
       away, each through one strip buffer.
     - The transmit output delay of the requirements.
   * - ``scan_out*``
     - out
     - func
     - every clock
     - 0
     - 600
     - clock pin
     - 5 fF
     - The top's ``scan_out`` ports of the link's chains, through three
       buffers, 219 um median and 276 um at most.
     - It carries no data in func. The delay keeps the pin timed until the
       chains are stitched, after which its paths are cut.
   * - ``scan_in*``, ``test_mode``, ``scan_en``
     - in
     - func
     - held at 0
     - \-
     - \-
     - \-
     - ``BUFx4_ASAP7_75t_L``
     - The top's test ports. ``scan_in`` comes through one buffer, 219 um
       median and 271 um at most, ``test_mode`` through four or five
       buffers, up to 280 um, and ``scan_en`` through a tree of six to
       eight buffers, up to 277 um.
     - Constant outside test, by case analysis.
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - shift
     - ``scan_clk``
     - 0
     - 5000
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``, 5 fF
     - The top's ``scan_in`` and ``scan_out`` ports of the link's chains.
     - The tester drives and strobes the scan ports at half the 10 ns scan
       period.
   * - ``test_mode``, ``scan_en``
     - in
     - shift
     - held at 1
     - \-
     - \-
     - \-
     - ``BUFx4_ASAP7_75t_L``
     - As in func.
     - Every test multiplexer selects ``scan_clk`` and every scan
       flip-flop shifts.
   * - ``rx_data_*``, ``rx_ctrl_*``, ``rx_rst_*``, ``tx_rst``
     - in
     - shift
     - ``scan_clk``
     - -40
     - 5000
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``
     - As in func.
     - The tester drives them like the scan ports, but the top's own tree
       takes ``scan_clk`` to the partition's clock pins, 190 ps (FF) to
       330 ps (SS) after its root, and the derates on that share are not
       seen inside the partition. Flat timing read the top's lane data up
       to 25 ps ahead of the mean arrival at FF.
   * - ``*``
     - in, out
     - shift
     - ``scan_clk``
     - 0
     - 5000
     - mean clock arrival
     - ``BUFx4_ASAP7_75t_L``, 5 fF
     - As in func.
     - In shift every other port is driven and strobed on the scan clock
       like the scan ports.

``make check-port-budgets`` reads this table and compares every port of
``pob_link`` in each mode with the mode's constraints and with the
partition's sign-off configuration. It fails when a port is in no row, a
row or a budget entry matches no port, or a clock, figure, reference, drive
or load differs. ``make check-port-budgets-fails`` runs it on a copy of this
document with the maximum of ``rdc_ready`` changed to 650 ps, which must
fail on that port alone. The top-side column is taken from the report of
``make port-distances`` and is not checked.


Fabric requests
===============

A request is one or more transfers on a valid and ready handshake, at most one
per cycle. A transfer takes place in a cycle in which ``fab_req_valid`` and
``fab_req_ready`` are both high. ``fab_req_ready`` can be low in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Kind
     - Request
     - Transfers
     - Header fields used
   * - 0
     - posted write
     - len_m1 + 1 (1 to 8), data on each, header on the first
     - len_m1, stream, address
   * - 1
     - flag write
     - 1, data ignored
     - stream, address, flag value
   * - 2
     - read
     - 1, data ignored
     - len_m1 (0 to 3), stream, rtag, address
   * - 3
     - reserved
     - 1
     - none (dropped)

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - as above
   * - [4:2]
     - len_m1
     - beats minus one: write 0 to 7, read 0 to 3, flag 0
   * - [13:5]
     - stream
     - producer stream, 0 to 511
   * - [21:14]
     - rtag
     - requester tag of a read, returned on its response
   * - [69:22]
     - address
     - carried to the link unchanged
   * - [101:70]
     - value
     - flag value
   * - [127:102]
     - reserved
     - 0, ignored

``fab_req_last`` must be high on the last transfer of a request. The bridge
frames requests by the header alone. These cases set the request error
(ERROR_STATUS bit 12):

* A reserved kind. The transfer is dropped.
* A read with len_m1 above 3. The read is dropped and gets no response.
* A ``fab_req_last`` that disagrees with the header's length. The next
  transfer after the header's length is taken as a new header.

A flag's len_m1 is not checked and is sent as 0. The rtags of all reads
that wait for a response must differ. The bridge does not check this.


Fabric responses
================

Each read gets exactly one response on a valid and ready handshake. A
response's beats follow each other with no beat of another response between
them, and carry the read's rtag on each beat. Responses of different reads can
come in any order. After each beat taken, ``fab_rsp_valid`` is low for at
least one cycle, so the port carries at most one beat every two cycles. The
fields of a beat (``fab_rsp_last``, ``fab_rsp_tag``, ``fab_rsp_status`` and
``fab_rsp_data``) are defined only while ``fab_rsp_valid`` is high, and can be
unknown after reset until the first response.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Status
     - Meaning
     - Beats
   * - 0
     - okay
     - len_m1 + 1 beats of data, ``fab_rsp_last`` on the final beat.
   * - 1
     - completer error
     - As many beats as the read asked for. A beat has this status with the
       data the far end returned when the far end's read completion had a
       nonzero status, and with data 0 when a completion shorter than the
       read did not supply it.
   * - 2
     - aborted
     - One beat, last 1, data 0. The read was outstanding when its link
       was aborted. A response that its link cut off ends with beats of
       this status instead (see Where requests meet).
   * - 3
     - poisoned stream
     - One beat, last 1, data 0. The read's stream was poisoned when it
       reached the head of the hold queue.


Link transmit format
====================

A link carries 128-bit flits, one per ``tx_clk`` cycle while ``tx_valid`` is
high. Each request starts with its header flit, sent with ``tx_head`` high.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - kind
     - 0 posted write, 1 flag write, 2 read
   * - [4:2]
     - len_m1
     - beats minus one (0 for a flag)
   * - [13:5]
     - stream
     - producer stream
   * - [21:14]
     - link tag
     - per-link tag of a write or flag, 0 for a read
   * - [29:22]
     - rtag
     - requester tag of a read, 0 otherwise
   * - [77:30]
     - address
     - from the fabric header
   * - [109:78]
     - value
     - flag value, 0 otherwise
   * - [127:110]
     - reserved
     - 0

A posted write of n beats is its header followed by 2n data flits, the low
half of each beat first. A flag or read is its header alone. A flag or read
header can stand between two beats of a write on the same link, but not
between the two flits of one beat, and the far end keeps the write open
across it. No write header stands inside another write. After any reset of
the partition the first flit sent is a header.


Link receive format
===================

Each lane carries one 32-bit word per ``rx_clk_L`` cycle, with ``rx_ctrl_L``
high for a control word.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Control word
     - Value
     - Use
   * - idle
     - 0x0000_0000
     - dropped at the lane
   * - alignment marker
     - 0x4D41_524B
     - lane alignment, removed from the flit stream
   * - any other
     -
     - receive error (``sts_error[1]``), deskew returns to search

The far end sends idles and markers on all four lanes at the same word
position and a marker at least once every 64 flits. Consecutive markers stand
at least 16 word positions (32 ns) apart, and the four lanes arrive at most
6 ns apart at the pins. Deskew holds a marker on an early lane for up to 12
core cycles (14.1 ns), so with that spacing a marker is never paired with the
next one on another lane. A marker stands only
between completions, never between a read completion's header and its last
data flit, because each marker also restarts the completion framing. This is
how the partition recovers from a flit lost in a lane reset or a full buffer.
A marker inside a read completion ends it and counts as a bad flit
(``sts_error[1]``). A flit is four data words
at one position, lane L carrying bits [32L+31:32L]. The partition aligns on
the first marker seen on all four lanes after any reset of the link or after
``cfg_enable`` rises, and checks each later marker.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - type
     - 1 write completion, 2 read completion header, others a bad flit
   * - [9:2]
     - tag
     - link tag of a write or flag, rtag of a read
   * - [11:10]
     - status
     - reads: 0 okay, nonzero gives fabric status 1
   * - [14:12]
     - len_m1
     - reads: beats minus one, 0 to 3
   * - [127:15]
     - reserved
     - ignored

A write completion is one flit, and its status and len_m1 are ignored. A read
completion header is followed directly by 2(len_m1 + 1) data flits, the low
half of each beat first, with no other flit between them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Received
     - Outcome
   * - marker not on all four lanes at once
     - ``sts_error[0]``, alignment lost, ``sts_up`` low until realigned
   * - unknown control word
     - ``sts_error[1]``, alignment lost
   * - flit of type 0 or 3
     - ``sts_error[1]``, flit dropped
   * - read completion header with len_m1 4 to 7 (the far end must not send
       one)
     - ``sts_error[1]``, header dropped, and the flits that follow it are
       decoded as flits
   * - read completion whose beats do not all fit in the 8-beat buffer when
       its header arrives
     - ``sts_error[2]`` once, whole read dropped
   * - flits while ``cfg_enable`` is low
     - discarded, no error


Issue rows and credits
======================

The top writes one issue row in each cycle in which ``iss_hdr_valid`` or
``iss_data_valid`` is high. The partition has no ready signal and takes each
row.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - ``iss_hdr_valid``
     - ``iss_data_valid``
     - Header kind
     - Row
   * - 1
     - 1
     - posted write
     - Header and first beat of a write.
   * - 0
     - 1
     -
     - Next beat of the open write.
   * - 1
     - 0
     - flag or read
     - Header-only request.
   * - 1
     - 1
     - flag or read
     - Header-only request, then the next beat of the open write.

A write header always comes with its first beat. The partition sends a
row's valid flits in the order header, data low, data high.

Credits follow these rules.

* Each link starts with 16 transmit rows after core reset. The top takes
  rows when it allocates a request: n for an n-beat write and one for a
  header-only request. It steers a request to a link only with rows for the
  whole request. A release that shares a data-only row of an open write
  writes no row of its own and takes none, so it gets no ``sts_tx_credit``
  pulse.
* Each row written produces exactly one ``sts_tx_credit`` pulse later: when
  its last flit leaves on ``tx``, when a transmit reset discards it, when it
  is dropped at ``iss`` because the FIFO's core half is in reset, or when the
  packer drops it while waiting for a header after a reset. Pending returns
  are paid at one pulse per cycle. A core reset discards rows without
  pulses, because both sides restart.
* Each link has 8 beats of read credit and 8 outstanding-read entries. A read
  takes its length in credits and one entry when it is released. A credit
  returns when a beat of a matched read leaves the partition, and the entry
  when its last beat leaves. An abort restores both.

``rdc`` is a valid and ready port. The partition offers each beat as soon as
it is in its buffer, so the beats of one read can come with gaps between
them, and a read that is cut off when its link leaves ACTIVE stays without its
last beat. The partition registers ``cfg_enable``, so it still stores beats
received up to two cycles after ``cfg_enable`` falls, and none received
later. Beats already in the buffer stay and are offered. As at
the fabric response port, ``rdc_last``, ``rdc_tag``, ``rdc_status`` and
``rdc_data`` are defined only while ``rdc_valid`` is high. ``cpl`` has no ready
and carries at most one completion per cycle.


Register port and register map
==============================

An access is a four-phase handshake.

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable.
#. The bridge performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. You lower ``reg_req``.
#. The bridge lowers ``reg_ack``, and you can start the next access.

Registers are 32 bits wide at byte addresses that are multiples of 4.
Unlisted addresses, including any address with bits [1:0] not zero, read 0
and ignore writes. All registers reset to 0 with core reset except ID.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x504F_4231
   * - 0x0004
     - LINK_ENABLE
     - RW
     - [3:0] enable per link, see Link states. Reads 1 for each link that
       is ACTIVE.
   * - 0x0008
     - LINK_ABORT
     - WO
     - [3:0] write 1 to abort a DOWN link. Reads 0.
   * - 0x000C
     - LINK_STATE
     - RO
     - Per link N, bits [4N+3:4N]: [1:0] state (0 DISABLED, 1 ACTIVE,
       2 DOWN, 3 ABORTING), [2] ``sts_up``, [3] usable.
   * - 0x0010
     - ERROR_STATUS
     - RW1C
     - Sticky error bits, see below.
   * - 0x0014
     - POISON
     - RW
     - Read: [9:0] number of poisoned streams. Write any value: clear all
       poison marks. Writes are ignored while any link is ABORTING.
   * - 0x0018
     - HOLD_COUNT
     - RO
     - [7:0] requests in the hold queue, from their entry until they leave.
   * - 0x0020 + 0x10 N
     - LINK_PTRS_N
     - RO
     - [7:0] retire pointer R, [15:8] issue pointer I, [23:16] allocation
       pointer A.
   * - 0x0024 + 0x10 N
     - LINK_LOAD_N
     - RO
     - [11:0] outstanding beats.
   * - 0x0028 + 0x10 N
     - LINK_LATENCY_N
     - RO
     - [15:0] latency of the last accepted completion, [31:16] maximum
       since core reset, in core cycles.
   * - 0x002C + 0x10 N
     - LINK_COUNT_N
     - RO
     - [31:0] write and flag completions accepted since core reset.

The latency runs from the cycle a request's header is on the issue bus to the
cycle its completion is valid at the top's partition port, modulo 65,536. A
completion whose tracker word has bad parity is counted but records no
latency.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ERROR_STATUS
     - Set when
   * - [3:0]
     - link N finished an abort
   * - [7:4]
     - link N received a completion outside [R, I) or a second one for a tag
   * - [11:8]
     - partition N pulsed any ``sts_error`` bit
   * - [12]
     - a request error
   * - [13]
     - a read completion matched no outstanding read
   * - [14]
     - a fence word had bad parity
   * - [15]
     - a tracker word had bad parity
   * - [16]
     - a flag of a poisoned stream was dropped

A write of 1 clears a bit. A bit that is set again in the same cycle stays
set.


Link states
===========

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 66

   * - State
     - Code
     - ``cfg_enable``
     - Entered and left
   * - DISABLED
     - 0
     - 0
     - After core reset and after an abort. Writing 1 to its LINK_ENABLE bit
       makes it ACTIVE.
   * - ACTIVE
     - 1
     - 1
     - Usable while ``sts_up`` is high. Goes DOWN when ``sts_up`` falls after
       it had been up, or when you write 0 to its enable bit.
   * - DOWN
     - 2
     - 0
     - Nothing new is steered to it. Writing 1 to its LINK_ABORT bit starts
       the abort if no other abort runs.
   * - ABORTING
     - 3
     - 0
     - The abort walks, retires and answers outstanding reads, then the link
       becomes DISABLED.

A link that is ACTIVE but has not yet come up stays ACTIVE and unused until
``sts_up`` rises or you clear its enable bit. These writes are ignored: 1 to
the enable bit of a DOWN or ABORTING link, 0 to a link that is not ACTIVE,
1 to LINK_ABORT for a link that is not DOWN or while another abort runs, and
any write to POISON while a link is ABORTING. If one write asks to abort
several DOWN links, only the lowest-numbered one is aborted. Enable a link
again only after its partner has been reset or drained, because a completion
from before the abort would otherwise be taken for a new tag.

Clear a link's enable bit only when the link is drained, with no requests
offered that can reach it and R equal to I in LINK_PTRS_N. Otherwise the
completions still on their way are discarded and the abort poisons their
streams (see Where requests meet).

Clearing poison marks
---------------------

Clear the marks in this order, so that no flag or read of a poisoned stream is
still held when you write POISON (see Where requests meet):

#. Stop the producers of the streams that may be poisoned.
#. Send one read of each such stream and wait for its response. A status 3
   response shows a poisoned stream. Held requests leave in order, so every
   older request of that stream has then left the hold queue.
#. Write the lost data of each poisoned stream again.
#. Check that LINK_STATE shows no link ABORTING, write POISON and read it
   back to see that it shows 0.
#. Restart the producers.


Resets
======

No port accepts a transfer while the logic behind it is in reset, and each
reset works from any start state when it is at least as long as its minimum.
The latencies marked planned are fixed by the RTL and are kept only in the
second table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Reset
     - Minimum
     - At the ports while asserted
     - After it ends
   * - ``core_rst``
     - 16 core cycles
     - ``fab_req_ready``, ``fab_rsp_valid`` low. No register access
       completes. All ``tx_valid`` outputs low, received words discarded, all
       links DISABLED. Transfers taken before the reset reaches the core
       logic are lost with all other core state.
     - ``fab_req_ready`` stays low for the 256-cycle fence clear sweep.
       Links stay DISABLED until enabled. Register accesses work at once.
   * - ``linkN_rx_rst_L``
     - 8 cycles of ``linkN_rx_clk_L``
     - Words on lane L are discarded. Link N's ``sts_up`` falls, so an
       ACTIVE link goes DOWN. Other lanes, links and ports run on.
     - The link realigns on the next marker once ``cfg_enable`` is high.
       Outstanding tags and reads of link N stay outstanding until you
       abort it.
   * - ``linkN_tx_rst``
     - 8 cycles of ``linkN_tx_clk``
     - ``linkN_tx_valid`` low. Rows in the FIFO and rows arriving at
       ``iss`` are dropped with a credit each. Link N goes DOWN. Other links
       run on.
     - The first flit sent is a header. Outstanding tags and reads of link N
       stay outstanding until you abort it.
   * - ``reg_rst``
     - 4 cycles of ``reg_clk``
     - ``reg_ack`` low. An access in progress may or may not have taken
       effect, so repeat it. Core registers keep their values.
     - The next access works normally.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Latency (planned)
     - Value
   * - ``core_rst`` sampled high to all core registers in reset
     - 4 core cycles
   * - ``core_rst`` first sampled low to ``fab_req_ready`` able to rise
     - 258 core cycles
   * - ``reg_ack`` can still rise after ``core_rst`` is asserted, for an
       access done before the reset reached the core
     - 3 reg cycles
   * - ``linkN_tx_rst`` sampled high to ``linkN_tx_valid`` low
     - 2 tx cycles
   * - lane, transmit or core reset at the pin to ``sts_up`` low
     - 5 core cycles
   * - ``linkN_rx_rst_L`` low to the lane writing its buffer again, words
       before that dropped
     - 7 lane cycles


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two posted writes to one address, of one stream or two
     - Unordered. They can reach the far end and complete in either order,
       and the final value is either one.
   * - Posted write, then flag write of the same stream
     - The flag leaves only after the write's completion, so a consumer
       that sees the flag sees the data.
   * - Flag write, then posted write of the same stream
     - Unordered. The write can pass the flag.
   * - Two flag writes of one stream
     - The second leaves only after the first has completed.
   * - Flag writes of two streams
     - Order free. Either can complete first.
   * - Posted write, then read of the same stream
     - The read leaves only after the write's completion, so it returns the
       written data when the addresses match.
   * - Read, then posted write of the same stream
     - Unordered. The read can return old or new data.
   * - Flag write, then read of the same stream
     - The read leaves only after the flag has completed.
   * - Two reads, of one stream or two
     - Responses in any order, one response each.
   * - Release and fabric write for one link in one cycle
     - The released header goes between two beats of the write, in the row
       of a data-only beat. If the write is taking its header, the write
       waits one cycle for each release in a row that takes that link.
   * - Two completions of one tag
     - The first is accepted. The second sets ERROR_STATUS bits [7:4] and is
       dropped.
   * - Completion outside [R, I)
     - Sets ERROR_STATUS bits [7:4] and is dropped.
   * - Read completion with no matching outstanding read
     - Sets ERROR_STATUS bit 13. Its beats are dropped and return no
       credits.
   * - Read completion of M beats for a read of L beats (matched by rtag
       alone)
     - The response has L beats. When M > L it carries the first L beats
       and the rest are dropped. When M < L it carries the M beats, then
       L - M beats of status 1 and data 0. No error bit is set, and a later
       completion with that rtag is unmatched.
   * - Marker inside a read completion (the far end must not send one)
     - The partition ends the read and counts a bad flit (``sts_error[1]``).
       While the link stays ACTIVE, the beats already offered start the
       read's response, the merge keeps its grant for the missing beats, and
       the responses of every link wait. Clearing the link's enable bit then
       ends the response with beats of status 2, as in the row below.
   * - Link leaves ACTIVE in the middle of a read's response
     - The response ends without waiting for the abort, so the responses of
       other links go on. The beats that the partition had received go out
       with their data and status. Each missing beat goes out with status 2
       and data 0, so the response keeps its len_m1 + 1 beats, with
       ``fab_rsp_last`` on the final one. The abort does not answer the read
       again.
   * - Read completion for a read being answered by an abort
     - Exactly one response is given. A read whose first beat has reached
       the top finishes with its data, or as in the row above if its link
       cut it off. Any other read gets status 2, and a later completion for
       it is unmatched.
   * - Abort with reads outstanding
     - Each read that has not begun its response gets one beat of status 2.
       A response already under way ends first.
   * - Writes steered to a link that goes DOWN
     - Nothing new is steered to it. The rest of a write already on its way
       is sent or dropped, and its tag stays outstanding. The abort poisons
       the stream of each write or flag not confirmed.
   * - Flag or read of a poisoned stream
     - A flag is dropped at the head of the hold queue (ERROR_STATUS bit 16).
       A read gets one beat of status 3.
   * - Register writes during an abort
     - LINK_ABORT is ignored, LINK_ENABLE is ignored for the aborting link,
       and POISON is ignored so that the walk's marks survive. Other writes
       act as usual.
   * - Completion that arrives while its link is not ACTIVE
     - Discarded by the partition. The tag stays incomplete and the abort
       poisons its stream. A tag whose completion was accepted before the
       link left ACTIVE does not poison its stream.
   * - POISON written while a flag or read of a poisoned stream is held
     - The request leaves as if its stream had never been poisoned, so a
       flag can pass its lost data.
