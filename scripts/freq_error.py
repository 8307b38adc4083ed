"""Error of the timing loop's learned frequency FREQ in the model, after a
start-up with no wait between its steps (the quick presetn case's steps 1 to
8), for detector gains K of about 1.5, 3 and 6 (FFE cursor 64, 128 and 255
with the precursor tap scaled alike) and the far end 200 ppm fast and slow.
For each of the first five results after step 5 it prints the running cycle,
the span and the rms and largest error in LSB of P a cycle, with the drift
that the largest error gives over a 2 ms hold. Writes nothing; exits 1 when a
run cannot finish or gives fewer than five results."""

import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from channel import QuickPresetCase  # noqa: E402
from datapath import FREQ_MARKS, FREQ_SETTLE  # noqa: E402

GAINS = {"1.5": [-18, 64, 0, 0], "3": [-35, 128, 0, 0], "6": [-70, 255, 0, 0]}
RESULTS = 5
SPANS = [2048, 4096, 8192, 16384, 16384]
HOLD = 250000                   # cycles in 2 ms
CODE = 8192                     # LSB of P a code


class FrequencyRun(QuickPresetCase):
    after_step8 = 0
    hold_cycles = 0
    watch_cycles = 38000        # from step 5, past the first result of the steady span
    # block ends after a start mark that give a result: spans of 1, 2, 4 and 8 blocks from the
    # reference block (the first end), then the first span of 8 from the next reference
    result_ends = (2, 3, 5, 9, 17)

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.ends = 0
        self.results = []
        self.last = None

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        coef = self.model.dsp.path.coef
        if self.last is not None:
            settle, count = self.last
            if settle < coef.settle == FREQ_SETTLE:
                self.ends = 0
                self.results = []
            elif count == FREQ_MARKS - 1 and coef.count == 0:
                self.ends += 1
                if self.ends in self.result_ends:
                    self.results.append((cycle, coef.freq))
        self.last = (coef.settle, coef.count)

    def script(self):
        yield from self.link_up()
        yield from self.wait_dsp(self.step5 + self.watch_cycles - self.dsp_cycle)


def run(job):
    gain, seed, ppm = job
    kind = type("Run", (FrequencyRun,), {"ffe": GAINS[gain], "ppm": ppm, "delay": (7 * seed) % 32})
    case = kind("freq_%s_%d_%d" % (gain, seed, ppm), seed)
    try:
        case.run(30000)
    except Exception as error:
        return job, None, "run stopped: %r" % error
    needed = 16 * (case.needed_integrator() - 7.5)
    results = [(cycle - case.step5, (freq - needed) / 256) for cycle, freq in case.results]
    if len(results) < RESULTS:
        return job, None, "%d results after step 5, %d expected" % (len(results), RESULTS)
    return job, results[:RESULTS], None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--first", type=int, default=41, help="first seed")
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    jobs = [(gain, seed, ppm) for gain in GAINS for seed in range(arguments.first, arguments.first + arguments.seeds)
            for ppm in (200, -200)]
    errors = {}
    cycles = {}
    failed = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for (gain, seed, ppm), results, failure in pool.imap(run, jobs):
            if failure:
                failed.append("K %s, seed %d, %+d ppm: %s" % (gain, seed, ppm, failure))
                continue
            for index, (cycle, error) in enumerate(results):
                errors.setdefault((index, gain), []).append(error)
                cycles.setdefault(index, set()).add(cycle)
    print("result  cycles after step 5  span    K    runs  rms    largest  2 ms drift of the largest")
    for index in range(RESULTS):
        for gain in GAINS:
            values = errors.get((index, gain), [])
            if not values:
                continue
            rms = math.sqrt(sum(value * value for value in values) / len(values))
            largest = max(abs(value) for value in values)
            print("%-7d %-21s %-7d %-4s %-5d %-6.2f %-8.2f %.0f codes" % (
                index + 1, "/".join("%d" % cycle for cycle in sorted(cycles[index])), SPANS[index], gain,
                len(values), rms, largest, largest * HOLD / CODE))
    for failure in failed:
        print("FAIL %s" % failure)
    print("frequency error: %d of %d runs gave %d results" % (len(jobs) - len(failed), len(jobs), RESULTS))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
