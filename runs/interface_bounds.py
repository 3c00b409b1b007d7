#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# interface_bounds.py : cases of run interface_bounds (runs/interface_bounds.rst)
# ---------------------------------------------------------------------------
"""Write workload-like testbench cases for the REQ_LEAD band and the lone
lane's analysis interval.

Each point is NAME:REQ_LEAD:DELAY:LANES:ROUNDS, with LANES as digits
("01234567"). SCHEDULE enables those lanes only, the lane side answers each
request DELAY cycles late (its cap_first sampled DELAY + 1 clk edges after
cap_req rises) and sends one word a cycle, tap_ready stays high, every mask
bit is set, and the bench prints its three figures at the end. The cases
are written into OUT as the bench reads them (OUT/pool and OUT/NAME); they
are not kept in the repository."""

import argparse
import os
import sys

MODEL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model")
sys.path.insert(0, MODEL)

import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the bench's tests/cases folder")
    parser.add_argument("--lags", type=int, default=31)
    parser.add_argument("--release", choices=("1.0", "1.4"), default="1.0",
                        help="1.4: release 1.4's cases, which releases 1.4 to 1.6 run")
    parser.add_argument("points", nargs="+")
    args = parser.parse_args()
    pool = gen_cases.Pool()
    pool.write_files(args.out)
    for number, point in enumerate(args.points):
        name, lead, delay, lanes, rounds = point.split(":")
        lanes = [int(digit) for digit in lanes]
        if args.release == "1.4":
            import gen_cases_1_4
            case = gen_cases_1_4.PauseCase(name, 100 + number, args.lags, pool)
        else:
            case = gen_cases.Case(name, 100 + number, args.lags, pool, args.release)
        gen_cases.setup(case, step=0x000C0806, req_lead=int(lead), schedule=sum(1 << lane for lane in lanes))
        case.start_phase()
        for _ in range(int(rounds)):
            for lane in lanes:
                case.item(lane, delay=int(delay))
        case.end_phase()
        case.op(gen_cases.OP_FIGURES)
        case.final()
        watchdog = case.write_files(args.out)
        print("%-10s REQ_LEAD %4s  delay %2s  lanes %-8s  rounds %s  watchdog %d cycles"
              % (name, lead, delay, "".join(map(str, lanes)), rounds, watchdog))


if __name__ == "__main__":
    main()
