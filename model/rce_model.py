#!/usr/bin/env python3
# ---------------------------------------------------------------
# rce_model.py  Reference model of the rule correlator
# ---------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field

PARTITIONS = 4
RULES = 1024
FRAGMENTS_PER_PARTITION = 256

OKAY = 0
SLVERR = 2
DECERR = 3

# ---------------------------------------------------------------
# Vector file records
# ---------------------------------------------------------------

KIND_END = 0
KIND_WRITE = 1
KIND_EVENT = 2
KIND_PACKET_END = 3
KIND_IDLE = 4
KIND_ALERT = 5
KIND_READ = 6


def format_record(kind, a=0, b=0, c=0):
    return f"{kind:08x}{a:08x}{b:08x}{c:08x}"


def parse_records(lines):
    records = []
    for line in lines:
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        value = int(text, 16)
        records.append(tuple((value >> shift) & 0xFFFFFFFF for shift in (96, 64, 32, 0)))
    return records


# ---------------------------------------------------------------
# Entries and alerts
# ---------------------------------------------------------------

def fragment_hit(entry, offset):
    if not entry >> 31 & 1:
        return False
    index = offset >> (entry >> 16 & 0xF)
    return index < 16 and bool(entry >> index & 1)


def alert_word(flow_tag, rule, alert_id, action_code, context):
    return (flow_tag << 32) | (rule << 22) | (alert_id << 14) | (action_code << 7) | context


@dataclass
class Alert:
    rule: int
    context: int
    word: int


@dataclass
class Packet:
    context: int
    flow_tag: int
    vector: int
    alerts: list = field(default_factory=list)
    drops: int = 0


# ---------------------------------------------------------------
# Correlator
# ---------------------------------------------------------------

class Correlator:
    def __init__(self, batch_contexts=4):
        self.batch_contexts = batch_contexts
        self.control = 1
        self.fragment_table = {}
        self.action = {}
        self.mask_words = {}
        self.flow_tag = {}
        self.vectors = {}
        self.event_count = 0
        self.packet_count = 0
        self.alert_count = 0
        self.drop_count = 0

    # configuration
    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == 0x0000:
            self.control = data & 1
        elif address in (0x0004,):
            pass
        elif 0x0008 <= address <= 0x0018:
            return SLVERR
        elif 0x1000 <= address < 0x2000:
            self.fragment_table[(address - 0x1000) // 4] = data
        elif 0x2000 <= address < 0x2200:
            return SLVERR
        elif 0x4000 <= address < 0x5000:
            self.action[(address - 0x4000) // 4] = data
        elif 0x8000 <= address <= 0xFFFC:
            rule, word = divmod(address - 0x8000, 32)
            self.mask_words[(rule, word // 4)] = data
        else:
            return DECERR
        return OKAY

    def read(self, address):
        """Return the expected read data, or None where it is not known."""
        address &= 0xFFFC
        counters = {0x0008: self.event_count, 0x000C: self.packet_count,
                    0x0010: self.alert_count, 0x0014: self.drop_count}
        if address == 0x0000:
            return self.control
        if address in counters:
            return counters[address] & 0xFFFFFFFF
        if address == 0x0018:
            return self.batch_contexts | PARTITIONS << 4 | (RULES // PARTITIONS // 4) << 8
        if 0x1000 <= address < 0x2000:
            return self.fragment_table.get((address - 0x1000) // 4)
        if 0x2000 <= address < 0x2200:
            return self.flow_tag.get((address - 0x2000) // 4)
        if 0x4000 <= address < 0x5000:
            return self.action.get((address - 0x4000) // 4)
        if 0x8000 <= address <= 0xFFFC:
            rule, word = divmod(address - 0x8000, 32)
            return self.mask_words.get((rule, word // 4))
        return None

    def mask(self, rule):
        return sum(self.mask_words.get((rule, w), 0) << (32 * w) for w in range(8))

    # traffic
    def event(self, lane, context, fragment, offset):
        self.event_count += 1
        entry = self.fragment_table.get(fragment)
        if entry is None:
            raise ValueError(f"event on fragment {fragment:#x} whose entry was never written")
        hit = fragment_hit(entry, offset)
        if hit:
            self.vectors[context] = self.vectors.get(context, 0) | 1 << fragment
        return hit

    def packet_end(self, context, flow_tag):
        self.packet_count += 1
        self.flow_tag[context] = flow_tag
        packet = Packet(context, flow_tag, self.vectors.pop(context, 0))
        self.test(packet)
        return packet

    def test(self, packet):
        reported = set()
        for rule in range(RULES):
            partition = rule >> 2 & 3
            vector = packet.vector >> (FRAGMENTS_PER_PARTITION * partition) & ((1 << 256) - 1)
            mask = self.mask(rule)
            if mask == 0 or mask & ~vector:
                continue
            action = self.action.get(rule, 0)
            if not action >> 31 & 1:
                continue
            alert_id = action & 0xFF
            if alert_id in reported:
                packet.drops += 1
                continue
            reported.add(alert_id)
            word = alert_word(packet.flow_tag, rule, alert_id, action >> 8 & 0x7F, packet.context)
            packet.alerts.append(Alert(rule, packet.context, word))
        self.alert_count += len(packet.alerts)
        self.drop_count += packet.drops


def batch_order(batch):
    """Alerts of one batch as the encoder sends them: by rule, then by slot."""
    tagged = [(alert.rule, slot, alert) for slot, packet in enumerate(batch) for alert in packet.alerts]
    return [alert for _, _, alert in sorted(tagged, key=lambda item: item[:2])]


# ---------------------------------------------------------------
# Replay of a vector file
# ---------------------------------------------------------------

def replay(records, batch_contexts=4):
    model = Correlator(batch_contexts)
    expected = {}
    produced = {}
    errors = []
    for kind, a, b, c in records:
        if kind == KIND_WRITE:
            model.write(a, b)
        elif kind == KIND_EVENT:
            model.event(a, b, c >> 16, c & 0xFFFF)
        elif kind == KIND_PACKET_END:
            packet = model.packet_end(b, c)
            produced.setdefault(b, []).extend(alert.word for alert in packet.alerts)
        elif kind == KIND_ALERT:
            expected.setdefault(b & 0x7F, []).append(a << 32 | b)
        elif kind == KIND_READ:
            data = model.read(a)
            if data != b:
                errors.append(f"read {a:#06x}: file {b:#010x}, model {data}")
        elif kind == KIND_END:
            break
    for context in sorted(set(expected) | set(produced)):
        if expected.get(context, []) != produced.get(context, []):
            errors.append(f"context {context}: alerts differ from the model")
    alerts = sum(len(words) for words in produced.values())
    return alerts, errors


def main():
    parser = argparse.ArgumentParser(description="Check a directed vector file against the model.")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--batch-contexts", type=int, default=4)
    arguments = parser.parse_args()
    failed = 0
    for name in arguments.files:
        with open(name) as handle:
            alerts, errors = replay(parse_records(handle), arguments.batch_contexts)
        for error in errors:
            print(f"{name}: {error}")
        failed += bool(errors)
        print(f"{name}: {alerts} alerts, {'FAIL' if errors else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
