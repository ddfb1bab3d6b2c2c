#!/usr/bin/env python3
"""Writes the testbench's traffic case from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rmr_model import (  # noqa: E402
    CONTROL_LIVE_MASK,
    PIPES,
    PORTS,
    TABLE_CONTROL,
    TABLE_GROUP_HEAD,
    TABLE_NODE,
    TABLE_OVERRIDE,
    TABLE_RANGE,
    Descriptor,
    GroupHead,
    Node,
    Override,
    RangeEntry,
    RmrModel,
    UnwrittenEntry,
)

COMMAND = "python3 model/gen_cases.py"
SEED = 0x524D
CASE_FILE = "model_traffic.hex"

KIND_END = 0
KIND_TABLE = 1
KIND_PACKET = 2
KIND_REPLICA = 3
KIND_RELEASE = 4

GROUP_NUMBERS = 8
LISTS_PER_SLICE = 6
PACKETS = 150


# Records

def table_record(slice_number, table, index, data):
    return KIND_TABLE << 316 | slice_number << 314 | table << 311 | index << 302 | data


def packet_record(descriptor, header):
    return KIND_PACKET << 316 | descriptor << 240 | header


def replica_record(pipe, word):
    return KIND_REPLICA << 316 | pipe << 314 | word


def release_record(pipe, handle):
    return KIND_RELEASE << 316 | pipe << 314 | handle


def parse_case(text):
    """Return the records of a case file as (kind, word) pairs."""
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        if len(line) != 80:
            raise ValueError(f"line {number}: {len(line)} hex digits, expected 80")
        word = int(line, 16)
        records.append((word >> 316, word))
    return records


# Tables

class CaseBuilder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.writes = []
        self.lists = [dict() for _ in range(PIPES)]
        self.live_masks = []
        self.overrides_filled = [0] * PIPES
        self.offsets = []

    def write(self, slice_number, table, index, data):
        self.writes.append((slice_number, table, index, data))

    def spare(self, width):
        return self.random.getrandbits(width) if self.random.random() < 0.3 else 0

    def build_tables(self):
        rng = self.random
        self.groups = rng.sample(range(256), GROUP_NUMBERS)
        self.loop_group = self.groups[-1]

        # live masks
        for slice_number in range(PIPES):
            down = rng.sample(range(PORTS), [2, 3, 0, 4][slice_number])
            mask = 0xFFFF & ~sum(1 << port for port in down)
            self.live_masks.append(mask)
            self.write(slice_number, TABLE_CONTROL, CONTROL_LIVE_MASK, mask)

        # range tables: sorted, unsorted, sorted and full, unsorted and sparse
        self.boundaries = []
        for slice_number in range(PIPES):
            entries = [RangeEntry(rng.getrandbits(16), rng.randrange(16), False) for _ in range(16)]
            classes = rng.sample(range(16), 16)
            if slice_number == 0:
                for number, boundary in enumerate(sorted(rng.sample(range(0x0800, 0x10000), 6))):
                    entries[number * 2] = RangeEntry(boundary, classes[number])
            elif slice_number == 1:
                boundaries = sorted(rng.sample(range(0x0400, 0x10000), 10))
                boundaries[2], boundaries[3] = boundaries[3], boundaries[2]
                boundaries[7], boundaries[8] = boundaries[8], boundaries[7]
                for number, boundary in zip(sorted(rng.sample(range(16), 10)), boundaries):
                    entries[number] = RangeEntry(boundary, classes[number])
            elif slice_number == 2:
                boundaries = sorted(rng.sample(range(0x0200, 0x10000), 16))
                entries = [RangeEntry(boundary, override_class)
                           for boundary, override_class in zip(boundaries, classes)]
            else:
                # entry 3 lies between the other two, so entry 9 shadows it
                low, middle, high = sorted(rng.sample(range(0x1000, 0x10000), 3))
                entries[3] = RangeEntry(middle, classes[0])
                entries[9] = RangeEntry(low, classes[1])
                entries[14] = RangeEntry(high, classes[2])
            self.boundaries.append([entry.boundary for entry in entries if entry.valid])
            for index, entry in enumerate(entries):
                self.write(slice_number, TABLE_RANGE, index, entry.encode())

        for slice_number in range(PIPES):
            self.build_slice(slice_number)

    def replication_id(self, slice_number):
        rng = self.random
        boundaries = self.boundaries[slice_number]
        choice = rng.random()
        if choice < 0.2:
            return rng.randrange(min(boundaries))
        if choice < 0.7:
            return min(0xFFFF, max(0, rng.choice(boundaries) + rng.choice([-1, 0, 0, 1, 37])))
        return rng.getrandbits(16)

    def bitmap(self, slice_number, live):
        rng = self.random
        ports = rng.sample(range(PORTS), rng.choice([1, 1, 2, 2, 3, 4]))
        mask = sum(1 << port for port in ports)
        live_mask = self.live_masks[slice_number]
        if not live:
            return mask & ~live_mask
        return mask | 1 << rng.choice([port for port in range(PORTS) if live_mask >> port & 1])

    def build_slice(self, slice_number):
        rng = self.random
        free = list(range(512))
        rng.shuffle(free)
        if slice_number == 3:
            listed = rng.sample(self.groups[1:-1], LISTS_PER_SLICE - 1) + [self.loop_group]
        elif slice_number == 1:
            listed = rng.sample(self.groups[1:-1], LISTS_PER_SLICE)
        else:
            listed = rng.sample(self.groups[:-1], LISTS_PER_SLICE)

        for group in self.groups:
            if group not in listed:
                # one valid head with bad parity in slices 1 and 3, the others are invalid
                bad = slice_number in (1, 3) and group == self.groups[0]
                head = GroupHead(rng.randrange(512), bad, self.spare(21), parity_good=not bad)
                self.write(slice_number, TABLE_GROUP_HEAD, group, head.encode())
                continue

            length = rng.randint(1, 8)
            if group == self.loop_group:
                length = 4
            pointers = [free.pop() for _ in range(length)]
            nodes = []
            for position in range(length):
                tail = length >= 3 and position >= length - 2 and rng.random() < 0.5
                if group == listed[0]:
                    tail = position == length - 1
                if group == self.loop_group:
                    tail = position == 3
                nodes.append(Node(
                    replication_id=self.replication_id(slice_number),
                    bitmap=0 if tail and rng.random() < 0.3 else self.bitmap(slice_number, not tail),
                    next_pointer=pointers[position + 1] if position + 1 < length else rng.randrange(512),
                    end=position == length - 1,
                    spare=self.spare(21),
                ))

            # repeated replication ID, so that one xid skips two nodes
            if length >= 4 and rng.random() < 0.5:
                nodes[2].replication_id = nodes[0].replication_id

            if group == self.loop_group:
                # head, then a three-node loop whose third node masks to nothing
                live_ports = [port for port in range(PORTS) if self.live_masks[slice_number] >> port & 1]
                nodes[1].bitmap = 1 << rng.choice(live_ports)
                nodes[2].bitmap = 1 << rng.choice(live_ports)
                nodes[3].bitmap &= ~self.live_masks[slice_number]
                nodes[3].end = False
                nodes[3].next_pointer = pointers[1]
            if slice_number in (0, 2) and group == listed[1]:
                while len(nodes) < 3:
                    nodes.append(Node(self.replication_id(slice_number), self.bitmap(slice_number, True)))
                    pointers.append(free.pop())
                    nodes[-2].end = False
                    nodes[-2].next_pointer = pointers[-1]
                nodes[len(nodes) // 2].parity_good = False

            self.lists[slice_number][group] = nodes
            head = GroupHead(pointers[0], True, self.spare(21))
            self.write(slice_number, TABLE_GROUP_HEAD, group, head.encode())
            for pointer, node in zip(pointers, nodes):
                self.write(slice_number, TABLE_NODE, pointer, node.encode())

    def override(self, slice_number):
        rng = self.random
        if not self.offsets:
            self.offsets = list(range(32))
            rng.shuffle(self.offsets)
        mask = rng.choice([0x00, 0x3F, 0x01, 0x20, 0x15, 0x2A, rng.getrandbits(6), rng.getrandbits(6)])
        # the fourth entry of every slice has bad parity
        self.overrides_filled[slice_number] += 1
        good = self.overrides_filled[slice_number] != 4
        return Override(rng.randbytes(6), mask, self.offsets.pop(), self.spare(4), good)

    # packets

    def build_packets(self):
        rng = self.random
        handles = rng.sample(range(1 << 28), PACKETS)
        masks = [0] * 2 + [1, 2, 4, 8] * 8 + [rng.randrange(1, 16) for _ in range(PACKETS - 34)]
        rng.shuffle(masks)
        loop_packet = PACKETS // 2
        masks[loop_packet] = 0b1001

        self.packets = []
        for number, handle in enumerate(handles):
            pipe_mask = masks[number]
            group = rng.choice(self.groups[:-1])
            pipes = [pipe for pipe in range(PIPES) if pipe_mask >> pipe & 1]

            ingress = rng.randrange(64)
            prune = rng.random() < 0.3
            if prune and pipes:
                # take the ingress port from a list that the packet will walk
                pipe = rng.choice(pipes)
                nodes = self.lists[pipe].get(group)
                ports = [port for node in nodes or [] for port in range(PORTS) if node.bitmap >> port & 1]
                ingress = pipe << 4 | (rng.choice(ports) if ports else rng.randrange(PORTS))

            xid_enable = rng.random() < 0.25
            xid = rng.getrandbits(16)
            if xid_enable and pipes and rng.random() < 0.8:
                nodes = self.lists[rng.choice(pipes)].get(group)
                if nodes:
                    xid = rng.choice(nodes).replication_id

            # The loop packet stops at the walk limit. The nodes at walk positions
            # 512 and 513 both send, so a limit off by one changes the replica count.
            if number == loop_packet:
                group = self.loop_group
                prune = False
                xid_enable = False

            descriptor = Descriptor(handle, group, ingress, pipe_mask, prune, xid_enable, xid)
            self.packets.append((descriptor.encode(), rng.getrandbits(240)))

    def fill_overrides(self):
        """Write an override entry wherever the traffic reads one."""
        model = RmrModel()
        for write in self.writes:
            model.write_entry(*write)
        for descriptor, header in self.packets:
            while True:
                try:
                    model.send(descriptor, header)
                    break
                except UnwrittenEntry as missing:
                    if missing.table != TABLE_OVERRIDE:
                        raise
                    entry = self.override(missing.slice_number).encode()
                    write = (missing.slice_number, TABLE_OVERRIDE, missing.index, entry)
                    self.write(*write)
                    model.write_entry(*write)


def build_case(seed=SEED):
    builder = CaseBuilder(seed)
    builder.build_tables()
    builder.build_packets()
    builder.fill_overrides()

    # the expected results come from a fresh model fed exactly the records
    model = RmrModel()
    for write in builder.writes:
        model.write_entry(*write)
    for descriptor, header in builder.packets:
        model.send(descriptor, header)
    model.release_all()
    return builder, model


def write_case(out_dir):
    builder, model = build_case()
    lines = []

    tables = [table for _, table, _, _ in builder.writes]
    replicas = sum(len(pipe) for pipe in model.replicas)
    releases = sum(len(pipe) for pipe in model.releases)
    lines += [
        f"// {CASE_FILE}: generated by model/gen_cases.py, do not edit",
        f"// rebuild: {COMMAND}",
        f"// {len(builder.writes)} table writes ({tables.count(TABLE_GROUP_HEAD)} group head, "
        f"{tables.count(TABLE_NODE)} node, {tables.count(TABLE_OVERRIDE)} override, "
        f"{tables.count(TABLE_RANGE)} range, {tables.count(TABLE_CONTROL)} live mask), "
        f"{len(builder.packets)} packets, {replicas} replicas, {releases} releases",
    ]
    for slice_number in range(PIPES):
        parity_errors, walk_errors = model.errors(slice_number)
        lines.append(f"// ERRORS of slice {slice_number} at the end: "
                     f"{parity_errors} parity, {walk_errors} walk limit")

    lines.append("// table writes")
    lines += [f"{table_record(*write):080x}" for write in builder.writes]
    lines.append("// packets in sending order")
    lines += [f"{packet_record(*packet):080x}" for packet in builder.packets]
    for pipe in range(PIPES):
        lines.append(f"// replicas of pipe {pipe} in leaving order")
        lines += [f"{replica_record(pipe, replica.encode()):080x}" for replica in model.replicas[pipe]]
    for pipe in range(PIPES):
        lines.append(f"// releases on lane {pipe}, in any order")
        lines += [f"{release_record(pipe, handle):080x}" for handle in model.releases[pipe]]
    lines.append("// end")
    lines.append(f"{KIND_END:080x}")

    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / CASE_FILE
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=Path, default=default, help="output folder (default tests/cases)")
    arguments = parser.parse_args()
    print(write_case(arguments.out))


if __name__ == "__main__":
    main()
