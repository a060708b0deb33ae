"""Unit tests of the reference model"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import obe_model as m  # noqa: E402


def feed(engine, opcode, side, series, price, quantity=1, orders=1, sequence=0):
    return engine.feed(m.Update(opcode, side, series, price, quantity, orders, sequence))


def test_beat_fields():
    update = m.Update(m.DELETE, m.ASK, 0x1A5, 0xDEADBEEF, 0x12345678, 0xBEEF, 0xCAFEF00D)
    word = update.encode()
    assert word & 3 == m.DELETE
    assert (word >> 3) & 0x1FF == 0x1A5
    assert (word >> 124) == 0
    assert m.Update.decode(word) == update
    assert update.partition == 3 and update.local_series == 0x25

    result = m.Result(0x1A5, m.ASK, False, 10, 20, 30)
    beat = result.tob_beat()
    assert beat & 0xFFFF_FFFF == 10
    assert (beat >> 64) & 0xFFFF_FFFF == 30
    assert (beat >> 105) & 3 == 1
    assert m.Result.from_tob_beat(beat) == result


def test_best_level_results():
    engine = m.Engine()
    assert feed(engine, m.ADD, m.BID, 3, 100, 5).beat is not None
    assert feed(engine, m.ADD, m.BID, 3, 90, 6).result is None
    outcome = feed(engine, m.ADD, m.BID, 3, 110, 7, sequence=9)
    assert outcome.result == m.Result(3, m.BID, False, 110, 7, 9)

    outcome = feed(engine, m.DELETE, m.BID, 3, 110, 0, 0, sequence=10)
    assert outcome.result == m.Result(3, m.BID, False, 100, 5, 10)
    feed(engine, m.DELETE, m.BID, 3, 90)
    outcome = feed(engine, m.DELETE, m.BID, 3, 100, sequence=12)
    assert outcome.result == m.Result(3, m.BID, True, 0, 0, 12)


def test_ask_side_orders_low_first():
    engine = m.Engine()
    feed(engine, m.ADD, m.ASK, 7, 200, 1)
    assert feed(engine, m.ADD, m.ASK, 7, 210, 1).result is None
    assert feed(engine, m.ADD, m.ASK, 7, 190, 1).result.price == 190


def test_error_precedence():
    engine = m.Engine()
    feed(engine, m.ADD, m.BID, 1, 100, 5)
    assert feed(engine, m.RESERVED, m.BID, 1, 100, 0).error == m.RESERVED_OPCODE
    assert feed(engine, m.MODIFY, m.BID, 1, 555, 0).error == m.ZERO_QUANTITY
    assert feed(engine, m.DELETE, m.BID, 1, 555, 0).error == m.ABSENT
    assert feed(engine, m.ADD, m.BID, 1, 100, 4).error == m.DUPLICATE
    counters = engine.partitions[0].counters
    assert counters[m.RESERVED_OPCODE] == counters[m.ZERO_QUANTITY] == 1
    assert counters[m.ABSENT] == counters[m.DUPLICATE] == 1
    assert engine.best(1, m.BID).quantity == 5


def test_suppression():
    engine = m.Engine()
    feed(engine, m.ADD, m.BID, 260, 100, 5)
    outcome = feed(engine, m.MODIFY, m.BID, 260, 100, 5, orders=3)
    assert outcome.result is not None and outcome.beat is None
    assert engine.top_counters["suppressed"] == 1

    engine.ring_access(m.TOP_NODE, m.REG_SUPPRESS, write=True, data=0)
    assert feed(engine, m.MODIFY, m.BID, 260, 100, 5, orders=4).beat is not None


def test_free_list_exhaustion():
    engine = m.Engine()
    for index in range(m.NODES):
        series = 128 + index % 128
        assert feed(engine, m.ADD, index // 512, series, 1000 + index, 1).error is None
    partition = engine.partitions[1]
    assert partition.free_nodes() == 0
    assert feed(engine, m.ADD, m.BID, 130, 5, 1).error == m.NO_FREE
    assert feed(engine, m.ADD, m.BID, 130, 1002, 1).error == m.DUPLICATE
    feed(engine, m.DELETE, m.BID, 129, 1001)
    assert feed(engine, m.ADD, m.BID, 130, 5, 1).error is None
    assert partition.counters["free_nodes"] == 0
    assert engine.partitions[0].free_nodes() == m.NODES


def test_ring_snapshot():
    engine = m.Engine()
    assert engine.ring_access(0, m.REG_IDENTITY) == (False, 0x0B10_1000)
    assert engine.ring_access(m.TOP_NODE, m.REG_IDENTITY) == (False, 0x0B20_0000)
    assert engine.ring_access(0, 0x10) == (True, 0)
    feed(engine, m.ADD, m.BID, 2, 100, 5)
    engine.ring_access(0, m.REG_SNAPSHOT, write=True, data=1)
    feed(engine, m.ADD, m.BID, 2, 90, 5)
    assert engine.ring_access(0, 0x10) == (False, 1)
    assert engine.ring_access(0, 0x17) == (False, m.NODES - 1)
    assert engine.ring_access(0, 0x7F) == (True, 0)
    assert engine.ring_access(5, 0x00) is None
