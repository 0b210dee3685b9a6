#!/usr/bin/env python3
"""Scan chain checks on a placed or routed database"""

import argparse
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = ("scan_clocks", "scan_ends", "scan_shift")
PATTERN_MARGIN = 64
MAX_CYCLES = 8192


def say(text):
    print(f"scan: {text}", flush=True)


def finish(failures):
    for name in failures:
        if failures[name]:
            print(f"CHECK FAIL {name}: {'; '.join(failures[name])}", flush=True)
        else:
            print(f"CHECK PASS {name}", flush=True)
    return 1 if any(failures.values()) else 0


def fail_all(failures, reason):
    for name in failures:
        failures[name].append(reason)
    return finish(failures)


def run(command, log, timeout, env=None, echo=None):
    """Run a tool into a log, echoing the lines that start with echo."""
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=env, cwd=ROOT)
        except OSError as error:
            return f"cannot start {command[0]}: {error}"
        try:
            for line in process.stdout:
                handle.write(line)
                if echo and line.startswith(echo):
                    print(f"  {line.rstrip()}", flush=True)
                if time.time() - started > timeout:
                    process.kill()
                    return f"{command[0]} ran past {timeout} s, see {log}"
            status = process.wait()
        finally:
            process.stdout.close()
    if status != 0:
        return f"{command[0]} ended with status {status}, see {log}"
    return None


def read_report(path):
    """Parse the tab-separated chain report that scan_chains.tcl writes."""
    chains = []
    summary = None
    sync_first = []
    off_chain = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            if kind == "design" and len(fields) == 2:
                continue
            if kind == "chain" and len(fields) % 2 == 0:
                chain = dict(zip(fields[0::2], fields[1::2]))
                try:
                    chain["chain"] = int(chain["chain"])
                    chain["length"] = int(chain["length"])
                    chain["inverted"] = int(chain["inverted"])
                    chain["last_sync"] = int(chain["last_sync"])
                    chain["clocks"] = [name for name in chain["clocks"].split(",") if name]
                    if not {"in", "out", "last", "error"} <= chain.keys():
                        raise KeyError
                except (KeyError, ValueError):
                    raise ValueError(f"{path}:{number}: unparsed chain line")
                chains.append(chain)
            elif kind == "flops" and len(fields) == 8:
                summary = {key: int(value) for key, value in zip(fields[0::2], fields[1::2])}
            elif kind == "off_chain_flop" and len(fields) == 2:
                off_chain.append(fields[1])
            elif kind == "sync_first" and len(fields) == 3:
                sync_first.append((fields[1], fields[2]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line[:80]}'")
    if summary is None:
        raise ValueError(f"{path}: no flop count")
    if [chain["chain"] for chain in chains] != list(range(len(chains))) or not chains:
        raise ValueError(f"{path}: chains missing or out of order")
    return chains, summary, sync_first, off_chain


def check_clocks(chains, expected):
    problems = []
    for chain in chains:
        index = chain["chain"]
        clocks = chain["clocks"]
        want = expected.get(index)
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {', '.join(clocks)}")
        elif not clocks:
            problems.append(f"chain {index} has no flop to take a clock from")
        elif want and clocks[0] != want:
            problems.append(f"chain {index} is clocked from {clocks[0]}, expected {want}")
    return problems


def check_ends(chains, sync_first, expected_count):
    problems = []
    if len(sync_first) != expected_count:
        problems.append(f"{len(sync_first)} synchronizer first stages found, {expected_count} expected")
    for chain in chains:
        if chain["error"]:
            problems.append(f"chain {chain['chain']} has no traced end")
        elif chain["last_sync"]:
            problems.append(f"chain {chain['chain']} ends on synchronizer first stage {chain['last']}")
    return problems


def find_delay(sent, seen, cycles):
    """The delay after which seen repeats sent to the end, or None."""
    for delay in range(cycles - PATTERN_MARGIN):
        if seen[delay:] == sent[:cycles - delay]:
            return delay
    return None


def compare(chain, sequences, cycles):
    """Check that scan_out repeats scan_in exactly the chain's length later, and find where it went if not."""
    flip = str.maketrans("01", "10")
    index = chain["chain"]
    sent = sequences[("in", index)]
    seen = sequences[("out", index)]
    if chain["inverted"]:
        seen = seen.translate(flip)
    length = chain["length"]
    end = 2 * length + PATTERN_MARGIN
    if seen[length:end] == sent[:end - length]:
        return None
    delay = find_delay(sent, seen, cycles)
    if delay is not None:
        return f"chain {index} delivers the pattern after {delay} cycles, {length} expected"
    for (kind, other), bits in sorted(sequences.items()):
        if kind == "in" and other != index:
            delay = find_delay(bits, seen, cycles)
            if delay is not None:
                return f"{chain['out']} delivers the pattern of chain {other} after {delay} cycles"
    return f"chain {index} never delivers the pattern"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--out", required=True, help="folder for the netlist, logs and simulation")
    parser.add_argument("--top", action="store_true", help="the top level, with the partition as a block")
    parser.add_argument("--block-report", help="chain report of the partition")
    parser.add_argument("--block-netlist", help="netlist of the partition")
    parser.add_argument("--sync-stages", type=int, required=True, help="synchronizer first stages in the design")
    parser.add_argument("--clock", default="clk", help="clock of every chain not named by --chain-clock")
    parser.add_argument("--chain-clock", action="append", default=[], help="INDEX=PORT for a chain on another clock")
    parser.add_argument("--db-edit", help="Tcl applied to the database before the trace (test cases)")
    parser.add_argument("--netlist-edit", help="Tcl applied after the trace, before the netlist is written "
                        "(test cases)")
    parser.add_argument("--only", default=",".join(CHECKS), help="checks to run, of " + ", ".join(CHECKS))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    selected = args.only.split(",")
    if not selected or not set(selected) <= set(CHECKS):
        parser.error(f"--only takes some of {', '.join(CHECKS)}")
    failures = {name: [] for name in CHECKS if name in selected}
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    level = "knifefish" if args.top else "channel_partition"
    say(f"{level} from {args.db}")

    # Check tools and inputs
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            return fail_all(failures, f"{tool} not found")
    inputs = [args.db]
    if args.top:
        if not args.block_report or not args.block_netlist:
            return fail_all(failures, "the top needs --block-report and --block-netlist")
        inputs += [args.block_report, args.block_netlist]
    inputs += [path for path in (args.db_edit, args.netlist_edit) if path]
    for path in inputs:
        if not os.path.isfile(path):
            return fail_all(failures, f"missing {path}")
    liberty = os.path.join(os.environ.get("PDK_ROOT", ""),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    if not os.path.isfile(liberty):
        return fail_all(failures, f"missing {liberty}")

    # Trace the chains and write the netlist
    report = os.path.join(out, "chains.txt")
    netlist = os.path.join(out, "netlist.v")
    for stale in (report, netlist):
        if os.path.exists(stale):
            os.remove(stale)
    env = dict(os.environ, SCAN_DB=os.path.abspath(args.db), SCAN_REPORT=report, SCAN_NETLIST=netlist,
               SCAN_DB_EDIT=os.path.abspath(args.db_edit) if args.db_edit else "",
               SCAN_NETLIST_EDIT=os.path.abspath(args.netlist_edit) if args.netlist_edit else "")
    if args.top:
        env.update(SCAN_BLOCK_MASTER="channel_partition", SCAN_BLOCK_REPORT=os.path.abspath(args.block_report))
    say("tracing chains in the database")
    error = run(["openroad", "-no_init", "-threads", str(args.threads), "-exit",
                 os.path.join(ROOT, "scripts/scan_chains.tcl")], os.path.join(out, "trace.log"), 600, env,
                ("Scan trace:", "Scan case:"))
    if error is None:
        with open(os.path.join(out, "trace.log")) as handle:
            tool_errors = [line.strip() for line in handle if "[ERROR" in line or line.startswith("Error")]
        if tool_errors:
            error = f"trace reported {tool_errors[0]}"
    if error is None and not (os.path.isfile(report) and os.path.isfile(netlist)):
        error = "trace wrote no report or netlist"
    if error:
        return fail_all(failures, error)
    try:
        chains, summary, sync_first, off_chain = read_report(report)
    except ValueError as problem:
        return fail_all(failures, str(problem))

    # List the chains
    say(f"{summary['flops']} flops, {summary['plain']} without scan, {summary['latches']} latches, "
        f"{summary['off_chain']} on no chain")
    for chain in chains:
        state = f", {chain['error']}" if chain["error"] else ""
        say(f"chain {chain['chain']:2d}: {chain['in']} to {chain['out']}, length {chain['length']}, "
            f"clock {','.join(chain['clocks']) or '-'}{', inverted' if chain['inverted'] else ''}, "
            f"last {chain['last']}{state}")
    for name, reason in sync_first:
        say(f"synchronizer first stage {name} ({reason})")

    # Clocks and chain ends
    expected_clocks = {index: args.clock for index in range(len(chains))}
    for entry in args.chain_clock:
        index, _, port = entry.partition("=")
        expected_clocks[int(index)] = port
    if "scan_clocks" in failures:
        failures["scan_clocks"] = check_clocks(chains, expected_clocks)
        say(f"clocks: {'fault' if failures['scan_clocks'] else 'one clock a chain, as expected'}")
    if "scan_ends" in failures:
        failures["scan_ends"] = check_ends(chains, sync_first, args.sync_stages)
        say(f"ends: {'fault' if failures['scan_ends'] else 'no chain ends on a synchronizer first stage'}")
    if "scan_shift" not in failures:
        return finish(failures)

    # Full scan
    shift = failures["scan_shift"]
    if summary["plain"]:
        shift.append(f"{summary['plain']} flops without scan")
    if summary["off_chain"]:
        shift.append(f"{summary['off_chain']} flops on no chain (first {off_chain[0]})")
    for chain in chains:
        if chain["error"]:
            shift.append(f"chain {chain['chain']} {chain['error']}")
    traced = [chain for chain in chains if not chain["error"]]
    if not traced:
        return finish(failures)

    # Cell views from Liberty, with the clock gate written by hand since Liberty gives it no function
    cells = os.path.join(out, "cells.v")
    say("cell views from Liberty")
    error = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                os.path.join(out, "cells.log"), 120, dict(os.environ, TMPDIR="/tmp"))
    if error:
        shift.append(error)
        return finish(failures)

    # Build the simulation
    # The C++ is compiled without optimization: the build dominates and the shift itself takes under a second.
    sources = [cells, os.path.join(ROOT, "tests/models/sg13g2_slgcp_1.sv"),
               os.path.join(ROOT, "tests/scan/sram_tieoff.v")]
    if args.top:
        sources.append(os.path.abspath(args.block_netlist))
    sources += [netlist, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    say(f"building the simulation of {len(chains)} chains with Verilator")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-DSCAN_CHAINS={len(chains)}", "--top-module", "scan_shift_tb", "--Mdir", objects, "-o", "sim"]
    if args.top:
        command.append("-DSCAN_TOP")
    error = run(command + sources, os.path.join(out, "build.log"), 900)
    if error:
        shift.append(error)
        return finish(failures)

    # Shift a pattern of the chain's length plus a margin through every chain, and out again
    cycles = max(2 * chain["length"] + PATTERN_MARGIN for chain in traced)
    if cycles > MAX_CYCLES:
        shift.append(f"{cycles} cycles needed, the testbench holds {MAX_CYCLES}")
        return finish(failures)
    dump = os.path.join(out, "shift.txt")
    if os.path.exists(dump):
        os.remove(dump)
    say(f"shifting for {cycles} cycles from a random start state")
    error = run([os.path.join(objects, "sim"), f"+cycles={cycles}", f"+dump={dump}", "+verilator+rand+reset+2",
                 "+verilator+seed+11"], os.path.join(out, "sim.log"), 300, echo="scan_shift_tb:")
    if error is None and not os.path.isfile(dump):
        error = "simulation wrote no result"
    if error:
        shift.append(error)
        return finish(failures)

    # Compare
    sequences = {}
    with open(dump) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("in", "out") or not fields[1].isdigit() \
                    or fields[2].strip("01"):
                shift.append(f"unparsed line in {dump}: {line[:60].strip()}")
                return finish(failures)
            sequences[(fields[0], int(fields[1]))] = fields[2]
    for chain in traced:
        complete = all(len(sequences.get((kind, chain["chain"]), "")) == cycles for kind in ("in", "out"))
        if not complete:
            shift.append(f"chain {chain['chain']} has no complete result")
            continue
        problem = compare(chain, sequences, cycles)
        if problem:
            shift.append(problem)
            say(problem)
        else:
            say(f"chain {chain['chain']:2d}: {chain['length'] + PATTERN_MARGIN} bits out of {chain['out']} "
                f"after exactly {chain['length']} cycles")
    return finish(failures)


if __name__ == "__main__":
    sys.exit(main())
