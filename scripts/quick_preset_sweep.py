"""Runs the quick start-up and presetn-alone case of the stored-case generator
in the model with random parameters, as a sweep beside the two stored long
cases: the far end 200 ppm fast or slow, ECHO_DELAY 0 to 31, presetn alone 700
to 4,800 cycles after step 8, and FRAME and CTRL written 1 to 2 ms after the
walker. Each run applies the case's own checks. Writes nothing; exits 1 when
any run fails its checks or cannot run.

The channel's generator gives seeds that lie close together streams that are
shifted copies of one another, and after a few symbols they draw the same far
end and noise. With --spread each run's channel takes its seed times 2^32,
so that no two runs share a draw."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from channel import QuickPresetCase, Random  # noqa: E402


def parameters(seed):
    pick = Random(seed * 7919 + 5)
    return {
        "ppm": 200 if pick.below(2) else -200,
        "delay": pick.below(32),
        "after_step8": 700 + pick.below(4101),
        "hold_cycles": 125000 + pick.below(125001),
    }


def run(job):
    seed, spread = job
    chosen = parameters(seed)
    kind = type("SweepRun", (QuickPresetCase,), dict(chosen))
    case = kind("quick_sweep_%d" % seed, seed << 32 if spread else seed)
    try:
        case.run(130000)
        failures = case.check()
    except Exception as error:        # a run that cannot finish is a failed run
        return seed, chosen, ["run stopped: %r" % error], None
    return seed, chosen, failures, case.summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--first", type=int, default=1000, help="seed of the first run")
    parser.add_argument("--runs", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--spread", action="store_true", help="a channel of its own for every run")
    arguments = parser.parse_args()
    seeds = range(arguments.first, arguments.first + arguments.runs)
    print("quick presetn sweep: seeds %d to %d, %s" % (
        seeds[0], seeds[-1], "channel seeds spread by 2^32" if arguments.spread else "channel seeds as given"))
    failed = 0
    with multiprocessing.Pool(arguments.jobs) as pool:
        for seed, chosen, failures, summary in pool.imap(run, [(seed, arguments.spread) for seed in seeds]):
            head = "seed %d: %+d ppm, ECHO_DELAY %d, presetn %d cycles after step 8, hold %d cycles" % (
                seed, chosen["ppm"], chosen["delay"], chosen["after_step8"], chosen["hold_cycles"])
            print("%s: %s" % (head, "FAIL" if failures else "pass"))
            if summary:
                print("  %s" % summary)
            for failure in failures:
                print("  FAIL %s" % failure)
            failed += bool(failures)
            sys.stdout.flush()
    print("quick presetn sweep: %d of %d runs passed%s" % (
        len(seeds) - failed, len(seeds), " (spread channels)" if arguments.spread else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
