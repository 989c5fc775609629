import taa_model as model
from taa_model import OKAY, SLVERR


def test_map():
    table = {register.name: (register.offset, register.access, register.reset, register.mask)
             for register in model.REGISTERS}
    assert table["ID"] == (0x000, "RO", 0x7AA00100, 0xFFFFFFFF)
    assert table["GROUP_ENABLE"] == (0x004, "RW", 0xFF, 0xFF)
    assert table["WAIT_CLEAR"] == (0x008, "WO", 0, 0xF)
    assert table["SAMPLE_COUNT"] == (0x00C, "RO", 0, 0xFFFFFFFF)
    assert table["WRITE_POINTER"] == (0x010, "RO", 0, 0xFFFFFFFF)
    assert table["BANK_WAIT_MAX3"] == (0x02C, "RO", 0, 0xFFF)
    assert table["OVERRUN_COUNT7"] == (0x05C, "RO", 0, 0xFFFF)
    assert len(model.REGISTERS) == 17
    assert len(model.REGISTER_AT) == 17


def test_reset_values():
    block = model.RegisterBlock()
    for register in model.REGISTERS:
        assert block.read(register.offset) == (register.reset if register.access != "WO" else 0, OKAY)


def test_unmapped_addresses():
    block = model.RegisterBlock()
    for address in (0x014, 0x01C, 0x030, 0x03C, 0x060, 0x100, 0xFFC):
        assert block.read(address) == (0, SLVERR)
        assert block.write(address, 0xFFFFFFFF) == SLVERR
    assert block.group_enable == 0xFF


def test_group_enable_write():
    block = model.RegisterBlock()
    assert block.write(0x004, 0xFFFF_FF35) == OKAY
    assert block.read(0x004) == (0x35, OKAY)


def test_write_strobes():
    block = model.RegisterBlock()
    assert block.write(0x004, 0x00, wstrb=0b1110) == OKAY
    assert block.read(0x004) == (0xFF, OKAY)
    block.write(0x004, 0x12, wstrb=0b0001)
    assert block.read(0x004) == (0x12, OKAY)


def test_read_only_writes_ignored():
    block = model.RegisterBlock()
    block.sample_count = 4096
    for register in model.REGISTERS:
        if register.access == "RO":
            assert block.write(register.offset, 0xFFFFFFFF) == OKAY
    assert block.read(0x000) == (0x7AA00100, OKAY)
    assert block.read(0x00C) == (4096, OKAY)


def test_wait_clear():
    block = model.RegisterBlock()
    block.bank_wait_max = [10, 4095, 30, 7]
    assert block.write(0x008, 0b1010 | 0xF0) == OKAY
    assert block.bank_wait_max == [10, 0, 30, 0]
    assert block.wait_clears == [0b1010]
    assert block.read(0x008) == (0, OKAY)
    block.write(0x008, 0b0001, wstrb=0b1110)
    assert block.bank_wait_max == [10, 0, 30, 0]


def test_core_figures():
    block = model.RegisterBlock()
    block.sample_count = 0x1_0000_0004
    block.wptr = 0x7FFF_FFFF
    block.bank_wait_max = [1, 2, 3, 4095]
    block.overrun_count = [0, 0, 65535, 0, 0, 0, 0, 9]
    assert block.read(0x00C) == (4, OKAY)
    assert block.read(0x010) == (0xFFFF_FFFE, OKAY)
    assert block.read(0x02C) == (4095, OKAY)
    assert block.read(0x048) == (65535, OKAY)
    assert block.read(0x05C) == (9, OKAY)


def test_core_in_reset_reads_zero():
    block = model.RegisterBlock()
    block.sample_count = 100
    block.overrun_count[1] = 5
    block.core_in_reset = True
    assert block.read(0x00C) == (0, OKAY)
    assert block.read(0x044) == (0, OKAY)
    assert block.read(0x000) == (0x7AA00100, OKAY)


def test_read_beside_write_gives_old_value():
    block = model.RegisterBlock()
    assert block.read_and_write(0x004, 0x004, 0x0F) == (0xFF, OKAY, OKAY)
    assert block.read(0x004) == (0x0F, OKAY)


def test_resets_alone():
    block = model.RegisterBlock()
    block.write(0x004, 0x01)
    block.sample_count = 50
    block.core_reset()
    assert block.read(0x004) == (0x01, OKAY)
    assert block.read(0x00C) == (0, OKAY)
    block.sample_count = 50
    block.reg_reset()
    assert block.read(0x004) == (0xFF, OKAY)
    assert block.read(0x00C) == (50, OKAY)


def test_low_address_bits_ignored():
    block = model.RegisterBlock()
    assert block.read(0x003) == (0x7AA00100, OKAY)
    assert block.read(0x1005) == (0xFF, OKAY)
