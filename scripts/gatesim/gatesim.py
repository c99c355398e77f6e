#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

import prepare_models

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(SCRIPT_DIR))
MEMORY_MODELS = [
    os.path.join(REPOSITORY, "rtl/models/fakeram_256x64.sv"),
    os.path.join(REPOSITORY, "rtl/models/fakeram7_128x64.sv"),
]
CHAIN_COUNT = 16
CHAIN_HEADER = ["chain", "position", "instance", "kind", "clock"]
CLOCKS = ["clk", "cfg_clk"]

BUILD_TIMEOUT = 1800                    # s
RUN_TIMEOUT = 900                       # s

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class CheckFailure(Exception):
    pass


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckFailure(f"{what} {path} is missing")


# NETLIST
def netlist_cells(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise CheckFailure(f"no cell instance found in {path}")
    return cells


# CHAINS FILE
def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != CHAIN_HEADER:
            raise CheckFailure(f"{path}: header {header} is not {CHAIN_HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit():
                raise CheckFailure(f"{path} line {number}: cannot parse '{line.rstrip()}'")
            chain, position, instance, kind, clock = fields
            elements = chains.setdefault(int(chain), [])
            if clock not in CLOCKS:
                raise CheckFailure(f"{path} line {number}: unknown clock '{clock}'")
            if kind == "flop":
                flops = sum(1 for element in elements if element[2] == "flop")
                if position != str(flops):
                    raise CheckFailure(f"{path} line {number}: position {position}, expected {flops}")
            elif kind == "lockup":
                if position != "-":
                    raise CheckFailure(f"{path} line {number}: a lockup latch has position '-', not '{position}'")
            else:
                raise CheckFailure(f"{path} line {number}: unknown kind '{kind}'")
            elements.append((position, instance, kind, clock))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckFailure(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return [chains[chain] for chain in range(CHAIN_COUNT)]


# A lockup latch stands exactly where the clock changes, holds the clock of
# the flop ahead of it, and no chain starts or ends on one.
def check_chain_structure(chains, cells):
    for chain, elements in enumerate(chains):
        lockups = [index for index, element in enumerate(elements) if element[2] == "lockup"]
        if len(lockups) > 1:
            raise CheckFailure(f"chain {chain}: {len(lockups)} lockup latches, the testbench peeks at one")
        for index, (position, instance, kind, clock) in enumerate(elements):
            master = cells.get(instance)
            if master is None:
                raise CheckFailure(f"chain {chain} position {position}: {instance} is not in the netlist")
            expected = "SDFH" if kind == "flop" else "DLL"
            if not master.startswith(expected):
                raise CheckFailure(f"chain {chain}: {instance} is a {master}, expected {expected}*")
            if kind == "lockup":
                if index == 0 or index == len(elements) - 1:
                    raise CheckFailure(f"chain {chain}: starts or ends on a lockup latch")
                before = elements[index - 1]
                after = elements[index + 1]
                if before[2] != "flop" or after[2] != "flop" or before[3] == after[3] or clock != before[3]:
                    raise CheckFailure(f"chain {chain}: lockup latch {instance} between {before[3]} and {after[3]} flops, clocked as {clock}")
            elif index > 0 and elements[index - 1][2] == "flop" and elements[index - 1][3] != clock:
                raise CheckFailure(f"chain {chain} position {position}: clock changes from {elements[index - 1][3]} to {clock} without a lockup latch")


def escaped(instance):
    return f"\\{instance} "


def lookup_function(name, values):
    lines = [f"function automatic int {name}(input int chain);", "  case (chain)"]
    lines += [f"    {chain}: return {value};" for chain, value in enumerate(values)]
    lines += ["    default: return -1;", "  endcase", "endfunction"]
    return lines


def write_chain_include(chains, path):
    lengths = []
    lockup_after = []
    peeks = []
    for chain, elements in enumerate(chains):
        flops = 0
        after = None
        for position, instance, kind, clock in elements:
            if kind == "flop":
                peeks.append(f"assign flop_qn[{chain}][{position}] = dut.{escaped(instance)}.QN;")
                flops += 1
            else:
                after = flops - 1
                peeks.append(f"assign lockup_q[{chain}] = dut.{escaped(instance)}.Q;")
                peeks.append(f"assign lockup_d[{chain}] = dut.{escaped(instance)}.D;")
        if after is None:
            peeks.append(f"assign lockup_q[{chain}] = 1'b0;")
            peeks.append(f"assign lockup_d[{chain}] = 1'b0;")
        lengths.append(flops)
        lockup_after.append(after)
    lines = [
        "// Generated by scripts/gatesim/gatesim.py from the chains file. Do not edit.",
        f"localparam int CHAIN_COUNT = {CHAIN_COUNT};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        *lookup_function("chain_length", lengths),
        *lookup_function("lockup_after", [-1 if after is None else after for after in lockup_after]),
        "wire flop_qn [CHAIN_COUNT][MAX_LENGTH];",
        "wire lockup_q [CHAIN_COUNT];",
        "wire lockup_d [CHAIN_COUNT];",
    ] + peeks
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")
    return lengths, lockup_after


# TOOLS
def run(command, log_path, timeout, what):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{what} timed out after {timeout} s (see {log_path})")
        except FileNotFoundError:
            raise CheckFailure(f"{what}: {command[0]} not found")
    seconds = time.monotonic() - start
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail)
        raise CheckFailure(f"{what} exited with {result.returncode} (see {log_path})")
    return text, seconds


def prepare(work_dir, netlist):
    require_file(netlist, "netlist")
    for model in MEMORY_MODELS:
        require_file(model, "memory model")
    os.makedirs(work_dir, exist_ok=True)
    cells = os.path.join(work_dir, "asap7_cells.v")
    prepare_models.write_models(prepare_models.default_kit(), cells)
    return [cells] + MEMORY_MODELS + [netlist]


# The C++ of a whole netlist builds in a third of the time without
# optimization, and the short runs do not win it back.
def verilator_build(top, sources, work_dir, threads):
    command = ["verilator", "--binary", "-j", str(threads), "--top-module", top,
               "--Mdir", os.path.join(work_dir, "obj"), "-o", top,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{work_dir}", f"-I{SCRIPT_DIR}",
               *sources]
    _, seconds = run(command, os.path.join(work_dir, "build.log"), BUILD_TIMEOUT, "Verilator build")
    return os.path.join(work_dir, "obj", top), seconds


def icarus_build(top, sources, work_dir):
    binary = os.path.join(work_dir, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-s", top, "-o", binary, f"-I{work_dir}", *sources]
    _, seconds = run(command, os.path.join(work_dir, "build.log"), BUILD_TIMEOUT, "Icarus build")
    return binary, seconds


# The testbench prints its lines with its own name, at most 20 errors, and a
# count of every error before its verdict.
def testbench_result(text, name, work_dir):
    prefix = f"{name}:"
    lines = [line for line in text.splitlines() if line.startswith(prefix)]
    for line in lines:
        print(line)
    errors = [line.split(" ERROR ", 1)[1] for line in lines if " ERROR " in line]
    counts = [int(count) for count in re.findall(r"(\d+) errors$", "\n".join(lines), re.M)]
    if f"{name}: PASS" not in lines or errors or not counts or counts[-1] != 0:
        verdicts = [line.split("FAIL", 1)[1].strip() for line in lines if line.startswith(f"{name}: FAIL")]
        if verdicts and verdicts[-1]:
            message = verdicts[-1]
        elif counts:
            message = f"{counts[-1]} errors in the testbench"
        else:
            message = "the testbench gave no verdict"
        if errors:
            message += f", first: {errors[0]}"
        raise CheckFailure(f"{message} (see {work_dir}/run.log)")


# SCAN SHIFT
def scan_sim(args):
    if not args.chains:
        raise CheckFailure("no chains file given")
    require_file(args.chains, "chains file")
    sources = prepare(args.dir, args.netlist)
    chains = read_chains(args.chains)
    check_chain_structure(chains, netlist_cells(args.netlist))
    lengths, lockup_after = write_chain_include(chains, os.path.join(args.dir, "scan_chains.svh"))

    binary, build_seconds = verilator_build("scan_tb", [os.path.join(SCRIPT_DIR, "scan_tb.sv")] + sources,
                                            args.dir, args.threads)
    text, run_seconds = run([binary, f"+seed={args.seed}"], os.path.join(args.dir, "run.log"), RUN_TIMEOUT, "scan simulation")
    testbench_result(text, "scan_tb", args.dir)
    lockups = sum(1 for after in lockup_after if after is not None)
    print(f"scan_sim: build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    return (f"{CHAIN_COUNT} chains, {sum(lengths)} flops and {lockups} lockup latch"
            f"{'es' if lockups != 1 else ''}, lengths {min(lengths)} to {max(lengths)}, every element in order")


# FOUR-STATE RESET
def four_state_sim(args):
    sources = prepare(args.dir, args.netlist)
    binary, build_seconds = icarus_build("four_state_tb", [os.path.join(SCRIPT_DIR, "four_state_tb.sv")] + sources, args.dir)
    text, run_seconds = run(["vvp", "-n", binary], os.path.join(args.dir, "run.log"), RUN_TIMEOUT, "four-state simulation")
    testbench_result(text, "four_state_tb", args.dir)
    print(f"four_state_sim: build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    counts = re.search(r"(\d+) core and (\d+) configuration cycles checked, (\d+) zero-model decisions", text)
    return (f"dec_valid, ft_out_valid, cfg_ack and cfg_rdata known in {counts.group(1)} core and {counts.group(2)}"
            f" configuration cycles from the 8th reset cycle on, {counts.group(3)} zero-model decisions")


# FEEDTHROUGH
def feedthrough_sim(args):
    sources = prepare(args.dir, args.netlist)
    binary, build_seconds = icarus_build("feedthrough_tb", [os.path.join(SCRIPT_DIR, "feedthrough_tb.sv")] + sources, args.dir)
    text, run_seconds = run(["vvp", "-n", binary, f"+seed={args.seed}"], os.path.join(args.dir, "run.log"), RUN_TIMEOUT,
                            "feedthrough simulation")
    testbench_result(text, "feedthrough_tb", args.dir)
    print(f"feedthrough_sim: build {build_seconds:.0f} s, run {run_seconds:.0f} s")
    counts = re.search(r"(\d+) cycles checked, (\d+) valid words", text)
    return f"{counts.group(1)} cycles, ft_out two cycles after ft_in in every one, {counts.group(2)} valid words, a core reset in mid-traffic"


CHECKS = {"scan_sim": scan_sim, "four_state_sim": four_state_sim, "feedthrough_sim": feedthrough_sim}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.dir = os.path.abspath(os.path.join(args.dir, args.check))
    try:
        summary = CHECKS[args.check](args)
    except CheckFailure as failure:
        print(f"{args.check}: FAIL {failure}")
        sys.exit(1)
    except Exception as failure:
        print(f"{args.check}: FAIL {type(failure).__name__}: {failure}")
        sys.exit(1)
    print(f"{args.check}: PASS {summary}")


if __name__ == "__main__":
    main()
