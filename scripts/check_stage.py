#!/usr/bin/env python3
"""Judge one layout stage from its reports against the open items.

    check_stage.py STAGE SLACK_TABLE SUMMARY [PENDING]

SLACK_TABLE is the stage's table of slack per mode (flow/mode_timing.tcl
writes it: mode, setup WNS and TNS, failing endpoints, hold WNS and TNS at
the slow and fast corners, failing endpoints). SUMMARY is the stage's
"name value" summary. Each miss must stand in PENDING (signoff/pending) under
its own key, or the check fails:

    STAGE_setup_MODE   negative setup slack in MODE
    STAGE_hold_MODE    negative hold slack in MODE, at either corner
    STAGE_drc          router DRC violations (summary key drc)
    STAGE_overflow     global-route overflow (summary key overflow)

Every mode of MODES must have a row. Exit 0 on a pass, 1 on a miss that is
not listed, 2 when an input is missing or holds a line that cannot be read.
"""
import re
import sys

MODES = ("func", "mbist", "shift")
COLUMNS = ("mode", "setup_wns", "setup_tns", "failing", "hold_slow", "hold_tns",
           "hold_fast", "hold_tns", "failing")


def cannot_judge(message):
    print(f"stage check: {message}")
    print("STAGE CHECK FAIL: cannot judge")
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        cannot_judge(f"cannot read {path}: {error.strerror}")


def main(argv):
    if len(argv) not in (4, 5):
        cannot_judge("usage: check_stage.py STAGE SLACK_TABLE SUMMARY [PENDING]")
    stage, table_path, summary_path = argv[1:4]
    pending_path = argv[4] if len(argv) == 5 else "signoff/pending"

    table = read_lines(table_path)
    if not table or table[0].split() != list(COLUMNS):
        cannot_judge(f"{table_path} does not start with the header {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(table[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != len(COLUMNS) or fields[0] not in MODES:
            cannot_judge(f"{table_path}:{number}: cannot read '{line}'")
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            cannot_judge(f"{table_path}:{number}: a figure is not a number in '{line}'")
        if fields[0] in rows:
            cannot_judge(f"{table_path}:{number}: mode {fields[0]} given twice")
        rows[fields[0]] = {"setup_wns": values[0], "hold_slow": values[3], "hold_fast": values[5]}
    for mode in MODES:
        if mode not in rows:
            cannot_judge(f"{table_path} has no row for mode {mode}")

    summary = {}
    for number, line in enumerate(read_lines(summary_path), start=1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+) (\S+)", line.strip())
        if not match:
            cannot_judge(f"{summary_path}:{number}: cannot read '{line}'")
        summary[match.group(1)] = match.group(2)

    listed = set()
    for line in read_lines(pending_path):
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

    misses = []
    for mode in MODES:
        row = rows[mode]
        setup = row["setup_wns"]
        hold = min(row["hold_slow"], row["hold_fast"])
        print(f"{stage} {mode}: setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps "
              f"(slow {row['hold_slow']:.1f}, fast {row['hold_fast']:.1f})")
        if setup < 0:
            misses.append(f"{stage}_setup_{mode}")
        if hold < 0:
            misses.append(f"{stage}_hold_{mode}")
    for key in ("drc", "overflow"):
        if key in summary:
            try:
                count = int(summary[key])
            except ValueError:
                cannot_judge(f"{summary_path}: {key} is not a count: '{summary[key]}'")
            print(f"{stage}: {key} {count}")
            if count > 0:
                misses.append(f"{stage}_{key}")

    unlisted = [miss for miss in misses if miss not in listed]
    for miss in misses:
        print(f"{miss}: {'listed in' if miss in listed else 'NOT listed in'} {pending_path}")
    if unlisted:
        print(f"STAGE CHECK FAIL: {len(unlisted)} miss(es) not listed")
        return 1
    print(f"STAGE CHECK PASS: {len(misses)} miss(es), all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
