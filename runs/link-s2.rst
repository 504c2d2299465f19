Link partition cell count and elastic-buffer depth
==================================================

Run ``link-s2`` synthesizes ``pob_link`` through ORFS at three elastic-buffer
depths, to choose the ``EB_DEPTH`` that comes nearest the plan's 23,000 cells
per partition. The depth 16 run is ``make link-synth``. The other two depths
were run as ORFS flow variants of the same configuration, with the parameter
given on the command line (``FLOW_VARIANT=eb8 VERILOG_TOP_PARAMS="EB_DEPTH 8"``
and likewise for 10), so the RTL was not edited.

Settings are those of ``flow/pob_link/config.mk``: corner WC, LVT only, an
empty adder map, ``SYNTH_ARGS=-noabc`` with the ABC speed script, hierarchical
synthesis with every module kept, and ``DFFHQx4`` left out. The counts below
are leaf cells by the first level of the instance name, as ``floorplan.tcl``
writes them to ``reports/units.rpt``. They include the ABC buffers and one
inverter on most flip-flops, since the platform's plain flip-flop has only a
QN output.

Results
-------

=========================  =========  =========  =========
unit                       depth 16   depth 10   depth 8
=========================  =========  =========  =========
four lanes (``u_lane``)    8,388      6,052      4,796
transmit (``u_tx``)        12,291     12,291     12,291
read buffer (``u_rdc``)    4,118      4,118      4,118
decode (``u_decode``)      797        797        797
deskew (``u_deskew``)      682        682        682
clock multiplexers, top    34         34         34
total                      26,310     23,974     22,718
flip-flops                 11,644     10,860     10,552
=========================  =========  =========  =========

Depth 8 comes nearest the estimate, 282 cells below it. Depth 10 is 974 above,
because a depth that is not a power of two needs wider read multiplexers and a
longer pointer code.

``EB_DEPTH`` is set to 10. The specification's derivation of the lane skew
that an elastic buffer absorbs (Sizes and margins, Cells per partition) needs at least 10
entries for 6 ns, and depth 8 falls short of it by that derivation, although
the link unit test passed at depth 8 with 6.0 ns of skew. Depth 10 is the
nearest depth to 23,000 cells that meets the derivation.

The first synthesis of the partition (``link-s1``, earlier RTL) gave 36,790
cells at depth 16 and 33,198 at depth 8. The transmit FIFO then took 20,480
cells, because each of its 16 rows holds a header slot and two data slots of
128 bits. The RTL owners have since reduced the transmit path to 12,291 cells.
The plan's estimate of 9,600 flip-flops still stands below the 10,552 at depth
8, so the floorplan is drawn from the synthesized area and not from the
estimate.

Not checked
-----------

The depth 8 and 10 netlists were synthesized only. They were not placed.
