import pytest

import taa_model as model


def test_pack_and_unpack():
    beat = model.pack_part(5, 0x12345678)
    assert beat == 0x5_12345678
    assert model.unpack_part(beat) == (5, 0x12345678)


def test_reserved_bits_ignored():
    assert model.unpack_part((0xABCDEF << 35) | (3 << 32) | 77) == (3, 77)


def test_pack_range():
    with pytest.raises(ValueError):
        model.pack_part(8, 0)
    with pytest.raises(ValueError):
        model.pack_part(0, 1 << 32)


def test_earliest_start_across_wrap():
    assert model.earliest_start([300, 100, 200]) == 100
    assert model.earliest_start([50, 0xFFFFFF00, 10]) == 0xFFFFFF00


def test_release_at_lead():
    earliest = 100_000
    assert model.RELEASE_LEAD == 512
    wptr = (earliest - 512) // 2
    assert model.descriptor_released(wptr, earliest)
    assert not model.descriptor_released(wptr - 1, earliest)
    assert model.descriptor_released(wptr + 3000, earliest)


def test_release_across_wrap():
    assert model.descriptor_released(0, 500)
    assert not model.descriptor_released(((1 << 32) - 600) >> 1, 100)
    assert model.descriptor_released(((1 << 32) - 400) >> 1, 100)
    assert model.descriptor_released(0x7FFFFFFF, 0x7FFFFFFF)
    assert not model.descriptor_released(0x7FFFFFFF, 0x7FFFFFFF - (1 << 31) + 600)


def test_release_far_behind_pointer():
    p = 18_000
    assert model.descriptor_released(p // 2, (p - (1 << 31) + 64) & model.COUNT_MASK)
    assert model.descriptor_released(p // 2, (p - (1 << 31)) & model.COUNT_MASK)
    assert not model.descriptor_released(p // 2, p + 513)


def test_earliest_start_far_apart():
    p = 18_000
    behind = (p - (1 << 31) + 1000) & model.COUNT_MASK
    ahead = (p + (1 << 31) - 1000) & model.COUNT_MASK
    assert model.earliest_start([behind, ahead], p // 2) == behind
    assert model.earliest_start([ahead, behind], p // 2) == behind


def push_packet(queue, parts):
    for number, (group, start) in enumerate(parts):
        assert queue.push(model.pack_part(group, start), number == len(parts) - 1)


def test_queue_releases_in_order():
    queue = model.DescriptorQueue()
    push_packet(queue, [(0, 5000), (1, 4700), (2, 6000)])
    push_packet(queue, [(3, 1000)])
    assert queue.release((4700 - 512) // 2 - 1) == []
    assert queue.release((4700 - 512) // 2) == [(0, 5000), (1, 4700), (2, 6000)]
    assert queue.release((4700 - 512) // 2) == [(3, 1000)]
    assert queue.release(1 << 20) == []


def test_queue_holds_four_descriptors():
    queue = model.DescriptorQueue()
    for n in range(model.DESC_SLOTS):
        push_packet(queue, [(g, 1000 * n + g) for g in range(8)])
    assert not queue.ready()
    assert not queue.push(model.pack_part(0, 0), True)
    queue.release(1 << 20)
    assert queue.ready()


def test_queue_full_parts_stop_the_stream():
    queue = model.DescriptorQueue()
    for n in range(3):
        push_packet(queue, [(g, 8 * n + g) for g in range(8)])
    for g in range(8):
        assert queue.ready()
        assert queue.push(model.pack_part(g, 100 + g), g == 7)
    assert len(queue.parts) == model.DESC_PARTS
    assert not queue.ready()


def test_queue_rejects_ninth_part():
    queue = model.DescriptorQueue()
    for g in range(8):
        queue.push(model.pack_part(g, g), False)
    with pytest.raises(ValueError):
        queue.push(model.pack_part(0, 9), True)


def test_start_judged_when_taken():
    p = 18_000
    behind = (p - (1 << 31) + 64) & model.COUNT_MASK
    queue = model.DescriptorQueue()
    push_packet(queue, [(1, p + 3000)])
    assert queue.push(model.pack_part(2, behind), True, p // 2)
    push_packet(queue, [(4, p + 3600)])
    assert queue.release((p + 2488) // 2) == [(1, p + 3000)]

    # the second start now lies more than 2^31 samples behind, and is released
    # at once with a start that its reader takes as past the overrun limit
    wptr = (p + 2490) // 2
    assert not model.descriptor_released(wptr, behind)
    (part,) = queue.release(wptr)
    assert part.group == 2
    assert model.start_distance(part.start, wptr) == -7 * (1 << 28) + (behind & 7) - (2 * wptr & 7)
    assert queue.release(wptr) == []
    assert queue.release((p + 3088) // 2) == [(4, p + 3600)]


def test_far_part_marked_while_it_waits():
    p = 18_000
    queue = model.DescriptorQueue()
    assert queue.push(model.pack_part(1, p + (1 << 31) - 1000), True, p // 2)
    assert queue.push(model.pack_part(2, p - 100), True, p // 2)
    wptr = (p + (1 << 30) + 4000) // 2
    assert queue.release(wptr) == []
    wptr = (p + (1 << 31) + 500) // 2
    first = queue.release(wptr)
    assert first == [(1, p + (1 << 31) - 1000)]
    (part,) = queue.release(wptr)
    assert part.group == 2
    assert model.start_distance(p - 100, wptr) > 0
    assert model.start_distance(part.start, wptr) < -(1 << 30)
