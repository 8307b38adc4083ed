import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import (FAR_AMPLITUDE, FAR_ISI, MonitorCase, MonitorLongCase, MonitorNoiseCase)
from monitor import MEAN_SHIFT, SAMPLE_LIMIT, SHORTEST_WINDOW
from registers import A_STAT_MSE

WINDOW = 2                      # 16,384 cycles a window in the model runs
WINDOWS = 5                     # the first holds the start-up and is left out
SIGMAS = 4
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Measured(MonitorCase):
    """A monitor case that also forms, for every sample the monitor takes, the
    error against the far end's own symbols instead of the decisions."""

    def __init__(self, name, seed):
        super().__init__(name, seed)
        self.channel.kept = []
        self.previous = None
        self.sums = []

    def script(self):
        yield from self.trained_start(WINDOW)
        yield from self.poll_until(WINDOWS)
        yield from self.idle(8)

    def dsp_sink(self, cycle, outputs):
        super().dsp_sink(cycle, outputs)
        dsp = self.model.dsp
        path = dsp.path
        old = self.previous
        self.previous = path
        monitor = dsp.monitor
        if not dsp.run or old is None:
            return
        if monitor.position == 0:
            self.sums.append({"first": cycle, "dd": 0, "true": 0, "noise": 0.0, "wrong": 0, "clipped": 0,
                              "count": 0})
        if not self.sums:
            return

        # ERR@k holds the samples of port cycle k - 6, and D@(k-1) their decisions; with cursor 1
        # the decision on sample s is far-end symbol s - 1.
        lane = monitor.lane
        sample = 6 * (cycle - 6) + lane
        coef = old.coef

        def decision(back):
            index = lane - back
            return old.d[0][index] if index >= 0 else old.d[1][index + 6]

        error = path.err[0][lane]
        y = error + coef.level * decision(0) + coef.h1 * decision(1) + coef.h2 * decision(2)
        far = self.channel.far_symbol
        true = y - coef.level * far(sample - 1) - coef.h1 * far(sample - 2) - coef.h2 * far(sample - 3)
        kept = self.channel.kept
        noise = 2 * sum(self.ffe[tap] * kept[sample - tap] for tap in range(4)) / 128

        sums = self.sums[-1]
        sums["dd"] += min(abs(error), SAMPLE_LIMIT) ** 2
        sums["true"] += min(abs(true), SAMPLE_LIMIT) ** 2
        sums["noise"] += noise * noise
        sums["wrong"] += decision(0) != far(sample - 1)
        sums["clipped"] += abs(error) > SAMPLE_LIMIT
        sums["count"] += 1


class Quiet(Measured):
    terms, bits = MonitorCase.terms, MonitorCase.bits


class Noisy(Measured):
    terms, bits = MonitorNoiseCase.terms, MonitorNoiseCase.bits


# EXPECTED MEAN
def residual_isi(ffe, level, h1, h2):
    """Power in y^2 of what the FFE and DFE leave of the far end's ISI, over
    symbols with a mean square of 3/4."""
    taps = dict(FAR_ISI)
    taps[0] = FAR_AMPLITUDE
    response = {}
    for tap, weight in enumerate(ffe):
        for offset, amplitude in taps.items():
            cursor = tap + offset - 1
            response[cursor] = response.get(cursor, 0) + 2 * weight * amplitude / 128
    response[0] = response.get(0, 0) - level
    response[1] = response.get(1, 0) - h1
    response[2] = response.get(2, 0) - h2
    return 0.75 * sum(value * value for value in response.values())


def noise_moments(case):
    """Variance and fourth cumulant in y^2 and y^4 of the noise at the slicer:
    a sum of uniform terms, each with variance (M^2-1)/12 and fourth cumulant
    -(M^2-1)(M^2+1)/120, through the FFE taps scaled by 2/128."""
    size = 1 << case.bits
    variance = case.terms * (size * size - 1) / 12
    cumulant = -case.terms * (size * size - 1) * (size * size + 1) / 120
    weights = [2 * tap / 128 for tap in case.ffe]
    return (variance * sum(weight ** 2 for weight in weights),
            cumulant * sum(weight ** 4 for weight in weights))


def expectation(case, window):
    """Expected MEAN, and the tolerance of one window of 2^(12+W) cycles
    without the decision-directed term."""
    variance, cumulant = noise_moments(case)
    floor = residual_isi(case.ffe, case.level, 16, -6) + 1 / 12
    power = variance + floor
    samples = 1 << (SHORTEST_WINDOW + window)
    spread = math.sqrt((2 * power * power + cumulant) / samples)
    return 16 * power, 16 * SIGMAS * spread + 1, floor


# MODEL RUNS
def model_run(kind, seed, failures):
    case = kind(kind.__name__.lower(), seed)
    case.run(WINDOWS * (4096 << WINDOW) // 5 + 4000)
    expected, tolerance, floor = expectation(case, WINDOW)
    results = {count: mean for _, count, mean in case.results if count}
    rows = []
    totals = {"dd": 0, "true": 0, "wrong": 0, "clipped": 0, "count": 0, "noise": 0.0}
    for number, sums in enumerate(case.sums[1:WINDOWS], start=2):
        mean = results.get(number)
        if mean is None:
            failures.append("%s: window %d has no result" % (case.name, number))
            continue
        if sums["dd"] >> (MEAN_SHIFT + WINDOW) != mean:
            failures.append("%s: window %d MEAN %d, the sum of the samples gives %d" % (
                case.name, number, mean, sums["dd"] >> (MEAN_SHIFT + WINDOW)))
        if abs(mean - expected) > tolerance + dd_bound(sums):
            failures.append("%s: window %d MEAN %d outside %.1f +- %.1f" % (
                case.name, number, mean, expected, tolerance + dd_bound(sums)))
        rows.append((number, mean, 16 * sums["true"] / sums["count"], 16 * sums["noise"] / sums["count"],
                     sums["wrong"], sums["clipped"]))
        for key in totals:
            totals[key] += sums[key]
    if len(rows) < WINDOWS - 1:
        failures.append("%s: %d windows measured, %d needed" % (case.name, len(rows), WINDOWS - 1))
        return case, None

    # mean over the windows, against a tolerance shrunk by the number of windows
    overall = sum(row[1] for row in rows) / len(rows)
    allowed = (tolerance - 1) / math.sqrt(len(rows)) + 1 + dd_bound(totals)
    if abs(overall - expected) > allowed:
        failures.append("%s: mean of the windows %.1f outside %.1f +- %.1f" % (
            case.name, overall, expected, allowed))
    bias = 16 * (totals["dd"] - totals["true"]) / totals["count"]
    return case, {"expected": expected, "tolerance": tolerance, "floor": 16 * floor, "rows": rows,
                  "overall": overall, "allowed": allowed, "bias": bias, "totals": totals}


def dd_bound(sums, level=MonitorCase.level, h1=16, h2=-6):
    """A wrong decision moves the error of its own sample by L and those of
    the next two by H1 and H2. With the squares clipped at 63, the first
    changes by at most 2 x 63 x L - L^2 and the others by 2 x 63 x |H| + H^2. The monitor takes every seventh
    sample, so each of the three is taken at most once."""
    if not sums["count"]:
        return 0
    fold = 2 * SAMPLE_LIMIT * level - level * level
    spread = sum(2 * SAMPLE_LIMIT * abs(tap) + tap * tap for tap in (h1, h2))
    return 16 * sums["wrong"] / sums["count"] * (fold + spread)


# STORED CASES
def stored_reads(name, cases_dir):
    """The STAT_MSE values that a stored case reads, from its hex files."""
    folder = os.path.join(cases_dir, name)
    rows = {}
    for file in ("apb_in.hex", "apb_out.hex"):
        with open(os.path.join(folder, file)) as handle:
            rows[file] = [int(line, 16) for line in handle if not line.startswith("//")]
    if len(rows["apb_in.hex"]) != len(rows["apb_out.hex"]) or not rows["apb_in.hex"]:
        raise ValueError("%s: %d and %d APB rows" % (name, len(rows["apb_in.hex"]), len(rows["apb_out.hex"])))
    values = []
    for pins, out in zip(rows["apb_in.hex"], rows["apb_out.hex"]):
        read = (pins >> 46 & 1) and (pins >> 45 & 1) and not (pins >> 44 & 1)
        if read and (pins >> 32 & 0xFFC) == A_STAT_MSE and out >> 36 & 1 and out >> 33 & 1:
            values.append(out & 0xFFFFFFFF)
    return values


def stored_check(name, kind, cases_dir, failures):
    values = stored_reads(name, cases_dir)
    expected, tolerance, _ = expectation(kind(name, 0), 0)
    pairs = []
    for value in values:
        pair = (value >> 16, value & 0xFFFF)
        if pair[0] and (not pairs or pairs[-1] != pair):
            pairs.append(pair)
    measured = pairs[1:]
    if len(measured) < 4:
        failures.append("%s: %d windows read, at least 4 needed" % (name, len(measured)))
    outside = [pair for pair in measured if abs(pair[1] - expected) > tolerance]
    for pair in outside[:5]:
        failures.append("%s: window %d MEAN %d outside %.1f +- %.1f" % (name, pair[0], pair[1], expected,
                                                                       tolerance))
    means = [pair[1] for pair in measured] or [0]
    return len(values), len(measured), expected, tolerance, min(means), max(means), sum(means) / len(means)


def main():
    parser = argparse.ArgumentParser(description="Holds the monitor's mean to the channel's own noise.")
    parser.add_argument("--long-case", metavar="DIR",
                        help="folder that holds mse_long, which is generated under build/ and not stored")
    arguments = parser.parse_args()
    failures = []
    runs = []
    for kind, seed in ((Quiet, 31), (Noisy, 32)):
        case, result = model_run(kind, seed, failures)
        if result is None:
            continue
        runs.append((case, result))
        print("%s: noise %.1f LSB^2 at the ADC, SNR %.2f dB at L = %d; expected MEAN %.1f (floor %.1f), "
              "window tolerance +-%.1f, over %d windows +-%.1f" % (
                  case.name, float(case.channel.noise_power()), case.snr(result["expected"]), case.level,
                  result["expected"], result["floor"], result["tolerance"], len(result["rows"]),
                  result["allowed"]))
        for number, mean, true, noise, wrong, clipped in result["rows"]:
            print("  window %d: MEAN %d, against the far end's symbols %.1f, noise alone %.1f, "
                  "%d wrong decisions, %d errors above 63" % (number, mean, true, noise, wrong, clipped))
        totals = result["totals"]
        print("  mean of the windows %.1f (%+.2f%%), decision-directed bias %+.2f (%+.3f dB), bound %.1f; "
              "%d wrong decisions in %d samples" % (
                  result["overall"], 100 * (result["overall"] / result["expected"] - 1), result["bias"],
                  10 * math.log10(result["overall"] / (result["overall"] - result["bias"])),
                  dd_bound(totals), totals["wrong"], totals["count"]))

    stored = [("mse_noise", MonitorNoiseCase, CASES_DIR)]
    if arguments.long_case:
        stored.append(("mse_long", MonitorLongCase, arguments.long_case))
    else:
        print("mse_long: not checked, since no --long-case folder was given")
    for name, kind, cases_dir in stored:
        try:
            reads, windows, expected, tolerance, low, high, mean = stored_check(name, kind, cases_dir, failures)
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (name, error))
            continue
        print("%s: %d STAT_MSE reads, %d windows after the first, MEAN %d to %d (mean %.1f) against %.1f +- %.1f" % (
            name, reads, windows, low, high, mean, expected, tolerance))

    for failure in failures:
        print("FAIL %s" % failure)
    print("mse check: %s%s" % ("FAIL" if failures else "pass",
                               "" if arguments.long_case else " (mse_long not checked)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
