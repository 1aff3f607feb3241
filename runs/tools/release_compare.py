# Compare a sign-off report with the recorded figures of the run of record
# Usage: python3 runs/tools/release_compare.py REPORT_JSON RECORD_CSV [REFERENCE_JSON]
#        python3 runs/tools/release_compare.py --keep REPORT_JSON OUT_JSON
#
# REPORT_JSON is the report.json of the run under test, RECORD_CSV the
# runs/signoff.csv that `signoff run --record` wrote, and REFERENCE_JSON,
# when given, the report.json of the run of record. It prints every figure
# of the record with the run's value, and, with a reference, every figure and
# input hash that differs from it. It exits 1 when a recorded figure is
# missing or differs in its six significant digits, when the verdict or a
# figure or input hash differs from the reference (the simulation's run time
# aside, which is wall-clock time), and when a file can't be read. With
# --keep it writes the verdict, figures and input hashes of a report to
# OUT_JSON, to serve as a committed reference.

import csv
import json
import sys

# Figures that measure wall-clock time, not the design
WALL_CLOCK = {"rtl_simulation_s"}

if len(sys.argv) == 4 and sys.argv[1] == "--keep":
    full = json.load(open(sys.argv[2]))
    kept = {"written_by": "runs/tools/release_compare.py --keep, from the report.json of sign-off"}
    kept.update({key: full[key] for key in ("version", "verdict", "figures", "inputs")})
    with open(sys.argv[3], "w") as handle:
        json.dump(kept, handle, indent=1, sort_keys=True)
        handle.write("\n")
    sys.exit(0)

if len(sys.argv) not in (3, 4):
    sys.exit("usage: release_compare.py REPORT_JSON RECORD_CSV [REFERENCE_JSON]")

report = json.load(open(sys.argv[1]))
for key in ("version", "verdict", "figures", "inputs"):
    if key not in report:
        sys.exit(f"{sys.argv[1]}: no '{key}' in the report")
figures = report["figures"]

misses = []
print(f"sign-off {report['version']}, verdict {report['verdict']} "
      "(written by runs/tools/release_compare.py)\n")

# Recorded figures: the CSV keeps six significant digits
with open(sys.argv[2], newline="") as handle:
    rows = list(csv.DictReader(handle))
if not rows or set(rows[0]) != {"name", "figure", "value"}:
    sys.exit(f"{sys.argv[2]}: not a sign-off record (columns name, figure, value)")
print(f"{'figure':24} {'recorded':>14} {'this run':>14}  result")
for row in rows:
    name, recorded = row["figure"], float(row["value"])
    if name not in figures:
        print(f"{name:24} {row['value']:>14} {'missing':>14}  MISS")
        misses.append(f"{name} missing")
        continue
    value = figures[name]
    same = float(f"{value:.6g}") == float(f"{recorded:.6g}")
    print(f"{name:24} {row['value']:>14} {value:14.6g}  {'same' if same else 'DIFFERS'}")
    if not same:
        misses.append(f"{name} {value:.6g} against {row['value']}")

# Every figure and input hash against the reference report
if len(sys.argv) == 4:
    reference = json.load(open(sys.argv[3]))
    print(f"\nAgainst the reference report: verdict {reference['verdict']}, "
          f"{len(reference['figures'])} figures, {len(reference['inputs'])} input hashes")
    if reference["verdict"] != report["verdict"]:
        misses.append(f"verdict {report['verdict']} against {reference['verdict']}")
    differ = 0
    for name in sorted(set(reference["figures"]) | set(figures)):
        old, new = reference["figures"].get(name), figures.get(name)
        if old == new:
            continue
        differ += 1
        wall = name in WALL_CLOCK and old is not None and new is not None
        print(f"  {name}: {old} against {new}{' (wall-clock time)' if wall else ''}")
        if not wall:
            misses.append(f"{name} {new} against {old}")
    print(f"  {len(figures) - differ} of {len(figures)} figures the same")
    same_inputs = 0
    for name in sorted(set(reference["inputs"]) | set(report["inputs"])):
        old, new = reference["inputs"].get(name), report["inputs"].get(name)
        if old == new:
            same_inputs += 1
        else:
            print(f"  input {name}: {str(old)[:16]} against {str(new)[:16]}")
            misses.append(f"input {name} differs")
    print(f"  {same_inputs} of {len(report['inputs'])} input hashes the same")

print()
if misses:
    print(f"DIFFERS: {len(misses)}: " + "; ".join(misses))
    sys.exit(1)
print("SAME: every recorded figure, and against the reference every figure and input")
