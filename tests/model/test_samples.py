import taa_model as model


def test_sample_values():
    assert model.sample(0) == 0
    assert model.sample(1) == 0x9E3779B1
    assert model.sample(2) == 0x3C6EF362
    assert model.sample(3) == 0xDAA66D13


def test_sample_count_wraps_at_32_bits():
    assert model.sample(1 << 32) == model.sample(0)
    assert model.sample((1 << 32) + 5) == model.sample(5)


def test_iq_halves():
    assert model.sample_iq(1) == (0x79B1, 0x9E37)


def test_word_holds_two_samples():
    assert model.word(0) == 0x9E3779B1_00000000
    assert model.word(1) == 0xDAA66D13_3C6EF362
    for w in (5, 4096, 8191, (1 << 31) - 1):
        assert model.word(w) & 0xFFFFFFFF == model.sample(2 * w)
        assert model.word(w) >> 32 == model.sample(2 * w + 1)


def test_word_count_wraps_at_31_bits():
    assert model.word(1 << 31) == model.word(0)
