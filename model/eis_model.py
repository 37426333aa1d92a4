import dataclasses

# GEOMETRY AND FORMATS
STREAMS = (0, 1)
WORD_BASE = {'top': 0, 'bottom': 80, 'left': 160, 'right': 205}
PROFILE_NAMES = ('top', 'bottom', 'left', 'right')
PROFILE_WORD_COUNT = 250
ENTRIES_PER_WORD = 12
ENTRY_BITS = 21
SEARCH_RANGE = 64

TILE_WIDTH = 256
TILE_HEIGHT = 16
STRIP_WIDTH = 320
STRIP_LUMA_LINES = 24
STRIP_CHROMA_LINES = 12
STRIP_BEATS = 20
BEAT_BYTES = 16
BURST_BOUNDARY = 4096
ADDRESS_MASK = (1 << 40) - 1

# FIT CONSTANTS
ONE_Q20 = 1 << 20
ZOOM_Q20 = 943718        # 0.9
SIXTH_Q20 = 174763       # 1/6
MARGIN_Q10 = 13107       # 5% of the size in Q8 pixels, after >> 10
ROLL_LIMIT_MAX = 27451   # 1.5 degrees in Q20


class FetchOutsideFrame(Exception):
    pass


class BankRuleViolation(Exception):
    pass


def clamp(value, low, high):
    return min(max(value, low), high)


def tdiv(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def rows_of(frame):
    if hasattr(frame, 'tolist'):
        return frame.tolist()
    if frame and not isinstance(frame[0], list):
        return [row.tolist() if hasattr(row, 'tolist') else list(row) for row in frame]
    return frame


# CONFIGURATION
@dataclasses.dataclass
class Config:
    en: int = 0
    width: int = 3840
    height: int = 2160
    k: int = 26
    roll_limit: int = ROLL_LIMIT_MAX
    warp_delay: int = 40000
    base_y: list = dataclasses.field(default_factory=lambda: [0, 0])
    base_c: list = dataclasses.field(default_factory=lambda: [0, 0])
    stride: list = dataclasses.field(default_factory=lambda: [3840, 3840])

    @classmethod
    def reset(cls):
        return cls()

    def copy(self):
        return dataclasses.replace(self, base_y=list(self.base_y), base_c=list(self.base_c),
                                   stride=list(self.stride))

    def enabled(self, stream):
        return (self.en >> stream) & 1 == 1

    def streams(self):
        return [stream for stream in STREAMS if self.enabled(stream)]

    def geometry(self):
        return (self.width, self.height)

    def legalized(self):
        """The values the registers hold after these fields are written."""
        legal = self.copy()
        legal.en = self.en & 3
        legal.width = clamp(self.width & 0xF00, 256, 3840)
        legal.height = clamp(self.height & 0xFF0, 16, 2160)
        legal.k = self.k & 0xFF
        legal.roll_limit = min(self.roll_limit & 0xFFFF, ROLL_LIMIT_MAX)
        legal.warp_delay = self.warp_delay & ((1 << 25) - 1)
        legal.base_y = [address & ADDRESS_MASK & ~15 for address in self.base_y]
        legal.base_c = [address & ADDRESS_MASK & ~15 for address in self.base_c]
        legal.stride = [stride & 0xFFF0 for stride in self.stride]
        return legal


# PROFILES
def profile(luma, width, height):
    rows = rows_of(luma)
    columns = width // 4
    half = columns // 2
    top = [0] * columns
    bottom = [0] * columns
    left = [0] * (height // 4)
    right = [0] * (height // 4)

    for j in range(height):
        row = rows[j]
        sums = [row[4 * i] + row[4 * i + 1] + row[4 * i + 2] + row[4 * i + 3] for i in range(columns)]
        column_profile = top if j < height // 2 else bottom
        for i in range(columns):
            column_profile[i] += sums[i]
        left[j >> 2] += sum(sums[:half])
        right[j >> 2] += sum(sums[half:])

    result = {'top': top, 'bottom': bottom, 'left': left, 'right': right}
    for entries in result.values():
        assert max(entries) < (1 << ENTRY_BITS)
    return result


def profile_words(prof):
    """Macro image of a profile. Words and entries that the frame does not write read 0."""
    words = [0] * PROFILE_WORD_COUNT
    for name in PROFILE_NAMES:
        base = WORD_BASE[name]
        for n, value in enumerate(prof[name]):
            words[base + n // ENTRIES_PER_WORD] |= value << (ENTRY_BITS * (n % ENTRIES_PER_WORD))
    return words


def profile_word_addresses(width, height):
    """Addresses of the profile words written for a geometry, in increasing order."""
    sizes = {'top': width // 4, 'bottom': width // 4, 'left': height // 4, 'right': height // 4}
    addresses = []
    for name in PROFILE_NAMES:
        count = (sizes[name] + ENTRIES_PER_WORD - 1) // ENTRIES_PER_WORD
        addresses.extend(range(WORD_BASE[name], WORD_BASE[name] + count))
    return addresses


def unpack_profile_words(words, width, height):
    sizes = {'top': width // 4, 'bottom': width // 4, 'left': height // 4, 'right': height // 4}
    mask = (1 << ENTRY_BITS) - 1
    prof = {}
    for name in PROFILE_NAMES:
        base = WORD_BASE[name]
        prof[name] = [(words[base + n // ENTRIES_PER_WORD] >> (ENTRY_BITS * (n % ENTRIES_PER_WORD))) & mask
                      for n in range(sizes[name])]
    return prof


# SEARCH
def sad_list(cur, prev):
    last = len(cur) - 1
    sads = []
    for s in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
        total = 0
        for i, value in enumerate(cur):
            total += abs(value - prev[clamp(i + s, 0, last)])
        assert total < (1 << 32)
        sads.append(total)
    return sads


def search_profile(cur, prev):
    sads = sad_list(cur, prev)

    # Minimum in increasing s, ties to the shift nearest zero
    best = None
    best_sad = None
    for index, sad in enumerate(sads):
        s = index - SEARCH_RANGE
        if best is None or sad < best_sad or (sad == best_sad and abs(s) < abs(best)):
            best = s
            best_sad = sad

    # Neighbours outside the range are reported as 0 and never used
    index = best + SEARCH_RANGE
    left_sad = sads[index - 1] if best > -SEARCH_RANGE else 0
    right_sad = sads[index + 1] if best < SEARCH_RANGE else 0

    # Parabolic subpixel term in 1/64 entry
    frac = 0
    if -SEARCH_RANGE < best < SEARCH_RANGE:
        numerator = left_sad - right_sad
        denominator = left_sad - 2 * best_sad + right_sad
        if denominator != 0:
            frac = abs(numerator) * 32 // denominator
            if numerator < 0:
                frac = -frac

    return {'best': best, 'left_sad': left_sad, 'best_sad': best_sad, 'right_sad': right_sad,
            'frac': frac, 'shift': best * 64 + frac, 'sads': sads}


def search(cur_prof, prev_prof):
    return {name: search_profile(cur_prof[name], prev_prof[name])['shift'] for name in PROFILE_NAMES}


# MOTION FIT
@dataclasses.dataclass
class FitState:
    cx: int = 0      # Q8 pixels
    cy: int = 0
    roll: int = 0    # Q20 radians


def rotation_terms(roll):
    t2 = (roll * roll) >> 20
    t3 = (t2 * roll) >> 20
    sine = roll - ((t3 * SIXTH_Q20) >> 20)
    cosine = ONE_Q20 - (t2 >> 1)
    return (cosine * ZOOM_Q20) >> 20, (sine * ZOOM_Q20) >> 20


def fit(state, shifts, cfg):
    """One filter step. shifts None is a restarted stream: zero state and zero motion."""
    width = cfg.width
    height = cfg.height

    # Measured motion
    if shifts is None:
        state = FitState()
        mx = my = rm = 0
    else:
        m_top = -shifts['top']
        m_bottom = -shifts['bottom']
        m_left = -shifts['left']
        m_right = -shifts['right']
        mx = (m_top + m_bottom) >> 1
        my = (m_left + m_right) >> 1
        roll_columns = tdiv((m_top - m_bottom) << 17, height)
        roll_rows = tdiv((m_right - m_left) << 17, width)
        rm = (roll_columns + roll_rows) >> 1

    # Path filter
    gain = 256 - cfg.k
    cx = ((state.cx + (mx << 4)) * gain) >> 8
    cy = ((state.cy + (my << 4)) * gain) >> 8
    roll = ((state.roll + rm) * gain) >> 8
    roll = clamp(roll, -cfg.roll_limit, cfg.roll_limit)

    # Crop margin less the roll excursion
    a, b = rotation_terms(roll)
    margin_x = (width * MARGIN_Q10) >> 10
    margin_y = (height * MARGIN_Q10) >> 10
    limit_x = max(margin_x - ((abs(b) * height) >> 13), 0)
    limit_y = max(margin_y - ((abs(b) * width) >> 13), 0)
    cx = clamp(cx, -limit_x, limit_x)
    cy = clamp(cy, -limit_y, limit_y)

    new_state = FitState(cx, cy, roll)
    return new_state, affine_terms(new_state, a, b, width, height)


def affine_terms(state, a, b, width, height):
    ox = ((width - 1) << 19) + (state.cx << 12) - ((a * (width - 1)) >> 1) + ((b * (height - 1)) >> 1)
    oy = ((height - 1) << 19) + (state.cy << 12) - ((b * (width - 1)) >> 1) - ((a * (height - 1)) >> 1)
    return {'ox': ox, 'oy': oy, 'a': a, 'b': b}


def zero_terms(cfg):
    return fit(FitState(), None, cfg)[1]


def pack_signed(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return value & ((1 << bits) - 1)


def pack_terms(terms):
    """eis_terms_t as an integer: ox[33:0], oy[33:0], a[21:0], b[21:0], ox in the top bits."""
    packed = pack_signed(terms['ox'], 34)
    packed = (packed << 34) | pack_signed(terms['oy'], 34)
    packed = (packed << 22) | pack_signed(terms['a'], 22)
    return (packed << 22) | pack_signed(terms['b'], 22)


def pack_state(state):
    """eis_corr_state_t as an integer: cx[19:0], cy[19:0], roll[19:0], cx in the top bits."""
    packed = pack_signed(state.cx, 20)
    packed = (packed << 20) | pack_signed(state.cy, 20)
    return (packed << 20) | pack_signed(state.roll, 20)


# TILES AND STRIPS
def tiles(cfg):
    order = []
    for ty in range(cfg.height // TILE_HEIGHT):
        for tx in range(cfg.width // TILE_WIDTH):
            for stream in cfg.streams():
                order.append((stream, tx, ty))
    return order


def strip_size(cfg):
    """(luma lines, chroma lines, beats a line) fetched for a strip."""
    return (min(STRIP_LUMA_LINES, cfg.height), min(STRIP_CHROMA_LINES, cfg.height // 2),
            min(STRIP_BEATS, cfg.width // BEAT_BYTES))


def tile_origin(terms, tx, ty):
    u0 = TILE_WIDTH * tx
    v0 = TILE_HEIGHT * ty
    x0 = terms['ox'] + terms['a'] * u0 - terms['b'] * v0
    y0 = terms['oy'] + terms['b'] * u0 + terms['a'] * v0
    return x0, y0


def strip_bounds(terms, tx, ty, cfg):
    x0, y0 = tile_origin(terms, tx, ty)
    b = terms['b']
    min_x = x0 + min(0, -(TILE_HEIGHT - 1) * b)
    min_y = y0 + min(0, (TILE_WIDTH - 1) * b)
    strip_x0 = clamp(((min_x >> 20) >> 4) << 4, 0, max(cfg.width - STRIP_WIDTH, 0))
    strip_y0 = clamp(min_y >> 20, 0, max(cfg.height - STRIP_LUMA_LINES, 0))
    strip_c0 = clamp(((min_y >> 1) - (1 << 18)) >> 20, 0, max(cfg.height // 2 - STRIP_CHROMA_LINES, 0))
    return strip_x0, strip_y0, strip_c0


def line_bursts(address, beats):
    boundary = (address | (BURST_BOUNDARY - 1)) + 1
    first = (boundary - address) // BEAT_BYTES
    if first >= beats:
        return [(address & ADDRESS_MASK, beats)]
    return [(address & ADDRESS_MASK, first), (boundary & ADDRESS_MASK, beats - first)]


def strip_requests(stream, strip, cfg):
    """Bursts in issue order as (address, beats, plane, line, first beat of the line)."""
    strip_x0, strip_y0, strip_c0 = strip
    luma_lines, chroma_lines, beats = strip_size(cfg)
    stride = cfg.stride[stream]
    requests = []

    for line in range(luma_lines):
        address = cfg.base_y[stream] + (strip_y0 + line) * stride + strip_x0
        first_beat = 0
        for burst_address, burst_beats in line_bursts(address, beats):
            requests.append((burst_address, burst_beats, 'luma', line, first_beat))
            first_beat += burst_beats

    for line in range(chroma_lines):
        address = cfg.base_c[stream] + (strip_c0 + line) * stride + strip_x0
        first_beat = 0
        for burst_address, burst_beats in line_bursts(address, beats):
            requests.append((burst_address, burst_beats, 'chroma', line, first_beat))
            first_beat += burst_beats

    return requests


def strip_bursts(stream, strip, cfg):
    return [(address, beats) for address, beats, _, _, _ in strip_requests(stream, strip, cfg)]


# STRIP BANKS
def read_beat(plane, base, stride, width, address):
    """16 bytes at a NoC address of a plane laid out as base + row * stride + column."""
    row, column = divmod((address - base) & ADDRESS_MASK, stride)
    if row >= len(plane) or column + BEAT_BYTES > width:
        raise FetchOutsideFrame('address 0x%010x is row %d column %d' % (address, row, column))
    return plane[row][column:column + BEAT_BYTES]


def fill_banks(stream, strip, cfg, luma, chroma):
    """Bank images after a strip fill: banks[plane][line parity][group parity][address].

    Words that the fill does not write are None.
    """
    if cfg.stride[stream] < cfg.width:
        raise ValueError('stride %d is below the width %d' % (cfg.stride[stream], cfg.width))
    banks = {'luma': [[[None] * 256 for _ in range(2)] for _ in range(2)],
             'chroma': [[[None] * 128 for _ in range(2)] for _ in range(2)]}
    planes = {'luma': (rows_of(luma), cfg.base_y[stream]), 'chroma': (rows_of(chroma), cfg.base_c[stream])}

    for address, beats, plane_name, line, first_beat in strip_requests(stream, strip, cfg):
        plane, base = planes[plane_name]
        for beat in range(beats):
            data = read_beat(plane, base, cfg.stride[stream], cfg.width, address + BEAT_BYTES * beat)
            word_address = (line >> 1) * STRIP_BEATS + first_beat + beat
            line_banks = banks[plane_name][line & 1]
            line_banks[0][word_address] = int.from_bytes(bytes(data[:8]), 'little')
            line_banks[1][word_address] = int.from_bytes(bytes(data[8:]), 'little')

    return banks


# WARP
class BankReads:
    """Accesses of one output pixel, checked against the one-access-per-bank rule."""

    def __init__(self, banks):
        self.banks = banks
        self.reads = {}

    def start(self):
        self.reads.clear()

    def word(self, plane, line_parity, group_parity, address):
        key = (plane, line_parity, group_parity)
        if self.reads.setdefault(key, address) != address:
            raise BankRuleViolation('%s bank %d%d read at %d and %d' % (plane, line_parity, group_parity,
                                                                        self.reads[key], address))
        word = self.banks[plane][line_parity][group_parity][address]
        if word is None:
            raise BankRuleViolation('%s bank %d%d word %d read before it was filled'
                                    % (plane, line_parity, group_parity, address))
        return word

    def luma(self, lx, ly):
        word = self.word('luma', ly & 1, (lx >> 3) & 1, (ly >> 1) * STRIP_BEATS + (lx >> 4))
        return (word >> (8 * (lx & 7))) & 255

    def chroma(self, lxc, lyc):
        word = self.word('chroma', lyc & 1, (lxc >> 2) & 1, (lyc >> 1) * STRIP_BEATS + (lxc >> 3))
        shift = 16 * (lxc & 3)
        return (word >> shift) & 255, (word >> (shift + 8)) & 255


def bilinear(p00, p10, p01, p11, fx, fy):
    h0 = (256 - fx) * p00 + fx * p10
    h1 = (256 - fx) * p01 + fx * p11
    return ((256 - fy) * h0 + fy * h1) >> 8


def local_table(low, high, size, origin, last):
    """Strip-local index of every source index from low to high, after both clamps."""
    return [clamp(clamp(i, 0, size - 1) - origin, 0, last) for i in range(low, high + 1)]


def warp_banks(terms, tx, ty, cfg, strip, banks):
    width = cfg.width
    height = cfg.height
    a = terms['a']
    b = terms['b']
    strip_x0, strip_y0, strip_c0 = strip
    luma_lines, chroma_lines, _ = strip_size(cfg)
    x0, y0 = tile_origin(terms, tx, ty)

    # Strip-local indices over the span of the tile
    corners_x = [x0 + a * du - b * dv for du in (0, TILE_WIDTH - 1) for dv in (0, TILE_HEIGHT - 1)]
    corners_y = [y0 + b * du + a * dv for du in (0, TILE_WIDTH - 1) for dv in (0, TILE_HEIGHT - 1)]
    x_low = min(corners_x) >> 20
    y_low = min(corners_y) >> 20
    xc_low = min(corners_x) >> 21
    yc_low = ((min(corners_y) >> 1) - (1 << 18)) >> 20
    luma_x = local_table(x_low, (max(corners_x) >> 20) + 1, width, strip_x0, min(STRIP_WIDTH, width) - 1)
    luma_y = local_table(y_low, (max(corners_y) >> 20) + 1, height, strip_y0, luma_lines - 1)
    chroma_x = local_table(xc_low, (max(corners_x) >> 21) + 1, width // 2, strip_x0 // 2,
                           min(STRIP_WIDTH // 2, width // 2) - 1)
    chroma_y = local_table(yc_low, (((max(corners_y) >> 1) - (1 << 18)) >> 20) + 1, height // 2, strip_c0,
                           chroma_lines - 1)

    reads = BankReads(banks)
    pixels = []
    for dv in range(TILE_HEIGHT):
        for du in range(TILE_WIDTH):
            x = x0 + a * du - b * dv
            y = y0 + b * du + a * dv
            reads.start()

            # Luma
            xi = (x >> 20) - x_low
            yi = (y >> 20) - y_low
            fx = (x >> 12) & 255
            fy = (y >> 12) & 255
            lx0 = luma_x[xi]
            lx1 = luma_x[xi + 1]
            ly0 = luma_y[yi]
            ly1 = luma_y[yi + 1]
            luma = bilinear(reads.luma(lx0, ly0), reads.luma(lx1, ly0),
                            reads.luma(lx0, ly1), reads.luma(lx1, ly1), fx, fy)

            # Chroma, co-sited in x and midway in y
            xc = x >> 1
            yc = (y >> 1) - (1 << 18)
            xci = (xc >> 20) - xc_low
            yci = (yc >> 20) - yc_low
            fxc = (xc >> 12) & 255
            fyc = (yc >> 12) & 255
            lxc0 = chroma_x[xci]
            lxc1 = chroma_x[xci + 1]
            lyc0 = chroma_y[yci]
            lyc1 = chroma_y[yci + 1]
            c00 = reads.chroma(lxc0, lyc0)
            c10 = reads.chroma(lxc1, lyc0)
            c01 = reads.chroma(lxc0, lyc1)
            c11 = reads.chroma(lxc1, lyc1)
            cb = bilinear(c00[0], c10[0], c01[0], c11[0], fxc, fyc)
            cr = bilinear(c00[1], c10[1], c01[1], c11[1], fxc, fyc)

            pixels.append((luma, cb, cr))

    return pixels


def warp_tile(terms, tx, ty, cfg, luma, chroma, stream=0):
    """4096 (Y, Cb, Cr) values of a tile in raster order, unsigned 8.8."""
    strip = strip_bounds(terms, tx, ty, cfg)
    banks = fill_banks(stream, strip, cfg, luma, chroma)
    return warp_banks(terms, tx, ty, cfg, strip, banks)


# ENCODER STREAM
def enc_tdata(pixel):
    luma, cb, cr = pixel
    return luma | (cb << 16) | (cr << 32)


def enc_beats(current_terms, cfg, frames):
    """Encoder beats (tdata, tdest, tuser, tlast) of a pair in output order.

    current_terms and frames are indexed by stream; frames[stream] is (luma, chroma).
    """
    planes = {stream: (rows_of(frames[stream][0]), rows_of(frames[stream][1])) for stream in cfg.streams()}
    beats = []
    for stream, tx, ty in tiles(cfg):
        luma, chroma = planes[stream]
        pixels = warp_tile(current_terms[stream], tx, ty, cfg, luma, chroma, stream)
        last = len(pixels) - 1
        for n, pixel in enumerate(pixels):
            tuser = 1 if n == 0 and tx == 0 and ty == 0 else 0
            tlast = 1 if n == last else 0
            beats.append((enc_tdata(pixel), stream, tuser, tlast))
    return beats


# ENGINE
class Engine:
    """Profiles, search, fit and warp of a sequence of frame pairs, without cycle timing."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.previous_cfg = None
        self.previous_profile = [None, None]
        self.state = [FitState(), FitState()]
        self.current_terms = [None, None]
        self.current_state = [FitState(), FitState()]

    def run_pair(self, cfg, frames, restart=(), early=(), late=(), skipped=False):
        """One frame pair.

        frames[stream] is (luma, chroma) for every enabled stream. The optional arguments
        carry outcomes that depend on timing, which the model does not see:
        restart lists streams whose frame restarts the stream (it follows an abandoned frame),
        early lists streams whose frame came before the release (not profiled, zero correction,
        the next frame restarts), late lists streams whose correction missed the timed start,
        and skipped marks a pair that the warp skipped by overrun.
        """
        previous = self.previous_cfg
        geometry_changed = previous is None or previous.geometry() != cfg.geometry()
        result = {'profiles': {}, 'searches': {}, 'shifts': {}, 'corrections': {},
                  'current': {}, 'beats': []}

        # Profile, search and fit
        for stream in STREAMS:
            if not cfg.enabled(stream):
                continue
            restarted = (geometry_changed or not previous.enabled(stream) or stream in restart
                         or stream in early or self.previous_profile[stream] is None)
            prof = None
            if stream not in early:
                prof = profile(frames[stream][0], cfg.width, cfg.height)
            if restarted:
                result['searches'][stream] = None
                result['shifts'][stream] = None
                state, terms = fit(FitState(), None, cfg)
            else:
                prev = self.previous_profile[stream]
                searches = {name: search_profile(prof[name], prev[name]) for name in PROFILE_NAMES}
                shifts = {name: searches[name]['shift'] for name in PROFILE_NAMES}
                result['searches'][stream] = searches
                result['shifts'][stream] = shifts
                state, terms = fit(self.state[stream], shifts, cfg)
            self.state[stream] = state
            self.previous_profile[stream] = prof
            result['profiles'][stream] = prof
            result['corrections'][stream] = (state, terms)

            if not skipped and (restarted or stream not in late):
                self.current_terms[stream] = terms
                self.current_state[stream] = state

        # Warp with the corrections in force
        if not skipped:
            for stream in cfg.streams():
                if self.current_terms[stream] is None:
                    raise ValueError('stream %d has no correction in force' % stream)
                result['current'][stream] = (self.current_state[stream], self.current_terms[stream])
            result['beats'] = enc_beats(self.current_terms, cfg, frames)

        self.previous_cfg = cfg.copy()
        return result

    def run(self, pairs):
        """pairs holds (cfg, frames) or (cfg, frames, options), options being run_pair keywords."""
        results = []
        for pair in pairs:
            options = pair[2] if len(pair) > 2 else {}
            results.append(self.run_pair(pair[0], pair[1], **options))
        return results
