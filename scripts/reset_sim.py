#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


# the AXI address valid flop loses its reset in a copy of the RTL
def remove_reset(files, work):
    copies = []
    for path in files:
        copy = os.path.join(work, "rtl", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    walker = os.path.join(work, "rtl", "dac_walker.v")
    with open(walker) as source:
        text = source.read()
    patched, count = re.subn(r"(if \(!rst_n\) begin\n\s*)ar_valid <= 1'b0;\n\s*", r"\1", text, count=1)
    if count != 1:
        fail("no reset of ar_valid found in dac_walker.v")
    with open(walker, "w") as source:
        source.write(patched)
    print("reset_sim: ar_valid in dac_walker.v has no reset in this copy")
    return copies


def compile_bench(bench, files, models, binary, log_path):
    command = ["iverilog", "-g2012", "-s", "dac_reset_tb", "-o", binary, bench] + files + models
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    result.stdout += result.stderr
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--remove-reset", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.design) as design:
        files = json.load(design)["files"]
    os.makedirs(arguments.work, exist_ok=True)
    if arguments.remove_reset:
        files = remove_reset(files, arguments.work)
    models = sorted(glob.glob(os.path.join(arguments.models, "*.v")))
    if not models:
        fail(f"no models in {arguments.models}")

    binary = os.path.join(arguments.work, "dac_reset_tb.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    result = compile_bench(arguments.bench, files, models, binary, compile_log)
    if result.returncode:
        fail(f"iverilog failed, see {compile_log}")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "simulation.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    print(run.stdout, end="")

    if run.returncode or "RESET SIM PASS" not in run.stdout or "RESET SIM FAIL" in run.stdout:
        fail(f"see {arguments.work}/simulation.log")
    print("reset_sim: PASS")


if __name__ == "__main__":
    main()
