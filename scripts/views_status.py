#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

RULES = [
    ("shapes on reserved M6 and M7 tracks", "shapes on reserved M6 and M7 tracks"),
    ("unpadded cells with 5+ signal pins", "unpadded cells with five or more signal pins"),
    ("clock trunk wiring below M6", "clock trunk wiring below M6 outside pin access"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_status(report_path, database, gds):
    if not os.path.isfile(report_path):
        return None, f"no sign-off report at {report_path}"
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return None, f"{report_path} cannot be read ({error})"
    # The report must be of this layout: its recorded hashes of the database and the GDS are compared.
    for path in (database, gds):
        name = "/" + os.path.basename(path)
        recorded = [value for key, value in inputs.items() if key.endswith(name)]
        if len(recorded) != 1:
            return None, f"{report_path} records {len(recorded)} inputs named {name[1:]}"
        if recorded[0] != sha256(path):
            return None, f"{report_path} is of another {name[1:]} than {path}"
    not_run = report.get("not_run") or []
    text = f"{verdict} ({report_path}, on this database and GDS"
    text += f"; not run: {', '.join(not_run)})" if not_run else ")"
    return verdict, text


def yield_counts(log_path, database):
    if not os.path.isfile(log_path):
        return None, f"no yield-rule log at {log_path}"
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    checked = [line.split(":", 1)[1].strip() for line in lines if line.startswith("database:")]
    if len(checked) != 1 or not os.path.exists(checked[0]) or not os.path.samefile(checked[0], database):
        return None, f"{log_path} is not of {database} (it names {checked or 'no database'})"
    if os.path.getmtime(log_path) < os.path.getmtime(database):
        return None, f"{log_path} is older than {database}"
    if not any(line.startswith("YIELD RULES:") and "cannot run" not in line for line in lines):
        return None, f"{log_path} has no verdict line"
    counts = []
    for name, label in RULES:
        pattern = re.compile(r"^(PASS|MISS) " + re.escape(name) + r"\s+(\d+)(.*?) \(target (.*)\)$")
        found = [pattern.match(line) for line in lines if pattern.match(line)]
        if len(found) != 1:
            return None, f"{log_path} gives no count for '{name}'"
        verdict, count, rest, target = found[0].groups()
        counts.append((label, count + rest, target, verdict))
    return counts, f"{log_path}, on this database"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--yield-log", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    for path in (arguments.database, arguments.gds):
        if not os.path.isfile(path):
            problems.append(f"no {path}")
    verdict, signoff_text = None, "not read"
    counts, yield_text = None, "not read"
    if not problems:
        verdict, signoff_text = signoff_status(arguments.signoff_report, arguments.database, arguments.gds)
        counts, yield_text = yield_counts(arguments.yield_log, arguments.database)
        if verdict is None:
            problems.append(signoff_text)
        if counts is None:
            problems.append(yield_text)

    lines = [
        "Hand-off status of mse, written by scripts/views_status.py",
        "",
        f"Database     {arguments.database}",
        f"Sign-off     {signoff_text if verdict else 'UNKNOWN: ' + signoff_text}",
        f"Yield rules  {yield_text if counts else 'UNKNOWN: ' + yield_text}",
        "",
    ]
    if counts:
        lines.append(f"{'rule':<50} {'count':<40} {'target':<12} verdict")
        for label, count, target, rule_verdict in counts:
            lines.append(f"{label:<50} {count:<40} {target.split(' ')[0].rstrip(','):<12} {rule_verdict}")
    else:
        lines.append("Yield-rule counts: UNKNOWN, the check's log could not be used.")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if problems:
        for problem in problems:
            print(f"views status: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
