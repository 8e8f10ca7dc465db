#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402


def run(work, top, expect, sources, plusargs=(), defines=(), timeout=900):
    command = os.environ.get("GATE_SIM_RUN")
    if not command:
        print("simulate: GATE_SIM_RUN is not set")
        return False
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        print("simulate: missing " + ", ".join(missing))
        return False

    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    cell_models.write(models)
    file_list = work / "files.f"
    file_list.write_text("\n".join([str(models)] + [str(Path(source).resolve()) for source in sources]) + "\n")

    arguments = shlex.split(command) + ["-f", str(file_list), "--top", top]
    for define in defines:
        arguments += ["-D", define]
    arguments += list(plusargs)
    log_path = work / f"{top}.log"
    print("simulate: " + " ".join(arguments))
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nsimulate: stopped after {timeout} s\n"
        status = None
    log_path.write_text(output)

    lines = output.splitlines()
    for line in lines[-40:]:
        print(line)
    if status is None:
        print(f"simulate: time-out, see {log_path}")
        return False
    if status != 0:
        print(f"simulate: the simulator exited with {status}, see {log_path}")
        return False
    if not any(line.strip() == expect for line in lines):
        print(f"simulate: no line '{expect}' in {log_path}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("items", nargs="+")
    options = parser.parse_args()
    sources = [item for item in options.items if not item.startswith("+")]
    plusargs = [item for item in options.items if item.startswith("+")]
    if not run(options.work, options.top, options.expect, sources, plusargs, options.define, options.timeout):
        sys.exit(1)


if __name__ == "__main__":
    main()
