# Ruteng-POB

Ruteng-POB is the posted-write ordering bridge of one quadrant of a server I/O
die's root complex. It takes producer requests from the die fabric, spreads
posted writes over four x4 links, and holds every flag write and read until
all earlier posted writes of its stream have completed, so a consumer never
sees a flag before its data. It is built in ASAP7 at an 850 MHz core clock as
a top level, `pob_top`, with its own logic and eight SRAMs, and a link
partition, `pob_link`, placed four times as `u_link0` to `u_link3`. It has 21
asynchronous clocks and two modes, `func` and `shift`.

![pob_top placed, with the four partitions on the south edge](runs/top-p4.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL of both levels, the testbench, the protocol models, the reference
model, the constraints and the flow through placement are in place. Both
levels are synthesized and placed at full size. The design is **not signed
off**: no level has been routed, and `signoff` has been run only in part (lock,
design, bench and the early checks). Figures below each name their run: the bench figures come from commit a2452ba, the
placement figures from runs `link-p6` and `top-p4` (RTL of a242bf2, flow
scripts of 9a9960d). What is open is listed in
[signoff/pending](signoff/pending) and at the end of this page.

| Target (requirements) | Measured | Run | State |
|---|---|---|---|
| Core clock 850 MHz, setup at SS with 5% OCV and 35 ps uncertainty, placed, partition | +54.8 ps WNS, 0 TNS | `link-p6` | met at placement |
| Core clock 850 MHz, placed, top (partitions from their placed views) | +62.5 ps WNS, 0 TNS; hold -4.5 ps at FF on the transmit outputs | `top-p4` | setup met at placement; hold open until the partition has a clock tree |
| One 256-bit transfer accepted every core cycle | 999.5 per 1000 cycles | bench `workload` | open |
| Release within 7 core cycles of a completion, one tag and a run of 254 | 7 cycles | `make order` (unit test) | met in the unit test; latency script not written yet |
| Gray pointer buses: 1.0 ns datapath, 250 ps bit spread | 1.0 ns bound in the SDC; worst placed path +355 ps of slack | `link-p4` | spread not measured (needs the routed layout) |
| Core clock skew 100 ps, insertion 595 ps; lane and transmit 80 ps and 350 ps | not built | | open (clock trees not built) |
| Partition utilization 58% | 53.0% placed, outline 92.88 x 115.56 um | `link-p6` | drawn at 58% of the synthesized area after 10% growth |
| Channels between partitions at most 12 um | 12 um, die 409.70 x 230.04 um | `top-p4` | met |
| SLVT at most 28% of cells | 0% (LVT only) | `link-p6`, `top-p4` | met |
| Static IR drop 2% per rail (0.5% partition, 1.5% top) | not measured | | open |
| About 23,000 cells per partition | 23,974 at `EB_DEPTH` 10 | `link-s2` | met within 5% |
| About 12,000 cells in the top's own logic (limit 24,000) | 67,480 synthesized | `top-s2` | open, far over |
| Partition timing views and top-to-partition port budgets | written per corner from the placed partition | `make views` | in place |

## Using the repository

You need the tools of this machine: the `signoff` command (the project's
sign-off, which judges what the project builds), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, Python 3 and rumur (installed by
`make model` if missing).

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design and bench checks of both levels, the partition flow through placement, the early checks of both levels and the floorplan check, about 17 minutes on four threads |
| `make bench` | Builds the testbench and runs its eleven runs |
| `make link-test`, `make top-shell`, `make order`, `make scan-unit` | Unit tests of the partition, the top shell, the ordering core and the scan engine |
| `make model` | Runs the two Murphi models (outside CI, about three minutes) |
| `make ref` | Runs the reference model's tests and its rate figures |
| `make link-place`, `make views`, `make top-place` | Synthesizes and places the partition, writes its views, synthesizes and places the top |

`build/` holds every result and is never committed. Run `make` from the
repository root; `THREADS` sets the thread count of a flow run (default 4).

## Verification

The testbench `tb/` is written from the specification. It models four link
partners with out-of-order completion, lane skew up to 6 ns, alignment markers,
idle words and lane clocks at +/-300 ppm, and checks order at the consumer.
On commit a2452ba, ten of its eleven runs pass. The `workload` run measures
999.5 accepted transfers per 1000 cycles against the goal of 1000 and fails.
`signoff run signoff/pob_top.toml --only lock,design,bench` reports the
eleven runs at 29.5 s together, with the workload run as its one open item.
Mutants are not yet in CI, because the bench does not pass in full.

## Open items

- `workload` falls short of one transfer per cycle by 0.05%. Every stall is a
  7- or 8-beat write header that finds no link with transmit rows for the
  whole write, at about 92% link load ([runs/bench-w1.rst](runs/bench-w1.rst)).
  The fix is not made yet.
- The top's own logic synthesizes to 67,480 cells, 2.8 times the 24,000 of
  the specification's limit and 5.6 times the 12,000 of the requirements'
  estimate. About 11,000 of them are flip-flops and 10,800 are the inverters
  that the ASAP7 flip-flop's inverted output needs.
- Scan chains, clock trees, routing, GDS, the whole sign-off runs and the
  project's own scripts for skew, Gray-bus spread, latency, IR drop and flat
  timing are not done.
- The locked limits time `tx_rst` against the mean clock arrival, while the
  specification gives it a budget against the transmit clock pin (see
  signoff/pending).
