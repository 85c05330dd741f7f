#!/usr/bin/env python3
"""The engine's Liberty against its own routed timing, by port group, at SS and FF.

    python3 checks/liberty_compare.py [--liberty-ss LIB] [--liberty-ff LIB] [--out DIR]

The routed top is read with its netlist, the tile's Liberty of the corner, its SPEF and its SDC,
one corner an sta session (liberty_compare.tcl). The reports and logs are kept in --out,
build/checks/liberty by default.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from bisect import bisect_left
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
ROOT = CHECKS.parent
CORNERS = ("SS", "FF")
TIMEOUT_S = 1800

# An arc may differ from the routed timing by 10 ps either way. The model's own approximation
# (an output table built from the port's driver alone) stays within 5 ps of the routed figures
# once both are timed alike, and 10 ps is under a third of the 35 ps setup uncertainty, the
# margin an integrator keeps for everything that is not modelled.
TOLERANCE_PS = 10.0

# Outputs are timed into the SDC's set_load, which is read from the SDC below.
SDC = ROOT / "constraints/fre_top.sdc"

GROUPS = {
    "wr_data": ({"wr_data"}, {"clk"}),
    "write_handshake": ({"wr_valid", "wr_last", "wr_ready"}, {"clk"}),
    "cmd": ({"cmd_valid", "cmd_first", "cmd_last", "cmd_mask", "cmd_seed", "cmd_tag"}, {"clk"}),
    "hold": ({"hold"}, {"clk"}),
    "result": ({"res_ready", "res_valid", "res_data", "res_tag", "res_flags"}, {"clk"}),
    "apb": ({"paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot", "prdata", "pready",
             "pslverr"}, {"pclk"}),
    "scan": ({"scan_en", "scan_in", "scan_out"}, {"clk", "pclk"}),
}
# Ports left out, with the reason
NOT_COMPARED = {
    "clk": "clock", "pclk": "clock", "VDD": "supply", "VSS": "supply",
    "rst_n": "asynchronous reset, bounded by set_max_delay", "presetn": "asynchronous reset, bounded by set_max_delay",
}
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
ARC_LINE = re.compile(rf"arc (setup|hold|clock_to_output) (\S+) (clk|pclk) (rise|fall) ({NUMBER}|-) ({NUMBER}|-)")

failures = []


def report(ok, subject, text):
    print(f"LIBERTY {'PASS' if ok else 'FAIL'} {subject}: {text}", flush=True)
    if not ok:
        failures.append(subject)


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port):
    base = base_name(port)
    for group, (bases, _) in GROUPS.items():
        if base in bases:
            return group
    return None


def interpolate(axis, values, load):
    """Linear in load between the two nearest table points, as STA reads a one-axis table."""
    index = min(max(bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_liberty(path, load):
    """{(kind, port, clock, rise|fall): ps} of every port arc, outputs at load plus the pin's own capacitance."""
    if not path.is_file():
        raise ValueError(f"no Liberty {path}")
    text = path.read_text()
    chunks = re.split(r'^\s*pin\("([^"]+)"\) \{$', text, flags=re.M)
    pins = chunks[1::2]
    if not pins:
        raise ValueError(f"{path} has no pins")
    arcs = {}
    for pin, body in zip(pins, chunks[2::2]):
        body = re.split(r"^\s*bus\(", body, flags=re.M)[0]
        direction = re.search(r"direction : (input|output|inout);", body)
        capacitance = re.search(rf"capacitance : ({NUMBER});", body)
        if not direction or not capacitance:
            raise ValueError(f"{path}: pin {pin} has no direction or capacitance")
        for block in body.split("timing() {")[1:]:
            kind = re.search(r"timing_type : (\w+);", block)
            if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path") and pin in ("clk", "pclk"):
                continue
            related = re.search(r'related_pin : "(\w+)";', block)
            if not kind or kind.group(1) not in KINDS or not related:
                raise ValueError(f"{path}: pin {pin} has a timing group not understood: {block.strip()[:120]}")
            kind = KINDS[kind.group(1)]
            found = 0
            for edge in ("rise", "fall"):
                if kind == "clock_to_output":
                    table = re.search(rf'cell_{edge}\(\w+\) \{{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', block)
                    if table:
                        axis, values = numbers(table.group(1)), numbers(table.group(2))
                        if len(axis) != len(values) or len(axis) < 2:
                            raise ValueError(f"{path}: pin {pin} has a table not understood")
                        value = interpolate(axis, values, load + float(capacitance.group(1)))
                    else:
                        continue
                else:
                    scalar = re.search(rf'{edge}_constraint\(scalar\) \{{\s*values\("({NUMBER})"\);', block)
                    if not scalar:
                        continue
                    value = float(scalar.group(1))
                key = (kind, pin, related.group(1), edge)
                if key in arcs:
                    raise ValueError(f"{path}: {' '.join(key)} twice")
                arcs[key] = value
                found += 1
            if not found:
                raise ValueError(f"{path}: pin {pin} has a {kind} group without values")
    return pins, arcs


def sdc_load():
    match = re.search(rf"^set_load ({NUMBER}) \[all_outputs\]$", SDC.read_text(), re.M)
    if not match:
        raise ValueError(f"no set_load on all outputs in {SDC}")
    return float(match.group(1))


def run_sta(corner, args, out):
    log = out / f"routed_{corner.lower()}.log"
    text = out / f"routed_{corner.lower()}.txt"
    text.unlink(missing_ok=True)
    tile = getattr(args, f"tile_{corner.lower()}")
    env = {**os.environ, "LIBERTY_CORNER": corner, "LIBERTY_TILE": str(tile.resolve()),
           "LIBERTY_NETLIST": str(args.netlist.resolve()), "LIBERTY_SPEF": str(args.spef.resolve()),
           "LIBERTY_REPORT": str(text)}
    command = ["/usr/bin/time", "-f", "sta ran %e s, peak memory %M KB", "sta", "-no_init", "-no_splash",
               "-threads", str(args.threads), "-exit", str(CHECKS / "liberty_compare.tcl")]
    started = time.time()
    # sta runs under time in a process group of its own, so that a time-out stops both.
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            problem = process.wait(timeout=TIMEOUT_S) and f"exit status {process.returncode}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            problem = f"a time-out after {TIMEOUT_S} s"
    usage = re.findall(r"^sta ran .*", log.read_text(errors="replace"), re.M)
    print(f"LIBERTY NOTE {corner}: {usage[-1] if usage else f'sta ran {time.time() - started:.0f} s'}", flush=True)
    if problem:
        report(False, corner, f"sta stopped with {problem}, see {log}")
        return None
    return read_routed(corner, text)


def read_routed(corner, path):
    """{(kind, port, clock, rise|fall): (ps with the SDC's derates, ps without)}"""
    if not path.is_file():
        report(False, corner, f"no report {path}")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}" or lines[-1] != "end":
        report(False, corner, f"{path} does not hold one whole corner {corner}")
        return None
    arcs = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = ARC_LINE.fullmatch(line)
        if not match:
            report(False, corner, f"line {number} of {path} not understood: {line[:120]}")
            return None
        kind, port, clock, edge, routed, nominal = match.groups()
        if routed == "-" or nominal == "-":
            report(False, corner, f"{kind} {port} {clock} {edge} is timed only {'without' if routed == '-' else 'with'} derates")
            return None
        arcs[(kind, port, clock, edge)] = (float(routed), float(nominal))
    return arcs


def compare(corner, pins, liberty, routed):
    """One line for each group: the arc whose Liberty value is furthest from the routed one."""
    ports = set(pins) | {key[1] for key in routed}
    for port in sorted(ports):
        if group_of(port) is None and port not in NOT_COMPARED:
            report(False, corner, f"port {port} belongs to no group")
    for group, (_, clocks) in GROUPS.items():
        subject = f"{group} {corner}"
        keys_liberty = {key for key in liberty if group_of(key[1]) == group}
        keys_routed = {key for key in routed if group_of(key[1]) == group}
        if not keys_liberty and not keys_routed:
            report(False, subject, "no arc in the Liberty and no path in the routed timing")
            continue
        only_liberty = sorted(keys_liberty - keys_routed)
        only_routed = sorted(keys_routed - keys_liberty)
        if only_liberty or only_routed:
            first = (only_liberty or only_routed)[0]
            report(False, subject, f"{len(only_liberty)} arcs only in the Liberty, {len(only_routed)} only in the "
                   f"routed timing, first {' '.join(first)}")
            continue
        wrong_clock = sorted(key for key in keys_liberty if key[2] not in clocks)
        if wrong_clock:
            report(False, subject, f"{len(wrong_clock)} arcs against another clock than {'/'.join(sorted(clocks))}, "
                   f"first {' '.join(wrong_clock[0])}")
            continue
        # The engine's model carries the engine's own derates, so it is judged against the
        # routed timing with them, and the plain figure is printed beside it.
        differences = {key: liberty[key] - routed[key][0] for key in keys_liberty}
        worst = max(sorted(differences), key=lambda key: abs(differences[key]))
        plain = max((liberty[key] - routed[key][1] for key in sorted(keys_liberty)), key=abs)
        kinds = sorted({key[0] for key in keys_liberty})
        ports = len({key[1] for key in keys_liberty})
        ports = f"{ports} port{'s' if ports != 1 else ''}"
        kind, port, clock, edge = worst
        report(abs(differences[worst]) <= TOLERANCE_PS, subject,
               f"{len(keys_liberty)} arcs ({', '.join(kinds)}) on {ports}, worst {kind} {port} {edge} against "
               f"{clock}: Liberty {liberty[worst]:.1f} ps, routed with derates {routed[worst][0]:.1f} ps "
               f"(without {routed[worst][1]:.1f} ps), difference {differences[worst]:+.1f} ps (tolerance "
               f"{TOLERANCE_PS:.0f}); against the timing without derates {plain:+.1f} ps at most")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-ss", type=Path, default=ROOT / "build/fre_top/fre_top_ss.lib")
    parser.add_argument("--liberty-ff", type=Path, default=ROOT / "build/fre_top/fre_top_ff.lib")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/fre_top/6_final.v")
    parser.add_argument("--spef", type=Path, default=ROOT / "build/fre_top/6_final.spef")
    parser.add_argument("--tile-ss", type=Path, default=ROOT / "build/fre_tile/fre_tile_ss.lib")
    parser.add_argument("--tile-ff", type=Path, default=ROOT / "build/fre_tile/fre_tile_ff.lib")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/liberty")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for path in (args.netlist, args.spef, args.tile_ss, args.tile_ff):
        if not path.is_file():
            report(False, "inputs", f"no {path}")
    if failures:
        print(f"LIBERTY FAIL: {len(failures)} failures", flush=True)
        return 1
    try:
        load = sdc_load()
    except ValueError as error:
        report(False, "inputs", str(error))
        print(f"LIBERTY FAIL: {len(failures)} failures", flush=True)
        return 1

    left_out = {}
    for port, reason in NOT_COMPARED.items():
        left_out.setdefault(reason, []).append(port)
    for reason, ports in left_out.items():
        print(f"LIBERTY NOTE not compared: {', '.join(ports)} ({reason})", flush=True)

    for corner in CORNERS:
        try:
            pins, liberty = read_liberty(getattr(args, f"liberty_{corner.lower()}"), load)
        except ValueError as error:
            report(False, corner, str(error))
            continue
        routed = run_sta(corner, args, args.out)
        if routed is None:
            continue
        compare(corner, pins, liberty, routed)

    if failures:
        print(f"LIBERTY FAIL: {len(failures)} failures ({', '.join(failures)})", flush=True)
        return 1
    print(f"LIBERTY PASS: every group at {' and '.join(CORNERS)} within {TOLERANCE_PS:.0f} ps", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
