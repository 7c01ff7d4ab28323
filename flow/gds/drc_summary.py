"""Violations by rule from a run of the kit's DRC, failing on any violation.

Usage: $PYTHON_EXE flow/gds/drc_summary.py RUN_DIR KIT_DRC_DIR

RUN_DIR is the --run_dir of run_drc.py --mp=N. Its workers log nothing to the
runner's output and a table that fails is only logged, so the table list is
taken from the kit's runner and every table must have finished in its own log.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

run_dir = Path(sys.argv[1])
kit_dir = Path(sys.argv[2])
sys.path.insert(0, str(kit_dir))
from run_drc import get_list_of_tables  # noqa: E402

switches = {name: "false" for name in ("no_feol", "no_beol", "no_forbidden", "no_pin", "no_offgrid", "no_angle")}
tables = get_list_of_tables(str(kit_dir), switches)
problems = []

runner_log = run_dir / "run_drc.log"
if not runner_log.exists():
    problems.append(f"no runner log {runner_log}")
elif re.search(r"generated an exception|Traceback", runner_log.read_text(errors="replace")):
    problems.append(f"a table failed to run, see {runner_log}")

# Table logs
finished = 0
for table in tables:
    logs = list(run_dir.glob(f"*_{table}.log"))
    if len(logs) != 1:
        problems.append(f"table {table} has {len(logs)} logs")
    elif not re.search(r"completed in [\d.]+ seconds", logs[0].read_text(errors="replace")):
        problems.append(f"table {table} did not finish, see {logs[0]}")
    else:
        finished += 1

# Report database
reports = sorted(run_dir.glob("*_full.lyrdb"))
violations = {}
if len(reports) != 1:
    problems.append(f"expected one merged report (*_full.lyrdb) in {run_dir}, found {len(reports)}")
else:
    try:
        root = ElementTree.parse(reports[0]).getroot()
        items = root.find("items")
        if items is None:
            raise ValueError("no item list")
        for item in items.findall("item"):
            rule = item.findtext("category", default="?").strip("'")
            violations[rule] = violations.get(rule, 0) + 1
    except (ElementTree.ParseError, ValueError) as error:
        problems.append(f"cannot read {reports[0]}: {error}")

print(f"DRC of {run_dir}: {finished} of {len(tables)} tables finished")
print(f"{'Rule':24s} {'Count':>8s}")
for rule, count in sorted(violations.items()):
    print(f"{rule:24s} {count:8d}")
print(f"{'Total':24s} {sum(violations.values()):8d}")
for problem in problems:
    print(f"DRC ERROR {problem}")
if problems or violations:
    print(f"DRC FAIL {sum(violations.values())} violations in {len(violations)} rules, {len(problems)} run errors")
    sys.exit(1)
print("DRC PASS")
