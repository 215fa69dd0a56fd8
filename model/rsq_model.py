#!/usr/bin/env python3
"""Packet-level reference model of the Pontefract-RSQ tagger and egress re-sequencer.

The ingress side stamps key, sequence number and epoch. The egress side takes first
beats (and timeouts) in the order in which they are decided and gives the order on
tm with the late and held bits, next-expected per key and the counters.
"""

from __future__ import annotations

import argparse
import copy
import itertools
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

SEQ_SPACE = 1024
HOLD_WINDOW = 384
LATE_WINDOW = 512
BUFFER_CELLS = 2048
PACKET_RESERVE = 289
MAX_BEATS = 288
HOLD_QUEUES = 81

CONFIG_DEFAULTS = {"TICK_DIV": 255, "TIMEOUT_TICKS": 40, "QUEUE_LIMIT": 1024}
COUNTERS = (
    "IN_PACKETS",
    "AE_PACKETS",
    "SW_PACKETS",
    "TM_PACKETS",
    "LATE_COUNT",
    "TIMEOUT_COUNT",
    "OVERFLOW_COUNT",
    "HELD_PACKETS",
    "CUT_COUNT",
)
RETURN_STREAMS = ("ae_rx", "sw_rx")
RETURN_OF = {"ae_tx": "ae_rx", "sw_tx": "sw_rx"}


# Keys and tags

def crc16(value: int, bits: int = 104) -> int:
    crc = 0xFFFF
    for position in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def parse_ip(text: str) -> int:
    parts = [int(part) for part in text.split(".")]
    if len(parts) != 4 or any(not 0 <= part <= 255 for part in parts):
        raise ValueError(f"bad IPv4 address {text!r}")
    return parts[0] << 24 | parts[1] << 16 | parts[2] << 8 | parts[3]


def format_ip(value: int) -> str:
    return ".".join(str(value >> shift & 0xFF) for shift in (24, 16, 8, 0))


@dataclass(frozen=True)
class FiveTuple:
    src: int
    dst: int
    sport: int
    dport: int
    proto: int

    @property
    def bits(self) -> int:
        return self.src | self.dst << 32 | self.sport << 64 | self.dport << 80 | self.proto << 96

    @property
    def key(self) -> int:
        return crc16(self.bits) & 0xFFF

    def cls_tag(self, hit: int, meta: int = 0) -> int:
        return self.bits | (hit & 1) << 104 | meta << 105


def block_tag(key: int, seq: int, epoch: int, cls_tag: int = 0) -> int:
    protocol = cls_tag >> 96 & 0xFF
    upper = cls_tag >> 104 & 0xFFFFFF
    return key | seq << 12 | epoch << 22 | protocol << 32 | upper << 40


def tm_tag(tag: int, late: int, held: int) -> int:
    return tag & ~(3 << 24) | late << 24 | held << 25


# Packets and queues

@dataclass
class Packet:
    ident: str
    stream: str
    key: int
    seq: int
    epoch: int
    beats: int
    tag: int

    @property
    def cells(self) -> int:
        return self.beats + 1


@dataclass(frozen=True)
class Sent:
    ident: str
    key: int
    seq: int
    epoch: int
    late: int
    held: int
    beats: int
    tag: int


@dataclass
class Queue:
    key: int
    stamp: int
    chains: dict = field(default_factory=lambda: {stream: deque() for stream in RETURN_STREAMS})
    cells: int = 0
    releasing: bool = False

    def empty(self) -> bool:
        return not any(self.chains.values())

    def packets(self):
        return [packet for chain in self.chains.values() for packet in chain]


class Block:
    def __init__(self, hold_queues: int = HOLD_QUEUES):
        self.hold_queues = hold_queues
        self.config = dict(CONFIG_DEFAULTS)
        self.epoch = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.tm: list[Sent] = []
        self.log: list[str] = []
        self.stamps = itertools.count(1)
        self.stepwise = False
        self.clear_state()

    def clear_state(self):
        self.next_seq: dict[int, int] = {}
        self.expected: dict[int, int] = {}
        self.queues: dict[int, Queue] = {}
        self.free_cells = BUFFER_CELLS

    def snapshot(self) -> dict:
        values = dict(self.counters)
        values["ACTIVE_QUEUES"] = len(self.queues)
        values["FREE_CELLS"] = self.free_cells
        return values

    # ingress

    def ingress(self, ident: str, flow: FiveTuple, hit: int, beats: int, meta: int = 0):
        key = flow.key
        seq = self.next_seq.get(key, 0)
        self.next_seq[key] = (seq + 1) % SEQ_SPACE
        self.counters["IN_PACKETS"] += 1
        port = "ae_tx" if hit else "sw_tx"
        self.counters["AE_PACKETS" if hit else "SW_PACKETS"] += 1
        tag = block_tag(key, seq, self.epoch, flow.cls_tag(hit, meta))
        return port, Packet(ident, RETURN_OF[port], key, seq, self.epoch, beats, tag)

    # egress

    def distance(self, key: int, seq: int) -> int:
        return (seq - self.expected.get(key, 0)) % SEQ_SPACE

    def send(self, packet: Packet, late: int = 0, held: int = 0):
        self.tm.append(Sent(packet.ident, packet.key, packet.seq, packet.epoch, late, held,
                            packet.beats, tm_tag(packet.tag, late, held)))
        self.counters["TM_PACKETS"] += 1
        if late:
            self.counters["LATE_COUNT"] += 1

    def arrive(self, packet: Packet) -> str:
        outcome = self.decide(packet)
        if not self.stepwise:
            self.settle()
        return outcome

    def decide(self, packet: Packet) -> str:
        key = packet.key
        if packet.epoch != self.epoch:
            self.send(packet, late=1)
            return "late (epoch)"

        distance = self.distance(key, packet.seq)
        if distance == 0:
            self.send(packet)
            self.expected[key] = (packet.seq + 1) % SEQ_SPACE
            queue = self.queues.get(key)
            if queue is not None and not queue.releasing:
                self.start_release(queue)
            return "in order"
        if distance >= LATE_WINDOW:
            self.send(packet, late=1)
            return "late"

        refusal = self.hold_refusal(packet, distance)
        if refusal is None:
            self.hold(packet)
            return "held"
        self.give_up(packet)
        return "give-up: " + refusal

    def hold_refusal(self, packet: Packet, distance: int):
        if distance >= HOLD_WINDOW:
            return "too far ahead"
        queue = self.queues.get(packet.key)
        if queue is None and len(self.queues) >= self.hold_queues:
            return "table full"
        if queue is not None:
            chain = queue.chains[packet.stream]
            if chain and distance <= self.distance(packet.key, chain[-1].seq):
                return "not beyond chain tail"
            if queue.cells >= self.config["QUEUE_LIMIT"]:
                return "queue limit"
        if self.free_cells < PACKET_RESERVE:
            return "buffer reserve"
        return None

    def hold(self, packet: Packet):
        queue = self.queues.get(packet.key)
        if queue is None:
            queue = Queue(packet.key, next(self.stamps))
            self.queues[packet.key] = queue
        queue.chains[packet.stream].append(packet)
        queue.cells += packet.cells
        self.free_cells -= packet.cells
        self.counters["HELD_PACKETS"] += 1

    # A release sends one packet per step. The step that starts it belongs to the
    # trigger's decision, and each further step is a continuation that other events
    # may come between.

    def release_head(self, queue: Queue) -> bool:
        expected = self.expected.get(queue.key, 0)
        for chain in queue.chains.values():
            if chain and chain[0].seq == expected:
                packet = chain.popleft()
                queue.cells -= packet.cells
                self.free_cells += packet.cells
                self.send(packet, held=1)
                self.expected[queue.key] = (expected + 1) % SEQ_SPACE
                return True
        return False

    def start_release(self, queue: Queue):
        if self.release_head(queue):
            queue.releasing = True

    def continue_release(self, key: int):
        queue = self.queues[key]
        if self.release_head(queue):
            return
        queue.releasing = False
        if queue.empty():
            del self.queues[key]
        else:
            queue.stamp = next(self.stamps)

    def releasing(self) -> list[int]:
        return [key for key, queue in self.queues.items() if queue.releasing]

    def settle(self):
        while self.releasing():
            self.continue_release(self.releasing()[0])

    def give_up(self, packet: Packet):
        key = packet.key
        queue = self.queues.get(key)
        held = []
        if queue is not None:
            held = sorted(queue.packets(), key=lambda item: self.distance(key, item.seq))
            self.free_cells += queue.cells
            for chain in queue.chains.values():
                chain.clear()
            queue.cells = 0
            # a walk under way keeps its entry until its continuation comes back
            if not queue.releasing:
                del self.queues[key]
        for item in held:
            self.send(item, held=1)
        self.send(packet)
        furthest = max(held + [packet], key=lambda item: self.distance(key, item.seq))
        self.expected[key] = (furthest.seq + 1) % SEQ_SPACE
        self.counters["OVERFLOW_COUNT"] += 1

    def timer_stamp(self, key: int):
        queue = self.queues.get(key)
        return None if queue is None else queue.stamp

    def timeout(self, key: int, stamp=None) -> str:
        queue = self.queues.get(key)
        if queue is None or queue.releasing or (stamp is not None and stamp != queue.stamp):
            return "stale timeout dropped"
        heads = [chain[0] for chain in queue.chains.values() if chain]
        nearest = min(heads, key=lambda item: self.distance(key, item.seq))
        self.expected[key] = nearest.seq
        self.counters["TIMEOUT_COUNT"] += 1
        self.start_release(queue)
        if not self.stepwise:
            self.settle()
        return "timeout"

    def idle(self):
        # every queue that exists now times out once, oldest timer first
        self.settle()
        pending = sorted((queue.stamp, queue.key) for queue in self.queues.values())
        for stamp, key in pending:
            self.timeout(key, stamp)
            self.settle()

    # resets, test mode and registers

    def reset(self, which: str):
        if which in ("core", "both"):
            self.clear_state()
            self.counters = dict.fromkeys(COUNTERS, 0)
        if which in ("ctl", "both"):
            self.config = dict(CONFIG_DEFAULTS)
        if which == "core":
            self.epoch = (self.epoch + 1) % 4
        elif which == "both":
            self.epoch = 0
        elif which != "ctl":
            raise ValueError(f"unknown reset {which!r}")

    def mbist(self):
        self.clear_state()
        self.epoch = (self.epoch + 1) % 4

    def write(self, register: str, value: int):
        if register not in self.config:
            raise ValueError(f"{register} is not a configuration register")
        self.config[register] = value


# Case files

def parse_fields(tokens):
    fields = {}
    for token in tokens:
        name, separator, value = token.partition("=")
        if not separator:
            raise ValueError(f"expected name=value, got {token!r}")
        fields[name] = value
    return fields


def number(text: str) -> int:
    return int(text, 0)


@dataclass
class Event:
    kind: str
    fields: dict
    group: str | None = None
    line: int = 0

    def text(self) -> str:
        words = [self.kind]
        words += [f"{name}={value}" for name, value in self.fields.items()]
        if self.group is not None:
            words.append(f"group={self.group}")
        return " ".join(words)


@dataclass
class Case:
    name: str
    comments: list[str]
    hold_queues: int
    events: list[Event]
    outcomes: list[list[str]]


def read_case(path) -> Case:
    name = Path(path).stem
    comments, events, outcomes = [], [], []
    hold_queues = HOLD_QUEUES
    for number_of_line, raw in enumerate(Path(path).read_text().splitlines(), start=1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("#"):
            if not outcomes:
                comments.append(line[1:].strip())
            continue
        words = line.split()
        kind = words[0]
        if kind == "case":
            name = words[1]
        elif kind == "param":
            fields = parse_fields(words[1:])
            hold_queues = number(fields["HOLD_QUEUES"])
        elif kind == "outcome":
            outcomes.append([])
        elif outcomes:
            outcomes[-1].append(line)
        else:
            fields = parse_fields(words[1:])
            group = fields.pop("group", None)
            events.append(Event(kind, fields, group, number_of_line))
    return Case(name, comments, hold_queues, events, outcomes)


def packet_of(event: Event, block: Block, stamped: dict) -> Packet:
    fields = event.fields
    if fields.get("src") == "cls":
        packet = copy.copy(stamped[fields["id"]])
        if packet.stream != event.kind:
            raise ValueError(f"line {event.line}: packet {fields['id']} left on the other path")
        for name, value in (("key", packet.key), ("seq", packet.seq), ("epoch", packet.epoch)):
            if name in fields and number(fields[name]) != value:
                raise ValueError(f"line {event.line}: {name} differs from the stamped packet")
        return packet
    key = number(fields["key"])
    seq = number(fields["seq"])
    epoch = number(fields["epoch"])
    tag = number(fields["tag"]) if "tag" in fields else block_tag(key, seq, epoch)
    return Packet(fields["id"], event.kind, key, seq, epoch, number(fields["beats"]), tag)


def apply(event: Event, block: Block, stamped: dict, stamps: dict):
    fields = event.fields
    kind = event.kind
    if kind == "cls":
        flow = FiveTuple(parse_ip(fields["src"]), parse_ip(fields["dst"]), number(fields["sport"]),
                         number(fields["dport"]), number(fields["proto"]))
        port, packet = block.ingress(fields["id"], flow, number(fields["hit"]), number(fields["beats"]),
                                     number(fields.get("meta", "0")))
        stamped[fields["id"]] = packet
        return ("cls", fields["id"], port, packet)
    if kind in RETURN_STREAMS:
        packet = packet_of(event, block, stamped)
        return ("rx", block.arrive(packet))
    if kind == "timeout":
        key = number(fields["key"])
        return ("timeout", block.timeout(key, stamps.get(id(event))))
    if kind == "idle":
        block.idle()
    elif kind == "reset":
        block.reset(fields["which"])
    elif kind == "mbist":
        block.mbist()
    elif kind == "write":
        block.write(fields["reg"], number(fields["value"]))
    else:
        raise ValueError(f"line {event.line}: unknown event {kind!r}")
    return (kind,)


def steps_of(events):
    steps = []
    for event in events:
        if event.group is not None and steps and steps[-1][0].group == event.group:
            steps[-1].append(event)
        else:
            steps.append([event])
    return steps


def group_runs(block: Block, group, stamped: dict, stamping: list):
    """Every decision order of a group offered together. Each stream keeps its own
    order, and the continuations of a release may fall between the group's events."""
    stamps = {}
    for event in group:
        if event.kind == "timeout":
            stamps[id(event)] = block.timer_stamp(number(event.fields["key"]))
            if stamps[id(event)] is None:
                raise ValueError(f"line {event.line}: no queue to time out")
    block = copy.deepcopy(block)
    block.stepwise = True
    pending = [(block, list(group), dict(stamped), list(stamping))]
    while pending:
        block, remaining, stamped, stamping = pending.pop()
        if not remaining:
            block.settle()
            block.stepwise = False
            yield block, stamped, stamping
            continue
        choices = []
        for index, event in enumerate(remaining):
            earlier = [other.kind for other in remaining[:index]]
            if event.kind not in RETURN_STREAMS or event.kind not in earlier:
                choices.append(("event", index))
        choices += [("continue", key) for key in block.releasing()]
        for choice, value in choices:
            branch = copy.deepcopy(block)
            branch_stamped = dict(stamped)
            branch_stamping = list(stamping)
            rest = list(remaining)
            if choice == "event":
                event = rest.pop(value)
                result = apply(event, branch, branch_stamped, stamps)
                if result[0] == "cls":
                    branch_stamping.append(result[1:])
            else:
                branch.continue_release(value)
            pending.append((branch, rest, branch_stamped, branch_stamping))


def run_events(events, hold_queues=HOLD_QUEUES):
    """Run a case and give every distinct outcome."""
    branches = [(Block(hold_queues), {}, [])]
    for step in steps_of(events):
        following = []
        for block, stamped, stamping in branches:
            if len(step) == 1:
                result = apply(step[0], block, stamped, {})
                if result[0] == "cls":
                    stamping.append(result[1:])
                following.append((block, stamped, stamping))
            else:
                following += list(group_runs(block, step, stamped, stamping))
        branches = following
    # outcomes that differ only in the order between keys count as one
    outcomes = {}
    for block, stamped, stamping in branches:
        lines = outcome_lines(block, stamping, events)
        per_key = sorted(lines, key=lambda line: line.split()[2] if line.startswith("tm ") else "")
        outcomes.setdefault(tuple(per_key), lines)
    return sorted(outcomes.values())


def outcome_lines(block: Block, stamping, events):
    lines = []
    for ident, port, packet in stamping:
        lines.append(f"{port} id={ident} key=0x{packet.key:03x} seq={packet.seq} "
                     f"epoch={packet.epoch} tag=0x{packet.tag:016x}")
    for sent in block.tm:
        lines.append(f"tm id={sent.ident} key=0x{sent.key:03x} seq={sent.seq} epoch={sent.epoch} "
                     f"late={sent.late} held={sent.held} beats={sent.beats} tag=0x{sent.tag:016x}")
    for name, value in block.snapshot().items():
        lines.append(f"counter {name}={value}")
    keys = sorted({number(event.fields["key"]) for event in events if "key" in event.fields}
                  | {packet.key for _, _, packet in stamping})
    for key in keys:
        lines.append(f"state key=0x{key:03x} expected={block.expected.get(key, 0)}")
    return lines


def check_case(path) -> list[str]:
    case = read_case(path)
    problems = []
    first = Path(path).read_text().splitlines()[:1]
    if not first or "generated" not in first[0].lower():
        problems.append(f"{path}: first line does not say that the file is generated")
    try:
        outcomes = run_events(case.events, case.hold_queues)
    except (ValueError, KeyError) as error:
        return problems + [f"{path}: {error}"]
    if sorted(outcomes) != sorted(case.outcomes):
        problems.append(f"{path}: the model gives {len(outcomes)} outcome(s) that differ from the "
                        f"{len(case.outcomes)} in the file")
        for index, lines in enumerate(outcomes, start=1):
            if lines not in case.outcomes:
                missing = [line for line in lines if all(line not in known for known in case.outcomes)]
                problems.append(f"  model outcome {index}, first line not in the file: "
                                f"{missing[0] if missing else '(order differs)'}")
    return problems


# Self-test

def find_flow(key: int, src="10.0.0.1", dst="10.0.0.2", dport=80, proto=6, start=1024) -> FiveTuple:
    for sport in range(start, 65536):
        flow = FiveTuple(parse_ip(src), parse_ip(dst), sport, dport, proto)
        if flow.key == key:
            return flow
    raise ValueError(f"no source port gives key 0x{key:03x}")


def rx(stream, key, seq, epoch=0, beats=1, ident=None):
    return Packet(ident or f"{stream}{seq}", stream, key, seq, epoch, beats, block_tag(key, seq, epoch))


def order_of(block, key=None):
    return [(sent.seq, sent.late, sent.held) for sent in block.tm if key is None or sent.key == key]


def self_test() -> int:
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got!r}, wanted {wanted!r}")

    # CRC check values
    expect("crc of the zero tuple", crc16(0), 0x280C)
    flow = FiveTuple(parse_ip("10.0.0.1"), parse_ip("10.0.0.2"), 1234, 80, 6)
    expect("crc of the example tuple", crc16(flow.bits), 0xC33D)
    expect("key of the example tuple", flow.key, 0x33D)
    expect("crc of ASCII 123456789", crc16(int.from_bytes(b"123456789", "big"), 72), 0x29B1)

    # tag layout
    tag = block_tag(0x33D, 5, 2, flow.cls_tag(1, 0x12345))
    expect("tag key", tag & 0xFFF, 0x33D)
    expect("tag seq", tag >> 12 & 0x3FF, 5)
    expect("tag epoch", tag >> 22 & 3, 2)
    expect("tag protocol", tag >> 32 & 0xFF, 6)
    expect("tag hit and metadata", tag >> 40, 1 | 0x12345 << 1)
    expect("tm tag bits", tm_tag(tag, 1, 1) >> 24 & 3, 3)

    # R1: one key, sequence 0, 1, 2 through both state memories
    block = Block()
    r1 = find_flow(0x123)
    for index in range(3):
        port, packet = block.ingress(str(index), r1, 1, 1)
        expect(f"R1 stamp {index}", (port, packet.seq), ("ae_tx", index))
        block.arrive(packet)
    expect("R1 order", order_of(block), [(0, 0, 0), (1, 0, 0), (2, 0, 0)])

    # R2: P1 and P2 held, P0 releases both
    block = Block()
    block.arrive(rx("ae_rx", 0x155, 1))
    block.arrive(rx("ae_rx", 0x155, 2))
    block.arrive(rx("sw_rx", 0x155, 0))
    expect("R2 order", order_of(block), [(0, 0, 0), (1, 0, 1), (2, 0, 1)])
    expect("R2 expected", block.expected[0x155], 3)
    expect("R2 queue freed", len(block.queues), 0)

    # R5: queue at its cell limit, then one more packet
    block = Block()
    block.write("QUEUE_LIMIT", 40)
    for seq in range(1, 22):
        block.arrive(rx("ae_rx", 0x155, seq))
    expect("R5 order", [seq for seq, _, _ in order_of(block)], list(range(1, 22)))
    expect("R5 overflow", block.counters["OVERFLOW_COUNT"], 1)
    expect("R5 expected", block.expected[0x155], 22)
    block.arrive(rx("sw_rx", 0x155, 0))
    expect("R5 late zero", order_of(block)[-1], (0, 1, 0))

    # R7: 3 lost, 5 fast, 4 software, then the timeout
    block = Block()
    for seq in range(3):
        block.arrive(rx("sw_rx", 0x2A0, seq))
    block.arrive(rx("ae_rx", 0x2A0, 5))
    block.arrive(rx("sw_rx", 0x2A0, 4))
    block.idle()
    expect("R7 order", order_of(block)[3:], [(4, 0, 1), (5, 0, 1)])
    expect("R7 timeouts", block.counters["TIMEOUT_COUNT"], 1)

    # R8: timeout against the missing packet, both orders
    outcomes = run_events([Event("ae_rx", {"id": "1", "key": "0x155", "seq": "1", "epoch": "0", "beats": "1"}),
                           Event("timeout", {"key": "0x155"}, "race"),
                           Event("sw_rx", {"id": "0", "key": "0x155", "seq": "0", "epoch": "0", "beats": "1"},
                                 "race")])
    orders_seen = sorted(tuple(line.split()[3] + line.split()[5] + line.split()[6]
                               for line in lines if line.startswith("tm ")) for lines in outcomes)
    expect("R8 outcomes", orders_seen, [("seq=0late=0held=0", "seq=1late=0held=1"),
                                        ("seq=1late=0held=1", "seq=0late=1held=0")])

    # two flows on one key: one chain per return stream
    block = Block()
    arrivals = [("ae_rx", seq) for seq in range(1, 11)] + [("ae_rx", 12), ("sw_rx", 0), ("sw_rx", 11)]
    for stream, seq in arrivals:
        block.arrive(rx(stream, 0x80C, seq))
    expect("shared key order", [seq for seq, _, _ in order_of(block)], list(range(13)))
    expect("shared key late", block.counters["LATE_COUNT"], 0)
    expect("shared key overflow", block.counters["OVERFLOW_COUNT"], 0)

    # window edges
    block = Block()
    expect("d=383", block.arrive(rx("ae_rx", 1, 383)), "held")
    expect("d=384", block.arrive(rx("ae_rx", 1, 384)), "give-up: too far ahead")
    expect("after give-up", block.expected[1], 385)
    expect("d=511", block.arrive(rx("ae_rx", 2, 511)), "give-up: too far ahead")
    expect("d=512", block.arrive(rx("ae_rx", 2, (512 + 512) % 1024)), "late")
    expect("d=1023", block.arrive(rx("ae_rx", 2, 511)), "late")

    # epochs
    block = Block()
    block.reset("core")
    expect("epoch after core reset", block.epoch, 1)
    expect("older epoch", block.arrive(rx("ae_rx", 5, 3, epoch=0)), "late (epoch)")
    expect("older epoch, no queue", len(block.queues), 0)
    block.reset("ctl")
    expect("epoch after control reset", block.epoch, 1)
    block.reset("core")
    block.reset("core")
    block.reset("core")
    expect("epoch wraps", block.epoch, 0)
    block.reset("core")
    block.reset("both")
    expect("epoch after both resets", block.epoch, 0)

    # buffer reserve and table full
    block = Block()
    for key in range(7):
        block.arrive(rx("ae_rx", key, 1, beats=MAX_BEATS))
    expect("reserve free cells", block.free_cells, BUFFER_CELLS - 7 * PACKET_RESERVE)
    expect("reserve give-up", block.arrive(rx("ae_rx", 7, 1)), "give-up: buffer reserve")
    block = Block(hold_queues=2)
    block.arrive(rx("ae_rx", 1, 1))
    block.arrive(rx("ae_rx", 2, 1))
    expect("table full", block.arrive(rx("ae_rx", 3, 5)), "give-up: table full")
    expect("table full expected", block.expected[3], 6)

    # the checker itself must reject a wrong expectation
    bad = Case("bad", [], HOLD_QUEUES, [Event("ae_rx", {"id": "0", "key": "1", "seq": "0", "epoch": "0",
                                                        "beats": "1"})], [["tm wrong"]])
    if sorted(run_events(bad.events)) == sorted(bad.outcomes):
        failures.append("checker accepted a wrong outcome")

    for failure in failures:
        print("FAIL", failure)
    print(f"self-test: {len(failures)} failed")
    return 1 if failures else 0


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    commands = parser.add_subparsers(dest="command")
    key_command = commands.add_parser("key", help="key of a 5-tuple")
    key_command.add_argument("src")
    key_command.add_argument("dst")
    key_command.add_argument("sport", type=int)
    key_command.add_argument("dport", type=int)
    key_command.add_argument("proto", type=int)
    run_command = commands.add_parser("run", help="print the outcomes of a case file")
    run_command.add_argument("case")
    check_command = commands.add_parser("check", help="compare case files with the model")
    check_command.add_argument("cases", nargs="+")
    arguments = parser.parse_args(argv)

    if arguments.self_test:
        return self_test()
    if arguments.command == "key":
        flow = FiveTuple(parse_ip(arguments.src), parse_ip(arguments.dst), arguments.sport,
                         arguments.dport, arguments.proto)
        crc = crc16(flow.bits)
        print(f"crc=0x{crc:04x} key=0x{crc & 0xFFF:03x}")
        return 0
    if arguments.command == "run":
        case = read_case(arguments.case)
        for lines in run_events(case.events, case.hold_queues):
            print("outcome")
            print("\n".join(lines))
        return 0
    if arguments.command == "check":
        problems = []
        for path in arguments.cases:
            problems += check_case(path)
        for problem in problems:
            print(problem)
        failed = len({problem.split(":")[0] for problem in problems if not problem.startswith(" ")})
        print(f"cases: {len(arguments.cases) - failed} passed, {failed} failed")
        return 1 if problems else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
