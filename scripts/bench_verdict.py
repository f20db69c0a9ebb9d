#!/usr/bin/env python3
"""One run of the top-level bench, judged against the verdict it must give.

--expect pass: the run must print BENCH PASS and no ERROR line.
--expect fail: the run must print BENCH FAIL, and its first ERROR line must match --message, so that a
fault is shown caught by the check that was written for it and not by another one or by a crash.
A run that crashes, runs out of time, prints both verdicts or neither, fails the judgement.
Prints one line, '<name> PASS: ...' or '<name> FAIL: ...', and exits 1 on FAIL.
"""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Runs the bench once and judges its verdict")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--plusargs", default="", help="plusargs, separated by spaces")
    parser.add_argument("--expect", required=True, choices=("pass", "fail"))
    parser.add_argument("--message", default="", help="regular expression that the first ERROR line must match")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()
    if args.expect == "fail" and not args.message:
        sys.exit("--expect fail needs --message")

    command = [args.binary] + args.plusargs.split()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, errors="replace")
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        with open(args.log, "w") as log:
            log.write(output)
        print(f"{args.name} FAIL: no verdict in {args.timeout:.0f} s")
        return 1
    except OSError as error:
        print(f"{args.name} FAIL: the bench did not start ({error})")
        return 1
    with open(args.log, "w") as log:
        log.write(output)

    lines = output.splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    failed = any(line.strip() == "BENCH FAIL" for line in lines)
    errors = [line for line in lines if line.startswith("ERROR")]
    if passed and failed:
        print(f"{args.name} FAIL: the run printed both verdicts")
        return 1
    if not passed and not failed:
        print(f"{args.name} FAIL: the run printed no verdict (exit {code})")
        return 1
    if args.expect == "pass":
        if failed or errors:
            print(f"{args.name} FAIL: expected BENCH PASS, got {errors[0] if errors else 'BENCH FAIL'}")
            return 1
        print(f"{args.name} PASS: BENCH PASS")
        return 0
    if passed:
        print(f"{args.name} FAIL: expected BENCH FAIL, got BENCH PASS")
        return 1
    if not errors:
        print(f"{args.name} FAIL: BENCH FAIL without an ERROR line")
        return 1
    if not re.search(args.message, errors[0]):
        print(f"{args.name} FAIL: failed on another check: {errors[0]}")
        return 1
    print(f"{args.name} PASS: {errors[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
