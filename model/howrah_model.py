# SIZES
ELEMENTS = 16
EVENTS = 16
PIXELS = 256
SAMPLES = 64
BEATS = 512
RESIDUAL_BITS = 5

# NORMALIZATION
SAMPLE_BITS = 16
VECTOR_BITS = 18
VECTOR_ITERATIONS = 10
ROTATE_BITS = 16
ROTATE_START = 9944
PHASOR_LIMIT = 2047

# OUTPUT STAGE
COHERENT_BITS = 24
PHASE_SUM_BITS = 20
MAGNITUDE_ITERATIONS = 9
COHERENT_DROP = 6
PHASE_DROP = 2
COHERENT_MAG_BITS = 19
PHASE_MAG_BITS = 19
PRODUCT_BITS = 38
COHERENT_UNIT = 1 << 17
PHASE_UNIT = 1 << 17
PIXEL_MAX = 65535
MODE_BITS = 2
SHIFT_BITS = 5
COUNT_MASK = 0xFF

WORD_MASK = (1 << 64) - 1


class WidthError(ArithmeticError):
    """A value left the width that the specification gives it."""


# WIDTH HELPERS
def _signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def _require(value, low, high, what):
    if not low <= value <= high:
        raise WidthError(f"{what} = {value} outside {low}..{high}")


def _require_signed(value, bits, what):
    low, high = _signed_range(bits)
    _require(value, low, high, what)


def _require_unsigned(value, bits, what):
    _require(value, 0, (1 << bits) - 1, what)


def _to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SAMPLE NORMALIZATION
_VECTOR_X_END = 1 << VECTOR_BITS            # x is unsigned and reaches about 152,600
_VECTOR_Y_LOW, _VECTOR_Y_HIGH = _signed_range(VECTOR_BITS)
_ROTATE_LOW, _ROTATE_HIGH = _signed_range(ROTATE_BITS)


def _normalize(i, q, trace=None):
    ax = -i if i < 0 else i
    ay = -q if q < 0 else q
    si = i < 0
    sq = q < 0

    both = ax | ay
    shift = 15 if both == 0 else 16 - both.bit_length()
    x = ax << shift
    y = ay << shift

    if trace is not None:
        trace["fold"] = (ax, ay, int(si), int(sq))
        trace["shift"] = shift
        trace["start"] = (x, y)
        trace["vector"] = []
        trace["rotate"] = []

    directions = []
    for step in range(VECTOR_ITERATIONS):
        if y >= 0:
            directions.append(1)
            x, y = x + (y >> step), y - (x >> step)
        else:
            directions.append(0)
            x, y = x - (y >> step), y + (x >> step)
        if not (0 <= x < _VECTOR_X_END and _VECTOR_Y_LOW <= y <= _VECTOR_Y_HIGH):
            raise WidthError(f"vectoring iteration {step}: x = {x}, y = {y} for sample ({i}, {q})")
        if trace is not None:
            trace["vector"].append((x, y))

    u = ROTATE_START
    v = 0
    for step, direction in enumerate(directions):
        if direction:
            u, v = u - (v >> step), v + (u >> step)
        else:
            u, v = u + (v >> step), v - (u >> step)
        if not (_ROTATE_LOW <= u <= _ROTATE_HIGH and _ROTATE_LOW <= v <= _ROTATE_HIGH):
            raise WidthError(f"rotation iteration {step}: u = {u}, v = {v} for sample ({i}, {q})")
        if trace is not None:
            trace["rotate"].append((u, v))

    c = min(max((u + 4) >> 3, -PHASOR_LIMIT), PHASOR_LIMIT)
    s = min(max((v + 4) >> 3, -PHASOR_LIMIT), PHASOR_LIMIT)
    phasor = (-c if si else c, -s if sq else s)

    # The zero test only replaces the result, so the steps above run on zero as well.
    if i == 0 and q == 0:
        phasor = (0, 0)

    if trace is not None:
        trace["directions"] = directions
        trace["rounded"] = (c, s)
        trace["phasor"] = phasor
    return phasor


def _require_sample(i, q):
    _require_signed(i, SAMPLE_BITS, "sample I")
    _require_signed(q, SAMPLE_BITS, "sample Q")


def normalize(i, q):
    """Phasor (signed 12-bit I, Q) of one signed 16-bit sample."""
    _require_sample(i, q)
    return _normalize(i, q)


def normalize_trace(i, q):
    """Every intermediate value of normalize(), for lane debugging."""
    _require_sample(i, q)
    trace = {}
    _normalize(i, q, trace)
    return trace


# PIXEL VALUE
def magnitude_trace(i, q, iterations=MAGNITUDE_ITERATIONS):
    """The (x, y) pairs of the magnitude CORDIC, from the fold to the last iteration."""
    x = -i if i < 0 else i
    y = -q if q < 0 else q
    steps = [(x, y)]
    for step in range(iterations):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
        else:
            x, y = x - (y >> step), y + (x >> step)
        steps.append((x, y))
    return steps


def magnitude(i, q, iterations=MAGNITUDE_ITERATIONS):
    """Vectoring CORDIC magnitude with the gain kept (final x)."""
    return magnitude_trace(i, q, iterations)[-1][0]


def _checked_magnitude(i, q, drop, bits, what):
    i = (-i if i < 0 else i) >> drop
    q = (-q if q < 0 else q) >> drop
    steps = magnitude_trace(i, q)
    for x, y in steps:
        _require_unsigned(x, bits, what + " x")
        _require_signed(y, bits, what + " y")
    return steps[-1][0]


def pixel_detail(coherent_i, coherent_q, phase_i, phase_q, mode, shift):
    """Intermediate values of pixel_value(), for output stage debugging."""
    _require_signed(coherent_i, COHERENT_BITS, "coherent I")
    _require_signed(coherent_q, COHERENT_BITS, "coherent Q")
    _require_signed(phase_i, PHASE_SUM_BITS, "phasor sum I")
    _require_signed(phase_q, PHASE_SUM_BITS, "phasor sum Q")
    _require_unsigned(mode, MODE_BITS, "mode")
    _require_unsigned(shift, SHIFT_BITS, "shift")

    # The specification gives no width for y, so y is held to the width of x (plus its sign).
    coherent_mag = _checked_magnitude(coherent_i, coherent_q, COHERENT_DROP, COHERENT_MAG_BITS, "coherent magnitude")
    phase_mag = _checked_magnitude(phase_i, phase_q, PHASE_DROP, PHASE_MAG_BITS, "phasor magnitude")

    a = COHERENT_UNIT if mode & 2 else coherent_mag
    b = PHASE_UNIT if mode & 1 else phase_mag
    product = a * b
    _require_unsigned(product, PRODUCT_BITS, "product")

    if shift == 0:
        scaled = product
    else:
        scaled = (product + (1 << (shift - 1))) >> shift
    value = min(scaled, PIXEL_MAX)
    return {
        "coherent_mag": coherent_mag,
        "phase_mag": phase_mag,
        "a": a,
        "b": b,
        "product": product,
        "scaled": scaled,
        "value": value,
    }


def pixel_value(coherent_i, coherent_q, phase_i, phase_q, mode, shift):
    """Pixel value 0..65535 from the two sums of one pixel."""
    return pixel_detail(coherent_i, coherent_q, phase_i, phase_q, mode, shift)["value"]


# TILE
def _check_tile(residuals, samples):
    if len(residuals) != PIXELS or any(len(row) != ELEMENTS for row in residuals):
        raise ValueError("residuals must be 256 pixels x 16 elements")
    for row in residuals:
        for residual in row:
            _require_unsigned(residual, RESIDUAL_BITS, "residual")
    if len(samples) != EVENTS:
        raise ValueError("samples must hold 16 events")
    for event in samples:
        if len(event) != ELEMENTS or any(len(window) != SAMPLES for window in event):
            raise ValueError("an event must hold 16 elements x 64 samples")


def tile_sums(residuals, samples):
    """Per pixel (coherent I, coherent Q, phasor I, phasor Q) after 16 events."""
    _check_tile(residuals, samples)
    phasors = {}
    sums = [[0, 0, 0, 0] for _ in range(PIXELS)]

    for event in range(EVENTS):
        windows = samples[event]
        event_phasors = []
        for window in windows:
            row = []
            for sample in window:
                i, q = sample
                phasor = phasors.get((i, q))
                if phasor is None:
                    phasor = normalize(i, q)
                    phasors[(i, q)] = phasor
                row.append(phasor)
            event_phasors.append(row)

        for pixel in range(PIXELS):
            delays = residuals[pixel]
            transmit = delays[event]
            total = sums[pixel]
            for element in range(ELEMENTS):
                index = transmit + delays[element]
                i, q = windows[element][index]
                pi, pq = event_phasors[element][index]
                total[0] += i
                total[1] += q
                total[2] += pi
                total[3] += pq

    result = []
    for coherent_i, coherent_q, phase_i, phase_q in sums:
        _require_signed(coherent_i, COHERENT_BITS, "coherent sum I")
        _require_signed(coherent_q, COHERENT_BITS, "coherent sum Q")
        _require_signed(phase_i, PHASE_SUM_BITS, "phasor sum I")
        _require_signed(phase_q, PHASE_SUM_BITS, "phasor sum Q")
        result.append((coherent_i, coherent_q, phase_i, phase_q))
    return result


def image_tile(residuals, samples, mode, shift, sums=None):
    """The 256 pixel values of a tile. A list passed as sums receives tile_sums()."""
    pixel_sums = tile_sums(residuals, samples)
    if sums is not None:
        sums[:] = pixel_sums
    return [pixel_value(*pixel, mode, shift) for pixel in pixel_sums]


# STREAM FORMATS
def table_beats(residuals):
    """The 512 tdata words of a tile's delay table."""
    if len(residuals) != PIXELS:
        raise ValueError("residuals must hold 256 pixels")
    beats = []
    for pixel in range(PIXELS):
        for half in range(2):
            word = 0
            for slot in range(8):
                residual = residuals[pixel][8 * half + slot]
                _require_unsigned(residual, RESIDUAL_BITS, "residual")
                word |= residual << (RESIDUAL_BITS * slot)
            beats.append(word)
    return beats


def sample_word(i, q):
    """One sample as {Q[15:0], I[15:0]}."""
    _require_sample(i, q)
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def event_beats(event_samples):
    """The 512 tdata words of one event, event_samples[element][sample] = (i, q)."""
    if len(event_samples) != ELEMENTS:
        raise ValueError("an event must hold 16 elements")
    beats = []
    for window in event_samples:
        if len(window) != SAMPLES:
            raise ValueError("a receive window must hold 64 samples")
        for pair in range(SAMPLES // 2):
            low = sample_word(*window[2 * pair])
            high = sample_word(*window[2 * pair + 1])
            beats.append((high << 32) | low)
    return beats


def decode_table(beats):
    """Residuals[pixel][element] from the 512 table words (bits 63:40 ignored)."""
    residuals = []
    for pixel in range(PIXELS):
        row = []
        for half in range(2):
            word = beats[2 * pixel + half]
            row.extend((word >> (RESIDUAL_BITS * slot)) & 0x1F for slot in range(8))
        residuals.append(row)
    return residuals


def decode_event(beats):
    """Samples[element][sample] = (i, q) from the 512 words of one event."""
    event = []
    for element in range(ELEMENTS):
        window = []
        for pair in range(SAMPLES // 2):
            word = beats[32 * element + pair]
            for half in (word & 0xFFFFFFFF, word >> 32):
                window.append((_to_signed(half, 16), _to_signed(half >> 16, 16)))
        event.append(window)
    return event


def bank_contents(event_samples):
    """The four sample banks after loading one event, as 256 words of {Q, I} each."""
    banks = [[0] * 256 for _ in range(4)]
    for element in range(ELEMENTS):
        for index in range(SAMPLES):
            banks[index % 4][16 * element + index // 4] = sample_word(*event_samples[element][index])
    return banks


def pixel_word(tile, pixel, value):
    """m_axis_tdata as {tile[7:0], pixel[7:0], value[15:0]}."""
    return ((tile & 0xFF) << 24) | ((pixel & 0xFF) << 16) | (value & 0xFFFF)


def _check_control(mode, shift):
    _require_unsigned(mode, MODE_BITS, "mode")
    _require_unsigned(shift, SHIFT_BITS, "shift")
    return mode, shift


# STREAM BEHAVIOUR
class StreamModel:
    """Transaction-level model of the sample stream framing and the pixel stream.

    Set control = (mode, shift) before a tile's first beat. reset() acts as a
    compute domain reset: the framing state, counts and tile number are cleared,
    while control and the pixels already sent are kept.
    """

    def __init__(self):
        self.control = (0, 0)
        self.pixels = []
        self.last_sums = None
        self.reset()

    def reset(self):
        self.frame_errors = 0
        self.tlast_errors = 0
        self.tiles = 0
        self.expect_start = True
        self.segment = None                 # -1 for the table, else the event
        self.beat_index = 0
        self._settings = None
        self._table = []
        self._events = []
        self._current = []

    @property
    def status(self):
        """STATUS as {TLAST_ERRORS, FRAME_ERRORS, TILES}."""
        return (self.tlast_errors << 16) | (self.frame_errors << 8) | self.tiles

    def _start_tile(self):
        self._settings = _check_control(*self.control)
        self.expect_start = False
        self.segment = -1
        self.beat_index = 0
        self._table = []
        self._events = []
        self._current = []

    def beat(self, tdata, tuser, tlast):
        """Process one taken beat. Returns False when the beat is discarded."""
        if tuser:
            if not self.expect_start:
                self.frame_errors = (self.frame_errors + 1) & COUNT_MASK
            self._start_tile()
        elif self.expect_start:
            self.frame_errors = (self.frame_errors + 1) & COUNT_MASK
            return False

        last = self.beat_index == BEATS - 1
        if bool(tlast) != last:
            self.tlast_errors = (self.tlast_errors + 1) & COUNT_MASK

        self._current.append(tdata & WORD_MASK)
        self.beat_index += 1
        if last:
            self._end_segment()
        return True

    def _end_segment(self):
        if self.segment < 0:
            self._table = self._current
        else:
            self._events.append(self._current)
        self._current = []
        self.beat_index = 0
        self.segment += 1
        if self.segment == EVENTS:
            self._send_tile()

    def _send_tile(self):
        residuals = decode_table(self._table)
        samples = [decode_event(beats) for beats in self._events]
        mode, shift = self._settings
        sums = []
        values = image_tile(residuals, samples, mode, shift, sums)
        self.pixels.extend(pixel_word(self.tiles, pixel, value) for pixel, value in enumerate(values))
        self.last_sums = sums
        self.tiles = (self.tiles + 1) & COUNT_MASK
        self.expect_start = True
        self.segment = None
        self._table = []
        self._events = []
