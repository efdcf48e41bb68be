# Mondego-ACS reference model

from dataclasses import dataclass, field

NUM_PATHS = 4
TAPS = 64
NUM_FILTERS = 32
NUM_BANDWIDTHS = 8
FRAME_SIZE = 64
COUNTER_BITS = 9
FILL_LIMIT = 128

# The host map keeps room for 128 taps per filter, the length of the two-MAC engine. Slots beyond the
# filter length are plain memory that the engine never reads.
TAP_SLOTS = 128

ID_VALUE = 0x41435301
THRESH_RESET = (1890, 3151, 4411, 5671, 6932, 8192, 9452, 11343)
HYST_RESET = 630
EMIN_RESET = 0x00010000
DECAY_RESET = 8

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

WIN = (
    0, 79, 315, 705, 1247, 1935, 2761, 3719, 4799, 5990, 7281, 8660, 10114, 11628, 13187, 14778,
    16383, 17989, 19580, 21139, 22653, 24107, 25486, 26777, 27968, 29048, 30006, 30832, 31520, 32062, 32452, 32688,
    32767, 32688, 32452, 32062, 31520, 30832, 30006, 29048, 27968, 26777, 25486, 24107, 22653, 21139, 19580, 17989,
    16384, 14778, 13187, 11628, 10114, 8660, 7281, 5990, 4799, 3719, 2761, 1935, 1247, 705, 315, 79,
)

WR = (
    32767, 32609, 32137, 31356, 30273, 28898, 27245, 25329, 23170, 20787, 18204, 15446, 12539, 9512, 6393, 3212,
    0, -3212, -6393, -9512, -12539, -15446, -18204, -20787, -23170, -25329, -27245, -28898, -30273, -31356, -32137, -32609,
)

WI = (
    0, -3212, -6393, -9512, -12539, -15446, -18204, -20787, -23170, -25329, -27245, -28898, -30273, -31356, -32137, -32609,
    -32767, -32609, -32137, -31356, -30273, -28898, -27245, -25329, -23170, -20787, -18204, -15446, -12539, -9512, -6393, -3212,
)

UPPER_BINS = range(12, 29)
LOWER_BINS = range(36, 53)


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def bit_reverse6(index):
    result = 0
    for bit in range(6):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def clamp_decay_shift(value):
    return max(4, min(15, value))


# Word formats

def pack_pair(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def unpack_pair(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def pack_job(changed, mute, filter_index):
    return (int(changed) << 7) | (int(mute) << 6) | (filter_index & 0x3F)


def unpack_job(word):
    return (word >> 7) & 1, (word >> 6) & 1, word & 0x3F


def coef_line(filter_index, tap):
    bank, offset = filter_index >> 2, filter_index & 3
    return 4 * TAP_SLOTS * bank + TAP_SLOTS * offset + tap


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def read_coef_file(path, filter_length=TAPS):
    words = read_hex(path)
    if len(words) != NUM_FILTERS * TAP_SLOTS:
        raise ValueError("%s: %d lines, expected %d" % (path, len(words), NUM_FILTERS * TAP_SLOTS))
    filters = []
    for filter_index in range(NUM_FILTERS):
        taps = []
        for tap in range(filter_length):
            imag, real = unpack_pair(words[coef_line(filter_index, tap)])
            taps.append((real, imag))
        filters.append(taps)
    return filters


def write_coef_file(path, filters, filter_length=TAPS):
    words = [0] * (NUM_FILTERS * TAP_SLOTS)
    for filter_index, taps in enumerate(filters):
        if len(taps) != filter_length:
            raise ValueError("filter %d has %d taps, expected %d" % (filter_index, len(taps), filter_length))
        for tap, (real, imag) in enumerate(taps):
            words[coef_line(filter_index, tap)] = pack_pair(imag, real)
    write_hex(path, words)


# FIR engine

def fill_limit(filter_length):
    """Return the saturation value of the fill count. With 128 taps it stops one sample past the filter
    length, so that the changed flag, set while the fill is at most the filter length, clears."""
    return filter_length + 1 if filter_length == TAP_SLOTS else FILL_LIMIT


def fir_output(taps, history, fill):
    """Return y[n] for history[t] = x[n-t]; taps at or beyond fill read as zero."""
    real = imag = 0
    for tap in range(min(fill, len(taps))):
        hr, hi = taps[tap]
        xr, xi = history[tap]
        real = wrap(real + hr * xr - hi * xi, 40)
        imag = wrap(imag + hr * xi + hi * xr, 40)
    return saturate16((real + (1 << 14)) >> 15), saturate16((imag + (1 << 14)) >> 15)


# Deviation tracker

def discriminator(output, previous):
    yr, yi = output
    pr, pi = previous
    return yr * pr + yi * pi, yi * pr - yr * pi


def cordic_angle(dr, di):
    """Return the angle of (dr, di) with 32768 = pi, as a signed 16-bit value."""
    if dr < 0:
        if di >= 0:
            x, y, z = di, -dr, 16384
        else:
            x, y, z = -di, dr, -16384
    else:
        x, y, z = dr, di, 0
    x, y = wrap(x, 36), wrap(y, 36)

    for step, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x, y, z = wrap(x, 36), wrap(y, 36), wrap(z, 18)
    return wrap(z, 16)


def deviation_code(output, previous):
    angle = cordic_angle(*discriminator(output, previous))
    return 32767 if angle == -32768 else abs(angle)


def update_peak(peak, deviation, decay_shift):
    return max(deviation << 8, peak - (peak >> decay_shift))


# Bandwidth controller

def lock_rule(bandwidth, lock):
    """Return (effective bandwidth, mute) for a requested bandwidth and the bank locks."""
    def unlocked(candidate):
        return not (lock >> candidate) & 1

    if unlocked(bandwidth):
        return bandwidth, False
    for candidate in range(bandwidth + 1, NUM_BANDWIDTHS):
        if unlocked(candidate):
            return candidate, False
    for candidate in range(bandwidth - 1, -1, -1):
        if unlocked(candidate):
            return candidate, False
    return bandwidth, True


def offset_rule(upper, lower, energy_min):
    if upper > energy_min and upper > 4 * lower:
        return 1
    if lower > energy_min and lower > 4 * upper:
        return 2
    if upper > energy_min and lower > energy_min:
        return 3
    return 0


def needed_bandwidth(peak16, thresholds):
    for bandwidth, threshold in enumerate(thresholds):
        if peak16 <= threshold:
            return bandwidth
    return NUM_BANDWIDTHS - 1


class BandwidthController:
    def __init__(self):
        self.restart()

    def restart(self):
        self.bandwidth = NUM_BANDWIDTHS - 1
        self.offset = 0

    def follow_manual(self, settings, path):
        if not settings.auto_mode[path]:
            self.bandwidth = settings.manual_bandwidth[path]
            self.offset = settings.manual_offset[path]

    def peak_strobe(self, peak16, settings, path):
        self.follow_manual(settings, path)
        if not settings.auto_mode[path]:
            return
        need = needed_bandwidth(peak16, settings.thresholds)
        if need > self.bandwidth:
            self.bandwidth = need
        elif self.bandwidth > 0 and peak16 + settings.hysteresis < settings.thresholds[self.bandwidth - 1]:
            self.bandwidth -= 1

    def publish(self, upper, lower, settings, path):
        self.follow_manual(settings, path)
        if settings.auto_mode[path]:
            self.offset = offset_rule(upper, lower, settings.energy_min)

    def decision(self, settings, path):
        """Return (filter, mute) as the engine latches it at job start."""
        self.follow_manual(settings, path)
        bandwidth, mute = lock_rule(self.bandwidth, settings.lock)
        return 4 * bandwidth + self.offset, mute


# Spectrum monitor

def window_load(frame):
    """Return the working frame in bit-reversed order, as (real, imag) pairs."""
    work = [None] * FRAME_SIZE
    for index, (real, imag) in enumerate(frame):
        weight = WIN[index]
        work[bit_reverse6(index)] = ((real * weight + (1 << 15)) >> 16, (imag * weight + (1 << 15)) >> 16)
    return work


def fft64(work):
    """Transform the bit-reversed working frame in place, halving at every stage."""
    for stage in range(6):
        half = 1 << stage
        for top in range(FRAME_SIZE):
            if top & half:
                continue
            bottom = top + half
            k = (top % half) * (32 >> stage)
            ar, ai = work[top]
            br, bi = work[bottom]
            tr = (br * WR[k] - bi * WI[k] + (1 << 14)) >> 15
            ti = (br * WI[k] + bi * WR[k] + (1 << 14)) >> 15
            work[top] = (wrap((ar + tr) >> 1, 16), wrap((ai + ti) >> 1, 16))
            work[bottom] = (wrap((ar - tr) >> 1, 16), wrap((ai - ti) >> 1, 16))
    return work


def power_spectrum(work):
    return [real * real + imag * imag for real, imag in work]


def average_power(power, averages):
    if averages is None:
        return list(power)
    return [old + ((new - old) >> 3) for new, old in zip(power, averages)]


def side_energies(averages):
    upper = sum(averages[k] for k in UPPER_BINS) >> 4
    lower = sum(averages[k] for k in LOWER_BINS) >> 4
    return upper, lower


def monitor_frame(frame, averages):
    """Return (new averages, upper, lower) for one 64-sample frame."""
    new_averages = average_power(power_spectrum(fft64(window_load(frame))), averages)
    return (new_averages,) + side_energies(new_averages)


# Settings and one path

@dataclass
class Settings:
    decay_shift: int = DECAY_RESET
    thresholds: tuple = THRESH_RESET
    hysteresis: int = HYST_RESET
    energy_min: int = EMIN_RESET
    lock: int = 0
    monitor_enable: bool = True
    decimation: int = 0
    auto_mode: tuple = (True,) * NUM_PATHS
    manual_bandwidth: tuple = (7,) * NUM_PATHS
    manual_offset: tuple = (0,) * NUM_PATHS


@dataclass
class JobRecord:
    output: tuple
    filter_index: int
    mute: bool
    changed: bool
    fill: int
    peak16: int = 0
    published: bool = False

    def flt_word(self):
        return pack_job(self.changed, self.mute, self.filter_index)


@dataclass
class PathModel:
    path: int
    filters: list
    settings: Settings
    filter_length: int = TAPS
    current_filter: int = 0
    current_mute: bool = False
    controller: BandwidthController = field(default_factory=BandwidthController)

    def __post_init__(self):
        self.restart()

    def restart(self):
        self.count = 0
        self.history = []
        self.first_job = True
        self.previous_output = (0, 0)
        self.peak = 0
        self.controller.restart()
        self.frame = []
        self.frame_valid = False
        self.averages = None
        self.pending = None
        self.side_upper = 0
        self.side_lower = 0

    def step(self, sample):
        settings = self.settings
        n = self.count
        fill = min(n + 1, fill_limit(self.filter_length))
        self.history.insert(0, sample)
        del self.history[self.filter_length:]

        # latch the job, before any publish at this capture
        filter_index, mute = self.controller.decision(settings, self.path)
        # A filter still filling gives partial sums, which the tracker must not read
        changed = self.first_job or fill <= self.filter_length or (filter_index, mute) != (self.current_filter, self.current_mute)
        self.first_job = False
        self.current_filter, self.current_mute = filter_index, mute

        published = self.monitor_capture(n, sample)

        # filter the sample
        output = (0, 0) if mute else fir_output(self.filters[filter_index], self.history, fill)

        # track deviation
        if not changed:
            deviation = deviation_code(output, self.previous_output)
            self.peak = update_peak(self.peak, deviation, clamp_decay_shift(settings.decay_shift))
            self.controller.peak_strobe(self.peak >> 8, settings, self.path)
        self.previous_output = output

        self.count += 1
        return JobRecord(output, filter_index, mute, changed, fill, self.peak >> 8, published)

    def monitor_capture(self, n, sample):
        settings = self.settings
        published = False

        # drop frames and the pending publish while the monitor is off
        if not settings.monitor_enable:
            self.frame_valid = False
            self.pending = None
            return False

        # publish the previous frame
        if self.pending is not None and self.pending[0] == n:
            _, self.side_upper, self.side_lower = self.pending
            self.pending = None
            self.controller.publish(self.side_upper, self.side_lower, settings, self.path)
            published = True

        # capture into the frame
        index = n % FRAME_SIZE
        frame_number = (n >> 6) & 7
        if index == 0:
            self.frame = []
            self.frame_valid = frame_number % (1 << settings.decimation) == 0
        if self.frame_valid:
            self.frame.append(sample)
            if index == FRAME_SIZE - 1:
                self.averages, upper, lower = monitor_frame(self.frame, self.averages)
                self.pending = (n + 17, upper, lower)
                self.frame_valid = False
        return published

    def registers(self):
        """Return PEAK, SIDE_UPPER, SIDE_LOWER and PATH_STATUS[6:0]."""
        status = (int(self.current_mute) << 6) | self.current_filter
        return [self.peak >> 8, self.side_upper, self.side_lower, status]


# Whole block

def run_block(filters, inputs, enabled, settings, changes=None, filter_length=TAPS):
    """Run the enabled paths over inputs[p][n]; changes maps n to settings updates applied before sample n."""
    models = [PathModel(path, filters, settings, filter_length) for path in range(NUM_PATHS)]
    records = [[] for _ in range(NUM_PATHS)]
    length = max(len(samples) for samples in inputs)
    for n in range(length):
        for name, value in (changes or {}).get(n, {}).items():
            setattr(settings, name, value)
        for path in range(NUM_PATHS):
            if path in enabled and n < len(inputs[path]):
                records[path].append(models[path].step(inputs[path][n]))
    return models, records
