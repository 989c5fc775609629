import struct
import zlib

import taa_model as model


def test_even_window_is_words():
    beats = model.window_beats(4384)
    assert len(beats) == model.WINDOW_BEATS
    assert beats == [model.word(2192 + j) for j in range(model.WINDOW_BEATS)]


def test_odd_window_is_realigned():
    beats = model.window_beats(4385)
    for j in (0, 1, 1000, 2047):
        low = model.word((4385 + 2 * j) >> 1) >> 32
        high = model.word((4386 + 2 * j) >> 1) & 0xFFFFFFFF
        assert beats[j] == (high << 32) | low


def test_window_words():
    assert len(model.window_words(4384)) == 2048
    assert model.window_words(4384)[0] == 2192
    assert model.window_words(4384)[-1] == 2192 + 2047
    assert len(model.window_words(4385)) == 2049
    assert model.window_words(4385)[-1] == (4385 + 4095) >> 1


def test_window_words_across_wrap():
    words = model.window_words(0xFFFFFFFF)
    assert words[0] == (1 << 31) - 1
    assert words[1] == 0
    assert words[-1] == 2047


def test_window_across_sample_wrap():
    beats = model.window_beats(0xFFFFFFFF)
    assert beats[0] == (model.sample(0) << 32) | model.sample(0xFFFFFFFF)


def test_zero_window():
    assert model.zero_window() == [0] * 2048
    assert model.ZERO_WINDOW_CRC == 0xAB54D286
    assert model.ZERO_WINDOW_CRC == zlib.crc32(bytes(16384))


def test_crc_byte_order():
    beats = model.window_beats(6)
    packed = b"".join(struct.pack("<Q", beat) for beat in beats)
    assert model.beats_crc(beats) == zlib.crc32(packed)


def test_window_crc_figures():
    assert model.window_crc(0) == 0x01C57190
    assert model.window_crc(1) == 0x1BB3DC6F
    assert model.window_crc(0xFFFFFFFF) == 0x0FCAEA24


def test_cut_window():
    beats = model.window_beats(1001, data_beats=100)
    assert beats[:100] == model.window_beats(1001)[:100]
    assert beats[100:] == [0] * 1948


def test_window_record():
    assert model.Window("data", 7).crc() == model.window_crc(7)
    assert model.Window("zero", 7).crc() == model.ZERO_WINDOW_CRC
    assert model.Window("zero", 7).beats() == model.zero_window()
