#!/usr/bin/env python3
import math
import random
import sys
import time

import numpy

import eis_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# SCENES
def wave_field(seed, count=12):
    rng = random.Random(seed)
    waves = []
    for _ in range(count):
        angle = rng.uniform(0, 2 * math.pi)
        wavenumber = 2 * math.pi / rng.uniform(14, 70)
        waves.append((wavenumber * math.cos(angle), wavenumber * math.sin(angle),
                      rng.uniform(0, 2 * math.pi), rng.uniform(6, 14)))
    return waves


def render(waves, width, height, dx=0.0, dy=0.0, roll=0.0):
    """Scene whose content is rotated by roll about the frame centre, then moved by (dx, dy)."""
    x, y = numpy.meshgrid(numpy.arange(width, dtype=float), numpy.arange(height, dtype=float))
    centre_x = (width - 1) / 2
    centre_y = (height - 1) / 2
    qx = x - centre_x - dx
    qy = y - centre_y - dy
    source_x = math.cos(roll) * qx + math.sin(roll) * qy + centre_x
    source_y = -math.sin(roll) * qx + math.cos(roll) * qy + centre_y
    value = numpy.full((height, width), 128.0)
    for kx, ky, phase, amplitude in waves:
        value += amplitude * numpy.sin(kx * source_x + ky * source_y + phase)
    return numpy.clip(numpy.rint(value), 0, 255).astype(numpy.uint8)


def flat_chroma(width, height):
    return numpy.full((height // 2, width), 128, dtype=numpy.uint8)


def config(width, height, en=1):
    cfg = model.Config.reset()
    cfg.en = en
    cfg.width = width
    cfg.height = height
    cfg.base_y = [0x10_0000_0000, 0x20_0000_0000]
    cfg.base_c = [0x18_0000_0000, 0x28_0000_0000]
    cfg.stride = [width + 128, width + 256]
    return cfg


def output_luma(beats, stream, cfg):
    """8-bit luma frame of one stream rebuilt from the encoder beats."""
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


def motion(shifts):
    """Measured motion (mx, my) in 1/16 pixel, as the fit takes it."""
    mx = (-shifts['top'] - shifts['bottom']) >> 1
    my = (-shifts['left'] - shifts['right']) >> 1
    return mx, my


# CHECKS
@check
def still_camera():
    cfg = config(512, 64)
    frame = render(wave_field(1), cfg.width, cfg.height)
    frames = {0: (frame, flat_chroma(cfg.width, cfg.height))}
    engine = model.Engine()
    engine.run_pair(cfg, frames)
    result = engine.run_pair(cfg, frames)
    shifts = result['shifts'][0]
    state, terms = result['corrections'][0]

    centre = terms['ox'] + terms['a'] * (cfg.width - 1) // 2
    nominal = (cfg.width - 1) << 19
    ok = (all(shift == 0 for shift in shifts.values()) and state == model.FitState()
          and terms == model.zero_terms(cfg) and terms['b'] == 0 and terms['a'] == model.ZOOM_Q20
          and abs(centre - nominal) < (1 << 20))
    return ok, 'shifts %s, state %s' % (shifts, state)


def shifted_scene(width, height, dx):
    """Separable scene with flat borders and a flat band around the vertical centre line.

    Moving it by up to 16 pixels shifts the column profiles exactly and leaves the row
    profiles unchanged, so the search must return the exact shift with no subpixel term.
    """
    rng = random.Random(7)
    x = numpy.arange(width) - dx
    y = numpy.arange(height)
    columns = numpy.zeros(width)
    for _ in range(6):
        columns += rng.uniform(5, 12) * numpy.sin(2 * math.pi * x / rng.uniform(10, 60) + rng.uniform(0, 6))
    columns[(x < 16) | (x >= width - 16) | (abs(x - width / 2) < 16)] = 0
    rows = 20 * numpy.sin(2 * math.pi * y / 23.0)
    rows[(y < 4) | (y >= height - 4)] = 0
    value = 128 + numpy.rint(columns)[None, :] + numpy.rint(rows)[:, None]
    return value.astype(numpy.uint8)


@check
def shift_right_8():
    cfg = config(512, 64)
    previous = model.profile(shifted_scene(cfg.width, cfg.height, 0), cfg.width, cfg.height)
    current = model.profile(shifted_scene(cfg.width, cfg.height, 8), cfg.width, cfg.height)
    shifts = model.search(current, previous)
    mx, my = motion(shifts)
    state, terms = model.fit(model.FitState(), shifts, cfg)
    zero = model.zero_terms(cfg)

    ok = (shifts == {'top': -128, 'bottom': -128, 'left': 0, 'right': 0} and (mx, my) == (128, 0)
          and state.cx > 0 and state.cy == 0 and state.roll == 0
          and terms['ox'] - zero['ox'] == state.cx << 12 and terms['oy'] == zero['oy'])
    return ok, 'shifts %s, m (%d, %d), state %s' % (shifts, mx, my, state)


@check
def black_previous():
    cfg = config(512, 64)
    frame = render(wave_field(2), cfg.width, cfg.height)
    black = numpy.zeros_like(frame)
    current = model.profile(frame, cfg.width, cfg.height)
    previous = model.profile(black, cfg.width, cfg.height)
    results = {name: model.search_profile(current[name], previous[name]) for name in model.PROFILE_NAMES}
    shifts = {name: result['shift'] for name, result in results.items()}
    flat = all(len(set(result['sads'])) == 1 for result in results.values())
    return flat and all(shift == 0 for shift in shifts.values()), 'shifts %s' % shifts


@check
def roll_sign():
    cfg = config(512, 128)
    waves = wave_field(3)
    previous = model.profile(render(waves, cfg.width, cfg.height), cfg.width, cfg.height)
    estimates = {}
    for sign in (1, -1):
        rolled = render(waves, cfg.width, cfg.height, roll=sign * 0.015)
        shifts = model.search(model.profile(rolled, cfg.width, cfg.height), previous)
        state, terms = model.fit(model.FitState(), shifts, cfg)
        estimates[sign] = (state.roll, terms['b'])
    ok = all(roll * sign > 0 and b * sign > 0 for sign, (roll, b) in estimates.items())
    return ok, 'roll and b for +0.015 rad %s, for -0.015 rad %s' % (estimates[1], estimates[-1])


@check
def stabilized_output():
    cfg = config(512, 128)
    waves = wave_field(4)
    chroma = flat_chroma(cfg.width, cfg.height)
    rng = random.Random(5)
    jitter = [(0.0, 0.0)] + [(rng.uniform(-6, 6), rng.uniform(-2.5, 2.5)) for _ in range(6)]
    engine = model.Engine()
    outputs = []
    input_motion = []
    for dx, dy in jitter:
        frame = render(waves, cfg.width, cfg.height, dx, dy)
        result = engine.run_pair(cfg, {0: (frame, chroma)})
        if result['shifts'][0] is not None:
            input_motion.append(motion(result['shifts'][0]))
        outputs.append(model.profile(output_luma(result['beats'], 0, cfg), cfg.width, cfg.height))

    output_motion = [motion(model.search(current, previous)) for previous, current in zip(outputs, outputs[1:])]
    input_size = sum(math.hypot(mx, my) for mx, my in input_motion) / len(input_motion)
    output_size = sum(math.hypot(mx, my) for mx, my in output_motion) / len(output_motion)
    ok = output_size < 0.5 * input_size
    return ok, 'mean frame-to-frame motion %.1f in, %.1f out (1/16 px)' % (input_size, output_size)


@check
def restart_rules():
    small = config(256, 16, en=1)
    both = config(256, 16, en=3)
    taller = config(256, 32, en=3)
    frames = {}
    for cfg in (small, taller):
        frames[cfg.height] = {stream: (render(wave_field(10 + stream), cfg.width, cfg.height),
                                       flat_chroma(cfg.width, cfg.height)) for stream in (0, 1)}
    sequence = [(both, {}), (both, {}), (small, {}), (both, {}), (taller, {}), (taller, {}),
                (taller, {'early': (1,)}), (taller, {}), (taller, {})]
    expected = [{0, 1}, set(), set(), {1}, {0, 1}, set(), {1}, {1}, set()]
    engine = model.Engine()
    restarted = []
    framing = True
    for cfg, options in sequence:
        result = engine.run_pair(cfg, frames[cfg.height], **options)
        restarted.append({stream for stream, shifts in result['shifts'].items() if shifts is None})
        framing &= all(result['corrections'][stream][1] == model.zero_terms(cfg) for stream in restarted[-1])
        order = [(stream, tx, ty) for stream, tx, ty in model.tiles(cfg) for _ in range(4096)]
        framing &= [beat[1] for beat in result['beats']] == [stream for stream, _, _ in order]
        framing &= sum(beat[2] for beat in result['beats']) == len(cfg.streams())
        framing &= [n for n, beat in enumerate(result['beats']) if beat[3]] == \
            list(range(4095, len(order), 4096))
    return restarted == expected and framing, 'restarted streams per pair %s' % restarted


def inside_plane(address, base, stride, width, rows):
    row, column = divmod(address - base, stride)
    return 0 <= row < rows and column + model.BEAT_BYTES <= width


@check
def smallest_frame_reads():
    cfg = config(256, 16, en=3)
    outside = 0
    beats = 0
    for stream, tx, ty in model.tiles(cfg):
        strip = model.strip_bounds(model.zero_terms(cfg), tx, ty, cfg)
        for address, count in model.strip_bursts(stream, strip, cfg):
            for beat in range(count):
                beat_address = address + model.BEAT_BYTES * beat
                luma = inside_plane(beat_address, cfg.base_y[stream], cfg.stride[stream], cfg.width, cfg.height)
                chroma = inside_plane(beat_address, cfg.base_c[stream], cfg.stride[stream], cfg.width,
                                      cfg.height // 2)
                outside += not (luma or chroma)
                beats += 1
    expected = len(model.tiles(cfg)) * (cfg.height + cfg.height // 2) * (cfg.width // 16)
    if outside or beats != expected:
        return False, '%d beats fetched, %d outside the frame' % (beats, outside)

    frames = {stream: (render(wave_field(6 + stream), cfg.width, cfg.height), flat_chroma(cfg.width, cfg.height))
              for stream in (0, 1)}
    zero = [model.zero_terms(cfg), model.zero_terms(cfg)]
    encoded = model.enc_beats(zero, cfg, frames)

    ok = len(encoded) == 2 * cfg.width * cfg.height
    return ok, '%d beats fetched, %d outside the frame' % (beats, outside)


@check
def banks_match_frame():
    cfg = config(512, 64, en=2)
    rng = numpy.random.default_rng(8)
    luma = rng.integers(0, 256, (cfg.height, cfg.width), dtype=numpy.uint8)
    chroma = rng.integers(0, 256, (cfg.height // 2, cfg.width), dtype=numpy.uint8)
    shifts = {'top': -900, 'bottom': -200, 'left': 350, 'right': 500}
    _, terms = model.fit(model.FitState(40, -20, 15000), shifts, cfg)
    luma_lines, chroma_lines, _ = model.strip_size(cfg)
    mismatches = 0
    for tx, ty in ((0, 0), (1, 3), (1, 1)):
        strip_x0, strip_y0, strip_c0 = model.strip_bounds(terms, tx, ty, cfg)
        pixels = model.warp_tile(terms, tx, ty, cfg, luma, chroma, stream=1)
        x0, y0 = model.tile_origin(terms, tx, ty)
        for n, pixel in enumerate(pixels):
            du, dv = n % 256, n // 256
            x = x0 + terms['a'] * du - terms['b'] * dv
            y = y0 + terms['b'] * du + terms['a'] * dv
            xc, yc = x >> 1, (y >> 1) - (1 << 18)
            expected = (
                direct_sample(luma, x, y, cfg.width, cfg.height, strip_x0, strip_y0, luma_lines),
                direct_sample(chroma, xc, yc, cfg.width // 2, cfg.height // 2, strip_x0 // 2, strip_c0,
                              chroma_lines, step=2, offset=0),
                direct_sample(chroma, xc, yc, cfg.width // 2, cfg.height // 2, strip_x0 // 2, strip_c0,
                              chroma_lines, step=2, offset=1))
            mismatches += pixel != expected
    return mismatches == 0, '%d mismatching pixels in 3 tiles' % mismatches


def direct_sample(plane, x, y, width, height, strip_x, strip_y, lines, step=1, offset=0):
    """Bilinear sample read straight from the frame, with the warp's clamps.

    Chroma is read with step 2 and offset 0 (Cb) or 1 (Cr), in chroma coordinates.
    """
    columns = min(model.STRIP_WIDTH // step, width)
    xi, yi = x >> 20, y >> 20
    fx, fy = (x >> 12) & 255, (y >> 12) & 255

    def local_x(value):
        return model.clamp(model.clamp(value, 0, width - 1) - strip_x, 0, columns - 1)

    def local_y(value):
        return model.clamp(model.clamp(value, 0, height - 1) - strip_y, 0, lines - 1)

    def sample(lx, ly):
        return int(plane[strip_y + ly][step * (strip_x + lx) + offset])

    lx0, lx1, ly0, ly1 = local_x(xi), local_x(xi + 1), local_y(yi), local_y(yi + 1)
    return model.bilinear(sample(lx0, ly0), sample(lx1, ly0), sample(lx0, ly1), sample(lx1, ly1), fx, fy)


def main():
    selected = sys.argv[1:]
    unknown = set(selected) - {function.__name__ for function in CHECKS}
    if unknown:
        print('FAIL unknown checks %s' % ', '.join(sorted(unknown)))
        return 1
    failures = 0
    for function in CHECKS:
        if selected and function.__name__ not in selected:
            continue
        start = time.time()
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, 'raised %r' % error
        failures += not ok
        print('%s %-22s %5.1f s  %s' % ('PASS' if ok else 'FAIL', function.__name__, time.time() - start, detail))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
