#!/usr/bin/env python3
"""Port timing of the Liberty models against the routed block's.

A difference is the model's slack minus the block's, so a positive one is
optimistic. The models are written in func mode, so in shift, where case
analysis removes paths of the block, only optimism is bounded.
Exit 1 past the bound, 2 when the tables can't be read.
"""

import argparse
import pathlib
import sys

GROUPS = ("check0_", "check1_", "axi_", "ring_in_", "ring_out_")
SLACKS = ("setup", "hold", "setup_ocv", "hold_ocv")
BOUNDED = ("in_setup", "in_hold", "out_setup")
REPORTED = ("in_setup_ocv", "in_hold_ocv", "out_setup_ocv", "out_early")
KEYS = BOUNDED + REPORTED
PERIODS = {"func": {"check0_": 1176, "check1_": 1176, "axi_": 1176, "ring_in_": 5000, "ring_out_": 5000},
           "shift": {group: 10000 for group in GROUPS}}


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
    return {"setup": "out_setup", "setup_ocv": "out_setup_ocv", "hold": "out_early"}.get(slack)


def largest(items):
    return max(items, key=lambda item: (abs(item[0]), item[1])) if items else None


def cell(item):
    return f"{'-':>7}" if item is None else f"{item[0]:+7.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", type=pathlib.Path, required=True)
    parser.add_argument("--model", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--bound-ps", type=float, required=True)
    arguments = parser.parse_args()
    bound = arguments.bound_ps

    failures = []
    overall = {}
    budgets = []
    print("check_timing_model: model slack minus block slack in ps, the largest by size in each group")
    print(f"{'corner':6} {'mode':5} {'group':9} " + " ".join(f"{key:>13}" for key in KEYS) + f" {'ports':>5}")
    for corner in arguments.corners:
        for mode in arguments.modes:
            block = read_table(arguments.block / f"block_{corner}_{mode}.txt")
            model = read_table(arguments.model / f"model_{corner}_{mode}.txt")
            if set(block) != set(model):
                cannot_run(f"{corner} {mode}: the tables list different ports")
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
                    key = key_of(direction, slack)
                    if key is None:
                        continue
                    block_value = block_slacks[slack]
                    model_value = model_slacks[slack]
                    if block_value is None and model_value is None:
                        continue
                    if block_value is None or model_value is None:
                        side = "model" if block_value is None else "block"
                        failures.append(f"{group} {key} at {corner} {mode}: {port} is timed in the {side} only")
                        continue
                    timed = True
                    rows[group][key].append((model_value - block_value, port))
                counts[group] += timed

                # the block's own requirements at its pins, from the clock edge at clk or ring_clk
                period = PERIODS[mode][group]
                if direction == "input" and block_slacks["setup"] is not None:
                    figures[group]["setup"].append(period - block_slacks["setup"])
                    figures[group]["hold"].append(-block_slacks["hold"])
                elif direction == "output" and block_slacks["setup"] is not None:
                    figures[group]["late"].append(period - block_slacks["setup"])
                    figures[group]["early"].append(block_slacks["hold"])

            for group in GROUPS:
                if not counts[group]:
                    failures.append(f"{group} at {corner} {mode}: no port timed")
                found = {key: largest(rows[group][key]) for key in KEYS}
                print(f"{corner:6} {mode:5} {group:9} " + " ".join(f"{cell(found[key]):>13}" for key in KEYS)
                      + f" {counts[group]:5}")
                for key, item in found.items():
                    if item is None:
                        continue
                    overall.setdefault((group, mode, key), []).extend(
                        (value, port, corner) for value, port in rows[group][key])
                    if key not in BOUNDED:
                        continue
                    high = max(rows[group][key])
                    low = min(rows[group][key])
                    for value, port in (high, low) if mode == "func" else (high,):
                        if abs(value) > bound and (value > 0 or mode == "func"):
                            failures.append(f"{group} {key.split('_')[1]} at {corner} {mode}: {value:+.1f} ps "
                                            f"at {port}, bound {bound} ps")
                if mode == "func":
                    values = figures[group]
                    budgets.append((corner, group,
                                    max(values["setup"], default=None), max(values["hold"], default=None),
                                    max(values["late"], default=None), min(values["early"], default=None)))

    print("*_ocv: with the 5% OCV derates on both sides, which the model's nominal setup and hold checks do not take; "
          "out_early: hold of outputs, which the model times with its late clock-to-output arc")
    print("check_timing_model: over all corners, func by size, shift by optimism")
    summary = (("func setup", "func", ("in_setup", "out_setup"), abs),
               ("func hold", "func", ("in_hold",), abs),
               ("shift", "shift", BOUNDED, lambda value: value),
               ("ocv setup", "func", ("in_setup_ocv",), lambda value: value),
               ("ocv hold", "func", ("in_hold_ocv",), lambda value: value),
               ("early out", "func", ("out_early",), lambda value: value))
    print(f"{'group':9} " + " ".join(f"{title:>10}" for title, *_ in summary))
    for group in GROUPS:
        cells = []
        for title, mode, keys, measure in summary:
            entries = [entry for key in keys for entry in overall.get((group, mode, key), [])]
            worst = max(entries, key=lambda entry: (measure(entry[0]), entry[1]), default=None)
            cells.append(f"{'-' if worst is None else format(worst[0], '+.1f'):>10}")
        print(f"{group:9} " + " ".join(cells))

    print("check_timing_model: the block's port timing in func without derates, ps from the clock edge at its pin")
    print(f"{'corner':6} {'group':9} {'input setup':>11} {'input hold':>10} {'output late':>11} {'output early':>12}")
    for corner, group, setup, hold, late, early in budgets:
        print(f"{corner:6} {group:9} " + " ".join(
            f"{'-' if value is None else format(value, '.1f'):>{width}}"
            for value, width in ((setup, 11), (hold, 10), (late, 11), (early, 12))))

    for failure in failures:
        print(f"check_timing_model: FAIL {failure}")
    if failures:
        print(f"check_timing_model: FAIL {len(failures)} items")
        return 1
    print(f"check_timing_model: PASS, nominal setup and hold within {bound} ps in func, "
          f"no more than {bound} ps optimistic in shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
