# Ruteng-POB

Ruteng-POB is the posted-write ordering bridge of one quadrant of a server I/O
die's root complex. It takes producer requests from the die fabric, spreads
posted writes over four x4 links, and holds every flag write and read until
all earlier posted writes of its stream have completed, so a consumer never
sees a flag before its data. It is built in ASAP7 at an 850 MHz core clock as
a top level, `pob_top`, with its own logic and eight SRAMs, and a link
partition, `pob_link`, placed four times as `u_link0` to `u_link3`. It has 21
asynchronous clocks and two modes, `func` and `shift`.

![pob_top placed, with the four partitions on the south edge](runs/top-p5.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL of both levels, the testbench, the protocol models, the reference
model, the constraints and the flow are in place. The partition `pob_link`
is routed to GDS with its views, and has had one whole `signoff` run; that
layout predates the fix of commit 07b7c2e, which makes an unknown control
word on a lane lose alignment as the interface document says. The top
has been taken through its clock tree and global route, on the RTL before its
area work. The design is **not signed off**: the partition's whole run
failed, the top has no routed database and no whole run, and the top's cell
count is over the size check's ceiling. The RTL is not frozen. Every figure
below names its run or commit, and what is open stands in
[signoff/pending](signoff/pending) and at the end of this page.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 850 MHz, setup at SS with 5% OCV and 35 ps uncertainty, partition | +5.7 ps WNS routed; hold -0.3 ps at SS and -1.5 ps at FF on `iss_data` | `so-link-1` (sign-off of `link-f1`) | setup met; hold open |
| The same at the top | +45.0 ps placed (ideal clocks); +4.0 ps after the tree and -615 ps at global route on the older RTL | `top-p5`, `top-r1` | open |
| One 256-bit transfer accepted every core cycle | 1000.0 per 1000 cycles | bench `workload`, commit 11988a3 | met |
| Release within 7 core cycles of a completion, one tag and a run of 254 | 5 cycles for both | `checks-1` (`make check-release-latency`, commit 11988a3) | met |
| Gray pointer buses: 250 ps bit spread, 1.0 ns datapath | at most 99.4 ps and 274.2 ps over SS, TT and FF | `checks-1` (`make sta-gray` on `link-f1`) | met |
| Lane and transmit trees: skew 80 ps, insertion 350 ps | at most 75.5 ps and 204 ps at SS | `so-link-1`, `checks-1` | met |
| Core clock skew 100 ps and insertion 595 ps over the top and all partitions | top registers alone 155 ps skew, 420 to 575 ps at SS; partition tree 244 ps mean inside | `top-r1`, `link-f1` | open (flat check needs the routed top) |
| Partition utilization 58% | 56.7%, die 92.88 x 115.56 um (10,733 um2) | `link-f1` | met |
| Channels between partitions at most 12 um | 12 um, top die 409.70 x 230.04 um | `top-p5` | met |
| SLVT at most 28% of cells | 0% (LVT only) | `checks-1` | met |
| Static IR drop 2% per rail (0.5% partition, 1.5% top) | not measured: the power check had no workload activity in `so-link-1` | | open |
| About 23,000 cells per partition | 23,974 synthesized at `EB_DEPTH` 10 | `link-s2` | met within 5% |
| Top's own logic, limit 24,000 (36,000 at synthesis) | 37,834 logic cells synthesized (was 62,300) | `top-s4` | open |
| DRC and LVS of the partition | 0 router and deck violations, LVS passes | `so-link-1` | met |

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
partners with out-of-order completion, lane skew up to 6 ns, alignment markers,
idle words and lane clocks at +/-300 ppm, and checks order at the consumer.
On commit 67c5b49 all eleven runs pass, about 34 s of runs together. At `pob_top`,
`signoff run ... --only lock,design,bench,coverage,mutants` passes with
97.2% of lines and 95.8% of branches covered and 30 of 30 mutants caught
(18 of 20 in control logic), on the RTL and bench of commit 11988a3. At `pob_link` the
partition's own draw catches 26 of 30 mutants against the bar of 26
([runs/bench-m3.rst](runs/bench-m3.rst)).

## Open items

- The top's own logic is 37,834 logic cells against the size check's 36,000
  ([runs/top-s4.rst](runs/top-s4.rst)). The scan engines (about 13,800) and
  the poison marks' two 512-way reads are the largest remaining parts.
- The top is not routed. At global route on the older RTL its setup read
  -615 ps, from long centre-column nets on weak drivers and a clock tree that
  routes 150 ps slower on some registers than on others
  ([runs/top-r1.rst](runs/top-r1.rst)). Its own registers already skew by
  155 ps, against 100 ps over the whole hierarchy.
- The partition's whole sign-off run failed on hold (iss_data and the scan
  inputs), clock-pin slew, port buffers, the `tx_rst` budget and gate-level
  simulation, and could not judge power and IR drop while the workload run
  failed ([runs/so-link-1.rst](runs/so-link-1.rst)). A rerun of the flow
  with fixes for most of these has not been signed off.
- A link that goes down in the middle of a read response leaves an abort
  that never ends, seen at other seeds of `reset_min`
  ([runs/bench-w2.rst](runs/bench-w2.rst)).
- The response port now carries one beat every two cycles, as the
  specification states since the area work.
- Parity error bits 14 and 15 are not exercised by the bench.
- The specification gives no smallest marker spacing, and deskew aligns the
  lanes one marker apart when markers come fewer than 11 word positions apart
  and search starts out of step with a lane
  ([runs/bench-m3.rst](runs/bench-m3.rst)).
- The locked limits time `tx_rst` against the mean clock arrival, while the
  specification gives it a budget against the transmit clock pin (see
  signoff/pending).
