Project checks on the partition of link-f4
==========================================

The project's own checks were run on the routed partition of ``link-f4``
(``build/p4``) and its sign-off run ``so-link-3``, on the RTL of commit
8a073fe (four-state and release latency on the tree of commit 4dee83c):

    make check-four-state check-release-latency check-scan-shift-link BUILD=build/p4
    make sta-gray sta-clock-link sta-slvt BUILD=build/p4 STA_LINK_DB=build/p4/pob_link/final.odb \
      STA_LINK_DIR=build/so_link3 STA_TOP_DB=build/t2/pob_top/placed.odb

=====================================  ==========================================  ======
check                                  figure                                      result
=====================================  ==========================================  ======
four-state, no unknown control output  0 unknown samples, both levels              PASS
release latency, one tag and 254       5 core cycles, bound 7                      PASS
scan shift of the final netlist        4 chains of 2,715, 200 bits each            PASS
Gray buses, SS, TT and FF              spread at most 96.7 ps, datapath 301.2 ps   PASS
lane and transmit trees                skew at most 67.1 ps (80), insertion at     PASS
                                       most 205.6 ps from the pin (350)
SLVT share                             0% at both levels                           PASS
=====================================  ==========================================  ======

The first four-state run failed to compile the top under Icarus, on the
``|=>`` of a check added to the read table; the check was rewritten without it
(commit 4dee83c), and the run passed. The core tree's insertion inside the
partition (287.8 ps at SS) is judged only flat, with the top, which has no
routed database yet; the SLVT count of the top is from its placed database.
Flat timing, the flat clock check, the routing layers of the top and the IR
sum were not run.
