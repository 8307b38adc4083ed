from fixed import round_shift, saturate, sign, signed
from registers import ECHO_TAPS

LANES = 6

# 3B2T DEMAP
PAIR_BITS = {
    (-1, -1): 0b000, (-1, 0): 0b001, (-1, 1): 0b010,
    (0, -1): 0b011, (0, 0): 0b000, (0, 1): 0b100,
    (1, -1): 0b101, (1, 0): 0b110, (1, 1): 0b111,
}

FRAME_PAIRS = 1500

# LEARNED FREQUENCY OF THE TIMING LOOP
FREQ_TICKS = 16                 # running cycles from mark to mark
FREQ_SETTLE = 96                # ticks of 16 running cycles from a restart to the first mark
FREQ_MARKS_MAX = 1023           # marks counted since a timing load, where the gains stop falling
FREQ_TRUSTED = 256              # marks after which FREQ follows the fitted slope
# gains of the line fit for 2^j <= n < 2^(j+1), by the two bits below n's leading one: the
# position's share is (r >> (j-2)) less or plus shifts of it, the slope's (r << 8) >> (2j-2)
FREQ_POSITION_TERMS = {0: ((0, 1), (3, -1)), 1: ((2, 1), (1, 1)), 2: ((3, 1), (1, 1)), 3: ((5, 1), (1, 1))}
FREQ_SLOPE_TERMS = {0: ((0, 1), (3, 1)), 1: ((2, 1), (1, 1)), 2: ((4, 1), (1, 1)), 3: ((1, 1), (4, -1))}


def line_gains(count, innovation):
    """The fit's steps of position and slope for the count'th mark since a timing
    load: near the least-squares gains 2(2n-1)/(n(n+1)) and 6/(n(n+1)), each as
    two shifts of the innovation, floor."""
    wide = innovation << 8
    if count == 2:
        return innovation, wide
    if count == 3:
        return innovation - (innovation >> 2), wide >> 1
    octave = count.bit_length() - 1
    quarter = (count >> (octave - 2)) & 3
    base = innovation >> (octave - 2)
    base_wide = wide >> (2 * octave - 2)
    position = sum(sign * (base >> shift) for shift, sign in FREQ_POSITION_TERMS[quarter])
    slope = sum(sign * (base_wide >> shift) for shift, sign in FREQ_SLOPE_TERMS[quarter])
    return position, slope


def transmit_symbol(code):
    return {0b00: 0, 0b01: 1, 0b11: -1, 0b10: 0}[code & 3]


def lanes_of(word, width):
    return [(word >> (width * lane)) & ((1 << width) - 1) for lane in range(LANES)]


class Coefficients:
    """Adapted coefficients of every loop."""

    def __init__(self):
        self.offset = 0
        self.echo = [0] * ECHO_TAPS
        self.ffe = [0, 128, 0, 0]
        self.h1 = 0
        self.h2 = 0
        self.level = 128
        self.phase = 0
        self.integrator = 0
        # the timing loop's learned frequency (FREQ): P's mean advance a cycle, 8 fraction bits
        self.freq = 0
        self.frac = 0               # fraction of the frozen ramp
        self.fresh = True           # the next running cycle starts a new measurement
        self.tick = 0               # running cycles since the last tick, modulo 16
        self.settle = 0             # ticks since the restart, up to FREQ_SETTLE
        self.count = 0              # marks since the last timing load, up to FREQ_MARKS_MAX
        self.line = 0               # the fitted line's P[19:6] at the last mark, 10 fraction bits
        self.slope = 0              # its advance a mark in the same units, 8 more fraction bits

    def copy(self):
        other = Coefficients()
        other.__dict__.update({key: (list(value) if isinstance(value, list) else value)
                               for key, value in self.__dict__.items()})
        return other


class Datapath:
    """Registers of stages 1 to 8, the loops, the demapper and the packer."""

    def __init__(self):
        self.reset()

    def reset(self):
        zeros = [0] * LANES
        self.adc_q = list(zeros)
        self.tx_q = 0
        self.tx_line = [0] * 32                    # TX_Q of this and the 31 cycles before
        self.delayed = [list(zeros) for _ in range(11)]  # b@k, b@(k-1), ...
        self.echo_sum = list(zeros)
        self.estimate = list(zeros)
        self.x = [list(zeros) for _ in range(6)]   # X@k, X@(k-1), ...
        self.acc = list(zeros)
        self.y = [list(zeros) for _ in range(2)]
        self.results = [[[0] * 3 for _ in range(3)] for _ in range(LANES)]
        self.high = [[0] * 3 for _ in range(3)]
        self.low = [[0] * 3 for _ in range(3)]
        self.d = [list(zeros) for _ in range(3)]
        self.err = [list(zeros) for _ in range(2)]
        self.det = 0
        self.coef = Coefficients()
        self.tx_invalid = 0
        self.demap_invalid = 0
        self.pcnt = 0
        self.demap = (0, [0] * 9, None)            # valid, nine bits, frame start bit
        self.buffer = []
        self.started = False
        self.mark = False
        self.packed = (0, 0, 0)                    # valid, symbol, frame start
        self.out = (0, 0, 0)

    # DELAYED TRANSMIT SYMBOLS
    def bsym(self, cycles_back, relative):
        """Symbol at lane offset relative (may be negative) of b@(k - cycles_back)."""
        block = relative // LANES
        return self.delayed[cycles_back - block][relative % LANES]

    def edge(self, adc_port, tx_port, config, run, load, taken_seeds):
        """One clk_dsp edge. config and run are the values held before it."""
        old = self
        new = Datapath.__new__(Datapath)
        new.__dict__.update(self.__dict__)
        coef = old.coef
        ctrl = config["ctrl"]
        gain = config["gain"]
        frozen = ctrl & 0x1F
        cursor = (ctrl >> 8) & 3
        pair_phase = (ctrl >> 12) & 1
        bulk = (ctrl >> 16) & 0x1F
        frame_offset = config["frame"]

        # INPUT REGISTERS AND BULK DELAY
        new.adc_q = [signed(value, 8) for value in lanes_of(adc_port, 8)]
        new.tx_q = tx_port & 0xFFF
        new.tx_line = [new.tx_q] + old.tx_line[:31]
        chosen = new.tx_line[bulk]
        new.delayed = [[transmit_symbol(code) for code in lanes_of(chosen, 2)]] + old.delayed[:10]

        # ECHO ESTIMATE
        new.echo_sum = []
        for lane in range(LANES):
            total = 0
            for tap in range(ECHO_TAPS):
                total += coef.echo[tap] * old.bsym(0, lane - tap)
            new.echo_sum.append(total)
        new.estimate = [saturate(total >> 2, 15) for total in old.echo_sum]

        # FRONT END
        new.x = [[saturate(2 * old.adc_q[lane] - coef.offset - old.estimate[lane], 10)
                  for lane in range(LANES)]] + old.x[:5]

        # FFE
        def x_at(lane):
            return old.x[0][lane] if lane >= 0 else old.x[1][lane + LANES]

        new.acc = [sum(coef.ffe[tap] * x_at(lane - tap) for tap in range(4)) for lane in range(LANES)]
        y_now = [saturate((total + 64) >> 7, 10) for total in old.acc]
        new.y = [y_now] + old.y[:1]

        # SPECULATIVE SLICERS
        half = coef.level >> 1
        new.high = [[p * coef.h1 + q * coef.h2 + half for q in (-1, 0, 1)] for p in (-1, 0, 1)]
        new.low = [[p * coef.h1 + q * coef.h2 - half for q in (-1, 0, 1)] for p in (-1, 0, 1)]
        new.results = []
        for lane in range(LANES):
            table = [[0] * 3 for _ in range(3)]
            for p in range(3):
                for q in range(3):
                    if y_now[lane] > old.high[p][q]:
                        table[p][q] = 1
                    elif y_now[lane] < old.low[p][q]:
                        table[p][q] = -1
            new.results.append(table)

        # DECISION CHAIN
        previous1 = old.d[0][5]
        previous2 = old.d[0][4]
        decisions = []
        for lane in range(LANES):
            decision = old.results[lane][previous1 + 1][previous2 + 1]
            decisions.append(decision)
            previous2 = previous1
            previous1 = decision
        new.d = [decisions] + old.d[:2]

        # ERROR
        def d_before(history, lane, back):
            index = lane - back
            return old.d[history][index] if index >= 0 else old.d[history + 1][index + LANES]

        errors = []
        for lane in range(LANES):
            errors.append(old.y[1][lane] - coef.level * old.d[0][lane]
                          - coef.h1 * d_before(0, lane, 1) - coef.h2 * d_before(0, lane, 2))
        new.err = [errors] + old.err[:1]

        # MUELLER-MULLER DETECTOR
        total = 0
        for lane in range(LANES):
            e_now = old.err[0][lane]
            e_before = old.err[0][lane - 1] if lane > 0 else old.err[1][5]
            total += e_now * d_before(1, lane, 1) - e_before * old.d[1][lane]
        new.det = total

        # ADAPTATION
        updated = coef.copy()
        runs = [run and not (frozen >> bit) & 1 for bit in range(5)]
        g_offset = gain & 7
        g_echo = (gain >> 4) & 7
        g_ffe = (gain >> 8) & 7
        g_dfe = (gain >> 12) & 7
        kp = (gain >> 16) & 0xF
        ki = (gain >> 20) & 0xF
        e_signs = [sign(value) for value in old.err[0]]

        if runs[0]:
            vote = sum(sign(value) for value in old.x[0])
            updated.offset = saturate(coef.offset + sign(vote) * (1 << g_offset), 10)

        if runs[1]:
            for tap in range(ECHO_TAPS):
                vote = 0
                for lane in range(LANES):
                    vote += e_signs[lane] * old.bsym(7, lane - cursor - tap)
                updated.echo[tap] = saturate(coef.echo[tap] + sign(vote) * (1 << g_echo), 12)

        if runs[2]:
            for tap in range(cursor + 1, 4):
                vote = 0
                for lane in range(LANES):
                    index = lane - tap
                    x_value = old.x[4][index] if index >= 0 else old.x[5][index + LANES]
                    vote += e_signs[lane] * sign(x_value)
                updated.ffe[tap] = saturate(coef.ffe[tap] - sign(vote) * (1 << g_ffe), 9)

        if runs[3]:
            vote_level = vote_h1 = vote_h2 = 0
            for lane in range(LANES):
                vote_level += e_signs[lane] * old.d[1][lane]
                vote_h1 += e_signs[lane] * d_before(1, lane, 1)
                vote_h2 += e_signs[lane] * d_before(1, lane, 2)
            step = 1 << g_dfe
            if vote_level:
                updated.level = max(0, min(511, coef.level + sign(vote_level) * step))
            updated.h1 = saturate(coef.h1 + sign(vote_h1) * step, 10)
            updated.h2 = saturate(coef.h2 + sign(vote_h2) * step, 10)

        if runs[4]:
            updated.integrator = saturate(coef.integrator + round_shift(old.det, ki), 20)
            proportional = round_shift(old.det * 256, kp)
            updated.phase = (coef.phase + proportional + (coef.integrator >> 4)) % (1 << 20)
            # FREQ: after a restart the loop settles for 1,536 running cycles, and P is then marked
            # every 16. A line is fitted to the marks, recursively and with falling gains, and FREQ
            # follows its slope once 256 marks have been taken since the last timing load.
            if coef.fresh:
                updated.tick = 0
                updated.settle = 0
            else:
                updated.tick = (coef.tick + 1) % FREQ_TICKS
                if coef.tick == FREQ_TICKS - 1:
                    mark = (coef.phase >> 6) << 10
                    count = min(coef.count + 1, FREQ_MARKS_MAX)
                    marked = coef.settle >= FREQ_SETTLE - 1
                    if marked and coef.count >= FREQ_TRUSTED:
                        updated.freq = signed(coef.slope >> 8, 24)
                    if coef.settle < FREQ_SETTLE - 1:
                        updated.settle = coef.settle + 1
                    elif coef.settle == FREQ_SETTLE - 1:
                        updated.settle = FREQ_SETTLE
                        updated.line = mark
                        updated.count = count
                    else:
                        predicted = (coef.line + (coef.slope >> 8)) % (1 << 24)
                        innovation = signed((mark - predicted) % (1 << 24), 24)
                        position, slope = line_gains(count, innovation)
                        updated.line = (predicted + position) % (1 << 24)
                        updated.slope = signed((coef.slope + slope) % (1 << 32), 32)
                        updated.count = count
        elif run:
            # frozen: I holds and P advances by FREQ, its fraction carried from cycle to cycle
            carry, updated.frac = divmod(coef.frac + (coef.freq & 0xFF), 256)
            updated.phase = (coef.phase + (coef.freq >> 8) + carry) % (1 << 20)
        updated.fresh = not runs[4]

        # LOADS
        if load & 1:
            updated.offset = taken_seeds["offset"]
        if load & 2:
            updated.echo = list(taken_seeds["echo"])
        if load & 4:
            updated.ffe = list(taken_seeds["ffe"])
        if load & 8:
            updated.h1 = taken_seeds["h1"]
            updated.h2 = taken_seeds["h2"]
            updated.level = taken_seeds["level"]
        if load & 16:
            updated.phase = taken_seeds["phase"]
            updated.integrator = taken_seeds["integrator"]
            updated.freq = taken_seeds["integrator"] << 4
            updated.slope = taken_seeds["integrator"] << 12
            updated.count = 0
            updated.frac = 0
            updated.fresh = True
            updated.tick = 0
            updated.settle = 0
        new.coef = updated

        # COUNTERS
        invalid = sum(1 for code in lanes_of(old.tx_q, 2) if code == 0b10)
        new.tx_invalid = min(0xFFFF, old.tx_invalid + invalid)

        # DEMAP AND FRAMING
        now = old.d[0]
        if pair_phase:
            pairs = [(old.d[1][5], now[0]), (now[1], now[2]), (now[3], now[4])]
        else:
            pairs = [(now[0], now[1]), (now[2], now[3]), (now[4], now[5])]
        bits = []
        for pair in pairs:
            value = PAIR_BITS[pair]
            bits += [(value >> 2) & 1, (value >> 1) & 1, value & 1]
        start = None
        if run:
            if pairs.count((0, 0)):
                new.demap_invalid = min(0xFFFF, old.demap_invalid + pairs.count((0, 0)))
            for index in range(3):
                if old.pcnt + index == frame_offset:
                    start = 3 * index
            new.pcnt = (old.pcnt + 3) % FRAME_PAIRS
        else:
            new.pcnt = 0
        new.demap = (1 if run else 0, bits, start)

        # PACKER
        valid, bits, start = old.demap
        buffer = list(old.buffer)
        started = old.started
        mark = old.mark
        emitted = None
        if valid:
            if start is not None:
                if started:
                    buffer += bits[:start]
                    if len(buffer) >= 10:
                        emitted = (buffer[:10], mark)
                        mark = False
                buffer = bits[start:]
                started = True
                mark = True
            elif started:
                buffer += bits
                if len(buffer) >= 10:
                    emitted = (buffer[:10], mark)
                    buffer = buffer[10:]
                    mark = False
        new.buffer = buffer
        new.started = started
        new.mark = mark
        if emitted is None:
            new.packed = (0, 0, 0)
        else:
            symbol = 0
            for bit in emitted[0]:
                symbol = (symbol << 1) | bit
            new.packed = (1, symbol, 1 if emitted[1] else 0)
        new.out = old.packed
        return new
