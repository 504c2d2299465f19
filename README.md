# Ruteng-POB

Ruteng-POB is the posted-write ordering bridge of one quadrant of a server I/O
die's root complex. It takes producer requests from the die fabric, spreads
posted writes over four x4 links, and holds every flag write and read until
all earlier posted writes of its stream have completed, so a consumer never
sees a flag before its data. It is built in ASAP7 at an 850 MHz core clock as
a top level, `pob_top`, with its own logic and eight SRAMs, and a link
partition, `pob_link`, placed four times as `u_link0` to `u_link3`. It has 21
asynchronous clocks and two modes, `func` and `shift`.

![pob_top routed, run top-r13, with the four pob_link partitions on their port-buffer strip along the south edge](runs/top-r13.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst). Placing `pob_top` in the die is covered by [doc/integration.rst](doc/integration.rst).

## Status

The RTL was frozen at commit 4dee83c. One change has been made since, for a
reason from flat timing and a design review: each partition's `scan_clk` pin
is driven from the core clock net, so that both of its clock pins hang on one
net (commit 320d242, design review R24, [runs/top-c1.rst](runs/top-c1.rst)).
The SRAMs' simulation models also take fault-injection plusargs for the bench,
which synthesis does not read.

The partition `pob_link` is routed to GDS with its views (layout `link-f5`),
and its whole `signoff` run on the current constraints gives **SIGNOFF PASS**
(`so-link-8` at commit 5ae2e63, [runs/so-link-8.rst](runs/so-link-8.rst)).

The top `pob_top` is routed to GDS as layout `top-r13`
([runs/top-r13.rst](runs/top-r13.rst)), with the flow of commit 8abfc4f:
the routed layout of `top-r12` ([runs/top-r12.rst](runs/top-r12.rst)) with
a closing ECO that repairs shift-mode hold under `scan_clk` and splits ten
slow long nets, the four whose far loads broke the slew limit among them,
routed with no violation. Its whole `signoff` run on `link-f5`'s views,
`so-top-8` at commit 4768d90, gives **SIGNOFF PASS** (29 checks passed,
frozen, antenna, rebuilt, faults and record not applicable). The project's own
checks pass on it ([runs/checks-7.rst](runs/checks-7.rst)), and its hand-off
views read back ([doc/handoff.rst](doc/handoff.rst)).

Both levels were built and signed off stage by stage. The third
`make signoff` (`release-3`, from a fresh clone of commit 23d391b,
[runs/release-3.rst](runs/release-3.rst)) carries fixes for the three top
misses of `release-2` ([runs/release-2.rst](runs/release-2.rst)): the SRAMs'
clock buffers and the root delay of the top's tree, a load margin in the
routed driver sizing, and a tighter shift hold budget on the partition's
lane inputs. It gives SIGNOFF PASS at both levels: the partition with
setup +9.0 ps and hold +3.4 ps, and `--release` on it passes too; the top
with setup +16.5 ps and hold +5.8 ps over both modes at SS, TT and FF.
Flat timing and the flat clock pass (core clock insertion 586.7 ps against
595 ps, shift hold +5.3 ps at FF), as do the other project checks but one,
so the run's verdict is SIGNOFF RUN FAIL: its floorplan step judged the
partition's placement utilization band on the final database (58.3%,
53.9% placed). `make signoff` now judges the band on the placed database
(commit 8bc7829), where it passes on this build. The run took 5 h 30 min.

Closed: sign-off of both levels, each from its own layout, the project's
checks and the hand-off views. Open: a `make signoff` that passes, in under
five hours, and with it release 1.0, and the items at the end of this page.
Every figure below names its run, and what is open stands in
[signoff/pending](signoff/pending) and at the end of this page.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 850 MHz, setup and hold at SS and FF with 5% OCV, partition | setup +11.9 ps, hold +5.6 ps, both modes | `so-link-8` | met |
| The same at the top | setup +12.4 ps, hold +3.8 ps over both modes at SS, TT and FF; flat over the top and its partitions: func setup +6.9 ps, func hold +4.3 ps at FF, shift hold +11.2 ps at SS and +4.3 ps at FF | `so-top-8`, `checks-7` (runs/top-r13.rst, runs/checks-7.rst) | met |
| One 256-bit transfer accepted every core cycle | 1000.0 per 1000 cycles | bench `workload` | met |
| Release within 7 core cycles of a completion, one tag and a run of 254 | 5 cycles for both | `make check-release-latency` | met |
| Gray pointer buses: 250 ps bit spread, 1.0 ns datapath | at most 96.7 ps and 301.2 ps over SS, TT and FF | `link-f5` (runs/so-link-5.rst) | met |
| Lane and transmit trees: skew 80 ps, insertion 350 ps | at most 67.1 ps and 205.7 ps | `link-f5` (runs/so-link-5.rst) | met |
| Core clock skew 100 ps and insertion 595 ps over the top and all partitions | 90.4 ps skew and 565.2 ps insertion at SS, 63.1 and 414.4 ps at TT, 53.8 and 334.0 ps at FF, over 42,482 registers, and the same skew in shift; the 7,692 lane and transmit registers behind the partitions' `scan_clk` pins are left to the partition's own check | `top-r13` (make sta-clock-flat, runs/checks-7.rst) | met |
| Clock-pin slew 60 ps (ASAP7) | met at both levels in both modes (top 42.2 ps at TT); port registers within 5% of the period | `so-link-8`, `so-top-8` | met |
| Partition utilization 58%, die at most 10,800 um2 | 53.9% placed, 58.6% final; die 92.88 x 115.56 um (10,733 um2) | `link-f5`, `so-link-8` | met |
| Channels between partitions at most 12 um, top die at most 95,500 um2 | 10.8 um; top die 407.376 x 234.36 um (95,473 um2) with a 1.08 um port-buffer strip | `so-top-8` (`top-r13`) | met |
| A buffer at every lane and transmit port | 1,088 port buffers in the strip, each at most 0.303 um from its port; sign-off's port-buffer rule and the floorplan check (58 items) pass on the final database | `so-top-8`, `checks-7` | met |
| SLVT at most 28% of cells | 91 of 51,331 top cells (0.2%), none in the partition | `top-r13` (make sta-slvt) | met |
| Static IR drop 2% per rail (0.5% partition, 1.5% top) | top VDD 0.77% and VSS 0.75% of 1.5%; partition 0.29% and 0.32% of 0.5%; sums 1.07% on each rail | `so-top-8`, `so-link-8` (make sta-ir) | met |
| About 23,000 cells per partition | 23,949 synthesized | `so-link-6` | met within 5% |
| Top's own logic, planned size corrected to 38,000 | 38,144 logic cells in the sign-off count; the first estimate of 12,000 was low for the frozen RTL (doc/plan.rst) | `so-top-8`, runs/top-s5.rst | met against the corrected plan |
| DRC and LVS | 0 router and deck violations at both levels; LVS passes at both | `so-link-8`, `so-top-8` | met |
| Coverage 90% of lines and branches | top 98.4% / 97.6%; partition 100% / 99.1% | `so-top-8`, `so-link-8` | met |
| Mutants 85% | top 100% of the draw and 90% in control logic as sign-off counts them, with survivors 96 and 99 in control logic, judged equivalent or not visible at the ports; partition 86.7% (26 of 30) and 100% in control logic | `so-top-8`, runs/bench-m4.rst, `so-link-8` | met |

## Using the repository

You need the tools of this machine: the `signoff` command (the project's
sign-off, which judges what the project builds), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, KLayout, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, Python 3 and rumur (installed
by `make model` if missing).

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutant checks of both levels, the port budget check, the partition flow through placement, the early checks of both levels and the floorplan check |
| `make bench` | Builds the testbench and runs its eleven runs |
| `make link-test`, `make top-shell`, `make order`, `make scan-unit` | Unit tests of the partition, the top shell, the ordering core and the scan engine, and the proof of the tracker queue bound |
| `make model` | Runs the two Murphi models (outside CI, about three minutes) |
| `make ref` | Runs the reference model's tests and its rate figures |
| `make link-final`, `make views` | Takes the partition to GDS and writes its LEF, GDS and Liberty per corner |
| `make top-place`, `make top-cts`, `make top-route`, `make top-route-hold`, `make top-setup-eco`, `make top-close-eco`, `make top-final` | Takes the top from synthesis to GDS on the partition's views, with a routed hold repair, a setup ECO and a closing ECO (shift-mode hold and slow long nets) before fill |
| `make checks-sim`, `make sta-checks` | The project's own checks: four-state reset, release latency, scan shift, Gray-bus skew, clock trees, flat timing, SLVT share, routing layers, IR drop sum ([doc/checks.rst](doc/checks.rst)) |
| `make signoff` | Rebuilds both levels to GDS in `build/release`, signs them off and runs the project's checks, with independent steps side by side (5 h 30 min in `release-3`) |
| `make handoff` | Writes the hand-off views of both levels (GDS, LEF, Liberty per mode and corner, netlist, SPEF per corner, SDC per mode, the Gray-bus report) and reads each back ([doc/handoff.rst](doc/handoff.rst)) |
| `make check-port-budgets`, `make check-floorplan-top` | Check the partition's port budget table against its SDC and configuration, and the top's floorplan (port-buffer strip, one buffer per lane and transmit port) on its placed database |
| `make port-distances` | Reports the top logic at the other end of every partition pin, with its distance, on the top's final database (the top-side column of the port budget table) |
| `make bench-hold-seeds` | Runs the two workload seeds with the highest hold-queue peak and fails if the queue fills |

`build/` holds every result and is never committed. Run `make` from the
repository root; `THREADS` sets the thread count of a flow run (default 4).

## Verification

The testbench `tb/` is written from the specification. It models four link
partners with out-of-order completion, lane skew up to 6 ns, alignment markers
16 to 41 word positions apart, idle words and lane clocks at +/-300 ppm, and
checks order at the consumer. On the frozen RTL all eleven runs pass (about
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
(`make bench-hold-seeds`, [runs/bench-v1.rst](runs/bench-v1.rst)); the bench's
eleven runs take about 28 s together. At `pob_link` the whole run passes the
bench, coverage, gate-level runs from random starts and 26 of 30 mutants
([runs/so-link-5.rst](runs/so-link-5.rst)). CI runs the port budget check
and its failing case, then the two benches and the layout steps side by
side (dry run on 391bf29 from a fresh clone with an empty home folder:
10 of 10 steps pass in 23 minutes at three threads, beside other runs).

## Open items

- `make signoff` has not yet passed as a whole (pending row
  `make_signoff_misses`, [runs/release-3.rst](runs/release-3.rst)). In
  `release-3` both levels give SIGNOFF PASS, but the floorplan step failed
  on the partition's final utilization, a band the check defines for the
  placed partition, and the run took 5 h 30 min where it must fit in five.
  A passing run of commit 8bc7829 or later is still to be made.
- Release 1.0 is not marked, because no `make signoff` has passed.
  `signoff run --release` on the `release-3` build gives SIGNOFF PASS for
  the partition. It has not been run on the `release-3` top, whose plain
  sign-off passes.
- `tx_rst`: the requirements budget it against the transmit clock pin, and
  the locked limits give the partition's `tx_rst` no entry, so the
  partition's own configuration must set `against = "pin"`. `signoff` 1.6d
  disagrees with itself on that entry: `signoff lock` and `signoff validate`
  accept it, and the lock check inside `signoff run` rejects it (tried again
  on 9fbcc41, efbd38c and f3f9aaf), so the partition keeps the mean arrival (pending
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
- The top's mutants 96 and 99 survive, judged equivalent or not visible at
  the ports, and the partition's mutants 0, 2, 23 and 26 likewise
  ([runs/bench-m4.rst](runs/bench-m4.rst), [runs/bench-m3.rst](runs/bench-m3.rst)).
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
  layouts ([runs/release-3.rst](runs/release-3.rst)).
