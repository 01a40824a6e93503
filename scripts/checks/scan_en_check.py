import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
CLOCKS = ("core_clk", "usb_clk")
CHECKS = ("setup", "hold")

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--parasitics", required=True, help="a folder of SPEF files, or 'estimate'")
parser.add_argument("--sdc", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=1800, help="seconds a corner")
options = parser.parse_args()

os.makedirs(options.out, exist_ok=True)
root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
failures = []
slacks = {}
counts = {}

for corner in CORNERS:
    log = os.path.join(options.out, f"{corner}.log")
    environment = dict(os.environ,
                       SCAN_EN_CORNER=corner,
                       SCAN_EN_DATABASE=os.path.abspath(options.database),
                       SCAN_EN_PARASITICS=options.parasitics if options.parasitics == "estimate"
                       else os.path.abspath(options.parasitics),
                       SCAN_EN_SDC=os.path.abspath(options.sdc),
                       FLOW_RESULTS=os.path.join(os.path.abspath(options.out), "libraries"),
                       PLATFORM_COPY=os.path.abspath(options.platform))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
               "scripts/checks/scan_en_timing.tcl"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=root, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=options.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        failures.append(f"{corner}: timed out after {options.timeout} s")
        continue
    except OSError as error:
        failures.append(f"{corner}: openroad can't be run: {error.strerror}")
        continue

    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("FAIL "):
            failures.append(f"{corner}: {line[5:]}")
        match = re.match(r"slack (\S+) (\S+) (\S+) (-?[0-9.]+) (\d+) ", line)
        if match:
            clock, found_corner, check, slack, count = match.groups()
            slacks[(clock, found_corner, check)] = float(slack)
            counts[(clock, found_corner, check)] = int(count)
    if status and not any(failure.startswith(f"{corner}:") for failure in failures):
        failures.append(f"{corner}: openroad stopped with status {status} ({lines[-1] if lines else 'no output'})")

# table
print(f"scan_en slack in ps on {os.path.basename(options.database)}, constraints {os.path.relpath(options.sdc, root)}, "
      f"parasitics {'estimated from placement' if options.parasitics == 'estimate' else options.parasitics}")
print(f"{'clock':10}{'corner':10}{'setup':>10}{'hold':>10}{'endpoints':>12}")
for clock in CLOCKS:
    for corner in CORNERS:
        cells = []
        for check in CHECKS:
            key = (clock, corner, check)
            cells.append(f"{slacks[key]:+.1f}" if key in slacks else "none")
        endpoints = counts.get((clock, corner, "setup"), 0)
        print(f"{clock:10}{corner:10}{cells[0]:>10}{cells[1]:>10}{endpoints:>12}")

# verdict
for clock in CLOCKS:
    for corner in CORNERS:
        for check in CHECKS:
            key = (clock, corner, check)
            if key not in slacks:
                failures.append(f"{corner}: no {check} slack from scan_en to {clock}")
            elif slacks[key] < 0 and not any(failure.startswith(f"{corner}: {check}/{clock}:") for failure in failures):
                failures.append(f"{corner}: {check} slack from scan_en to {clock} is {slacks[key]:+.1f} ps")
for failure in dict.fromkeys(failures):
    print(f"FAIL scan_en: {failure}")
if failures:
    sys.exit(1)
print("pass scan_en: no negative setup or hold slack from scan_en to either clock at any corner")
