#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / 'model'))
import eis_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
MASK64 = (1 << 64) - 1
FNV_START = 0xcbf29ce484222325
FNV_PRIME = 0x100000001b3

# The lane count of the correlator, the default of the LANES parameter.
LANES = 32
PASSES = -(-129 // LANES)


def release_cycles(width, height):
    """Cycles from pair_done to search_release of streams 0 and 1 when both are searched. A tuser accepted
    in the cycle of its stream's release is on time, one cycle before is early."""
    search = PASSES * (width // 2 + height // 2 + 4 * LANES)
    return search + 2, 2 * search + 2


def minimum_blanking(width, height):
    """Cycles from the later last tap beat of a pair with both streams searched to the earliest tuser of
    each stream that is not early (pair_done comes 4 cycles after that beat)."""
    return tuple(4 + release for release in release_cycles(width, height))

# REGISTERS
CTRL, GEOM, FILTER, ROLL_LIMIT, WARP_DELAY = 0x00, 0x04, 0x08, 0x0C, 0x10
BASE_Y_LO = (0x14, 0x28)
BASE_Y_HI = (0x18, 0x2C)
BASE_C_LO = (0x1C, 0x30)
BASE_C_HI = (0x20, 0x34)
STRIDE = (0x24, 0x38)
STATUS, IRQ_MASK, FRAMES, LATENCY = 0x40, 0x44, 0x48, 0x4C
CORR_X = (0x50, 0x5C)
CORR_Y = (0x54, 0x60)
CORR_ROLL = (0x58, 0x64)
ID = 0x7C
ID_VALUE = 0x4B450001
NODE_ID = 0x15
COMMIT = 0x100

EARLY = (1, 2)
LATE = (4, 8)
OVERRUN = 16
NOC_ERROR = 32

# CASE RECORDS
OP = dict(END=0, PRINT=1, SCENE=2, FRAME=3, WRITE=4, READ=5, POLL=6, RAW=7, EXPECT=8, TAP=9, WAIT_TAP=10,
          WAIT_TAP_BEATS=11, WAIT_OUT=12, WAIT_OUT_BEATS=13, WAIT_CORE=14, WAIT_RING=15, RESET=16,
          WAIT_RESET=17, ENC=18, NOC=19, IDLE=20, FIGURE_PPC=21, FIGURE_LATENCY=22, IRQ=23, LIMIT=24, FLUSH=25,
          WARP_TIME=26)
READ_EQUAL, READ_POSITIVE, READ_NEGATIVE, READ_PRINT, READ_AT_LEAST = 0, 1, 2, 3, 4
SHOW = 256


def fnv(value, start=FNV_START):
    return ((start ^ value) * FNV_PRIME) & MASK64


def fnv_bytes(data):
    value = FNV_START
    for byte in data.tobytes():
        value = ((value ^ byte) * FNV_PRIME) & MASK64
    return value


def signed32(value):
    return value & 0xFFFFFFFF


# SCENES
# Triangle waves over coordinates in 1/16 pixel, in integer arithmetic that the testbench repeats.
def make_waves(rng, count=8):
    waves = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi)
        period = rng.uniform(12, 60)
        kx = int(round(65536 / period * math.cos(angle)))
        ky = int(round(65536 / period * math.sin(angle)))
        waves.append((kx, ky, rng.randrange(1 << 20), rng.randrange(6, 15)))
    return waves


def scene_values(waves, sx, sy):
    acc = numpy.zeros(sx.shape, dtype=numpy.int64)
    for kx, ky, phase, amp in waves:
        position = (kx * sx + ky * sy + phase) & 0xFFFFF
        level = position >> 8
        acc += amp * (numpy.abs(level - 2048) - 1024)
    return numpy.clip(128 + (acc >> 10), 0, 255).astype(numpy.uint8)


def source_coordinates(x, y, width, height, dx, dy, cosine, sine):
    qx = (x - width // 2) * 16 - dx
    qy = (y - height // 2) * 16 - dy
    sx = ((cosine * qx + sine * qy) >> 16) + (width // 2) * 16
    sy = ((cosine * qy - sine * qx) >> 16) + (height // 2) * 16
    return sx, sy


def render(width, height, waves, dx, dy, cosine, sine):
    """Luma (height x width) and interleaved CbCr (height/2 x width) planes."""
    y, x = numpy.mgrid[0:height, 0:width].astype(numpy.int64)
    if waves[0] is None:
        luma = numpy.zeros((height, width), dtype=numpy.uint8)
    else:
        luma = scene_values(waves[0], *source_coordinates(x, y, width, height, dx, dy, cosine, sine))
    chroma = numpy.full((height // 2, width), 128, dtype=numpy.uint8)
    if waves[1] is not None:
        yc, xc = numpy.mgrid[0:height // 2, 0:width // 2].astype(numpy.int64)
        sx, sy = source_coordinates(2 * xc, 2 * yc, width, height, dx, dy, cosine, sine)
        chroma[:, 0::2] = scene_values(waves[1], sx, sy)
        chroma[:, 1::2] = scene_values(waves[2], sx, sy)
    return luma, chroma


# TIMING ESTIMATES
# These only space the stimulus. Each is generous, and every outcome that depends on one is
# either given a wide margin or read back from the design.
def search_cycles(width, height):
    per_stream = 0
    for entries in (width // 4, width // 4, height // 4, height // 4):
        per_stream += PASSES * (entries + 2 * LANES)
    return per_stream


def latency_estimate(width, height, streams=2):
    return streams * search_cycles(width, height) + 300


def warp_delay_for(width, height):
    return int(1.5 * latency_estimate(width, height)) + 2000


def warp_cycles(cfg, latency):
    """A pair's warp from its timed start. One stream alone cannot fill a strip while it reads the last."""
    tiles = (cfg.width // 256) * (cfg.height // 16)
    if len(cfg.streams()) == 2:
        return 2 * tiles * 4096 + latency + 1200
    return tiles * (4096 + latency + 800) + 400


def tap_cycles(width, height, streams):
    return streams * width * height // 4


class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.rng = random.Random(seed)
        self.records = []
        self.engine = model.Engine()
        self.scenes = {}
        self.frames = {}
        self.tag = 0
        self.next_address = 0x2A_0000_0000 + (seed << 28)
        self.noc_latency = 100
        self.working = self.register_defaults()
        self.pending = model.Config.reset()
        self.held = model.Config.reset()
        self.prev_warp = 0
        self.prev_wd = 0
        self.started = 0
        self.skipped = 0
        self.record('PRINT', text_words(summary), 'run summary')

    # RECORDS
    def record(self, op, args, comment=''):
        words = [int(arg) & MASK64 for arg in args]
        self.records.append(((OP[op] << 48) | (len(words) << 32) | len(self.records), words, comment))

    def say(self, text):
        self.record('PRINT', text_words(text), text[:60])

    def save(self):
        self.record('END', [], 'end of run')
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        lines = ['// Generated by tests/gen_cases.py from model/eis_model.py; do not edit.',
                 '// Case records for the testbench run +test=%s. Each record is a header word' % self.name,
                 '// (operation, argument count, record number) and its arguments, 64-bit hex.']
        for header, words, comment in self.records:
            text = ' '.join('%016x' % word for word in [header] + words)
            lines.append(text + ('  // ' + comment if comment else ''))
        (folder / 'case.hex').write_text('\n'.join(lines) + '\n')
        return len(lines)

    # BENCH CONTROL
    def limit(self, cycles):
        self.record('LIMIT', [cycles], 'watchdog')

    def noc(self, latency, ar_mode=0, ar_param=0, r_mode=0, r_param=0, error_after=None, error_count=0):
        self.noc_latency = latency
        self.record('NOC', [latency, ar_mode, ar_param, r_mode, r_param,
                            MASK64 if error_after is None else error_after, error_count],
                    'noc latency %d ar %d/%d r %d/%d' % (latency, ar_mode, ar_param, r_mode, r_param))

    def enc(self, mode, a=0, b=0, c=0):
        self.record('ENC', [mode, a, b, c], 'encoder mode %d %d %d %d' % (mode, a, b, c))

    def wait_core(self, cycles):
        self.record('WAIT_CORE', [cycles], 'wait %d core cycles' % cycles)

    def wait_ring(self, cycles):
        self.record('WAIT_RING', [cycles], 'wait %d ring cycles' % cycles)

    def wait_tap(self, timeout=400000):
        self.record('WAIT_TAP', [timeout], 'wait for the tap')

    def wait_tap_beats(self, tag, stream, beats, timeout=400000):
        self.record('WAIT_TAP_BEATS', [tag, stream, beats, timeout], 'wait for tap %d stream %d beat %d' % (tag, stream, beats))

    def wait_out(self, timeout=300000):
        self.record('WAIT_OUT', [timeout], 'wait for every expected pair')

    def wait_out_beats(self, tag, beats, timeout=300000):
        self.record('WAIT_OUT_BEATS', [tag, beats, timeout], 'wait for pair %d beat %d' % (tag, beats))

    def idle(self, cycles):
        self.record('IDLE', [cycles], 'no output for %d cycles' % cycles)

    def flush(self):
        self.record('FLUSH', [], 'drop the expected pairs')

    def warp_time(self, tag, delay, check, timeout=300000):
        """Waits for the output of pair tag and takes the minimum frame period from its warp time, one
        cycle more, or checks it."""
        self.record('WARP_TIME', [tag, delay, int(check), timeout],
                    '%s the minimum frame period on pair %d' % ('check' if check else 'measure', tag))

    def reset(self, which, core_len=16, ring_len=4, trigger=0, delay=0, clock=0):
        self.record('RESET', [which, core_len, ring_len, trigger, delay, clock],
                    'reset %s core %d ring %d trigger %d delay %d on %s' % (
                        {1: 'core', 2: 'ring', 3: 'both'}[which], core_len, ring_len, trigger, delay,
                        'core' if clock == 0 else 'ring'))

    def wait_reset(self):
        self.record('WAIT_RESET', [], 'wait for the reset')

    def figure_ppc(self):
        self.record('FIGURE_PPC', [], 'pixels_per_clock')

    def figure_latency(self, which, entries):
        self.record('FIGURE_LATENCY', [which, entries], 'latency figure')

    def irq(self, level):
        self.record('IRQ', [level], 'irq level %d' % level)

    # RING
    def write(self, address, value, track=True):
        self.record('WRITE', [address, value], 'write 0x%02x = 0x%08x' % (address, value & 0xFFFFFFFF))
        if track:
            self.working_write(address, value)

    def read(self, address, expect=0, mask=0xFFFFFFFF, mode=READ_EQUAL, label=None):
        label = label or register_name(address)
        self.record('READ', [address, mode, expect & 0xFFFFFFFF, mask] + text_words(label),
                    'read %s expect 0x%08x mask 0x%08x mode %d' % (label, expect & 0xFFFFFFFF, mask, mode))

    def poll(self, address, mask, value, timeout=20000):
        self.record('POLL', [address, mask, value, timeout], 'poll 0x%02x & 0x%x == 0x%x' % (address, mask, value))

    def raw(self, beats, at=-1, comment='raw ring beats'):
        words = [len(beats), at & MASK64]
        for valid, data, check, expect in beats:
            words += [valid | (check << 1), data & 0xFFFFFFFF, expect & 0xFFFFFFFF]
        self.record('RAW', words, comment)

    @staticmethod
    def register_defaults():
        defaults = {CTRL: 0, GEOM: (2160 << 16) | 3840, FILTER: 26, ROLL_LIMIT: 27451, WARP_DELAY: 40000,
                    STATUS: 0, IRQ_MASK: 0, ID: ID_VALUE}
        for s in (0, 1):
            defaults.update({BASE_Y_LO[s]: 0, BASE_Y_HI[s]: 0, BASE_C_LO[s]: 0, BASE_C_HI[s]: 0, STRIDE[s]: 3840})
        return defaults

    def working_write(self, address, value):
        value &= 0xFFFFFFFF
        if address == CTRL:
            self.working[CTRL] = value & 3
        elif address == GEOM:
            width = model.clamp(value & 0xF00, 256, 3840)
            height = model.clamp((value >> 16) & 0xFF0, 16, 2160)
            self.working[GEOM] = (height << 16) | width
        elif address == FILTER:
            self.working[FILTER] = value & 0xFF
        elif address == ROLL_LIMIT:
            self.working[ROLL_LIMIT] = min(value & 0xFFFF, model.ROLL_LIMIT_MAX)
        elif address == WARP_DELAY:
            self.working[WARP_DELAY] = value & 0x1FFFFFF
        elif address in BASE_Y_LO + BASE_C_LO:
            self.working[address] = value & 0xFFFFFFF0
        elif address in BASE_Y_HI + BASE_C_HI:
            self.working[address] = value & 0xFF
        elif address in STRIDE:
            self.working[address] = value & 0xFFF0
        elif address == IRQ_MASK:
            self.working[IRQ_MASK] = value & 0x3F
        elif address == STATUS:
            self.working[STATUS] = 0

    @staticmethod
    def register_image(cfg):
        image = {GEOM: (cfg.height << 16) | cfg.width, FILTER: cfg.k, ROLL_LIMIT: cfg.roll_limit,
                 WARP_DELAY: cfg.warp_delay}
        for s in (0, 1):
            image[BASE_Y_LO[s]] = cfg.base_y[s] & 0xFFFFFFF0
            image[BASE_Y_HI[s]] = cfg.base_y[s] >> 32
            image[BASE_C_LO[s]] = cfg.base_c[s] & 0xFFFFFFF0
            image[BASE_C_HI[s]] = cfg.base_c[s] >> 32
            image[STRIDE[s]] = cfg.stride[s]
        return image

    def program(self, cfg, everything=False):
        for address, value in self.register_image(cfg).items():
            if everything or self.working.get(address) != value:
                self.write(address, value)

    def commit(self, cfg, everything=False, wait=True):
        """Writes the registers that differ and commits them; the core's pending copy becomes cfg."""
        cfg = cfg.legalized()
        self.program(cfg, everything)
        self.write(CTRL, cfg.en | COMMIT)
        if wait:
            self.poll(CTRL, COMMIT, 0)
        self.pending = cfg.copy()
        self.held = cfg.copy()
        return cfg

    def ring_reset_state(self):
        self.working = self.register_defaults()

    # SCENES AND FRAMES
    def scene(self, seed):
        if seed in self.scenes:
            return self.scenes[seed][0]
        number = len(self.scenes)
        waves = make_waves(random.Random(seed))
        self.scenes[seed] = (number, waves)
        words = [number]
        for kx, ky, phase, amp in waves:
            words.append(((kx & 0xFFFF) << 48) | ((ky & 0xFFFF) << 32) | (phase << 12) | amp)
        self.record('SCENE', words, 'scene %d from seed %d' % (number, seed))
        return number

    def allocate(self, size, align=4096, offset=0):
        address = (self.next_address + align - 1) // align * align + offset
        self.next_address = address + size + 4096
        return address

    def frame(self, width, height, seed, dx=0.0, dy=0.0, roll=0.0, black=False, stride=None, base_y=None,
              base_c=None):
        """A frame in DRAM whose content is scene seed moved by (dx, dy) pixels and rolled by roll radians."""
        stride = stride or width + 16 * self.rng.randrange(0, 9)
        base_y = base_y if base_y is not None else self.allocate(stride * height)
        base_c = base_c if base_c is not None else self.allocate(stride * height // 2)
        ids = [self.scene(seed), self.scene(seed + 1000), self.scene(seed + 2000)]
        waves = [self.scenes[seed][1], self.scenes[seed + 1000][1], self.scenes[seed + 2000][1]]
        if black:
            ids[0] = -1
            waves[0] = None
        dx16 = int(round(dx * 16))
        dy16 = int(round(dy * 16))
        cosine = int(round(math.cos(roll) * 65536))
        sine = int(round(math.sin(roll) * 65536))
        luma, chroma = render(width, height, waves, dx16, dy16, cosine, sine)
        number = len(self.frames)
        self.frames[number] = dict(width=width, height=height, base_y=base_y, base_c=base_c, stride=stride,
                                   luma=luma, chroma=chroma)
        self.record('FRAME', [number, width, height, base_y, base_c, stride, ids[0], ids[1], ids[2], dx16, dy16,
                              cosine, sine, fnv_bytes(luma), fnv_bytes(chroma)],
                    'frame %d %dx%d scene %d dx %.2f dy %.2f roll %.4f%s' % (number, width, height, seed, dx, dy,
                                                                             roll, ' black' if black else ''))
        return number

    def with_frames(self, cfg, frame_ids):
        """cfg with the bases and strides of the frames of its enabled streams."""
        cfg = cfg.copy()
        for s in (0, 1):
            if frame_ids[s] is not None:
                frame = self.frames[frame_ids[s]]
                cfg.base_y[s] = frame['base_y']
                cfg.base_c[s] = frame['base_c']
                cfg.stride[s] = frame['stride']
        return cfg

    # FRAME PAIRS
    def new_tag(self):
        self.tag += 1
        return self.tag

    def tap(self, frame_ids, vblank, start=(0, 0), hblank=(0, 0), lines=None, mode=0, idle=0, after_reset=False,
            tag=None, from_minimum=False, beats=(0, 0)):
        """With from_minimum the tap ends vblank cycles after the minimum frame period measured by
        warp_time, counted from the last beat of the tap before it. A stream with nonzero beats stops
        after that many beats, the tuser beat included."""
        tag = tag or self.new_tag()
        heights = [self.frames[f]['height'] if f is not None else 0 for f in frame_ids]
        lines = lines or heights
        if from_minimum:
            assert start == (0, 0) and hblank == (0, 0) and mode == 0 and idle == 0 and not any(beats)
        words = [tag, -1 if frame_ids[0] is None else frame_ids[0], -1 if frame_ids[1] is None else frame_ids[1],
                 vblank, start[0], start[1], hblank[0], hblank[1], lines[0], lines[1], mode, idle,
                 int(after_reset) | (int(from_minimum) << 1)]
        text = 'tap %d frames %s %s %d start %s' % (tag, frame_ids, 'period minimum +' if from_minimum else 'vblank',
                                                    vblank, start)
        # The beat limits go last and only when set, so that older case files read the same.
        if any(beats):
            words += list(beats)
            text += ' stops after %s beats' % (beats,)
        self.record('TAP', words, text)
        return tag

    def expect(self, tag, cfg, result, measure=False):
        terms = {}
        for s in cfg.streams():
            terms[s] = result['current'][s][1]
        words = [tag, cfg.width, cfg.height, cfg.en, int(measure)]
        for s in (0, 1):
            t = terms.get(s, dict(ox=0, oy=0, a=0, b=0))
            words += [cfg.base_y[s], cfg.base_c[s], cfg.stride[s], t['ox'], t['oy'], t['a'], t['b']]
        burst_hash = FNV_START
        for stream, tx, ty in model.tiles(cfg):
            strip = model.strip_bounds(terms[stream], tx, ty, cfg)
            for address, beats in model.strip_bursts(stream, strip, cfg):
                burst_hash = fnv(address | ((beats - 1) << 40), burst_hash)
        beats = result['beats']
        tile_hashes = []
        for start in range(0, len(beats), 4096):
            value = FNV_START
            for tdata, tdest, tuser, tlast in beats[start:start + 4096]:
                value = fnv(tdata | (tdest << 48) | (tuser << 49) | (tlast << 50), value)
            tile_hashes.append(value)
        words += [burst_hash, len(tile_hashes)] + tile_hashes
        self.record('EXPECT', words, 'pair %d %dx%d en %d' % (tag, cfg.width, cfg.height, cfg.en))

    def run_model(self, cfg, frame_ids, **options):
        frames = {s: (self.frames[frame_ids[s]]['luma'], self.frames[frame_ids[s]]['chroma'])
                  for s in cfg.streams()}
        return self.engine.run_pair(cfg, frames, **options)

    def pair(self, cfg, frame_ids, vblank=None, expect=True, measure=False, stall=0, options=None, **tap):
        """One frame pair: the model's outcome, the expectation and the tap. Returns (tag, result)."""
        options = options or {}
        streams = len(cfg.streams())
        tap_frames = tap.pop('send', frame_ids)
        taps = tap_cycles(cfg.width, cfg.height, sum(1 for f in tap_frames if f is not None))
        if vblank is None:
            vblank = self.vblank(cfg, taps)
        tag = self.new_tag()
        result = self.run_model(cfg, frame_ids, **options)
        warped = not options.get('skipped', False)
        if expect and warped:
            self.expect(tag, cfg, result, measure=measure)
        self.tap(tap_frames, vblank, tag=tag, **tap)
        if warped:
            self.started += 1
            self.prev_warp = warp_cycles(cfg, self.noc_latency) + stall
        else:
            self.skipped += 1
        self.prev_wd = cfg.warp_delay
        return tag, result

    def vblank(self, cfg, taps):
        """Blanking before the next tap: past the release of the search before it, with its timed start
        clear of the warp before it and its pair_done after the timed start before it."""
        release = latency_estimate(cfg.width, cfg.height) + 1000
        clear = self.prev_warp + 1500 - taps - (cfg.warp_delay - self.prev_wd)
        pending = self.prev_wd + 1500 - taps
        return max(release, clear, pending, 64)

    def corrections(self, streams=(0, 1), mode=READ_EQUAL):
        for s in streams:
            state = self.engine.current_state[s]
            for address, value, name in ((CORR_X[s], state.cx, 'CORR%d_X' % s), (CORR_Y[s], state.cy, 'CORR%d_Y' % s),
                                         (CORR_ROLL[s], state.roll, 'CORR%d_ROLL' % s)):
                self.read(address, signed32(value), mode=mode | SHOW, label=name)

    def frames_register(self):
        value = (self.started & 0xFFFF) | ((self.skipped & 0xFFFF) << 16)
        self.read(FRAMES, value, mode=READ_EQUAL | SHOW)

    def core_reset_model(self):
        self.engine.reset()
        self.pending = self.held.copy()
        self.prev_warp = 0
        self.started = 0
        self.skipped = 0


def text_words(text):
    data = text.encode('ascii')
    data += b'\0' * (-len(data) % 8)
    return [int.from_bytes(data[i:i + 8], 'big') for i in range(0, len(data), 8)]


def register_name(address):
    names = {CTRL: 'CTRL', GEOM: 'GEOM', FILTER: 'FILTER', ROLL_LIMIT: 'ROLL_LIMIT', WARP_DELAY: 'WARP_DELAY',
             STATUS: 'STATUS', IRQ_MASK: 'IRQ_MASK', FRAMES: 'FRAMES', LATENCY: 'LATENCY', ID: 'ID'}
    for s in (0, 1):
        names.update({BASE_Y_LO[s]: 'BASE_Y%d_LO' % s, BASE_Y_HI[s]: 'BASE_Y%d_HI' % s,
                      BASE_C_LO[s]: 'BASE_C%d_LO' % s, BASE_C_HI[s]: 'BASE_C%d_HI' % s, STRIDE[s]: 'STRIDE%d' % s,
                      CORR_X[s]: 'CORR%d_X' % s, CORR_Y[s]: 'CORR%d_Y' % s, CORR_ROLL[s]: 'CORR%d_ROLL' % s})
    return names.get(address, 'register 0x%02x' % address)


def config(width, height, en=3, **fields):
    cfg = model.Config.reset()
    cfg.en = en
    cfg.width = width
    cfg.height = height
    cfg.warp_delay = warp_delay_for(width, height)
    for key, value in fields.items():
        setattr(cfg, key, value)
    return cfg


# RUNS
def run_workload():
    case = Case('workload', 1, 'workload: both streams at 512x64, NoC read latency 2000 cycles, encoder always '
                'ready; every beat and burst against the model, pixels per clock, and one pair whose strip lines '
                'all cross a 4 KB boundary (72 bursts a strip)')
    case.limit(900000)
    case.noc(2000)
    width, height = 512, 64
    base = config(width, height)
    shake = [(0.0, 0.0, 0.0), (2.5, -1.0, 0.004), (-1.75, 0.75, -0.003)]
    pairs = []
    for n, (dx, dy, roll) in enumerate(shake):
        ids = []
        for s in (0, 1):
            if n == 1:
                # Stride 4096 and bases 0xF00 into a page put every strip line across a 4 KB boundary.
                stride = 4096
                ids.append(case.frame(width, height, 10 + s, dx, dy * (1 - 2 * s), roll, stride=stride,
                                      base_y=case.allocate(stride * height, offset=0xF00),
                                      base_c=case.allocate(stride * height // 2, offset=0xF00)))
            else:
                ids.append(case.frame(width, height, 10 + s, dx, dy * (1 - 2 * s), roll))
        pairs.append(ids)

    cfg = case.with_frames(base, pairs[1])
    lines = model.strip_size(cfg)
    for stream, tx, ty in model.tiles(cfg):
        strip = model.strip_bounds(model.zero_terms(cfg), tx, ty, cfg)
        assert len(model.strip_bursts(stream, strip, cfg)) == 2 * (lines[0] + lines[1])

    tag = None
    for n, ids in enumerate(pairs):
        if tag is not None:
            case.wait_tap_beats(tag, 0, 1)
        cfg = case.commit(case.with_frames(base, ids), everything=tag is None)
        tag, result = case.pair(cfg, ids, measure=True)
        if n == 1:
            case.say('pair %d: every strip line crosses a 4 KB boundary, 72 bursts a strip' % tag)
    case.wait_out(timeout=600000)
    case.figure_ppc()
    case.corrections()
    case.frames_register()
    case.read(STATUS, 0)
    return case


def run_latency():
    case = Case('latency', 2, 'latency: LATENCY register at 256x16 and at 1024x64, both streams, as the figures '
                'latency_short and latency_long with (W+H)/2 profile entries')
    case.limit(600000)
    case.noc(100)
    for which, (width, height) in enumerate(((256, 16), (1024, 64))):
        base = config(width, height)
        first = [case.frame(width, height, 20 + s) for s in (0, 1)]
        second = [case.frame(width, height, 20 + s, dx=1.5 - 3 * s, dy=0.5) for s in (0, 1)]
        if which == 0:
            cfg = case.commit(case.with_frames(base, first), everything=True)
        else:
            case.wait_tap_beats(tag, 0, 1)
            cfg = case.commit(case.with_frames(base, first))
        tag, _ = case.pair(cfg, first)
        case.wait_tap_beats(tag, 0, 1)
        cfg = case.commit(case.with_frames(base, second))
        if which == 0:
            tag, _ = case.pair(cfg, second)
            case.wait_out_beats(tag, 1)
        else:
            # The first long pair's warp is still running at the second's timed start, which is skipped.
            case.prev_warp = 0
            tag, _ = case.pair(cfg, second, vblank=latency_estimate(width, height) + 4000,
                               options=dict(skipped=True))
            case.wait_tap()
            case.wait_core(2 * latency_estimate(width, height))
        case.wait_ring(30)
        case.figure_latency(which, (width + height) // 2)
    case.flush()
    return case


def run_stalls():
    case = Case('stalls', 3, 'stalls: encoder stalls of every length 1..48 and random, NoC address and data gaps of '
                'every length 0..24 and random; every beat against the model')
    case.limit(900000)
    width, height = 256, 16
    base = config(width, height)
    motion = [(0, 0), (2, 1), (-3, 0.5), (1, -1), (4, 0)]
    frames = [[case.frame(width, height, 30 + s, dx * (1 - 2 * s), dy) for s in (0, 1)] for dx, dy in motion]
    plans = [
        ('encoder stalls of 1..48 cycles, one every 67 beats', dict(enc=(2, 1, 48, 67), noc=(150, 0, 0, 0, 0)), 1300),
        ('encoder ready 70%, NoC address gaps 0..24 and data gaps 0..24 in turn',
         dict(enc=(1, 30, 0, 0), noc=(200, 2, 24, 2, 24)), 16000),
        ('encoder ready, NoC address ready 50% and data valid 60%', dict(enc=(0, 0, 0, 0), noc=(300, 1, 50, 1, 40)),
         4000),
        ('encoder stalls of 1..48 cycles, one every 23 beats, with NoC data gaps 0..24',
         dict(enc=(2, 1, 48, 23), noc=(100, 0, 0, 2, 24)), 16000),
        ('encoder ready 50%, NoC latency 4000 cycles (past the design point), tap streams interleaved at random '
         'with 20% idle cycles', dict(enc=(1, 50, 0, 0), noc=(4000, 0, 0, 0, 0)), 16000),
    ]
    tags = []
    for n, ids in enumerate(frames):
        text, plan, stall = plans[n]
        if n == 0:
            cfg = case.commit(case.with_frames(base, ids), everything=True)
            case.enc(*plan['enc'])
            case.noc(*plan['noc'])
        else:
            case.wait_tap_beats(tags[-1], 0, 1)
            cfg = case.commit(case.with_frames(base, ids))
        case.say('pair %d: %s' % (case.tag + 1, text))
        tap = dict(mode=1, idle=20) if n == len(frames) - 1 else {}
        tag, _ = case.pair(cfg, ids, stall=stall, **tap)
        tags.append(tag)
        if n > 0:
            # The next plan starts once the pair before this one is out, ahead of this one's timed start.
            case.wait_out_beats(tags[-2], 2 * width * height)
            case.enc(*plan['enc'])
            case.noc(*plan['noc'])
    case.wait_out()
    case.corrections()
    case.read(STATUS, 0)
    return case


def reset_followup(case, cfg, ids, text):
    """After a core reset: a tap in the first cycle (ignored, the configuration is still being resent),
    then the first pair, warped with zero correction in the committed configuration."""
    case.core_reset_model()
    case.wait_ring(20)
    case.corrections()
    case.frames_register()
    case.say('%s: first pair after the reset has zero correction and the committed configuration' % text)
    tag, result = case.pair(cfg, ids)
    for s in cfg.streams():
        assert result['shifts'][s] is None
    return tag


def run_reset_core():
    case = Case('reset_core', 4, 'core reset alone, 16 cycles, in mid-traffic at random points (tap, search, fetch '
                'with reads outstanding, warp); tap beat in the first cycle after each reset; the next pair is the '
                'first (zero correction) and uses the committed configuration (DR-5); STATUS.late stays clear (DR-17)')
    case.limit(1500000)
    case.noc(300)
    width, height = 256, 16
    base = config(width, height)
    frames = [[case.frame(width, height, 40 + s, dx=2.0 * n * (1 - 2 * s), dy=0.25 * n) for s in (0, 1)]
              for n in range(4)]
    ignored = [case.frame(width, height, 48 + s, dx=5.0) for s in (0, 1)]
    cfg = case.commit(case.with_frames(base, frames[0]), everything=True)
    tag, _ = case.pair(cfg, frames[0])
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(base, frames[1]))
    tag, _ = case.pair(cfg, frames[1])
    case.wait_out()
    case.corrections()

    points = [('during the tap', 'tap'), ('during the search', 'search'), ('with reads outstanding', 'fetch'),
              ('during the warp output', 'warp')]
    for n, (text, where) in enumerate(points):
        ids = frames[2 + n % 2]
        # Traffic to reset in the middle of
        cfg = case.commit(case.with_frames(base, ids))
        tag, _ = case.pair(cfg, ids)
        if where == 'tap':
            case.wait_tap_beats(tag, 0, case.rng.randrange(50, 500))
        elif where == 'search':
            case.wait_tap()
            case.wait_core(case.rng.randrange(20, 1000))
        elif where == 'fetch':
            case.wait_tap()
            case.wait_core(cfg.warp_delay + case.rng.randrange(20, 200))
        else:
            case.wait_out_beats(tag, case.rng.randrange(100, 6000))
        case.say('core reset %s' % text)
        case.tap(ignored, 0, after_reset=True)
        case.reset(1, core_len=16)
        case.held = cfg.copy()
        reset_followup(case, cfg, ids, 'core reset %s' % text)
        case.wait_out()
        case.read(STATUS, 0)

    # A searched pair after the last reset
    ids = frames[0]
    cfg = case.commit(case.with_frames(base, ids))
    tag, _ = case.pair(cfg, ids)
    case.wait_out()
    case.corrections()
    case.frames_register()
    case.read(STATUS, 0)
    return case


def run_reset_commit():
    case = Case('reset_commit', 5, 'core reset of 16 cycles asserted in each core cycle 0..71 after the commit write, '
                'sweeping the commit transfer between clocks; each time the commit completes and the next frame '
                'uses the committed stream enable')
    case.limit(1500000)
    case.noc(20)
    width, height = 256, 16
    # A restarted stream's zero correction is on time at any WARP_DELAY; the errors run tests that at 1 cycle,
    # and the sweep, which is about the commit transfer, keeps clear of it.
    base = config(width, height, warp_delay=1500)
    ids = [case.frame(width, height, 50 + s) for s in (0, 1)]
    cfg = case.commit(case.with_frames(base, ids), everything=True)
    for delay in range(72):
        en = 1 + delay % 2
        stream = en - 1
        cfg = case.with_frames(base, ids)
        cfg.en = en
        cfg = cfg.legalized()
        case.reset(1, core_len=16, trigger=1, delay=delay, clock=0)
        case.write(CTRL, en | COMMIT)
        case.wait_reset()
        case.poll(CTRL, COMMIT, 0)
        case.held = cfg.copy()
        case.core_reset_model()
        case.wait_core(300)
        send = [None, None]
        send[stream] = ids[stream]
        tag, _ = case.pair(cfg, ids, vblank=0, send=send)
        case.wait_out_beats(tag, 256)
    case.wait_out()
    return case


def run_reset_ring():
    case = Case('reset_ring', 6, 'ring reset alone, 4 cycles: in mid-traffic the core keeps running with its '
                'configuration and output; registers read their defaults; packets in the 4-cycle quiet time are '
                'dropped and one in the next cycle is served (DR-15); asserted in each ring cycle of a commit '
                'transfer, which is neither lost nor spurious')
    case.limit(1500000)
    case.noc(100)
    width, height = 256, 16
    base = config(width, height)
    ids = [case.frame(width, height, 60 + s) for s in (0, 1)]
    moved = [case.frame(width, height, 60 + s, dx=2.0 - 4 * s) for s in (0, 1)]
    cfg = case.commit(case.with_frames(base, ids), everything=True)
    tag, _ = case.pair(cfg, ids)
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(base, moved))
    tag, _ = case.pair(cfg, moved)
    case.wait_out_beats(tag, 2000)

    case.say('ring reset during the warp output; output goes on unchanged')
    case.reset(2, ring_len=4)
    case.ring_reset_state()
    case.held = model.Config.reset()
    beats = [(1, (0 << 31) | (NODE_ID << 24) | FILTER, 0, 0), (1, 0x5A, 0, 0),
             (1, (1 << 31) | (NODE_ID << 24) | ID, 0, 0), (1, 0, 1, ID_VALUE)]
    case.raw(beats, at=2, comment='write FILTER in quiet cycles 3 and 4, read ID from cycle 5')
    for address, value in sorted(case.register_defaults().items()):
        case.read(address, value)
    case.frames_register()
    case.corrections()
    case.wait_out()
    case.say('the core keeps its committed configuration after the ring reset')
    case.prev_warp = 0
    tag, _ = case.pair(cfg, moved, vblank=0)
    case.wait_out()
    case.corrections()

    case.say('ring reset in each ring cycle 0..10 after the commit write: the transfer completes')
    case.noc(20)
    # Stream 1 alone first, so that every pair of the sweep restarts the stream it enables.
    settle = case.with_frames(base, ids)
    settle.en = 2
    settle = case.commit(settle)
    case.pair(settle, ids)
    case.wait_out()
    for delay in range(11):
        new = case.with_frames(base, ids)
        new.en = 1 + delay % 2
        new.warp_delay = 1500
        new = new.legalized()
        case.program(new, everything=True)
        case.reset(2, ring_len=4, trigger=1, delay=delay, clock=1)
        case.write(CTRL, new.en | COMMIT)
        case.wait_reset()
        case.ring_reset_state()
        case.wait_ring(5)
        case.poll(CTRL, COMMIT, 0)
        case.read(CTRL, 0)
        case.read(GEOM, case.register_defaults()[GEOM])
        case.prev_warp = 0
        tag, _ = case.pair(new, ids, vblank=0)
        case.wait_out()
    return case


def run_reset_both():
    case = Case('reset_both', 7, 'both resets together at their minimum lengths (16 core, 4 ring cycles) from random '
                'points of the traffic and in each ring cycle of a commit transfer; afterwards the design is idle '
                'with default registers until configured, then runs from a first frame')
    case.limit(1500000)
    case.noc(100)
    width, height = 256, 16
    base = config(width, height)
    ids = [case.frame(width, height, 70 + s) for s in (0, 1)]
    moved = [case.frame(width, height, 70 + s, dx=-1.5, dy=0.5) for s in (0, 1)]

    for attempt in range(3):
        cfg = case.commit(case.with_frames(base, ids), everything=True)
        tag, _ = case.pair(cfg, ids)
        case.wait_tap_beats(tag, 0, 1)
        cfg = case.commit(case.with_frames(base, moved))
        tag, _ = case.pair(cfg, moved)
        point = case.rng.randrange(3)
        if point == 0:
            case.wait_tap_beats(tag, 1, case.rng.randrange(1, 1000))
        elif point == 1:
            case.wait_tap()
            case.wait_core(case.rng.randrange(1, cfg.warp_delay + 800))
        else:
            case.wait_out_beats(tag, case.rng.randrange(1, 8000))
        case.say('both resets at %s; a tap beat in the first core cycle after, ignored while the streams are '
                 'disabled, and a ring read in the first cycle after the quiet time' % ('the tap', 'the search or fetch',
                                                                                       'the warp')[point])
        case.tap(ids, 0, after_reset=True)
        case.reset(3, core_len=16, ring_len=4)
        case.ring_reset_state()
        case.held = model.Config.reset()
        case.core_reset_model()
        case.raw([(1, ring_header(1, NODE_ID, ID), 0, 0), (1, 0, 1, ID_VALUE)], at=4,
                 comment='read ID in the first cycle after the quiet time')
        case.idle(2 * tap_cycles(width, height, 2))
        case.read(CTRL, 0)
        for address in (GEOM, FILTER, WARP_DELAY, BASE_Y_LO[0], STRIDE[1], STATUS, IRQ_MASK):
            case.read(address, case.register_defaults()[address])
        case.wait_ring(20)
        case.frames_register()
        case.corrections()

    case.say('both resets in each ring cycle 0..8 after a commit write: the held registers return to their '
             'defaults, so the core stays disabled until the next commit, which works')
    case.noc(20)
    for delay in range(9):
        trial = case.with_frames(base, ids)
        trial.en = 1 + delay % 2
        trial.warp_delay = 1500
        trial = trial.legalized()
        case.program(trial, everything=True)
        case.reset(3, core_len=16, ring_len=4, trigger=1, delay=delay, clock=1)
        case.write(CTRL, trial.en | COMMIT)
        case.wait_reset()
        case.ring_reset_state()
        case.core_reset_model()
        case.wait_ring(5)
        case.poll(CTRL, COMMIT, 0)
        case.wait_core(400)
        case.tap(ids, 0)
        case.idle(2 * tap_cycles(width, height, 2) + 1500)
        fresh = case.with_frames(base, ids)
        fresh.en = 2 - delay % 2
        fresh.warp_delay = 1500
        fresh = case.commit(fresh, everything=True)
        case.engine = model.Engine()
        send = [ids[0] if fresh.en & 1 else None, ids[1] if fresh.en & 2 else None]
        case.prev_warp = 0
        tag, _ = case.pair(fresh, ids, vblank=0, send=send)
        case.wait_out()
    return case


def ring_header(read, node, address, done=0):
    return (read << 31) | (done << 30) | (node << 24) | address


def run_ring():
    case = Case('ring', 8, 'register ring: reset values, write legalization, pass-through of other nodes and of done '
                'packets, lone headers, back-to-back packets; commits in mid-frame take effect at the next frame '
                'pair (DR-2), a commit between the two streams\' frame starts (review case 3), a geometry change '
                'restarts both streams (review case 4), and a pair that waits one deep behind the search of the '
                'pair before after stream 1 is disabled at 256x16 (SP-4)')
    case.limit(900000)
    case.noc(100)
    defaults = case.register_defaults()
    case.say('reset values and unmapped addresses')
    for address, value in sorted(defaults.items()):
        case.read(address, value)
    for address in (FRAMES, LATENCY) + CORR_X + CORR_Y + CORR_ROLL:
        case.read(address, 0)
    for address in (0x3C, 0x68, 0x6C, 0x70, 0x74, 0x78, 0x80, 0xC4, 0xFC):
        case.read(address, 0)

    case.say('writes are legalized as the register map says')
    trials = [(GEOM, 0x0FFF_0FFF), (GEOM, 0x0000_0000), (GEOM, 0x0123_01FF), (GEOM, 0x0870_0F00),
              (FILTER, 0x1FF), (ROLL_LIMIT, 40000), (ROLL_LIMIT, 100), (WARP_DELAY, 0xFFFFFFFF),
              (BASE_Y_LO[0], 0xFFFFFFFF), (BASE_Y_HI[0], 0xFFFF), (BASE_C_LO[1], 0x1234567F), (BASE_C_HI[1], 0x1FF),
              (STRIDE[0], 0xFFFFFFFF), (STRIDE[1], 0x12345), (IRQ_MASK, 0xFF), (CTRL, 0x3), (STATUS, 0x3F)]
    for address, value in trials:
        case.write(address, value)
        case.read(address, case.working[address])
    for address in (0x3C, 0x68, 0x80, ID, FRAMES, LATENCY, CORR_X[0]):
        case.write(address, 0x5A5A5A5A, track=False)
        case.read(address, defaults.get(address, 0))
    case.write(IRQ_MASK, 0)
    case.write(CTRL, 0)
    case.irq(0)

    case.say('pass-through of other nodes, done packets, lone headers, back-to-back packets')
    case.write(FILTER, 0x44)
    beats = []
    for node in (0x00, 0x14, 0x16, 0x3F):
        beats += [(1, ring_header(0, node, FILTER), 0, 0), (1, 0x11, 0, 0)]
        beats += [(1, ring_header(1, node, ID), 0, 0), (1, 0x12345678, 0, 0)]
    beats += [(1, ring_header(0, NODE_ID, FILTER, done=1), 0, 0), (1, 0x22, 0, 0)]
    beats += [(1, ring_header(1, NODE_ID, ID, done=1), 0, 0), (1, 0x9ABCDEF0, 0, 0)]
    case.raw(beats, comment='other nodes and done packets, forwarded unchanged')
    case.read(FILTER, 0x44)
    beats = [(1, ring_header(1, NODE_ID, ID), 0, 0), (1, 0, 1, ID_VALUE),
             (1, ring_header(0, NODE_ID, FILTER), 0, 0), (1, 0x33, 0, 0),
             (1, ring_header(1, NODE_ID, FILTER), 0, 0), (1, 0, 1, 0x33),
             (1, ring_header(0, 0x01, FILTER), 0, 0), (1, 0x77, 0, 0)]
    case.raw(beats, comment='four packets back to back; a write takes effect before the read that follows it')
    case.working[FILTER] = 0x33
    case.raw([(1, ring_header(0, NODE_ID, FILTER), 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)], comment='lone header')
    case.read(FILTER, 0x33)
    case.raw([(1, ring_header(1, NODE_ID, 0x40), 0, 0), (1, 0, 1, 0), (1, ring_header(0, NODE_ID, FILTER), 0, 0),
              (0, 0, 0, 0), (1, ring_header(1, NODE_ID, FILTER), 0, 0), (1, 0, 1, 0x33)],
             comment='a lone header between two packets')
    case.read(FILTER, 0x33)

    # FRAME PAIRS AND COMMITS
    width, height = 256, 16
    base = config(width, height)
    small = [[case.frame(width, height, 80 + s, dx=1.0 * n, dy=-0.5 * n) for s in (0, 1)] for n in range(4)]
    tall = [[case.frame(width, 32, 80 + s, dx=1.0 * n, dy=0.5 * n) for s in (0, 1)] for n in range(5)]
    cfg = case.commit(case.with_frames(base, small[0]), everything=True)
    tag, _ = case.pair(cfg, small[0])
    case.wait_tap_beats(tag, 0, 300)
    case.say('pair %d: bases committed in the middle of pair %d take effect at pair %d' % (tag + 1, tag, tag + 1))
    cfg = case.commit(case.with_frames(base, small[1]))
    tag, _ = case.pair(cfg, small[1])

    # Stream 1 is disabled after a searched pair, and stream 0's next frame comes at its minimum blanking, so
    # that pair is done while stream 1 of the pair before is still searched and waits for it (SP-4). Stream 0
    # of the pair before is fitted before its timed start and stream 1 after it, so only stream 1 is late.
    # The waiting pair has its own gain, roll limit and bases, which must not reach the pair before.
    minimum = minimum_blanking(width, height)
    case.wait_tap_beats(tag, 0, 1)
    both = base.copy()
    both.warp_delay = 1900
    cfg = case.commit(case.with_frames(both, small[2]))
    case.say('pair %d: both streams searched, with a timed start %d cycles after pair_done'
             % (tag + 1, both.warp_delay))
    tag, _ = case.pair(cfg, small[2], options=dict(late=(1,)))
    case.wait_tap_beats(tag, 0, 1)
    alone = case.with_frames(base, [small[3][0], None])
    alone.en = 1
    alone.k = 77
    alone.roll_limit = 9000
    alone.warp_delay = both.warp_delay + case.prev_warp + 1500 - (minimum[0] + tap_cycles(width, height, 1) - 1)
    cfg = case.commit(alone)
    case.say('pair %d: stream 1 disabled, stream 0 at its minimum blanking (%d cycles) is done before stream 1 of '
             'pair %d is searched' % (tag + 1, minimum[0], tag))
    tag, _ = case.pair(cfg, [small[3][0], None], vblank=minimum[0])
    case.wait_out()
    # The waiting pair is searched only after the search of the pair before, so its LATENCY is at least
    # that of a pair that does not wait.
    case.read(LATENCY, minimum[0], mask=0xFFFFF, mode=READ_AT_LEAST | SHOW,
              label='LATENCY of the pair that waited')
    case.read(STATUS, LATE[1])
    case.corrections()
    case.frames_register()
    case.write(STATUS, 0x3F)
    case.wait_tap_beats(tag, 0, 700)
    case.say('pair %d: a geometry of 256x32 committed in mid-frame restarts both streams' % (tag + 1))
    tall_cfg = config(width, 32)
    cfg = case.commit(case.with_frames(tall_cfg, tall[0]))
    tag, result = case.pair(cfg, tall[0])
    assert result['shifts'][0] is None and result['shifts'][1] is None
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(tall_cfg, tall[1]))
    tag, _ = case.pair(cfg, tall[1])
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(tall_cfg, tall[2]))

    # Stream 1 starts 1500 cycles after stream 0, and the commit lands in between.
    case.say('pair %d: stream 1 starts 1500 cycles after stream 0, a commit lands in between and waits for pair %d'
             % (tag + 1, tag + 2))
    tag, _ = case.pair(cfg, tall[2], start=(0, 1500))
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(tall_cfg, tall[3]), wait=False)
    case.wait_core(600)
    case.read(CTRL, cfg.en, mask=COMMIT | 3, label='CTRL (commit done before stream 1 starts)')
    tag, _ = case.pair(cfg, tall[3])
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(tall_cfg, tall[4]))
    tag, _ = case.pair(cfg, tall[4])

    # Copies of the last frames at three more luma bases, with the chroma plane shared
    case.say('three commits back to back, each after a new BASE_Y0: the second waits, the third merges, and the '
             'next pair uses the last base')
    source = case.frames[tall[4][0]]
    copies = []
    for n in range(3):
        copies.append(case.frame(width, 32, 80, dx=4.0, dy=2.0, stride=source['stride'], base_c=source['base_c'],
                                 base_y=case.allocate(source['stride'] * 32)))
    case.wait_tap_beats(tag, 0, 1)
    beats = []
    for copy in copies:
        beats += [(1, ring_header(0, NODE_ID, BASE_Y_LO[0]), 0, 0), (1, case.frames[copy]['base_y'], 0, 0),
                  (1, ring_header(0, NODE_ID, BASE_Y_HI[0]), 0, 0), (1, case.frames[copy]['base_y'] >> 32, 0, 0),
                  (1, ring_header(0, NODE_ID, CTRL), 0, 0), (1, cfg.en | COMMIT, 0, 0)]
    case.raw(beats, comment='three commits back to back')
    case.poll(CTRL, COMMIT, 0)
    last = case.with_frames(tall_cfg, [copies[-1], tall[4][1]])
    case.working_write(BASE_Y_LO[0], case.frames[copies[-1]]['base_y'])
    case.working_write(BASE_Y_HI[0], case.frames[copies[-1]]['base_y'] >> 32)
    case.pending = last.legalized()
    tag, _ = case.pair(case.pending, [copies[-1], tall[4][1]])
    case.wait_out()
    case.corrections()
    case.frames_register()
    case.read(STATUS, 0)
    return case


def run_status():
    case = Case('status', 9, 'status: a NoC read response of SLVERR (STATUS bit 5, irq and its mask), late '
                'corrections with a short WARP_DELAY (STATUS.late, the correction in force is kept), frames at and one '
                'cycle inside the minimum vertical blanking of each stream (STATUS.early, DR-4), and STATUS.late '
                'clear on the first frame after a stream enable or a core reset (DR-17)')
    case.limit(1500000)
    case.noc(100)
    width, height = 256, 16
    base = config(width, height)
    scenes = [[case.frame(width, height, 90 + s, dx=1.5 * n * (1 - 2 * s), dy=0.5 * (n % 3)) for s in (0, 1)]
              for n in range(24)]
    cursor = iter(scenes)

    ids = next(cursor)
    cfg = case.commit(case.with_frames(base, ids), everything=True)
    tag, _ = case.pair(cfg, ids)
    case.wait_tap_beats(tag, 0, 1)
    ids = next(cursor)
    cfg = case.commit(case.with_frames(base, ids))
    first = tag
    tag, _ = case.pair(cfg, ids)
    case.wait_out_beats(first, 2 * width * height)
    case.say('pair %d: a SLVERR response on its 6th burst sets STATUS bit 5; the data is used' % tag)
    case.noc(100, error_after=5, error_count=1)
    case.wait_out()
    case.read(STATUS, NOC_ERROR)
    case.irq(0)
    case.write(IRQ_MASK, NOC_ERROR)
    case.irq(1)
    case.write(STATUS, NOC_ERROR)
    case.read(STATUS, 0)
    case.irq(0)
    case.write(IRQ_MASK, 0)
    case.noc(100)

    case.say('WARP_DELAY of 1 cycle: searched streams are late and keep the correction in force')
    late = base.copy()
    late.warp_delay = 1
    ids = next(cursor)
    cfg = case.commit(case.with_frames(late, ids))
    tag, result = case.pair(cfg, ids, options=dict(late=(0, 1)))
    case.wait_tap_beats(tag, 0, 1)
    ids = next(cursor)
    cfg = case.commit(case.with_frames(late, ids))
    tag, result = case.pair(cfg, ids, options=dict(late=(0, 1)))
    case.wait_out()
    case.read(STATUS, LATE[0] | LATE[1])
    case.corrections()
    case.write(STATUS, 0x3F)

    case.say('stream 0 alone, then both: stream 1 restarts on its enable and is on time, stream 0 is late')
    ids = next(cursor)
    one = case.with_frames(late, ids)
    one.en = 1
    cfg = case.commit(one)
    tag, _ = case.pair(cfg, ids, options=dict(late=(0,)))
    case.wait_tap_beats(tag, 0, 1)
    ids = next(cursor)
    cfg = case.commit(case.with_frames(late, ids))
    tag, result = case.pair(cfg, ids, options=dict(late=(0,)))
    assert result['shifts'][1] is None
    case.wait_out()
    case.read(STATUS, LATE[0])
    case.corrections()
    case.write(STATUS, 0x3F)

    case.say('frames inside the minimum vertical blanking are early: not profiled, no part in a pair (DR-4)')
    ids = next(cursor)
    cfg = case.commit(case.with_frames(base, ids))
    tag, _ = case.pair(cfg, ids)

    # The pair before the boundary pair makes its timed start 380 cycles ahead of the boundary pair's
    # pair_done and after its own fit_done (LATENCY reads 2,683 cycles at 256x16). The boundary pair's
    # WARP_DELAY then covers that warp, so neither pair is skipped.
    minimum = minimum_blanking(width, height)
    taps = tap_cycles(width, height, 1)
    done_apart = minimum[1] + taps - 1
    searched = next(cursor)
    case.wait_tap_beats(tag, 0, 1)
    before = base.copy()
    before.warp_delay = done_apart - 380
    cfg = case.commit(case.with_frames(before, searched))
    tag, _ = case.pair(cfg, searched)
    ids = next(cursor)
    case.wait_tap_beats(tag, 0, 1)
    boundary = base.copy()
    boundary.warp_delay = before.warp_delay + case.prev_warp + 1500 - done_apart
    cfg = case.commit(case.with_frames(boundary, ids))
    case.say('pair %d: each stream starts exactly at its minimum blanking, %d and %d cycles, and is profiled '
             'with no error' % (tag + 1, minimum[0], minimum[1]))
    tag, _ = case.pair(cfg, ids, vblank=minimum[0], start=(0, minimum[1] - minimum[0]))

    # Stream 1 is early in period A. Stream 0's frame of period A opens a pair that stream 1's frame of
    # period B joins; stream 0's frame of period B then finds its frame of A still waiting and is early.
    period_a = next(cursor)
    period_b = next(cursor)
    period_c = next(cursor)
    case.wait_tap_beats(tag, 0, 1)
    joined = case.with_frames(base, [period_a[0], period_b[1]])
    case.commit(joined)
    case.wait_tap_beats(tag, 1, 300)
    case.read(STATUS, 0, label='STATUS after both streams start at the minimum blanking')
    case.say('stream 0 starts at its minimum blanking and stream 1 one cycle short of its own (%d cycles)'
             % (minimum[1] - 1))
    tag_a = case.tap(period_a, minimum[0], start=(0, minimum[1] - 1 - minimum[0]))
    case.wait_tap_beats(tag_a, 0, 1)
    aligned = case.commit(case.with_frames(base, period_c))
    tag_b = case.new_tag()
    result = case.run_model(joined, [period_a[0], period_b[1]], restart=(1,))
    assert result['shifts'][0] is not None and result['shifts'][1] is None
    case.expect(tag_b, joined, result)
    case.started += 1
    # Stream 1 goes first in period B, so that it joins the waiting pair before stream 0's tuser.
    case.tap(period_b, case.vblank(joined, 2 * taps), start=(1, 0), tag=tag_b)
    case.prev_warp = warp_cycles(joined, case.noc_latency)
    case.prev_wd = joined.warp_delay
    case.say('pair %d: stream 0 of period A with stream 1 of period B, which restarts with zero correction; '
             'stream 0 of period B is early' % tag_b)
    case.wait_out_beats(tag_b, 1)
    case.wait_ring(20)
    case.corrections()
    tag, result = case.pair(aligned, period_c, options=dict(restart=(0,)))
    assert result['shifts'][0] is None and result['shifts'][1] is not None
    case.say('pair %d: aligned again, stream 0 restarted, stream 1 searched' % tag)
    case.wait_out()
    case.read(STATUS, EARLY[0] | EARLY[1])
    case.corrections()
    case.write(STATUS, 0x3F)

    # The same with the streams swapped: stream 0 is early in period E, stream 1's frame of E opens the
    # pair that stream 0's frame of F joins, and stream 1's frame of F is early.
    ids = next(cursor)
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(base, ids))
    tag, _ = case.pair(cfg, ids)
    period_e = next(cursor)
    period_f = next(cursor)
    period_g = next(cursor)
    case.wait_tap_beats(tag, 0, 1)
    joined = case.with_frames(base, [period_f[0], period_e[1]])
    cfg = case.commit(joined)
    case.say('stream 0 starts one cycle short of its minimum blanking (%d cycles) and stream 1 at its own'
             % (minimum[0] - 1))
    tag_e = case.tap(period_e, minimum[0] - 1, start=(0, minimum[1] - minimum[0] + 1))
    case.wait_tap_beats(tag_e, 1, 1)
    aligned = case.commit(case.with_frames(base, period_g))
    tag_f = case.new_tag()
    result = case.run_model(joined, [period_f[0], period_e[1]], restart=(0,))
    assert result['shifts'][0] is None and result['shifts'][1] is not None
    case.expect(tag_f, joined, result)
    case.started += 1
    case.tap(period_f, case.vblank(joined, 2 * taps), start=(0, 1), tag=tag_f)
    case.prev_warp = warp_cycles(joined, case.noc_latency)
    case.prev_wd = joined.warp_delay
    case.say('pair %d: stream 1 of period E with stream 0 of period F, which restarts with zero correction; '
             'stream 1 of period F is early' % tag_f)
    case.wait_out_beats(tag_f, 1)
    case.wait_ring(20)
    case.corrections()
    tag, result = case.pair(aligned, period_g, options=dict(restart=(1,)))
    assert result['shifts'][0] is not None and result['shifts'][1] is None
    case.say('pair %d: aligned again, stream 1 restarted, stream 0 searched' % tag)
    case.wait_out()
    case.read(STATUS, EARLY[0] | EARLY[1])
    case.corrections()
    case.write(STATUS, 0x3F)

    # Stream 0 stops after 8 of 16 lines; its next tuser abandons the frame and drops the pair. Stream 1's
    # complete frame stays as its previous profile.
    dropped = next(cursor)
    case.say('pair %d: stream 0 sends 8 of 16 lines, so its next tuser abandons the frame and drops the pair'
             % (case.tag + 1))
    cfg = case.commit(case.with_frames(base, dropped))
    tag = case.tap(dropped, case.vblank(cfg, tap_cycles(width, height, 2)), lines=(8, height))
    case.wait_tap_beats(tag, 0, 1)
    ids = next(cursor)
    cfg = case.commit(case.with_frames(base, ids))
    case.engine.previous_profile[1] = model.profile(case.frames[dropped[1]]['luma'], width, height)
    case.say('pair %d: stream 0 restarts, stream 1 is searched against its frame of the dropped pair' % (case.tag + 1))
    tag, result = case.pair(cfg, ids, start=(0, 1), options=dict(restart=(0,)))
    assert result['shifts'][0] is None and result['shifts'][1] is not None
    case.wait_out()
    case.read(STATUS, 0)
    case.corrections()
    case.say('core reset with WARP_DELAY 1: the first pair after it leaves STATUS.late clear (DR-17)')
    ignored = next(cursor)
    case.tap(ignored, 0, after_reset=True)
    case.reset(1, core_len=16)
    case.core_reset_model()
    ids = next(cursor)
    cfg = case.with_frames(late, ids).legalized()
    case.program(cfg)
    case.write(CTRL, cfg.en | COMMIT)
    case.poll(CTRL, COMMIT, 0)
    case.held = cfg.copy()
    case.pending = cfg.copy()
    tag, _ = case.pair(cfg, ids)
    case.wait_out()
    case.read(STATUS, 0)
    case.corrections()
    case.frames_register()
    return case


def run_overrun():
    case = Case('overrun', 10, 'warp overrun (DR-3): an encoder stall past the budget and frames shorter than the '
                'warp time skip the pair at its timed start (STATUS.overrun, FRAMES.skipped), with no output for it '
                'and the corrections unchanged; a frame period exactly at its minimum is warped, one cycle shorter '
                'is skipped (SP-1)')
    case.limit(1500000)
    case.noc(100)
    width, height = 256, 16
    base = config(width, height)
    scenes = [[case.frame(width, height, 100 + s, dx=1.25 * n * (1 - 2 * s), dy=0.25 * n) for s in (0, 1)]
              for n in range(9)]
    taps = tap_cycles(width, height, 2)
    stall = 20000

    cfg = case.commit(case.with_frames(base, scenes[0]), everything=True)
    tag, _ = case.pair(cfg, scenes[0])
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(base, scenes[1]))
    tag, _ = case.pair(cfg, scenes[1])
    stalled = tag
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(base, scenes[2]))
    case.say('pair %d stalls %d cycles after 1000 beats; the timed start of pair %d comes in the stall and is '
             'skipped' % (stalled, stall, stalled + 1))
    gap = cfg.warp_delay + 1000 - taps
    tag, _ = case.pair(cfg, scenes[2], vblank=gap, options=dict(skipped=True))
    case.wait_out_beats(stalled, 1000)
    case.enc(3, stall)
    case.wait_tap_beats(tag, 0, 1)
    cfg = case.commit(case.with_frames(base, scenes[3]))
    # Clear of the stalled warp: its end is about fetch + 1000 + stall + the rest of the pair after its timed start.
    busy = 1500 + stall + 2 * width * height + 3000
    tag, _ = case.pair(cfg, scenes[3], vblank=busy - (gap + taps) - taps)
    case.wait_out()
    case.read(STATUS, OVERRUN)
    case.frames_register()
    case.corrections()
    case.write(STATUS, 0x3F)

    # WARP_DELAY stays below the period, so each timed start comes before the next pair_done.
    short = base.copy()
    short.warp_delay = 6500
    period = 8048
    case.noc(1000)
    case.say('frames every %d cycles against a warp of about %d: every other pair is skipped'
             % (period, 2 * width * height + 1800))
    skip = False
    previous = tag
    for n in range(4, 8):
        case.wait_tap_beats(previous, 0, 1)
        cfg = case.commit(case.with_frames(short, scenes[n]))
        tag, _ = case.pair(cfg, scenes[n], vblank=period - taps if n > 4 else None, options=dict(skipped=skip))
        previous = tag
        skip = not skip
    case.wait_out()
    case.read(STATUS, OVERRUN)
    case.frames_register()
    case.corrections()
    case.write(STATUS, 0x3F)

    # Each pair_done comes before the timed start of the pair before, which it replaces.
    long_delay = base.copy()
    long_delay.warp_delay = 20000
    case.say('WARP_DELAY of 20000 cycles against frames every %d: each pair_done replaces the pending timed start, '
             'so only the last pair is warped' % period)
    for n in range(3):
        case.wait_tap_beats(previous, 0, 1)
        cfg = case.commit(case.with_frames(long_delay, scenes[(n + 1) % 9]))
        tag, _ = case.pair(cfg, scenes[(n + 1) % 9], vblank=period - taps if n > 0 else None,
                           options=dict(skipped=n < 2))
        previous = tag
    case.wait_out()
    case.read(STATUS, OVERRUN)
    case.frames_register()
    case.corrections()
    case.write(STATUS, 0x3F)

    # The warp time is measured on one pair and checked on the next two, and the pairs after them end
    # exactly at the minimum frame period, one cycle more, and one cycle short of it. D is the same
    # for all and cancels.
    exact = base.copy()
    exact.warp_delay = 4000
    case.noc(2000)
    periods = [[case.frame(width, height, 105 + s, dx=0.75 * n * (1 - 2 * s), dy=0.25 * n) for s in (0, 1)]
               for n in range(4)]
    cfg = case.commit(case.with_frames(exact, periods[0]))
    measured, _ = case.pair(cfg, periods[0])
    case.wait_tap_beats(measured, 0, 1)
    cfg = case.commit(case.with_frames(exact, periods[1]))
    reference, _ = case.pair(cfg, periods[1])
    case.warp_time(measured, exact.warp_delay, check=False)
    case.wait_tap_beats(reference, 0, 1)
    cfg = case.commit(case.with_frames(exact, periods[2]))
    case.say('pair %d ends exactly the minimum frame period after pair %d: its timed start comes in the second '
             'cycle after the last pixel of pair %d has left, and it is warped' % (reference + 1, reference,
                                                                                  reference))
    at_minimum, _ = case.pair(cfg, periods[2], vblank=0, from_minimum=True)
    case.warp_time(reference, exact.warp_delay, check=True)
    case.wait_tap_beats(at_minimum, 0, 1)
    cfg = case.commit(case.with_frames(exact, periods[3]))
    case.say('pair %d ends one cycle short of the minimum frame period after pair %d: its timed start comes in '
             'the first cycle after the last pixel of pair %d has left, and it is skipped' % (at_minimum + 1,
                                                                                             at_minimum, at_minimum))
    below, _ = case.pair(cfg, periods[3], vblank=-1, from_minimum=True, options=dict(skipped=True))
    case.wait_ring(20)
    case.read(STATUS, 0, label='STATUS after the timed start at the minimum frame period')
    case.wait_out_beats(at_minimum, 1, timeout=20000)
    case.warp_time(at_minimum, exact.warp_delay, check=True)
    case.wait_tap()
    case.wait_core(exact.warp_delay + 100)
    case.wait_ring(20)
    case.read(STATUS, OVERRUN, label='STATUS after the timed start one cycle short of the minimum frame period')
    case.frames_register()
    case.corrections()
    return case


def run_motion():
    case = Case('motion', 11, 'motion: still scene gives zero correction; shifts of known sign move the correction '
                'the same way (content right gives CORR_X > 0) and rolls of each sign give CORR_ROLL of that sign '
                '(DR-12); shifts on the pass boundary -1/0, which opens a pass at 32 and 64 lanes (DR-1); a black previous frame gives no motion '
                '(review case 2); a shaken input gives a steadier output (review case 1)')
    case.limit(1500000)
    case.noc(100)
    width, height = 256, 32
    base = config(width, height)
    plan = [
        ('still', [(0, 0, 0), (0, 0, 0)], None),
        ('still again: zero correction', [(0, 0, 0), (0, 0, 0)], 'zero'),
        ('content 3 px right (best -1, neighbour 0 across the pass boundary) and 1 px right (best 0, '
         'neighbour -1)', [(3, 0, 0), (1, 0, 0)], 'x+'),
        ('content 6 px left and 2 px down', [(-3, 0, 0), (1, 2, 0)], 'x-'),
        ('content rolled +0.03 rad and -0.03 rad', [(-3, 0, 0.03), (1, 2, -0.03)], 'roll'),
        ('both streams black', [(-3, 0, 'black'), (1, 2, 'black')], None),
        ('both streams after a black frame: no motion', [(-3, 0, 0.03), (1, 2, -0.03)], 'black'),
    ]
    rng = random.Random(11)
    for n in range(5):
        plan.append(('shaken', [(rng.uniform(-5, 5), rng.uniform(-1.5, 1.5), 0), (rng.uniform(-5, 5), 0, 0)],
                     'shaken'))
    tag = None
    outputs = {0: [], 1: []}
    inputs = {0: [], 1: []}
    for text, motion, check in plan:
        ids = []
        for s in (0, 1):
            dx, dy, roll = motion[s]
            black = roll == 'black'
            ids.append(case.frame(width, height, 110 + s, dx, dy, 0.0 if black else roll, black=black))
        if tag is None:
            cfg = case.commit(case.with_frames(base, ids), everything=True)
        else:
            case.wait_tap_beats(tag, 0, 1)
            cfg = case.commit(case.with_frames(base, ids))
        case.say('pair %d: %s' % (case.tag + 1, text))
        tag, result = case.pair(cfg, ids)
        state = [result['corrections'][s][0] for s in (0, 1)]
        if check == 'zero':
            assert all(state[s] == model.FitState() for s in (0, 1)), state
        elif check == 'x+':
            assert state[0].cx > 0 and state[1].cx > 0
            searches = result['searches']
            assert searches[0]['top']['best'] == -1 and searches[0]['top']['frac'] > 0, searches[0]['top']
            assert searches[1]['top']['best'] == 0 and searches[1]['top']['frac'] < 0, searches[1]['top']
        elif check == 'x-':
            assert state[0].cx < 0 and state[1].cy > 0
        elif check == 'roll':
            assert state[0].roll > 0 > state[1].roll, state
        elif check == 'black':
            assert all(shift == 0 for shift in result['shifts'][0].values())
            assert all(shift == 0 for shift in result['shifts'][1].values())
        for s in (0, 1):
            luma = output_luma(result['beats'], s, cfg)
            outputs[s].append(model.profile(luma, width, height))
            inputs[s].append(model.profile(case.frames[ids[s]]['luma'], width, height))
        if check in ('zero', 'x+', 'x-', 'roll', 'black'):
            case.wait_out_beats(tag, 1)
            case.wait_ring(20)
            signs = {'x+': [(CORR_X[0], READ_POSITIVE), (CORR_X[1], READ_POSITIVE)],
                     'x-': [(CORR_X[0], READ_NEGATIVE), (CORR_Y[1], READ_POSITIVE)],
                     'roll': [(CORR_ROLL[0], READ_POSITIVE), (CORR_ROLL[1], READ_NEGATIVE)]}.get(check, [])
            for address, mode in signs:
                case.read(address, mode=mode | SHOW, label=register_name(address) + ' sign')
            case.corrections()
    case.wait_out()

    # Steadiness over the shaken pairs, measured as the frame-to-frame motion of the profiles
    shaken = [n for n, (_, _, check) in enumerate(plan) if check == 'shaken' and plan[n - 1][2] == 'shaken']
    for s in (0, 1):
        moved_in = motion_size(inputs[s], shaken)
        moved_out = motion_size(outputs[s], shaken)
        assert moved_out < moved_in, (moved_in, moved_out)
        case.say('stream %d: shaken input moves %.1f, output %.1f (1/16 px a frame, from the model; the output '
                 'beats were checked against it)' % (s, moved_in, moved_out))
    case.frames_register()
    return case


def output_luma(beats, stream, cfg):
    frame = numpy.zeros((cfg.height, cfg.width), dtype=numpy.uint8)
    columns = cfg.width // model.TILE_WIDTH
    tile = 0
    pixel = 0
    for tdata, tdest, _, tlast in beats:
        if tdest != stream:
            continue
        y = 16 * (tile // columns) + pixel // 256
        x = 256 * (tile % columns) + pixel % 256
        frame[y, x] = min(255, ((tdata & 0xFFFF) + 128) >> 8)
        pixel += 1
        if tlast:
            tile += 1
            pixel = 0
    return frame


def motion_size(profiles, pairs):
    total = 0.0
    for n in pairs:
        shifts = model.search(profiles[n], profiles[n - 1])
        mx = (-shifts['top'] - shifts['bottom']) >> 1
        my = (-shifts['left'] - shifts['right']) >> 1
        total += math.hypot(mx, my)
    return total / len(pairs)


def run_single():
    case = Case('single', 12, 'one stream enabled (DR-16), with the other silent or sending frames that are '
                'ignored; corrections driven to the crop clamps and the roll to its limit, both signs, so that the '
                'last tile row and column and the smallest frame (256x16) read at the frame edges (DR-6); an '
                'abandoned frame with no other stream in its pair; a stream enabled with its first tuser right after '
                'the last beat of a pair; the x margin used up by the roll at 256x1120')
    case.limit(1500000)
    case.noc(150)
    reached = set()

    def clamps(result, stream, width, height, roll_limit):
        state, terms = result['corrections'][stream]
        limit_x = max(((width * 13107) >> 10) - ((abs(terms['b']) * height) >> 13), 0)
        limit_y = max(((height * 13107) >> 10) - ((abs(terms['b']) * width) >> 13), 0)
        hits = []
        for name, value, limit in (('x', state.cx, limit_x), ('y', state.cy, limit_y), ('roll', state.roll, roll_limit)):
            if limit and abs(value) == limit:
                hits.append(name + ('+' if value > 0 else '-'))
        reached.update('%dx%d %s' % (width, height, hit) for hit in hits)
        return hits

    width, height = 512, 32
    base = config(width, height, en=2, k=0, roll_limit=2000)
    plan = [(0, 0, 0.0), (40, 0, 0.02), (40, 8, 0.04), (0, 8, 0.0), (-40, 0, -0.02), (-40, -8, -0.04)]
    tag = None
    for n, (dx, dy, roll) in enumerate(plan):
        ids = [None, case.frame(width, height, 120, dx, dy, roll)]
        if tag is None:
            cfg = case.commit(case.with_frames(base, ids), everything=True)
        else:
            case.wait_tap_beats(tag, 1, 1)
            cfg = case.commit(case.with_frames(base, ids))
        tag, result = case.pair(cfg, ids)
        hits = clamps(result, 1, width, height, 2000)
        case.say('pair %d: stream 1 alone, content at (%d, %d) px, roll %.2f rad; at the clamps: %s'
                 % (tag, dx, dy, roll, ' '.join(hits) or 'none'))
        case.wait_out_beats(tag, 1)
        case.wait_ring(20)
        case.corrections(streams=(1,))
    case.wait_out()

    width, height = 256, 16
    base = config(width, height, en=1, k=0)
    plan = [(0, 0), (30, 1), (-30, -1), (-60, -1)]
    for n, (dx, dy) in enumerate(plan):
        ids = [case.frame(width, height, 125, dx, dy), case.frame(width, height, 126, -dx, dy)]
        case.wait_tap_beats(tag, 1 if n == 0 else 0, 1)
        cfg = case.commit(case.with_frames(base, [ids[0], None]))
        tag, result = case.pair(cfg, [ids[0], None], send=ids)
        hits = clamps(result, 0, width, height, cfg.roll_limit)
        case.say('pair %d: smallest frame, stream 0 alone, stream 1 frames sent and ignored, content at %d px; at '
                 'the clamps: %s' % (tag, dx, ' '.join(hits) or 'none'))
        case.wait_out_beats(tag, 1)
        case.wait_ring(20)
        case.corrections(streams=(0,))
    case.wait_out()
    case.frames_register()
    case.read(STATUS, 0)

    case.say('both streams enabled, stream 1 silent: every other frame of stream 0 is early, its pair is dropped, '
             'and nothing is warped until stream 1 is disabled')
    case.commit(case.with_frames(config(width, height, en=3, k=0), [ids[0], ids[1]]))
    silent = [case.frame(width, height, 127, 3.0 * n) for n in range(5)]
    gap = latency_estimate(width, height) + 2000
    for n in range(4):
        case.tap([silent[n], None], gap)
    case.idle(4 * (gap + tap_cycles(width, height, 1)) + 1000)
    case.wait_tap()
    case.read(STATUS, EARLY[0])
    case.write(STATUS, 0x3F)
    case.frames_register()
    alone = case.commit(case.with_frames(config(width, height, en=1, k=0), [silent[4], None]))
    case.prev_warp = 0
    tag, result = case.pair(alone, [silent[4], None], options=dict(restart=(0,)))
    assert result['shifts'][0] is None
    case.wait_out()
    case.read(STATUS, 0)

    case.say('stream 0 alone sends 8 of 16 lines, and its next tuser abandons the frame in a pair that has no '
             'other stream')
    cut = case.tap([case.frame(width, height, 128), None], case.vblank(alone, tap_cycles(width, height, 1)),
                   lines=(8, 0))
    first = case.frame(width, height, 129)
    second = [case.frame(width, height, 129, 2.0, 0.5), case.frame(width, height, 130)]
    case.wait_tap_beats(cut, 0, 1)
    # Stream 1's bases go in now, so that the commit before the next pair is short.
    alone = case.commit(case.with_frames(config(width, height, en=1, k=0), [first, second[1]]))
    tag, result = case.pair(alone, [first, None], options=dict(restart=(0,)))
    assert result['shifts'][0] is None

    # Stream 1's first beat comes in the cycle after stream 0's last, so the new pair opens while the
    # last one closes. Stream 0 joins it after the last pair's timed start, and the new pair's timed
    # start is clear of the last pair's warp.
    case.wait_tap_beats(tag, 0, 1)
    both = case.commit(case.with_frames(config(width, height, en=3, k=0), second))
    case.say('pair %d: stream 1 is enabled and its first tuser follows the last beat of pair %d, stream 0 is '
             'searched against its frame of pair %d' % (tag + 1, tag, tag))
    assert both.warp_delay + 1000 < 9000 + tap_cycles(width, height, 1)
    tag, result = case.pair(both, second, vblank=1, start=(9000, 0))
    assert result['shifts'][0] is not None and result['shifts'][1] is None
    case.wait_out()
    case.read(STATUS, 0)
    case.corrections()
    for needed in ('512x32 x+', '512x32 x-', '512x32 roll+', '512x32 roll-', '256x16 x+', '256x16 x-'):
        assert needed in reached, (needed, reached)
    case.say('clamps reached: %s' % ', '.join(sorted(reached)))

    # At the roll limit the corner excursion of a tall frame of the smallest width, (|b| H) >> 13, is
    # larger than the crop margin (W 13107) >> 10, so the x correction is held at 0. The first pair's
    # timed start is replaced by the second's pair_done, and a core reset ends the second's warp.
    width, height = 256, 1120
    tall = [case.frame(width, height, 131), case.frame(width, height, 131, 3.0, 0.0, -0.04)]
    first = config(width, height, en=1, k=0, warp_delay=100000)
    cfg = case.commit(case.with_frames(first, [tall[0], None]))
    tag, _ = case.pair(cfg, [tall[0], None], options=dict(skipped=True))
    case.wait_tap_beats(tag, 0, 1)
    second = config(width, height, en=1, k=0, warp_delay=6000)
    cfg = case.commit(case.with_frames(second, [tall[1], None]))
    gap = latency_estimate(width, height) + 1000
    assert gap + tap_cycles(width, height, 1) + 5000 < first.warp_delay
    tag, result = case.pair(cfg, [tall[1], None], vblank=gap)
    state, terms = result['corrections'][0]
    excursion = (abs(terms['b']) * height) >> 13
    assert state.roll == -model.ROLL_LIMIT_MAX and state.cx == 0 and excursion > (width * 13107) >> 10, (state, terms)
    case.say('pair %d: %dx%d with the roll at -%d, the roll excursion of %d exceeds the x margin of %d, so '
             'CORR0_X is 0' % (tag, width, height, model.ROLL_LIMIT_MAX, excursion, (width * 13107) >> 10))
    case.wait_out_beats(tag, 2 * 4096)
    case.wait_ring(20)
    case.corrections(streams=(0,))
    case.read(STATUS, OVERRUN)
    case.frames_register()
    case.reset(1)
    case.core_reset_model()

    stopped_camera(case)
    return case


def stopped_camera(case):
    case.say('a camera that stops part-way through a frame, at 256x16 with WARP_DELAY 4000 and the NoC answering '
             'in 20 cycles. Both streams enabled and stream 1 stops: stream 0 is early until stream 1 is disabled, '
             'then its next frame opens a pair with zero correction and the pairs after it are searched. Stream 0 '
             'alone stops and stream 1 is enabled in its place, and the mirror: the new stream\'s pairs are warped. '
             'Stream 1 stops and is disabled before stream 0\'s next frame, which is searched against its frame of '
             'the dropped pair')

    # Own draws, so that a change to the sections before these moves no stop point
    case.rng = random.Random(13)

    # Both domains from reset
    case.reset(3, core_len=16, ring_len=4)
    case.ring_reset_state()
    case.held = model.Config.reset()
    case.core_reset_model()
    case.wait_ring(5)
    case.noc(20)

    width, height = 256, 16
    both = config(width, height, warp_delay=4000)
    only = [both.copy(), both.copy()]
    only[0].en = 1
    only[1].en = 2
    frame_beats = tap_cycles(width, height, 1)

    # One blanking for every frame, past the minimum of each stream and clear of a two-stream warp
    blanking = warp_cycles(both, case.noc_latency) + 1500 - tap_cycles(width, height, 2)
    assert blanking > max(minimum_blanking(width, height))

    def shots(cfg):
        return [case.frame(width, height, 140 + s, case.rng.uniform(-4, 4), case.rng.uniform(-0.5, 0.5))
                if cfg.enabled(s) else None for s in (0, 1)]

    def next_pair(cfg, after=None, restart=()):
        if after is not None:
            case.wait_tap_beats(after, cfg.streams()[0], 1)
        ids = shots(cfg)
        cfg = case.commit(case.with_frames(cfg, ids))
        return case.pair(cfg, ids, vblank=blanking, options=dict(restart=restart))

    def stop(cfg, stream, beats):
        ids = shots(cfg)
        case.commit(case.with_frames(cfg, ids))
        limits = [0, 0]
        limits[stream] = beats
        case.say('pair %d: stream %d stops after %d of its %d beats, the tuser included' % (case.tag + 1, stream,
                                                                                         beats, frame_beats))
        case.tap(ids, blanking, beats=tuple(limits))
        case.wait_tap()
        return ids

    def settle():
        case.wait_tap()
        case.wait_core(20000)
        case.wait_ring(20)
        case.read(STATUS, 0)
        case.frames_register()
        case.wait_out(timeout=20000)
        case.corrections()

    # Both streams
    tag = None
    for n in range(3):
        tag, result = next_pair(both, after=tag)
    assert all(result['shifts'][s] is not None for s in (0, 1))
    case.wait_tap_beats(tag, 0, 1)
    stop(both, 1, case.rng.randrange(2, 1002))
    case.wait_out()
    case.read(STATUS, 0)
    case.frames_register()
    case.corrections()

    case.say('stream 0 sends three frames while stream 1 is still enabled: each is early')
    for n in range(3):
        case.tap(shots(only[0]), blanking)
        case.wait_tap()
        case.wait_ring(20)
        case.read(STATUS, EARLY[0])
        case.write(STATUS, 0x3F)
    case.frames_register()

    case.say('pair %d: CTRL = 0x101 disables stream 1, and stream 0 restarts in a pair of its own; five '
             'searched pairs follow' % (case.tag + 1))
    tag, result = next_pair(only[0], restart=(0,))
    assert result['shifts'][0] is None
    for n in range(5):
        tag, result = next_pair(only[0], after=tag)
        assert result['shifts'][0] is not None
    settle()

    # Stream 0 alone stops, stream 1 takes over
    stop(only[0], 0, 2)
    case.say('pair %d: CTRL = 0x102 enables stream 1 alone, which restarts; three searched pairs follow'
             % (case.tag + 1))
    tag, result = next_pair(only[1])
    assert result['shifts'][1] is None
    for n in range(3):
        tag, result = next_pair(only[1], after=tag)
        assert result['shifts'][1] is not None
    settle()

    # The mirror
    stop(only[1], 1, 1001)
    case.say('pair %d: CTRL = 0x101 enables stream 0 alone, which restarts; three searched pairs follow'
             % (case.tag + 1))
    tag, result = next_pair(only[0])
    assert result['shifts'][0] is None
    for n in range(3):
        tag, result = next_pair(only[0], after=tag)
        assert result['shifts'][0] is not None
    settle()

    # Stream 1 is disabled before stream 0's next tuser, so that frame is not early. Stream 0's frame
    # in the dropped pair is complete and is the previous profile of the next one.
    case.say('pair %d: both streams, stream 1 restarts on its enable' % (case.tag + 1))
    tag, result = next_pair(both)
    assert result['shifts'][0] is not None and result['shifts'][1] is None
    tag, result = next_pair(both, after=tag)
    case.wait_tap_beats(tag, 0, 1)
    dropped = stop(both, 1, case.rng.randrange(2, 1002))
    case.engine.previous_profile[0] = model.profile(case.frames[dropped[0]]['luma'], width, height)
    case.say('pair %d: CTRL = 0x101 before stream 0\'s next tuser; stream 0 is searched against its frame of '
             'pair %d' % (case.tag + 1, case.tag))
    tag, result = next_pair(only[0])
    assert result['shifts'][0] is not None
    tag, result = next_pair(only[0], after=tag)
    settle()


RUNS = dict(workload=run_workload, latency=run_latency, stalls=run_stalls, reset_core=run_reset_core,
            reset_commit=run_reset_commit, reset_ring=run_reset_ring, reset_both=run_reset_both, ring=run_ring,
            status=run_status, overrun=run_overrun, motion=run_motion, single=run_single)


def main():
    parser = argparse.ArgumentParser(description='Writes the testbench case files under tests/cases.')
    parser.add_argument('runs', nargs='*', help='runs to write (default: all)')
    arguments = parser.parse_args()
    for name in arguments.runs or RUNS:
        case = RUNS[name]()
        lines = case.save()
        print('%-13s %6d lines, %3d pairs tapped' % (name, lines, case.tag))


if __name__ == '__main__':
    main()
