#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import pathlib
import re
import sys
import tomllib

# Words in a limit's key that would bound skew or insertion delay
CLOCK_LIMIT_WORDS = ("skew", "latency", "insertion")


def read_results(path):
    """Key and value of each line of a run's results file"""
    results = {}
    if path.exists():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            results[key] = value
    return results


def first_error(run, ignored):
    """First error of a run's output, before the stop that follows it"""
    path = run / "output.txt"
    if path.exists():
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines()
                 if re.search(r"ERROR|Error|error", line)]
        causes = [line for line in lines if not any(code in line for code in ignored)]
        if causes or lines:
            return (causes or lines)[0]
    return "no error message"


def clock_limits(files):
    """Keys of the limit files that name skew, latency or insertion"""
    found = []

    def walk(node, prefix):
        if isinstance(node, dict):
            for key, value in node.items():
                name = f"{prefix}.{key}" if prefix else key
                if any(word in key.lower() for word in CLOCK_LIMIT_WORDS):
                    found.append(name)
                walk(value, name)
        elif isinstance(node, list):
            for item in node:
                walk(item, prefix)

    for path in files:
        with open(path, "rb") as handle:
            walk(tomllib.load(handle), path)
    return found


def view_figures(path):
    """Setup and hold of the top's own run with slice views"""
    figures = {}
    if path and pathlib.Path(path).exists():
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"(setup|hold)_wns_(slow|fast)_ps (\S+)", line)
            if match:
                figures[(match.group(2), match.group(1))] = float(match.group(3))
    return figures


def number(value):
    return float(value) if value not in (None, "") else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--port-reference", required=True)
    parser.add_argument("--extra-sdc", default="")
    parser.add_argument("--view-summary", default="")
    parser.add_argument("--limits", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="message codes of the run's stop, not its cause")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    faults = []
    lines = [f"Flat timing of {args.top} with the slice of {args.slice}",
             f"Port budgets count from: {args.port_reference} registers' mean clock arrival"]
    if args.extra_sdc:
        lines.append(f"Test constraints added: {args.extra_sdc}")
    lines.append("")

    # Slack by corner, mode and path group
    lines.append(f"{'corner':6} {'mode':5} {'group':12} {'setup WNS':>10} {'setup TNS':>10} {'fail':>5} "
                 f"{'hold WNS':>10} {'hold TNS':>10} {'fail':>5}   (ps)")
    runs = {}
    for corner in args.corners.split():
        for mode in args.modes.split():
            run = out / f"{corner}_{mode}"
            results = read_results(run / "results.txt")
            runs[(corner, mode)] = results
            code = (run / "exit_code").read_text().strip() if (run / "exit_code").exists() else "none"
            if code != "0" or results.get("complete") != "1":
                faults.append(f"{corner} {mode} did not complete (exit {code}: {first_error(run, args.ignore)})")
                lines.append(f"{corner:6} {mode:5} did not complete")
                continue
            if results.get("unannotated_loaded") != "0" or results.get("partially_annotated") != "0":
                faults.append(f"{corner} {mode} has {results.get('unannotated_loaded')} unannotated driven nets "
                              f"and {results.get('partially_annotated')} partly annotated")
            if results.get("check_setup_lines") != "0":
                faults.append(f"{corner} {mode}: unclocked registers, loops or clock faults (check_setup.txt)")
            groups = sorted({key.split("_", 2)[2] for key in results if re.match(r"(setup|hold)_wns_", key)})
            for group in groups:
                cells = []
                for kind in ("setup", "hold"):
                    wns = number(results.get(f"{kind}_wns_{group}"))
                    tns = number(results.get(f"{kind}_tns_{group}"))
                    failing = results.get(f"{kind}_failing_{group}", "")
                    if wns is None:
                        cells.append(f"{'-':>10} {'-':>10} {'-':>5}")
                        continue
                    cells.append(f"{wns:10.1f} {tns:10.1f} {failing:>5}")
                    if wns < 0:
                        faults.append(f"{corner} {mode} {kind} {group} {wns:.1f} ps ({failing} endpoints)")
                lines.append(f"{corner:6} {mode:5} {group:12} {cells[0]} {cells[1]}")

    # Clock figures
    lines += ["", "Clock arrival at the register clock pins of both levels (ps, midway between early and late;",
              "spread = latest less earliest; skew = report_clock_skew between registers joined by a path)",
              f"{'corner':6} {'mode':5} {'clock':5} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7} "
              f"{'skew setup':>10} {'skew hold':>9}"]
    for (corner, mode), results in runs.items():
        for clock in ("mclk", "rclk"):
            if f"insertion_{clock}_min" not in results:
                continue
            lines.append(f"{corner:6} {mode:5} {clock:5} {results[f'sinks_{clock}']:>6} "
                         f"{results[f'insertion_{clock}_min']:>7} {results[f'insertion_{clock}_mean']:>7} "
                         f"{results[f'insertion_{clock}_max']:>7} {results[f'spread_{clock}']:>7} "
                         f"{results.get(f'skew_setup_{clock}', '-'):>10} {results.get(f'skew_hold_{clock}', '-'):>9}")
    limits = clock_limits(args.limits)
    if limits:
        faults.append("limits on clock skew or insertion that this check does not apply: " + ", ".join(limits))
    else:
        lines.append("No limit on skew or insertion delay in " + " or ".join(args.limits)
                     + " or in sign-off's timing rules for flat clocks: figures only, no pass or fail.")

    # Worst paths
    lines += ["", "Worst paths (slack ps, levels, clocks, start -> end)"]
    for (corner, mode), results in runs.items():
        for key in ("setup_worst_path", "setup_worst_crossing", "hold_worst_path", "hold_worst_crossing"):
            if key in results:
                lines.append(f"{corner:6} {mode:5} {key.replace('_', ' '):20} {results[key]}")

    # Port references and the slices' view-based figures
    lines += ["", "Port budget reference registers"]
    for (corner, mode), results in runs.items():
        for clock in ("mclk", "rclk"):
            if f"port_reference_{clock}" in results:
                lines.append(f"{corner:6} {mode:5} {clock:5} {results[f'port_reference_{clock}']}")
    views = view_figures(args.view_summary)
    if views:
        lines += ["", f"Against the top's run with slice views ({args.view_summary}), func, worst of all groups (ps)"]
        for corner in args.corners.split():
            results = runs.get((corner, "func"), {})
            for kind in ("setup", "hold"):
                flat = [number(value) for key, value in results.items() if key.startswith(f"{kind}_wns_")]
                if flat and (corner, kind) in views:
                    lines.append(f"{corner:6} {kind:5} flat {min(flat):8.1f}  views {views[(corner, kind)]:8.1f}")

    seconds = (out / "seconds").read_text().strip() if (out / "seconds").exists() else "?"
    lines += ["", f"Wall time of the sessions: {seconds} s"]
    lines.append("FLAT TIMING PASS" if not faults else "FLAT TIMING FAIL: " + "; ".join(faults))
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
