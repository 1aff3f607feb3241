# Write a run's records under runs/: the sign-off verdict lines and misses,
# the worst setup and hold path of each mode, and the project's own checks.
# Usage: python3 runs/tools/records.py RUN SIGNOFF_LOG SIGNOFF_OUT BUILD_DIR TARGET_DIR "HEADER"
# It wrote runs/signoff_p and later records; the files it writes say so.

import os
import re
import sys

run, log_path, out_dir, build_dir, target, header = sys.argv[1:7]
os.makedirs(target, exist_ok=True)
note = f"(written by runs/tools/records.py for run {run})"

# Verdict lines and the lines that explain a miss, each cut to 400 characters
lines = open(log_path).read().splitlines()
keep = [line[:400] if not re.match(r"^N/A\s+lock\s", line)
        else "N/A   lock         not compared: the run was made where the locked limits could not be read"
        for line in lines
        if re.match(r"^(PASS|FAIL|OPEN|N/A|SKIP|PART)\s", line) or line.startswith("SIGNOFF ")
        or re.match(r"^\s+fail ", line)]
if not any(line.startswith("SIGNOFF ") for line in keep):
    sys.exit(f"{log_path} has no SIGNOFF verdict line")
with open(f"{target}/summary.txt", "w") as handle:
    handle.write(f"{header}, verdict lines and misses {note}\n\n" + "\n".join(keep) + "\n")


def worst_path(report):
    """The path of a report with the least slack, and that slack."""
    text = open(report).read()
    paths = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
    best = None
    for path in paths:
        match = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path)
        if not match:
            sys.exit(f"{report}: a path without a slack line")
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, path.rstrip())
    if best is None:
        sys.exit(f"{report}: no path")
    return best


with open(f"{target}/worst_paths.txt", "w") as handle:
    handle.write(f"Worst setup and hold path of each mode, run {run}, from sign-off's timing reports "
                 f"(timing/MODE/CORNER/setup.rpt and hold.rpt) {note}\n")
    for mode in ("func", "shift", "capture", "mbist"):
        for corner, check in (("slow_1p08V_125C", "setup"), ("fast_1p32V_m40C", "hold"), ("slow_1p08V_125C", "hold")):
            slack, path = worst_path(f"{out_dir}/timing/{mode}/{corner}/{check}.rpt")
            handle.write(f"\n===== {mode} {corner} {check}: slack {slack:.3f} ns\n{path}\n")

# The project's own checks, from the logs of make signoff
for name, logs in (("insertion_delay", ["check_insertion_slow", "check_insertion_typ", "check_insertion_fast"]),
                   ("scan_shift", ["check_scan"]), ("four_state", ["check_reset"]),
                   ("current_density", ["check_current"]), ("routing_layers", ["check_routing"])):
    text = []
    for log in logs:
        path = f"{build_dir}/logs/{log}.log"
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
        text += [line for line in open(path).read().splitlines()
                 if "memory leak" not in line and not line.startswith(("OpenROAD", "Features", "This program",
                                                                       "Components", "[WARNING ORD-0039]"))]
    with open(f"{target}/{name}.txt", "w") as handle:
        handle.write(f"{' and '.join(logs)} of run {run} {note}\n" + "\n".join(text) + "\n")
print(f"records of run {run} written to {target}")
