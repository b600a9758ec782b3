import os
import random

import equalizer_model as eq
from equalizer_model import BLOCK, CARRIERS, LATENCY, RUN_EDGE, SPACING, TAPS

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Vector lines, read by tb/equalizer_tb.sv. A segment is a run of clk edges numbered from its start, and
# between segments the bench holds every carrier's samples while it performs the hold commands.
#   h N T RE IM                  model value of a master coefficient, for polls
#   m N SUM                      model MSE window sum, for polls
#   S MIN POLLS FIGURE ALIGN     segment start, at least MIN edges after edge 1 of the last reset. With ALIGN
#                                above 0 the bench moves the start so that a request timed for edge ALIGN
#                                is passed on at a reg_clk edge in the middle of that clk cycle.
#   o E N I Q F K YI YQ DI DQ    sample offered at edge E, F as below, output of x(K) when F is 2
#   r E LOW                      rst_n low from edge E for LOW edges
#   t E LEVEL                    test_mode set to LEVEL from edge E
#   w E A D LAST, x E A V LAST   write, or read expecting V, raised at edge E and done by edge LAST
#   a E A V MODE                 read across rst_n, raised in the first reg_clk cycle after it (0) or during it (1)
#   v E A D                      write raised during rst_n, which waits through it
#   g E A1 W1 D1 K A2 D2 S P T   access to A1, reg_rst_n K reg_clk cycles later, then a write of A2 at once and its
#                                read back. The pulse lasts 3 reg_clk cycles when P is 0, else P ns from S ns after
#                                a falling edge of reg_clk. test_mode is T during the access.
#   k E A OLD NEW C N            read of A timed for edge C, expecting carrier N's older or newer MSE sum
#   j E A D C                    write timed for edge C
#   u E A V                      reg_rst_n pulse of 3 reg_clk cycles, then a read in the first cycle after it
#   E LAST                       segment end
#   D CYCLES, W A D, R A V       hold: wait, write, read
#   L A D CYCLES                 hold: write with reg_req kept high for CYCLES reg_clk cycles after reg_ack
#   Z A D LOW CYCLES             hold: write, rst_n low for LOW clk cycles just after reg_ack, and reg_req kept
#                                high until CYCLES reg_clk cycles after rst_n rises
#   Y A D LOW DELAY V1 V2        hold: write, rst_n low for LOW clk cycles from DELAY ns after reg_req rises. The
#                                register reads V1 if reg_ack rose before rst_n rose, else V2.
#   C N T RE IM, M N SUM         hold: master coefficient and MSE reads
#   K A OLD NEW N                hold: read expecting carrier N's older or newer MSE sum
#   X A V M0 M1 M2 M3            hold: read expecting V, with Mn inverted where carrier n's last k or K read
#                                returned the older sum
#   U A V                        hold: reg_rst_n pulse of 3 reg_clk cycles, then a read in the first cycle after it
#   T N                          hold: end of a sweep of carrier N, whose k or K reads must have returned the
#                                newer sum up to one point and the older sum from the next on
#   Q                            end of the vectors

# Offer flags
DISCARDED = 0
SILENT = 1
OUTPUT = 2

# Waits in a hold of the samples, in clk cycles
ENGINE_WAIT = 600
SETTLE_WAIT = 60
RESTART_WAIT = 420
RESUME_LIMIT = 400

# Shortest rst_n pulse, in clk cycles
RESET_LOW_MIN = 8

# A write raised during rst_n must start two reg_clk cycles before rst_n rises. The host takes up to three more
# to raise it, so the event lies at least this many clk edges before the rise.
WAITING_LEAD = 14

# A write whose reg_req stays high this many reg_clk cycles after its acknowledge
LONG_HOLD = 110
LONG_HOLD_CYCLES = int(LONG_HOLD * 20.0 / 7.273)


class Case:
    def __init__(self, name):
        self.name = name
        self.model = eq.EqualizerModel()
        self.ports = [eq.SamplePort() for _ in range(CARRIERS)]
        self.body = []
        self.polls = False
        self.events = None
        self.offer_count = [0] * CARRIERS
        self.segment_polls = False
        self.windows_before = None
        self.restart_sums = {}

    # SEGMENTS

    def begin(self, minimum=RUN_EDGE, polls=False, figure=False, align=0):
        self.events = []
        self.header = "S %d %d %d %d" % (minimum, int(polls), int(figure), align)
        self.polls |= polls
        self.segment_polls = polls
        self.windows_before = [len(history) for history in self.model.mse_history]
        if minimum:
            for port in self.ports:
                port.resume()

    def reset(self, edge, low, test_release=False):
        assert low >= RESET_LOW_MIN
        self.events.append((edge, 0, "reset", (low, eq.TEST_RELEASE_LEAD if test_release else 0)))

    def test_mode(self, edge, level):
        self.events.append((edge, 0, "test", level))

    def offer(self, edge, n, x_i, x_q, expected=None):
        self.events.append((edge, 1, "offer", (n, x_i, x_q, expected)))

    def timed_write(self, edge, address, data, deadline):
        self.events.append((edge, 2, "write", (address, data, deadline)))

    def timed_read(self, edge, address, deadline):
        self.events.append((edge, 2, "read", (address, deadline)))

    def reset_access(self, edge, address, mode):
        self.events.append((edge, 2, "access", (address, mode)))

    def waiting_write(self, edge, address, data):
        self.events.append((edge, 2, "waiting", (address, data)))

    def port_reset(self, edge, address, write, data, offset, write_address, write_data, start=0, width=0, test=0):
        assert not write or address == write_address
        assert width == 0 or 0 < start + width < 20
        self.events.append((edge, 2, "port", (address, write, data, offset, write_address, write_data, start, width,
                                              test)))

    def timed_mse_read(self, edge, n, request_edge):
        """MSE_LOW read timed for request_edge, against the end of the carrier's last window."""
        self.events.append((request_edge, 2, "either", n, edge))

    def timed_restart(self, edge, n, request_edge):
        self.events.append((request_edge, 2, "restart", n, edge))

    def port_reset_read(self, edge, address):
        self.events.append((edge, 2, "port read", address))

    def sweep_sums(self, n):
        history = self.model.mse_history[n]
        assert len(history) - self.windows_before[n] >= 2, "%s: carrier %d ended under two windows" % (self.name, n)
        older, newer = history[-2:]
        assert older & 0xFFFF != newer & 0xFFFF, "%s: carrier %d ended two windows of one sum" % (self.name, n)
        return older, newer

    def end(self, last_edge):
        self.events.sort(key=lambda event: (event[0], event[1]))
        lines = []
        offers = []
        resets = []
        # A timed request is modelled at its own edge, and its line stands at the edge that queues it
        for event in self.events:
            edge, _, kind, payload = event[:4]
            line_edge = event[4] if len(event) > 4 else edge
            lines.append([line_edge, None])
            if kind == "reset":
                low, lead = payload
                waiting = [event for event in self.events
                           if event[2] == "waiting" and edge <= event[0] < edge + low]
                assert len(waiting) <= 1
                assert all(event[0] + WAITING_LEAD <= edge + low for event in waiting)
                self.model.reset(waiting[0][3] if waiting else None)
                for port in self.ports:
                    port.reset(edge + low - lead)
                resets.append(edge)
                lines[-1][1] = "r %d %d" % (edge, low)
            elif kind == "test":
                lines[-1][1] = "t %d %d" % (edge, payload)
            elif kind == "offer":
                n, x_i, x_q, expected = payload
                record = [edge, n, x_i, x_q, DISCARDED, -2, 0, 0, 0, 0]
                accepted = self.ports[n].offer(edge)
                assert expected is None or expected == accepted, "%s: acceptance at edge %d" % (self.name, edge)
                if accepted:
                    self.model.running[n] = True
                    result = self.model.accept(n, x_i, x_q)
                    record[5] = self.model.carriers[n].index()
                    if result is None:
                        record[4] = SILENT
                    else:
                        record[4] = OUTPUT
                        record[6:10] = result
                offers.append(record)
                lines[-1][1] = record
            elif kind == "write":
                address, data, deadline = payload
                self.model.write(address, data)
                lines[-1][1] = "w %d %d %d %d" % (edge, address, data, deadline)
            elif kind == "read":
                address, deadline = payload
                lines[-1][1] = "x %d %d %d %d" % (edge, address, self.model.read(address), deadline)
            elif kind == "access":
                address, mode = payload
                lines[-1][1] = "a %d %d %d %d" % (edge, address, self.model.read(address), mode)
            elif kind == "waiting":
                lines[-1][1] = "v %d %d %d" % ((edge,) + payload)
            elif kind == "port":
                write_address, write_data = payload[4:6]
                self.model.write(write_address, write_data)
                lines[-1][1] = "g %d %d %d %d %d %d %d %d %d %d" % ((edge,) + payload)
            elif kind == "either":
                older, newer = self.sweep_sums(payload)
                self.model.mse_new[payload] = None
                self.model.snapshot = None
                lines[-1][1] = "k %d %d %d %d %d %d" % (line_edge, eq.mse_address(payload), older & 0xFFFF,
                                                        newer & 0xFFFF, edge, payload)
            elif kind == "restart":
                self.restart_sums[payload] = self.sweep_sums(payload)
                self.model.write(eq.RESTART, 1 << payload)
                self.model.mse[payload] = None
                lines[-1][1] = "j %d %d %d %d" % (line_edge, eq.RESTART, 1 << payload, edge)
            elif kind == "port read":
                lines[-1][1] = "u %d %d %d" % (edge, payload, self.model.read(payload))

        # Polls read MSE_LOW of any carrier at any time, so a flag that a window may have set is unknown after them
        if self.segment_polls:
            for n in range(CARRIERS):
                if self.model.mse_new[n] != 0:
                    self.model.mse_new[n] = None
        for record in offers:
            for reset_edge in resets:
                if record[0] < reset_edge <= record[0] + LATENCY and record[4] == OUTPUT:
                    record[4] = SILENT
            self.offer_count[record[1]] += record[4] == OUTPUT
        assert last_edge > max(event[0] for event in self.events) + LATENCY
        lines.sort(key=lambda line: line[0])
        self.body.append(self.header)
        for _, line in lines:
            if isinstance(line, list):
                line = "o " + " ".join(str(value) for value in line)
            self.body.append(line)
        self.body.append("E %d" % last_edge)
        self.events = None

    # HOLDS

    def hold(self, engine=True):
        for n in range(CARRIERS):
            assert self.model.quiet(n), "%s: carrier %d held near a block boundary" % (self.name, n)
        if engine:
            self.wait(ENGINE_WAIT)

    def wait(self, cycles):
        self.body.append("D %d" % cycles)

    def write(self, address, data):
        self.model.write(address, data)
        self.body.append("W %d %d" % (address, data & 0xFFFF))

    def long_write(self, address, data, cycles):
        self.model.write(address, data)
        self.body.append("L %d %d %d" % (address, data & 0xFFFF, cycles))

    def held_write_reset(self, address, data, low, cycles):
        """A write acknowledged just before rst_n falls, with reg_req held through the reset."""
        assert low >= RESET_LOW_MIN
        self.model.write(address, data)
        self.model.reset()
        for port in self.ports:
            port.reset(0)
        self.body.append("Z %d %d %d %d" % (address, data & 0xFFFF, low, cycles))

    def crossing_write_reset(self, address, data, low, delay):
        """A write with rst_n falling delay ns after its request. The bench sees whether the acknowledge rose before
        rst_n rose and picks the value that the model gives for that outcome."""
        assert low >= RESET_LOW_MIN
        self.model.reset()
        lost = self.model.read(address)
        self.model.reset((address, data))
        kept = self.model.read(address)
        self.model.reset()
        for port in self.ports:
            port.reset(0)
        self.body.append("Y %d %d %d %d %d %d" % (address, data & 0xFFFF, low, delay, lost, kept))

    def read(self, address):
        self.body.append("R %d %d" % (address, self.model.read(address)))

    def write_coef(self, n, t, real, imaginary):
        base = eq.coef_address(n, t)
        self.write(base, real & 0xFFFF)
        self.write(base + 1, (real >> 16) & 0xFF)
        self.write(base + 2, imaginary & 0xFFFF)
        self.write(base + 3, (imaginary >> 16) & 0xFF)

    def read_coef(self, n, t):
        real, imaginary = self.model.master[n][t]
        self.model.read(eq.coef_address(n, t))
        self.body.append("C %d %d %d %d" % (n, t, real, imaginary))

    def read_all_coefs(self, carriers=range(CARRIERS)):
        for n in carriers:
            for t in range(TAPS):
                self.read_coef(n, t)

    def read_mse(self, n):
        self.model.read(eq.mse_address(n))
        self.body.append("M %d %d" % (n, self.model.mse[n]))

    def restart(self, mask):
        self.write(eq.RESTART, mask)
        self.wait(RESTART_WAIT)
        for n in range(CARRIERS):
            if (mask >> n) & 1:
                self.model.running[n] = True
        self.read(eq.STATUS)

    def port_reset_read_hold(self, address):
        self.body.append("U %d %d" % (address, self.model.read(address)))

    def outcome_status(self):
        """STATUS, with the MSE_NEW bit of each carrier whose timed read came back as the older sum set."""
        flags = list(self.model.mse_new)
        masks = [0] * CARRIERS
        for n in range(CARRIERS):
            if flags[n] is None:
                masks[n] = 1 << (12 + n)
                self.model.mse_new[n] = 0
        value = self.model.status()
        self.model.mse_new = flags
        self.body.append("X %d %d %s" % (eq.STATUS, value, " ".join(str(mask) for mask in masks)))

    def either_mse(self, n):
        """MSE_LOW after a restart timed against the end of a window, which may or may not have been published."""
        older, newer = self.restart_sums.pop(n)
        assert self.model.mse_new[n] == 0
        self.model.snapshot = None
        self.body.append("K %d %d %d %d" % (eq.mse_address(n), older & 0xFFFF, newer & 0xFFFF, n))

    def end_sweep(self, n):
        self.body.append("T %d" % n)

    # OUTPUT

    def save(self):
        folder = os.path.join(ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        lines = ["# Generated by %s from the reference model; do not edit." % COMMAND]
        if self.polls:
            for n in range(CARRIERS):
                for t in range(TAPS):
                    previous = None
                    for value in self.model.coef_history[n][t]:
                        if value != previous:
                            lines.append("h %d %d %d %d" % (n, t, value[0], value[1]))
                        previous = value
                for value in self.model.mse_history[n]:
                    lines.append("m %d %d" % (n, value))
        lines.extend(self.body)
        lines.append("Q")
        with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# SIGNALS


def levels(m):
    return [d for d in range(-(1 << m) + 1, 1 << m, 2)]


def symbol(rng, m):
    """A constellation point as a sample that a main tap of 1.0 maps onto the decision level."""
    scale = 1 << (9 - m)
    return rng.choice(levels(m)) * scale, rng.choice(levels(m)) * scale


def clip(value):
    return max(-512, min(511, int(round(value))))


class Channel:
    def __init__(self, rng, m, taps, noise):
        self.rng = rng
        self.m = m
        self.taps = taps
        self.noise = noise
        self.history = [0j] * len(taps)

    def next(self):
        s_i, s_q = symbol(self.rng, self.m)
        self.history = [complex(s_i, s_q)] + self.history[:-1]
        value = sum(h * s for h, s in zip(self.taps, self.history))
        value += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        return clip(value.real), clip(value.imag)


MULTIPATH = [
    [0.06j, 0.92, 0.22 - 0.14j, -0.09 + 0.05j, 0.04],
    [-0.05, 0.88 + 0.05j, -0.18 + 0.2j, 0.07j, -0.03],
    [0.08 - 0.04j, 0.9, 0.15 + 0.1j, -0.12, 0.05 - 0.02j],
    [0.03j, 0.95 - 0.05j, -0.2 - 0.1j, 0.1 + 0.06j, -0.04j],
]


class Stream:
    def __init__(self, case, n, source, seed):
        self.case = case
        self.n = n
        self.source = source
        self.filler = random.Random(seed)
        self.port = eq.SamplePort()
        self.index = -2

    def reset(self, first_edge):
        self.port.reset(first_edge)
        self.index = -2

    def resume(self, restarted=False):
        self.port.resume()
        if restarted:
            self.index = -2

    def offer(self, edge):
        accepted = self.port.offer(edge)
        if accepted:
            self.index += 1
            x = self.source(self.index)
        else:
            x = (self.filler.randrange(-512, 512), self.filler.randrange(-512, 512))
        self.case.offer(edge, self.n, x[0], x[1], accepted)

    def run(self, edge, until, spacing=None):
        """Offers samples from the edge on until x(until) is accepted, and returns the last edge."""
        last = edge
        while self.index < until:
            self.offer(edge)
            last = edge
            edge += spacing() if spacing else SPACING
        return last

    def first_sample(self, edge):
        """Offers a sample at every edge from the given one until one is accepted, and returns that edge."""
        index = self.index
        while self.index == index:
            self.offer(edge)
            edge += 1
        return edge - 1

    def run_edges(self, edge, stop):
        while edge <= stop:
            self.offer(edge)
            edge += SPACING
        return edge


def channel_source(rng, m, n, noise=3.0):
    channel = Channel(rng, m, MULTIPATH[n], noise)
    return lambda index: channel.next()


def streams_for(case, sources, seed, first=20):
    streams = [Stream(case, n, sources[n], seed + n) for n in range(CARRIERS)]
    for stream in streams:
        stream.reset(first)
    return streams


def start_edges(first, phases):
    return [first + RUN_EDGE - 1 + phase for phase in phases]


def configure(case, first, words, deadline=300):
    """Timed CONTROL writes during start-up, before any sample is accepted."""
    for n, word in enumerate(words):
        case.timed_write(first + 4 + 40 * n, eq.control_address(n), word, first + deadline)


def run_all(streams, edges, until):
    return max(stream.run(edge, until) for stream, edge in zip(streams, edges))


def resume_all(case, streams, edges, until, **options):
    case.begin(**options)
    for stream in streams:
        stream.resume()
    last = run_all(streams, edges, until)
    case.end(last + 40)


# RUNS


def workload(name, shift):
    case = Case(name)
    channels = [Channel(random.Random(100 + n), 2, MULTIPATH[n], 3.0) for n in range(CARRIERS)]
    filler = random.Random(7)
    symbols = 40 * BLOCK + 12
    case.begin(minimum=0, polls=True, figure=True)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 1, 0, 0)] * CARRIERS)
    phases = [shift, 3, 5, 6]
    last = 0
    for n in range(CARRIERS):
        start = first + RUN_EDGE - 1 + phases[n]
        if n == 0:
            # Carrier 0 holds its valid high every cycle, from before edge 320 when it is not shifted, so the
            # acceptance rule picks every eighth edge.
            edge = start - 12 if shift == 0 else start
            stop = start + SPACING * (symbols - 1)
            while edge <= stop:
                if (edge - start) % SPACING == 0 and edge >= start:
                    case.offer(edge, n, *channels[n].next())
                else:
                    case.offer(edge, n, filler.randrange(-512, 512), filler.randrange(-512, 512))
                edge += 1
            last = max(last, stop)
        else:
            case.offer(start - 4, n, *channels[n].next())
            edge = start
            for _ in range(symbols):
                case.offer(edge, n, *channels[n].next())
                edge += SPACING
            last = max(last, edge - SPACING)
    case.end(last + 40)
    case.hold()
    for n in range(CARRIERS):
        case.read_mse(n)
        case.read_coef(n, 4)
    case.read(eq.STATUS)
    return case


def gaps():
    case = Case("gaps")
    rng = random.Random(21)
    fields = [0, 3, 4, 6]
    orders = [eq.qam_order(field) for field in fields]
    streams = streams_for(case, [channel_source(random.Random(200 + n), orders[n], n, 2.0)
                                 for n in range(CARRIERS)], 300)
    case.begin(minimum=0, polls=True)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(fields[n], 1, [0, 2, 5, 9][n], [0, 0, 14, 0][n])
                            for n in range(CARRIERS)], deadline=200)
    for n, window in enumerate([0, 3, 5, 7]):
        case.timed_write(first + 170 + 30 * n, eq.mse_window_address(n), window, first + 310)

    def spacing():
        draw = rng.random()
        if draw < 0.45:
            return SPACING
        if draw < 0.8:
            return rng.randint(9, 24)
        if draw < 0.93:
            return rng.randint(1, 7)
        return rng.randint(30, 120)

    edges = start_edges(first, [-6, 3, 5, 7])
    last = max(stream.run(edge, 10 * BLOCK + 15, spacing) for stream, edge in zip(streams, edges))
    case.end(last + 40)
    case.hold()
    case.write(eq.control_address(0), eq.control_word(1, 1, 3, 0))
    case.write(eq.control_address(1), eq.control_word(5, 1, 0, 0))
    case.write(eq.control_address(2), eq.control_word(4, 1, 8, 14))
    case.write(eq.control_address(3), eq.control_word(7, 1, 6, 0))
    case.write(eq.mse_window_address(0), 4)
    case.write(eq.mse_window_address(2), 2)
    case.wait(SETTLE_WAIT)
    case.begin(polls=True)
    for stream in streams:
        stream.resume()
    last = max(stream.run(5 + 2 * n, 18 * BLOCK + 15, spacing) for n, stream in enumerate(streams))
    case.end(last + 40)
    case.hold()
    for n in range(CARRIERS):
        case.read_mse(n)
    case.read_all_coefs()
    case.read(eq.STATUS)
    return case


def loaded_set(rng):
    """A coefficient set with every tap nonzero on both axes, unlike the start-up set."""
    values = []
    for t in range(TAPS):
        scale = 0.85 if t == 5 else 0.12
        values.append((int(rng.uniform(0.3, 1.0) * scale * eq.ONE) * rng.choice([-1, 1]),
                       int(rng.uniform(0.3, 1.0) * scale * eq.ONE) * rng.choice([-1, 1])))
    return values


def reset():
    case = Case("reset")
    rng = random.Random(450)
    streams = streams_for(case, [channel_source(random.Random(400 + n), 2, n) for n in range(CARRIERS)], 500)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 0, 12, 0)] * CARRIERS)
    phases = [0, 2, 4, 6]
    last = run_all(streams, start_edges(first, phases), 10)
    case.end(last + 40)

    # Every tap of both banks holds a loaded value when rst_n falls, and the correlators hold remainders of up
    # to 2^12, so a start-up that misses a word or a correlator shows in the outputs or the master values.
    case.hold()
    for n in range(CARRIERS):
        for t, value in enumerate(loaded_set(rng)):
            case.write_coef(n, t, *value)
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    resumed = streams[0].index + 1

    # First reset falls 3 cycles before carrier 0's output of x(106) is due, with samples going on through it.
    reset_edge = edges[0] + SPACING * (106 - resumed) + 6
    low = 13
    for stream, edge in zip(streams, edges):
        stream.run_edges(edge, reset_edge - 1)
    case.reset(reset_edge, low)
    case.reset_access(reset_edge + low, eq.control_address(0), 0)
    case.timed_write(reset_edge + low + 40, eq.main_tap_address(1), 7, reset_edge + low + 310)
    configure(case, reset_edge + low + 60, [eq.control_word(2, 1, 3, 0)] * CARRIERS, deadline=250)
    for stream in streams:
        stream.reset(reset_edge + low)
    after = [edge + SPACING * ((reset_edge - edge) // SPACING + 1) for edge in edges]
    last = run_all(streams, after, 40)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    case.read(eq.STATUS)

    # Second reset falls while carrier 2's output of x(74) is one cycle away, with a read raised during it.
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    resumed = streams[2].index + 1
    second_reset = edges[2] + SPACING * (74 - resumed) + 8
    for stream, edge in zip(streams, edges):
        stream.run_edges(edge, second_reset - 1)
    second_low = 10
    case.reset(second_reset, second_low)
    case.reset_access(second_reset + 2, eq.main_tap_address(1), 1)
    for stream in streams:
        stream.reset(second_reset + second_low)
    configure(case, second_reset + second_low + 60, [eq.control_word(2, 1, 3, 0)] * CARRIERS, deadline=250)
    after = [edge + SPACING * ((second_reset - edge) // SPACING + 1) for edge in edges]
    last = run_all(streams, after, 3 * BLOCK + 10)
    case.end(last + 40)
    case.hold()

    # The first wide reads after the reset are high halves, which read 0 until a low half loads the snapshot
    for n in range(CARRIERS):
        case.read(eq.mse_address(n) + 1)
    case.read(eq.coef_address(1, 3) + 1)
    case.read(eq.main_tap_address(1))
    case.read(eq.control_address(0))
    case.read_all_coefs()
    for n in range(CARRIERS):
        case.read_mse(n)
    case.read(eq.STATUS)

    # Third reset in test mode, which rises one cycle before rst_n falls and falls again before rst_n rises.
    # The pin then resets every flip-flop directly, so the outputs read 0 from the edge at which rst_n falls,
    # and symbols in flight never come out. A coefficient read raised during the reset sees the start-up set.
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    resumed = streams[1].index + 1
    third_reset = edges[1] + SPACING * (118 - resumed) + 7
    third_low = 12
    for stream, edge in zip(streams, edges):
        stream.run_edges(edge, third_reset - 1)
    case.test_mode(third_reset - 1, 1)
    case.reset(third_reset, third_low)
    case.test_mode(third_reset + third_low - 3, 0)
    case.reset_access(third_reset + 2, eq.coef_address(2, 3), 1)
    for stream in streams:
        stream.reset(third_reset + third_low)
    configure(case, third_reset + third_low + 60, [eq.control_word(2, 1, 3, 0)] * CARRIERS, deadline=250)
    after = [edge + SPACING * ((third_reset - edge) // SPACING + 1) for edge in edges]
    last = run_all(streams, after, 2 * BLOCK + 10)
    assert case.model.master[2][3][0] & 0xFFFF != 0, "the read must tell the start-up set from the value before"
    case.end(last + 40)
    case.hold()
    case.read_all_coefs([2])
    case.read(eq.STATUS)

    # Fourth reset asserted and released in test mode. The pin releases every flip-flop directly, without the two
    # stages of the reset synchronizer, so the block runs two cycles ahead of a functional release. Every carrier
    # holds its valid high at every edge from edge 311 after the release, so its first accepted sample, at edge
    # 318, shows that lead. A STATUS read raised in the first reg_clk cycle after the reset reads 0.
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    fourth_reset = edges[3] + SPACING * 24 + 3
    fourth_low = 9
    for stream, edge in zip(streams, edges):
        stream.run_edges(edge, fourth_reset - 1)
    case.test_mode(fourth_reset - 1, 1)
    case.reset(fourth_reset, fourth_low, test_release=True)
    case.test_mode(fourth_reset + fourth_low + 4, 0)
    case.reset_access(fourth_reset + fourth_low, eq.STATUS, 0)
    for stream in streams:
        stream.reset(fourth_reset + fourth_low - eq.TEST_RELEASE_LEAD)
    configure(case, fourth_reset + fourth_low + 60, [eq.control_word(2, 1, 3, 0)] * CARRIERS, deadline=250)
    first = [stream.first_sample(fourth_reset + fourth_low + 310) for stream in streams]
    assert all(edge == fourth_reset + fourth_low + RUN_EDGE - 1 - eq.TEST_RELEASE_LEAD for edge in first)
    last = run_all(streams, [edge + SPACING for edge in first], 2 * BLOCK + 10)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs([3])
    case.read(eq.STATUS)

    # A MAIN_TAP write is acknowledged just before rst_n falls and reg_req stays high through the reset. Performed
    # again after the reset, it would move carrier 1's main tap from position 4 to 9.
    case.wait(SETTLE_WAIT)
    case.held_write_reset(eq.main_tap_address(1), 9, 10, 30)
    case.read(eq.main_tap_address(1))
    case.begin()
    for stream in streams:
        stream.resume(restarted=True)
    last = run_all(streams, [5 + p for p in phases], BLOCK + 10)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs([1])
    case.read(eq.main_tap_address(1))
    case.read(eq.STATUS)

    # A MAIN_TAP write raised while rst_n is low waits through the reset and is performed before the start-up
    # latches MAIN_TAP, so carrier 2 starts with its main tap at 13. A start-up that took the reset value 4 shows
    # in every output of carrier 2 from symbol 4 on.
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    fifth_reset = edges[2] + SPACING * 20 + 3
    fifth_low = 24
    for stream, edge in zip(streams, edges):
        stream.run_edges(edge, fifth_reset - 1)
    case.reset(fifth_reset, fifth_low)
    case.waiting_write(fifth_reset + 2, eq.main_tap_address(2), 13)
    for stream in streams:
        stream.reset(fifth_reset + fifth_low)
    after = [edge + SPACING * ((fifth_reset - edge) // SPACING + 1) for edge in edges]
    last = run_all(streams, after, 2 * BLOCK + 10)
    case.end(last + 40)
    assert case.model.carriers[2].main_tap == 13
    case.hold()
    case.read(eq.main_tap_address(2))
    case.read_all_coefs([2])
    case.read(eq.STATUS)

    # rst_n falls 40 to 130 ns after a write is raised, so that in some of the writes the acknowledge is crossing
    # into reg_clk as the reset starts. Acknowledged before rst_n rises, the write was performed before the reset
    # and is lost with it. Otherwise it waits and is performed after the reset.
    case.wait(SETTLE_WAIT)
    for index, delay in enumerate(range(40, 131, 3)):
        case.crossing_write_reset(eq.mse_window_address(3), 5, RESET_LOW_MIN + index % 3, delay)
    case.write(eq.mse_window_address(3), eq.MSE_WINDOW_RESET)
    case.read(eq.mse_window_address(3))

    # Windows of 4 symbols set every flag, and rst_n falls two cycles after carrier 0 accepts x(19), before that
    # window is published. A STATUS read raised in the first reg_clk cycle after the reset finds every flag clear,
    # and MSE_WINDOW is back at 256 symbols, so no flag is set again before the hold.
    for n in range(CARRIERS):
        case.write(eq.mse_window_address(n), 2)
    run_some(case, streams, range(CARRIERS), 12, True, phases)
    case.read(eq.STATUS)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    mse_reset = edges[0] + SPACING * (19 - streams[0].index - 1) + 2
    mse_low = 12
    for stream, edge in zip(streams, edges):
        stream.run_edges(edge, mse_reset - 1)
    case.reset(mse_reset, mse_low)
    case.reset_access(mse_reset + mse_low, eq.STATUS, 0)
    for stream in streams:
        stream.reset(mse_reset + mse_low)
    after = [edge + SPACING * ((mse_reset - edge) // SPACING + 1) for edge in edges]
    last = run_all(streams, after, 12)
    case.end(last + 40)
    case.hold()
    case.read(eq.STATUS)
    return case


def port_reset():
    case = Case("port_reset")
    streams = streams_for(case, [channel_source(random.Random(600 + n), 2, n) for n in range(CARRIERS)], 700)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 1, 3, 0)] * CARRIERS)
    edges = start_edges(first, [0, 1, 2, 3])

    # The four carriers end each block together. A master-memory read is raised 8 symbols after the blocks end,
    # while the engine serves all four, and a register access follows later in the block. Each is cut by
    # reg_rst_n at its own offset.
    memory_offsets = [10, 14, 1, 3, 18, 0, 6, 12]
    for index, block in enumerate(range(3, 11)):
        edge = edges[0] + SPACING * (block * BLOCK + BLOCK) + 64
        case.port_reset(edge, eq.coef_address(2, 5), 0, 0, memory_offsets[index], eq.main_tap_address(3),
                        11 + index)
        if index % 2 == 0:
            case.port_reset(edge + 150, eq.main_tap_address(2), 1, 0x15 + index, index, eq.main_tap_address(2),
                            index)
        else:
            case.port_reset(edge + 150, eq.control_address(1), 0, 0, index, eq.main_tap_address(1), 20 + index)
    last = run_all(streams, edges, 12 * BLOCK + 10)
    assert edge + 200 < last
    case.end(last + 40)
    case.hold()
    for n in range(CARRIERS):
        case.read(eq.main_tap_address(n))
    case.read_all_coefs([2])
    case.read(eq.STATUS)

    # reg_rst_n pulses shorter than a reg_clk cycle, before, across or after its rising edge, and in test mode for
    # half of them. At the larger offsets the write has been acknowledged when reg_req falls.
    offsets = [12, 12, 3, 9, 14, 10, 1, 16]
    pulses = [(1, 4), (1, 4), (2, 12), (2, 12), (12, 6), (12, 6), (5, 3), (5, 14)]
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in [0, 1, 2, 3]]
    for index, (start, width) in enumerate(pulses):
        case.port_reset(edges[0] + 40 + 120 * index, eq.main_tap_address(0), 1, 0x10 + index, offsets[index],
                        eq.main_tap_address(0), 2 * index + 1, start, width, index % 2)
    last = run_all(streams, edges, streams[0].index + 130)
    case.end(last + 40)
    case.hold()
    case.read(eq.main_tap_address(0))
    case.read(eq.STATUS)

    # Every flag is set by the window that ended with x(511), and the next ends with x(767). reg_rst_n pulses twice
    # in mid-traffic, each followed by an MSE_LOW read in the first reg_clk cycle after it, which clears only its own
    # carrier's flag. Two more pulses in the hold are followed by a STATUS and an MSE_LOW read.
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in [0, 1, 2, 3]]
    case.port_reset_read(edges[0] + 200, eq.mse_address(1))
    case.port_reset_read(edges[0] + 500, eq.mse_address(2))
    last = run_all(streams, edges, streams[0].index + 96)
    assert len(case.model.mse_history[0]) == case.windows_before[0]
    case.end(last + 40)
    case.hold()
    case.read(eq.STATUS)
    case.port_reset_read_hold(eq.STATUS)
    case.port_reset_read_hold(eq.mse_address(3))
    case.read(eq.STATUS)
    return case


def error_taps():
    case = Case("error_taps")
    targets = [52, 63, 64, 33]
    rng = random.Random(31)
    offsets = [(52, -40), (60, 44), (-36, 70), (-52, -24)]

    def source(n):
        def sample(index):
            x_i, x_q = symbol(rng, 2)
            if index == targets[n] - eq.MAIN_TAP_RESET:
                x_i += offsets[n][0]
                x_q += offsets[n][1]
            return x_i, x_q
        return sample

    streams = streams_for(case, [source(n) for n in range(CARRIERS)], 800)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 0, 0, 0)] * CARRIERS)
    phases = [0, 2, 4, 6]
    last = run_all(streams, start_edges(first, phases), 40)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    for n in range(CARRIERS):
        case.write(eq.control_address(n), eq.control_word(2, 1, 0, 0))
    case.wait(SETTLE_WAIT)
    for until in (76, 108):
        resume_all(case, streams, [5 + p for p in phases], until)
        case.hold()
        case.read_all_coefs()
    for n in range(CARRIERS):
        case.read_mse(n)
    return case


def transfer():
    case = Case("transfer")
    rng = random.Random(41)
    patterns = []
    for n in range(CARRIERS):
        pattern = []
        for _ in range(BLOCK):
            x_i, x_q = symbol(rng, 2)
            pattern.append((x_i + rng.randint(-60, 60), x_q + rng.randint(-60, 60)))
        patterns.append(pattern)
    streams = streams_for(case, [lambda index, p=patterns[n]: p[index % BLOCK] for n in range(CARRIERS)], 900)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 1, 2, 0)] * CARRIERS)
    phases = [0, 2, 5, 7]
    last = run_all(streams, start_edges(first, phases), BLOCK + 12)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    for block in range(2, 7):
        resume_all(case, streams, [5 + p for p in phases], BLOCK * block + 12)
        case.hold()
        case.read_all_coefs()

    # Every carrier restarts with bank 0 active and a swap pending. The host keeps reg_req high for about 300
    # cycles after the acknowledge, which must not repeat the restart, so STATUS read 400 cycles after the
    # acknowledge shows every carrier running. The first update after the restart must then reach the outputs.
    resume_all(case, streams, [5 + p for p in phases], BLOCK * 7 + 12)
    case.hold()
    case.read(eq.STATUS)
    for n in range(CARRIERS):
        assert case.model.carriers[n].bank == 0 and case.model.carriers[n].pending
    case.long_write(eq.RESTART, 0xF, LONG_HOLD)
    case.wait(RESUME_LIMIT + 20 - LONG_HOLD_CYCLES)
    for n in range(CARRIERS):
        case.model.running[n] = True
    case.read(eq.STATUS)
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume(restarted=True)
    last = run_all(streams, [5 + p for p in phases], 2 * BLOCK + 12)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    case.read(eq.STATUS)
    return case


def step():
    case = Case("step")
    constants = [(400, 100), (-300, 50), (130, -390), (-140, 260)]
    streams = streams_for(case, [lambda index, x=constants[n]: x for n in range(CARRIERS)], 1000)
    case.begin(minimum=0, polls=True)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 1, 15, 0)] * CARRIERS)
    phases = [0, 1, 2, 3]
    last = run_all(streams, start_edges(first, phases), 39 * BLOCK + 15)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs([1])

    # STEP of every carrier is written while the engine transfers block 39 of all four, after block 40 has
    # latched its step size, so it first applies to block 41. Polls stay off so that nothing delays the writes.
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume()
    edges = [5 + phase for phase in phases]
    resumed = streams[0].index + 1
    change = edges[3] + SPACING * (40 * BLOCK + 5 - resumed) + 1
    deadline = edges[0] + SPACING * (40 * BLOCK + 28 - resumed)
    for n, new_step in enumerate([12, 11, 13, 10]):
        case.timed_write(change + n, eq.control_address(n), eq.control_word(2, 1, new_step, 0), deadline)
    last = run_all(streams, edges, 42 * BLOCK + 12)
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    case.wait(SETTLE_WAIT)
    resume_all(case, streams, [5 + p for p in phases], 66 * BLOCK + 10, polls=True)
    case.hold()
    case.read_all_coefs()
    for n in range(CARRIERS):
        case.read_mse(n)
    for n, new_step in enumerate([12, 11, 13, 10]):
        assert [transfer[1] for transfer in case.model.transfers[n][39:43]] == [15, 15, new_step, new_step]
    return case


def saturation():
    case = Case("saturation")
    rng = random.Random(51)

    def large(index):
        return (rng.choice([-1, 1]) * rng.randint(380, 512) if rng.random() < 0.8 else rng.randint(-512, 511),
                rng.choice([-1, 1]) * rng.randint(380, 512) if rng.random() < 0.8 else rng.randint(-512, 511))

    def bounded(index):
        x_i, x_q = large(index)
        return max(-512, min(511, x_i)), max(-512, min(511, x_q))

    sources = [channel_source(random.Random(1100), 2, 0), channel_source(random.Random(1101), 5, 1),
               bounded, bounded]
    streams = streams_for(case, sources, 1200)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 1, 0, 3), eq.control_word(5, 1, 0, 1),
                            eq.control_word(2, 1, 0, 0), eq.control_word(7, 1, 0, 15)])
    case.timed_write(first + 200, eq.mse_window_address(3), 6, first + 310)
    phases = [0, 3, 4, 7]
    last = run_all(streams, start_edges(first, phases), 8)
    case.end(last + 40)
    case.hold()
    top = (1 << 23) - 1
    large_tap = int(1.9 * eq.ONE)
    for t, value in ((0, (-3 << 20, 5 << 19)), (2, (-5, -(1 << 21) - 1)), (4, (-(1 << 22) - 7, 3)),
                     (9, (1 << 21, -(1 << 20)))):
        case.write_coef(1, t, *value)
    for t, value in ((0, (top - 2000, -top + 2000)), (1, (-top + 500, top - 500)), (4, (top, 0)),
                     (8, (top - 100, top - 100)), (12, (-top - 1, -top - 1)), (15, (top - 4000, -top + 30))):
        case.write_coef(2, t, *value)
    case.write_coef(3, 2, large_tap, 0)
    case.write_coef(3, 10, 0, large_tap)
    case.read_all_coefs([1, 2, 3])
    case.wait(SETTLE_WAIT)
    resume_all(case, streams, [5 + p for p in phases], 6 * BLOCK + 12)
    case.hold()
    case.read_all_coefs()
    for n in range(CARRIERS):
        case.read_mse(n)

    # Large taps in both lanes of carriers 0 and 1 saturate their outputs as well.
    case.write(eq.control_address(0), eq.control_word(2, 1, 0, 15))
    case.write(eq.control_address(1), eq.control_word(5, 1, 0, 0))
    case.write(eq.control_address(3), eq.control_word(0, 1, 0, 15))
    for n in (0, 1):
        case.write_coef(n, 3, -large_tap, 0)
        case.write_coef(n, 11, 0, -large_tap)
    case.wait(SETTLE_WAIT)
    resume_all(case, streams, [5 + p for p in phases], 9 * BLOCK + 12)
    case.hold()
    case.read_all_coefs()
    for n in range(CARRIERS):
        case.read_mse(n)
    assert case.model.master_saturations > 0
    missing = {(n, axis, sign) for n in range(CARRIERS) for axis in (0, 1) for sign in (False, True)}
    assert not missing - case.model.output_saturations, missing - case.model.output_saturations
    return case


def loads():
    case = Case("loads")
    rng = random.Random(1350)
    sources = [channel_source(random.Random(1300 + n), 2, n) for n in range(CARRIERS)]
    streams = streams_for(case, sources, 1400)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    configure(case, first, [eq.control_word(2, 1, 4, 0), eq.control_word(6, 1, 4, 0),
                            eq.control_word(2, 0, 4, 5), eq.control_word(2, 1, 12, 0)])
    phases = [0, 3, 4, 7]
    last = run_all(streams, start_edges(first, phases), BLOCK + 6)

    # The hold starts as the engine serves block 0, and the loads follow its last write.
    case.end(last + 40)
    case.hold(engine=False)
    case.wait(250)
    case.write_coef(0, 3, 1 << 20, -(1 << 19))
    case.write_coef(1, 6, 123456, -654321)
    case.write_coef(1, 6, -(1 << 21), 1 << 21)
    case.write_coef(1, 7, 3 << 20, 77)
    case.write_coef(1, 8, -99, 1 << 22)
    for t, value in ((2, (1 << 21, -(1 << 21))), (4, (3 << 20, 1 << 19)), (9, (-(1 << 20), 5 << 18))):
        case.write_coef(2, t, *value)
    for t, value in enumerate(loaded_set(rng)):
        case.write_coef(3, t, *value)
    case.read_coef(0, 3)
    for t in (6, 7, 8):
        case.read_coef(1, t)
    case.read_coef(2, 2)
    case.wait(SETTLE_WAIT)
    resume_all(case, streams, [5 + p for p in phases], 3 * BLOCK + 10)

    # Carrier 3 restarts with a new main tap while a swap to bank 0 is pending, and carrier 0 later while one to
    # bank 1 is pending. Both then leak so that each of their swaps shows in the outputs.
    case.hold()
    case.read_all_coefs([0, 1, 2])
    case.write(eq.main_tap_address(3), 9)
    case.write(eq.control_address(3), eq.control_word(2, 1, 12, 2))
    assert case.model.carriers[3].bank == 0 and case.model.carriers[3].pending
    case.restart(1 << 3)
    case.read(eq.main_tap_address(3))
    case.read_all_coefs([3])
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume(restarted=stream.n == 3)
    last = max(streams[n].run(5 + phases[n], 4 * BLOCK + 10 if n < 3 else BLOCK + 10) for n in range(CARRIERS))
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    case.write(eq.main_tap_address(0), 0)
    case.write(eq.control_address(0), eq.control_word(2, 1, 5, 3))
    assert case.model.carriers[0].bank == 1 and case.model.carriers[0].pending
    case.restart(1 << 0)
    case.read_all_coefs([0])
    case.wait(SETTLE_WAIT)
    case.begin()
    for stream in streams:
        stream.resume(restarted=stream.n == 0)
    last = max(streams[n].run(5 + phases[n], [3 * BLOCK + 10, 6 * BLOCK + 10, 6 * BLOCK + 10, 4 * BLOCK + 10][n])
               for n in range(CARRIERS))
    case.end(last + 40)
    case.hold()
    case.read_all_coefs()
    case.read(eq.STATUS)
    return case


def restart_stream(case, carrier, accept, symbols):
    """RESTART writes for one carrier, raised as the given symbols of another are accepted."""
    for k in symbols:
        case.timed_write(accept(k), eq.RESTART, 1 << carrier, accept(k) + 300)


def overrun():
    case = Case("overrun")
    streams = streams_for(case, [channel_source(random.Random(1500 + n), 2, n) for n in range(CARRIERS)], 1600)
    case.begin(minimum=0)
    case.reset(0, 20)
    first = 20
    phases = [0, 1, 2, 3]
    edges = start_edges(first, phases)

    # Carrier 0 stops, and four RESTART writes for it follow 64 cycles apart. Each lands in the 78-cycle start-up
    # that the previous one began, so the engine serves no update from the end of block 2 of carriers 1 to 3
    # until the fourth start-up ends, after the end of their block 3. The timing of the writes keeps about 25
    # cycles to both ends. Coefficients stay fixed with ADAPT at 0, so only OVERRUN and BANK show the lost update.
    streams[0].run(edges[0], 80)
    for n in (1, 2, 3):
        case.model.starve(n, 2)
    restart_stream(case, 0, lambda k: edges[1] + SPACING * (k + 1), range(94, 119, 8))
    last = max(streams[n].run(edges[n], 5 * BLOCK + 10) for n in (1, 2, 3))
    case.end(last + 40)
    case.hold()
    case.wait(RESTART_WAIT)
    case.model.running[0] = True
    case.read(eq.STATUS)
    case.write(eq.STATUS, 1 << 6)
    case.read(eq.STATUS)
    case.write(eq.STATUS, 0xF0)
    case.read(eq.STATUS)

    # Carriers 1 to 3 restart and stay idle, and RESTART writes for carrier 1 hold the engine over the first
    # block boundary of carrier 0.
    case.restart(0xE)
    case.begin()
    streams[0].resume(restarted=True)
    case.model.starve(0, 0)
    restart_stream(case, 1, lambda k: 5 + SPACING * (k + 1), range(30, 55, 8))
    last = streams[0].run(5, 3 * BLOCK + 10)
    case.end(last + 40)
    case.hold()
    case.wait(RESTART_WAIT)
    case.model.running[1] = True
    case.read(eq.STATUS)
    case.write(eq.STATUS, 0xF0)

    # Without restarts every carrier swaps at each boundary again.
    case.begin()
    for stream in streams:
        stream.resume(restarted=stream.n != 0)
    last = max(streams[n].run(5 + phases[n], [5 * BLOCK + 10, 2 * BLOCK + 10, 2 * BLOCK + 10,
                                              2 * BLOCK + 10][n]) for n in range(CARRIERS))
    case.end(last + 40)
    case.hold()
    case.read(eq.STATUS)
    for n in range(CARRIERS):
        case.read_coef(n, eq.MAIN_TAP_RESET)
    return case


# MSE_NEW
# A timed request reaches the register file at a fixed cycle after its segment edge, and the timed requests of one
# segment stand a multiple of 11 cycles apart, as the bench's alignment needs. The offsets place the last sample of
# a sweep's first point before its request so that the meeting cycle falls in the middle of the ten points. The
# bench prints each sweep's outcomes, and only needs both outcomes to occur in one change.
SWEEP_POINTS = 10
SWEEP_FIRST = 240
SWEEP_SPACING = 110
READ_SWEEP_OFFSET = -13
RESTART_SWEEP_OFFSET = -11
SWEEP_LAST_SYMBOL = 23


def mse_streams(case, seed):
    return streams_for(case, [channel_source(random.Random(seed + n), 2, n) for n in range(CARRIERS)], seed + 100)


def run_some(case, streams, carriers, until, restarted, phases=(0, 1, 2, 3)):
    case.begin()
    for n in carriers:
        streams[n].resume(restarted=restarted)
    last = max(streams[n].run(5 + phases[n], until) for n in carriers)
    case.end(last + 40)
    case.hold(engine=False)


def mse_flags(case, streams):
    """Each carrier's flag against its own window, its own and other carriers' reads, writes and restarts."""
    for n in range(CARRIERS):
        case.write(eq.control_address(n), eq.control_word(2, 0, 8, 0))
        case.write(eq.main_tap_address(n), eq.MAIN_TAP_RESET)
        case.write(eq.mse_window_address(n), n)
    case.restart(0xF)

    # Windows of 1, 2, 4 and 8 symbols all end by x(15)
    run_some(case, streams, range(CARRIERS), 15, True)
    case.read(eq.STATUS)
    case.write(eq.STATUS, 0xFFFF)
    case.read(eq.STATUS)
    for n in range(CARRIERS):
        case.write(eq.mse_address(n), 0xFFFF)
        case.read(eq.mse_window_address(n))
        case.read_coef(n, 0)
    case.read(eq.STATUS)
    for n in range(CARRIERS):
        case.read_mse(n)
        case.read(eq.STATUS)

    # MSE_HIGH leaves the flag, and a restart clears only its own carriers' flags
    run_some(case, streams, range(CARRIERS), SWEEP_LAST_SYMBOL, False)
    case.read(eq.mse_address(3) + 1)
    case.read(eq.STATUS)
    case.write(eq.mse_window_address(0), 3)
    case.write(eq.mse_window_address(2), 3)
    case.restart(0x5)

    # After the restart the flags stay clear until the first window of 8 symbols ends with x(7)
    run_some(case, streams, (0, 2), 6, True)
    case.read(eq.STATUS)
    run_some(case, streams, (0, 2), 7, False)
    case.read(eq.STATUS)

    # MSE_WINDOW is written to 0 four symbols into a window of 8, which still ends with x(15). Windows of one symbol
    # follow, and each sets the flag again.
    for n in range(CARRIERS):
        case.write(eq.mse_window_address(n), 3)
    case.restart(0xF)
    run_some(case, streams, range(CARRIERS), 11, True)
    for n in range(CARRIERS):
        case.read_mse(n)
        case.write(eq.mse_window_address(n), 0)
    case.read(eq.STATUS)
    for until in (15, 16, 17):
        run_some(case, streams, range(CARRIERS), until, False)
        case.read(eq.STATUS)
        for n in range(CARRIERS):
            case.read_mse(n)


def sweep_segment(case, streams, point, offset, timed):
    """Every carrier runs x(-1) to x(23) with its last window ending point cycles later than at the first point,
    against a timed request of its own."""
    case.begin(align=SWEEP_FIRST)
    for stream in streams:
        stream.resume(restarted=True)
    for n in range(CARRIERS):
        request = SWEEP_FIRST + SWEEP_SPACING * n
        last = streams[n].run(request + offset + point - (SWEEP_LAST_SYMBOL + 1) * SPACING, SWEEP_LAST_SYMBOL)
        assert last < request
        timed(request - 80, n, request)
    case.end(request + 40)
    case.hold(engine=False)


def mse_sweeps(case, streams):
    """MSE_LOW reads and restarts against the publishing of a window, swept over ten cycles."""
    for n in range(CARRIERS):
        case.write(eq.mse_window_address(n), 3)
    case.restart(0xF)

    # A read in the cycle of the publish or before returns the older sum and leaves the flag set
    for point in range(SWEEP_POINTS):
        sweep_segment(case, streams, point, READ_SWEEP_OFFSET, case.timed_mse_read)
        case.outcome_status()
        for n in range(CARRIERS):
            case.read_mse(n)
        case.restart(0xF)
    for n in range(CARRIERS):
        case.end_sweep(n)

    # A restart in the cycle of the publish or after keeps the newer sum, and the flag is clear in every case
    for point in range(SWEEP_POINTS):
        sweep_segment(case, streams, point, RESTART_SWEEP_OFFSET, case.timed_restart)
        case.wait(RESTART_WAIT)
        for n in range(CARRIERS):
            case.model.running[n] = True
        case.read(eq.STATUS)
        for n in range(CARRIERS):
            case.either_mse(n)
    for n in range(CARRIERS):
        case.end_sweep(n)


def register_map():
    case = Case("register_map")
    case.begin(minimum=0)
    case.reset(0, 20)
    case.timed_read(22, eq.STATUS, 200)
    case.end(60)
    case.wait(400)
    for n in range(CARRIERS):
        case.model.running[n] = True
    case.read(eq.ID)
    case.read(eq.STATUS)
    case.read(eq.RESTART)
    for n in range(CARRIERS):
        for address in (eq.control_address(n), eq.main_tap_address(n), eq.mse_window_address(n)):
            case.read(address)
        case.read_mse(n)
        case.read_coef(n, 0)
        case.read_coef(n, eq.MAIN_TAP_RESET)
    for n in range(CARRIERS):
        case.write(eq.control_address(n), 0xFFFF)
        case.write(eq.main_tap_address(n), 0xFFE0 | (3 * n))
        case.write(eq.mse_window_address(n), 0xFFF0 | (n + 1))
    for n in range(CARRIERS):
        for address in (eq.control_address(n), eq.main_tap_address(n), eq.mse_window_address(n)):
            case.read(address)
    for address, data in ((eq.ID, 0), (eq.STATUS, 0xFFFF), (eq.RESTART, 0), (eq.mse_address(1), 0x1234),
                          (eq.mse_address(1) + 1, 0x5678)):
        case.write(address, data)
        case.read(address)
    case.read_mse(1)
    unlisted = [0x003, 0x00F, 0x015, 0x01F, 0x025, 0x03D, 0x04F, 0x050, 0x0FF, 0x100, 0x1AB, 0x1FF]
    for address in unlisted:
        case.write(address, 0xA5A5)
    for address in unlisted:
        case.read(address)
    case.write_coef(2, 20, -(1 << 23), (1 << 23) - 1)
    case.write_coef(3, 31, 0x12345, -0x54321)
    base = eq.coef_address(0, 17)
    for half, data in enumerate((0xBEEF, 0x7F80, 0x1234, 0xAA7F)):
        case.write(base + half, data)
    case.read_coef(2, 20)
    case.read_coef(3, 31)
    case.read_coef(0, 17)
    for half in range(4):
        case.read(base + half)
    case.read(eq.STATUS)

    streams = mse_streams(case, 1700)
    mse_flags(case, streams)
    mse_sweeps(case, streams)
    return case


CASES = [lambda: workload("workload", 0), lambda: workload("workload_shift", 8), gaps, reset, port_reset,
         error_taps, transfer, step, saturation, loads, register_map, overrun]


def main():
    for make in CASES:
        case = make()
        case.save()
        print("%-15s outputs %s" % (case.name, case.offer_count))


if __name__ == "__main__":
    main()
