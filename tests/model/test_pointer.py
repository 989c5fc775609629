import random

import taa_model as model


def test_pointer_at_reset():
    assert model.write_pointer([0, 0, 0, 0]) == 0


def test_pointer_in_order():
    assert model.write_pointer([1, 0, 0, 0]) == 1
    assert model.write_pointer([1, 1, 1, 0]) == 3
    assert model.write_pointer([1, 1, 1, 1]) == 4
    assert model.write_pointer([2, 1, 1, 1]) == 5


def test_pointer_holds_when_a_tile_lags():
    assert model.write_pointer([0, 1, 1, 1]) == 0
    assert model.write_pointer([2, 2, 1, 2]) == 6


def test_pointer_across_count_wrap():
    last = (1 << 29) - 1
    assert model.write_pointer([0, last, last, last]) == (1 << 31) - 3
    assert model.write_pointer([0, 0, 0, last]) == (1 << 31) - 1
    assert model.write_pointer([0, 0, 0, 0]) == 0


def test_pointer_never_passes_an_unwritten_word():
    generator = random.Random(7)
    written = set()
    queues = [[] for _ in range(model.NUM_TILES)]
    performed = [0] * model.NUM_TILES
    for w in range(4000):
        queues[w & 3].append(w)
        if len(queues[w & 3]) > model.WRITE_DEPTH or generator.random() < 0.6:
            for tile in generator.sample(range(4), 4):
                if queues[tile] and generator.random() < 0.7:
                    written.add(queues[tile].pop(0))
                    performed[tile] += 1
        wptr = model.write_pointer(performed)
        assert all(word in written for word in range(wptr))
        assert wptr not in written


def test_word_written_rule():
    assert model.word_written(5, 4)
    assert not model.word_written(5, 5)
    assert not model.word_written(5, 6)
    assert model.word_written(2, (1 << 31) - 1)
    assert not model.word_written((1 << 31) - 1, 2)


def test_overrun_threshold():
    assert model.WINDOW_WORDS - model.OVERRUN_MARGIN == 7680
    assert not model.overrun(7679, 0)
    assert model.overrun(7680, 0)
    assert model.overrun(9000, 100)
    assert not model.overrun(100, 200)


def test_overrun_across_wrap():
    assert model.overrun(7680 - 10, (1 << 31) - 10)
    assert not model.overrun(7679 - 10, (1 << 31) - 10)


def test_overrun_before_count_zero():
    assert model.overrun(3607, (1 << 31) - 165, pointer_far=False)
    assert model.overrun(7679 - 10, (1 << 31) - 10, pointer_far=False)
    assert not model.overrun(3607, 3606, pointer_far=False)
    assert not model.overrun(3607, 3607, pointer_far=False)
    assert not model.overrun(3607, (1 << 31) - 165)
