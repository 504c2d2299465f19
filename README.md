# Ruteng-POB

Ruteng-POB is the posted-write ordering bridge of one quadrant of a server I/O
die's root complex. It takes producer requests from the die fabric, spreads
posted writes over four x4 links, and holds every flag write and read until
all earlier posted writes of its stream have completed, so a consumer never
sees a flag before its data. It is built in ASAP7 at an 850 MHz core clock as
a top level, `pob_top`, with its own logic and eight SRAMs, and a link
partition, `pob_link`, placed four times as `u_link0` to `u_link3`. It has 21
asynchronous clocks and two modes, `func` and `shift`.

![pob_top final layout of run release-4, with the four pob_link partitions on their port-buffer strip along the south edge](runs/release-4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst). Placing `pob_top` in the die is covered by [doc/integration.rst](doc/integration.rst).

## Status

**The layout of commit df2df9e is signed off (`release-9`, SIGNOFF RUN PASS); later commits change only records and documents.** Commits 2cd80b4 and c78c946 mend eight
RTL defects found at the ports of release 1.0: the register port after a
core reset alone, a held request that waited for a later write of another
stream, the partition's read buffer cut beat by beat, the error bit of an
unknown control word (two cases), HOLD_COUNT, the LINK_LATENCY maximum and
the LINK_STATE bits. Commit 74490b0 mends the release decision, which from
2cd80b4 on let one-beat writes of other streams keep a held flag or read
waiting for as long as they filled its links. Each has a test that fails on
the RTL before its mend and passes now ([runs/bench-d1.rst](runs/bench-d1.rst),
[runs/bench-d2.rst](runs/bench-d2.rst), bench part `held_behind_writes`).

`release-9` is `make signoff` from a fresh clone of commit df2df9e, which
carries that RTL, started at 05:45:30 in an empty build folder
([runs/release-9.rst](runs/release-9.rst)). It built both levels to GDS,
signed each off with the release bars and ran the project's checks:

| Step on the RTL of 74490b0 | Result | Time |
|---|---|---|
| `build-link` at 14 threads | PASS: setup +16.7 ps, hold +4.5 ps in the flow's final timing, 29,801 cells at 59.3%, no router violation | 4,160 s |
| `signoff-link`, `signoff run --release` of the partition (`so-link-18`) | SIGNOFF PASS, 28 checks: setup +13.7 ps (`func` at SS), hold +4.5 ps (`shift` at FF), clock-pin slew at most 39.9 ps, 5.41 mW, IR 0.23%, 100% of lines and 98.2% of branches, mutants 86.7% and 95% in control logic | 3,645 s |
| `build-top` at 12 threads | PASS: -21.1 ps after the closing ECO, then the timing ECO stage swapped nine cells to SLVT; setup +11.1 ps, hold +5.0 ps in the flow's final timing, 61,984 cells at 56.5%, no router violation | 11,150 s |
| `signoff-top`, `signoff run --release` of the top (`so-top-18`) | SIGNOFF PASS, 30 checks passed and 4 not applicable: setup +11.1 ps, hold +5.9 ps, recorded figures within 2% (18 of 18), mutants leave 9, 90 and 100 | 5,330 s |
| `checks-sim`: four-state reset, release latency (5 core cycles against 7, one tag and a run of 254) and scan shift at both levels | PASS | 1,219 s |
| `checks-sta`: flat func setup +5.1 ps at SS, hold +5.9 ps at FF (shift the same); core clock skew 60.3 ps and insertion 564.4 ps at SS; lane trees at most 69.2 ps skew; Gray spread at most 76.2 ps; SLVT 0.4% of the top's cells | PASS | 2,431 s |
| `checks-ir`: the IR sum of both levels | PASS | 1 s |
| `checks-floorplan`: both levels placed and final | PASS | 299 s |
| the run | SIGNOFF RUN PASS | 20,641 s (5 h 44 min), over the five hours it must fit in |

The runs of the mended RTL before it are recorded in
[runs/release-5.rst](runs/release-5.rst) to
[runs/release-8.rst](runs/release-8.rst); `release-8` ran the same steps
apart and lost its top's sign-off to a machine shut-down.

Release 1.0 (see [VERSION](VERSION) and the release note below) is the
build of `release-4`, a `make signoff` from a fresh clone of commit eef4391,
before the mends ([runs/release-4.rst](runs/release-4.rst)). It rebuilt both
levels to GDS in an empty build folder and signed each off with the release
bars:

| Step | Result | Time |
|---|---|---|
| `build-link`, the partition to GDS with its views (14 threads) | PASS | 4,215 s |
| `signoff-link`, `signoff run --release` of the partition (`so-link-12`) | SIGNOFF PASS | 3,144 s |
| `build-top`, the top to GDS (12 threads) | PASS | 9,810 s |
| `signoff-top`, `signoff run --release` of the top (`so-top-11`) | SIGNOFF PASS | 5,502 s |
| `checks-sim`, four-state reset, release latency and scan shift | PASS | 1,574 s |
| `checks-sta`, flat timing and clock, Gray buses, partition trees, SLVT, layers | PASS | 2,616 s |
| `checks-ir`, the IR sum of both levels | PASS | 0 s |
| `checks-floorplan`, both levels placed and final | PASS | 502 s |
| the run, started 23:08:24 | SIGNOFF RUN PASS | 19,527 s |

The partition gives SIGNOFF PASS (28 checks) with setup +9.0 ps and hold
+3.4 ps over both modes at SS, TT and FF (`so-link-12`), and the top gives
SIGNOFF PASS (30 checks) with setup +15.2 ps and hold +5.6 ps (`so-top-11`). Every project check passes on the
final layouts: flat timing and the flat clock, the Gray-bus spread, the
partitions' lane and transmit trees, SLVT share, routing layers, the IR sum,
four-state reset, release latency, scan shift and the floorplans of both
levels, placed and final. The run took 19,527 s (5 h 25 min), over the five hours it must fit
in, which stays open (pending row `make_signoff_misses`).

The RTL of release 1.0 was frozen at commit 4dee83c, with one change for a
reason from flat timing and a design review: each partition's `scan_clk` pin
is driven from the core clock net, so that both of its clock pins hang on one
net (commit 320d242, design review R24, [runs/top-c1.rst](runs/top-c1.rst)).
The SRAMs' simulation models also take fault-injection plusargs for the bench,
which synthesis does not read. Commit 2cd80b4 changes the RTL again, for the
seven mends above.

The targets table below has not been renewed from `release-9`; its figures
are release 1.0's, and `release-9`'s stand in the Status table above.
Every figure below names its run, and every run in the table is of release
1.0, not of the mended RTL. What is open stands in
[signoff/pending](signoff/pending) and at the end of this page.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 850 MHz, setup and hold at SS and FF with 5% OCV, partition | setup +9.0 ps, hold +3.4 ps, both modes at SS, TT and FF | `so-link-12` | met |
| The same at the top | setup +15.2 ps, hold +5.6 ps over both modes at SS, TT and FF; flat over the top and its partitions: func setup +8.4 ps at SS, func hold +5.3 ps at FF, shift hold +10.9 ps at SS and +5.3 ps at FF | `so-top-11`, `release-4` (make sta-flat) | met |
| One 256-bit transfer accepted every core cycle | 1000.0 per 1000 cycles | bench `workload` in `so-top-11` and `so-link-12` | met |
| Release within 7 core cycles of a completion, one tag and a run of 254 | 5 cycles for both | `release-4` (make check-release-latency) | met |
| Gray pointer buses: 250 ps bit spread, 1.0 ns datapath | at most 83.6 ps and 207.0 ps over SS, TT and FF | `release-4` (make sta-gray) | met |
| Lane and transmit trees: skew 80 ps, insertion 350 ps | at most 70.3 ps and 208.2 ps | `release-4` (make sta-clock-link) | met |
| Core clock skew 100 ps and insertion 595 ps over the top and all partitions | 92.2 ps skew and 587.0 ps insertion at SS, 68.9 and 438.3 ps at TT, 53.6 and 351.0 ps at FF, over 42,482 registers, and the same skew in shift; the 7,692 lane and transmit registers behind the partitions' `scan_clk` pins are left to the partition's own check | `release-4` (make sta-clock-flat) | met |
| Clock-pin slew 60 ps (ASAP7) | 40.1 ps in the partition, 41.0 ps at the top; port registers within 5% of the period | `so-link-12`, `so-top-11` | met |
| Partition utilization 58%, die at most 10,800 um2 | 53.9% placed, 58.3% final; die 92.88 x 115.56 um (10,733 um2) | `release-4` (floorplan step), `so-link-12` | met |
| Channels between partitions at most 12 um, top die at most 95,500 um2 | 10.8 um; top die 407.376 x 234.36 um (95,473 um2) with a 1.08 um port-buffer strip | `release-4` (floorplan step), `so-top-11` | met |
| A buffer at every lane and transmit port | 1,088 port buffers in the strip, each at most 0.30 um from its port; the floorplan check (58 items) passes on the placed and final database, and sign-off's port-buffer rule finds 0 ports meeting logic with no buffer | `release-4`, `so-top-11` | met |
| SLVT at most 28% of cells | 67 of 52,011 top cells (0.1%), none in the partition | `release-4` (make sta-slvt) | met |
| Static IR drop 2% per rail (0.5% partition, 1.5% top) | top VDD 0.77% and VSS 0.74% of 1.5%; partition 0.29% and 0.31% of 0.5%; sums 1.07% and 1.05% | `so-top-11`, `so-link-12`, `release-4` (make sta-ir) | met |
| About 23,000 cells per partition | 23,949 synthesized | `so-link-12` | met within 5% |
| Top's own logic, planned size corrected to 38,000 | 38,144 logic cells in the sign-off count; the first estimate of 12,000 was low for the frozen RTL (doc/plan.rst) | `so-top-11`, runs/top-s5.rst | met against the corrected plan |
| DRC and LVS | 0 router and deck violations at both levels; LVS passes at both | `so-link-12`, `so-top-11` | met |
| Coverage 90% of lines and branches | top 98.4% / 97.6%; partition 100% / 99.1% | `so-top-11`, `so-link-12` | met |
| Mutants 85% | top 100% of the draw and 90% in control logic, with survivors 96 and 99 in control logic judged equivalent or not visible at the ports; partition 86.7% (26 of 30) and 100% in control logic | `so-top-11`, runs/bench-m4.rst, `so-link-12` | met |

## Release 1.0

Release 1.0 reports the `make signoff` run `release-4` of commit eef4391
([runs/release-4.rst](runs/release-4.rst)). In it `pob_link` and `pob_top`
each give SIGNOFF PASS with `signoff run --release`, and every project check
passes. The hand-off is built by `make handoff` from that run's layouts:
GDS, LEF, Liberty for `func` and `shift` at SS, TT and FF, the final
netlist, SPEF per corner and the SDC of each mode for both levels, and the
Gray-bus skew report. Each view reads back (`make handoff` on the `release-4` build, 1,695 s at three threads,
[doc/handoff.rst](doc/handoff.rst)). Placing the block in the die is covered
by [doc/integration.rst](doc/integration.rst), whose figures come from the
same run.

The release carries these misses:
- the `make signoff` run took 19,527 s (5 h 25 min), over the five hours it must fit in
  (pending row `make_signoff_misses`);
- `tx_rst` is timed from the mean arrival of the partition's transmit tree,
  not from its pin, because `signoff` 1.6d rejects the pin reference in a
  run's lock check; flat timing times it from the pin and passes (pending
  row `tx_rst_budget`, a tool row);
- the top's mutants 96 and 99 survive, judged equivalent or not visible at
  the ports (pending row `top_mutants_unseen`);
- the hold-queue fill once seen in 2 of 160 workload seeds was not
  reproduced, and the peak is bounded in the plan with the two highest seeds
  kept as a test (pending row `holdq_fill_seeds`).

## Using the repository

You need the tools of this machine: the `signoff` command (the project's
sign-off, which judges what the project builds), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, KLayout, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, Python 3 and rumur (installed
by `make model` if missing).

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutant checks of both levels, the port budget check, the partition flow through placement, the early checks of both levels and the floorplan check |
| `make bench` | Builds the testbench and runs its twelve runs |
| `make link-test`, `make top-shell`, `make order`, `make scan-unit` | Unit tests of the partition, the top shell, the ordering core and the scan engine, and the proof of the tracker queue bound |
| `make model` | Runs the two Murphi models (outside CI, about three minutes) |
| `make ref` | Runs the reference model's tests and its rate figures |
| `make link-final`, `make views` | Takes the partition to GDS and writes its LEF, GDS and Liberty per corner |
| `make top-place`, `make top-cts`, `make top-route`, `make top-route-hold`, `make top-setup-eco`, `make top-close-eco`, `make top-final` | Takes the top from synthesis to GDS on the partition's views, with a routed hold repair, a setup ECO and a closing ECO (shift-mode hold and slow long nets) before fill |
| `make checks-sim`, `make sta-checks` | The project's own checks: four-state reset, release latency, scan shift, Gray-bus skew, clock trees, flat timing, SLVT share, routing layers, IR drop sum ([doc/checks.rst](doc/checks.rst)) |
| `make signoff` | Rebuilds both levels to GDS in `build/release`, signs them off with the release bars and runs the project's checks, with independent steps side by side (19,527 s (5 h 25 min) in `release-4`) |
| `make handoff` | Writes the hand-off views of both levels (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode, the Gray-bus report) and reads each back ([doc/handoff.rst](doc/handoff.rst)) |
| `make check-port-budgets`, `make check-floorplan-top` | Check the partition's port budget table against its SDC and configuration, and the top's floorplan (port-buffer strip, one buffer per lane and transmit port) on its placed database |
| `make port-distances` | Reports the top logic at the other end of every partition pin, with its distance, on the top's final database (the top-side column of the port budget table) |
| `make bench-hold-seeds` | Runs the two workload seeds with the highest hold-queue peak and fails if the queue fills |
| `make bench-parts`, `make link-tb-receive` | Run each part of the bench's combined run alone (with four random start states for the core reset part), and the partition's receive error cases alone |

`build/` holds every result and is never committed. Run `make` from the
repository root; `THREADS` sets the thread count of a flow run (default 4).

## Verification

The testbench `tb/` is written from the specification. It models four link
partners with out-of-order completion, lane skew up to 6 ns, alignment markers
16 to 41 word positions apart, idle words and lane clocks at +/-300 ppm, and
checks order at the consumer. On the RTL frozen for release 1.0 its eleven runs of that time pass (about
35 s together), `reset_min` passes at 48 extra seeds, and every run passes from
a random register start at seeds 1 to 3 ([runs/bench-r1.rst](runs/bench-r1.rst)).
At `pob_top` the whole run (`so-top-4`) passes the bench, gate-level runs
from random starts, 98.4% of lines and 97.2% of branches covered, and 30 of
30 mutants with 17 of 20 in control logic ([runs/so-top-4.rst](runs/so-top-4.rst)).
Mutant 103 (a lane writing into a full elastic buffer) is now caught by the
`errors` run, which drives one lane of a link 2,000 ppm off its others, and
the survivors 96 and 99 are judged equivalent or not visible at the ports
([runs/bench-m4.rst](runs/bench-m4.rst), [runs/bench-v1.rst](runs/bench-v1.rst)).
The same run injects parity faults at the fence and tracker SRAMs' read data
through plusargs of their simulation models and checks ERROR_STATUS bits 14
and 15 and what follows them. The release rate is stated as two releases in
three core cycles in a long run and checked at that rate, and the workload's
hold-queue peak is bounded, with its two highest seeds kept as a test
(`make bench-hold-seeds`, [runs/bench-v1.rst](runs/bench-v1.rst)). A twelfth
run combines the tests of the seven defects of release 1.0: a core reset
alone from an all-ones start, fence fields left by the sweep, a lap old and
four laps deep, HOLD_COUNT with a read waiting for credits, LINK_LATENCY and
LINK_STATE read back to back, and a read completion that does not fit the
partition's read buffer. Each fails on release 1.0 and passes on commit
2cd80b4 ([runs/bench-d1.rst](runs/bench-d1.rst)). The same run holds a read
of link 0's new lap behind the last entry that the lap change marked as
passed, which catches the top's mutant 3, and the twelve runs take 43 s
together ([runs/bench-m5.rst](runs/bench-m5.rst)). At `pob_link` the whole run passes the
bench, coverage, gate-level runs from random starts and 26 of 30 mutants
([runs/so-link-5.rst](runs/so-link-5.rst)). CI runs the port budget check
and its failing case, then the two benches and the layout steps side by
side. A dry run on f72057f, from a fresh clone with an empty home folder at two
threads and low priority beside a release run, passes 10 of 10 steps in
46 minutes. In it the top's draw leaves mutants 9, 90 and 100 and the
partition's leaves 1, 3, 23, 26 and 99.

## Open items

- The mended RTL has not passed `make signoff` (pending row
  `mended_rtl_signoff`). In `release-7` the partition is signed off and the
  project's checks pass, and the top fails electrical on one net's slew at
  FF and on the recorded figures of release 1.0
  ([runs/release-7.rst](runs/release-7.rst)). `release-8` laid out the RTL
  of 74490b0 with the steps of `make signoff`: the partition signed off and
  `checks-sim`, `checks-sta` and `checks-floorplan` passed, and the top's
  sign-off had passed 27 checks, electrical among them, when the machine was
  shut down ([runs/release-8.rst](runs/release-8.rst)).
- The top's setup ECO times the nets that it sizes or buffers without their
  wires, since the resizer drops their extracted parasitics and this
  session has no estimate of its own: restarted on `release-5`'s routed
  top it read +15.2 ps, and the extraction of its result -38.5 ps. Estimates
  from the stored global routes did not mend it, since those miss pins on
  about a thousand nets, and reading the extraction again after the repair
  showed -53.6 ps (`top-k4` to `top-k6`,
  [runs/release-5.rst](runs/release-5.rst)). Only the final extraction and
  sign-off judge the top's setup.
- Neither protocol model has the fence lap bits, or the release decision's
  count of stage 2 and its hold on a waiting write header; the ordering, scan and
  hold-queue unit tests and the bench cover them
  ([doc/protocol_models.rst](doc/protocol_models.rst)).
- `make signoff` took 19,527 s (5 h 25 min) in `release-4`, where it must fit in five
  hours (pending row `make_signoff_misses`, [runs/release-4.rst](runs/release-4.rst)),
  `release-5` stopped after 3 h 26 min without a top layout, and
  `release-6` was stopped after 5 h 14 min, before the top's sign-off had ended, and
  `release-7` took 5 h 59 min. `release-8` ran the steps apart and was
  not timed as a whole.
  Four runs have missed it: `release-2` (5 h 56 min, on a shared
  machine), `release-3` (5 h 30 min), `release-4` and `release-7`. The critical path is
  the partition's build, the top's build and the top's sign-off, whose tail
  runs on about one core. The top's three routed repairs, each with a
  detailed route of its own, and its global placement are where the build
  can be shortened; none of these has been tried in a whole run.
- `tx_rst`: the requirements budget it against the transmit clock pin, and
  the locked limits give the partition's `tx_rst` no entry, so the
  partition's own configuration must set `against = "pin"`. `signoff` 1.6d
  disagrees with itself on that entry: `signoff lock` and `signoff validate`
  accept it, and the lock check inside `signoff run` rejects it (tried again
  on 9fbcc41, efbd38c, f3f9aaf, 64167fd, babd6c7, 5592a85, 7d87def and 787201f), so the partition keeps the mean arrival (pending
  row `tx_rst_budget`, a tool row). The project's flat timing stands in:
  the top's SDC times each `linkN_tx_rst` from its transmit clock pin
  through the partition's own netlist, and it passes with the rest of flat
  timing. Timed from the pin in the partition's sign-off, `tx_rst` meets
  setup by 1064.4 ps and hold by 94.2 ps ([runs/so-link-7.rst](runs/so-link-7.rst)).
- The hand-off views read back within 2 ps on what they carry, but
  `write_timing_model` writes no on-chip variation and only the late delay
  of each output arc, so they are optimistic by up to 106 ps on the input
  checks with OCV ([doc/handoff.rst](doc/handoff.rst)); only flat timing
  covers that today.
- The hold queue filled in 2 of 160 workload seeds once (runs/bench-w2.rst);
  that fill was not reproduced, the peak is now bounded in the plan and the
  two highest seeds are kept as a test (pending row `holdq_fill_seeds`).
- The top's mutants 96 and 99 survive in release 1.0, judged equivalent or
  not visible at the ports, and the partition's mutants 0, 2, 23 and 26
  likewise ([runs/bench-m4.rst](runs/bench-m4.rst), [runs/bench-m3.rst](runs/bench-m3.rst)).
  On the mended RTL the top's draw leaves 3 and 9 over all modules and 90
  and 100 in control logic. A new step of the bench (`stale_fences` part 4)
  catches 3, which let a read leave before its write in link 0's new lap
  ([runs/bench-m5.rst](runs/bench-m5.rst)), and with it the draw
  (`so-top-14`, bench and mutants only, on commit 6a56318) gives 96.7% and
  90% in control logic. Mutants 9, 90 and 100 are judged not visible at the
  ports within the specification ([runs/bench-m5.rst](runs/bench-m5.rst),
  [runs/bench-m7.rst](runs/bench-m7.rst)); 90 hangs the register port below
  a 700 MHz core clock. The partition's control survivor 99 is judged not
  visible at the ports ([runs/bench-m6.rst](runs/bench-m6.rst)). On the
  mended release decision the draw of `so-top-17` leaves 9, 90 and 100 at
  96.7% and 90%, and 9 is judged again, by reading, not visible
  ([runs/release-8.rst](runs/release-8.rst)).
- The closing ECO's driver sizing can pick a cell slower than the driver's
  own when no candidate reaches the 288 ps target (it swapped three SLVT
  drivers to LVT in its first pass on `top-r13`, and the second pass swapped
  them back); the result stayed within the limit, but the rule is weaker than
  it reads. Until commit 23d391b it also ignored each cell's capacitance
  limit, which broke sign-off's limit on one pin of the `release-2` top;
  OpenSTA's own list of capacitance violators stayed empty there, so the
  sizing reads the limits from the Liberty files.
- The partition's merged timing view carries no `shift` arcs on its lane
  inputs, so the top's own timing and its sign-off do not see their shift
  hold; flat timing is the only check of it. The partition's shift budget
  on those inputs (40 ps ahead of the mean arrival) rests on two top
  layouts ([runs/release-3.rst](runs/release-3.rst)), and `release-4`'s
  top shares its placement and clock tree with `release-3`'s.
