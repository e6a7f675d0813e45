import json
import math
import time

import pytest

from model import cgp_model as cgp
from model import scene


def settings(bonus=1000, weight_amplitude=0, weight_disparity=16, occlusion=100,
             start=(1000, 5000), reach=(500, 500)):
    matcher = cgp.MatcherSet()
    matcher.bonus = bonus
    matcher.weight_amplitude = weight_amplitude
    matcher.weight_disparity = weight_disparity
    matcher.occlusion = occlusion
    matcher.start = start
    matcher.reach = reach
    return matcher


NO_TRACKS = [(0, 0, 0)] * cgp.TRACKS


def chain(pairs):
    return [(pair.i, pair.j) for pair in pairs]


def points(words):
    return [cgp.unpack_point(word) for word in words]


@pytest.fixture(scope="module")
def cases():
    return {name: build() for name, build in scene.CASES.items()}


# integer arithmetic

def test_integer_arithmetic():
    assert cgp.div0(7, 2) == 3
    assert cgp.div0(-7, 2) == -3
    assert cgp.div0(7, -2) == -3
    assert cgp.wrap(0x8000, 16) == -32768
    assert cgp.wrap(-32769, 16) == 32767
    assert cgp.sat_s(40000, 16) == 32767
    assert cgp.sat_s(-40000, 16) == -32768
    assert cgp.sat_u(-1, 16) == 0
    assert cgp.sat_u(70000, 16) == 65535


# ridge filter

def test_ridge_filter_single_pixel():
    pixels = [500] * 4096
    pixels[100] = 660
    response = cgp.ridge_filter(pixels, (400, 100, -150, -150))
    assert response[100] == 4000
    assert response[99] == response[101] == 1000
    assert response[98] == response[97] == -1500
    assert response[96] == 0
    assert response[50] == 0


def test_ridge_filter_shift_and_saturation():
    assert cgp.ridge_filter([1] * 4096, (-1, 0, 0, 0))[10] == -1
    assert cgp.ridge_filter([1023] * 4096, (2047, 2047, 2047, 2047))[10] == 32767
    assert cgp.ridge_filter([1023] * 4096, (-2048, 0, 0, 0))[10] == -32768


def test_ridge_filter_edges():
    pixels = [n % 1024 for n in range(4096)]
    response = cgp.ridge_filter(pixels, (16, 0, 0, 0))
    assert len(response) == 4096
    assert response[3] == 3 and response[4092] == 4092 % 1024
    with pytest.raises(ValueError):
        cgp.ridge_filter([0] * 4095, (1, 0, 0, 0))


# peak detector

def test_subpixel_parabola():
    assert cgp.subpixel(10, 20, 16) == 3
    assert cgp.subpixel(16, 20, 10) == -3
    assert cgp.subpixel(10, 20, 10) == 0
    assert cgp.subpixel(10, 20, 20) == 8
    assert cgp.subpixel(0, 3, 1) == 1
    assert cgp.subpixel(1, 3, 0) == -1


def test_find_peaks_rules():
    response = [0] * 4096
    response[100:103] = [10, 20, 16]
    response[200:203] = [5, 30, 30]
    response[300:303] = [5, 50, 5]
    response[3:6] = [0, 40, 0]
    thresholds = [0] * 256
    thresholds[300 >> 4] = 50
    peaks = cgp.find_peaks(response, thresholds)
    assert peaks == [(16 * 4, 40), (16 * 101 + 3, 20), (16 * 201 + 8, 30)]


def test_find_peaks_range():
    response = [0] * 4096
    response[3] = 10
    response[4092] = 10
    assert cgp.find_peaks(response, [0] * 256) == []
    response[4091] = 12
    assert cgp.find_peaks(response, [0] * 256) == [(16 * 4091 + 5, 12)]


def test_keep_strongest():
    peaks = [(10, 5), (20, 3), (30, 7), (40, 3), (50, 9)]
    assert cgp.keep_strongest(peaks, 3) == [(10, 5), (30, 7), (50, 9)]
    peaks = [(10, 3), (20, 5), (30, 3), (40, 4)]
    assert cgp.keep_strongest(peaks, 3) == [(20, 5), (30, 3), (40, 4)]
    assert cgp.keep_strongest(peaks[:2], 3) == peaks[:2]


# pair selection

def test_pair_selection_window_and_wrap():
    selector = cgp.PairSelector()
    assert selector.finish(0, cgp.ListEntry([], 65500, 0)) == []
    pairs = selector.finish(1, cgp.ListEntry([], 66524, 0))
    assert len(pairs) == 1
    selector.finish(0, cgp.ListEntry([], 70000, 1))
    assert selector.finish(1, cgp.ListEntry([], 71025, 1)) == []
    assert selector.unpaired == [1, 0]


def test_pair_selection_after_a_pause():
    # a list held through a pause is older than a fresh list, whatever the pause
    for pause in (40000, 65536 + 300, 3 * 65536):
        selector = cgp.PairSelector()
        assert selector.finish(0, cgp.ListEntry([], 1000, 0)) == []
        assert selector.finish(1, cgp.ListEntry([], 1000 + pause, 0)) == []
        assert selector.unpaired == [1, 0]
        pairs = selector.finish(0, cgp.ListEntry([], 1000 + pause, 1))
        assert [(first.number, second.number) for first, second in pairs] == [(1, 0)]


def test_pair_selection_third_list():
    selector = cgp.PairSelector()
    for number in range(3):
        selector.finish(1, cgp.ListEntry([], 2048 * number, number))
    assert selector.unpaired == [0, 1]
    _, second = selector.finish(0, cgp.ListEntry([], 2048 + 30, 0))[0]
    assert second.number == 1


# matcher

def test_score():
    matcher = settings(bonus=4000, weight_amplitude=32, weight_disparity=8)
    s, dist, track, new = cgp.score(3000, 1000, 1800, 200, 0, matcher, NO_TRACKS)
    assert (dist, track, new) == (200, 0, 1)
    assert s == 4000 - ((800 >> 4) * 32 >> 4) - (200 * 8 >> 4)

    snapshot = [(1, 0, 1300), (1, 0, 1150), (1, 1, 1200), (0, 0, 1200)] + NO_TRACKS[4:]
    assert cgp.score(3000, 0, 1800, 0, 0, matcher, snapshot)[1:] == (50, 1, 0)
    snapshot[1] = (1, 0, 1250)
    assert cgp.score(3000, 0, 1800, 0, 0, matcher, snapshot)[1:] == (50, 1, 0)
    snapshot[0] = (1, 0, 1150)
    assert cgp.score(3000, 0, 1800, 0, 0, matcher, snapshot)[1:] == (50, 0, 0)
    assert cgp.score(3000, 0, 1800, 0, 1, matcher, snapshot)[1:] == (0, 2, 0)
    assert cgp.score(2000, 0, 1000, 0, 0, matcher, snapshot)[1:] == (150, 0, 0)

    # a track beyond reach leaves the pair to the start disparity
    far = settings(start=(1000, 5000), reach=(100, 100))
    assert cgp.score(2000, 0, 1000, 0, 0, far, snapshot)[1:] == (0, 0, 1)


def test_match_two_pairs_right_to_left():
    pairs = cgp.match_pass([(1000, 0), (2000, 0)], [(0, 0), (1000, 0)], 0, settings(), NO_TRACKS)
    assert chain(pairs) == [(2, 2), (1, 1)]
    assert [pair.score for pair in pairs] == [1000, 1000]
    assert all(pair.new for pair in pairs)


def test_match_diagonal_wins_tie():
    list0 = [(1000, 0), (1000, 0)]
    list1 = [(0, 0)]
    assert chain(cgp.match_pass(list0, list1, 0, settings(occlusion=100), NO_TRACKS)) == [(2, 1)]
    assert chain(cgp.match_pass(list0, list1, 0, settings(occlusion=0), NO_TRACKS)) == [(2, 1)]


def test_match_up_wins_tie():
    list0 = [(1000, 0), (1100, 1600)]
    list1 = [(0, 1600), (100, 0)]
    matcher = settings(weight_amplitude=160)
    assert chain(cgp.match_pass(list0, list1, 0, matcher, NO_TRACKS)) == [(1, 2)]


def test_match_reach_and_empty():
    matcher = settings(reach=(99, 99))
    assert cgp.match_pass([(1100, 0)], [(0, 0)], 0, matcher, NO_TRACKS) == []
    matcher = settings(reach=(100, 100))
    assert chain(cgp.match_pass([(1100, 0)], [(0, 0)], 0, matcher, NO_TRACKS)) == [(1, 1)]
    assert cgp.match_pass([], [(0, 0)], 0, matcher, NO_TRACKS) == []


def test_match_layers_cross():
    list0 = [(6000, 0), (11000, 0)]
    list1 = [(1000, 0), (4000, 0)]
    pairs = cgp.match_line(list0, list1, settings(start=(10000, 2000)), NO_TRACKS)
    assert [(pair.layer, pair.i, pair.j) for pair in pairs] == [(0, 2, 1), (1, 1, 2)]


def test_match_second_pass_skips_used():
    list0 = [(6000, 0), (11000, 0)]
    list1 = [(1000, 0), (4000, 0)]
    pairs = cgp.match_line(list0, list1, settings(start=(10000, 7000)), NO_TRACKS)
    assert [(pair.layer, pair.i, pair.j) for pair in pairs] == [(0, 2, 1)]


def test_quality():
    assert cgp.quality(1) == 1
    assert cgp.quality(255) == 1
    assert cgp.quality(512) == 2
    assert cgp.quality(3000) == 11
    assert cgp.quality(4095) == 15


# track table

def test_track_ageing():
    table = cgp.TrackTable()
    table.update(1000, 0, 100, 1, 0, 200)
    table.snapshot(2)
    assert table.tracks[0].valid and table.tracks[0].misses == 0
    table.snapshot(2)
    assert table.tracks[0].misses == 1
    snapshot = table.snapshot(2)
    assert not table.tracks[0].valid and snapshot[0][0] == 0

    table = cgp.TrackTable()
    table.update(1000, 0, 100, 1, 0, 200)
    for _ in range(20):
        table.snapshot(0)
    assert table.tracks[0].valid and table.tracks[0].misses == 15


def test_track_update_and_new():
    table = cgp.TrackTable()
    table.update(40000, 0, 300, 1, 0, 200)
    assert (table.tracks[0].layer, table.tracks[0].disparity) == (1, 32767)
    table.update(100, 0, 200, 1, 0, 200)
    assert (table.tracks[1].layer, table.tracks[1].position) == (0, 100)
    table.update(107, 0, 200, 0, 1, 200)
    assert (table.tracks[1].position, table.tracks[1].disparity) == (101, 101)
    table.update(94, 0, 200, 0, 1, 200)
    assert (table.tracks[1].position, table.tracks[1].disparity) == (99, 99)
    table.tracks[0].valid = 0
    table.update(500, 100, 100, 1, 0, 200)
    assert table.tracks[0].valid and table.tracks[0].disparity == 400
    table.clear()
    assert not any(track.valid for track in table.tracks)


# triangulation and rotation

def test_slope_interpolation():
    table = [0] * 2048
    table[1] = 100
    table[2] = -100
    assert cgp.slope_at(table, 16) == 50
    assert cgp.slope_at(table, 32) == 100
    assert cgp.slope_at(table, 32 + 1) == 100 + ((-200 * 1) >> 5)
    assert cgp.slope_at(table, 32 + 1) == 93
    table[2047] = 77
    assert cgp.slope_at(table, 65535) == 77


def test_triangulate():
    assert cgp.triangulate(2048, -2048, 10000) == (10000, 0, True)
    assert cgp.triangulate(3072, -1024, 10000) == (10000, 2500, True)
    assert cgp.triangulate(1000, 1000, 10000) == (65535, 0, False)
    assert cgp.triangulate(1, 0, 65535) == (65535, 7, True)
    assert cgp.triangulate(20000, 19999, 65535) == (65535, 32767, True)
    assert cgp.triangulate(4096, 1, 1000)[0] == 1000 * 4096 // 4095


def test_rotate():
    assert cgp.rotate(1234, 5678, 16384, 0) == (1234, 5678)
    assert cgp.rotate(1000, 2000, 0, 16384) == (-2000, 1000)
    assert cgp.rotate(-1000, 2000, 0, 16384) == (-2000, 0)
    assert cgp.rotate(30000, 60000, 0, -16384) == (32767, 0)


# roll filter

@pytest.mark.parametrize("degrees", [0, 45, 90, 135, 180, -45, -90, -135, 30])
def test_atan2_cordic(degrees):
    angle = math.radians(degrees)
    y = round(16000 * math.sin(angle))
    x = round(16000 * math.cos(angle))
    expected = math.atan2(y, x) / (2 * math.pi) * 2 ** 20
    error = (cgp.atan2_cordic(y, x) - expected + 2 ** 19) % 2 ** 20 - 2 ** 19
    assert abs(error) <= 32


@pytest.mark.parametrize("degrees", [0, 45, 90, 180, -90, -135, 30])
def test_sincos_cordic(degrees):
    theta = cgp.wrap(round(degrees / 360 * 2 ** 20), 20)
    cosine, sine = cgp.sincos_cordic(theta)
    assert abs(cosine - 16384 * math.cos(math.radians(degrees))) <= 8
    assert abs(sine - 16384 * math.sin(math.radians(degrees))) <= 8


def test_roll_filter_settles():
    roll = cgp.RollFilter()
    k0, k1, k2 = scene.steady_gains()
    angle = math.radians(3.0)
    for _ in range(400):
        roll.sample(0, round(8192 * math.sin(angle)), round(8192 * math.cos(angle)), k0, k1, k2, 256)
    assert abs(roll.roll / 2 ** 24 * 360 - 3.0) < 0.05
    assert abs(roll.sine - 16384 * math.sin(angle)) < 20


# point word

def test_point_word():
    word = cgp.pack_point(36000, -5, 3, 0, 4095, 11, 1)
    assert cgp.unpack_point(word) == {"h": 36000, "y": -5, "trk": 3, "new": 0, "line": 4095,
                                      "wear": 0, "worn": 0, "q": 11, "last": 1}
    assert cgp.pack_point(1, 1, 5, 1, 0, 1, 0) >> 32 & 0xF == 0x8
    assert cgp.marker_word(7) == 1 << 63 | 7 << 36 | 1 << 35


# block

def test_candidates_parameter(tmp_path):
    package = tmp_path / "cgp_pkg.sv"
    package.write_text("package cgp_pkg;\n  localparam int CANDIDATES = 9;\nendpackage\n")
    assert cgp.candidates_from_package(package) == 9
    package.write_text("package cgp_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        cgp.candidates_from_package(package)


def test_crossed_wires(cases):
    words, _, _ = cgp.run_case(cases["crossed"])
    first = [point for point in points(words) if point["line"] == 0]
    assert len(first) == 2
    contact, messenger = first
    assert abs(contact["h"] - 13000) < 30 and abs(messenger["h"] - 27000) < 60
    assert abs(contact["y"] - 2000) < 20 and abs(messenger["y"] - 2000) < 20
    assert [point["last"] for point in first] == [0, 1]
    assert len(words) == 8


def test_high_wire_does_not_wrap(cases):
    words, _, model = cgp.run_case(cases["high_wire"])
    assert all(abs(point["h"] - 36000) < 100 for point in points(words))
    assert model.tracks.tracks[0].layer == 1


def test_startup_without_tracks(cases):
    words, _, model = cgp.run_case(cases["startup"])
    first = [point for point in points(words) if point["line"] == 0]
    assert [point["new"] for point in first] == [1, 1]
    assert abs(first[0]["h"] - 20000) < 50 and abs(first[1]["h"] - 30000) < 50
    assert all(abs(point["y"]) < 20 for point in points(words))
    layers = sorted(track.layer for track in model.tracks.tracks if track.valid)
    assert layers == [0, 1]


def test_startup_false_pairs_without_disparity_terms(cases):
    case = json.loads(json.dumps(cases["startup"]))
    for item in case["events"]:
        if item["op"] == "write" and item["addr"] in (cgp.LAYER0, cgp.LAYER1):
            item["data"] = (item["data"] & 0xFFFF) | 4095 << 16
        if item["op"] == "write" and item["addr"] == cgp.MATCH_W:
            item["data"] &= 0x00FFFFFF
    words, _, _ = cgp.run_case(case)
    assert any(20100 < point["h"] < 29900 for point in points(words))


def test_no_pair_marker(cases):
    words, _, _ = cgp.run_case(cases["no_pair"])
    assert cgp.marker_word(1) in words
    assert points(words)[2] == cgp.unpack_point(cgp.marker_word(1))


def first_line(case):
    model = cgp.CgpModel(case["candidates"])
    for item in case["events"]:
        if item["op"] == "line":
            return model, item["pixels"]
        model.event(item)


def test_full_lists(cases):
    model, pixels = first_line(cases["full_lists"])
    response = cgp.ridge_filter(pixels, model.filter_set())
    peaks = cgp.find_peaks(response, model.thresholds[0])
    kept = cgp.keep_strongest(peaks, model.candidates)
    assert len(peaks) > model.candidates
    assert len(kept) == model.candidates
    assert kept == sorted(kept)
    rig = scene.Rig(1.0)
    for height in (1.30, 2.70):
        wire = 16 * rig.pixels(0.10, height)[0]
        assert any(abs(position - wire) < 16 for position, _ in kept)


def test_threshold_profile(cases):
    model, pixels = first_line(cases["threshold_profile"])
    found = cgp.front_end(pixels, model.filter_set(), model.thresholds[0], model.candidates)
    assert len(found) == 2
    assert all(512 * 16 <= position < 3584 * 16 for position, _ in found)
    flat = cgp.front_end(pixels, model.filter_set(), [1200] * 256, model.candidates)
    assert len(flat) == 4


def test_filter_set_commit():
    model = cgp.CgpModel(12)
    pixels = [100] * 4096
    pixels[2000] = 200
    model.write(cgp.COEF01, 16)
    model.write(cgp.COMMIT, 1)
    assert model.read(cgp.COMMIT) == 1
    model.line(0, pixels, 0)
    assert model.read(cgp.COMMIT) == 1
    model.write(cgp.COEF01, 32)
    model.line(1, pixels, 10)
    assert model.read(cgp.COMMIT) == 0
    assert model.filter_in_use == [(16, 0, 0, 0), (32, 0, 0, 0)]
    model.line(0, pixels, 2048)
    assert model.filter_in_use[0] == (16, 0, 0, 0)


def test_coefficient_change_case(cases):
    words, _, _ = cgp.run_case(cases["coefficient_change"])
    assert len(words) == 8
    assert all(abs(point["y"] + 1500) < 20 for point in points(words))


def test_roll_case(cases):
    words, _, model = cgp.run_case(cases["roll"])
    assert abs(model.roll.roll / 2 ** 24 * 360 - 2.0) < 0.1
    contact = points(words)[0]
    assert abs(contact["h"] - 13000) < 40 and abs(contact["y"] - 1000) < 40


def test_framing_and_unpaired(cases):
    words, reads, _ = cgp.run_case(cases["framing"])
    assert [read["data"] for read in reads] == [1, 1, 1, 2]
    assert sorted({point["line"] for point in points(words)}) == [0, 2]


def test_queue_drop_and_cal_update(cases):
    case = dict(cases["crossed"])
    case["queue_drop"] = [1]
    words, _, model = cgp.run_case(case)
    assert sorted({point["line"] for point in points(words)}) == [0, 2, 3]
    assert model.read(cgp.QUEUE_DROP) == 1 and model.read(cgp.LINES) == 3

    events = list(cases["crossed"]["events"])
    first_line = next(k for k, item in enumerate(events) if item["op"] == "line")
    events.insert(first_line, {"op": "write", "addr": cgp.CTRL, "data": 2})
    words, _, model = cgp.run_case({"events": events})
    assert all(point["q"] == 0 for point in points(words))
    assert not any(track.valid for track in model.tracks.tracks)


def test_history_ring(cases):
    _, _, model = cgp.run_case(cases["crossed"])
    assert model.read(cgp.HIST_PTR0) == 4 * 3
    header = model.read(cgp.HIST_BASE[0] + 4 * 3)
    assert header >> 20 == 1 and header & 31 == 2
    entry = model.read(cgp.HIST_BASE[0] + 4 * 4)
    assert entry & 0xFFFF < (model.read(cgp.HIST_BASE[0] + 4 * 5) & 0xFFFF)


def test_registers():
    model = cgp.CgpModel(12)
    assert model.read(cgp.ID) == 0x43475001
    assert model.read(cgp.SINCOS) == 16384
    assert model.write(cgp.ID, 5) and model.read(cgp.ID) == 0x43475001
    assert not model.write(0x000C, 1) and model.read(0x000C) is None
    model.write(cgp.CTRL, 7)
    assert model.read(cgp.CTRL) == 3
    model.write(cgp.THR_BASE[1] + 8, 0xFFFF8000)
    assert model.thresholds[1][2] == -32768 and model.read(cgp.THR_BASE[1] + 8) == 0x8000
    model.write(cgp.CAL_BASE[0] + 12, 0x8001_7FFF)
    assert model.calibration[0][6:8] == [32767, -32767]


def test_command_line(cases, tmp_path, capsys):
    path = tmp_path / "case.json"
    path.write_text(json.dumps(cases["no_pair"]))
    output = tmp_path / "words.hex"
    assert cgp.main([str(path), "-o", str(output)]) == 0
    expected, _, _ = cgp.run_case(cases["no_pair"])
    assert output.read_text().split() == [f"{word:016x}" for word in expected]


def test_twenty_lines_are_fast():
    case = scene.Case(scene.Rig(1.0), seed=11)
    case.standard(1.30, 2.70, boundary_m=2.0)
    wires = scene.contact_and_messenger(0.1, 1.30, 2.70)
    for _ in range(20):
        case.line_pair(wires)
    begin = time.perf_counter()
    words, _, _ = cgp.run_case(case.json())
    assert time.perf_counter() - begin < 5.0
    assert len(words) == 40


def test_start_of_line_event():
    model = cgp.CgpModel(12)
    pixels = [100] * 4096
    model.write(cgp.COEF01, 16)
    model.event({"op": "sol", "camera": 0})
    model.write(cgp.COMMIT, 1)
    model.line(0, pixels, 0)
    assert model.filter_in_use[0] == (0, 0, 0, 0)
    model.line(0, pixels, 2048)
    assert model.filter_in_use[0] == (16, 0, 0, 0)
