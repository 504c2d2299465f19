# Reference model tests

import collections
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pob_ref as ref
from pob_ref import Bridge, check_trace, KIND_WRITE, KIND_FLAG, KIND_READ


class FarEnd:
    def __init__(self, bridge, rng=None, delay=(5, 20), read_delay=(20, 60)):
        self.bridge = bridge
        self.rng = rng or random.Random(1)
        self.delay = delay
        self.read_delay = read_delay
        self.withheld = set()
        self.arrived = {}
        self.beats = collections.Counter()
        self.pending = collections.defaultdict(list)
        self.lost = set()
        self.seen = 0

    def tick(self):
        for action in self.pending.pop(self.bridge.cycle, []):
            if action[1] in self.lost:
                continue
            if action[0] == "write":
                self.bridge.deliver_completion(action[1], action[2])
            else:
                self.bridge.deliver_read_completion(action[1], action[2])

    def observe(self):
        trace = self.bridge.trace
        while self.seen < len(trace):
            event = trace[self.seen]
            self.seen += 1
            if event["type"] != "arrive" or not event["delivered"] or event["link"] in self.lost:
                continue
            ident = event["ident"]
            if event["part"] == "data":
                self.beats[ident] += 1
                if self.beats[ident] == self.bridge_request(ident)["beats"]:
                    self._schedule(ident)
                continue
            self.arrived[ident] = (event["link"], event["tag"], event["kind"])
            if event["kind"] != KIND_WRITE:
                self._schedule(ident)

    def bridge_request(self, ident):
        for event in self.bridge.trace:
            if event["type"] == "accept" and event["ident"] == ident:
                return event
        raise KeyError(ident)

    def _schedule(self, ident, at=None):
        link, tag, kind = self.arrived[ident]
        if ident in self.withheld and at is None:
            return
        if at is None:
            span = self.read_delay if kind == KIND_READ else self.delay
            at = self.bridge.cycle + self.rng.randint(*span)
        if kind == KIND_READ:
            rtag = self.bridge_request(ident)["rtag"]
            self.pending[at].append(("read", link, rtag))
        else:
            self.pending[at].append(("write", link, tag))

    def complete_now(self, ident):
        self.withheld.discard(ident)
        self._schedule(ident, at=self.bridge.cycle)

    def lose(self, link):
        self.lost.add(link)

    def reset(self, link):
        self.lost.discard(link)


def run(bridge, far, cycles):
    for _ in range(cycles):
        far.tick()
        bridge.step()
        far.observe()


def arrival_cycle(bridge, ident):
    for event in bridge.trace:
        if event["type"] == "arrive" and event["ident"] == ident and event["part"] == "header":
            return event["cycle"]
    return None


def rules(violations):
    return {rule for rule, _ in violations}


# directed scenarios, one per ordering check

def scenario_fence_all_links(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    bridge.enable(1)
    bridge.submit(KIND_WRITE, 0, beats=8)
    held = bridge.submit(KIND_WRITE, 0, beats=8)
    bridge.submit(KIND_FLAG, 0)
    far.withheld.add(held)
    run(bridge, far, 80)
    far.complete_now(held)
    run(bridge, far, 80)
    return bridge


def scenario_abort_poison(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    bridge.enable(1)
    lost = bridge.submit(KIND_WRITE, 0, beats=2)
    bridge.submit(KIND_FLAG, 0)
    far.withheld.add(lost)
    run(bridge, far, 40)
    bridge.set_up(0, False)
    far.lose(0)
    assert bridge.abort(0)
    run(bridge, far, 60)
    return bridge


def scenario_flag_entry(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    bridge.enable(1)
    first = bridge.submit(KIND_FLAG, 5)
    bridge.submit(KIND_FLAG, 5)
    far.withheld.add(first)
    run(bridge, far, 50)
    far.complete_now(first)
    run(bridge, far, 50)
    return bridge


def scenario_hold_order(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    write = bridge.submit(KIND_WRITE, 0)
    bridge.submit(KIND_FLAG, 0)
    bridge.submit(KIND_FLAG, 1)
    far.withheld.add(write)
    run(bridge, far, 50)
    far.complete_now(write)
    run(bridge, far, 50)
    return bridge


def scenario_abort_reads(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    read = bridge.submit(KIND_READ, 0, beats=4, rtag=7)
    far.withheld.add(read)
    run(bridge, far, 40)
    bridge.disable(0)
    assert bridge.abort(0)
    run(bridge, far, 40)
    return bridge


def scenario_flag_entry_free(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    oldest = bridge.submit(KIND_WRITE, 1)
    for _ in range(20):
        bridge.submit(KIND_WRITE, 2)
    far.withheld.add(oldest)
    run(bridge, far, 200)

    # submit the flags once the transmit FIFO has drained
    first = bridge.submit(KIND_FLAG, 5)
    bridge.submit(KIND_FLAG, 5)
    far.withheld.add(first)
    run(bridge, far, 50)
    far.complete_now(first)
    run(bridge, far, 150)
    far.complete_now(oldest)
    run(bridge, far, 60)
    return bridge


def scenario_other_stream(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    bridge.enable(1)
    first = bridge.submit(KIND_FLAG, 1)
    bridge.submit(KIND_FLAG, 2)
    far.withheld.add(first)
    run(bridge, far, 100)
    far.complete_now(first)
    run(bridge, far, 40)
    return bridge


def scenario_long_run(variant):
    bridge = Bridge(variant=variant)
    far = FarEnd(bridge)
    bridge.enable(0)
    oldest = bridge.submit(KIND_WRITE, 1)
    for _ in range(100):
        bridge.submit(KIND_WRITE, 2)
    bridge.submit(KIND_FLAG, 2)
    far.withheld.add(oldest)
    run(bridge, far, 700)
    far.complete_now(oldest)
    run(bridge, far, 60)
    return bridge


CASES = [
    ("fence on every link", scenario_fence_all_links, "fence_skips_link1", "order_after_writes", False),
    ("abort poisons lost data", scenario_abort_poison, "no_poison", "order_after_writes", False),
    ("flag entry from release", scenario_flag_entry, "flag_entry_at_publish", "flag_completes_first", False),
    ("held requests in order", scenario_hold_order, "release_out_of_order", "arrival_order", False),
    ("abort answers reads", scenario_abort_reads, "abort_drops_reads", "exactly_once", False),
    ("flag entry freed by completion", scenario_flag_entry_free, "flag_free_on_retire", "release_latency", True),
    ("flag entry holds own stream", scenario_other_stream, "flag_blocks_all_streams", "release_latency", True),
    ("release after a run of 100", scenario_long_run, "passed_by_retire_only", "release_latency", True),
]


@pytest.mark.parametrize("name,scenario,variant,rule,latency", CASES, ids=[case[0] for case in CASES])
def test_check_passes_on_model(name, scenario, variant, rule, latency):
    bridge = scenario(None)
    violations = check_trace(bridge.trace, latency_bound=ref.RELEASE_BOUND if latency else None)
    print("%s: %d events, %d violations" % (name, len(bridge.trace), len(violations)))
    assert violations == []


@pytest.mark.parametrize("name,scenario,variant,rule,latency", CASES, ids=[case[2] for case in CASES])
def test_check_fails_on_variant(name, scenario, variant, rule, latency):
    bridge = scenario(variant)
    violations = check_trace(bridge.trace, latency_bound=ref.RELEASE_BOUND if latency else None)
    print("%s with %s: %s" % (name, variant, violations[:2]))
    assert rule in rules(violations)


def test_every_variant_covered():
    assert sorted(case[2] for case in CASES) == sorted(ref.VARIANTS)
    assert {case[3] for case in CASES} == {"order_after_writes", "flag_completes_first", "arrival_order",
                                          "exactly_once", "release_latency"}


# directed behaviour

def test_release_bound_after_run():
    bridge = scenario_long_run(None)
    flag = next(event["ident"] for event in bridge.trace if event["type"] == "accept" and event["kind"] == KIND_FLAG)
    completion = max(event["cycle"] for event in bridge.trace if event["type"] == "complete" and event["tag"] == 0)
    print("flag left %d cycles after tag 0 completed" % (arrival_cycle(bridge, flag) - completion))
    assert arrival_cycle(bridge, flag) - completion == ref.RELEASE_BOUND


def test_poisoned_flag_dropped_and_cleared():
    bridge = scenario_abort_poison(None)
    assert bridge.read_register(0x0014) == 1
    assert bridge.read_register(0x0010) & (1 << ref.ERROR_POISON_DROP)
    assert bridge.read_register(0x0010) & (1 << ref.ERROR_LINK_ABORTED)
    assert (bridge.read_register(0x000C) & 0x3) == ref.DISABLED
    far = FarEnd(bridge)
    far.seen = len(bridge.trace)
    read = bridge.submit(KIND_READ, 0, rtag=3)
    run(bridge, far, 30)
    statuses = [event["status"] for event in bridge.trace if event["type"] == "response" and event["rtag"] == 3]
    assert statuses == [ref.STATUS_POISONED]
    bridge.clear_poison()
    flag = bridge.submit(KIND_FLAG, 0)
    run(bridge, far, 30)
    assert arrival_cycle(bridge, flag) is not None
    assert arrival_cycle(bridge, read) is None
    assert check_trace(bridge.trace) == []


def test_abort_only_while_down():
    bridge = Bridge()
    bridge.enable(0)
    bridge.enable(1)
    assert not bridge.abort(0)
    bridge.disable(0)
    bridge.disable(1)
    assert bridge.abort(0)
    assert not bridge.abort(1)
    bridge.run(5)
    assert bridge.links[0].state == ref.DISABLED
    assert bridge.abort(1)


def test_down_after_up_only():
    bridge = Bridge()
    bridge.set_up(0, False)
    bridge.enable(0)
    bridge.set_up(0, False)
    assert bridge.links[0].state == ref.ACTIVE
    bridge.set_up(0, True)
    bridge.set_up(0, False)
    assert bridge.links[0].state == ref.DOWN
    assert bridge.read_register(0x0004) == 0


def test_least_loaded_steering_and_tags():
    bridge = Bridge()
    for link in range(4):
        bridge.enable(link)
    for beats in (8, 4, 2, 1, 1):
        bridge.submit(KIND_WRITE, 3, beats=beats)
    bridge.run(40)
    links = [(event["link"], event["tag"]) for event in bridge.trace
             if event["type"] == "arrive" and event["part"] == "header"]
    print("writes went to", links)
    assert links == [(0, 0), (1, 0), (2, 0), (3, 0), (3, 1)]
    assert bridge.read_register(0x0020 + 0x30) == (0 | (2 << 8) | (2 << 16))


def test_transmit_credit_per_row():
    bridge = Bridge()
    bridge.enable(0)
    for _ in range(2):
        bridge.submit(KIND_WRITE, 0, beats=8)
    bridge.run(3)
    assert bridge.links[0].tx_credits == 8
    bridge.run(400)
    assert bridge.links[0].tx_credits == ref.TX_ROWS
    assert bridge.links[0].flits_sent == 2 * 17


def test_release_shares_row_with_data_beat():
    bridge = Bridge()
    far = FarEnd(bridge, delay=(2, 2))
    bridge.enable(0)
    bridge.submit(KIND_FLAG, 9)
    bridge.submit(KIND_WRITE, 4, beats=8)
    run(bridge, far, 400)
    rows = collections.defaultdict(list)
    for event in bridge.trace:
        if event["type"] == "arrive":
            rows[event["cycle"]].append((event["kind"], event["part"]))
    shared = [cycle for cycle, parts in rows.items() if parts == [(KIND_FLAG, "header"), (KIND_WRITE, "data")]]
    print("flag header shares the row of cycle", shared)
    assert len(shared) == 1
    assert check_trace(bridge.trace) == []
    assert bridge.links[0].tx_credits == ref.TX_ROWS
    assert bridge.links[0].flits_sent == 1 + 17


def test_unmatched_read_completion():
    bridge = Bridge()
    bridge.enable(0)
    bridge.deliver_read_completion(0, 44)
    bridge.run(5)
    assert bridge.read_register(0x0010) & (1 << ref.ERROR_UNMATCHED_READ)
    assert bridge.links[0].read_credits == ref.READ_CREDITS


def test_duplicate_completion_counted():
    bridge = Bridge()
    far = FarEnd(bridge, delay=(3, 3))
    bridge.enable(0)
    bridge.submit(KIND_WRITE, 0)
    run(bridge, far, 20)
    bridge.deliver_completion(0, 0)
    bridge.deliver_completion(0, 9)
    bridge.run(10)
    assert bridge.completion_errors == 2
    assert bridge.read_register(0x0010) & (1 << ref.ERROR_COMPLETION)


def test_reserved_kind_dropped():
    bridge = Bridge()
    bridge.enable(0)
    bridge.submit(ref.KIND_RESERVED, 0)
    bridge.submit(KIND_WRITE, 0)
    bridge.run(10)
    assert bridge.read_register(0x0010) & (1 << ref.ERROR_REQUEST)
    assert [event["kind"] for event in bridge.trace if event["type"] == "accept"] == [KIND_WRITE]


def test_read_credit_limits_reads_per_link():
    bridge = Bridge()
    far = FarEnd(bridge)
    bridge.enable(0)
    for rtag in range(3):
        far.withheld.add(bridge.submit(KIND_READ, rtag, beats=4, rtag=rtag))
    run(bridge, far, 30)
    assert [arrival_cycle(bridge, ident) is not None for ident in range(3)] == [True, True, False]
    far.complete_now(0)
    run(bridge, far, 30)
    assert arrival_cycle(bridge, 2) is not None


# random traces

def random_run(seed, variant=None, cycles=2500):
    rng = random.Random(seed)
    links = rng.choice([2, 3, 4])
    bridge = Bridge(links=links, variant=variant, fabric_gap=0.1, seed=seed,
                    response_ready=lambda cycle: rng.random() < 0.8)
    far = FarEnd(bridge, rng, delay=(3, 80), read_delay=(10, 90))
    for link in range(links):
        bridge.enable(link)
    recovery = {}
    next_rtag = 0
    for cycle in range(cycles + 6000):
        quiet = cycle >= cycles
        if not quiet and len(bridge.fabric) < 3 and rng.random() < 0.5:
            kind = rng.choices([KIND_WRITE, KIND_FLAG, KIND_READ], [6, 2, 1])[0]
            stream = rng.randrange(3)
            if kind == KIND_WRITE:
                bridge.submit(kind, stream, beats=rng.randint(1, 8))
            elif kind == KIND_FLAG:
                bridge.submit(kind, stream, value=cycle)
            elif next_rtag < 256:
                bridge.submit(kind, stream, beats=rng.randint(1, 4), rtag=next_rtag)
                next_rtag += 1

        # fail a link now and then
        if not quiet and rng.random() < 0.002:
            link = rng.randrange(links)
            if bridge.links[link].state == ref.ACTIVE:
                if rng.random() < 0.5:
                    bridge.set_up(link, False, lose_rows=rng.random() < 0.5)
                else:
                    bridge.disable(link)
                far.lose(link)
                recovery[link] = cycle + rng.randint(30, 200)

        # recover failed links by abort and enable
        for link, due in list(recovery.items()):
            state = bridge.links[link].state
            if cycle >= due and state == ref.DOWN:
                bridge.abort(link)
            elif state == ref.DISABLED:
                far.reset(link)
                bridge.set_up(link, True)
                bridge.enable(link)
                del recovery[link]
        if not quiet and rng.random() < 0.0005:
            bridge.clear_poison()

        far.tick()
        bridge.step()
        far.observe()
        if quiet and not recovery and bridge.idle() and not far.pending:
            break
    return bridge


@pytest.mark.parametrize("seed", range(12))
def test_random_trace(seed):
    bridge = random_run(seed)
    violations = check_trace(bridge.trace)
    counts = collections.Counter(event["type"] for event in bridge.trace)
    kinds = collections.Counter(event["kind"] for event in bridge.trace if event["type"] == "accept")
    print("seed %d: %d cycles, %d writes, %d flags, %d reads, %d aborts, %d drops, %d responses, %d violations"
          % (seed, bridge.cycle, kinds[KIND_WRITE], kinds[KIND_FLAG], kinds[KIND_READ], counts["abort"],
             counts["drop"], counts["response"], len(violations)))
    assert bridge.idle(), "trace did not drain"
    assert violations == [], violations[:5]


def test_random_traces_exercise_recovery():
    totals = collections.Counter()
    for seed in range(12):
        bridge = random_run(seed)
        totals.update(event["type"] for event in bridge.trace)
        totals["flag releases"] += sum(1 for event in bridge.trace if event["type"] == "arrive"
                                       and event["kind"] == KIND_FLAG)
    print(dict(totals))
    assert totals["abort"] >= 3
    assert totals["drop"] >= 1
    assert totals["flag releases"] >= 100
    assert totals["response"] >= 100


@pytest.mark.parametrize("variant", ["fence_skips_link1", "flag_entry_at_publish", "release_out_of_order"])
def test_random_trace_finds_variant(variant):
    found = set()
    for seed in range(12):
        found |= rules(check_trace(random_run(seed, variant=variant).trace))
        if found:
            break
    print("%s: %s" % (variant, sorted(found)))
    assert found


# rates

def test_write_rates():
    rows = {row["beats"]: row for row in ref.write_rates()}
    assert rows[1]["beats_per_cycle"] == pytest.approx(4 * 500 / 850 / 3)
    assert rows[1]["one_bank_beats_per_cycle"] == pytest.approx(0.5)
    assert rows[2]["beats_per_cycle"] == pytest.approx(2 * 4 * 500 / 850 / 5)
    assert all(rows[beats]["beats_per_cycle"] == 1.0 for beats in range(3, 9))


@pytest.mark.parametrize("beats,one_bank", [(1, False), (1, True), (2, False), (4, False), (8, False)])
def test_simulated_rate_matches(beats, one_bank):
    stated = ref.write_rates()[beats - 1]["one_bank_beats_per_cycle" if one_bank else "beats_per_cycle"]
    measured = ref.simulate_write_rate(beats, one_bank)
    print("%d beats%s: measured %.4f, stated %.4f" % (beats, " one bank" if one_bank else "", measured, stated))
    assert measured == pytest.approx(stated, rel=0.01)


def test_read_bandwidth_at_100ns():
    row = ref.read_bandwidth(4, 100.0)
    assert row["limit"] == "credit"
    assert row["per_link_gbps"] == pytest.approx(8 * 256 / row["loop_ns"])
