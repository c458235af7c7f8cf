#!/usr/bin/env python3
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import howrah_model as model  # noqa: E402

ELEMENTS = model.ELEMENTS
EVENTS = model.EVENTS
PIXELS = model.PIXELS
SAMPLES = model.SAMPLES
BEATS = model.BEATS
TILE_BEATS = BEATS * (EVENTS + 1)

FLAG_GAP = 8
FLAG_CHECKPOINT = 4
FLAG_TUSER = 2
FLAG_TLAST = 1

HAS_ALTERNATE = 1 << 31
DROPPED = 1 << 30

# Reset runs: trials of a reset in each cycle of a control word transfer. Offsets are in
# cycles of the reset's own clock from the edge at which the CTRL write takes effect.
FABRIC_TRIAL_OFFSETS = list(range(-2, 8))
CORE_TRIAL_OFFSETS = list(range(-2, 14))

# Control replaced during a compute reset: fall of the fabric reset pin in ns from the
# rise of the compute reset pin, one trial each. Trials up to 50 ns cover the failing case
# of release 1.4, and the later ones let the written word reach the compute domain
# before the fabric reset.
REPLACED_OFFSETS = list(range(-20, 81, 5))

# Bus reset run: fabric resets, each after a frame error that raises irq.
BUS_RESETS = 6

# Two control words that differ in every bit, so a torn word is neither of them.
CONTROL_A = (1, 0b01010)
CONTROL_B = (2, 0b10101)


def ctrl_word(mode, shift):
    return (shift << 8) | mode


def ctrl_fields(word):
    return word & 3, (word >> 8) & 31


# TABLES
def table_distinct(rng):
    """Random residuals, all 16 of a pixel distinct, so transmit residuals differ in every event."""
    return [rng.sample(range(32), ELEMENTS) for _ in range(PIXELS)]


def table_groups(rng):
    """res(p, r) = r/4 + c(p): each group of four elements reads one bank."""
    rows = []
    for _ in range(PIXELS):
        offset = rng.randrange(29)
        rows.append([element // 4 + offset for element in range(ELEMENTS)])
    return rows


def table_balanced(rng):
    """Conflict-free residuals that look random: every residue mod 4 is taken by four elements."""
    rows = []
    for _ in range(PIXELS):
        residues = [element % 4 for element in range(ELEMENTS)]
        rng.shuffle(residues)
        rows.append([4 * rng.randrange(8) + residue for residue in residues])
    return rows


def table_one_bank(rng):
    """All 16 reads of a pixel in one bank: every residual of a pixel has the same residue mod 4."""
    rows = []
    for _ in range(PIXELS):
        residue = rng.randrange(4)
        rows.append([4 * rng.randrange(8) + residue for _ in range(ELEMENTS)])
    return rows


def table_regions(rng, width):
    """Pixel p reads only sample indices 2*width*g to 2*width*g + 2*width - 2, g = p mod 4."""
    rows = []
    for pixel in range(PIXELS):
        group = pixel % 4
        if pixel % 5 == 4:
            rows.append([rng.randrange(32) for _ in range(ELEMENTS)])
        else:
            rows.append([width * group + rng.randrange(width) for _ in range(ELEMENTS)])
    return rows


def bank_cycles(table, lanes=4):
    """Issue cycles per pixel for a table with four lanes, summed over a tile."""
    total = 0
    for row in table:
        for event in range(EVENTS):
            counts = [0] * 4
            for element in range(ELEMENTS):
                counts[(row[event] + row[element]) % 4] += 1
            total += max(max(counts), math.ceil(ELEMENTS / lanes))
    return total


# SAMPLES
def clip(value):
    return max(-32768, min(32767, int(round(value))))


def samples_scene(rng, amplitude=20000.0, noise=6000.0):
    """Echo bursts with a common phase ramp plus noise, so pixels range from coherent to not."""
    envelope = [amplitude * math.exp(-((index - rng.uniform(10, 54)) / 9.0) ** 2) for index in range(SAMPLES)]
    events = []
    for _ in range(EVENTS):
        windows = []
        for _ in range(ELEMENTS):
            spread = rng.choice([0.0, 0.3, 1.0, 3.0])
            offset = rng.gauss(0.0, spread)
            window = []
            for index in range(SAMPLES):
                angle = 0.7 * index + offset
                i = envelope[index] * math.cos(angle) + rng.gauss(0.0, noise)
                q = envelope[index] * math.sin(angle) + rng.gauss(0.0, noise)
                window.append((clip(i), clip(q)))
            windows.append(window)
        events.append(windows)
    return events


def samples_uniform(rng):
    return [[[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(SAMPLES)]
             for _ in range(ELEMENTS)] for _ in range(EVENTS)]


def samples_small(rng, largest=4):
    """Small samples, so the coherent magnitude stays below 2^7 and mode 1 at shift 10 is in range."""
    return [[[(rng.randint(-largest, largest), rng.randint(-largest, largest)) for _ in range(SAMPLES)]
             for _ in range(ELEMENTS)] for _ in range(EVENTS)]


def samples_sparse(rng, density=0.06, largest=3):
    """Mostly zero samples with a few small ones, so mode 0 at shift 0 or 1 stays below saturation."""
    events = []
    for _ in range(EVENTS):
        windows = []
        for _ in range(ELEMENTS):
            window = []
            for _ in range(SAMPLES):
                if rng.random() < density:
                    window.append((rng.randint(-largest, largest), rng.randint(-largest, largest)))
                else:
                    window.append((0, 0))
            windows.append(window)
        events.append(windows)
    return events


EXTREME_VALUES = [0, 1, -1, 32767, -32767, -32768]
EXTREME_PAIRS = [(32767, 32767), (32767, -32768), (-32768, 32767), (-32767, -32767),
                 (32767, 0), (0, -32768), (-32768, 0), (0, 32767)]


def samples_extreme(rng):
    """Indices 0-15 zero, 16-31 (-32768, -32768), 32-47 one full-scale pair per window, 48-63 mixed."""
    events = []
    for _ in range(EVENTS):
        windows = []
        for _ in range(ELEMENTS):
            pair = rng.choice(EXTREME_PAIRS)
            window = []
            for index in range(SAMPLES):
                if index < 16:
                    window.append((0, 0))
                elif index < 32:
                    window.append((-32768, -32768))
                elif index < 48:
                    window.append(pair)
                else:
                    window.append((rng.choice(EXTREME_VALUES), rng.choice(EXTREME_VALUES)))
            windows.append(window)
        events.append(windows)
    return events


# TILES
class Tile:
    def __init__(self, table, samples):
        self.table = table
        self.samples = samples
        self.sums = model.tile_sums(table, samples)
        self.data = model.table_beats(table) + [beat for event in samples for beat in model.event_beats(event)]

    def values(self, mode, shift):
        return [model.pixel_value(*pixel, mode, shift) for pixel in self.sums]

    def fitting_shift(self, mode, quantile=0.9):
        """Smallest shift at which the given quantile of the tile's pixels stays below saturation."""
        for shift in range(32):
            values = sorted(self.values(mode, shift))
            if values[int(quantile * (PIXELS - 1))] < 65535:
                return shift
        return 31

    def beats(self):
        """(flags, tdata) of the clean tile."""
        result = []
        for index, data in enumerate(self.data):
            flags = 0
            if index == 0:
                flags |= FLAG_TUSER
            if index % BEATS == BEATS - 1:
                flags |= FLAG_TLAST
            result.append([flags, data])
        return result


def distinguishes(tile, first, second):
    """True when every mixture of the bits of two complementary control words changes some pixel."""
    first_values = tile.values(*ctrl_fields(first))
    second_values = tile.values(*ctrl_fields(second))
    for mode in range(4):
        for shift in range(32):
            word = ctrl_word(mode, shift)
            if word in (first, second):
                continue
            values = tile.values(mode, shift)
            if values == first_values or values == second_values:
                return False
    return True


# RUN FILES
def hex_lines(path, comment, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// gen_cases.py made this file: {comment}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


class Run:
    """The three files of one bench run, read with $readmemh.

    NAME.beats.hex holds one beat a line as {flags[3:0], tdata[63:0]}, the flags being
    gap (tvalid low for a cycle before the beat), checkpoint (the bench stops and reads
    STATUS once the beat is taken), tuser and tlast. NAME.pixels.hex holds the expected
    m_axis_tdata words in order. NAME.info.hex holds the header of write(), one control
    entry per tile, the first pixel word of each output tile (bit 31 when an alternate
    tile of 256 words follows) and two words per checkpoint (pixels sent by then, STATUS).
    """

    def __init__(self, name, comment):
        self.name = name
        self.comment = comment
        self.beats = []           # [flags, tdata]
        self.pixels = []
        self.controls = []
        self.outputs = []
        self.checkpoints = []
        self.status = 0
        self.marked_output = 0xFFFFFFFF
        self.marked_start = 0xFFFFFFFF

    def add_output(self, words, alternate=None):
        entry = len(self.pixels)
        self.pixels.extend(words)
        if alternate is not None:
            self.pixels.extend(alternate)
            entry |= HAS_ALTERNATE
        self.outputs.append(entry)

    def write(self):
        header = [len(self.beats), len(self.pixels), len(self.controls), len(self.outputs),
                  len(self.checkpoints), self.status, self.marked_output, self.marked_start]
        info = header + self.controls + self.outputs + [word for pair in self.checkpoints for word in pair]
        base = os.path.join(HERE, self.name)
        hex_lines(base + ".beats.hex", f"{self.name}, sample stream beats {{flags, tdata}}",
                  [(flags << 64) | data for flags, data in self.beats], 17)
        hex_lines(base + ".pixels.hex", f"{self.name}, expected m_axis_tdata", self.pixels, 8)
        hex_lines(base + ".info.hex", f"{self.name}, header, controls, output tiles, checkpoints", info, 8)
        print(f"{self.name}: {len(self.beats)} beats, {len(self.outputs)} output tiles, "
              f"{len(self.pixels)} pixel words, status {self.status:06x}")


def stream_run(name, comment, tiles, rng=None, gap_rate=0.0):
    """A run whose stream is sent as written: tiles is a list of (beats, ctrl)."""
    run = Run(name, comment)
    stream = StreamSink(run)
    for beats, control in tiles:
        stream.add(beats, control)
    stream.finish()
    if rng is not None and gap_rate:
        for beat in run.beats:
            if rng.random() < gap_rate:
                beat[0] |= FLAG_GAP
    return run


class StreamSink:
    """Feeds beats through the stream model and records controls, outputs and checkpoints."""

    def __init__(self, run):
        self.run = run
        self.model = model.StreamModel()
        self.last_start = None

    def add(self, beats, control=None):
        for flags, data in beats:
            if flags & FLAG_TUSER:
                if control is None:
                    raise ValueError("a tile start needs a control word")
                if self.last_start is not None and len(self.run.beats) - self.last_start < 100:
                    if self.run.controls[-1] != control:
                        raise ValueError("control changed less than 100 beats after the previous start")
                self.last_start = len(self.run.beats)
                self.run.controls.append(control)
                self.model.control = ctrl_fields(control)
            before = len(self.model.pixels)
            self.model.beat(data, flags & FLAG_TUSER, flags & FLAG_TLAST)
            self.run.beats.append([flags, data])
            if len(self.model.pixels) > before:
                self.run.add_output(self.model.pixels[before:])
            if flags & FLAG_CHECKPOINT:
                self.run.checkpoints.append((len(self.model.pixels), self.model.status))

    def checkpoint(self):
        self.run.beats[-1][0] |= FLAG_CHECKPOINT
        self.run.checkpoints.append((len(self.model.pixels), self.model.status))

    def finish(self):
        self.run.status = self.model.status


def junk_beats(rng, count, tlast=False):
    return [[FLAG_TLAST if tlast else 0, rng.getrandbits(64)] for _ in range(count)]


def describe(name, tile, control):
    values = tile.values(*ctrl_fields(control))
    saturated = sum(value == 65535 for value in values)
    print(f"  {name}: mode {control & 3} shift {control >> 8}, values {min(values)}..{max(values)}, "
          f"{saturated} saturated, {bank_cycles(tile.table)} issue cycles")


# RUNS
def run_workload(rng):
    tiles = [Tile(table_distinct(rng), samples_scene(rng)),
             Tile(table_groups(rng), samples_scene(rng)),
             Tile(table_distinct(rng), samples_uniform(rng)),
             Tile(table_balanced(rng), samples_scene(rng, amplitude=9000.0, noise=9000.0))]
    controls = [ctrl_word(0, tiles[0].fitting_shift(0)),
                ctrl_word(1, tiles[1].fitting_shift(1)),
                ctrl_word(2, 17),
                ctrl_word(3, 20)]
    for index, (tile, control) in enumerate(zip(tiles, controls)):
        describe(f"workload tile {index}", tile, control)
    run = stream_run("workload", "back-to-back tiles", [(tile.beats(), control) for tile, control in zip(tiles, controls)])
    run.marked_output = 1
    run.marked_start = 1
    return run


def run_conflicts(rng):
    tile = Tile(table_one_bank(rng), samples_scene(rng))
    control = ctrl_word(0, tile.fitting_shift(0))
    describe("conflicts", tile, control)
    return stream_run("conflicts", "all reads of a pixel in one bank", [(tile.beats(), control)])


def run_extremes(rng):
    tile = Tile(table_regions(rng, 8), samples_extreme(rng))
    control = ctrl_word(0, 26)
    describe("extremes", tile, control)
    return stream_run("extremes", "zero, full-scale and -32768 samples", [(tile.beats(), control)], rng, 0.02)


def run_modes(rng):
    sparse = Tile(table_balanced(rng), samples_sparse(rng, density=0.015, largest=1))
    sparse_two = Tile(table_groups(rng), samples_sparse(rng, density=0.03, largest=1))
    scene = Tile(table_balanced(rng), samples_scene(rng))
    uniform = Tile(table_groups(rng), samples_uniform(rng))
    plan = [(sparse, ctrl_word(0, 0)), (scene, ctrl_word(1, 31)), (sparse_two, ctrl_word(2, 1)),
            (uniform, ctrl_word(3, 19)), (sparse_two, ctrl_word(0, 1))]
    for index, (tile, control) in enumerate(plan):
        describe(f"modes tile {index}", tile, control)
    return stream_run("modes", "modes 0 to 3, shifts 0, 1, 19 and 31", [(tile.beats(), control) for tile, control in plan])


def run_errors(rng):
    run = Run("errors", "framing and tlast errors")
    sink = StreamSink(run)
    first = Tile(table_balanced(rng), samples_scene(rng))
    second = Tile(table_groups(rng), samples_scene(rng))
    third = Tile(table_balanced(rng), samples_uniform(rng))
    control_a = ctrl_word(0, first.fitting_shift(0))
    control_b = ctrl_word(1, second.fitting_shift(1))
    control_c = ctrl_word(0, third.fitting_shift(0))

    # Beats without tuser while a tile start is expected, two in consecutive cycles
    sink.add(junk_beats(rng, 2))
    sink.add(junk_beats(rng, 1, tlast=True))
    sink.checkpoint()

    # Tile with misplaced tlast, two of them on consecutive beats
    beats = first.beats()
    beats[100][0] |= FLAG_TLAST
    beats[BEATS * 4 + 511][0] &= ~FLAG_TLAST
    beats[BEATS * 8 + 10][0] |= FLAG_TLAST
    beats[BEATS * 8 + 11][0] |= FLAG_TLAST
    sink.add(beats, control_a)
    sink.checkpoint()

    # Tile cut in event 2 by a tuser beat that also carries a wrong tlast
    beats = second.beats()[:BEATS * 3 + 300]
    sink.add(beats, control_b)
    beats = third.beats()[:5]
    beats[0][0] |= FLAG_TLAST
    sink.add(beats, control_b)

    # Two tile starts in consecutive cycles, then a whole tile
    sink.add(first.beats()[:1], control_b)
    sink.add(second.beats(), control_b)
    sink.add(junk_beats(rng, 1, tlast=True))
    sink.checkpoint()

    # Tuser on the first beat of event 0
    sink.add(second.beats()[:BEATS], control_a)
    sink.add(third.beats(), control_c)
    sink.checkpoint()

    # Tile cut in event 10 after ten events were computed, then a whole tile.
    # The cut tile must leave no output pass pending.
    sink.add(first.beats()[:BEATS * 11 + 7], control_a)
    sink.add(second.beats(), control_c)
    sink.checkpoint()
    sink.finish()
    for beat in run.beats:
        if rng.random() < 0.01:
            beat[0] |= FLAG_GAP
    return run


def run_registers(rng):
    run = Run("registers", "beats that raise frame and tlast errors")
    sink = StreamSink(run)
    sink.add(junk_beats(rng, 1))
    sink.checkpoint()
    start = [[FLAG_TUSER | FLAG_TLAST, rng.getrandbits(64)]]
    sink.add(start, ctrl_word(0, 0))
    sink.checkpoint()
    for _ in range(4):
        sink.add([[FLAG_TUSER, rng.getrandbits(64)]], ctrl_word(0, 0))
    sink.checkpoint()
    for _ in range(4):
        sink.add([[FLAG_TUSER | FLAG_TLAST, rng.getrandbits(64)]], ctrl_word(0, 0))
    sink.checkpoint()
    sink.add([[FLAG_TUSER, rng.getrandbits(64)]], ctrl_word(0, 0))
    sink.add([[FLAG_TUSER, rng.getrandbits(64)]], ctrl_word(0, 0))
    sink.checkpoint()
    sink.finish()
    return run


def library_run(name, comment, library, plan):
    """Runs that send whole tiles of a library in the order of plan.

    ("tile", data, control, alternate) sends library tile data, whose pixels must match
    control, or alternate where it is not None. ("drop", data, control) sends a tile that
    a reset cuts before its output pass, and ("reset",) is a compute domain reset.
    Control entries are data << 16 | control, with DROPPED set for a dropped tile."""
    run = Run(name, comment)
    for tile in library:
        run.beats.extend(tile.beats())
    tiles = 0
    for step in plan:
        if step[0] == "reset":
            tiles = 0
            continue
        if step[0] == "drop":
            _, data, control = step
            run.controls.append(DROPPED | (data << 16) | control)
            continue
        _, data, control, alternate = step
        run.controls.append((data << 16) | control)
        words = [model.pixel_word(tiles, pixel, value)
                 for pixel, value in enumerate(library[data].values(*ctrl_fields(control)))]
        other = None
        if alternate is not None:
            other = [model.pixel_word(tiles, pixel, value)
                     for pixel, value in enumerate(library[data].values(*ctrl_fields(alternate)))]
        run.add_output(words, other)
        tiles = (tiles + 1) & model.COUNT_MASK
    run.status = tiles
    return run


def transfer_library(rng):
    first = ctrl_word(*CONTROL_A)
    second = ctrl_word(*CONTROL_B)
    library = []
    while len(library) < 2:
        tile = Tile(table_balanced(rng), samples_small(rng))
        if not distinguishes(tile, first, second):
            raise ValueError("a torn control word would go unseen in a transfer tile")
        library.append(tile)
    for index, tile in enumerate(library):
        describe(f"transfer tile {index}", tile, first)
        describe(f"transfer tile {index}", tile, second)
    return library, first, second


def run_resets(rng):
    library = [Tile(table_balanced(rng), samples_scene(rng)),
               Tile(table_groups(rng), samples_scene(rng)),
               Tile(table_balanced(rng), samples_uniform(rng))]
    controls = [ctrl_word(0, library[0].fitting_shift(0)), ctrl_word(1, library[1].fitting_shift(1)),
                ctrl_word(2, 18), ctrl_word(0, library[0].fitting_shift(0) + 2),
                ctrl_word(3, 23), ctrl_word(1, library[2].fitting_shift(1)),
                ctrl_word(0, library[0].fitting_shift(0) + 1), ctrl_word(2, 17)]
    reset_control = ctrl_word(0, 0)
    plan = [
        ("tile", 0, controls[0], reset_control),    # both resets from the random start
        ("tile", 1, controls[1], None),             # cut mid-pass by a compute reset
        ("reset",),
        ("tile", 2, controls[2], None),             # CTRL written while the compute domain is in reset
        ("tile", 0, controls[3], None),             # a fabric reset while it loads
        ("drop", 1, controls[4]),                   # fabric reset, then a compute reset mid-compute
        ("reset",),
        ("tile", 2, controls[5], None),
        ("drop", 0, controls[6]),                   # both resets at the minimum while it loads
        ("reset",),
        ("tile", 0, controls[6], reset_control),    # cut mid-pass by both resets, longer
        ("reset",),
        ("tile", 1, controls[7], reset_control),
    ]
    for index, control in enumerate(controls):
        describe(f"resets control {index}", library[0], control)
    return library_run("resets", "tile library for the reset run", library, plan)


def transfer_controls(run, offsets, first, second):
    """Control entries of a transfer run: per trial data << 16 | new, old, offset."""
    entries = []
    for trial, offset in enumerate(offsets):
        old, new = (first, second) if trial % 2 == 0 else (second, first)
        entries += [((trial % 2) << 16) | new, old, offset & 0xFFFFFFFF]
    run.controls = entries


def run_transfer_fabric(rng):
    library, first, second = transfer_library(rng)
    plan = []
    for trial, _ in enumerate(FABRIC_TRIAL_OFFSETS):
        old, new = (first, second) if trial % 2 == 0 else (second, first)
        plan.append(("tile", trial % 2, new, old))
    run = library_run("transfer_fabric", "fabric reset in each cycle of a control word transfer", library, plan)
    transfer_controls(run, FABRIC_TRIAL_OFFSETS, first, second)
    return run


def run_transfer_core(rng):
    library, first, second = transfer_library(rng)
    plan = []
    for trial, _ in enumerate(CORE_TRIAL_OFFSETS):
        new = second if trial % 2 == 0 else first
        plan.append(("reset",))
        plan.append(("tile", trial % 2, new, None))
    run = library_run("transfer_core", "compute reset in each cycle of a control word transfer", library, plan)
    transfer_controls(run, CORE_TRIAL_OFFSETS, first, second)
    return run


def run_control_replaced(rng):
    tile = Tile(table_balanced(rng), samples_scene(rng))
    taken = ctrl_word(2, tile.fitting_shift(2))
    written = ctrl_word(1, tile.fitting_shift(1))
    reset_control = ctrl_word(0, 0)
    taken_values = tile.values(*ctrl_fields(taken))
    written_values = tile.values(*ctrl_fields(written))
    reset_values = tile.values(*ctrl_fields(reset_control))
    if taken_values in (written_values, reset_values):
        raise ValueError("a tile imaged with the control word taken before the reset would pass")
    if written_values == reset_values:
        raise ValueError("the written and the reset control word give the same pixels")
    for name, control in (("taken", taken), ("written", written), ("reset", reset_control)):
        describe(f"control_replaced {name}", tile, control)
    print(f"  control_replaced: the taken word changes {sum(a != b for a, b in zip(taken_values, written_values))} "
          f"pixels against the written word and {sum(a != b for a, b in zip(taken_values, reset_values))} "
          f"against the reset word")

    # Control entries hold, per trial, data << 16 | the written CTRL, the taken CTRL and
    # the offset of the fabric reset.
    plan = []
    for _ in REPLACED_OFFSETS:
        plan += [("reset",), ("tile", 0, written, reset_control)]
    run = library_run("control_replaced", "compute reset with CTRL replaced during it", [tile], plan)
    run.controls = []
    for offset in REPLACED_OFFSETS:
        run.controls += [written, taken, offset & 0xFFFFFFFF]
    return run


def run_bus_reset(rng):
    run = Run("bus_reset", "frame errors that raise irq before each fabric reset")
    sink = StreamSink(run)
    for _ in range(BUS_RESETS):
        sink.add(junk_beats(rng, 1))
        sink.checkpoint()
    sink.finish()
    return run


def main():
    runs = [
        (run_workload, 101), (run_conflicts, 102), (run_extremes, 103), (run_modes, 104),
        (run_errors, 105), (run_registers, 106), (run_resets, 107),
        (run_transfer_fabric, 108), (run_transfer_core, 109),
        (run_control_replaced, 110), (run_bus_reset, 111),
    ]
    chosen = sys.argv[1:]
    total = 0
    for function, seed in runs:
        if chosen and function.__name__[len("run_"):] not in chosen:
            continue
        run = function(random.Random(seed))
        run.write()
    for name in sorted(os.listdir(HERE)):
        if name.endswith(".hex"):
            total += os.path.getsize(os.path.join(HERE, name))
    print(f"case files: {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
