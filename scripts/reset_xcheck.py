#!/usr/bin/env python3
"""Four-state reset check: no control output of dsu_top or dsu_slice is unknown after reset."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

from scan_shift_check import cell_models

LEVELS = {
    "dsu_top": {"header": "top/dsu_top.sv", "slice": 0, "dirs": ["models", "common", "slice", "top"]},
    "dsu_slice": {"header": "slice/dsu_slice.sv", "slice": 1, "dirs": ["models", "common", "slice"]},
}

# An output of this many bits or more is a data, address or byte-enable bus and is
# not held to the check. Every narrower output counts as control.
DATA_BUS_BITS = 32

# Control fields inside a data bus, checked while their valid is high
FIELDS = {
    "dsu_top": [("rsp_data", 329, 320, "rsp_valid")],
    "dsu_slice": [],
}

# On a netlist, scan_out is the last flop of each chain, and most of those
# flops hold data and have no reset. The chip ignores scan_out outside shift
# (integration notes, mode table), so its unknown value after reset is no fault.
NETLIST_WAIVED = {"scan_out": "on the netlist it is each chain's last flop, which has no reset, and the chip "
                              "ignores it outside shift"}

ICG_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CLOCK_PS = 943
TIMEOUT_S = 300

PORT = re.compile(r"\b(input|output)\s+logic\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")


def output_ports(header, module):
    with open(header) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + module + r"\b", text)
    if not start:
        raise SystemExit(f"{header}: module {module} not found")
    body = text[start.end():]
    body = body[:body.index(");")]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if direction == "output":
            ports[name] = int(msb) - int(lsb) + 1 if msb else 1
    if not ports:
        raise SystemExit(f"{header}: no output ports of {module} read")
    return ports


def run(command, log, cwd=None, timeout=TIMEOUT_S):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"time-out after {timeout} s"
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    return None


def read_vcd(path):
    """Signals of the dut scope: name -> (width, [(time, value)]). Nets that Icarus joins share a code."""
    codes = {}
    signals = {}
    scope = []
    time = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if scope and scope[-1] == "dut":
                    codes.setdefault(fields[3], []).append(fields[4])
                    signals[fields[4]] = (int(fields[2]), [])
            elif line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in ("b", "B"):
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    width = signals[name][0]
                    fill = value[0] if value[0] in "xXzZ" else "0"
                    signals[name][1].append((time, value.rjust(width, fill).lower()))
            elif line[:1] in "01xXzZ":
                for name in codes.get(line[1:].strip(), []):
                    signals[name][1].append((time, line[0].lower()))
    return signals


def value_at(changes, time):
    current = None
    for when, value in changes:
        if when > time:
            break
        current = value
    return current


def unknown(value):
    return value is None or any(bit in "xz" for bit in value)


def check(level, signals, window_ps, end_ps, ports, waived=()):
    checked = sorted(name for name, width in ports.items() if width < DATA_BUS_BITS and name not in waived)
    excluded = sorted(name for name, width in ports.items() if width >= DATA_BUS_BITS)
    failures = []
    for name in checked + [field[0] for field in FIELDS[level]] + [field[3] for field in FIELDS[level]]:
        if name not in signals:
            failures.append(f"{name}: not in the dump")
    if failures:
        return checked, excluded, failures

    def first_unknown(changes, qualifier=None):
        times = sorted({window_ps} | {when for when, _ in changes if window_ps < when <= end_ps}
                       | ({when for when, _ in qualifier if window_ps < when <= end_ps} if qualifier else set()))
        for when in times:
            if qualifier is not None and value_at(qualifier, when) != "1":
                continue
            value = value_at(changes, when)
            if unknown(value):
                return when, value
        return None

    for name in checked:
        bad = first_unknown(signals[name][1])
        if bad:
            failures.append(f"{name}: {bad[1]} at {bad[0] / 1000:.3f} ns (clk cycle {bad[0] // CLOCK_PS})")

    for bus, msb, lsb, valid in FIELDS[level]:
        width = signals[bus][0]
        field = [(when, value[width - 1 - msb:width - lsb]) for when, value in signals[bus][1]]
        bad = first_unknown(field, signals[valid][1])
        if bad:
            failures.append(f"{bus}[{msb}:{lsb}] with {valid}: {bad[1]} at {bad[0] / 1000:.3f} ns "
                            f"(clk cycle {bad[0] // CLOCK_PS})")
    return checked, excluded, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/xcheck", help="folder for every output")
    parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
    parser.add_argument("--rtl", default="rtl", help="RTL root with models, common, slice and top")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append", help="default: both")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="check this final netlist in place of the level's RTL")
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds for each compile and run")
    args = parser.parse_args()
    netlists = dict(item.split("=", 1) for item in args.netlist)
    unknown = sorted(set(netlists) - set(LEVELS))
    if unknown:
        parser.error(f"no level {unknown}")

    # Icarus 12 leaves the delayed timing-check nets of the kit's clock gate undriven,
    # so every gated register would stay unknown. We require 13 or later.
    iverilog = shutil.which("iverilog")
    vvp = iverilog and os.path.join(os.path.dirname(iverilog), "vvp")
    if not iverilog or not os.access(vvp, os.X_OK):
        print("iverilog and its vvp not found on PATH")
        print("XCHECK FAIL")
        return 1
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
    major = re.match(r"Icarus Verilog version (\d+)", version[0] if version else "")
    print(version[0] if version else "iverilog: no version line")
    if not major or int(major.group(1)) < 13:
        print("Icarus Verilog 13 or later is required")
        print("XCHECK FAIL")
        return 1
    flow_home = os.environ.get("FLOW_HOME", "")
    icg_model = os.path.join(flow_home, ICG_MODEL)
    if not flow_home or not os.path.isfile(icg_model):
        print(f"kit cell models not found: {icg_model} (is FLOW_HOME set?)")
        print("XCHECK FAIL")
        return 1

    os.makedirs(args.build, exist_ok=True)
    failed = False
    for level in args.level or ["dsu_top", "dsu_slice"]:
        setup = LEVELS[level]
        sources = []
        if level in netlists:
            # Cells from Liberty and the SRAM models around the final netlists; the
            # top's netlist places the slice's
            files = [netlists[level]] + ([netlists["dsu_slice"]] if level == "dsu_top" else [])
            missing = [path for path in files if not os.path.isfile(path)]
            if missing or (level == "dsu_top" and "dsu_slice" not in netlists):
                print(f"{level}: netlists missing: {missing or 'the slice netlist that the top places'}")
                failed = True
                continue
            masters = set()
            for path in files:
                with open(path) as handle:
                    masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))
            cell_work = os.path.join(args.build, f"{level}_cells")
            os.makedirs(cell_work, exist_ok=True)
            sources = [cell_models(cell_work, masters)] + sorted(glob.glob(os.path.join(args.rtl, "models", "*.sv")))
            sources += files
            print(f"{level}: final netlists {' '.join(files)}")
        else:
            for folder in setup["dirs"]:
                sources += sorted(glob.glob(os.path.join(args.rtl, folder, "*.sv")))
        program = os.path.join(args.build, f"{level}.vvp")
        dump = os.path.join(args.build, f"{level}.vcd")
        compile_log = os.path.join(args.build, f"{level}.compile.log")
        run_log = os.path.join(args.build, f"{level}.run.log")
        for stale in (program, dump):
            if os.path.exists(stale):
                os.remove(stale)

        # Build
        kit_models = [] if level in netlists else [icg_model]
        error = run([iverilog, "-g2012", "-s", "reset_xcheck_tb", "-P", f"reset_xcheck_tb.SLICE={setup['slice']}",
                     "-o", program] + kit_models + sources + [args.bench], compile_log, timeout=args.timeout)
        if error:
            print(f"{level}: compile failed ({error}), see {compile_log}")
            with open(compile_log) as handle:
                for line in [line for line in handle if "error" in line.lower()][:10]:
                    print("    " + line.rstrip())
            failed = True
            continue

        # Run
        error = run([vvp, "-n", program, f"+vcd={dump}"], run_log, timeout=args.timeout)
        with open(run_log) as handle:
            log = handle.read()
        window = re.search(r"^XCHECK WINDOW (\d+)", log, re.MULTILINE)
        end = re.search(r"^XCHECK END (\d+)", log, re.MULTILINE)
        if error or not window or not end or not os.path.isfile(dump):
            print(f"{level}: simulation did not finish ({error or 'no window or end line'}), see {run_log}")
            failed = True
            continue
        traffic = "XCHECK TRAFFIC DONE" in log
        for line in log.splitlines():
            if line.startswith("XCHECK RESPONSE") or line.startswith("XCHECK STATUS"):
                print(f"{level}: {line[7:]}")

        # Check
        ports = output_ports(os.path.join(args.rtl, setup["header"]), level)
        window_ps, end_ps = int(window.group(1)), int(end.group(1))
        waived = NETLIST_WAIVED if level in netlists else {}
        checked, excluded, failures = check(level, read_vcd(dump), window_ps, end_ps, ports, waived)
        for name, reason in waived.items():
            print(f"{level}: {name} not checked: {reason}")
        fields = "".join(f", {bus}[{msb}:{lsb}] while {valid}" for bus, msb, lsb, valid in FIELDS[level])
        print(f"{level}: {len(checked)} control outputs{fields} from {window_ps / 1000:.3f} ns to {end_ps / 1000:.3f} ns")
        print(f"{level}: checked: {' '.join(checked)}")
        print(f"{level}: data buses left out: {' '.join(excluded)}")
        if not traffic:
            failures.append("the load response or the status read did not complete")
        for failure in failures:
            print(f"{level}: FAIL {failure}")
        if failures:
            failed = True
        else:
            print(f"{level}: PASS")

    print("XCHECK FAIL" if failed else "XCHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
