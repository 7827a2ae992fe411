#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
BENCH = REPO / "tests" / "scan_flush"
CHAINS = 8

# Shift cycles beyond the longest reported chain. A chain up to about this
# much longer than its report is still measured, a longer one shows no match.
MARGIN = 256

# the shortest stretch of scan_out that may decide a chain's length
MINIMUM_WINDOW = 64

FLOP_CELL = re.compile(r"sg13g2_s?dfr\w*|sg13g2_sdfbbp\w*")
LATCH_CELL = re.compile(r"sg13g2_dl[hl]\w*")
STATEMENT = re.compile(r"^ *(sg13g2_\w+|RM_\w+) +(\\\S+ |\S+) *\((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class CheckError(Exception):
    pass


def run(command, log, environment=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        print("\n".join(tail))
        raise CheckError(f"{command[0]} failed with code {result.returncode}, see {log}")


# ============================================================================
# Chain report and netlist
# ============================================================================

def read_chains(path):
    if not path.is_file():
        raise CheckError(f"chain report {path} not found")
    chains = {}
    pattern = re.compile(r"chain\s+(\d+)\s+flops\s+(\d+)\s+lockups\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = pattern.match(line.strip())
        if not match:
            raise CheckError(f"chain report line not understood: {line}")
        index = int(match.group(1))
        chains[index] = {
            "flops": int(match.group(2)),
            "lockups": int(match.group(3)),
            "first": match.group(4),
            "last": match.group(5),
        }
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"chain report lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return [chains[index] for index in range(CHAINS)]


def instances(text):
    found = []
    for match in STATEMENT.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        found.append({
            "start": match.start(),
            "end": match.end(),
            "cell": match.group(1),
            "name": match.group(2).strip(),
            "pins": pins,
        })
    return found


# A Verilog escaped name starts with a backslash, a database name escapes
# its slashes and brackets one by one.
def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def netlist_figures(cells, chains):
    flops = [cell for cell in cells if FLOP_CELL.fullmatch(cell["cell"])]
    latches = [cell for cell in cells if LATCH_CELL.fullmatch(cell["cell"])]
    macros = sorted({cell["cell"] for cell in cells if cell["cell"].startswith("RM_")})
    names = {plain_name(cell["name"]) for cell in flops}
    missing = []
    for index, chain in enumerate(chains):
        for end in ("first", "last"):
            if plain_name(chain[end]) not in names:
                missing.append(f"chain {index} {end} {chain[end]}")
    return flops, latches, macros, missing


def write_netlist(database, netlist, work):
    if not database.is_file():
        raise CheckError(f"database {database} not found")
    environment = dict(os.environ, FLUSH_DB=str(database), FLUSH_NETLIST=str(netlist))
    run(["openroad", "-no_splash", "-exit", "-threads", "4", str(BENCH / "write_netlist.tcl")],
        work / "write_netlist.log", environment)


# ============================================================================
# Cell models and simulator build
# ============================================================================

def write_models(work, macros):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cell_library = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    macro_libraries = [kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in macros]
    for library in [cell_library] + macro_libraries:
        if not library.is_file():
            raise CheckError(f"Liberty file {library} not found")

    # the clock gate and lockup latch come from cell_models.sv
    script = (
        f"read_liberty -ignore_miss_func {cell_library}; "
        "delete sg13g2_dllrq_1 sg13g2_slgcp_1; "
        f"write_verilog -noattr {work / 'kit_models.v'}; "
        "design -reset; "
    )
    if macro_libraries:
        script += (
            "read_liberty -lib " + " ".join(str(library) for library in macro_libraries) + "; "
            f"write_verilog -noattr -blackboxes {work / 'macro_stubs.v'}"
        )
    else:
        (work / "macro_stubs.v").write_text("")
    run(["yosys", "-q", "-p", script], work / "models.log")


def build(work, netlist):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "--timescale", "1ns/1ps",
        "--top-module", "scan_flush_tb",
        "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Mdir", str(objects),
        str(BENCH / "cell_models.sv"),
        str(work / "kit_models.v"),
        str(work / "macro_stubs.v"),
        str(netlist),
        str(BENCH / "scan_flush_tb.sv"),
    ]
    run(command, work / "build.log")
    return objects / "Vscan_flush_tb"


# ============================================================================
# Flush pattern and simulation
# ============================================================================

# A run of eight ones and the chain number, then 0011 repeated. The pattern
# has at most two ones in a row, so the marker fixes the shift length, and
# the chain number shows two swapped chains of equal length.
def flush_pattern(index, cycles):
    marker = "1" * 8 + format(index, "04b")
    repeat = "0011" * (cycles // 4 + 1)
    return (marker + repeat)[:cycles]


def simulate(binary, work, patterns, cycles, seed):
    stimulus = work / "stimulus.mem"
    response = work / "response.txt"
    with open(stimulus, "w") as output:
        for t in range(cycles):
            output.write("".join(patterns[index][t] for index in reversed(range(CHAINS))) + "\n")
    response.unlink(missing_ok=True)
    run([str(binary),
         f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}",
         "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        work / "simulation.log")

    lines = response.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(r"[01]{8}", line) for line in lines):
        raise CheckError(f"response {response} holds {len(lines)} valid lines of {cycles}")
    return ["".join(line[CHAINS - 1 - index] for line in lines) for index in range(CHAINS)]


# The shortest delay at which scan_out repeats scan_in for the rest of the
# run is the chain's shift length.
def measured_length(pattern, response):
    cycles = len(pattern)
    for delay in range(cycles - MINIMUM_WINDOW + 1):
        if response[delay:] == pattern[:cycles - delay]:
            return delay
    return None


def flush(netlist, chains, work, seed):
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlist against the report
    text = netlist.read_text()
    cells = instances(text)
    flops, latches, macros, missing = netlist_figures(cells, chains)
    failures = [f"{entry} is not a flop of the netlist" for entry in missing]

    # models, build, shift
    write_models(work, macros)
    binary = build(work, netlist)
    cycles = max(chain["flops"] for chain in chains) + MARGIN
    patterns = [flush_pattern(index, cycles) for index in range(CHAINS)]
    responses = simulate(binary, work, patterns, cycles, seed)

    # per chain
    print(f"{'chain':>5}  {'report':>6}  {'shifted':>7}  {'checked':>7}  {'mismatches':>10}  result")
    shifted_total = 0
    for index, chain in enumerate(chains):
        expected = chain["flops"]
        length = measured_length(patterns[index], responses[index])
        mismatches = sum(1 for t in range(expected, cycles)
                         if responses[index][t] != patterns[index][t - expected])
        checked = cycles - expected
        good = length == expected and mismatches == 0
        shifted_total += length or 0
        shown = "none" if length is None else str(length)
        print(f"{index:>5}  {expected:>6}  {shown:>7}  {checked:>7}  {mismatches:>10}  {'pass' if good else 'FAIL'}")
        if length is None:
            failures.append(f"chain {index} repeats its pattern at no shift length up to {cycles - MINIMUM_WINDOW}")
        elif not good:
            failures.append(f"chain {index} shifts {length} stages where the report gives {expected}")

    # every flop on a chain
    reported_total = sum(chain["flops"] for chain in chains)
    if reported_total != len(flops):
        failures.append(f"the chains hold {reported_total} flops of the netlist's {len(flops)}")
    reported_lockups = sum(chain["lockups"] for chain in chains)
    lockups = sum(1 for latch in latches if latch["cell"] == "sg13g2_dllrq_1")
    if reported_lockups != lockups:
        failures.append(f"the report gives {reported_lockups} lockup latches, the netlist holds {lockups}")

    for failure in failures:
        print(f"  {failure}")
    seconds = time.time() - started
    figures = (f"{CHAINS} chains, {shifted_total} of {len(flops)} flops shifted, "
               f"{lockups} lockup latches, {cycles} cycles, {seconds:.0f} s")
    return not failures, figures


# ============================================================================
# Planted faults
# ============================================================================

# The flop after the report's first flop of chain 0 takes that flop's scan
# input instead, so chain 0 loses one stage.
def skip_flop(text, chains):
    cells = instances(text)
    flops = [cell for cell in cells if FLOP_CELL.fullmatch(cell["cell"])]
    by_name = {plain_name(cell["name"]): cell for cell in flops}
    first = by_name.get(plain_name(chains[0]["first"]))
    pairs = [(first, cell) for cell in flops
             if first and cell is not first and cell["pins"].get("SCD") == first["pins"]["Q"]]
    if not pairs:
        by_output = {cell["pins"]["Q"]: cell for cell in flops}
        pairs = [(by_output[cell["pins"]["SCD"]], cell) for cell in flops
                 if cell["pins"].get("SCD") in by_output and by_output[cell["pins"]["SCD"]] is not cell]
    if not pairs:
        raise CheckError("no flop takes its scan input straight from another flop")
    skipped, following = pairs[0]
    source = skipped["pins"]["SCD"]
    if source.startswith("\\"):
        source += " "
    statement = text[following["start"]:following["end"]]
    statement = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({source})", statement)
    note = f"{following['name']} takes the scan input of {skipped['name']}"
    return text[:following["start"]] + statement + text[following["end"]:], note


# scan_in[a] and scan_in[b] trade places, on two chains of equal length if any
def swap_chains(text, chains):
    pairs = [(a, b) for a in range(CHAINS) for b in range(a + 1, CHAINS)
             if chains[a]["flops"] == chains[b]["flops"]]
    a, b = pairs[0] if pairs else (0, 1)
    swapped = {f"scan_in[{a}]": f"scan_in[{b}]", f"scan_in[{b}]": f"scan_in[{a}]"}
    text = re.sub(r"scan_in\[\d\]", lambda match: swapped.get(match.group(0), match.group(0)), text)
    return text, f"scan_in[{a}] and scan_in[{b}] swapped"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("netlist", nargs="?", default="build/pescara_fhr/8_final.v",
                        help="netlist, or a stage database (.odb) to write one from")
    parser.add_argument("--chains", default="build/pescara_fhr/reports/4_scan.chains.rpt",
                        help="chain report")
    parser.add_argument("--work", default="build/flush", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--selftest", action="store_true",
                        help="also plant a skipped flop and two swapped chains, each of which must fail")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    netlist = Path(arguments.netlist).resolve()
    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        chains = read_chains(Path(arguments.chains))

        work.mkdir(parents=True, exist_ok=True)
        if netlist.suffix == ".odb":
            written = work / (netlist.stem + ".v")
            write_netlist(netlist, written, work)
            netlist = written
        if not netlist.is_file():
            raise CheckError(f"netlist {netlist} not found")

        print(f"netlist {netlist}")
        passed, figures = flush(netlist, chains, work / "clean", arguments.seed)
        if not arguments.selftest:
            print(f"{'PASS' if passed else 'FAIL'} scan flush: {figures}")
            return 0 if passed else 1

        # each planted fault must fail
        text = netlist.read_text()
        caught = 0
        faults = (("skip", skip_flop), ("swap", swap_chains))
        for name, plant in faults:
            planted, note = plant(text, chains)
            copy = work / name / netlist.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(planted)
            print(f"fault {name}: {note}")
            fault_passed, fault_figures = flush(copy, chains, work / name, arguments.seed)
            print(f"fault {name} {'not caught' if fault_passed else 'caught'}: {fault_figures}")
            caught += 0 if fault_passed else 1
        good = passed and caught == len(faults)
        print(f"{'PASS' if good else 'FAIL'} scan flush self-test: clean netlist "
              f"{'passes' if passed else 'fails'}, {caught} of {len(faults)} planted faults caught")
        return 0 if good else 1
    except CheckError as error:
        print(f"FAIL scan flush: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
