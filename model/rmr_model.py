"""Transaction-level reference model of Embroidery-RMR, written from the Embroidery-RMR interface."""

from __future__ import annotations

from dataclasses import dataclass, field

PIPES = 4
PORTS = 16
HEADER_BYTES = 30
WALK_LIMIT = 512
COUNTER_MAX = 0xFFFF

TABLE_GROUP_HEAD = 0
TABLE_NODE = 1
TABLE_OVERRIDE = 2
TABLE_RANGE = 3
TABLE_CONTROL = 4
TABLE_SIZE = {
    TABLE_GROUP_HEAD: 256,
    TABLE_NODE: 512,
    TABLE_OVERRIDE: 256,
    TABLE_RANGE: 16,
    TABLE_CONTROL: 3,
}

CONTROL_LIVE_MASK = 0
CONTROL_ERRORS = 1
CONTROL_FENCE = 2

REG_ID = 0x000
REG_STATUS = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_TBL_ADDR = 0x010
REG_TBL_WDATA0 = 0x014
REG_TBL_WDATA1 = 0x018
REG_TBL_CMD = 0x01C
REG_TBL_RDATA0 = 0x020
REG_TBL_RDATA1 = 0x024
ID_VALUE = 0x524D0001

# The model has no cycles. Each packet is handled whole when it is sent, so
# it always sees the tables and live mask as they were at that point (the
# "old entry" outcome where the specification leaves the order free).
OUTPUT_ORDER = {
    "replicas of one pipe": "fixed: packet order, then list order, then ascending port",
    "replicas of different pipes": "free",
    "releases on one lane": "free; exactly one per packet for each pipe its mask names",
    "releases on different lanes": "free",
    "table write against a packet already sent": "free; the model gives the old entry",
    "error counter increments": "free in time; only the totals are checked",
}


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def bits(value: int, msb: int, lsb: int) -> int:
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def header_bytes(header: int) -> list[int]:
    return [(header >> (8 * i)) & 0xFF for i in range(HEADER_BYTES)]


def header_from_bytes(values: list[int]) -> int:
    return sum((byte & 0xFF) << (8 * i) for i, byte in enumerate(values))


class UnwrittenEntry(Exception):
    """A packet or a table read used an entry that software never wrote."""

    def __init__(self, slice_number: int, table: int, index: int):
        super().__init__(f"slice {slice_number} table {table} index {index} was never written")
        self.slice_number = slice_number
        self.table = table
        self.index = index


# Descriptor

@dataclass
class Descriptor:
    handle: int
    group: int
    ingress_port: int
    pipe_mask: int
    prune: bool = False
    xid_enable: bool = False
    xid: int = 0

    def encode(self) -> int:
        return (
            (self.handle & 0xFFFFFFF)
            | int(self.prune) << 28
            | int(self.xid_enable) << 29
            | (self.xid & 0xFFFF) << 30
            | (self.ingress_port & 0x3F) << 46
            | (self.group & 0xFF) << 52
            | (self.pipe_mask & 0xF) << 60
        )

    @classmethod
    def decode(cls, word: int) -> Descriptor:
        return cls(
            handle=bits(word, 27, 0),
            prune=bool(bits(word, 28, 28)),
            xid_enable=bool(bits(word, 29, 29)),
            xid=bits(word, 45, 30),
            ingress_port=bits(word, 51, 46),
            group=bits(word, 59, 52),
            pipe_mask=bits(word, 63, 60),
        )


# Table entries

@dataclass
class GroupHead:
    pointer: int
    valid: bool
    spare: int = 0
    parity_good: bool = True

    def encode(self) -> int:
        body = (self.pointer & 0x1FF) | int(self.valid) << 9 | (self.spare & 0x1FFFFF) << 10
        return body | (parity(body) ^ (not self.parity_good)) << 31

    @classmethod
    def decode(cls, word: int) -> GroupHead:
        return cls(
            pointer=bits(word, 8, 0),
            valid=bool(bits(word, 9, 9)),
            spare=bits(word, 30, 10),
            parity_good=parity(word & 0xFFFFFFFF) == 0,
        )


@dataclass
class Node:
    replication_id: int
    bitmap: int
    next_pointer: int = 0
    end: bool = True
    spare: int = 0
    parity_good: bool = True

    def encode(self) -> int:
        body = (
            (self.replication_id & 0xFFFF)
            | (self.bitmap & 0xFFFF) << 16
            | (self.next_pointer & 0x1FF) << 32
            | int(self.end) << 41
            | (self.spare & 0x1FFFFF) << 42
        )
        return body | (parity(body) ^ (not self.parity_good)) << 63

    @classmethod
    def decode(cls, word: int) -> Node:
        return cls(
            replication_id=bits(word, 15, 0),
            bitmap=bits(word, 31, 16),
            next_pointer=bits(word, 40, 32),
            end=bool(bits(word, 41, 41)),
            spare=bits(word, 62, 42),
            parity_good=parity(word) == 0,
        )


@dataclass
class Override:
    values: bytes
    mask: int
    offset: int
    spare: int = 0
    parity_good: bool = True

    def encode(self) -> int:
        body = (
            int.from_bytes(bytes(self.values), "little")
            | (self.mask & 0x3F) << 48
            | (self.offset & 0x1F) << 54
            | (self.spare & 0xF) << 59
        )
        return body | (parity(body) ^ (not self.parity_good)) << 63

    @classmethod
    def decode(cls, word: int) -> Override:
        return cls(
            values=bits(word, 47, 0).to_bytes(6, "little"),
            mask=bits(word, 53, 48),
            offset=bits(word, 58, 54),
            spare=bits(word, 62, 59),
            parity_good=parity(word) == 0,
        )


@dataclass
class RangeEntry:
    boundary: int
    override_class: int
    valid: bool = True

    def encode(self) -> int:
        return (self.boundary & 0xFFFF) | (self.override_class & 0xF) << 16 | int(self.valid) << 20

    @classmethod
    def decode(cls, word: int) -> RangeEntry:
        return cls(
            boundary=bits(word, 15, 0),
            override_class=bits(word, 19, 16),
            valid=bool(bits(word, 20, 20)),
        )


def override_index(override_class: int, port: int) -> int:
    return (override_class & 0xF) << 4 | (port & 0xF)


# Replica

@dataclass
class Replica:
    header: int
    handle: int
    replication_id: int
    port: int
    override_class: int
    ingress_port: int
    first: bool
    applied: bool

    def encode(self) -> int:
        metadata = (
            (self.handle & 0xFFFFFFF)
            | (self.replication_id & 0xFFFF) << 28
            | (self.port & 0xF) << 44
            | (self.override_class & 0xF) << 48
            | (self.ingress_port & 0x3F) << 52
            | int(self.first) << 58
            | int(self.applied) << 59
        )
        header = self.header & ((1 << 240) - 1)
        checks = (
            parity(metadata)
            | parity(bits(header, 79, 0)) << 1
            | parity(bits(header, 159, 80)) << 2
            | parity(bits(header, 239, 160)) << 3
        )
        return header | metadata << 240 | checks << 300

    @classmethod
    def decode(cls, word: int, check_parity: bool = True) -> Replica:
        if check_parity and replica_parity_errors(word):
            raise ValueError(f"replica parity bad on {replica_parity_errors(word)}")
        return cls(
            header=bits(word, 239, 0),
            handle=bits(word, 267, 240),
            replication_id=bits(word, 283, 268),
            port=bits(word, 287, 284),
            override_class=bits(word, 291, 288),
            ingress_port=bits(word, 297, 292),
            first=bool(bits(word, 298, 298)),
            applied=bool(bits(word, 299, 299)),
        )


def replica_parity_errors(word: int) -> list[str]:
    groups = {"metadata": (300, 299, 240), "header low": (301, 79, 0),
              "header middle": (302, 159, 80), "header high": (303, 239, 160)}
    return [name for name, (check, msb, lsb) in groups.items()
            if parity(bits(word, msb, lsb)) != bits(word, check, check)]


# Lookup and merge

# Sorted entries give interval labelling, each interval held by its first
# boundary ("Fault-Tolerant Compact Routing based on Reduced Structural
# Information in Wormhole-Switching based Networks", Vounckx et al., section
# 1.3). The entry number decides, so unsorted entries have an exact result too.
def range_class(entries: list[RangeEntry], replication_id: int) -> int:
    chosen = None
    for number, entry in enumerate(entries):
        if entry.valid and entry.boundary <= replication_id:
            chosen = number
    if chosen is None:
        valid = [number for number, entry in enumerate(entries) if entry.valid]
        if not valid:
            return 0
        chosen = valid[-1]
    return entries[chosen].override_class


def merge_override(header: int, entry: Override) -> tuple[int, bool]:
    """Return the merged header and the "override applied" bit."""
    if not entry.parity_good:
        return header, False
    merged = header_bytes(header)
    for i in range(6):
        position = entry.offset + i
        if entry.mask >> i & 1 and position < HEADER_BYTES:
            merged[position] = entry.values[i]
    return header_from_bytes(merged), entry.mask != 0


# Slice

@dataclass
class PipeResult:
    replicas: list[Replica] = field(default_factory=list)
    epoch: int = 0
    nodes_walked: int = 0
    parity_errors: int = 0
    walk_errors: int = 0


@dataclass
class Outstanding:
    number: int
    handle: int
    epoch: int


class SliceState:
    def __init__(self, number: int):
        self.number = number
        self.group_head: list[int | None] = [None] * TABLE_SIZE[TABLE_GROUP_HEAD]
        self.node: list[int | None] = [None] * TABLE_SIZE[TABLE_NODE]
        self.override: list[int | None] = [None] * TABLE_SIZE[TABLE_OVERRIDE]
        self.range: list[int | None] = [None] * TABLE_SIZE[TABLE_RANGE]
        self.reset()

    def reset(self) -> None:
        self.live_mask = 0
        self.parity_errors = 0
        self.walk_errors = 0
        self.outstanding: list[Outstanding] = []

    def entry(self, table: int, index: int) -> int:
        store = self.store(table)
        if store[index] is None:
            raise UnwrittenEntry(self.number, table, index)
        return store[index]

    def store(self, table: int) -> list[int | None]:
        return {
            TABLE_GROUP_HEAD: self.group_head,
            TABLE_NODE: self.node,
            TABLE_OVERRIDE: self.override,
            TABLE_RANGE: self.range,
        }[table]

    def count_errors(self, result: PipeResult) -> None:
        self.parity_errors = min(COUNTER_MAX, self.parity_errors + result.parity_errors)
        self.walk_errors = min(COUNTER_MAX, self.walk_errors + result.walk_errors)

    def replicate(self, descriptor: Descriptor, header: int) -> PipeResult:
        """Handle one packet in this slice's pipe without changing any state."""
        result = PipeResult()

        # group head
        head = GroupHead.decode(self.entry(TABLE_GROUP_HEAD, descriptor.group))
        if not head.parity_good:
            result.parity_errors += 1
            return result
        if not head.valid:
            return result

        exclude = 0
        if descriptor.prune and descriptor.ingress_port >> 4 == self.number:
            exclude = 1 << (descriptor.ingress_port & 0xF)

        # node walk
        pointer = head.pointer
        while True:
            if result.nodes_walked == WALK_LIMIT:
                result.walk_errors += 1
                break
            node = Node.decode(self.entry(TABLE_NODE, pointer))
            result.nodes_walked += 1
            if not node.parity_good:
                result.parity_errors += 1
                break

            skipped = descriptor.xid_enable and node.replication_id == descriptor.xid
            if not skipped:
                ports = node.bitmap & self.live_mask & ~exclude
                for port in range(PORTS):
                    if ports >> port & 1:
                        result.replicas.append(self.build_replica(descriptor, header, node, port, result))

            if node.end:
                break
            pointer = node.next_pointer

        return result

    def build_replica(self, descriptor: Descriptor, header: int, node: Node, port: int,
                      result: PipeResult) -> Replica:
        ranges = [RangeEntry.decode(self.entry(TABLE_RANGE, i)) for i in range(TABLE_SIZE[TABLE_RANGE])]
        override_class = range_class(ranges, node.replication_id)
        entry = Override.decode(self.entry(TABLE_OVERRIDE, override_index(override_class, port)))
        if not entry.parity_good:
            result.parity_errors += 1
        merged, applied = merge_override(header, entry)
        return Replica(
            header=merged,
            handle=descriptor.handle,
            replication_id=node.replication_id,
            port=port,
            override_class=override_class,
            ingress_port=descriptor.ingress_port,
            first=not result.replicas,
            applied=applied,
        )


# Block

@dataclass
class CommandResult:
    ok: bool
    read_data: int = 0


@dataclass
class SentPacket:
    number: int
    descriptor: Descriptor
    header: int
    pipes: dict[int, PipeResult]


class RmrModel:
    def __init__(self):
        self.slices = [SliceState(n) for n in range(PIPES)]
        self.packets: list[SentPacket] = []
        self.replicas: list[list[Replica]] = [[] for _ in range(PIPES)]
        self.releases: list[list[int]] = [[] for _ in range(PIPES)]
        self.clk_in_reset = False
        self.epoch = 0
        self.fence_epoch = 0
        self.fence_active = False
        self.fence_done = False

        # APB registers; TBL_CMD status and read data have no reset value
        self.irq_enable = 0
        self.table_address = 0
        self.write_data = 0
        self.last_write: bool | None = None
        self.last_error: bool | None = None
        self.read_data: int | None = None

    # resets

    def begin_clk_reset(self) -> None:
        """rst_n falls: every packet in flight is dropped with its handle."""
        self.clk_in_reset = True
        for state in self.slices:
            state.reset()
        self.epoch = 0
        self.fence_active = False
        self.fence_done = False

    def end_clk_reset(self) -> None:
        self.clk_in_reset = False

    def reset_clk(self) -> None:
        self.begin_clk_reset()
        self.end_clk_reset()

    def reset_pclk(self) -> None:
        self.irq_enable = 0
        self.table_address = 0
        self.write_data = 0

    # table commands

    def table_command(self, slice_number: int, table: int, index: int, write: bool,
                      data: int = 0) -> CommandResult:
        if self.clk_in_reset or table not in TABLE_SIZE or not 0 <= index < TABLE_SIZE[table]:
            return CommandResult(False)
        state = self.slices[slice_number]

        if table == TABLE_CONTROL:
            return self.control_command(state, index, write, data)

        width = {TABLE_GROUP_HEAD: 32, TABLE_RANGE: 21}.get(table, 64)
        if write:
            state.store(table)[index] = data & ((1 << width) - 1)
            return CommandResult(True)
        return CommandResult(True, state.entry(table, index))

    def control_command(self, state: SliceState, index: int, write: bool, data: int) -> CommandResult:
        if index == CONTROL_LIVE_MASK:
            if write:
                state.live_mask = data & 0xFFFF
            return CommandResult(True, state.live_mask)

        if index == CONTROL_ERRORS:
            if write:
                state.parity_errors = 0
                state.walk_errors = 0
            return CommandResult(True, state.walk_errors << 16 | state.parity_errors)

        if write:
            if self.fence_active:
                return CommandResult(False)
            self.start_fence()
            return CommandResult(True)
        return CommandResult(True, int(self.fence_done) << 1 | int(self.fence_active))

    def write_entry(self, slice_number: int, table: int, index: int, data: int) -> None:
        if not self.table_command(slice_number, table, index, True, data).ok:
            raise ValueError(f"table write refused: slice {slice_number} table {table} index {index}")

    def set_live_mask(self, slice_number: int, mask: int) -> None:
        self.write_entry(slice_number, TABLE_CONTROL, CONTROL_LIVE_MASK, mask)

    def errors(self, slice_number: int) -> tuple[int, int]:
        """Return (parity errors, walk-limit errors) of one slice."""
        state = self.slices[slice_number]
        return state.parity_errors, state.walk_errors

    # drain fence

    def start_fence(self) -> None:
        self.fence_epoch = self.epoch
        self.epoch ^= 1
        self.fence_active = True
        self.fence_done = False
        self.update_fence()

    def update_fence(self) -> None:
        if not self.fence_active:
            return
        waiting = any(entry.epoch == self.fence_epoch
                      for state in self.slices for entry in state.outstanding)
        if not waiting:
            self.fence_active = False
            self.fence_done = True

    # packets

    def send(self, descriptor: Descriptor | int, header: int) -> SentPacket:
        """Take one packet from the queue manager and send it to its slices."""
        if self.clk_in_reset:
            raise RuntimeError("qm_ready is low while the clk domain is in reset")
        if isinstance(descriptor, int):
            descriptor = Descriptor.decode(descriptor)
        header &= (1 << 240) - 1

        # every slice is worked out before any state changes
        pipes = {}
        for pipe in range(PIPES):
            if descriptor.pipe_mask >> pipe & 1:
                pipes[pipe] = self.slices[pipe].replicate(descriptor, header)

        packet = SentPacket(len(self.packets), descriptor, header, pipes)
        self.packets.append(packet)
        for pipe, result in pipes.items():
            state = self.slices[pipe]
            result.epoch = self.epoch
            state.count_errors(result)
            state.outstanding.append(Outstanding(packet.number, descriptor.handle, self.epoch))
            self.replicas[pipe].extend(result.replicas)
        return packet

    def release(self, pipe: int, handle: int) -> int:
        """Release the oldest outstanding packet with this handle on one lane; return its epoch."""
        state = self.slices[pipe]
        for position, entry in enumerate(state.outstanding):
            if entry.handle == handle:
                del state.outstanding[position]
                self.releases[pipe].append(handle)
                self.update_fence()
                return entry.epoch
        raise KeyError(f"handle {handle:#x} is not outstanding in pipe {pipe}")

    def release_all(self) -> None:
        for pipe in range(PIPES):
            for entry in list(self.slices[pipe].outstanding):
                self.release(pipe, entry.handle)

    def outstanding(self, pipe: int) -> list[int]:
        return [entry.handle for entry in self.slices[pipe].outstanding]

    # APB registers

    def irq_status(self) -> int:
        parity_seen = any(state.parity_errors for state in self.slices)
        walk_seen = any(state.walk_errors for state in self.slices)
        return int(parity_seen) | int(walk_seen) << 1 | int(self.fence_done) << 2

    def irq(self) -> bool:
        return bool(self.irq_status() & self.irq_enable)

    def apb_read(self, address: int) -> tuple[int | None, bool]:
        """Return (PRDATA, PSLVERR); None stands for a value without reset."""
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_STATUS:
            return int(self.clk_in_reset), False
        if address == REG_IRQ_STATUS:
            return self.irq_status(), False
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, False
        if address == REG_TBL_ADDR:
            return self.table_address, False
        if address == REG_TBL_WDATA0:
            return self.write_data & 0xFFFFFFFF, False
        if address == REG_TBL_WDATA1:
            return self.write_data >> 32, False
        if address == REG_TBL_CMD:
            if self.last_write is None:
                return None, False
            return int(self.last_write) | int(self.last_error) << 1, False
        if address == REG_TBL_RDATA0:
            return (None if self.read_data is None else self.read_data & 0xFFFFFFFF), False
        if address == REG_TBL_RDATA1:
            return (None if self.read_data is None else self.read_data >> 32), False
        return 0, True

    def apb_write(self, address: int, data: int) -> bool:
        """Return PSLVERR."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x7
        elif address == REG_TBL_ADDR:
            self.table_address = data & 0x3FFF
        elif address == REG_TBL_WDATA0:
            self.write_data = (self.write_data & ~0xFFFFFFFF) | data
        elif address == REG_TBL_WDATA1:
            self.write_data = (self.write_data & 0xFFFFFFFF) | data << 32
        elif address == REG_TBL_CMD:
            return not self.apb_command(bool(data & 1))
        else:
            return True
        return False

    def apb_command(self, write: bool) -> bool:
        index = bits(self.table_address, 8, 0)
        table = bits(self.table_address, 11, 9)
        slice_number = bits(self.table_address, 13, 12)
        result = self.table_command(slice_number, table, index, write, self.write_data)
        self.last_write = write
        self.last_error = not result.ok
        if result.ok and not write:
            self.read_data = result.read_data
        return result.ok
