LANES = 2
TAPS = 8 * LANES
CARRIERS = 4
BLOCK = 32
SPACING = 8
LATENCY = 9
RUN_EDGE = 320
TEST_RELEASE_LEAD = 2    # edges gained by a reset released in test mode, which skips the synchronizer
MASTER_WORDS = 32

ONE = 1 << 22
REVISION = 2
ID_VALUE = 0xE400 | (LANES << 4) | REVISION
CONTROL_RESET = 0x0082
MAIN_TAP_RESET = 4
MSE_WINDOW_RESET = 8

# REGISTER ADDRESSES
ID = 0x000
STATUS = 0x001
RESTART = 0x002
CARRIER_BASE = 0x010
CONTROL = 0
MAIN_TAP = 1
MSE_WINDOW = 2
MSE_LOW = 3
MSE_HIGH = 4
COEF_BASE = 0x200


def control_address(carrier):
    return CARRIER_BASE + 16 * carrier + CONTROL


def main_tap_address(carrier):
    return CARRIER_BASE + 16 * carrier + MAIN_TAP


def mse_window_address(carrier):
    return CARRIER_BASE + 16 * carrier + MSE_WINDOW


def mse_address(carrier):
    return CARRIER_BASE + 16 * carrier + MSE_LOW


def coef_address(carrier, tap):
    return COEF_BASE + 4 * (MASTER_WORDS * carrier + tap)


def control_word(qam=2, adapt=0, step=8, leak=0):
    return (qam & 7) | ((adapt & 1) << 3) | ((step & 15) << 4) | ((leak & 15) << 8)


# ARITHMETIC


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def update_sample(x):
    return x >> 7


def booth_word(c):
    """Five radix-4 digits {neg, one, two} of a 10-bit coefficient, digit i in bits 3i+2 to 3i."""
    bits = c & 0x3FF
    word = 0
    for i in range(5):
        high = (bits >> (2 * i + 1)) & 1
        middle = (bits >> (2 * i)) & 1
        low = (bits >> (2 * i - 1)) & 1 if i > 0 else 0
        one = middle ^ low
        two = (high & (1 - middle) & (1 - low)) | ((1 - high) & middle & low)
        neg = high & (1 - (middle & low))
        word |= ((neg << 2) | (one << 1) | two) << (3 * i)
    return word


def booth_value(word):
    value = 0
    for i in range(5):
        digit = (word >> (3 * i)) & 7
        neg, one, two = digit >> 2, (digit >> 1) & 1, digit & 1
        magnitude = one + 2 * two
        value += (-magnitude if neg else magnitude) << (2 * i)
    return value


def filter_coefficient(master):
    return saturate((master + 8192) >> 14, 10)


def qam_order(field):
    field &= 7
    if field == 0:
        return 1
    if field >= 6:
        return 5
    return field


def equalize(acc):
    return saturate((acc + 64) >> 7, 12)


def slice_axis(y, m):
    k = 11 - m
    limit = (1 << m) - 1
    d = max(-limit, min(limit, 2 * (y >> k) + 1))
    e = saturate((d * (1 << (k - 1)) - y + (1 << (k - 6))) >> (k - 5), 6)
    return d, e


def correlation(e_i, e_q, x3_i, x3_q):
    return e_i * x3_i + e_q * x3_q, e_q * x3_i - e_i * x3_q


def split(value, step):
    u = value >> step
    return u, value - (u << step)


def update(master, u, adapt, leak):
    if not adapt:
        return master
    if leak > 0:
        return saturate(master - (master >> leak) + u, 24)
    return saturate(master + u, 24)


# CYCLE-LEVEL SAMPLE ACCEPTANCE


class SamplePort:
    def __init__(self):
        self.first_edge = None
        self.running = True
        self.last = None

    def reset(self, first_edge):
        self.first_edge = first_edge
        self.running = False
        self.last = None

    def resume(self):
        self.running = True
        self.last = None

    def offer(self, edge):
        if not self.running:
            if self.first_edge is None or edge - self.first_edge + 1 < RUN_EDGE:
                return False
            self.running = True
        if self.last is not None and edge - self.last < SPACING:
            return False
        self.last = edge
        return True


# SYMBOL-LEVEL MODEL


class Carrier:
    def __init__(self, main_tap):
        self.main_tap = main_tap
        self.samples = []
        self.acc_i = [0] * TAPS
        self.acc_q = [0] * TAPS
        self.step = None
        self.pending = {}
        self.bank = 0
        self.window_count = 0
        self.window_length = None
        self.window_sum = 0
        self.coefficients = [complex_coefficient(ONE if t == main_tap else 0, 0) for t in range(TAPS)]

    def index(self):
        return len(self.samples) - 2

    def sample(self, k):
        position = k + 1
        if position < 0:
            return 0, 0
        return self.samples[position]


def complex_coefficient(master_i, master_q):
    return filter_coefficient(master_i), filter_coefficient(master_q)


class EqualizerModel:
    def __init__(self):
        self.starved = set()
        self.reset()

    def reset(self, waiting=None):
        """rst_n low and high again. A write in waiting, as (address, data), is still unacknowledged when rst_n
        rises and is performed on the reset values. A register write lands before the start-ups latch MAIN_TAP,
        and a write that commits a master word waits for the engine until they end. A write acknowledged before
        rst_n rises, in the 40 ns after its fall included, is lost with the reset."""
        self.control = [CONTROL_RESET] * CARRIERS
        self.main_tap = [MAIN_TAP_RESET] * CARRIERS
        self.mse_window = [MSE_WINDOW_RESET] * CARRIERS
        self.mse = [0] * CARRIERS
        self.mse_new = [0] * CARRIERS
        self.overrun = 0
        self.running = [False] * CARRIERS
        self.master = [[None] * MASTER_WORDS for _ in range(CARRIERS)]
        # Every high half reads 0 until a low half loads the snapshot
        self.snapshot = ("reset", None, None)
        self.staged = [0, 0, 0]
        self.coef_history = [[[] for _ in range(TAPS)] for _ in range(CARRIERS)]
        self.mse_history = [[] for _ in range(CARRIERS)]
        self.sets = [[] for _ in range(CARRIERS)]
        self.transfers = [[] for _ in range(CARRIERS)]
        self.output_saturations = set()
        self.master_saturations = 0
        self.carriers = [None] * CARRIERS
        memory_write = waiting is not None and waiting[0] >= COEF_BASE and waiting[0] % 4 == 3
        if waiting is not None and not memory_write:
            self.write(*waiting)
        for n in range(CARRIERS):
            self.start_up(n)
        if memory_write:
            self.write(*waiting)

    def start_up(self, n):
        main = self.main_tap[n]
        if main >= TAPS:
            raise ValueError("start-up with MAIN_TAP %d beyond the filter is not specified" % main)
        for t in range(TAPS):
            self.master[n][t] = (ONE if t == main else 0, 0)
            self.coef_history[n][t].append(self.master[n][t])
        self.carriers[n] = Carrier(main)
        self.sets[n].append((0, list(self.carriers[n].coefficients)))

    # SAMPLES

    def accept(self, n, x_i, x_q):
        """Takes one accepted sample and returns (y_i, y_q, d_i, d_q), or None for x(-1)."""
        carrier = self.carriers[n]
        carrier.samples.append((x_i, x_q))
        k = carrier.index()
        if k < 0:
            return None

        if k % BLOCK == 1:
            carrier.step = (self.control[n] >> 4) & 15

        acc_i = 0
        acc_q = 0
        for j in range(TAPS):
            c_i, c_q = carrier.coefficients[j]
            s_i, s_q = carrier.sample(k - j)
            acc_i += c_i * s_i - c_q * s_q
            acc_q += c_i * s_q + c_q * s_i
        y_i = equalize(acc_i)
        y_q = equalize(acc_q)
        for axis, acc, y in ((0, acc_i, y_i), (1, acc_q, y_q)):
            if y != (acc + 64) >> 7:
                self.output_saturations.add((n, axis, y > 0))
        m = qam_order(self.control[n])
        d_i, e_i = slice_axis(y_i, m)
        d_q, e_q = slice_axis(y_q, m)

        self.monitor(n, e_i * e_i + e_q * e_q)
        self.correlate(n, k, e_i, e_q)

        following = k + 1
        if following % BLOCK == 0 and following // BLOCK in carrier.pending:
            carrier.coefficients = carrier.pending.pop(following // BLOCK)
            carrier.bank ^= 1
        return y_i, y_q, d_i, d_q

    def monitor(self, n, power):
        carrier = self.carriers[n]
        if carrier.window_length is None:
            carrier.window_length = 1 << self.mse_window[n]
            carrier.window_sum = 0
        carrier.window_sum += power
        carrier.window_count += 1
        if carrier.window_count == carrier.window_length:
            self.mse[n] = carrier.window_sum
            self.mse_new[n] = 1
            self.mse_history[n].append(carrier.window_sum)
            carrier.window_count = 0
            carrier.window_length = None

    def correlate(self, n, k, e_i, e_q):
        carrier = self.carriers[n]
        for j in range(TAPS):
            s_i, s_q = carrier.sample(k - j)
            r_i, r_q = correlation(e_i, e_q, update_sample(s_i), update_sample(s_q))
            carrier.acc_i[j] += r_i
            carrier.acc_q[j] += r_q
        if k % BLOCK != BLOCK - 1:
            return
        block = k // BLOCK
        step = carrier.step
        transfer = []
        for j in range(TAPS):
            u_i, carrier.acc_i[j] = split(carrier.acc_i[j], step)
            u_q, carrier.acc_q[j] = split(carrier.acc_q[j], step)
            transfer.append((u_i, u_q))
        self.transfers[n].append((block, step, transfer))
        self.serve(n, block, transfer)

    def starve(self, n, block):
        """Start-ups hold the engine from the end of block b until after the end of block b + 1, so the update of
        block b is never served and the carrier overruns at symbol 32(b + 2)."""
        self.starved.add((n, block))

    def serve(self, n, block, transfer):
        carrier = self.carriers[n]
        if (n, block) in self.starved:
            self.starved.remove((n, block))
            self.overrun |= 1 << n
            return
        control = self.control[n]
        adapt = (control >> 3) & 1
        leak = (control >> 8) & 15
        coefficients = []
        for t in range(TAPS):
            master_i, master_q = self.master[n][t]
            u_i, u_q = transfer[t]
            new_i = update(master_i, u_i, adapt, leak)
            new_q = update(master_q, u_q, adapt, leak)
            if adapt:
                for old, u, new in ((master_i, u_i, new_i), (master_q, u_q, new_q)):
                    exact = old - ((old >> leak) if leak else 0) + u
                    if exact != new:
                        self.master_saturations += 1
            self.master[n][t] = (new_i, new_q)
            self.coef_history[n][t].append((new_i, new_q))
            coefficients.append(complex_coefficient(new_i, new_q))
        carrier.pending[block + 2] = coefficients
        self.sets[n].append((BLOCK * (block + 2), list(coefficients)))

    # REGISTER PORT

    def status(self):
        value = 0
        for n in range(CARRIERS):
            if self.mse_new[n] is None:
                raise ValueError("MSE_NEW of carrier %d depends on when the bench polled its MSE" % n)
            value |= int(self.running[n]) << n
            value |= self.carriers[n].bank << (8 + n)
            value |= self.mse_new[n] << (12 + n)
        return value | (self.overrun << 4)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return self.status()
        if address == RESTART:
            return 0
        if CARRIER_BASE <= address < CARRIER_BASE + 16 * CARRIERS:
            n, field = divmod(address - CARRIER_BASE, 16)
            if field == CONTROL:
                return self.control[n]
            if field == MAIN_TAP:
                return self.main_tap[n]
            if field == MSE_WINDOW:
                return self.mse_window[n]
            if field == MSE_LOW:
                if self.mse[n] is None:
                    raise ValueError("MSE of carrier %d depends on the order of a restart and a window's end" % n)
                self.snapshot = ("mse", n, self.mse[n])
                self.mse_new[n] = 0
                return self.mse[n] & 0xFFFF
            if field == MSE_HIGH:
                kind, word, value = self.snapshot
                if kind == "reset":
                    return 0
                if kind != "mse" or word != n:
                    raise ValueError("MSE_HIGH read without its low half")
                return (value >> 16) & 0xFFFF
            return 0
        if COEF_BASE <= address < COEF_BASE + 4 * MASTER_WORDS * CARRIERS:
            word, half = divmod(address - COEF_BASE, 4)
            n, t = divmod(word, MASTER_WORDS)
            if half == 0:
                value = self.master[n][t]
                if value is None:
                    raise ValueError("master word %d of carrier %d holds no specified value" % (t, n))
                self.snapshot = ("coef", word, value)
            kind, snapped, value = self.snapshot
            if kind == "reset":
                return 0
            if kind != "coef" or snapped != word:
                raise ValueError("coefficient half read without its low half")
            part = value[half // 2]
            if half % 2 == 0:
                return part & 0xFFFF
            return (part >> 16) & 0xFFFF
        return 0

    def write(self, address, data):
        data &= 0xFFFF
        if address == STATUS:
            self.overrun &= ~(data >> 4) & 15
        elif address == RESTART:
            for n in range(CARRIERS):
                if (data >> n) & 1:
                    self.restart(n)
        elif CARRIER_BASE <= address < CARRIER_BASE + 16 * CARRIERS:
            n, field = divmod(address - CARRIER_BASE, 16)
            if field == CONTROL:
                self.control[n] = data & 0x0FFF
            elif field == MAIN_TAP:
                self.main_tap[n] = data & 0x1F
            elif field == MSE_WINDOW:
                self.mse_window[n] = data & 0xF
        elif COEF_BASE <= address < COEF_BASE + 4 * MASTER_WORDS * CARRIERS:
            word, half = divmod(address - COEF_BASE, 4)
            if half < 3:
                self.staged[half] = data
            else:
                n, t = divmod(word, MASTER_WORDS)
                real = to_signed(((self.staged[1] & 0xFF) << 16) | self.staged[0], 24)
                imaginary = to_signed(((data & 0xFF) << 16) | self.staged[2], 24)
                self.master[n][t] = (real, imaginary)
                if t < TAPS:
                    self.coef_history[n][t].append((real, imaginary))

    def restart(self, n):
        self.running[n] = False
        self.mse_new[n] = 0
        self.start_up(n)

    def quiet(self, n):
        """True where a hold of the carrier's samples lies clear of every block-boundary event."""
        k = self.carriers[n].index()
        return k < 0 or 6 <= k % BLOCK <= 24
