Top on the merged RTL through global route, and the partition pin access
=========================================================================

Run ``top-r3`` took ``pob_top`` on the RTL of commit e3a9f85 (read-abort fix
and the second area attempt, 37,834 logic cells) from synthesis through global
route with the fixes of ``top-r2``: placement at a density of 0.52, routability
driven; macro tree clusters of at most 60 um with buffers every 60 um; gate
branches balanced after the tree with a 35 ps margin. It ran in ``build/t2`` on
the views of ``link-e2``, at eight threads. Its global route stage stopped in
the repair (EST-0104), so the stage was run again without the repair in
``build/t3`` (the form that ``POB_GRT_REPAIR=0`` now gives the top), and the
database was sent to detailed routing, which stopped at pin access.

.. image:: top-r3.png

=====================  ==========  ==========  ===========  ===============================
stage                  setup WNS   TNS         worst hold   note
=====================  ==========  ==========  ===========  ===============================
placed                 -484.4 ps   -1.86 ns    -16.4 ps     only test_mode into the views;
                                                            core_clk +53.7 ps
clock tree, repaired   -26.9 ps    -31.5 ps    0.0 ps       28 balance buffers
shift-mode hold        +4,321 ps   0           -99.0 ps     lane inputs into the views
global route           -383.6 ps   -98.6 ns    -192.3 ps    overflow 0
=====================  ==========  ==========  ===========  ===============================

The placed figure and the shift-mode hold came from arcs of the views, not from
the top. The views of that time carried test_mode setup arcs from the test
multiplexers' gating checks and capture-path arcs of the lane inputs against
scan_clk. Both are gone from the views now (commits 35f1edf and a264eb5).

Against ``top-r2`` the spread placement cut the global-route miss from
-596.0 to -383.6 ps and TNS from -269.3 to -98.6 ns. The clock tree still moves
at global route::

    clock      corner  sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk   ss       6706     509.9     536.7     569.2      59.3     after the tree
    core_clk   ss       6706     589.0     621.9     853.9     264.9     global route

The top's own registers spread over 59 ps after the tree and 265 ps on the
routed estimate, with the latest at 854 ps against the specification's 595.

Pin access
----------

Detailed routing stopped at pin access::

    [ERROR DRT-0073] No access point for u_link1/cfg_enable (pob_link).
    [ERROR DRT-0073] No access point for u_link0/cfg_enable (pob_link).
    [ERROR DRT-0073] No access point for u_link2/cfg_enable (pob_link).

``pin_access`` alone repeats it in 90 s, with the M7 reserve opened over the
pins and with via-in-pin allowed on M4 to M6 alike. The partitions stood at
x = 1.08 + k * 104.88 um, which puts their M3 and M7 tracks at a different
offset against the top's for each copy (x mod 0.064 um is 0.875, 0.625, 0.375
and 0.125 of a pitch), and only ``u_link3`` found an access point. The top's
floorplan now places the partitions on a 1.728 um grid in x, the least common
multiple of the site and the M3, M5 and M7 pitches, 103.68 um apart with
10.8 um channels, from a west margin of 1.728 um.

Not done
--------

No detailed route, so no routed figures, GDS or sign-off run of the top from
this run.
