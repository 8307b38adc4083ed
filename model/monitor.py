SAMPLE_LIMIT = 63
SHORTEST_WINDOW = 12            # log2 of the window at W = 0
MEAN_SHIFT = 8                  # 16 * S / N = S >> (8 + W)
LANES = 6


class Monitor:
    """Slicer-error monitor on clk_dsp. The registers are the values held in
    the current cycle; edge() returns those of the next."""

    def __init__(self):
        self.lane = 0
        self.position = 0                  # cycles of the running window before this one
        self.window = 0                    # W of the running window, latched in its second cycle
        self.total = 0
        self.pipe = [None, None]           # window results on their way to MEAN and WINDOWS
        self.mean = 0
        self.windows = 0

    def edge(self, run, errors, window_cfg):
        new = Monitor.__new__(Monitor)
        new.__dict__.update(self.__dict__)

        # RESULT
        new.pipe = [None, self.pipe[0]]
        if self.pipe[1] is not None:
            new.mean = self.pipe[1]
            new.windows = 1 if self.windows == 255 else self.windows + 1
        if not run:
            return new

        # SAMPLE AND SUM
        sample = min(abs(errors[self.lane]), SAMPLE_LIMIT)
        total = self.total + sample * sample
        new.lane = (self.lane + 1) % LANES
        window = self.window
        if self.position == 1:
            window = window_cfg
            new.window = window_cfg

        # WINDOW END
        if self.position == (1 << (SHORTEST_WINDOW + window)) - 1:
            new.pipe[0] = total >> (MEAN_SHIFT + window)
            new.total = 0
            new.position = 0
        else:
            new.total = total
            new.position = self.position + 1
        return new
