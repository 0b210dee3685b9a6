#!/usr/bin/env python3
"""Unknown outputs after reset, four-state RTL simulation"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "xcheck"
SRAM_MODELS = ("RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Icarus messages that change no result. A part select in an always_comb makes the process wake on every bit of
# the vector, which costs time only.
ALLOWED = (re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),)


def say(text):
    print(f"xcheck: {text}", flush=True)


def verdict(problem=None):
    if problem:
        print(f"CHECK FAIL {NAME}: {problem}", flush=True)
        return 1
    print(f"CHECK PASS {NAME}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", default=ROOT, help="folder that holds the files of designs/knifefish.json")
    parser.add_argument("--out", required=True, help="folder for the simulation")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return verdict(f"{tool} not found")
    with open(os.path.join(ROOT, "designs/knifefish.json")) as handle:
        design = json.load(handle)
    sram_views = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    sources = [os.path.join(args.rtl_root, name) for name in design["files"]]
    sources += [os.path.join(sram_views, name) for name in SRAM_MODELS]
    sources += [os.path.join(ROOT, "tests/models/sg13g2_slgcp_1.sv"), os.path.join(ROOT, "tests/xcheck/xcheck_tb.sv")]
    for path in sources:
        if not os.path.isfile(path):
            return verdict(f"missing {path}")
    say(f"{len(design['files'])} RTL files from {args.rtl_root}, SRAM models from the PDK")

    # Compile
    image = os.path.join(out, "xcheck.vvp")
    if os.path.exists(image):
        os.remove(image)
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    say(f"compiling with {shutil.which('iverilog')} -g2012 ({version[0] if version else 'no version'})")
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "xcheck_tb"] + sources,
                                  capture_output=True, text=True, timeout=300, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return verdict("iverilog ran past 300 s")
    messages = (compiled.stdout + compiled.stderr).splitlines()
    with open(os.path.join(out, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    allowed = [line for line in messages if any(pattern.search(line) for pattern in ALLOWED)]
    others = [line for line in messages if line.strip() and line not in allowed]
    if allowed:
        say(f"{len(allowed)} notes that Icarus widens an always_comb sensitivity list, for example:")
        print(f"  {allowed[0]}", flush=True)
    for line in others[:20]:
        print(f"  {line}", flush=True)
    if compiled.returncode != 0 or not os.path.isfile(image):
        return verdict(f"iverilog failed with status {compiled.returncode}, see {out}/compile.log")
    if others:
        return verdict(f"iverilog gave {len(others)} messages that are not known to be harmless, first: {others[0]}")

    # Simulate
    say("simulating four reset sequences with traffic")
    log = os.path.join(out, "sim.log")
    try:
        simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=300, cwd=out)
    except subprocess.TimeoutExpired:
        return verdict("vvp ran past 300 s")
    output = simulated.stdout + simulated.stderr
    with open(log, "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("xcheck_tb:"):
            print(f"  {line}", flush=True)
    if simulated.returncode != 0:
        return verdict(f"vvp ended with status {simulated.returncode}, see {log}")
    errors = [line for line in output.splitlines() if re.search(r"\bERROR\b|\bError\b|Assertion|FATAL", line)]
    if errors:
        return verdict(f"simulation reported {errors[0].strip()}")

    # Judge
    result = re.search(r"^xcheck_tb: RESULT (\d+) clk edges, (\d+) hclk edges, (\d+) register reads, "
                       r"(\d+) unknown values$", output, re.M)
    traffic = re.search(r"^xcheck_tb: traffic of (\d+) trigger beats, (\d+) DAQ words in (\d+) events, "
                        r"(\d+) ID reads", output, re.M)
    if not result or not traffic:
        return verdict(f"simulation ended without its result, see {log}")
    clk_edges, hclk_edges, reads, unknowns = (int(value) for value in result.groups())
    beats, words, events, id_reads = (int(value) for value in traffic.groups())
    if unknowns:
        first = re.search(r"^xcheck_tb: (UNKNOWN|STALL) .*$", output, re.M)
        return verdict(f"{unknowns} unknown values or stalls, first: {first.group(0)[11:] if first else '?'}")
    if not (clk_edges and hclk_edges and reads and beats and words and events and id_reads):
        return verdict("the traffic did not reach every output (no edges, frames, DAQ events or register reads)")
    say(f"{clk_edges} clk and {hclk_edges} hclk edges, {reads} register reads, all outputs known")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
