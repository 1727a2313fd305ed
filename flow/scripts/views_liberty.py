#!/usr/bin/env python3
"""Early and late Liberty models of the routed block at one corner in one mode."""

import argparse
import pathlib
import re
import sys

NOMINAL_TOLERANCE_PS = 0.5


def fail(message):
    print(f"views_liberty: ERROR {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed figure '{text}'")


def read_figures(path):
    loads = slews = None
    constraints = {}
    delays = {}
    trees = {}
    macros = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "loads":
            loads = [number(word, where) for word in words[1:]]
        elif kind == "slews":
            slews = [number(word, where) for word in words[1:]]
        elif kind == "constraint" and len(words) == 8:
            _, label, pin, clock, check, edge, slew, value = words
            constraints.setdefault((label, pin, clock, check, edge), {})[number(slew, where)] = number(value, where)
        elif kind == "delay" and len(words) == 9:
            _, role, pin, related, arc, load, edge, value, slew = words
            key = (role, pin, related, arc, edge)
            delays.setdefault(key, {})[number(load, where)] = (number(value, where), number(slew, where))
        elif kind == "tree" and len(words) == 6:
            _, slew, clock, bound, edge, value = words
            trees[(number(slew, where), clock, bound, edge)] = number(value, where)
        elif kind == "macros" and len(words) == 2:
            macros = int(number(words[1], where))
        else:
            fail(f"{where}: unparsed line '{line}'")
    if not loads or not slews:
        fail(f"{path}: no load or slew index")
    if macros is None:
        fail(f"{path}: no count of SRAM macros on port paths")
    for key, table in delays.items():
        if sorted(table) != sorted(loads):
            fail(f"{path}: {' '.join(key)} lacks loads of the index")
    for key, table in constraints.items():
        if key[0] == "ocv" and sorted(table) != sorted(slews):
            fail(f"{path}: {' '.join(key)} lacks input edges of the index")
        if key[0] == "nominal" and 0.0 not in table:
            fail(f"{path}: {' '.join(key)} has no sharp-edge figure")
    for key, value in constraints.items():
        if key[0] == "nominal" and ("ocv",) + key[1:] not in constraints:
            fail(f"{path}: {' '.join(key[1:])} has a nominal figure only")
    return loads, slews, constraints, delays, trees, macros


def split_raw(text):
    """Header lines, cell lines before the pins, and the pin and bus groups."""
    lines = text.splitlines()
    try:
        cell = next(number for number, line in enumerate(lines) if re.match(r'\s*cell \("dac"\) \{', line))
    except StopIteration:
        fail("no cell dac in the raw model")
    return lines[:cell], lines[cell:]


def groups(lines):
    """Yield (depth, line) with the brace depth before each line."""
    depth = 0
    for line in lines:
        yield depth, line
        depth += line.count("{") - line.count("}")


def raw_arcs(cell_lines):
    """Arcs of the raw model as {(pin, related, type): {attribute: value}} and the pin names."""
    arcs = {}
    pins = []
    pin = None
    timing = None
    for depth, line in groups(cell_lines):
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(1)
            pins.append(pin)
            continue
        if re.match(r"\s*timing\(\) \{", line):
            timing = {"values": []}
            continue
        if timing is not None:
            related = re.match(r'\s*related_pin : "([^"]+)";', line)
            kind = re.match(r"\s*timing_type : (\w+);", line)
            values = re.match(r'\s*values\("([^"]*)"\);', line)
            if related:
                timing["related"] = related.group(1)
            elif kind:
                timing["type"] = kind.group(1)
            elif values:
                timing["values"].append([float(value) for value in values.group(1).split(",")])
            if line.strip() == "}" and line.startswith(" " * 6) and not line.startswith(" " * 8):
                arcs[(pin, timing.get("related", ""), timing.get("type"))] = timing
                timing = None
    return arcs, pins


def table(name, template, index, values):
    return [f"        {name}({template}) {{",
            f'          index_1("{", ".join(f"{point:g}" for point in index)}");',
            f'          values("{", ".join(f"{value:.4f}" for value in values)}");',
            "        }"]


def scalar(name, value):
    return [f"        {name}(scalar) {{", f'          values("{value:.4f}");', "        }"]


TEMPLATES = (("dac_load", "total_output_net_capacitance"), ("dac_slew", "constrained_pin_transition"))


def pin_arcs(pin, role, loads, slews, constraints, delays, trees):
    """Timing groups of one pin in the early or late library."""
    lines = []
    for clock in ("clk", "ring_clk"):
        if pin == clock:
            for bound in ("min", "max"):
                edges = [(edge, trees.get((0.0, clock, bound, edge))) for edge in ("rise", "fall")]
                if any(value is None for _, value in edges):
                    fail(f"no {bound} clock tree path for {clock}")
                lines += ["      timing() {", "        timing_sense : positive_unate;",
                          f"        timing_type : {bound}_clock_tree_path;"]
                for edge, value in edges:
                    lines += scalar(f"cell_{edge}", value)
                lines.append("      }")
    for clock in ("clk", "ring_clk"):
        for check in ("hold", "setup"):
            values = [(edge, constraints.get(("ocv", pin, clock, check, edge))) for edge in ("rise", "fall")]
            values = [(edge, value) for edge, value in values if value is not None]
            if not values:
                continue
            lines += ["      timing() {", f'        related_pin : "{clock}";',
                      f"        timing_type : {check}_rising;"]
            for edge, value in values:
                lines += table(f"{edge}_constraint", "dac_slew", slews, [value[slew] for slew in slews])
            lines.append("      }")
    related_arcs = sorted({(related, arc) for (key_role, key_pin, related, arc, _) in delays
                           if key_role == role and key_pin == pin})
    for related, arc in related_arcs:
        lines += ["      timing() {", f'        related_pin : "{related}";']
        if arc == "combinational":
            lines.append("        timing_sense : non_unate;")
        lines.append(f"        timing_type : {arc};")
        for edge in ("rise", "fall"):
            entry = delays.get((role, pin, related, arc, edge))
            if entry is None:
                continue
            lines += table(f"cell_{edge}", "dac_load", loads, [entry[load][0] for load in loads])
            lines += table(f"{edge}_transition", "dac_load", loads, [entry[load][1] for load in loads])
        lines.append("      }")
    return lines


def write_library(path, role, header, cell_lines, loads, slews, constraints, delays, trees, comment, name):
    out = ["/* Generated by make views (flow/scripts/views_timing.tcl and flow/scripts/views_liberty.py)"
           " from the routed database; do not edit. */"]
    skipping = False
    templates = 0
    for line in header:
        if skipping:
            skipping = line.strip() != "}"
            continue
        if re.match(r"\s*library \(", line):
            out.append(f"library ({name}) {{")
        elif re.match(r'\s*comment +: "";', line):
            out.append(f'  comment : "{comment}";')
        elif re.match(r"\s*lu_table_template\(", line):
            # the raw model's templates go with its arcs
            skipping = True
            if not templates:
                for template, variable in TEMPLATES:
                    index = loads if template == "dac_load" else slews
                    out += [f"  lu_table_template({template}) {{", f"    variable_1 : {variable};",
                            f'    index_1("{", ".join(f"{point:g}" for point in index)}");', "  }"]
            templates += 1
        else:
            out.append(line)
    if not templates or not any('comment : "dac' in line for line in out):
        fail("no table template or library comment in the raw model")

    pin = None
    output_pin = False
    timing_depth = None
    for depth, line in groups(cell_lines):
        area = re.match(r"(\s*area : [0-9.]+)\s*;?\s*$", line)
        if area:
            out.append(area.group(1) + ";")
            continue
        match = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if match:
            pin = match.group(1)
            pin_depth = depth
            out.append(line)
            continue
        if pin is not None and re.match(r"\s*direction : output;", line):
            output_pin = True
        capacitance = re.match(r"(\s*capacitance : )[0-9.]+;", line)
        if pin is not None and capacitance and output_pin:
            # the output tables count from the SoC's load at the pin, with the
            # block's own wire and pins in them already
            out.append(capacitance.group(1) + "0.0000;")
            continue
        if re.match(r"\s*timing\(\) \{", line):
            timing_depth = depth
            continue
        if timing_depth is not None:
            if line.strip() == "}" and depth - 1 == timing_depth:
                timing_depth = None
            continue
        if pin is not None and line.strip() == "}" and depth - 1 == pin_depth:
            out += pin_arcs(pin, role, loads, slews, constraints, delays, trees)
            pin = None
            output_pin = False
        out.append(line)
    path.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="""\
Reads the pins, buses and capacitances of write_timing_model's model (--raw),
drops its nominal arcs, and writes the arcs from the block's own early and
late timing with the OCV derates (--figures, from flow/scripts/views_timing.tcl):
the early library (read with read_liberty -min) holds the earliest
clock-to-output and input-to-output delays, the late one (read_liberty -max)
the latest; both hold the same setup and hold constraints and clock tree
paths. Exit 1 when the figures and the raw model disagree on an arc or a pin.""")
    parser.add_argument("--raw", type=pathlib.Path, required=True)
    parser.add_argument("--figures", type=pathlib.Path, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--early", type=pathlib.Path, required=True)
    parser.add_argument("--late", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    loads, slews, constraints, delays, trees, macros = read_figures(arguments.figures)
    text = arguments.raw.read_text()
    header, cell_lines = split_raw(text)
    arcs, pins = raw_arcs(cell_lines)

    # every pin of the figures is a pin of the model
    figure_pins = {key[1] for key in delays} | {key[1] for key in constraints} | {key[1] for key in trees}
    missing = sorted(figure_pins - set(pins))
    if missing:
        fail(f"pins with figures but not in the raw model: {' '.join(missing)}")

    # every arc of write_timing_model has figures, and its nominal constraints agree
    worst = 0.0
    for (pin, related, kind), timing in sorted(arcs.items()):
        if kind in ("setup_rising", "hold_rising"):
            check = kind.split("_")[0]
            if len(timing["values"]) != 2:
                fail(f"{pin} {check} against {related}: {len(timing['values'])} tables in the raw model")
            for edge, values in zip(("rise", "fall"), timing["values"]):
                nominal = constraints.get(("nominal", pin, related, check, edge))
                if nominal is None:
                    fail(f"{pin} {check} {edge} against {related} is in the raw model only")
                worst = max(worst, abs(nominal[0.0] - values[0]))
        elif kind in ("rising_edge", "combinational"):
            for role in ("early", "late"):
                if not any((role, pin, related, kind, edge) in delays for edge in ("rise", "fall")):
                    fail(f"{pin} {role} {kind} arc from {related} is in the raw model only")
        elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            fail(f"{pin}: arc type {kind} of the raw model is not handled")
    if worst > NOMINAL_TOLERANCE_PS:
        fail(f"nominal constraints differ from write_timing_model's by {worst:.2f} ps")
    raw_keys = {(pin, related, kind) for pin, related, kind in arcs}
    added = {(pin, related, check + "_rising") for _, pin, related, check, _ in constraints}
    added |= {(pin, related, arc) for _, pin, related, arc, _ in delays}
    added -= raw_keys

    # the clock pin's edge: the tree with a 40 ps edge against a sharp one
    clock_slew = {}
    for clock in ("clk", "ring_clk"):
        for bound in ("min", "max"):
            for edge in ("rise", "fall"):
                sharp, slow = trees.get((0.0, clock, bound, edge)), trees.get((40.0, clock, bound, edge))
                if sharp is None or slow is None:
                    fail(f"no {bound} clock tree figures for {clock}")
                clock_slew[clock] = max(clock_slew.get(clock, 0.0), slow - sharp)

    operating = re.search(r"nom_temperature +: ([-0-9.]+);", text), re.search(r"nom_voltage +: ([0-9.]+);", text)
    if not all(operating):
        fail("no operating conditions in the raw model")
    temperature, voltage = (float(match.group(1)) for match in operating)
    counts = {role: len({key[1:4] for key in delays if key[0] == role}) for role in ("early", "late")}
    checks = len({key[1:4] for key in constraints if key[0] == "ocv"})
    for role, path in (("early", arguments.early), ("late", arguments.late)):
        other = "late" if role == "early" else "early"
        comment = (
            f"dac in {arguments.mode} mode at {arguments.corner} ({voltage:g} V, {temperature:g} C), the {role} "
            f"library of a pair: read this one with read_liberty -{'min' if role == 'early' else 'max'} and the "
            f"{other} one with -{'max' if role == 'early' else 'min'}. From the routed database with its extracted "
            f"parasitics. The arcs hold the OCV derates of the block's constraints (5% on cells and nets, 10% on "
            f"the SRAM macros): {'earliest' if role == 'early' else 'latest'} clock-to-output and input-to-output "
            f"delays; setup from late data against the early clock and hold from early data against the late "
            f"clock, by the input edge at the pin; clock tree paths from the early and the late tree. Set no "
            f"derate on the instance. Output tables, at the loads of their index, include the block's own output "
            f"wire. Arcs count from a sharp clock edge at the clock pin: a 40 ps edge there makes the tree later "
            f"by up to {clock_slew['clk']:.1f} ps on clk and {clock_slew['ring_clk']:.1f} ps on ring_clk. "
            + (f"Estimate: port paths pass {macros} SRAM macros, whose views are typical only."
               if macros else "No port path passes an SRAM macro.")
        )
        name = f"dac_{arguments.mode}_{arguments.corner.lower()}_{role}"
        write_library(path, role, header, cell_lines, loads, slews, constraints, delays, trees, comment, name)
        print(f"views_liberty: {path.name}: {counts[role]} delay arcs, {checks} constraint arcs, "
              f"{len(added)} arcs that write_timing_model lacks; nominal constraints within {worst:.2f} ps "
              f"of write_timing_model's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
