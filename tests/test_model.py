import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import cauca_vse_model as model


def test_rne():
    assert model.rne(5, 1) == 2
    assert model.rne(7, 1) == 4
    assert model.rne(-5, 1) == -2
    assert model.rne(-7, 1) == -4
    assert model.rne(6, 2) == 2
    assert model.rne(10, 2) == 2
    assert model.rne(0x10000, 17) == 0
    assert model.rne(0x18000, 17) == 1
    assert model.rne(0x30000, 17) == 2
    assert model.rne(-0x10000, 17) == 0
    assert model.rne(-0x30000, 17) == -2
    assert model.rne(-0x10001, 17) == -1


def test_sat16():
    assert model.sat16(40000) == 32767
    assert model.sat16(32767) == 32767
    assert model.sat16(-32768) == -32768
    assert model.sat16(-40000) == -32768
    assert model.sat16(0) == 0


def test_edge_fraction():
    assert model.edge_fraction(64, 0, 128) == 128
    assert model.edge_fraction(40, 40, 41) == 0
    assert model.edge_fraction(40, 39, 41) == 128
    assert model.edge_fraction(254, 0, 255) == 254
    assert model.edge_fraction(100, 0, 255) == 100
    assert model.edge_fraction(1, 0, 3) == 85
    with pytest.raises(ValueError):
        model.edge_fraction(40, 41, 90)
    with pytest.raises(ValueError):
        model.edge_fraction(40, 0, 40)


def hand_round(numerator):
    return round(Fraction(numerator, 1 << 17))


def test_beam_edge_by_hand():
    # edge 1 from corner 1 (inside) to corner 2, cube c = 5, r = 100
    corners = [200, 20, 90, 200, 200, 200, 200, 200]
    case = model.cube_case(corners, 40)
    assert case == 0x02
    elevation = [(0, 0)] * 17
    elevation[4] = (30000, -13000)
    elevation[5] = (29000, -15000)
    azimuth = ((-20000, 25000), (-21000, 24000))
    terms = model.edge_terms(1, case, corners, 40, 5, 100, elevation, azimuth)
    assert terms == (73, 25600, 29714, -13571, -20000, 25000)
    horizontal = 23214
    assert horizontal == (25600 * 29714) // 32768
    expected = (
        hand_round(horizontal * 25000),
        hand_round(horizontal * -20000),
        hand_round(25600 * -13571),
    )
    assert expected == (4428, -3542, -2651)
    assert model.edge_vertex(1, case, corners, 40, 5, 100, elevation, azimuth) == expected
    assert model.edge_terms(0, case, corners, 40, 5, 100, elevation, azimuth) == (
        28, 25572, 30000, -13000, -20000, 25000
    )
    assert model.edge_terms(9, case, corners, 40, 5, 100, elevation, azimuth) == (
        28, 25600, 30000, -13000, -20110, 24890
    )


def test_range_edge_ties_by_hand():
    # edge 0 from corner 0 (inside) to corner 1, cube c = 1, r = 3, t = 128
    corners = [0, 80, 200, 200, 200, 200, 200, 200]
    case = model.cube_case(corners, 40)
    elevation = [(-32768, 1536)] + [(0, 0)] * 16
    azimuth = ((512, -32768), (0, 0))
    terms = model.edge_terms(0, case, corners, 40, 1, 3, elevation, azimuth)
    assert terms == (128, 640, -32768, 1536, 512, -32768)
    assert Fraction(-640 * 512, 1 << 17) == Fraction(-5, 2)
    assert Fraction(640 * 1536, 1 << 17) == Fraction(15, 2)
    expected = (hand_round(-640 * -32768), hand_round(-640 * 512), hand_round(640 * 1536))
    assert expected == (160, -2, 8)
    assert model.edge_vertex(0, case, corners, 40, 1, 3, elevation, azimuth) == expected


def test_edge_table():
    assert model.crossed_edges(0x01) == [0, 3, 8]
    assert model.crossed_edges(0x03) == [1, 3, 8, 9]
    assert model.crossed_edges(0x0F) == [8, 9, 10, 11]
    assert model.crossed_edges(0x99) == [0, 2, 4, 6]
    assert model.crossed_edges(0x33) == [1, 3, 5, 7]
    assert model.crossed_edges(0x41) == [0, 3, 5, 6, 8, 10]
    standard = {0x01: 0x109, 0x02: 0x203, 0x03: 0x30A, 0x05: 0x50F, 0x06: 0x605, 0x10: 0x190}
    for case, mask in standard.items():
        assert model.edge_mask(case) == mask
    assert model.edge_mask(0) == 0
    assert model.edge_mask(255) == 0
    for case in range(256):
        assert model.edge_mask(case) == model.edge_mask(255 - case)


def test_detector():
    state = model.SEARCH
    voxels = []
    for magnitude in [900, 6000, 20000, 5000, 1600, 1400, 9000]:
        state, voxel = model.detector_step(state, magnitude, 6000, 1500, 7)
        voxels.append(voxel)
    assert voxels == [0, 46, 156, 39, 12, 0, 0]
    assert state == model.DONE
    assert model.detector_step(model.RETURN, 65535, 4096, 2048, 0) == (model.RETURN, 255)


def test_drop_rule():
    rule = model.DropRule()
    assert rule.entry(5, False) == (0, 0)
    assert rule.cube(False)
    assert not rule.cube(True)
    assert not rule.cube(False)
    assert rule.entry(6, False) == (0, 1)
    assert rule.cube(False)
    assert rule.entry(0, True) is None
    assert not rule.cube(False)
    assert rule.entry(1, False) == (1, 1)
    assert rule.entry(2, False) == (0, 0)
    assert (rule.plane_count, rule.cube_count, rule.drop_count) == (4, 2, 3)
    assert rule.status_drop


def test_volume_start_accepted():
    rule = model.DropRule()
    assert rule.entry(63, False) == (0, 0)
    assert rule.entry(0, False) == (1, 0)
    assert rule.entry(1, False) == (0, 0)


def test_drop_count_saturates():
    instance = model.Instance()
    rule = instance.drop_rule
    rule.drop_count = 0xFFFF_FFFC
    counts = []
    for _ in range(6):
        assert not rule.cube(True)
        counts.append(instance.counters()[2])
    assert counts == [0xFFFF_FFFD, 0xFFFF_FFFE] + [0xFFFF_FFFF] * 4

    instance.write(0x028, 0)
    assert instance.counters()[2] == 0

    # run() applies the writes of a cycle before its stream word
    rule.drop_count = 0xFFFF_FFFF
    instance.write(0x028, 0x1234)
    assert not rule.cube(True)
    assert instance.counters()[2] == 1


def test_other_counters_wrap():
    instance = model.Instance()
    rule = instance.drop_rule
    rule.plane_count = 0xFFFF_FFFF
    rule.cube_count = 0xFFFF_FFFF
    assert rule.entry(5, False) == (0, 0)
    assert rule.cube(False)
    assert instance.counters()[:2] == [0, 0]
    assert rule.cube(False)
    assert instance.counters()[:2] == [0, 1]


@pytest.mark.parametrize("before", [1, 2])
def test_trig_words_before_reset(before):
    headers = [(0xC0, 0x1234), (0x81, 0x7000), (0x82, 26)]
    instance = model.Instance()
    for side, magnitude in headers[:before]:
        instance.word(0, 1, side, magnitude)
    events = instance.events
    instance.reset()
    instance.events = events
    instance.write(0x004, 0x103)
    for side, magnitude in headers[before:]:
        instance.word(0, 1, side, magnitude)
    assert instance.last_plane == 26
    assert not instance.plane.captured

    for side, magnitude in [(0xC0, 0x1000), (0x81, 0x7100), (0x82, 27)]:
        instance.word(0, 1, side, magnitude)
    assert instance.plane.captured
    assert not instance.plane.forms_cubes
