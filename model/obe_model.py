"""Glaucous-OBE reference model"""

from dataclasses import dataclass, field

SERIES = 512
PARTITIONS = 4
NODES = 1024
BID = 0
ASK = 1

ADD = 0
MODIFY = 1
DELETE = 2
RESERVED = 3

ABSENT = "absent"
DUPLICATE = "duplicate"
NO_FREE = "no_free"
RESERVED_OPCODE = "reserved"
ZERO_QUANTITY = "zero_quantity"
ERROR_CLASSES = (ABSENT, DUPLICATE, NO_FREE, RESERVED_OPCODE, ZERO_QUANTITY)

MASK32 = 0xFFFF_FFFF

# Ring nodes and register addresses
TOP_NODE = 4
REG_IDENTITY = 0x00
REG_SCRATCH = 0x01
REG_CLEAR = 0x02
REG_SNAPSHOT = 0x03
REG_SUPPRESS = 0x04
PARTITION_COUNTERS = (
    "updates", "results", ABSENT, DUPLICATE, NO_FREE, RESERVED_OPCODE, ZERO_QUANTITY,
    "free_nodes", "context_stalls", "header_accesses", "bank_accesses",
)
TOP_COUNTERS = ("updates", "results", "sent", "suppressed")
PARTITION_IDENTITY = 0x0B10_0000
TOP_IDENTITY = 0x0B20_0000


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Update:
    opcode: int
    side: int
    series: int
    price: int
    quantity: int = 0
    orders: int = 0
    sequence: int = 0

    def encode(self):
        word = self.opcode & 3
        word |= (self.side & 1) << 2
        word |= (self.series & 0x1FF) << 3
        word |= (self.price & MASK32) << 12
        word |= (self.quantity & MASK32) << 44
        word |= (self.orders & 0xFFFF) << 76
        word |= (self.sequence & MASK32) << 92
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            opcode=field_of(word, 0, 2),
            side=field_of(word, 2, 1),
            series=field_of(word, 3, 9),
            price=field_of(word, 12, 32),
            quantity=field_of(word, 44, 32),
            orders=field_of(word, 76, 16),
            sequence=field_of(word, 92, 32),
        )

    @property
    def partition(self):
        return self.series >> 7

    @property
    def local_series(self):
        return self.series & 0x7F


@dataclass(frozen=True)
class Result:
    series: int
    side: int
    empty: bool
    price: int
    quantity: int
    sequence: int

    def tob_beat(self):
        word = self.price & MASK32
        word |= (self.quantity & MASK32) << 32
        word |= (self.sequence & MASK32) << 64
        word |= (self.series & 0x1FF) << 96
        word |= (self.side & 1) << 105
        word |= int(self.empty) << 106
        return word

    def result_beat(self):
        word = self.series & 0x7F
        word |= (self.side & 1) << 7
        word |= int(self.empty) << 8
        word |= (self.price & MASK32) << 9
        word |= (self.quantity & MASK32) << 41
        word |= (self.sequence & MASK32) << 73
        return word

    @classmethod
    def from_tob_beat(cls, word):
        return cls(
            series=field_of(word, 96, 9),
            side=field_of(word, 105, 1),
            empty=bool(field_of(word, 106, 1)),
            price=field_of(word, 0, 32),
            quantity=field_of(word, 32, 32),
            sequence=field_of(word, 64, 32),
        )


@dataclass
class Level:
    price: int
    quantity: int
    orders: int


def better(side, a, b):
    """True when price a is better than price b on this side."""
    return a > b if side == BID else a < b


class Partition:
    def __init__(self, part_id, contexts=16):
        self.part_id = part_id
        self.contexts = contexts
        self.reset()

    def reset(self):
        self.books = {}
        self.counters = dict.fromkeys(PARTITION_COUNTERS, 0)
        self.counters["free_nodes"] = NODES

    def book(self, local_series, side):
        return self.books.setdefault((local_series, side), [])

    def levels(self):
        return sum(len(levels) for levels in self.books.values())

    def free_nodes(self):
        return NODES - self.levels()

    def classify(self, update):
        if update.opcode == RESERVED:
            return RESERVED_OPCODE
        if update.opcode in (ADD, MODIFY) and update.quantity == 0:
            return ZERO_QUANTITY
        levels = self.book(update.local_series, update.side)
        found = any(level.price == update.price for level in levels)
        if update.opcode in (MODIFY, DELETE):
            return None if found else ABSENT
        if found:
            return DUPLICATE
        if self.free_nodes() == 0:
            return NO_FREE
        return None

    def apply(self, update):
        """Apply one dispatched update; return (error class or None, Result or None)."""
        self.counters["updates"] += 1
        error = self.classify(update)
        if error is not None:
            self.counters[error] += 1
            return error, None

        levels = self.book(update.local_series, update.side)
        touched_best = False
        if update.opcode == ADD:
            position = 0
            while position < len(levels) and better(update.side, levels[position].price, update.price):
                position += 1
            levels.insert(position, Level(update.price, update.quantity, update.orders))
            touched_best = position == 0
        else:
            position = next(i for i, level in enumerate(levels) if level.price == update.price)
            touched_best = position == 0
            if update.opcode == MODIFY:
                levels[position].quantity = update.quantity
                levels[position].orders = update.orders
            else:
                del levels[position]

        self.counters["free_nodes"] = self.free_nodes()
        if not touched_best:
            return None, None

        self.counters["results"] += 1
        if levels:
            result = Result(update.series, update.side, False, levels[0].price, levels[0].quantity, update.sequence)
        else:
            result = Result(update.series, update.side, True, 0, 0, update.sequence)
        return None, result

    def identity(self):
        return PARTITION_IDENTITY + 256 * self.contexts + self.part_id


@dataclass
class RingNode:
    node_id: int
    registers: dict = field(default_factory=dict)
    snapshot: dict = None

    def reset(self):
        self.registers = {REG_SCRATCH: 0}
        if self.node_id == TOP_NODE:
            self.registers[REG_SUPPRESS] = 1
        self.snapshot = None


@dataclass
class Outcome:
    update: Update
    error: str = None
    result: Result = None
    beat: int = None


class Engine:
    """Transaction view of obe_engine: every update completes before the next one starts."""

    def __init__(self, contexts=16):
        self.partitions = [Partition(p, contexts) for p in range(PARTITIONS)]
        self.ring = [RingNode(n) for n in range(PARTITIONS + 1)]
        for node in self.ring:
            node.reset()
        self.core_reset()

    def core_reset(self):
        for partition in self.partitions:
            partition.reset()
        self.stored = {}
        self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)
        self.suppress = bool(self.ring[TOP_NODE].registers[REG_SUPPRESS] & 1)
        for node in self.ring:
            node.snapshot = None

    def ring_reset(self):
        for node in self.ring:
            node.reset()
        self.suppress = True

    def stored_best(self, series, side):
        return self.stored.get((series, side), (True, 0, 0))

    def feed(self, update):
        self.top_counters["updates"] += 1
        partition = self.partitions[update.partition]
        error, result = partition.apply(update)
        outcome = Outcome(update, error, result)
        if result is None:
            return outcome

        self.top_counters["results"] += 1
        key = (result.series, result.side)
        current = (result.empty, result.price, result.quantity)
        unchanged = self.stored_best(*key) == current
        self.stored[key] = current
        if unchanged and self.suppress:
            self.top_counters["suppressed"] += 1
        else:
            self.top_counters["sent"] += 1
            outcome.beat = result.tob_beat()
        return outcome

    def best(self, series, side):
        partition = self.partitions[series >> 7]
        levels = partition.book(series & 0x7F, side)
        return levels[0] if levels else None

    # Ring registers, functional view: a snapshot is taken at once

    def counter_values(self, node_id):
        if node_id == TOP_NODE:
            return [self.top_counters[name] & MASK32 for name in TOP_COUNTERS]
        counters = self.partitions[node_id].counters
        return [counters[name] & MASK32 for name in PARTITION_COUNTERS]

    def clear_counters(self, node_id):
        if node_id == TOP_NODE:
            self.top_counters = dict.fromkeys(TOP_COUNTERS, 0)
            return
        partition = self.partitions[node_id]
        free_nodes = partition.free_nodes()
        partition.counters = dict.fromkeys(PARTITION_COUNTERS, 0)
        partition.counters["free_nodes"] = free_nodes

    def ring_access(self, node_id, register, write=False, data=0):
        """Return (error, data) of the response, or None when no node answers."""
        if node_id > TOP_NODE:
            return None
        node = self.ring[node_id]
        counters = TOP_COUNTERS if node_id == TOP_NODE else PARTITION_COUNTERS

        if register == REG_IDENTITY and not write:
            if node_id == TOP_NODE:
                return False, TOP_IDENTITY
            return False, self.partitions[node_id].identity()
        if register == REG_SCRATCH:
            if write:
                node.registers[REG_SCRATCH] = data & MASK32
            return False, node.registers[REG_SCRATCH]
        if register == REG_SUPPRESS and node_id == TOP_NODE:
            if write:
                node.registers[REG_SUPPRESS] = data & 1
                self.suppress = bool(data & 1)
                return False, data & MASK32
            return False, node.registers[REG_SUPPRESS]
        if register in (REG_CLEAR, REG_SNAPSHOT):
            if not write:
                return False, 0
            if register == REG_CLEAR:
                self.clear_counters(node_id)
            else:
                node.snapshot = self.counter_values(node_id)
            return False, data & MASK32
        if 0x10 <= register < 0x10 + len(counters) and not write:
            if node.snapshot is None:
                return True, 0
            return False, node.snapshot[register - 0x10]
        return True, 0
