import argparse
import json
import math
import random
import sys
from pathlib import Path

from . import cgp_model as cgp

LINE_CYCLES = 2048
ACCEL_SCALE = 8192


class Camera:
    def __init__(self, offset, focal=1700.0, centre=2048.0, distortion=0.04, fisheye=False):
        self.offset = offset
        self.focal = focal
        self.centre = centre
        self.distortion = distortion
        self.fisheye = fisheye

    def slope(self, pixel):
        u = (pixel - self.centre) / self.focal
        if self.fisheye:
            return math.tan(u * (1.0 + self.distortion * u * u))
        return u * (1.0 + self.distortion * u * u)

    def pixel(self, slope):
        low, high = -64.0, cgp.LINE_PIXELS + 64.0
        for _ in range(60):
            middle = 0.5 * (low + high)
            if self.slope(middle) < slope:
                low = middle
            else:
                high = middle
        return 0.5 * (low + high)

    def calibration(self):
        return [cgp.sat_s(round(4096 * self.slope(2 * k)), 16) for k in range(cgp.CAL_ENTRIES)]


class Wire:
    def __init__(self, stagger, height, width=3.0, contrast=180.0):
        self.stagger = stagger
        self.height = height
        self.width = width
        self.contrast = contrast


class Rig:
    def __init__(self, baseline=1.0, fisheye=False):
        # camera 0 sits at -B/2, so a wire between the cameras has t0 > t1
        self.baseline = baseline
        self.cameras = (
            Camera(-baseline / 2, focal=1700.0, centre=2048.0, distortion=0.04, fisheye=fisheye),
            Camera(baseline / 2, focal=1712.0, centre=2041.5, distortion=0.03, fisheye=fisheye),
        )

    def pixels(self, stagger, height):
        return tuple(camera.pixel((stagger - camera.offset) / height) for camera in self.cameras)

    def disparity(self, stagger, height):
        p0, p1 = self.pixels(stagger, height)
        return round(16 * (p0 - p1))


def roll_to_camera(stagger, height, roll):
    # the block rotates camera coordinates by the roll, so the scene applies the inverse
    c, s = math.cos(roll), math.sin(roll)
    return stagger * c + height * s, -stagger * s + height * c


def render_line(ridges, rng, sky=120.0, gradient=40.0, noise=2.5):
    values = [sky + gradient * (n - 2048) / 2048 + rng.gauss(0.0, noise)
              for n in range(cgp.LINE_PIXELS)]
    for centre, width, contrast in ridges:
        sigma = width / 2.3548
        first = max(0, int(centre - 5 * sigma))
        last = min(cgp.LINE_PIXELS - 1, int(centre + 5 * sigma) + 1)
        for n in range(first, last + 1):
            values[n] += contrast * math.exp(-0.5 * ((n - centre) / sigma) ** 2)
    return [min(max(int(round(v)), 0), 1023) for v in values]


def steady_gains(gyro_noise=2.0e-5, bias_walk=2.0e-8, accel_noise=1.5e-3):
    # two-state filter on roll and bias, in turns per sample; the rate gain equals the
    # bias gain because the rate estimate is the scaled gyro less the bias
    p = [[1.0, 0.0], [0.0, 1.0e-6]]
    k_roll = k_bias = 0.0
    for _ in range(20000):
        p00 = p[0][0] - 2 * p[0][1] + p[1][1] + gyro_noise ** 2
        p01 = p[0][1] - p[1][1]
        p11 = p[1][1] + bias_walk ** 2
        innovation = p00 + accel_noise ** 2
        k_roll, k_bias = p00 / innovation, p01 / innovation
        p = [[(1 - k_roll) * p00, (1 - k_roll) * p01],
             [(1 - k_roll) * p01, p11 - k_bias * p01]]
    gain0 = min(round(k_roll * 65536), 0xFFFF)
    gain2 = min(round(-k_bias * 65536), 0xFFFF)
    return gain0, gain2, gain2


def imu_samples(roll, count, rng, bias=30, accel_noise=20.0, gyro_noise=4.0):
    samples = []
    for _ in range(count):
        ay = round(ACCEL_SCALE * math.sin(roll) + rng.gauss(0.0, accel_noise))
        az = round(ACCEL_SCALE * math.cos(roll) + rng.gauss(0.0, accel_noise))
        g = round(bias + rng.gauss(0.0, gyro_noise))
        samples.append({"op": "imu", "g": g, "ay": ay, "az": az})
    return samples


def coefficient_writes(c0, c1, c2, c3):
    return [
        {"op": "write", "addr": cgp.COEF01, "data": (c0 & 0xFFF) | (c1 & 0xFFF) << 16},
        {"op": "write", "addr": cgp.COEF23, "data": (c2 & 0xFFF) | (c3 & 0xFFF) << 16},
    ]


class Case:
    def __init__(self, rig, seed=1, candidates=None, roll_degrees=0.0):
        self.rig = rig
        self.rng = random.Random(seed)
        self.candidates = cgp.candidates_from_package() if candidates is None else candidates
        self.roll = math.radians(roll_degrees)
        self.events = []
        self.lines = 0
        self.time = 100
        self.notes = {"baseline_m": rig.baseline, "roll_degrees": roll_degrees, "seed": seed}

    def write(self, address, data):
        self.events.append({"op": "write", "addr": address, "data": data})

    def commit(self, filters=False, matcher=False):
        self.write(cgp.COMMIT, int(filters) | int(matcher) << 1)

    def tables(self, thresholds=1200):
        for camera in (0, 1):
            entries = self.rig.cameras[camera].calibration()
            words = [(entries[2 * w] & 0xFFFF) | (entries[2 * w + 1] & 0xFFFF) << 16
                     for w in range(1024)]
            self.write(cgp.CAL_BASE[camera], words)
        for camera in (0, 1):
            profile = thresholds[camera] if isinstance(thresholds, tuple) else thresholds
            if isinstance(profile, int):
                profile = [profile] * cgp.THR_ENTRIES
            self.write(cgp.THR_BASE[camera], [value & 0xFFFF for value in profile])

    def filters(self, coefficients=(400, 100, -150, -150)):
        self.events += coefficient_writes(*coefficients)
        self.commit(filters=True)

    def matcher(self, contact_height, messenger_height, reach=800, bonus=3000,
                weight_amplitude=16, weight_disparity=16, occlusion=200,
                contact_stagger=0.0, messenger_stagger=0.0):
        start0 = self.rig.disparity(contact_stagger, contact_height)
        start1 = self.rig.disparity(messenger_stagger, messenger_height)
        self.write(cgp.MATCH_W, bonus | weight_amplitude << 16 | weight_disparity << 24)
        self.write(cgp.MATCH_OCC, occlusion)
        self.write(cgp.LAYER0, (start0 & 0xFFFF) | reach << 16)
        self.write(cgp.LAYER1, (start1 & 0xFFFF) | reach << 16)
        self.commit(matcher=True)
        self.notes.update(start0=start0, start1=start1, reach=reach)

    def geometry(self, boundary_m, miss_limit=4, gains=None):
        self.write(cgp.BASELINE, round(self.rig.baseline * 10000))
        self.write(cgp.TRACK_CFG, round(boundary_m * 10000) | miss_limit << 16)
        k0, k1, k2 = steady_gains() if gains is None else gains
        self.write(cgp.KF_GAIN0, k0 | k1 << 16)
        self.write(cgp.KF_GAIN1, k2 | 256 << 16)

    def standard(self, contact_height, messenger_height, boundary_m, thresholds=1200,
                 coefficients=(400, 100, -150, -150), **matcher):
        self.tables(thresholds)
        self.filters(coefficients)
        self.matcher(contact_height, messenger_height, **matcher)
        self.geometry(boundary_m)

    def imu(self, count):
        self.events += imu_samples(self.roll, count, self.rng)

    def ridges(self, camera, wires):
        ridges = []
        for wire in wires:
            stagger, height = roll_to_camera(wire.stagger, wire.height, self.roll)
            slope = (stagger - self.rig.cameras[camera].offset) / height
            ridges.append((self.rig.cameras[camera].pixel(slope), wire.width, wire.contrast))
        return ridges

    def line_pair(self, wires, clutter=((), ()), skew=37, framing=("ok", "ok"), noise=2.5):
        starts = (self.time, self.time + skew)
        order = (0, 1) if skew >= 0 else (1, 0)
        for camera in order:
            if framing[camera] == "none":
                continue
            item = {"op": "line", "camera": camera, "sol": starts[camera],
                    "framing": framing[camera]}
            if framing[camera] == "ok":
                ridges = self.ridges(camera, wires) + list(clutter[camera])
                item["pixels"] = render_line(ridges, self.rng, noise=noise)
            self.events.append(item)
        self.time += LINE_CYCLES
        self.lines += 1

    def json(self):
        return {"candidates": self.candidates, "scene": self.notes, "events": self.events}


def contact_and_messenger(stagger, contact, messenger, contrast=180.0):
    return [Wire(stagger, contact, contrast=contrast), Wire(stagger, messenger, contrast=0.8 * contrast)]


# named cases

def crossed(lines=4, seed=1, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(1.30, 2.70, boundary_m=2.0)
    wires = contact_and_messenger(0.20, 1.30, 2.70)
    for _ in range(lines):
        case.line_pair(wires)
    case.notes["wires"] = [[0.20, 1.30], [0.20, 2.70]]
    return case.json()


def high_wire(lines=3, seed=2, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(1.30, 3.60, boundary_m=2.0)
    for _ in range(lines):
        case.line_pair([Wire(0.05, 3.60)])
    case.notes["wires"] = [[0.05, 3.60]]
    return case.json()


def no_pair(seed=3, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(1.30, 2.70, boundary_m=2.0)
    wires = contact_and_messenger(0.0, 1.30, 2.70)
    case.line_pair(wires)
    case.line_pair([])
    case.line_pair([Wire(0.0, 1.30)], clutter=((), ((600.0, 3.0, 180.0),)))
    case.line_pair(wires)
    case.notes["wires"] = [[0.0, 1.30], [0.0, 2.70]]
    case.notes["no_pair_lines"] = [1]
    return case.json()


def startup(lines=3, seed=4, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(2.0, 3.0, boundary_m=2.5, reach=600)
    wires = contact_and_messenger(0.0, 2.0, 3.0)
    for _ in range(lines):
        case.line_pair(wires)
    case.notes["wires"] = [[0.0, 2.0], [0.0, 3.0]]
    return case.json()


def clutter_ridges(rng, count, contrast=(60.0, 120.0)):
    return tuple((rng.uniform(100.0, 3996.0), rng.uniform(2.0, 4.0), rng.uniform(*contrast))
                 for _ in range(count))


def full_lists(lines=3, seed=5, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(1.30, 2.70, boundary_m=2.0)
    wires = contact_and_messenger(0.10, 1.30, 2.70)
    extra = case.candidates + 4
    for _ in range(lines):
        clutter = (clutter_ridges(case.rng, extra), clutter_ridges(case.rng, extra))
        case.line_pair(wires, clutter=clutter)
    case.notes["wires"] = [[0.10, 1.30], [0.10, 2.70]]
    return case.json()


def threshold_profile(lines=3, seed=6, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    # outer segments are held high, so clutter near the line ends never becomes a candidate
    profile = [30000] * 32 + [1200 + 8 * abs(k - 128) for k in range(32, 224)] + [30000] * 32
    case.standard(1.30, 2.70, boundary_m=2.0, thresholds=profile)
    wires = contact_and_messenger(0.10, 1.30, 2.70)
    edge = ((200.0, 3.0, 200.0), (3900.0, 3.0, 200.0))
    for _ in range(lines):
        case.line_pair(wires, clutter=(edge, edge))
    case.notes["wires"] = [[0.10, 1.30], [0.10, 2.70]]
    return case.json()


def coefficient_change(lines=4, seed=7, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(1.30, 2.70, boundary_m=2.0, coefficients=(400, 100, -150, -150))
    wires = contact_and_messenger(-0.15, 1.30, 2.70)
    for k in range(lines):
        if k == lines // 2:
            case.filters((600, 200, -250, -250))
        case.line_pair(wires)
    case.notes["wires"] = [[-0.15, 1.30], [-0.15, 2.70]]
    return case.json()


def roll(lines=3, seed=8, candidates=None, degrees=2.0, samples=300):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates, roll_degrees=degrees)
    case.standard(1.30, 2.70, boundary_m=2.0)
    case.imu(samples)
    wires = contact_and_messenger(0.10, 1.30, 2.70)
    for _ in range(lines):
        case.line_pair(wires)
        case.imu(4)
    case.notes["wires"] = [[0.10, 1.30], [0.10, 2.70]]
    return case.json()


def framing(seed=9, candidates=None):
    rig = Rig(baseline=1.0)
    case = Case(rig, seed, candidates)
    case.standard(1.30, 2.70, boundary_m=2.0)
    wires = contact_and_messenger(0.0, 1.30, 2.70)
    case.line_pair(wires)
    case.line_pair(wires, framing=("ok", "bad"))
    case.line_pair(wires, framing=("none", "ok"))
    case.line_pair(wires)
    for address in (cgp.FRAME_ERR1, cgp.UNPAIRED0, cgp.UNPAIRED1, cgp.LINES):
        case.events.append({"op": "read", "addr": address})
    return case.json()


CASES = {
    "crossed": crossed,
    "high_wire": high_wire,
    "no_pair": no_pair,
    "startup": startup,
    "full_lists": full_lists,
    "threshold_profile": threshold_profile,
    "coefficient_change": coefficient_change,
    "roll": roll,
    "framing": framing,
}


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.scene",
                                     description="Write a Pantin-CGP test case (JSON).")
    parser.add_argument("name", choices=sorted(CASES))
    parser.add_argument("-o", "--output", help="case file (default stdout)")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--candidates", type=int)
    arguments = parser.parse_args(argv)

    options = {"candidates": arguments.candidates}
    if arguments.seed is not None:
        options["seed"] = arguments.seed
    text = json.dumps(CASES[arguments.name](**options)) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
