import pytest

import taa_model as model
from taa_model import Window


def test_accepted_parts_give_data_windows():
    reader = model.ReaderCommands()
    assert reader.offer(3, 1000, full=False) == "accepted"
    assert reader.offer(3, 5384, full=False) == "accepted"
    assert reader.windows(3) == [Window("data", 1000), Window("data", 5384)]
    assert reader.windows(2) == []


def test_disabled_group_discards_without_count():
    reader = model.ReaderCommands(group_enable=0b1111_0111)
    assert reader.offer(3, 1000, full=True) == "discarded"
    assert reader.offer(3, 2000, full=False) == "discarded"
    assert reader.windows(3) == []
    assert reader.overrun_count[3] == 0
    assert reader.pending_drops(3) == 0


def test_drop_gives_zero_window_before_next_command():
    reader = model.ReaderCommands()
    reader.offer(0, 100, full=False)
    assert reader.offer(0, 200, full=True) == "dropped"
    assert reader.offer(0, 300, full=True) == "dropped"
    assert reader.overrun_count[0] == 2
    assert reader.pending_drops(0) == 2
    assert reader.windows(0) == [Window("data", 100)]
    reader.offer(0, 400, full=False)
    assert reader.pending_drops(0) == 0
    assert [window.kind for window in reader.windows(0)] == ["data", "zero", "zero", "data"]
    assert reader.windows(0)[-1] == Window("data", 400)


def test_fifo_depth_counted_in_windows_not_started():
    reader = model.ReaderCommands()
    for n in range(model.CMD_DEPTH):
        assert reader.offer(1, 1000 * n) == "accepted"
    assert reader.fifo_full(1)
    assert reader.offer(1, 9000) == "dropped"
    reader.start_window(1)
    assert not reader.fifo_full(1)
    assert reader.offer(1, 10000) == "accepted"
    assert reader.fifo_full(1)
    kinds = [window.kind for window in reader.windows(1)]
    assert kinds == ["data"] * 4 + ["zero", "data"]


def test_start_without_command():
    reader = model.ReaderCommands()
    with pytest.raises(ValueError):
        reader.start_window(0)


def test_pending_drops_saturate_at_255():
    reader = model.ReaderCommands()
    for n in range(300):
        reader.offer(6, n, full=True)
    assert reader.pending_drops(6) == 255
    assert reader.overrun_count[6] == 300
    reader.offer(6, 99999, full=False)
    windows = reader.windows(6)
    assert len(windows) == 256
    assert all(window.kind == "zero" for window in windows[:255])
    assert windows[255] == Window("data", 99999)


def test_overrun_count_saturates():
    reader = model.ReaderCommands()
    reader.overrun_count[4] = 65534
    reader.offer(4, 0, full=True)
    reader.count_overrun(4)
    reader.offer(4, 0, full=True)
    assert reader.overrun_count[4] == 65535


def test_groups_are_independent():
    reader = model.ReaderCommands()
    reader.offer(0, 1, full=True)
    reader.offer(1, 2, full=False)
    assert reader.windows(1) == [Window("data", 2)]
    assert reader.overrun_count == [1, 0, 0, 0, 0, 0, 0, 0]


def test_core_reset_clears_commands():
    reader = model.ReaderCommands(group_enable=0x0F)
    reader.offer(0, 1, full=True)
    reader.offer(1, 2)
    reader.reset()
    assert reader.group_enable == 0x0F
    assert reader.windows(1) == []
    assert reader.pending_drops(0) == 0
    assert reader.overrun_count[0] == 0
    assert not reader.fifo_full(1)
