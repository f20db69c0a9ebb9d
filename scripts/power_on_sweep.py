#!/usr/bin/env python3
"""Power-on sweep of the register port: run poweron of the top-level bench many times.

Each case raises a register access before the first clock edge and holds it across both resets
(tb/README.rst, run poweron), with the bench built for a random start state, so that every
register powers up at its own random value (+verilator+rand+reset+2 and a seed per case). The
cases alternate a write of 0 to CONTROL and a read of TIMEOUT, and draw from their own seed:

  mrst_first  both resets from the start, mrst_n after 4 to 16 mclk cycles, rrst_n after 6 to 10
              rclk cycles, so mrst_n is always released first
  random      both resets from the start, mrst_n after 4 to 120 mclk cycles, rrst_n after 4 to 10
              rclk cycles, so either may be released first
  mrst_short  both resets from the start, mrst_n after 4 or 5 mclk cycles, rrst_n after 6 to 10
              rclk cycles, and the first rising rclk edge in the last sixth of its period, so that
              the mclk domain leaves reset about when the front end first samples reg_req
  rrst_first  release 1.2's order: rrst_n after 4 to 10 rclk cycles, then mrst_n 4 to 16 mclk
              cycles later

and for every case an rclk period of 9.9 to 10.1 ns and, but in mrst_short, a first rising rclk
edge anywhere in the first period. A case passes only if the bench prints BENCH PASS and nothing else ends it; a case
that crashes, runs out of time or prints neither verdict fails. The sweep exits 1 if any case
fails, and writes one line a case to the log.
"""

import argparse
import concurrent.futures
import random
import subprocess
import sys

ORDERS = ("mrst_first", "mrst_short", "random", "rrst_first")


def case_args(order, index):
    rng = random.Random(f"power-on {order} {index}")
    write = index % 2
    if order == "mrst_first":
        plan, mclk, rclk = "from_start", rng.randint(4, 16), rng.randint(6, 10)
    elif order == "mrst_short":
        plan, mclk, rclk = "from_start", rng.randint(4, 5), rng.randint(6, 10)
    elif order == "random":
        plan, mclk, rclk = "from_start", rng.randint(4, 120), rng.randint(4, 10)
    else:
        plan, mclk, rclk = "rrst_first", rng.randint(4, 16), rng.randint(4, 10)
    period = round(rng.uniform(9.9, 10.1), 4)
    if order == "mrst_short":
        first_edge = round(rng.uniform(period * 5 / 6, period), 4)
    else:
        first_edge = round(rng.uniform(0.05, period), 4)
    start_seed = rng.randint(1, 2**31 - 1)
    return [
        "+test=poweron",
        f"+power_on={plan}",
        f"+power_on_write={write}",
        f"+power_on_mclk_cycles={mclk}",
        f"+power_on_rclk_cycles={rclk}",
        f"+rclk_period_ns={period}",
        f"+rclk_first_edge_ns={first_edge}",
        "+verilator+rand+reset+2",
        f"+verilator+seed+{start_seed}",
    ]


def run_case(binary, order, index, timeout):
    args = case_args(order, index)
    try:
        done = subprocess.run([binary] + args, capture_output=True, text=True, timeout=timeout)
        text = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        return order, index, args, "FAIL", "time-out"
    except OSError as error:
        return order, index, args, "FAIL", f"did not start: {error}"
    passed = "BENCH PASS" in text
    failed = "BENCH FAIL" in text
    if passed and not failed and done.returncode == 0:
        return order, index, args, "PASS", ""
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        reason = errors[0]
    elif not passed and not failed:
        reason = f"no verdict (exit {done.returncode})"
    else:
        reason = f"exit {done.returncode}"
    return order, index, args, "FAIL", reason


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--binary", required=True, help="the bench built for a random start state")
    parser.add_argument("--cases", type=int, default=300, help="cases of each order")
    parser.add_argument("--orders", default=",".join(ORDERS), help="comma-separated orders")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a case")
    parser.add_argument("--log", required=True)
    options = parser.parse_args()

    orders = [order for order in options.orders.split(",") if order]
    for order in orders:
        if order not in ORDERS:
            parser.error(f"unknown order {order}")
    if options.cases < 1:
        parser.error("at least one case of each order")

    jobs = [(order, index) for order in orders for index in range(options.cases)]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(run_case, options.binary, order, index, options.timeout)
                   for order, index in jobs]
        for future in futures:
            results.append(future.result())

    failures = {order: 0 for order in orders}
    with open(options.log, "w") as log:
        for order, index, args, verdict, reason in results:
            if verdict != "PASS":
                failures[order] += 1
            log.write(f"{order} {index} {verdict} {' '.join(args)} {reason}\n".rstrip() + "\n")

    total = 0
    for order in orders:
        count = sum(1 for result in results if result[0] == order)
        print(f"power-on {order}: {count - failures[order]} of {count} cases pass")
        total += failures[order]
    if total:
        print(f"POWER-ON SWEEP FAIL: {total} cases fail (lines with FAIL in {options.log})")
        return 1
    print("POWER-ON SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
