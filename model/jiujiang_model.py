import math
from dataclasses import dataclass, field, replace

NUM_USERS = 4
NUM_ANTENNAS = 2
FRAME_CHIPS = 38400
SLOT_CHIPS = 2560
DPCCH_SF = 256
PILOT_SYMBOLS = 6
WINDOW_CHIPS = 512
CODE_WORDS = 256
HISTORY_CHIPS = 72
DPDCH_QUEUE = 128
DPCCH_QUEUE = 4
FIFO_DEPTH = 17                 # 16 FIFO entries and the output register

AGE_GENERATOR = 8
AGE_STAGE_ONE = 66
AGE_HISTORY = 347               # at the end of the period, for the next read-modify-write
AGE_REGENERATOR = 352
AGE_STAGE_TWO = 450
AGE_SEARCHER = 452

VERSION_SETTLE = 512
SET_SETTLE = 1024

FIR_TAPS = (0, -4, -14, -18, 9, 85, 189, 265, 265, 189, 85, 9, -18, -14, -4, 0)
PULSE_TAPS = (64, 38, -3, -11, 3, 5, -2, -2, 2)

# 3GPP TS 25.211, pilot bit patterns for uplink DPCCH, Npilot = 6, bits 0 to 5
PILOT_PATTERN = (
    (1, 1, 1, 1, 1, 0),
    (1, 0, 0, 1, 1, 0),
    (1, 0, 1, 1, 0, 1),
    (1, 0, 0, 1, 0, 0),
    (1, 1, 0, 1, 0, 1),
    (1, 1, 1, 1, 1, 0),
    (1, 1, 1, 1, 0, 0),
    (1, 1, 0, 1, 0, 0),
    (1, 0, 1, 1, 1, 0),
    (1, 1, 1, 1, 1, 1),
    (1, 0, 1, 1, 0, 1),
    (1, 1, 0, 1, 1, 1),
    (1, 1, 0, 1, 0, 0),
    (1, 0, 0, 1, 1, 1),
    (1, 0, 0, 1, 1, 1),
)

# REGISTER MAP
REG_ID = 0x00
REG_NCO_FREQ = 0x01
REG_EXT_CTRL = 0x02
REG_STATUS = 0x03
REG_DROP_COUNT = 0x04
REG_USER_BASE = 0x10
USER_CODE = 0
USER_CONFIG = 1
USER_WEIGHT = 2
USER_SHIFT = 3
USER_COMMIT = 4
USER_FIELD_MASKS = {USER_CODE: 0xFFFFFF, USER_CONFIG: 0xFF0F, USER_WEIGHT: 0xFFFF, USER_SHIFT: 0x1F1F}

STATUS_WB_OVERFLOW = 1 << 0
STATUS_SYM_DROP = 1 << 1
STATUS_STAGE_BUSY = 1 << 2

EXT_CTRL_RESET = 16

# EVENT KINDS
REG_WRITE = 0x01
REG_READ = 0x02
ASSIGN = 0x03
END = 0x04
RESET = 0x05
READY = 0x06

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2


class ModelError(Exception):
    pass


# ARITHMETIC

def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def bit_value(bit):
    return 1 - 2 * bit


def reference_chip(n):
    return n % FRAME_CHIPS


def ovsf_dpdch(m):
    return -1 if (m >> 1) & 1 else 1


def descramble(v, code):
    vi, vq = v
    sr, si = code
    return vi * sr + vq * si, vq * sr - vi * si


def respread(a, b, code, weight_d, weight_c):
    sr, si = code
    return weight_d * a * sr - weight_c * b * si, weight_d * a * si + weight_c * b * sr


def add_back_dpdch(value, d, estimate, weight_d):
    ei, eq = estimate
    return sat(value[0] + d * rsh(ei * weight_d, 4), 10), sat(value[1] + d * rsh(eq * weight_d, 4), 10)


def add_back_dpcch(value, c, estimate, weight_c):
    ei, eq = estimate
    return sat(value[0] + c * -rsh(eq * weight_c, 4), 10), sat(value[1] + c * rsh(ei * weight_c, 4), 10)


def cadd(a, b):
    if a is None or b is None:
        return None
    return (a[0] + b[0], a[1] + b[1])


def cmul(a, b):
    if a is None or b is None:
        return None
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cscale(a, k):
    if a is None:
        return None
    return (a[0] * k, a[1] * k)


def crsh(a, shift):
    if a is None:
        return None
    return (rsh(a[0], shift), rsh(a[1], shift))


def csat(a, bits):
    if a is None:
        return None
    return (sat(a[0], bits), sat(a[1], bits))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CARRIER EXTRACTOR

NCO_COS = tuple(math.floor(127 * math.cos(2 * math.pi * k / 64) + 0.5) for k in range(64))
NCO_SIN = tuple(math.floor(127 * math.sin(2 * math.pi * k / 64) + 0.5) for k in range(64))


def mix(wi, wq, phase):
    k = phase >> 26
    co = NCO_COS[k]
    si = NCO_SIN[k]
    return sat(rsh(wi * co + wq * si, 7), 16), sat(rsh(wq * co - wi * si, 7), 16)


def fir_output(mixed, t, ext_ctrl):
    yi = 0
    yq = 0
    for i, tap in enumerate(FIR_TAPS):
        if t - i >= 0:
            yi += tap * mixed[t - i][0]
            yq += tap * mixed[t - i][1]
    return sat(rsh(yi, ext_ctrl), 8), sat(rsh(yq, ext_ctrl), 8)


def extract_chips(samples, nco_freq, ext_ctrl):
    """Chip words (s0 i, s0 q, s1 i, s1 q) of both antennas for every whole chip of samples."""
    mixed = ([], [])
    phase = 0
    for ant0_i, ant0_q, ant1_i, ant1_q in samples:
        mixed[0].append(mix(ant0_i, ant0_q, phase))
        mixed[1].append(mix(ant1_i, ant1_q, phase))
        phase = (phase + nco_freq) & 0xFFFFFFFF

    chips = []
    for k in range(len(samples) // 8):
        words = []
        for antenna in range(NUM_ANTENNAS):
            on_time = fir_output(mixed[antenna], 8 * k + 3, ext_ctrl)
            late = fir_output(mixed[antenna], 8 * k + 7, ext_ctrl)
            words.append(on_time + late)
        chips.append(tuple(words))
    return chips


def pack_word(word):
    packed = 0
    for value in word:
        packed = (packed << 8) | (value & 0xFF)
    return packed


# SCRAMBLING CODES

X_LOAD_TOP = 1 << 24
Y_LOAD = (1 << 25) - 1


def code_load(code_number):
    return (code_number & 0xFFFFFF) | X_LOAD_TOP, Y_LOAD


def code_outputs(x, y):
    c1 = (x ^ y) & 1
    c2 = ((x >> 4) ^ (x >> 7) ^ (x >> 18) ^ (y >> 4) ^ (y >> 6) ^ (y >> 17)) & 1
    return c1, c2


def code_step(x, y):
    x_next = ((x >> 3) ^ x) & 1
    y_next = ((y >> 3) ^ (y >> 2) ^ (y >> 1) ^ y) & 1
    return (x >> 1) | (x_next << 24), (y >> 1) | (y_next << 24)


def long_code(code_number, length=FRAME_CHIPS):
    """(sr, si) bits of user chips 0 .. length-1, straight from the sequence definition."""
    x, y = code_load(code_number)
    bits = []
    c2_even = 0
    for m in range(length):
        c1, c2 = code_outputs(x, y)
        if m % 2 == 0:
            c2_even = c2
        bits.append((c1, c1 ^ c2_even ^ (m % 2)))
        x, y = code_step(x, y)
    return bits


class CodeGenerator:
    def __init__(self):
        self.state = None
        self.c2_even = None
        self.even_bits = None
        self.odd_bits = None


# USER SETS

@dataclass(frozen=True)
class UserSet:
    enable: bool = False
    sf_log: int = 0
    frame_offset: int = 0
    code_number: int = 0
    weight_d: int = 0
    weight_c: int = 0
    shift_d: int = 0
    shift_c: int = 0
    serial: int = 0

    @property
    def sf(self):
        return 4 << self.sf_log

    def user_chip(self, n):
        return (reference_chip(n) - 256 * self.frame_offset) % FRAME_CHIPS


class UserSets:
    def __init__(self, user):
        self.user = user
        self.registers = {USER_CODE: 0, USER_CONFIG: 0, USER_WEIGHT: 0, USER_SHIFT: 0}
        self.pending = False
        self.present = UserSet()
        self.previous = UserSet()
        self.switch_chip = None
        self.settled = True
        self.switch_count = 0

    def staged(self):
        config = self.registers[USER_CONFIG]
        sf_log = (config >> 1) & 7
        frame_offset = (config >> 8) & 0xFF
        if sf_log == 7:
            raise ModelError(f"user {self.user}: sf_log 7 is reserved")
        if frame_offset > 149:
            raise ModelError(f"user {self.user}: frame offset {frame_offset} is reserved")
        weight = self.registers[USER_WEIGHT]
        shift = self.registers[USER_SHIFT]
        return UserSet(enable=bool(config & 1), sf_log=sf_log, frame_offset=frame_offset,
                       code_number=self.registers[USER_CODE], weight_d=weight & 0xFF,
                       weight_c=(weight >> 8) & 0xFF, shift_d=shift & 0x1F,
                       shift_c=(shift >> 8) & 0x1F, serial=self.switch_count + 1)

    def applies(self, n):
        if self.switch_chip is None or n >= self.switch_chip:
            return self.present
        if self.settled:
            raise ModelError(f"user {self.user}: chip {n} is older than the previous set")
        return self.previous

    def decide(self, n):
        """Settle and switch at generator chip n; returns True on a switch."""
        if not self.settled and n - self.switch_chip >= SET_SETTLE:
            self.previous = self.present
            self.settled = True
        if not (self.pending and self.settled):
            return False
        staged = self.staged()
        if staged.user_chip(n) != 0:
            return False
        self.previous = self.present
        self.present = staged
        self.switch_chip = n
        self.settled = False
        self.pending = False
        self.switch_count += 1
        return True


# FINGER TABLE

ZERO_ESTIMATE = ((0, 0), (0, 0))


@dataclass(frozen=True)
class Version:
    user: int = 0
    delay: int = 0
    enable: bool = False
    active: bool = False
    estimate: tuple = ZERO_ESTIMATE
    serial: int = 0


@dataclass(frozen=True)
class Assignment:
    finger: int
    enable: bool
    user: int
    delay: int

    @classmethod
    def from_word(cls, word):
        return cls(finger=word & 0x1F, enable=bool((word >> 5) & 1), user=(word >> 6) & 3,
                   delay=(word >> 8) & 0x7F)

    def word(self):
        return self.finger | (int(self.enable) << 5) | (self.user << 6) | (self.delay << 8)


@dataclass
class Lane:
    """Accumulators of one finger in one stage, both antennas."""
    dpdch_sum: list = field(default_factory=lambda: [None, None])
    dpcch_sum: list = field(default_factory=lambda: [None, None])
    dpdch: list = field(default_factory=lambda: [None, None])
    dpcch: list = field(default_factory=lambda: [None, None])


class Finger:
    def __init__(self, index):
        self.index = index
        self.pending = None
        self.present = Version()
        self.previous = Version()
        self.start = None
        self.settled = True
        self.staged = None
        self.pilot_sum = [None, None]
        self.pilot_tag = None
        self.pilot_count = 0
        self.stage_one = Lane()
        self.stage_two = Lane()

    def applies(self, n):
        if self.start is None or n >= self.start:
            return self.present
        if self.settled:
            raise ModelError(f"finger {self.index}: chip {n} is older than the previous version")
        return self.previous

    def claim(self, half_chip):
        """Version that regenerates residual sample half_chip, or None."""
        if self.start is None:
            return self.present if self.present.active else None
        if half_chip - self.present.delay >= 2 * self.start and self.present.active:
            return self.present
        if half_chip - self.previous.delay < 2 * self.start and self.previous.active:
            return self.previous
        return None


# WINDOWS

class ChipWindow:
    def __init__(self):
        self.entries = [None] * WINDOW_CHIPS

    def write(self, chip, word):
        self.entries[chip % WINDOW_CHIPS] = (chip, word)

    def read(self, chip):
        entry = self.entries[chip % WINDOW_CHIPS]
        if entry is None or entry[0] != chip:
            return None
        return entry[1]

    def sample(self, half_chip):
        word = self.read(half_chip >> 1)
        if word is None:
            return None
        offset = 2 * (half_chip & 1)
        return word[offset], word[offset + 1]


class CodeWindow:
    def __init__(self):
        self.entries = [None] * CODE_WORDS

    def write(self, pair, bits):
        self.entries[pair % CODE_WORDS] = (pair, bits)

    def code(self, user, n):
        entry = self.entries[(n >> 1) % CODE_WORDS]
        if entry is None or entry[0] != n >> 1:
            return None
        offset = 8 * (n & 1) + 2 * user
        return bit_value((entry[1] >> offset) & 1), bit_value((entry[1] >> (offset + 1)) & 1)


# RESULTS

@dataclass
class Symbol:
    period: int
    user: int
    chan: int
    sym_i: int
    sym_q: int
    dropped: bool = False


@dataclass
class SearcherWord:
    period: int
    sof: int
    antenna: int
    data: int


@dataclass
class Trace:
    """Internal values kept for the model's own tests."""
    stage_one: list = field(default_factory=list)      # (n, user, chan, z)
    stage_two: list = field(default_factory=list)      # (n, user, chan, z)
    versions: list = field(default_factory=list)       # (n, finger, version)
    switches: list = field(default_factory=list)       # (n, user, set)


# RECEIVER

class Receiver:
    def __init__(self, num_fingers=16):
        if not 12 <= num_fingers <= 20:
            raise ModelError(f"NUM_FINGERS {num_fingers} is outside 12 to 20")
        self.num_fingers = num_fingers
        self.nco_freq = 0
        self.ext_ctrl = EXT_CTRL_RESET
        self.status = 0
        self.drop_count = 0
        self.sets = [UserSets(u) for u in range(NUM_USERS)]
        self.fingers = [Finger(f) for f in range(num_fingers)]
        self.version_count = 0
        self.generators = [CodeGenerator() for _ in range(NUM_USERS)]
        self.code_window = CodeWindow()
        self.raw = [ChipWindow() for _ in range(NUM_ANTENNAS)]
        self.residual = [ChipWindow() for _ in range(NUM_ANTENNAS)]
        self.history = [[None] * HISTORY_CHIPS for _ in range(NUM_USERS)]
        self.dpdch_queue = [[None] * DPDCH_QUEUE for _ in range(NUM_USERS)]
        self.dpcch_queue = [[None] * DPCCH_QUEUE for _ in range(NUM_USERS)]
        self.counters = {unit: [[0, 0] for _ in range(NUM_USERS)]
                         for unit in ("stage_one", "history", "stage_two")}
        self.ready_mode = READY_HIGH
        self.fifo_level = 0
        self.chips = None
        self.symbols = []
        self.searcher = []
        self.trace = Trace()

    # REGISTER PORT

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address in (REG_NCO_FREQ, REG_EXT_CTRL) and self.chips is not None:
            raise ModelError("NCO_FREQ and EXT_CTRL are modelled only when written before the stream")
        if address == REG_NCO_FREQ:
            self.nco_freq = data
        elif address == REG_EXT_CTRL:
            self.ext_ctrl = data & 0x1F
        elif address == REG_STATUS:
            if data & STATUS_SYM_DROP:
                self.drop_count = 0
            self.status &= ~data & 0x7
        elif REG_USER_BASE <= address < REG_USER_BASE + 8 * NUM_USERS:
            sets = self.sets[(address - REG_USER_BASE) >> 3]
            offset = address & 7
            if offset not in USER_FIELD_MASKS and offset != USER_COMMIT:
                return
            if sets.pending:
                self.status |= STATUS_STAGE_BUSY
            elif offset == USER_COMMIT:
                sets.pending = True
            else:
                sets.registers[offset] = data & USER_FIELD_MASKS[offset]

    def read_register(self, address):
        if address == REG_ID:
            return 0x4A500100 | self.num_fingers
        if address == REG_NCO_FREQ:
            return self.nco_freq
        if address == REG_EXT_CTRL:
            return self.ext_ctrl
        if address == REG_STATUS:
            return self.status
        if address == REG_DROP_COUNT:
            return self.drop_count
        if REG_USER_BASE <= address < REG_USER_BASE + 8 * NUM_USERS:
            sets = self.sets[(address - REG_USER_BASE) >> 3]
            offset = address & 7
            if offset == USER_COMMIT:
                return int(sets.pending)
            return sets.registers.get(offset, 0)
        return 0

    def assign(self, word):
        assignment = Assignment.from_word(word)
        if assignment.finger < self.num_fingers:
            self.fingers[assignment.finger].pending = assignment

    def set_ready(self, mode):
        if mode == READY_LOW:
            self.fifo_level = 0
        self.ready_mode = mode

    # STREAM

    def start_stream(self, samples):
        self.chips = extract_chips(samples, self.nco_freq, self.ext_ctrl)

    def run_period(self, period):
        self.decide_sets(period - AGE_GENERATOR)
        self.generate_code(period - AGE_GENERATOR)
        self.run_stage_one(period - AGE_STAGE_ONE)
        self.regenerate(period - AGE_REGENERATOR)
        self.take_history(period - AGE_HISTORY)
        self.run_stage_two(period - AGE_STAGE_TWO, period)
        self.read_searcher(period - AGE_SEARCHER, period)
        self.write_chip(period)

    # SET SWITCHES AND LONG-CODE GENERATORS

    def decide_sets(self, n):
        for sets in self.sets:
            if sets.decide(n):
                self.trace.switches.append((n, sets.user, sets.present))

    def generate_code(self, n):
        for user, generator in enumerate(self.generators):
            user_set = self.sets[user].applies(n)
            m = user_set.user_chip(n)
            if m == 0:
                generator.state = code_load(user_set.code_number)
            if generator.state is None:
                bits = None
            else:
                c1, c2 = code_outputs(*generator.state)
                if m % 2 == 0:
                    generator.c2_even = c2
                bits = (c1, c1 ^ generator.c2_even ^ (m % 2))
                generator.state = code_step(*generator.state)
            if n % 2 == 0:
                generator.even_bits = bits
            else:
                generator.odd_bits = bits

        if n % 2 == 1:
            word = 0
            for user, generator in enumerate(self.generators):
                for parity, bits in ((0, generator.even_bits), (1, generator.odd_bits)):
                    if bits is None:
                        continue
                    word |= bits[0] << (8 * parity + 2 * user)
                    word |= bits[1] << (8 * parity + 2 * user + 1)
            self.code_window.write(n >> 1, word)

    def write_chip(self, k):
        if k < 0 or k >= len(self.chips):
            return
        for antenna in range(NUM_ANTENNAS):
            self.raw[antenna].write(k, self.chips[k][antenna])
            self.residual[antenna].write(k, self.chips[k][antenna])

    def slot_boundary(self, user, n):
        return self.sets[user].applies(n).user_chip(n) % SLOT_CHIPS == 0

    # DESPREADING

    def despread(self, finger, lane, window, n):
        version = finger.applies(n)
        user_set = self.sets[version.user].applies(n)
        m = user_set.user_chip(n)
        sf = user_set.sf
        code = self.code_window.code(version.user, n)
        half_chip = 2 * n + version.delay
        lane.dpdch = [None, None]
        lane.dpcch = [None, None]
        for antenna in range(NUM_ANTENNAS):
            v = window[antenna].sample(half_chip)
            yv = None if v is None or code is None else descramble(v, code)

            if m % DPCCH_SF == 0:
                lane.dpcch[antenna] = csat(crsh(lane.dpcch_sum[antenna], 7), 10)
                lane.dpcch_sum[antenna] = yv
            else:
                lane.dpcch_sum[antenna] = cadd(lane.dpcch_sum[antenna], yv)

            spread = cscale(yv, ovsf_dpdch(m))
            if m % sf == 0:
                lane.dpdch_sum[antenna] = spread
            else:
                lane.dpdch_sum[antenna] = cadd(lane.dpdch_sum[antenna], spread)
            if m % sf == sf - 1:
                lane.dpdch[antenna] = csat(crsh(lane.dpdch_sum[antenna], user_set.sf_log + 1), 10)

    def mrc(self, user, n, stage, chan, symbol_value):
        """Sum of conj(E) times the symbol over the active fingers of user at chip n."""
        z = (0, 0)
        for finger in self.fingers:
            version = finger.applies(n)
            if not (version.active and version.user == user):
                continue
            for antenna in range(NUM_ANTENNAS):
                value = symbol_value(finger, version, antenna)
                if value is None:
                    raise ModelError(f"{stage}: unwritten data reaches user {user} chan {chan} at chip {n}")
                z = cadd(z, cmul(conj(version.estimate[antenna]), value))
        return z

    def count_symbols(self, unit, user, n):
        user_set = self.sets[user].applies(n)
        if not user_set.enable:
            return
        m = user_set.user_chip(n)
        counters = self.counters[unit][user]
        if m % user_set.sf == user_set.sf - 1:
            counters[0] += 1
        if m % DPCCH_SF == DPCCH_SF - 1:
            counters[1] += 1

    # STAGE ONE

    def run_stage_one(self, n):
        for finger in self.fingers:
            self.update_version(finger, n)
        for finger in self.fingers:
            self.despread(finger, finger.stage_one, self.raw, n)
        if reference_chip(n) % DPCCH_SF == 0:
            for finger in self.fingers:
                self.track_pilots(finger, n)
        for user in range(NUM_USERS):
            self.decide_symbols(user, n)
            self.count_symbols("stage_one", user, n)

    def begin_version(self, finger, version, n):
        self.version_count += 1
        version = replace(version, serial=self.version_count)
        finger.previous = finger.present
        finger.present = version
        finger.start = n
        finger.settled = False
        finger.staged = None
        self.trace.versions.append((n, finger.index, version))

    def update_version(self, finger, n):
        if not finger.settled and n - finger.start >= VERSION_SETTLE:
            finger.previous = finger.present
            finger.settled = True
        if not finger.settled:
            return

        pending = finger.pending
        if pending is not None:
            relevant = finger.present.user if finger.present.enable else pending.user
            if self.slot_boundary(relevant, n):
                finger.pending = None
                self.begin_version(finger, Version(user=pending.user, delay=pending.delay,
                                                   enable=pending.enable), n)
            return

        present = finger.present
        if present.enable and finger.staged is not None and self.slot_boundary(present.user, n):
            self.begin_version(finger, replace(present, active=True, estimate=finger.staged), n)

    def track_pilots(self, finger, n):
        version = finger.applies(n - 1)
        user_set = self.sets[version.user].applies(n - 1)
        if not user_set.enable:
            return
        m = user_set.user_chip(n - 1)
        k = (m % SLOT_CHIPS) // DPCCH_SF
        if k >= PILOT_SYMBOLS:
            return
        p = bit_value(PILOT_PATTERN[m // SLOT_CHIPS][k])
        terms = [None if c is None else (p * c[1], -p * c[0]) for c in finger.stage_one.dpcch]
        tag = (version.serial, user_set.serial)
        if k == 0:
            finger.pilot_sum = terms
            finger.pilot_tag = tag
            finger.pilot_count = 1
        else:
            finger.pilot_sum = [cadd(total, term) for total, term in zip(finger.pilot_sum, terms)]
            whole = tag == finger.pilot_tag and finger.pilot_count == k
            finger.pilot_count = finger.pilot_count + 1 if whole else 0
        if k == PILOT_SYMBOLS - 1 and finger.pilot_count == PILOT_SYMBOLS and version is finger.present:
            if None in finger.pilot_sum:
                raise ModelError(f"finger {finger.index}: unwritten data reaches the estimate at chip {n}")
            finger.staged = tuple(csat(crsh(total, 3), 8) for total in finger.pilot_sum)

    def decide_symbols(self, user, n):
        counters = self.counters["stage_one"][user]
        if reference_chip(n) % DPCCH_SF == 0 and self.sets[user].applies(n - 1).enable:
            z = self.mrc(user, n - 1, "stage one", 0,
                         lambda finger, version, antenna: finger.stage_one.dpcch[antenna])
            self.dpcch_queue[user][(counters[1] - 1) % DPCCH_QUEUE] = 1 if z[1] >= 0 else -1
            self.trace.stage_one.append((n, user, 0, z))

        user_set = self.sets[user].applies(n)
        if user_set.enable and user_set.user_chip(n) % user_set.sf == user_set.sf - 1:
            z = self.mrc(user, n, "stage one", 1,
                         lambda finger, version, antenna: finger.stage_one.dpdch[antenna])
            self.dpdch_queue[user][counters[0] % DPDCH_QUEUE] = 1 if z[0] >= 0 else -1
            self.trace.stage_one.append((n, user, 1, z))

    # REGENERATOR

    def take_history(self, n):
        for user in range(NUM_USERS):
            user_set = self.sets[user].applies(n)
            chip = (0, 0)
            if user_set.enable:
                counters = self.counters["history"][user]
                d = self.dpdch_queue[user][counters[0] % DPDCH_QUEUE]
                c = self.dpcch_queue[user][counters[1] % DPCCH_QUEUE]
                code = self.code_window.code(user, n)
                if d is None or c is None or code is None:
                    raise ModelError(f"regenerator: user {user} chip {n} has no decision or code")
                a = d * ovsf_dpdch(user_set.user_chip(n))
                chip = respread(a, c, code, user_set.weight_d, user_set.weight_c)
            self.history[user][n % HISTORY_CHIPS] = (n, chip)
            self.count_symbols("history", user, n)

    def history_chip(self, user, n):
        entry = self.history[user][n % HISTORY_CHIPS]
        if entry is None or entry[0] != n:
            raise ModelError(f"regenerator: user {user} chip {n} is not in the history")
        return entry[1]

    def shaped(self, user, half_chip):
        total = (0, 0)
        for j in range(-8, 9):
            offset = half_chip - j
            if offset % 2:
                continue
            total = cadd(total, cscale(self.history_chip(user, offset // 2), PULSE_TAPS[abs(j)]))
        return crsh(total, 4)

    def regenerate(self, x):
        corrections = [[[None, None] for _ in range(NUM_ANTENNAS)] for _ in range(NUM_USERS)]
        for s in (0, 1):
            half_chip = 2 * x + s
            sums = [[(0, 0), (0, 0)] for _ in range(NUM_USERS)]
            for finger in self.fingers:
                version = finger.claim(half_chip)
                if version is None:
                    continue
                shaped = self.shaped(version.user, half_chip - version.delay)
                for antenna in range(NUM_ANTENNAS):
                    product = cmul(version.estimate[antenna], shaped)
                    sums[version.user][antenna] = cadd(sums[version.user][antenna], product)
            for user in range(NUM_USERS):
                for antenna in range(NUM_ANTENNAS):
                    corrections[user][antenna][s] = csat(crsh(sums[user][antenna], 8), 10)

        for antenna in range(NUM_ANTENNAS):
            word = self.residual[antenna].read(x)
            if word is None:
                continue
            values = list(word)
            for user in range(NUM_USERS):
                for s in (0, 1):
                    q = corrections[user][antenna][s]
                    values[2 * s] = sat(values[2 * s] - q[0], 8)
                    values[2 * s + 1] = sat(values[2 * s + 1] - q[1], 8)
            self.residual[antenna].write(x, tuple(values))

    # STAGE TWO

    def run_stage_two(self, n, period):
        for finger in self.fingers:
            self.despread(finger, finger.stage_two, self.residual, n)
        for user in range(NUM_USERS):
            self.make_symbols(user, n, period)
            self.count_symbols("stage_two", user, n)

    def make_symbols(self, user, n, period):
        counters = self.counters["stage_two"][user]
        if reference_chip(n) % DPCCH_SF == 0:
            user_set = self.sets[user].applies(n - 1)
            if user_set.enable:
                c = self.dpcch_queue[user][(counters[1] - 1) % DPCCH_QUEUE]

                def dpcch_value(finger, version, antenna):
                    value = finger.stage_two.dpcch[antenna]
                    if value is None or c is None:
                        return None
                    return add_back_dpcch(value, c, version.estimate[antenna], user_set.weight_c)

                z = self.mrc(user, n - 1, "stage two", 0, dpcch_value)
                self.trace.stage_two.append((n, user, 0, z))
                self.emit(Symbol(period, user, 0, sat(rsh(z[1], user_set.shift_c), 8),
                                 sat(rsh(-z[0], user_set.shift_c), 8)))

        user_set = self.sets[user].applies(n)
        if user_set.enable and user_set.user_chip(n) % user_set.sf == user_set.sf - 1:
            d = self.dpdch_queue[user][counters[0] % DPDCH_QUEUE]

            def dpdch_value(finger, version, antenna):
                value = finger.stage_two.dpdch[antenna]
                if value is None or d is None:
                    return None
                return add_back_dpdch(value, d, version.estimate[antenna], user_set.weight_d)

            z = self.mrc(user, n, "stage two", 1, dpdch_value)
            self.trace.stage_two.append((n, user, 1, z))
            self.emit(Symbol(period, user, 1, sat(rsh(z[0], user_set.shift_d), 8),
                             sat(rsh(z[1], user_set.shift_d), 8)))

    def emit(self, symbol):
        if self.ready_mode == READY_LOW:
            if self.fifo_level < FIFO_DEPTH:
                self.fifo_level += 1
            else:
                symbol.dropped = True
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                self.status |= STATUS_SYM_DROP
        self.symbols.append(symbol)

    # SEARCHER STREAM

    def read_searcher(self, n, period):
        if n < 0:
            return
        sof = int(reference_chip(n) == 0)
        for antenna in range(NUM_ANTENNAS):
            word = self.residual[antenna].read(n)
            if word is None:
                raise ModelError(f"searcher: residual chip {n} is not in the window")
            self.searcher.append(SearcherWord(period, sof, antenna, pack_word(word)))


# CASE RUNS

@dataclass
class Event:
    period: object              # None before the stream
    kind: int
    a8: int = 0
    a16: int = 0
    data: int = 0


@dataclass
class SegmentResult:
    symbols: list
    searcher: list
    reads: list                 # (event, value) in event order
    end_period: int
    receiver: Receiver


def run_segment(samples, events, num_fingers=16, periods=None, overflow_period=None):
    """Run one segment; events end with END or RESET unless periods is given.

    overflow_period marks the period from which the stream is driven beyond the input
    contract: only STATUS.wb_overflow is modelled from then on.
    """
    receiver = Receiver(num_fingers)
    reads = []

    def apply(event):
        if event.kind == REG_WRITE:
            receiver.write_register(event.a8, event.data)
        elif event.kind == REG_READ:
            reads.append((event, receiver.read_register(event.a8)))
        elif event.kind == ASSIGN:
            receiver.assign(event.data)
        elif event.kind == READY:
            receiver.set_ready(event.a8)
        elif event.kind not in (END, RESET):
            raise ModelError(f"unknown event kind {event.kind}")

    for event in events:
        if event.period is None:
            if event.kind in (END, RESET, READY):
                raise ModelError("END, RESET and READY need a period")
            apply(event)

    timed = [event for event in events if event.period is not None]
    if any(later.period < earlier.period for earlier, later in zip(timed, timed[1:])):
        raise ModelError("events are not in period order")
    last = [event.period for event in timed if event.kind in (END, RESET)]
    end_period = last[0] if last else periods - 1
    if last and timed[-1].kind not in (END, RESET):
        raise ModelError("events follow the END or RESET of the segment")

    by_period = {}
    for event in timed:
        by_period.setdefault(event.period, []).append(event)

    receiver.start_stream(samples)
    for period in range(end_period + 1):
        here = by_period.get(period, [])
        if period == overflow_period:
            receiver.status |= STATUS_WB_OVERFLOW
        for event in here:
            if event.kind == READY:
                apply(event)
        receiver.run_period(period)
        for event in here:
            if event.kind != READY:
                apply(event)

    return SegmentResult(receiver.symbols, receiver.searcher, reads, end_period, receiver)
