#!/usr/bin/env python3
"""Timing models with one fault of each kind, which the model check must report."""

import argparse
import pathlib
import re
import sys

# (mode, roles, pin, timing type, tables, shift in ps or None to remove the arc)
FAULTS = (
    ("func", ("early",), "check0_req_ready", "rising_edge", ("cell_rise", "cell_fall"), 10.0),
    ("func", ("early", "late"), "axi_rvalid", "hold_rising", ("rise_constraint", "fall_constraint"), -10.0),
    ("func", ("early", "late"), "check0_req_valid", "setup_rising", ("rise_constraint", "fall_constraint"), -10.0),
    ("func", ("late",), "axi_rready", "rising_edge", ("cell_rise", "cell_fall"), -10.0),
    ("shift", ("early", "late"), "scan_out[0]", "rising_edge", (), None),
)


def spoil(text, faults):
    out = []
    done = {id(fault): 0 for fault in faults}
    pin = None
    group = None
    timing = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\(\) \{", line):
            timing = [line]
            continue
        if timing is None:
            out.append(line)
            continue
        table = re.match(r"\s*(\w+)\(\w+\) \{", line)
        if table:
            group = table.group(1)
        kind = "".join(re.findall(r"timing_type : (\w+);", "\n".join(timing + [line])))
        values = re.match(r'(\s*values\(")([^"]+)("\);.*)$', line)
        if values:
            for fault in faults:
                if pin == fault[2] and kind == fault[3] and group in fault[4] and fault[5] is not None:
                    numbers = [float(value) + fault[5] for value in values.group(2).split(",")]
                    line = values.group(1) + ", ".join(f"{value:.4f}" for value in numbers) + values.group(3)
                    done[id(fault)] += 1
        timing.append(line)
        if line.strip() == "}" and line.startswith(" " * 6) and not line.startswith(" " * 8):
            removed = [fault for fault in faults if fault[5] is None and pin == fault[2] and kind == fault[3]]
            for fault in removed:
                done[id(fault)] += 1
            if not removed:
                out += timing
            timing = None
    for fault in faults:
        expected = 1 if fault[5] is None else 2
        if done[id(fault)] != expected:
            sys.exit(f"timing_model_bad: {fault[2]} {fault[3]}: {done[id(fault)]} changes instead of {expected}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""\
In func: the early clock-to-output of check0_req_ready 10 ps later, the hold
of axi_rvalid 10 ps smaller, the setup of check0_req_valid 10 ps smaller and
the late clock-to-output of axi_rready 10 ps earlier. In shift: the
clock-to-output arc of scan_out[0] removed.""")
    parser.add_argument("good", type=pathlib.Path, metavar="GOOD_DIR")
    parser.add_argument("bad", type=pathlib.Path, metavar="BAD_DIR")
    parser.add_argument("corners", nargs="*", metavar="CORNER")
    arguments = parser.parse_args()
    good, bad = arguments.good, arguments.bad
    bad.mkdir(parents=True, exist_ok=True)
    for corner in arguments.corners:
        for mode in ("func", "shift"):
            for role in ("early", "late"):
                name = f"dac_{mode}_{corner.lower()}_{role}.lib"
                faults = [fault for fault in FAULTS if fault[0] == mode and role in fault[1]]
                text = (good / name).read_text()
                (bad / name).write_text(spoil(text, faults) if faults else text)
    print(f"timing_model_bad: {len(FAULTS)} faults written for {' '.join(arguments.corners)}")


if __name__ == "__main__":
    main()
