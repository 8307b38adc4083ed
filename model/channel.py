import argparse
import bisect
import math
import os
import shutil
import sys
from fractions import Fraction

from registers import (CONFIG, ECHO_TAPS, A_ID, A_CTRL, A_GAIN, A_LOAD, A_FRAME, A_OFFSET_SEED,
                       A_H1_SEED, A_H2_SEED, A_LEVEL_SEED, A_PHASE_SEED, A_INTEG_SEED,
                       A_FFE_SEED, A_ECHO_SEL, A_ECHO_SEED, A_STATUS, A_STAT_OFFSET,
                       A_STAT_H1, A_STAT_H2, A_STAT_LEVEL, A_STAT_PHASE, A_STAT_INTEG,
                       A_STAT_ECHO, A_STAT_FFE, A_STAT_TX, A_STAT_DEMAP, A_STAT_MSE, A_CAP_CTRL,
                       A_CAP_STATUS, A_CAP_ADDR, A_CAP_LO, A_CAP_HI)
from rxdsp import Rxdsp, simulate
from afe import Afe, AFE_DELAY, CODES_PER_UI
from datapath import FRAME_PAIRS, FREQ_SETTLE, FREQ_TICKS, transmit_symbol
from fixed import signed

# 3B2T pairs for three bits, as the demapper reads them back
PAIRS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]

ECHO_CHANNEL = [24, -12, 7, -4, 3, -2, 1, 1, 0, -1]
FAR_AMPLITUDE = 40
FAR_ISI = {-1: 2, 1: 8, 2: -3}             # symbol offset: ADC LSB
DC_OFFSET = 2


class Random:
    """Splitmix64, so that the cases do not depend on the library's generator."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x1234567) & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next() % limit

    def word(self):
        return self.next() & 0xFFFFFFFF


class Channel:
    """Far end, echo of the transmit copy, offset and noise, in ADC LSB."""

    def __init__(self, seed):
        self.random = Random(seed)
        self.far = []
        self.transmit = []
        self.invalid_per_1024 = 4
        self.quiet_until = -1
        self.far_on = True

    def far_symbol(self, index):
        while len(self.far) <= index:
            self.far += PAIRS[self.random.below(8)]
        return self.far[index] if index >= 0 else 0

    def transmit_symbol(self, index):
        return self.transmit[index] if index >= 0 else 0

    def noise(self):
        return self.random.below(3) - 1

    def far_sample(self, index, phase_code):
        sample = FAR_AMPLITUDE * self.far_symbol(index)
        for offset, weight in FAR_ISI.items():
            sample += weight * self.far_symbol(index - offset)
        return sample

    def cycle(self, cycle, phase_code=0):
        codes = 0
        for lane in range(6):
            symbol = self.random.below(3) - 1
            self.transmit.append(symbol)
            code = {0: 0b00, 1: 0b01, -1: 0b11}[symbol]
            if (symbol == 0 and cycle > self.quiet_until
                    and self.random.below(1024) < self.invalid_per_1024):
                code = 0b10
            codes |= code << (2 * lane)
        adc = 0
        for lane in range(6):
            index = 6 * cycle + lane
            sample = DC_OFFSET
            if self.far_on:
                sample += self.far_sample(index, phase_code)
            # the first echo tap lies exactly two cycles after the transmit port
            for tap, weight in enumerate(ECHO_CHANNEL):
                sample += weight * self.transmit_symbol(index - 12 - tap)
            sample += self.noise()
            sample = max(-128, min(127, sample))
            adc |= (sample & 0xFF) << (8 * lane)
        return codes, adc


class NoisyChannel(Channel):
    """The channel with more noise: the centred sum of a number of uniform
    values of a few bits each, close to Gaussian and with an exact power."""

    def __init__(self, seed, terms, bits):
        super().__init__(seed)
        self.terms = terms
        self.bits = bits
        self.kept = None                    # a list keeps every noise value

    def noise(self):
        word = self.random.next()
        mask = (1 << self.bits) - 1
        total = 0
        for term in range(self.terms):
            total += (word >> (self.bits * term)) & mask
        value = total - self.terms * mask // 2
        if self.kept is not None:
            self.kept.append(value)
        return value

    def noise_power(self):
        """Variance of the noise in ADC LSB^2."""
        return Fraction(self.terms * ((1 << (2 * self.bits)) - 1), 12)

    def slicer_noise(self, ffe):
        """Its power at the slicer in y^2: x is 2a, and the FFE sums the taps."""
        return self.noise_power() * 4 * sum(tap * tap for tap in ffe) / (128 * 128)


class AfeChannel(Channel):
    """The far end sampled at the phase that the AFE takes from the phase
    code. The echo keeps its symbol-spaced taps, as with a transmitter
    clocked from the same phase as the ADC."""

    def __init__(self, seed, skew):
        super().__init__(seed)
        self.afe = Afe(skew)

    def far_sample(self, index, phase_code):
        return self.afe.sample(self.far_symbol, index, phase_code)


class DriftChannel(AfeChannel):
    """The far end's symbol clock off the AFE's reference clock by ppm. The
    ADC clock, and clk_dsp divided from it, follow the code unwrapped, so a
    step across the wrap moves the sampling instant by one code and every
    far-end symbol is sampled exactly once."""

    def __init__(self, seed, skew, ppm):
        super().__init__(seed, skew)
        self.ppm = ppm
        self.origin = 0
        self.positions = {}
        self.last_code = None
        self.unwrapped = 0

    def far_sample(self, index, phase_code):
        if self.last_code is not None:
            step = (phase_code - self.last_code + CODES_PER_UI // 2) % CODES_PER_UI - CODES_PER_UI // 2
            self.unwrapped += step
        else:
            self.unwrapped = phase_code
        self.last_code = phase_code

        # in 2^-8 code of the far end's UI, from where the two clocks agree
        ours = (CODES_PER_UI * (index - self.origin) + self.unwrapped + self.afe.skew) << 8
        position = ours + ours * self.ppm // 1000000
        self.positions[index] = position
        return self.afe.sample_between(self.far_symbol, position)


class DelayedEchoChannel(DriftChannel):
    """The drift channel with its echo a bulk delay of whole cycles later, as
    ECHO_DELAY expects it."""

    def __init__(self, seed, skew, ppm, delay):
        super().__init__(seed, skew, ppm)
        self.delay = delay

    def transmit_symbol(self, index):
        return super().transmit_symbol(index - 6 * self.delay)


def ctrl_value(freeze, cursor, pair_phase, delay, window=0):
    return (window << 21) | (delay << 16) | (pair_phase << 12) | (cursor << 8) | freeze


def gain_value(g_offset, g_echo, g_ffe, g_dfe, kp, ki):
    return (ki << 20) | (kp << 16) | (g_dfe << 12) | (g_ffe << 8) | (g_echo << 4) | g_offset


class Case:
    """One stored case: the channel, the reset schedule of clk_dsp and an
    APB master that is run against the model cycle by cycle."""

    first_reset = 24                # last clk_dsp cycle of the reset that starts the case

    def __init__(self, name, seed):
        self.name = name
        self.channel = Channel(seed)
        self.bus = Random(seed + 1000)
        self.dsp_resets = []                # (first cycle, last cycle) with rst_dsp_n low
        self.presetn = 0
        self.dsp_cycle = 0
        self.pclk_cycle = 0
        self.samples = {}
        self.finished = False
        self.dsp_in = []
        self.apb_in = []
        self.dsp_out = []
        self.apb_out = []
        self.log = []
        self.summary = None

    # STIMULUS SOURCES
    def dsp_source(self, cycle):
        self.dsp_cycle = cycle
        reset_n = 1
        for first, last in self.dsp_resets:
            if first <= cycle <= last:
                reset_n = 0
        codes, adc = self.channel.cycle(cycle)
        self.dsp_in.append((reset_n, codes, adc))
        return reset_n, codes, adc

    def apb_source(self, cycle):
        self.pclk_cycle = cycle
        try:
            pins = next(self.master)
        except StopIteration:
            self.finished = True
            pins = self.idle_pins()
        self.apb_in.append(pins)
        return pins

    def dsp_sink(self, cycle, outputs):
        self.dsp_out.append(outputs)

    def apb_sink(self, cycle, outputs):
        self.samples[cycle] = outputs
        pins = self.apb_in[cycle]
        presetn, psel, penable, pwrite = pins[0], pins[1], pins[2], pins[3]
        pready, pslverr, prdata, known = outputs
        check_ready = (not presetn) or (psel and penable)
        check_response = bool(presetn and psel and penable and pready)
        check_data = check_response and not pwrite and known
        self.apb_out.append((int(bool(check_ready)), int(check_response), int(bool(check_data)),
                             pready, pslverr, prdata))

    # APB MASTER
    def idle_pins(self):
        pick = self.bus.word()
        if pick & 1:
            address = 4 * ((pick >> 1) % 0x88)
        else:
            address = (pick >> 12) & 0xFFF
        return (self.presetn, 0, 0, (pick >> 24) & 1, address, self.bus.word())

    def idle(self, cycles):
        for _ in range(cycles):
            yield self.idle_pins()

    def access(self, write, address, data=None):
        """Yields one access and returns (prdata, pslverr)."""
        if data is None:
            data = self.bus.word()
        yield (self.presetn, 1, 0, write, address, data)
        while True:
            yield (self.presetn, 1, 1, write, address, data)
            pready, pslverr, prdata, known = self.samples[self.pclk_cycle - 1]
            if pready:
                break
        self.log.append("pclk %d dsp %d: %s %03x %08x -> %08x%s" % (
            self.pclk_cycle, self.dsp_cycle, "write" if write else "read", address, data,
            prdata, " pslverr" if pslverr else ""))
        return prdata, pslverr

    def write(self, address, data, gap=None):
        result = yield from self.access(1, address, data)
        yield from self.gap(gap)
        return result

    def read(self, address, gap=None):
        result = yield from self.access(0, address)
        yield from self.gap(gap)
        return result

    def gap(self, gap):
        if gap is None:
            gap = self.bus.below(4)
        yield from self.idle(gap)

    def wait_dsp(self, cycles):
        target = self.dsp_cycle + cycles
        while self.dsp_cycle < target:
            yield self.idle_pins()

    def wait_running(self):
        while True:
            status, _ = yield from self.read(A_STATUS)
            if status & 0x8 and not status & 0x6:
                return
            yield from self.idle(4)

    def start_up(self):
        yield from self.idle(12)
        self.presetn = 1
        yield from self.wait_running()

    def status_reads(self):
        for address in (A_CTRL, A_GAIN, A_FRAME, A_ECHO_SEL, A_STATUS, A_STAT_OFFSET, A_STAT_H1,
                        A_STAT_H2, A_STAT_LEVEL, A_STAT_PHASE, A_STAT_INTEG, A_STAT_ECHO):
            yield from self.read(address)
        for tap in range(4):
            yield from self.read(A_STAT_FFE + 4 * tap)
        yield from self.read(A_STAT_TX)
        yield from self.read(A_STAT_DEMAP)
        yield from self.read(A_CAP_STATUS)

    def seeds(self, offset, h1, h2, level, ffe, echo_error):
        yield from self.write(A_OFFSET_SEED, offset & 0x3FF)
        yield from self.write(A_H1_SEED, h1 & 0x3FF)
        yield from self.write(A_H2_SEED, h2 & 0x3FF)
        yield from self.write(A_LEVEL_SEED, level & 0x3FF)
        yield from self.write(A_PHASE_SEED, 0x04000)
        yield from self.write(A_INTEG_SEED, 0)
        for tap in range(4):
            yield from self.write(A_FFE_SEED + 4 * tap, ffe[tap] & 0x1FF)
        for tap in range(ECHO_TAPS):
            trained = 8 * ECHO_CHANNEL[tap] if tap < len(ECHO_CHANNEL) else 0
            error = echo_error if tap % 2 == 0 else -echo_error
            yield from self.write(A_ECHO_SEED + 4 * tap, (trained + error) & 0xFFF)

    def capture_words(self, first, count):
        yield from self.write(A_CAP_ADDR, first)
        for _ in range(count):
            yield from self.read(A_CAP_LO, gap=1)
            yield from self.read(A_CAP_HI)

    def dsp_reset_now(self, delay, length):
        first = self.dsp_cycle + delay
        self.dsp_resets.append((first, first + length - 1))
        self.channel.quiet_until = first + length + 16

    # GENERATION
    def run(self, periods):
        # both resets from the first cycle, so that a case never sees the one before
        self.dsp_resets.append((0, self.first_reset))
        self.presetn = 0
        self.master = self.script()
        self.model = Rxdsp()
        simulate(self.model, periods, self.dsp_source, self.apb_source, self.dsp_sink, self.apb_sink,
                 lambda: self.finished)
        if not self.finished:
            raise RuntimeError("case %s: script longer than %d periods" % (self.name, periods))

    def check(self):
        return []


class LinkCase(Case):
    """Start-up, adaptation from seeds near the trained values, framing, a
    capture and its read-out, and the register map's odd corners."""

    def script(self):
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))
        yield from self.seeds(2, 12, -4, 72, [-6, 128, 4, -3], 5)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, 6, 12))
        yield from self.write(A_FRAME, 300)
        yield from self.write(A_ECHO_SEL, 1)
        yield from self.write(A_LOAD, 0x1F)
        yield from self.write(A_CTRL, ctrl_value(0x04, 1, 1, 0))
        yield from self.wait_dsp(300)
        yield from self.status_reads()

        # register map corners
        yield from self.read(A_ID)
        yield from self.write(0x0C4, 0x123)
        yield from self.read(0x0C4)
        yield from self.write(0xFFC, 0xFFFFFFFF)
        yield from self.read(0x7F0)
        yield from self.read(0x203)
        yield from self.write(A_STAT_LEVEL, 0xFFFFFFFF)
        yield from self.write(A_STATUS, 0x1)
        yield from self.read(A_STATUS)
        yield from self.write(A_CAP_CTRL, 0)
        yield from self.read(A_LOAD)

        yield from self.write(A_ECHO_SEL, 20)
        yield from self.wait_dsp(60)
        yield from self.read(A_STAT_ECHO)

        # capture, re-armed in mid-capture, and read-out
        yield from self.write(A_CAP_CTRL, 1, gap=0)
        yield from self.read(A_CAP_STATUS, gap=0)
        yield from self.read(A_CAP_LO)
        yield from self.wait_dsp(500)
        yield from self.write(A_CAP_CTRL, 1)
        yield from self.wait_dsp(100)
        yield from self.write(A_ECHO_SEL, 4)
        yield from self.status_reads()
        while True:
            status, _ = yield from self.read(A_CAP_STATUS)
            if status == 2:
                break
            yield from self.idle(40)
        yield from self.capture_words(5, 3)
        yield from self.capture_words(1000, 2)
        yield from self.capture_words(2047, 2)
        yield from self.read(A_CAP_ADDR)

        # reads back to back, each waiting for the previous acknowledge to fall
        yield from self.write(A_CAP_ADDR, 20)
        yield from self.read(A_CAP_LO, gap=0)
        yield from self.read(A_CAP_LO, gap=0)
        yield from self.read(A_CAP_HI, gap=0)
        yield from self.read(A_CAP_LO, gap=0)
        yield from self.read(A_CAP_HI, gap=0)

        # a read refused while BUSY keeps the high word of the last one
        yield from self.write(A_CAP_CTRL, 1, gap=0)
        yield from self.read(A_CAP_LO, gap=0)
        yield from self.read(A_CAP_HI)
        yield from self.read(A_CAP_ADDR)
        yield from self.write(A_GAIN, gain_value(1, 1, 1, 1, 5, 11))
        yield from self.wait_dsp(400)
        yield from self.status_reads()
        yield from self.idle(8)


class DspResetCase(Case):
    """rst_dsp_n alone, in a configuration transfer and in a capture read,
    each followed by an access in the first pclk cycle after it, and a pulse
    of one clk_dsp cycle."""

    def script(self):
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))
        yield from self.seeds(4, 16, -6, 80, [-6, 128, 0, 0], 0)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, 5, 11))
        yield from self.write(A_FRAME, 1001)
        yield from self.write(A_LOAD, 0x1F)
        # offset and FFE held, since both walk far at their smallest step
        yield from self.write(A_CTRL, ctrl_value(0x05, 1, 1, 0))
        yield from self.wait_dsp(500)
        yield from self.status_reads()

        # reset in a configuration transfer
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, 6, 12), gap=0)
        self.dsp_reset_now(1, 10)
        yield from self.idle(3)
        while self.dsp_cycle <= self.dsp_resets[-1][1]:
            yield self.idle_pins()
        yield from self.write(A_LOAD, 0x1F, gap=0)
        yield from self.write(A_STATUS, 0x1, gap=0)
        yield from self.write(A_H2_SEED, (-5) & 0x3FF, gap=0)
        yield from self.read(A_STATUS, gap=0)
        yield from self.read(A_CAP_LO, gap=0)
        yield from self.wait_running()
        yield from self.status_reads()
        yield from self.write(A_STATUS, 0x1)
        yield from self.wait_dsp(500)
        yield from self.status_reads()

        # reset in a capture read, before clk_dsp can take the request
        data = self.bus.word()
        yield (self.presetn, 1, 0, 0, A_CAP_LO, data)
        self.dsp_reset_now(1, 12)
        while True:
            yield (self.presetn, 1, 1, 0, A_CAP_LO, data)
            if self.samples[self.pclk_cycle - 1][0]:
                break
        while self.dsp_cycle <= self.dsp_resets[-1][1]:
            yield self.idle_pins()
        yield from self.read(A_STATUS, gap=0)
        yield from self.wait_running()
        yield from self.status_reads()

        # a pulse of one clk_dsp cycle between two pclk edges, in a transfer
        yield from self.write(A_FRAME, 1001, gap=0)
        self.dsp_reset_now(1, 1)
        yield from self.idle(1)
        yield from self.read(A_STATUS, gap=0)
        yield from self.wait_running()
        yield from self.wait_dsp(300)
        yield from self.status_reads()
        yield from self.idle(8)


class PresetCase(Case):
    """presetn alone in a configuration transfer during a capture and in a
    capture read, each followed by an access in the first pclk cycle after it,
    and a capture read that clk_dsp refuses."""

    def script(self):
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))
        yield from self.seeds(4, 16, -6, 80, [-6, 128, 0, 0], 0)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, 5, 11))
        yield from self.write(A_FRAME, 302)
        yield from self.write(A_ECHO_SEL, 9)
        yield from self.write(A_LOAD, 0x1F)
        yield from self.write(A_CTRL, ctrl_value(0x05, 1, 1, 0))
        yield from self.wait_dsp(300)
        yield from self.status_reads()

        # capture, then presetn in a transfer 300 cycles into it
        yield from self.write(A_CAP_CTRL, 1)
        armed = self.dsp_cycle
        yield from self.wait_dsp(300)
        yield from self.write(A_GAIN, gain_value(2, 0, 0, 0, 6, 12), gap=0)
        self.presetn = 0
        yield from self.idle(3)
        self.presetn = 1
        yield from self.read(A_STATUS, gap=0)
        yield from self.wait_running()
        yield from self.status_reads()

        # refused while the capture writes
        yield from self.write(A_CAP_ADDR, 77)
        yield from self.read(A_CAP_LO)
        yield from self.read(A_CAP_HI)
        yield from self.read(A_CAP_ADDR)
        yield from self.read(A_CAP_STATUS)

        # after the capture
        while self.dsp_cycle < armed + 2100:
            yield self.idle_pins()
        yield from self.capture_words(290, 3)
        yield from self.capture_words(1500, 2)
        yield from self.status_reads()

        # presetn while a capture read waits for its word
        yield from self.write(A_CAP_ADDR, 1234)
        data = self.bus.word()
        yield (self.presetn, 1, 0, 0, A_CAP_LO, data)
        yield (self.presetn, 1, 1, 0, A_CAP_LO, data)
        yield (self.presetn, 1, 1, 0, A_CAP_LO, data)
        self.presetn = 0
        yield from self.idle(2)
        self.presetn = 1
        yield from self.read(A_CAP_LO, gap=0)
        yield from self.wait_running()
        yield from self.capture_words(1234, 2)
        yield from self.write(A_CTRL, ctrl_value(0x05, 1, 1, 0))
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, 5, 11))
        yield from self.write(A_FRAME, 302)
        yield from self.wait_dsp(600)
        yield from self.status_reads()


class SweepCase(Case):
    """Cursors, pair phases, bulk delays, step and loop gains, and seeds at
    the saturation limits, a few hundred cycles each."""

    def script(self):
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))
        yield from self.seeds(4, 16, -6, 80, [-6, 128, 0, 0], 0)
        yield from self.write(A_LOAD, 0x1F)
        steps = [
            # freeze, cursor, pair phase, bulk delay, gains, frame offset
            (0x00, 2, 0, 3, gain_value(1, 2, 1, 1, 4, 9), 1499),
            (0x00, 0, 1, 31, gain_value(3, 3, 3, 3, 2, 7), 0),
            (0x08, 3, 0, 17, gain_value(7, 7, 7, 0, 15, 15), 301),
            (0x01, 1, 1, 1, gain_value(0, 5, 2, 6, 0, 3), 1500),
        ]
        for freeze, cursor, pair_phase, delay, gain, frame in steps:
            yield from self.write(A_GAIN, gain)
            yield from self.write(A_FRAME, frame)
            yield from self.write(A_ECHO_SEL, 3 * cursor + delay % 5)
            yield from self.write(A_CTRL, ctrl_value(freeze, cursor, pair_phase, delay))
            yield from self.wait_dsp(250)
            yield from self.status_reads()

        # seeds at the limits, each loop loaded alone
        limits = [
            (A_OFFSET_SEED, 0x1FF, 0x01), (A_OFFSET_SEED, 0x200, 0x01),
            (A_H1_SEED, 0x1FF, 0x08), (A_H2_SEED, 0x200, 0x08), (A_LEVEL_SEED, 511, 0x08),
            (A_LEVEL_SEED, 0x3F0, 0x08), (A_LEVEL_SEED, 0x39C, 0x08), (A_LEVEL_SEED, 0x3FF, 0x08),
            (A_LEVEL_SEED, 0x3C0, 0x08), (A_LEVEL_SEED, 0x3FE, 0x08),
            (A_INTEG_SEED, 0x7FFFF, 0x10), (A_INTEG_SEED, 0x80000, 0x10),
            (A_PHASE_SEED, 0xFFFFF, 0x10),
            (A_FFE_SEED, 0x0FF, 0x04), (A_FFE_SEED + 8, 0x100, 0x04),
            (A_ECHO_SEED, 0x7FF, 0x02), (A_ECHO_SEED + 4, 0x800, 0x02),
        ]
        yield from self.write(A_GAIN, gain_value(7, 7, 7, 7, 0, 0))
        yield from self.write(A_CTRL, ctrl_value(0x00, 1, 0, 0))
        for address, value, load in limits:
            yield from self.write(address, value)
            yield from self.write(A_LOAD, load)
            yield from self.wait_dsp(60)
            yield from self.status_reads()

        # every FFE and echo seed at a limit at once, loops frozen
        yield from self.write(A_CTRL, ctrl_value(0x1F, 2, 1, 0))
        for tap in range(4):
            yield from self.write(A_FFE_SEED + 4 * tap, 0x0FF if tap % 2 else 0x100)
        for tap in range(ECHO_TAPS):
            yield from self.write(A_ECHO_SEED + 4 * tap, 0x7FF if tap % 3 else 0x800)
        yield from self.write(A_LOAD, 0x06)
        yield from self.wait_dsp(200)
        yield from self.status_reads()
        yield from self.idle(8)


class LockCase(Case):
    """The timing loop closed through an AFE that follows the phase code,
    pulled in from a quarter UI late."""

    skew = -64                  # best code near 64, far from the wrap
    ffe = [-35, 128, 0, 0]
    pull_in = 32
    freeze = 0x05               # offset and FFE held, as in the reset cases
    kp = (CONFIG[A_GAIN][2] >> 16) & 0xF
    ki = (CONFIG[A_GAIN][2] >> 20) & 0xF
    loop_cycles = 4000

    # LOCK LIMITS
    settle_cycles = 600
    window = 4
    band = 6
    margin = 16                 # codes kept from either end of the range

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel = AfeChannel(seed, self.skew)
        self.codes = []
        self.decisions = []

    def dsp_source(self, cycle):
        self.dsp_cycle = cycle
        reset_n = 1
        for first, last in self.dsp_resets:
            if first <= cycle <= last:
                reset_n = 0
        phase_code = self.codes[cycle - AFE_DELAY] if cycle >= AFE_DELAY else 0
        codes, adc = self.channel.cycle(cycle, phase_code)
        self.dsp_in.append((reset_n, codes, adc))
        return reset_n, codes, adc

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        self.codes.append(outputs[0])
        self.decisions.append(list(self.model.dsp.path.d[0]))

    def start_loops(self, phase_code):
        level, h1, h2 = self.channel.afe.trained(self.best, self.ffe)
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))
        yield from self.seeds(2 * DC_OFFSET, h1, h2, level, self.ffe, 0)
        yield from self.write(A_PHASE_SEED, phase_code << 13)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, self.kp, self.ki))
        yield from self.write(A_FRAME, 300)
        yield from self.write(A_LOAD, 0x1F)
        yield from self.write(A_CTRL, ctrl_value(self.freeze, 1, 1, 0))

    def hold(self):
        self.start = self.dsp_cycle
        yield from self.wait_dsp(self.loop_cycles // 2)
        yield from self.status_reads()
        yield from self.wait_dsp(self.start + self.loop_cycles - self.dsp_cycle)
        self.end = self.dsp_cycle
        yield from self.status_reads()
        yield from self.idle(8)

    def script(self):
        self.best = self.channel.afe.best_code(self.ffe)
        yield from self.start_loops(self.best + self.pull_in)
        yield from self.hold()

    def far_for_decision(self, cycle, lane):
        # D@k holds the decisions on the samples presented in cycle k-5, and
        # with cursor 1 the decision on sample s is far-end symbol s-1
        return self.channel.far_symbol(6 * (cycle - 5) + lane - 1)

    def check(self):
        codes = self.codes[self.start:self.end]
        offsets = [code - self.best for code in codes]
        failures = []

        low, high = min(codes), max(codes)
        if low < self.margin or high > 127 - self.margin:
            failures.append("phase code reached %d to %d, within %d of the wrap" % (low, high, self.margin))

        outside = [index for index, offset in enumerate(offsets) if abs(offset) > self.band]
        after = outside[-1] + 1 if outside else 0
        settle = next((index for index in range(after, len(offsets))
                       if abs(offsets[index]) <= self.window), len(offsets))
        if settle > self.settle_cycles:
            failures.append("phase code not within %d of the best code %d, and within %d from then "
                            "on, by %d cycles after the start" % (
                                self.window, self.best, self.band, self.settle_cycles))

        errors = 0
        for cycle in range(self.start + settle, self.end):
            for lane in range(6):
                if self.decisions[cycle][lane] != self.far_for_decision(cycle, lane):
                    errors += 1
        if errors:
            failures.append("%d decision errors after the phase code settled" % errors)

        trace = " ".join("%+d" % offsets[index] for index in range(0, len(offsets), 500))
        if settle < len(offsets):
            held = "settled %d cycles after the start, then %+d to %+d, %d decisions and %d errors" % (
                settle, min(offsets[settle:]), max(offsets[settle:]), 6 * (len(offsets) - settle), errors)
        else:
            held = "not settled"
        self.summary = "best code %d, codes %d to %d, %s; code minus best every 500 cycles: %s" % (
            self.best, low, high, held, trace)
        return failures


class RelockCase(LockCase):
    """Locked from the start, then the AFE's own phase jumps 3/16 UI earlier
    and the loop must lock again. The limits count from the jump."""

    jump = -24
    loop_cycles = 3000

    def script(self):
        afe = self.channel.afe
        self.best = afe.best_code(self.ffe)
        yield from self.start_loops(self.best)
        yield from self.wait_dsp(1000)
        yield from self.status_reads()
        afe.skew += self.jump
        self.best = afe.best_code(self.ffe)
        yield from self.hold()


class DriftCase(LockCase):
    """The far end's symbol clock 200 ppm slow against the AFE's reference,
    the loop started at the best code with the integrator at 0. The code rises
    and wraps about every 830 cycles. Window, band and decisions are checked
    as in the lock case, but on the sampling phase against the far end's
    symbols, since the code keeps moving."""

    ppm = -200                  # the loop lags on the early side, where the detector is weaker
    loop_cycles = 6000

    # DRIFT LIMITS
    settle_cycles = 2000
    integrator_tolerance = 400

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel = DriftChannel(seed, self.skew, self.ppm)
        self.integrators = []

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        self.integrators.append(self.model.dsp.path.coef.integrator)

    def script(self):
        self.best = self.channel.afe.best_code(self.ffe)
        yield from self.start_loops(self.best)
        self.channel.origin = 6 * (self.dsp_cycle + 1)
        yield from self.wait_dsp(1)
        yield from self.hold()

    def needed_integrator(self):
        """I at which I >>> 4 moves P as fast as the far end drifts: 768 codes
        a cycle, 2^13 LSB a code, 16 for the shift and 7.5 for its floor."""
        return 16 * 8192 * 768 * -self.ppm / (1000000 + self.ppm) + 7.5

    def nearest(self, index):
        """The far-end symbol whose best phase lies nearest a sample, and the
        sample's phase from it in 2^-8 code."""
        best = (self.best + self.skew) << 8
        relative = self.channel.positions[index] - best
        symbol = (relative + (1 << 14)) >> 15
        return symbol, relative - (symbol << 15)

    def far_for_decision(self, cycle, lane):
        symbol, _ = self.nearest(6 * (cycle - 5) + lane - 1)
        return self.channel.far_symbol(symbol)

    def check(self):
        offsets = [self.nearest(6 * cycle)[1] / 256 for cycle in range(self.start, self.end)]
        failures = []

        outside = [index for index, offset in enumerate(offsets) if abs(offset) > self.band]
        after = outside[-1] + 1 if outside else 0
        settle = next((index for index in range(after, len(offsets))
                       if abs(offsets[index]) <= self.window), len(offsets))
        if settle > self.settle_cycles:
            failures.append("phase not within %d codes of the best phase, and within %d from then on, "
                            "by %d cycles after the start" % (self.window, self.band, self.settle_cycles))

        first, last = 6 * (self.start + settle), 6 * self.end
        repeats = [index for index in range(first - 6, last)
                   if self.nearest(index)[0] != self.nearest(index - 1)[0] + 1]
        if repeats:
            failures.append("%d far-end symbols sampled twice or skipped" % len(repeats))
        errors = 0
        for cycle in range(self.start + settle, self.end):
            for lane in range(6):
                if self.decisions[cycle][lane] != self.far_for_decision(cycle, lane):
                    errors += 1
        if errors:
            failures.append("%d decision errors after the phase settled" % errors)

        held = self.integrators[self.start + self.loop_cycles // 2:self.end]
        mean = sum(held) / len(held)
        needed = self.needed_integrator()
        if abs(mean - needed) > self.integrator_tolerance:
            failures.append("integrator %.0f over the last %d cycles, not within %d of %.0f" % (
                mean, len(held), self.integrator_tolerance, needed))

        trace = " ".join("%+.0f" % offsets[index] for index in range(0, len(offsets), 500))
        if settle < len(offsets):
            held_phase = "settled %d cycles after the start, then %+.1f to %+.1f codes" % (
                settle, min(offsets[settle:]), max(offsets[settle:]))
        else:
            held_phase = "not settled"
        self.summary = ("best code %d, %s, %d decisions with %d errors, %d symbols sampled twice or "
                        "skipped, integrator %.0f (%d to %d) against %.0f over the last %d cycles; "
                        "phase minus best every 500 cycles: %s" % (
                            self.best, held_phase, 6 * (len(offsets) - settle), errors, len(repeats),
                            mean, min(held), max(held), needed, len(held), trace))
        return failures


class Spread:
    """Smallest, largest and mean of a value over the steady stretch."""

    def __init__(self):
        self.low = None
        self.high = None
        self.total = 0
        self.count = 0

    def add(self, value):
        self.low = value if self.low is None else min(self.low, value)
        self.high = value if self.high is None else max(self.high, value)
        self.total += value
        self.count += 1

    def text(self):
        return "%d to %d (mean %.1f)" % (self.low, self.high, self.total / self.count)


class SteadyCase(DriftCase):
    """Start-up as the integration notes give it, then the operating
    configuration for a long stretch, with the far end 150 ppm fast so that
    the timing loop keeps tracking. The offset and echo seeds come from the
    capture buffer, read over APB, and are then refined by the loops and
    averaged from the status registers. The FFE and DFE seeds are the
    channel's trained values in closed form."""

    ppm = 150
    capture_words = 256
    train_freeze = 0x04         # FFE held: with cursor 1 its free taps repeat H1 and H2
    steady_freeze = 0x07        # offset, echo and FFE held; DFE and timing run
    settle_cycles = 2000
    train_cycles = 1500
    sweeps = 12
    loop_cycles = 200000
    report_cycles = 25000

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.steady = None
        self.spreads = {}
        self.margins = [512, 512]       # smallest, and smallest without clipping

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        if self.steady is None or cycle < self.steady:
            return
        path = self.model.dsp.path
        coef = path.coef
        values = {"OFF": coef.offset, "L": coef.level, "H1": coef.h1, "H2": coef.h2,
                  "F2": coef.ffe[2], "F3": coef.ffe[3], "I": coef.integrator}
        for tap in range(ECHO_TAPS):
            trained = 8 * ECHO_CHANNEL[tap] if tap < len(ECHO_CHANNEL) else 0
            values["W%d" % tap] = coef.echo[tap] - trained
        for key, value in values.items():
            self.spreads.setdefault(key, Spread()).add(value)

        # The slicer margin is the half level less the error towards the nearest other decision.
        # ERR holds the errors of the samples presented six cycles before.
        half = coef.level >> 1
        for lane in range(6):
            decision = path.d[1][lane]
            error = path.err[0][lane]
            inward = abs(error) if decision == 0 else -decision * error
            margin = half - inward
            self.margins[0] = min(self.margins[0], margin)
            if not self.clipped(6 * (cycle - 6) + lane):
                self.margins[1] = min(self.margins[1], margin)

    # FIRMWARE
    echo_lag = 12               # symbols from a transmit symbol to its echo's first tap

    def capture_seeds(self):
        """Offset and echo seeds from the capture buffer: the offset from the
        mean of the samples, and echo tap j from the correlation of each sample
        with the transmit symbol echo_lag + j symbols before it."""
        yield from self.write(A_CAP_CTRL, 1)
        while True:
            status, _ = yield from self.read(A_CAP_STATUS)
            if status == 2:
                break
            yield from self.idle(40)
        yield from self.write(A_CAP_ADDR, 0)
        samples = []
        symbols = []
        for _ in range(self.capture_words):
            low, _ = yield from self.read(A_CAP_LO, gap=0)
            high, _ = yield from self.read(A_CAP_HI, gap=0)
            word = (high << 32) | low
            for lane in range(6):
                sample = (word >> (8 * lane)) & 0xFF
                samples.append(sample - 256 if sample & 0x80 else sample)
                symbols.append(transmit_symbol(word >> (48 + 2 * lane)))

        count = len(samples)
        total = sum(samples)
        offset = (4 * total + count) // (2 * count)
        echo = []
        for tap in range(ECHO_TAPS):
            lag = self.echo_lag + tap
            correlation = 0
            power = 0
            for index in range(lag, count):
                symbol = symbols[index - lag]
                correlation += symbol * (count * samples[index] - total)
                power += symbol * symbol
            echo.append((16 * correlation + count * power) // (2 * count * power))
        return offset, echo

    def averaged_seeds(self):
        """Means of OFF and of every echo tap over the status reads of a few
        sweeps, taken while the loops run."""
        offset_total = offset_count = 0
        echo_totals = [0] * ECHO_TAPS
        for _ in range(self.sweeps):
            for tap in range(ECHO_TAPS):
                yield from self.write(A_ECHO_SEL, tap)
                # two status transfers, so that STAT_ECHO shows the new tap
                yield from self.idle(12)
                value, _ = yield from self.read(A_STAT_ECHO)
                echo_totals[tap] += value - 4096 if value & 0x800 else value
                value, _ = yield from self.read(A_STAT_OFFSET)
                offset_total += value - 1024 if value & 0x200 else value
                offset_count += 1
        offset = (2 * offset_total + offset_count) // (2 * offset_count)
        echo = [(2 * total + self.sweeps) // (2 * self.sweeps) for total in echo_totals]
        return offset, echo

    def script(self):
        afe = self.channel.afe
        self.best = afe.best_code(self.ffe)
        level, h1, h2 = afe.trained(self.best, self.ffe)
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))

        # TRAINING FROM THE CAPTURE
        offset, echo = yield from self.capture_seeds()
        self.capture_offset, self.capture_echo = offset, echo

        # SEEDS AND TRAINING LOOPS
        yield from self.write(A_OFFSET_SEED, offset & 0x3FF)
        yield from self.write(A_H1_SEED, h1 & 0x3FF)
        yield from self.write(A_H2_SEED, h2 & 0x3FF)
        yield from self.write(A_LEVEL_SEED, level & 0x3FF)
        yield from self.write(A_PHASE_SEED, self.best << 13)
        yield from self.write(A_INTEG_SEED, 0)
        for tap in range(4):
            yield from self.write(A_FFE_SEED + 4 * tap, self.ffe[tap] & 0x1FF)
        for tap in range(ECHO_TAPS):
            yield from self.write(A_ECHO_SEED + 4 * tap, echo[tap] & 0xFFF)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, self.kp, self.ki))
        yield from self.write(A_FRAME, 300)
        yield from self.write(A_LOAD, 0x1F)
        self.channel.origin = 6 * (self.dsp_cycle + 1)
        yield from self.write(A_CTRL, ctrl_value(self.train_freeze, 1, 1, 0))
        self.start = self.dsp_cycle
        yield from self.wait_dsp(self.train_cycles)
        offset, echo = yield from self.averaged_seeds()
        self.averaged_offset, self.averaged_echo = offset, echo
        yield from self.status_reads()

        # PAIR PHASE
        # With the wrong phase about one pair in 16 reads (0, 0), so the counter grows by about 90
        # in 500 cycles.
        pair_phase = 1
        before, _ = yield from self.read(A_STAT_DEMAP)
        yield from self.wait_dsp(500)
        after, _ = yield from self.read(A_STAT_DEMAP)
        if after - before > 10:
            pair_phase = 0
        self.pair_phase = pair_phase

        # OPERATING CONFIGURATION
        # The loops stop before the averages are loaded, so that no step lands on them.
        yield from self.write(A_CTRL, ctrl_value(self.steady_freeze, 1, pair_phase, 0))
        yield from self.write(A_OFFSET_SEED, offset & 0x3FF)
        for tap in range(ECHO_TAPS):
            yield from self.write(A_ECHO_SEED + 4 * tap, echo[tap] & 0xFFF)
        yield from self.write(A_LOAD, 0x03)
        yield from self.wait_dsp(8)
        self.steady = self.dsp_cycle
        self.invalid_pairs, _ = yield from self.read(A_STAT_DEMAP)
        while self.dsp_cycle < self.steady + self.loop_cycles:
            yield from self.wait_dsp(min(self.report_cycles, self.steady + self.loop_cycles - self.dsp_cycle))
            yield from self.status_reads()
        self.end = self.dsp_cycle
        count, _ = yield from self.read(A_STAT_DEMAP)
        self.invalid_pairs = count - self.invalid_pairs
        yield from self.idle(8)

    def at_rail(self, sample):
        return (self.dsp_in[sample // 6][2] >> (8 * (sample % 6))) & 0xFF in (0x7F, 0x80)

    def clipped(self, sample):
        """Whether the ADC sat at either end of its range in a sample that
        reaches the decision on this one: the FFE's two taps and the two
        decisions fed back."""
        return any(self.at_rail(index) for index in range(sample - 3, sample + 1))

    def check(self):
        offsets = [self.nearest(6 * cycle)[1] / 256 for cycle in range(self.start, self.end)]
        failures = []

        outside = [index for index, offset in enumerate(offsets) if abs(offset) > self.band]
        after = outside[-1] + 1 if outside else 0
        settle = next((index for index in range(after, len(offsets))
                       if abs(offsets[index]) <= self.window), len(offsets))
        if settle > self.settle_cycles:
            failures.append("phase not within %d codes of the best phase, and within %d from then on, "
                            "by %d cycles after the start" % (self.window, self.band, self.settle_cycles))

        first, last = 6 * (self.start + settle), 6 * self.end
        repeats = [index for index in range(first - 6, last)
                   if self.nearest(index)[0] != self.nearest(index - 1)[0] + 1]
        if repeats:
            failures.append("%d far-end symbols sampled twice or skipped" % len(repeats))

        # Errors in training are counted but allowed, since the link carries no data until then.
        training_errors = 0
        errors = 0
        clipped_errors = 0
        for cycle in range(self.start + settle, self.end):
            for lane in range(6):
                if self.decisions[cycle][lane] == self.far_for_decision(cycle, lane):
                    continue
                if cycle < self.steady:
                    training_errors += 1
                    continue
                errors += 1
                if self.clipped(6 * (cycle - 5) + lane):
                    clipped_errors += 1
        if errors > clipped_errors:
            failures.append("%d decision errors in the operating configuration on samples that the ADC "
                            "did not clip" % (errors - clipped_errors))
        clipped_samples = sum(1 for sample in range(6 * self.steady, 6 * self.end) if self.at_rail(sample))

        held = self.integrators[self.steady:self.end]
        mean = sum(held) / len(held)
        needed = self.needed_integrator()
        if abs(mean - needed) > self.integrator_tolerance:
            failures.append("integrator %.0f in the operating configuration, not within %d of %.0f" % (
                mean, self.integrator_tolerance, needed))

        steady = offsets[self.steady - self.start:]
        running = ", ".join("%s %s" % (key, spread.text()) for key, spread in self.spreads.items()
                            if spread.low != spread.high)
        self.summary = (
            "best code %d, settled %d cycles after the start, %d decision errors in training; "
            "operating configuration for %d cycles: %d decisions with %d errors, %d of them on a "
            "clipped sample, %d clipped samples, smallest slicer margin %d (%d without clipping), "
            "phase %+.1f to %+.1f codes, %d symbols sampled twice or skipped, integrator mean %.0f "
            "against %.0f, pair phase %d with %d (0, 0) pairs counted; OFF seed %d from the capture, "
            "%d averaged; W seeds from the capture %s, averaged %s; running: %s" % (
                self.best, settle, training_errors, self.end - self.steady, 6 * (self.end - self.steady),
                errors, clipped_errors, clipped_samples, self.margins[0], self.margins[1], min(steady),
                max(steady), len(repeats), mean, needed, self.pair_phase, self.invalid_pairs,
                self.capture_offset, self.averaged_offset,
                " ".join("%d" % value for value in self.capture_echo),
                " ".join("%d" % value for value in self.averaged_echo), running))
        return failures


class PresetDriftCase(DriftCase):
    """presetn alone on a link in the operating configuration, with the far
    end 200 ppm fast and the echo behind a bulk delay. The walker carries the
    reset CTRL with every freeze bit set, and firmware writes CTRL and FRAME
    again as soon as the walker has started. The frozen timing loop must keep
    the code ramping, so the link keeps its symbol alignment and carries the
    far end's bits again without training."""

    ppm = 200
    delay = 5                   # ECHO_DELAY
    frame = 301
    steady_freeze = 0x07
    lock_cycles = 700
    demap_cycles = 500
    settle_after = 100          # from a CTRL or FRAME write to the first frame judged
    after_cycles = 1500

    # PRESET LIMITS
    settle_cycles = 300
    frames_before = 1
    frames_after = 2

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel = DelayedEchoChannel(seed, self.skew, self.ppm, self.delay)
        self.demap = {}
        self.reads = {}

    def pair_phase_now(self):
        """The pair phase at which pairs of decisions are the far end's pairs.
        Phase 1 pairs lane 5 with lane 0 of the next cycle, so it is right when
        the decision in lane 0 is the second symbol of a pair. The decision on
        sample s is the far-end symbol nearest sample s - 1."""
        sample = 6 * self.dsp_cycle
        symbol, _ = self.nearest(sample)
        return 1 if (symbol - sample) % 2 == 0 else 0

    def demap_count(self, key):
        count, _ = yield from self.read(A_STAT_DEMAP)
        self.demap[key] = count

    def script(self):
        yield from self.link_up()
        yield from self.preset_alone()

    def link_up(self):
        afe = self.channel.afe
        self.best = afe.best_code(self.ffe)
        level, h1, h2 = afe.trained(self.best, self.ffe)
        integrator = round(self.needed_integrator())
        yield from self.start_up()

        # TRAINED LINK FROM SEEDS
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 0, self.delay))
        yield from self.seeds(2 * DC_OFFSET, h1, h2, level, self.ffe, 0)
        yield from self.write(A_PHASE_SEED, self.best << 13)
        yield from self.write(A_INTEG_SEED, integrator & 0xFFFFF)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, self.kp, self.ki))
        yield from self.write(A_FRAME, self.frame)

        # The seeds are loaded with the DFE and timing loops already running, so that a frozen loop
        # with the integrator loaded ramps first at presetn.
        yield from self.write(A_CTRL, ctrl_value(self.steady_freeze, 1, 0, self.delay))
        yield from self.write(A_LOAD, 0x1F)
        # The far end's pairs start one symbol into a cycle, so the trained PAIR_PHASE is 1 and the
        # walker's reset value of 0 misreads every pair.
        self.channel.origin = 6 * (self.dsp_cycle + 1) + 1
        yield from self.wait_dsp(20)
        self.pair_phase = self.pair_phase_now()
        self.operating = ctrl_value(self.steady_freeze, 1, self.pair_phase, self.delay)
        yield from self.write(A_CTRL, self.operating)
        self.start = self.dsp_cycle
        yield from self.wait_dsp(self.lock_cycles)
        yield from self.demap_count("before")
        yield from self.wait_dsp(self.demap_cycles)
        yield from self.demap_count("before end")
        self.reads["integrator before"], _ = yield from self.read(A_STAT_INTEG)

    def preset_alone(self):
        # PRESETN ALONE
        self.presetn = 0
        yield from self.idle(1)
        self.presetn = 1
        self.preset = self.dsp_cycle
        while True:
            status, _ = yield from self.read(A_STATUS, gap=0)
            if not status & 0x2:
                break
        self.walker_start = self.dsp_cycle
        yield from self.rewrite()

        # AFTER THE REWRITE
        yield from self.wait_dsp(self.judged - self.dsp_cycle)
        yield from self.demap_count("after")
        yield from self.wait_dsp(self.demap_cycles)
        yield from self.demap_count("after end")
        self.reads["integrator after"], _ = yield from self.read(A_STAT_INTEG)
        self.reads["ctrl"], _ = yield from self.read(A_CTRL)
        self.reads["frame"], _ = yield from self.read(A_FRAME)
        yield from self.wait_dsp(self.judged + self.after_cycles - self.dsp_cycle)
        self.end = self.dsp_cycle
        yield from self.idle(8)

    def rewrite(self):
        yield from self.write(A_CTRL, self.operating, gap=0)
        self.ctrl_written = self.dsp_cycle
        yield from self.write(A_FRAME, self.frame, gap=0)
        self.frame_written = self.dsp_cycle
        self.judged = self.frame_written + self.settle_after

    def far_bits(self):
        """The far end's bits as a string, three a pair."""
        count = len(self.channel.far) // 2
        far = self.channel.far
        return "".join(format(PAIRS.index((far[2 * pair], far[2 * pair + 1])), "03b") for pair in range(count))

    def frames(self):
        """(first cycle, last cycle, bits) of every whole frame at the RS port."""
        whole = []
        current = None
        for cycle, (_, valid, frame_start, symbol) in enumerate(self.dsp_out):
            if not valid:
                continue
            if frame_start:
                current = (cycle, [])
            if current is not None:
                current[1].append(format(symbol, "010b"))
                if len(current[1]) == FRAME_PAIRS * 3 // 10:
                    whole.append((current[0], cycle, "".join(current[1])))
                    current = None
        return whole

    @staticmethod
    def place_frame(far, bits):
        """The far-end pair at which a frame's bits start, found from any 60 of
        them, and the number of its bits that differ there. None when no part
        of the frame is the far end's, as after a symbol slip."""
        for offset in range(0, len(bits) - 60, 60):
            position = far.find(bits[offset:offset + 60]) - offset
            if position >= 0 and position % 3 == 0:
                return position // 3, sum(a != b for a, b in zip(bits, far[position:position + len(bits)]))
        return None, len(bits)

    # Errors on samples that the ADC clipped are allowed, as in the steady case.
    at_rail = SteadyCase.at_rail
    clipped = SteadyCase.clipped

    def check(self):
        failures = []
        offsets = {cycle: self.nearest(6 * cycle)[1] / 256 for cycle in range(self.start, self.end)}

        # lock from the seeds
        locked = [offsets[cycle] for cycle in range(self.start, self.preset)]
        outside = [index for index, offset in enumerate(locked) if abs(offset) > self.band]
        after = outside[-1] + 1 if outside else 0
        settle = next((index for index in range(after, len(locked))
                       if abs(locked[index]) <= self.window), len(locked))
        if settle > self.settle_cycles:
            failures.append("phase not within %d codes of the best phase, and within %d until presetn, "
                            "by %d cycles after the start" % (self.window, self.band, self.settle_cycles))
        settled = self.start + settle

        # symbol alignment through presetn and the walker
        first, last = 6 * settled, 6 * self.end
        repeats = [index for index in range(first - 6, last)
                   if self.nearest(index)[0] != self.nearest(index - 1)[0] + 1]
        if repeats:
            failures.append("%d far-end symbols sampled twice or skipped, the first in cycle %d" % (
                len(repeats), repeats[0] // 6))
        walker_phase = [offsets[cycle] for cycle in range(self.preset, self.judged)]
        judged_phase = [offsets[cycle] for cycle in range(self.judged, self.end)]
        if max(abs(offset) for offset in judged_phase) > self.band:
            failures.append("phase %+.1f to %+.1f codes after the rewrite, outside %d" % (
                min(judged_phase), max(judged_phase), self.band))

        # decisions before presetn and after the rewrite
        errors = {"before": 0, "walker": 0, "after": 0}
        clipped_errors = {"before": 0, "walker": 0, "after": 0}
        last_error = None
        for cycle in range(settled, self.end):
            stretch = "before" if cycle < self.preset else "walker" if cycle < self.judged else "after"
            for lane in range(6):
                if self.decisions[cycle][lane] == self.far_for_decision(cycle, lane):
                    continue
                errors[stretch] += 1
                if self.clipped(6 * (cycle - 5) + lane):
                    clipped_errors[stretch] += 1
                if cycle < self.judged:
                    last_error = cycle
        unclipped = {key: errors[key] - clipped_errors[key] for key in errors}
        if unclipped["before"] or unclipped["after"]:
            failures.append("%d decision errors on unclipped samples before presetn and %d after the "
                            "rewrite" % (unclipped["before"], unclipped["after"]))

        # (0, 0) pairs at the trained pair phase, read over APB
        grown_before = self.demap["before end"] - self.demap["before"]
        grown_after = self.demap["after end"] - self.demap["after"]
        if grown_before or grown_after:
            failures.append("STAT_DEMAP grew by %d before presetn and by %d after the rewrite in %d "
                            "cycles" % (grown_before, grown_after, self.demap_cycles))

        # RS frames at the port against the far end's bits
        far = self.far_bits()
        placed = {"before": [], "after": []}
        lost = {"before": 0, "after": 0}
        bit_errors = {"before": 0, "after": 0}
        for first, last, bits in self.frames():
            if settled + self.settle_after <= first and last < self.preset:
                stretch = "before"
            elif self.judged <= first and last < self.end:
                stretch = "after"
            else:
                continue
            pair, differ = self.place_frame(far, bits)
            if pair is None:
                lost[stretch] += 1
            else:
                placed[stretch].append(pair)
                bit_errors[stretch] += differ
        for stretch, when, needed in (("before", "before presetn", self.frames_before),
                                      ("after", "after the rewrite", self.frames_after)):
            if len(placed[stretch]) < needed or lost[stretch]:
                failures.append("%d whole frames %s carry the far end's bits, %d do not, %d needed" % (
                    len(placed[stretch]), when, lost[stretch], needed))
            # a decision error changes at most the three bits of its pair
            if bit_errors[stretch] > 3 * clipped_errors[stretch]:
                failures.append("%d bits wrong in the frames %s, against %d decision errors on clipped "
                                "samples" % (bit_errors[stretch], when, clipped_errors[stretch]))
        pairs = placed["before"] + placed["after"]
        if pairs and any((pair - pairs[0]) % FRAME_PAIRS for pair in pairs):
            failures.append("frames start at far-end pairs %s, not whole frames apart" % pairs)

        held = self.integrators[self.judged:self.end]
        mean = sum(held) / len(held)
        needed = self.needed_integrator()
        if abs(mean - needed) > self.integrator_tolerance:
            failures.append("integrator %.0f after the rewrite, not within %d of %.0f" % (
                mean, self.integrator_tolerance, needed))

        self.summary = (
            "best code %d, pair phase %d, ECHO_DELAY %d, settled %d cycles after the start; presetn at cycle "
            "%d, walker from %d, CTRL written at %d and FRAME at %d, judged from %d to %d; phase %+.1f to "
            "%+.1f codes during the walker and %+.1f to %+.1f after; %d symbols sampled twice or skipped; "
            "decision errors %d before presetn, %d in the walker, %d after (%d, %d and %d on clipped "
            "samples, last in the walker at %s); (0, 0) pairs in %d cycles %d before and %d after; whole "
            "frames placed in the far end's bits %d before and %d after, %d and %d not, at far-end pairs "
            "%s, %d and %d bits wrong; STAT_INTEG %d before and %d after, integrator mean %.0f against "
            "%.0f; CTRL read %08x, FRAME %d" % (
                self.best, self.pair_phase, self.delay, settle, self.preset, self.walker_start,
                self.ctrl_written, self.frame_written, self.judged, self.end, min(walker_phase),
                max(walker_phase), min(judged_phase), max(judged_phase), len(repeats), errors["before"],
                errors["walker"], errors["after"], clipped_errors["before"], clipped_errors["walker"],
                clipped_errors["after"], last_error, self.demap_cycles, grown_before, grown_after,
                len(placed["before"]), len(placed["after"]), lost["before"], lost["after"],
                " ".join("%d" % pair for pair in pairs), bit_errors["before"], bit_errors["after"],
                signed(self.reads["integrator before"], 20), signed(self.reads["integrator after"], 20),
                mean, needed, self.reads["ctrl"], self.reads["frame"]))
        return failures


class FreezeHoldCase(DriftCase):
    """A trained link with the far end on frequency, then firmware freezes
    every loop but the FFE and clears the DFE taps and the FFE's post-cursor
    taps, so that the FFE alone learns the post-cursors again. The frozen
    timing loop ramps at the frequency it has learned, about 0 here, so the
    code must hold and the FFE must train at the phase of the freeze."""

    ppm = 0
    delay = 12                  # ECHO_DELAY
    steady_freeze = 0x07
    hold_freeze = 0x1B          # only the FFE loop runs
    lock_cycles = 16000         # the frequency measurement's first three results
    # The integrator is seeded 100 LSB of P a cycle off, so that the frozen ramp shows whether the
    # loop measured its frequency or kept the seed's.
    integrator_seed = 1600
    adapt_cycles = 20000
    judged_cycles = 5000

    # FREEZE LIMITS
    settle_cycles = 300
    hold_codes = 2
    # With the DFE taps cleared the FFE's F2 also scales the precursor, and the equalized cursor
    # falls to about 54, so L is loaded with that. F2 then settles near its zero-forcing value of
    # -77.9 from the AFE's pulse at code 64. Its 2,500-cycle means wander by about 2, and 2 codes of
    # phase move it by less than 1.
    alone_level = 54
    post_cursor = -77
    post_cursor_tolerance = 4

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel = DelayedEchoChannel(seed, self.skew, self.ppm, self.delay)
        self.frozen = []
        self.taps = []
        self.reads = {}

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        self.frozen.append(bool(self.model.dsp.copy[A_CTRL] & 0x10))
        self.taps.append(list(self.model.dsp.path.coef.ffe))

    pair_phase_now = PresetDriftCase.pair_phase_now
    at_rail = SteadyCase.at_rail
    clipped = SteadyCase.clipped

    def script(self):
        afe = self.channel.afe
        self.best = afe.best_code(self.ffe)
        level, h1, h2 = afe.trained(self.best, self.ffe)
        yield from self.start_up()

        # TRAINED LINK FROM SEEDS
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 0, self.delay))
        yield from self.seeds(2 * DC_OFFSET, h1, h2, level, self.ffe, 0)
        yield from self.write(A_PHASE_SEED, self.best << 13)
        yield from self.write(A_INTEG_SEED, self.integrator_seed)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, self.kp, self.ki))
        yield from self.write(A_CTRL, ctrl_value(self.steady_freeze, 1, 0, self.delay))
        yield from self.write(A_LOAD, 0x1F)
        self.channel.origin = 6 * (self.dsp_cycle + 1)
        yield from self.wait_dsp(20)
        self.pair_phase = self.pair_phase_now()
        yield from self.write(A_CTRL, ctrl_value(self.steady_freeze, 1, self.pair_phase, self.delay))
        self.start = self.dsp_cycle
        yield from self.wait_dsp(self.lock_cycles)
        self.reads["integrator"], _ = yield from self.read(A_STAT_INTEG)
        self.reads["level"], _ = yield from self.read(A_STAT_LEVEL)

        # FFE ALONE
        self.freeze_written = self.dsp_cycle
        yield from self.write(A_CTRL, ctrl_value(self.hold_freeze, 1, self.pair_phase, self.delay))
        yield from self.write(A_H1_SEED, 0)
        yield from self.write(A_H2_SEED, 0)
        yield from self.write(A_LEVEL_SEED, self.alone_level)
        yield from self.write(A_FFE_SEED + 8, 0)
        yield from self.write(A_FFE_SEED + 12, 0)
        yield from self.write(A_LOAD, 0x0C)
        yield from self.wait_dsp(self.adapt_cycles)
        self.end = self.dsp_cycle

        # TAPS OVER APB
        # Every loop is held first, so that the status copy and the model's taps agree exactly.
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, self.pair_phase, self.delay))
        yield from self.wait_dsp(100)
        for tap in range(4):
            self.reads["ffe%d" % tap], _ = yield from self.read(A_STAT_FFE + 4 * tap)
        yield from self.idle(8)

    def check(self):
        failures = []
        last = len(self.codes)
        offsets = {cycle: self.nearest(6 * cycle)[1] / 256 for cycle in range(self.start, last)}

        # lock before the freeze
        frozen_at = next((cycle for cycle in range(self.freeze_written, last) if self.frozen[cycle]), None)
        if frozen_at is None:
            return ["the timing loop never froze"]
        locked = [offsets[cycle] for cycle in range(self.start, frozen_at)]
        outside = [index for index, offset in enumerate(locked) if abs(offset) > self.band]
        after = outside[-1] + 1 if outside else 0
        settle = next((index for index in range(after, len(locked))
                       if abs(locked[index]) <= self.window), len(locked))
        if settle > self.settle_cycles:
            failures.append("phase not within %d codes of the best phase, and within %d until the freeze, "
                            "by %d cycles after the start" % (self.window, self.band, self.settle_cycles))
        settled = self.start + settle

        # code and sampling phase while frozen
        code_at_freeze = self.codes[frozen_at]
        moves = [(code - code_at_freeze + 64) % 128 - 64 for code in self.codes[frozen_at:]]
        if max(abs(move) for move in moves) > self.hold_codes:
            failures.append("phase code moved %+d to %+d from %d while frozen, more than %d" % (
                min(moves), max(moves), code_at_freeze, self.hold_codes))
        phase_at_freeze = offsets[frozen_at + AFE_DELAY]
        phases = [offsets[cycle] - phase_at_freeze for cycle in range(frozen_at + AFE_DELAY, last)]
        if max(abs(phase) for phase in phases) > self.hold_codes:
            failures.append("sampling phase moved %+.1f to %+.1f codes while frozen, more than %d" % (
                min(phases), max(phases), self.hold_codes))

        repeats = [index for index in range(6 * settled - 6, 6 * last)
                   if self.nearest(index)[0] != self.nearest(index - 1)[0] + 1]
        if repeats:
            failures.append("%d far-end symbols sampled twice or skipped, the first in cycle %d" % (
                len(repeats), repeats[0] // 6))

        # decisions in operation and at the end of the adaptation
        judged = self.end - self.judged_cycles
        errors = {"operation": 0, "end": 0}
        clipped_errors = {"operation": 0, "end": 0}
        for stretch, first, stop in (("operation", settled, self.freeze_written), ("end", judged, self.end)):
            for cycle in range(first, stop):
                for lane in range(6):
                    if self.decisions[cycle][lane] == self.far_for_decision(cycle, lane):
                        continue
                    errors[stretch] += 1
                    if self.clipped(6 * (cycle - 5) + lane):
                        clipped_errors[stretch] += 1
        unclipped = {key: errors[key] - clipped_errors[key] for key in errors}
        if unclipped["operation"] or unclipped["end"]:
            failures.append("%d decision errors on unclipped samples before the freeze and %d in the last "
                            "%d cycles" % (unclipped["operation"], unclipped["end"], self.judged_cycles))

        # FFE taps
        # F2 walks about 10 either way at step 1, so its mean over the judged cycles is compared.
        walk = [self.taps[cycle][2] for cycle in range(judged, self.end)]
        post_cursor = sum(walk) / len(walk)
        if abs(post_cursor - self.post_cursor) > self.post_cursor_tolerance:
            failures.append("FFE tap 2 averages %.1f over the last %d cycles, not within %d of %d" % (
                post_cursor, self.judged_cycles, self.post_cursor_tolerance, self.post_cursor))
        taps = self.taps[-1]
        read = [signed(self.reads["ffe%d" % tap], 9) for tap in range(4)]
        if read != taps:
            failures.append("STAT_FFE reads %s, the model holds %s" % (read, taps))

        self.summary = (
            "best code %d, pair phase %d, ECHO_DELAY %d, settled %d cycles after the start; STAT_INTEG %d "
            "and STAT_LEVEL %d before the freeze; timing frozen at cycle %d with code %d and I %d, codes %d "
            "to %d (sampling phase %+.1f to %+.1f codes from the freeze) over %d cycles; %d symbols sampled "
            "twice or skipped; FFE taps %s at the end, F2 mean %.1f (%d to %d) over the last %d cycles, "
            "STAT_FFE %s; decision errors %d before the freeze and %d in the last %d cycles (%d and %d on "
            "clipped samples)" % (
                self.best, self.pair_phase, self.delay, settle, signed(self.reads["integrator"], 20),
                signed(self.reads["level"], 10), frozen_at, code_at_freeze, self.integrators[frozen_at],
                code_at_freeze + min(moves), code_at_freeze + max(moves), min(phases), max(phases),
                last - frozen_at, len(repeats),
                " ".join("%d" % tap for tap in taps), post_cursor, min(walk), max(walk), self.judged_cycles,
                " ".join("%d" % tap for tap in read), errors["operation"], errors["end"],
                self.judged_cycles, clipped_errors["operation"], clipped_errors["end"]))
        return failures


class RefreezeCase(DriftCase):
    """A trained link with the far end 200 ppm fast, and firmware freezes the
    timing loop twice: briefly, then again after the loop has run for longer
    than the frequency measurement settles. The fitted line goes on through
    the restart with the gains it had reached, so the second freeze must ramp
    at the frequency learned before the first and refined since, and the
    sampling phase must stay with the far end through both."""

    ppm = 200
    delay = 9                   # ECHO_DELAY
    steady_freeze = 0x07
    timing_freeze = 0x17        # the operating configuration with FRZ_TIMING
    lock_cycles = 9000          # FREQ follows the fit from 5,632 running cycles after the load
    # The integrator is seeded 100 LSB of P a cycle off, so that a ramp at the load's frequency
    # walks 0.6 codes in 50 cycles and shows at once.
    integrator_offset = 1600
    first_hold = 300
    rerun_cycles = 5000
    second_hold = 3000
    after_cycles = 1000

    # REFREEZE LIMITS
    settle_cycles = 300
    # running cycles from a restart to the first mark
    settle_running = FREQ_TICKS * FREQ_SETTLE

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel = DelayedEchoChannel(seed, self.skew, self.ppm, self.delay)
        self.frozen = []

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        self.frozen.append(bool(self.model.dsp.copy[A_CTRL] & 0x10))

    pair_phase_now = PresetDriftCase.pair_phase_now
    at_rail = SteadyCase.at_rail
    clipped = SteadyCase.clipped

    def script(self):
        afe = self.channel.afe
        self.best = afe.best_code(self.ffe)
        level, h1, h2 = afe.trained(self.best, self.ffe)
        integrator = round(self.needed_integrator()) + self.integrator_offset
        yield from self.start_up()

        # TRAINED LINK FROM SEEDS
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 0, self.delay))
        yield from self.seeds(2 * DC_OFFSET, h1, h2, level, self.ffe, 0)
        yield from self.write(A_PHASE_SEED, self.best << 13)
        yield from self.write(A_INTEG_SEED, integrator & 0xFFFFF)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, self.kp, self.ki))
        yield from self.write(A_CTRL, ctrl_value(self.steady_freeze, 1, 0, self.delay))
        yield from self.write(A_LOAD, 0x1F)
        self.channel.origin = 6 * (self.dsp_cycle + 1)
        yield from self.wait_dsp(20)
        self.pair_phase = self.pair_phase_now()
        yield from self.write(A_CTRL, ctrl_value(self.steady_freeze, 1, self.pair_phase, self.delay))
        self.start = self.dsp_cycle
        yield from self.wait_dsp(self.lock_cycles)

        # TWO FREEZES
        for freeze, cycles in ((self.timing_freeze, self.first_hold), (self.steady_freeze, self.rerun_cycles),
                               (self.timing_freeze, self.second_hold), (self.steady_freeze, self.after_cycles)):
            yield from self.write(A_CTRL, ctrl_value(freeze, 1, self.pair_phase, self.delay), gap=0)
            yield from self.wait_dsp(cycles)
        self.end = self.dsp_cycle
        yield from self.status_reads()
        yield from self.idle(8)

    def check(self):
        failures = []
        offsets = {cycle: self.nearest(6 * cycle)[1] / 256 for cycle in range(self.start, self.end)}

        # the two freezes, and the running stretch between them
        stretches = []
        for cycle in range(self.start, self.end):
            if self.frozen[cycle] and not self.frozen[cycle - 1]:
                stretches.append([cycle, self.end])
            elif stretches and not self.frozen[cycle] and self.frozen[cycle - 1]:
                stretches[-1][1] = cycle
        if len(stretches) != 2:
            return ["the timing loop froze %d times, 2 expected" % len(stretches)]
        between = stretches[1][0] - stretches[0][1]
        if not self.settle_running < between:
            failures.append("the loop ran %d cycles between the freezes, not more than the %d of the "
                            "measurement's settling" % (between, self.settle_running))

        # sampling phase from the lock to the end
        phases = [offsets[cycle] for cycle in range(self.start, self.end)]
        outside = [index for index, phase in enumerate(phases) if abs(phase) > self.band]
        after = outside[-1] + 1 if outside else 0
        settle = next((index for index in range(after, len(phases))
                       if abs(phases[index]) <= self.window), len(phases))
        if settle > self.settle_cycles:
            failures.append("phase not within %d codes of the best phase, and within %d until the end, "
                            "by %d cycles after the start" % (self.window, self.band, self.settle_cycles))
        settled = self.start + settle

        repeats = [index for index in range(6 * settled - 6, 6 * self.end)
                   if self.nearest(index)[0] != self.nearest(index - 1)[0] + 1]
        if repeats:
            failures.append("%d far-end symbols sampled twice or skipped, the first in cycle %d" % (
                len(repeats), repeats[0] // 6))

        errors = clipped = 0
        for cycle in range(settled, self.end):
            for lane in range(6):
                if self.decisions[cycle][lane] == self.far_for_decision(cycle, lane):
                    continue
                errors += 1
                if self.clipped(6 * (cycle - 5) + lane):
                    clipped += 1
        if errors - clipped:
            failures.append("%d decision errors on unclipped samples after the lock" % (errors - clipped))

        held = [[offsets[cycle] for cycle in range(first + AFE_DELAY, last)] for first, last in stretches]
        self.summary = (
            "best code %d, pair phase %d, ECHO_DELAY %d, settled %d cycles after the start; timing frozen at "
            "cycles %d to %d and %d to %d, %d running cycles between; sampling phase %+.1f to %+.1f codes in "
            "the first freeze and %+.1f to %+.1f in the second, %+.1f to %+.1f from the lock to the end; %d "
            "symbols sampled twice or skipped; %d decision errors (%d on clipped samples)" % (
                self.best, self.pair_phase, self.delay, settle, stretches[0][0], stretches[0][1],
                stretches[1][0], stretches[1][1], between, min(held[0]), max(held[0]), min(held[1]),
                max(held[1]), min(phases[settle:]), max(phases[settle:]), len(repeats), errors, clipped))
        return failures


class PresetHoldCase(PresetDriftCase):
    """presetn alone as in preset_drift, but firmware writes FRAME and CTRL
    again only long after the walker has ended. The link first runs for two
    of the timing loop's frequency measurements, and the frozen loop must
    hold the symbol alignment on the frequency that it has learned."""

    lock_cycles = 36000
    settle_after = 4000         # from the CTRL write to the first frame judged
    after_cycles = 6000

    def rewrite(self):
        while True:
            status, _ = yield from self.read(A_STATUS)
            if not status & 0x4:
                break
        self.walker_end = self.dsp_cycle
        yield from self.wait_dsp(self.hold_cycles)
        yield from self.write(A_FRAME, self.frame)
        self.frame_written = self.dsp_cycle
        yield from self.write(A_CTRL, self.operating)
        self.ctrl_written = self.dsp_cycle
        self.judged = self.ctrl_written + self.settle_after

    def check(self):
        failures = super().check()
        self.summary += "; walker ended at %d, held for %d cycles" % (
            self.walker_end, self.ctrl_written - self.walker_end)
        return failures


class PresetHoldFastCase(PresetHoldCase):
    """The far end 200 ppm fast, FRAME and CTRL written 2 ms after the walker."""

    hold_cycles = 250000


class PresetHoldSlowCase(PresetHoldCase):
    """The far end 200 ppm slow and the echo 17 cycles behind, FRAME and CTRL
    written 1.6 ms after the walker."""

    ppm = -200
    delay = 17
    hold_cycles = 200000


class QuickPresetCase(PresetHoldCase):
    """Start-up as the integration notes give it, with no wait between the
    steps, and presetn alone soon after step 8. The far end is 200 ppm off,
    and firmware writes FRAME and CTRL again 1 or 2 ms after the walker. The
    frozen loop must ramp at the far end's frequency although the loop has
    run only some 8,000 to 13,000 cycles since step 5."""

    capture_words = 256
    train_freeze = 0x04
    tap_wait = 15               # pclk cycles, 300 ns from the ECHO_SEL write to the first read
    status_round = 8            # pclk cycles, 160 ns from read to read
    reads_per_tap = 12
    demap_first = 150           # cycles from the PAIR_PHASE write to the first STAT_DEMAP read
    frames_before = 0           # presetn may come before a whole frame has passed step 8

    capture_seeds = SteadyCase.capture_seeds

    @property
    def echo_lag(self):
        return 12 + 6 * self.delay

    def status_read(self, address):
        value, _ = yield from self.read(address, gap=0)
        width = 12 if address == A_STAT_ECHO else 10
        return signed(value, width)

    def link_up(self):
        afe = self.channel.afe
        self.best = afe.best_code(self.ffe)
        level, h1, h2 = afe.trained(self.best, self.ffe)
        yield from self.start_up()                                             # step 1
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 0, self.delay))
        offset, echo = yield from self.capture_seeds()                         # step 2

        # steps 3 and 4: seeds, gains, FRAME, load
        yield from self.write(A_OFFSET_SEED, offset & 0x3FF)
        yield from self.write(A_H1_SEED, h1 & 0x3FF)
        yield from self.write(A_H2_SEED, h2 & 0x3FF)
        yield from self.write(A_LEVEL_SEED, level & 0x3FF)
        yield from self.write(A_PHASE_SEED, self.best << 13)
        yield from self.write(A_INTEG_SEED, 0)
        for tap in range(4):
            yield from self.write(A_FFE_SEED + 4 * tap, self.ffe[tap] & 0x1FF)
        for tap in range(ECHO_TAPS):
            yield from self.write(A_ECHO_SEED + 4 * tap, echo[tap] & 0xFFF)
        yield from self.write(A_GAIN, gain_value(0, 0, 0, 0, self.kp, self.ki))
        yield from self.write(A_FRAME, self.frame)
        yield from self.write(A_LOAD, 0x1F)
        # The far end's pairs start one symbol into a cycle, so the trained PAIR_PHASE is 1.
        self.channel.origin = 6 * (self.dsp_cycle + 1) + 1

        # step 5: training
        yield from self.write(A_CTRL, ctrl_value(self.train_freeze, 1, 0, self.delay), gap=0)
        self.step5 = self.dsp_cycle

        # step 6: a dozen status rounds of each echo tap and of the offset
        offset_total = offset_count = 0
        echo_totals = [0] * ECHO_TAPS
        for tap in range(ECHO_TAPS):
            yield from self.write(A_ECHO_SEL, tap, gap=self.tap_wait)
            for _ in range(self.reads_per_tap):
                first = self.pclk_cycle
                echo_totals[tap] += yield from self.status_read(A_STAT_ECHO)
                offset_total += yield from self.status_read(A_STAT_OFFSET)
                offset_count += 1
                yield from self.idle(max(0, first + self.status_round - self.pclk_cycle))
        offset = (2 * offset_total + offset_count) // (2 * offset_count)
        echo = [(2 * total + self.reads_per_tap) // (2 * self.reads_per_tap) for total in echo_totals]

        # step 7: the pair phase whose count of (0, 0) pairs does not grow
        grown = {}
        for pair_phase in (0, 1):
            yield from self.write(A_CTRL, ctrl_value(self.train_freeze, 1, pair_phase, self.delay), gap=0)
            written = self.dsp_cycle
            yield from self.wait_dsp(written + self.demap_first - self.dsp_cycle)
            before, _ = yield from self.read(A_STAT_DEMAP, gap=0)
            yield from self.wait_dsp(written + self.demap_first + self.demap_cycles - self.dsp_cycle)
            after, _ = yield from self.read(A_STAT_DEMAP, gap=0)
            grown[pair_phase] = (after - before) & 0xFFFF
        self.pair_phase = min(grown, key=lambda phase: grown[phase])

        # step 8: the operating configuration
        self.operating = ctrl_value(self.steady_freeze, 1, self.pair_phase, self.delay)
        yield from self.write(A_CTRL, self.operating, gap=0)
        yield from self.write(A_OFFSET_SEED, offset & 0x3FF, gap=0)
        for tap in range(ECHO_TAPS):
            yield from self.write(A_ECHO_SEED + 4 * tap, echo[tap] & 0xFFF, gap=0)
        yield from self.write(A_LOAD, 0x03, gap=0)
        self.start = self.step8 = self.dsp_cycle
        yield from self.demap_count("before")
        yield from self.wait_dsp(self.demap_cycles)
        yield from self.demap_count("before end")
        self.reads["integrator before"], _ = yield from self.read(A_STAT_INTEG)
        yield from self.wait_dsp(self.step8 + self.after_step8 - self.dsp_cycle)

    def rewrite(self):
        yield from super().rewrite()
        # FREQ has not changed since the freeze: it moves only at marks, which need a running loop.
        self.frozen_freq = self.model.dsp.path.coef.freq

    def check(self):
        failures = super().check()
        needed = 16 * (self.needed_integrator() - 7.5)
        self.summary = ("step 5 at %d, step 8 at %d (%d cycles later), presetn %d cycles after step 8; "
                        "FREQ frozen at %d against %.0f, %+.2f LSB of P a cycle; %s" % (
                            self.step5, self.step8, self.step8 - self.step5, self.preset - self.step8,
                            self.frozen_freq, needed, (self.frozen_freq - needed) / 256, self.summary))
        return failures


class QuickPresetFastCase(QuickPresetCase):
    """The far end 200 ppm fast, presetn 3,800 cycles after step 8, FRAME and
    CTRL written 2 ms after the walker."""

    delay = 9
    after_step8 = 3800
    hold_cycles = 250000


class QuickPresetSlowCase(QuickPresetCase):
    """The far end 200 ppm slow and the echo 23 cycles behind, presetn 1,200
    cycles after step 8, FRAME and CTRL written 1 ms after the walker."""

    ppm = -200
    delay = 23
    after_step8 = 1200
    hold_cycles = 125000


class MonitorCase(Case):
    """The trained link of the testbench's closed form with every loop held
    but timing, and noise for a chosen SNR at the slicer. The model's window
    results, status loads and CTRL copy are recorded for the checks."""

    terms = 12                  # 3 LSB^2 of noise, about 25 dB at the slicer
    bits = 1
    ffe = [-6, 128, 0, 0]
    level = 79                  # nearest the trained 79.25
    freeze = 0x0F               # every loop held but timing, which this channel ignores
    report_delay = 64           # clk_dsp cycles from a result to a read that shows it

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel = NoisyChannel(seed, self.terms, self.bits)
        self.results = []           # (edge, WINDOWS, MEAN) whenever the monitor's pair changes
        self.starts = []            # (first cycle, W) of every window
        self.window_cfg = []        # (edge, W_CFG) whenever the clk_dsp copy of W changes
        self.runs = []              # (edge, RUN) whenever RUN changes
        self.load_edges = set()     # edges that load the status holding register
        self.pclk_status = []       # load edge of the status that pclk holds, per pclk cycle
        self.reads = []             # (clk_dsp cycle, completing pclk cycle, address, data)
        self.hold = None
        self.pair = (0, 0)
        self.cfg = 0
        self.run_now = 0

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        dsp = self.model.dsp
        monitor = dsp.monitor
        if (monitor.windows, monitor.mean) != self.pair:
            self.pair = (monitor.windows, monitor.mean)
            self.results.append((cycle, monitor.windows, monitor.mean))
        if dsp.run and monitor.position == 2:
            self.starts.append((cycle - 2, monitor.window))
        if dsp.status_hold is not self.hold:
            self.hold = dsp.status_hold
            self.hold.load_edge = cycle
            self.load_edges.add(cycle)
        window_cfg = (dsp.copy[A_CTRL] >> 21) & 7
        if window_cfg != self.cfg:
            self.cfg = window_cfg
            self.window_cfg.append((cycle, window_cfg))
        if dsp.run != self.run_now:
            self.run_now = dsp.run
            self.runs.append((cycle, dsp.run))

    def apb_sink(self, cycle, outputs):
        super().apb_sink(cycle, outputs)
        self.pclk_status.append(getattr(self.model.apb.status, "load_edge", None))

    def access(self, write, address, data=None):
        result = yield from super().access(write, address, data)
        if not write:
            self.reads.append((self.dsp_cycle, self.pclk_cycle - 1, address & 0xFFC, result[0]))
        return result

    # FIRMWARE
    def trained_start(self, window):
        yield from self.start_up()
        yield from self.write(A_CTRL, ctrl_value(0x1F, 1, 1, 0))
        yield from self.seeds(2 * DC_OFFSET, 16, -6, self.level, self.ffe, 0)
        yield from self.write(A_LOAD, 0x1F)
        yield from self.write(A_CTRL, ctrl_value(self.freeze, 1, 1, 0, window))
        self.trained = self.dsp_cycle

    def read_mse(self, gap=None):
        value, _ = yield from self.read(A_STAT_MSE, gap)
        return value >> 16, value & 0xFFFF

    def poll_until(self, windows):
        while True:
            count, _ = yield from self.read_mse()
            if count == windows:
                return

    # CHECK SUPPORT
    def reads_of(self, address):
        return [(cycle, pclk, data) for cycle, pclk, where, data in self.reads if where == address]

    def windows(self):
        """(first cycle, W, result edge, WINDOWS, MEAN) of every completed
        window, each matched to the start N + 2 edges before its result."""
        by_end = {first + (4096 << window) + 2: (first, window) for first, window in self.starts}
        done = []
        for edge, count, mean in self.results:
            if count:
                first, window = by_end.get(edge, (None, None))
                done.append((first, window, edge, count, mean))
        return done

    def pair_at(self, cycle):
        index = bisect.bisect_right(self.result_edges, cycle)
        return self.results[index - 1][1:] if index else (0, 0)

    def common_failures(self):
        """Every result at its window's start plus N + 2, and every STAT_MSE
        read equal to the pair that its status transfer carried."""
        failures = []
        self.result_edges = [entry[0] for entry in self.results]
        for first, window, edge, count, mean in self.windows():
            if first is None:
                failures.append("result %d at edge %d has no window start N + 2 edges before" % (count, edge))
        for cycle, pclk, data in self.reads_of(A_STAT_MSE):
            load = self.pclk_status[pclk - 1]
            carried = self.pair_at(load - 1) if load is not None else (0, 0)
            if (data >> 16, data & 0xFFFF) != carried:
                failures.append("STAT_MSE read at pclk %d gave %06x, its transfer carried %s" % (
                    pclk, data, carried))
                break
        return failures

    def mean_limits(self):
        """MEAN expected from the channel's noise alone, with a band of 1 dB
        about it for the case's own check."""
        expected = float(16 * self.channel.slicer_noise(self.ffe))
        return expected, expected / 1.26, expected * 1.26

    def snr(self, mean):
        return 10 * math.log10(12 * self.level ** 2 / mean)


class MonitorNoiseCase(MonitorCase):
    """The link at about 15 dB SNR at the slicer, with STAT_MSE read over six
    windows of 4,096 cycles."""

    terms = 8                   # 42 LSB^2 of noise, about 15 dB at the slicer
    bits = 3
    count = 5

    def script(self):
        yield from self.trained_start(0)
        yield from self.poll_until(self.count)
        yield from self.read(A_CTRL)
        yield from self.idle(8)

    def check(self):
        failures = self.common_failures()
        expected, low, high = self.mean_limits()
        done = [entry for entry in self.windows() if entry[0] >= self.trained]
        read = set(self.reads_of(A_STAT_MSE)[index][2] for index in range(len(self.reads_of(A_STAT_MSE))))
        if len(done) < 4:
            failures.append("%d windows after the seed load, at least 4 needed" % len(done))
        for first, window, edge, count, mean in done:
            if not low <= mean <= high:
                failures.append("window %d MEAN %d outside %.0f to %.0f" % (count, mean, low, high))
            if (count << 16) | mean not in read:
                failures.append("window %d never read over APB" % count)
        self.summary = "noise %.1f in 1/16 y^2 at the slicer (SNR %.2f dB at L = %d); MEAN of the windows after the seed load %s" % (
            expected, self.snr(expected), self.level, ", ".join("%d" % entry[4] for entry in done))
        return failures

class MonitorLongCase(MonitorCase):
    """Every window size once at about 25 dB, each set by a CTRL write in the
    window before it and read back, then windows of 4,096 cycles until the
    count has wrapped from 255 to 1. STAT_MSE is read all along, so the reads
    show every result and the status transfers that windows end on."""

    sizes = (1, 2, 3, 4, 5, 6, 7, 0)
    settle = 1000               # cycles from a result to the next CTRL write

    # The status holding register loads every 20 cycles, and every window is a multiple of 4
    # cycles, so the loads can meet the result edges only if RUN rises in the right phase.
    # This reset length puts one of every five results at W = 0 on a load edge.
    first_reset = 36

    def script(self):
        yield from self.trained_start(0)
        count = 0
        for window in self.sizes:
            yield from self.write(A_CTRL, ctrl_value(self.freeze, 1, 1, 0, window))
            yield from self.read(A_CTRL)
            count += 1
            yield from self.poll_until(count)
            yield from self.wait_dsp(self.settle)
        yield from self.poll_until(255)
        yield from self.poll_until(1)
        yield from self.read(A_CTRL)
        yield from self.idle(8)

    def check(self):
        failures = self.common_failures()
        done = self.windows()
        reads = self.reads_of(A_STAT_MSE)

        # window sizes, rate and readback
        for window in range(8):
            if not any(entry[1] == window for entry in done):
                failures.append("no completed window at W = %d" % window)
        late = []
        pointer = 0
        for entry in done:
            while pointer < len(reads) and reads[pointer][0] <= entry[2]:
                pointer += 1
            if not any(cycle - entry[2] <= self.report_delay and data >> 16 == entry[3]
                       for cycle, _, data in reads[pointer:pointer + self.report_delay]):
                late.append(entry)
        if late:
            failures.append("%d results not read within %d cycles, the first at edge %d" % (
                len(late), self.report_delay, late[0][2]))
        readback = [data >> 21 & 7 for _, _, data in self.reads_of(A_CTRL)]
        if readback[:len(self.sizes)] != list(self.sizes):
            failures.append("CTRL read back W %s, written %s" % (readback, list(self.sizes)))

        # CTRL taken in mid-window, new W from the next window
        for edge, window in self.window_cfg:
            running = [entry for entry in done if entry[0] + 2 < edge < entry[2] - 2]
            following = [entry for entry in done if running and entry[0] == running[0][2] - 2]
            if not running or running[0][1] == window or not following or following[0][1] != window:
                failures.append("W = %d taken at edge %d not in mid-window or not applied from the next" % (
                    window, edge))

        # wrap
        counts = [data >> 16 for _, _, data in reads]
        wrapped = [index for index in range(1, len(counts)) if counts[index - 1] == 255 and counts[index] == 1]
        if not wrapped:
            failures.append("no read of WINDOWS 255 followed by 1")
        if 0 in counts[counts.index(1):]:
            failures.append("WINDOWS read 0 after the first window")

        # status transfers loaded on the edge of a result
        on_edge = [entry for entry in done if entry[2] in self.load_edges]
        carried = set((self.pclk_status[pclk - 1], data >> 16) for _, pclk, data in reads)
        shown = [entry for entry in on_edge if (entry[2], (entry[3] - 2) % 255 + 1) in carried]
        if not shown:
            failures.append("no STAT_MSE read of a status loaded on the edge of a result")

        sizes = " ".join("%d:%d" % (entry[1], entry[2] - entry[0] - 2) for entry in done[:9])
        self.summary = ("%d windows, sizes (W:cycles) %s, %d at W = 0 after them; %d results with a status "
                        "load on their edge, %d of them read with the pair before (first at edge %s); "
                        "wrap 255 to 1 read at clk_dsp cycle %s; MEAN %d to %d after the first" % (
                            len(done), sizes, len(done) - 9, len(on_edge), len(shown),
                            shown[0][2] if shown else "-",
                            reads[wrapped[0]][0] if wrapped else "-",
                            min(entry[4] for entry in done[1:]), max(entry[4] for entry in done[1:])))
        return failures

class MonitorResetCase(MonitorCase):
    """rst_dsp_n alone and presetn alone, each in mid-window and followed by
    an access in the first pclk cycle after it. The clk_dsp reset takes RUN
    down, and RUN rises again at the walker's CONFIG_DONE."""

    def script(self):
        yield from self.trained_start(1)
        yield from self.poll_until(2)
        yield from self.wait_dsp(3000)

        # rst_dsp_n alone in the third window
        self.dsp_reset_now(1, 10)
        while self.dsp_cycle <= self.dsp_resets[-1][1]:
            yield self.idle_pins()
        yield from self.read_mse(gap=0)
        yield from self.read(A_CTRL)
        yield from self.wait_running()
        yield from self.poll_until(1)
        yield from self.wait_dsp(3000)

        # presetn alone in the second window after it
        self.presetn_low = self.dsp_cycle
        self.presetn = 0
        yield from self.idle(3)
        self.presetn = 1
        yield from self.read_mse(gap=0)
        yield from self.read(A_CTRL)
        yield from self.wait_running()
        yield from self.poll_until(3)
        yield from self.read(A_CTRL)
        yield from self.idle(8)

    def check(self):
        failures = self.common_failures()
        done = self.windows()
        reset_first, reset_last = self.dsp_resets[-1]
        mse = self.reads_of(A_STAT_MSE)
        status = self.reads_of(A_STATUS)
        ctrl = self.reads_of(A_CTRL)

        # clk_dsp reset: window abandoned, RUN down and up, W back from the walker
        before = [entry for entry in done if entry[2] < reset_first]
        abandoned = [first for first, window in self.starts
                     if first < reset_first and not any(entry[0] == first for entry in done)]
        if not abandoned:
            failures.append("no window abandoned by the clk_dsp reset")
        falls = [edge for edge, run in self.runs if not run and edge > 100]
        rises = [edge for edge, run in self.runs if run and falls and edge > falls[0]]
        if not falls or not rises:
            failures.append("RUN did not fall and rise again")
        else:
            after = [entry for entry in done if entry[0] >= rises[0]]
            if not after or after[0][0] != rises[0] or after[0][1] != 1:
                failures.append("first window after the clk_dsp reset does not start as RUN rises with W = 1")
        first_read = [entry for entry in mse if entry[0] > reset_last]
        if not first_read or first_read[0][2] >> 16 != before[-1][3]:
            failures.append("the first STAT_MSE read after the clk_dsp reset does not keep the last pair")
        if not any(data == 0 and reset_last < cycle < self.presetn_low for cycle, _, data in mse):
            failures.append("STAT_MSE never read 0 after the clk_dsp reset")
        if not any(not data & 0x8 and cycle > reset_last for cycle, _, data in status):
            failures.append("STATUS.RUN never read 0 after the clk_dsp reset")

        # presetn: the running window keeps its W, the walker's W = 0 from the next
        running = [entry for entry in done if entry[0] < self.presetn_low < entry[2]]
        if not running or running[0][1] != 1:
            failures.append("the window running at presetn did not complete with W = 1")
        else:
            following = [entry for entry in done if entry[0] == running[0][2] - 2]
            if not following or following[0][1] != 0:
                failures.append("the window after presetn does not have W = 0")
        after_preset = [entry for entry in ctrl if entry[0] > self.presetn_low]
        if not after_preset or after_preset[0][2] >> 21 & 7:
            failures.append("CTRL.MSE_WINDOW not 0 after presetn")
        preset_reads = [data for cycle, _, data in mse if cycle > self.presetn_low]
        self.summary = ("clk_dsp reset at cycles %d to %d, RUN fell at %s and rose at %s; STAT_MSE reads after "
                        "it %s; presetn at cycle %d, STAT_MSE reads after it %s; window sizes %s" % (
                            reset_first, reset_last, falls[0] if falls else "-", rises[0] if rises else "-",
                            " ".join("%06x" % entry[2] for entry in first_read[:3]),
                            self.presetn_low, " ".join("%06x" % data for data in preset_reads[:3]),
                            " ".join("%d:%d" % (entry[1], entry[2] - entry[0] - 2) for entry in done)))
        return failures


CASES = {
    "link": (LinkCase, 11, 1400),
    "dsp_reset": (DspResetCase, 12, 1400),
    "preset": (PresetCase, 13, 1400),
    "sweep": (SweepCase, 14, 1800),
    "lock": (LockCase, 15, 2500),
    "relock": (RelockCase, 16, 2500),
    "drift": (DriftCase, 17, 2500),
    "steady": (SteadyCase, 18, 48000),
    "preset_drift": (PresetDriftCase, 22, 2500),
    "freeze_hold": (FreezeHoldCase, 23, 9000),
    "refreeze": (RefreezeCase, 27, 6000),
    "mse_noise": (MonitorNoiseCase, 19, 12000),
    "mse_reset": (MonitorResetCase, 20, 20000),
    "mse_long": (MonitorLongCase, 21, 440000),
    "preset_hold_fast": (PresetHoldFastCase, 24, 150000),
    "preset_hold_slow": (PresetHoldSlowCase, 26, 120000),
    "quick_preset_fast": (QuickPresetFastCase, 28, 120000),
    "quick_preset_slow": (QuickPresetSlowCase, 29, 70000),
}


# FILES
def write_case(case, folder, command):
    os.makedirs(folder, exist_ok=True)
    header = "// Generated by %s; do not edit.\n" % command

    def emit(name, comment, lines):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(header)
            handle.write("// %s\n" % comment)
            handle.write("".join(line + "\n" for line in lines))

    emit("length.hex", "clk_dsp cycles, pclk cycles",
         ["%08x" % len(case.dsp_out), "%08x" % len(case.apb_out)])
    emit("dsp_in.hex", "per clk_dsp cycle: [60] rst_dsp_n, [59:48] tx_copy, [47:0] afe_adc_data",
         ["%016x" % ((reset_n << 60) | (codes << 48) | adc) for reset_n, codes, adc in case.dsp_in])
    emit("apb_in.hex", "per pclk cycle: [47] presetn, [46] psel, [45] penable, [44] pwrite, "
         "[43:32] paddr, [31:0] pwdata",
         ["%012x" % ((p[0] << 47) | (p[1] << 46) | (p[2] << 45) | (p[3] << 44) | (p[4] << 32) | p[5])
          for p in case.apb_in])
    emit("dsp_out.hex", "per clk_dsp cycle: [18:12] afe_phase_code, [11] rs_frame_start, "
         "[10] rs_valid, [9:0] rs_symbol; every field counts in every cycle",
         ["%05x" % ((phase << 12) | (frame_start << 11) | (valid << 10) | symbol)
          for phase, valid, frame_start, symbol in case.dsp_out])
    emit("apb_out.hex", "per pclk cycle: [38] apb_pready counts, [37] apb_pslverr counts, "
         "[36] apb_prdata counts, [33] apb_pready, [32] apb_pslverr, [31:0] apb_prdata. pready counts "
         "while presetn is low and in every access-phase cycle; pslverr in the completing cycle; "
         "prdata in the completing cycle of a read whose data the specification defines",
         ["%010x" % ((ready << 38) | (error << 37) | (data << 36) | (pready << 33) | (pslverr << 32)
                     | prdata)
          for ready, error, data, pready, pslverr, prdata in case.apb_out])


def main():
    parser = argparse.ArgumentParser(description="Writes the stored replay cases of the testbench.")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder a case")
    parser.add_argument("--log", action="store_true", help="print every APB access")
    parser.add_argument("cases", nargs="*", help="cases to write, all when none is named")
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error("no case %s; the cases are %s" % (name, ", ".join(CASES)))
    failed = []
    for name in arguments.cases or list(CASES):
        kind, seed, periods = CASES[name]
        case = kind(name, seed)
        case.run(periods)
        if arguments.log:
            print("\n".join(case.log))
        folder = os.path.join(arguments.out, name)
        failures = case.check()
        if case.summary:
            print("%s: %s" % (name, case.summary))
        if failures:
            # A stale case must not be replayed, so its old files go too.
            shutil.rmtree(folder, ignore_errors=True)
            for failure in failures:
                print("%s: FAIL %s" % (name, failure))
            failed.append(name)
            continue
        write_case(case, folder, "python3 model/channel.py %s" % name)
        print("%s: %d clk_dsp cycles, %d pclk cycles, %d RS symbols, %d frame starts" % (
            name, len(case.dsp_out), len(case.apb_out), sum(out[1] for out in case.dsp_out),
            sum(out[2] for out in case.dsp_out)))
    if failed:
        sys.exit("cases failed their checks, nothing written for them: %s" % ", ".join(failed))


if __name__ == "__main__":
    main()
