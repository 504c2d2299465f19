#!/usr/bin/env python3
# Ruteng-POB reference model

import argparse
import collections
import dataclasses
import random
import sys

NUM_LINKS = 4
TAG_SPACE = 256
MAX_IN_FLIGHT = 255
TX_ROWS = 16
READ_CREDITS = 8
READ_ENTRIES = 8
RELEASED_FLAG_ENTRIES = 8
HOLD_ENTRIES = 128
RETIRE_WINDOW = 8

KIND_WRITE = 0
KIND_FLAG = 1
KIND_READ = 2
KIND_RESERVED = 3
KIND_NAMES = {KIND_WRITE: "write", KIND_FLAG: "flag", KIND_READ: "read", KIND_RESERVED: "reserved"}

DISABLED = 0
ACTIVE = 1
DOWN = 2
ABORTING = 3
STATE_NAMES = {DISABLED: "DISABLED", ACTIVE: "ACTIVE", DOWN: "DOWN", ABORTING: "ABORTING"}

STATUS_OKAY = 0
STATUS_COMPLETER_ERROR = 1
STATUS_ABORTED = 2
STATUS_POISONED = 3

# ERROR_STATUS bits
ERROR_LINK_ABORTED = 0
ERROR_COMPLETION = 4
ERROR_REQUEST = 12
ERROR_UNMATCHED_READ = 13
ERROR_POISON_DROP = 16

# Core-cycle latencies. Stage 2 to the iss port is stage 3, stage 4 and the
# issue port register. A completion at the partition port is seen by the
# release decision four cycles later (bitmap, passed, transport).
STAGE2_TO_ISSUE = 3
STAGE2_TO_PUBLISH = 2
COMPLETION_TO_DECISION = 4
RELEASE_BOUND = 7
HOLD_ENTRY_DELAY = 2
LOAD_RETURN_DELAY = 2
READ_MATCH_DELAY = 2
TX_CROSSING_DELAY = 3
CREDIT_RETURN_DELAY = 4
TX_FLITS_PER_CYCLE = 500.0 / 850.0
WALK_TAGS_PER_CYCLE = 1

VARIANTS = (
    "fence_skips_link1",
    "no_poison",
    "flag_entry_at_publish",
    "release_out_of_order",
    "abort_drops_reads",
    "flag_free_on_retire",
    "flag_blocks_all_streams",
    "passed_by_retire_only",
)


@dataclasses.dataclass
class Request:
    kind: int
    stream: int
    beats: int = 1
    rtag: int = 0
    addr: int = 0
    value: int = 0
    ident: int = -1
    seq: int = -1
    accept_cycle: int = -1
    ready_cycle: int = -1
    link: int = -1
    tag: int = -1
    fence: list = None
    passed: list = None


class Link:
    def __init__(self, index):
        self.index = index
        self.state = DISABLED
        self.enable = False
        self.up = True
        self.seen_up = False
        self.lose_rows = False
        self.alloc = 0
        self.issue = 0
        self.retire = 0
        self.bitmap = [False] * TAG_SPACE
        self.tracker = {}
        self.tx_credits = TX_ROWS
        self.load = 0
        self.read_credits = READ_CREDITS
        self.read_table = {}
        self.fifo = collections.deque()
        self.tx_budget = 0.0
        self.walk_tag = None
        self.completions = 0
        self.flits_sent = 0

    def usable(self):
        return self.state == ACTIVE and self.up

    def in_window(self, tag):
        return (tag - self.retire) % TAG_SPACE < (self.issue - self.retire) % TAG_SPACE

    def free_tag(self):
        return (self.alloc - self.retire) % TAG_SPACE < MAX_IN_FLIGHT


class Bridge:
    def __init__(self, links=NUM_LINKS, variant=None, response_ready=None, fabric_gap=0.0, seed=0):
        if variant is not None and variant not in VARIANTS:
            raise ValueError("unknown variant %s" % variant)
        self.variant = variant
        self.cycle = 0
        self.links = [Link(index) for index in range(links)]
        self.fence = {}
        self.bank_buffer = [None, None]
        self.writebacks = {}
        self.fabric = collections.deque()
        self.open_write = None
        self.hold = []
        self.released_flags = []
        self.poisoned = set()
        self.responses = collections.deque()
        self.response_ready = response_ready
        self.fabric_gap = fabric_gap
        self.random = random.Random(seed)
        self.events = collections.defaultdict(list)
        self.trace = []
        self.error_status = 0
        self.request_errors = 0
        self.poison_drops = 0
        self.completion_errors = 0
        self.unmatched_reads = 0
        self.next_ident = 0
        self.next_seq = 0
        self.accepted_beats = 0
        self.accepted_requests = 0

    # software and fabric side

    def submit(self, kind, stream, beats=1, rtag=0, addr=0, value=0):
        request = Request(kind=kind, stream=stream, beats=beats, rtag=rtag, addr=addr, value=value)
        request.ident = self.next_ident
        self.next_ident += 1
        self.fabric.append(request)
        return request.ident

    def enable(self, link):
        state = self.links[link]
        if state.state == DISABLED:
            state.enable = True
            state.lose_rows = False
            state.seen_up = state.up
            self._set_state(state, ACTIVE)

    def disable(self, link):
        state = self.links[link]
        if state.state == ACTIVE:
            self._go_down(state)

    def set_up(self, link, up, lose_rows=False):
        state = self.links[link]
        if up and not state.up and state.state == ACTIVE:
            state.seen_up = True
        if not up and state.up and state.state == ACTIVE and state.seen_up:
            self._go_down(state)
        state.up = up
        if not up and lose_rows:
            self._drop_fifo(state)

    def abort(self, link):
        state = self.links[link]
        if state.state != DOWN or any(other.state == ABORTING for other in self.links):
            return False
        state.walk_tag = state.retire
        self._set_state(state, ABORTING)
        return True

    def clear_poison(self):
        self.poisoned.clear()
        self.trace.append({"type": "poison_clear", "cycle": self.cycle})

    def deliver_completion(self, link, tag):
        state = self.links[link]
        self.trace.append({"type": "complete", "cycle": self.cycle, "link": link, "tag": tag,
                           "active": state.state == ACTIVE})
        if state.state != ACTIVE:
            return
        self._at(COMPLETION_TO_DECISION, self._accept_completion, state, tag)

    def deliver_read_completion(self, link, rtag, status=STATUS_OKAY):
        state = self.links[link]
        self.trace.append({"type": "read_complete", "cycle": self.cycle, "link": link, "rtag": rtag,
                           "active": state.state == ACTIVE})
        if state.state != ACTIVE:
            return
        self._at(READ_MATCH_DELAY, self._match_read, state, rtag, status)

    def read_register(self, address):
        if address == 0x0000:
            return 0x504F4231
        if address == 0x0004:
            return sum(1 << link.index for link in self.links if link.enable)
        if address == 0x000C:
            value = 0
            for link in self.links:
                nibble = link.state | (int(link.up) << 2) | (int(link.usable()) << 3)
                value |= nibble << (4 * link.index)
            return value
        if address == 0x0010:
            return self.error_status
        if address == 0x0014:
            return len(self.poisoned)
        if address == 0x0018:
            return len(self.hold)
        if 0x0020 <= address < 0x0020 + 0x10 * len(self.links):
            link = self.links[(address - 0x0020) // 0x10]
            offset = (address - 0x0020) % 0x10
            if offset == 0x0:
                return link.retire | (link.issue << 8) | (link.alloc << 16)
            if offset == 0x4:
                return link.load
            if offset == 0xC:
                return link.completions
        return 0

    def idle(self):
        busy_links = any(link.fifo or link.read_table or link.state == ABORTING for link in self.links)
        return not (self.fabric or self.open_write or self.hold or self.responses or self.events or busy_links)

    # cycle

    def step(self):
        # apply delayed events
        for action in self.events.pop(self.cycle, []):
            action[0](*action[1:])

        # advance retire pointers and abort walks
        for link in self.links:
            self._retire(link)
            self._walk(link)
        if self.variant == "flag_free_on_retire":
            self.released_flags = [entry for entry in self.released_flags
                                   if not entry["published"] or self.links[entry["link"]].in_window(entry["tag"])]

        # release first, so that a write header avoids the release link
        data_beat = self._fabric_data_beat()
        taken = self._release(data_beat)
        self._fabric(data_beat, taken)

        # drain transmit FIFOs and the response port
        for link in self.links:
            self._transmit(link)
        self._respond()
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    # internal steps

    def _at(self, delay, *action):
        self.events[self.cycle + delay].append(action)

    def _set_state(self, link, state):
        link.state = state
        self.trace.append({"type": "state", "cycle": self.cycle, "link": link.index, "state": state})

    def _go_down(self, link):
        link.enable = False
        self._set_state(link, DOWN)

    def _drop_fifo(self, link):
        link.lose_rows = True
        while link.fifo:
            link.fifo.popleft()
            self._at(CREDIT_RETURN_DELAY, self._return_row, link)

    def _return_row(self, link):
        link.tx_credits += 1

    def _return_load(self, link, beats):
        link.load = max(0, link.load - beats)

    # scan engine

    def _accept_completion(self, link, tag):
        if not link.in_window(tag) or link.bitmap[tag]:
            self.completion_errors += 1
            self.error_status |= 1 << (ERROR_COMPLETION + link.index)
            return
        link.bitmap[tag] = True
        link.completions += 1
        stream, beats, kind, ident = link.tracker[tag]
        self._at(LOAD_RETURN_DELAY, self._return_load, link, beats if kind == KIND_WRITE else 0)
        if self.variant != "flag_free_on_retire":
            self.released_flags = [entry for entry in self.released_flags
                                   if not (entry["link"] == link.index and entry["tag"] == tag)]

    def _retire(self, link):
        run = 0
        limit = min(RETIRE_WINDOW, (link.issue - link.retire) % TAG_SPACE)
        while run < limit and link.bitmap[(link.retire + run) % TAG_SPACE]:
            run += 1
        link.retire = (link.retire + run) % TAG_SPACE

    def _walk(self, link):
        if link.state != ABORTING:
            return
        for _ in range(WALK_TAGS_PER_CYCLE):
            if link.walk_tag == link.issue:
                self._abort_retire(link)
                return
            if not link.bitmap[link.walk_tag] and self.variant != "no_poison":
                self.poisoned.add(link.tracker[link.walk_tag][0])
            link.walk_tag = (link.walk_tag + 1) % TAG_SPACE

    def _abort_retire(self, link):
        # retire every tag and answer every read
        link.retire = link.issue
        for rtag in list(link.read_table):
            if self.variant != "abort_drops_reads":
                self.responses.append({"rtag": rtag, "status": STATUS_ABORTED, "last": True, "beat": 0})
            del link.read_table[rtag]
        link.read_credits = READ_CREDITS
        link.load = 0
        self.released_flags = [entry for entry in self.released_flags if entry["link"] != link.index]
        self.error_status |= 1 << (ERROR_LINK_ABORTED + link.index)
        link.walk_tag = None
        self.trace.append({"type": "abort", "cycle": self.cycle, "link": link.index})
        self._set_state(link, DISABLED)

    def _passed(self, link, fence_tag):
        if not link.in_window(fence_tag):
            return True
        if self.variant == "passed_by_retire_only":
            return False
        tag = link.retire
        while True:
            if not link.bitmap[tag]:
                return False
            if tag == fence_tag:
                return True
            tag = (tag + 1) % TAG_SPACE

    # release path

    def _update_passed(self, request):
        for index, link in enumerate(self.links):
            if request.passed[index]:
                continue
            if request.fence is None or (self.variant == "fence_skips_link1" and index == 1):
                request.passed[index] = True
            elif self._passed(link, request.fence[index]):
                request.passed[index] = True

    def _releasable(self, request):
        if request.ready_cycle > self.cycle or not all(request.passed):
            return False
        if self.variant == "flag_blocks_all_streams":
            if self.released_flags:
                return False
        elif any(entry["stream"] == request.stream for entry in self.released_flags):
            return False
        return True

    def _release(self, data_beat):
        # Passed bits are latched for every held entry, not only the head and
        # the next entry. A latched bit is never wrong, so the model can only
        # release earlier than the hardware when a deep entry becomes head.
        for request in self.hold:
            self._update_passed(request)
        candidates = self.hold if self.variant == "release_out_of_order" else self.hold[:1]
        for position, request in enumerate(candidates):
            if not self._releasable(request):
                continue
            if request.stream in self.poisoned:
                self.hold.pop(position)
                self._leave_poisoned(request)
                return None
            link = self._release_link(request, data_beat)
            if link is None:
                continue
            self.hold.pop(position)
            self._issue_release(request, link, data_beat)
            return link.index
        return None

    def _leave_poisoned(self, request):
        if request.kind == KIND_FLAG:
            self.poison_drops += 1
            self.error_status |= 1 << ERROR_POISON_DROP
            self.trace.append({"type": "drop", "cycle": self.cycle, "ident": request.ident})
        else:
            self.responses.append({"rtag": request.rtag, "status": STATUS_POISONED, "last": True, "beat": 0})
            self.trace.append({"type": "error_release", "cycle": self.cycle, "ident": request.ident})

    def _release_link(self, request, data_beat):
        if request.kind == KIND_FLAG and len(self.released_flags) >= RELEASED_FLAG_ENTRIES:
            return None
        best = None
        for link in self.links:
            if not link.usable():
                continue
            shares_row = data_beat is not None and data_beat[0].link == link.index
            if link.tx_credits < (0 if shares_row else 1):
                continue
            if request.kind == KIND_FLAG and not link.free_tag():
                continue
            if request.kind == KIND_READ:
                if link.read_credits < request.beats or len(link.read_table) >= READ_ENTRIES:
                    continue
                if request.rtag in link.read_table:
                    continue
            if best is None or link.load < best.load:
                best = link
        return best

    def _issue_release(self, request, link, data_beat):
        shares_row = data_beat is not None and data_beat[0].link == link.index
        if not shares_row:
            link.tx_credits -= 1
        request.link = link.index
        if request.kind == KIND_FLAG:
            request.tag = link.alloc
            link.alloc = (link.alloc + 1) % TAG_SPACE
            entry = {"stream": request.stream, "link": link.index, "tag": request.tag, "published": False}
            if self.variant == "flag_entry_at_publish":
                self._at(STAGE2_TO_PUBLISH, self.released_flags.append, entry)
            else:
                self.released_flags.append(entry)
            self._at(STAGE2_TO_PUBLISH, self._publish, link, request, entry)
        else:
            link.read_credits -= request.beats
            link.read_table[request.rtag] = request
        self.trace.append({"type": "release", "cycle": self.cycle, "ident": request.ident, "link": link.index})
        self._at(STAGE2_TO_ISSUE, self._arrive, link, request, "header", 0, True)

    def _publish(self, link, request, entry=None):
        link.bitmap[request.tag] = False
        link.tracker[request.tag] = (request.stream, request.beats, request.kind, request.ident)
        link.issue = (link.issue + 1) % TAG_SPACE
        if entry is not None:
            entry["published"] = True

    def _arrive(self, link, request, part, beat, new_row):
        delivered = not link.lose_rows
        self.trace.append({"type": "arrive", "cycle": self.cycle, "link": link.index, "ident": request.ident,
                           "kind": request.kind, "part": part, "beat": beat, "tag": request.tag,
                           "delivered": delivered})
        flits = 1 if part == "header" else 2
        if not new_row:
            if delivered and link.fifo:
                link.fifo[-1][1] += flits
            return
        if delivered:
            link.fifo.append([self.cycle + TX_CROSSING_DELAY, flits])
        else:
            self._at(CREDIT_RETURN_DELAY, self._return_row, link)

    # fabric lane

    def _fabric_data_beat(self):
        if self.open_write is None:
            return None
        if self.fabric_gap and self.random.random() < self.fabric_gap:
            return None
        return self.open_write

    def _fabric(self, data_beat, release_link):
        if data_beat is not None:
            request, beat = data_beat
            self._at(STAGE2_TO_ISSUE, self._arrive, self.links[request.link], request, "data", beat,
                     release_link != request.link)
            self.accepted_beats += 1
            if beat + 1 == request.beats:
                self.open_write = None
            else:
                self.open_write = (request, beat + 1)
            self._fence_bank(None)
            return
        if self.open_write is not None or not self.fabric:
            self._fence_bank(None)
            return
        if self.fabric_gap and self.random.random() < self.fabric_gap:
            self._fence_bank(None)
            return
        # drop reserved kinds
        request = self.fabric[0]
        if request.kind == KIND_RESERVED:
            self.fabric.popleft()
            self.request_errors += 1
            self.error_status |= 1 << ERROR_REQUEST
            self._fence_bank(None)
            return
        # hold stage 2 without a link, hold-queue room or fence bank
        link = None
        if request.kind == KIND_WRITE:
            link = self._write_link(request, release_link)
            if link is None:
                self._fence_bank(None)
                return
        elif len(self.hold) >= HOLD_ENTRIES:
            self._fence_bank(None)
            return
        if not self._fence_bank(request):
            return
        self.fabric.popleft()
        request.seq = self.next_seq
        self.next_seq += 1
        request.accept_cycle = self.cycle
        self.accepted_requests += 1
        self.trace.append({"type": "accept", "cycle": self.cycle, "ident": request.ident, "seq": request.seq,
                           "kind": request.kind, "stream": request.stream, "beats": request.beats,
                           "rtag": request.rtag})
        if request.kind == KIND_WRITE:
            self._issue_write(request, link)
            return
        # park flags and reads with their fence
        if request.kind == KIND_READ and request.beats > 4:
            self.request_errors += 1
            self.error_status |= 1 << ERROR_REQUEST
        self.accepted_beats += 1
        word = self.fence.get(request.stream)
        request.fence = None if word is None else list(word)
        request.passed = [False] * len(self.links)
        request.ready_cycle = self.cycle + HOLD_ENTRY_DELAY
        self.hold.append(request)

    def _write_link(self, request, release_link):
        best = None
        for link in self.links:
            if not link.usable() or link.index == release_link:
                continue
            if not link.free_tag() or link.tx_credits < request.beats:
                continue
            if best is None or link.load < best.load:
                best = link
        return best

    def _issue_write(self, request, link):
        request.link = link.index
        request.tag = link.alloc
        link.alloc = (link.alloc + 1) % TAG_SPACE
        link.tx_credits -= request.beats
        link.load += request.beats
        word = self.fence.setdefault(request.stream, [0] * len(self.links))
        word[link.index] = request.tag
        self.writebacks[(self.cycle + STAGE2_TO_PUBLISH, request.stream & 1)] = request.stream
        self._at(STAGE2_TO_PUBLISH, self._publish, link, request)
        self._at(STAGE2_TO_ISSUE, self._arrive, link, request, "header", 0, True)
        self._at(STAGE2_TO_ISSUE, self._arrive, link, request, "data", 0, False)
        self.accepted_beats += 1
        if request.beats > 1:
            self.open_write = (request, 1)

    def _fence_bank(self, request):
        # A write-back that meets a read of its bank while the buffer holds
        # another stream costs the read a cycle (one-beat writes to one bank
        # run at one per two cycles).
        proceed = True
        for bank in (0, 1):
            writeback = self.writebacks.pop((self.cycle, bank), None)
            buffered = self.bank_buffer[bank]
            if request is not None and request.stream & 1 == bank:
                if writeback is not None and buffered is not None and buffered != writeback:
                    proceed = False
                if writeback is not None:
                    self.bank_buffer[bank] = writeback
            elif writeback is None or buffered is None or buffered == writeback:
                self.bank_buffer[bank] = None
            else:
                self.bank_buffer[bank] = writeback
        return proceed

    # partition side

    def _transmit(self, link):
        if not link.fifo or link.fifo[0][0] > self.cycle:
            link.tx_budget = 0.0
            return
        link.tx_budget += TX_FLITS_PER_CYCLE
        while link.fifo and link.fifo[0][0] <= self.cycle and link.tx_budget >= 1.0:
            row = link.fifo[0]
            row[1] -= 1
            link.tx_budget -= 1.0
            link.flits_sent += 1
            if row[1] == 0:
                link.fifo.popleft()
                self._at(CREDIT_RETURN_DELAY, self._return_row, link)

    def _match_read(self, link, rtag, status):
        request = link.read_table.pop(rtag, None)
        if request is None:
            self.unmatched_reads += 1
            self.error_status |= 1 << ERROR_UNMATCHED_READ
            return
        link.read_credits += request.beats
        fabric_status = STATUS_OKAY if status == STATUS_OKAY else STATUS_COMPLETER_ERROR
        for beat in range(request.beats):
            self.responses.append({"rtag": rtag, "status": fabric_status, "last": beat + 1 == request.beats,
                                   "beat": beat})

    def _respond(self):
        if not self.responses:
            return
        if self.response_ready is not None and not self.response_ready(self.cycle):
            return
        beat = self.responses.popleft()
        record = {"type": "response", "cycle": self.cycle}
        record.update(beat)
        self.trace.append(record)


# ordering checker

def check_trace(trace, complete=True, latency_bound=None):
    violations = []
    requests = {}
    owner = {}
    completed = {}
    headers = collections.defaultdict(list)
    data = collections.defaultdict(list)
    drops = collections.Counter()
    error_releases = collections.Counter()
    aborts = collections.defaultdict(list)
    abort_starts = collections.defaultdict(list)
    clears = []
    state = collections.defaultdict(lambda: DISABLED)
    writes_of_stream = collections.defaultdict(list)
    flags_of_stream = collections.defaultdict(list)
    tags_in_order = collections.defaultdict(list)
    last_held_seq = -1
    last_held_arrival = None
    responses = collections.defaultdict(list)
    open_response = None

    def report(rule, text):
        violations.append((rule, text))

    def lost_and_cleared(write, cycle):
        if not headers[write] or write in completed:
            return False
        link, issued = headers[write][0][:2]
        for start, end in zip(abort_starts[link], aborts[link]):
            if issued <= end < cycle and any(start <= clear < cycle for clear in clears):
                return True
        return False

    def flag_resolved(flag, cycle):
        if flag in completed and completed[flag] < cycle:
            return True
        if not headers[flag]:
            return False
        link, issued = headers[flag][0][:2]
        return any(issued <= abort_cycle < cycle for abort_cycle in aborts[link])

    def release_enable(request):
        enable = -TAG_SPACE
        for write in writes_of_stream[request["stream"]]:
            if requests[write]["seq"] > request["seq"] or not headers[write]:
                continue
            link, _, tag_index = headers[write][0]
            for earlier in tags_in_order[link][:tag_index + 1]:
                if earlier not in completed:
                    return None
                enable = max(enable, completed[earlier])
        for flag in flags_of_stream[request["stream"]]:
            if requests[flag]["seq"] >= request["seq"] or drops[flag]:
                continue
            if flag not in completed:
                return None
            enable = max(enable, completed[flag])
        return enable

    for event in trace:
        kind = event["type"]
        cycle = event["cycle"]
        if kind == "accept":
            requests[event["ident"]] = event
            if event["kind"] == KIND_WRITE:
                writes_of_stream[event["stream"]].append(event["ident"])
            elif event["kind"] == KIND_FLAG:
                flags_of_stream[event["stream"]].append(event["ident"])
        elif kind == "state":
            state[event["link"]] = event["state"]
            if event["state"] == ABORTING:
                abort_starts[event["link"]].append(cycle)
        elif kind == "abort":
            aborts[event["link"]].append(cycle)
        elif kind == "poison_clear":
            clears.append(cycle)
        elif kind == "drop":
            drops[event["ident"]] += 1
        elif kind == "error_release":
            error_releases[event["ident"]] += 1
        elif kind == "complete":
            key = (event["link"], event["tag"])
            if event["active"] and key in owner and owner[key] not in completed:
                completed[owner[key]] = cycle
        elif kind == "arrive":
            ident = event["ident"]
            request = requests.get(ident)
            if request is None:
                report("exactly_once", "request %d arrived on link %d without being accepted" % (ident, event["link"]))
                continue
            if event["part"] == "data":
                data[ident].append((event["link"], event["beat"], cycle))
                continue
            if request["kind"] in (KIND_WRITE, KIND_FLAG):
                key = (event["link"], event["tag"])
                holder = owner.get(key)
                if holder is not None and holder not in completed and not any(
                        headers[holder][0][1] <= abort_cycle for abort_cycle in aborts[event["link"]]):
                    report("exactly_once", "link %d tag %d given to request %d while request %d holds it"
                           % (event["link"], event["tag"], ident, holder))
                owner[key] = ident
                tags_in_order[event["link"]].append(ident)
                headers[ident].append((event["link"], cycle, len(tags_in_order[event["link"]]) - 1))
            else:
                headers[ident].append((event["link"], cycle, None))
            if request["kind"] == KIND_WRITE:
                continue
            stream = request["stream"]

            # check earlier writes of the stream
            for write in writes_of_stream[stream]:
                if requests[write]["seq"] > request["seq"]:
                    continue
                if write in completed and completed[write] < cycle:
                    continue
                if lost_and_cleared(write, cycle):
                    continue
                report("order_after_writes", "%s %d of stream %d on link %d at cycle %d before write %d completed"
                       % (KIND_NAMES[request["kind"]], ident, stream, event["link"], cycle, write))

            # check earlier flags of the stream
            for flag in flags_of_stream[stream]:
                if requests[flag]["seq"] >= request["seq"] or drops[flag]:
                    continue
                if not flag_resolved(flag, cycle):
                    report("flag_completes_first", "%s %d of stream %d left at cycle %d before flag %d completed"
                           % (KIND_NAMES[request["kind"]], ident, stream, cycle, flag))

            # check hold-queue order
            if request["seq"] < last_held_seq:
                report("arrival_order", "held request %d (seq %d) left after seq %d"
                       % (ident, request["seq"], last_held_seq))

            # check release latency
            # The bound is only meaningful with free tags and credits, so a
            # latency run must leave those plentiful.
            if latency_bound is not None:
                enable = release_enable(request)
                floor = request["cycle"] + HOLD_ENTRY_DELAY + STAGE2_TO_ISSUE
                if last_held_arrival is not None:
                    floor = max(floor, last_held_arrival + 1)
                if enable is not None and cycle > max(enable + latency_bound, floor):
                    report("release_latency", "%s %d left at cycle %d, %d cycles after its last completion"
                           % (KIND_NAMES[request["kind"]], ident, cycle, cycle - enable))
            last_held_seq = max(last_held_seq, request["seq"])
            last_held_arrival = cycle
        elif kind == "response":
            if open_response is not None and event["rtag"] != open_response:
                report("exactly_once", "response beats of rtag %d and %d interleaved" % (open_response, event["rtag"]))
            responses[event["rtag"]].append(event)
            open_response = None if event["last"] else event["rtag"]

    if not complete:
        return violations


    # check delivery of every accepted request
    for ident, request in requests.items():
        name = "%s %d" % (KIND_NAMES[request["kind"]], ident)
        if request["kind"] == KIND_WRITE:
            if len(headers[ident]) != 1:
                report("exactly_once", "%s has %d headers" % (name, len(headers[ident])))
                continue
            link = headers[ident][0][0]
            beats = [beat for beat_link, beat, _ in data[ident] if beat_link == link]
            if beats != list(range(request["beats"])) or len(data[ident]) != request["beats"]:
                report("exactly_once", "%s beats %s" % (name, beats))
            if ident not in completed and not aborts[link]:
                report("exactly_once", "%s neither completed nor aborted" % name)
        elif request["kind"] == KIND_FLAG:
            if len(headers[ident]) + drops[ident] != 1:
                report("exactly_once", "%s left %d times and was dropped %d times"
                       % (name, len(headers[ident]), drops[ident]))
        elif request["kind"] == KIND_READ:
            if len(headers[ident]) + error_releases[ident] != 1:
                report("exactly_once", "%s left %d times" % (name, len(headers[ident]) + error_releases[ident]))
            beats = responses.get(request["rtag"], [])
            if not beats:
                report("exactly_once", "%s got no response" % name)
            elif beats[0]["status"] in (STATUS_ABORTED, STATUS_POISONED):
                if len(beats) != 1 or not beats[0]["last"]:
                    report("exactly_once", "%s error response of %d beats" % (name, len(beats)))
            elif len(beats) != request["beats"] or not beats[-1]["last"]:
                report("exactly_once", "%s response of %d beats" % (name, len(beats)))
    return violations


# rates

PLANNED = {
    "release_to_issue_cycles": 3,
    "tx_crossing_tx_cycles": 3,
    "tx_pin_tx_cycles": 1,
    "rx_capture_rx_cycles": 1,
    "rx_crossing_core_cycles": 3,
    "deskew_decode_core_cycles": 2,
    "read_buffer_core_cycles": 2,
    "merge_tree_core_cycles": 2,
    "credit_return_core_cycles": 1,
}

CORE_NS = 1.176
LANE_NS = 2.0
BEAT_BITS = 256


def write_rates(links=NUM_LINKS):
    flits_per_cycle = links * TX_FLITS_PER_CYCLE
    rows = []
    for beats in range(1, 9):
        link_limit = flits_per_cycle / (2 * beats + 1)
        requests = min(1.0 / beats, link_limit)
        one_bank = min(requests, 0.5) if beats == 1 else requests
        rows.append({"beats": beats, "requests": requests, "beats_per_cycle": requests * beats,
                     "one_bank_beats_per_cycle": one_bank * beats,
                     "limit": "port" if 1.0 / beats <= link_limit else "links"})
    return rows


def read_loop_ns(beats, far_end_ns, planned=PLANNED):
    outbound = planned["release_to_issue_cycles"] * CORE_NS
    outbound += (planned["tx_crossing_tx_cycles"] + planned["tx_pin_tx_cycles"] + 1) * LANE_NS
    inbound = (2 * beats + 1 + planned["rx_capture_rx_cycles"]) * LANE_NS
    inbound += (planned["rx_crossing_core_cycles"] + planned["deskew_decode_core_cycles"]
                + planned["read_buffer_core_cycles"] + planned["merge_tree_core_cycles"]
                + planned["credit_return_core_cycles"]) * CORE_NS
    return outbound + far_end_ns + inbound


def read_bandwidth(beats, far_end_ns, links=NUM_LINKS, credits=READ_CREDITS, planned=PLANNED):
    loop = read_loop_ns(beats, far_end_ns, planned)
    in_flight = min(credits // beats, READ_ENTRIES)
    credit_limit = in_flight * beats / loop
    link_limit = beats / ((2 * beats + 1) * LANE_NS)
    per_link = min(credit_limit, link_limit)
    total = min(links * per_link, 1.0 / CORE_NS)
    needed = link_limit * loop
    return {"beats": beats, "loop_ns": loop, "per_link_gbps": per_link * BEAT_BITS,
            "total_gbps": total * BEAT_BITS, "per_link_beats_per_cycle": per_link * CORE_NS,
            "total_beats_per_cycle": total * CORE_NS, "credits_for_link_rate": needed,
            "limit": "credit" if credit_limit < link_limit else "link"}


def simulate_write_rate(beats, one_bank, cycles=4000, warmup=1000, completion_delay=40):
    bridge = Bridge()
    for link in range(NUM_LINKS):
        bridge.enable(link)
    pending = collections.defaultdict(list)
    seen = 0
    stream = 0
    for cycle in range(cycles):
        while len(bridge.fabric) < 4:
            bridge.submit(KIND_WRITE, stream, beats=beats)
            stream = (stream + (2 if one_bank else 1)) % 512
        if cycle == warmup:
            start = bridge.accepted_beats
        for link, tag in pending.pop(cycle, []):
            bridge.deliver_completion(link, tag)
        bridge.step()
        while seen < len(bridge.trace):
            event = bridge.trace[seen]
            seen += 1
            if event["type"] == "arrive" and event["part"] == "header":
                pending[bridge.cycle + completion_delay].append((event["link"], event["tag"]))
    return (bridge.accepted_beats - start) / (cycles - warmup)


def print_rates(far_end_ns, simulate):
    print("write rates: %d links x 500/850 = %.4f flits per core cycle, n-beat write = 2n+1 flits"
          % (NUM_LINKS, NUM_LINKS * TX_FLITS_PER_CYCLE))
    print("%5s %12s %12s %10s %16s %8s" % ("beats", "req/cycle", "beats/cycle", "Gb/s", "one bank b/c", "limit"))
    rows = write_rates()
    for row in rows:
        print("%5d %12.4f %12.4f %10.1f %16.4f %8s" % (row["beats"], row["requests"], row["beats_per_cycle"],
                                                      row["beats_per_cycle"] * BEAT_BITS / CORE_NS,
                                                      row["one_bank_beats_per_cycle"], row["limit"]))
    if simulate:
        print("simulated accepted beats per cycle (model, completions 40 cycles after issue):")
        for row in rows:
            measured = simulate_write_rate(row["beats"], one_bank=False)
            line = "  %d beats: %.4f (stated %.4f)" % (row["beats"], measured, row["beats_per_cycle"])
            if row["beats"] == 1:
                bank = simulate_write_rate(1, one_bank=True)
                line += ", one bank %.4f (stated %.4f)" % (bank, row["one_bank_beats_per_cycle"])
            print(line, flush=True)
    print()
    print("read bandwidth: %d beats of read credit per link, far end %.0f ns" % (READ_CREDITS, far_end_ns))
    print("planned latencies: " + ", ".join("%s=%d" % item for item in PLANNED.items()))
    print("%5s %9s %14s %11s %12s %16s %7s" % ("beats", "loop ns", "per link Gb/s", "total Gb/s", "total b/c",
                                               "credit for link", "limit"))
    for beats in range(1, 5):
        row = read_bandwidth(beats, far_end_ns)
        print("%5d %9.1f %14.1f %11.1f %12.4f %16.1f %7s" % (beats, row["loop_ns"], row["per_link_gbps"],
                                                            row["total_gbps"], row["total_beats_per_cycle"],
                                                            row["credits_for_link_rate"], row["limit"]))
    print("4-beat reads against far-end latency:")
    for latency in (0, 25, 50, 100, 200):
        row = read_bandwidth(4, latency)
        print("  %3d ns: loop %.1f ns, %.1f Gb/s per link, %.1f Gb/s total" % (latency, row["loop_ns"],
                                                                            row["per_link_gbps"],
                                                                            row["total_gbps"]))


def main(argv):
    parser = argparse.ArgumentParser(prog="pob_ref.py")
    parser.add_argument("command", choices=["rates"])
    parser.add_argument("--far-end-ns", type=float, default=100.0)
    parser.add_argument("--no-simulate", action="store_true")
    arguments = parser.parse_args(argv)
    print_rates(arguments.far_end_ns, not arguments.no_simulate)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
