import argparse
import json
import re
import sys
from pathlib import Path

LINE_PIXELS = 4096
LINE_NUMBERS = 4096
TRACKS = 8
CAL_ENTRIES = 2048
THR_ENTRIES = 256
HIST_WORDS = 512
DEFAULT_CANDIDATES = 12

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "cgp_pkg.sv"

# register map
ID = 0x0000
CTRL = 0x0004
COMMIT = 0x0008
COEF01 = 0x0010
COEF23 = 0x0014
MATCH_W = 0x0018
MATCH_OCC = 0x001C
LAYER0 = 0x0020
LAYER1 = 0x0024
BASELINE = 0x0028
TRACK_CFG = 0x002C
KF_GAIN0 = 0x0030
KF_GAIN1 = 0x0034
FRAME_ERR0 = 0x0040
FRAME_ERR1 = 0x0044
UNPAIRED0 = 0x0048
UNPAIRED1 = 0x004C
QUEUE_DROP = 0x0050
LINES = 0x0054
HIST_PTR0 = 0x0058
HIST_PTR1 = 0x005C
ROLL = 0x0060
RATE = 0x0064
BIAS = 0x0068
SINCOS = 0x006C
TRACK_BASE = 0x0080
CAL_BASE = (0x2000, 0x3000)
THR_BASE = (0x4000, 0x4400)
HIST_BASE = (0x5000, 0x5800)
ID_VALUE = 0x43475001

WRITE_MASKS = {
    COEF01: 0x0FFF0FFF,
    COEF23: 0x0FFF0FFF,
    MATCH_W: 0xFFFF0FFF,
    MATCH_OCC: 0x000003FF,
    LAYER0: 0x0FFFFFFF,
    LAYER1: 0x0FFFFFFF,
    BASELINE: 0x0000FFFF,
    TRACK_CFG: 0x000FFFFF,
    KF_GAIN0: 0xFFFFFFFF,
    KF_GAIN1: 0xFFFFFFFF,
}


def candidates_from_package(path=PACKAGE_FILE):
    try:
        text = Path(path).read_text()
    except OSError:
        return DEFAULT_CANDIDATES
    found = re.search(r"localparam\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no CANDIDATES parameter in {path}")
    return int(found.group(1))


# integer arithmetic

def sat_s(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high - 1), high)


def sat_u(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def div0(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def field(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


# ridge filter

def ridge_filter(pixels, coefficients):
    if len(pixels) != LINE_PIXELS:
        raise ValueError(f"a line has {LINE_PIXELS} pixels, got {len(pixels)}")
    c0, c1, c2, c3 = coefficients
    p = pixels
    body = [
        min(max((c0 * m + c1 * (l1 + r1) + c2 * (l2 + r2) + c3 * (l3 + r3)) >> 4, -32768), 32767)
        for l3, l2, l1, m, r1, r2, r3 in zip(p, p[1:], p[2:], p[3:], p[4:], p[5:], p[6:])
    ]
    return [0, 0, 0] + body + [0, 0, 0]


# peak detector

def subpixel(a, b, c):
    return div0(8 * (c - a), 2 * b - a - c)


def find_peaks(response, thresholds):
    peaks = []
    for n in range(4, LINE_PIXELS - 4):
        b = response[n]
        if b > response[n - 1] and b >= response[n + 1] and b > thresholds[n >> 4]:
            position = 16 * n + subpixel(response[n - 1], b, response[n + 1])
            peaks.append((position, b))
    return peaks


def keep_strongest(peaks, candidates):
    kept = []
    for position, amplitude in peaks:
        if len(kept) < candidates:
            kept.append((position, amplitude))
            continue
        weakest = min(range(len(kept)), key=lambda k: kept[k][1])
        if amplitude > kept[weakest][1]:
            del kept[weakest]
            kept.append((position, amplitude))
    return kept


def front_end(pixels, coefficients, thresholds, candidates):
    response = ridge_filter(pixels, coefficients)
    return keep_strongest(find_peaks(response, thresholds), candidates)


# pair selection

class ListEntry:
    def __init__(self, candidates, start, number):
        self.candidates = candidates
        self.start = start
        self.number = number


class PairSelector:
    def __init__(self):
        self.held = ([], [])
        self.unpaired = [0, 0]

    def drop(self, camera):
        self.held[camera].pop(0)
        self.unpaired[camera] = min(self.unpaired[camera] + 1, 0xFFFF)

    def finish(self, camera, entry):
        if len(self.held[camera]) == 2:
            self.drop(camera)
        self.held[camera].append(entry)

        pairs = []
        while self.held[0] and self.held[1]:
            dt = self.held[0][0].start - self.held[1][0].start
            if abs(dt) <= 1024:
                pairs.append((self.held[0].pop(0), self.held[1].pop(0)))
            else:
                self.drop(0 if dt < 0 else 1)
        return pairs


# matcher

class MatcherSet:
    def __init__(self, match_w=0, match_occ=0, layer0=0, layer1=0):
        self.bonus = field(match_w, 0, 12)
        self.weight_amplitude = field(match_w, 16, 8)
        self.weight_disparity = field(match_w, 24, 8)
        self.occlusion = field(match_occ, 0, 10)
        self.start = (field(layer0, 0, 16, True), field(layer1, 0, 16, True))
        self.reach = (field(layer0, 16, 12), field(layer1, 16, 12))


class Pair:
    def __init__(self, layer, i, j, track, new, score):
        self.layer = layer
        self.i = i
        self.j = j
        self.track = track
        self.new = new
        self.score = score

    def __repr__(self):
        return (f"Pair(layer={self.layer}, i={self.i}, j={self.j}, track={self.track}, "
                f"new={self.new}, score={self.score})")


def score(x0, a0, x1, a1, layer, settings, snapshot):
    d = x0 - x1
    dist_start = abs(d - settings.start[layer])

    dist_track = None
    best = 0
    for t, (valid, track_layer, disparity) in enumerate(snapshot):
        if valid and track_layer == layer:
            distance = abs(d - disparity)
            if dist_track is None or distance < dist_track:
                dist_track = distance
                best = t

    if dist_track is not None and dist_track <= settings.reach[layer]:
        dist, track, new = dist_track, best, 0
    else:
        dist, track, new = dist_start, 0, 1

    pa = (min(abs(a0 - a1) >> 4, 4095) * settings.weight_amplitude) >> 4
    pd = (min(dist, 4095) * settings.weight_disparity) >> 4
    return settings.bonus - pa - pd, dist, track, new


def match_pass(list0, list1, layer, settings, snapshot, used0=(), used1=()):
    n0 = len(list0)
    n1 = len(list1)
    if n0 == 0 or n1 == 0:
        return []

    occlusion = settings.occlusion
    reach = settings.reach[layer]
    total = [[0] * (n1 + 1) for _ in range(n0 + 1)]
    latest = [[None] * (n1 + 1) for _ in range(n0 + 1)]
    before = {}
    matches = {}

    for i in range(1, n0 + 1):
        x0, a0 = list0[i - 1]
        for j in range(1, n1 + 1):
            x1, a1 = list1[j - 1]
            s, dist, track, new = score(x0, a0, x1, a1, layer, settings, snapshot)
            allowed = s > 0 and dist <= reach and i not in used0 and j not in used1

            up = total[i - 1][j] - occlusion
            left = total[i][j - 1] - occlusion
            diagonal = total[i - 1][j - 1] + s
            if allowed and diagonal >= max(up, left):
                total[i][j] = diagonal
                latest[i][j] = (i, j)
                before[(i, j)] = latest[i - 1][j - 1]
                matches[(i, j)] = Pair(layer, i, j, track, new, s)
            elif up >= left:
                total[i][j] = up
                latest[i][j] = latest[i - 1][j]
            else:
                total[i][j] = left
                latest[i][j] = latest[i][j - 1]

    chain = []
    link = latest[n0][n1]
    while link is not None:
        chain.append(matches[link])
        link = before[link]
    return chain


def match_line(list0, list1, settings, snapshot):
    contact = match_pass(list0, list1, 0, settings, snapshot)
    used0 = {pair.i for pair in contact}
    used1 = {pair.j for pair in contact}
    messenger = match_pass(list0, list1, 1, settings, snapshot, used0, used1)
    return contact + messenger


def quality(s):
    return max(1, min(15, s >> 8))


# track table

class Track:
    def __init__(self):
        self.valid = 0
        self.layer = 0
        self.position = 0
        self.disparity = 0
        self.misses = 0
        self.updated = 0


class TrackTable:
    def __init__(self):
        self.tracks = [Track() for _ in range(TRACKS)]

    def snapshot(self, miss_limit):
        for track in self.tracks:
            if track.valid and not track.updated:
                track.misses = min(track.misses + 1, 15)
                if miss_limit and track.misses >= miss_limit:
                    track.valid = 0
            track.updated = 0
        return [(track.valid, track.layer, track.disparity) for track in self.tracks]

    def update(self, x0, x1, height, new, index, boundary):
        ds = sat_s(x0 - x1, 16)
        if not new:
            track = self.tracks[index]
            track.position += (x0 - track.position) >> 2
            track.disparity += (ds - track.disparity) >> 2
            track.misses = 0
            track.updated = 1
            return
        for track in self.tracks:
            if not track.valid:
                track.valid = 1
                track.layer = 1 if height > boundary else 0
                track.position = x0
                track.disparity = ds
                track.misses = 0
                track.updated = 1
                return

    def clear(self):
        for track in self.tracks:
            track.valid = 0


# triangulation

def slope_at(table, x):
    k = x >> 5
    frac = x & 31
    k1 = min(k + 1, CAL_ENTRIES - 1)
    return table[k] + (((table[k1] - table[k]) * frac) >> 5)


def triangulate(t0, t1, baseline):
    q = t0 - t1
    if q <= 0:
        return 65535, 0, False
    height = min(baseline * 4096 // q, 65535)
    stagger = sat_s((height * (t0 + t1)) >> 13, 16)
    return height, stagger, True


# rotation

def rotate(stagger, height, cosine, sine):
    return (sat_s((stagger * cosine - height * sine) >> 14, 16),
            sat_u((stagger * sine + height * cosine) >> 14, 16))


# roll filter

def atan2_cordic(y, x):
    z = 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, 262144
    elif x < 0 and y < 0:
        x, y, z = -y, x, -262144
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return wrap(z, 20)


def sincos_cordic(theta):
    negate = False
    if theta > 262144:
        theta -= 524288
        negate = True
    if theta < -262144:
        theta += 524288
        negate = True
    x, y, z = 9949, 0, theta
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    if negate:
        x, y = -x, -y
    return min(max(x, -16384), 16384), min(max(y, -16384), 16384)


class RollFilter:
    def __init__(self):
        self.roll = 0
        self.rate = 0
        self.bias = 0
        self.cosine = 16384
        self.sine = 0

    def sample(self, g, ay, az, k0, k1, k2, scale):
        gs = sat_s((g * scale) >> 8, 24)
        wp = sat_s(gs - self.bias, 24)
        pp = wrap(self.roll + wp, 24)
        z = atan2_cordic(ay, az) << 4
        e = wrap(z - pp, 24)
        self.roll = wrap(pp + ((e * k0) >> 16), 24)
        self.rate = sat_s(wp + ((e * k1) >> 16), 24)
        self.bias = sat_s(self.bias - ((e * k2) >> 16), 24)
        self.cosine, self.sine = sincos_cordic(self.roll >> 4)


# point word

def pack_point(height, stagger, track, new, line, q, last):
    if new:
        track = 0
    return ((height & 0xFFFF)
            | (stagger & 0xFFFF) << 16
            | (track & 0x7) << 32
            | (new & 1) << 35
            | (line & 0xFFF) << 36
            | (q & 0xF) << 59
            | (last & 1) << 63)


def marker_word(line):
    return pack_point(0, 0, 0, 1, line, 0, 1)


def unpack_point(word):
    return {
        "h": field(word, 0, 16),
        "y": field(word, 16, 16, True),
        "trk": field(word, 32, 3),
        "new": field(word, 35, 1),
        "line": field(word, 36, 12),
        "wear": field(word, 48, 10),
        "worn": field(word, 58, 1),
        "q": field(word, 59, 4),
        "last": field(word, 63, 1),
    }


# block

class CgpModel:
    def __init__(self, candidates=None):
        self.candidates = candidates_from_package() if candidates is None else candidates
        self.calibration = ([0] * CAL_ENTRIES, [0] * CAL_ENTRIES)
        self.thresholds = ([0] * THR_ENTRIES, [0] * THR_ENTRIES)
        self.history = ([0] * HIST_WORDS, [0] * HIST_WORDS)
        self.queue_drops = []
        self.reset()

    def reset(self):
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.hist_freeze = 0
        self.cal_update = 0
        self.filter_pending = [False, False]
        self.started = [False, False]
        self.filter_in_use = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.matcher_pending = False
        self.matcher_in_use = MatcherSet()
        self.line_number = [0, 0]
        self.frame_errors = [0, 0]
        self.hist_pointer = [0, 0]
        self.queue_drop = 0
        self.lines = 0
        self.selector = PairSelector()
        self.tracks = TrackTable()
        self.roll = RollFilter()

    # registers and tables

    # false for an unmapped address, which the bus answers with an error
    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        elif address == CTRL:
            self.hist_freeze = data & 1
            self.cal_update = (data >> 1) & 1
            if (data >> 2) & 1:
                self.tracks.clear()
        elif address == COMMIT:
            if data & 1:
                self.filter_pending = [True, True]
            if data & 2:
                self.matcher_pending = True
        else:
            table, camera, index = self.table_word(address)
            if table == "cal":
                entries = self.calibration[camera]
                entries[2 * index] = field(data, 0, 16, True)
                entries[2 * index + 1] = field(data, 16, 16, True)
            elif table == "thr":
                self.thresholds[camera][index] = field(data, 0, 16, True)
            elif table == "hist":
                self.history[camera][index] = data
            else:
                return self.read_only(address)
        return True

    def read(self, address):
        address &= 0xFFFC
        if address in WRITE_MASKS:
            return self.registers[address]
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.hist_freeze | self.cal_update << 1
        if address == COMMIT:
            return int(any(self.filter_pending)) | int(self.matcher_pending) << 1
        if address in (FRAME_ERR0, FRAME_ERR1):
            return self.frame_errors[(address - FRAME_ERR0) >> 2]
        if address in (UNPAIRED0, UNPAIRED1):
            return self.selector.unpaired[(address - UNPAIRED0) >> 2]
        if address == QUEUE_DROP:
            return self.queue_drop
        if address == LINES:
            return self.lines
        if address in (HIST_PTR0, HIST_PTR1):
            return self.hist_pointer[(address - HIST_PTR0) >> 2]
        if address == ROLL:
            return self.roll.roll & 0xFFFFFF
        if address == RATE:
            return self.roll.rate & 0xFFFFFF
        if address == BIAS:
            return self.roll.bias & 0xFFFFFF
        if address == SINCOS:
            return (self.roll.cosine & 0xFFFF) | (self.roll.sine & 0xFFFF) << 16
        if TRACK_BASE <= address < TRACK_BASE + 8 * TRACKS:
            track = self.tracks.tracks[(address - TRACK_BASE) >> 3]
            if address & 4:
                return track.valid | track.layer << 1 | track.misses << 4
            return (track.position & 0xFFFF) | (track.disparity & 0xFFFF) << 16
        table, camera, index = self.table_word(address)
        if table == "cal":
            entries = self.calibration[camera]
            return (entries[2 * index] & 0xFFFF) | (entries[2 * index + 1] & 0xFFFF) << 16
        if table == "thr":
            return self.thresholds[camera][index] & 0xFFFF
        if table == "hist":
            return self.history[camera][index]
        return None

    @staticmethod
    def read_only(address):
        return (address == ID or FRAME_ERR0 <= address <= SINCOS
                or TRACK_BASE <= address < TRACK_BASE + 8 * TRACKS)

    @staticmethod
    def table_word(address):
        for camera in (0, 1):
            if CAL_BASE[camera] <= address < CAL_BASE[camera] + 4 * 1024:
                return "cal", camera, (address - CAL_BASE[camera]) >> 2
            if THR_BASE[camera] <= address < THR_BASE[camera] + 4 * THR_ENTRIES:
                return "thr", camera, (address - THR_BASE[camera]) >> 2
            if HIST_BASE[camera] <= address < HIST_BASE[camera] + 4 * HIST_WORDS:
                return "hist", camera, (address - HIST_BASE[camera]) >> 2
        return None, 0, 0

    def filter_set(self):
        coef01 = self.registers[COEF01]
        coef23 = self.registers[COEF23]
        return (field(coef01, 0, 12, True), field(coef01, 16, 12, True),
                field(coef23, 0, 12, True), field(coef23, 16, 12, True))

    # camera lines

    def start_of_line(self, camera):
        if self.filter_pending[camera]:
            self.filter_in_use[camera] = self.filter_set()
            self.filter_pending[camera] = False
        self.started[camera] = True

    def line(self, camera, pixels=None, start=0, framing="ok"):
        if framing not in ("ok", "bad"):
            raise ValueError(f"unknown framing {framing!r}")

        if not self.started[camera]:
            self.start_of_line(camera)
        self.started[camera] = False

        if framing == "bad":
            self.frame_errors[camera] = min(self.frame_errors[camera] + 1, 0xFFFF)
            return []

        if any(not 0 <= p < 1024 for p in pixels):
            raise ValueError("pixels are unsigned 10-bit")
        if start < 0:
            raise ValueError("start-of-line time is a cycle count, never negative")

        found = front_end(pixels, self.filter_in_use[camera], self.thresholds[camera],
                          self.candidates)
        number = self.line_number[camera]
        self.line_number[camera] = (number + 1) % LINE_NUMBERS
        self.record_history(camera, number, found)

        words = []
        for first, second in self.selector.finish(camera, ListEntry(found, start, number)):
            words += self.line_pair(first, second)
        return words

    def record_history(self, camera, number, found):
        if self.hist_freeze:
            return
        record = [number << 20 | len(found)]
        record += [(amplitude & 0xFFFF) << 16 | position for position, amplitude in found]
        for word in record:
            self.history[camera][self.hist_pointer[camera]] = word
            self.hist_pointer[camera] = (self.hist_pointer[camera] + 1) % HIST_WORDS

    def line_pair(self, first, second):
        if first.number in self.queue_drops:
            self.queue_drops.remove(first.number)
            self.queue_drop = min(self.queue_drop + 1, 0xFFFF)
            return []
        self.lines = (self.lines + 1) & 0xFFFF

        if self.matcher_pending:
            self.matcher_in_use = MatcherSet(self.registers[MATCH_W], self.registers[MATCH_OCC],
                                             self.registers[LAYER0], self.registers[LAYER1])
            self.matcher_pending = False
        track_cfg = self.registers[TRACK_CFG]
        snapshot = self.tracks.snapshot(field(track_cfg, 16, 4))

        pairs = match_line(first.candidates, second.candidates, self.matcher_in_use, snapshot)
        if not pairs:
            return [marker_word(first.number)]

        words = []
        baseline = self.registers[BASELINE]
        boundary = field(track_cfg, 0, 16)
        for k, pair in enumerate(pairs):
            x0 = first.candidates[pair.i - 1][0]
            x1 = second.candidates[pair.j - 1][0]
            t0 = slope_at(self.calibration[0], x0)
            t1 = slope_at(self.calibration[1], x1)
            height, stagger, valid = triangulate(t0, t1, baseline)
            q = quality(pair.score) if valid and not self.cal_update else 0
            if q:
                self.tracks.update(x0, x1, height, pair.new, pair.track, boundary)
            stagger, height = rotate(stagger, height, self.roll.cosine, self.roll.sine)
            last = int(k == len(pairs) - 1)
            words.append(pack_point(height, stagger, pair.track, pair.new, first.number, q, last))
        return words

    # imu

    def imu(self, g, ay, az):
        gain0 = self.registers[KF_GAIN0]
        gain1 = self.registers[KF_GAIN1]
        self.roll.sample(g, ay, az, field(gain0, 0, 16), field(gain0, 16, 16),
                         field(gain1, 0, 16), field(gain1, 16, 16))

    # events

    def event(self, item):
        op = item["op"]
        if op == "write":
            address = number(item["addr"])
            data = item["data"]
            for k, value in enumerate(data if isinstance(data, list) else [data]):
                self.write(address + 4 * k, number(value))
            return [], None
        if op == "read":
            return [], {"addr": number(item["addr"]), "data": self.read(number(item["addr"]))}
        if op == "sol":
            self.start_of_line(int(item["camera"]))
            return [], None
        if op == "line":
            framing = item.get("framing", "ok")
            pixels = None
            if framing == "ok":
                pixels = line_pixels(item)
            return self.line(int(item["camera"]), pixels, number(item.get("sol", 0)), framing), None
        if op == "imu":
            if "data" in item:
                data = number(item["data"])
                g, ay, az = field(data, 32, 16, True), field(data, 16, 16, True), field(data, 0, 16, True)
            else:
                g, ay, az = int(item["g"]), int(item["ay"]), int(item["az"])
            for value in (g, ay, az):
                if not -32768 <= value < 32768:
                    raise ValueError("IMU fields are signed 16-bit")
            self.imu(g, ay, az)
            return [], None
        if op == "reset":
            self.reset()
            return [], None
        raise ValueError(f"unknown event {op!r}")


def number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def line_pixels(item):
    if "pixels_hex" in item:
        text = item["pixels_hex"]
        if len(text) != 3 * LINE_PIXELS:
            raise ValueError("pixels_hex holds three hex digits per pixel")
        return [int(text[3 * n:3 * n + 3], 16) for n in range(LINE_PIXELS)]
    return [int(p) for p in item["pixels"]]


def run_case(case, candidates=None):
    if candidates is None:
        candidates = case.get("candidates")
    model = CgpModel(candidates)
    model.queue_drops = [int(n) for n in case.get("queue_drop", [])]
    words = []
    reads = []
    for item in case["events"]:
        produced, read = model.event(item)
        words += produced
        if read is not None:
            reads.append(read)
    return words, reads, model


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.cgp_model",
                                     description="Expected point words of a Pantin-CGP case.")
    parser.add_argument("case", help="case description (JSON), - for standard input")
    parser.add_argument("-o", "--output", help="point words, one hex word a line (default stdout)")
    parser.add_argument("--reads", help="register reads of the case (JSON)")
    parser.add_argument("--candidates", type=int, help="override CANDIDATES")
    arguments = parser.parse_args(argv)

    if arguments.case == "-":
        case = json.load(sys.stdin)
    else:
        with open(arguments.case) as stream:
            case = json.load(stream)
    words, reads, _ = run_case(case, arguments.candidates)

    text = "".join(f"{word:016x}\n" for word in words)
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    if arguments.reads:
        Path(arguments.reads).write_text(json.dumps(reads, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
