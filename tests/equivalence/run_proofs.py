#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
PROJECT = HERE.parent.parent

# Every status that SBY can leave, so that an unread or missing one is never taken for a result
STATUSES = ("PASS", "FAIL", "UNKNOWN", "TIMEOUT", "ERROR")


def module_names(text):
    return re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE)


def rename_modules(text, names):
    for name in names:
        text = re.sub(rf"^module\s+{name}\b", f"module {name}_mutant", text, flags=re.MULTILINE)
        text = re.sub(rf"^(\s+){name}(\s+(?:#|\w))", rf"\1{name}_mutant\2", text, flags=re.MULTILINE)
    return text


def write_mutants(proof, config, work):
    sources = {path: (PROJECT / path).read_text() for path in config["scope"]}
    names = [name for text in sources.values() for name in module_names(text)]
    for mutant in config["mutant"]:
        if mutant["file"] not in sources:
            raise SystemExit(f"{proof.name}: {mutant['file']} is not in the scope")
        found = sources[mutant["file"]].count(mutant["find"])
        if found != 1:
            raise SystemExit(f"{proof.name}: mutant {mutant['name']} matches {found} places in {mutant['file']}, not one")
        folder = work / proof.name / mutant["name"]
        folder.mkdir(parents=True, exist_ok=True)
        for path, text in sources.items():
            if path == mutant["file"]:
                text = text.replace(mutant["find"], mutant["replace"])
            target = folder / (pathlib.Path(path).stem + "_mutant.sv")
            target.write_text(rename_modules(text, names))


def read_status(folder):
    status_file = folder / "status"
    if not status_file.exists():
        return "ERROR", "no status file"
    words = status_file.read_text().split()
    if not words or words[0] not in STATUSES:
        return "ERROR", "unreadable status file"
    return words[0], " ".join(words[1:])


def run_task(proof, task, work, log):
    prefix = work / proof.name / "run"
    command = ["sby", "-f", "-j", "1", "--prefix", str(prefix), str(proof / "proof.sby"), task["name"]]
    start = time.time()
    result = subprocess.run(command, cwd=proof, capture_output=True, text=True)
    seconds = time.time() - start
    log.write(f"$ {' '.join(command)}\n{result.stdout}{result.stderr}\n")
    status, detail = read_status(pathlib.Path(f"{prefix}_{task['name']}"))
    summary = [line for line in result.stdout.splitlines() if " summary: " in line]
    return status, detail, seconds, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*")
    arguments = parser.parse_args()

    # The proof files read the mutant copies from this folder
    work = PROJECT / "build" / "mutant-proofs"
    work.mkdir(parents=True, exist_ok=True)

    proofs = sorted(path.parent for path in HERE.glob("*/proof.sby"))
    if arguments.proofs:
        proofs = [proof for proof in proofs if proof.name in arguments.proofs]
        if len(proofs) != len(arguments.proofs):
            raise SystemExit("unknown proof in " + " ".join(arguments.proofs))

    misses = 0
    lines = []
    with open(work / "run_proofs.log", "w") as log:
        for proof in proofs:
            config = tomllib.loads((proof / "mutants.toml").read_text())
            write_mutants(proof, config, work)
            for task in config["task"]:
                status, detail, seconds, summary = run_task(proof, task, work, log)
                verdict = "ok" if status == task["expect"] else "MISS"
                if verdict != "ok":
                    misses += 1
                line = f"{verdict:4} {proof.name:28} {task['name']:14} expected {task['expect']:4} got {status:7} {seconds:7.1f} s"
                if detail:
                    line += f"  ({detail})"
                print(line, flush=True)
                for entry in summary:
                    print("     " + entry.split(" summary: ", 1)[1], flush=True)
                lines.append(line)

    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"mutant proofs: {len(lines) - misses} of {len(lines)} tasks as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
