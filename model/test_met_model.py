"""Hand-worked checks of the reference model."""

import math
import sys

from met_model import (
    MetModel, config_word, pack_header0, pack_header1, pack_result, pack_tower_word,
    readback_word, round_quarter, saturate_signed, saturate_unsigned, table_entry,
    unpack_result,
)


def unit_table():
    # 1024 cos and sin of 5 degree steps, odd about 180 degrees
    half = []
    for phi in range(36):
        angle = 2 * math.pi * phi / 72
        half.append((round(1024 * math.cos(angle)), round(1024 * math.sin(angle))))
    return half + [(-c, -s) for c, s in half]


def loaded_model(table=None, mask=0, floor=0):
    model = MetModel()
    for phi, (cosine, sine) in enumerate(table or unit_table()):
        model.write(phi, table_entry(cosine, sine))
    model.write(72, mask)
    model.write(73, floor)
    return model


def ring(towers):
    """Column words from {(phi, row): et}."""
    columns = []
    for phi in range(72):
        columns.append(pack_tower_word([towers.get((phi, r), 0) for r in range(24)]))
    return columns


def run(model, towers, threshold, hard=128, soft=64, tag=0):
    h0 = pack_header0([hard] * 24, threshold, tag)
    h1 = pack_header1([soft] * 24)
    return unpack_result(model.event(h0, h1, ring(towers)))


def event_words(towers, threshold, tag=0, hard=128, soft=64):
    words = [(1, 0, pack_header0([hard] * 24, threshold, tag)), (0, 0, pack_header1([soft] * 24))]
    return words + [(0, 0, column) for column in ring(towers)]


# arithmetic
def test_round_quarter():
    assert round_quarter(0) == 0
    assert round_quarter(32767) == 0
    assert round_quarter(-32767) == 0
    assert round_quarter(32768) == 1
    assert round_quarter(-32768) == -1
    assert round_quarter(98304) == 2
    assert round_quarter(-98304) == -2
    assert round_quarter(163840) == 3
    assert round_quarter(-163840) == -3
    assert round_quarter(196607) == 3
    assert round_quarter(-196607) == -3


def test_saturation_helpers():
    assert saturate_signed(131071) == 131071
    assert saturate_signed(131072) == 131071
    assert saturate_signed(-131072) == -131072
    assert saturate_signed(-131073) == -131072
    assert saturate_unsigned(262143) == 262143
    assert saturate_unsigned(262144) == 262143


def test_single_tower():
    # 100 x 1.0 = 12800 at 90 degrees, 12800 x 1024 / 2^16 = 200
    model = loaded_model()
    result = run(model, {(18, 5): 100}, threshold=50, tag=0x5A)
    assert result == {"met_x": 0, "met_y": -200, "hard_et": 100, "soft_et": 0, "tag": 0x5A}

    result = run(model, {(0, 5): 100}, threshold=50)
    assert (result["met_x"], result["met_y"]) == (-200, 0)

    # soft weight 0.5 below the threshold
    result = run(model, {(18, 5): 100}, threshold=101)
    assert result == {"met_x": 0, "met_y": -100, "hard_et": 0, "soft_et": 100, "tag": 0}


def test_uniform_ring():
    # B is 90 inside and 60 on rows 0 and 23, and the vector sums to zero
    model = loaded_model()
    towers = {(phi, r): 10 for phi in range(72) for r in range(24)}
    result = run(model, towers, threshold=70, tag=3)
    assert result == {"met_x": 0, "met_y": 0, "hard_et": 72 * 22 * 10, "soft_et": 72 * 2 * 10, "tag": 3}


def test_rounding_ties():
    # W = 32 x ET gives products of ET x 32768 with unit cosine
    table = [(0, 0)] * 72
    table[0] = (1024, -1024)
    model = loaded_model(table)

    result = run(model, {(0, 0): 1}, threshold=0, hard=32)
    assert (result["met_x"], result["met_y"]) == (-1, 1)

    result = run(model, {(0, 0): 5}, threshold=0, hard=32)
    assert (result["met_x"], result["met_y"]) == (-3, 3)

    table[0] = (1023, -1023)
    model = loaded_model(table)
    result = run(model, {(0, 0): 1}, threshold=0, hard=32)
    assert (result["met_x"], result["met_y"]) == (0, 0)


def test_threshold_saturation():
    # full 3x3 patch: B = 9207 at its centre only
    model = loaded_model()
    towers = {(phi, r): 1023 for phi in (10, 11, 12) for r in (10, 11, 12)}
    expected = {
        0: (9207, 0),
        9207: (1023, 8184),
        9208: (0, 9207),
        16383: (0, 9207),
        16384: (0, 9207),
        65535: (0, 9207),
    }
    for threshold, (hard_et, soft_et) in expected.items():
        result = run(model, towers, threshold)
        assert (result["hard_et"], result["soft_et"]) == (hard_et, soft_et), threshold


def test_result_saturation():
    towers = {(phi, r): 1023 for phi in range(72) for r in range(24)}

    model = loaded_model([(2047, -2048)] * 72)
    result = run(model, towers, threshold=0, hard=255, soft=255)
    assert result == {"met_x": -131072, "met_y": 131071, "hard_et": 262143, "soft_et": 0, "tag": 0}

    model = loaded_model([(-2048, 2047)] * 72)
    result = run(model, towers, threshold=65535, hard=255, soft=255)
    assert result == {"met_x": 131071, "met_y": -131072, "hard_et": 0, "soft_et": 262143, "tag": 0}


def test_masked_row():
    # row 6 masked: the row 5 tower loses its neighbour and turns soft
    towers = {(0, 5): 100, (0, 6): 100}
    result = run(loaded_model(), towers, threshold=150)
    assert result == {"met_x": -400, "met_y": 0, "hard_et": 200, "soft_et": 0, "tag": 0}

    result = run(loaded_model(mask=1 << 6), towers, threshold=150)
    assert result == {"met_x": -100, "met_y": 0, "hard_et": 0, "soft_et": 100, "tag": 0}


def test_floor():
    towers = {(0, 3): 9, (0, 4): 10}
    result = run(loaded_model(floor=10), towers, threshold=0)
    assert (result["hard_et"], result["soft_et"]) == (10, 0)
    assert result["met_x"] == -20


# configuration
def test_config_registers():
    model = MetModel()
    model.write(5, 0xABC123)
    assert model.read(5) == 0xABC123
    model.write(72, 0xFFFFFFF)
    assert model.read(72) == 0xFFFFFF
    model.write(73, 0xFFFC0A)
    assert model.read(73) == 0x00A
    model.write(74, 0x123456)
    model.write(255, 0x123456)
    assert model.read(74) == 0
    assert model.read(255) == 0


# framing
def test_dropped_word():
    towers = {(7, 2): 300, (40, 20): 50}
    expected = loaded_model().process(event_words(towers, 100, tag=9))
    stray = [(0, 0, pack_header0([255] * 24, 0, 77)), (0, 0, 12345)]
    assert loaded_model().process(stray + event_words(towers, 100, tag=9)) == expected
    assert len(expected) == 1 and expected[0][0] == 0


def test_config_at_event_start():
    model = loaded_model()
    towers = {(0, 5): 100}
    words = event_words(towers, 50, tag=1)
    words += [(0, 1, config_word(0, table_entry(0, 512), read=False))]
    words += [(1, 1, config_word(0, 0, read=True))]
    words += event_words(towers, 50, tag=2)
    words += [(0, 1, config_word(200, 0, read=True))]
    out = model.process(words)
    assert [readback for readback, _ in out] == [0, 1, 0, 1]
    assert unpack_result(out[0][1]) == {"met_x": -200, "met_y": 0, "hard_et": 100, "soft_et": 0, "tag": 1}
    assert out[1][1] == readback_word(0, table_entry(0, 512))
    assert unpack_result(out[2][1]) == {"met_x": 0, "met_y": -100, "hard_et": 100, "soft_et": 0, "tag": 2}
    assert out[3][1] == 200 << 24


def test_flags_inside_event():
    # column 0 reads as a read of address 0 if taken for a configuration word
    towers = {(0, 3): 4, (3, 3): 200}
    assert ring(towers)[0] == config_word(0, 0, read=True)
    plain = event_words(towers, 100, tag=4)
    flagged = [plain[0]] + [(1, 1, data) for _, _, data in plain[1:]]
    expected = loaded_model().process(plain)
    assert loaded_model().process(flagged) == expected
    assert [readback for readback, _ in expected] == [0]


def test_reset_drops_partial_event():
    model = loaded_model()
    words = event_words({(0, 0): 40}, 0, tag=6)
    assert model.process(words[:30]) == []
    model.reset()
    assert model.process(words[30:]) == []
    out = model.process(words)
    assert len(out) == 1 and unpack_result(out[0][1])["tag"] == 6


def test_packing():
    word = pack_tower_word(list(range(24)))
    assert (word >> 230) & 0x3FF == 23
    word = pack_header0([1] * 24, 0x12345, 0x1AB)
    assert (word >> 192) & 0xFFFF == 0x2345
    assert (word >> 208) & 0xFF == 0xAB
    assert config_word(73, 0x3FF, read=True) == (1 << 32) | (73 << 24) | 0x3FF
    fields = {"met_x": -5, "met_y": 131071, "hard_et": 262143, "soft_et": 7, "tag": 255}
    assert unpack_result(pack_result(**fields)) == fields


if __name__ == "__main__":
    passed = failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
