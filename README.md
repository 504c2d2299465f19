# Ruteng-POB

Ruteng-POB is the posted-write ordering bridge of one quadrant of a server I/O
die's root complex. It takes producer requests from the die fabric, spreads
posted writes over four x4 links, and holds every flag write and read until
all earlier posted writes of its stream have completed, so a consumer never
sees a flag before its data. It is built in ASAP7 at an 850 MHz core clock as
a top level, `pob_top`, with its own logic and eight SRAMs, and a link
partition, `pob_link`, placed four times as `u_link0` to `u_link3`. It has 21
asynchronous clocks and two modes, `func` and `shift`.

![pob_link routed, run link-f5](runs/link-f5.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL is frozen at commit 4dee83c: from there on an RTL change needs a reason
from a report, a review or a failing test. The layouts below were built from
commit 8a073fe, which differs from it only in a check that synthesis ignores.
The partition `pob_link` is routed
to GDS on that RTL with its views, and its whole `signoff` run gives
**SIGNOFF PASS** (`so-link-6`, on the layout of `link-f5`). The top `pob_top` routes with no violation on the frozen RTL
(`top-r5`), once its partitions and SRAMs stand on the track grid, but its
timing and clock spread are far from the specification, and it has no final
database, GDS or whole sign-off run yet. The design is **not signed off**. Every figure below names
its run, and what is open stands in [signoff/pending](signoff/pending) and at
the end of this page.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 850 MHz, setup and hold at SS and FF with 5% OCV, partition | setup +11.9 ps, hold +5.6 ps, both modes | `so-link-6` | met |
| The same at the top | +5.0 ps placed; -415.5 ps setup and -402.8 ps hold routed | `top-r5` | open |
| One 256-bit transfer accepted every core cycle | 1000.0 per 1000 cycles | bench `workload` | met |
| Release within 7 core cycles of a completion, one tag and a run of 254 | 5 cycles for both | `make check-release-latency` | met |
| Gray pointer buses: 250 ps bit spread, 1.0 ns datapath | at most 96.7 ps and 301.2 ps over SS, TT and FF | `link-f5` (runs/so-link-5.rst) | met |
| Lane and transmit trees: skew 80 ps, insertion 350 ps | at most 67.1 ps and 205.7 ps | `link-f5` (runs/so-link-5.rst) | met |
| Core clock skew 100 ps and insertion 595 ps over the top and all partitions | top registers 475 to 606 ps after the tree, 575 to 747 ps at global route | `top-r5` | open |
| Clock-pin slew 60 ps (ASAP7) | passes in both modes | `so-link-6` | met in the partition |
| Partition utilization 58% | 53.9% placed, 58.6% final; die 92.88 x 115.56 um (10,733 um2) | `link-f5` | met |
| Channels between partitions at most 12 um | 10.8 um; top die 407.38 x 228.96 um (placed) | `top-r4` | met |
| SLVT at most 28% of cells | 0% (LVT only) at both levels | `checks-2` | met |
| Static IR drop 2% per rail (0.5% partition, 1.5% top) | partition passes 0.5%; top not run | `so-link-6` | partition met, top open |
| About 23,000 cells per partition | 23,949 synthesized | `so-link-6` | met within 5% |
| Top's own logic, limit 24,000 (36,000 at synthesis) | 37,834 logic cells synthesized (was 62,300) | `top-s4` | open |
| DRC and LVS | partition 0 router and deck violations, LVS passes | `so-link-6` | partition met |
| Coverage 90% of lines and branches | top 97.2% / 95.8%; partition passes | CI, `so-link-6` | met |
| Mutants 85% | top 30 of 30; partition 26 of 30 | `top-s4`, `so-link-6` | met |

## Using the repository

You need the tools of this machine: the `signoff` command (the project's
sign-off, which judges what the project builds), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, KLayout, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, Python 3 and rumur (installed
by `make model` if missing).

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutant checks of both levels, the partition flow through placement, the early checks of both levels and the floorplan check |
| `make bench` | Builds the testbench and runs its eleven runs |
| `make link-test`, `make top-shell`, `make order`, `make scan-unit` | Unit tests of the partition, the top shell, the ordering core and the scan engine, and the proof of the tracker queue bound |
| `make model` | Runs the two Murphi models (outside CI, about three minutes) |
| `make ref` | Runs the reference model's tests and its rate figures |
| `make link-final`, `make views` | Takes the partition to GDS and writes its LEF, GDS and Liberty per corner |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | Takes the top from synthesis to GDS on the partition's views |
| `make checks-sim`, `make sta-checks` | The project's own checks: four-state reset, release latency, scan shift, Gray-bus skew, clock trees, flat timing, SLVT share, routing layers, IR drop sum ([doc/checks.rst](doc/checks.rst)) |
| `make signoff` | Rebuilds both levels to GDS in `build/release` and runs `signoff` and the project's checks on them (hours; not yet run end to end) |

`build/` holds every result and is never committed. Run `make` from the
repository root; `THREADS` sets the thread count of a flow run (default 4).

## Verification

The testbench `tb/` is written from the specification. It models four link
partners with out-of-order completion, lane skew up to 6 ns, alignment markers
16 to 41 word positions apart, idle words and lane clocks at +/-300 ppm, and
checks order at the consumer. On the frozen RTL all eleven runs pass (about
35 s together), `reset_min` passes at 48 extra seeds, and every run passes from
a random register start at seeds 1 to 3 ([runs/bench-r1.rst](runs/bench-r1.rst)).
At `pob_top`, `signoff run ... --only lock,design,bench,coverage,mutants`
passes with 97.2% of lines and 95.8% of branches covered and 30 of 30 mutants
caught ([runs/top-s4.rst](runs/top-s4.rst)). At `pob_link` the whole run
passes the bench, coverage, gate-level runs from random starts and 26 of 30
mutants ([runs/so-link-5.rst](runs/so-link-5.rst)). CI runs the two benches
and the layout steps side by side, in about 21 minutes at four threads.

## Open items

- The top routes with no violation ([runs/top-r5.rst](runs/top-r5.rst)), but
  reads -415.5 ps of setup and -402.8 ps of hold after routing, and its clock
  spreads from 575 to 747 ps at SS on the routed estimate, against 100 ps of
  skew and 595 ps of insertion over the whole hierarchy. Its routed repair
  stopped at DRT-1231 in the router, so it has no final database, GDS or whole
  sign-off run yet, so flat timing, the flat clock
  check, the IR-drop sum and the top's scan shift simulation have not run.
- The top's own logic is 37,834 logic cells against the size check's 36,000
  ([runs/top-s4.rst](runs/top-s4.rst)), after two of the three attempts. The
  scan engines (about 13,300) and the poison marks' two 512-way reads are the
  largest remaining parts.
- `make signoff` has not been run end to end; each level's flow and sign-off
  have been run stage by stage.
- Parity error bits 14 and 15 are not exercised by the bench.
- The partition's mutants 0, 2, 23 and 26 survive, judged not visible at the
  ports under the specification ([runs/bench-m3.rst](runs/bench-m3.rst),
  [runs/bench-r1.rst](runs/bench-r1.rst)).
- The locked limits time `tx_rst` against the mean clock arrival, while the
  specification gives it a budget against the transmit clock pin (see
  signoff/pending).
