from dsp import Snapshot
from registers import (CONFIG, ID_VALUE, ITEM_CAPTURE, ITEM_DONE, ITEM_LOAD,
                       WALKER_ORDER, A_ID, A_LOAD, A_STATUS, A_STAT_OFFSET, A_STAT_H1,
                       A_STAT_H2, A_STAT_LEVEL, A_STAT_PHASE, A_STAT_INTEG, A_STAT_ECHO,
                       A_STAT_FFE, A_STAT_TX, A_STAT_DEMAP, A_STAT_MSE, A_CAP_CTRL, A_CAP_STATUS,
                       A_CAP_ADDR, A_CAP_LO, A_CAP_HI, config_reset)

WALKER_ITEMS = len(WALKER_ORDER) + 2


class ApbSide:
    """Every register on pclk."""

    def __init__(self):
        self.port_reset_n = 1
        self.hold = (0, 0)                 # not cleared by presetn
        self.reset()

    # ASYNCHRONOUS RESET
    def reset(self):
        self.sync = [0, 0]
        self.dsp_sync = [1, 1]
        self.dsp_retime = [1, 1]
        self.regs = config_reset()
        self.cap_addr = 0
        self.cap_high = 0
        self.seen = 0
        self.busy = 0
        self.done = 0
        self.sequence = 0
        self.status = Snapshot()
        self.walker_active = 1
        self.walker_index = 0
        self.req = 0
        self.req_dsp = 0
        self.ack_s1 = 0
        self.ack_s2 = 0
        self.sreq_s1 = 0
        self.sreq_s2 = 0
        self.sack = 0
        self.creq = 0
        self.creq_dsp = 0
        self.cack_s1 = 0
        self.cack_s2 = 0
        self.cap_wait = 0
        self.pready = 0
        self.pslverr = 0
        self.prdata = 0
        self.prdata_known = True
        self.kind = None

    def dsp_port_low(self):
        self.dsp_sync = [1, 1]
        self.clear_dsp_facing()

    # The requests that clk_dsp samples and the status request's synchronizer are cleared at once
    # by the reset copy of clk_dsp, and held so while it is set.
    def clear_dsp_facing(self):
        self.req_dsp = 0
        self.creq_dsp = 0
        self.sreq_s1 = 0
        self.sreq_s2 = 0

    def in_reset(self):
        return not self.sync[1]

    def dsp_rst_p(self):
        return self.dsp_retime[1]

    # REGISTER READS
    def read_value(self, address):
        status = self.status
        if address == A_ID:
            return ID_VALUE
        if address in CONFIG:
            return self.regs[address]
        if address == A_STATUS:
            return (self.seen | (self.dsp_rst_p() << 1) | (self.walker_active << 2)
                    | (status.run << 3) | ((self.req | self.ack_s2) << 4))
        if address == A_STAT_OFFSET:
            return status.offset & 0x3FF
        if address == A_STAT_H1:
            return status.h1 & 0x3FF
        if address == A_STAT_H2:
            return status.h2 & 0x3FF
        if address == A_STAT_LEVEL:
            return status.level & 0x3FF
        if address == A_STAT_PHASE:
            return status.phase_code & 0x7F
        if address == A_STAT_INTEG:
            return status.integrator & 0xFFFFF
        if address == A_STAT_ECHO:
            return status.echo & 0xFFF
        if A_STAT_FFE <= address < A_STAT_FFE + 16:
            return status.ffe[(address - A_STAT_FFE) // 4] & 0x1FF
        if address == A_STAT_TX:
            return status.tx_invalid
        if address == A_STAT_DEMAP:
            return status.demap_invalid
        if address == A_STAT_MSE:
            return (status.mse_windows << 16) | status.mse_mean
        if address == A_CAP_STATUS:
            return self.busy | (self.done << 1)
        if address == A_CAP_ADDR:
            return self.cap_addr
        if address == A_CAP_HI:
            return self.cap_high
        return 0

    def edge(self, dsp, pins, dsp_port_reset_n):
        presetn, psel, penable, pwrite, paddr, pwdata = pins
        if presetn == 0:
            return
        if self.in_reset():
            self.sync = [1, self.sync[0]]
            return
        dsp_rst = self.dsp_rst_p()

        # RESET COPY OF CLK_DSP
        new_dsp_sync = [0, self.dsp_sync[0]]
        if dsp_port_reset_n == 0:
            new_dsp_sync = [1, 1]
        new_retime = [self.dsp_sync[1], self.dsp_retime[0]]

        # CONFIGURATION HANDSHAKE
        new_req = self.req
        if self.req and self.ack_s2:
            new_req = 0
        new_hold = self.hold
        can_start = not self.req and not self.ack_s2
        start = None

        # STATUS HANDSHAKE
        new_status = self.status
        new_sack = self.sack
        new_busy = self.busy
        new_done = self.done
        new_sequence = self.sequence
        if self.sreq_s2 and not self.sack:
            new_sack = 1
            new_status = dsp.status_hold
            if self.busy and new_status.sequence == self.sequence and not new_status.active:
                new_busy = 0
                new_done = 1
        elif not self.sreq_s2 and self.sack:
            new_sack = 0

        # APB ACCESS
        address = paddr & 0xFFC
        new_regs = self.regs
        new_cap_addr = self.cap_addr
        new_cap_high = self.cap_high
        new_seen = self.seen | dsp_rst
        new_pready = self.pready
        new_pslverr = self.pslverr
        new_prdata = self.prdata
        new_known = self.prdata_known
        new_kind = self.kind
        new_creq = self.creq
        new_cap_wait = self.cap_wait
        waiting = self.walker_active or self.req or self.ack_s2

        def respond(error=0, data=0, kind=None, known=True):
            nonlocal new_pready, new_pslverr, new_prdata, new_kind, new_known
            new_pready = 1
            new_pslverr = error
            new_prdata = data
            new_kind = kind
            new_known = known

        if psel and penable and self.pready:
            new_pready = 0
            new_pslverr = 0
            kind = self.kind
            if kind in ("config_send", "config_local"):
                new_regs = dict(self.regs)
                new_regs[address] = pwdata & CONFIG[address][1]
                if kind == "config_send" and not dsp_rst:
                    start = (address, new_regs[address])
            elif kind == "load" and not dsp_rst:
                start = (ITEM_LOAD, pwdata & 0x1F)
            elif kind == "arm" and not dsp_rst and pwdata & 1:
                new_sequence = self.sequence ^ 1
                new_busy = 1
                new_done = 0
                start = (ITEM_CAPTURE, 1 | (new_sequence << 1))
            elif kind == "cap_addr":
                new_cap_addr = pwdata & 0x7FF
            elif kind == "w1c" and pwdata & 1:
                new_seen = dsp_rst
            elif kind == "cap_high":
                new_cap_addr = (self.cap_addr + 1) % 2048
            new_kind = None
        elif psel and not self.pready:
            if pwrite:
                if address in CONFIG:
                    if dsp_rst:
                        respond(kind="config_local")
                    elif not waiting:
                        respond(kind="config_send")
                elif address in (A_LOAD, A_CAP_CTRL):
                    if dsp_rst:
                        respond(error=1)
                    elif not waiting:
                        respond(kind="load" if address == A_LOAD else "arm")
                elif address == A_CAP_ADDR:
                    respond(kind="cap_addr")
                elif address == A_STATUS:
                    respond(kind="w1c")
                else:
                    respond()
            elif address == A_CAP_LO:
                # The request waits until the acknowledge of the previous read
                # has fallen, or a read right after another would take its word.
                if not self.cap_wait:
                    if self.busy or dsp_rst:
                        respond(error=1)
                    else:
                        new_cap_wait = 1
                        if not self.creq and not self.cack_s2:
                            new_creq = 1
                elif dsp_rst:
                    respond(error=1)
                    new_creq = 0
                    new_cap_wait = 0
                    new_cap_high = 0
                elif self.creq and self.cack_s2:
                    if dsp.read_error:
                        respond(error=1)
                        new_cap_high = 0
                    else:
                        respond(data=dsp.read_word & 0xFFFFFFFF, known=dsp.read_known)
                        new_cap_high = dsp.read_word >> 32
                    new_creq = 0
                    new_cap_wait = 0
                elif not self.creq and not self.cack_s2:
                    new_creq = 1
            else:
                respond(data=self.read_value(address),
                        kind="cap_high" if address == A_CAP_HI else None)

        # WALKER
        new_walker_active = self.walker_active
        new_walker_index = self.walker_index
        if dsp_rst:
            new_walker_active = 1
            new_walker_index = 0
        elif self.walker_active and can_start:
            index = self.walker_index
            if index < len(WALKER_ORDER):
                item_address = WALKER_ORDER[index]
                start = (item_address, new_regs[item_address])
            elif index == len(WALKER_ORDER):
                start = (ITEM_CAPTURE, new_sequence << 1)
            else:
                start = (ITEM_DONE, 0)
                new_walker_active = 0
            new_walker_index = index + 1

        if start is not None:
            new_req = 1
            new_hold = start
        if dsp_rst:
            new_req = 0
            new_busy = 0
            new_sequence = 0

        # COMMIT
        dsp_facing_reset = self.dsp_sync[1] or dsp_port_reset_n == 0
        self.sync = [1, self.sync[0]]
        self.dsp_sync = new_dsp_sync
        self.dsp_retime = new_retime
        self.req = new_req
        self.hold = new_hold
        self.ack_s1, self.ack_s2 = dsp.ack, self.ack_s1
        self.sreq_s1, self.sreq_s2 = dsp.sreq, self.sreq_s1
        self.req_dsp = new_req
        self.creq_dsp = new_creq
        if dsp_facing_reset:
            self.clear_dsp_facing()
        self.sack = new_sack
        self.status = new_status
        self.busy = new_busy
        self.done = new_done
        self.sequence = new_sequence
        self.regs = new_regs
        self.cap_addr = new_cap_addr
        self.cap_high = new_cap_high
        self.seen = new_seen
        self.pready = new_pready
        self.pslverr = new_pslverr
        self.prdata = new_prdata
        self.prdata_known = new_known
        self.kind = new_kind
        self.creq = new_creq
        self.cap_wait = new_cap_wait
        self.cack_s1, self.cack_s2 = dsp.cack, self.cack_s1
        self.walker_active = new_walker_active
        self.walker_index = new_walker_index
