run,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
link-s1,pob_link,synthesis,,,,,,5592.4,,36790,link-s2.rst
link-s2,pob_link,synthesis,,,,,,4944.3,,26310,link-s2.rst
link-p1,pob_link,detailed placement,-150.2,-745.4,-4935.1,,0,6577.8,53.8,38567,link-p1.rst
link-p2,pob_link,detailed placement,30.8,0.0,11.2,0.0993,0,6447.8,53.8,36715,link-p1.rst
link-p3,pob_link,detailed placement,62.9,0.0,10.7,0.0983,0,5985.0,54.1,28593,link-p4.rst
link-p4,pob_link,detailed placement,62.9,0.0,10.7,0.0983,0,5985.0,54.1,28593,link-p4.rst
top-p1,pob_top,detailed placement,-2547.8,-2547.8,8.8,0.0995,0,62759.9,60.6,84192,top-p1.rst
link-s3,pob_link,synthesis,,,,,,4587.4,,23974,link-p5.rst
link-p5,pob_link,detailed placement,55.9,0.0,10.9,0.0988,0,5447.2,52.9,26128,link-p5.rst
top-s2,pob_top,synthesis,,,,,,32692.9,,67480,top-p2.rst
top-p2,pob_top,detailed placement,50.3,0.0,-138.5,0.0985,0,55362.2,59.6,77775,top-p2.rst
bench-w1,pob_top,bench workload,,,,,,,,,bench-w1.rst
top-p3,pob_top,detailed placement,38.8,0.0,-122.2,0.0987,0,58408.2,59.8,77896,top-p3.rst
link-p6,pob_link,detailed placement,54.8,0.0,10.9,0.0994,0,5447.5,53.0,26128,top-p4.rst
top-p4,pob_top,detailed placement,62.5,0.0,-4.5,0.0989,0,55362.5,59.6,77782,top-p4.rst
bench-w2,pob_top,bench workload,,,,,,,,,bench-w2.rst
top-s3,pob_top,synthesis,,,,,,30181.7,,45689,top-s3.rst
top-p5,pob_top,detailed placement,45.0,0.0,-4.5,0.1000,0,52543.9,56.6,55459,top-p5.rst
link-p7,pob_link,detailed placement,53.0,0.0,0.3,0.0994,0,5419.7,52.7,25465,link-p7.rst
link-c1,pob_link,clock tree (stopped at CTS-0114),,,,,,,,,link-c5.rst
link-c2,pob_link,clock tree (stopped at RSZ-0060),7.4,0.0,-66.6,,,,,,link-c5.rst
link-c3,pob_link,clock tree (stopped at RSZ-0060),7.4,0.0,-53.1,,,,,,link-c5.rst
link-c4,pob_link,clock tree and shift hold,9.8,0.0,0.0,,,5802.2,56.4,28130,link-c5.rst
link-c5,pob_link,clock tree and shift hold,9.8,0.0,0.0,,,5800.3,56.4,28102,link-c5.rst
link-g1,pob_link,global route (stopped in hold repair),-7.1,-28.0,-2.0,0,,,,,link-r1.rst
link-g2,pob_link,global route,9.2,0.0,-1.4,0,,5837.9,56.7,28616,link-r1.rst
link-f1,pob_link,final (routed and extracted),11.4,0.0,-7.0,0,0,5837.9,56.7,28616,link-r1.rst
link-e1,pob_link,routed hold repair (stopped at DRT-1231),11.4,0.0,-1.4,,,,,,link-r1.rst
so-link-1,pob_link,sign-off (FAIL),5.7,,-54.7,,0,5794.9,56.7,27143,so-link-1.rst
bench-m1,pob_top,bench coverage and mutants,,,,,,,,,bench-m1.rst
link-f2,pob_link,final (routed and extracted; rerun with fixes),8.8,0.0,-6.1,0,0,5890.6,57.3,29327,link-f2.rst
top-r1,pob_top,global route (stopped in repair),-615.1,-358828.9,-291.3,0,,,59.5,,top-r1.rst
bench-m2,pob_link,bench mutants of the partition,,,,,,,,,bench-m2.rst
checks-1,pob_link,project checks (Gray buses clock trees SLVT reset latency),,,,,,,,,checks-1.rst
bench-a1,pob_top,bench read response cut by a link going down,,,,,,,,,bench-a1.rst
link-f3,pob_link,final (routed and extracted; repair on the routed layout),-3.7,-5.1,5.2,0,0,5908.0,57.4,29591,so-link-2.rst
so-link-2,pob_link,sign-off (FAIL),-5.7,,5.6,,0,5865.1,57.4,,so-link-2.rst
link-e2,pob_link,routed repair with setup (on link-f3),14.9,0.0,5.2,,0,,,,so-link-2.rst
bench-m3,pob_link,bench mutants of the partition,,,,,,,,,bench-m3.rst
top-s4,pob_top,synthesis,,,,,,31351.0,,42891,top-s4.rst
top-r2,pob_top,global route (stopped in repair),-596.0,-269256.5,-170.4,0,,52560.7,56.6,55014,top-r2.rst
bench-g1,pob_link,bench from a random start (transmit FIFO reset handshake and check arming),,,,,,,,,bench-g1.rst
bench-r1,pob_top,bench marker spacing and random-start resets,,,,,,,,,bench-r1.rst
link-f4,pob_link,final (routed and extracted; FIFO reset fix),4.2,0.0,5.7,0,0,6033.6,58.6,29643,so-link-3.rst
so-link-3,pob_link,sign-off (FAIL on setup by 0.19 ps),-0.2,,5.3,,0,5990.6,58.6,,so-link-3.rst
top-r3,pob_top,global route (detailed route stopped at DRT-0073),-383.6,-98622.1,-192.3,0,,52548.6,56.6,56978,top-r3.rst
checks-2,pob_link,project checks on link-f4,,,,,,,,,checks-2.rst
link-e3,pob_link,routed repair with 10 ps setup margin (on link-f4),-2.9,-2.9,5.7,,0,,,,so-link-4.rst
link-e4,pob_link,routed repair with 10 ps margins (on link-f4),-2.9,-2.9,5.7,,0,,,,so-link-4.rst
so-link-4,pob_link,sign-off of link-e4 (stopped after slack),-7.2,,,,,,,,so-link-4.rst
link-e5,pob_link,routed repair with 25 ps setup margin (on link-f4),-2.9,-2.9,5.7,,0,,,,so-link-4.rst
top-r4,pob_top,global route (detailed route stopped at DRT-0255),-295.2,-72736.6,-141.5,0,,52147.1,56.9,52049,top-r4.rst
link-f5,pob_link,final (setup margin at global route),15.4,0.0,5.7,0,0,5990.1,58.6,,so-link-5.rst
so-link-5,pob_link,sign-off (FAIL on a stale pending row only),11.9,,5.6,,0,5990.1,58.6,,so-link-5.rst
so-link-6,pob_link,sign-off (PASS),11.9,,5.6,,0,5990.1,58.6,,so-link-5.rst
top-r5,pob_top,detailed route (0 violations; routed repair stopped at DRT-1231),-415.5,-101090.6,-402.8,0,0,52134.3,56.9,51912,top-r5.rst
bench-m4,pob_top,bench mutants of the top,,,,,,,,,bench-m4.rst
top-r6,pob_top,final (density 0.30; routed repair 0 violations),-247.8,-72005.8,-31.9,0,0,53080.6,57.9,62769,top-r6.rst
so-top-1,pob_top,sign-off of top-r5's layout (FAIL: structure slack clocks electrical record),-437.9,,-347.1,,0,53025.4,57.9,53742,so-top-1.rst
top-r7,pob_top,global route (resistance-aware; detailed route killed for memory),-75.6,-3093.2,-12.4,0,,,,,top-r7.rst
top-r7,pob_top,detailed route again (0 violations; routed repair stopped at RSZ-0060),-79.8,-4384.0,-349.0,0,0,,,,top-r7.rst
so-top-2,pob_top,sign-off of top-r6's layout (FAIL: slack clocks electrical record),-247.8,,-393.9,,0,53080.6,57.9,54085,so-top-2.rst
checks-3,both,flat timing and clock (FAIL); IR sum scan shift layers SLVT (PASS),-247.8,,-394.1,,,,,,checks-3.rst
top-s5,pob_top,synthesis (settings only; best of three variants V3),,,,,,,,37455,top-s5.rst
top-r8,pob_top,clock tree (partitions and SRAMs off the builder; after repair),-48.4,-48.4,-1.9,,,,,,top-r8.rst
top-r8,pob_top,global route (balanced),-37.2,-246.6,-18.5,0,,,,,top-r8.rst
top-r8,pob_top,detailed route (flow extraction),-39.2,-140.2,-53.8,0,0,,,,top-r8.rst
top-r8,pob_top,final without setup ECO (build/t8a),-25.0,-94.6,-0.8,0,0,52835.7,57.7,59497,top-r8.rst
top-r8,pob_top,final with setup ECO (build/t8; 23 cells resized and 53 hold buffers),-4.0,-4.0,5.6,0,0,52840.2,57.7,59550,top-r8.rst
so-top-3,pob_top,sign-off of top-r8 without ECO (FAIL: clocks record on stale pending rows; open: size slack electrical),-25.0,,-26.0,,0,6933.5,57.7,50813,so-top-4.rst
so-top-4,pob_top,sign-off of top-r8 with ECO (FAIL: clocks record on stale pending rows; open: size slack electrical),-4.0,,-26.5,,0,6938.1,57.7,50866,so-top-4.rst
checks-4,both,flat clock SLVT layers IR sum scan shift (PASS); flat timing (FAIL),-4.0,,-86.2,,,,,,checks-4.rst
top-r9,pob_top,routed repair result filled (build/t9a; flat clock insertion 612.0 ps; flat shift hold -54.8 ps),-19.6,-88.8,-8.5,0,,,,,top-r9.rst
top-r10,pob_top,global route with slew repair (build/t10),-101.3,-419.3,-26.7,0,,52771.7,57.6,57785,top-r10.rst
top-r10b,pob_top,global route without slew repair (build/t10b),-37.8,-291.5,-15.1,0,,,,,top-r10.rst
top-r10,pob_top,routed repair result filled (build/t10a; flat shift hold SS +0.1 FF -22.5 ps; 42 slew pins at SS),-94.4,-531.5,1.0,0,314,52934.1,57.8,59996,top-r10.rst
top-r10b,pob_top,routed repair result filled (build/t10ba; 142 slew pins at SS),-78.6,-971.8,-6.1,0,471,52814.4,57.7,59177,top-r10.rst
top-r10,pob_top,final with setup ECO (build/t10; router left 518 violations after its retry),-3.5,-5.5,3.5,0,518,52937.7,57.8,60039,top-r10.rst
bench-v1,pob_top,bench parity overflow release rate,,,,,,,,,bench-v1.rst
top-p7a,pob_top,detailed placement from top-r8's stitched database (build/place/base; flow of ed2eaad),1.4,0.0,-15.9,0.0991,,52232.1,57.0,52852,top-p7.rst
top-p7,pob_top,detailed placement from top-r8's stitched database with SLVT swap and scan_en tree (build/place/p7d),40.8,0.0,-15.9,0.0991,,52179.8,57.0,52923,top-p7.rst
top-p7,pob_top,global route before its repair (build/place/p7d; the stage then stopped on GRT-0183),-56.2,-411.4,-5.8,0,,,,,top-p7.rst
top-p6,pob_top,placement (build/fp; 1088 port buffers on a 1.08 um strip; die 407.376 x 234.36 um),2.5,0.0,-15.8,,,52355.0,55.8,54173,top-p6.rst
top-p6,pob_top,clock tree (after hold repair),-4.1,-4.1,-2.1,,,52815.5,56.3,58934,top-p6.rst
top-p6,pob_top,global route (balanced; 164 nets detour over 40 um against 239 on top-r10),-41.4,-1371.1,-66.5,0,,,,,top-p6.rst
top-c1,pob_top,shift hold stage on top-r8's placement with each partition's scan_clk pin on the core clock net (build/c1; pins 0.2 ps apart at SS and FF),4454.1,0.0,3.3,,,,,,top-c1.rst
top-r10r,pob_top,routed repair from top-r10's routed database with the M2-pin rule (build/t10r; 0 violations in one pass),-90.4,-506.7,-36.5,,0,,,,route-a1.rst
top-r10r,pob_top,setup ECO with threshold swap (build/t10r; 0 violations in one pass),15.2,0.0,0.5,,0,,,,route-a1.rst
so-link-7,pob_link,sign-off timing group with tx_rst from the transmit clock pin (taken back after the lock check failed on it),11.9,,5.6,,,,,,so-link-7.rst
top-r11,pob_top,placement (build/t12; port-buffer strip; scan_en tree; 23 SLVT cells),41.8,0.0,-16.1,,,52345.4,55.8,54352,top-r11.rst
top-r11,pob_top,global route after repair and balance,-38.1,-270.2,-18.7,0,,,,,top-r11.rst
top-r11,pob_top,final after routed repair and setup ECO (0 router violations in one pass each; die 407.376 x 234.36 um),10.4,0.0,5.7,0,0,52951.2,56.5,60347,top-r11.rst
so-link-8,pob_link,whole sign-off on link-f5 (SIGNOFF PASS),11.9,,5.6,,0,5990.1,58.2,28162,so-link-8.rst
so-top-5,pob_top,whole sign-off of top-r11 (SIGNOFF FAIL: ir 7.44% VDD at the strip; lvs 271 untapped n-wells; 12 slew pins; slack fails only on a stale pending row),10.4,,4.9,,0,7047.1,,,top-r11.rst
top-r11b,pob_top,refill of top-r11 with the placement blockages removed (build/t13; sign-off LVS passes 7 of 7),10.4,0.0,5.7,,,,,,top-r11.rst
checks-5,both,flat core clock check on top-r11 with the core tree stopped at the partitions' scan_clk pins (PASS in six sessions; 42482 registers; 7692 left out),,,,,,,,,checks-5.rst
top-r11c,pob_top,routed repair setup ECO and fill of top-r11 with the driver sizing on the extraction (build/rh_test; 0 slew pins at SS),9.3,0.0,5.6,,0,,,,top-r12.rst
top-r12,pob_top,placement (build/t14; M6 straps inside the port-buffer strip),41.7,0.0,-16.6,,,52340.0,55.8,,top-r12.rst
top-r12,pob_top,global route without the slew repair after two tries stopped on GRT-0183 (ANT-0008 then GRT-0171),-33.9,-244.5,-17.2,0,,,,,top-r12.rst
top-r12,pob_top,final after routed repair and setup ECO with the driver sizing (0 router violations in one pass each; 13 slew pins at SS worst 399.7 ps),12.2,0.0,5.6,0,0,52882.2,56.4,60085,top-r12.rst
checks-6,both,flat timing clock layers SLVT scan shift floorplan on top-r12 (PASS but flat shift hold at SS -4.3 ps on one scan input),6.6,,-4.3,,,,,,checks-6.rst
so-top-6,pob_top,whole sign-off of top-r12 (still running at landing: LVS DRC power pass; VDD drop 0.77%; 13 slew pins worst 0.3996 ns; shift hold -2.0 ps at SS),,,-2.0,,0,,,,top-r12.rst
link-r2,pob_link,final (flow at 941ed89; routed and extracted +24.4 ps before its repair),18.9,0.0,1.0,0,0,5955.4,57.9,28590,link-r2.rst
top-r13,pob_top,final after the closing ECO on top-r12's routed layout (197 shift hold buffers; 19 buffers on 10 slow nets; 0 router violations in one pass; no slew pin),12.4,0.0,4.6,0,0,52901.8,56.4,60301,top-r13.rst
checks-7,both,flat timing clock layers SLVT scan shift floorplan on top-r13 (all PASS; flat shift hold at SS +11.2 ps),6.9,,4.3,,,,,,checks-7.rst
so-top-7,pob_top,whole sign-off of top-r13 at -j 6 (stopped after power: slew and slack pass; fails only on the stale pending rows electrical and slack),,,,,,,,,top-r13.rst
release-1,both,first make signoff from a clean clone of 8abfc4f (stopped in the partition's routed repair on RSZ-0074 at -98.0 ps setup),-98.0,-657.1,-29.5,,,,,,release-1.rst
so-top-8,pob_top,whole sign-off of top-r13 at -j 11 (SIGNOFF PASS: 29 checks; VDD 0.77% VSS 0.75%),12.4,,3.8,,0,6997.7,56.4,51548,top-r13.rst
link-r3,pob_link,final after the closing ECO on link-r2 (11 shift hold buffers; 2 buffers on 1 net; 0 router violations),17.8,0.0,1.3,0,0,,57.9,28603,link-r3.rst
so-link-9,pob_link,whole sign-off of link-r3 at -j 12 without --record (SIGNOFF PASS: 28 checks),12.2,,2.6,,0,,57.9,27130,link-r3.rst
handoff-t15,both,make handoff on top-r13 and link-f5 at two threads (every view built and read back; port timing within 2 ps; 2154 s),,,,,,,,,handoff-t15.rst
release-2-link,pob_link,make signoff from a clean clone of efbd38c: partition final at 14 threads (repeats link-r3 exactly; 4397 s),17.8,0.0,1.3,0,0,5956.7,57.9,28603,release-2.rst
so-link-10,pob_link,make signoff's partition sign-off at -j 3 (SIGNOFF PASS: 28 checks; --release also SIGNOFF PASS in 3469 s),12.2,,2.6,,0,5913.8,57.9,27130,release-2.rst
release-2-top,pob_top,make signoff: top final at 12 threads (10101 s; flat clock insertion 600.1 ps and flat shift hold -20.1 ps at FF fail),13.5,0.0,4.2,0,0,52920.9,56.4,60464,release-2.rst
so-top-9,pob_top,make signoff's top sign-off at -j 11 (SIGNOFF FAIL: electrical on 1 pin; 29 passed; VDD 0.77% VSS 0.88%; run wall time 21384 s),13.5,,5.6,,0,7016.8,,51711,release-2.rst
release-3-link,pob_link,make signoff from a clean clone of 23d391b: partition final at 14 threads (lane shift hold budget 40 ps early: 844 shift hold buffers; 3875 s),12.9,0.0,5.2,0,0,5995.2,58.3,29135,release-3.rst
so-link-11,pob_link,make signoff's partition sign-off at -j 3 (SIGNOFF PASS: 28 checks; --release also SIGNOFF PASS),9.0,,3.4,,0,5952.2,58.3,27662,release-3.rst
release-3-top,pob_top,make signoff: top final at 12 threads (9813 s; flat clock insertion 586.7 ps and flat shift hold +5.3 ps at FF pass),16.5,0.0,5.5,0,0,52946.8,56.5,60978,release-3.rst
so-top-10,pob_top,make signoff's top sign-off at -j 11 (SIGNOFF PASS: 30 checks; VDD 0.77% VSS 0.74%; run wall time 19784 s; run verdict FAIL on the floorplan step),16.5,,5.8,,0,7042.6,56.5,52225,release-3.rst
release-4-link,pob_link,make signoff from a clean clone of eef4391: partition final at 14 threads (the figures of release-3-link; 4215 s),12.9,0.0,5.2,0,0,5995.2,58.3,29135,release-4.rst
so-link-12,pob_link,make signoff's partition sign-off with the release bars at -j 3 (SIGNOFF PASS: 28 checks; 3144 s),9.0,,3.4,,0,5952.2,58.3,27662,release-4.rst
release-4-top,pob_top,make signoff: top final at 12 threads (9810 s; the routed repair buffers _47665_/Y once),15.2,0.0,5.3,0,0,52947.5,56.5,60981,release-4.rst
so-top-11,pob_top,make signoff's top sign-off with the release bars at -j 11 (SIGNOFF PASS: 30 checks; VDD 0.77% VSS 0.74%; run SIGNOFF RUN PASS in 19527 s),15.2,,5.6,,0,7043.4,56.5,52228,release-4.rst
rel5-link,pob_link,partition final at 14 threads on the mended RTL (the routed repair leaves overflow 1 to the detailed router; 2431 s to the first stop and 2204 s from the routed repair),5.7,0.0,3.6,0,0,6005.5,58.9,29319,rel5-link.rst
so-link-13,pob_link,signoff run --release at -j 3 beside the top's build (SIGNOFF PASS: 28 checks; 3022 s),1.2,,2.5,,0,5963.0,58.9,27860,rel5-link.rst
rel5-top-1,pob_top,first top build on the mended RTL at 12 threads; global route (no overflow) then the detailed route stopped at 60% on ten DRT-0255 at tracker pins (drc: violations at the stop; other figures of this build were not kept),-51.5,,,0,8445,,,,rel5-top.rst
rel5-top-2,pob_top,second top build on the mended RTL with a 4 um pin-side keep-out at every SRAM; global route (no overflow) then the detailed route stopped at 60% on ten DRT-0255 at the same tracker pins (drc: violations at the stop),-55.6,-288.2,-11.0,0,8693,52576.2,56.3,60453,rel5-top.rst
release-5-link,pob_link,make signoff: partition final at 14 threads on the mended RTL (4312 s; the routed repair adds 374 hold buffers),14.3,0.0,4.7,0,0,6000.6,58.9,29230,release-5.rst
so-link-14,pob_link,make signoff's partition sign-off with the release bars at -j 3 (SIGNOFF FAIL: slew 322.1 ps at FF on 11 loads of one net and shift hold -0.8 ps at FF on rx_data_3[27]; 3111 s),11.3,,-0.8,,0,5958.0,58.9,,release-5.rst
release-5-top,pob_top,make signoff: top at 12 threads; detailed route clean with the trackers on the M4 grid; stopped in the setup ECO on RSZ-0074 (wns: after the routed repair; 8065 s),-67.1,-2170.2,,0,0,,,,release-5.rst
link-k1,pob_link,closing ECO again on release-5's routed repair at 3 threads: FF alone and a second split at 25 um (sign-off: slew passes; shift hold at FF -1.0 ps at four lane inputs),,,-1.0,0,,,,,release-5.rst
link-k2,pob_link,closing ECO again on release-5's routed repair at 3 threads: both corners; 14 ps hold margin and a second split at 25 um (sign-off slack and electrical and routing and DRC pass; setup +13.4 ps; hold +4.5 ps),16.9,0.0,4.5,0,0,6042.1,59.3,29797,release-5.rst
top-k1,pob_top,setup ECO again on release-5's routed repair at 12 threads keeping the failing net out of the repair: -67.1 to -25.0 ps then RSZ-0074 at net6391 until the attempts ran out,-25.0,-498.0,,,,,,,release-5.rst
top-k4,pob_top,setup ECO again on release-5's routed repair with 25bec93's reconnection past RSZ-0074 (2888 s; two restarts; +15.2 ps as the session timed it; figures: its extraction at SS),-38.5,-405.9,5.2,0,0,,,,release-5.rst
top-k5,pob_top,setup ECO again on release-5's routed repair with changed nets estimated from the stored global routes (3017 s; +16.1 ps as the session timed it; not kept; figures: its extraction at SS),-34.9,-525.8,5.4,0,0,,,,release-5.rst
top-k6,pob_top,probe: setup repair on release-5's routed repair with the extraction read again after each of three rounds (figure: the extraction read again after the first round; -51.0 ps after the third),-53.6,-1259.8,,,,,,,release-5.rst
release-6-link,pob_link,make signoff: partition final at 14 threads on 25bec93 (3986 s; closing ECO with 14 ps of hold margin and a second split at 25 um),16.9,0.0,4.2,0,0,6042.1,59.3,29797,release-6.rst
so-link-15,pob_link,make signoff's partition sign-off with the release bars at -j 3 (SIGNOFF PASS; 28 checks; 2885 s),13.4,,4.5,,0,5999.5,59.3,,release-6.rst
release-6-top,pob_top,make signoff: top final at 12 threads on 25bec93 (9473 s; -14.2 ps after the routed repair; the setup ECO's result extracted at +15.5 ps),15.7,0.0,5.9,0,0,52683.1,56.4,61602,release-6.rst
so-top-12,pob_top,make signoff's top sign-off with the release bars at -j 11 (stopped after 5352 s with routing and record unfinished; clocks FAIL: clock-pin slew 62.0 ps at TT on scan_lockup_1_0/CLK; slack and DRC pass),15.7,,6.2,,0,,,,release-6.rst
so-top-14,pob_top,"signoff run --only bench,mutants on 6a56318 at -j 2 (bench with stale_fences part 4; mutants 96.7% and 90% control; survivors 9, 90, 100)",,,,,,,,,bench-m5.rst
release-7-link,pob_link,make signoff: partition final at 14 threads on 7d87def (4833 s; same result as release-6),16.9,0.0,4.2,0,0,6042.1,59.3,29797,release-7.rst
so-link-16,pob_link,make signoff's partition sign-off with the release bars at -j 3 (SIGNOFF PASS; 28 checks; 3377 s),13.4,,4.5,,0,5999.5,59.3,,release-7.rst
release-7-top,pob_top,make signoff: top final at 12 threads on 7d87def (10287 s; lockup latch moved beside its flip-flop; -22.0 ps after the routed repair),14.8,0.0,6.1,0,0,52679.3,56.4,61623,release-7.rst
so-top-13,pob_top,"make signoff's top sign-off with the release bars at -j 11 (SIGNOFF FAIL in 6445 s: electrical, slew 341.6 ps at FF on 17 pins of net9676; record, cell area and timed endpoints above release 1.0's; 28 checks pass)",14.8,,5.0,,0,,,,release-7.rst
top-k7,pob_top,"probe: closing ECO with the split of slow nets whose loads lie near the driver, then the final stage, on release-7's setup ECO result at 4 threads (net9676 split in four; worst cell-pin slew at FF 285.4 ps in OpenSTA)",15.5,0.0,6.1,,0,52680.4,56.4,61627,release-7.rst
so-top-15,pob_top,"signoff run --only placement,slack --record on release-7's top at -j 8 (renews the top's area and slack figures in runs/signoff.csv; setup +14.8 ps, hold +5.0 ps)",14.8,,5.0,,,7177.2,,,release-7.rst
so-top-16,pob_top,"signoff run --only constrained --record on release-7's top at -j 8 (renews timed_endpoints in runs/signoff.csv: 33726)",,,,,,,,,release-7.rst
release-8-link,pob_link,steps of make signoff: partition final at 14 threads from a clone of 8eefbcd (2936 s; same RTL and scripts as release-7),16.7,0.0,4.5,0,0,6043.1,59.3,29801,release-8.rst
so-link-17,pob_link,make signoff's partition sign-off step with the release bars at -j 3 on c2676aa (SIGNOFF PASS; 28 checks; 1873 s),13.7,,4.5,,0,6000.6,59.3,,release-8.rst
release-8-top,pob_top,"steps of make signoff: top final at 12 threads on c2676aa (5096 s; -114.3 ps at global route through the header hold, -21.1 ps after the closing ECO), then the timing ECO stage of df2df9e (9 cells to SLVT) and the final stage",11.1,0.0,5.0,0,0,52708.2,56.5,61984,release-8.rst
so-top-17,pob_top,"make signoff's top sign-off step with the release bars at -j 11 on df2df9e (end not seen: 27 checks passed and none failed when the machine was shut down)",,,,,,,,,release-8.rst
so-link-18,pob_link,make signoff's partition sign-off with the release bars at -j 3 on df2df9e (SIGNOFF PASS; 28 checks; 3645 s),13.7,,4.5,,0,6000.6,59.3,,release-9.rst
release-9-top,pob_top,make signoff: top final at 12 threads on df2df9e (11150 s),11.1,0.0,5.0,0,0,52708.2,56.5,61984,release-9.rst
so-top-18,pob_top,make signoff's top sign-off with the release bars at -j 11 on df2df9e (SIGNOFF PASS; 30 checks; 5330 s),11.1,,5.9,,0,7206,,,release-9.rst
