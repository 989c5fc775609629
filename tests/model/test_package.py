import re

import taa_model as model


def test_sizes_match_package(root):
    text = (root / "rtl" / "taa_pkg.sv").read_text()
    package = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    names = [
        "NUM_TILES", "NUM_READERS", "MACROS_PER_TILE", "WORD_W", "WINDOW_WORDS", "INDEX_W", "COUNT_W",
        "WCOUNT_W", "WRITE_DEPTH", "CMD_DEPTH", "DESC_PARTS", "DESC_SLOTS", "STAMP_W", "WAIT_W", "OVERRUN_W", "DROP_W",
        "OVERRUN_MARGIN", "RELEASE_LEAD", "WINDOW_SAMPLES", "WINDOW_BEATS",
    ]
    for name in names:
        assert package[name] == getattr(model, name), name


def test_age_limit_matches_patch(root):
    text = (root / "eco" / "aging.patch").read_text()
    limits = re.findall(r"^\+\s*localparam\s+int\s+AGE_LIMIT\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    assert limits == [str(model.AGE_LIMIT)]
