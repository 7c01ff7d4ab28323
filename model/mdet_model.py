"""Bit-accurate reference model of the Hayle-MDET detector die."""

import collections

K_DEFAULT = 2
CARRIERS = 2048
HISTORY_DEPTH = 12
LOADINGS = (0, 1, 2, 4, 6, 8)

STORE_CHANNEL = 0
STORE_NOISE = 1
STORE_TONEMAP = 2
STORE_COPY = 3

# register map
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
IRQ_ENABLE = 0x03
LLR_CTRL = 0x04
COPY_CTRL = 0x05
CORR_A = 0x06
CORR_B = 0x07
SAT_A = 0x08
SAT_B = 0x09
SAT_C = 0x0A
TH_A = 0x0B
TH_B = 0x0C
TH_C = 0x0D
NOISE_FILL = 0x0E
STORE_ADDR = 0x10
STORE_WDATA0 = 0x11
STORE_CMD = 0x14

RESET_VALUES = {
    CONTROL: 0,
    IRQ_ENABLE: 0,
    LLR_CTRL: 9 | 2 << 4 | 3 << 8,
    COPY_CTRL: 0 | 2 << 1 | 0 << 5 | 1 << 15,
    CORR_A: 16 | 17 << 8 | 18 << 16 | 20 << 24,
    CORR_B: 24,
    SAT_A: 1365 | 1365 << 16,
    SAT_B: 341 | 85 << 16,
    SAT_C: 21,
    TH_A: 16 | 32 << 16,
    TH_B: 159 | 634 << 16,
    TH_C: 2524,
    NOISE_FILL: 1024,
    STORE_ADDR: 0,
    STORE_WDATA0: 0,
    STORE_WDATA0 + 1: 0,
    STORE_WDATA0 + 2: 0,
}

WRITE_MASKS = {
    CONTROL: 0x3,
    IRQ_ENABLE: 0x7E,
    LLR_CTRL: 0x7FF,
    COPY_CTRL: 0x3FFFF,
    CORR_A: 0xFFFFFFFF,
    CORR_B: 0xFF,
    SAT_A: 0x0FFF0FFF,
    SAT_B: 0x0FFF0FFF,
    SAT_C: 0xFFF,
    TH_A: 0x0FFF0FFF,
    TH_B: 0x0FFF0FFF,
    TH_C: 0xFFF,
    NOISE_FILL: 0xFFFF,
    STORE_ADDR: 0x37FF,
    STORE_WDATA0: 0xFFFFFFFF,
    STORE_WDATA0 + 1: 0xFFFFFFFF,
    STORE_WDATA0 + 2: 0xFFFFFFFF,
}


# integer helpers

def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, x))


def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def clamp(x, low, high):
    return max(low, min(high, x))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# configuration

class Config:
    """Datapath settings decoded from the register file."""

    def __init__(self, registers):
        llr = registers[LLR_CTRL]
        self.llr_shift = llr & 0xF
        self.impulse_shift = (llr >> 4) & 0xF
        self.noise_shift = (llr >> 8) & 0x7

        copy = registers[COPY_CTRL]
        self.copy_enable = copy & 1
        self.copies = (copy >> 1) & 0xF
        self.groups = ((copy >> 5) & 0x3FF) + 1
        self.copy_shift = (copy >> 15) & 0x7

        corr_a = registers[CORR_A]
        self.corr = {0: 16,
                     1: corr_a & 0xFF,
                     2: (corr_a >> 8) & 0xFF,
                     4: (corr_a >> 16) & 0xFF,
                     6: (corr_a >> 24) & 0xFF,
                     8: registers[CORR_B] & 0xFF}
        self.saturation = {1: registers[SAT_A] & 0xFFF,
                           2: (registers[SAT_A] >> 16) & 0xFFF,
                           4: registers[SAT_B] & 0xFFF,
                           6: (registers[SAT_B] >> 16) & 0xFFF,
                           8: registers[SAT_C] & 0xFFF}
        self.threshold = {1: registers[TH_A] & 0xFFF,
                          2: (registers[TH_A] >> 16) & 0xFFF,
                          4: registers[TH_B] & 0xFFF,
                          6: (registers[TH_B] >> 16) & 0xFFF,
                          8: registers[TH_C] & 0xFFF}
        self.noise_fill = registers[NOISE_FILL] & 0xFFFF


# channel record

Record = collections.namedtuple(
    "Record", "a b r11 r12 r22 order load0 load1 reserved")


def unpack_record(value):
    def field(low, bits, signed=True):
        raw = (value >> low) & ((1 << bits) - 1)
        return to_signed(raw, bits) if signed else raw

    return Record(a=(field(0, 9), field(9, 9)),
                  b=(field(18, 9), field(27, 9)),
                  r11=field(36, 10, signed=False),
                  r12=(field(46, 10), field(56, 10)),
                  r22=(field(66, 10), field(76, 10)),
                  order=field(86, 1, signed=False),
                  load0=field(87, 4, signed=False),
                  load1=field(91, 4, signed=False),
                  reserved=field(95, 1, signed=False))


def pack_record(record):
    value = 0
    fields = [(record.a[0], 0, 9), (record.a[1], 9, 9),
              (record.b[0], 18, 9), (record.b[1], 27, 9),
              (record.r11, 36, 10),
              (record.r12[0], 46, 10), (record.r12[1], 56, 10),
              (record.r22[0], 66, 10), (record.r22[1], 76, 10),
              (record.order, 86, 1), (record.load0, 87, 4),
              (record.load1, 91, 4), (record.reserved, 95, 1)]
    for content, low, bits in fields:
        value |= to_unsigned(content, bits) << low
    return value


# point grid

def effective_loading(code):
    # Reserved codes count as unloaded everywhere, the output LLR count included.
    return code if code in LOADINGS else 0


def axis_bits(loading):
    if loading == 1:
        return 1, 0
    return loading // 2, loading // 2


def level(m, k):
    if m == 0:
        return 0
    return (2 * k - (1 << m) + 1) << (4 - m)


def gray(k):
    return k ^ (k >> 1)


def label_bits(k, m):
    code = gray(k)
    return [(code >> (m - 1 - position)) & 1 for position in range(m)]


def slice_axis(value, gain, m):
    count = 0
    for j in range(1, 1 << m):
        if value >= (j * (1 << (5 - m)) - 16) * gain:
            count += 1
    return count


def scaled(value, scale):
    return sat(rnd(value * scale, 10), 8)


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


# detector units

def rotate(y1, y2, record):
    a_re, a_im = record.a
    b_re, b_im = record.b
    z1_re = a_re * y1[0] + a_im * y1[1] + b_re * y2[0] + b_im * y2[1]
    z1_im = a_re * y1[1] - a_im * y1[0] + b_re * y2[1] - b_im * y2[0]
    z2_re = -(b_re * y1[0] - b_im * y1[1]) + (a_re * y2[0] - a_im * y2[1])
    z2_im = -(b_re * y1[1] + b_im * y1[0]) + (a_re * y2[1] + a_im * y2[0])
    z1 = (sat(rnd(z1_re, 8), 13), sat(rnd(z1_im, 8), 13))
    z2 = (sat(rnd(z2_re, 8), 13), sat(rnd(z2_im, 8), 13))
    return z1, z2


Candidate = collections.namedtuple("Candidate", "distance index k_i k_q error")


def window(k_hat, m):
    if m == 0:
        return [0]
    if m == 1:
        return [0, 1]
    start = clamp(k_hat - 1, 0, (1 << m) - 3)
    return [start, start + 1, start + 2]


def cand_window(z2, r22, loading, scale):
    m_i, m_q = axis_bits(loading)
    u = (r22[0] * z2[0] + r22[1] * z2[1], r22[0] * z2[1] - r22[1] * z2[0])
    gain = r22[0] ** 2 + r22[1] ** 2
    levels_i = window(slice_axis(u[0], gain, m_i) if m_i else 0, m_i)
    levels_q = window(slice_axis(u[1], gain, m_q) if m_q else 0, m_q)

    candidates = []
    for i_q, k_q in enumerate(levels_q):
        for i_i, k_i in enumerate(levels_i):
            point = (level(m_i, k_i), level(m_q, k_q))
            product = cmul(r22, point)
            error = (z2[0] - product[0], z2[1] - product[1])
            distance = scaled(error[0], scale) ** 2 + scaled(error[1], scale) ** 2
            index = i_q * len(levels_i) + i_i
            candidates.append(Candidate(distance, index, k_i, k_q, error))

    candidates.sort(key=lambda candidate: (candidate.distance, candidate.index))
    return candidates


def cand_select(z2, r22, loading, scale, lanes=K_DEFAULT):
    return cand_window(z2, r22, loading, scale)[:lanes]


def window_counters(window, loading):
    """Per first-stream bit, the value that the nearest point lacks and the smallest D1 in the
    window with that value, or None when every window point shares the bit."""
    m_i, m_q = axis_bits(loading)
    labels = [label_bits(point.k_i, m_i) + label_bits(point.k_q, m_q) for point in window]
    counters = []
    for j in range(loading):
        value = 1 - labels[0][j]
        distances = [point.distance for point, bits in zip(window, labels) if bits[j] == value]
        counters.append((value, min(distances)) if distances else None)
    return counters


Lane = collections.namedtuple(
    "Lane", "distance p_bits q_bits flip_distance p_residual q_residual row1")

DISTANCE_MAX = (1 << 16) - 1


def cand_lane(candidate, z1, record, loading_p, loading_q, scale):
    # Four scaled components of -128 sum to 2^16, one more than the 16 bits
    # of d hold, so d and every d_flip saturate at 2^16 - 1.
    m_pi, m_pq = axis_bits(loading_p)
    p_point = (level(m_pi, candidate.k_i), level(m_pq, candidate.k_q))
    p_bits = label_bits(candidate.k_i, m_pi) + label_bits(candidate.k_q, m_pq)

    product = cmul(record.r12, p_point)
    t = (z1[0] - product[0], z1[1] - product[1])
    r11 = record.r11
    axes = axis_bits(loading_q)
    k_hat = [slice_axis(t[axis], r11, axes[axis]) if axes[axis] else 0 for axis in (0, 1)]
    error = [t[axis] - r11 * level(axes[axis], k_hat[axis]) for axis in (0, 1)]
    error_scaled = [scaled(error[axis], scale) for axis in (0, 1)]
    distance = min(DISTANCE_MAX, candidate.distance + error_scaled[0] ** 2 + error_scaled[1] ** 2)

    # nearest level with each bit flipped
    q_bits = []
    flip_distance = []
    for axis in (0, 1):
        m = axes[axis]
        labels = label_bits(k_hat[axis], m)
        q_bits += labels
        for position in range(m):
            best = None
            for k in range(1 << m):
                if label_bits(k, m)[position] == labels[position]:
                    continue
                gap = abs(t[axis] - r11 * level(m, k))
                if best is None or gap < best[0]:
                    best = (gap, k)
            flipped = scaled(t[axis] - r11 * level(m, best[1]), scale)
            flip_distance.append(min(DISTANCE_MAX, candidate.distance + flipped ** 2
                                     + error_scaled[1 - axis] ** 2))

    p_residual = (sat(candidate.error[0], 10), sat(candidate.error[1], 10))
    q_residual = (sat(error[0], 10), sat(error[1], 10))
    row1 = distance - candidate.distance
    return Lane(distance, p_bits, q_bits, flip_distance, p_residual, q_residual, row1)


def llr_maxlog(lanes, loading_p, loading_q, order, shift, counters=None):
    # best lane: first minimum wins ties
    best = min(range(len(lanes)), key=lambda index: (lanes[index].distance, index))

    p_llrs = []
    p_clipped = []
    for j in range(loading_p):
        minimum = [None, None]
        for lane in lanes:
            value = lane.p_bits[j]
            if minimum[value] is None or lane.distance < minimum[value]:
                minimum[value] = lane.distance

        # A side that no lane holds takes the window's substitute plus the best lane's row-1 part.
        # The sum is left unsaturated, because the LLR only sees its difference to the best d,
        # which is the substitute less the best lane's D1 and fits the 17-bit subtractor.
        counter = counters[j] if counters else None
        if counter is not None and minimum[counter[0]] is None:
            minimum[counter[0]] = counter[1] + lanes[best].row1
        p_clipped.append(minimum[0] is None or minimum[1] is None)

        if minimum[0] is None:
            p_llrs.append(7)
        elif minimum[1] is None:
            p_llrs.append(-7)
        else:
            p_llrs.append(clamp(rnd(minimum[0] - minimum[1], shift), -7, 7))

    q_llrs = []
    for j in range(loading_q):
        minimum = [None, None]
        for lane in lanes:
            for value in (0, 1):
                distance = lane.distance if lane.q_bits[j] == value else lane.flip_distance[j]
                if minimum[value] is None or distance < minimum[value]:
                    minimum[value] = distance
        q_llrs.append(clamp(rnd(minimum[0] - minimum[1], shift), -7, 7))

    energy_row2, energy_row1 = tracker_energies(lanes)
    llrs = p_llrs + q_llrs if order == 0 else q_llrs + p_llrs
    return llrs, energy_row2, energy_row1, best, p_clipped


def residual_energy(residual):
    return min(65535, (residual[0] ** 2 + residual[1] ** 2) >> 2)


def tracker_energies(lanes):
    # Smallest unscaled energy sum, the lowest lane on a tie. The best lane by d would follow
    # the tracker's own estimates, which scale d, and the two rows could drift apart.
    energies = [(residual_energy(lane.p_residual), residual_energy(lane.q_residual)) for lane in lanes]
    chosen = min(range(len(lanes)), key=lambda index: (sum(energies[index]), index))
    return energies[chosen]


# noise tracker

def seed_table():
    return {index: int(2 ** 18 / ((2 * index + 1) ** 0.5) + 0.5) for index in range(16, 64)}


SEED = seed_table()


def rsqrt_newton(n_eff, seed=None):
    """Seed and one Newton step: y1 / 2^(9 - half) is close to 2^14 / sqrt(n_eff)."""
    seed = SEED if seed is None else seed
    x = max(n_eff, 1)
    exponent = x.bit_length() - 1
    shift = 15 - exponent
    x <<= shift
    if shift & 1:
        x <<= 1
        shift += 1
    half = shift // 2
    y0 = seed[x >> 11]
    t = x * y0 * y0
    assert t < 3 << 46
    y1 = (y0 * ((3 << 46) - t)) >> 47
    return y1, 9 - half


def rsqrt_scale(n_eff, seed=None):
    # The Newton result is within 0.04 % of 2^14 / sqrt(N_eff). The final shift
    # truncates (1 LSB more), and N_eff <= 4 stops at 8191.
    y1, shift = rsqrt_newton(n_eff, seed)
    return clamp(y1 >> shift, 1, 8191)


def noise_effective(noise, gain, loading, config):
    n_eff = min(65535, (noise * config.corr[loading]) >> 4)
    saturated = loading != 0 and noise * 256 >= gain * config.saturation[loading]
    if saturated:
        n_eff = min(65535, n_eff * 4)
    return n_eff, saturated


def noise_track(noise, gain, loading, config, seed=None):
    n_eff, _ = noise_effective(noise, gain, loading, config)
    return rsqrt_scale(n_eff, seed)


def noise_update(noise, energy, shift):
    return clamp(noise + ((energy - noise) >> shift), 1, 65535)


SATURATED_LOADING = {8: 4, 6: 2, 4: 2, 2: 1, 1: 1}


def tonemap_est(noise, gain, loading, config):
    # An unloaded stream still gets an estimate, from its row's unchanged noise
    # and without the saturation test.
    n_eff, saturated = noise_effective(noise, gain, loading, config)
    estimate = 0
    for candidate in (8, 6, 4, 2, 1):
        if gain * 128 >= n_eff * config.threshold[candidate]:
            estimate = candidate
            break
    if saturated:
        estimate = min(estimate, SATURATED_LOADING[loading])
    return estimate


# copy combiner and output

def copy_comb(store, position, llrs, config):
    """Returns the output LLRs, or None for a copy that only adds to its sums."""
    # A combining carrier outputs only its own n nibbles, so a sum beyond the
    # last copy's n is dropped. LLRs of carriers with n < 4 enter the sums as 0.
    if not config.copy_enable or position >= config.copies * config.groups:
        return llrs
    group = position % config.groups
    copy_index = position // config.groups
    base = [0, 0, 0, 0] if copy_index == 0 else store[group]
    sums = [sat(base[j] + (llrs[j] if j < len(llrs) else 0), 8) for j in range(4)]
    store[group] = sums
    if copy_index != config.copies - 1:
        return None

    # unused nibbles stay 0, and nibbles 4 and up are never combined
    combined = [clamp(rnd(sums[j], config.copy_shift), -7, 7) for j in range(4)]
    return [combined[j] if j < 4 else 0 for j in range(len(llrs))]


def pack(llrs):
    words = []
    for start in range(0, len(llrs), 8):
        word = 0
        for offset, value in enumerate(llrs[start:start + 8]):
            word |= (value & 0xF) << (4 * offset)
        words.append(word)
    return words


# one carrier through the detector

Detection = collections.namedtuple(
    "Detection", "llrs energy_row2 energy_row1 hard_bits lanes scale_row2 scale_row1 p_clipped")


def detect(record, y1, y2, noise_row2, noise_row1, impulse, config, lanes=K_DEFAULT, seed=None):
    loads = (effective_loading(record.load0), effective_loading(record.load1))
    loading_p = loads[record.order]
    loading_q = loads[1 - record.order]
    gain_row2 = record.r22[0] ** 2 + record.r22[1] ** 2
    gain_row1 = record.r11 ** 2
    scale_row2 = noise_track(noise_row2, gain_row2, loading_p, config, seed)
    scale_row1 = noise_track(noise_row1, gain_row1, loading_q, config, seed)

    z1, z2 = rotate(y1, y2, record)
    points = cand_window(z2, record.r22, loading_p, scale_row2)
    candidates = points[:lanes]
    counters = window_counters(points, loading_p)
    lane_results = [cand_lane(candidate, z1, record, loading_p, loading_q, scale_row1)
                    for candidate in candidates]
    shift = config.llr_shift + (config.impulse_shift if impulse else 0)
    llrs, energy_row2, energy_row1, best, p_clipped = llr_maxlog(
        lane_results, loading_p, loading_q, record.order, shift, counters)

    best_lane = lane_results[best]
    if record.order == 0:
        hard_bits = best_lane.p_bits + best_lane.q_bits
    else:
        hard_bits = best_lane.q_bits + best_lane.p_bits
    return Detection(llrs, energy_row2, energy_row1, hard_bits, lane_results, scale_row2, scale_row1,
                     p_clipped)


# die state

TxWord = collections.namedtuple("TxWord", "data frame first uncertain")


class UnknownState(Exception):
    """The expected result depends on timing that the model cannot know."""


class Die:
    """Link words in, expected tx words and store contents out."""

    def __init__(self, setup=(), lanes=K_DEFAULT, seed=None):
        self.lanes = lanes
        self.seed = seed
        self.setup = list(setup)
        self.channel = [None] * CARRIERS
        self.noise = [None] * CARRIERS
        self.tonemap = [None] * CARRIERS
        self.copy_store = {}
        self.noise_unknown = set()
        self.tonemap_unknown = set()
        self.copy_unknown = set()
        self.tx = []
        self.recent = collections.deque(maxlen=64)
        self.restart()
        self.fill()

    # resets and idle points

    def restart(self):
        # the testbench writes the setup again after every rst_n
        self.registers = dict(RESET_VALUES)
        for address, data in self.setup:
            self.write_register(address, data)
        self.history = collections.deque(maxlen=HISTORY_DEPTH)
        self.issued = 0
        self.ambiguous = {}
        self.symbol = None
        self.symbol_carriers = []
        self.symbol_output = False
        self.state = "wait_frame"

    def write_register(self, address, data):
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]

    @property
    def config(self):
        return Config(self.registers)

    def cut(self):
        """Carriers whose results a reset may have cut off."""
        carriers = set(self.recent) | set(self.symbol_carriers)
        self.noise_unknown |= carriers
        self.tonemap_unknown |= carriers
        self.copy_unknown |= set(self.copy_store)
        self.symbol = None
        self.symbol_carriers = []
        self.state = "wait_frame"
        return carriers

    def reset_chip(self):
        self.cut()
        self.restart()

    def reset_link(self):
        # issued carriers finish, so the history keeps an unknown part of them
        for carrier in self.cut():
            self.ambiguous[carrier] = self.issued

    def reset_datapath(self):
        self.cut()
        self.history.clear()
        self.ambiguous = {}

    def busy(self):
        return self.state == "symbol"

    def drain(self):
        """The pipeline is empty and the store is about to change, so repeats no longer
        take their estimates from the history."""
        self.history.clear()
        self.ambiguous = {}

    def fill(self):
        value = self.config.noise_fill
        self.noise = [[value, value] for _ in range(CARRIERS)]
        self.noise_unknown = set()
        self.drain()

    # host access

    def host_access(self, operation, store, index, data=0):
        """Returns (accepted, read data) for one STORE_CMD access."""
        if operation == "fill":
            if self.busy():
                return False, None
            self.fill()
            return True, None
        if store != STORE_TONEMAP and self.busy():
            return False, None

        if store == STORE_CHANNEL:
            carrier = index & 0x7FF
            if operation == "write":
                self.channel[carrier] = data & ((1 << 96) - 1)
            return True, self.channel[carrier]
        if store == STORE_NOISE:
            carrier = index & 0x7FF
            if operation == "write":
                self.drain()
                self.noise[carrier] = [data & 0xFFFF, (data >> 16) & 0xFFFF]
                self.noise_unknown.discard(carrier)
            if carrier in self.noise_unknown:
                raise UnknownState("noise read of carrier %d" % carrier)
            row2, row1 = self.noise[carrier]
            return True, row1 << 16 | row2
        if store == STORE_TONEMAP:
            carrier = index & 0x7FF
            if operation == "write":
                self.tonemap[carrier] = data & 0xFF
                self.tonemap_unknown.discard(carrier)
            if carrier in self.tonemap_unknown or self.tonemap[carrier] is None:
                raise UnknownState("tone map read of carrier %d" % carrier)
            return True, self.tonemap[carrier]
        group = index & 0x3FF
        if operation == "write":
            self.copy_store[group] = [to_signed(data >> (8 * j), 8) for j in range(4)]
            self.copy_unknown.discard(group)
        if group in self.copy_unknown or group not in self.copy_store:
            raise UnknownState("copy store read of group %d" % group)
        return True, sum(to_unsigned(value, 8) << (8 * j)
                         for j, value in enumerate(self.copy_store[group]))

    # input link

    def receive(self, word):
        """One rx word with rx_valid = 1: bits 23..0 data, 24 frame, 25 impulse."""
        data = word & 0xFFFFFF
        frame = (word >> 24) & 1
        impulse = (word >> 25) & 1

        if frame:
            self.symbol_carriers = []
            kind = data >> 22
            if kind > 1:
                self.state = "drop"
                return
            count = (data & 0x7FF) + 1
            self.symbol = {"kind": kind, "first": (data >> 11) & 0x7FF,
                           "count": count, "position": 0, "words": [], "impulse": 0}
            self.symbol_output = False
            self.state = "symbol"
            return
        if self.state != "symbol":
            return

        symbol = self.symbol
        symbol["words"].append(data)
        symbol["impulse"] |= impulse
        carrier = (symbol["first"] + symbol["position"]) % CARRIERS
        if symbol["kind"] == 1 and len(symbol["words"]) == 4:
            record = sum(value << (24 * index) for index, value in enumerate(symbol["words"]))
            self.channel[carrier] = record
            self.next_carrier(symbol)
        elif symbol["kind"] == 0 and len(symbol["words"]) == 2:
            y1 = (to_signed(symbol["words"][0], 12), to_signed(symbol["words"][0] >> 12, 12))
            y2 = (to_signed(symbol["words"][1], 12), to_signed(symbol["words"][1] >> 12, 12))
            self.symbol_carriers.append(carrier)
            self.detect(carrier, symbol["position"], y1, y2, symbol["impulse"])
            self.next_carrier(symbol)

    def next_carrier(self, symbol):
        symbol["words"] = []
        symbol["impulse"] = 0
        symbol["position"] += 1
        if symbol["position"] == symbol["count"]:
            self.state = "drop"

    # one data carrier

    def detect(self, carrier, position, y1, y2, impulse):
        # The history counts every data carrier issued, impulse-flagged and unloaded
        # ones included, and survives link_reset. A fill or a host noise write clears
        # it. Each entry keeps the estimates that its carrier updated from. A carrier
        # found there detects with its oldest namesake's entry, which holds every update
        # of the index from 13 or more data carriers back and none of the last 12. It
        # updates from the estimates that the newest namesake left, which the store here
        # always holds because updates are applied in order.
        # tx_frame goes on the first word that the symbol actually produces.
        config = self.config
        if self.channel[carrier] is None:
            raise UnknownState("no record for carrier %d" % carrier)
        record = unpack_record(self.channel[carrier])
        loads = (effective_loading(record.load0), effective_loading(record.load1))
        loading_p = loads[record.order]
        loading_q = loads[1 - record.order]
        gain_row2 = record.r22[0] ** 2 + record.r22[1] ** 2
        gain_row1 = record.r11 ** 2

        # detection estimates, from the oldest namesake where there is one
        if carrier in self.ambiguous and self.issued - self.ambiguous[carrier] < HISTORY_DEPTH:
            raise UnknownState("carrier %d follows a link reset too closely" % carrier)
        namesakes = [estimate for index, estimate in self.history if index == carrier]
        if namesakes:
            noise_row2, noise_row1 = namesakes[0]
        else:
            noise_row2, noise_row1 = self.noise[carrier]
        self.history.append((carrier, tuple(self.noise[carrier])))
        self.recent.append(carrier)
        self.issued += 1

        result = detect(record, y1, y2, noise_row2, noise_row1, impulse, config, self.lanes, self.seed)
        self.last = result
        llrs = result.llrs
        energy_row2, energy_row1 = result.energy_row2, result.energy_row1

        uncertain = carrier in self.noise_unknown

        # noise update of each loaded row, skipped for impulse-flagged carriers
        new_row2, new_row1 = self.noise[carrier]
        if not impulse and loading_p:
            new_row2 = noise_update(new_row2, energy_row2, config.noise_shift)
            self.noise[carrier][0] = new_row2
        if not impulse and loading_q:
            new_row1 = noise_update(new_row1, energy_row1, config.noise_shift)
            self.noise[carrier][1] = new_row1

        # tone map
        estimate_p = tonemap_est(new_row2, gain_row2, loading_p, config)
        estimate_q = tonemap_est(new_row1, gain_row1, loading_q, config)
        estimates = (estimate_p, estimate_q) if record.order == 0 else (estimate_q, estimate_p)
        self.tonemap[carrier] = estimates[0] | estimates[1] << 4
        if uncertain:
            self.tonemap_unknown.add(carrier)
        else:
            self.tonemap_unknown.discard(carrier)

        # copies and output words
        out = copy_comb(self.copy_store, position, llrs, config)
        if config.copy_enable and position < config.copies * config.groups:
            group = position % config.groups
            if position < config.groups:
                self.copy_unknown.discard(group)
            if uncertain:
                self.copy_unknown.add(group)
            uncertain = uncertain or group in self.copy_unknown
        if out is None or len(out) == 0:
            return
        for index, data in enumerate(pack(out)):
            first_of_symbol = not self.symbol_output
            self.symbol_output = True
            self.tx.append(TxWord(data, int(first_of_symbol), int(index == 0), int(uncertain)))

    # results

    def noise_word(self, carrier):
        if carrier in self.noise_unknown:
            return None
        row2, row1 = self.noise[carrier]
        return row1 << 16 | row2

    def tonemap_entry(self, carrier):
        if carrier in self.tonemap_unknown:
            return None
        return self.tonemap[carrier]
