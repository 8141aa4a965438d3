"""Bit-exact reference model of demod, free of cycle timing."""

import tables

SETUP = 0xFFFFF
BLOCK = 256
OFFSET_LIMIT = 3840

# Registers
CTRL = 0x001
MODE = 0x002
OFFSET = 0x003
STEP = 0x004
SPACING = 0x005
DES_AMP = 0x006
NOISE_TARGET = 0x007
INIT_PHASE = 0x008
INIT_GAIN = 0x009
MEM_CTRL = 0x020
MEM_WDATA_LO = 0x021
MEM_WDATA_HI = 0x022

SHADOWED = (MODE, OFFSET, STEP, SPACING, DES_AMP, NOISE_TARGET)
NOT_MODELLED = (CTRL, MEM_CTRL, MEM_WDATA_LO, MEM_WDATA_HI)

RESET_VALUES = {
    MODE: 0x22,
    OFFSET: 0,
    STEP: 0x1010_1010,
    SPACING: 0x100,
    DES_AMP: 0x400,
    NOISE_TARGET: 0x0800,
    INIT_PHASE: 0,
    INIT_GAIN: 0x0200_0200,
}

FIELD_MASKS = {
    MODE: 0x33,
    OFFSET: 0xFFF,
    STEP: 0xFFFF_FFFF,
    SPACING: 0xFFF,
    DES_AMP: 0x7FF,
    NOISE_TARGET: 0xFFFF,
    INIT_PHASE: 0xFFFF_FFFF,
    INIT_GAIN: 0x0FFF_07FF,
}

# Switch lead J by constellation
SWITCH_LEAD = {0: 14, 1: 8, 2: 5}

CONSTELLATIONS = [tables.constellation(code) for code in range(3)]
BITS = [tables.bits_per_symbol(code) for code in range(3)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def constellation_of(code):
    """MODCOD and OWN_MOD code 3 act as 16APSK."""
    return min(code, 2)


# Arithmetic

def phasor(amplitude, phase):
    cos, sin = tables.cos_sin(phase & 0xFFFF)
    return ((amplitude * cos + 512) >> 10, (amplitude * sin + 512) >> 10)


def point_product(phasor_value, point):
    p_i, p_q = phasor_value
    c_i, c_q = point
    return (saturate((p_i * c_i - p_q * c_q + 256) >> 9, 12),
            saturate((p_i * c_q + p_q * c_i + 256) >> 9, 12))


def residual(z, point):
    return (saturate(z[0] - point[0], 11), saturate(z[1] - point[1], 11))


def metric(r):
    return (r[0] * r[0] + r[1] * r[1]) >> 6


def llr(min0, min1, scale):
    return saturate(((min1 - min0) * scale + 2048) >> 12, 8)


def bank_points(constellation, des_amp, theta_d):
    gain = phasor(des_amp, theta_d)
    return [point_product(gain, point) for point in CONSTELLATIONS[constellation]]


def replica_phasors(theta_o, rho, spacing):
    return [phasor(rho, (theta_o + (2 * k - 3) * spacing) & 0xFFFF) for k in range(4)]


def replica_cloud(phasors, own_constellation, label):
    points = CONSTELLATIONS[own_constellation]
    own_point = points[label & (len(points) - 1)]
    return [point_product(replica, own_point) for replica in phasors]


def score(y, bank, cloud, bits):
    """Per-bit minima and the winner (key, d, k, metric, residual) of one symbol."""
    min0 = [None] * bits
    min1 = [None] * bits
    winner = None
    for k, replica in enumerate(cloud):
        z = (y[0] - replica[0], y[1] - replica[1])
        for d, point in enumerate(bank):
            r = residual(z, point)
            m = metric(r)
            key = m * 64 + d * 4 + k
            if winner is None or key < winner[0]:
                winner = (key, d, k, m, r)
            for b in range(bits):
                if (d >> b) & 1:
                    if min1[b] is None or m < min1[b]:
                        min1[b] = m
                elif min0[b] is None or m < min0[b]:
                    min0[b] = m
    return min0, min1, winner


def half_word(llrs):
    """Byte j holds LLR[B - 1 - j], so byte 0 carries the label's MSB."""
    word = 0
    for j, value in enumerate(reversed(llrs)):
        word |= unsigned(value, 8) << (8 * j)
    return word


# Registers and epochs

def write_register(registers, address, data):
    if address in NOT_MODELLED:
        raise ValueError(f"register 0x{address:03X} is not modelled")
    if address not in FIELD_MASKS:
        return
    value = data & FIELD_MASKS[address]
    if address == OFFSET:
        value = min(value, OFFSET_LIMIT)
    registers[address] = value


class Settings:
    """Register values that one epoch uses."""

    def __init__(self, registers):
        mode = registers[MODE]
        step = registers[STEP]
        self.modcod = mode & 3
        self.constellation = constellation_of(mode & 3)
        self.own_constellation = constellation_of((mode >> 4) & 3)
        self.bits = BITS[self.constellation]
        self.offset = registers[OFFSET]
        self.mu_d = step & 0xFF
        self.mu_o = (step >> 8) & 0xFF
        self.mu_a = (step >> 16) & 0xFF
        self.mu_n = (step >> 24) & 0xFF
        self.spacing = registers[SPACING]
        self.des_amp = registers[DES_AMP]
        self.noise_target = registers[NOISE_TARGET]

    @property
    def switch_lead(self):
        return SWITCH_LEAD[self.constellation]


def split_writes(writes):
    """Set-up writes and in-traffic writes, checked for order."""
    setup = []
    traffic = []
    for issue, address, data in writes:
        if address in NOT_MODELLED:
            raise ValueError(f"register 0x{address:03X} is not modelled")
        if issue == SETUP:
            if traffic:
                raise ValueError("set-up write after an in-traffic write")
            setup.append((address, data))
        else:
            if traffic and issue < traffic[-1][0]:
                raise ValueError(f"issue point {issue} is earlier than the write before it")
            traffic.append((issue, address, data))
    return setup, traffic


def epoch_schedule(writes, symbol_count):
    """Start symbol and settings of epoch 0 and of every epoch whose bank is built.

    The schedule depends on the writes alone, so the channel generator can use
    it before the model runs. An epoch whose start lies beyond the last symbol
    still has its bank built and its history word written.
    """
    setup, traffic = split_writes(writes)
    registers = dict(RESET_VALUES)
    for address, data in setup:
        write_register(registers, address, data)
    schedule = [(0, Settings(registers))]

    pending = 0
    for block in range(symbol_count // BLOCK):
        while pending < len(traffic) and traffic[pending][0] // BLOCK <= block:
            _, address, data = traffic[pending]
            if address in SHADOWED:
                write_register(registers, address, data)
            pending += 1
        start = BLOCK * (block + 1) + schedule[-1][1].switch_lead - 1
        schedule.append((start, Settings(registers)))
    return schedule


# Tracker

class Tracker:
    def __init__(self, registers):
        self.theta_d = registers[INIT_PHASE] & 0xFFFF
        self.theta_o = (registers[INIT_PHASE] >> 16) & 0xFFFF
        self.rho = registers[INIT_GAIN] & 0x7FF
        self.scale = (registers[INIT_GAIN] >> 16) & 0xFFF
        self.clear()

    def clear(self):
        self.a_d = 0
        self.a_o = 0
        self.a_r = 0
        self.a_n = 0

    def accumulate(self, r, point, replica, m):
        self.a_d += r[1] * point[0] - r[0] * point[1]
        self.a_o += r[1] * replica[0] - r[0] * replica[1]
        self.a_r += r[0] * replica[0] + r[1] * replica[1]
        self.a_n += m

    def close(self, settings):
        def correction(total):
            return saturate(total >> 14, 16)

        self.theta_d = (self.theta_d + ((correction(self.a_d) * settings.mu_d) >> 8)) & 0xFFFF
        self.theta_o = (self.theta_o + ((correction(self.a_o) * settings.mu_o) >> 8)) & 0xFFFF
        self.rho = max(0, min(2047, self.rho + ((correction(self.a_r) * settings.mu_a) >> 8)))
        noise_error = saturate(settings.noise_target - ((self.scale * (self.a_n >> 8)) >> 8), 16)
        self.scale = max(1, min(4095, self.scale + ((noise_error * settings.mu_n) >> 8)))
        self.clear()

    def history_word(self):
        return ((self.theta_d >> 4)
                | (self.theta_o >> 4) << 12
                | self.rho << 24
                | self.scale << 35)


class Epoch:
    def __init__(self, start, settings, tracker):
        self.start = start
        self.settings = settings
        self.bank = bank_points(settings.constellation, settings.des_amp, tracker.theta_d)
        self.phasors = replica_phasors(tracker.theta_o, tracker.rho, settings.spacing)
        self.scale = tracker.scale


# Output packing

class Packer:
    def __init__(self):
        self.words = []
        self.lower = None
        self.lower_frame = 0

    def push(self, half, frame):
        if frame and self.lower is not None:
            self.words.append((self.lower_frame | 2, self.lower))
            self.lower = None
        if self.lower is None:
            self.lower = half
            self.lower_frame = 1 if frame else 0
        else:
            self.words.append((self.lower_frame, self.lower | half << 32))
            self.lower = None


class Result:
    def __init__(self):
        self.words = []
        self.history = []
        self.symbol_llrs = []
        self.winners = []
        self.epoch_starts = []
        self.write_epochs = []
        self.modcod_mismatches = []
        self.lone_symbol = None


def own_label(own_words, position):
    word = position // 4
    if word >= len(own_words):
        raise ValueError(f"own symbol {position} has not been sent")
    return (own_words[word] >> (4 * (position % 4))) & 0xF


def unpack_symbol(word):
    return (signed(word, 12), signed(word >> 12, 12)), (word >> 31) & 1, (word >> 24) & 3


def run(writes, symbols, own_words):
    """LLR words, history words and epoch facts for one run from start."""
    setup, traffic = split_writes(writes)
    registers = dict(RESET_VALUES)
    for address, data in setup:
        write_register(registers, address, data)
    schedule = epoch_schedule(writes, len(symbols))

    result = Result()
    result.write_epochs = [(issue, address, issue // BLOCK + 1) for issue, address, _ in traffic if address in SHADOWED]
    tracker = Tracker(registers)
    epoch = Epoch(0, schedule[0][1], tracker)
    upcoming = None
    packer = Packer()
    result.epoch_starts.append(0)

    for n, word in enumerate(symbols):
        if upcoming is not None and n == upcoming.start:
            epoch = upcoming
            upcoming = None
            result.epoch_starts.append(n)
        settings = epoch.settings

        # Score the symbol
        y, frame, tag_modcod = unpack_symbol(word)
        if tag_modcod != settings.modcod:
            result.modcod_mismatches.append(n)
        position = n - settings.offset
        if position >= 0:
            cloud = replica_cloud(epoch.phasors, settings.own_constellation, own_label(own_words, position))
        else:
            cloud = [(0, 0)] * 4
        min0, min1, winner = score(y, epoch.bank, cloud, settings.bits)
        llrs = [llr(min0[b], min1[b], epoch.scale) for b in range(settings.bits)]
        result.symbol_llrs.append(llrs)
        result.winners.append(winner)
        packer.push(half_word(llrs), frame)

        # Tracker terms
        _, d, k, m, r = winner
        tracker.accumulate(r, epoch.bank[d], cloud[k], m)

        # Block close and next bank
        if n % BLOCK == BLOCK - 1:
            block = n // BLOCK
            tracker.close(settings)
            start, captured = schedule[block + 1]
            upcoming = Epoch(start, captured, tracker)
            result.history.append(tracker.history_word())

    result.words = packer.words
    result.lone_symbol = packer.lower
    return result
