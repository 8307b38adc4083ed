from datapath import Datapath
from fixed import signed
from monitor import Monitor
from registers import (CONFIG, ECHO_TAPS, ITEM_CAPTURE, ITEM_DONE, ITEM_LOAD,
                       A_CTRL, A_GAIN, A_FRAME, A_OFFSET_SEED, A_H1_SEED, A_H2_SEED,
                       A_LEVEL_SEED, A_PHASE_SEED, A_INTEG_SEED, A_FFE_SEED, A_ECHO_SEL,
                       A_ECHO_SEED, config_reset)

CAPTURE_WORDS = 2048
READ_LATENCY = 4


class Snapshot:
    """Contents of the status holding register."""

    def __init__(self, **fields):
        self.offset = 0
        self.h1 = 0
        self.h2 = 0
        self.level = 0
        self.phase_code = 0
        self.integrator = 0
        self.echo = 0
        self.ffe = [0, 0, 0, 0]
        self.tx_invalid = 0
        self.demap_invalid = 0
        self.sequence = 0
        self.active = 0
        self.run = 0
        self.mse_mean = 0
        self.mse_windows = 0
        self.__dict__.update(fields)


class DspSide:
    """Every register on clk_dsp."""

    def __init__(self):
        self.port_reset_n = 1
        self.sync = [0, 0]
        self.sram = {}                     # address: word, never reset
        self.status_hold = Snapshot()      # not reset
        self.read_word = 0                 # not reset
        self.read_error = 0
        self.read_known = False
        self.reset()

    # ASYNCHRONOUS RESET
    def reset(self):
        self.sync = [0, 0]
        self.copy = config_reset()
        self.run = 0
        self.req_s1 = 0
        self.req_s2 = 0
        self.ack = 0
        self.sreq = 0
        self.sack_s1 = 0
        self.sack_s2 = 0
        self.creq_s1 = 0
        self.creq_s2 = 0
        self.cack = 0
        self.read_stage = 0                # edges since the take, 0 when idle
        self.read_refused = 0
        self.read_address = 0
        self.sequence = 0
        self.cycle_tag = 0
        if getattr(self, "capture_active", 0) or getattr(self, "capture_tail", 0):
            self.sram = {}
        self.capture_active = 0
        self.capture_tail = 0
        self.capture_address = 0
        self.path = Datapath()
        self.monitor = Monitor()

    def in_reset(self):
        return not self.sync[1]

    def config_fields(self):
        return {"ctrl": self.copy[A_CTRL], "gain": self.copy[A_GAIN], "frame": self.copy[A_FRAME]}

    def seeds(self):
        return {
            "offset": signed(self.copy[A_OFFSET_SEED], 10),
            "h1": signed(self.copy[A_H1_SEED], 10),
            "h2": signed(self.copy[A_H2_SEED], 10),
            "level": signed(self.copy[A_LEVEL_SEED], 10),
            "phase": self.copy[A_PHASE_SEED],
            "integrator": signed(self.copy[A_INTEG_SEED], 20),
            "ffe": [signed(self.copy[A_FFE_SEED + 4 * tap], 9) for tap in range(4)],
            "echo": [signed(self.copy[A_ECHO_SEED + 4 * tap], 12) for tap in range(ECHO_TAPS)],
        }

    def snapshot(self):
        coef = self.path.coef
        select = self.copy[A_ECHO_SEL]
        return Snapshot(
            offset=coef.offset, h1=coef.h1, h2=coef.h2, level=coef.level,
            phase_code=coef.phase >> 13, integrator=coef.integrator,
            echo=coef.echo[select] if select < ECHO_TAPS else 0,
            ffe=list(coef.ffe), tx_invalid=self.path.tx_invalid,
            demap_invalid=self.path.demap_invalid, sequence=self.sequence,
            active=self.capture_active, run=self.run,
            mse_mean=self.monitor.mean, mse_windows=self.monitor.windows)

    # OUTPUTS
    def phase_code(self):
        return self.path.coef.phase >> 13

    def rs_outputs(self):
        return self.path.out

    def edge(self, apb, adc_port, tx_port):
        if self.port_reset_n == 0:
            return
        if self.in_reset():
            self.sync = [1, self.sync[0]]
            return

        # CONFIGURATION HANDSHAKE
        take = self.req_s2 and not self.ack
        new_ack = self.ack
        if take:
            new_ack = 1
        elif not self.req_s2 and self.ack:
            new_ack = 0
        new_copy = self.copy
        new_run = self.run
        new_sequence = self.sequence
        load = 0
        arm = False
        if take:
            address, data = apb.hold
            if address in CONFIG:
                new_copy = dict(self.copy)
                new_copy[address] = data
            elif address == ITEM_LOAD:
                load = data & 0x1F
            elif address == ITEM_CAPTURE:
                arm = bool(data & 1)
                new_sequence = (data >> 1) & 1
            elif address == ITEM_DONE and not self.run:
                load = 0x1F
                new_run = 1

        # STATUS HANDSHAKE
        new_sreq = self.sreq
        new_hold = self.status_hold
        if not self.sreq and not self.sack_s2:
            new_hold = self.snapshot()
            new_sreq = 1
        elif self.sreq and self.sack_s2:
            new_sreq = 0

        # CAPTURE
        word = 0
        for lane in range(6):
            word |= (self.path.adc_q[lane] & 0xFF) << (8 * lane)
        word |= (self.path.tx_q & 0xFFF) << 48
        word |= (self.cycle_tag & 0xF) << 60
        new_active = self.capture_active
        new_address = self.capture_address
        if self.capture_active:
            self.sram[self.capture_address] = word
            new_address = (self.capture_address + 1) % CAPTURE_WORDS
            new_active = 0 if self.capture_address == CAPTURE_WORDS - 1 else 1
        if arm:
            new_active = 1
            new_address = 0

        # CAPTURE-READ HANDSHAKE
        # A read is refused from the edge that takes the arm until the edge
        # after the first one that sees the capture inactive, since the last
        # word is still on its way to its SRAM.
        new_stage = self.read_stage
        new_cack = self.cack
        if self.read_stage:
            new_stage = self.read_stage + 1
            if self.read_stage == READ_LATENCY:
                if self.read_refused:
                    self.read_word = 0
                    self.read_error = 1
                    self.read_known = True
                else:
                    address = self.read_address
                    self.read_word = self.sram.get(address, 0)
                    self.read_error = 0
                    self.read_known = address in self.sram
                new_cack = 1
                new_stage = 0
        elif self.creq_s2 and not self.cack:
            new_stage = 1
            self.read_address = apb.cap_addr
            self.read_refused = 1 if (arm or self.capture_active or self.capture_tail) else 0
        elif not self.creq_s2 and self.cack:
            new_cack = 0

        # DATAPATH
        new_path = self.path.edge(adc_port, tx_port, self.config_fields(), self.run, load, self.seeds())

        # SLICER-ERROR MONITOR
        new_monitor = self.monitor.edge(self.run, self.path.err[0], (self.copy[A_CTRL] >> 21) & 7)

        # COMMIT
        self.sync = [1, self.sync[0]]
        self.req_s1, self.req_s2 = apb.req_dsp, self.req_s1
        self.ack = new_ack
        self.copy = new_copy
        self.run = new_run
        self.sequence = new_sequence
        self.sreq = new_sreq
        self.status_hold = new_hold
        self.sack_s1, self.sack_s2 = apb.sack, self.sack_s1
        self.creq_s1, self.creq_s2 = apb.creq_dsp, self.creq_s1
        self.cack = new_cack
        self.read_stage = new_stage
        self.capture_tail = self.capture_active
        self.capture_active = new_active
        self.capture_address = new_address
        self.cycle_tag = (self.cycle_tag + 1) % 16
        self.path = new_path
        self.monitor = new_monitor
