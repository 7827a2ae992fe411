#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state reset check of a pescara_fhr netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "reset_xcheck" / "reset_xcheck_tb.sv"
DEFAULT_NETLIST = ROOT / "build" / "pescara_fhr" / "8_final.v"
BUILD = ROOT / "build" / "xcheck"

FLOP = re.compile(r"sg13g2_s?df\w+")
LATCH = re.compile(r"sg13g2_dl[lh]\w+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
MACRO = re.compile(r"RM_IHPSG13_\w+")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

NETLIST_TCL = """\
read_db $::env(XCHECK_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(XCHECK_NETLIST)
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


# ============================================================================
# Netlist
# ============================================================================

def netlist_from_database(database, out, timeout):
    script = out / "write_netlist.tcl"
    script.write_text(NETLIST_TCL)
    netlist = out / "netlist.v"
    env = dict(os.environ, XCHECK_DB=str(database), XCHECK_NETLIST=str(netlist))
    run(["openroad", "-no_splash", "-exit", "-threads", "4", str(script)],
        out / "write_netlist.log", timeout, env=env)
    return netlist


def instances(text):
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise CheckError("the netlist must hold exactly one module, pescara_fhr")
    header = re.search(r"^\s*module\s+pescara_fhr\b.*?\);", text, re.M | re.S)
    if not header:
        raise CheckError("the netlist holds no module pescara_fhr")
    position = header.end()
    body = text[position:]
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            pins = dict(CONNECTION.findall(match.group(3)))
            yield match.group(1), match.group(2), pins, position, position + len(statement)
        position += len(statement) + 1


def reference(name, pin):
    if name.startswith("\\"):
        return f"dut.{name} .{pin}"
    return f"dut.{name}.{pin}"


def state_include(cells, path):
    lines = ["task automatic count_state();"]
    counts = Counter()
    for cell, name, pins, _, _ in cells:
        if FLOP.fullmatch(cell) and "Q" in pins:
            kind, pin = "flops", "Q"
        elif LATCH.fullmatch(cell):
            kind, pin = "latches", "Q"
        elif GATE.fullmatch(cell):
            kind, pin = "gates", "int_fwire_int_GATE"
        elif MACRO.fullmatch(cell):
            kind, pin = "macros", "A_DOUT"
        else:
            continue
        counts[kind] += 1
        plain = name.lstrip("\\")
        lines.append(f"    if (unknown({reference(name, pin)})) begin")
        lines.append(f"        {kind}_unknown = {kind}_unknown + 1;")
        lines.append(f"        $fdisplay(unknown_list, \"{kind} {plain}\");")
        lines.append("    end")
    for kind in ("flops", "latches", "gates", "macros"):
        lines.insert(1, f"    {kind}_total = {counts[kind]};")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")
    return counts


def plant_fault(text, cells, port):
    # Follow the port back through buffers to the flop that drives it.
    drivers = {}
    for cell, name, pins, start, end in cells:
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins, start, end)
    net = port
    for _ in range(8):
        if net not in drivers:
            raise CheckError(f"no driver found for {net}")
        cell, name, pins, start, end = drivers[net]
        if FLOP.fullmatch(cell):
            break
        if not PASS_THROUGH.fullmatch(cell):
            raise CheckError(f"{port} is driven through {cell} {name}")
        net = pins["A"]
    else:
        raise CheckError(f"no flop found behind {port}")

    statement = text[start:end]
    planted = re.sub(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", statement, count=1)
    if planted == statement:
        raise CheckError(f"{name} has no RESET_B connection")
    return text[:start] + planted + text[end:], name


# ============================================================================
# Simulation
# ============================================================================

def cell_models(out):
    # The kit's flops and latches switch Q in the same time step as their
    # clock, so a flop behind a deeper clock tree would already sample the
    # new value. The run-time copy gives Q and Q_N 10 ps of delay.
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    source = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    primitives = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
    if not source.is_file() or not primitives.is_file():
        raise CheckError(f"kit cell models not found under {kit}")
    text = source.read_text()
    delayed, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\)", r"buf #(0.01) (\1, \2)", text)
    if count == 0:
        raise CheckError("no flop output found in the kit's cell models")
    models = out / "sg13g2_stdcell_delayed.v"
    models.write_text(delayed)
    return [models, primitives], kit / "sg13g2_sram" / "verilog"


def simulate(netlist, out, cycles, timeout):
    text = netlist.read_text()
    cells = list(instances(text))
    if not cells:
        raise CheckError(f"no cell instances found in {netlist}")
    counts = state_include(cells, out / "reset_xcheck_state.vh")

    models, macro_dir = cell_models(out)
    macros = sorted({cell for cell, *_ in cells if MACRO.fullmatch(cell)})
    macro_files = [macro_dir / f"{macro}.v" for macro in macros]
    macro_files.append(macro_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in macro_files:
        if not path.is_file():
            raise CheckError(f"macro model {path} not found")

    # FUNCTIONAL selects the macros' models without timing checks.
    start = time.time()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", str(out), "-s", "reset_xcheck_tb",
               "-o", str(out / "reset_xcheck.vvp"), str(TESTBENCH), str(netlist)]
    command += [str(path) for path in models + macro_files]
    run(command, out / "compile.log", timeout)
    compile_seconds = time.time() - start

    start = time.time()
    run(["vvp", "-n", str(out / "reset_xcheck.vvp"), f"+cycles={cycles}"],
        out / "simulate.log", timeout, cwd=out)
    simulate_seconds = time.time() - start

    log = (out / "simulate.log").read_text()
    summary = re.search(r"summary (.*)", log)
    if not summary:
        raise CheckError(f"the testbench wrote no summary, see {out / 'simulate.log'}")
    figures = {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", summary.group(1))}
    for line in log.splitlines():
        if line.startswith("reset_xcheck:") and "summary" not in line:
            print(line)
    print(f"reset_xcheck: cells {len(cells)}, flops {counts['flops']}, latches {counts['latches']}, "
          f"clock gates {counts['gates']}, macros {counts['macros']}")
    print(f"reset_xcheck: compile {compile_seconds:.0f} s, simulation {simulate_seconds:.0f} s")

    units = Counter()
    for line in (out / "unknown_state.txt").read_text().splitlines():
        kind, name = line.split(" ", 1)
        if kind == "flops":
            units[name.split("/", 1)[0] if "/" in name else "top"] += 1
    if units:
        print("reset_xcheck: unknown flops by unit: "
              + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    return figures, log


def verdict(figures, label):
    wanted = ("control_unknown", "alive", "core_samples", "apb_samples", "flops_unknown", "flops_total")
    missing = [key for key in wanted if key not in figures]
    if missing:
        return False, f"FAIL {label}: summary lacks {', '.join(missing)}"
    text = (f"{figures['control_unknown']} unknown control samples in {figures['core_samples']} core "
            f"and {figures['apb_samples']} pclk edges, {figures['flops_unknown']} of "
            f"{figures['flops_total']} flops unknown")
    if figures["core_samples"] == 0 or figures["apb_samples"] == 0:
        return False, f"FAIL {label}: no edge was checked ({text})"
    if not figures["alive"]:
        return False, f"FAIL {label}: ID and STATUS reads after reset went wrong ({text})"
    if figures["control_unknown"]:
        return False, f"FAIL {label}: {text}"
    return True, f"PASS {label}: {text}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a pescara_fhr netlist")
    parser.add_argument("netlist", nargs="?", default=str(DEFAULT_NETLIST),
                        help="gate-level Verilog netlist, or an OpenROAD database (.odb)")
    parser.add_argument("--out", help="run folder, default build/xcheck/<netlist name>")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles after rst_core_n rises")
    parser.add_argument("--timeout", type=int, default=240, help="seconds allowed for each tool")
    parser.add_argument("--selftest", action="store_true",
                        help="tie RESET_B of the m_axis_tvalid flop high and expect a failure")
    args = parser.parse_args()

    source = Path(args.netlist).resolve()
    name = source.stem + ("_selftest" if args.selftest else "")
    out = Path(args.out).resolve() if args.out else BUILD / name
    label = "reset_xcheck selftest" if args.selftest else "reset_xcheck"
    started = time.time()

    try:
        if not source.is_file():
            raise CheckError(f"{source} does not exist")
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise CheckError("Icarus Verilog (iverilog, vvp) is not installed")
        out.mkdir(parents=True, exist_ok=True)
        for stale in ("simulate.log", "unknown_state.txt", "reset_xcheck.vvp"):
            (out / stale).unlink(missing_ok=True)

        netlist = source
        if source.suffix == ".odb":
            netlist = netlist_from_database(source, out, args.timeout)
        print(f"reset_xcheck: netlist {netlist}")

        if args.selftest:
            text = netlist.read_text()
            text, flop = plant_fault(text, list(instances(text)), "m_axis_tvalid")
            netlist = out / "planted.v"
            netlist.write_text(text)
            print(f"reset_xcheck: planted RESET_B = 1 on {flop.lstrip(chr(92))}")

        figures, log = simulate(netlist, out, args.cycles, args.timeout)
        passed, line = verdict(figures, "reset_xcheck")
    except CheckError as error:
        print(f"FAIL {label}: {error}")
        return 1

    seconds = time.time() - started
    if args.selftest:
        caught = not passed and re.search(r"unknown m_axis_tvalid [1-9]", log)
        state = "caught" if caught else "not caught"
        print(f"{'PASS' if caught else 'FAIL'} {label}: planted fault {state}, "
              f"{line.split(': ', 1)[1]} ({seconds:.0f} s)")
        return 0 if caught else 1

    print(f"{line} ({seconds:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
