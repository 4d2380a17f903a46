from dataclasses import dataclass

from gen_tables import chroma_table, luma_table, sine_table

HY = luma_table()
HC = chroma_table()
SIN = sine_table()


@dataclass(frozen=True)
class Raster:
    name: str
    line_cycles: int
    lines: int
    first_active: int
    last_active: int
    sync: int
    burst_start: int
    burst_length: int
    active_start: int
    active_length: int
    pixels: int

    @property
    def input_line_cycles(self):
        return self.line_cycles * 3 // 4


RASTERS = {
    0: Raster("1080p25", 3520, 1125, 42, 1121, 132, 160, 120, 640, 2560, 1920),
    1: Raster("720p25", 5280, 750, 26, 745, 88, 108, 80, 360, 1708, 1280),
    2: Raster("720p30", 4400, 750, 26, 745, 88, 108, 80, 360, 1708, 1280),
    3: Raster("720p50", 2640, 750, 26, 745, 88, 108, 80, 360, 1708, 1280),
    4: Raster("720p60", 2200, 750, 26, 745, 88, 108, 80, 360, 1708, 1280),
}

VSYNC_LINES = range(1, 6)


def raster_of(config):
    return RASTERS.get(config["RASTER"], RASTERS[0])


# registers: address, name, width, signed, reset

REGISTERS = [
    (0x00, "RASTER", 3, False, 0),
    (0x01, "M00", 14, True, 2560),
    (0x02, "M01", 14, True, 0),
    (0x03, "M02", 14, True, 0),
    (0x04, "M10", 14, True, 0),
    (0x05, "M11", 14, True, 2048),
    (0x06, "M12", 14, True, 0),
    (0x07, "M20", 14, True, 0),
    (0x08, "M21", 14, True, 0),
    (0x09, "M22", 14, True, 2048),
    (0x0A, "OFF0", 11, True, -40),
    (0x0B, "OFF1", 11, True, 0),
    (0x0C, "OFF2", 11, True, 0),
    (0x0D, "WIN", 8, False, 0x53),
    (0x0E, "NCO_FCW_LO", 16, False, 0x6666),
    (0x0F, "NCO_FCW_HI", 16, False, 0x3666),
    (0x10, "BURST_AMP", 9, False, 256),
    (0x11, "PE_GAIN", 6, False, 8),
    (0x12, "BLANK_LVL", 10, False, 256),
    (0x13, "SYNC_LVL", 10, False, 16),
    (0x14, "NCO_PHASE", 16, False, 0),
]

REGISTER_BY_NAME = {name: (address, width, signed, reset)
                    for address, name, width, signed, reset in REGISTERS}
REGISTER_BY_ADDRESS = {address: name for address, name, _, _, _ in REGISTERS}


def field_value(name, data):
    _, width, signed, _ = REGISTER_BY_NAME[name]
    value = data & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


def default_config():
    return {name: reset for _, name, _, _, reset in REGISTERS}


def make_config(overrides=None):
    config = default_config()
    for name, value in (overrides or {}).items():
        if name not in REGISTER_BY_NAME:
            raise KeyError(f"unknown register {name}")
        config[name] = field_value(name, value)
    return config


def fcw(config):
    return (config["NCO_FCW_HI"] << 16) | config["NCO_FCW_LO"]


def window_limits(config):
    return config["WIN"] & 0xF, config["WIN"] >> 4


# packets

PACKET_ID = 0x51


def encode_packet(address, data):
    high = (data >> 8) & 0xFF
    low = data & 0xFF
    checksum = (PACKET_ID + address + high + low) & 0xFF
    return [0x00, 0xFF, 0xFF, PACKET_ID, address, high, low, checksum]


def config_packets(overrides):
    return [encode_packet(REGISTER_BY_NAME[name][0], value) for name, value in overrides.items()]


# pixel patterns

def pattern_pixels(pattern, line, pixel_count):
    """Luma and chroma bytes of input active line `line`, chroma as Cb, Cr, Cb, ..."""
    luma = []
    chroma = []
    for n in range(pixel_count):
        q = n >> 1
        if pattern == "ramp":
            luma.append(16 + (3 * n + 5 * line) % 220)
            if n % 2 == 0:
                chroma.append(128 + (7 * q + line) % 97 - 48)
            else:
                chroma.append(128 + (5 * q + 3 * line) % 89 - 44)
        elif pattern == "virus":
            luma.append(235 if n % 2 else 16)
            chroma.append(128)
        else:
            raise ValueError(f"unknown pattern {pattern}")
    return luma, chroma


# receiver packing

def pack_line(luma, chroma):
    words = []
    for q in range(min(len(luma) // 2, 1024)):
        low = (luma[2 * q] << 8) | chroma[2 * q]
        high = (luma[2 * q + 1] << 8) | chroma[2 * q + 1]
        words.append((high << 16) | low)
    return words


def unpack_words(words, pixel_count):
    """Luma per pixel and Cb, Cr per pair from the line store words."""
    luma = []
    cb = []
    cr = []
    for q in range(pixel_count // 2):
        word = words[q] if q < len(words) else 0
        luma += [(word >> 8) & 0xFF, (word >> 24) & 0xFF]
        cb.append(word & 0xFF)
        cr.append((word >> 16) & 0xFF)
    return luma, cb, cr


# colour path

def sat11(value):
    return max(-1024, min(1023, value))


def upsample(pairs, pixel_count):
    last = len(pairs) - 1
    values = []
    for n in range(pixel_count):
        q = n >> 1
        if n % 2 == 0:
            values.append(pairs[q])
        else:
            values.append((pairs[q] + pairs[min(q + 1, last)] + 1) >> 1)
    return values


def colour_matrix(config, luma, cb444, cr444):
    rows = [(config["M00"], config["M01"], config["M02"], config["OFF0"]),
            (config["M10"], config["M11"], config["M12"], config["OFF1"]),
            (config["M20"], config["M21"], config["M22"], config["OFF2"])]
    outputs = ([], [], [])
    for a, cb, cr in zip(luma, cb444, cr444):
        b = cb - 128
        c = cr - 128
        for output, (ma, mb, mc, offset) in zip(outputs, rows):
            output.append(sat11(((ma * a + mb * b + mc * c + 512) >> 10) + offset))
    return outputs


def colour_path(config, words):
    """Matrix outputs (Y', U', V') per input pixel of one active line."""
    pixel_count = raster_of(config).pixels
    luma, cb, cr = unpack_words(words, pixel_count)
    return colour_matrix(config, luma, upsample(cb, pixel_count), upsample(cr, pixel_count))


# interpolators

def interpolate(pixels, table, taps, sample_count):
    coefficients = table[taps - 3]
    half = (taps - 1) >> 1
    size = len(pixels)
    samples = []
    for m in range(sample_count):
        phase = (3 * m) & 7
        base = (3 * m) >> 3
        total = 0
        for k in range(taps):
            n = base - half + k
            if 0 <= n < size:
                total += coefficients[phase][k] * pixels[n]
        samples.append(sat11((total + 1024) >> 11))
    return samples


def interpolate_line(config, words, taps):
    raster = raster_of(config)
    luma, u, v = colour_path(config, words)
    count = 2 * raster.active_length
    return (interpolate(luma, HY, taps, count),
            interpolate(u, HC, taps, count),
            interpolate(v, HC, taps, count))


# subcarrier and line samples

def table_index(config, sample):
    theta = (config["NCO_PHASE"] * (1 << 16) + sample * fcw(config)) & 0xFFFFFFFF
    return theta >> 22


def clip10(value):
    return max(0, min(1023, value))


def line_kind(raster, line):
    if line in VSYNC_LINES:
        return "vsync"
    if raster.first_active <= line <= raster.last_active:
        return "active"
    return "blank"


def line_samples(config, kind, words=None, taps=4):
    """Clipped samples v[s] of one output line of kind vsync, blank or active."""
    raster = raster_of(config)
    blank = config["BLANK_LVL"]
    sync = config["SYNC_LVL"]
    length = 2 * raster.line_cycles

    if kind == "vsync":
        broad = 2 * (raster.line_cycles - raster.sync)
        return [clip10(sync)] * broad + [clip10(blank)] * (length - broad)

    values = [blank] * length
    for s in range(2 * raster.sync):
        values[s] = sync

    burst_first = 2 * raster.burst_start
    for s in range(burst_first, burst_first + 2 * raster.burst_length):
        index = (table_index(config, s) + 512) & 1023
        values[s] = blank + ((config["BURST_AMP"] * SIN[index] + 512) >> 10)

    if kind == "active":
        luma, u, v = interpolate_line(config, words or [], taps)
        active_first = 2 * raster.active_start
        for m in range(2 * raster.active_length):
            index = table_index(config, active_first + m)
            chroma = (u[m] * SIN[index] + v[m] * SIN[(index + 256) & 1023] + 512) >> 10
            values[active_first + m] = blank + luma[m] + chroma

    return [clip10(value) for value in values]


# pre-emphasis

def pre_emphasis(samples, gain, previous, following):
    """DAC codes e[n] of a run of samples, given the samples either side of it."""
    padded = [previous] + list(samples) + [following]
    emphasised = []
    for n in range(1, len(padded) - 1):
        peak = gain * (2 * padded[n] - padded[n - 1] - padded[n + 1])
        emphasised.append(clip10(padded[n] + ((peak + 32) >> 6)))
    return emphasised


# DAC words

def dac_words(emphasised):
    return [(emphasised[2 * c + 1] << 10) | emphasised[2 * c] for c in range(len(emphasised) // 2)]


def expected_line(config, kind, words=None, taps=4, previous=None, following=None):
    """DAC words of one output line, one per raster cycle from cycle 0.

    The neighbours default to the last sample of a line before (blanking) and the
    first sample of a line after (sync tip) in the same configuration.
    """
    samples = line_samples(config, kind, words, taps)
    if previous is None:
        previous = clip10(config["BLANK_LVL"])
    if following is None:
        following = clip10(config["SYNC_LVL"])
    return dac_words(pre_emphasis(samples, config["PE_GAIN"], previous, following))


def expected_active_line(config, pattern, line, taps=4):
    """DAC words of the output line that shows input active line `line`."""
    raster = raster_of(config)
    luma, chroma = pattern_pixels(pattern, line, raster.pixels)
    return expected_line(config, "active", pack_line(luma, chroma), taps)


def frame_lines(config, active_words, taps=4, lines=None):
    """DAC words of consecutive output lines of one frame with continuous pre-emphasis.

    active_words(j) gives the line store words of input active line j.
    """
    raster = raster_of(config)
    numbers = list(lines) if lines is not None else list(range(1, raster.lines + 1))
    runs = []
    for number in numbers:
        kind = line_kind(raster, number)
        words = active_words(number - raster.first_active) if kind == "active" else None
        runs.append(line_samples(config, kind, words, taps))
    stream = [sample for run in runs for sample in run]
    previous = clip10(config["BLANK_LVL"])
    following = clip10(config["SYNC_LVL"])
    emphasised = pre_emphasis(stream, config["PE_GAIN"], previous, following)
    result = []
    start = 0
    for run in runs:
        result.append(dac_words(emphasised[start:start + len(run)]))
        start += len(run)
    return result


def sync_edge(words, config):
    """First cycle whose earlier sample falls below the sync threshold."""
    threshold = (config["BLANK_LVL"] + config["SYNC_LVL"]) / 2
    for cycle in range(len(words)):
        earlier = words[cycle] & 0x3FF
        before = words[cycle - 1] & 0x3FF
        if earlier < threshold < before:
            return cycle
    return None


# BT.1120 input

def timing_code(v, h, f=0):
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    xy = 0x80 | (f << 6) | (v << 5) | (h << 4) | (p3 << 3) | (p2 << 2) | (p1 << 1) | p0
    return [0xFF, 0x00, 0x00, xy]


def input_line(raster, v, luma=None, chroma=None, packets=()):
    """(luma, chroma) bytes of one input line: EAV, blanking, SAV, then the pixels."""
    total = raster.input_line_cycles
    pixels = raster.pixels
    eav = timing_code(v, 1)
    sav = timing_code(v, 0)
    blanking = total - pixels - 8

    line_luma = eav + [0x10] * blanking + sav
    line_chroma = eav + [0x80] * blanking + sav
    if v == 0:
        line_luma += list(luma)
        line_chroma += list(chroma)
    else:
        body = [byte for packet in packets for byte in packet]
        if len(body) > pixels:
            raise ValueError("packets do not fit between SAV and EAV")
        line_luma += body + [0x10] * (pixels - len(body))
        line_chroma += [0x80] * pixels
    return list(zip(line_luma, line_chroma))


class Receiver:
    """Pixel-domain behaviour: timing codes, line packing, packets and commit."""

    def __init__(self):
        self.history = []
        self.in_line = False
        self.line_vertical = 1
        self.previous_vertical = 1
        self.bytes = []
        self.count = 0
        self.shadow = default_config()
        self.shadow_error = 0
        self.commits = []
        self.frame_starts = []
        self.lines = {}
        self.packet = []

    def valid_code(self, xy):
        f = (xy >> 6) & 1
        v = (xy >> 5) & 1
        h = (xy >> 4) & 1
        return xy == timing_code(v, h, f)[3]

    def cycle(self, luma, chroma):
        self.history = (self.history + [luma])[-4:]
        code = (len(self.history) == 4 and self.history[:3] == [0xFF, 0x00, 0x00]
                and self.valid_code(luma))
        if code:
            self.timing_reference((luma >> 5) & 1, (luma >> 4) & 1)
            return
        if not self.in_line:
            return
        if self.line_vertical == 0:
            self.bytes.append((luma, chroma))
        else:
            self.parse(luma)

    def timing_reference(self, v, h):
        self.packet = []
        if h == 0:
            self.in_line = True
            self.line_vertical = v
            self.bytes = []
            if v == 0 and self.previous_vertical == 1:
                self.frame_starts.append(self.count)
                committed = dict(self.shadow)
                self.commits.append((committed, self.shadow_error))
                self.shadow_error = 0
            self.previous_vertical = v
            return
        if self.in_line and self.line_vertical == 0:
            # the three preamble bytes of the EAV were taken as pixels
            pixels = self.bytes[:-3]
            luma = [pixel[0] for pixel in pixels]
            chroma = [pixel[1] for pixel in pixels]
            self.lines[self.count % 16] = pack_line(luma, chroma)
            self.count = (self.count + 1) % 16
        self.in_line = False

    def parse(self, byte):
        self.packet.append(byte)
        header = [0x00, 0xFF, 0xFF, PACKET_ID]
        position = len(self.packet) - 1
        if position < 4 and byte != header[position]:
            self.packet = [byte] if byte == 0x00 else []
            return
        if len(self.packet) < 8:
            return
        _, _, _, _, address, high, low, checksum = self.packet
        self.packet = []
        if (PACKET_ID + address + high + low) & 0xFF != checksum:
            self.shadow_error = 1
            return
        name = REGISTER_BY_ADDRESS.get(address)
        if name is not None:
            self.shadow[name] = field_value(name, (high << 8) | low)
