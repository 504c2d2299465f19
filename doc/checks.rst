==============
Project checks
==============

Timing and layout checks
========================

``signoff`` judges each level on its own. The targets that it does not measure
are checked by the scripts in ``scripts/sta``, each behind a make target. Every
check runs OpenSTA (``sta`` or ``openroad``) with one corner per session, prints
its progress and a table of results, and ends on a line ``NAME: PASS`` or
``NAME: FAIL``, with a non-zero exit on a failure. A missing input, an unread
report line or an empty result fails the check. Reports and logs are written
to ``build/checks_sta``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - What is measured
     - Limit (the specification's)
   * - ``sta-gray``
     - For each Gray pointer bus of ``pob_link`` (four elastic-buffer write and
       read pointers, the transmit FIFO's write and read pointers), the spread
       of arrival at its first synchronizer stage and its worst datapath
       delay, at SS, TT and FF
     - 250 ps spread, 1.0 ns datapath
   * - ``sta-clock-link``
     - Skew of each lane tree and the transmit tree of ``pob_link`` in
       ``func`` and ``shift``, and their insertion delay in ``func``, at SS,
       TT and FF
     - 80 ps skew, 350 ps insertion from the partition pin
   * - ``sta-clock-flat``
     - Skew of the core clock over every core-clock register of the top and
       all four partitions, read flat, in both modes, and its insertion delay in
       ``func``, at SS, TT and FF
     - 100 ps skew, 595 ps insertion from the top's ``core_clk`` pin
   * - ``sta-flat``
     - Setup and hold WNS and TNS of the flat design, in both modes at SS
       and FF
     - no negative slack
   * - ``sta-slvt``
     - SLVT share of logic cells in each level and over the die's bridge,
       with the partition counted four times
     - 28%
   * - ``sta-layers``
     - Wires, vias, straps and pins above the top routing layer of each
       level, and the share of M7 tracks that the top's blockages keep free
       over the whole outline
     - M6 in ``pob_link``, M7 in ``pob_top``, at least a third of the M7
       tracks, no M7 strap in a blockage
   * - ``sta-ir``
     - Static drop of both levels added per rail, from each level's
       ``signoff`` report
     - 2% per rail

``make sta-checks`` runs them all and ``make sta-fails`` runs each against a
bad input of its own (see below). Both keep going after a failure and fail at
the end.

Inputs
------

Each check takes the latest layout that the flow has written, in the order
``final.odb``, ``routed.odb``, ``cts.odb``, ``placed.odb``, and states in its
report which one it read and how its parasitics were obtained. A final layout
is read with its SPEF (the flow's ``final_CORNER.spef``, else the partition's
``signoff`` run), a routed one without a SPEF is extracted in the session, and
an unrouted one uses placement estimates. Before the clock tree is built the
Gray-bus figures are taken with ideal clocks, and the clock checks fail.

The flat checks read each level's final netlist and SPEF from its ``signoff``
run (``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``),
else from the flow's ``final.v`` and ``final_CORNER.spef``, and link the
partition's SPEF once for each of ``u_link0`` to ``u_link3`` with
``read_spef -path``. Every driver must be annotated. You can point a check at
other inputs with the make variables ``STA_LINK_DB``, ``STA_TOP_DB``,
``STA_TOP_DIR`` and ``STA_LINK_DIR``.

``make sta-flat-placed`` runs the flat timing on netlists and estimated
SPEFs written from the placed databases by ``make sta-placed-netlists``, with
ideal clocks. Its figures are estimates for planning and never a sign-off
result.

Measurements
------------

The first synchronizer stage of a pointer bit is found by query: the ``D``
pin, reached from the pointer register's output, of a register on the other
clock. The spread of a bus is its latest late arrival minus its earliest early
arrival over those pins, with the launching clock's insertion delay included
once the tree is built. The datapath delay counts from the pointer
register's clock pin, as the SDC's ``set_max_delay -ignore_clock_latency``
does.

The registers of a clock tree are those traced from its clock port through
every arc, so that ``shift`` is measured on the same registers as ``func``.
Skew is the spread of the late clock latency over them, taken from clock
paths alone, since a register behind a clock gate also sees data arrivals
from the gate's enable. Insertion delay is the latest latency. In ``shift``
the clock enters at ``scan_clk``, so the insertion delay is listed there but
not judged against the functional clock's limit.

The flat check traces the core tree no further than the cells that each
partition's ``scan_clk`` pin drives. The top feeds that pin from the core
clock net for ``shift``, but behind it lie only the lane and transmit trees,
which ``sta-clock-link`` judges. Their registers are left out in both modes
and counted in the report's row ``core_clk tree behind scan_clk``. A register
that the core clock also reaches by another way, for example through the
functional input of a lane's test multiplexer, stays in the core tree.

When an SDC sets ``set_max_transition -clock_path``, the clock checks read
the slew at every pin of every clock tree (buffers, gates, multiplexers and
register clock pins) and fail where one is over the lowest such limit.

The flat timing adds ``scripts/sta/flat_crossings.sdc`` to the top's
functional SDC. It bounds the lane and transmit crossings inside each
partition at 1 ns of datapath, as the partition's own SDC does, since the
top's SDC sees the partitions only through their views.

The IR sum reads the items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check
in each level's ``report.json``. The worst points of the two levels need not
lie above each other, so the sum is an upper bound.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Input
     - Expected failure
   * - ``sta-gray-fails``
     - ``tests/cases/gray_far_stage.tcl`` moves the inverter between bit 0
       of the transmit write pointer and its first stage to the far corner
       of the placed partition
     - spread of ``u_tx/u_write_ptr``
   * - ``sta-clock-fails``
     - ``tests/cases/clock_root_register.tcl`` clocks one lane 0 register
       straight from the root of its tree; ``tests/cases/clock_slew_limit.sdc``
       sets a 10 ps clock-path slew limit
     - ``rx_clk_0`` tree skew, clock slew
   * - ``sta-clock-flat-fails``
     - ``tests/cases/flat_lane_on_core.tcl`` connects ``u_link0``'s
       ``rx_clk_0`` pin to the ``core_clk`` port in a copy of the top's final
       netlist, so that lane 0 is reached from ``core_clk`` around the
       ``scan_clk`` pin and must stay in the core tree
     - ``core_clk`` tree skew in ``func`` at SS (the moved pin is not in the
       top's SPEF, so one driver is also partially annotated)
   * - ``sta-flat-fails``
     - the top's SPEF given as the partition's
     - SPEF names that match nothing
   * - ``sta-slvt-fails``
     - ``tests/cases/slvt_swap.tcl`` puts every third cell of the partition
       on SLVT
     - partition share
   * - ``sta-layers-fails``
     - ``tests/cases/routing_faults.tcl`` routes a partition net on M7 and
       drops every other M7 blockage of the top
     - shapes above M6, M7 tracks kept free
   * - ``sta-ir-fails``
     - ``tests/cases/ir_over``: a top at 1.62% and a partition at 0.48% on
       VDD, and a partition report whose VSS item is an error
     - VDD sum, VSS sum


Simulation checks
=================

Three short simulations cover what ``signoff`` does not simulate: a
four-state reset check, the release latency and a scan shift through every
chain. Each is a script in ``scripts/sim`` behind a make target. It prints its
progress, ends on a line ``FOUR-STATE``, ``RELEASE-LATENCY`` or ``SCAN-SHIFT``
followed by ``PASS`` or ``FAIL``, and exits non-zero on a failure. A missing
tool or input, a compile error, a crash or a time-out is a failure. Logs and
generated files are written to ``build/checks_sim``.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Target
     - Simulator
     - What is run
   * - ``check-four-state``
     - Icarus 13
     - ``pob_link`` alone, then ``pob_top`` with its partitions as RTL, from
       an all-X start
   * - ``check-release-latency``
     - Verilator 5
     - ``pob_top`` with a stand-in for ``pob_link``, measured at the
       partition ports
   * - ``check-scan-shift``
     - Icarus 13
     - the latest stitched netlist of ``pob_link``, then of ``pob_top`` with
       the partition's netlist in each of ``u_link0`` to ``u_link3``

``make checks-sim`` runs all three and ``make checks-sim-fails`` runs each
against its bad input. Both need only the tools of the machine, and the scan
shift also needs the flow's stitched netlists.

Four-state reset check
----------------------

Every register and SRAM word starts at X. Each reset is held for its minimum
length as *Ruteng-POB interface*, section Resets, gives it, counted in edges
of its own clock, and every clock runs at its period with a phase of its own.
The inputs stay idle, with each data input at X while its valid or request is
low. The lanes send idle words with an alignment marker every 64 words. The
partition's ``cfg_enable`` rises 100 cycles after core reset. At the top the
bench writes LINK_ENABLE to enable all four links once the fence clear sweep
is over, and then reads LINK_STATE and ERROR_STATUS.

From the first edge after its own reset ends, each output is sampled at every
edge of its clock for at least 600 core cycles, which covers the fence clear
sweep. The check fails on any X or Z in these outputs:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Known in every cycle
     - Known while qualified
   * - ``pob_top``
     - ``fab_req_ready``, ``fab_rsp_valid``, ``reg_ack``,
       ``linkN_tx_valid``, ``linkN_tx_head``, ``scan_out``
     - ``fab_rsp_last``, ``fab_rsp_status``, ``fab_rsp_tag`` and
       ``fab_rsp_data`` with ``fab_rsp_valid``,
       ``reg_rdata`` with ``reg_ack`` after a read, ``linkN_tx_data`` with
       ``linkN_tx_valid``
   * - ``pob_link``
     - ``cpl_valid``, ``rdc_valid``, ``sts_up``, ``sts_tx_credit``,
       ``sts_error``, ``tx_valid``, ``tx_head``, ``scan_out``
     - ``cpl_tag`` with ``cpl_valid``, ``rdc_last``, ``rdc_status``,
       ``rdc_tag`` and ``rdc_data`` with ``rdc_valid``, ``tx_data`` with
       ``tx_valid``

The last and status fields of a response beat belong to its payload, which
the interface document defines only while the valid is high, so they are
checked only with their valid. The first runs checked them in every cycle and found both unknown
until the first read response (``rdc_last`` and ``rdc_status`` in
``pob_link``, ``fab_rsp_last`` and ``fab_rsp_status`` at the top), because
the beat registers that hold them have no reset.

Icarus 13 does not read three constructs of the RTL, so the script compiles
a copy of the sources in ``build/checks_sim`` and leaves ``rtl/`` as it is:

* Concurrent assertions are left out with ``-gsupported-assertions``.
* A 2-D packed array written bit by bit with loop indices (``beats`` and
  ``loses`` in ``pob_pick``) is rejected. The copy declares it as an unpacked
  array of vectors.
* An enum assigned from a conditional operator (``state_next`` in
  ``pob_fifo_reset``) needs a cast in Icarus. The copy adds
  ``state_t'(...)``.

The script prints every line that it changed.

Release latency
---------------

The bench drives the top through its own ports: the resets, a write of
LINK_ENABLE that leaves link 0 the only usable link, and fabric requests. The
stand-in for ``pob_link`` comes up with ``cfg_enable``, returns a transmit row
for each row written at ``iss``, and turns a control word on lane 1 of its
link into a completion on ``cpl_valid`` and ``cpl_tag``. Both ends of the
measurement are taken at the partition ports of ``u_link0`` to ``u_link3``,
so a change of the top's pipeline shows in the figure and not as a broken
probe.

Two cases are measured. For a run, 255 one-beat writes of one stream take
tags 0 to 254 and a flag of the stream is held behind them. Tags 1 to 254
complete in a shuffled order, the flag must still be held 40 cycles later,
and then tag 0 completes. For a single tag, one write and a flag of another
stream follow, and the write completes. Each latency counts core cycles from
the cycle in which the completion is valid at ``cpl`` to the cycle in which
the flag's header is valid at ``iss``, and is held to the specification's
bound. ``+bound=N`` sets another bound.

Scan shift
----------

The script takes the latest stage of each level's flow that has stitched
chains: ``final.v``, ``final.odb``, ``routed.odb``, ``grouted.odb``, ``hold.odb``,
``cts.odb``, ``placed.odb`` or ``stitched.odb`` under ``build/pob_link`` and
``build/pob_top``. A database is written as a netlist with OpenROAD. A stage
that still has the scan-in ties, or is older than the level's
``stitched.odb``, is passed over. ``SCAN_NETLIST`` and ``SCAN_LINK_NETLIST``
name other inputs. Cell models are written by Yosys from the kit's typical
Liberty for each threshold in the netlist. Liberty has no model of the clock
gate, so each ICG cell takes the project's model in ``tb/cells``.

Each chain is first traced from ``scan_out[k]`` back to ``scan_in[k]``
through buffers, inverters, lockup latches and the ``SI`` to ``QN`` path of
each scan flip-flop, and through the partition pins at the top. The trace
gives the chain's length and whether it inverts, since every ASAP7 scan
flip-flop drives only ``QN``. It fails when a chain ends anywhere else or a
scan flip-flop stands on no chain or on two.

The bench then holds ``test_mode`` and ``scan_en`` high, runs ``scan_clk`` at
10 ns with every functional clock held low, and shifts a pseudo-random
pattern into every chain for the chain's length plus 200 cycles. Each of the
200 bits must leave ``scan_out[k]`` exactly its chain's length later, inverted
when the chain inverts. At the partition level the bench drives ``core_clk``
with ``scan_clk``, because the core clock's test multiplexer is in the top.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Input
     - Expected failure
   * - ``check-four-state-fails``
     - ``tests/cases/pob_gray_ptr_no_reset.sv``, the pointer counter without
       its clear, in place of ``pob_gray_ptr`` in ``pob_link``
     - ``tx_valid`` unknown
   * - ``check-release-latency-fails``
     - the same bench with ``+bound=5``
     - both latencies over the bound
   * - ``check-scan-shift-fails``
     - a copy of the partition's netlist in which the middle flip-flop of
       chain 1 has its ``SI`` open, simulated against the chains traced in
       the original
     - chain 1 unknown at ``scan_out[1]``
