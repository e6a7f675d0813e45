#!/usr/bin/env python3
import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import cgp_model as cgp  # noqa: E402
from model import scene  # noqa: E402

CASES = ROOT / "tests" / "cases"

MAGIC = 0x43475042
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_EITHER = 0x03
OP_ERROR_ACCESS = 0x04
OP_TABLE_WRITE = 0x05
OP_TABLE_READ = 0x06
OP_ALTERNATE = 0x07
OP_LINE = 0x08
OP_WAIT_BEAT = 0x09
OP_DEADLINE = 0x0A
OP_WAIT_CYCLES = 0x0B
OP_DRAIN = 0x0C
OP_IDLE = 0x0D
OP_IMU = 0x0E
OP_READY = 0x0F
OP_EXPECT = 0x10
OP_CORE_RESET = 0x11
OP_APB_RESET = 0x12
OP_CUT = 0x13
OP_FIRST = 0x14
OP_STEP = 0x15
OP_LINK = 0x16
OP_RACE = 0x17

MODE_NORMAL = 0
MODE_NO_START = 1
MODE_EARLY_LAST = 2
MODE_NO_LAST = 3
MODE_CUT = 4

END_LINE_FIGURE = 1
END_LATENCY_FIGURE = 2

READY_HIGH = 0
READY_LOW = 1
READY_RANDOM = 2

# a pessimistic APB access, in core cycles
ACCESS_CYCLES = 20
LINE_BEATS = 2048
IMAGES = 128


# the reference model with the filter set taken at the start of a line, as the block takes
# it, and a record of every line pair that it forms
class BenchModel(cgp.CgpModel):
    def __init__(self, candidates=None):
        super().__init__(candidates)
        self.pairs = []
        self.candidate_positions = ([], [])
        self.list_counts = ([], [])

    def start(self, camera):
        if self.filter_pending[camera]:
            self.filter_in_use[camera] = self.filter_set()
            self.filter_pending[camera] = False

    def line(self, camera, pixels=None, start=0, framing="ok"):
        pending = self.filter_pending[camera]
        self.filter_pending[camera] = False
        if framing == "ok":
            found = cgp.front_end(pixels, self.filter_in_use[camera], self.thresholds[camera],
                                  self.candidates)
            self.candidate_positions[camera].extend(position for position, _ in found)
            self.list_counts[camera].append(len(found))
        try:
            return super().line(camera, pixels, start, framing)
        finally:
            self.filter_pending[camera] = pending

    def line_pair(self, first, second):
        words = super().line_pair(first, second)
        self.pairs.append({"numbers": (first.number, second.number), "words": words})
        return words


class Job:
    def __init__(self, camera, index, pixels, mode, gap, argument, bubble):
        self.camera = camera
        self.index = index
        self.pixels = pixels
        self.mode = mode
        self.gap = gap
        self.argument = argument
        self.bubble = bubble
        self.start = 0
        self.end = 0
        self.aborted = False

    def beats(self):
        return self.argument if self.mode == MODE_CUT else LINE_BEATS

    def duration(self):
        bubbles = (self.beats() // self.bubble) if self.bubble else 0
        return self.beats() + bubbles

    def time_of_beat(self, beat):
        bubbles = (beat // self.bubble) if self.bubble else 0
        return self.start + beat + bubbles


class Lazy:
    def __init__(self, function):
        self.function = function


class Run:
    def __init__(self, name, seed, drops=()):
        self.name = name
        self.rng = random.Random(seed)
        self.body = []
        self.images = []
        self.image_index = {}
        self.jobs = ([], [])
        self.now = 0
        self.order = 0
        self.events = []
        self.model = BenchModel()
        self.model.queue_drops = list(drops)
        self.candidates = self.model.candidates
        self.timed = set()
        self.end_flags = 0
        self.reset_windows = []
        self.anchor = 0
        self.cal_rows = None
        self.marks = []

    # model events, run in time order at the end
    def at(self, time, action, rank=1):
        self.events.append((time, rank, self.order, action))
        self.order += 1

    def emit(self, *words):
        self.body.extend(words)

    def step(self, label):
        self.marks.append(label)
        self.emit(OP_STEP << 24, len(self.marks))

    # apb
    def write(self, address, data):
        self.emit(OP_WRITE << 24, address, data & 0xFFFFFFFF)
        self.at(self.now, lambda m: m.write(address, data))
        self.now += ACCESS_CYCLES

    def read(self, address, mask=0xFFFFFFFF, alternates=()):
        value = {}
        self.at(self.now, lambda m: value.setdefault("v", m.read(address)))
        for alternate_address, alternate_value in alternates:
            self.emit(OP_ALTERNATE << 24, alternate_address, alternate_value)
        self.emit(OP_READ << 24, address, mask, Lazy(lambda: value["v"]))
        self.now += ACCESS_CYCLES

    def read_value(self, address, expected, mask=0xFFFFFFFF):
        self.emit(OP_READ << 24, address, mask, expected & 0xFFFFFFFF)
        self.now += ACCESS_CYCLES

    def read_either(self, address, first, second, mask=0xFFFFFFFF):
        self.emit(OP_READ_EITHER << 24, address, mask, first & 0xFFFFFFFF, second & 0xFFFFFFFF)
        self.now += ACCESS_CYCLES

    def error_access(self, address, write=False, data=0, prompt=False):
        self.emit(OP_ERROR_ACCESS << 24 | int(prompt) << 1 | int(write), address, data)
        self.now += ACCESS_CYCLES

    def table_write(self, base, words, model=True):
        self.emit(OP_TABLE_WRITE << 24 | len(words), base, *[w & 0xFFFFFFFF for w in words])
        if model:
            self.at(self.now, lambda m: [m.write(base + 4 * k, w) for k, w in enumerate(words)])
        self.now += ACCESS_CYCLES * len(words)

    def table_read(self, base, count, mask=0xFFFFFFFF, alternates=()):
        values = []
        self.at(self.now, lambda m: values.extend(m.read(base + 4 * k) for k in range(count)))
        for alternate_address, alternate_value in alternates:
            self.emit(OP_ALTERNATE << 24, alternate_address, alternate_value)
        self.emit(OP_TABLE_READ << 24 | count, base, mask,
                  *[Lazy(lambda k=k: values[k]) for k in range(count)])
        self.now += ACCESS_CYCLES * count

    # calibration rows that the lines can reach are loaded, the model gets the whole table
    def calibration(self, tables, full=(False, False)):
        for camera in (0, 1):
            words = [(tables[camera][2 * w] & 0xFFFF) | (tables[camera][2 * w + 1] & 0xFFFF) << 16
                     for w in range(1024)]
            base = cgp.CAL_BASE[camera]
            self.at(self.now, lambda m, base=base, words=words:
                    [m.write(base + 4 * k, w) for k, w in enumerate(words)])
            if full[camera]:
                self.table_write(base, words, model=False)
            else:
                self.emit(Lazy(lambda camera=camera, words=words: self.sparse_rows(camera, words)))
                self.now += ACCESS_CYCLES * 64

    def sparse_rows(self, camera, words):
        rows = sorted(self.cal_rows[camera])
        program = []
        for row in rows:
            base = cgp.CAL_BASE[camera] + 8 * row
            program += [OP_TABLE_WRITE << 24 | 2, base, words[2 * row], words[2 * row + 1]]
        return program

    def thresholds(self, profiles):
        for camera in (0, 1):
            profile = profiles[camera]
            if isinstance(profile, int):
                profile = [profile] * cgp.THR_ENTRIES
            self.table_write(cgp.THR_BASE[camera], [v & 0xFFFF for v in profile])

    def filters(self, coefficients, commit=True):
        c0, c1, c2, c3 = coefficients
        self.write(cgp.COEF01, (c0 & 0xFFF) | (c1 & 0xFFF) << 16)
        self.write(cgp.COEF23, (c2 & 0xFFF) | (c3 & 0xFFF) << 16)
        if commit:
            self.write(cgp.COMMIT, 1)

    def matcher(self, start0, start1, reach0=800, reach1=800, bonus=3000, weight_amplitude=16,
                weight_disparity=16, occlusion=200, commit=True):
        self.write(cgp.MATCH_W, bonus | weight_amplitude << 16 | weight_disparity << 24)
        self.write(cgp.MATCH_OCC, occlusion)
        self.write(cgp.LAYER0, (start0 & 0xFFFF) | reach0 << 16)
        self.write(cgp.LAYER1, (start1 & 0xFFFF) | reach1 << 16)
        if commit:
            self.write(cgp.COMMIT, 2)

    def geometry(self, baseline_m, boundary_m, miss_limit=4):
        gain0, gain1, gain2 = scene.steady_gains()
        self.write(cgp.BASELINE, round(baseline_m * 10000))
        self.write(cgp.TRACK_CFG, round(boundary_m * 10000) | miss_limit << 16)
        self.write(cgp.KF_GAIN0, gain0 | gain1 << 16)
        self.write(cgp.KF_GAIN1, gain2 | 256 << 16)

    # cameras
    def image(self, pixels):
        key = tuple(pixels)
        if key not in self.image_index:
            if len(self.images) >= IMAGES:
                raise ValueError(f"{self.name}: more than {IMAGES} distinct lines")
            self.image_index[key] = len(self.images)
            self.images.append(pixels)
        return self.image_index[key]

    def line(self, camera, pixels, mode=MODE_NORMAL, gap=0, argument=0, bubble=0):
        jobs = self.jobs[camera]
        job = Job(camera, len(jobs), pixels, mode, gap, argument, bubble)
        job.queued = self.now
        previous = jobs[-1].end + 1 if jobs else 0
        job.start = max(self.now, previous) + gap
        for assert_time, release_time in self.reset_windows:
            if assert_time <= job.start < release_time + 3:
                job.start = release_time + 3
        job.end = job.start + job.duration() - 1
        jobs.append(job)
        image = self.image(pixels)
        self.emit(OP_LINE << 24, camera | mode << 4 | image << 16, gap, bubble << 16 | argument)
        return job

    # camera 1 starts skew cycles after camera 0, and neither waits less than gap cycles
    def pair(self, pixels0, pixels1, skew=37, gap=0, modes=(MODE_NORMAL, MODE_NORMAL),
             arguments=(0, 0), bubbles=(0, 0)):
        ready = [max(self.now, jobs[-1].end + 1 if jobs else 0) for jobs in self.jobs]
        start = max(ready[0] + gap, ready[1] + gap - skew)
        first = self.line(0, pixels0, modes[0], start - ready[0], arguments[0], bubbles[0])
        second = self.line(1, pixels1, modes[1], start + skew - ready[1], arguments[1], bubbles[1])
        return first, second

    def wait_beat(self, job, beat):
        self.emit(OP_WAIT_BEAT << 24, job.camera, job.index, beat)
        self.now = max(self.now, job.time_of_beat(beat))
        self.anchor = self.now

    def wait_cycles(self, cycles):
        self.emit(OP_WAIT_CYCLES << 24, cycles)
        self.now += cycles

    # the steps since the last wait must end before the next line boundary of either camera,
    # which the testbench checks again at run time
    def guard(self, margin=16):
        for camera in (0, 1):
            for job in self.jobs[camera]:
                if job.aborted:
                    continue
                if job.start > self.anchor:
                    require(job.start > self.now,
                            f"{self.name}: steps reach past the start of line {job.index} on camera {camera}")
                    self.emit(OP_DEADLINE << 24, camera, job.index, 1)
                    break
                if job.end >= self.anchor:
                    beat = max(1, job.beats() - margin)
                    require(job.time_of_beat(beat) > self.now,
                            f"{self.name}: steps reach past beat {beat} of line {job.index} on camera {camera}")
                    self.emit(OP_DEADLINE << 24, camera, job.index, beat)
                    break

    def idle(self):
        self.emit(OP_IDLE << 24)
        for jobs in self.jobs:
            if jobs:
                self.now = max(self.now, jobs[-1].end + 1)

    # wait until every word of the line pairs that ended before now has arrived
    def drain(self, limit=20000):
        count = {}
        self.at(self.now, lambda m: count.setdefault("n", sum(len(p["words"]) for p in m.pairs)), rank=2)
        self.emit(OP_DRAIN << 24, Lazy(lambda: count["n"]), limit)

    # the next step waits until the sample is processed, unless another sample follows at once
    def imu(self, g, ay, az, wait=True):
        self.emit(OP_IMU << 24 | int(wait), g & 0xFFFF, (ay & 0xFFFF) << 16 | (az & 0xFFFF))
        self.at(self.now, lambda m: m.imu(g, ay, az))
        self.now += 210

    def ready(self, mode, probability=0, burst=0):
        self.emit(OP_READY << 24, mode, probability | burst << 8)

    # resets
    def core_reset(self, level):
        self.emit(OP_CORE_RESET << 24 | level)
        self.now += 10
        if level == 0:
            self.assert_core_reset()
        else:
            self.release_core_reset()

    def assert_core_reset(self):
        self.reset_windows.append([self.now, None])
        for jobs in self.jobs:
            for job in jobs:
                if job.start < self.now <= job.end:
                    job.aborted = True
                    job.end = self.now
        self.at(self.now, lambda m: m.reset(), rank=0)

    def release_core_reset(self):
        window = self.reset_windows[-1]
        window[1] = self.now
        for camera in (0, 1):
            previous = None
            for job in self.jobs[camera]:
                if job.aborted or job.end < window[0]:
                    previous = job
                    continue
                start = max(job.queued, previous.end + 1 if previous else 0) + job.gap
                if window[0] <= start < window[1] + 3:
                    start = window[1] + 3
                job.start = start
                job.end = start + job.duration() - 1
                previous = job

    def apb_reset(self, level):
        self.emit(OP_APB_RESET << 24 | level)
        self.now += 4

    def cut(self, address, data, write=True, apb_side=False, delay=1):
        self.emit(OP_CUT << 24 | int(apb_side) << 1 | int(write), address, data, delay)
        self.now += 8
        if not apb_side:
            self.assert_core_reset()

    def first_access(self, address, data, previous, write=True):
        self.emit(OP_FIRST << 24 | int(write), address, data, previous)
        self.now += 2 * ACCESS_CYCLES

    def last_record(self, camera, words):
        found = {}
        self.at(self.now, lambda m: found.update(pointer=m.hist_pointer[camera],
                                                 ring=list(m.history[camera])))

        def program():
            first = (found["pointer"] - words) % cgp.HIST_WORDS
            addresses = [(first + k) % cgp.HIST_WORDS for k in range(words)]
            result = []
            for address in addresses:
                result += [OP_READ << 24, cgp.HIST_BASE[camera] + 4 * address, 0xFFFFFFFF,
                           found["ring"][address]]
            return result
        self.emit(Lazy(program))
        self.now += ACCESS_CYCLES * words

    # An access to the first word of the record that ends the job's line, launched delay
    # cycles after the last beat. The testbench judges a write by the order that a read
    # launched at the same offset saw.
    def race(self, job, delay, write, data, previous):
        require(job.camera == 1, f"{self.name}: history races are on camera 1")
        found = {}
        self.at(self.now, lambda m: found.update(pointer=m.hist_pointer[1]))

        def address():
            return cgp.HIST_BASE[1] + 4 * found["pointer"]

        if not write:
            self.emit(OP_WRITE << 24, Lazy(address), previous)
            self.at(self.now, lambda m: m.write(address(), previous))
            self.now += ACCESS_CYCLES
            self.guard()
        self.at(job.end + 2, lambda m: found.update(record=m.history[1][found["pointer"]]))
        self.emit(OP_RACE << 24 | int(write), job.index, delay, Lazy(address), data, previous,
                  Lazy(lambda: found["record"]))
        self.now = max(self.now, job.end + 1 + delay) + 2 * ACCESS_CYCLES
        if write:
            self.emit(OP_WRITE << 24, Lazy(address), Lazy(lambda: found["record"]))
            self.now += ACCESS_CYCLES

    def link(self):
        self.emit(OP_LINK << 24)
        self.now += 4 * ACCESS_CYCLES

    # build
    def finish(self, flags=0):
        self.end_flags = flags
        self.idle()
        self.drain()

    def build(self):
        model = self.model
        for camera in (0, 1):
            for job in self.jobs[camera]:
                self.schedule(job)
        numbers = ({}, {})
        for *_, action in sorted(self.events, key=lambda event: event[:3]):
            if isinstance(action, tuple):
                kind, job = action
                if kind == "start":
                    model.start(job.camera)
                    continue
                if job.mode == MODE_NORMAL:
                    numbers[job.camera][model.line_number[job.camera]] = job.index
                    model.line(job.camera, job.pixels, job.start, "ok")
                else:
                    model.line(job.camera, None, job.start, "bad")
            else:
                action(model)

        self.cal_rows = (set(), set())
        for camera in (0, 1):
            for position in model.candidate_positions[camera]:
                k = position >> 5
                for entry in (k, min(k + 1, cgp.CAL_ENTRIES - 1)):
                    self.cal_rows[camera].add(entry >> 2)

        expect = []
        total = 0
        for pair in model.pairs:
            if not pair["words"]:
                continue
            job0 = numbers[0][pair["numbers"][0]]
            job1 = numbers[1][pair["numbers"][1]]
            timed = int((job0, job1) in self.timed or "all" in self.timed)
            expect += [OP_EXPECT << 24 | len(pair["words"]), job0 | job1 << 16, timed]
            for word in pair["words"]:
                expect += [word >> 32, word & 0xFFFFFFFF]
            total += len(pair["words"])

        body = []
        for word in self.body:
            while isinstance(word, Lazy):
                word = word.function()
            if isinstance(word, list):
                body += word
            else:
                body.append(word)
        watchdog = int(self.now * 1.5) + 50000
        program = [MAGIC, watchdog, self.candidates] + expect + body + [OP_END << 24 | self.end_flags]
        return program, total

    def schedule(self, job):
        if job.aborted:
            if job.mode != MODE_NO_START:
                self.at(job.start, ("start", job), rank=0)
            return
        if job.mode == MODE_NO_START:
            return
        self.at(job.start, ("start", job), rank=0)
        if job.mode == MODE_NORMAL:
            self.at(job.end + 1, ("end", job), rank=0)
        elif job.mode == MODE_EARLY_LAST:
            self.at(job.time_of_beat(job.argument) + 1, ("end", job), rank=0)
        elif job.mode == MODE_NO_LAST:
            self.at(job.end + 1, ("end", job), rank=0)
        elif job.mode == MODE_CUT:
            following = [j for j in self.jobs[job.camera] if j.index > job.index and j.mode != MODE_NO_START]
            if following:
                self.at(following[0].start, ("end", job), rank=0)

    def write_files(self):
        program, total = self.build()
        source = "generated by tb/gen_cases.py from model/cgp_model.py; do not edit"
        lines = [f"// {source}", f"// run {self.name}: {total} point words"]
        lines += [f"{word & 0xFFFFFFFF:08x}" for word in program]
        (CASES / f"{self.name}.cmd").write_text("\n".join(lines) + "\n")
        pixel_lines = [f"// {source}", f"// run {self.name}: {len(self.images)} lines"]
        for pixels in self.images:
            pixel_lines += [f"{pixels[2 * b + 1] << 10 | pixels[2 * b]:05x}" for b in range(LINE_BEATS)]
        (CASES / f"{self.name}.pix").write_text("\n".join(pixel_lines) + "\n")
        return total


# scenes

def tables_of(rig):
    return tuple(camera.calibration() for camera in rig.cameras)


def wire_ridges(rig, camera, wires, roll=0.0):
    ridges = []
    for stagger, height, width, contrast in wires:
        stagger, height = scene.roll_to_camera(stagger, height, roll)
        slope = (stagger - rig.cameras[camera].offset) / height
        ridges.append((rig.cameras[camera].pixel(slope), width, contrast))
    return ridges


def views(run, rig, wires, clutter=((), ()), roll=0.0, noise=2.5):
    return tuple(scene.render_line(wire_ridges(rig, camera, wires, roll) + list(clutter[camera]),
                                   run.rng, noise=noise) for camera in (0, 1))


def catenary(stagger, contact=1.30, messenger=2.70):
    return [(stagger, contact, 3.0, 180.0), (stagger, messenger, 2.5, 150.0)]


def crafted_line(peaks, background=100):
    values = [float(background)] * cgp.LINE_PIXELS
    for centre, contrast in peaks:
        sigma = 3.0 / 2.3548
        for n in range(max(0, int(centre) - 8), min(cgp.LINE_PIXELS, int(centre) + 9)):
            values[n] += contrast * math.exp(-0.5 * ((n - centre) / sigma) ** 2)
    return [min(max(int(round(v)), 0), 1023) for v in values]


def standard(run, rig, contact=(0.10, 1.30), messenger=(0.10, 2.70), boundary=2.0,
             full=(False, False), thresholds=1200, coefficients=(400, 100, -150, -150), reach=800,
             miss_limit=4):
    run.calibration(tables_of(rig), full)
    run.thresholds((thresholds, thresholds))
    run.filters(coefficients)
    run.matcher(rig.disparity(*contact), rig.disparity(*messenger), reach, reach)
    run.geometry(rig.baseline, boundary, miss_limit)


def imu_sample(run, roll):
    sample = scene.imu_samples(roll, 1, run.rng)[0]
    return sample["g"], sample["ay"], sample["az"]


def fields(word):
    return cgp.unpack_point(word)


def require(condition, message):
    if not condition:
        raise AssertionError(message)


# runs

def workload():
    run = Run("workload", seed=11)
    rig = scene.Rig(baseline=1.0)
    roll = math.radians(1.5)
    standard(run, rig, full=(True, True))
    run.ready(READY_RANDOM, probability=24, burst=40)

    pairs = 16
    jobs = []
    for k in range(pairs):
        stagger = 0.10 + 0.15 * math.sin(2 * math.pi * k / 24)
        wires = catenary(stagger, 1.30 + 0.01 * math.cos(k), 2.70)
        if 9 <= k <= 13:
            wires += catenary(stagger - 0.25, 1.36, 2.76)
        clutter = ((), ())
        if k % 4 == 2:
            extra = run.candidates + 4
            clutter = (scene.clutter_ridges(run.rng, extra), scene.clutter_ridges(run.rng, extra))
        jobs.append(run.pair(*views(run, rig, wires, clutter, roll)))

    # one sample per line pair, in mid-line once the previous pair has left the rotation
    for k in range(pairs):
        run.wait_beat(jobs[k][0], 900)
        run.imu(*imu_sample(run, roll))
        if k == pairs // 2:
            run.filters((600, 200, -250, -250))
            run.matcher(rig.disparity(0.10, 1.30), rig.disparity(0.10, 2.70), 700, 700, bonus=3500)
        run.guard(margin=300)

    # table reads across a line end, where the pipeline has the memories first
    run.step("table reads across line ends")
    for k in (pairs - 3, pairs - 2):
        run.wait_beat(jobs[k][0], 2000)
        for camera in (0, 1):
            run.table_read(cgp.THR_BASE[camera] + 4 * 100, 2)
            run.table_read(cgp.HIST_BASE[camera], 2)
        for _ in range(4):
            for camera in (0, 1):
                run.table_read(cgp.CAL_BASE[camera] + 4 * 1100, 4)

    run.timed.add("all")
    run.finish(END_LINE_FIGURE)

    def check():
        full = [camera for camera in (0, 1) for count in run.model.list_counts[camera]
                if count == run.candidates]
        require(len(full) >= 4, "workload: too few full candidate lists")
    run.checks = [check]
    return run


def latency():
    run = Run("latency", seed=12)
    rig = scene.Rig(baseline=1.0)
    standard(run, rig)
    count = run.candidates
    positions0 = [600 + 250 * i for i in range(count)]
    amplitudes = [220 + 12 * i for i in range(count)]
    near = 4 * 16

    def lines(offsets):
        line0 = crafted_line(list(zip(positions0, amplitudes)))
        line1 = crafted_line([(p - o, a) for p, o, a in zip(positions0, offsets, amplitudes)])
        return line0, line1

    scenarios = [
        ("left-most pair only", [300] + [150] * (count - 1), 300 * 16, 1000 * 16, 1),
        ("messenger pairs only", [400] * count, 2000 * 16, 400 * 16, count),
        ("one contact pair", [150] * (count // 2) + [300] + [150] * (count - count // 2 - 1),
         300 * 16, 1000 * 16, 1),
    ]
    marks = []
    for name, offsets, start0, start1, words in scenarios:
        run.step(name)
        run.matcher(start0, start1, near, near, bonus=3000, weight_amplitude=8, weight_disparity=16,
                    occlusion=100)
        run.write(cgp.CTRL, 4)
        for _ in range(2):
            job0, job1 = run.pair(*lines(offsets))
            run.timed.add((job0.index, job1.index))
            marks.append(words)
        run.idle()
        run.wait_cycles(400)
        run.drain()

    def check():
        require(len(run.model.pairs) == len(marks), "latency: a line pair was not formed")
        for pair, words in zip(run.model.pairs, marks):
            require(len(pair["words"]) == words and all(fields(w)["q"] > 0 for w in pair["words"]),
                    f"latency: expected {words} matched words, model gave {pair['words']}")
    run.checks = [check]
    run.finish(END_LATENCY_FIGURE)
    return run


def resets():
    run = Run("resets", seed=13)
    rig = scene.Rig(baseline=1.0)
    standard(run, rig, full=(True, False))

    wires = catenary(0.05)
    jobs = [run.pair(*views(run, rig, wires)) for _ in range(2)]
    # camera 1 starts its next line well after the core reset has ended
    jobs.append(run.pair(*views(run, rig, wires), skew=600))
    jobs += [run.pair(*views(run, rig, wires)) for _ in range(3)]

    run.step("core reset with an access in flight")
    run.wait_beat(jobs[1][0], 1000)
    run.drain()
    run.cut(cgp.BASELINE, 0x2AAA, delay=1)
    run.wait_cycles(12)
    run.error_access(cgp.ID, prompt=True)
    run.error_access(cgp.COEF01, write=True, data=0x01230456, prompt=True)
    run.error_access(cgp.CAL_BASE[0] + 20, prompt=True)
    run.wait_cycles(8)
    run.core_reset(1)
    run.first_access(cgp.MATCH_OCC, 0x155, 0)
    run.read(cgp.BASELINE)
    run.read(cgp.COEF01)
    run.read(cgp.LINES)
    run.read(cgp.ID)

    run.step("configuration after the core reset")
    run.wait_beat(jobs[2][1], 100)
    run.filters((400, 100, -150, -150))
    run.matcher(rig.disparity(0.10, 1.30), rig.disparity(0.10, 2.70))
    run.geometry(rig.baseline, 2.0)
    run.guard()

    run.step("apb reset with an access in flight")
    run.wait_beat(jobs[4][0], 700)
    coef01 = (400 & 0xFFF) | (100 & 0xFFF) << 16
    coef23 = (-150 & 0xFFF) | (-150 & 0xFFF) << 16
    run.cut(cgp.COEF01, 0x00AA0055, apb_side=True, delay=2)
    run.wait_cycles(40)
    run.apb_reset(1)
    run.first_access(cgp.COEF23, 0x0077_0011, coef23)
    run.read_either(cgp.COEF01, coef01, 0x00AA0055)
    run.write(cgp.COEF01, coef01)
    run.write(cgp.COEF23, coef23)
    run.read(cgp.BASELINE)
    run.read(cgp.LINES)
    run.guard()

    run.step("core reset during calibration writes")
    run.idle()
    run.drain()
    cut_words = [(5 + 97 * k, (0x1357 * (k + 1)) & 0xFFFF | 0x2468 << 16) for k in range(8)]
    for delay, (word, value) in enumerate(cut_words, start=1):
        run.cut(cgp.CAL_BASE[0] + 4 * word, value, delay=delay)
        run.wait_cycles(10)
        run.core_reset(1)
        run.link()
    run.table_read(cgp.CAL_BASE[0], 1024,
                   alternates=[(cgp.CAL_BASE[0] + 4 * w, v) for w, v in cut_words])

    # the later cuts reach the core while it serves the access, whose answer is then dropped
    run.step("apb resets during history writes")
    for delay in range(10):
        address = cgp.HIST_BASE[1] + 4 * (400 + delay)
        old = 0x1234_0000 | delay
        value = 0x5A00_0000 | delay
        run.write(address, old)
        run.cut(address, value, apb_side=True, delay=delay)
        run.wait_cycles(20)
        run.apb_reset(1)
        run.link()
        run.read_either(address, old, value)
        run.write(address, value)

    run.step("core reset with a read in flight")
    run.read(cgp.LINES)
    run.cut(cgp.ID, 0, write=False, delay=3)
    run.wait_cycles(10)
    run.core_reset(1)
    run.link()
    run.read(cgp.LINES)
    run.finish()
    return run


def pairing():
    run = Run("pairing", seed=14)
    rig = scene.Rig(baseline=1.0)
    standard(run, rig)

    # the wires move between lines, so a line paired with the wrong partner gives other words
    def next_pair(**options):
        stagger = -0.05 + 0.012 * len(run.jobs[0])
        return run.pair(*views(run, rig, catenary(stagger)), **options)

    lag = 100
    jobs = [next_pair(skew=lag) for _ in range(2)]
    jobs.append(next_pair(skew=lag, modes=(MODE_NORMAL, MODE_NO_START)))
    jobs.append(next_pair(skew=lag, bubbles=(64, 0)))
    jobs.append(next_pair(skew=lag, modes=(MODE_EARLY_LAST, MODE_NORMAL), arguments=(1000, 0)))
    jobs.append(next_pair(skew=lag, modes=(MODE_NORMAL, MODE_CUT), arguments=(0, 700)))
    jobs.append(next_pair(skew=lag))
    jobs.append(next_pair(skew=lag, modes=(MODE_NORMAL, MODE_NO_LAST)))
    jobs.append(next_pair(skew=lag, modes=(MODE_NORMAL, MODE_NO_START)))
    jobs.append(next_pair(skew=lag, bubbles=(0, 128)))
    jobs.append(next_pair(skew=lag, modes=(MODE_EARLY_LAST, MODE_NORMAL), arguments=(0, 0)))
    jobs.append(next_pair(skew=lag))

    # start-of-line times exactly at the pairing limit and one cycle beyond it
    for skew in (1024, 1025, lag, -1024, -1025, lag, lag):
        jobs.append(next_pair(skew=skew))

    # a gap before every second or third beat, so that every filter window holds one. The
    # clutter fills the candidate lists, which the history records show at the end.
    for bubbles in ((2, 3), (3, 2)):
        clutter = tuple(scene.clutter_ridges(run.rng, run.candidates) for _ in (0, 1))
        stagger = -0.05 + 0.012 * len(run.jobs[0])
        jobs.append(run.pair(*views(run, rig, catenary(stagger), clutter), skew=lag, bubbles=bubbles))

    counters = (cgp.FRAME_ERR0, cgp.FRAME_ERR1, cgp.UNPAIRED0, cgp.UNPAIRED1, cgp.LINES)
    for k in (3, 6, 9, 11, 13, 15, 17):
        run.wait_beat(jobs[k][1], 1200)
        for address in counters:
            run.read(address)
        run.guard()
    run.finish()
    run.idle()
    for address in counters:
        run.read(address)
    for camera in (0, 1):
        run.last_record(camera, 2 * (run.candidates + 1))

    def check():
        require(all(counts[-2:] == [run.candidates] * 2 for counts in run.model.list_counts),
                f"pairing: lines with gaps gave {run.model.list_counts}")
        unpaired = [run.model.read(cgp.UNPAIRED0), run.model.read(cgp.UNPAIRED1)]
        errors = [run.model.read(cgp.FRAME_ERR0), run.model.read(cgp.FRAME_ERR1)]
        require(min(unpaired) > 0 and min(errors) > 0, f"pairing: unpaired {unpaired} errors {errors}")
    run.checks = [check]
    return run


def geometry():
    run = Run("geometry", seed=15)
    rig = scene.Rig(baseline=1.0)
    standard(run, rig)
    marks = []

    def case(name, wires, contact, messenger, lines, boundary=2.0, reach=800, pictures=None):
        run.step(name)
        run.matcher(rig.disparity(*contact), rig.disparity(*messenger), reach, reach)
        run.write(cgp.TRACK_CFG, round(boundary * 10000) | 4 << 16)
        run.write(cgp.CTRL, 4)
        for k in range(lines):
            run.pair(*(pictures[k] if pictures else views(run, rig, wires)))
        run.idle()
        run.wait_cycles(400)
        run.drain()
        marks.append((name, lines))

    case("crossed wires", catenary(0.20, 1.30, 2.70), (0.20, 1.30), (0.20, 2.70), 3)
    case("wire at 3.6 m", [(0.05, 3.60, 3.0, 180.0)], (0.05, 1.30), (0.05, 3.60), 2)
    lone = views(run, rig, [(0.0, 1.30, 3.0, 180.0)])
    stray = scene.render_line([(600.0, 3.0, 180.0)], run.rng)
    case("line with no pair", [], (0.0, 1.30), (0.0, 2.70), 2,
         pictures=[views(run, rig, []), (lone[0], stray)])
    case("start-up without tracks", catenary(0.0, 2.0, 3.0), (0.0, 2.0), (0.0, 3.0), 3,
         boundary=2.5, reach=600)

    # the messenger leaves for four line pairs, one more than the miss limit
    run.step("track ageing")
    run.write(cgp.TRACK_CFG, 25000 | 3 << 16)
    both = catenary(0.0, 2.0, 3.0)
    ageing = [both, both[:1], both[:1], both[:1], both[:1], both]
    jobs = [run.pair(*views(run, rig, wires)) for wires in ageing]
    for job in jobs[1:]:
        run.wait_beat(job[0], 600)
        for t in range(8):
            run.read(cgp.TRACK_BASE + 8 * t + 4)
        run.guard()
    run.idle()
    run.wait_cycles(400)
    run.drain()
    marks.append(("track ageing", len(ageing)))

    # a boundary at the clamped height puts the new messenger track in the contact layer
    run.step("invalid geometry and clamped height")
    run.matcher(-300 * 16, 100 * 16, 64, 64, weight_amplitude=8)
    run.write(cgp.CTRL, 4)
    run.write(cgp.TRACK_CFG, 0xFFFF | 4 << 16)
    peaks = [(1000, 250), (2000, 260), (3000, 270)]
    far = crafted_line([(1300, 250), (1900, 260), (2500, 270)])
    for _ in range(2):
        run.pair(crafted_line(peaks), far)
    run.idle()
    run.wait_cycles(400)
    run.drain()
    for t in range(8):
        run.read(cgp.TRACK_BASE + 8 * t + 4)
    run.write(cgp.TRACK_CFG, 20000 | 4 << 16)
    marks.append(("invalid geometry", 2))

    # with equal amplitudes, a stronger late peak replaces the lowest-indexed of the weakest
    run.step("equal amplitudes in a full list")
    count = run.candidates
    run.matcher(300 * 16, 2000 * 16, 64, 64, weight_amplitude=8)
    run.write(cgp.CTRL, 4)
    peaks = [(300 + 250 * i, 220) for i in range(count)] + [(300 + 250 * count, 260),
                                                             (300 + 250 * (count + 1), 240)]
    run.pair(crafted_line(peaks), crafted_line([(p - 300, a) for p, a in peaks]))
    run.idle()
    run.wait_cycles(400)
    run.drain()
    run.last_record(0, count + 1)
    marks.append(("equal amplitudes", 1))

    # the diagonal ties with the up and the left move, where the match must win
    run.step("score ties")
    run.matcher(6752, -20000, 2100, 16, bonus=3000, weight_amplitude=0, weight_disparity=16,
                occlusion=96)
    run.write(cgp.CTRL, 4)
    run.pair(crafted_line([(1000, 250), (1250, 250)]), crafted_line([(700, 250)]))
    run.pair(crafted_line([(1000, 250)]), crafted_line([(456, 250), (706, 250)]))
    run.idle()
    run.wait_cycles(400)
    run.drain()
    marks.append(("score ties", 2))

    run.step("wire close above the cameras")
    run.matcher(32767, 100 * 16, 1000, 64, weight_amplitude=8)
    run.write(cgp.CTRL, 4)
    run.pair(crafted_line([(3600, 250)]), crafted_line([(1500, 250)]))
    run.idle()
    run.wait_cycles(400)
    run.drain()
    run.read(cgp.TRACK_BASE)
    marks.append(("close wire", 1))

    # a unit roll gain makes the roll follow each sample, so the rotation reaches its limits
    run.step("rotation limits")
    gain1 = scene.steady_gains()[1]
    run.write(cgp.KF_GAIN0, 0xFFFF | gain1 << 16)
    run.matcher(rig.disparity(0.05, 3.60), 100 * 16, 800, 64, weight_amplitude=8)
    run.write(cgp.CTRL, 4)
    right = crafted_line([(1000, 250), (2000, 260), (3000, 270)])
    shifted = crafted_line([(1300, 250), (1900, 260), (2900, 270)])
    high = views(run, rig, [(0.05, 3.60, 3.0, 180.0)])
    rolled = [(right, shifted, (0, 80, 8000)), (high[0], high[1], (0, 8000, 0)),
              (high[0], high[1], (0, -8000, 0))]
    jobs = [run.pair(line0, line1) for line0, line1, _ in rolled]
    for job, (_, _, sample) in zip(jobs, rolled):
        run.wait_beat(job[0], 900)
        run.imu(*sample)
        run.guard(margin=300)
    run.idle()
    run.wait_cycles(400)
    run.drain()
    marks.append(("rotation limits", 3))

    nearest_of_several(run, rig, marks)
    layer_passes(run, marks)
    run.finish()

    def check():
        groups = []
        index = 0
        for name, lines in marks:
            groups.append((name, run.model.pairs[index:index + lines]))
            index += lines
        for name, pairs in groups:
            points = [[fields(w) for w in pair["words"]] for pair in pairs]
            if name == "crossed wires":
                for line in points:
                    heights = sorted(p["h"] for p in line)
                    require(len(line) == 2 and abs(heights[0] - 13000) < 300 and abs(heights[1] - 27000) < 600,
                            f"crossed wires: {line}")
            if name == "wire at 3.6 m":
                for line in points:
                    require(len(line) == 1 and abs(line[0]["h"] - 36000) < 800, f"3.6 m: {line}")
            if name == "invalid geometry":
                for line in points:
                    qualities = sorted(p["q"] for p in line)
                    require(len(line) == 2 and all(p["h"] == 65535 for p in line) and qualities[0] == 0
                            and qualities[1] > 0, f"invalid geometry: {line}")
            if name == "rotation limits":
                heights = [p["h"] for p in points[0]]
                staggers = [p["y"] for line in points[1:] for p in line]
                require(65535 in heights and -32768 in staggers and 32767 in staggers,
                        f"rotation limits: {points}")
            if name == "score ties":
                require([len(line) for line in points] == [1, 1], f"score ties: {points}")
            if name == "close wire":
                require(len(points[0]) == 1 and points[0][0]["q"] > 0, f"close wire: {points}")
            if name == "line with no pair":
                for pair in pairs:
                    require(pair["words"] == [cgp.marker_word(pair["numbers"][0])], f"no pair: {pair}")
            if name == "start-up without tracks":
                for line in points:
                    heights = sorted(p["h"] for p in line)
                    require(len(line) == 2 and abs(heights[0] - 20000) < 500 and abs(heights[1] - 30000) < 800,
                            f"start-up: {line}")
            if name.startswith("new tracks "):
                tracks = int(name.split()[-1])
                require(len(points[0]) == tracks and all(p["new"] and p["q"] > 0 for p in points[0]),
                        f"{name}: {points}")
            if name.startswith("nearest track "):
                tracks = int(name.split()[-1])
                for line in points:
                    require(len(line) == tracks and not any(p["new"] for p in line), f"{name}: {line}")
            if name.startswith("chain across passes "):
                rows = int(name.split()[-1])
                require(len(points[0]) == rows + 1, f"{name}: {points}")
    run.checks = [check]
    return run


# Tracks are made in chain order, so candidate i of K (in increasing position) becomes track
# K - 1 - i. order[k] is the disparity rank of track k, and the tracks in `upper` are placed
# above the layer boundary, so that every two track numbers meet in different layers once.
# Then every candidate is sent half-way to the next track up (equal distances go to the lower
# track number) and close to its own track. A miss limit of 0 keeps the unused tracks.
def nearest_of_several(run, rig, marks):
    calibration = tables_of(rig)
    baseline = round(rig.baseline * 10000)
    columns = [1300 + 380 * i for i in range(8)]
    base, spacing = 875, 30
    rounds = [
        ([0, 1, 2, 3, 4, 5, 6, 7], ()),
        ([7, 6, 5, 4, 3, 2, 1, 0], ()),
        ([4, 0, 5, 1, 6, 3, 7, 2], (1, 3, 5, 7)),
        ([4, 5, 0, 3, 7, 6, 1, 2], (2, 3, 6, 7)),
        ([4, 5, 6, 7, 3, 0, 2, 1], (4, 5, 6, 7)),
        ([5, 2, 7, 0, 4, 1], (1, 3, 5)),
        ([2, 0, 1, 3], (1, 2)),
    ]

    def height(pixel0, pixel1):
        slope0 = cgp.slope_at(calibration[0], 16 * pixel0)
        slope1 = cgp.slope_at(calibration[1], 16 * pixel1)
        return cgp.triangulate(slope0, slope1, baseline)[0]

    def settle():
        run.idle()
        run.wait_cycles(400)
        run.drain()

    for number, (order, upper) in enumerate(rounds):
        run.step(f"nearest of several tracks, round {number}")
        count = len(order)
        rank = [order[count - 1 - i] for i in range(count)]
        offsets = [base + spacing * r for r in rank]
        heights = [height(columns[i], columns[i] - offsets[i]) for i in range(count)]
        ranked = sorted(heights, reverse=True)
        boundary = (ranked[len(upper) - 1] + ranked[len(upper)]) // 2 if upper else 0xFFFF
        require(sorted(count - 1 - i for i in range(count) if heights[i] > boundary) == list(upper),
                f"nearest tracks: heights {heights} do not put tracks {upper} above the boundary")

        middle = 16 * (min(offsets) + max(offsets)) // 2
        run.matcher(middle, -30000, 16 * (max(offsets) - min(offsets)) // 2 + 16, 16)
        run.write(cgp.TRACK_CFG, boundary)
        run.write(cgp.CTRL, 4)
        run.pair(crafted_line([(columns[i], 250) for i in range(count)]),
                 crafted_line([(columns[i] - offsets[i], 250) for i in range(count)]))
        settle()
        marks.append((f"new tracks {count}", 1))

        run.matcher(-30000, -30000, 256, 256)
        halfway = [offsets[i] + (spacing // 2 if rank[i] < max(rank) else -spacing // 2 + 1)
                   for i in range(count)]
        close = [offsets[i] + (0, 1, -1, 2, -2)[i % 5] for i in range(count)]
        for shifted in (halfway, close):
            run.pair(crafted_line([(columns[i], 250) for i in range(count)]),
                     crafted_line([(columns[i] - shifted[i], 250) for i in range(count)]))
        settle()
        marks.append((f"nearest track {count}", 2))
    run.write(cgp.TRACK_CFG, 20000 | 4 << 16)


# Pass 0 matches candidate i of camera 0 with candidate i + 1 of camera 1 for i = 1 to m, and
# pass 1 then matches candidate m + 1 with candidate 1. The pass-1 match is the first of its
# row, so it must not link to the pass-0 match that row m held at the end of pass 0.
def layer_passes(run, marks):
    run.step("chain across passes")
    run.matcher(16 * 20, 16 * 1500, 64, 64)
    run.write(cgp.TRACK_CFG, 4 << 16)
    run.write(cgp.CTRL, 4)
    for rows in range(1, run.candidates):
        line0 = [(200 * (i + 1) + 20, 250) for i in range(1, rows + 1)] + [(1700, 250)]
        line1 = [(200 * k, 250) for k in range(1, rows + 2)]
        run.pair(crafted_line(line0), crafted_line(line1))
        marks.append((f"chain across passes {rows}", 1))
    run.idle()
    run.wait_cycles(400)
    run.drain()
    run.write(cgp.TRACK_CFG, 20000 | 4 << 16)


def sets():
    run = Run("sets", seed=16)
    rig = scene.Rig(baseline=1.0)
    standard(run, rig)
    wires = catenary(0.12)
    jobs = [run.pair(*views(run, rig, wires)) for _ in range(7)]
    coef01 = (600 & 0xFFF) | (200 & 0xFFF) << 16
    coef23 = (-250 & 0xFFF) | (-250 & 0xFFF) << 16

    run.step("filter set written around a start of line")
    run.wait_beat(jobs[1][0], 1880)
    run.write(cgp.COEF01, coef01)
    run.guard(margin=8)
    run.wait_beat(jobs[2][1], 40)
    run.write(cgp.COEF23, coef23)
    run.read(cgp.COEF01)
    run.read(cgp.COEF23)
    run.read(cgp.COMMIT)
    run.guard()
    run.wait_beat(jobs[2][0], 1000)
    run.write(cgp.COMMIT, 1)
    run.read(cgp.COMMIT)
    run.guard()
    run.wait_beat(jobs[3][1], 40)
    run.read(cgp.COMMIT)
    run.guard()

    run.step("matcher set written around an admission")
    start0 = rig.disparity(0.12, 1.30)
    start1 = rig.disparity(0.12, 2.70)
    run.wait_beat(jobs[4][1], 1880)
    run.write(cgp.LAYER0, ((start0 + 40) & 0xFFFF) | 500 << 16)
    run.write(cgp.MATCH_W, 3800 | 12 << 16 | 20 << 24)
    run.guard(margin=8)
    run.wait_beat(jobs[5][0], 400)
    run.write(cgp.LAYER1, ((start1 - 40) & 0xFFFF) | 500 << 16)
    run.write(cgp.MATCH_OCC, 150)
    run.read(cgp.LAYER0)
    run.read(cgp.COMMIT)
    run.write(cgp.COMMIT, 2)
    run.read(cgp.COMMIT)
    run.write(cgp.COMMIT, 0)
    run.read(cgp.COMMIT)
    run.guard()
    run.wait_beat(jobs[6][0], 400)
    run.read(cgp.COMMIT)
    run.guard()

    run.step("filter set at its limits")
    run.filters((2047, -1000, -1000, -1000))
    spikes = [0] * cgp.LINE_PIXELS
    for n in range(200, 3900, 150):
        spikes[n] = 1023
    for n in range(1000, 1400):
        spikes[n] = 1023
    spikes[1200] = 0
    spiky = len(run.jobs[0])
    for _ in range(2):
        run.pair(spikes, spikes[40:] + [0] * 40)
    run.idle()
    run.wait_cycles(400)
    run.drain()

    # with the largest amplitude weight a step of 16 in |a0 - a1| >> 4 costs 255, and the bonus
    # leaves every pair a score of 100
    run.step("amplitude weight at its limit")
    coefficients = (400, 100, -150, -150)
    run.filters(coefficients)
    count = run.candidates
    columns = [1100 + 300 * i for i in range(count)]

    def line(contrast, shift=0):
        return crafted_line([(column - shift, contrast) for column in columns])

    def amplitude(contrast):
        found = cgp.front_end(line(contrast), coefficients, [1200] * cgp.THR_ENTRIES, count)
        require(len({a for _, a in found}) == 1, "sets: unequal amplitudes in one line")
        return found[0][1]

    def penalty(first, second):
        return (min(abs(amplitude(first) - amplitude(second)) >> 4, 4095) * 255) >> 4

    weak = 200
    strong = next(c for c in range(300, 400)
                  if not (abs(amplitude(c) - amplitude(weak)) >> 4) & 16 and penalty(c, weak) + 100 < 4096)
    contrasts = [(weak, weak), (strong, weak), (weak, strong)]
    for contrast0, contrast1 in contrasts:
        run.matcher(16 * 1000, -30000, 64, 16, bonus=penalty(contrast0, contrast1) + 100,
                    weight_amplitude=255, weight_disparity=16, occlusion=200)
        run.write(cgp.CTRL, 4)
        run.pair(line(contrast0), line(contrast1, 1000))
        run.idle()
        run.wait_cycles(400)
        run.drain()
    run.finish()

    def check():
        counts = run.model.list_counts
        require(counts[0][spiky] == run.candidates, f"sets: spiky line gave {counts[0][spiky]} candidates")
        for pair in run.model.pairs[-len(contrasts):]:
            points = [fields(w) for w in pair["words"]]
            require(len(points) == count and all(p["q"] == 1 for p in points), f"sets: amplitude weight {points}")
    run.checks = [check]
    return run


def queue(drops=()):
    run = Run("queue", seed=17, drops=drops)
    rig = scene.Rig(baseline=1.0)
    standard(run, rig)
    count = run.candidates
    positions0 = [600 + 250 * i for i in range(count)]
    amplitudes = [220 + 12 * i for i in range(count)]
    line0 = crafted_line(list(zip(positions0, amplitudes)))
    line1 = crafted_line([(p - 300, a) for p, a in zip(positions0, amplitudes)])
    run.matcher(300 * 16, 2000 * 16, 64, 64, weight_amplitude=8, occlusion=100)

    # a short first line pair makes the queue hold exactly 512 - N words at one admission
    depth = cgp.QUEUE_DEPTH if hasattr(cgp, "QUEUE_DEPTH") else 512
    short = depth % count or count
    short0 = crafted_line(list(zip(positions0, amplitudes))[:short])
    short1 = crafted_line([(p - 300, a) for p, a in zip(positions0, amplitudes)][:short])

    run.step("output stalled")
    run.ready(READY_LOW)
    stalled = depth // count + 2
    jobs = [run.pair(short0, short1)]
    jobs += [run.pair(line0, line1) for _ in range(stalled + 1)]
    run.wait_beat(jobs[stalled][0], 1000)
    release = run.now
    run.step("output released")
    run.ready(READY_HIGH)
    run.read(cgp.QUEUE_DROP)
    run.read(cgp.LINES)
    run.guard()
    run.finish()
    run.idle()
    run.read(cgp.QUEUE_DROP)
    run.read(cgp.LINES)

    # the history rings have wrapped by now
    run.read(cgp.HIST_PTR0)
    run.read(cgp.HIST_PTR1)
    run.table_read(cgp.HIST_BASE[0], 16)
    run.table_read(cgp.HIST_BASE[1] + 4 * 496, 16)

    run.release = release
    run.jobs_of_pairs = jobs
    run.depth = depth
    return run


def queue_drops(run):
    words = 0
    drops = []
    for pair, (job0, job1) in zip(run.model.pairs, run.jobs_of_pairs):
        admitted = max(job0.end, job1.end) + 40
        if admitted < run.release:
            room = run.depth - words
            if room >= run.candidates:
                words += len(pair["words"])
            else:
                drops.append(pair["numbers"][0])
        else:
            require(admitted - run.release > words + 200, "queue: the queue does not drain before the next pair")
            words = 0
    return drops


def registers():
    run = Run("registers", seed=18)
    rig = scene.Rig(baseline=1.0)
    status = [cgp.ID, cgp.CTRL, cgp.COMMIT, cgp.COEF01, cgp.COEF23, cgp.MATCH_W, cgp.MATCH_OCC,
              cgp.LAYER0, cgp.LAYER1, cgp.BASELINE, cgp.TRACK_CFG, cgp.KF_GAIN0, cgp.KF_GAIN1,
              cgp.FRAME_ERR0, cgp.FRAME_ERR1, cgp.UNPAIRED0, cgp.UNPAIRED1, cgp.QUEUE_DROP, cgp.LINES,
              cgp.HIST_PTR0, cgp.HIST_PTR1, cgp.ROLL, cgp.RATE, cgp.BIAS, cgp.SINCOS]
    tracks = [cgp.TRACK_BASE + 4 * k for k in range(16)]
    writable = [cgp.COEF01, cgp.COEF23, cgp.MATCH_W, cgp.MATCH_OCC, cgp.LAYER0, cgp.LAYER1,
                cgp.BASELINE, cgp.TRACK_CFG, cgp.KF_GAIN0, cgp.KF_GAIN1]
    read_only = [cgp.ID, cgp.FRAME_ERR0, cgp.FRAME_ERR1, cgp.UNPAIRED0, cgp.UNPAIRED1, cgp.QUEUE_DROP,
                 cgp.LINES, cgp.HIST_PTR0, cgp.HIST_PTR1, cgp.ROLL, cgp.RATE, cgp.BIAS, cgp.SINCOS,
                 tracks[0], tracks[1], tracks[15]]
    unmapped = [0x000C, 0x0038, 0x003C, 0x0070, 0x007C, 0x00C0, 0x0100, 0x1000, 0x1FFC, 0x4800,
                0x4FFC, 0x6000, 0x8000, 0xFFFC]

    run.step("reset values")
    for address in status + tracks:
        run.read(address)
    run.read_value(cgp.ID | 3, cgp.ID_VALUE)
    run.write(cgp.BASELINE | 2, 0x1234)
    run.read_value(cgp.BASELINE, 0x1234)
    run.write(cgp.BASELINE, 0)

    run.step("read and write fields")
    for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0):
        for address in writable:
            run.write(address, pattern)
        for address in writable:
            run.read(address)
    run.write(cgp.CTRL, 7)
    run.read(cgp.CTRL)
    run.write(cgp.CTRL, 0)
    run.read(cgp.CTRL)
    run.write(cgp.COMMIT, 0)
    run.read(cgp.COMMIT)
    run.write(cgp.COMMIT, 3)
    run.read(cgp.COMMIT)
    run.write(cgp.COMMIT, 0)
    run.read(cgp.COMMIT)

    run.step("read-only registers")
    for address in read_only:
        run.write(address, 0xFFFFFFFF)
        run.read(address)

    run.step("unmapped addresses")
    for address in unmapped:
        run.error_access(address)
        run.error_access(address, write=True, data=0xFFFFFFFF)
    for address in (cgp.CTRL, cgp.COMMIT, cgp.COEF01, cgp.KF_GAIN1):
        run.read(address)

    run.step("tables")
    profile = [30000] * 32 + [1200 + 8 * abs(k - 128) for k in range(32, 224)] + [30000] * 32
    standard(run, rig, thresholds=profile)
    run.table_write(cgp.THR_BASE[1] + 4 * 7, [0x8001, 0x7FFF])
    run.table_write(cgp.THR_BASE[1] + 4 * 7, [profile[7], profile[8]])
    run.table_read(cgp.THR_BASE[0], cgp.THR_ENTRIES)
    run.table_read(cgp.THR_BASE[1], cgp.THR_ENTRIES)
    calibration = tables_of(rig)
    run.table_write(cgp.CAL_BASE[0] + 4 * 1022, [0x11112222, 0x33334444])
    run.table_write(cgp.CAL_BASE[1], [0x55556666, 0x77778888])
    run.table_read(cgp.CAL_BASE[0] + 4 * 1022, 2)
    run.table_read(cgp.CAL_BASE[1], 2)
    run.table_write(cgp.CAL_BASE[0] + 4 * 1022,
                    [(calibration[0][2044] & 0xFFFF) | (calibration[0][2045] & 0xFFFF) << 16,
                     (calibration[0][2046] & 0xFFFF) | (calibration[0][2047] & 0xFFFF) << 16])
    run.table_write(cgp.CAL_BASE[1],
                    [(calibration[1][0] & 0xFFFF) | (calibration[1][1] & 0xFFFF) << 16,
                     (calibration[1][2] & 0xFFFF) | (calibration[1][3] & 0xFFFF) << 16])
    run.table_write(cgp.HIST_BASE[0] + 4 * 500, [0xDEADBEEF, 0x01234567])
    run.table_write(cgp.HIST_BASE[1] + 4 * 511, [0x89ABCDEF])
    run.table_read(cgp.HIST_BASE[0] + 4 * 500, 2)
    run.table_read(cgp.HIST_BASE[1] + 4 * 511, 1)

    edge = ((200.0, 3.0, 200.0), (3900.0, 3.0, 200.0))
    wires = catenary(0.08)
    roll = math.radians(2.0)
    jobs = [run.pair(*views(run, rig, wires, (edge, edge), roll)) for _ in range(5)]
    jobs.append(run.pair(*views(run, rig, wires, (edge, edge), roll), modes=(MODE_NORMAL, MODE_NO_LAST)))
    jobs += [run.pair(*views(run, rig, wires, (edge, edge), roll)) for _ in range(7)]

    run.step("tracks and history")
    run.wait_beat(jobs[1][0], 600)
    for address in tracks + [cgp.HIST_PTR0, cgp.HIST_PTR1, cgp.LINES]:
        run.read(address)
    run.guard()
    # the tracks are cleared with cal_update set, so the line pair must not make new ones
    run.wait_beat(jobs[2][0], 600)
    run.write(cgp.CTRL, 7)
    run.read(cgp.CTRL)
    run.guard()
    run.wait_beat(jobs[3][0], 600)
    for address in tracks + [cgp.HIST_PTR0, cgp.HIST_PTR1]:
        run.read(address)
    run.write(cgp.CTRL, 0)
    run.guard()

    run.step("roll filter and track clear")
    for k in (3, 4, 5):
        run.wait_beat(jobs[k][0], 900)
        run.imu(*imu_sample(run, roll))
        for address in (cgp.ROLL, cgp.RATE, cgp.BIAS, cgp.SINCOS):
            run.read(address)
        if k == 4:
            run.write(cgp.CTRL, 4)
            for address in tracks:
                run.read(address)
        run.guard(margin=300)

    # a unit roll gain makes the roll follow the measured angle into every quadrant
    run.step("roll in every quadrant")
    gain1 = scene.steady_gains()[1]
    run.wait_beat(jobs[6][0], 400)
    run.write(cgp.KF_GAIN0, 0xFFFF | gain1 << 16)
    run.imu(0, 7000, -4000, wait=False)
    run.imu(0, 7000, -4100)
    for g, ay, az in ((40, 7000, -4000), (-40, -7000, -4000)):
        run.imu(g, ay, az)
        run.read(cgp.ROLL)
        run.read(cgp.SINCOS)
    run.guard(margin=300)

    # a sample given twice lets the roll settle on an angle where the CORDIC exceeds the
    # limit of the sine or the cosine
    groups = ((((0, -100, -8000), 1), ((0, -9000, 1), 2)),
              (((0, -157, 8173), 2), ((0, 28, -8894), 2)),
              (((0, 4986, 1), 2), ((900, 8000, 300), 1)))
    for job, group in zip(jobs[7:], groups):
        run.wait_beat(job[0], 400)
        for sample, repeat in group:
            for _ in range(repeat):
                run.imu(*sample)
                run.read(cgp.ROLL)
                run.read(cgp.SINCOS)
        run.guard(margin=300)

    # threshold writes while the detectors read the profile write the value that is already
    # there, so the points do not depend on the cycle in which they land. Uneven spacing moves
    # them across the detector's reads, which come every eighth cycle.
    def spread_writes(base, first, values):
        for k, value in enumerate(values):
            run.write(base + 4 * (first + k), value)
            run.wait_cycles(k % 5)

    run.step("table accesses during lines")
    run.wait_beat(jobs[10][0], 100)
    spread_writes(cgp.THR_BASE[1], 40, profile[40:88])
    run.guard()
    run.wait_beat(jobs[10][1], 2036)
    run.table_write(cgp.HIST_BASE[1] + 4 * 300, [0x5A5A0000 | k << 4 | k for k in range(12)])
    run.table_read(cgp.HIST_BASE[1] + 4 * 300, 12)
    run.wait_beat(jobs[12][0], 100)
    spread_writes(cgp.THR_BASE[0], 40, profile[40:88])
    run.guard()
    run.wait_beat(jobs[12][1], 2000)
    spread_writes(cgp.THR_BASE[1], 88, profile[88:120])
    run.table_write(cgp.HIST_BASE[1] + 4 * 320, [0xA5A50000 | k << 4 | k for k in range(12)])
    run.table_read(cgp.HIST_BASE[1] + 4 * 320, 12)
    run.finish()
    run.table_read(cgp.THR_BASE[0] + 4 * 40, 48)
    run.table_read(cgp.THR_BASE[1] + 4 * 40, 80)
    run.idle()
    for address in status + tracks:
        run.read(address)

    pointers = {}
    run.at(run.now, lambda m: pointers.update(h0=m.hist_pointer[0], h1=m.hist_pointer[1]))
    for camera in (0, 1):
        run.emit(Lazy(lambda camera=camera: history_reads(run, camera, pointers[f"h{camera}"])))

    run.step("history records against host accesses")
    history_races(run)
    run.finish()
    return run


# Empty lines give one-word records. The lines come every 2,500 cycles, so the pclk phase at
# a last beat takes four values 5 ns apart. Each write comes exactly 10,000 cycles after the
# read whose order it must keep, which is 4,167 pclk periods with the 8.334 ns that the
# simulator makes of 8.333 ns at 1 ps.
def history_races(run):
    flat = [100] * cgp.LINE_PIXELS
    jobs = [run.pair(flat, flat, gap=452)[1] for _ in range(16)]
    for block, delay in ((0, 0), (8, 1)):
        for k in range(8):
            job = jobs[block + k]
            run.wait_beat(job, 1000)
            run.race(job, delay, write=k >= 4, data=0x7E570000 | (block + k) << 8 | 0xE0,
                     previous=0x01D00000 | (block + k) << 8 | 0xE0)


def history_reads(run, camera, pointer):
    base = cgp.HIST_BASE[camera]
    words = run.model.history[camera][:pointer]
    return [OP_TABLE_READ << 24 | pointer, base, 0xFFFFFFFF] + words


RUNS = {
    "workload": workload,
    "latency": latency,
    "resets": resets,
    "pairing": pairing,
    "geometry": geometry,
    "sets": sets,
    "queue": queue,
    "registers": registers,
}


def generate(name):
    run = RUNS[name]()
    if name == "queue":
        run.build()
        run = queue(queue_drops(run))
    total = run.write_files()
    for check in getattr(run, "checks", []):
        check()
    print(f"{name}: {total} point words, {len(run.model.pairs)} line pairs, "
          f"{len(run.images)} lines, about {run.now} cycles")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases in tests/cases/.")
    parser.add_argument("runs", nargs="*", choices=sorted(RUNS) + [[]], help="runs to write (default all)")
    arguments = parser.parse_args(argv)
    CASES.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs or list(RUNS):
        generate(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
