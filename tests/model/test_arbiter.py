import random

import taa_model as model

WRITE = model.WRITE


def arrivals(*streams):
    merged = {}
    for stream in streams:
        for cycle, source in stream:
            merged.setdefault(cycle, []).append(source)
    return merged


def every(source, period, first=0, last=400):
    return [(cycle, source) for cycle in range(first, last, period)]


def test_lone_read_waits_nothing():
    waits, grants = model.simulate_tile(arrivals([(5, 3)]), 20)
    assert waits[3] == [0]
    assert grants[5] == 3


def test_write_first_without_aging():
    traffic = arrivals([(0, WRITE), (0, 1), (0, 2)])
    for aging in (False, True):
        _, grants = model.simulate_tile(traffic, 4, aging)
        assert grants[:3] == [WRITE, 1, 2]


def test_round_robin_starts_after_last_grant():
    traffic = arrivals([(0, 5), (1, 2), (1, 6), (1, 7)])
    _, grants = model.simulate_tile(traffic, 6)
    assert grants[:4] == [5, 6, 7, 2]


def test_writes_every_cycle_starve_a_read_without_aging():
    traffic = arrivals(every(WRITE, 1, last=60), [(0, 0)])
    waits, _ = model.simulate_tile(traffic, 60, aging=False)
    assert waits[0] == []
    waits, grants = model.simulate_tile(traffic, 60, aging=True)
    assert waits[0] == [model.AGE_LIMIT]
    assert grants[model.AGE_LIMIT] == 0


def test_aged_write_ranks_above_aged_read():
    # Writes in the first 12 cycles hold back four requests of every reader, whose aged
    # heads then take every slot. A write that arrives among them waits until it ages.
    readers = [(cycle, reader) for reader in range(model.NUM_READERS) for cycle in range(4)]
    traffic = arrivals(every(WRITE, 1, last=model.AGE_LIMIT), readers, [(14, WRITE)])
    waits, grants = model.simulate_tile(traffic, 60)
    assert grants[model.AGE_LIMIT:14] == [0, 1]
    assert waits[WRITE][-1] == model.AGE_LIMIT
    assert grants[14 + model.AGE_LIMIT] == WRITE
    assert all(grant not in (None, WRITE) for grant in grants[model.AGE_LIMIT:14 + model.AGE_LIMIT])

    waits, grants = model.simulate_tile(traffic, 60, aging=False)
    assert waits[WRITE][-1] == 0


def test_aged_readers_in_round_robin():
    # writes every cycle hold readers 2, 4 and 6 until all three have aged
    traffic = arrivals(every(WRITE, 1, last=40), [(0, 6), (0, 2), (0, 4)])
    waits, grants = model.simulate_tile(traffic, 40)
    assert grants[model.AGE_LIMIT:model.AGE_LIMIT + 3] == [2, 4, 6]
    assert sorted(w for r in (2, 4, 6) for w in waits[r]) == [12, 13, 14]


def test_head_after_a_grant_ages_one_cycle_late():
    traffic = arrivals(every(WRITE, 1, last=40), [(0, 0), (1, 0)])
    waits, grants = model.simulate_tile(traffic, 40)
    assert waits[0] == [model.AGE_LIMIT, model.AGE_LIMIT + 1]
    assert grants[model.AGE_LIMIT + 1] == WRITE


def test_age_across_stamp_wrap():
    assert model.stamp_age(3, 4090) == 9
    assert model.stamp_age(4095 + 13, 4095) == 13
    start = (1 << model.STAMP_W) - 5
    traffic = arrivals(every(WRITE, 1, first=start, last=start + 40), [(start, 1)])
    waits, _ = model.simulate_tile(traffic, start + 40)
    assert waits[1] == [model.AGE_LIMIT]


def test_starved_reader_behind_writer_and_readers():
    # Reader 0 asks every 4 cycles beside the writer, while the seven other readers ask
    # together every 12 cycles for 64 cycles. Round robin serves reader 0 once a round.
    traffic = arrivals(every(WRITE, 4), every(0, 4, first=1, last=200),
                       *[every(reader, 12, last=64) for reader in range(1, model.NUM_READERS)])
    plain, _ = model.simulate_tile(traffic, 400, aging=False)
    aged, _ = model.simulate_tile(traffic, 400, aging=True)
    assert max(plain[0]) == 29
    assert max(max(waits) for waits in aged.values() if waits) == 14


def test_bound_under_paced_load():
    # one write per 17.2 cycles and eight readers at the sustained read load, each at
    # most one request per 4 cycles
    generator = random.Random(11)
    streams = [every(WRITE, 17, last=4000)]
    for reader in range(model.NUM_READERS):
        cycle = generator.randrange(4)
        stream = []
        while cycle < 4000:
            stream.append((cycle, reader))
            cycle += 4 + int(generator.expovariate(1 / 14.4))
        streams.append(stream)
    waits, _ = model.simulate_tile(arrivals(*streams), 4200)
    assert max(max(values) for values in waits.values() if values) <= 24
    assert sum(len(values) for values in waits.values()) == sum(len(stream) for stream in streams)
