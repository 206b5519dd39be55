# Biebrza-SRC data path model

# Data path constants
RING = 80
ONE = 1 << 40
MODULUS = RING * ONE
HALF_RING = 40 * ONE
NOMINAL = 0x14D_5555_5555
GROUP_DELAY = 0x1FFC_0000_0000
RATE = 45_812_984
STEP_MIN = ONE // 2
STEP_MAX = 5 * ONE // 2
RELOAD_LIMIT = 2 * ONE
SETTLE_LIMIT = 1 << 34
SETTLE_COUNT = 64
PRIME_COUNT = 64
WAIT_LIMIT = 48
ISSUE_WINDOW = 16
PASSED_LIMIT = 27
DT3_MAX = (1 << 20) - 1
DT3_LOST = 1 << 16
TAPS = 64
PHASES = 32

# Grid and time
GRID_T3 = 31250
NS_PER_SECOND = 1_000_000_000
INSTANTS_PER_SECOND = 96000
SMPCNT_MODULUS = 48000
RUN_GAP_NS = 12000

# Quality bits
Q_INVALID = 0x001
Q_QUESTIONABLE = 0x003
Q_OVERFLOW = 0x004
Q_FAILURE = 0x040
Q_OLD_DATA = 0x080
Q_INACCURATE = 0x200
Q_TEST = 0x800

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_error(error):
    error %= MODULUS
    return error - MODULUS if error >= HALF_RING else error


def target_position(sample, dt3, latency):
    dt3 = min(dt3, DT3_MAX)
    return (sample * ONE + dt3 * RATE + GROUP_DELAY + latency * (1 << 30)) % MODULUS


class Steering:
    """Accumulator, PI loop and settle count of one stream."""

    def __init__(self):
        self.acc = 0
        self.trim = 0
        self.integ = 0
        self.count = 0
        self.reload_pending = True

    @property
    def settled(self):
        return self.count == SETTLE_COUNT

    def fire(self, target, kp, ki):
        """Evaluate one grid instant and return (position, reloaded, settled, error)."""
        start = self.acc
        settled = self.settled
        self.acc = (start + NOMINAL + self.trim) % MODULUS
        if target is None:
            return None, False, settled, None

        error = wrap_error(start - target)
        if self.reload_pending or abs(error) > RELOAD_LIMIT:
            self.reload_pending = False
            self.acc = (target + NOMINAL) % MODULUS
            self.integ = 0
            self.trim = 0
            self.count = 0
            return target, True, settled, error

        self.integ = clamp(self.integ + (error >> ki), -ONE, ONE)
        self.trim = clamp(-(error >> kp) - self.integ, STEP_MIN - NOMINAL, STEP_MAX - NOMINAL)
        if abs(error) < SETTLE_LIMIT:
            self.count = min(self.count + 1, SETTLE_COUNT)
        else:
            self.count = 0
        return start, False, settled, error


def split_position(position):
    """Return the newest ring place, phase and interpolation weight of a position."""
    return position >> 40, (position >> 35) & 31, (position >> 23) & 0xFFF


def phase_table(prototype):
    """Phases h[p][j] for p = 0 to 32, where phase 32 is phase 0 one tap later."""
    table = [[prototype[PHASES * j + p] for j in range(TAPS)] for p in range(PHASES)]
    table.append(table[0][1:] + [0])
    return table


def interpolated_coefficients(table, phase, weight):
    low = table[phase]
    high = table[phase + 1]
    return [low[j] + ((weight * (high[j] - low[j])) >> 12) for j in range(TAPS)]


def filter_sum(coefficients, window):
    """window[j] is the sample at ring place n0 - j."""
    return sum(c * x for c, x in zip(coefficients, window))


def scale(total, gain, offset):
    """Return (value, saturated) for a 48-bit filter sum."""
    value = (((total >> 14) * gain) >> 16) + offset
    if value > INT32_MAX:
        return INT32_MAX, True
    if value < INT32_MIN:
        return INT32_MIN, True
    return value, False


def coefficient_words(prototype):
    """COEF register words 0 to 1023 for a 2048-tap prototype."""
    words = [0] * 1024
    for p in range(PHASES):
        for i in range(TAPS // 2):
            low = prototype[PHASES * (2 * i) + p] & 0xFFFF
            high = prototype[PHASES * (2 * i + 1) + p] & 0xFFFF
            words[(p % 2) * 512 + (p // 2) * 32 + i] = (high << 16) | low
    return words


def prototype_from_words(words):
    prototype = [0] * (PHASES * TAPS)
    for p in range(PHASES):
        for i in range(TAPS // 2):
            word = words[(p % 2) * 512 + (p // 2) * 32 + i]
            prototype[PHASES * (2 * i) + p] = signed(word, 16)
            prototype[PHASES * (2 * i + 1) + p] = signed(word >> 16, 16)
    return prototype


# Quality words

def failure_quality(inaccurate, test):
    quality = Q_INVALID | Q_FAILURE
    if inaccurate:
        quality |= Q_INACCURATE
    if test:
        quality |= Q_TEST
    return quality


def computed_quality(old_data, inaccurate, overflow, test):
    quality = 0
    if inaccurate:
        quality |= Q_INACCURATE
    if overflow and not old_data:
        quality |= Q_OVERFLOW
    if old_data:
        quality |= Q_INVALID | Q_OLD_DATA
    elif quality:
        quality |= Q_QUESTIONABLE
    if test:
        quality |= Q_TEST
    return quality


# Frame encoding

def ber_length(length):
    if length < 128:
        return [length]
    if length < 256:
        return [0x81, length]
    return [0x82, length >> 8, length & 0xFF]


def be16(value):
    return [(value >> 8) & 0xFF, value & 0xFF]


def be32(value):
    value &= 0xFFFF_FFFF
    return [value >> 24, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]


def seq_data(values, qualities):
    octets = []
    for value, quality in zip(values, qualities):
        octets += be32(value) + be32(quality)
    return octets


def asdu(svid, smpcnt, confrev, smpsynch, data):
    """Return the ASDU octets and the offset of its 64 data octets."""
    body = [0x80, len(svid)] + list(svid)
    body += [0x82, 0x02] + be16(smpcnt)
    body += [0x83, 0x04] + be32(confrev)
    body += [0x85, 0x01, smpsynch & 0xFF]
    body += [0x87, 0x40]
    offset = 2 + len(body)
    body += data
    return [0x30, len(body)] + body, offset


def frame(dst_mac, src_mac, vlan, appid, test, asdus):
    """Return the frame octets and the offset of every ASDU's data octets.

    asdus is a list of (octets, data offset within the ASDU).
    """
    sequence = []
    offsets = []
    for octets, offset in asdus:
        offsets.append(len(sequence) + offset)
        sequence += octets
    seq_tlv = [0xA2] + ber_length(len(sequence))
    content = [0x80, 0x01, len(asdus)] + seq_tlv
    pdu = [0x60] + ber_length(len(content) + len(sequence)) + content
    header = list(dst_mac) + list(src_mac) + [0x81, 0x00] + be16(vlan) + [0x88, 0xBA]
    header += be16(appid) + be16(8 + len(pdu) + len(sequence))
    header += be16(0x8000 if test else 0) + [0, 0]
    start = len(header) + len(pdu)
    return header + pdu + sequence, [start + o for o in offsets]


def mac_octets(high, low):
    return be16(high) + be32(low)


def frame_words(octets):
    """Pack octets into 32-bit words, first octet in bits 31:24."""
    padded = list(octets) + [0] * (-len(octets) % 4)
    return [(padded[i] << 24) | (padded[i + 1] << 16) | (padded[i + 2] << 8) | padded[i + 3]
            for i in range(0, len(padded), 4)]


# Grid

def smpcnt(instant):
    return instant % SMPCNT_MODULUS


def first_instant_at_or_after(time_ns):
    return -(-3 * time_ns // GRID_T3)


def instant_t3(instant):
    return GRID_T3 * instant
