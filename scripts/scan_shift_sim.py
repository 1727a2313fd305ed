#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

PATTERN_CYCLES = 200
PERIOD_NS = 10.0
RING_PHASE_NS = 2.5
FLAVOURS = ("R", "L", "SL")

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |[\w$\[\].]+) \((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)


def fail(message):
    print(f"scan_shift_sim: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        for line in report:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.append({
                "index": int(row["chain"]),
                "domain": row["domain"],
                "length": int(row["length"]),
                "end_inverts": row["end"] == "inverter",
            })
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        instances.append({
            "cell": match.group(1),
            "name": match.group(2).strip(),
            "pins": pins,
            "span": match.span(3),
        })
    ports = [(direction, name, int(high) if high else None)
             for direction, high, _, name in PORT.findall(text)]
    return text, instances, ports


# chain order in the netlist, through buffers and inverters
def trace_chain(instances, index):
    by_input = {}
    for instance in instances:
        for pin in ("SI", "A"):
            if pin in instance["pins"]:
                by_input.setdefault(instance["pins"][pin], []).append((pin, instance))
    flops = []
    net = f"scan_in[{index}]"
    while True:
        loads = by_input.get(net, [])
        flops_here = [instance for pin, instance in loads if pin == "SI"]
        buffers = [instance for pin, instance in loads if re.match(r"(BUF|INV)", instance["cell"])]
        if len(flops_here) == 1:
            flops.append(flops_here[0])
            net = flops_here[0]["pins"]["QN"]
        elif not flops_here and len(buffers) == 1:
            net = buffers[0]["pins"]["Y"]
        else:
            return flops


# one flop of the chain takes its own D as SI, as before stitching
def break_chain(text, instances, chain, netlist_path):
    flops = trace_chain(instances, chain["index"])
    if len(flops) != chain["length"]:
        fail(f"chain {chain['index']} traces to {len(flops)} flops, not {chain['length']}")
    victim = flops[len(flops) // 2]
    start, end = victim["span"]
    body = text[start:end]
    si = victim["pins"]["SI"]
    patched = re.sub(r"\.SI\(" + re.escape(si) + r"\s*\)", ".SI(" + victim["pins"]["D"] + " )", body)
    if patched == body:
        fail(f"could not reconnect {victim['name']}")
    with open(netlist_path, "w") as netlist:
        netlist.write(text[:start] + patched + text[end:])
    print(f"scan_shift_sim: chain {chain['index']} broken at flop {len(flops) // 2} ({victim['name']})")


# kit models in every flavour
# Flop outputs get 10 ps of delay in the copies. A gated or buffered clock
# reaches its flops some delta cycles after the clock port in a zero-delay
# simulation, and would otherwise sample the new value of a flop on the port.
def prepare_models(kit_dir, work_dir):
    paths = []
    modules = {}
    os.makedirs(work_dir, exist_ok=True)
    for source in sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v"))):
        with open(source) as model:
            text = model.read()
        if "_SEQ_" in source:
            text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);",
                                    text, flags=re.M)
            if not delayed:
                fail(f"no flop output found in {source}")
        for flavour in FLAVOURS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            path = os.path.join(work_dir, os.path.basename(source).replace("_RVT_", f"_{flavour}VT_"))
            with open(path, "w") as model:
                model.write(copy)
            paths.append(path)
            for name, body in MODULE.findall(copy):
                modules[name] = ";" in body
    return paths, modules


def write_testbench(path, chains, ports):
    count = max(chain["index"] for chain in chains) + 1
    cycles = max(chain["length"] for chain in chains) + PATTERN_CYCLES
    driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "1'b1", "ring_rst_n": "1'b1",
              "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}
    connections = []
    for direction, name, high in ports:
        if direction == "input":
            idle = "1'b0" if high is None else f"{{{high + 1}{{1'b0}}}}"
            connections.append(f"    .{name}({driven.get(name, idle)})")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
    lines = [
        "`timescale 1ns/1ps",
        "module dac_scan_tb;",
        "",
        "  reg clk = 1'b0;",
        "  reg ring_clk = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = {count}'d0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  integer errors [0:{count - 1}];",
        f"  integer compared [0:{count - 1}];",
        "  integer clk_cycle = 0;",
        "  integer ring_cycle = 0;",
        "  integer i;",
        "",
        "  dac u_dac (",
        ",\n".join(connections),
        "  );",
        "",
        "  // shift clocks",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "  initial begin",
        f"    #{RING_PHASE_NS};",
        f"    forever #{PERIOD_NS / 2} ring_clk = ~ring_clk;",
        "  end",
        "",
        "  // pattern bit of a chain in a cycle",
        "  function pattern(input integer chain, input integer cycle);",
        "    reg [31:0] hash;",
        "    begin",
        "      hash = cycle * 32'h9e3779b1 + chain * 32'h85ebca6b + 32'h68e31da4;",
        "      hash = hash ^ (hash >> 15);",
        "      hash = hash * 32'h2c1b3c6d;",
        "      hash = hash ^ (hash >> 12);",
        "      pattern = hash[0];",
        "    end",
        "  endfunction",
        "",
        "  // A bit driven before a rising edge leaves the chain after as many",
        "  // edges as the chain has flops, inverted once per flop and end inverter.",
        "  task shift(input integer chain, input integer length, input integer inverts, input integer cycle);",
        "    reg expected;",
        "    begin",
        "      if (cycle >= length) begin",
        "        expected = pattern(chain, cycle - length) ^ inverts[0];",
        "        compared[chain] = compared[chain] + 1;",
        "        if (scan_out[chain] !== expected) begin",
        "          if (errors[chain] < 3)",
        "            $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], expected);",
        "          errors[chain] = errors[chain] + 1;",
        "        end",
        "      end",
        "      scan_in[chain] <= pattern(chain, cycle);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f"    for (i = 0; i < {count}; i = i + 1) begin",
        "      errors[i] = 0;",
        "      compared[i] = 0;",
        "    end",
        "  end",
        "",
    ]
    for domain, cycle in (("clk", "clk_cycle"), ("ring_clk", "ring_cycle")):
        lines.append(f"  always @(negedge {domain}) begin")
        for chain in chains:
            if chain["domain"] == domain:
                inverts = (chain["length"] + chain["end_inverts"]) % 2
                lines.append(f"    shift({chain['index']}, {chain['length']}, {inverts}, {cycle});")
        lines.append(f"    {cycle} = {cycle} + 1;")
        lines.append("  end")
        lines.append("")
    lines += [
        "  // watchdog",
        "  initial begin",
        f"    #({(cycles + 20) * PERIOD_NS});",
        "    $display(\"scan shift timed out\");",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    wait (clk_cycle > {cycles} && ring_cycle > {cycles});",
    ]
    for chain in chains:
        lines.append(
            f"    $display(\"chain %2d  %-8s %4d flops  %4d bits  %0d errors  %s\", {chain['index']}, "
            f"\"{chain['domain']}\", {chain['length']}, compared[{chain['index']}], errors[{chain['index']}], "
            f"(errors[{chain['index']}] == 0 && compared[{chain['index']}] > 0) ? \"PASS\" : \"FAIL\");")
    lines += [
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--break-chain", type=int)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)
    text, instances, ports = read_netlist(arguments.netlist)
    netlist = arguments.netlist

    # every scan flop on a chain
    flop_count = sum(1 for instance in instances if instance["cell"].startswith("SDFH"))
    chain_flops = sum(chain["length"] for chain in chains)
    if flop_count != chain_flops:
        fail(f"{flop_count} scan flops in the netlist, {chain_flops} on the chains")
    if max(chain["length"] for chain in chains) > 1000:
        fail("a chain is longer than 1,000 flops")

    if arguments.break_chain is not None:
        netlist = os.path.join(arguments.work, "dac_scan_broken.v")
        chain = next(chain for chain in chains if chain["index"] == arguments.break_chain)
        break_chain(text, instances, chain, netlist)

    # a model for every cell with pins
    model_paths, modules = prepare_models(arguments.kit, os.path.join(arguments.work, "models"))
    macro_names = {os.path.splitext(os.path.basename(path))[0] for path in arguments.macros}
    missing = sorted({instance["cell"] for instance in instances
                      if instance["pins"] and instance["cell"] not in macro_names
                      and not modules.get(instance["cell"])})
    if missing:
        fail("no model with a body for " + " ".join(missing))

    bench = os.path.join(arguments.work, "dac_scan_tb.v")
    write_testbench(bench, chains, ports)
    binary = os.path.join(arguments.work, "dac_scan_tb.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command = ["iverilog", "-g2005", "-s", "dac_scan_tb", "-o", binary, bench, netlist] + arguments.macros + model_paths
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"iverilog failed, see {compile_log}")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout, end="")

    results = re.findall(r"^chain\s+(\d+)\s.*\s(PASS|FAIL)$", run.stdout, re.M)
    if run.returncode or len(results) != len(chains):
        fail(f"simulation ended early or reported {len(results)} of {len(chains)} chains")
    failed = [index for index, verdict in results if verdict != "PASS"]
    if failed:
        fail("chains " + " ".join(failed))
    print(f"scan_shift_sim: PASS {len(chains)} chains, {chain_flops} flops")


if __name__ == "__main__":
    main()
