import taa_model as model


def test_word_count_of_sample():
    assert model.word_count(0) == 0
    assert model.word_count(1) == 0
    assert model.word_count(2) == 1
    assert model.word_count(0xFFFFFFFF) == 0x7FFFFFFF


def test_tiles_interleave():
    assert [model.word_address(w).tile for w in range(9)] == [0, 1, 2, 3, 0, 1, 2, 3, 0]


def test_address_fields():
    assert model.word_address(0) == (0, 0, 0, 0)
    assert model.word_address(5) == (1, 1, 0, 1)
    assert model.word_address(0x1FFF) == (3, 0x7FF, 7, 255)
    assert model.word_address(0x0403) == (3, 0x100, 1, 0)


def test_window_wraps_every_8192_words():
    assert model.word_address(8192) == model.word_address(0)
    assert model.word_address(8192 + 77) == model.word_address(77)


def test_window_fills_every_row_once():
    cells = {model.word_address(w)[0:1] + model.word_address(w)[2:] for w in range(model.WINDOW_WORDS)}
    assert len(cells) == model.NUM_TILES * model.MACROS_PER_TILE * 256


def test_signed_difference():
    assert model.signed_difference(5, 3, 31) == 2
    assert model.signed_difference(3, 5, 31) == -2
    assert model.signed_difference(1, (1 << 31) - 1, 31) == 2
    assert model.signed_difference(0, 1 << 30, 31) == -(1 << 30)
