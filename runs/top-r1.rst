Top through the clock tree and global route
===========================================

Run ``top-r1`` took ``pob_top`` at commit 67311c1 (67,505 synthesized cells)
through the new stages after placement, on the partition's views from its
final database (run ``link-f1``), in a build of its own with eight threads.
It stopped during the repair at global route, by hand, to read the paths.

Stages and figures
------------------

=====================  ==========  =========  ===========  ======================================
stage                  setup WNS   TNS        worst hold   note
=====================  ==========  =========  ===========  ======================================
placed                 +38.4 ps    0          -19.5 ps     four chains of 2,742, one lockup latch
clock tree, repaired   +4.0 ps     0          -1.9 ps FF   top registers 420 to 575 ps at SS
shift-mode hold        +4,297 ps   0          +1.8 ps
global route           -615.1 ps   -358.8 ns  -291.3 ps    overflow 0 after 30 extra iterations
=====================  ==========  =========  ===========  ======================================

The tree stage reports the top's own registers only::

    clock      corner  sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk   ss      10893     420.4     513.9     575.3     154.9
    core_clk   ff      10893     245.7     305.2     350.9     105.2

The partition's registers sit 244 ps (mean, SS) behind its pin, and the tree
builder balanced the pins with that insertion from the views. The top's own
skew of 155 ps already misses the specification's 100 ps across the
hierarchy, before the partitions are counted.

Cause of the global-route figure
--------------------------------

A session of its own read the tree stage's database, routed globally with
the same settings and reported the paths on the route estimates
(``report_clock_skew`` and ``report_checks`` at SS). The worst path runs from
the allocation counters through the release lane's link choice into the
hold queue's next entry::

    715.5  clock network delay (propagated)
    u_order/u_alloc/load[8]$_SDFF_PP0_/QN (SDFHx1)   fanout 4, 26.6 fF, slew 345.5 ps, 187.3 ps
    u_order/u_alloc/_1426_/Y (INVx1)                 fanout 7, 34.2 fF, slew 400.2 ps, 206.9 ps
    ...
    u_order/u_holdq/next_entry[72]$_DFFE_PP_/D       arrival 2354.5 ps
    563.9  clock network delay (propagated)           slack -615.1 ps

and the setup skew between two core registers reaches 480 ps::

    829.36 source latency u_order/u_alloc/read_entries[5]$_SDFF_PP0_/CLK ^
   -376.95 target latency u_order/u_split/u_third_gate/u_icg/CLK ^

Two things add up. Nets in the centre column route much longer than the
placement estimate, so single-strength drivers (a scan flip-flop's QN and an
INVx1) see 27 to 34 fF and slews of 350 to 400 ps that repair had not yet
met. The clock tree, built on the M5 estimate, is 150 ps slower on the
allocation counters than on the splitter's clock gates once its wires are
routed. The repair at global route was running when the run was stopped, so
how much of the 615 ps it recovers is not known.

Next
----

The top's RTL changes next (the area work drops the per-link issue
registers and shortens the release path), so this database will not be
routed. The next top run must balance the clock gates' branches against the
free registers, route the clock nets first on M5 and M6 with a non-default
rule, and keep the centre column's fanout nets short (placement density and
buffering in the column), and be judged at global route before detailed
routing starts.
