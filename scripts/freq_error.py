"""Error of the timing loop's learned frequency FREQ in the model, after a
start-up with no wait between its steps (the quick presetn case's steps 1 to
8), for detector gains K of about 1.5, 3 and 6 (FFE cursor 64, 128 and 255
with the precursor tap scaled alike) and the far end 200 ppm fast and slow.
For a set of times after step 5 it prints the rms and largest error of FREQ in
LSB of P a cycle, with the drift that the largest error gives over a 2 ms
hold, and the runs whose drift would pass 48 codes. Each run's channel takes
its seed times 2^32, so that no two runs share a far end or noise. Writes
nothing; exits 1 when a run cannot finish."""

import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from channel import QuickPresetCase, Random  # noqa: E402

GAINS = {"1.5": [-18, 64, 0, 0], "3": [-35, 128, 0, 0], "6": [-70, 255, 0, 0]}
# cycles after step 5: FREQ's first value from the fit, presetn 700 to 4,800 cycles after a step 8
# that follows 6,220 to 7,540 cycles after step 5, and later
TIMES = [5700, 6920, 8200, 10000, 12300, 16000, 20000, 36400]
HOLD = 250000                   # cycles in 2 ms
CODE = 8192                     # LSB of P a code
DRIFT_LIMIT = 48                # codes


class FrequencyRun(QuickPresetCase):
    after_step8 = 0
    hold_cycles = 0
    watch_cycles = max(TIMES) + 10

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.freq_samples = {}

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        step5 = self.__dict__.get("step5")
        if step5 is not None and cycle - step5 in TIMES:
            self.freq_samples[cycle - step5] = self.model.dsp.path.coef.freq

    def script(self):
        yield from self.link_up()
        yield from self.wait_dsp(self.step5 + self.watch_cycles - self.dsp_cycle)


def run(job):
    gain, seed, ppm = job
    kind = type("Run", (FrequencyRun,), {"ffe": GAINS[gain], "ppm": ppm,
                                         "delay": Random(seed).below(32)})
    case = kind("freq_%s_%d_%d" % (gain, seed, ppm), seed << 32)
    try:
        case.run(30000)
    except Exception as error:
        return job, None, "run stopped: %r" % error
    needed = 16 * (case.needed_integrator() - 7.5)
    if sorted(case.freq_samples) != TIMES:
        return job, None, "FREQ sampled at %d of %d times" % (len(case.freq_samples), len(TIMES))
    return job, {time: (case.freq_samples[time] - needed) / 256 for time in TIMES}, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--first", type=int, default=1, help="first seed")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()
    jobs = [(gain, seed, ppm) for gain in GAINS for seed in range(arguments.first, arguments.first + arguments.seeds)
            for ppm in (200, -200)]
    errors = {}
    failed = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for (gain, seed, ppm), results, failure in pool.imap(run, jobs):
            if failure:
                failed.append("K %s, seed %d, %+d ppm: %s" % (gain, seed, ppm, failure))
                continue
            for time, error in results.items():
                errors.setdefault((time, gain), []).append(error)
    print("after step 5  K    runs  rms    largest  2 ms drift of the largest  runs past %d codes" % DRIFT_LIMIT)
    for time in TIMES:
        for gain in GAINS:
            values = errors.get((time, gain), [])
            if not values:
                continue
            rms = math.sqrt(sum(value * value for value in values) / len(values))
            largest = max(abs(value) for value in values)
            past = sum(1 for value in values if abs(value) * HOLD / CODE > DRIFT_LIMIT)
            print("%-13d %-4s %-5d %-6.2f %-8.2f %-26s %d" % (
                time, gain, len(values), rms, largest, "%.0f codes" % (largest * HOLD / CODE), past))
    for failure in failed:
        print("FAIL %s" % failure)
    print("frequency error: %d of %d runs sampled FREQ %d times" % (len(jobs) - len(failed), len(jobs), len(TIMES)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
