#!/usr/bin/env python3
"""Port timing of the early and late Liberty models against the routed block's."""

import argparse
import pathlib
import sys

GROUPS = ("check0_", "check1_", "axi_", "ring_in_", "ring_out_", "ring_id", "ring_rst_n", "rst_n",
          "scan_in", "scan_out")
SLACKS = ("setup", "hold", "setup_40", "hold_40")
KEYS = ("in_setup", "in_hold", "in_setup_40", "in_hold_40", "out_setup", "out_hold")
PERIODS = {"check0_": 1176, "check1_": 1176, "axi_": 1176, "ring_in_": 5000, "ring_out_": 5000}


def cannot_run(message):
    print(f"check_timing_model: ERROR {message}")
    sys.exit(2)


def read_table(path):
    if not path.is_file():
        cannot_run(f"missing {path}")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 6 or words[1] not in ("input", "output"):
            cannot_run(f"{path}:{number}: unparsed line '{line}'")
        values = []
        for word in words[2:]:
            try:
                values.append(None if word == "none" else float(word))
            except ValueError:
                cannot_run(f"{path}:{number}: unparsed figure '{word}'")
        if words[0] in ports:
            cannot_run(f"{path}:{number}: {words[0]} listed twice")
        ports[words[0]] = (words[1], dict(zip(SLACKS, values)))
    if not ports:
        cannot_run(f"{path} is empty")
    return ports


def group_of(port):
    for group in GROUPS:
        if port.startswith(group):
            return group
    cannot_run(f"{port} belongs to no port group")


def key_of(direction, slack):
    if direction == "input":
        return "in_" + slack
    return {"setup": "out_setup", "hold": "out_hold"}.get(slack)


def cell(item):
    return f"{'-':>11}" if item is None else f"{item[0]:+11.2f}"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""\
Both sides are timed by scripts/port_timing.tcl with the OCV derates, the
models read as the integration notes prescribe. A difference is the model's
slack minus the block's, so a positive one is optimistic. In every mode and
corner no difference may exceed the bound; in func none may fall below minus
the bound either. A port timed on one side only fails.
Exit 1 past a bound, 2 when the tables can't be read.""")
    parser.add_argument("--block", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--report-only", action="store_true",
                        help="print the differences of two tables of the block, and judge nothing")
    arguments = parser.parse_args()
    bound = arguments.bound_ps

    failures = []
    budgets = []
    print("check_timing_model: model slack minus block slack in ps with OCV, the largest by size in each group;"
          " *_40 with a 40 ps input edge")
    print(f"{'corner':6} {'mode':5} {'group':10} " + " ".join(f"{key:>11}" for key in KEYS) + f" {'ports':>5}")
    for corner in arguments.corners:
        for mode in arguments.modes:
            block = read_table(arguments.block / f"block_{corner}_{mode}.txt")
            model = read_table(arguments.model / f"model_{corner}_{mode}.txt")
            if set(block) != set(model):
                missing = sorted(set(block) ^ set(model))
                cannot_run(f"{corner} {mode}: the tables list different ports, e.g. {missing[0]}")
            rows = {group: {key: [] for key in KEYS} for group in GROUPS}
            counts = {group: 0 for group in GROUPS}
            figures = {group: {"setup": [], "hold": [], "late": [], "early": []} for group in GROUPS}
            for port in sorted(block):
                group = group_of(port)
                direction, block_slacks = block[port]
                if model[port][0] != direction:
                    cannot_run(f"{port} has another direction in the model")
                model_slacks = model[port][1]
                timed = False
                for slack in SLACKS:
                    block_value = block_slacks[slack]
                    model_value = model_slacks[slack]
                    if block_value is None and model_value is None:
                        continue
                    key = key_of(direction, slack)
                    if key is None:
                        cannot_run(f"{port}: {slack} figure on an output")
                    if block_value is None or model_value is None:
                        side = "model" if block_value is None else "block"
                        failures.append(f"{group} {key} at {corner} {mode}: {port} is timed in the {side} only")
                        continue
                    timed = True
                    value = model_value - block_value
                    rows[group][key].append((value, port))
                    if value > bound or (mode == "func" and value < -bound):
                        failures.append(f"{group} {key} at {corner} {mode}: {value:+.2f} ps at {port}, "
                                        f"bound {bound} ps")
                counts[group] += timed

                # the block's own requirements at its pins, from the clock edge at clk or ring_clk
                if mode == "func" and group in PERIODS and block_slacks["setup"] is not None:
                    period = PERIODS[group]
                    if direction == "input":
                        figures[group]["setup"].append(period - block_slacks["setup"])
                        figures[group]["hold"].append(-block_slacks["hold"])
                    else:
                        figures[group]["late"].append(period - block_slacks["setup"])
                        figures[group]["early"].append(block_slacks["hold"])

            for group in GROUPS:
                if not counts[group]:
                    failures.append(f"{group} at {corner} {mode}: no port timed")
                found = {key: max(rows[group][key], key=lambda item: (abs(item[0]), item[1]), default=None)
                         for key in KEYS}
                print(f"{corner:6} {mode:5} {group:10} " + " ".join(cell(found[key]) for key in KEYS)
                      + f" {counts[group]:5}")
                if group in PERIODS and mode == "func":
                    values = figures[group]
                    budgets.append((corner, group,
                                    max(values["setup"], default=None), max(values["hold"], default=None),
                                    max(values["late"], default=None), min(values["early"], default=None)))

    print("check_timing_model: the block's port timing in func with OCV, ps from the clock edge at its pin")
    print(f"{'corner':6} {'group':9} {'input setup':>11} {'input hold':>10} {'output late':>11} {'output early':>12}")
    for corner, group, setup, hold, late, early in budgets:
        print(f"{corner:6} {group:9} " + " ".join(
            f"{'-' if value is None else format(value, '.1f'):>{width}}"
            for value, width in ((setup, 11), (hold, 10), (late, 11), (early, 12))))

    if arguments.report_only:
        print(f"check_timing_model: report only, no bound applied ({len(failures)} items past {bound} ps)")
        return 0
    for failure in failures:
        print(f"check_timing_model: FAIL {failure}")
    if failures:
        print(f"check_timing_model: FAIL {len(failures)} items")
        return 1
    print(f"check_timing_model: PASS, every port within {bound} ps of the block in func, "
          f"no more than {bound} ps optimistic in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
