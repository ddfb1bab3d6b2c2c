"""Hand-worked checks of the reference model against the Embroidery-RMR interface."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from rmr_model import (  # noqa: E402
    CONTROL_ERRORS,
    CONTROL_FENCE,
    CONTROL_LIVE_MASK,
    REG_IRQ_ENABLE,
    REG_IRQ_STATUS,
    REG_STATUS,
    REG_TBL_ADDR,
    REG_TBL_CMD,
    REG_TBL_RDATA0,
    REG_TBL_RDATA1,
    REG_TBL_WDATA0,
    REG_TBL_WDATA1,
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
    Replica,
    RmrModel,
    UnwrittenEntry,
    merge_override,
    range_class,
    replica_parity_errors,
)

AA_HEADER = int("aa" * 30, 16)
VALUES = bytes([0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F])


def header_with(changes):
    values = [0xAA] * 30
    for position, value in changes.items():
        values[position] = value
    return int.from_bytes(bytes(values), "little")


def block():
    """Every slice with all ports live, one class-0 range entry and empty overrides."""
    model = RmrModel()
    for slice_number in range(4):
        model.set_live_mask(slice_number, 0xFFFF)
        for index in range(16):
            model.write_entry(slice_number, TABLE_RANGE, index, RangeEntry(0, 0, index == 0).encode())
        for index in range(256):
            model.write_entry(slice_number, TABLE_OVERRIDE, index, Override(bytes(6), 0, 0).encode())
            model.write_entry(slice_number, TABLE_GROUP_HEAD, index, GroupHead(0, False).encode())
    return model


def write_list(model, slice_number, group, nodes):
    """nodes: (pointer, Node) in list order; next pointers and end bits are filled in."""
    for position, (pointer, node) in enumerate(nodes):
        last = position == len(nodes) - 1
        node.end = last
        node.next_pointer = 0 if last else nodes[position + 1][0]
        model.write_entry(slice_number, TABLE_NODE, pointer, node.encode())
    model.write_entry(slice_number, TABLE_GROUP_HEAD, group, GroupHead(nodes[0][0], True).encode())


def ports(result):
    return [replica.port for replica in result.replicas]


# Formats

def test_descriptor_bit_positions():
    descriptor = Descriptor(handle=0x0000001, group=0x80, ingress_port=0x21, pipe_mask=0x5,
                            prune=True, xid_enable=False, xid=0x0001)
    expected = sum(1 << bit for bit in (0, 28, 30, 46, 51, 59, 60, 62))
    assert descriptor.encode() == expected
    assert Descriptor.decode(expected) == descriptor


def test_replica_bit_positions_and_parity():
    replica = Replica(header=0, handle=1, replication_id=3, port=5, override_class=2,
                      ingress_port=0x21, first=True, applied=False)
    # nine metadata ones, so the metadata parity bit 300 is set
    expected = sum(1 << bit for bit in (240, 268, 269, 284, 286, 289, 292, 297, 298, 300))
    assert replica.encode() == expected
    assert Replica.decode(expected) == replica
    assert replica_parity_errors(expected ^ 1 << 300) == ["metadata"]
    with pytest.raises(ValueError):
        Replica.decode(expected ^ 1 << 150)


def test_entry_parity_is_even():
    assert GroupHead(0x005, True).encode() == 0x0000_0205 | 1 << 31
    assert GroupHead(0x007, True).encode() == 0x0000_0207
    node = Node(replication_id=0x0001, bitmap=0x0001, next_pointer=0x100, end=False)
    assert node.encode() == 0x0000_0100_0001_0001 | 1 << 63
    assert not GroupHead.decode(0x0000_0205).parity_good
    assert Override.decode(Override(VALUES, 0x3F, 24, spare=5).encode()) == Override(VALUES, 0x3F, 24, spare=5)


# Range table

SORTED = [RangeEntry(0x0100, 1), RangeEntry(0x0400, 2), RangeEntry(0x1000, 3), RangeEntry(0x8000, 8)] + \
    [RangeEntry(0, 9, False)] * 12
UNSORTED = [RangeEntry(0x2000, 5), RangeEntry(0x0800, 6), RangeEntry(0x1000, 7),
            RangeEntry(0x0000, 9, False), RangeEntry(0xFFFF, 9, False), RangeEntry(0x3000, 4)] + \
    [RangeEntry(0, 9, False)] * 10


@pytest.mark.parametrize("entries, replication_id, expected", [
    (SORTED, 0x0100, 1),
    (SORTED, 0x03FF, 1),
    (SORTED, 0x0400, 2),
    (SORTED, 0x7FFF, 3),
    (SORTED, 0xFFFF, 8),
    (SORTED, 0x0050, 8),
    (UNSORTED, 0x2500, 7),
    (UNSORTED, 0x0900, 6),
    (UNSORTED, 0x0100, 4),
    (UNSORTED, 0x3000, 4),
    ([RangeEntry(0x0000, 9, False)] * 16, 0x1234, 0),
])
def test_range_class(entries, replication_id, expected):
    assert range_class(entries, replication_id) == expected


# Override merge

@pytest.mark.parametrize("offset, mask, changes, applied, checks", [
    (0, 0b101011, {0: 0x01, 1: 0x03, 3: 0x0F, 5: 0x3F}, True, 0b0010),
    (8, 0b000111, {8: 0x01, 9: 0x03, 10: 0x07}, True, 0b0110),
    (24, 0b111111, {24: 0x01, 25: 0x03, 26: 0x07, 27: 0x0F, 28: 0x1F, 29: 0x3F}, True, 0b1000),
    (27, 0b111011, {27: 0x01, 28: 0x03}, True, 0b1000),
    (31, 0b000001, {}, True, 0b0000),
    (5, 0b000000, {}, False, 0b0000),
])
def test_merge(offset, mask, changes, applied, checks):
    merged, was_applied = merge_override(AA_HEADER, Override(VALUES, mask, offset))
    assert merged == header_with(changes)
    assert was_applied == applied
    replica = Replica(merged, 0, 0, 0, 0, 0, False, was_applied).encode()
    assert replica >> 301 == checks >> 1
    assert replica >> 300 & 1 == int(applied)


def test_override_follows_class_and_port():
    model = block()
    model.write_entry(0, TABLE_RANGE, 1, RangeEntry(0x0400, 2).encode())
    model.write_entry(0, TABLE_OVERRIDE, 0x23, Override(VALUES, 0b000001, 0).encode())
    write_list(model, 0, 4, [(7, Node(0x0500, 0b1100))])

    sent = model.send(Descriptor(0x77, 4, 0x10, 0b0001), AA_HEADER)
    first, second = sent.pipes[0].replicas
    assert (first.port, first.override_class, first.applied, first.header) == (2, 2, False, AA_HEADER)
    assert (second.port, second.override_class, second.applied) == (3, 2, True)
    assert second.header == header_with({0: 0x01})
    assert (first.first, second.first) == (True, False)


# Walk

def test_prune_and_xid():
    model = block()
    write_list(model, 1, 7, [(3, Node(0x0100, 1 << 2 | 1 << 5 | 1 << 9)),
                             (260, Node(0x0200, 1 << 5 | 1 << 6))])
    header = 0x1234

    plain = model.send(Descriptor(0x101, 7, 0x15, 0b0010), header)
    assert ports(plain.pipes[1]) == [2, 5, 9, 5, 6]
    assert [replica.first for replica in plain.pipes[1].replicas] == [True, False, False, False, False]

    pruned = model.send(Descriptor(0x102, 7, 0x15, 0b0010, prune=True), header)
    assert ports(pruned.pipes[1]) == [2, 9, 6]

    other_pipe = model.send(Descriptor(0x103, 7, 0x05, 0b0010, prune=True), header)
    assert ports(other_pipe.pipes[1]) == [2, 5, 9, 5, 6]

    skipped = model.send(Descriptor(0x104, 7, 0x15, 0b0010, xid_enable=True, xid=0x0100), header)
    assert ports(skipped.pipes[1]) == [5, 6]
    assert skipped.pipes[1].replicas[0].first

    both = model.send(Descriptor(0x105, 7, 0x15, 0b0010, prune=True, xid_enable=True, xid=0x0100), header)
    assert ports(both.pipes[1]) == [6]

    missed = model.send(Descriptor(0x106, 7, 0x15, 0b0010, xid_enable=True, xid=0x0300), header)
    assert ports(missed.pipes[1]) == [2, 5, 9, 5, 6]


def test_live_mask():
    model = block()
    model.set_live_mask(2, 0x00FF)
    write_list(model, 2, 9, [(0, Node(0x0010, 0x0F0F))])
    assert ports(model.send(Descriptor(0x1, 9, 0, 0b0100), 0).pipes[2]) == [0, 1, 2, 3]
    assert model.table_command(2, TABLE_CONTROL, CONTROL_LIVE_MASK, False).read_data == 0x00FF


def test_list_ending_in_masked_nodes_releases_once():
    model = block()
    model.set_live_mask(2, 0x00FF)
    write_list(model, 2, 9, [(10, Node(0x0010, 1 << 1)),
                             (300, Node(0x0020, 1 << 9 | 1 << 12)),
                             (11, Node(0x0030, 0))])
    write_list(model, 2, 10, [(20, Node(0x0040, 1 << 15))])

    sent = model.send(Descriptor(0xAB, 9, 0, 0b0100), 0)
    assert ports(sent.pipes[2]) == [1]
    assert sent.pipes[2].nodes_walked == 3
    quiet = model.send(Descriptor(0xAC, 10, 0, 0b0100), 0)
    assert quiet.pipes[2].replicas == []

    model.release_all()
    assert model.releases == [[], [], [0xAB, 0xAC], []]
    assert model.errors(2) == (0, 0)


def test_pipe_mask_zero_is_dropped():
    model = block()
    model.write_entry(0, TABLE_GROUP_HEAD, 1, GroupHead(0, True, parity_good=False).encode())
    model.send(Descriptor(0x5, 1, 0, 0b0000), 0)
    model.release_all()
    assert model.replicas == [[], [], [], []]
    assert model.releases == [[], [], [], []]
    assert model.errors(0) == (0, 0)


def test_walk_limit_on_a_loop():
    model = block()
    model.set_live_mask(3, 0xFFEF)
    # head 5, then 6 -> 7 -> 8 -> 6; node 8 has only port 4, which is down
    model.write_entry(3, TABLE_NODE, 5, Node(0x0001, 0b0011, 6, False).encode())
    model.write_entry(3, TABLE_NODE, 6, Node(0x0002, 0b0100, 7, False).encode())
    model.write_entry(3, TABLE_NODE, 7, Node(0x0003, 0b1000, 8, False).encode())
    model.write_entry(3, TABLE_NODE, 8, Node(0x0004, 0b10000, 6, False).encode())
    model.write_entry(3, TABLE_GROUP_HEAD, 200, GroupHead(5, True).encode())

    result = model.send(Descriptor(0x3C, 200, 0, 0b1000), 0).pipes[3]
    # nodes 2, 5, .. 512 are node 6 (171 of them), nodes 3, 6, .. 510 are node 7 (170)
    assert result.nodes_walked == 512
    assert len(result.replicas) == 2 + 171 + 170
    assert result.replicas[-1].port == 2
    assert model.errors(3) == (0, 1)
    model.release_all()
    assert model.releases[3] == [0x3C]


def test_walk_of_exactly_512_nodes_is_legal():
    model = block()
    for pointer in range(512):
        node = Node(pointer, 1 << 7 if pointer == 511 else 0, pointer + 1, pointer == 511)
        model.write_entry(0, TABLE_NODE, pointer, node.encode())
    model.write_entry(0, TABLE_GROUP_HEAD, 3, GroupHead(0, True).encode())

    result = model.send(Descriptor(0x9, 3, 0, 0b0001), 0).pipes[0]
    assert result.nodes_walked == 512
    assert ports(result) == [7]
    assert model.errors(0) == (0, 0)


# Parity errors

def test_group_head_parity_error():
    model = block()
    write_list(model, 0, 2, [(0, Node(0x0001, 0x0001))])
    model.write_entry(0, TABLE_GROUP_HEAD, 2, GroupHead(0, True, parity_good=False).encode())
    sent = model.send(Descriptor(0x11, 2, 0, 0b0001), 0)
    assert sent.pipes[0].replicas == []
    assert model.errors(0) == (1, 0)
    model.release_all()
    assert model.releases[0] == [0x11]


def test_invalid_group_head_counts_nothing():
    model = block()
    sent = model.send(Descriptor(0x12, 2, 0, 0b0001), 0)
    assert sent.pipes[0].replicas == []
    assert model.errors(0) == (0, 0)


def test_node_parity_error_ends_the_walk():
    model = block()
    write_list(model, 1, 2, [(1, Node(0x0001, 1 << 1)),
                             (2, Node(0x0002, 1 << 2, parity_good=False)),
                             (3, Node(0x0003, 1 << 3))])
    node = Node.decode(model.slices[1].node[2])
    assert not node.parity_good
    sent = model.send(Descriptor(0x13, 2, 0, 0b0010), 0)
    assert ports(sent.pipes[1]) == [1]
    assert model.errors(1) == (1, 0)
    model.release_all()
    assert model.releases[1] == [0x13]


def test_override_parity_error_sends_the_replica_unmerged():
    model = block()
    model.write_entry(2, TABLE_OVERRIDE, 0x04, Override(VALUES, 0x3F, 0, parity_good=False).encode())
    write_list(model, 2, 2, [(1, Node(0x0001, 1 << 4 | 1 << 5))])
    for handle in (0x21, 0x22):
        sent = model.send(Descriptor(handle, 2, 0, 0b0100), AA_HEADER)
        bad, good = sent.pipes[2].replicas
        assert (bad.port, bad.header, bad.applied, bad.override_class) == (4, AA_HEADER, False, 0)
        assert good.port == 5
    assert model.errors(2) == (2, 0)


def test_error_counters_saturate_and_clear():
    model = block()
    model.write_entry(0, TABLE_GROUP_HEAD, 2, GroupHead(0, True, parity_good=False).encode())
    model.slices[0].parity_errors = 0xFFFE
    model.send(Descriptor(0x1, 2, 0, 0b0001), 0)
    model.send(Descriptor(0x2, 2, 0, 0b0001), 0)
    assert model.table_command(0, TABLE_CONTROL, CONTROL_ERRORS, False).read_data == 0x0000_FFFF
    assert model.table_command(0, TABLE_CONTROL, CONTROL_ERRORS, True, 0).ok
    assert model.errors(0) == (0, 0)


# Drain fence

def fence(model):
    return model.table_command(0, TABLE_CONTROL, CONTROL_FENCE, True)


def fence_state(model):
    return model.table_command(0, TABLE_CONTROL, CONTROL_FENCE, False).read_data


def test_fence_with_out_of_order_releases():
    model = block()
    assert fence_state(model) == 0b00
    model.send(Descriptor(0xA0, 0, 0, 0b0011), 0)
    model.send(Descriptor(0xA1, 0, 0, 0b0001), 0)
    assert fence(model).ok
    assert fence_state(model) == 0b01

    # a packet sent after the start, released first, must not end the fence
    late = model.send(Descriptor(0xA2, 0, 0, 0b0011), 0)
    assert late.pipes[0].epoch == 1
    assert model.release(0, 0xA2) == 1
    assert model.release(1, 0xA2) == 1
    assert fence_state(model) == 0b01
    assert not fence(model).ok

    assert model.release(1, 0xA0) == 0
    assert model.release(0, 0xA1) == 0
    assert fence_state(model) == 0b01
    assert model.release(0, 0xA0) == 0
    assert fence_state(model) == 0b10


def test_fence_epoch_reuse():
    model = block()
    model.send(Descriptor(0xB0, 0, 0, 0b0001), 0)
    assert fence(model).ok
    model.send(Descriptor(0xB1, 0, 0, 0b0100), 0)
    model.release(0, 0xB0)
    assert fence_state(model) == 0b10

    # the second fence waits for B1, which was sent under the first fence
    assert fence(model).ok
    model.send(Descriptor(0xB2, 0, 0, 0b0100), 0)
    model.release(2, 0xB2)
    assert fence_state(model) == 0b01
    model.release(2, 0xB1)
    assert fence_state(model) == 0b10

    # nothing outstanding, so the third fence is done at once
    assert fence(model).ok
    assert fence_state(model) == 0b10
    assert model.irq_status() == 0b100


def test_fence_ignores_slice_field():
    model = block()
    model.send(Descriptor(0xC0, 0, 0, 0b1000), 0)
    assert model.table_command(1, TABLE_CONTROL, CONTROL_FENCE, True).ok
    assert model.table_command(2, TABLE_CONTROL, CONTROL_FENCE, False).read_data == 0b01
    model.release(3, 0xC0)
    assert model.table_command(3, TABLE_CONTROL, CONTROL_FENCE, False).read_data == 0b10


# Table commands and registers

@pytest.mark.parametrize("table, index", [
    (5, 0), (6, 0), (7, 0),
    (TABLE_GROUP_HEAD, 256), (TABLE_OVERRIDE, 256), (TABLE_RANGE, 16), (TABLE_CONTROL, 3),
])
def test_command_errors(table, index):
    model = block()
    assert not model.table_command(0, table, index, True, 0xFFFF).ok
    assert not model.table_command(0, table, index, False).ok


def test_table_widths():
    model = block()
    model.write_entry(1, TABLE_GROUP_HEAD, 255, 0xFFFF_FFFF_8000_0000)
    assert model.table_command(1, TABLE_GROUP_HEAD, 255, False).read_data == 0x8000_0000
    model.write_entry(1, TABLE_RANGE, 15, 0xFFFF_FFFF_FFFF_FFFF)
    assert model.table_command(1, TABLE_RANGE, 15, False).read_data == 0x1F_FFFF
    model.write_entry(1, TABLE_NODE, 511, 0x8000_0000_0000_0001)
    assert model.table_command(1, TABLE_NODE, 511, False).read_data == 0x8000_0000_0000_0001


def test_unwritten_entry_is_an_error():
    model = RmrModel()
    with pytest.raises(UnwrittenEntry):
        model.send(Descriptor(0x1, 0, 0, 0b0001), 0)


def test_apb_table_access():
    model = block()
    model.apb_write(REG_TBL_ADDR, 2 << 12 | TABLE_NODE << 9 | 300)
    model.apb_write(REG_TBL_WDATA0, 0x89AB_CDEF)
    model.apb_write(REG_TBL_WDATA1, 0x0123_4567)
    assert not model.apb_write(REG_TBL_CMD, 1)
    assert model.slices[2].node[300] == 0x0123_4567_89AB_CDEF

    assert not model.apb_write(REG_TBL_CMD, 0)
    assert model.apb_read(REG_TBL_RDATA0) == (0x89AB_CDEF, False)
    assert model.apb_read(REG_TBL_RDATA1) == (0x0123_4567, False)
    assert model.apb_read(REG_TBL_CMD) == (0b00, False)

    # a refused read keeps the last good read data
    model.apb_write(REG_TBL_ADDR, 5 << 9)
    assert model.apb_write(REG_TBL_CMD, 0)
    assert model.apb_read(REG_TBL_CMD) == (0b10, False)
    assert model.apb_read(REG_TBL_RDATA0) == (0x89AB_CDEF, False)

    assert model.apb_write(REG_STATUS, 1)
    assert model.apb_read(0x100) == (0, True)


def test_clk_reset():
    model = block()
    write_list(model, 0, 2, [(0, Node(0x0001, 0x0001))])
    model.write_entry(0, TABLE_GROUP_HEAD, 3, GroupHead(0, True, parity_good=False).encode())
    model.send(Descriptor(0x1, 2, 0, 0b0001), 0)
    model.send(Descriptor(0x2, 3, 0, 0b0001), 0)
    fence(model)

    model.begin_clk_reset()
    assert model.apb_read(REG_STATUS) == (1, False)
    assert not model.table_command(0, TABLE_NODE, 0, False).ok
    with pytest.raises(RuntimeError):
        model.send(Descriptor(0x3, 2, 0, 0b0001), 0)
    model.end_clk_reset()

    assert model.outstanding(0) == []
    assert fence_state(model) == 0b00
    assert model.errors(0) == (0, 0)
    assert model.slices[0].live_mask == 0
    assert model.table_command(0, TABLE_NODE, 0, False).read_data == Node(0x0001, 0x0001).encode()


def test_irq():
    model = block()
    model.write_entry(0, TABLE_GROUP_HEAD, 2, GroupHead(0, True, parity_good=False).encode())
    model.send(Descriptor(0x1, 2, 0, 0b0001), 0)
    assert model.apb_read(REG_IRQ_STATUS) == (0b001, False)
    assert not model.irq()
    model.apb_write(REG_IRQ_ENABLE, 0b110)
    assert not model.irq()
    model.apb_write(REG_IRQ_ENABLE, 0b001)
    assert model.irq()
    model.reset_pclk()
    assert model.apb_read(REG_IRQ_ENABLE) == (0, False)


# Generated case

def test_case_file_is_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases" / gen_cases.CASE_FILE
    assert (tmp_path / gen_cases.CASE_FILE).read_text() == committed.read_text()


def test_case_file_replays():
    text = (ROOT / "tests" / "cases" / gen_cases.CASE_FILE).read_text()
    assert text.startswith("// model_traffic.hex: generated by model/gen_cases.py")
    records = gen_cases.parse_case(text)
    kinds = [kind for kind, _ in records]
    assert kinds == sorted(kinds[:-1], key=[1, 2, 3, 4].index) + [0]
    assert records[-1][1] == 0

    model = RmrModel()
    replicas = [[] for _ in range(4)]
    releases = [[] for _ in range(4)]
    for kind, word in records:
        if kind == 1:
            slice_number, table, index = word >> 314 & 3, word >> 311 & 7, word >> 302 & 0x1FF
            assert model.table_command(slice_number, table, index, True, word & (1 << 64) - 1).ok
        elif kind == 2:
            model.send(word >> 240 & (1 << 64) - 1, word & (1 << 240) - 1)
        elif kind == 3:
            replicas[word >> 314 & 3].append(word & (1 << 304) - 1)
        elif kind == 4:
            releases[word >> 314 & 3].append(word & (1 << 28) - 1)
    model.release_all()

    assert replicas == [[replica.encode() for replica in pipe] for pipe in model.replicas]
    assert [sorted(pipe) for pipe in releases] == [sorted(pipe) for pipe in model.releases]
    assert sum(len(pipe) for pipe in replicas) > 1000

    # the header states each slice's error counters at the end of the run
    stated = re.findall(r"^// ERRORS of slice (\d) at the end: (\d+) parity, (\d+) walk limit$", text, re.M)
    assert [tuple(map(int, line)) for line in stated] == [(n, *model.errors(n)) for n in range(4)]
    assert sum(result.walk_errors for packet in model.packets for result in packet.pipes.values()) == 1
