# ============================================================================
# integration_figures.py
# Figure tables of the integration notes, from a build
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = (("clk_core", "func"), ("clk_adc", "func"), ("pclk", "func"), ("clk_scan", "shift"))


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ============================================================================
# Clock-tree check
# ============================================================================

def clock_check(log):
    figures = {}
    mode = None
    for line in read(log).splitlines():
        heading = re.match(r"Clock trees of \S+, mode (\w+)", line)
        if heading:
            mode = heading.group(1)
            continue
        fields = line.split()
        if mode and len(fields) == 11 and fields[1] in CORNERS:
            clock, corner, insertion, skew = fields[0], fields[1], fields[4], fields[6]
            figures[(clock, mode, corner)] = (insertion, skew)
    if not figures:
        fail(f"no clock-tree table in {log}")
    rows = []
    for mode in ("func", "shift"):
        for clock in sorted({key[0] for key in figures if key[1] == mode}):
            row = [clock, mode]
            for corner in CORNERS:
                insertion, skew = figures.get((clock, mode, corner), ("-", "-"))
                row.append(f"{insertion} / {skew}")
            rows.append(row)
    return table(["Clock", "Mode", "Slow", "Typical", "Fast"], rows)


# ============================================================================
# Liberty views and interface constraints
# ============================================================================

def liberty_arcs(views):
    rows = []
    for clock, mode in CLOCKS:
        row = [clock, mode]
        for corner in CORNERS:
            text = read(views / f"pescara_fhr.{mode}.{corner}.lib")
            pin = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
            if not pin:
                fail(f"no pin {clock} in the {mode} {corner} view")
            arcs = {}
            for kind, value in re.findall(r"timing_type : (max|min)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.]+)\"\)", pin.group(1)):
                arcs[kind] = float(value)
            if set(arcs) != {"max", "min"}:
                fail(f"{clock} has no clock-tree arcs in the {mode} {corner} view")
            row.append(f"{arcs['max']:.3f} / {arcs['min']:.3f}")
        rows.append(row)
    return table(["Clock", "Mode", "Slow", "Typical", "Fast"], rows)


def interface_insertion(views):
    rows = []
    for clock, mode in CLOCKS:
        row = [clock, mode]
        for corner in CORNERS:
            text = read(views / f"pescara_fhr.{mode}.{corner}.sdc")
            late = re.search(r"insertion delay of %s at \w+, late: ([\d.]+) ns" % clock, text)
            early = re.search(r"insertion delay of %s at \w+, early: ([\d.]+) ns" % clock, text)
            row.append(f"{late.group(1)} / {early.group(1)}" if late and early else "-")
        if any(cell != "-" for cell in row[2:]):
            rows.append(row)
    return table(["Clock", "Mode", "Slow", "Typical", "Fast"], rows)


# ============================================================================
# IR drop, scan chains, view check
# ============================================================================

def ir_drop(report):
    checks = json.loads(read(report))["checks"]
    if "ir" not in checks:
        fail(f"no ir check in {report}")
    rows = []
    for item in checks["ir"]["items"]:
        match = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item["text"])
        if not match:
            fail(f"unread ir item: {item['text']}")
        rows.append([item["name"].split("/")[-1], f"{float(match.group(1)):.3f}% ({match.group(2)} mV)", "0.5%"])
    return table(["Rail", "Drop", "Share"], rows)


def scan_chains(chains):
    rows = []
    for line in read(chains).splitlines():
        match = re.match(r"chain (\d+) flops (\d+) lockups (\d+)", line)
        if match:
            rows.append(list(match.groups()))
    if not rows:
        fail(f"no chain in {chains}")
    return table(["Chain", "Flip-flops", "Lockups"], rows)


def view_check(log):
    rows = []
    resets = {}
    text = read(log)
    for mode in ("func", "shift"):
        for corner in CORNERS:
            compared = re.search(rf"^{mode} {corner}: (\d+) figures compared, worst difference ([\d.]+) ps", text, re.M)
            earliest = re.search(rf"^{mode} {corner}: earliest clock-to-output, view later than the block by up to ([\d.]+) ps \((\S+)\)", text, re.M)
            if not compared or not earliest:
                fail(f"no view check figures for {mode} {corner} in {log}")
            rows.append([mode, corner, compared.group(1), compared.group(2), f"{earliest.group(1)} ({earliest.group(2)})"])
            for port, bound in re.findall(rf"^{mode} {corner}: (\S+) is asynchronous, bounded in the block to ([\d.]+) ns", text, re.M):
                resets.setdefault(port, {})[corner] = bound
    if "view check passed" in text:
        verdict = "passed"
    elif "view check failed" in text:
        verdict = "failed"
    else:
        fail(f"no verdict of the view check in {log}")
    views = table(["Mode", "Corner", "Figures", "Difference (ps)", "Earliest output (ps)"], rows)
    bounds = table(["Reset", "Slow", "Typical", "Fast"],
                   [[port] + [resets[port].get(corner, "-") for corner in CORNERS] for port in sorted(resets)])
    return views, bounds, verdict


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="figure tables of doc/integration.rst, section 11")
    parser.add_argument("--build", default="build/pescara_fhr", type=Path)
    parser.add_argument("--signoff", default="build/signoff/pescara_fhr/report.json", type=Path)
    parser.add_argument("--clock-log", required=True, type=Path, help="output of make check-clock-tree")
    parser.add_argument("--view-log", required=True, type=Path, help="output of make check-views")
    args = parser.parse_args()

    views, bounds, verdict = view_check(args.view_log)
    sections = [
        ("clock-tree check, insertion / skew (ns)", clock_check(args.clock_log)),
        ("Liberty clock-tree arcs, latest / earliest (ns)", liberty_arcs(args.build / "views")),
        ("interface constraints, insertion late / early (ns)", interface_insertion(args.build / "views")),
        ("static IR drop", ir_drop(args.signoff)),
        ("scan chains", scan_chains(args.build / "reports" / "4_scan.chains.rpt")),
        (f"view check, {verdict}", views),
        ("reset bounds in the block, func (ns)", bounds),
    ]
    for title, body in sections:
        print(f"{title}\n\n{body}\n")


if __name__ == "__main__":
    main()
